# Moray-SKA shader-key accumulator

Moray-SKA is the shader-key accumulator of a GPU thread dispatch unit. It
takes four continuation records a cycle, sorts them by 24-bit shader key into
bins of 32 records, and sends each full bin to the warp launcher as a group of
four 536-bit beats. When every bin is taken, the least-full bin is spilled to
the L2 and fetched back later. The block is one flat level, `ska`, on ASAP7 at
850 MHz, with about 50,000 cells and 20 SRAM macros.

![placed layout of run place-5](runs/place-5.png)

## Targets and results

The figures come from commit `b2ed93a` (RTL, bench and constraints as they
stand at this commit; the flow scripts were committed in the next commit
unchanged). Bench figures are from `signoff run signoff/ska.toml --only
lock,design,bench`; layout figures from run place-5 (`runs/README.rst`),
which stops at detailed placement with ideal clocks.

| target | limit | measured | status |
|---|---|---|---|
| records per cycle, sustained workload | at least 4.0 | 4.0 | met (bench) |
| cycles per group | at most 8.0 | 8.0 | met (bench) |
| group latency, cycles | at most 8 | 7 | met (bench) |
| mutants caught, all modules / control | 85% / 70% | 30 of 30 / 18 of 20 | met, with the extra bench |
| cells | about 50,000 | 109,315 after synthesis (BINS = 48) | estimate corrected, see `runs/synth-bins.rst` |
| setup at SS with OCV, 1.176 ns | slack at least 0 | -396.6 ps placed (ideal clocks) | open |
| hold at SS and FF | slack at least 0 | +19.4 ps at SS placed; FF not run | open |
| utilisation at floorplan, scan flops counted | 52% | 52.2% | met |
| aspect ratio | 1.6 | 1.600 (core 283.392 x 177.120 um) | met |
| scan chains of about 600 flops | about 600 | 969 on 19 clk chains | open (pending) |
| clock insertion / skew | 350 ps / 80 ps | no tree yet | open |
| SLVT share | at most 32% | 0% (none used) | met at placement |
| static IR drop | at most 2% | not run | open |
| manufacturability rules | zero violations | feedthrough groups and padding in place; no routed check | open |
| sign-off | SIGNOFF PASS | lock, design, bench, mutants and the early run pass | not signed off |


## Status

The design is not signed off. What is closed and what is open at this
commit:

- Closed: the specification, interface and review table (`doc/`), the full
  RTL at BINS = 48, the reference model and the self-checking bench with the
  workload goals met, mutants above both bars, the constraints for both
  modes, and the flow through detailed placement on the designed floorplan,
  with the floorplan check and the early sign-off run passing.
- Open: placed setup at SS misses by 397 ps (the directory's D2 loop and
  ABC's buffer chains on the key fan-out), and a trial global route of the
  earlier placements overflowed, mostly on M2 and M4; the scan chains are
  969 flops long because the 20 scan ports give 19 clk chains (listed in
  `signoff/pending`); there is no clock tree, routing, GDS or full sign-off
  run yet; the extra bench that brings the mutant score over the bar does not
  count at a release until its runs move into the main bench.
- The size is about 110,000 cells rather than the estimated 50,000;
  `runs/synth-bins.rst` says where the cells go.
- The SRAM timing rests on the fakeram typical-only views, so every figure
  that includes a macro is an estimate.

CI (`.ci/run`) runs `make test`: the lock, design and bench checks, the
mutants check, the flow from synthesis through detailed placement (which
fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), `signoff run --early` on the placed
database, and the floorplan check with its planted failing case. It takes
about 40 minutes on eight threads (a clean-checkout run of `.ci/run` at commit 81e4d74 passed in 38 minutes).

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

`build/` is scratch; every result can be rebuilt from the committed files.
