Moray-SKA integration notes
===========================

Moray-SKA is the shader-key accumulator of the thread dispatch unit, one flat
hard block named ``ska`` on ASAP7. It takes four continuation records a cycle
from the SM array on its west edge, sends groups of 32 records to the warp
launcher on its east edge, and spills partial bins to the L2 crossbar on its
south edge. Its APB slave, clocks, resets and scan ports are on the north
edge. The GPU carries twelve copies, one for each graphics processing
cluster, and these notes cover one.

Every figure here comes from run route-14 and from the sign-off run on it
(run record route-14), unless it is marked as another run's. route-14 is not
a layout that ``make signoff`` builds from a clean checkout. It keeps
route-13's stages up to the closure: synthesis, placement, the clock tree,
the routes and the ECO ran from commit ``ed0d5f0``, whose RTL is the current
one, and the two closure rounds ran from ``45ca7da`` and, by hand, with the
closure script of ``5c7117a``. The rule repair stage, which runs the router
once more over the closed design with no wire held, then ran from
``6d555bd``, and so did finish, the hand-off views, the sign-off and the
project's own checks. The last layout that ``make signoff`` built from a
clean checkout is route-15, at ``9decab5``, whose sign-off failed on a short
and a hold miss that route-14 does not have (Open items). No ``make
signoff`` has finished with the current flow. The figures stand in tables
so that a later run can replace them, and the last section says where each
table was read. The block is not signed off, and the open items are listed
at the end. How the ports behave is in the interface document, and how the
block works inside is in the specification.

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

The text views of route-14 (abstract, stand-alone SDCs, scan chain table and
the checks on them) are also committed in ``views/``. The abstract is the
same file as route-7's. The kit ships no layout for the fakeram macros, so
the GDS holds the 20 SRAMs as empty cells, and the DRC and LVS decks saw
them as black boxes. The timing models are written with the SDC's driving
cells switched off, since the chip times its own drivers. The kit has one
set of extraction rules, so the SPEF files of all corners hold the same
parasitics (323.2 pF of wire capacitance in route-14), and the typical model
reads the SS file.

The committed SDC takes a mode from the sign-off (``func`` or ``shift``) and
sources the sign-off's helper for the reference pins of the port budgets.
Without a mode it gives the flow's own one, the ``func`` clocks with
``scan_en`` free, and ``final.sdc`` is that mode written out by the flow with
its reference pins resolved.

Outline and placement grid
--------------------------

The outline was fixed at RTL freeze, and the sign-off holds the die area to
at most 51,426.2 um2. The picture shows route-14 with its SRAM macros, the
cell rows, the ``clk`` trunk nets and the feedthrough groups.

.. image:: ../runs/route-14-handoff.png
   :alt: route-14: SRAM macros, cell rows, clk trunk nets and M6 and M7 feedthrough groups
   :width: 100%


=====================  ================================================
item                   value (route-14)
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

The macros are fixed by the floorplan script, and route-14 places them exactly
as route-7 did. The two banks of each pair stand 2.16 um apart.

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
route-14's abstract, which is the same file as route-7's.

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

In route-14 the reference registers at SS are
``u_store.g_bank[10].u_queue.g_entry[0].stored_address[5]`` for ``clk``
(270.9 ps after the clock pin) and ``u_apb.refill_threshold[5]`` for ``pclk``
(106.0 ps).

The slack that the budgets left inside the block in route-14 is below, from
the sign-off's timing in ``func`` at SS for setup and at FF for hold. It is
the worst of the endpoints whose worst path starts or ends at a port of the
row. Every port path meets setup at SS and hold at FF. The least setup slack
is that of ``l2w_ready`` at the enable of a copy of the spill port's clock
gate, and the least hold slack that of the ``l2r_`` inputs.

=====================  ========================  ================================  ==============================
ports                  setup at SS (ps)          worst endpoint                    hold at FF (ps)
=====================  ========================  ================================  ==============================
``in_`` inputs         +62.1                     ``in_mask[0]`` to ``in_ready``    +17.7
``in_ready``           +107.6                                                      +155.0
``out_ready``          +222.3                    ``u_output.u_skid_gate``          +21.9
                                                 copy 1, enable
``out_`` outputs       +358.6                    ``out_data[207]``                 +49.8
``l2w_ready``          +59.8                     ``u_spill.u_port_gate``           +36.3
                                                 copy 12, enable
