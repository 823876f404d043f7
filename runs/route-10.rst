route-10: route-9's detailed route, with the ECO's pin access fix and 24 router passes
=====================================================================================

route-10 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in route-9's build folder, from commit ``fb25f13``
(``95d8f28`` from the ECO's second round on, which changes only the makefiles). Every stage up to the detailed
route was found up to date by its inputs' hashes, so its placement, tree, global route and detailed route are
route-9's (``runs/route-9.rst``). The ECO stage ran again, since three things in it changed after route-9's ECO
began:

- The child session that routes a round takes the pin access catalog out of the database before it routes
  (``fb25f13``, section Pin access catalog).
- The router runs to pass 24 in every mode (``3a97b73``); route-9's first round stopped after pass 8.
- The repair estimates the wires of the nets of the cells that it adds, before the setup repair and again before
  the hold repair (``877881f``).

Pin access catalog
------------------

route-9's second round routed down to 76 violations and then crashed while it wrote its pin access points back
into the database:

.. code-block:: text

   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

The catalog is what the router writes at its end: for each master, the access points that it computed, in the
pattern slots that it used, and for each instance, its slot and the preferred point of each pin. A probe counted
it in three of route-9's databases:

.. list-table::
   :header-rows: 1

   * - database
     - instances at slot -1 (none)
     - access points in the block
   * - detailed route stage
     - 0
     - 17,646
   * - first round's routed database
     - 0
     - 20,889
   * - second round's edit (the crashed route's input)
     - 23
     - 20,889

The first round's write-back had added 3,243 points and left the old ones, and the second round's edit then set
23 new or resized instances to no slot. The router reads none of it: each of route-9's sessions worked out the
pin access of all 133,925 or more instances afresh (``#scanned instances`` in its log), and a probe that ran
``pin_access`` on the second round's edit gave the same counts with the catalog as with it taken off (17,241
generated points, 14,560 valid via points, no pin without a point). That probe did not crash either way, so the
crash was not reproduced; it comes at the end of a detailed route, after its passes, and one costs an hour.

The child now takes the catalog off before it routes: every instance's slot and its pins' preferred points, every
slot of each master's pins, and what is then left in the block's list. It fails if a point is left. The router
then writes a catalog of one session only. A router crash from the second round on no longer fails the stage
either: the last round's routed database then stands as the round's result, and the next round ends the stage on
it (``eco/crashed``). No run has met that yet.

ECO, round 1
------------

The repair read route-9's figures and made route-9's changes, since its input was the same. The estimate of new
nets changed none of them: the setup repair then found one endpoint under its margin of 5 ps and swapped one
cell's Vt, as before.

.. code-block:: text

   eco round 1 before: setup ss 2.3 ps, tns 0.0 ps, 0 endpoints; hold ss 13.7 ps, 0; hold ff -11.3 ps, tns -37.2 ps, 18; slew 397 ss, 105 ff; cap 0; fanout 0
   new nets: 531 nets of added cells estimated from the placement
   eco round 1: 394 cells added, 0 removed, 22 resized (1 more swapped for the same pins), 1132 reconnected, 11 moved; 820 nets to route again
   eco route: pin access catalog taken off: 17646 access points, 2506 of them outside the masters' slots, preferred points of 749424 pins, 182 masters

Its route gave route-9's passes 0 to 8 to the digit (route-9 stopped there at 164), and then went on to pass 24:

.. code-block:: text

   violations after passes 0 to 24: 14951 2872 2120 790 472 330 249 200 164 147 121 87 51 51 17 16 16 16 11 11 11 2 2 2 2
   eco route: 2 router violations
   [INFO DRT-0267] cpu time = 11:15:15, elapsed time = 01:48:00, memory = 22453.99 (MB), peak = 26206.79 (MB)
   eco route: attempt 1 (incremental, 820 nets) ended after 114.4 minutes
   eco round 1: 132.3 minutes, peak memory 8.8 GB in this session

Passes 9 to 12 took 6 to 12 minutes each, at 1.3 to 2.2 cores of the 14 by their CPU time. The report after
pass 10 puts 55 of its 121 violations in one 20 um square at the west edge of ``u_store.g_bank[3].u_ram`` (about
174, 72 um), around nets that the round had added; that a few workers there held each pass is read from the CPU
time, not from the router. The two left are an M3 spacing at ``u_refill.u_buffer.g_macro[1]``
(127.8, 49.0 um) and an M6 short between ``net27960`` and ``u_store.g_bank[3].ram_read_data[24]`` at (174.1,
72.1 um), in the same corner of the bank 3 SRAM. The write-back of access points ran without trouble.

ECO, round 2
------------

The second round read setup, hold and slew on the first round's wires as route-9 had:

.. code-block:: text

   eco round 2 before: setup ss -59.4 ps, tns -540.8 ps, 17 endpoints; hold ss 23.3 ps, 0; hold ff 4.7 ps, tns 0.0 ps, 0; slew 50 ss, 20 ff; cap 0; fanout 0

The slew repair (11 buffers in 28 nets) took the worst path from -59.4 to -20.5 ps on its own, since it rebuffered
the BUFx2 ``load_slew44935`` whose 39.4 fF of routed wire made the miss, and the setup repair then swapped three
cells' Vt (+10.0 ps on its estimate):

.. code-block:: text

   eco round 2: 21 cells added, 0 removed, 3 resized (4 more swapped for the same pins), 82 reconnected, 3 moved; 56 nets to route again

Its first router session stopped after 9.6 minutes with DRT-1231 at the pin of route-9's second round,
``u_store.group_beat_data[332]/SE`` on the untouched ``net9087``, with the catalog taken off. So that stop is not the
catalog's. The retry took the net's wires off and routed again.

The second attempt's router wrote its result back without trouble, on the catalog of the first round's session
(18,383 points, which it took off again first):

.. code-block:: text

   eco route: pin access catalog taken off: 18383 access points, 2506 of them outside the masters' slots, preferred points of 749508 pins, 184 masters
   violations after passes 0 to 24: 1366 305 239 78 39 33 28 28 12 12 12 9 9 7 7 7 7 7 7 6 6 6 6 6 6
   [INFO DRT-0267] cpu time = 12:08:39, elapsed time = 01:26:22, memory = 23050.32 (MB), peak = 26405.13 (MB)
   eco route: attempt 2 (incremental, 57 nets) ended after 93.3 minutes
   eco round 2: 6 router violations left
   eco round 2: 123.5 minutes, peak memory 8.8 GB in this session

route-9's second round, with 128 leftover nets routed again, left 6,533 violations after pass 0; this one, with 2,
left 1,366. The six that are left are M6 shorts, each 0.19 to 0.57 um long, all at a macro's east or west edge:
three at x = 174.07 to 174.47 um, the east edge of ``u_store.g_bank[3].u_ram`` (157.626 to 174.346 um), where the
first round's short on ``u_store.g_bank[3].ram_read_data[24]`` stands again with another net, and three at the
edges of ``u_refill.u_buffer.g_macro[1]`` (99.414 to 132.664 um). ``net44188``, one of them, drives the SRAM's ``wd_in[15]`` from the BUFx6f
``wire44222``; whether the ECO or an earlier stage added that buffer was not looked up.

Result of the ECO
-----------------

The stage read the second round's wires and stopped, since two is the incremental mode's number of rounds:

.. code-block:: text

   eco round 3 before: setup ss -44.8 ps, tns -299.3 ps, 11 endpoints; hold ss 23.4 ps, 0; hold ff 4.6 ps, tns 0.0 ps, 0; slew 4 ss, 0 ff; cap 0; fanout 0
   eco: stopping after 2 rounds

Hold is met at both corners, slew is down to four pins at SS (323.6 ps at worst, 3.6 ps over), and capacitance
and fanout are met. Setup misses by 44.8 ps at SS on the directory's key fan-out, the path of route-9's round 2,
now through two BUFx2 in a row that the ECO's slew repair put there, ``load_slew44935`` (round 1) and
``wire45102`` (round 2):

.. code-block:: text

     9   19.8   48.2   42.7  363.4 v place31767/Y (BUFx6f_ASAP7_75t_R)
     2   10.0   54.5   79.5  442.9 v load_slew44935/Y (BUFx2_ASAP7_75t_L)
     4   22.3  114.4   63.3  506.1 v wire45102/Y (BUFx2_ASAP7_75t_L)
    12   20.7   54.9  117.5  623.7 v place31766/Y (BUFx5_ASAP7_75t_SL)
   ...
                             -44.8   slack (VIOLATED)

The second round's setup repair read -20.5 ps after its slew repair and +10.0 ps after three Vt swaps, on the
placement estimate of ``wire45102``'s nets; the route gave that buffer 22.3 fF and 114.4 ps of slew, and the
design's worst setup slack went from +10.0 ps on the repair's estimate to -44.8 ps on the routed wires. So the estimate of new nets (``877881f``) still reads these nets far short of
their routes, and each round's slew buffers on this path cost more setup than the round's own repair wins back.
Before any ECO, the detailed route's database read +2.3 ps of worst setup slack at SS.

What the figures point to
-------------------------

