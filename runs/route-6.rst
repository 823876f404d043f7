route-6: the new floorplan through sign-off, from one make signoff of a clean checkout
=====================================================================================

route-6 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit ``7007917`` with an
empty build folder, started at 07:07 and left to run alone. It carries the frozen RTL (``049e831``) and, against
route-5, the floorplan of ``runs/leftovers-route4.rst`` and ``runs/grid-tracks.rst`` (the banks of a pair 2.16 um
apart, the directory band held to 85% at global placement, the core M5 straps on the M3 track grid) and the ECO
stage that routes the whole design again after its repair on a trunk-first global route (``runs/route-5.rst``).

Placement and tree
------------------

Synthesis to the placed database took 20 minutes.

.. code-block:: text

   [INFO GPL-1005] Routability final weighted congestion: 0.9628
   worst slack max 43.3
   worst slack min 14.6
   Design area 27270 um^2 56% utilization.

The tree stage took 18 minutes.

.. code-block:: text

   clk gates: 159 split into 1649
   clk sinks: 1750 ungated registers under 171 leaf buffers, 20 SRAM clock pins held back
   balance clk, pass 8: sinks 251.6 to 274.1 ps, 0 delay buffers added
   [INFO RSZ-0032] Inserted 5305 hold buffers.
   worst slack max 0.6
   worst slack min 8.4
   clk at SS: 18722 sinks, insertion 251.6 / 263.2 / 274.7 ps (min / mean / max), skew 23.2 ps

Global route
------------

The trunks and then the other nets routed without overflow, and only one trunk net kept guides below M6 outside
its pins' gcells. Timing did not hold, though. The setup repair started from -281.5 ps and ended at -113.3 ps
(route-5: +1.8 ps), and FF hold read -41.8 ps:

.. code-block:: text

   global route of 1413 trunk nets: total overflow 0
   global route around the trunks: total overflow 0
   trunk_guides: 1403 trunk nets, 20862 guide boxes below M6, 20859 of them in a gcell of the net's own pins, 3 outside on 1 nets
   global route ss setup: worst slack -113.3 ps, tns -19297.2 ps
   global route ff hold: worst slack -41.8 ps, tns -1549.9 ps
   setup violations: 701, hold violations: 165

The worst path runs from ``u_directory.d1_key[1][22]`` to ``d2_hit_count[1][2]``. It has the same logic as in
route-5, but it starts 86 ps after its capture register, at 342.1 ps against 255.6 ps. We read every clk sink's
arrival on a copy of the stage's database with the global-route estimate (a probe script outside the flow): 259.6 /
282.4 / 348.5 ps, 89.0 ps of skew, where the tree stage had read 23.2 ps. 354 sinks arrive after 310 ps, 244 of them
under ``clk_tap_2_0_part1`` (the store's beat registers behind ``u_store.u_beat_gate``) and 92 under ``clk_tap_0_1``
(the directory's D1 keys behind ``u_directory.u_d1_gate``).

Those branches end in gate copies that no longer stand at their registers. The global route stage moves clock cells
whose pins lie in a row or column with under three free M6 or M7 tracks (``place_clock_cells_clear_of_spans``, see
``runs/trunk-layers.rst``), and it does so after the tree stage has balanced the tree. On route-6 it moved 2,200
clock cells, and many gate copies went 30 to 48 um, since the rows near them had no gap left once the tree stage's
hold buffers were in:

.. code-block:: text

   u_input.u_input_gate.u_cell_11    ICGx4  (6.53, 60.21) -> (46.44, 51.57)     48.6 um
   u_store.u_beat_gate.u_cell_26     ICGx4  (185.00, 25.92) -> (226.26, 22.14)  45.0 um
   u_refill.u_return_gate.u_cell_39  ICGx4  (135.27, 21.60) -> (95.20, 18.63)   43.0 um

``u_store.u_beat_gate.u_cell_26`` then drives its nine registers over 41 um of wire. Its load went from 6.2 to
20.1 fF, the slew at its registers from 21 to 85 ps, and the branch from 250.1 to 323.3 ps at the registers. Its
delay buffer in front drives the long input wire as well (11.4 fF against 1.8). The branches of the D1 keys went
the same way (248.0 to 294.5 ps, 342.1 ps at the worst key).

The fix, for the next run, clears the tree cells of the spans in the tree stage before the balance, at most 5 um
from where they stood (15 um for cells that drive only tree cells), and lets the legaliser make room among the other
cells. On route-6's placement the global route then moved no clock cell and read 285.1 ps max and 34.3 ps of skew at
SS, and setup -29.2 ps (``runs/clock-spans.rst``).

route-6 went on to detailed routing with its own global route all the same. The fix came after detailed routing
had started, a new run from the tree takes about five and a half hours to sign-off, and the ECO stage repairs setup
on the routed wires.
