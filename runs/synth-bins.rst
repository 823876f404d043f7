synth-bins: cell count and the choice of BINS
=============================================

The size was settled at the first synthesis of the full RTL. We ran
ORFS synthesis (WC corner, RVT and LVT, ABC area script, 1176 ps) on the same
RTL (tree of commit ``e83000d``) at both ends of the accepted range of
``BINS``, the 48 case with ``VERILOG_TOP_PARAMS="BINS 48"``.

.. list-table::
   :header-rows: 1

   * - BINS
     - cells
     - flops
     - cell area (um2)
   * - 64
     - 118,449
     - 19,299
     - 25,400
   * - 48
     - 109,315
     - 18,550
     - 24,300

Both are more than twice the plan's estimate of 50,000 cells and 10,400 flops,
so ``BINS`` takes the end of the range nearest the estimate, 48, and the
specification's size estimate is corrected to about 110,000 cells. Of the
cells at 48, about 13,000 are buffers that ABC inserts and about 14,500 are
inverters, most of them on the only output of the plain flops (DFFHQN has QN
alone).

Where the flops go, from the units' own counts: the bin store about 5,500
(mostly 16 write queues of four 71-bit entries), the output unit about 4,400
(eight beats of 543 bits in its FIFOs and port registers), the directory and
input stage about 5,200, the spill engine about 2,200 (the four-line spill
buffer) and the refill engine about 1,800.

The bench was run again at 48 (``signoff run --only bench``): every run
passes, the workload still gives 4.0 records a cycle, and 32 interleaved keys
fall from 3.98 to 3.23 records a cycle because they now spill.
