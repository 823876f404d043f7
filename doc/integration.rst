Moray-SKA integration notes
===========================

Moray-SKA is the shader-key accumulator of the thread dispatch unit, one flat
hard block named ``ska`` on ASAP7. It takes four continuation records a cycle
from the SM array on its west edge, sends groups of 32 records to the warp
launcher on its east edge, and spills partial bins to the L2 crossbar on its
south edge. Its APB slave, clocks, resets and scan ports are on the north
edge. The GPU carries twelve copies, one for each graphics processing
cluster, and these notes cover one.

Every figure here comes from run route-7, the block's release candidate, and
from the sign-off run on it. route-7 took the frozen RTL (commit ``049e831``)
from synthesis through GDS and the hand-off views in one ``make signoff`` of
a clean checkout with an empty build folder. The stages up to global route
ran from commit ``9beb10d``. The make was then started again from commit
``ed87083``, which changes only the ECO stage, and went on from the detailed
route. The sign-off and the project's own checks ran on its final database
from ``ed87083`` (run record route-7). The figures stand in tables
so that a later run can replace them, and the last section says where each
table was read. The block is not signed off, and the open items are listed
at the end. How the ports behave is in the interface document, and how
the block works inside is in the specification.

Hand-off views
--------------

==================================  ===============================  ==============
view                                file in ``build/flow``           make target
==================================  ===============================  ==============
routed database                     ``final.odb``, ``final.def``     ``final``
netlist, physical cells left out    ``final.v``                      ``final``
parasitics at SS and FF             ``final_ss.spef``,               ``final``
                                    ``final_ff.spef``
GDS                                 ``final.gds``                    ``gds``
abstract                            ``views/ska.lef``                ``views``
timing models at SS, FF and TT      ``views/ska_ss.lib``,            ``views``
                                    ``views/ska_ff.lib``,
                                    ``views/ska_tt.lib``
constraints for ``func`` and        ``constraints/ska.sdc``          (committed)
``shift``
constraints as the flow read them   ``final.sdc``                    ``final``
==================================  ===============================  ==============

The text views of route-7 (abstract, stand-alone SDCs, scan chain table and
the checks on them) are also committed in ``views/``. The kit ships no layout
for the fakeram macros, so the GDS holds the 20 SRAMs as empty cells, and the
DRC and LVS decks saw them as black boxes. The timing models are written with
the SDC's driving cells switched off, since the chip times its own drivers.
The kit has one set of extraction rules, so the SPEF files of all corners hold
the same parasitics (324.7 pF of wire capacitance in route-7), and the typical
model reads the SS file.

The committed SDC takes a mode from the sign-off (``func`` or ``shift``) and
sources the sign-off's helper for the reference pins of the port budgets.
Without a mode it gives the flow's own one, the ``func`` clocks with
``scan_en`` free, and ``final.sdc`` is that mode written out by the flow with
its reference pins resolved.

Outline and placement grid
--------------------------

The outline was fixed at RTL freeze, and the sign-off holds the die area to
at most 51,426.2 um2. The picture shows route-7 with its SRAM macros, the cell
rows, the ``clk`` trunk nets and the feedthrough groups.

.. image:: ../runs/route-7-handoff.png
   :alt: route-7: SRAM macros, cell rows, clk trunk nets and M6 and M7 feedthrough groups
   :width: 100%


=====================  ================================================
item                   value (route-7)
=====================  ================================================
die                    286.848 x 179.280 um (51,426.1 um2), origin at
                       its lower left corner
core                   279.936 x 174.960 um, lower left at
                       (3.456, 2.160) um
rows                   648 rows of site ``asap7sc7p5t`` (0.054 x
                       0.270 um) from y = 2.160 um, the lowest row in N
macro halo             2.16 um on every side, no cells
signal layers          M1 to M7, pins on M4 and M5
supply layers          M1 and M2 rails, straps on M5 to M7, mesh on M8
                       and M9, pins on M9
=====================  ================================================

The die is 5,312 sites wide and 664 rows tall. The abstract and the models
describe the block in R0. Placed in R0 with its origin on a grid of 1.728 um
in x and 8.64 um in y, the block's rows keep their orientation on the chip's
rows, and its M1 to M7 tracks, pins and feedthrough groups fall on the chip's
tracks, as long as the chip takes its tracks from the platform's track
definition as the block does (first track 0.016 um from the die origin on M6
and M7, 0.012 um on M4 and M5). A mirrored placement
moves the phase of the M6 or M7 tracks and needs an offset of its own, which
we have not worked out.

