route-12: the first layout of the refill merge protection
==========================================================

route-12 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in an empty build folder, first from ``609f869`` and
then from ``f5b587a``, the RTL in which the directory keeps the bin that a refill lookup found out of eviction and
flush until the merge has passed D1. It is the first layout of that RTL.

Synthesis and placement
-----------------------

From ``f5b587a``, synthesis and placement took 21 minutes (10:33 to 10:53 on the machine's clock), pinned to seven
cores. Placement read (``build/flow/logs/3_place.log`` and ``3_1_global_place.log``):

.. code-block:: text

   [INFO GPL-0047] Routability iteration weighted routing congestion: 0.9831
   worst slack max 54.5
   worst slack min 15.0

route-9's placement, of the RTL before the change, read a weighted congestion of 0.9628 and a setup slack of
+43.3 ps. The first try from ``609f869`` gave 111,565 cells after synthesis.

The tree stage's scan_en split
------------------------------

The tree stage failed twice from the same placement of ``609f869``, with no message in its log after
``step scan order``, and OpenROAD's exit status was 139 (signal 11). A copy of ``flow/cts.tcl`` that wrote the
database before ``split_scan_enable_nets`` and a script that ran the split alone on it showed the cause: the split
inserted BUFx8 after BUFx8 on one net at one point,

.. code-block:: text

   debug insert_buffer -net net8700 -load_pins scan_enable14093103/A -buffer_cell BUFx8_ASAP7_75t_R -buffer_name scan_enable -location {69.173 16.2}
   debug insert_buffer -net net8700 -load_pins scan_enable14093104/A -buffer_cell BUFx8_ASAP7_75t_R -buffer_name scan_enable -location {69.173 16.2}

A net with loads far away also had a load at its driver's own point. The halfway point of that load is the load
itself, and the test that a macro had not pushed the point back passed at a distance of 0, so every round put
another buffer there and looked at the net again. ``a5b60f3`` gives no halfway buffer to a load within the span
bound of its driver, asks the halfway point to be nearer the driver than three quarters of the way too, and splits
a net at most 16 times. On the database written before the split, the split then took 13 s and inserted 1519
buffers, with no net left at the cap (route-9: 1525). That database is of ``609f869``'s placement.

What did not run
----------------

``make signoff`` from ``a5b60f3`` found synthesis and placement up to date by their hashes and started the tree
stage at 14:33; the end of the working session stopped it. The tree, the routes, the ECO, the finish stage, the
views, the sign-off command and the own checks have not run on this RTL. Timing with the new ``merge_active`` and
``merge_target`` paths is known only from the placement estimate above.
