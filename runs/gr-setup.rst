gr-setup: setup margin at global route
======================================

Route-5 lost about 37 ps of setup from its global route to its detailed route, so the global route of the next full
run should read about +40 ps at SS. On route-6's placement with the tree of the clock-spans run (flow ``c390b94``)
it read -29.2 ps. This record gives the causes, found in the 20 worst paths of that database, and three changes to
the tree and global route stages. All runs start from route-6's placed database (``3_place.odb``, found up to date
by its hash) at four threads, and every figure is read on the global route estimate. No detailed route was run.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
   * - base
     - the clock-spans run's ``4_cts.odb`` and ``5_1_global_route.odb``, read again
   * - trial A
     - ``make global_route THREADS=4`` on the base tree, with the setup repair on every endpoint (``75fbac7``)
   * - trial B
     - ``make global_route THREADS=4``, tree stage included, with the launch registers of the directory loop aimed
       20 ps early, on nets shared with other registers, which took a leaf buffer of their own (not committed)
   * - trial C
     - ``make global_route THREADS=4``, tree stage included, with the launch registers on gate copies and leaf
       buffers of their own, and a second setup repair after the changed nets are routed (``05b963c``)

Cause
-----

The global route stage repaired setup with ``-repair_tns 0``, which works on the worst endpoint alone:

.. code-block:: text

   [INFO RSZ-0099] Repairing 1 out of 3308 (0.00%) violating endpoints...
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -231.468 |   -20509.6 |   -52531.8 |   3308 | u_output.port_beat\[312\]$_DFF_P_/D
       final |       0 |    1717 |       20 |      0 |     1 |    +0.0% |  -29.155 |   -12940.7 |    -1061.5 |    712 | u_directory.leave_out\[27\]$_SDFFE_PP0P_/D

It left 98 endpoints failing and 712 under its 45 ps margin. The 20 worst paths, read in a separate OpenROAD session
on the saved database at both corners (clock arrivals with the 5% derates, launch minus capture after the
reconvergence credit):

.. list-table::
   :header-rows: 1

   * - Paths
     - From
     - To
     - Slack (ps)
     - Launch minus capture clock (ps)
     - Data path, of it wire (ps)
   * - 3
     - ``u_directory.d2_same[2][2]``
     - ``leave_out[27]``, ``leave_out[31]``, ``entry_live[19]``
     - -29.2 to -19.1
     - 26.8 to 27.6
     - 1117 to 1128, 71 to 76
   * - 2
     - ``u_directory.leave_out[1]``
     - ``u_free_list.list_bin[2]``, ``[8]``
     - -28.9, -20.6
     - 28.7, 29.4
     - 1097 to 1107, 39 to 42
   * - 3
     - ``u_directory.d1_key[1][22]``, ``d1_key[2][19]``
     - ``d2_hit_count[1][3]``, ``d2_hit_room[2][0]``, ``d2_hit_room[2][3]``
     - -26.1 to -17.0
     - 20.7 to 40.5
     - 1091 to 1114, 62 to 113
   * - 3
     - ``u_directory.allocated_valid[2]``
     - ``leave_spill[4]``, ``entry_live[4]``, ``g_key[10].key[15]``
     - -19.0 to -16.9
     - 24.1 to 37.8
     - 1098 to 1120, 55 to 110
   * - 3
     - ``entry_count[0][94]``, ``d2_hit_bin[1][0]``, ``entry_live[33]``
     - ``u_victim.quarter_value[0][20]``, ``d2_hit[0]``, ``list_bin[0]``
     - -19.1 to -16.7
     - 21.6 to 41.7
     - 1091 to 1105, 28 to 49
   * - 6
     - port ``l2w_ready``
     - ``u_spill`` line gate copies, enable
     - -19.6 to -18.5
     - gate clock at 216 ps
     - about 458 from the pin, 128 to 131

Three causes stand out. First, the data paths are long in cells and short in wire: 15 to 26 cells on each, 184 RVT,
143 LVT and one SLVT cell on the 20, and wire delay 3 to 10% of the data delay. Sizing and threshold swaps on every
failing endpoint have room there. Second,
all 14 directory paths launch late and capture early, 21 to 42 ps apart after the reconvergence credit, at the
edges of the tree's 34.3 ps of skew. Their launch registers have far more time at their own inputs than at their
outputs (worst slack at D and at Q, base):

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock at SS (ps)
     - Slack at D (ps)
     - Slack from Q (ps)
   * - ``d2_same``
     - 262.5 to 278.0
     - +298.5
     - -29.2
   * - ``d1_key``
     - 256.5 to 268.4
     - +93.1
     - -26.1
   * - ``allocated_valid``
     - 273.4 to 273.8
     - +284.9
     - -19.0
   * - ``prev_bin``
     - 258.5 to 276.0
     - +296.8
     - -15.5
   * - ``d2_size``
     - 262.4 to 275.6
     - +173.0
     - -10.8

