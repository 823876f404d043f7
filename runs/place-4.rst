place-4: tie cells across the die
=================================

place-4 ran the flow of place-3, with the stitch that removes loadless drivers, on the RTL tree
``400817feb00f`` (commit 2bf86f1 with a changed ``ska_directory.sv``). Synthesis gave 118,449 cells and 19,299
flops, and the outline stayed at 290.304 x 181.440 um.

.. code-block:: text

   tns max -490104.0
   worst slack max -352.1
   worst slack min 18.1
   setup violations: 3452, hold violations: 0

The worst path is again the input stall, from ``u_directory.wr_valid`` to ``u_input.skid_head[284]``.

Slew
----

The removed ``scan_out`` buffers took the worst slew from 1075 to 875 ps, and the violating pins from 109 to 79.
The worst that remain are still on a tie net:

.. code-block:: text

   _204273_/A                            320.00  875.47 -555.47 (VIOLATED)
   _204274_/A                            320.00  875.43 -555.43 (VIOLATED)
   _115267_/B1                           320.00  331.28  -11.28 (VIOLATED)

Synthesis keeps one ``TIELOx1`` for the whole block (``hilomap -singleton``). It feeds the constant inputs of the
descriptor SRAMs in the south-west and the buffers of constant outputs on every edge, and repair_design does not
buffer a net that a tie cell drives.

The floorplan now runs ``repair_tie_fanout``, which gives each load a tie cell of its own. Its first try stopped
the flow twice, both times at the floorplan's own checks: the new cells had no supply (``52 supply pins are not
connected``), and, once connected, four of them sat over a descriptor SRAM where no rail runs (``PSM-0069``).
They are now connected and left unplaced for the global placer.

Congestion
----------

The trial global route (three extra rounds) overflowed less than place-3's, 141,303 against 178,178, with M4
(69,419) and M2 (35,587) again the worst.

After the fix
-------------

place-5 ran the flow with the tie cells spread, on commit ``b2ed93a``, whose RTL also changed: 109,315 cells
and 18,550 flops in a core of 283.392 x 177.120 um (52.2% after the scan swap). The worst slew fell to 342 ps.
79 pins still exceed 320 ps, now by at most 22 ps, on ordinary logic nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-4
     - place-5
   * - Worst slew (ps)
     - 875
     - 342
   * - WNS (ps)
     - -352.1
     - -396.6
   * - TNS (ns)
     - -490.1
     - -334.2
   * - Failing setup endpoints
     - 3452
     - 1832
   * - Overflowed tiles at global placement
     - 1.54%
     - 0.76%

The timing figures moved with the RTL as much as with the ties, so this table shows only that the tie fix did
no harm. place-5's worst path runs inside the directory, from ``u_directory.wr_bank[3]`` to
``u_directory.entry_count[1][93]``. Its clk chains hold 968 or 969 flops, and the APB chain 153.

The trial global route of place-5 stopped in its third extra round with ``GRT-0228 Horizontal edge usage
exceeds the maximum allowed ... usage=65535 limit=3300``, so place-5 has no routed overflow figure. That this is
a counter at its 16-bit limit, on an edge that is badly overflowed, is our reading and has not been confirmed.
