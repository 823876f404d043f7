route-1: first clock tree and global route of place-9
=====================================================

route-1 took the placed database of place-9 (commit ``6f985d8``) through a first version of the clock tree stage
(``flow/cts.tcl`` as it stood at 01:52 on the day of the run, not the committed one) and then through
``flow/global_route.tcl``. It is a trial: the tree stage was still being developed, and the figures below show
what the next runs must fix. Both stages ran on a scratch copy under ``build/``.

Clock tree
----------

The tree stage builds the ``clk`` trunk from the north pin, an H-tree of its own on M6 and M7 with taps over the
core, leaf clusters from the tree builder under the taps and the SRAM clock pins on the register tree, then
balances the sinks with delay buffers and repairs setup at SS and hold at SS and FF. It took about 30 minutes at
four threads. Its own report, with placement parasitics:

.. code-block:: text

   clk at SS: 18722 sinks, insertion 317.9 / 349.0 / 392.4 ps (min / mean / max), skew 74.5 ps
   pclk at SS: 153 sinks, insertion 124.4 / 127.6 / 131.9 ps (min / mean / max), skew 7.5 ps
   worst slack max -75.4
   worst slack min -33.6
   setup violations: 103, hold violations: 1046

The largest ``clk`` insertion, 392.4 ps, is over the limit of 350 ps, and the mean is over the design target of
300. The skew of 74.5 ps is inside the limit of 80 and over the target of 60.

Global route
------------

.. code-block:: text

   global route: total overflow 0
   global route after repair_design: total overflow 0
   [INFO RSZ-0032] Inserted 1389 hold buffers.
   global route after repair_timing: total overflow 0
   global route ss setup: worst slack -36.8 ps, tns -111.7 ps
   global route ss hold: worst slack 22.2 ps, tns 0.0 ps
   global route ff setup: worst slack 243.3 ps, tns 0.0 ps
   global route ff hold: worst slack 4.0 ps, tns 0.0 ps
   setup violations: 11, hold violations: 0
   Design area 29949 um^2 61% utilization.

The route reached no overflow after ten extra rounds, with the trunk nets held to M6 and M7 and the layer
adjustments of the stage (0.25 on M2, 0.2 on M3 and M4, 0.1 on M5, none on M6 and M7). The whole stage took 53
minutes at six threads and 5.0 GB, most of it in hold repair at two corners.

The remaining setup misses all end on clock gate enables. The worst runs from the directory's D2 into the gate of
the refill line register, and loses 152 ps because the gate's clock pin sits that much earlier in the tree than
the flops that launch its enable:

.. code-block:: text

   398.3  clock network delay (propagated)       u_directory.d2_hit[1]/CLK
   245.7  clock network delay (propagated)       u_refill.u_line_lower_gate.u_cell_11/CLK
   -36.8  slack (VIOLATED)

The clock skew report at global route also gives 595.7 ps of latency for flops behind that gate, so the gated
branches are far longer than the tree stage's own report shows. The next tree must bring the gated branches
down to the limit, for instance with gates nearer their loads and clusters that count a gate's subtree.

Not done
--------

The committed ``flow/detail_route.tcl`` stops at once, because this OpenROAD rejects its layer options
(``DRT-0509 -bottom_routing_layer is deprecated``). A scratch copy that sets the layers with
``set_routing_layers`` instead ran on this database at eight threads, and was stopped by the end of the session
during its third pass:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 104849.
   [INFO DRT-0267] cpu time = 03:01:15, elapsed time = 00:23:38, memory = 22727.13 (MB), peak = 23456.60 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 41337.

At about 20 minutes a pass and 23 GB, a full detailed route of this size needs a session of its own. Fill, GDS,
the views and a sign-off run on a routed design have not been run.

The committed tree stage
------------------------

The committed ``flow/cts.tcl`` ran once more on place-9's database through ``make -f flow/flow.mk -f
flow/cts.mk cts`` at four threads (36 minutes, in a scratch build folder). It splits the 159 clock gates into 734
copies near their registers and balances with 2,023 delay buffers. Its own report, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - clk insertion min / mean / max (ps)
     - 342.0 / 362.9 / 384.0
     - 215.0 / 226.0 / 237.4
   * - clk skew (ps)
     - 42.0
     - 22.3
   * - setup WNS / TNS
     - -92.1 ps / -2.8 ns
     - +238.5 ps
   * - hold WNS / TNS
     - -11.3 ps / -0.07 ns
     - -20.0 ps / -4.3 ns

``make clock-report`` fails ``clk/insertion`` at SS in both modes, as it must. The tap outputs are already about
205 ps from the pin, because M6 and M7 are about 12 ohm/um at SS, so the H-tree needs fewer levels or wider wires
before the insertion can meet 350 ps. Holding the trunks to M6 and M7 is not solved either: with the clock layer
range alone, a clock-only trial left 906 trunk violations in the rule check, and routing the trunk nets first,
restricted to M6 and M7, still left 232 (mostly pin stubs just over the 1.2 um bound). The equivalence and
structure checks have not been run on the netlist with the gate copies.
