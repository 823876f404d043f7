route-7: the tree and global route fixes and the ECO on kept guides, through sign-off
=======================================================================================

route-7 is ``make signoff`` from a clean checkout with an empty build folder, started at 13:35 from commit
``9beb10d`` at eight threads. Against route-6 it carries the tree cells cleared of blocked spans before the balance
(``runs/clock-spans.rst``) and the global route's setup repair on every endpoint with the directory loop's launch
registers clocked 20 ps early (``runs/gr-setup.rst``). Once its global route had finished, at 14:32, the make was
stopped and started again from commit ``ed87083`` with ``THREADS=11 SIGNOFF_ARGS=--record``. That commit changes
only the ECO stage (``runs/eco-guides.rst``) and documents, so every stage up to the global route was found up to
date by its inputs' hashes, and the run went on from the detailed route. The detailed route onwards therefore ran
at eleven threads, the stages before at eight.

Placement, tree and global route
--------------------------------

Synthesis to the placed database took 17 minutes, with route-6's figures (the same inputs):

.. code-block:: text

   [INFO GPL-1005] Routability final weighted congestion: 0.9628
   worst slack max 43.3
   worst slack min 14.6

The tree stage took 18 minutes. It moved 407 clock cells out of the blocked spans before its balance, none more
than 3.78 um, and its skew at SS is 38.8 ps (route-6: 23.2 ps, which the global route stage then spoiled):

.. code-block:: text

   balance: 166 launch registers of the directory loop aimed 20.0 ps early
   clock cells clear of spans under 3 free tracks: 407 moved, 402 under 2 um, 0 over 5 um, farthest 3.78 um (clk_delay36791); 0 left in a span with no site within their limit
   [INFO RSZ-0032] Inserted 5611 hold buffers.
   clk at SS: 18722 sinks, insertion 231.8 / 258.5 / 270.6 ps (min / mean / max), skew 38.8 ps

The global route took 21 minutes. It moved no clock cell, routed without overflow, kept every trunk guide below M6
inside its pins' gcells, and met setup and hold at both corners, as the gr-setup trial had read on route-6's
placement:

.. code-block:: text

   global route of 1344 trunk nets: total overflow 0
   trunk_guides: 1334 trunk nets, 19747 guide boxes below M6, 19747 of them in a gcell of the net's own pins, 0 outside on 0 nets
   global route ss setup: worst slack 45.1 ps, tns 0.0 ps
   global route ff hold: worst slack 2.5 ps, tns 0.0 ps
   setup violations: 0, hold violations: 0

Detailed route
--------------

The detailed route took 78 minutes at eleven threads (route-6: 94 minutes at eight) and left no violation, the
first of our runs to do so. Its peak was 25.2 GB:

.. code-block:: text

   [INFO DRT-0267] cpu time = 11:46:14, elapsed time = 01:18:20, memory = 20622.17 (MB), peak = 25227.97 (MB)
   detail route: 0 violations

ECO
---

The ECO stage's first reading, on the kept database's own extraction, found setup 51 ps lower than at global
route but nearly met, and hold met at SS. Slew is the largest class left:

.. code-block:: text

   eco round 1 before: setup ss -6.3 ps, tns -10.2 ps, 3 endpoints; hold ss 14.3 ps, 0; hold ff -10.1 ps, tns -31.4 ps, 14; slew 439 ss, 198 ff; cap 0; fanout 0
   clock leaf sizing: 134 of 18855 register clock pins over 68.0 ps at SS, worst 95.7 ps at u_store.g_bank\[2\].u_queue.g_entry\[1\].stored_payload\[6\]$_DFF_P_/CLK
   clock leaf sizing: 16 drivers resized (7 ICGx4 to ICGx5, 1 BUFx2 to BUFx3, 1 ICGx4 to ICGx8DC, 7 ICGx2 to ICGx3), 0 pins over 68.0 ps after, worst 66.2 ps at u_store.g_bank\[3\].u_queue.g_entry\[3\].stored_payload\[60\]$_DFF_P_/CLK, in 30 s
   clock leaf sizing: clk at the registers at SS 225.7 / 258.8 / 278.8 ps (min / mean / max) before, 225.7 / 258.8 / 278.8 ps after
   [INFO RSZ-0038] Inserted 163 buffers in 194 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 76 hold buffers.
   eco round 1: 239 cells added, 0 removed, 24 resized (0 more swapped for the same pins), 1003 reconnected, 7 moved; 540 nets to route again

