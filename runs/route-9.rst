route-9: route-8's flow again, with the ECO's changes routed incrementally
==========================================================================

route-9 is a make run from a clean checkout with an empty build folder, on a new machine that kept no build of
route-8. The flow up to the detailed route is route-8's, and so is every figure up to there. The ECO stage is new:
it routes a round's changes with every other wire kept (section ECO), where route-8's ECO laid the whole design
again on the guides and was still at 45 violations after two hours.

It ran in two make calls in one build folder: ``make detail_route THREADS=11`` from ``8ace575`` at 02:10, then
``make signoff THREADS=11 SIGNOFF_ARGS=--record`` from ``e3683e0``, which changes only the ECO stage, the views'
loading and the own checks, so every earlier stage was found up to date by its inputs' hashes.

Placement, tree and global route
--------------------------------

Every figure matched route-8's to the digit, at the same thread counts:

.. code-block:: text

   [INFO GPL-1005] Routability final weighted congestion: 0.9628
   scan enable: 1525 buffers, at most 32 loads within 40 um on a net of the scan_en tree
   [INFO RSZ-0032] Inserted 5614 hold buffers.
   clk at SS: 18722 sinks, insertion 231.8 / 258.5 / 270.6 ps (min / mean / max), skew 38.8 ps
   global route ss setup: worst slack 45.0 ps, tns 0.0 ps
   global route ff hold: worst slack 3.4 ps, tns 0.0 ps
   trunk_guides: 1334 trunk nets, 19747 guide boxes below M6, 19747 of them in a gcell of the net's own pins, 0 outside on 0 nets

