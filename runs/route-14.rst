route-14: the router over the closed design with no wire held
==============================================================

route-14 is route-13's layout with one more stage after the closure, the rule repair (``flow/rule_repair.tcl``),
and then finish, GDS, the views, the sign-off command and the own checks. It is ``make signoff THREADS=10
SIGNOFF_ARGS=--record`` from ``6d555bd`` in a build folder that holds route-13's stages up to the closure as
hard links. The RTL is route-13's. The ECO and closure stages' inputs changed after route-13 (the ECO's trunk
sessions, ``ef17113``), so their hashes were written by hand for the new inputs and route-13's results kept. From
an empty folder, make would run the ECO with the trunk sessions, which no run has yet done to its end.

Cause
-----

route-13's sign-off failed on 759 router rule violations, and 758 of them name a clock trunk net beside a signal
net. The detailed route stage and the ECO rounds route the signals with the trunk wires held as special wires,
and their router counts read zero. We looked at this in three steps, each by hand in a scratch session.

* The trunk wires in ``5_2_trunk_route.odb`` and in ``5_2_detail_route.odb`` are the same shapes (a dump of
  every segment and via of the 1,492 trunk nets from both files compared equal). So the wires that the stage
  writes back after the route are those that the router held.
* ``drt::check_drc`` over the box (120, 60) to (170, 110) um of ``5_2_detail_route.odb`` gave the same 135
  markers, 73 of them on trunk nets, with the trunks as regular wires and with them held as special wires by the
  stage's own proc. So the rule engine sees the held shapes, and it is the router's count and repair during the
  route that leave them out.
* The router run over route-13's closure result with every wire kept and nothing held counted 445 violations in
  its first pass. Its eolKeepOut row equals the sign-off's end-of-line keep-out counts on M2 to M5, and its
  EOL row is within one of the sign-off's end-of-line spacing counts.
  Three passes took them to one (the M3 spacing at refill buffer macro 1 that the closure left), in 17 minutes at
  ten threads.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 445.
   Viol/Layer          M2     M3     M4     M5
   Corner Spacing       0      0      2      1
   EOL                  0      1     80     12
   Metal Spacing        0      1      4      4
   Short                0      0      1      0
   eolKeepOut           3      3    261     72