The setup repair found nothing to do once repair_design had buffered 194 nets for slew, since it times the new
buffers' nets without wire (``runs/eco-guides.rst``).

The trunk-first global route of the whole design had no overflow and kept every net within 41.0 um of its pins.
The 540 changed nets took their guides from it, every other net kept the global route stage's, and the detailed
router laid the whole design again on them in 83 minutes (peak 24.2 GB) with two M2 shorts left. The second reading,
on the new wires, met setup and hold at both corners, and setup had gained 19.1 ps on the first reading where
route-6's full reroute had lost its repair:

.. code-block:: text

   global route around the trunks: total overflow 0
   eco round 1: 413 nets with guides over 20 um beyond their pins, worst 41.0 um (net23107), see build/flow/reports/eco_guide_excess_1.rpt
   eco route: 2 router violations
   eco round 1: 96.5 minutes, peak memory 8.6 GB in this session
   eco round 2 before: setup ss 12.8 ps, tns 0.0 ps, 0 endpoints; hold ss 21.2 ps, 0; hold ff 3.3 ps, tns 0.0 ps, 0; slew 32 ss, 37 ff; cap 0; fanout 0

Of the 41 pins in the stage's slew report (both corners), 29 are SE pins on the scan_en tree (``runs/se-slew.rst``,
whose split of that tree came after this run's commit) and 12 are data inputs, most of them of placement buffers
(``place29554`` to ``place29557`` and ``place31406`` to ``place31411``, up to 563 ps).

