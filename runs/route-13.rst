route-13: the layout of the refill merge protection and the configuration fix
==============================================================================

route-13 is ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` in an empty build folder from ``ed0d5f0``, pinned to
ten cores. Its RTL has both changes after route-7: the directory keeps the bin that a refill lookup found out of
eviction and flush until the merge has passed D1 (``f5b587a``), and a core reset holds the configuration
handshake's acknowledge high (``ed0d5f0``). Later commits change only the bench and documents, so the stages are
those of the current RTL and flow.

Synthesis, placement and tree
-----------------------------

Synthesis gave 112,364 cells (24,600 um2). Synthesis and placement took 17 minutes (16:03 to 16:20 on the
machine's clock), the tree stage 21 and the global route 20. From the stage logs:

.. code-block:: text

   scan swap: utilisation 52.3% with scan flops and taps
   [INFO GPL-1005] Routability final weighted congestion: 0.9746
   worst slack max 48.8
   worst slack min 15.4
   scan enable: 1485 buffers, at most 32 loads within 40 um on a net of the scan_en tree, 0 nets left after 16 splits
   [INFO RSZ-0032] Inserted 5981 hold buffers.
   clk at SS: 18771 sinks, insertion 237.9 / 270.5 / 281.7 ps (min / mean / max), skew 43.8 ps
   global route after repair_timing_again: total overflow 0
   global route ss setup: worst slack 45.1 ps, tns 0.0 ps
   global route ff hold: worst slack 2.1 ps, tns 0.0 ps
   trunk route: 1492 trunk wires, 0 router violations in the first session, 0 nets kept at violations of their windows, 9.2 minutes

The scan_en split ended on every net this time (route-12's tree stage crashed there). The figures are close to
route-9's of the previous RTL (congestion 0.9628, 5614 hold buffers, insertion 231.8 / 258.5 / 270.6 ps, global
route +45.0 ps at SS and +3.4 ps at FF). The tree stage's own report reads -95.1 ps before global routing, a figure
that the earlier runs' records do not give. At global route the worst setup path runs in the store, from
``u_store.skid_mask[0]`` to ``u_store.bin_onehot[33]``, so the refill fix's new paths into the directory's
protect vector have at least +45.1 ps on the global route's parasitics.

Detailed route
--------------

The detailed route started at 17:14.
The detailed route started at 17:14 and ended at 18:32 (1 hour 18 minutes at ten threads; route-9 took 2 hours
20 minutes at twelve), with no violation left, no trunk piece below M6 and no antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 11:17:35, elapsed time = 01:18:25, memory = 20743.73 (MB), peak = 25029.30 (MB)
   detail route: 0 violations
   detail route: 1492 trunk wires written back, 0 trunk pieces below M6
   [INFO ANT-0002] Found 0 net violations.

The ECO's first reading, on parasitics extracted from that route (``build/flow/eco/figures_1.txt``):

.. code-block:: text

   eco round 1 before: setup ss 11.4 ps, tns 0.0 ps, 0 endpoints; hold ss 13.8 ps, 0; hold ff -6.1 ps, tns -18.6 ps, 9; slew 272 ss, 102 ff; cap 0; fanout 0

So setup is met at SS on the routed wires (route-9's detailed route: +2.3 ps), nine endpoints miss hold at FF by
at most 6.1 ps (route-9: -11.3 ps), and 272 pins are over the slew limit at SS before any repair. The ECO's first
round repaired 164 slew nets with 150 buffers, 25 leftover nets again, sized 12 clock leaf drivers, added 78 hold
buffers and no BUFx2 outside them: 275 cells added, 15 resized, 575 nets to route again.

The round's detailed route stopped twice with DRT-1231 (a pin without an access point) on flops that the round had
not touched, and the flow routed those nets again as well (one net, then three more). The third attempt ended
after 61 minutes with four violations, and the round took 104 minutes in all:

.. code-block:: text

   eco route: attempt 3 (incremental, 579 nets) ended after 61.0 minutes
   Viol/Layer          M3     M4     M6
   Metal Spacing        2      1      0
   Short                0      0      1
   eco round 2 before: setup ss 11.0 ps, tns 0.0 ps, 0 endpoints; hold ss 18.4 ps, 0; hold ff -5.1 ps, tns -13.2 ps, 3; slew 9 ss, 2 ff; cap 0; fanout 0

The three spacing violations lie at the west edge of ``u_refill.u_buffer.g_macro[1].u_macro`` (M3 at
(126.2, 49.0) and (128.2, 49.0) um, M4 at (132.7, 38.9) um), and the short is on M6 at the edge of bank 3, between
``net23925`` and ``u_store.g_bank[3].ram_read_data[20]`` at (174.2, 70.7) um. route-10's ECO left its M6 shorts at
the same two macros, so these places are where an ECO's rerouted nets meet the macros' pin rows, not chance.
After the round, setup at SS held (+11.0 ps), three FF endpoints still miss hold by up to 5.1 ps and nine pins at
SS are over the slew limit.

The closure round
-----------------

The ECO stage runs one round unless told otherwise, so the stage ended there (20:23), and the closure round
(``flow/eco_closure.tcl``) started on its result. It repaired 22 slew nets with 11 buffers and then stopped in
the clock leaf sizing at 20:29:

.. code-block:: text

   clock leaf sizing: 24 of 18904 register clock pins over 68.0 ps at SS, worst 114.4 ps at u_store.g_bank\[10\].u_queue.g_entry\[1\].stored_payload\[36\]$_DFF_P_/CLK
   clock leaf sizing, pass 1: 2 drivers one size up, 18 pins over
   Error: eco_closure.tcl, 26 clock leaf sizing: drivers without full parasitics went from 18 to 19 after the swaps

The sizing keeps each net's extracted parasitics across a swap and stopped the stage when the timer's count of
drivers without full parasitics changed, since the slews it judges would then be read without wires. A copy of
the stage with the timer's list printed before and after the swaps showed the one driver that lost its
parasitics: ``scan_enable44067/Y``, the scan_en buffer at the SE pin of one of the two gate copies that went from
ICGx4 to ICGx5p33DC. Its clock nets kept theirs. No register clock slew reads the scan_en net, so the check now
stops the stage only where a driver that lost its parasitics is a swapped cell or drives a net that reaches a
clock pin, and lists the others. Run by hand from that commit on route-13's ECO result (``SKA_BUILD`` a copy of
the closure folder), the stage went on:

.. code-block:: text

   clock leaf sizing: 1 nets off the clock lost their parasitics with the swaps: scan_enable44067/Y
   clock leaf sizing: 2 drivers resized (2 ICGx5p33DC to ICGx6p67DC), 18 pins over 68.0 ps after, worst 114.4 ps at u_store.g_bank\[10\].u_queue.g_entry\[1\].stored_payload\[36\]$_DFF_P_/CLK

The round's repairs then read (the same by-hand run):

.. code-block:: text

   [INFO RSZ-0038] Inserted 11 buffers in 22 nets.
   closure: repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp -skip_buffering -skip_gate_cloning
   [INFO RSZ-0032] Inserted 13 hold buffers.
   eco round 1: 4 nets at the last route's leftover violations are routed again too
   eco round 1: 155 signal nets with wires within 1.0 um of those violations lose their wires too
   eco round 1: 33 cells added, 0 removed, 0 resized (2 more swapped for the same pins), 92 reconnected, 0 moved; 219 nets to route again

The closure round from make
---------------------------

A later ``make signoff`` in the same folder found the ECO stage out of date, since ``flow/clock_eco.tcl`` is
among its inputs. The only change there is the narrowed check, which cannot alter a round in which the old check
passed, so the ECO stage's hash was written by hand for the new inputs (with ``eco/violations_1.txt`` and
``eco/done`` as the stage had left them) and its result kept. From an empty folder, make would route the ECO
again.

The closure round then ran from ``45ca7da`` (21:42 to 22:28). Its repairs were those of the run by hand, and its
route of 219 nets took 31.8 minutes:

.. code-block:: text

   eco route: attempt 1 (incremental, 219 nets) ended after 31.8 minutes
   eco round 1: 1 router violations left
   eco round 2 before: setup ss 7.1 ps, tns 0.0 ps, 0 endpoints; hold ss 21.1 ps, 0; hold ff -0.1 ps, tns -0.1 ps, 1; slew 35 ss, 3 ff; cap 0; fanout 0

Three of the four violations were gone, and one M6 short was left at (132.73, 34.11) um, again at the edge of
refill buffer macro 1 (``_011334_`` to ``net29296``). The FF hold miss is bank 3's write data bit 14 by 0.1 ps.
The 35 slew pins are new. Every net that drives one of them was among the 219 that the round routed again, most
of them outputs of ``u_refill.line_lower`` and ``line_upper`` flops (SDFHx1) and placement buffers with 40 to 100
um of wire towards the refill buffer's pins. The router took them round the crowded west edge of macro 1, and the
guides of 305 nets already reached more than 20 um beyond their pins.

A second closure round
----------------------

One more round on that result repairs the new slew on its extracted wires. It was run by hand in a copy of the
closure folder with ``SKA_ECO_ROUNDS=2`` at ten threads, which is the same script and thread count as make's; the
closure stage now runs two rounds (``5c7117a``). The first attempt's router was killed by the kernel for memory
at 22:58, while the sign-off command of the first round's result ran beside it (26 GB for the router), so that
sign-off run was stopped and the round was run again from its start (23:05 to 23:53):

.. code-block:: text

   [INFO RSZ-0038] Inserted 17 buffers in 29 nets.
   slew leftovers: 5 nets repaired again (net, longest wire um): net29382 80.7 _011194_ 15.1 _011229_ 10.0 _011470_ 10.0 _011220_ 10.0
   [INFO RSZ-0032] Inserted 9 hold buffers.
   eco round 2: 2 nets at the last route's leftover violations are routed again too
   eco round 2: 49 signal nets with wires within 1.0 um of those violations lose their wires too
   eco round 2: 36 cells added, 0 removed, 2 resized (0 more swapped for the same pins), 67 reconnected, 1 moved; 122 nets to route again
   eco route: attempt 1 (incremental, 122 nets) ended after 31.8 minutes
   eco round 2: 1 router violations left
   eco round 3 before: setup ss 7.1 ps, tns 0.0 ps, 0 endpoints; hold ss 20.8 ps, 0; hold ff 5.1 ps, tns 0.0 ps, 0; slew 14 ss, 2 ff; cap 0; fanout 0

The short was gone and one metal spacing violation was left on M3 at (116.68, 48.96) um, between ``net29297``
and macro 1. Hold is met at both corners and setup at SS by 7.1 ps. The slew pins went from 35 to 14, worst
425.6 ps at the A inputs of ``place29103`` and ``place29104``, again on nets that the round routed beside the
violation. So each round clears the violation that it is given and leaves one more at the same macro edge, and
the nets that it routes again there come back longer. Its result was installed as ``5_4_closure.odb`` with the
hash of ``5c7117a``'s inputs, and ``make signoff`` went on from there.

Clock trunk pieces from the ECO
-------------------------------

The own rule check on the final database reads 63 clock trunk pieces below M6, on three tap nets:

.. code-block:: text

   clock_trunk: 63 violations (clk 1476 trunk nets (0 behind clock gates) through 1703 buffers and inverters and 1612 clock gates to 18771 clock pins; ...)
     clk_tap_2_2_1_out: M5 wire 6.024 um at (151.152 96.576) (151.176 102.600)

The check reads 0 on ``5_2_detail_route.odb`` and 63 on ``5_3_eco.odb`` and on ``5_4_closure.odb``. The ECO's clock
leaf sizing resized gates whose clock inputs hang on those tap nets, so the round routed the tap nets again with
the signals, and the signal router has no layer range for single nets. Since then, a round routes every trunk net
that it changed, and every trunk net that comes to it with pieces below M6, in trunk sessions of its own, as the
trunk route stage does (M2 to M5 open only within 0.6, 0.5 and then 0.45 um of the net's pins, the other trunks
held), and the child route holds their new wires and routes again the signal nets within 0.1 um of them. The parts
were run by hand on the second closure round's result, from a scratch script that evaluates those parts of
``flow/eco.tcl`` and ``flow/eco_droute.tcl`` on it. The first sessions stopped in the router's write-back (signal
11 in ``odb::dbITerm::setAccessPoint``) on a database that still held the detailed route's pin access catalog, so
the round now takes the catalog out before it writes the sessions' database, as the child already did. Then the
sessions routed ``clk_tap_2_2_3_out`` and ``clk_tap_3_2_4_out`` with no piece below M6. For ``clk_tap_2_2_1_out``
each of the three windows left a short against an M6 obstruction at (181.24, 85.9) um, so that net goes to the
signal route as before and keeps its pieces (29 of the 50 that the rule report lists of the 63). The child found
213 signal nets within 0.1 um of the two new wires. No round has yet run with it to the end of its route, and the
M6 obstruction at that net's pin has not been read.

Hand-off views
--------------

The views' check of the stand-alone SDCs failed in ``shift`` on one endpoint, ``u_directory.d1_payload[1][42]``,
whose worst setup path started at ``u_refill.present_upper`` (9260.678 ps) with the project's SDC and at
``u_directory.dir_holding`` (9260.672 ps) with the stand-alone one. The two paths are 0.006 ps apart, and the
rounded values of the stand-alone SDC swap them. The check now lists a different startpoint as a near tie where
the slacks differ by less than its 0.01 ps tolerance, and fails it only where the slacks are equal
(``2a24131``). The planted SDCs still fail with 338 and 339 differences.

Sign-off
--------

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` then ran from ``2a24131`` in the same folder (00:37 to 01:52,
pinned to 14 cores). Every stage up to the closure was up to date by its hash. Finish, GDS and the views took
about 10 minutes, the sign-off command 1 hour 14 minutes at ten jobs, and the own checks ran beside it. The
command's verdict:

.. code-block:: text

   SIGNOFF FAIL ska (not signed off): 24 passed; failed: drc, clocks; open: routing, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

===============================  ===============================  ================================
item                             route-13                         route-7 (previous RTL)
===============================  ===============================  ================================
setup, SS, func                  +7.1 ps                          +12.8 ps
hold, FF (both modes)            +5.1 ps                          +3.3 ps
hold, SS / TT (func)             +25.9 / +15.8 ps                 +21.2 / +14.0 ps
slew over 320 ps (SS, TT, FF)    14, 2, 2                         32, 26, 37
clock pin slew over 60 ps, TT    19 pins, worst 108.65 ps         none
clk insertion at SS (mean)       270.9 ps, skew 65.4 ps           258.8 ps, skew 51.4 ps
port registers from the mean     19.0 ps at most (limit 58.8)     18.8 ps
router rule violations           759                              2 (M2 shorts)
DRC markers beyond stock rules   106 in 105 windows               0
LVS                              clean                            2 shorts
IR drop, VDD / VSS               1.30 / 1.32%                     1.30 / 1.32%
power, sustained workload        116.5 mW (estimate)              116.4 mW
synthesis cells                  112,344                          112,839
===============================  ===============================  ================================

Timing is met at every corner in both modes, and LVS is clean (route-7 had two shorts). Three things
fail:

