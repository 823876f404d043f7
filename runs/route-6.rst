route-6: the new floorplan through sign-off, from one make signoff of a clean checkout
=====================================================================================

route-6 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit ``7007917`` with an
empty build folder, started at 07:07 and left to run alone. It carries the frozen RTL (``049e831``) and, against
route-5, the floorplan of ``runs/leftovers-route4.rst`` and ``runs/grid-tracks.rst`` (the banks of a pair 2.16 um
apart, the directory band held to 85% at global placement, the core M5 straps on the M3 track grid) and the ECO
stage that routes the whole design again after its repair on a trunk-first global route (``runs/route-5.rst``).

Placement and tree
------------------

Synthesis to the placed database took 20 minutes.

.. code-block:: text

   [INFO GPL-1005] Routability final weighted congestion: 0.9628
   worst slack max 43.3
   worst slack min 14.6
   Design area 27270 um^2 56% utilization.

The tree stage took 18 minutes.

.. code-block:: text

   clk gates: 159 split into 1649
   clk sinks: 1750 ungated registers under 171 leaf buffers, 20 SRAM clock pins held back
   balance clk, pass 8: sinks 251.6 to 274.1 ps, 0 delay buffers added
   [INFO RSZ-0032] Inserted 5305 hold buffers.
   worst slack max 0.6
   worst slack min 8.4
   clk at SS: 18722 sinks, insertion 251.6 / 263.2 / 274.7 ps (min / mean / max), skew 23.2 ps

Global route
------------

The trunks and then the other nets routed without overflow, and only one trunk net kept guides below M6 outside
its pins' gcells. Timing did not hold, though. The setup repair started from -281.5 ps and ended at -113.3 ps
(route-5: +1.8 ps), and FF hold read -41.8 ps:

.. code-block:: text

   global route of 1413 trunk nets: total overflow 0
   global route around the trunks: total overflow 0
   trunk_guides: 1403 trunk nets, 20862 guide boxes below M6, 20859 of them in a gcell of the net's own pins, 3 outside on 1 nets
   global route ss setup: worst slack -113.3 ps, tns -19297.2 ps
   global route ff hold: worst slack -41.8 ps, tns -1549.9 ps
   setup violations: 701, hold violations: 165