Synthesis to the placed database took 24 minutes, the tree stage 26 and the global route 47. The global route and
the trunk stage (19.2 minutes against route-8's 10.7) ran beside a CI dry run pinned to five cores.

Trunk route and detailed route
------------------------------

The trunk stage and the detailed route gave route-8's figures again. The detailed route took 2 hours 32 minutes
at eleven threads (route-8: 93 minutes) for the same passes, 23.2 CPU hours at a peak of 25.6 GB. Nothing else ran
beside it, so this machine's cores are the slower:

.. code-block:: text

   trunk route: after round 2, 0 pieces below M6 on 0 nets
   violations after passes 0 to 15: 101079 36468 35883 4742 1545 597 329 186 138 107 74 29 24 24 1 0
   detail route: 0 violations
   detail route: 1334 trunk wires written back, 0 trunk pieces below M6
   [INFO DRT-0267] cpu time = 23:12:05, elapsed time = 02:31:53, memory = 19117.94 (MB), peak = 25562.57 (MB)

ECO
---

The ECO's repair read the detailed route as route-8's did and made the same changes, since its inputs were the
same:

.. code-block:: text

   eco round 1 before: setup ss 2.3 ps, tns 0.0 ps, 0 endpoints; hold ss 13.7 ps, 0; hold ff -11.3 ps, tns -37.2 ps, 18; slew 397 ss, 105 ff; cap 0; fanout 0
   scan enable: 39 buffers, at most 32 loads within 40 um on a net of the scan_en tree
   [INFO RSZ-0038] Inserted 208 buffers in 239 nets.
   slew leftovers: 36 nets repaired again (net, longest wire um): net31412 44.4 _011194_ 24.0 ...
   clock leaf sizing: 15 drivers resized (5 ICGx4 to ICGx5, 2 ICGx4 to ICGx5p33DC, 1 BUFx2 to BUFx3, 6 ICGx2 to ICGx3, 1 ICGx2 to ICGx4), 0 pins over 68.0 ps after
   [INFO RSZ-0032] Inserted 110 hold buffers.
   eco round 1: 394 cells added, 0 removed, 22 resized (1 more swapped for the same pins), 1132 reconnected, 11 moved; 820 nets to route again
   eco round 1: 462 nets with guides over 20 um beyond their pins, worst 59.1 um (net23634), see build/flow/reports/eco_guide_excess_1.rpt

Its route is where route-9 differs. The round now keeps every wire but those of the 820 changed nets (426 of them
had wires, the rest are new) and the router, given the routed database, lays only the nets without wires and
mends what they break. This is the stage's ``incremental`` mode, which stopped with DRT-1231 on route-6's database
(``runs/eco-guides.rst``). It found every pin here, so none of the new retries (the signal nets around a pin without
access losing their wires too) and no fallback to the whole-design route was needed:

.. code-block:: text

   eco route: 820 nets with new guides (820 in the global route), wires of 426 nets taken off, 1323 trunk nets held
   [INFO DRT-0199]   Number of violations = 14951.

Pass 0 took 14 minutes and left 14,951 violations, against 100,044 in route-8's whole-design ECO route. The route
then ran its eight passes in 62.4 minutes and left 164 violations, so the stage started a second round:

.. code-block:: text

   violations after passes 0 to 7: 14951 2872 2120 790 472 330 249 200
   eco route: attempt 1 (incremental, 820 nets) ended after 62.4 minutes
   eco round 1: 164 router violations left
   eco round 1: 81.4 minutes, peak memory 8.8 GB in this session
   eco round 2 before: setup ss -59.4 ps, tns -537.0 ps, 17 endpoints; hold ss 23.3 ps, 0; hold ff 4.7 ps, tns 0.0 ps, 0; slew 50 ss, 20 ff; cap 0; fanout 0

The round mended hold (-11.3 to +4.7 ps at FF) and most of the slew (397 to 50 pins at SS), but setup went from
+2.3 to -59.4 ps at SS on the new wires. A probe session extracted ``round_1.odb`` as the stage does and read the
same worst slack. The worst path runs from the directory's key registers through a BUFx2 that the round added
(``load_slew44935``, not in the detailed route's database), which drives 39.4 fF at a slew of 197 ps:

.. code-block:: text

     9   19.8   48.2   42.7  363.4 v place31767/Y (BUFx6f_ASAP7_75t_R)
     5   39.4  197.1   96.8  460.1 v load_slew44935/Y (BUFx2_ASAP7_75t_L)
     6    9.5   45.7  217.2  677.3 v place31765/Y (BUFx5_ASAP7_75t_R)
   ...
                             -59.4   slack (VIOLATED)

The repair timed the nets of its new buffers without wire, so it saw this buffer drive 3.5 fF of pins alone. The
second round reads the wires and repairs on them. For the next run the stage estimates each new cell's nets from
the placement (``est::estimate_parasitic_net``) before the setup repair and again before the hold repair (commit
``877881f``). A probe on ``round_1.odb`` and its extraction inserted one more BUFx2 after ``load_slew44935``: the
path through it read +11.1 ps without wire and -23.5 ps with the estimate (7.3 fF of wire).

The second round repaired 30 slew nets with 13 buffers, swapped 5 cells to a faster Vt and added one hold buffer,
and routed 186 nets again, 128 of them at the first round's violations. Its first router session stopped after
10.7 minutes with DRT-1231 on a net that neither round had touched, and the retry took that net's wires off too:

.. code-block:: text

   [ERROR DRT-1231] Pin u_store.group_beat_data\[332\]$_DFF_P_/SE does not have access point
   eco route: attempt 1 (incremental, 186 nets) stopped after 10.7 minutes
   eco route: DRT-1231 in attempt 1, 1 more nets routed again: net9087

This is the retry for untouched nets that the stage had before. The net is the scan enable net that route-6's
trial stopped on (``runs/eco-guides.rst``), there at ``group_beat_data[319]`` and after the round had changed it.

The route now runs to pass 24 in every mode (commit ``3a97b73``), since passes 8 to 15 of the detailed route took
under six minutes each, and a new round spent 19 minutes on extraction, repair and global route before its
router started over at pass 0.

The second attempt routed on. Its passes left 6533 1536 965 441 296 159 109 97 76 violations, and then the router
crashed while it wrote its result back to the database, after 59.8 minutes:

.. code-block:: text

   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin
    4# drt::io::Writer::updateDb(odb::dbDatabase*, drt::RouterConfiguration*, bool, bool) in /usr/local/bin/openroad.bin
   Error: eco.tcl, 602 eco route: the routing session failed (build/flow/eco/route_2_2.log): child killed: segmentation violation

The ECO stage failed on that, so ``make signoff`` stopped at 09:34 without a final database. The crash is in
OpenROAD's writing of pin access points, on the second incremental route of one database. The first round's
route, on the detailed route stage's database, wrote its access points without trouble. The cause was not looked
into before the end of the working session. The first round's database (``eco/round_1.odb``, 164 router
violations, setup -59.4 ps) is kept in the build folder.

Not run
-------

The finish, GDS and views stages, the sign-off command and the own checks did not run on route-9. Three changes
after ``e3683e0`` have run in no flow stage: the estimate of new nets (checked only by the probe above), the ECO
route's 24 passes, and ``make signoff`` running the own checks beside the command. The stage's retry for a pin
without access on a listed net (the nets around it lose their wires) and its fallback to the whole-design route
have not been met by any run.
