# Moray-SKA shader-key accumulator

Moray-SKA is the shader-key accumulator of a GPU thread dispatch unit. It
takes four continuation records a cycle, sorts them by 24-bit shader key into
bins of 32 records, and sends each full bin to the warp launcher as a group of
four 536-bit beats. When every bin is taken, the least-full bin is spilled to
the L2 and fetched back later. The block is one flat level, `ska`, on ASAP7 at
850 MHz (1.176 ns), with 20 SRAM macros. It was estimated at about 50,000
cells; synthesis gives about 112,000 at 48 bins, and the routed design has
about 126,000 cells besides taps and fill.

![route-14: SRAM macros, cell rows, clk trunk nets and the M6/M7 feedthrough groups](runs/route-14-handoff.png)

The picture shows run route-14, the layout of the current RTL: the SRAM
macros in dark blue, the standard-cell rows in grey, the clk trunk from the
port to the last-level buffers in red and the feedthrough groups that the
chip may route through on M6 and M7 hatched in orange. `make handoff-image`
draws it from the routed DEF.

## Release

Release 1.0 is route-7's design at commit `3a32664`, and it is not signed
off. `signoff run signoff/ska.toml --release` on route-7's build, from a
checkout of `3a32664` (route-7's published views and the pending rows that
route-7 left), ended in

    SIGNOFF FAIL ska (not signed off): 26 passed; failed: routing, lvs, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

after 1 hour 26 minutes at eight jobs (`runs/route-7.rst`, release 1.0).
The release bars allow no open item, so the three checks with pending rows
fail there: 32 pins over the slew limit at SS, and two M2 shorts that the
ECO's route left, which routing and LVS both count. Its record check found
every main figure within 2% of route-7's `runs/signoff.csv`.

route-7 is the second `make signoff` of a clean checkout with an empty
build folder. It started from commit `9beb10d` at eight threads and, once
its global route had finished, went on from commit `ed87083` at eleven
threads, which changes only the ECO stage, so every earlier stage was found
up to date by its inputs' hashes. It took 4 hours 37 minutes from synthesis
to the end of its views and 1 hour 27 minutes for the sign-off command. Its
design meets setup and hold at every corner in both modes, and the clock
report passes. Its own sign-off run also failed slack and clocks on three
pending rows of its commit that no longer had a miss to cover, which were
then removed.

## Targets and results

The design is not signed off. Two items fail sign-off and are open: an M6
short between two signal nets, which the routing and LVS checks count, and
hold at FF in both modes on a flop to SRAM write data path. Both are left by
the rule repair stage, the last stage that moves wires. From `47e7820` on, that
stage ends only on a run with no router violation and no endpoint under 2 ps
of hold at SS or FF in its own timing, and fails without saving a database
after four runs otherwise. No `make signoff` has finished at `47e7820` or
later, so there is no layout of the current flow yet and the two items are
not shown cleared. route-16 (`runs/route-16.rst`) built the stages up to the
detailed route again from an empty folder, with the inputs that they have
now, in 4 hours 4 minutes at twelve threads, and ran the rule repair stage
of `9e46748` on that database in place of a closure result. Its first run
routed with no router violation and left one endpoint at +0.64 ps of hold
at FF, under the floor, and its second run did not finish. The ECO and
every stage after it have not run on that build.

The last layout that `make signoff` built from a clean checkout is route-15,
at `9decab5` (`runs/route-15.rst`). Its sign-off found, besides the rows of
`signoff/pending`, one M6 short between net24257 and net24261 at
(132.734, 34.896) um and hold at FF of -0.374 ps in both modes, from
`u_store.g_bank[3].u_queue.g_entry[1].stored_payload[37]` to the write data
of bank 3's SRAM. Its other figures are not kept here.

The table gives route-14's figures (`runs/route-14.rst`), the last layout
with a full set of them, and route-15's where they are known. route-14 is
not a layout that `make signoff` builds from a clean checkout. Its stages up
to and including the ECO are route-13's, from `ed0d5f0`. Its closure is
route-13's too, one round from `45ca7da` and a second run by hand with the
closure script of `5c7117a`, which the closure stage has run as its own
second round since that commit, so no ECO script or metal patch is kept
outside the build. Its rule repair, finish,
views, sign-off and own checks ran from `6d555bd`. The RTL is the same in
every run from `ed0d5f0` on. The bench figures are from route-14's sign-off
run, and `make bench-bins64` from the CI dry run of `make test` at `4ba1c30`.