The balance padded them to the common target all the same. The branch of ``d1_key[1][22]`` has a delay buffer in
front of its tap group, and that of ``d2_same[2][2]`` one in front of its gate copy:

.. code-block:: text

   53.0    7.5  200.3 ^ clk_delay35761/A (BUFx2_ASAP7_75t_SL)
   20.2   27.7  228.1 ^ clk_delay35761/Y (BUFx2_ASAP7_75t_SL)
   ...
   25.9    2.4  222.0 ^ clk_delay36426/A (BUFx2_ASAP7_75t_SL)
   17.8   23.7  245.7 ^ clk_delay36426/Y (BUFx2_ASAP7_75t_SL)

Third, the key fan-out starts at a scan flop that the flow does not resize (``SDF*`` is not used), and its net is
long. ``d1_key[1][22]`` drives 14.2 fF at a 183 ps edge and takes 138 ps from its clock, ``d2_same[2][2]`` 10.6 fF
and 129 ps. The ``l2w_ready`` paths end at clock gate copies, which are clocked ahead of their registers (216 ps
with the early derate) and need 40.5 ps of setup, after three BUFx12 in series that the electrical repair added
(``load_slew36892``, ``load_slew36891``, ``wire36890``, 202 ps with their wires).

Changes
-------

The global route's setup repair now works on every endpoint under its margin (``-repair_tns 100``, commit
``75fbac7``). On the base tree (trial A) it sized 46 cells up, swapped 1,012 to a faster threshold voltage and
added 220 buffers, and the stage read +34.6 ps:

.. code-block:: text

   [INFO RSZ-0099] Repairing 3308 out of 3308 (100.00%) violating endpoints...
       final |       0 |    1058 |      220 |      1 |    11 |    +0.1% |   34.620 |   -12366.7 |        0.0 |     20 | u_directory.g_key\[19\].u_key_gate.u_cell_1/ENA
   global route ss setup: worst slack 34.6 ps, tns 0.0 ps

Of the 28 endpoints still under 45 ps, 24 start at ``allocated_valid``, ``d1_key``, ``d2_size`` or ``wr_valid``,
launched at 281 to 294 ps with the derate, and the inputs of all of them keep 91 ps or more.

The tree stage (``flow/cts.tcl``) now aims 166 launch registers of the directory loop 20 ps early. They are
``d1_key``, ``d2_same``, ``d2_size``, ``d2_prev_match``, ``allocated_valid``, ``prev_bin``, ``prev_live`` and
``wr_valid``, whose paths out fell short of the margin in the base or in trial A while their inputs had 91 ps or more.
They are split from the other registers onto gate copies and leaf buffers of their own, and the balance counts
them 20 ps later than they arrive, so their branches stop that much short of the target.

Trial B kept them on their shared nets and gave the other registers a leaf buffer. The gate outputs then drove a
buffer and registers at once, became trunk nets, and the global route left 40 guide boxes below M6 outside their
pins' gcells on 8 nets (``u_directory.d2_clk_6``, ``d2_clk_1``, ``d2_clk_8`` and five more). Trial B also showed
the repair's estimate running ahead of the routes: its table ended at +40.4 ps, and after the changed nets were
routed the stage read -19.4 ps on one ``d1_key[0][21]`` fan-out net, with 94 ps of wire delay to one load:

.. code-block:: text

       final |       0 |    1170 |      212 |      3 |     8 |    +0.1% |   40.424 |   -12366.7 |        0.0 |      2 | u_directory.flush_pick_bin\[1\]$_DFF_P_/D
   global route ss setup: worst slack -19.4 ps, tns -26.9 ps

   8   45.8  115.6   62.0  391.9 v place31940/Y (BUFx5_ASAP7_75t_R)
            293.5   94.2  486.1 v _106176_/A (INVx2_ASAP7_75t_SL)

So the global route stage now repairs setup a second time, on the estimate of the routed changes, and routes what
that second repair changed.

Results
-------

Trial C read, in its log:

.. code-block:: text

   [INFO RSZ-0099] Repairing 2720 out of 2720 (100.00%) violating endpoints...
       final |       0 |    1060 |      182 |      2 |     6 |    +0.1% |   25.504 |   -12366.7 |        0.0 |     38 | u_directory.d1_payload\[1\]\[10\]$_DFF_P_/D
   [INFO RSZ-0099] Repairing 50 out of 50 (100.00%) violating endpoints...
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -5.322 |   -12372.1 |       -9.5 |     50 | u_directory.d2_hit_count\[0\]\[5\]$_DFF_P_/D
       final |       0 |      43 |        1 |      0 |     0 |    +0.0% |   45.070 |   -12366.7 |        0.0 |      0 | u_store.g_bank\[5\].u_queue.older\[7\]$_SDFFE_PP0P_/D
   global route after repair_timing_again: total overflow 0
   trunk_guides: 1334 trunk nets, 19747 guide boxes below M6, 19747 of them in a gcell of the net's own pins, 0 outside on 0 nets
   global route ss setup: worst slack 45.1 ps, tns 0.0 ps
   global route ff hold: worst slack 2.5 ps, tns 0.0 ps

