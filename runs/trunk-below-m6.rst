trunk-below-m6: clock trunk pieces below M6 after detailed routing
===================================================================

The rule check still counted 366 clock trunk pieces below M6 on route-5's routed design, although the global route
now keeps every trunk guide below M6 inside the gcells of the net's own pins (``runs/trunk-layers.rst``). This
record finds where the detailed router puts those pieces and why, and gives the trunk route stage that is now in the
flow. All figures but route-5's come from copies of the main run of commit ``7007917`` in ``build/``, its global route
(``5_1_global_route.odb``) and its full detailed route (``5_2_detail_route.odb``, 13 router violations after pass
14, 1 hour 34 minutes and 24.8 GB at eight threads). Our own detailed routes ran at four threads and routed the
trunk nets alone, but for two trials of the signals in a region. No full detailed route of the signals with the new
stage was run.

The new ``scripts/trunk_pieces.py`` lists the pieces as the rule check counts them (it reproduces the check's count
on every database here) and adds, for each piece, the nearest pin of its net, whether a feedthrough group or a
supply strap lies over that pin on M6 or M7, the same over the piece, and what kind of piece it is. A pin link is a
wire whose two ends lie each within 1.2 um of a different pin of the net. A track jog is a short M4 or M5 wire
between two vias, or such a via, more than 3 um from the net's pins. A run is a longer wire there, and the rest lie
within 3 um of a pin.

Cause
-----

The pieces come from the router's own choices, with or without the signals. Routing the 1,403 trunk nets alone
from the same global route, with the stage's router settings, left 312 pieces on 174 nets and no router violation.
The full route left 492 on 222 nets.

.. list-table::
   :header-rows: 1

   * - Kind of piece
     - Full detailed route (``7007917``)
     - Trunk nets alone
   * - pin link, M2 to M5
     - 178 on 167 nets
     - 150 on 140 nets
   * - within 3 um of a pin, mostly M5 jogs
     - 235 on 50 nets
     - 92 on 26 nets
   * - track jog, M4 and M5
     - 66 on 20 nets
     - 60 on 15 nets
   * - run, M4 and M5
     - 13 on 12 nets
     - 10 on 7 nets
   * - total
     - 492 on 222 nets, 1 behind a clock gate
     - 312 on 174 nets, 3 behind clock gates

Blocked tracks over the pins are not the cause: 297 of the 413 pin links and near pieces of the full route have
both M6 and M7 free over their pin. The cells are those where pins of one trunk net sit close together: the
delay chains' BUFx2 (233 pieces), the tap gates' ICGx4 (126) and the tap buffers.

Two things in the router make them. Its path cost is the wire length plus a cost for each via, with the same cost
for a micron of M3 as of M7. A stretch from a pin to its trunk, or between two pins of the same net, that runs on
M2 to M5 saves the two vias up to M6 or M7 and back. The global route's guides would keep the wire off those layers,
but the router only follows guides in its first three passes; its pass table reads, for passes 0 and 3::

    {7,  0,  3,      shapeCost,               0,       shapeCost, 0.950, RipUpMode::ALL    ,  true}, //  0
    {7,  0,  8,      shapeCost,      markerCost,   2 * shapeCost, 0.950, RipUpMode::DRC    , false}, //  3

and even there a wire off its guide only costs twice its length. Every net that a repair pass routes again is free
of its guides. Among the signals the trunks meet far more violations and are routed again more often. The full
route's extra pieces, mostly M5 jogs near pins, fit that, though we did not follow them pass by pass.

Two examples from the trunk-only route show both kinds. ``clk_tree_port_out`` joins the inputs of two root buffers
1.4 um apart straight on M3, and ``clk_tree_1_2_east_out`` steps between neighbouring M7 tracks through M5 rather
than along M6. We take it that two V6 cuts on neighbouring tracks would be too close, which was not checked against
the rules:

.. code-block:: text

   clk_tree_port_out: M3 wire 1.458 um at (136.908 91.476) (136.926 92.934)
   clk_tree_1_2_east_out: M5 wire 0.152 um at (247.584 38.596) (247.608 38.748)
     wire M6 247552 38592 247612 38624, via VIA56 247573 38581, wire M5 247584 38596 247608 38748,
     via VIA56 247573 38709, wire M6 247580 38720 247648 38752, via VIA67 247605 38709, wire M7 247616 38720 247648 46304

Fix
---

The trunks now have a detailed route stage of their own, ``flow/detail_route_trunks.tcl``, between the global and
the detailed route, and the detailed route holds its wires.

The stage routes in routing sessions of its own (``flow/detail_route_trunks_session.tcl``), each on the global
route with the signal nets set aside. The first session routes all trunk nets. Each net left with a piece below M6
is then routed again with M2 to M5 blocked everywhere outside a window around each of its own pins, the rest of the
trunks held, in up to three rounds with windows of 0.6, 0.5 and 0.45 um. The router has no layer range for single
nets, so nets whose pins come within two windows and 0.1 um of each other go into separate sessions, and none can
reach into another's windows. A link between two overlapping 0.6 um windows of one net can end just past the rule's
1.2 um, which the narrower windows of the later rounds close. A net that cannot be routed inside its windows keeps
its earlier wire.