| target | limit | measured (route-14; route-15 where named) | status |
|---|---|---|---|
| records per cycle, sustained workload | at least 4.0 | 4.0 | met (bench) |
| cycles per group | at most 8.0 | 8.0 | met (bench) |
| group latency, cycles | at most 8 | 7 | met (bench) |
| records per cycle, keys filling in step (`keysets`) | 4.0 | BINS = 48: 16 keys 4.000, 24 keys 3.980, 32 keys 3.192; BINS = 64: 4.000, 4.000, 3.984 | missed from 24 keys at 48 (stated miss) |
| records per cycle, a random key for each quad from K keys (`keysets`) | 4.0 | BINS = 48: K = 40 4.000, 48 3.930, 56 3.812, 64 3.202, 96 1.475; BINS = 64: 40 3.998, 48 3.997, 56 4.000, 64 3.984, 128 1.508 | missed from 48 keys at 48 (stated miss) |
| records per cycle, a random key for each lane from K keys (`keysets`) | 4.0 | BINS = 48: K = 40 3.974, 48 3.561, 56 1.260, 64 0.714, 96 0.320; BINS = 64: 40 3.967, 48 3.968, 56 3.973, 64 3.768, 128 0.336 | missed from 48 keys at 48 (stated miss); at 40 keys the shortfall is bank-queue stalls, which are contention |
| every record out after the input stops, any register value (`refill_loop`, 30 cases) | bounded | every record out 23 to 51 cycles after the last quad, at BINS = 48 and 64 | met (bench) |
| the configuration after a core reset (`reset_config`, 18 cases in the `reset` run) | every chunk in the region written last | every case passes at BINS = 48 and 64, `in_ready` 30.9 to 39.1 ns after the release; 17 of the 18 fail on the APB crossing before `ed0d5f0` | met (bench) |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | met |
| cells | about 50,000 | 112,344 after synthesis (BINS = 48); 126,469 routed, as the SLVT share check counts them | estimate corrected, see `runs/synth-bins.rst` |
| setup at SS with OCV, 1.176 ns | slack at least 0 | +8.2 ps in func (shift +966.7 ps) | met |
| hold at SS, TT and FF | slack at least 0 | route-15: -0.374 ps at FF in both modes, one endpoint (route-14: +4.8 ps at FF, +15.8 ps at TT, +25.9 ps at SS in func; shift the same at FF) | open |
| slew, capacitance | 320 ps, Liberty | 14 pins over 320 ps at SS, 2 at TT and FF, worst 425.7 ps; capacitance met | open |
| utilisation at floorplan, scan flops counted | 52% | 52.3% | met |
| outline | die at most 51,426.2 um2, aspect 1.6 | 286.848 x 179.280 um (51,426 um2), core 279.936 x 174.960 um | met |
| routing | clean | route-15: one M6 short (route-14: 0 rule violations, 0 shorts, 0 opens) | open |
| DRC | no class beyond a stock block's | 0 markers beyond the stock rules in the 105 windows that the deck ran on (route-13: 106) | met |
| LVS | clean | route-15: the M6 short (route-14: clean) | open |
| static IR drop | at most 2% | VDD 1.30%, VSS 1.32% | met |
| power, sustained workload | none | 116.5 mW (estimate: typical-only SRAM views) | reported |
| scan chains of about 600 flops | about 600 | 31 clk chains of 604 or 605 in clock tree order, APB chain of 153; shift simulation passes on the routed netlist | met |
| clk insertion / skew, routed (own report) | 350 ps / 80 ps; aims 300 / 60 | 231.7 / 270.9 / 297.0 ps, skew 65.3 ps at SS; 217.6 ps max, skew 51.3 ps at FF | met; skew above the aim at SS |
| clock pin slew at TT | at most 60 ps | 19 pins over, worst 108.66 ps, behind three store queue gate copies | open |
| port registers at the mean insertion | within 40 ps (half the skew limit) | west -13.7 to -1.1 ps, east -4.1 to +12.0 ps, south -18.9 to +11.0 ps at SS; pclk north -7.9 to +2.2 ps | met |
| scan_en hold in shift, routed | slack at least 0 | +136.5 ps at SS, +58.2 ps at FF (`make scan-en-hold`) | met |
| manufacturability rules | zero violations | clock trunk 78 pieces below M6 on five tap nets, 63 from the ECO's route and 15 from the rule repair; padding 0; feedthrough 0 | open |
| four-state outputs after reset | no unknown | none (`make reset-x`) | met on RTL |
| SLVT share | at most 32% | 3.4% | met |
| sign-off | SIGNOFF PASS | route-15: SIGNOFF FAIL on the short and the hold miss besides the pending rows (route-14: 24 checks pass; routing and drc fail only on pending rows with nothing under them, since removed; clocks and electrical open) | not signed off |