The worst path runs from ``u_directory.d1_key[1][22]`` to ``d2_hit_count[1][2]``. It has the same logic as in
route-5, but it starts 86 ps after its capture register, at 342.1 ps against 255.6 ps. We read every clk sink's
arrival on a copy of the stage's database with the global-route estimate (a probe script outside the flow): 259.6 /
282.4 / 348.5 ps, 89.0 ps of skew, where the tree stage had read 23.2 ps. 354 sinks arrive after 310 ps, 244 of them
under ``clk_tap_2_0_part1`` (the store's beat registers behind ``u_store.u_beat_gate``) and 92 under ``clk_tap_0_1``
(the directory's D1 keys behind ``u_directory.u_d1_gate``).

Those branches end in gate copies that no longer stand at their registers. The global route stage moves clock cells
whose pins lie in a row or column with under three free M6 or M7 tracks (``place_clock_cells_clear_of_spans``, see
``runs/trunk-layers.rst``), and it does so after the tree stage has balanced the tree. On route-6 it moved 2,200
clock cells, and many gate copies went 30 to 48 um, since the rows near them had no gap left once the tree stage's
hold buffers were in:

.. code-block:: text

   u_input.u_input_gate.u_cell_11    ICGx4  (6.53, 60.21) -> (46.44, 51.57)     48.6 um
   u_store.u_beat_gate.u_cell_26     ICGx4  (185.00, 25.92) -> (226.26, 22.14)  45.0 um
   u_refill.u_return_gate.u_cell_39  ICGx4  (135.27, 21.60) -> (95.20, 18.63)   43.0 um

``u_store.u_beat_gate.u_cell_26`` then drives its nine registers over 41 um of wire. Its load went from 6.2 to
20.1 fF, the slew at its registers from 21 to 85 ps, and the branch from 250.1 to 323.3 ps at the registers. Its
delay buffer in front drives the long input wire as well (11.4 fF against 1.8). The branches of the D1 keys went
the same way (248.0 to 294.5 ps, 342.1 ps at the worst key).

The fix, for the next run, clears the tree cells of the spans in the tree stage before the balance, at most 5 um
from where they stood (15 um for cells that drive only tree cells), and lets the legaliser make room among the other
cells. On route-6's placement the global route then moved no clock cell and read 285.1 ps max and 34.3 ps of skew at
SS, and setup -29.2 ps (``runs/clock-spans.rst``).

route-6 went on to detailed routing with its own global route all the same. The fix came after detailed routing
had started, a new run from the tree takes about five and a half hours to sign-off, and the ECO stage repairs setup
on the routed wires.

Detailed route
--------------

The detailed route took 1 hour 34 minutes at eight threads, at most 24.8 GB, and left 13 violations (route-5: 43),
ten of them shorts on M2 and M3 in one spot of the directory's key compare at (57.3, 103.9) to (58.1, 104.6) um, one
M6 short at (173.9, 80.8) um and one M2 short at (68.5, 128.1) um. No bank pin is among them, so the banks set apart
cleared that class.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 97862.     (first pass)
   [INFO DRT-0199]   Number of violations = 13.        (last pass)
   Viol/Layer          M2     V2     M3     V3     M6
   CutSpcTbl            0      0      0      1      0
   Short                8      1      2      0      1
   [INFO DRT-0267] cpu time = 10:59:36, elapsed time = 01:33:52, memory = 21988.27 (MB), peak = 24767.48 (MB)

ECO
---

The ECO stage's first round read the routed design on its own extraction. Setup had lost another 53 ps against
global route, and the gate copies moved at global route showed as clock pin slew:

.. code-block:: text

   eco round 1 before: setup ss -166.6 ps, tns -10112.0 ps, 393 endpoints; hold ss -26.4 ps, 6; hold ff -33.2 ps, tns -688.2 ps, 151; slew 486 ss, 184 ff; cap 0; fanout 0
   clock leaf sizing: 193 of 18855 register clock pins over 68.0 ps at SS, worst 114.1 ps at u_input.skid_head\[126\]$_DFF_P_/CLK
   clock leaf sizing: 20 drivers resized (6 ICGx2 to ICGx3, 4 ICGx4 to ICGx8DC, 8 ICGx4 to ICGx5, 1 BUFx2 to BUFx3, 1 ICGx2 to ICGx4), 41 pins over 68.0 ps after, worst 93.7 ps at u_input.skid_head\[126\
   clock leaf sizing: clk at the registers at SS 250.5 / 280.7 / 349.8 ps (min / mean / max) before, 250.5 / 280.6 / 344.0 ps after
   clock leaf sizing: no stronger cell for u_input.g_skid\[0\].u_skid_gate.u_cell_25 (ICGx8DC_ASAP7_75t_SL, 13 loads over 30.8 x 13.3 um, 13 of them over the bar, worst 93.7 ps)
   [INFO RSZ-0038] Inserted 227 buffers in 246 nets.
   [INFO RSZ-0051] Resized 202 instances: 9 up, 0 up match, 0 down, 193 VT
   [INFO RSZ-0032] Inserted 370 hold buffers.
   eco round 1: 597 cells added, 0 removed, 42 resized (182 more swapped for the same pins), 1466 reconnected, 18 moved; 1309 nets to route again (712 had wires)
   eco round 1: 405 nets with guides over 20 um beyond their pins, worst 50.7 um (net25496), see build/flow/reports/eco_guide_excess_1.rpt

The setup repair ended at +5.4 ps on its estimate, mostly by faster threshold voltages on the directory's compare
(193 of 202 changes). The gate copies that the global route stage had moved sit 28 to 44 um from their registers,
and four of them had no stronger cell left. The trunk-first global route of the whole design kept every net's guides
within 50.7 um of its pins (route-5's trial with the incremental route: 260.2 um).

The full route after the repair took 1 hour 33 minutes and left one violation, but it undid most of the setup
repair. The round ended 113 minutes after it started, at 31.2 GB at most, and its second reading, on the new
wires, is the stage's result:

.. code-block:: text

   eco round 1: 1 router violations left
   eco round 2 before: setup ss -157.7 ps, tns -4928.7 ps, 212 endpoints; hold ss 19.8 ps, 0; hold ff -2.4 ps, tns -10.4 ps, 7; slew 304 ss, 174 ff; cap 0; fanout 0
   eco: stopping after 1 rounds

Hold is met at SS and nearly at FF, and the router's leftovers fell from 13 to 1. Setup moved from -166.6 to -157.7
ps and from 393 to 212 endpoints, and slew from 486 to 304 pins at SS.

Finish, GDS and views
---------------------

The finish stage read the same setup as the ECO's last reading, and the views stage built every view and passed
its own comparisons (the abstract against the GDS, the timing models at 42 port figures a corner, the stand-alone
SDCs on every endpoint), each of which also rejected its planted case:

.. code-block:: text

   final ss setup: worst slack -157.7 ps, tns -4923.5 ps
   final ff hold: worst slack -2.4 ps, tns -10.6 ps
   Design area 28438 um^2 58% utilization.
   views_lef_check: 0 mismatches, PASS
   views_sdc_compare: 84782 endpoint checks agree within 0.01 ps, PASS
   abstract: 2152 pins, 2219 obstruction rectangles, 22 M6 and 35 M7 feedthrough groups open

The worst path is the directory's key compare again (``u_directory.d1_key[3][6]`` to ``d2_hit_count[3][2]``),
launched at 303.8 ps and captured at 251.2 ps. Besides the late launch, one net carries 200 ps of it: the key bit's
placement buffer ``place31412`` (BUFx6f) drives ten loads over 220.4 um of wire (HPWL 107.1 um, 92.5 um of it on
M5), and the buffer at its far end (``place31411``) reads 274.8 ps.

Own checks
----------

The own checks of ``make signoff`` ran on the same final database in a copy of the build folder beside the sign-off
command, from the same commit, so that their results were in before the command ended:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - manufacturability rules
     - 455 clock trunk pieces below M6 (route-5: 366), padding 0, feedthrough 0; planted case rejected
   * - SLVT share
     - 3.9% of 125,194 cells, passes; planted case rejected
   * - scan shift
     - 32 chains, 18,855 flops, passes; planted breaks rejected
   * - four-state reset
     - passes; planted case rejected
   * - clock report
     - fails at SS in both modes: clk 251.1 / 280.9 / 345.7 ps, skew 94.6 ps, a south port register at +41.8 ps
       from the mean; FF passes (245.3 ps max, 67.5 ps skew); planted limits rejected
   * - floorplan check on the routed database
     - 23 passed, 0 failed; planted case rejected

The skew and the south port register both come from the gate copies moved at global route.

Sign-off
--------

The sign-off command ran from about 12:00 to 13:12 (70 minutes at eight threads; the routing check alone took 16
minutes over three tiles). The lock check was not applicable, since the worktree has no locked copy beside it.

.. code-block:: text

   OPEN  routing      4 of 6 items passed, 4203 s
           fail rules/Short/M2: 1 in .../routing/violations.txt: _085850_ and net31049 at 58.046 107.415 um
   OPEN  lvs          6 of 7 items passed, 1305 s
           fail shorts: 1 shorts: _085850_ to net31049
   OPEN  electrical   7 of 13 items passed, 1356 s
           fail slew/func/SS: 304 pins over; worst u_store.g_bank[12].u_queue.g_entry[1].u_gate.u_cell/SE 0.536 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed, 1370 s
           fail setup/func/SS: -0.1577 ns (at least 0), u_directory.d1_key[3][6]$_DFF_P_/QN to u_directory.d2_hit_count[3][2]$_DFF_P_/D; 209 of 41203 endpoints miss
           fail hold/func/FF: -0.002353 ns (at least 0), u_refill.return_data[153]$_DFF_P_/QN to u_refill.u_buffer.g_macro[0].u_macro/wd_in[153]; 7 of 41164 endpoints miss
   OPEN  clocks       14 of 16 items passed, 2964 s
           fail slew/func/TT: 61.564 ps (at most 60), u_store.group_beat_data[495]$_DFF_P_/CLK; 9 of 18855 pins over
   PASS  drc          3 of 3 items passed, 1448 s
   PASS  ir           2 of 2 items passed, 3248 s
   SIGNOFF OPEN ska (not signed off): 22 passed; open: routing, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

IR drop read 1.30% on VDD and 1.32% on VSS, and power 116.9 mW on the sustained workload (an estimate, since the
SRAM views are typical only). ``runs/signoff.csv`` holds this run's figures.

Against route-5, the router's leftovers fell from 43 to 1 and the LVS shorts from 5 to 1, so the floorplan changes
for the bank pins and the key compare band did what they were for, and hold is nearly met. Setup, skew and clock
pin slew went the other way, all from the gate copies that the global route stage moved after the balance. The
worst slew pins are the SE inputs of the store queues' clock gates, on the scan enable tree, which the ECO's
``repair_design`` had not reached.

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - route-6
   * - setup at SS (sign-off)
     - -34.8 ps, 52 endpoints
     - -157.7 ps, 209 endpoints
   * - hold at FF (sign-off)
     - -14.6 ps (shift), 25 endpoints
     - -2.4 ps, 7 endpoints
   * - slew pins over 320 ps at SS
     - 278
     - 304
   * - clock pins over 60 ps at TT
     - 33, worst 79.7 ps
     - 9, worst 61.6 ps
   * - clk at SS, max and skew (own report)
     - 305.1 ps, 67.3 ps
     - 345.7 ps, 94.6 ps
   * - routing violations / LVS shorts
     - 43 / 5
     - 1 / 1
   * - clock trunk pieces below M6
     - 366
     - 455
   * - IR drop VDD / VSS
     - 1.32% / 1.37%
     - 1.30% / 1.32%

The ``make signoff`` run itself went on to run the own checks one after another once the command had ended, and
was stopped during them at 13:20, when the work was handed in. Its result therefore rests on the command's verdict
above and on the same checks run beside it, not on the target's own exit status. What was not done: the
``--release`` run, and the views were not published into ``views/``, since this design is not the one to hand off.
Its text views were published into ``views/`` later, when the integration notes moved to this run, since it is the
newest run with complete views.
