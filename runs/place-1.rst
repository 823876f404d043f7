place-1: scan enable buffering at full size
===========================================

The first run of the whole flow on the full design (RTL tree ``aecc0382c360``) synthesised to 116,760 cells, of
which 19,191 are flops, and placed them in a core of 286.848 x 179.280 um. Placed timing at SS read:

.. code-block:: text

   tns max -15790491.0
   worst slack max -1856.7
   worst slack min 19.7
   setup violations: 21516, hold violations: 0

Diagnosis
---------

The worst paths all started at ``scan_en``. repair_design had fixed the slew of its 19,191 loads with a string
of about 30 ``BUFx24`` cells, one after the other, so the last flops saw the enable 2.9 ns after the port:

.. code-block:: text

   470.0  470.0 v input external delay
    44.2  516.7 v input920/Y (BUFx8_ASAP7_75t_R)
    55.0  571.6 v wire6947/Y (BUFx24_ASAP7_75t_R)
    ...
    71.5 2895.4 v load_slew6743/Y (BUFx24_ASAP7_75t_R)
    18.5 2913.9 v u_spill.l2w_data[56]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
   -1856.7   slack (VIOLATED)

The flow's own SDC mode leaves ``scan_en`` free, so that placement and repair see both the functional and the
shift paths. It had given ``scan_en`` an input delay against ``clk``, which held the enable tree to one core
period. In shift, the only mode where the enable changes, it has 6 ns (10 ns less its 4 ns input delay). The
register-to-register paths were a separate matter: their worst was -871.7 ps (4169 endpoints), through the
directory into the enable of a key clock gate.

Fix
---

In the flow's mode ``scan_en`` is now bounded by ``set_max_delay 6000`` from the port, the budget that shift gives
it, and sign-off's modes are unchanged. The repair stage also gained a bounded ``repair_timing -setup`` of five
passes on the worst endpoints. Both were tried on place-1's stitched database before the flow changed:

.. list-table::
   :header-rows: 1

   * - Step on place-1's database
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - as run
     - -1856.7
     - -15790.5
     - 21516
   * - scan_en bound of 6 ns, repair_design
     - -869.2
     - -2108.7
     - 4137
   * - and repair_timing, 5 passes (205 s)
     - -672.4
     - -1625.5
     - 3820

The remaining misses are register-to-register paths in the RTL, taken up in place-3.

Not checked here
----------------

The ``scan_en`` tree is still a chain from repair_design, not a balanced tree. It meets its 6 ns, but its
slew, power and shift hold have not been looked at.