The macros are fixed by the floorplan script, and route-7 places them exactly
as route-6 did. The banks of each pair stand 2.16 um apart, so against
route-3 the second, third and fourth bank of each column sit 2.16, 2.16 and
4.32 um lower, and columns 0 and 1 sit 0.054 um further west.

=========================  ===========  =======================  ========================  ======
macros                     master       lower left x (um)        lower left y (um)         orient
=========================  ===========  =======================  ========================  ======
banks 0 to 3, column 0     128x64       157.626                  155.520, 131.760,         MY
                                                                 90.720, 66.960
banks 8 to 11, column 1    128x64       198.342                  the same                  R0
banks 4 to 7, column 2     128x64       215.136                  the same                  MY
banks 12 to 15, column 3   128x64       255.852                  the same                  R0
descriptor table 0, 1      256x64       16.416, 42.714           54.000                    MY, R0
refill buffer 0, 1         64x256       26.190, 99.414           2.160                     MY, R0
=========================  ===========  =======================  ========================  ======

Pins
----

Every signal pin is a 0.024 x 0.084 um rectangle at the die edge, on M4 on
the west and east edges and on M5 on the north and south edges. Pins of one
interface sit two tracks apart (0.096 um), with two exceptions. The ``l2r_``
pins run at five M5 tracks (0.240 um) across both refill macros, the halves
of the return data under the macro that stores them and the request and
handshake pins in the middle. The scan chains are spread along the north
edge. The table gives each interface's span along its edge, read from
route-7's abstract, which is the same file as route-6's.

=====================  =====  =====  ====  =========================  ====================================
interface              edge   layer  pins  span along the edge (um)   single pins (um)
=====================  =====  =====  ====  =========================  ====================================
``in_``                west   M4     358   y 65.964 to 100.236        ``in_valid`` 73.548,
                                                                      ``in_ready`` 69.036
``out_``               east   M4     545   y 65.100 to 117.324        ``out_valid`` 65.196,
                                                                      ``out_ready`` 65.292,
                                                                      ``out_last`` 65.388
``l2r_``               south  M5     549   x 13.644 to 145.164,       ``l2r_req_ready`` 83.244,
                                           every 0.240                ``l2r_req_valid`` 83.484,
                                                                      ``l2r_ret_valid`` 83.724
``l2w_``               south  M5     548   x 157.644 to 210.156       ``l2w_ready`` 201.516,
                                                                      ``l2w_valid`` 203.052
``apb_``, ``pclk``,    north  M5     85    x 65.292 to 73.356         ``pclk`` 67.500,
``presetn``, chain 31                                                 ``presetn`` 69.228
``clk``, ``rst_n``,    north  M5     3     x 143.340 to 144.396       ``clk`` 144.396, ``rst_n`` 143.340,
``scan_en``                                                           ``scan_en`` 143.436
chains 0 to 30         north  M5     62    x 10.860 to 281.868        see Scan
=====================  =====  =====  ====  =========================  ====================================

The ``l2w_`` pins sit 0.096 um further west than in route-3.

Port budgets
~~~~~~~~~~~~

Each budget is counted from the mean arrival of its clock at the block's
registers, as the SDC states it with a reference pin at the register nearest
that mean. Every input is driven by a BUFx4_ASAP7_75t_R and every output
drives 5 fF. The minimum delays are 0, so an input may change at the
reference edge and not before it, and an output holds its value at least
until that edge. In ``shift`` both clocks run at 10 ns and every data port gets 4.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 10 20 20 16

   * - ports
     - clock
     - input delay
     - output delay
     - ``shift``
   * - ``in_`` (west)
     - clk
     - 640 ps
     - 640 ps
     - 4.0 ns
   * - ``out_`` (east)
     - clk
     - 470 ps
     - 470 ps
     - 4.0 ns
   * - ``l2w_``, ``l2r_`` (south)
     - clk
     - 590 ps
     - 590 ps
     - 4.0 ns
   * - ``apb_`` (north)
     - pclk
     - 4.0 ns
     - 4.0 ns
     - 4.0 ns
   * - ``scan_in``, ``scan_out`` 0 to 30
     - clk
     - 1.176 ns maximum delay in ``func``
     - 1.176 ns maximum delay in ``func``
     - 4.0 ns
   * - ``scan_in[31]``, ``scan_out[31]``
     - pclk
     - 1.176 ns maximum delay in ``func``
     - 1.176 ns maximum delay in ``func``
     - 4.0 ns
   * - ``scan_en``
     - clk
     - held at 0 in ``func``
     -
     - 4.0 ns, held at 1
   * - ``rst_n``, ``presetn``
     - none
     - 1.176 ns maximum delay to the synchroniser, hold cut
     -
     - the same

