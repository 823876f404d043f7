place-3: placement of commit 2bf86f1
====================================

This is the first run on a committed RTL (``2bf86f1``, every unit connected at the top), with the scan enable
bound and the bounded setup repair of place-1. It took 26 minutes, synthesis included,
at eight threads.

Design
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 118,308 (19,291 flops, 178 clock gates, 20 SRAMs)
   * - Placed cells, without taps
     - 125,161 (101,826 RVT, 23,335 LVT, no SLVT), and 7,113 taps and end caps
   * - Core, die
     - 290.304 x 181.440 um, 297.216 x 185.760 um (1.600 both)
   * - Utilisation after the scan swap
     - 52.0% (cells with scan flops, taps and macros over the core)
   * - Scan chains
     - 19 on ``clk`` of 1,007 or 1,008 flops, and 154 APB flops on ``pclk``
   * - Global placement
     - 2,534 tiles overflowed (1.50%), weighted congestion 1.089 against a target of 1.01

The plan expected about 10,400 flops and 50,000 cells. Synthesis gives 19,291 flops and 118,308 cells, of which
about 13,000 are buffers that ABC inserts. So the core is 290 um wide rather than 232, and each clk chain is 1,008
flops long rather than about 600.

Timing at SS after detailed placement
-------------------------------------

.. code-block:: text

   tns max -305986.2
   worst slack max -336.7
   worst slack min 20.2
   setup violations: 3284, hold violations: 0

Every failing path runs between ``clk`` registers. The worst goes from the first directory stage to the second,
through one key bit that ABC buffers as a chain of ``BUFx2`` cells with a fan-out of ten each:

.. code-block:: text

   Startpoint: u_directory.d1_key[90]$_DFF_P_
   Endpoint: u_directory.d2_hit_overflow[0]$_DFF_P_
     10   38.0  189.3   75.6  155.8 v _111979_/Y (BUFx2_ASAP7_75t_L)
     10   35.1  227.7  121.6  439.9 ^ _117986_/Y (BUFx2_ASAP7_75t_L)
     10   38.4  251.6  160.7  600.7 ^ _117987_/Y (BUFx2_ASAP7_75t_L)
     10   37.7  253.5  166.9  767.6 ^ _118172_/Y (BUFx2_ASAP7_75t_L)
   ...
                            1446.2   data arrival time
                            -336.7   slack (VIOLATED)

The clock crossings meet their bound of one core period (945 ps of slack), ``pclk`` paths have 5.4 ns to spare,
and ``scan_en`` reaches its last flop at 2.4 ns against its 6 ns. No capacitance limit is broken, but 109 pins
exceed the 320 ps slew limit. The worst (1075 ps) hang on the tie cell that held ``scan_out`` low in the RTL: the
stitch moved each ``scan_out`` to its chain but left synthesis' buffers behind the tie cell, so one tie net
reached from the south-west to every scan pin on the north edge. The stitch now removes drivers that are left
without loads, and the next run shows whether the rest go with them.

The previous run on the tree ``168ef9c34e42`` (place-2 in the table) had its worst path from
``u_directory.wr_valid`` through the input stall into ``u_input.skid_head``, at -551.4 ps. That path is no longer
the worst in place-3.

Floorplan check
---------------

``make -f flow/flow.mk check-floorplan`` on this database passes 21 items and fails one:

.. code-block:: text

   PASS utilisation: 52.0% of the core in 2_2_scan_swap.odb (cells, taps and macros)
   PASS feedthrough/M6: 23 groups of 32 tracks at a pitch of 8.192 um, 25.4% of 2903 tracks
   PASS feedthrough/M7: 36 groups of 32 tracks at a pitch of 8.192 um, 24.8% of 4644 tracks
   FAIL scan_chains: the longest clk chain has 1008 flops, over 690.0

The planted case in ``tests/cases`` fails it on 16 items, as ``check-floorplan-fails`` requires.

Constraints and the flow's own checks
-------------------------------------

``signoff run --early`` on this database, with ``constraints/ska.sdc`` as the SDC of both modes, ended in
SIGNOFF PARTIAL: lock, placement (taps), constrained, exceptions and sdc passed. It notes that ``rst_n`` and
``presetn`` are timed by their ``set_max_delay`` alone.

Each of the four stops that the flow must make was planted once in a copy of the flow and constraints and run on
this design's synthesis. Each stage stopped with a non-zero exit:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Stage
     - Message
   * - ``out_ready`` without its input delay
     - floorplan
     - ``1 unconstrained endpoints or inputs``
   * - ``set_false_path -from [get_ports no_such_port]``
     - floorplan
     - ``ska.sdc: 2 warnings while reading`` (STA-0366, STA-0471)
   * - an east strip of -8 um, which pushes the bank columns out
     - floorplan
     - ``u_store.g_bank\[12\].u_ram.u_macro lies outside the core``
   * - one tap cell's VDD disconnected after the scan swap
     - scan swap
     - ``1 supply pins are not connected``

Open
----

* Setup misses by 336.7 ps over 3,284 endpoints. The directory's key fan-out and ABC's buffer chains dominate.
  Timing-driven global placement, removing ABC's buffers before repair, and more repair passes have not been
  tried yet, and the RTL may need another stage there.
* The clk chains are 1,008 flops long, against about 600, because the design has nearly twice the flops that the
  plan counted and the chain count is fixed at 20.
* Hold is read at SS only, and clocks are ideal. No clock tree, routing or FF corner has been run.
* The placer ended above its congestion target (1.089 against 1.01), and the trial global route below overflows.

Trial global route
------------------

``flow/congestion.tcl`` routed this database globally on M2 to M7, with a 0.25 adjustment on every layer and the
feedthrough blockages in place, and stopped after three extra rounds (4 min 52 s):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1139367        717824           63.00%             8 /  1 / 45378
   M3             1550363       1009072           65.09%             2 /  9 / 10849
   M4             1194678        843466           70.60%            10 /  1 / 82320
   M5             1259396        722755           57.39%             1 /  6 / 5336
   M6              676948        487615           72.03%             8 /  1 / 32379
   M7              625057        234803           37.57%             1 /  5 / 1916
   Total          6445809       4015535           62.30%            30 / 23 / 178178

The design does not route as placed. M4 and M2 carry most of the overflow, and M6 is at 72% with a quarter of
its tracks given to the feedthrough groups. The router's full fifty rounds were stopped after thirteen, at more
than two minutes each, so whether they would clear it is not known. Fewer cells (the ABC buffers), a lower
placement density and routability settings of the placer are the next things to try.
