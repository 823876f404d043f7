place-9: the fit check of both write sources in parallel
========================================================

place-9 is the placement that the clock tree stage starts from. Its RTL changes the store only: each bank queue
reports its free entries, and the store compares them with the hits of the skid register and of the write register
at the same time. ``skid_valid`` then picks one of the two answers, and one of three precomputed read picks (bins
still waiting in the skid register, in the write register, or neither), instead of feeding both checks through the
330-bit source mux. The floorplan is place-7's. The bench passes with the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-7
     - place-9
   * - Cells after synthesis
     - 110,173
     - 112,859 (12,687 ABC buffers, removed at the floorplan)
   * - WNS at SS, placed (ps)
     - -26.5
     - -3.6
   * - TNS (ns)
     - -0.81
     - -0.005
   * - Failing setup endpoints
     - 93
     - 2
   * - Hold WNS at SS (ps)
     - +16.6
     - +16.0
   * - Trial global route, 30 extra rounds
     - 0 overflow, 11.5 minutes at four threads, 3.1 GB
     - 0 overflow after 29 rounds, 34 minutes at four threads, 3.2 GB, wirelength 1.91 m (place-7: 1.78 m)
   * - Cell area with macros (um2)
     - 26,666 (54%)
     - 27,030 (55%)

The two failing endpoints are inside the directory's D2 loop:

.. code-block:: text

   worst slack max -3.55
        2     -3.6  u_directory.d2_hit[] -> u_directory.entry_count[][]

Timing here is at SS with ideal clocks and placement parasitics, and hold at SS only, so the clock tree and routing
stages still have to show the real figures. The scan chains stay at 603 or 604 flops on ``clk`` and 153 on
``pclk``, the floorplan check passes and ``signoff run --early`` on this database passes its five checks.
