place-6: the write skid, LVT first and ABC's buffers removed
============================================================

place-5 missed setup by 396.6 ps, and its trial global route overflowed. The worst paths all started at the
directory's write register: ``wr_bank`` went east to the 16 bank queues, each queue compared its share with its
free entries, and the AND of the 16 answers (``wr_accept``) came back west to hold D2, the input skid buffer and
the refill engine. That round trip crossed the die twice in one cycle.

.. code-block:: text

   place-5, worst endpoints by group
     240   -396.6  u_directory.wr_bank[] -> u_directory.entry_count[][]
     356   -365.6  u_directory.wr_bank[] -> u_input.skid_head[]
      48   -351.6  u_directory.wr_bank[] -> u_directory.leave_out[]
       4   -338.5  u_directory.wr_bank[] -> u_refill.merge_mask[]
      18   -153.5  u_directory.d1_key[] -> u_directory.d2_hit_count[]
      80   -147.9  u_directory.allocated_valid[] -> u_directory.entry_age[][]

Changes
-------

* RTL: the store has a one-quad skid register behind the write register. A quad that does not fit in its queues
  moves there and goes first in the next cycles, and the directory holds on the registered ``wr_ready`` (the skid
  register is empty) instead of ``wr_accept``. The read sequencer also keeps out bins whose writes wait in the skid
  register. The bench passes unchanged, with the same figures (4.0 records a cycle, 8.0 cycles a group, latency 7).
* RTL: 32 scan ports instead of 20, so 31 clk chains and the APB chain.
* Synthesis maps LVT first (``ASAP7_USE_VT = LVT RVT``). place-5 had 83% RVT cells.
* The floorplan stage removes ABC's buffers (``remove_buffers``, 12,606 of them) before it sizes the outline, and
  repair_design buffers the placed nets.
* Global placement is timing-driven, at a target density of 0.55 instead of 0.62, because place-5 left bands of
  the core empty while the directory and the bank region overflowed.

Results
-------

Commit: the working tree after 1f59105 with the changes above (RTL tree ``rtl/`` as committed in the next
commit). Synthesis gave 110,173 cells (24,408 um2) with 18,855 flops; the outline became 279.936 x 174.960 um
(51.9% after the scan swap).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-5
     - place-6
   * - WNS at SS, placed (ps)
     - -396.6
     - -25.9
   * - TNS (ns)
     - -334.2
     - -0.24
   * - Failing setup endpoints
     - 1832
     - 40
   * - Hold WNS at SS (ps)
     - +19.4
     - +13.8
   * - Trial global route overflow, no extra rounds
     - 205,913 (M2 93,820, M4 88,405, M6 18,045)
     - 70,540 (M2 19,581, M4 43,971, M6 6,843)
   * - Clk scan chains
     - 19 of 968 or 969 flops
     - 31 of 603 or 604 flops
   * - Cell area with macros (um2)
     - 27,069 (54%)
     - 26,662 (54%)

The remaining worst paths start at the new ``skid_valid`` flop, which selects the queue source and so reaches the
read pick through the fit check, inside the store:

.. code-block:: text

       9    -25.9  u_store.skid_valid -> u_store.reading[]
       9    -21.2  u_store.skid_valid -> u_store.bin_onehot[]
      19     -9.3  u_store.skid_valid -> u_store.g_bank[].u_queue.older[]

The trial route figures were both made with ``global_route -congestion_iterations 0`` and a 0.25 adjustment on
M2 to M7, so they compare the two placements and are not the overflow of a finished route.

Congestion
----------

The overflow of place-6 sits in three places, by the congestion report's tiles:

* over and beside the inner bank columns (x 160 to 240 um, y 60 to 180 um), on M4, M2 and M6. The nets named most
  often there are the bank read data ``u_store.g_bank[].ram_read_data``. Lane ``l`` of a beat is the OR of bank
  ``l`` and bank ``l + 8``, which sat in different channels, so 1,024 read bits crossed the inner columns, where
  only M6 runs east to west.
* in and beside the refill channel (x 95 to 145 um, y 0 to 60 um). The nets named most there are
  ``l2r_ret_data``, whose pins were spread under both refill macros, so most of them had to cross a macro to reach
  the channel.
* in the directory (x 40 to 80 um, y 100 to 140 um), a smaller patch of key and victim nets.

place-7 follows from this: the banks of one lane share a channel, the bank channels are wider, the ``l2r_`` pins
sit below the refill channel, and the descriptor pair leaves the refill channel's north end open.