``l2w_`` outputs       +265.9                                                      +49.6
``l2r_`` inputs        +210.8                                                      +7.8
``l2r_`` outputs       +327.2                                                      +55.3
``apb_`` inputs        +5,353.4                                                    +9.0
``apb_`` outputs       +5,802.2                                                    +44.5
=====================  ========================  ================================  ==============================

Every figure is within 0.4 ps of route-13's, since route-14 has route-13's
cells and clock tree and the rule repair changed only wires. Against route-7,
the last run of the previous RTL, ``out_ready`` gained 170.2 ps of setup
slack and lost 66.6 ps of hold slack, and the ``out_`` outputs gained
157.9 ps of setup slack. Every other figure moved by less than 20 ps.

Supply
------

The supplies enter on M9 only. Each net has 17 pins, straps 1.6 um wide that
run from y = 2.151 to 177.129 um at a pitch of 16.384 um, with each VSS strap
3.2 um west of its VDD strap. Below them the block has 11 M8 strap pairs at
y = 5.360 + 16.384k um and straps on M5, M6 and M7 between the feedthrough
groups. The M5 straps run at 2.7 um over the bank macros and at 5.4 um
elsewhere. The abstract covers M8 with one obstruction over the whole outline
and has no shape on M9 besides the pins.

The sign-off's static IR analysis of route-14 fed each net as an ideal supply
along the whole length of its 17 pins, at TT (0.7 V) and the power of the
sustained workload below (116.5 mW, 166.4 mA a rail). The macros count with
their Liberty power plus the specification's 2 mW for each 128x64 and 3 mW
for each 256x64 and 64x256 macro, which gave 4.44 to 4.46 mW a bank and
5.42 mW for each descriptor or refill macro. The current of each pin is the
current through the M8 to M9 vias below it in that solution.

===========  ============  ===========  ============
VDD pin x    current (mA)  VSS pin x    current (mA)
(um)                       (um)
===========  ============  ===========  ============
9.856        4.67          6.656        3.47
26.240       8.31          23.040       8.12
42.624       10.07         39.424       9.67
59.008       6.50          55.808       7.76
75.392       3.01          72.192       3.04
91.776       3.49          88.576       3.17
108.160      5.77          104.960      5.33
124.544      5.69          121.344      6.22
140.928      4.79          137.728      4.28
157.312      13.22         154.112      11.08
173.696      14.27         170.496      16.45
190.080      8.36          186.880      6.57
206.464      21.72         203.264      19.91
222.848      20.82         219.648      23.23
239.232      7.74          236.032      9.13
255.616      13.38         252.416      10.93
272.000      14.59         268.800      18.04
===========  ============  ===========  ============

The x of a pin is its west edge. The seven pins of each net east of
x = 170 um, over the bank columns, carry 61% (VDD) and 63% (VSS) of the
current.

=====  ===============  ==============  ================================  ===================
net    worst drop       limit           where                             mean drop
=====  ===============  ==============  ================================  ===================
VDD    9.08 mV, 1.30%   2% (14.0 mV)    bank 10, (206.702, 101.520) um    0.73 mV
VSS    9.22 mV, 1.32%   2% (14.0 mV)    bank 5, (223.496, 142.176) um     0.73 mV
=====  ===============  ==============  ================================  ===================

These drops assume a perfect supply at the pins, and the chip's own drop to
the pins adds to them. Both nets pass the specification's 2% inside the
block, and leave 4.9 mV (VDD) and 4.8 mV (VSS) of it for the chip. The worst
drops and their places are those of route-7, and the pin currents differ
from route-7's by at most 0.2 mA and equal route-13's. The largest current
in one grid segment was 2.85 mA on VDD and 2.33 mA on VSS. Current density
is not judged by the sign-off and we have not checked it.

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
283.632 um. ``make check-rules`` on route-14 found no block shape in a group.
We read route-14's abstract and the supply straps of its DEF as well, and
none of the abstract's 23 M6 and 36 M7 obstruction rectangles and no M6 or M7
supply strap enters a group. The floorplan check on route-14's routed
database passed its 23 items among the own checks. The block's extraction saw
the groups empty, so the coupling of chip wires in them to the block's M6 and
M7 wires is not in the block's timing.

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
nearest of those. In route-14, whose tree is route-13's, the tree stage
split 159 clock gates into 1,612 copies and added 208 leaf buffers, 206
group buffers and 1,237 delay buffers that balance the branches. ``pclk``
has a small tree of its own in the north-west corner, which the tree builder
makes. The tree's buffers and gates are SLVT cells.