- Setup: the detailed route's database met setup, and each ECO round's slew repair put a BUFx2 on the directory
  key fan-out whose routed wire then cost more than the setup repair had seen. The cause is the slew repair's
  choice of a weak buffer on a setup-critical net, timed on an estimate that reads the routed wire short. Fixes to
  weigh for the next run: keep the ECO's slew repair off nets with little setup slack (size the driver instead),
  or keep the weakest buffers out of it; and read the slew misses of the detailed route's database at their cause,
  since 397 pins at SS before the first round is what starts this. The closure stage below is the first of these
  in the chain: it takes the ECO's result as it is and repairs setup without new cells.
- Routing: the six M6 shorts stand where the kept wires of other nets leave the router no room at a macro's edge;
  routing only the two nets of a short again moved the short to another neighbour at the same place. Taking off
  the wires of the nets that pass near each leftover violation as well is the fix to try.
- Time: each round took about two hours on this machine (132.3 and 123.5 minutes), most of it in the router's
  last passes over a few stubborn places.

Closure stage
-------------

The ECO's result then went into the new closure stage (``519a924``, ``make closure THREADS=14`` in the same build
folder from 14:59): one more round of ``flow/eco.tcl`` on the ECO's routed database, with the setup repair
limited to moves that add no cell. The finish stage that ``make signoff`` had started on the ECO's result was
stopped for it. The round read the ECO's figures again, and its setup repair met its margin with Vt swaps alone,
on extracted wires for every net but the 20 of the four cells that the slew and hold repairs added:

.. code-block:: text

   eco round 1 before: setup ss -44.8 ps, tns -299.3 ps, 11 endpoints; hold ss 23.4 ps, 0; hold ff 4.6 ps, tns 0.0 ps, 0; slew 4 ss, 0 ff; cap 0; fanout 0
   [INFO RSZ-0038] Inserted 2 buffers in 19 nets.
   closure: repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp -skip_buffering -skip_gate_cloning
   [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -44.808 |   -12394.9 |     -299.3 |     12 | u_directory.d2_hit_bin\[1\]\[4\]$_DFF_P_/D
       final |       0 |      30 |        0 |      0 |     0 |    +0.0% |    9.827 |   -12350.1 |        0.0 |      0 | u_directory.d2_hit_count\[0\]\[4\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 30 instances: 0 up, 0 up match, 0 down, 30 VT
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco round 1: 10 nets at the last route's leftover violations are routed again too
   eco round 1: 12 cells added, 0 removed, 0 resized (30 more swapped for the same pins), 32 reconnected, 0 moved; 34 nets to route again

A Vt swap keeps its cell's pins, so the 30 swaps need no new wire and keep their nets' extracted parasitics.

Closure route, second try
-------------------------

The closure stage was run again in the same build folder (``make signoff THREADS=14 SIGNOFF_ARGS=--record``
from ``3674b4a``, which found every stage up to the ECO up to date). Its repair gave the first try's lines to the
digit (2 slew buffers, 30 Vt swaps to +9.8 ps, 2 hold buffers, 12 cells added, 34 nets to route again), and its
route left these violations after passes 0 to 14, the first two passes taking 10 and 9 minutes and the later ones
2 to 4 minutes:

.. code-block:: text

   violations after passes 0 to 14: 733 130 72 34 33 33 12 11 11 11 11 10 9 9 7

The report after pass 10 holds 10 M6 shorts, all at x = 171.5 to 174.5 um and y = 70.7 to 81.2 um, over the east
edge of ``u_store.g_bank[3].u_ram`` (157.626 to 174.346 um by 66.96 to 88.56 um). There the macro grid's M7
straps (VSS at 171.136 to 171.68 um, VDD at 171.808 to 172.352 um), its M5 strap pairs every 2.7 um (at about
166.7 and 166.9, 169.4 and 169.6, 172.1 and 172.3 um) and its M6 straps (y = 73.2 to 73.9, 81.4 to 82.1 and 89.6
to 90.3 um) stand, and a probe of the ECO's routed database found the M5, M6 and M7 signal tracks there taken.
East of it lies the 24 um channel between bank 3 and bank 10, whose west edge is at 198.3 um. It is the place of the ECO's first-round short and of three of its second round's six.

The run was ended at pass 14 by a restart of the machine, before the stage wrote its database, and the build
folder was lost with the machine. So no route-10 result exists past the ECO stage, whose figures are above.

Not run
-------

The closure stage's first try had left 733, 130, 72 and 34 violations after passes 0 to 3 (22 minutes) when it was
stopped at the end of a working session, and its second try is above; neither wrote a database. The finish, GDS
and views stages, the sign-off command and the own checks have not run on route-10, and its build folder is gone.
Neither the ECO stage's keeping of rounds across
runs nor the router crash fallback was met by this run: route-10's ECO ran from ``fb25f13``'s makefile, which
had no such keeping, and its router did not crash. The closure stage's setup repair has not been read on routed
wires.
