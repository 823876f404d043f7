route-11: the flow again from a clean build folder on a new machine, with the ECO's BUFx2 ban and neighbour rip-up
===================================================================================================================

route-11 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in an empty build folder on a new machine, which kept
no build of route-10. It started from commit ``f12aeef`` at 18:30 and its checkout was moved to ``08ab54d`` during
the tree stage; that commit changes only the ECO stage (``flow/eco.tcl``) and documents, and the ECO stage hashes
its inputs when it starts. The flow up to the detailed route is route-9's. The ECO stage differs from route-10's in
two ways:

- Each round also takes the wires off the signal nets that pass within 1 um of a leftover router violation, on
  its layer and the routing layers beside it (``f12aeef``), since on route-10 routing again only a short's own two
  nets moved the short to another neighbour at the same SRAM edge.
- The slew, capacitance and setup repairs add no BUFx2 (``08ab54d``). On route-10 the two BUFx2 that the rounds'
  slew repair put on the directory key fan-out read 79.5 and 63.3 ps on their routed wires and took setup to
  -44.8 ps at SS. A probe on route-11's placed database (``3_place.odb``, one thread, the placement estimate, the
  slew limit lowered to 150, 100 and 70 ps to make work) had ``repair_design`` add 1,722 BUFx2 among 10,585
  buffers with no ban, none among 18,960 with the ban set after that first call, and 9,954 among 18,685 once it was
  lifted.

Placement and tree
------------------

Every figure matched route-9's to the digit:

.. code-block:: text

   [INFO GPL-1005] Routability final weighted congestion: 0.9628
   worst slack max 43.3
   scan enable: 1525 buffers, at most 32 loads within 40 um on a net of the scan_en tree
   [INFO RSZ-0032] Inserted 5614 hold buffers.
   clk at SS: 18722 sinks, insertion 231.8 / 258.5 / 270.6 ps (min / mean / max), skew 38.8 ps
   pclk at SS: 153 sinks, insertion 100.0 / 109.3 / 114.2 ps (min / mean / max), skew 14.2 ps

Synthesis to the placed database took 25 minutes and the tree stage 26, at twelve threads, beside a CI dry run
pinned to three other cores (34 minutes 48 seconds, passed).

Global route and trunk route
----------------------------

The global route (40 minutes) and the trunk stage (15.5 minutes) gave route-9's figures too:

.. code-block:: text

   global route after repair_timing_again: total overflow 0
   global route ss setup: worst slack 45.0 ps, tns 0.0 ps
   global route ss hold: worst slack 24.3 ps, tns 0.0 ps
   global route ff setup: worst slack 247.9 ps, tns 0.0 ps
   global route ff hold: worst slack 3.4 ps, tns 0.0 ps
   trunk route: after round 2, 0 pieces below M6 on 0 nets
   trunk route: 1334 trunk wires, 0 router violations in the first session, 0 nets kept at violations of their windows, 15.5 minutes

Detailed route
--------------

The detailed route gave route-9's passes to the digit, in 2 hours 21 minutes at twelve threads (route-9: 2 hours
32 minutes at eleven), 23.1 CPU hours at a peak of 25.7 GB:

.. code-block:: text

   violations after passes 0 to 15: 101079 36468 35883 4742 1545 597 329 186 138 107 74 29 24 24 1 0
   detail route: 1334 trunk wires written back, 0 trunk pieces below M6
   [INFO DRT-0267] cpu time = 23:06:42, elapsed time = 02:20:58, memory = 20061.20 (MB), peak = 25708.10 (MB)

ECO, round 1
------------

The ECO stage started at 22:43 from ``75a91d9`` (one incremental round, then the closure stage). Its repair read
route-9's figures on the extracted detailed route and made nearly route-9's changes; the BUFx2 ban left its slew
repair one buffer more (209 buffers in 239 nets, route-9: 208), and its setup repair, like route-9's, swapped one
cell's Vt:

.. code-block:: text

   eco round 1 before: setup ss 2.3 ps, tns 0.0 ps, 0 endpoints; hold ss 13.7 ps, 0; hold ff -11.3 ps, tns -37.2 ps, 18; slew 397 ss, 105 ff; cap 0; fanout 0
   [INFO RSZ-0038] Inserted 209 buffers in 239 nets.
   slew leftovers: 36 nets repaired again (net, longest wire um): net31412 44.4 _011194_ 24.0 ...
       final |       0 |       1 |        0 |      0 |     0 |    +0.0% |   13.200 |   -12350.1 |        0.0 |      0 | u_directory.d2_hit_count\[2\]\[1\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 110 hold buffers.
   eco round 1: 0 signal nets with wires within 1.0 um of those violations lose their wires too
   eco round 1: 395 cells added, 0 removed, 24 resized (1 more swapped for the same pins), 1133 reconnected, 11 moved; 823 nets to route again

A probe counted the masters of the 395 new cells in the round's edit database against the detailed route's: 125
BUFx3 LVT, 91 BUFx3 RVT, 10 BUFx3 SLVT, 3 BUFx4f LVT, 12 BUFx6f LVT, 39 BUFx8 RVT, 4 BUFx12f RVT, 1 BUFx16f RVT and
110 BUFx2 RVT, the last being the 110 hold buffers. So no slew or setup buffer is a BUFx2. The detailed route left
no violation, so the neighbour rip-up had nothing to take off in this round.

The round's route started at 23:01 and had left 14293, 2841, 2009, 694 and 427 violations after passes 0 to 4 at
23:43 (route-10's first round: 14951, 2872, 2120, 790 and 472). Route-10's route took 114 minutes at fourteen
threads, so this one could not end before the end of the working session, and it was stopped at 23:44; the stage writes no database until then, and a later run
of the same inputs starts the round again. Nothing after the repair has been read on route-11.
