route-2: the first routed design, from the committed flow
=========================================================

route-2 is place-9's database (RTL and placement of commit ``6f985d8``, unchanged since) taken through the
committed stages of commit ``049e831``: ``make -f flow/route.mk detail_route`` (tree, global route, detailed
route) at eight threads in ``build/flow``, then ``final`` and ``gds``. Timing below is at SS (setup) and SS and
FF (hold), with the SDC's derates and uncertainty. The stage reports are in ``build/flow/reports`` and the logs in
``build/flow/logs`` of that build; neither is committed.

Clock tree
----------

The tree stage now builds the tree of SLVT cells (trunk, H-tree, taps, gate copies, the tree builder's clusters),
and stitches the scan chains again in the order of a walk down the finished tree (``flow/scan_order.tcl``). It
took 17 minutes. Its own report, with placement parasitics, against the committed LVT tree of ``route-1.rst``:

.. list-table::
   :header-rows: 1

   * - Figure
     - LVT tree, chains by position
     - route-2
   * - clk insertion at SS, min / mean / max (ps)
     - 342.0 / 362.9 / 384.0
     - 294.6 / 310.4 / 325.5
   * - clk skew at SS (ps)
     - 42.0
     - 30.8
   * - clk insertion at FF, min / mean / max (ps)
     - 215.0 / 226.0 / 237.4
     - 195.9 / 205.7 / 220.2
   * - pclk insertion at SS, mean (ps) and skew
     - 129.5, 6.7
     - 108.8, 17.1
   * - Hold endpoints before repair, hold buffers
     - 13,766, 16,190
     - 3,201, 4,345
   * - Setup WNS at SS after the stage (ps), failing endpoints
     - -92.1, 131
     - -57.1, 45
   * - Hold WNS after the stage (ps)
     - -20.0 (FF)
     - +6.5

``make clock-report`` passes all four mode and corner pairs on route-2's tree (clk and pclk insertion and skew
within 350 ps and 80 ps); the mean clk insertion at SS, 310.4 ps, is 10 ps over the design target of 300. On the
old tree, 10,863 of the 16,190 hold buffers ended on scan inputs; stitching in tree order removed most of them.

Global route
------------

``flow/global_route.tcl`` as committed: no overflow at the first attempt, then repair_design (115 buffers), a
setup repair of the worst paths and hold repair (54 buffers), no overflow after either. 18 minutes.

.. code-block:: text

   global route ss setup: worst slack -39.7 ps, tns -1937.7 ps
   global route ss hold: worst slack -0.3 ps, tns -0.3 ps
   global route ff setup: worst slack 170.9 ps, tns 0.0 ps
   global route ff hold: worst slack -19.4 ps, tns -19.4 ps
   setup violations: 115, hold violations: 1
   Design area 29205 um^2 60% utilization.

Layer use of the global route (demand over resource): M2 53.8%, M3 50.4%, M4 48.3%, M5 26.0%, M6 42.4%,
M7 10.2%.

The worst setup paths end on clock gate enables again. The gates' clock pins sit about 120 to 140 ps earlier than
the flops that launch their enables, because each gate copy drives a cluster tree of its own:

.. code-block:: text

   Startpoint: u_directory.d2_size[3][1]$_DFF_P_       (tree stage report, placement parasitics)
   Endpoint: u_refill.u_line_lower_gate.u_cell_12
     333.9  clock network delay (propagated)  at the launching flop
     193.2  clock network delay (propagated)  at the gate
     -57.1  slack (VIOLATED)
   Startpoint: out_ready (input port clocked by clk)   (global route report)
   Endpoint: u_output.u_port_gate.u_cell_1
     -39.7  slack (VIOLATED)

Detailed route
--------------

``flow/detail_route.tcl``, M2 to M7, at most 15 passes, eight threads: 3 hours 1 minute, 22 to 24 GB.

.. code-block:: text

   pass      0       1      2      3     4     5     6     7     8     9     10    11    12    13    14
   left  107648  44721  41946  11527  6910  5918  5026  4756  4172  3791  2713  1778  1465  1355  1214

The route stopped at its bound with 1,214 violations. 1,185 of them lie in one spot on the south edge, x 60 to
100 um and y 0 to 20 um, where the ``l2r_`` ports come in under the refill channel (548 pins within about 60 um
of edge, two M5 tracks each). Elsewhere 29 are left. By kind: end-of-line keep-out 523 (M2 to M5), shorts 234,
metal spacing about 100, the rest cut and end-of-line spacing. So the port row, not the core, keeps the route
from closing: the next floorplan spreads the ``l2r_`` pins over more of the south edge.

