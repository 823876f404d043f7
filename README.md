# Moray-SKA shader-key accumulator

Moray-SKA is the shader-key accumulator of a GPU thread dispatch unit. It
takes four continuation records a cycle, sorts them by 24-bit shader key into
bins of 32 records, and sends each full bin to the warp launcher as a group of
four 536-bit beats. When every bin is taken, the least-full bin is spilled to
the L2 and fetched back later. The block is one flat level, `ska`, on ASAP7 at
850 MHz. It was estimated at about 50,000 cells; synthesis gives about
113,000 at 48 bins (100,000 once ABC's buffers are removed), with 20 SRAM
macros.

![placed layout of run place-9](runs/place-9.png)

## Targets and results

The figures come from commit `6f985d8` (RTL, constraints and flow as
committed there). Bench figures are from `signoff run signoff/ska.toml --only
lock,design,bench`; layout figures from run place-9 (`runs/README.rst`),
which stops at detailed placement with ideal clocks.

| target | limit | measured | status |
|---|---|---|---|
| records per cycle, sustained workload | at least 4.0 | 4.0 | met (bench) |
| cycles per group | at most 8.0 | 8.0 | met (bench) |
| group latency, cycles | at most 8 | 7 | met (bench) |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20, main bench alone | met |
| cells | about 50,000 | 112,859 after synthesis (BINS = 48) | estimate corrected, see `runs/synth-bins.rst` |
| setup at SS with OCV, 1.176 ns | slack at least 0 | -3.6 ps placed (ideal clocks); -36.8 ps at global route (trial run route-1) | open |
| hold at SS and FF | slack at least 0 | +22.2 ps at SS, +4.0 ps at FF at global route (route-1) | met at global route; not routed |
| utilisation at floorplan, scan flops counted | 52% | 52.4% | met |
| aspect ratio | 1.6 | 1.600 (core 279.936 x 174.960 um) | met |
| global route overflow | none | 0 after 29 rounds of a trial global route of place-9 (34 minutes) | met at placement |
| scan chains of about 600 flops | about 600 | 31 clk chains of 603 or 604, APB chain of 153 | met at placement |
| clock insertion / skew | 350 ps / 80 ps | 392.4 ps max, 74.5 ps skew (route-1 tree, placement parasitics) | open (insertion over) |
| SLVT share | at most 32% | 0% (`make vt-share` on place-9) | met at placement |
| static IR drop | at most 2% | not run | open |
| manufacturability rules | zero violations | 0 on the placed database (`make check-rules`); no routed database | open |
| four-state outputs after reset | no unknown | none (`make reset-x`) | met on RTL |
| sign-off | SIGNOFF PASS | lock, design, bench, mutants and the early run pass | not signed off |

## Status

The design is not signed off. What is closed and what is open at this
commit:

- Closed: the specification, interface and review table (`doc/`); the full
  RTL at BINS = 48; the reference model and the self-checking bench, whose
  eleven runs meet the workload goals, catch the mutants above both bars and
  cover over 99% of the RTL's lines and branches on their own; the
  constraints for both modes; the flow through detailed placement on the
  designed floorplan, placed at -3.6 ps at SS with ideal clocks (place-9),
  with 31 clk scan chains of about 600 flops; the floorplan check and the
  early sign-off run; the project's own scripts: the manufacturability rule
  check, the SLVT share, the four-state reset simulation and the scan shift
  simulation, each seen to fail on a planted case.
- Open: a first clock tree and global route (run route-1, a trial of
  first versions of `flow/cts.tcl` and `flow/global_route.tcl`) route
  without overflow, meet hold at SS and FF and miss setup by 36.8 ps on
  clock gate enables, but the tree's insertion is over its limit. Detailed
  routing, GDS, the hand-off views and a full sign-off run have not been
  done; the rule check has not yet read a routed database; the RTL is not
  frozen.
- The size is about 113,000 cells after synthesis rather than the estimated
  50,000; `runs/synth-bins.rst` and the specification's floorplan section say
  where the cells go.
- The SRAM timing rests on the fakeram typical-only views, so every figure
  that includes a macro is an estimate.

CI (`.ci/run`) runs `make test`: the lock, design and bench checks, the
mutants and coverage checks, the four-state reset simulation, the flow from
synthesis through detailed placement (which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, and the
floorplan check with its planted failing case. A clean-checkout run of `.ci/run` at commit c72cb2e passed in 29 minutes on eight threads.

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
| `doc/` | specification, interface, design review, test plan |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with its built-in
slang front end, Verilator, Icarus Verilog and KLayout. `.ci/run` installs the
Debian packages that the project's own scripts need.

## Building

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: lock, design and bench checks, mutants, the flow through placement, the early sign-off run and the floorplan check |
| `make synth` | ORFS synthesis into `build/flow` |
| `make floorplan` | outline, macros, pins, power grid and scan swap |
| `make place` | global placement, scan stitch, repair and detailed placement |
| `make reset-x` | four-state simulation of the RTL after both resets, and its planted failure |
| `make scan-shift` | scan shift simulation of the placed netlist (`SCAN_DATABASE`), and its planted breaks |
| `make check-rules vt-share` | manufacturability rules and SLVT share of a database (`CHECK_ODB`), with `-fails` targets for the planted cases |
| `make -f flow/flow.mk -f flow/cts.mk cts clock-report` | clock tree stage and its insertion and skew report (first version, run once as route-1) |
| `make -f flow/route.mk global_route detail_route final gds views` | routing, finishing, GDS and views (first versions; only global routing has run on the full design) |

`build/` is scratch; every result can be rebuilt from the committed files.