In route-7 the reference registers at SS are
``u_output.u_emit_fifo.g_entry[0].stored[99]`` for ``clk`` (258.8 ps after
the clock pin) and ``u_apb.transfer_word[7]`` for ``pclk`` (106.4 ps).

The slack that the budgets left inside the block in route-7 is below, from
the sign-off's timing in ``func`` at SS for setup and at FF for hold. It is
the worst of the endpoints whose worst path starts or ends at a port of the
row. Every port path meets setup at SS and hold at FF. The least setup slack
is that of ``out_ready`` at the enable of a copy of the output's skid clock
gate, and the least hold slack that of the ``l2r_`` inputs.

=====================  ========================  ================================  ==============================
ports                  setup at SS (ps)          worst endpoint                    hold at FF (ps)
=====================  ========================  ================================  ==============================
``in_`` inputs         +76.2                     ``in_mask[2]`` to ``in_ready``    +16.3
``in_ready``           +126.2                                                      +158.8
``out_ready``          +52.1                     ``u_output.u_skid_gate``          +88.5
                                                 copy 50, enable
``out_`` outputs       +200.7                    ``out_last``                      +53.7
``l2w_ready``          +73.8                     ``u_spill.complete_index[8]``     +29.9
``l2w_`` outputs       +266.8                                                      +47.2
``l2r_`` inputs        +228.7                                                      +6.9
``l2r_`` outputs       +333.9                                                      +56.3
``apb_`` inputs        +5,361.8                                                    +12.2
``apb_`` outputs       +5,788.9                                                    +43.8
=====================  ========================  ================================  ==============================

Some rows are worse than in route-6. The setup slack of ``in_ready`` fell
from +227.2 to +126.2 ps, and it is now the least output setup slack of the
block. In route-7 the path from that register's output to its pin takes
305 ps at SS, through two buffers that also drive about 40 loads inside the
block. The hold slack of ``l2w_ready`` fell from +40.0 to +29.9 ps and that
of the ``l2r_`` inputs from +10.3 to +6.9 ps. Every other figure of the
table gained, or lost less than 20 ps and keeps at least 40 ps. route-6's one
port miss, the setup of ``l2w_ready`` (-0.1 ps), is met with +73.8 ps.

Supply
------

The supplies enter on M9 only. Each net has 17 pins, straps 1.6 um wide that
run from y = 2.151 to 177.129 um at a pitch of 16.384 um, with each VSS strap
3.2 um west of its VDD strap. Below them the block has 11 M8 strap pairs at
y = 5.360 + 16.384k um and straps on M5, M6 and M7 between the feedthrough
groups. The M5 straps run at 2.7 um over the bank macros and at 5.4 um
elsewhere. The abstract covers M8 with one obstruction over the whole outline
and has no shape on M9 besides the pins.

The sign-off's static IR analysis of route-7 fed each net as an ideal supply
along the whole length of its 17 pins, at TT (0.7 V) and the power of the
sustained workload below (116.4 mW, 166.3 mA a rail). The macros count with
their Liberty power plus the specification's 2 mW for each 128x64 and 3 mW
for each 256x64 and 64x256 macro, which gave 4.43 to 4.46 mW a bank and
5.42 mW for each descriptor or refill macro. The current of each pin is the
current through the M8 to M9 vias below it in that solution.

===========  ============  ===========  ============
VDD pin x    current (mA)  VSS pin x    current (mA)
(um)                       (um)
===========  ============  ===========  ============
9.856        4.76          6.656        3.55
26.240       8.38          23.040       8.19
42.624       10.08         39.424       9.70
59.008       6.33          55.808       7.62
75.392       2.86          72.192       2.86
91.776       3.54          88.576       3.17
108.160      5.96          104.960      5.53
124.544      5.68          121.344      6.27
140.928      4.60          137.728      4.08
157.312      13.11         154.112      10.95
173.696      14.18         170.496      16.39
190.080      8.27          186.880      6.45
206.464      21.71         203.264      19.89
222.848      20.88         219.648      23.26
239.232      7.83          236.032      9.23
255.616      13.41         252.416      10.96
272.000      14.70         268.800      18.16
===========  ============  ===========  ============

The x of a pin is its west edge. The seven pins of each net east of
x = 170 um, over the bank columns, carry 61% (VDD) and 63% (VSS) of the
current.