The tree stage aims the 166 launch registers of the directory loop 20 ps
early, on gate copies and leaf buffers of their own, to give the loop's setup
paths more of the period (run record gr-setup). The earliest ``clk``
registers of the block are among them, and so is the minimum insertion in the
table below.

The insertion below is what the sign-off measured on route-14 with extracted
parasitics, at each register's clock pin, midway between its early and late
arrival. The specification's limits are 350 ps of insertion and 80 ps of skew.

======  ======  ======  ========  =========  ========  ===========
clock   corner  sinks   min (ps)  mean (ps)  max (ps)  spread (ps)
======  ======  ======  ========  =========  ========  ===========
clk     SS      18,751  231.7     270.9      297.0     65.3
clk     TT      18,751  188.3     219.0      244.1     55.8
clk     FF      18,751  166.3     191.9      217.6     51.3
pclk    SS      153     98.1      106.0      109.2     11.1
pclk    TT      153     74.2      80.5       83.4      9.2
pclk    FF      153     61.6      67.5       70.3      8.7
======  ======  ======  ========  =========  ========  ===========

The routed tree meets the insertion and skew limits at every corner. Its
skew at SS is above the aim of 60 ps, though, where route-7's was 51.4 ps.
``make clock-report`` on route-14's routed database, which counts the 20 SRAM
clock pins as well (18,771 sinks), read 231.7 / 270.9 / 297.0 ps (min, mean,
max) with 65.3 ps of skew at SS, and a maximum of 217.6 ps with 51.3 ps of
skew at FF. At the tree stage, with placement parasitics, the same tree read
237.9 / 270.5 / 281.7 ps at SS with 43.8 ps of skew, so the skew rose by
21.5 ps from the tree stage to the routed design. No register is later than
300 ps at SS. The latest are flops of the queue of bank 10
(``u_store.g_bank[10].u_queue``), at up to 297.0 ps, and the latest of them
also has the worst clock pin slew of the block (Open items). ``pclk`` is far
inside both limits.

Port registers
~~~~~~~~~~~~~~

Every data port of the core domain is registered next to its pin. The port
registers are the flops that a port reaches, or is driven from, without
another register between. We traced them from the ports on route-14's routed
database and took their arrivals from the sign-off's timing. Clock gates in
front of port registers are left out, as in the sign-off's count.

======================  =========  =========================  =========================
edge                    registers  clk at SS (ps),            clk at FF (ps),
                                   min / mean / max           min / mean / max
======================  =========  =========================  =========================
west, ``in_``           358        257.2 / 266.3 / 269.8      182.6 / 189.9 / 192.1
east, ``out_``          545        266.8 / 276.1 / 282.9      189.1 / 196.8 / 200.5
south, inputs           536        251.9 / 266.0 / 274.6      179.3 / 187.5 / 196.1
south, outputs          582        258.5 / 275.2 / 281.9      184.1 / 196.2 / 200.5
north, ``apb_`` (pclk)  79         98.1 / 106.4 / 108.2       61.6 / 67.8 / 69.6
======================  =========  =========================  =========================

A register that both takes and drives a port counts in both south rows, and
the four clk rows hold 2,017 registers in all, as many as the sign-off
counts. The sign-off's own check of them passed, since every one lies
within 18.9 ps of the mean at SS and 12.6 ps at FF, against its bar of
58.8 ps. The project's bar is 40 ps, half the skew limit, and every edge
meets it. The farthest from the mean is the south input register
``u_refill.return_data[80]``, 18.9 ps early at SS. The west registers lie
within 13.7 ps of the mean, the south outputs within 12.4 ps, the east
registers within 12.0 ps and the north ones within 7.9 ps.

A neighbour balances to the mean, not to any one edge. The budgets are
counted from the mean arrival of the table above, so a neighbour whose port
registers see the chip's clock at our ``clk`` pin plus 270.9 ps at SS
(191.9 ps at FF) gets exactly the budgets of the Pins section. Our registers
on one edge sit early or late against the mean by the differences in the
table, and the block's own timing has taken those in. The timing models carry
the spread of the whole tree on ``clk`` as ``min_clock_tree_path`` and
``max_clock_tree_path`` (table below, rising edge). A chip tree builder that
balances to those figures would aim at the latest flops rather than at the
port registers, so we suggest giving it the mean instead.