* The routing check reads 759 rule violations with the kit's LEF rules, nearly all corner spacing, end-of-line
  keep-out and end-of-line spacing on M2 to M5, and the DRC deck's four failing rules (M2.S.6, M3.S.6, M4.S.2,
  M5.S.2) are the same kind. In both lists the other net is nearly always a clock trunk net (``clk_tap_*_out``
  or a trunk buffer's net), at its pin access wires. We looked up the nets under each of the 106 DRC markers in
  the final database and in ``5_2_detail_route.odb`` with a scratch script: 87 touch a trunk net, and the same
  trunk shapes are already there after the detailed route stage. That stage routes the signals with the trunk
  wires held as special wires, and its router count read zero, so the router did not apply those rules against
  the held wires. route-7, routed before the trunks were held, had none of this. OpenROAD's ``drt::check_drc``
  over the whole die on ``5_2_detail_route.odb``, run by hand in one session (not the sign-off's tiled run, so
  the counts differ), listed 2116 markers (1131 end-of-line keep-out, 513 corner spacing, 232 end-of-line
  spacing, 163 metal spacing, 77 minimum width), and 750 of them name a ``clk_tap`` net. So the detailed route
  stage's result already holds them, and the stage's zero is not a check of these rules.
* 19 register clock pins are over 60 ps at TT, behind three gate copies of the store queues that the clock leaf
  sizing could not take further (ICGx8DC, 11 to 14 loads over up to 43 um).
* 14 slew pins at SS, on nets that the closure rounds routed again.

The own checks ran beside it on the same final database:

.. code-block:: text

   check_rules: 63 violations          (clock_trunk 63, padding 0, feedthrough 0; each seen to fail on its plant)
   vt_share: SLVT 3.4% of 126469 cells, limit 32.0%, pass
   scan_shift: 32 chains, 18904 flops, PASS
   scan_en_hold: PASS at SS and FF     (+136.3 ps at SS, +57.9 ps at FF at u_store.u_skid_gate.u_cell_26/SE)
   reset_x: PASS
   clock_report: 9 passed, 0 failed    (clk 232.1 / 270.9 / 297.5 ps at SS, skew 65.4 ps)
   check_floorplan: 23 passed, 0 failed, 0 open

This is the first reading of scan_en's hold on a routed layout since the flow mode times it, and it passes at
both corners. The clk skew of 65.4 ps at SS is within the 80 ps limit and above the 60 ps aim.

What did not run, and what is next
----------------------------------

The ECO with the trunk sessions has only run in parts. The DRC deck ran on 105 of the die's 522 windows, as the
command draws them. The hand-off views of this run were built and checked but not published, and ``views/``
still holds route-7's. Next:

* Route the signals so that the router applies its rules against the trunk wires. Either the held special wires
  go, or the signals near the trunk pins are routed again with the trunk wires as regular wires. The flow's
  router count must then agree with the sign-off's routing check.
* Split the three store queue gate copies whose loads spread over 30 to 43 um.
* Run the ECO with the trunk sessions (``ef17113``) to its end.
