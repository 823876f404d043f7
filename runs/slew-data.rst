slew-data: data nets that the ECO's repair_design leaves over the slew limit
============================================================================

Route-7's sign-off lists 32 pins over the 320 ps slew limit at SS. Apart from the SE pins of the scan_en tree,
12 pins on 5 data nets are over it, and 8 of them at FF too. All 5 nets were over the limit already at global
route, and neither the global route stage's repair_design nor the ECO's touched them. This record gives the cause
and a second repair in the ECO for such nets. Everything here was run in probe sessions at four threads on
route-7's ``final.odb`` with its extracted ``final_ss.spef`` and ``final_ff.spef`` (fillers taken off, so that the
legaliser has room), read as ``flow/eco.tcl`` reads them. No detailed route was run.

Cause
-----

The worst net is ``net31412``. It is driven by ``place31412`` (BUFx6f, a buffer of the placement stage's timing
repair) at (39.0, 78.3) um, in the channel between the two spill table SRAMs. Six of its ten loads sit 30 to 40 um
north of it, and four (``place31406``, ``place31407``, ``place31409``, ``place31411``) sit east of
``u_spill.u_table.g_macro[1]`` at x = 69 to 97 um. The SRAMs block M1 to M4, and the route to the east loads goes
north past the first group and up through the directory to y = 160 um before it comes back down at x = 65 to 69 um:

.. list-table::
   :header-rows: 1

   * - net31412
     - routed (route-7, SPEF)
     - resizer's Steiner tree
   * - wire length
     - 240.7 um (M5 95.3, M3 50.1, M6 32.1, M4 28.6, M7 19.8, M2 14.8), 136 vias
     - 116.0 um
   * - driver to place31411/A
     - 6.26 kOhm
     - 63.0 um, 2.04 kOhm at 32.3 Ohm/um
   * - capacitance
     - 48.6 fF of wire, 11.0 to 14.1 fF of pins
     - 42.4 fF in all
   * - slew at place31411/A (SS)
     - 563.2 ps
     - 194.2 ps at the driver's junction, against 256.9 ps

Per micron the routed wire is close to the flow's signal wire RC (29.7 Ohm/um and 0.20 fF/um against 32.3 Ohm/um
and 0.2045 fF/um). The route is simply twice the tree's length, and the path to the east loads three times the
tree's resistance.