================  ======  ======================  ==================
model pin         corner  clock tree path (ps)    capacitance (fF)
================  ======  ======================  ==================
``clk``           SS      216.8 to 295.9          2.83
``clk``           TT      177.9 to 244.2          3.03
``clk``           FF      158.3 to 218.9          3.33
``pclk``          SS      85.8 to 102.7           3.01
``pclk``          TT      66.3 to 79.7            3.21
``pclk``          FF      55.8 to 67.7            3.51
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
``rst_n``      clk     north, x 143.340   80 ns             at most 1.176 ns, route-14 slack
                                          (69 clk cycles)   +1,110.8 ps at SS
``presetn``    pclk    north, x 69.228    80 ns             at most 1.176 ns, route-14 slack
                                          (8 pclk cycles)   +1,105.7 ps at SS
=============  ======  =================  ================  =================================

The interface relies on the warp launcher and the L2 port that serves the
block sharing ``rst_n`` with it, so the chip must drive all three from one
reset. What each reset does at the ports is in the interface document
(section Resets).

Scan
----

Every flop is a scan flop. The chains are stitched by the flow in the order
of a walk down the finished clock tree, so that neighbours on a chain share a
leaf driver. Chain k takes ``scan_in[k]`` to ``scan_out[k]``. The pins of
chains 0 to 30 lie within about 3 um of x = 3.456 + 9.030 (k + 0.5) um on the
north edge, and those of chain 31 beside the ``apb_`` pins.

==================================  ======  ======================  ==============
chains                              clock   flops each              pins (x, um)
==================================  ======  ======================  ==============
2, 7, 13, 23                        clk     604                     10.860 to
                                                                    281.868
the other 27 of 0 to 30             clk     605
31                                  pclk    153                     65.292, 65.388
all 32                                      18,904
==================================  ======  ======================  ==============

The lengths are those of route-14's scan chain table, which the views target
traces in the routed netlist from each ``scan_in[k]`` to its ``scan_out[k]``.
In ``shift`` both clocks run at 10 ns, ``scan_en`` is held high, and
``scan_in``, ``scan_out`` and ``scan_en`` each have 4.0 ns of the period
against the mean arrival of their clock. ``scan_en`` drives the scan enable
of every flop and the test enable of every clock gate, and changes only
around a shift. In ``func`` it is held low. ``make scan-shift`` passed on
route-14's routed netlist, and so did the sign-off's gate simulations. Shift
timing on route-14 has 5.5 ns or more of setup slack at the scan ports at SS.
Hold at the scan inputs is met, with +6.4 ps at FF at ``scan_in[19]``, into
``u_store.group_beat_data[120]``. The least at TT and SS are +13.5 ps and
+20.9 ps, both at ``scan_in[24]``.

Since both modes hold ``scan_en`` constant, the sign-off does not time it.
``make scan-en-hold`` times it in ``shift`` with the case analysis on
``scan_en`` removed, so that its 4.0 ns budget against ``clk`` applies, and
with the reference registers that the sign-off names at each corner. On
route-14 it passed at both corners. The least hold slack is +136.5 ps at SS
and +58.2 ps at FF, both at the test enable of ``u_store.u_skid_gate`` copy
26, which ``scan_en`` reaches through its input buffer and three buffers of
its tree, and no endpoint is under +10 ps. The least setup slack is
+1,333.3 ps at SS, at a gate copy of bank 15's queue, and +3,559.4 ps at FF.
The ``pclk`` registers of chain 31 have no budget in this reading, since
``scan_en`` is timed against ``clk`` only. route-7, built before the flow
repaired this hold, missed it by 19.1 ps at FF.

The flow times the hold of ``scan_en``. Its own mode gives the port the
minimum input delay of ``shift``, 0 against the mean arrival of ``clk``, and
keeps the 6.0 ns maximum delay of the ``scan_en`` tree as it was. The tree
stage and the ECO stage repair hold with it. The sign-off modes are unchanged
and still hold ``scan_en`` constant.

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
``test=workload,seed=1``, 13,553 ns) on route-14's netlist with extracted
parasitics, at TT with ``clk`` at 1.176 ns and ``pclk`` at 10 ns. The activity
comes from a simulation without cell delays, so glitches are not counted.

