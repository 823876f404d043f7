place-8: the refill pair moved east, and back
=============================================

place-8 tried one more floorplan change: the refill pair stood at the east end of the west half, so that the
placer would find no room east of it for the refill line registers. The RTL also changed (``out_last`` and
``out_count`` reset, whole-array assignments written per element), which synthesis treats as new logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-7
     - place-8
   * - WNS at SS, placed (ps)
     - -26.5
     - -112.5
   * - TNS (ns)
     - -0.81
     - -21.68
   * - Failing setup endpoints
     - 93
     - 332
   * - Trial global route overflow, no extra rounds
     - 26,208
     - 49,463 (M2 19,455, M4 27,131, M6 2,687)

The refill patch moved east with the pair and stayed over its east macro (x 120 to 160 um, y 20 to 40 um), and the
directory patch grew, because the directory lost room to the descriptor pair that moved with it. The change was
reverted. The worst paths were again from ``skid_valid``, now at -112.5 ps: it selects the queue source for all
330 bits of the write and also fed the fit check. place-9 takes the fit check of both sources in parallel, so
``skid_valid`` only picks one of two answers at the end.
