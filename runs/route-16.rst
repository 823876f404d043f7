route-16: the detailed route again at twelve threads, and the rule repair stage on it
=====================================================================================

route-16 is ``make detail_route THREADS=12`` of a clean checkout of ``e26ceee`` in an empty build folder, on a
machine whose build folders from route-15 were gone, and then the rule repair stage of ``9e46748`` on its
detailed route in a scratch folder. Every stage up to the detailed route has the same inputs at ``9decab5``,
``e26ceee`` and ``9e46748``, so this is the start of ``make signoff`` at the current commit. The ECO, the closure,
finish, the views and the sign-off command did not run, so the short and the hold miss of route-15 are not shown
cleared.

Stages to the detailed route
----------------------------

==========================  ==============  =========================================================
stage                       ended           result
==========================  ==============  =========================================================
synthesis to placed         07:00 (32 min)  ``3_place.odb``
clock tree                  07:33           clk insertion 237.9 / 270.5 / 281.7 ps at SS, skew 43.8 ps
global route                08:03           overflow 0; SS setup +45.1 ps, FF hold +2.1 ps
trunk route                 08:18           1492 trunk wires, 0 router violations, 14.7 minutes
detailed route              10:32           0 violations, 0 trunk pieces below M6, 2 h 09 min, 25.7 GB
==========================  ==============  =========================================================

The detailed route took 2 hours 9 minutes at twelve threads, against 2 hours 47 minutes at eight for route-15's
rebuild. The stage's timing on it reads the same figures as that rebuild's to the digit (below), so the two
layouts are very likely the same, but they were not compared shape by shape.

Rule repair on the detailed route
---------------------------------

The stage ran as a scratch copy whose only change is a timing session on its input before run 1, so that run 1
starts with the hold repair that this timing asks for. The input is the detailed route's database in place of
the closure's, so its FF hold is from before the ECO.

.. code-block:: text

   rule repair timing ss setup: worst slack 11.4 ps, tns 0.0 ps
   rule repair timing ss hold: worst slack 13.8 ps, tns 0.0 ps
   rule repair timing ff hold: worst slack -6.1 ps, tns -18.6 ps
   rule repair timing: 68 hold endpoints under the margin of 5.0 ps
   rule repair timing: 1 edits, 0 nets to route again, 22 hold endpoints under the floor of 2.0 ps
   [INFO RSZ-0046] Found 68 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 57 hold buffers.
   rule repair route: 0 hold endpoints under 5.0 ps after the resizer's hold repair
   rule repair route: 0 endpoints given hold buffers at their pins, 0 left under 5.0 ps
   rule repair route: hold repair added 74 cells (74 BUFx2_ASAP7_75t_R)

The router stopped once with DRT-1231 on the same scan enable pin as in route-15's trials
(``u_output.u_group_fifo.g_entry[0].stored[115]``), and the stage's second attempt, with the wires of 38 nets
around that pin taken off, routed and was timed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 995.
   [INFO DRT-0199]   Number of violations = 0.
   rule repair route: 1492 trunk nets, 0 pieces below M6 before, 3 after
   rule repair route: 0 router violations left, 31.8 minutes
   rule repair timing ss setup: worst slack 10.8 ps, tns 0.0 ps
   rule repair timing ss hold: worst slack 20.9 ps, tns 0.0 ps
   rule repair timing ff hold: worst slack 0.6 ps, tns 0.0 ps
   rule repair timing: hold 0.64 ps at u_refill.u_buffer.g_macro[0].u_macro/wd_in[229]
   rule repair timing: hold 2.83 ps at u_refill.u_buffer.g_macro[0].u_macro/wd_in[201]
   rule repair, run 1: 0 router violations, 0 nets near them, 1 hold endpoints under 2.0 ps

=============================  ======================  ======================
item (flow timing, extracted)  detailed route          rule repair run 1
=============================  ======================  ======================
setup, SS                      +11.4 ps                +10.8 ps
hold, SS                       +13.8 ps                +20.9 ps
hold, FF                       -6.1 ps (22 under 2)    +0.64 ps (1 under 2)
router violations              0                       0
trunk pieces below M6          0                       3
=============================  ======================  ======================

Every figure is the same as in route-15's second trial, so that trial and this one are very likely the same
layout at each step. What is new is the line after the resizer's repair: in the routing session's own timing
(the run's SPEF for the old nets, placement estimates for the nets of the new cells) no endpoint was under 5 ps.
So the resizer did not leave ``wd_in[229]`` under its margin. The margin was lost between that estimate and the
routed wires, by at least 4.4 ps on that pin, and the pin buffers of ``9e46748``, which act on what the resizer
leaves, had nothing to do. The stage then went on to run 2, whose hold repair reads run 1's extracted wires, as
it is built to:

.. code-block:: text

   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   rule repair route: 0 hold endpoints under 5.0 ps after the resizer's hold repair

Run 2's routing had not finished when the working session ended, so whether its routed wires keep
``wd_in[229]`` above the floor is not known, and the stage has not yet ended on this database. A gap of several
ps between the routing session's estimate and the routed wires of new hold buffers can cost each such run a
further run, and the stage allows four.

What did not run
----------------

The ECO, the closure, finish, GDS, the views, the sign-off command and the project's own checks did not run on
this build, and no ``make signoff`` has finished since ``9decab5``. The pin buffers of ``9e46748`` were not
exercised here, since the resizer left no endpoint under its margin in either run. Their mechanics (insertion, names,
legalisation, estimates of the new nets) were run only in a scratch session on this build's clock tree database,
with placement estimates in place of a SPEF.