=====  ===============  ==============  ================================  ===================
net    worst drop       limit           where                             mean drop
=====  ===============  ==============  ================================  ===================
VDD    9.07 mV, 1.30%   2% (14.0 mV)    bank 10, (206.702, 101.520) um    0.73 mV
VSS    9.23 mV, 1.32%   2% (14.0 mV)    bank 5, (223.496, 142.176) um     0.73 mV
=====  ===============  ==============  ================================  ===================

These drops assume a perfect supply at the pins, and the chip's own drop to
the pins adds to them. Both nets pass the specification's 2% inside the
block, and leave 4.9 mV (VDD) and 4.8 mV (VSS) of it for the chip. The
worst drops and their places are those of route-6, and the pin currents
differ from route-6's by at most 0.12 mA. The largest current in one grid
segment was 2.85 mA on VDD and 2.33 mA on VSS.
Current density is not judged by the sign-off and we have not checked it.

Feedthrough groups
------------------

A quarter of the M6 and M7 tracks are kept free of every block shape, supply
straps included, for wires that the chip routes across the block. They are
routing blockages in the block's database, and the abstract leaves them open.
The groups lie on the block's own track grid (pitch 0.064 um, first track at
0.016 um on both layers), as tracks 48 to 79 of every 128.

=====  =========  ======  =============  =====================================  =============  ===========
layer  direction  groups  tracks each    first group (um)                       pitch (um)     share
=====  =========  ======  =============  =====================================  =============  ===========
M6     east-west  22      32 (2.048 um)  y 3.056 to 5.104, whole die width      8.192          704 of 2,801
M7     north-     35      32 (2.048 um)  x 3.056 to 5.104, whole die height     8.192          1,120 of 4,482
       south
=====  =========  ======  =============  =====================================  =============  ===========

Group k of either layer spans 3.056 + 8.192k to 5.104 + 8.192k um, so the
last M6 group is y 175.088 to 177.136 um and the last M7 group x 281.584 to
283.632 um. ``make check-rules`` on route-7 found no block shape in a group.
We read route-7's abstract and the supply straps of its DEF as well, and
none of the abstract's 23 M6 and 36 M7 obstruction rectangles and no M6 or
M7 supply strap enters a group. The floorplan check on route-7's routed
database passed its 23 items, as the run record gives them. The block's
extraction saw the groups empty, so the coupling of chip wires in them to the
block's M6 and M7 wires is not in the block's timing.

Clock
-----

``clk`` enters at the middle of the north edge and drives one buffer
(``clk_tree_port``) about 6 um inside the edge. A trunk on M7 runs from
there to the centre of the core, and an H-tree on M6 and M7 reaches 16 taps.
Each tap drives, through group buffers, the clock gate copies and leaf
buffers of its part of the core. Every clock gate is split into copies of at
most 16 registers near its registers, and each copy drives them directly.
The ungated registers hang on leaf buffers of at most 16 registers beside
the gates, and each SRAM clock pin has a buffer of its own next to the
nearest of those. In route-7 the tree stage made 1,650 gate copies, 171 leaf
buffers and 223 group buffers, with 1,061 delay buffers that balance the
branches. ``pclk`` has a small tree of its own in the north-west corner,
which the tree builder makes. The tree's buffers and gates are SLVT cells.

From route-7 on, the tree stage aims the 166 launch registers of the
directory loop 20 ps early, on gate copies and leaf buffers of their own, to
give the loop's setup paths more of the period (run record gr-setup). The
earliest ``clk`` registers of the block are among them, and so is the
minimum insertion in the table below.

The insertion below is what the sign-off measured on route-7 with extracted
parasitics, at each register's clock pin, midway between its early and late
arrival. The specification's limits are 350 ps of insertion and 80 ps of skew.

======  ======  ======  ========  =========  ========  ===========
clock   corner  sinks   min (ps)  mean (ps)  max (ps)  spread (ps)
======  ======  ======  ========  =========  ========  ===========
clk     SS      18,702  225.5     258.8      276.9     51.4
clk     TT      18,702  183.7     210.4      227.3     43.6
clk     FF      18,702  162.7     185.6      202.5     39.8
pclk    SS      153     96.9      106.4      112.0     15.1
pclk    TT      153     73.3      80.9       84.8      11.5
pclk    FF      153     61.0      67.9       70.4      9.4
======  ======  ======  ========  =========  ========  ===========

