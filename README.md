# Moray-SKA shader-key accumulator

Moray-SKA is the shader-key accumulator of a GPU thread dispatch unit. It
takes four continuation records a cycle, sorts them by 24-bit shader key into
bins of 32 records, and sends each full bin to the warp launcher as a group of
four 536-bit beats. When every bin is taken, the least-full bin is spilled to
the L2 and fetched back later. The block is one flat level, `ska`, on ASAP7 at
850 MHz, with about 50,000 cells and 20 SRAM macros.

![placed layout](runs/placed.png)

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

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