repair_design (RepairDesign::repairNet in OpenROAD's resizer, read in the source) finds a net over the limit on
the parasitics that the timer holds, here the SPEF, with the slew margin (563.2 ps against 288 ps). It then places
buffers on the net's Steiner tree, and only where its own estimate of each branch, (R driver + R wire) x C
downstream x 1.39, is over the load pins' limit. That estimate takes the signal wire RC of ``set_wire_rc`` and an
Elmore factor for 20-80% slews, where the kit's libraries measure 10-90%. The debug print of the repair
(``set_debug_level RSZ repair_net 3``) shows no branch of these nets over its limit, so the net is counted as a slew
violation and gets no buffer:

.. code-block:: text

   load slew violation pin=place31412/Y load_slew=563.156 max_slew=288.000
   wl=63.0 l=4.9
   load_slew=194.216 r_drvr=1.740 max_load_slew=256.853 ... wire_res=32315100

The global route stage works the same way on the global route's estimate, which already held the detours
(place31411/A at 530.2 ps in route-7's global route report). The other four nets go the same way:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Worst load, routed slew at SS
     - Tree path, resizer's slew
     - What lies between
   * - net31412 (place31412)
     - place31411/A, 563.2 ps
     - 63.0 um, 194.2 ps
     - spill SRAM 1
   * - net29558 (place29558)
     - place29556/A, 444.0 ps
     - 122.8 um, 162.2 ps
     - spill SRAMs, directory (203.5 um routed, 190 vias)
   * - net30053 (place30053)
     - _168364_/A, 347.7 ps
     - 61.6 um, 283.5 ps
     - refill SRAM 1
   * - net25575 (place25575)
     - _169783_/B2, 326.6 ps
     - 82.5 um, 257.5 ps
     - refill SRAM 1 (from the pin places, route not traced)
   * - net23040 (place23040)
     - _190417_/A, 322.6 ps
     - 60.1 um, 253.7 ps
     - directory band (from the pin places, route not traced)

A fixed ``-max_wire_length`` does not reach these nets the right way. The resizer's own length for the flow's wire
RC is 140.3 um (``rsz::find_max_wire_length``), over every tree path above. A length short enough for net31412
(about 45 um) would apply to the tree of every net in the design, whatever its routed slew, and we did not count
how many nets that would buffer. Raising ``set_wire_rc`` by the two to three times that these routes need would be
wrong for the nets that route straight, and the global route and placement estimates use the same values.

Fix
---

``flow/slew_leftovers.tcl`` gives ``repair_slew_leftovers``, which the ECO calls right after its repair_design. It
reads the pins still over the limit in either scene from ``report_check_types``, leaves out SE pins (shaped by
``split_scan_enable_nets``), and repairs each of their nets once more with ``rsz::repair_net_cmd``, the resizer's
repair of one net, with a longest wire. Since the slew of a wire grows about with the square of its length, that
longest wire is the driver's distance to its farthest load scaled by sqrt(288 ps / routed slew), at least 10 um.
The wire length check makes the resizer split the tree wherever its path is longer, whatever its own slew estimate
says. The call sits in ``flow/eco.tcl`` after ``repair_design -slew_margin 10 -cap_margin 10``, and
``flow/slew_leftovers.tcl`` is a prerequisite of ``make eco``.

On route-7's database the step repaired 5 nets with these longest wires and added 7 buffers, in 7 s:

.. code-block:: text

   slew leftovers: 5 nets repaired again (net, longest wire um): net31412 44.1 net29558 81.5 net30053 56.0
   net25575 77.5 net23040 56.8

.. list-table::
   :header-rows: 1

   * - Buffer
     - Net
     - Placed by the repair (um)
     - After legalising (um)
   * - max_length44732, BUFx3
     - net31412
     - (69.2, 83.3)
     - not moved
   * - wire44733, BUFx2 (SL)
     - net31412
     - (55.1, 83.3), over spill SRAM 1
     - (61.9, 83.4)
   * - wire44734, BUFx3
     - net31412
     - (35.3, 96.8)
     - (35.4, 96.9)
   * - wire44735, BUFx2
     - net29558
     - (69.4, 118.9)
     - (69.4, 119.1)
   * - wire44736, BUFx2
     - net30053
     - (122.8, 37.8), over refill SRAM 1
     - (134.9, 37.8)
   * - wire44737, BUFx2
     - net25575
     - (115.2, 36.1), over refill SRAM 1
     - (115.0, 52.1)
   * - wire44738, BUFx2 (SL)
     - net23040
     - (63.8, 108.4)
     - (63.8, 108.5)

No cell was resized. The ECO's repair_design of the same session buffered 26 other nets (12 buffers, SE nets after
the scan_en split), as it would in a second ECO round.

Results
-------

The ECO times its new nets without wire until they are routed, so on the ECO's own basis (route-7's SPEF for every
unchanged net) the step clears all 12 pins by construction. The better test is the global route that the ECO round
then runs over all nets, with ``estimate_parasitics -global_routing``. Both sessions legalised only new and resized
cells and routed every net trunks first, as the round does.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7, SPEF
     - ECO repair_design alone
     - with the second repair
   * - Non-SE pins over 320 ps, SS / FF (ECO basis)
     - 12 / 8
     - 12 / 8
     - 0 / 0
   * - Setup WNS at SS, hold WNS at SS / FF (ECO basis)
     - +12.8 / -14.5 / -18.7 ps
     - +12.8 / -14.5 / -18.7 ps
     - +12.8 / -14.5 / -18.7 ps
   * - The 12 pins on the global route estimate (SS)
     - 
     - place31411/A 581.9 ps, place31406/A 559.4 ps, the other 8 pins 122.9 to 172.2 ps
     - 43.1 to 109.1 ps (place31411/A 58.1 ps)
   * - Pins over 320 ps on the global route estimate, SS / FF
     - 
     - 268 / 76
     - 341 / 81, none on the 5 nets or the new buffers
   * - Setup WNS at SS, hold WNS at SS / FF (global route estimate)
     - 
     - -153.1 / -27.0 / -28.8 ps
     - -84.1 / -27.0 / -28.8 ps

The hold misses are one endpoint, ``u_core_reset_sync.stage[0]$_DFF_P_/SE``, which today's SDC times with shift's
minimum input delay on ``scan_en`` (``scan-en-hold.rst``). Route-7 ran before that change, so its own figures read
+21.2 ps at SS and +3.3 ps at FF, the next endpoints here too. The ECO's hold repair, which follows, was not run.

A probe session took 11 min 52 s and at most 8.3 GB, of which 3 to 4 min is reading the database and SPEF,
47 s the ECO's repair_design, 7 s the second repair and 6 min the global route and its estimate.

Not run
-------

- No detailed route or extraction of the repaired nets. Whether the new segments route without the detours is
  shown on the global route estimate only, and that estimate is a weak test. In the session without the second
  repair only net31412 came out of the new global route over the limit, while the other four nets read 122.9 to
  172.2 ps (444.0 to 322.6 ps routed), so this global route did not repeat their routed detours. The estimate
  also reads the whole design far worse than the routed wires, and its whole-design figures moved between the
  two sessions (268 against 341 pins, setup -153.1 against -84.1 ps) by more than 7 buffers explain, since
  every net is routed again. We read those as noise of the global route, neither gain nor loss.
- The rest of the ECO's repair (clk leaf sizing, setup and hold repair) after the step, and the stage itself.
- No change at the global route stage or the placement repair. The global route stage has the same blind spot
  (route-7's global route report read place31411/A at 530.2 ps after its repair_design) and could call the same
  step after its repair_design, on the global route estimate. The placement repair built buffer trees across the
  SRAMs (place31412 in the spill channel driving buffers east of the macro). Neither was tried.
- SE pins are left out on purpose. The routes of net25575 and net23040 were not traced on the layout.