The routed tree meets the insertion and skew limits at every corner, where
route-6 missed the skew limit at SS by 14.6 ps. ``make clock-report`` on
route-7's routed database, which counts the 20 SRAM clock pins as well
(18,722 sinks), read 225.5 / 258.8 / 276.9 ps (min, mean, max) with 51.4 ps
of skew at SS, and a maximum of 202.5 ps with 39.8 ps of skew at FF. At the
tree stage, with placement parasitics, the same tree read 231.8 / 258.5 /
270.6 ps at SS with 38.8 ps of skew. The tree stage's figures at FF were not
recorded for route-7. Global route moved no clock cell this time, so the
skew at SS rose by only 12.6 ps from the tree stage to the routed design,
where route-6's rose by 71.4 ps after global route moved gate copies up to
48 um. No register is later than 300 ps at SS. The latest are flops of the
queue of bank 3 (``u_store.g_bank[3].u_queue``), at up to 276.9 ps.
``pclk`` is better than in route-6 and far inside both limits. Its spread at
SS fell from 22.0 to 15.1 ps and its latest register from 125.3 to 112.0 ps.

Port registers
~~~~~~~~~~~~~~

Every data port of the core domain is registered next to its pin. The port
registers are the flops that a port reaches, or is driven from, without
another register between. We traced them from the ports on route-7's routed
database and took their arrivals from the sign-off's timing. Clock gates in
front of port registers are left out, as in the sign-off's count.

======================  =========  =========================  =========================
edge                    registers  clk at SS (ps),            clk at FF (ps),
                                   min / mean / max           min / mean / max
======================  =========  =========================  =========================
west, ``in_``           358        241.0 / 254.5 / 259.3      173.5 / 184.7 / 188.6
east, ``out_``          545        252.3 / 265.0 / 272.1      180.7 / 191.5 / 198.7
south, inputs           536        240.0 / 252.2 / 263.8      170.4 / 179.1 / 193.1
south, outputs          582        241.0 / 259.5 / 267.8      172.7 / 187.3 / 193.7
north, ``apb_`` (pclk)  79         97.4 / 107.0 / 111.8       61.5 / 68.2 / 70.2
======================  =========  =========================  =========================

A register that both takes and drives a port counts in both south rows, and
the four clk rows hold 2,017 registers in all, as many as the sign-off
counts. The sign-off's own check of them passed, since every one lies
within 18.8 ps of the mean at SS and 15.2 ps at FF, against its bar of
58.8 ps. The project's bar is 40 ps, half the skew limit, and every edge
meets it, where route-6's south inputs missed it by 1.8 ps. The farthest
from the mean is the south input register ``u_refill.return_data[151]``,
18.8 ps early at SS. The west registers and the south outputs lie within
17.8 ps of the mean, the east registers within 13.3 ps and the north ones
within 9.0 ps.

A neighbour balances to the mean, not to any one edge. The budgets are
counted from the mean arrival of the table above, so a neighbour whose port
registers see the chip's clock at our ``clk`` pin plus 258.8 ps at SS
(185.6 ps at FF) gets exactly the budgets of the Pins section. Our registers
on one edge sit early or late against the mean by the differences in the
table, and the block's own timing has taken those in. The timing models carry
the spread of the whole tree on ``clk`` as ``min_clock_tree_path`` and
``max_clock_tree_path`` (table below, rising edge). A chip tree builder that
balances to those figures would aim at the latest flops rather than at the
port registers, so we suggest giving it the mean instead.

================  ======  ======================  ==================
model pin         corner  clock tree path (ps)    capacitance (fF)
================  ======  ======================  ==================
``clk``           SS      209.1 to 273.8          2.83
``clk``           TT      172.4 to 226.3          3.03
``clk``           FF      154.0 to 202.6          3.33
``pclk``          SS      84.7 to 103.7           3.05
``pclk``          TT      65.6 to 79.7            3.24
``pclk``          FF      55.2 to 67.3            3.54
================  ======  ======================  ==================

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronised
by two flops in its own domain, and one more stage resets the logic, so the
port handshakes close a cycle before the logic enters reset and open with it.
Every flop but the synchronisers is reset synchronously, so both clocks must
run while either reset is held. The minimum length comes from the
specification (section Resets). It covers the synchroniser and the extra
stage, and a four-phase handshake in flight in the other domain.

=============  ======  =================  ================  =================================
reset          clock   pin                minimum length    wire to the synchroniser
=============  ======  =================  ================  =================================
``rst_n``      clk     north, x 143.340   80 ns             at most 1.176 ns, route-7 slack
                                          (69 clk cycles)   +1,110.9 ps at SS
