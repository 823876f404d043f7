clock-spans: the tree cleared of blocked rows and columns before its balance
============================================================================

In route-6 (flow of ``7007917``) the tree stage balanced clk on the placement estimate, and the global route stage
then moved the tree cells whose pins lay in rows or columns with under three free M6 or M7 tracks (the trunk-layers
record, Fix). Many gate copies went 30 to 48 um from their registers, and the tree came apart after it had been
balanced. This record gives the cause and the fix, which now clears the tree at the tree stage before the balance.
The fix ran from route-6's placed database (``3_place.odb``, copied, found up to date by its hash) through
``make cts THREADS=4`` and ``make global_route THREADS=4`` with the flow of ``c390b94``. No detailed route was run.

Cause
-----

Route-6's tree stage ended balanced, and its global route did not:

.. code-block:: text

   clk at SS: 18722 sinks, insertion 251.6 / 263.2 / 274.7 ps (min / mean / max), skew 23.2 ps     (tree stage)
   clock cells: 16 with pins in rows or columns of under 3 free tracks, 0 of them with none         (global route)
   global route ss setup: worst slack -113.3 ps, tns -19297.2 ps
   global route ff hold: worst slack -41.8 ps, tns -1549.9 ps

Between the two databases 2,200 gate copies and ``clk_`` buffers moved, the farthest ones gate copies (ICGx4) that
drive their registers directly:

.. code-block:: text

   48.55 u_input.u_input_gate.u_cell_11 ICGx4_ASAP7_75t_SL (6.53,60.21)->(46.44,51.57)
   45.47 u_input.u_input_gate.u_cell_30 ICGx4_ASAP7_75t_SL (5.13,78.30)->(38.72,90.18)
   45.04 u_store.u_beat_gate.u_cell_26 ICGx4_ASAP7_75t_SL (185.00,25.92)->(226.26,22.14)

A gate moved that far drives its registers over about as much wire, and on the global route estimate clk read 259.6
/ 282.4 / 348.5 ps at SS with 89.0 ps of skew, 354 sinks over 310 ps. The worst setup path launched from
``u_directory.d1_key[1][22]`` at 342.1 ps and was captured at 255.6 ps.

The gap search did not pick a far row over a near one. It takes the site of least Manhattan displacement within 30
clear rows and 40 um, and stops only when a row lies farther than its best site. The long moves came from rows
without gaps. On route-6's tree the blocked M7 columns cover 37% of the core's width and the blocked M6 rows 31% of
its height, a gap must hold the cell and a free site on either side, and the search ran after the tree stage's
repairs had added 5,305 hold buffers. Run again on a copy of route-6's ``4_cts.odb``, its first pass moved 2,205 of
the 2,221 cells in spans: 1,143 under 2 um, 672 from 2 to 5 um, 246 from 5 to 10 um, 85 from 10 to 20 um and 59
over 20 um. Of the 35 input gate copies west of x = 12 um, the first ones took the gaps near them, and 11 found
their nearest gap at x 26 to 46 um.

Fix
---

The tree stage (``flow/cts.tcl``) now clears the tree right after its first legalise. Each tree cell in a span goes
to the site of least Manhattan displacement clear of the spans, where only fixed cells and other tree cells count
as taken, and the legaliser then makes room for it among the other cells. A cell that drives registers moves at
most 5 um and a cell that drives only tree cells at most 15 um. A cell with no site within that stays, and the
stage counts and names it. All tree cells become FIRM there, so the balance times the tree where it stays. The
delay buffers of the balance are cleared the same way after the second legalise. The global route stage keeps its
gap search, under the same limits, for whatever the tree stage leaves (``place_clock_cells_clear_of_spans`` in
``flow/clock.tcl``).

The tree stage of this run printed:

.. code-block:: text

   clock cells clear of spans under 3 free tracks: 1532 moved, 1514 under 2 um, 0 over 5 um, farthest 2.86 um
       (clkbuf_0_pclk); 0 left in a span with no site within their limit
   balance clk, pass 7: sinks 242.3 to 269.9 ps, 0 delay buffers added
   clock cells clear of spans under 3 free tracks: 399 moved, 394 under 2 um, 0 over 5 um, farthest 3.78 um
       (clk_delay36757); 0 left in a span with no site within their limit
   clk at SS: 18722 sinks, insertion 242.0 / 258.5 / 270.5 ps (min / mean / max), skew 28.5 ps