So four records a cycle hold at `BINS` = 48 for up to 16 keys in step and
up to about 40 keys chosen at random, and at 64 for up to 24 keys in step
and about 56 at random. Beyond that a key whose bin has just filled or been
evicted waits for a free bin, D2 holds for an eviction on demand, and with
more keys than bins the input falls to what the spill engine frees, about a
chunk every six cycles. `BINS` stays at 48, since 64 bins would raise the
fixed outline's utilisation after the scan swap from 52.3% to about 54.5%
(specification, Throughput and latency). The keyset figures are seed 1. The
floors that the run checks come from a draw of 1,050 runs at each bin count,
which every run met, and the test plan gives each workload's lowest figure
in it.

## Status

What is closed:

- The specification, interface and review table (`doc/`), and the
  integration notes for the chip team (`doc/integration.rst`, with
  route-14's figures, the run whose text views are published in `views/`).
- The RTL at BINS = 48, with the refill merge protection (`f5b587a`) and
  the configuration handshake held through a core reset (`ed0d5f0`), its
  reference model and the self-checking bench, whose runs meet the workload
  goals. The CI dry run of `make test` on a clean clone at `4ba1c30` passed
  in 21 minutes 28 seconds on five pinned cores beside route-14's sign-off
  command: bench (16 of 16 items), coverage (3 of 3 items), mutants (29 of
  30, control 19 of 20, the same two survivors) and `make bench-bins64`.
- Keys in step and random key mixes near or above the bin count at
  BINS = 48 are stated misses of the throughput target (table above, and
  the specification's Throughput and latency). The key mix floors that the
  bench checks are met by every run of a draw of 1,050 runs at each bin
  count (test plan, `scripts/keymix_draw.py`).
- The constraints for both modes, and stand-alone SDCs written from them
  that time every endpoint the same (route-14's views: no near tie).
- The flow from synthesis to GDS and hand-off views (`make signoff`), and the
  project's own checks (rules, SLVT share, scan shift, four-state reset,
  clock report on the routed design, floorplan check, IR estimate, trunk
  guides, timing against sign-off, scan_en hold), each seen to fail on a
  planted case.
- On route-14, whose closure was partly run by hand: setup and hold at
  every corner in both modes, routing, DRC in the windows that the deck ran
  on, LVS, IR drop and the power grid, clock insertion, skew and port
  registers, scan_en's hold and the scan chains.

The short and the hold miss that route-15's sign-off found (above) are open
and come first. They have no row in `signoff/pending`, since they
are to be cleared in the layout rather than listed, and they keep the block
from sign-off until a `make signoff` from a clean checkout shows them gone.
What else is open is listed in `signoff/pending`, one row for each miss,
with route-14's figure, in the order we will take them:

1. Clock pin slew at TT: 19 pins over 60 ps behind three store queue gate
   copies that are already the largest gate, with loads over up to 43 um.
   They must be split, in the tree stage or as a change on the routed
   database.
2. Clock trunk pieces below M6: 78. 63 of them were put there by the ECO's
   route of three tap nets whose gates it resized. The ECO now routes such
   nets in trunk sessions of their own (`ef17113`), which has run only in
   parts. The other 15 come from the rule repair, whose router took two tap
   nets round signal wires at their gate pins on route-14.
3. Slew: 14 pins at SS, on nets that route-13's closure rounds routed again
   beside the router violations at refill buffer macro 1.

The runs after route-7 (route-8 to route-15) are recorded in `runs/` and
listed in `runs/README.rst`.

The SRAM timing and power rest on the fakeram typical-only views, so every
figure that includes a macro is an estimate. `signoff/ska.limits.toml` has no
SLVT key; the 32% bar is taken from the requirements into `flow/settings.tcl`.

## CI

CI (`.ci/run`) runs `make test` under `make -j 4`. One sign-off run of the
lock, design, bench, mutants and coverage checks takes six cores beside the
flow, which takes eight threads from synthesis through the floorplan, scan
swap, global placement and scan stitch, and fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply. The four-state reset simulation and the floorplan
check's planted failing case run beside them as well. Once the chains are
stitched, `signoff run --early` and the floorplan check read
`3_2_scan_stitch.odb` side by side. CI neither repairs, legalises nor routes
the design; `make place` does the first two.

Clean-checkout runs of `.ci/run` have passed in 12 minutes 50 seconds
(`f0db7c2`, on an otherwise idle machine) to 41 minutes 53 seconds
(the tree of `9e46748`, on three cores pinned beside the tree, global
route and detailed route stages at twelve threads). The flow
and the early run set the time. The steps below are those of the run
at `abd6f60` (17 minutes), beside other place-and-route runs that held the
load average at 15 to 22, so they are high.

| step of that run | seconds |
|---|---|
| synthesis | 224 |
| floorplan | 120 |
| scan swap | 111 |
| global placement | 415 |
| scan stitch | 23 |
| early sign-off run, with the floorplan check beside it | 124 |
| lock, design, bench, mutants and coverage, beside the flow | 514 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the block's SystemVerilog, one module per file |
| `sim/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | the self-checking testbench and its reference model |
| `constraints/` | the SDC for both modes |
| `flow/` | synthesis settings and the OpenROAD stages |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review, test plan, and the [integration notes](doc/integration.rst) for the chip team |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with its built-in
slang front end, Verilator, Icarus Verilog, KLayout and Python 3 (standard
library only). `.ci/run` checks that they are on the path; no package is
installed.

## Building

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: lock, design, bench, mutants and coverage, the bench at `BINS` = 64, the four-state reset simulation, the flow through the scan stitch, the early sign-off run and the floorplan check on the stitched database |
| `make bench-bins64` | the top-level bench built at `BINS` = 64 with the sign-off command's Verilator flags (`flow/bench.mk`), running `refill_loop`, `workload` and `keysets`; fails unless each ends with `BENCH PASS` |
| `make synth` | ORFS synthesis into `build/flow` |
| `make floorplan` | outline, macros, pins, power grid and scan swap |
| `make place` | global placement, scan stitch, repair and detailed placement |
| `make reset-x` | four-state simulation of the RTL after both resets, and its planted failure |
| `make scan-shift` | scan shift simulation of the placed netlist (`SCAN_DATABASE`), and its planted breaks |
| `make check-rules vt-share` | manufacturability rules and SLVT share of a database (`CHECK_ODB`), with `-fails` targets for the planted cases |
| `make cts clock-report-cts` | clock tree stage (SLVT tree, scan chains stitched again in tree order) and its clock report at both corners and modes on the placement estimate |
| `make clock-report check-floorplan-routed` | the clock report (insertion, skew, port registers of each edge) on the routed database with its SPEF at both corners and modes, and the floorplan check on the routed database |
| `make global_route detail_route eco closure rule_repair final gds views` | routing (detailed routing took 1.5 hours at eight threads and 25 GB in route-5), the timing and electrical ECO on extracted parasitics, which gives the changed nets new guides and routes them again (`SKA_ECO_REROUTE=incremental`, the default, keeps the other wires, `guides` keeps only their guides, `full` gives every net new guides, `SKA_ECO_ROUNDS` sets the rounds; a new run of the same inputs keeps the rounds that an earlier one finished, by the hash that `make eco-hash` prints), up to two more rounds on its result whose setup repair adds no cell (`closure`), the router once more over the whole design with no wire held (`rule_repair`, since the routes before it hold the trunk wires and the router does not count its end-of-line and corner rules against them), followed in each of up to four runs by extraction and timing at SS and FF, after which the signal nets near the router's leftover violations are routed again and, where an endpoint is under 2 ps of hold, the resizer repairs hold to 5 ps in the next run and an endpoint that it leaves under 5 ps gets up to three BUFx2 at its pin; the stage fails and saves nothing where its fourth run still leaves a router violation or an endpoint under 2 ps, fill, extraction, GDS, Liberty views at SS and FF and the abstract LEF |
| `make detail_route_trunks` | the trunks' own detailed route on M6 and M7, which the detailed route and the ECO hold as fixed metal (19 minutes at four threads on route-7's global route) |
| `make views-only FLOW_BUILD=FOLDER` | the hand-off views of a routed build folder without the stages before them; `make views-publish` copies the text views into `views/` |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/ska.toml` on the routed design and the own checks on it; fails unless all pass. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make -f flow/route.mk route-image` | the routed layout picture from the GDS |
| `make timing-compare` | the flow's worst setup and hold paths of a routed database (`COMPARE_ODB`) beside sign-off's reports (`COMPARE_SIGNOFF`), within 10 ps, and its planted failing case (`runs/route-2-timing.rst`) |
| `make ir-estimate ir-estimate-fails` | static IR drop estimate of a placed database (`IR_ODB`), and its planted mesh cut (`runs/ir-estimate.rst`) |
| `make trunk-guides` | clock trunk guides below M6 on the global route (`GUIDES_ODB`), outside the gcells of each net's pins, by cause, with `trunk-guides-fails` for its planted case |
| `make scan-en-hold` | hold and setup of `scan_en` in `shift` without its case analysis, at SS and FF on a routed database (`CHECK_ODB`) and its SPEF files, with `scan-en-hold-fails` for its planted case (run record scan-en-hold, section Scripted reading) |
| `make handoff-image` | the README's picture from a routed DEF (`HANDOFF_DEF`, `HANDOFF_NOTE`) |

`THREADS` sets the threads of every flow stage and of the sign-off runs, eight
unless given (`make cts THREADS=4`).

`build/` is scratch; every result can be rebuilt from the committed files.
