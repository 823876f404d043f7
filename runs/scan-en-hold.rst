scan-en-hold: hold on scan_en in the flow's mode
================================================

Sign-off holds ``scan_en`` at 0 in ``func`` and at 1 in ``shift``, so neither mode times its transitions. The
flow's own mode had only ``set_max_delay 6000 -ignore_clock_latency -from [get_ports scan_en]``, which bounds the
tree for setup and leaves its hold untimed, so no stage of the flow could repair it. The integration notes (section
Scan) report one reading on route-6 with a hold miss at the first stage of the core reset synchroniser. This record
reads it again, gives the cause, and adds a minimum input delay on ``scan_en`` to the flow's mode, so that the
flow's hold repair sees the path. Every figure here is from probe sessions on route-6's ``final.odb`` with
``final_ss.spef`` and ``final_ff.spef``, two threads, no routing.

Reading on route-6
------------------

Each session loaded one corner's libraries as the view sessions do (``flow/views_corner.tcl``), read
``constraints/ska.sdc`` in ``shift``, removed the case analysis on ``scan_en`` and timed as sign-off does. The
shift budget of ``scan_en`` (-max 4000, -min 0 against the mean arrival of ``clk``) then applies. The reference
register is the one that sign-off's own ``shift`` SDC names at each corner,
``u_store.g_bank[0].u_queue.g_entry[0].stored_payload[33]`` at FF and
``u_output.u_group_fifo.g_entry[0].stored[208]`` at SS.

The worst hold path is the same at both corners. ``scan_en`` reaches the SE pin of
``u_core_reset_sync.stage[0]`` through its input buffer alone, since the synchroniser sits beside the ``rst_n`` and
``scan_en`` pins on the north edge. Every other SE pin is behind the scan_en tree. At FF:

.. code-block:: text

                        0.0  186.9 v input external delay
     1    0.8    6.7    0.7  187.6 v scan_en (in)
     3   10.9   34.9   19.5  207.1 v input34451/Y (BUFx2_ASAP7_75t_R)
                35.1    1.4  208.5 v u_core_reset_sync.stage[0]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                             208.5   data arrival time
                19.3    2.9  205.2 ^ u_core_reset_sync.stage[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                       10.0  215.2   clock uncertainty
                        3.4  218.6   library hold time
                             -10.1   slack (VIOLATED)

The data path takes 21.6 ps at FF, and the synchroniser's clock arrives 18.3 ps after the reference register's,
so the 10 ps uncertainty and the hold time are not covered.

.. list-table::
   :header-rows: 1

   * - route-6, ``shift`` without the case analysis on ``scan_en``
     - FF
     - SS
   * - worst hold, ``u_core_reset_sync.stage[0]/SE``
     - -10.1 ps
     - -2.6 ps
   * - data arrival / clock arrival at the register
     - 208.5 / 205.2 ps
     - 308.2 / 291.2 ps
   * - next worst hold
     - +16.5 ps, ``u_store.g_bank[0].u_queue.g_entry[0].stored_address[2]/SE``
     - +44.5 ps, the same pin
   * - ``clk`` SE pins timed for hold, under 0 / under +10 ps
     - 20,351, 1 / 1
     - 20,351, 1 / 1
   * - worst setup at a ``clk`` SE pin
     - +4,100.4 ps, ``u_output.skid_beat[355]``
     - +3,091.8 ps, ``u_output.skid_beat[309]``

The endpoint and the path are those of the integration notes, but the figures are not. That reading gave -25.5 ps
at FF, +1.1 ps at the next pin, +5.1 ps at SS and +3,086.3 ps of setup at SS. At FF both hold figures of this
reading are 15.4 ps better and the setup figure 19.2 ps worse, and at SS the other way round by 5.5 to 7.7 ps. A
shift of every path by one amount is what another reference register gives, since its clock arrival enters every
path from the port. Which register the earlier reading took was not recorded, so we could not confirm it. The
figures above use sign-off's own reference registers. The 157 SE pins of ``pclk`` registers get no hold check
from ``clk``, since the hold between the clocks is cut. In this reading they miss the 1.176 ns bound between the
clocks by up to 4.35 ns at SS, because the 4 ns input delay counts against it. With the case analysis in place
``shift`` has no such path.

Change
------

The flow's mode now gives ``scan_en`` the minimum input delay of ``shift``, 0 against the mean arrival of ``clk``,
so its hold is timed like that of every other ``clk`` input:

.. code-block:: tcl

   set_input_delay -max 0 [get_ports scan_en]
   set_input_delay {*}$core -min 0 -add_delay [get_ports scan_en]

The unclocked max delay keeps the port's max arrival at 0, as it was with no input delay. We tried two simpler
forms first. A min input delay alone removed the port's max arrival, so the ``set_max_delay 6000`` matched no path
and all 20,508 SE pins lost their max bound. One input delay of 0 for both sides kept the bound, but the clocked
max arrival starts at the reference register's clock edge, which took 216.5 ps at FF and 302.5 ps at SS off every
max delay slack of the tree. Neither was kept. The sign-off modes are unchanged, and no exception was added.

A set_min_delay was not taken. Counted from the port with the capture clock's latency, it would ask every SE pin
for the whole clock insertion and leave thousands of misses that the chip never has. With
``-ignore_clock_latency`` it would time nothing of use.

Effect on the flow's timing
---------------------------

The same sessions read the flow's mode before and after the change, with sign-off's propagated clocks and
on-chip variation.

.. list-table::
   :header-rows: 1

   * - route-6, flow mode
     - before
     - after
   * - ``scan_en`` endpoints timed for hold
     - none
     - 20,351 (``clk``)
   * - hold at FF, worst / TNS / endpoints under 0
     - -2.4 ps / -10.4 ps / 7
     - -10.1 ps / -20.5 ps / 8
   * - hold at FF, endpoints under +5 / +10 ps
     - 52 / 634
     - 53 / 635
   * - hold at SS, worst / endpoints under 0
     - +17.9 ps / 0
     - -2.6 ps / 1
   * - ``scan_en`` max delay, endpoints / worst slack at FF
     - 20,508 / +4,162.4 ps
     - 20,508 / +4,162.4 ps
   * - ``scan_en`` max delay, worst slack at SS
     - +3,167.6 ps
     - +3,167.6 ps
   * - setup at SS / at FF, worst
     - -157.7 ps (209) / +216.6 ps
     - -157.7 ps (209) / +216.6 ps

The one hold miss added is ``u_core_reset_sync.stage[0]/SE``. The max delay slack of every one of the 20,508
``scan_en`` endpoints is the same before and after to the 0.1 ps at both corners, and the hold slack of every ``clk`` SE pin
is the same as in the ``shift`` reading above.

Repair
------

The tree stage (``flow/cts.tcl``) reads the SDC again after the tree and runs ``repair_timing -hold`` with a
10 ps margin at SS and FF on the placement estimate, so it is the stage that will insert the hold buffers on the
path from ``scan_en`` to the synchroniser. The global route stage repairs no hold. The ECO stage repairs hold again
with a 5 ps margin on its extraction, at most 1% of the cells in buffers.

To check that the repair can fix the path, a session opened a copy of route-6's ``final.odb`` with SS and FF
scenes as the ECO stage does, read both SPEF files and the new SDC, and ran the ECO's
``repair_timing -hold -hold_margin 5 -max_buffer_percent 1``. The new buffers were timed without wire, as in the
ECO, and were not placed legally or routed.

With both scenes in one session the SDC takes
``u_store.g_bank[1].u_queue.g_entry[0].stored_payload[14]`` as its ``clk`` reference, so the path read -10.4 ps at
FF before the repair. The repair took 39 s and added 57 BUFx2_ASAP7_75t_R. Two of them are on the path, one between
the port and its input buffer and one at the synchroniser's SE pin:

.. code-block:: text

     1    0.4    6.3    0.4  187.1 v scan_en (in)
     1    0.7    5.1   12.1  199.1 v hold43231/Y (BUFx2_ASAP7_75t_R)
     3   12.1   36.8   22.6  221.8 v input34451/Y (BUFx2_ASAP7_75t_R)
     1    1.4    8.0   21.0  243.5 v hold43232/Y (BUFx2_ASAP7_75t_R)
                 8.1    0.2  243.6 v u_core_reset_sync.stage[0]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                              23.1   slack (MET)

The other 55 went to the endpoints that already read under the 5 ps margin at FF before the change.

.. list-table::
   :header-rows: 1

   * - route-6 copy, new SDC, SS and FF scenes
     - before the repair
     - after the repair
   * - ``u_core_reset_sync.stage[0]/SE`` hold, FF / SS
     - -10.4 / -2.5 ps
     - +23.1 / +70.5 ps
   * - next ``scan_en`` hold at FF
     - +16.3 ps
     - +26.5 ps
   * - hold at FF, worst / endpoints under 0
     - -10.4 ps / 9
     - +5.1 ps / 0
   * - ``scan_en`` max delay, worst slack at SS
     - +3,167.6 ps
     - +3,137.9 ps
   * - setup at SS, worst / endpoints under 0
     - -157.7 ps / 211
     - -157.7 ps / 211

The buffer at the port delays every path of the tree by about 12 ps at FF and 30 ps at SS, which the 3.1 ns of
max delay slack takes easily.

Scripted reading
----------------

``make scan-en-hold`` makes the reading of section Reading on route-6 on a routed database (``CHECK_ODB``), in one
openroad session at two threads for each of SS and FF. Each session loads its corner as the view sessions do and
reads the SPEF beside the database before the SDC, so that the reference register is chosen on the routed clock.
It then reads ``constraints/ska.sdc`` in ``shift``, removes the case analysis on ``scan_en`` and times as sign-off
does. One path to each endpoint from ``scan_en`` is timed for hold and for setup, and the endpoints are matched
against the port's fanout, so that an endpoint without its check fails the reading. The pass rule and the report
format are given in the integration notes, section Scan. ``make scan-en-hold-fails`` lowers the minimum input delay
of ``scan_en`` in ``shift`` to -1 ns in a copy of the SDC in the build folder and must see the reading fail.

No routed database with the change existed yet, so we tried the script on a copy of the next routed run's tree
stage database (``4_cts.odb``) with ``SCAN_EN_ESTIMATE=placement``, which estimates the parasitics from placement
in place of the SPEF. The figures below are from that placement estimate, not from a routed design.

.. list-table::
   :header-rows: 1

   * - ``4_cts.odb``, placement estimate, ``make scan-en-hold``
     - SS
     - FF
   * - worst hold, ``u_core_reset_sync.stage[0]/SE``
     - +111.2 ps
     - +42.8 ps
   * - endpoints under 0 / under +10 ps
     - 0 / 0
     - 0 / 0
   * - ``clk`` SE pins timed for hold and setup
     - 20,352
     - 20,352
   * - worst setup at a ``clk`` SE pin, ``u_output.port_beat[339]``
     - +1,936.1 ps
     - +3,884.9 ps
   * - ``pclk`` SE pins, setup only and not judged, worst
     - 157, -4,645.0 ps
     - 157, -3,816.9 ps
   * - ``clk`` reference register
     - ``u_output.u_group_fifo.g_entry[0].stored[149]``
     - ``u_output.u_group_fifo.g_entry[0].stored[101]``
   * - session
     - 141 s
     - 145 s

The tree stage's hold repair has put three buffers on the path to the synchroniser, two ahead of the input buffer
and one at the SE pin. At FF:

.. code-block:: text

     1    1.0    7.0    0.9   94.0 v scan_en (in)
     1    0.5    4.7   12.0  105.9 v hold44106/Y (BUFx2_ASAP7_75t_R)
     1    0.5    4.7   11.3  117.2 v hold39937/Y (BUFx2_ASAP7_75t_R)
     3   12.2   37.0   22.0  139.2 v input34451/Y (BUFx2_ASAP7_75t_R)
     1    1.3    7.6   21.1  160.3 v hold39938/Y (BUFx2_ASAP7_75t_R)
                 7.6    0.1  160.3 v u_core_reset_sync.stage[0]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                              42.8   slack (MET)

``make scan-en-hold-fails`` on the same copy read -888.8 ps at SS and -957.2 ps at FF at the same pin, 1,000 ps
below the reading without the plant, with 5,403 and 15,853 endpoints under 0, and passed. Three more inputs were
tried by hand, and each ended in ``could not judge`` with exit status 2:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - no SPEF and no estimate (``make scan-en-hold`` on ``4_cts.odb``)
     - ``4_cts_ss.spef is missing`` at both corners
   * - a SPEF with one net renamed
     - ``1 warnings while reading``, after 32 s
   * - an SDC without the input delays of ``scan_en`` in ``shift``
     - ``no clk endpoint of scan_en timed (0 for hold, 0 for setup)``

The SPEF path of the script was run on a SPEF that ``estimate_parasitics -spef_file`` wrote from the same
estimate. It read every figure in the table above the same to 0.1 ps, with sessions of about 2.5 minutes.

Not run
-------

- No flow stage was run with the new SDC in the probe sessions. The tree stage's repair of this path was read
  later on its placement estimate only (section Scripted reading), and no routed database carries the change yet.
- ``make scan-en-hold`` has not run on a routed database with its extracted SPEF files. A routed SPEF is larger
  than the estimate's, so its sessions will take longer than those above.
- The script's reference registers were not compared with those of sign-off's own ``shift`` SDC, which it does
  not read.
- The repair probe did not legalise or route its buffers, and timed their nets without wire.
- Sign-off was not run. It holds ``scan_en`` constant in both modes and does not time this path.
- The ``pclk`` registers of chain 31 have no hold check on ``scan_en`` in either reading, since the hold between
  the clocks is cut and ``scan_en`` is timed against ``clk`` only.