Timing on the routed wires
--------------------------

A trial ECO stage (``flow/eco.tcl``, not part of the make chain) extracted the routed database and read, before
any change:

.. code-block:: text

   eco before ss setup: worst slack -167.2 ps, tns -22233.0 ps
   eco before ss hold: worst slack -12.2 ps, tns -12.2 ps
   eco before ff setup: worst slack 121.7 ps, tns 0.0 ps
   eco before ff hold: worst slack -23.5 ps, tns -102.7 ps
   setup violations: 704, hold violations: 24

Setup is 127 ps worse than the global route's estimate. Its repair then changed or moved 42,520 cells, so that
76,563 nets would have to be routed again, about a full route; it was stopped. An ECO needs the unchanged cells
held in place (LOCKED around detailed_placement) and a repair of the worst paths only. The final stage's own
slack lines print 0.0, because they format a value in seconds as ps; the committed finish stage now prints them as the route stage does (not run since).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` on the routed build (every stage up to date), which built
``final``, ``gds`` and ``views`` and then ran ``signoff run signoff/ska.toml`` in full, both modes, and the own
checks. The command's lines, shortened:

.. code-block:: text

   PASS  lock, design, bench (15 of 15), coverage, mutants, size, structure, crossings, equiv, rtl,
         gatesim (22 of 22), placement, grid, macros, parasitics, corners, power, sdc, constrained, exceptions
   N/A   frozen, rebuilt, antenna (the kit has no antenna rules), levels, faults
   FAIL  slack        setup/func/SS -167.2 ps, 700 of 40,288 endpoints (d1_key to d2_hit_count);
                      hold -12.2 ps at SS (1 endpoint), -23.5 ps at FF (24 in func, 26 in shift)
   FAIL  electrical   slew: 799 pins over at SS, 321 at TT, 302 at FF (limit 320 ps)
   FAIL  clocks       clock pin slew at TT: 15 pins over 60 ps, worst 94.9 ps (u_output.skid_beat[24])
   FAIL  ir           drop 3.06% VSS, 3.00% VDD (limit 2%), under the east bank SRAMs
   FAIL  drc          M4, M5, M6, V4, V5 spacing and bend markers at x 82 to 88 um, y 5 to 11 um
                      (the deck ran on 105 of 522 windows)
   FAIL  lvs          114 shorts among the l2r_ port nets
   FAIL  routing      250 shorts and end-of-line, spacing and cut rules, nearly all at the l2r_ port row;
                      no open net, nothing above M7
   PASS  goals (4.0 records a cycle, 8.0 cycles a group, latency 7); record wrote runs/signoff.csv
   SIGNOFF FAIL ska (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical

Power on the workload at 850 MHz is 118.6 mW (TT), the macros counted only as far as their Liberty states.
The whole command took 65 minutes at eight jobs, most of it in the routing check (3,886 s) and the timing audits.

Every miss stands in ``signoff/pending``. The own checks on the routed database: ``make scan-shift`` passes on
the final netlist (32 chains, 18,855 flops, with both planted breaks rejected), ``make vt-share`` reads 3.7% SLVT,
``make clock-report`` passes at both corners and modes (on the tree stage's database; on the routed parasitics the
sign-off timing report shows clk reaching u_spill flops behind gate copies at about 396 to 401 ps at SS, over the
limit, which stands in ``signoff/pending``), and ``make check-rules``
fails with 1,203 clock trunk pieces below M6 (padding and feedthrough groups read zero); its planted case
fails as it must.



Trials beside the run
---------------------

Two trials ran on scratch copies while route-2 routed; neither is in the committed flow.

* Clock gate copies that drive their registers directly (at most 16 each, ICGx2 or ICGx4 SLVT, with no cluster
  tree below them): at the tree stage, setup at SS went from -57.1 ps (45 endpoints) to -11.9 ps (5), hold
  +6.4 ps, clk insertion 290.3 / 316.0 / 331.8 ps, skew 41.5 ps, cell area 28,810 um2 (route-2: 29,120), with
  about 4,600 balancing buffers against 1,500. Its global route was stopped before its report.
* Global-route layer adjustments of 0.45, 0.35, 0.3, 0.2, 0.1 and 0.1 on M2 to M7 (committed: 0.25, 0.2, 0.2,
  0.1, 0, 0) on that tree: still overflowing after 21 extra rounds (about 40 minutes at four threads), and stopped.
