se-slew: the scan_en tree split after the gate copies
=====================================================

Route-6's sign-off lists 304 pins over the 320 ps slew limit at SS in func mode. 133 of them are SE pins, up to
536.0 ps: the test enables of the store queue, group FIFO and spill line clock gates and of the store, refill and
directory scan flops. This record gives the cause and the fix, which splits the scan_en tree into nets of bounded
load count and spread, in the tree stage and again in the ECO stage. The fix was judged on copies of route-6's
databases at four threads: the ECO stage's split in a probe session on the detailed route, and the tree stage's
split through ``make global_route THREADS=4`` from route-6's placed database. No detailed route was run.

Cause
-----

The SE pins hang on the scan_en tree, which the timing-driven global placement's repair_design builds for the
19,018 scan flops and 163 clock gates of the netlist. It is a chain of BUFx16f repeaters (``load_slew`` and ``wire``
cells) up to 34 deep, and after placement the loads of no net of it spread over more than 96.6 um (width plus
height of their box):

.. code-block:: text

   [INFO RSZ-0034] Found 2512 slew violations.
   [INFO RSZ-0038] Inserted 9373 buffers in 2512 nets.

The tree stage then copies the clock gates, and each copy takes its SE input from its gate's net but stands at its
own registers. The SE pins on gates went from 163 to 1,653, and the widest spread of an SE net's loads from 96.6 to
183.3 um, with up to 81 loads on a net:

.. code-block:: text

   clk gates: 159 split into 1649

The estimates read these nets as fine. On route-6's ``4_cts.odb`` the placement estimate gives the SE pins 263.1 ps
at most, and the tree stage's repair_design buffered 80 nets, none of them wide SE nets. The routed wires read
far worse. We extracted route-6's ``5_2_detail_route.odb`` with the ECO's own extraction script and read 99 SE
pins over the limit on 6 nets, worst 407.2 ps. The ECO's repair_design buffered those six nets down to 3 to 25
loads each (246 nets in all), and then its full reroute put 133 SE pins of 7 other nets over the limit, in the final
database and sign-off alike. The worst of them is ``net9354``, driven by ``wire9354`` (BUFx16f) to 62 loads
spread over 87.3 um:

.. list-table::
   :header-rows: 1

   * - net9354
     - before the ECO (5_2_detail_route)
     - after the ECO (final)
   * - routed wire
     - 179.0 um
     - 180.2 um
   * - total capacitance, resistance
     - 33.4 fF, 8.78 kOhm
     - 35.3 fF, 9.55 kOhm
   * - slew at the driver / worst load
     - not read / 221.8 ps
     - 28.5 ps / 536.0 ps

The wire is as long as before and carries about the same resistance and capacitance, so the new route must have
put the far loads behind more of the resistance (we did not trace the two trees). On such a net the slew depends on the route's tree more than on anything
that the repair sees beforehand, and a repair on one route does not hold for the next. Over route-6's two routes
the worst SE slew of a tree net follows the spread of its pins, driver included:

.. list-table::
   :header-rows: 1

   * - Spread of the net (um)
     - Nets (5_2 / final)
     - Worst SE slew, 5_2 (ps)
     - Worst SE slew, final (ps)
   * - up to 20
     - 242 / 246
     - 96
     - 106
   * - 20 to 30
     - 170 / 172
     - 156
     - 130
   * - 30 to 40
     - 90 / 90
     - 203
     - 195
   * - 40 to 60
     - 134 / 136
     - 278
     - 234
   * - 60 to 100
     - 132 / 135
     - 367
     - 536
   * - over 100
     - 15 / 13
     - 408
     - 337

The constraints hid nothing. Our flow reads ``constraints/ska.sdc`` with no mode set and gets its own mode, which
leaves scan_en free and bounds its tree with ``set_max_delay 6000``, so every stage times the SE pins and checks
their slew. The flow sets no dont_touch and no fanout limit on the tree. Sign-off's func mode holds scan_en at 0
and still checks slew on the SE pins.

Fix
---

``split_scan_enable_nets`` (``flow/scan_enable.tcl``) walks the tree from the scan_en port through its buffers and
inverters. A net with more than 32 loads, or with its pins spread over more than 40 um, driver included, has its
loads halved across the longer side of their box until each group is within both bounds, and each group of two or
more loads gets a BUFx8_ASAP7_75t_R at its centre (``insert_buffer``). A net that is then left with single loads
far from each other or from the driver gets a buffer halfway from the driver to each of them, and the new nets are
looked at in turn, so that a long run of the tree becomes a chain of wires within the bound. A halfway point that
falls in a macro moves out to its nearest side. We took 40 um as the bound because no SE net spread over 40 um or
less read over 203 ps in either route.

The split runs in two stages:

- The tree stage (``flow/cts.tcl``) splits the tree after the gate copies and the scan order, before its
  repair_design. Its legalise places the new buffers with the repairs' cells.
- The ECO stage (``flow/eco.tcl``) splits the tree in each round before repair_design, so that a routed design
  from an earlier tree gets the same bounds. The new buffers are legalised and routed with the round's other new
  cells. On a tree that the tree stage has split already, it adds buffers only where later stages moved cells
  apart.

The slew limit, the margins and the constraints are unchanged.

A first version (``8f08109``) had the groups only. Through the tree stage and global route it left the nets above
the groups as wide as before, with few loads, and the global route estimate read 5 pins of the tree over the
limit, all inputs of its new buffers. The worst was ``net8708``, from ``wire8708`` (BUFx16f) to four buffers
spread over 140 um:

.. code-block:: text

   scan_enable36987/A                    320.00  463.81 -143.81 (VIOLATED)

The halfway buffers of ``8c2147c`` are for those nets.

Results
-------

ECO stage
~~~~~~~~~

The split was applied in a probe session to route-6's ``5_2_detail_route.odb`` with our extraction of it at SS,
and the new buffers were legalised with every other cell locked. The routed slews after the split need a route,
which was not run, so the split is compared on the placement estimate of the same database before and after.

.. code-block:: text

   routed, before: 20508 SE pins, 99 over 320 ps, 443 over 250 ps, worst 407.2 ps
   scan enable: 1471 buffers, at most 32 loads within 40 um on a net of the scan_en tree
   tree after: 2255 nets in the scan_en tree, 5 over the bounds, at most 32 loads, spread over 44.1 um at most
   tree after legalising: 2255 nets in the scan_en tree, 40 over the bounds, at most 32 loads, spread over 50.3 um at most
   placement estimate, after: 20508 SE pins, 0 over 320 ps, 0 over 250 ps, worst 125.2 ps

.. list-table::
   :header-rows: 1

   * - route-6, 5_2_detail_route, flow of 8c2147c
     - before
     - after the split
   * - SE pins over 320 ps, routed
     - 99, worst 407.2 ps
     - not routed
   * - SE slew, placement estimate
     - 295.5 ps worst, 53 pins over 250 ps
     - 125.2 ps worst, none over 250 ps
   * - nets of the scan_en tree
     - 784
     - 2,255
   * - nets over 32 loads or 40 um
     - 283, up to 80 loads and 193.5 um
     - 5 before legalising, 40 after (7 loads and 50.3 um at most)
   * - cells added
     -
     - 1,471 BUFx8, moved 13.1 um at most by the legaliser
   * - pins over a slew limit, placement estimate
     - 1
     - 1

Before the split the route read the worst SE pin of a net up to 1.8 to 2.6 times slower than the placement
estimate of the same net (the largest ratio in each range of spread), so 125.2 ps on the estimate proves nothing
on its own. What holds is that every net of the tree now lies within, or a few um beyond after legalising, the
spread at which neither of route-6's routes read an SE pin over 203 ps.

Tree stage and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both versions ran ``make global_route THREADS=4`` in this worktree from route-6's placed database (copied with
its hash and found up to date), through the tree stage and the global route stage. The flow has the tree and
global route changes of the clock-spans and gr-setup records since route-6, so its tree without the split is
trial C of the gr-setup record (``05b963c``). The tree came out the same in all three, and so did the hold
buffers. In the tree stage of ``8c2147c``:

.. code-block:: text

   scan enable: 1525 buffers, at most 32 loads within 40 um on a net of the scan_en tree
   [INFO RSZ-0034] Found 71 slew violations.
   clk at SS: 18722 sinks, insertion 231.8 / 258.5 / 270.6 ps (min / mean / max), skew 38.8 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6 (7007917)
     - trial C (05b963c)
     - groups only (8f08109)
     - fix (8c2147c)
   * - scan_en buffers added by the tree stage
     - none
     - none
     - 1,314
     - 1,525
   * - tree nets over 32 loads or 40 um after the tree stage
     - 277
     - not read
     - 89
     - 33, 7 loads and 54.9 um at most
   * - SE slew after the tree stage, placement estimate
     - 263.1 ps
     - not read
     - 126.7 ps
     - 126.7 ps
   * - tree stage, worst setup / hold, hold buffers
     - +0.6 / +8.4 ps, 5,305
     - +1.7 / +7.6 ps, 5,611
     - +2.0 / +7.8 ps, 5,611
     - +2.0 / +7.8 ps, 5,611
   * - global route, pins over a slew limit (SE pins, other pins of the tree)
     - 212 (0, 0)
     - not read
     - 121 (0, 5)
     - 153 (0, 0)
   * - global route, setup at SS / hold at FF, WNS
     - -113.3 / -41.8 ps
     - +45.1 / +2.5 ps
     - +45.4 / +3.5 ps
     - +45.4 / +2.6 ps
   * - design area after global route
     - 28,388 um2
     - 28,426 um2
     - 28,662 um2
     - 28,702 um2
   * - minutes, tree stage / global route stage
     - 18 / 13 (eight threads)
     - 20.5 / 25.4
     - 20 / 27
     - 22 / 27

Run on the tree stage's database of ``8c2147c``, the ECO's split finds 33 nets over the bounds, most of them
stretched by the legaliser, and adds 39 buffers.

With the fix the global route estimate reads no pin of the scan_en tree over the limit, and setup and hold hold
their trial C figures. The split costs about 276 um2 (1%) of cell area. The other pins over the limit at global
route (153, against 121 with the first version) are data pins, which this record did not trace.

Not run
-------

- No detailed route or extraction after the split, so no routed SE slew after the fix, and no sign-off.
- The ECO's held reroute (``SKA_ECO_REROUTE=held``), where the split runs inside the incremental global route.
- The other 171 slew misses of route-6 (data pins, QN and Y of the directory and refill flops and placement
  buffers). Our extraction of ``5_2_detail_route.odb`` reads 486 pins over a slew limit before the ECO, 387 of them
  not SE pins, so the ECO repaired many and its reroute left or made these. They were not traced here.
