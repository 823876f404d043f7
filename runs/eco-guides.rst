eco-guides: routing the ECO's changes
=====================================

Route-6's ECO repaired setup to +5.4 ps on its own estimate, and then read -157.7 ps once the whole design had
been routed again from a new global route (``runs/route-6.rst``). We tried two ways of routing a round's changes
that keep the rest of the routing, on route-6's ``5_2_detail_route.odb`` at four threads, from commits
``f6bd35d`` and ``2cb231b`` of the ECO stage. The repair itself was the same in both and repeated route-6's round
exactly:

.. code-block:: text

   eco round 1 before: setup ss -166.6 ps, tns -10112.0 ps, 393 endpoints; hold ss -26.4 ps, 6; hold ff -33.2 ps, tns -688.2 ps, 151; slew 486 ss, 184 ff; cap 0; fanout 0
   [INFO RSZ-0038] Inserted 227 buffers in 246 nets.
   [INFO RSZ-0051] Resized 202 instances: 9 up, 0 up match, 0 down, 193 VT
   [INFO RSZ-0032] Inserted 370 hold buffers.
   eco round 1: 597 cells added, 0 removed, 42 resized (182 more swapped for the same pins), 1466 reconnected, 18 moved; 1309 nets to route again

Incremental route
-----------------

The first trial took the wires off the 1,309 changed nets only, gave them guides from an incremental global route
in the routed database and ran the detailed router on that database, which keeps the wires that it finds. The
incremental global route takes the routed wires as used tracks (M2 resource 451,343 against 1,032,519 in the
global route stage), and around the directory it found no room near the new nets' pins:

.. code-block:: text

   eco round 1: 554 nets with guides over 20 um beyond their pins, worst 183.5 um (net42791), see build/flow/reports/eco_guide_excess_1.rpt

The worst were the repair's new nets (``net42791``, pins over 42.8 um, 136 guide boxes). The detailed router then
stopped in its first pass, after four minutes and at 18.3 GB:

.. code-block:: text

   [ERROR DRT-1231] Pin u_directory.d1_payload\[3\]\[56\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_store.group_beat_data\[319\]$_DFF_P_/SE does not have access point

Both flops were untouched, at their old places, but their scan enable nets (``net8879``, ``net9087``) were among
the changed nets and had no wire left. Taking the pin's net off as well, which is the usual answer to DRT-1231,
does not apply here. This mode stays in the stage as ``SKA_ECO_REROUTE=incremental``, unused.

Kept guides
-----------

The second trial takes every signal wire off, keeps the guides of the unchanged nets from the global route stage,
and gives the changed nets guides from a trunk-first global route of the whole design without wires, as the global
route stage draws them. The router then lays the whole design again on those guides, so that the unchanged nets
follow the same guides as in the first detailed route. That global route had no overflow and kept every net
within 50.7 um of its pins, and all 1,309 changed nets took their new guides:

.. code-block:: text

   global route around the trunks: total overflow 0
   eco round 1: 405 nets with guides over 20 um beyond their pins, worst 50.7 um (net25496), see build/flow/reports/eco_guide_excess_1.rpt
   eco route: 1309 nets with new guides (1309 in the global route), wires of 127200 nets taken off

We stopped this trial at the router's track assignment, since its memory beside route-7's detailed route would
have left the machine too little. Its routed timing is therefore not known; route-7's ECO is the first to run it
to the end.

A third change was tried and taken back: with the placement as the parasitics' source, the resizer would estimate
its new buffers' nets instead of timing them without wire, but every cell that it swapped then lost its nets'
extracted parasitics, and the clk leaf sizing stopped on that (``drivers without full parasitics went from 18 to
19 after the swaps``). The repair therefore still times new nets without wire, which is optimistic for the 227
slew buffers and 370 hold buffers.

.. list-table::
   :header-rows: 1

   * - Mode
     - Changed nets' guides
     - Result on route-6
   * - full (route-6)
     - new global route of every net
     - routed in 93 minutes at eight threads, setup -157.7 ps
   * - incremental
     - incremental global route, up to 183.5 um beyond the pins
     - DRT-1231 after 4 minutes, not routed
   * - guides (now the default)
     - trunk-first global route, up to 50.7 um
     - stopped at track assignment, not routed