The cell rails' M1 to M2 via arrays, one per row of up to 7,776 cuts, took the router past 12 GB on the trunks
alone. Its memory grew with its progress over the die, to 11.8 GB halfway through the first pass, against 7.8 GB
there with the arrays taken out. A trunk session therefore cuts each array into pieces of 16
cuts at the same positions and keeps only those within 0.5 um of a routed pin. The session's database is not
saved.

The signals are then to be routed from the stage's database, in which only the trunks have wires, with each trunk
wire turned into special wiring of the same shapes, which the router keeps as fixed metal, as the ECO's held route
does, and the trunk wires written back afterwards (``hold_wires`` and ``release_wires`` in ``flow/trunk_route.tcl``).
The stage is a make target of its own (``make detail_route_trunks``) and not yet in the chain: ``flow/detail_route.tcl``
still starts from the global route, since the ECO stage's full reroute takes every wire off, the trunks' too, and
would give the pieces back. The detailed route starts from the trunk stage once the ECO holds the trunks as well.

Results
-------

Each row is the rule check (``make check-rules``) on a database of our own from the main run's global route, with
the trunks alone routed, except the first two rows, which are full detailed routes.

.. list-table::
   :header-rows: 1

   * - Route
     - Trunk pieces below M6
     - Nets with any
     - Router violations
     - Note
   * - route-5, full detailed route
     - 366 (6 behind clock gates)
     - not listed
     - 43
     - from its run record
   * - main run ``7007917``, full detailed route
     - 492 (1 behind a clock gate)
     - 222
     - 13
     - its ``5_2_detail_route.odb``
   * - trunk nets alone
     - 312 (3)
     - 174
     - 0
     - 9.7 minutes, 9.8 GB
   * - trunks alone, M2 to M5 blocked beyond 1.2 um of any trunk pin
     - 290 (3)
     - 162
     - 0
     - dropped
   * - as above, beyond 0.5 um
     - 101 (4)
     - 46
     - 5
     - dropped
   * - the stage, first session
     - 318
     - 176
     - 0
     - 8.8 minutes
   * - the stage with 0.6 um windows in all rounds, after three rounds
     - 5 (0)
     - 5
     - 0 in each session
     - 22.3 minutes, 8.5 GB
   * - the committed stage (0.6, then 0.5 um), after two rounds
     - 0
     - 0
     - 0 in each session
     - 22.8 minutes, 8.4 GB

The log of the stage with 0.6 um windows in all rounds, on the main run's global route:

.. code-block:: text

   trunk route: all 1403 trunk nets routed, 318 pieces below M6 on 176 nets
   trunk route: round 1, 176 nets in 3 groups
   trunk route: session round1_1, 112 nets routed beside 1291 held, reach 0.6 um, 0 router violations, 6.3 minutes
   trunk route: session round1_2, 54 nets routed beside 1349 held, reach 0.6 um, 0 router violations, 3.9 minutes
   trunk route: session round1_3, 10 nets routed beside 1393 held, reach 0.6 um, 0 router violations, 0.9 minutes
   trunk route: after round 1, 21 pieces below M6 on 9 nets
   trunk route: after round 2, 7 pieces below M6 on 7 nets
   trunk route: after round 3, 5 pieces below M6 on 5 nets

The five left there are M3 links of 1.26 to 1.37 um between two clock pins of one net in neighbouring rows, four
of them at tap gates (ICGx4) and one at a delay buffer. The two 0.6 um windows of such pins meet, and the link ends
1.208 to 1.233 um beyond the nearer pin:

.. code-block:: text

   net35957: M3 wire 1.260 um at (264.564 48.204) (264.582 49.464)
   net36343: M3 wire 1.368 um at (190.908 80.910) (190.926 82.278)
   clk_tap_1_2_5_out: M3 wire 1.260 um at (137.340 104.364) (137.358 105.624)
   net36207: M3 wire 1.260 um at (80.388 56.916) (80.406 58.176)
   clk_tap_3_0_24_out: M3 wire 1.260 um at (259.884 29.844) (259.902 31.104)

The committed stage narrows the windows after the first round. Its second round closed all of them:

.. code-block:: text

   trunk route: after round 1, 21 pieces below M6 on 9 nets
   trunk route: session round2_1, 9 nets routed beside 1394 held, reach 0.5 um, 0 router violations, 1.3 minutes
   trunk route: after round 2, 0 pieces below M6 on 0 nets
   check_rules on build/t4/5_2_trunk_route.odb
   clock_trunk: 0 violations (clk 1387 trunk nets (0 behind clock gates) ...
   check_rules: 0 violations

The region trials below ran on the database of the stage with 0.6 um windows, with its five pieces.

The held trunks were tried in one region of 30 by 30 um around the most pieces of the full route (x 130 to
160 um, y 50 to 80 um), on the stage's database. The 2,192 signal nets with all their pins in it were routed, with all 1,403
trunks held by the procs that ``flow/detail_route.tcl`` calls and every other net set aside. The router ended with
no violation (284 after its first pass), every one of those nets got its wire, and no trunk wire changed:

.. code-block:: text

   hold trial: 1403 trunks held, 2192 signal nets routed in 130000 50000 160000 80000, 123612 set aside, 88505 rail cuts kept
   hold trial: 0 router violations, 0 signal nets without wire, 0 trunk wires changed, 5 trunk pieces below M6

A second region of 100 by 100 um (x 100 to 200 um, y 40 to 140 um) held 27,533 signal nets, a fifth of the
design's. Its route took 14 minutes and 8.7 GB at four threads and ended the same way, with 11,372, 2,478, 1,960,
72, 8, 8 and 0 violations after passes 0 to 6:

.. code-block:: text

   hold trial: 1403 trunks held, 27533 signal nets routed in 100000 40000 200000 140000, 98271 set aside, 845745 rail cuts kept
   hold trial: 0 router violations, 0 signal nets without wire, 0 trunk wires changed, 5 trunk pieces below M6

Both ran with the first version of ``scripts/trunk_hold_region.tcl``, and the committed one gave the same result
on the first region. It reads the stage's database, holds every wired net with ``hold_wires``, sets the nets
outside the region aside as the trunk sessions do, routes with the detailed route's router settings and releases
the trunks with ``release_wires``, then compares each trunk wire with its copy from before. It reports and does not
judge.

The trunk-only rows route the 1,403 trunk nets of the rule check's trace. The first three took the 1,413 of the
global route's trunk pass, 10 of which the check counts as leaf nets, and an earlier version of the rail via pieces.

What was tried and dropped
--------------------------

* Blocking M2 to M5 outside windows around all trunk pins at once, in one trunk-only route: with 1.2 um windows
  290 pieces were left, since 186 of them lay within 1.2 um of a pin of another trunk net, and with 0.5 um windows
  101 pieces and 5 router violations at pclk pins by the top edge. The windows of one session must belong to nets
  far enough apart, hence the groups.
* For the memory: two threads instead of four, smaller malloc arenas, clips of three gcells, and the rail via arrays
  cut into pieces of 32 cuts with all cuts kept. Three of them reached 12 GB in the first pass and were stopped
  there. The other two were stopped earlier, using at most a sixth less than the plain route at the same point.

Not run and open
----------------

* No detailed route of all signals around the held trunks was run, only the two regions above, whose nets had all
  their pins inside them and met no nets crossing their edges. Neither the router violations of the full signal
  route nor the timing of the routed design with these trunks is known. The held trunk wires are fixed metal to the
  router, so a violation between a signal and a trunk can only be repaired on the signal.
* The trunk sessions, and the region trials, see the rail via cuts only within 0.5 um of the routed pins. The trunk
  wires have V1 cuts only at their pins, but a router check of the trunk wires against all rail cuts was not run.
* The ECO stage's full reroute (``SKA_ECO_REROUTE=full``) still takes every signal wire off, trunks included, and
  routes the trunks with the signals, so after it we expect the pieces of the full route back. It needs the same
  two steps.
* The narrower windows were needed by nine nets here. On another global route a net may need them and not fit,
  as 0.5 um windows for all pins at once left router violations at pins by the top edge. Such a net keeps its
  earlier wire and its pieces, and the stage lists it. The third round, with 0.45 um windows, was not reached here.
* The stage took 23 minutes at four threads here. It has not run at the flow's eight threads, nor through make.

In the chain
------------

The detailed route now starts from the trunk route stage and holds its wires (``hold_wires``) while the signals
route, then writes them back from the stage's own copy and counts the pieces below M6 again. The ECO's route
holds every trunk net that its round did not change in the same way, and takes the wires off the rest as before,
so a trunk net at a resized, moved or new cell, or at a leftover violation, is routed again with the signals on
any layer. Both routes now stop at pass 24 at the latest instead of 14.

The trunk stage ran on route-7's global route (``5_1_global_route.odb`` of that run) at four threads, outside make:

.. code-block:: text

   trunk route: session all, 1334 nets routed beside 0 held, reach open, 0 router violations, 10.3 minutes
   trunk route: all 1334 trunk nets routed, 133 pieces below M6 on 69 nets
   trunk route: after round 1, 5 pieces below M6 on 5 nets
   trunk route: after round 2, 0 pieces below M6 on 0 nets
   trunk route: 1334 trunk wires, 0 router violations in the first session, 0 nets kept at violations of their windows, 19.2 minutes

The new holding code of both routes was run once on route-7's databases with the router call replaced by a stub:
the detailed route held 1,334 trunk nets, wrote them back with 0 pieces below M6 and then stopped, as it must,
on 126,303 signal nets without wire; the ECO's route held 1,334 trunk nets beside two listed nets and stopped on
those two. No detailed route of the whole design with held trunks has run yet; the next full run is the first.