The legalise that made room for the first 1,532 cells moved other cells 6.0 um at most and raised the HPWL by 0.13%.
The global route stage then found nothing to move:

.. code-block:: text

   clock cells clear of spans under 3 free tracks: none moved; 0 left in a span with no site within their limit
   global route of 1310 trunk nets: total overflow 0
   trunk_guides: 1300 trunk nets, 19409 guide boxes below M6, 19409 of them in a gcell of the net's own pins, 0 outside on 0 nets
   global route ss setup: worst slack -29.2 ps, tns -1061.5 ps
   global route ff hold: worst slack -3.3 ps, tns -3.3 ps

Results
-------

The clk figures at global route come from separate OpenROAD sessions on each saved ``5_1_global_route.odb``, one for
each corner, with the global route estimate, read with the same clock arrival procedure as the tree stage's report
(mean of early and late arrival at each register and SRAM clock pin). The moves at global route compare
``4_cts.odb`` with ``5_1_global_route.odb`` for the gate copies and ``clk_`` buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6 (flow ``7007917``)
     - this run (flow ``c390b94``)
   * - tree stage, clk at SS (min / mean / max)
     - 251.6 / 263.2 / 274.7 ps
     - 242.0 / 258.5 / 270.5 ps
   * - tree stage, clk skew at SS
     - 23.2 ps
     - 28.5 ps
   * - tree stage, worst setup / hold slack
     - +0.6 / +8.4 ps
     - +1.8 / +7.6 ps
   * - tree stage, hold buffers
     - 5,305
     - 5,546
   * - tree cells moved at the tree stage to clear the spans
     - none
     - 1,532 before the balance (2.86 um at most), 399 delay buffers after it (3.78 um at most)
   * - tree cells moved at global route
     - 2,200, up to 48.6 um
     - none
   * - global route overflow
     - 0
     - 0
   * - trunk guide boxes below M6 outside pin gcells
     - 3 on 1 net (``net36550``)
     - 0
   * - clk at SS, global route estimate (min / mean / max)
     - 259.6 / 282.4 / 348.5 ps
     - 250.8 / 266.4 / 285.1 ps
   * - clk skew at SS, global route estimate
     - 89.0 ps
     - 34.3 ps
   * - clk at FF, global route estimate (min / mean / max, skew)
     - 181.3 / 200.0 / 242.2 ps, 60.9 ps
     - 176.5 / 189.5 / 202.3 ps, 25.8 ps
   * - clk sinks over 310 ps
     - 354
     - 0
   * - clk pin slew at SS, global route estimate: worst, pins over 60 ps
     - 134.5 ps, 389
     - 98.3 ps, 273
   * - global route setup at SS, WNS / TNS
     - -113.3 ps / -19.3 ns
     - -29.2 ps / -1.06 ns
   * - global route hold at FF, WNS / TNS
     - -41.8 ps / -1.55 ns
     - -3.3 ps / -0.003 ns
   * - setup / hold endpoints failing
     - 701 / 165
     - 98 / 1
   * - design area
     - 28,388 um2
     - 28,406 um2

The tree stage took 20.5 minutes at four threads and the global route stage 14 minutes.

What is open
------------

Setup at global route still fails by 29.2 ps on 98 endpoints. The worst paths launch from the directory's ``d2_same``
and ``d1_key`` registers. In a separate read of the saved database, the launching clock of the failing paths arrives
25 to 79 ps after the capturing clock, 55 ps on average, with the 5% derates included (288.8 against 240.9 ps on
the worst). The tree stage's balance left its earliest sinks
at 242.3 ps against route-6's 251.6 ps, so its skew grew from 23.2 to 28.5 ps. Neither has been looked at further.

The gap search of the global route stage moved nothing here, so its limits were only tried on route-6's tree
outside the stage: there its first pass left 276 cells in a span and its second 83. A tree that reaches global
route with many cells in spans would keep them there, with their trunks below M6.

The legaliser left one clock cell in a feedthrough crossing at the tree stage, as in route-6.

The tree stage's clock report (``make clock-report-cts``) passes in both modes at both corners on the placement
estimate, 9 items each, and it rejected its planted limits. At FF it reads clk 169.5 / 182.7 / 192.7 ps with 23.2 ps
of skew, and the port registers of every edge lie within 10.1 ps of the clk mean at SS. The detailed route and
sign-off were not run on this tree.
