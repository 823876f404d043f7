route-5: the new tree and trunk-first global route, and two ways to reroute an ECO
===================================================================================

route-5 takes the frozen RTL (``049e831``) through the flow on ``main`` from the floorplan on, at eight threads in
``build/flow``. The stages up to detailed routing ran from commit ``c91bbbd``; the ECO stage, the finish, the GDS,
sign-off and the project's own checks from ``9eae3e1`` in a separate worktree, so that main could move on. Against
route-4 it carries the tree stage of ``runs/clock-insertion.rst`` (gate copies split by span, a buffer under the clk
pin, quarter roots, parallel taps, finer padding) and the global route of ``runs/gr-trunk-estimate.rst`` (the other
nets routed incrementally around the kept trunk routes, so that the estimate reads the trunks on their own routes,
and no hold repair at global route). ``route_hold_margin`` left ``flow/settings.tcl``; the placement came out the
same as route-4's, instance for instance.

Clock tree
----------

.. code-block:: text

   clk gates: 159 split into 1611
   clk sinks: 1750 ungated registers under 144 leaf buffers, 20 SRAM clock pins held back
   clk taps: 2 parallel taps
   balance clk, pass 8: sinks 242.5 to 273.6 ps, 0 delay buffers added
   [INFO RSZ-0032] Inserted 5757 hold buffers.
   worst slack max -0.2
   clk at SS: 18722 sinks, insertion 242.6 / 262.7 / 273.9 ps (min / mean / max), skew 31.3 ps
   pclk at SS: 153 sinks, insertion 98.3 / 108.2 / 110.0 ps (min / mean / max), skew 11.6 ps

The stage took 15 minutes. route-4's tree read 304.2 / 326.7 / 345.0 ps and 40.7 ps of skew at this point, with
5,446 hold buffers.

Global route
------------

The 1,265 trunk nets routed alone without overflow, then the rest around them, also without overflow. With the
trunks timed on their own routes the estimate no longer shows route-4's false skew, and the setup repair (45 ps
margin) ended positive:

.. code-block:: text

   global route of 1265 trunk nets: total overflow 0
   global route around the trunks: total overflow 0
   trunk_guides: 1255 trunk nets, 19119 guide boxes below M6, 19119 of them in a gcell of the net's own pins, 0 outside on 0 nets
   global route ss setup: worst slack 1.8 ps, tns 0.0 ps
   global route ff hold: worst slack -17.2 ps, tns -144.8 ps
   Design area 28422 um^2 58% utilization.

Layer use: M2 54.0%, M3 51.0%, M4 48.9%, M5 26.7%, M6 45.0%, M7 11.6%, as in route-4.

Detailed route
--------------

1 hour 25 minutes at eight threads, at most 24.6 GB, 43 violations left (route-4: 41).

.. list-table::
   :header-rows: 1

   * - Pass
     - route-4 violations
     - route-5 violations
     - route-5 minutes
   * - 0
     - 100,196
     - 100,550
     - 19.0
   * - 1
     - 38,757
     - 38,611
     - 18.9
   * - 2
     - 36,985
     - 37,649
     - 17.6
   * - 3
     - 
     - 5,558
     - 10.2
   * - 4
     - 
     - 2,146
     - 3.3
   * - 8
     - 
     - 333
     - 1.5
   * - 12
     - 
     - 61
     - 1.7
   * - 14
     - 41
     - 43
     - 0.7

ECO
---

The ECO stage's first round, on the kit's extraction of the routed wires, found route-5 closer than route-4
(-42.7 ps, 90 endpoints, 360 slew pins) and repaired all of it on its estimate:

.. code-block:: text

   eco round 1 before: setup ss -34.8 ps, tns -863.0 ps, 52 endpoints; hold ss -3.0 ps, 1; hold ff -14.8 ps,
       tns -100.5 ps, 27; slew 278 ss, 127 ff; cap 0; fanout 0
   clock leaf sizing: 152 of 18855 register clock pins over 68.0 ps at SS, worst 109.2 ps
   clock leaf sizing: 16 drivers resized, 2 pins over 68.0 ps after, worst 69.1 ps
   [INFO RSZ-0038] Inserted 143 buffers in 174 nets.
   [INFO RSZ-0032] Inserted 114 hold buffers.
   eco round 1: 257 cells added, 0 removed, 31 resized (18 more swapped for the same pins), 986 reconnected,
       9 moved; 622 nets to route again (365 had wires)