.. list-table::
   :header-rows: 1

   * - Reading (SS setup, FF hold)
     - route-6
     - route-7
   * - global route
     - -113.3 ps, -41.8 ps
     - +45.1 ps, +2.5 ps
   * - detailed route (ECO's first reading)
     - -166.6 ps, -33.2 ps
     - -6.3 ps, -10.1 ps
   * - after the ECO
     - -157.7 ps, -2.4 ps
     - +12.8 ps, +3.3 ps
   * - slew pins at SS after the ECO
     - 304
     - 32
   * - router violations after the ECO
     - 1
     - 2

Finish, GDS and views
---------------------

The finish stage read the ECO's figures again on its own extraction, and ``make views`` built every view, whose
checks passed and whose planted cases failed, as they must. The ECO ended at 17:36, the views at 18:12.

.. code-block:: text

   final ss setup: worst slack 12.8 ps, tns 0.0 ps
   final ff hold: worst slack 3.3 ps, tns 0.0 ps
   views_lef_check: 0 mismatches, PASS
   ss: views_port_check: 42 figures, 0 failures, PASS, recorded in port_check_ss.rpt
   views_sdc_compare: 84784 endpoint checks agree within 0.01 ps, PASS
   check_rules: 259 violations
   abstract: 2152 pins, 2219 obstruction rectangles, 22 M6 and 35 M7 feedthrough groups open

Sign-off and own checks
-----------------------

The sign-off command (``signoff run signoff/ska.toml -j 11 --record``, started by the make at 18:12) read the
pending rows of ``ed87083``, which were route-6's. Setup, hold and the clock pin slew passed at every corner in both
modes, so the rows for them had nothing left to cover, and the command fails such a row:

.. code-block:: text

   FAIL  slack        36 of 38 items passed, 1717 s
           fail pending/setup/*: nothing fails under the pending row ska:slack:setup/*: remove the row
           fail pending/hold/*: nothing fails under the pending row ska:slack:hold/*: remove the row
   FAIL  clocks       16 of 17 items passed, 3917 s
           fail pending/slew/*: nothing fails under the pending row ska:clocks:slew/*: remove the row
   OPEN  electrical   7 of 13 items passed, 1708 s
           fail slew/func/SS: 32 pins over; worst place31411/A 0.5632 ns (at most 0.32), place31409/A 0.5611 ns (at most 0.32)
   OPEN  lvs          6 of 7 items passed, 1841 s
           fail shorts: 2 shorts: net25428 to net32299, net26464 to net32464

Its timing reports give the worst slacks below; setup at SS equals the ECO's and the finish stage's reading.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +12.8 / +172.9 / +243.1
     - +21.2 / +14.0 / +3.3
   * - shift
     - +964.2 / +1031.3 / +1071.0
     - +21.2 / +14.0 / +3.3

DRC passed (3 of 3 items), and the static IR drop read 1.30% on VDD and 1.32% on VSS. The slew misses at SS are 20 SE pins on the scan_en tree, the A inputs of eight placement buffers
(``place29554`` to ``place29557``, ``place31406`` to ``place31411``) and four more data pins. The two LVS shorts
are the ECO route's two M2 shorts.

The project's own checks ran beside the command on a linked copy of the build folder, from ``ed87083``, at four
threads, between 18:12 and 18:49:

.. list-table::
   :header-rows: 1

   * - Check
     - Result (route-7)
     - route-6
   * - clock report, SS (func and shift)
     - pass: clk 225.5 / 258.8 / 276.9 ps, skew 51.4 ps; port registers -18.8 to +13.3 ps from the mean
     - fail: skew 94.6 ps, south +41.8 ps
   * - clock report, FF (func and shift)
     - pass: clk 162.7 / 185.6 / 202.5 ps, skew 39.8 ps
     - pass: skew 67.5 ps
   * - rules
     - fail: clock trunk 259 pieces below M6 (1 behind a clock gate), padding 0, feedthrough 0
     - fail: 455
   * - SLVT share
     - pass: 3.4% (4,279 of 125,273 cells)
     - 3.9%
   * - scan shift, routed netlist
     - pass: 32 chains, 18,855 flops, no mismatch
     - pass
   * - four-state reset (RTL)
     - pass
     - pass
   * - floorplan check, routed database
     - pass: 23 items
     - pass

Every planted case of these checks failed, as it must (rules, trunk guides, SLVT share, scan shift, reset and clock
report).

The command took 87 minutes (its routing check 5,189 s) and ended:

.. code-block:: text

   OPEN  routing      4 of 6 items passed, 5189 s
           fail shorts: 2 shorts: net25428 to net32299 on M2 at 203.607 52.767 um, net26464 to net32464 on M2 at 203.580 53.073 um
   figures: ... power_mw=116.39 period_ns=1.176 setup_slack_ns=0.01283 hold_slack_ns=0.003274 ...
   SIGNOFF FAIL ska (not signed off): 22 passed; failed: slack, clocks; open: routing, lvs, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The two failed checks failed only on the three stale rows, which this record's commit removes, together with the
clock report's rows. ``runs/signoff.csv`` holds the run's recorded figures. The ``--release`` run on this build came
later, in a run of its own (below), since the command refuses ``--release`` together with ``--record``. The make went on
to its own checks one after another; the same checks had already run beside the command, above. The lock check read
N/A, since the worktree of the run has no locked copy beside it.

Release 1.0
-----------

``signoff run signoff/ska.toml --release -j 8`` ran on this build from a checkout of ``3a32664`` beside the project
folder, so that the lock check had the locked copy to read. That commit carries route-7's published views and the
pending rows above. The run took 86 minutes, its routing check 5,178 s, while route-8's synthesis to global route
ran beside it. Every check gave the same result as in the run above, and the record check found the main figures
within 2% of ``runs/signoff.csv``. The release bars allow no open item, so the three checks with pending rows fail:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1962 s
           fail slew/func/SS: 32 pins over; worst place31411/A 0.5632 ns (at most 0.32), place31409/A 0.5611 ns (at most 0.32)
   FAIL  lvs          6 of 7 items passed, 2090 s
           fail shorts: 2 shorts: net25428 to net32299, net26464 to net32464
   FAIL  routing      4 of 6 items passed, 5178 s
           fail rules/Short/M2: 2 in .../routing/violations.txt: net25428 and net32299 at 203.706 52.767 um, net26464 and net32464 at 203.580 53.073 um
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL ska (not signed off): 26 passed; failed: routing, lvs, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is therefore route-7 at ``3a32664``, not signed off. The routing check names the first short at x =
203.706 um in one line and 203.607 um in the other.