``presetn``    pclk    north, x 69.228    80 ns             at most 1.176 ns, route-7 slack
                                          (8 pclk cycles)   +1,102.1 ps at SS
=============  ======  =================  ================  =================================

The interface relies on the warp launcher and the L2 port that serves the
block sharing ``rst_n`` with it, so the chip must drive all three from one
reset. What each reset does at the ports is in the interface document
(section Resets).

Scan
----

Every flop is a scan flop. The chains are stitched by the flow in the order of
a walk down the finished clock tree, so that neighbours on a chain share a
leaf driver. Chain k takes ``scan_in[k]`` to ``scan_out[k]``. The pins of
chains 0 to 30 lie within about 3 um of x = 3.456 + 9.030 (k + 0.5) um on the north
edge, and those of chain 31 beside the ``apb_`` pins.

==================================  ======  ======================  ==============
chains                              clock   flops each              pins (x, um)
==================================  ======  ======================  ==============
0, 1, 5, 10, 12, 16, 21, 22, 28     clk     604                     10.860 to
                                                                    281.868
the other 22 of 0 to 30             clk     603
31                                  pclk    153                     65.292, 65.388
all 32                                      18,855
==================================  ======  ======================  ==============

The lengths are those of route-7's scan chain table, which the views target
traces in the routed netlist from each ``scan_in[k]`` to its ``scan_out[k]``.
In ``shift`` both clocks run at 10 ns, ``scan_en`` is held high, and
``scan_in``, ``scan_out`` and ``scan_en`` each have 4.0 ns of the period
against the mean arrival of their clock. ``scan_en`` drives the scan enable of
every flop and the test enable of every clock gate, and changes only around a
shift. In ``func`` it is held low. ``make scan-shift`` passed on route-7's
routed netlist, and so did the sign-off's gate simulations. Shift timing on
route-7 has 5.4 ns or more of setup slack at the scan ports at SS. Hold at
the scan inputs is met, with +4.4 ps at FF at ``scan_in[30]``, into
``u_store.g_bank[4].u_queue.g_entry[2].stored_payload[59]`` (+15.3 ps at TT
and +38.4 ps at SS). In route-6 the least was +0.1 ps at FF.

Since both modes hold ``scan_en`` constant, the sign-off does not time it. We
timed it on route-7 in ``shift`` with the case analysis on ``scan_en``
removed, so that its 4.0 ns budget against ``clk`` applies, and with the
reference registers that the sign-off names at each corner. On the worst
setup path its buffer tree reaches the scan enable pin of
``u_output.skid_beat[339]`` 2.71 ns after the pin at SS, which leaves
+3,160.4 ps of setup slack (+4,161.6 ps at FF). Hold misses by 19.1 ps at FF
and by 15.0 ps at SS at the first stage of the core reset synchroniser
(``u_core_reset_sync.stage[0]``), which ``scan_en`` reaches through its input
buffer alone. That register's clock arrives 24.9 ps after the reference
register's at FF, and with the 10 ps uncertainty and the hold time this is
more than the 21.8 ps through the buffer. Every
other scan enable pin of a ``clk`` register has at least +12.8 ps at FF. The
chip would therefore have to hold ``scan_en`` for 19.1 ps after the
reference edge at FF, where the budget lets it change at that edge. The
``pclk`` registers of chain 31 have no budget in this reading, since
``scan_en`` is timed against ``clk`` only. The same reading on route-6 found
the same endpoint and path at -10.1 ps at FF and -2.6 ps at SS (run record
scan-en-hold, section Reading on route-6), so route-7 misses by more.

The flow now times the hold of ``scan_en``. Its own mode gives the port the
minimum input delay of ``shift``, 0 against the mean arrival of ``clk``, and
keeps the 6.0 ns maximum delay of the ``scan_en`` tree as it was. The tree
stage and the ECO stage repair hold with it. route-7 was built from a commit
before this change, so its figures above are unrepaired, and the next routed
run carries the fix. The sign-off modes are unchanged and still hold
``scan_en`` constant.

``make scan-en-hold`` makes the reading above on a routed database
(``CHECK_ODB``, by default ``build/flow/final.odb``) and the SPEF files
beside it, in one session for each of SS and FF. It reports the worst hold
slack and its path, the endpoints under 0 and under +10 ps, and the
worst setup slack, in ``build/checks/scan_en_hold_ss.rpt`` and
``scan_en_hold_ff.rpt``. Each report ends in one summary line:

.. code-block:: text

   scan_en_hold ff: worst hold <ps> ps at <pin>, <n> endpoints under 0, <n> under +10 ps, worst setup <ps> ps, PASS

The target fails if hold, or setup at a ``clk`` endpoint, is under 0 at
either corner, or if an endpoint in the fanout of ``scan_en`` has no check
(``pclk`` endpoints need a setup check only). A missing file or a reading
that can't be judged also fails. ``make scan-en-hold-fails`` gives
``scan_en`` a minimum input delay of -1 ns in a copy of the SDC in the build
folder, and passes only if the reading fails on it at both corners with a
hold miss of more than 500 ps. ``make signoff`` runs both among its own checks.

Power
-----

The sign-off measured power on the sustained workload of the testbench (run
``test=workload,seed=1``, 13,553 ns) on route-7's netlist with extracted
parasitics, at TT with ``clk`` at 1.176 ns and ``pclk`` at 10 ns. The activity
comes from a simulation without cell delays, so glitches are not counted.

============================================  ============
part (route-7)                                power (mW)
============================================  ============
SRAM macros                                   92.8
of which the specification's figures          44.0
clock network                                 9.1
registers                                     5.2
combinational cells                           9.3
total                                         116.4
leakage, included above                       2.8
============================================  ============

The macro figure is the Liberty power of the fakeram views on the workload
(48.8 mW) with the specification's 2 mW or 3 mW added to each macro, as the
IR analysis also counts it. The total is 0.5 mW below route-6's 116.9 mW,
nearly all of it in the clock network, which fell from 9.7 to 9.1 mW.

Threshold voltages
------------------

``make vt-share`` on route-7's ``final.odb`` counts the standard cells with
signal pins, so taps and fill are left out. The specification allows at most
32% SLVT.

=======  ==========  ======
flavour  cells       share
=======  ==========  ======
RVT      87,656      70.0%
LVT      33,338      26.6%
SLVT     4,279       3.4%
all      125,273
=======  ==========  ======

The SLVT share fell from route-6's 3.9% and stays far below the bar.

Estimates
---------

The fakeram macros come with typical-only timing and power views (in the
kit's Liberty files). The SDC
gives their cell delays twice the derate of the standard cells (0.90 early,
1.10 late), but no slow or fast view stands behind them. Every figure that
includes a macro is therefore an estimate.

================================================  ===============================================
figure (route-7)                                  why it is an estimate
================================================  ===============================================
setup and hold slack of paths that start or       the SRAM clock-to-output, setup and hold come
end at an SRAM (bank reads, descriptor and        from the typical view at every corner
refill buffer reads and writes), among them
the block's least hold slack at FF (+3.3 ps,
at ``wd_in[222]`` of refill buffer 0)
SRAM minimum period (slack +1.019 ns at the       the same view
refill buffer macros)
power, 116.4 mW, and its macro share of 92.8 mW   the views' typical states, plus the
                                                  specification's added figures
IR drop (1.32% and 1.30%) and the pin currents    they follow from that power
================================================  ===============================================

The port budgets and port slacks, the clock arrivals and the timing models'
port arcs do not pass through a macro. Every port is registered, and in
route-7's routed database no port reaches an SRAM pin without a register
between. The clock tree's loads include the SRAM clock pins, whose
capacitance comes from the same typical views.

Open items
----------