Route-4's reroute had handed the whole routed design to the detailed router, which assigned tracks for all 1.6
million guides again and routed everything anew. For this run the stage routed the changed nets in an OpenROAD
session of their own (``flow/eco_route.tcl``): the round's DEF is read, every routed net that the round left alone
is made a special net whose wire becomes special wiring of the same shapes, so that the router holds it as fixed
metal, and only the changed nets are routed, on the guides of the ECO's incremental global route. Their wires
come back by name into the ECO's database (``flow/eco_wires.tcl``, which copies a wire step by step; 425 routed
nets of route-4 written out and back read the same). The nets over new, resized or moved cells on M1 and M2
(0.1 um around them) and the 26 nets at the detailed route's 43 leftovers were taken up too, 2,388 nets in all.

The held route did not converge:

.. list-table::
   :header-rows: 1

   * - Pass
     - violations
     - minutes
   * - 0
     - 30,550
     - 6.6
   * - 1
     - 16,123
     - 5.5
   * - 2
     - 14,628
     - 5.1
   * - 3
     - 10,167
     - 4.7

Every violation of a trial on route-4 (1,091 nets of every 400th cell unrouted and routed again, 9,147 violations
after the first pass) involved a rerouted net, shorts and end-of-line rules on M2 and M3 above all: with every
other wire fixed, the new routes find no legal room within their guides, where a full route moves its neighbours.
The stage was stopped after the fourth pass. A second trial freed every net with a shape on M1 to M3 within 1.5 um
of a change (19,815 nets); its first pass read 28,146 violations at 30% of the die and it was stopped there to
leave the memory to sign-off. The ECO stage now takes every signal wire off after its repair and routes the whole
design again on the kept global routes (``SKA_ECO_REROUTE=full``, the default), with the held route left as an
option.

Finish and sign-off
-------------------

For this run the ECO stage ran without a round (``SKA_ECO_ROUNDS=0``), which extracts, reports and saves the routed
database unchanged. Then ``make final gds``, ``signoff run signoff/ska.toml -j 8 --out build/signoff --record``
(58 minutes) and the project's own checks, all from ``9eae3e1``:

.. code-block:: text

   final ss setup: worst slack -34.8 ps, tns -863.0 ps
   final ff hold: worst slack -14.8 ps, tns -100.5 ps
   setup violations: 52, hold violations: 27
   SIGNOFF FAIL ska (not signed off): 21 passed; failed: drc; open: routing, lvs, slack, clocks, electrical;
       not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - route-4
     - route-5
   * - setup at SS (func)
     - -42.7 ps, 90 endpoints
     - -34.8 ps, 52 (``u_directory.d1_key[2][19]`` to ``d2_hit_count[2][2]``)
   * - hold at FF, func / shift
     - -15.3 ps, 31 / -33.1 ps, 35
     - -4.9 ps, 18 / -14.6 ps, 25 (``scan_in[9]``)
   * - hold at SS and TT
     - down to -37.2 ps
     - -0.6 ps (TT, func, 1), -3.3 and -8.2 ps (SS and TT, shift)
   * - slew over 320 ps, SS / TT / FF
     - 360 / 179 / 174 pins
     - 278 / 118 / 127 pins, worst ``place27763/A`` 536.3 ps
   * - clock pin slew at TT
     - 51 pins, worst 169.1 ps
     - 33 pins, worst 79.7 ps
   * - routing violations (sign-off)
     - 39, 10 shorts
     - 43, 7 shorts
   * - LVS shorts
     - 6
     - 5
   * - DRC
     - 6 markers
     - clean (the pending row is stale)
   * - IR drop, VDD / VSS
     - 1.323% / 1.374%
     - 1.32% / 1.37%
   * - power
     - 117.1 mW
     - 116.2 mW
   * - cell area
     - 17,957 um2
     - 17,929 um2
   * - clock trunk pieces below M6 (own rule check)
     - 432
     - 366
   * - SLVT share
     - 3.3%
     - 3.8% of 125,129 cells
   * - clk at SS, own report (min / mean / max, skew)
     - 285.7 / 324.9 / 372.0 ps, 86.3 ps
     - 237.8 / 269.4 / 305.1 ps, 67.3 ps
   * - clk at FF
     - 249.1 ps max, 62.8 ps
     - 212.7 ps max, 44.9 ps
   * - port registers from the clk mean at SS
     - up to +39.3 ps (west)
     - up to +33.9 ps (west), +31.8 ps (east)