============================================  ============
part (route-14)                               power (mW)
============================================  ============
SRAM macros                                   92.8
of which the specification's figures          44.0
clock network                                 9.2
registers                                     5.2
combinational cells                           9.3
total                                         116.5
leakage, included above                       2.8
============================================  ============

The macro figure is the Liberty power of the fakeram views on the workload
(48.8 mW) with the specification's 2 mW or 3 mW added to each macro, as the
IR analysis also counts it. The total is route-13's to within 0.01 mW and
0.1 mW above route-7's 116.4 mW.

Threshold voltages
------------------

``make vt-share`` on route-14's ``final.odb`` counts the standard cells with
signal pins, so taps and fill are left out. The specification allows at most
32% SLVT.

=======  ==========  ======
flavour  cells       share
=======  ==========  ======
RVT      87,656      69.3%
LVT      34,568      27.3%
SLVT     4,245       3.4%
all      126,469
=======  ==========  ======

The counts are route-13's, since the rule repair changed no cell, and the
SLVT share is far below the bar.

Estimates
---------

The fakeram macros come with typical-only timing and power views (in the
kit's Liberty files). The SDC
gives their cell delays twice the derate of the standard cells (0.90 early,
1.10 late), but no slow or fast view stands behind them. Every figure that
includes a macro is therefore an estimate.

================================================  ===============================================
figure (route-14)                                 why it is an estimate
================================================  ===============================================
setup and hold slack of paths that start or       the SRAM clock-to-output, setup and hold come
end at an SRAM (bank reads, descriptor and        from the typical view at every corner
refill buffer reads and writes), among them
the block's least hold slack at FF (+4.8 ps,
at ``addr_in[4]`` of bank 5)
SRAM minimum period (slack +1.019 ns at           the same view
refill buffer 0)
power, 116.5 mW, and its macro share of 92.8 mW   the views' typical states, plus the
                                                  specification's added figures
IR drop (1.32% and 1.30%) and the pin currents    they follow from that power
================================================  ===============================================

The port budgets and port slacks, the clock arrivals and the timing models'
port arcs do not pass through a macro. Every port is registered, and in
route-14's routed database no port reaches an SRAM pin without a register
between. The clock tree's loads include the SRAM clock pins, whose
capacitance comes from the same typical views.

Open items
----------

The sign-off run of route-14 ended with SIGNOFF FAIL, and the block is not
signed off. 24 checks passed, routing and drc failed, clocks and electrical
are open, and six checks did not apply to this run (frozen, antenna,
rebuilt, levels, faults and record). Timing is met at every corner in both
modes, and LVS is clean. DRC ran on 105 of the die's 522 windows, as the
sign-off draws them.

The routing and drc checks failed only on rows of ``signoff/pending`` that
had no miss left to cover, and the sign-off fails such a row. They had been
written for route-13's 759 router rule violations and 106 DRC markers
between clock trunk wires and signal wires, and they are removed now. A
run of the routing, drc, clocks and electrical checks alone on the same
build, with the rows removed, passed routing and drc. After
the rule repair, the routing check finds no violation, no short and no open
net, and the DRC deck no marker beyond the rules that stock blocks break
too. The rule repair stage's own router count ended at one M3 spacing
violation at refill buffer macro 1 (run record route-14), which the
sign-off's routing check does not find. The clocks and electrical misses
are open under their rows and keep the block from sign-off, and the own
rule check fails as well. The table gives each open item with its route-14
figure.

