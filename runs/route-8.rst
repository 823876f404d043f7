route-8: the trunks held through the routes, the SE split, scan_en's hold and the slew leftovers
================================================================================================

route-8 is a make run from a clean checkout with an empty build folder. It carries every fix that came after
route-7's commit: the scan_en tree split at the tree stage and in the ECO (``runs/se-slew.rst``), scan_en's hold
timed in the flow mode (``runs/scan-en-hold.rst``), the trunk route stage in the chain with the detailed route and
the ECO's route holding its wires (``runs/trunk-below-m6.rst``), the ECO's second repair of the nets that
repair_design leaves over the slew limit (``runs/slew-data.rst``), and both routes running to pass 24 instead of 14.

It ran in three make calls in one build folder: ``make global_route THREADS=8`` from ``3a32664`` at 20:07, beside
the release run of route-7's build, then ``make detail_route THREADS=11`` and ``make views THREADS=11`` from
``70bca72``. That commit changes only the stages after the global route, so every earlier stage was found up to date
by its inputs' hashes. The last call was stopped in the ECO's route by the end of the working session, so no
final database, sign-off run or own check on it exists yet.

Placement, tree and global route
--------------------------------

Synthesis to the placed database took 23 minutes and the tree stage 21, slower than route-7 beside the release run,
with route-7's figures where the inputs are the same. The tree stage split the scan_en tree into 1,525 buffers
and inserted three more hold buffers than route-7's, and its clock tree is route-7's:

.. code-block:: text

   [INFO GPL-1005] Routability final weighted congestion: 0.9628
   worst slack max 43.3
   scan enable: 1525 buffers, at most 32 loads within 40 um on a net of the scan_en tree
   [INFO RSZ-0032] Inserted 5614 hold buffers.
   clk at SS: 18722 sinks, insertion 231.8 / 258.5 / 270.6 ps (min / mean / max), skew 38.8 ps

The global route took 29 minutes, without overflow, with every trunk guide below M6 in its pins' gcells:

.. code-block:: text

   trunk_guides: 1334 trunk nets, 19747 guide boxes below M6, 19747 of them in a gcell of the net's own pins, 0 outside on 0 nets
   global route ss setup: worst slack 45.0 ps, tns 0.0 ps
   global route ss hold: worst slack 24.3 ps, tns 0.0 ps
   global route ff hold: worst slack 3.4 ps, tns 0.0 ps

Trunk route and detailed route
------------------------------

The trunk route stage, the first through make, routed the 1,334 trunk nets alone in 10.7 minutes at eleven threads
and left no piece below M6 after its second round, as on route-7's global route:

.. code-block:: text

   trunk route: all 1334 trunk nets routed, 133 pieces below M6 on 69 nets
   trunk route: after round 1, 5 pieces below M6 on 5 nets
   trunk route: after round 2, 0 pieces below M6 on 0 nets

The detailed route held the trunks and routed the signals in 93 minutes (peak 25.4 GB). It reached no violation at
pass 15, one pass past the old limit, which would have left one:

.. code-block:: text

   violations after passes 0 to 15: 101079 36468 35883 4742 1545 597 329 186 138 107 74 29 24 24 1 0
   detail route: 0 violations
   detail route: 1334 trunk wires written back, 0 trunk pieces below M6

``make check-rules`` on this database read zero on all three rules (route-7: 259 trunk pieces after its ECO):

.. code-block:: text

   clock_trunk: 0 violations (clk 1317 trunk nets (0 behind clock gates) through 1507 buffers and inverters and 1650 clock gates to 18722 clock pins; ...
   check_rules: 0 violations

ECO
---

The ECO's first reading, on the detailed route's own extraction:

.. code-block:: text

   eco round 1 before: setup ss 2.3 ps, tns 0.0 ps, 0 endpoints; hold ss 13.7 ps, 0; hold ff -11.3 ps, tns -37.2 ps, 18; slew 397 ss, 105 ff; cap 0; fanout 0
   scan enable: 39 buffers, at most 32 loads within 40 um on a net of the scan_en tree
   [INFO RSZ-0038] Inserted 208 buffers in 239 nets.
   slew leftovers: 36 nets repaired again (net, longest wire um): net31412 44.4 _011194_ 24.0 ...
   clock leaf sizing: 15 drivers resized (5 ICGx4 to ICGx5, 2 ICGx4 to ICGx5p33DC, 1 BUFx2 to BUFx3, 6 ICGx2 to ICGx3, 1 ICGx2 to ICGx4), 0 pins over 68.0 ps after
   [INFO RSZ-0032] Inserted 110 hold buffers.
   eco round 1: 394 cells added, 0 removed, 22 resized (1 more swapped for the same pins), 1132 reconnected, 11 moved; 820 nets to route again

The slew leftovers step repaired 36 nets again and put 37 buffers on 34 of them, against 5 nets in the probe on route-7's final
database, since here it runs on what repair_design leaves of this run's 397 pins. The ECO's scan_en split printed
RSZ-0069 ("-net argument is ignored if there is only one load pin") 19 times, as the tree stage did 1,001 times:
``insert_buffer`` takes a single load pin as the place of the buffer, which is the split's intent for a far load.
The ECO's route held 1,323 of the 1,334 trunk nets; the other 11 are at cells that the round resized or moved and
were routed again with the signals.

The ECO's route laid the whole design again on the guides, the 1,323 held trunks aside. It was still running at the
end of the working session, after 117, 81 and 45 violations at passes 10 to 12 and nine to ten minutes a pass,
and it converged more slowly than route-7's ECO route or this run's detailed route. The violations after each pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - route-8, detailed route
     - 101,079
     - 36,468
     - 35,883
     - 4,742
     - 1,545
     - 597
     - 329
     - 186
     - 138
     - 107
   * - route-8, ECO route
     - 100,044
     - 37,561
     - 34,546
     - 4,855
     - 1,572
     - 853
     - 492
     - 381
     - 289
     - 237
   * - route-7, ECO route
     - 96,540
     - 34,416
     - 32,909
     - 4,141
     - 1,387
     - 744
     - 474
     - 292
     - 201
     - 159

route-7's ECO route reached 49 at pass 10 and 2 at pass 13 (its log). Why route-8's ECO route is slower was not looked into.
The held trunks can only be routed around, and the round's 394 new cells sit among them, which is one candidate.

Not run
-------

The working session ended during the ECO's route, so the ECO stage did not finish and its database was not saved;
the next make call starts the ECO again from the detailed route's database. The finish, GDS and views stages, the
sign-off command and the project's own checks on the final database did not run. The timing after the ECO and the
trunk pieces that its route leaves on the 11 trunk nets that it routed again are not known.