The clock report passes at both corners and in both modes (``clock_report: 9 passed, 0 failed``), so its two
pending rows are gone; the insertion at SS is still 5.1 ps over the 300 ps aim and the skew 7.3 ps over the 60 ps
aim. The scan shift simulation (32 chains, 18,855 flops), the four-state reset simulation and the floorplan check
on the routed database (22 items) pass.

The sign-off routing violations lie where route-4's did: 8 at the bank macros' ``rd_out[0]`` pins, most of the rest
in the directory's key compare at x 41 to 80 um, y 103 to 117 um, and single markers at x 112 and 174 um. The
banks-apart floorplan, the thinned directory band and the core straps on the M3 track grid
(``runs/leftovers-route4.rst``, ``runs/grid-tracks.rst``) were committed during this run and are not in it.

What is open
------------

Timing, slew and clock pin slew need the ECO round that this run went without.

Full reroute trial
------------------

The ECO stage of ``304ee31`` (repair, then every signal wire off and a full detailed route on the kept global
routes) ran on a copy of route-5's routed database beside sign-off, paused for 35 minutes while sign-off needed
the memory (2 hours 26 minutes in all, 28.3 GB at most). Its repair was the same as above. The router went as the
first route did (102,179 violations after the first pass, 38,184, 36,766, 5,402, ..., 45) and left 15, against
the first route's 43. The second round's extraction then read:

.. code-block:: text

   eco round 2 before: setup ss -1014.4 ps, tns -51083.9 ps, 387 endpoints; hold ss 22.4 ps, 0; hold ff -5.5 ps,
       tns -5.5 ps, 1; slew 274 ss, 215 ff; cap 14; fanout 0

Hold is met at SS and 5.5 ps short on one endpoint at FF, but a few nets came out far longer than before. On the
worst path a buffer that the round's repair_design added, ``wire43052`` (BUFx2), drives 125 fF at a slew of 744 ps
into ``place23574``, which then takes 1,249 ps. Which nets grew, and whether their global routes or the detailed
router took them round, has not been looked at; no sign-off ran on this database. So neither way of routing the
ECO's changes is fit for the flow yet: the held route does not converge, and the full reroute lengthened some nets
of the round. The slew misses are long nets of placement buffers (``place27763``), which global route's
repair_design, with no slew margin, left within the limit on its own estimate.

Cause of the long nets
----------------------

The trial's saved database was read afterwards (OpenROAD's Python reader, wire length against the half-perimeter
of each net's pins, and the guides kept with each net). The longest wires past their pins are all nets that the
round added or reconnected, and the guides took them round, not the detailed router:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Pin half-perimeter (um)
     - Routed wire (um)
     - Guide boxes
     - Guides' extent (um)
   * - ``net43017`` (``wire43052`` to ``place23574``)
     - 2
     - 84.2
     - 689.6
     - 194
     - x 34 to 182, y 1 to 161
   * - ``net43143``
     - 3
     - 45.1
     - 610.0
     - 139
     - x 34 to 162, y 1 to 178
   * - ``_011421_``
     - 3
     - 22.9
     - 432.9
     - 159
     - x 46 to 110, y 2 to 164

The changed nets' guides came from the ECO's incremental global route, started in a session opened from the routed
database. It printed 2% use on every layer for the 504 nets it routed, so it saw no congestion, and yet it sent
2-pin nets to the die's north and south edges. The guide check added to the flow (``guide_excess`` in
``flow/global_route_common.tcl``: how far the box of a net's guides reaches past the box of its pins) reads on this
database 499 nets over 20 um, 33 over 100 um, and 260.2 um at worst (``net43143``). On route-5's own global route
it reads 422 nets over 20 um and 60.2 um at worst (``_066449_``).

Since a full reroute routes every net again, the ECO stage now takes the wires off and routes the whole design
anew as the global route stage does, trunks first (the layer set-up and the trunk-first route moved into
``flow/global_route_common.tcl``, commit ``def454f``), and no incremental route is started around the repair. A
trial of the changed stage on a copy of route-5's routed database, stopped before its detailed route, made the
same repair (257 cells added) and then read:

.. code-block:: text

   global route of 1265 trunk nets: total overflow 0
   global route around the trunks: total overflow 0
   eco round 1: 415 nets with guides over 20 um beyond their pins, worst 56.9 um (net26672)

The stage stops a round before its detailed route if a guide reaches more than 100 um past its pins. That stop was
seen to act on the trial database above (260.2 um) only by reading the check's figure, not by running the stage on
it. The held route keeps the incremental global route, and its guides were not checked.