The sign-off run of route-7 ended with SIGNOFF FAIL. 22 checks passed,
routing, lvs and electrical are open, and seven checks did not apply to this
run (lock, frozen, antenna, rebuilt, levels, faults and record). The slack
and clocks checks failed only on three rows of ``signoff/pending`` (setup,
hold and clock pin slew) that had no miss left to cover, and the sign-off
fails such a row. Those rows have since been removed. Every design check of
slack and clocks passed, at every corner and in both modes. DRC ran on 105
of the die's 522 windows, as the sign-off draws them, and passed. Every miss
stands in ``signoff/pending`` with its route-7 figure, and the table gives
each of them.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - item
     - figure in route-7
     - cause and next step
   * - ``ska:electrical:slew/*``
     - 32 pins over the 320 ps slew limit at SS, 26 at TT, 37 at FF. The
       worst are the A inputs of eight placement buffers (``place29554`` to
       ``place29557``, ``place31406`` to ``place31411``) at up to 563 ps,
       then four more data pins and 20 SE pins on the ``scan_en`` tree
       (route-6: 304 at SS)
     - the ``scan_en`` tree is now split at the tree stage and in the ECO
       (run record se-slew), after route-7's commit and not yet routed. The
       placement buffers' inputs are open
   * - ``ska:routing:*``
     - two violations at sign-off, M2 shorts between ``net25428`` and
       ``net32299`` at (203.71, 52.77) um and between ``net26464`` and
       ``net32464`` at (203.58, 53.07) um, both left by the ECO's detailed
       route. The detailed route stage itself left none (route-6: 1). No net
       is open
     - open
   * - ``ska:lvs:shorts``
     - two shorts, ``net25428`` to ``net32299`` and ``net26464`` to
       ``net32464`` on M2, the routing violations above (route-6: 1)
     - the same
   * - ``check_rules.clock_trunk``
     - 259 clock trunk wire and via pieces below M6, more than the pin access
       length from a pin of their net, one of them behind a clock gate
       (route-6: 455)
     - route-6's pieces were links between close pins of one net on M2 and
       M3 and steps between tracks on M5 that the detailed router takes to
       save vias. route-7's were not classified. A detailed route of the
       trunks alone leaves none on route-6's global route, and is not in the
       chain, since the ECO routes the whole design again

route-6's misses of setup (-157.7 ps at SS), hold (-2.4 ps at FF), clock pin
slew (9 pins over 60 ps at TT), ``clk`` skew (94.6 ps at SS) and the south
port registers (+41.8 ps from the mean) are all met in route-7. Its worst
setup slack is +12.8 ps at SS and its worst hold slack +3.3 ps at FF, both
in ``func`` (``shift``: +964.2 ps and +3.3 ps), and its worst register clock
pin slew is 53.4 ps at TT. The clock figures are in the Clock section.

The ``scan_en`` hold miss of the Scan section (-19.1 ps at FF) is not among
these items, since the sign-off does not time ``scan_en``, but it is open in
route-7. The flow times and repairs it from the next run on.

Where the figures come from
---------------------------

Each table is to be read again from the next routed run and its sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - section
     - read from (route-7)
   * - Outline, rows, macros, M5 and M8 straps
     - the DEF that the sign-off wrote from route-7's ``final.odb`` (DIEAREA,
       ROW, COMPONENTS, SPECIALNETS), which has route-6's outline, rows,
       macro places and supply stripes
   * - Pins, supply pins, feedthrough groups
     - route-7's abstract ``views/ska.lef`` (the same file as route-6's) and
       its check against the GDS, ``make check-rules`` on the routed database
       (``views/check_rules.rpt``), the M6 and M7 supply straps of the
       sign-off's DEF, and the floorplan check on the routed database as the
       run record gives it
   * - Port slack, reference registers, insertion, reset wires
     - the sign-off's timing, both modes and three corners (worst path of each
       endpoint and the clock arrival of each register), and its ``clocks``
       check
   * - Clock tree cells, tree stage insertion, ``make clock-report``
     - route-7's tree stage log, and the run record for ``make clock-report``
       on the routed database, whose report is not in the build folder
   * - Port registers
     - an OpenROAD session that read route-7's ``final.odb`` and traced each
       interface port through the logic to its registers, as
       ``make clock-report`` does, with the arrivals from the sign-off's
       timing
   * - Timing model clock pins
     - route-7's ``build/flow/views/ska_ss.lib``, ``ska_tt.lib`` and
       ``ska_ff.lib``
   * - IR drop, pin currents
     - the sign-off's ``ir`` check and its ``ir/VDD.current.csv`` and
       ``ir/VSS.current.csv``, with the M8 to M9 via currents summed under
       each pin
   * - Power
     - the sign-off's ``power`` check (``report.json``) and its power of each
       instance, and ``runs/signoff.csv`` for the total
   * - Scan chains
     - ``views/scan_chains.rpt``, ``make scan-shift`` on route-7's routed
       netlist as the run record gives it, and the sign-off's timing in
       ``shift``
   * - ``scan_en`` timing, ``in_ready`` path
     - OpenSTA sessions on route-7's ``final.odb``, one with
       ``final_ss.spef`` and one with ``final_ff.spef``, each with its
       corner's libraries loaded as the view sessions load them,
       ``constraints/ska.sdc`` read in ``shift`` (which names the sign-off's
       reference registers at that corner) and the case analysis on
       ``scan_en`` removed
   * - Threshold voltages
     - ``make vt-share`` on a linked copy of route-7's build folder, run
       beside the sign-off as the run record gives it
   * - Open items
     - ``signoff/pending`` and the sign-off's verdict