The router counts 3 corner spacing violations where the sign-off counted 316. After that run, a whole-die
``drt::check_drc`` found no marker between a trunk net and another net, corner spacing included, where it had
found 316 corner spacing, 372 end-of-line keep-out, 102 end-of-line spacing and 19 metal spacing markers before.
The markers of one net alone, and those between two signal nets, stayed as they were (the same check lists them
on route-13's final database too, where the sign-off found none).

Fix
---

The rule repair stage reads the closure's database, takes the pin access catalog out and runs the router over
the whole design with every wire kept and none held. Its passes also route trunk nets again, and in the trial
they took two tap nets off M6 and M7 beside a pin: ``clk_tap_0_1_11_out`` (7 pieces) and ``clk_tap_1_1_22_out``
(8 pieces), 1.3 to 3.5 um from the nearest pin, where the rule allows 1.2 um. The stage gives such a net its
wire from before the run back, takes the wires off the signal nets within 0.1 um of it and runs the router
again, up to three runs.

Result
------

The stage took 54 minutes (15:32 to 16:26). Each run ended with the one M3 violation, and each moved the same two nets in the
same way, so the restore did not help here:

.. code-block:: text

   rule repair: 1492 trunk nets, 63 pieces below M6 before
   rule repair, run 1: 1 router violations left, 17.4 minutes
   rule repair, run 1: 2 trunk nets back to their wires, 143 signal nets beside them routed again
   rule repair, run 2: 1 router violations left, 17.2 minutes
   rule repair, run 2: 2 trunk nets back to their wires, 113 signal nets beside them routed again
   rule repair, run 3: 1 router violations left, 15.6 minutes
   rule repair: 78 trunk pieces below M6 after

In the first run's repair report the two nets meet end-of-line rules of three signal nets on M4 and M5 near
their gate pins (``net29324``, ``net8289`` and ``_054925_``). The signals keep their place after they are routed
again, so the router takes the trunk round them. The router's peak memory went from 24.6 GB in the first run
to 29.7 GB in the later ones.

The finish stage's timing on the repaired wires:

.. code-block:: text

   final ss setup: worst slack 8.2 ps, tns 0.0 ps
   final ss hold: worst slack 20.9 ps, tns 0.0 ps
   final ff hold: worst slack 4.8 ps, tns 0.0 ps

route-13's were +7.1, +20.8 and +5.1 ps.

Sign-off
--------

Finish, GDS and the views took 27 minutes (16:26 to 16:53), and the sign-off command 1 hour 12 minutes at ten
jobs (16:53 to 18:05), with the own checks beside it:

.. code-block:: text

   SIGNOFF FAIL ska (not signed off): 24 passed; failed: routing, drc; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   routing rules pass 0 violations
   routing shorts pass 0 shorts
   routing opens pass 0 of 129079 signal nets open
   drc deck pass ran 258 rules
   routing pending/rules/Corner_Spacing/M2 fail nothing fails under the pending row ska:routing:rules/Corner_Spacing/M2: remove the row

Routing and DRC are clean, and the two checks failed only on their 16 and 4 pending rows, written for route-13's
violations, under which nothing fails now. The rows are removed. The router's own count in the stage ended at
one metal spacing on M3 at refill buffer macro 1, and the sign-off's routing check finds none there.

With the rows removed, ``signoff run signoff/ska.toml -j 10 --only routing,drc,clocks,electrical`` on the same
build (18:15 to 19:12) read:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 810 s
   OPEN  electrical   7 of 13 items passed, 1143 s
   OPEN  clocks       14 of 16 items passed, 2778 s
   PASS  routing      6 of 6 items passed, 3399 s
   SIGNOFF PARTIAL ska (not signed off): 2 passed; open: clocks, electrical; not run: lock, design, ...

===============================  ===============================  ================================
item                             route-14                         route-13
===============================  ===============================  ================================
setup, SS, func                  +8.2 ps                          +7.1 ps
hold, FF (both modes)            +4.8 ps                          +5.1 ps
hold, SS / TT (func)             +25.9 / +15.8 ps                 +25.9 / +15.8 ps
slew over 320 ps (SS, TT, FF)    14, 2, 2 (worst 425.7 ps)        14, 2, 2 (worst 425.6 ps)
clock pin slew over 60 ps, TT    19 pins, worst 108.66 ps         19 pins, worst 108.65 ps
router rule violations           0                                759
DRC markers beyond stock rules   0 in 105 windows                 106 in 105 windows
LVS                              clean                            clean
IR drop, VDD / VSS               1.30 / 1.32%                     1.30 / 1.32%
power, sustained workload        116.5 mW (estimate)              116.5 mW (estimate)
wire length                      1,599,496 um                     1,599,472 um
===============================  ===============================  ================================

The own checks on the same final database:

.. code-block:: text

   check_rules: 78 violations          (clock_trunk 78, padding 0, feedthrough 0; each seen to fail on its plant)
   vt_share: SLVT 3.4% of 126469 cells, limit 32.0%, pass
   scan_shift: 32 chains, 18904 flops, PASS
   scan_en_hold: PASS at SS and FF     (+136.5 ps at SS, +58.2 ps at FF)
   reset_x: PASS
   clock_report: 9 passed, 0 failed    (clk 231.7 / 270.9 / 297.0 ps at SS, skew 65.3 ps)
   check_floorplan: 23 passed, 0 failed, 0 open

So the rule repair cleared the routing and DRC failures at no cost in timing, and the misses left are the 19
clock pins at TT, the 14 slew pins, and 78 trunk pieces below M6 (63 of route-13's ECO and 15 of the rule repair).

What did not run, and what is next
----------------------------------

The ECO and closure stages were not run again (their hashes were written by hand, see above), so the ECO's trunk
sessions have still not run to the end of a round. The DRC deck ran on 105 of the die's 522 windows. The
restore runs of the rule repair cost two more router runs (33 minutes) and gained nothing here. Next:

* Keep the signals off the pin access wires of the two tap nets in the rule repair's later runs, for example
  with obstructions around the restored wires while the trunks are held, or route those nets again with their
  gates' pins as the only place below M6.
* Split the three store queue gate copies whose loads spread over 30 to 43 um.
* Run the ECO with the trunk sessions to its end, for route-13's 63 pieces.