The first repair again ran ahead of the routes (+25.5 ps on its estimate, -5.3 ps once routed), and the second
repair closed the gap. The ten worst endpoints now lie between +45.1 and +46.5 ps, in the store's write queues and
the directory, and none starts at the listed launch registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - trial A
     - trial B
     - trial C
   * - flow
     - ``c390b94``
     - ``75fbac7``
     - not committed
     - ``05b963c``
   * - tree stage, clk at SS (min / mean / max, skew)
     - 242.0 / 258.5 / 270.5 ps, 28.5 ps
     - base tree
     - 230.9 / 258.5 / 270.5 ps, 39.7 ps
     - 231.8 / 258.5 / 270.6 ps, 38.8 ps
   * - tree stage, worst setup / hold, hold buffers
     - +1.8 / +7.6 ps, 5,546
     - base tree
     - +1.1 / +7.6 ps, 5,628
     - +1.7 / +7.6 ps, 5,611
   * - global route setup at SS, WNS / TNS
     - -29.2 ps / -1.06 ns
     - +34.6 ps / 0
     - -19.4 ps / -0.03 ns
     - +45.1 ps / 0
   * - setup endpoints failing / under 45 ps
     - 98 / 712 (the repair's count)
     - 0 / 28
     - 2 / 14
     - 0 / 0
   * - hold at FF / SS, WNS
     - -3.3 / +14.1 ps
     - -3.3 / +14.1 ps
     - 0.0 / +16.7 ps
     - +2.5 / +23.4 ps
   * - overflow
     - 0
     - 0
     - 0
     - 0
   * - trunk guide boxes below M6 outside pin gcells
     - 0
     - 0
     - 40 on 8 nets
     - 0
   * - clk at SS, global route estimate (min / mean / max, skew)
     - 250.8 / 266.4 / 285.1 ps, 34.3 ps
     - 250.8 / 266.4 / 285.1 ps, 34.3 ps
     - 238.5 / 266.4 / 280.5 ps, 42.1 ps
     - 238.9 / 266.3 / 285.4 ps, 46.4 ps
   * - clk at FF, global route estimate (min / mean / max, skew)
     - 176.5 / 189.5 / 202.3 ps, 25.8 ps
     - 176.5 / 189.5 / 202.3 ps, 25.8 ps
     - 171.9 / 189.5 / 201.9 ps, 30.0 ps
     - 171.9 / 189.5 / 202.0 ps, 30.1 ps
   * - design area
     - 28,406 um2
     - 28,427 um2
     - 28,440 um2
     - 28,426 um2
   * - tree stage / global route stage, minutes
     - 20.5 / 14
     - base tree / 24.0
     - 17.6 / 24
     - 20.5 / 25.4

The base figures are the clock-spans run's, and its worst paths were read again here. Trial C ran with the flow
of ``05b963c``. The commit after it corrects the figures in a comment of ``flow/cts.tcl`` and changes no command,
but the stage's hash changes with it, so ``make`` builds the tree again.

The clk figures at global route come from separate OpenROAD sessions on each saved ``5_1_global_route.odb``, one for
each corner, read with the tree stage's clock arrival procedure (mean of early and late arrival at each register
and SRAM clock pin).

What is open
------------

No detailed route, ECO or sign-off was run on trial C, and neither was the clock report of the tree stage (``make
clock-report-cts``). Route-5 lost about 37 ps from its global to its detailed route, and whether this run keeps its
+45.1 ps is not known.

The launch lead widens the clock's skew. At the tree stage clk reads 38.8 ps at SS against 28.5 ps, and at global
route 46.4 ps against 34.3 ps, since the 166 launch registers now arrive up to 34 ps before the target where the
rest arrive within 14 ps of it. The clock report's limit is 80 ps on the routed design, and route-5's routed skew
was 67.3 ps. The report counts the lead as skew like any other, so a routed skew near the limit would have to be
read with that in mind.

We did not run the second repair without the lead, so the share of each in trial C's gain is not known. The first
repair ended at +34.6 ps on the base tree and at +25.5 ps on trial C's tree, where it started from 2,720 endpoints
under the margin instead of 3,308.

The launch registers are named in ``flow/cts.tcl`` by a pattern on the frozen RTL's instance names. The stage
prints how many it finds (166), but it does not stop when the pattern matches none.

``u_store.skid_mask[1]`` launched at 296.9 ps with the derate in trial A and B, the latest launch among the worst
paths, and is not on the list. The ``l2w_ready`` paths into the spill line gates no longer fail. Whether the repair rebuilt
their three BUFx12 in series was not checked, and the gate copies are still clocked ahead of their registers.

The global route stage does not repair hold. FF hold reads +2.5 ps here, and the ECO stage repairs hold on the
extracted wires. The global route stage now takes 25 minutes at four threads instead of 14. Trial A changed only
the repair and took 24 minutes, so nearly all of the added time is the setup repair's.