The last ``make signoff`` of a clean checkout (run record route-15, at
``9decab5``) failed on two items besides those rows: one M6 short between
net24257 and net24261 at (132.734, 34.896) um, which the routing and LVS
checks count, and hold at FF of -0.374 ps in both modes from
``u_store.g_bank[3].u_queue.g_entry[1].stored_payload[37]`` to the write
data of bank 3's SRAM. Both are open. They were left by the rule repair
stage, which from ``47e7820`` on fails, and saves no database, where its
last run leaves a router violation or an endpoint under 2 ps of hold at SS
or FF. No ``make signoff`` has finished with that stage, so a chip team
should not take route-14's clean routing and hold as holding for a new
build until one has.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - item
     - figure in route-14
     - cause and next step
   * - ``ska:electrical:slew/*``
     - 14 pins over the 320 ps slew limit at SS, 2 at TT and 2 at FF, in
       each mode. The worst are the A inputs of ``place29103`` and
       ``place29104`` at 425.7 ps at SS, and at TT and FF that of
       ``_169440_`` at 391.1 and 377.7 ps (route-13: the same pins)
     - the nets were routed again by the closure rounds beside the router
       violations at the west edge of refill buffer macro 1 (run record
       route-13). Open
   * - ``ska:clocks:slew/*/TT``
     - 19 of 18,904 register clock pins over the 60 ps limit at TT, worst
       108.66 ps at ``u_store.g_bank[10].u_queue.g_entry[1].stored_payload[36]``
       (route-13: 108.65 ps)
     - the pins hang on three gate copies of the store queues that are
       already ICGx8DC, the largest gate, with 11 to 14 loads over up to
       43 um (run record route-13, whose cells route-14 keeps). The copies
       are to be split
   * - ``check_rules.clock_trunk`` (own check)
     - 78 clock trunk wire and via pieces below M6, more than the pin access
       length from a pin of their net, none behind a clock gate (route-13:
       63). The report lists 50 of them, on ``clk_tap_0_1_11_out``,
       ``clk_tap_2_2_1_out``, ``clk_tap_2_2_3_out`` and
       ``clk_tap_3_2_4_out``
     - route-13's 63 came from the ECO's route of three tap nets, and the
       rule repair took two more tap nets off M6 and M7 beside their pins
       (run record route-14). Open

The worst setup slack of route-14 is +8.2 ps at SS and its worst hold slack
+4.8 ps at FF, both in ``func`` (``shift``: +966.7 ps and +4.8 ps). That hold
path ends at an SRAM pin, so its figure is an estimate. The clock figures
are in the Clock section. The sign-off does not time ``scan_en``, and
``make scan-en-hold`` passed on route-14 (Scan section).

Where the figures come from
---------------------------

Each table is to be read again from the next routed run and its sign-off run.
The own checks are those that ``make signoff`` runs beside the sign-off
command, on the same final database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - section
     - read from (route-14)
   * - Outline, rows, macros, M5 and M8 straps
     - route-14's ``build/flow/final.def`` (DIEAREA, ROW, COMPONENTS,
       SPECIALNETS), which has route-7's outline, rows, macro places and
       supply stripes
   * - Pins, supply pins, feedthrough groups
     - route-14's abstract ``views/ska.lef`` (the same file as route-7's) and
       its check against the GDS, ``make check-rules`` on the routed database
       (``views/check_rules.rpt``), the M6 and M7 supply straps of the DEF,
       and the floorplan check on the routed database among the own checks
   * - Port slack, reference registers, insertion, reset wires
     - the sign-off's timing, both modes and three corners (worst path of each
       endpoint and the clock arrival of each register), and its ``clocks``
       check
   * - Clock tree cells, tree stage insertion, ``make clock-report``
     - the tree stage log, which route-14 shares with route-13, and
       ``make clock-report`` on the routed database among the own checks
   * - Port registers
     - an OpenROAD session that read route-14's ``final.odb`` and traced each
       interface port through the logic to its registers, as
       ``make clock-report`` does, with the arrivals from the sign-off's
       timing
   * - Timing model clock pins
     - route-14's ``build/flow/views/ska_ss.lib``, ``ska_tt.lib`` and
       ``ska_ff.lib``
   * - IR drop, pin currents
     - the sign-off's ``ir`` check and its ``ir/VDD.current.csv`` and
       ``ir/VSS.current.csv``, with the M8 to M9 via currents summed under
       each pin
   * - Power
     - the sign-off's ``power`` check (``report.json``) and its power of each
       instance
   * - Scan chains
     - ``views/scan_chains.rpt``, ``make scan-shift`` among the own checks,
       and the sign-off's timing in ``shift``
   * - ``scan_en`` timing
     - ``make scan-en-hold`` among the own checks
       (``build/checks/scan_en_hold_ss.rpt`` and ``scan_en_hold_ff.rpt``)
   * - Threshold voltages
     - ``make vt-share`` among the own checks
   * - Open items
     - ``signoff/pending``, the sign-off's verdict and ``report.json``, and
       ``make check-rules``
