Design review
=============

The plan was reviewed before the RTL was written, by reading it against the
requirements and working concrete cases through it. A second reading of the
plan later added three cases (13 to 15), and a review of two later changes
(the store's write skid register and the bank columns' arrangement) added
cases 16 to 19. Cases 20 and 21 were found at the block's ports after layout. Each row gives the failing case, its
severity, the fix that the specification now carries, and the run or check
that covers it. A run named in the last column is a run of the top-level
testbench (see the test plan); "open" means no run covers it yet.

Function
--------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Sixteen keys arriving one record each fill their bins in step. With
       slot ``s`` in bank ``s mod 16`` every write of four cycles lands in
       one bank, and input falls to one record a cycle.
     - high
     - The slot-to-bank map is rotated by bin number inside each half of
       the banks, so bins 0 to 15 at one slot use all 16 banks.
     - runs ``interleave`` and ``keysets`` (records per cycle)
   * - 2
     - A bin evicted for a new key is reused at once, and the new key's
       records are written before the spill read has taken the old ones, so
       one key's records are lost and the other's duplicated.
     - high
     - A bin is free only once the last read of its records has passed the
       bank port. Eviction runs ahead of need, and D2 holds a quad that finds
       no free bin.
     - run ``spill`` (every record out exactly once)
   * - 3
     - The quad in D1 matches a bin that the quad in D2 fills, or that is
       evicted or flushed in the same cycle, and its record is written into a
       bin its key no longer holds.
     - high
     - D2 masks D1's matches with the registered vector of bins that left
       in the previous cycle, and bins matched by the quad in D2 are kept out
       of victim choice and timeout flush.
     - run ``hazards``
   * - 4
     - The free list, found a cycle ahead, still shows the bins that the
       quad in D2 is allocating, so the next quad is given the same bin.
     - high
     - The eight lowest free bins are found, and D2 skips those that the
       previous quad allocated.
     - run ``hazards`` (back-to-back new keys, a repeated new key)
   * - 5
     - With ``l2w_ready`` low, the refill engine reads a chunk whose lines are
       still in the spill buffer and merges stale data.
     - high
     - A third descriptor pointer marks chunks whose last line was accepted.
       Only those can be fetched, and an entry is reused only after all its
       reads were accepted.
     - run ``l2w_stall``; the testbench's L2 model checks the order
   * - 6
     - All bins taken and 512 descriptors logged: the held quad waits for a
       bin, the eviction for a descriptor and the oldest chunk's merge for
       the directory.
     - high
     - While the directory holds a quad the refill engine emits instead of
       merging, and it fetches whenever the table is nearly full.
     - run ``descfull``
   * - 7
     - Registers behind a clock gate that opens only on their load enable
       keep their values through a synchronous reset.
     - medium
     - Every clock gate in front of a group with a reset opens while the
       reset is asserted.
     - runs ``reset`` and ``reset_sweep``; four-state simulation after reset (open)
   * - 8
     - With a synchronous reset the port flops clear one edge after the logic,
       so a quad or a beat moves in the first reset cycle.
     - medium
     - The port handshake flops are reset one stage earlier and released
       with the logic. The interface document says what the east port shows
       when a reset cuts a group.
     - runs ``reset`` and ``reset_sweep`` (a reset in each beat of a group,
       APB resets at four phases of ``pclk`` with a read in flight)
   * - 9
     - After a core reset the input opens before the configuration returns
       from the APB side, and a spill can go to a base that was never
       programmed. After an APB reset the defaults reach a running core.
     - medium
     - A configuration-valid bit, ``in_ready`` held low after a core reset
       until the registers arrive, and no spill while the bit is clear.
     - runs ``reset`` and ``reset_sweep`` (first access after each reset, APB reset alone,
       ``STATUS`` read through core resets with the spill base not programmed)
   * - 13
     - A quad held in D2 for lack of a bin keeps its stored match on a bin
       that leaves while it waits. Once the registered vector no longer
       names that bin, the match counts again and the record is written into
       a bin that has left.
     - high
     - Bins evicted or flushed are masked out of D1's matches in the same
       cycle, and bins used by the quad in D2 stay out of victim choice and
       flush while it waits, so a held quad's matches stay valid. RTL
       assertions check the second rule.
     - run ``hazards`` (holds starting one cycle after a fill, an eviction
       and a flush)
   * - 14
     - A single spilled chunk waits in the L2 for ever once input stops,
       because the timeout scans only the directory and the refill threshold
       is never reached.
     - high
     - The refill threshold is defined on free bins, and the oldest chunk is
       fetched once it has waited one group timeout, whatever the threshold.
     - run ``spill`` (a single chunk, then idle input, then a busy
       directory)
   * - 15
     - With a spill threshold of 0 to 3 a quad that needs new bins can wait
       for ever, because eviction starts only below the threshold.
     - high
     - Eviction also runs whenever D2 holds a quad for lack of a bin.
     - run ``spill`` (thresholds 0 to 3, four new keys, timeout off)
   * - 16
     - The pick rule read "not a bin whose writes wait in the write stage or
       the skid register". Read strictly, the normal pick moves a cycle and
       the latency becomes eight; read as "only while ``wr_ready`` is low",
       a bin whose last write goes into the skid register is read before
       its write reaches the queue, and slot 31 comes from the SRAM.
     - low (text)
     - The specification states the rule by where the writes are after the
       edge: a bin can be picked in the cycle its last writes enter the
       queues. The RTL already chose among the three cases this way.
     - run ``hazards`` (a bin filled behind a refused write, every bin and
       lane)
   * - 17
     - A quad that waits two or more cycles in the skid register for a bank
       queue pushes its group's first beat past eight cycles, with no port
       back-pressure, spill or refill.
     - low (text)
     - The specification counts skid holds as contention, like port
       back-pressure, and says the bound of eight holds for a hold of one
       cycle. The combinational hold before the skid register gave the same
       figure.
     - run ``workload`` (no bank stalls, latency 7); not measured with holds
   * - 18
     - The interface table said D2 holds whenever ``wr_ready`` is low, while
       the directory holds only when its write register is also full.
     - low (text)
     - The specification says D2 holds if the register is full.
     - run ``hazards``
   * - 19
     - The east strip of 10.8 um cannot hold the output FIFOs' 4,300 flops
       that the plan put there.
     - low
     - The specification says the FIFOs spread into the east channel, the
       column gaps and the area south of the columns, as run place-9 shows.
     - runs place-7 and place-9 (trial global route without overflow)
   * - 20
     - With the spill threshold at ``BINS`` or more (every value to 127 is
       legal), every ``LIVE`` bin is evicted as soon as the spill engine is
       ready. The bin that a refill lookup found is evicted before the merge
       quads arrive, they take a new bin that is evicted in turn, and one
       key's 62 records go round between the bins and the L2 for ever.
     - high
     - The directory keeps the bin that the lookup found out of the victim
       search and the flush until the last merge quad has left D1. A bin
       leaving in the lookup's cycle is no hit.
     - run ``refill_loop``
   * - 21
     - The spill base is changed during a core reset, and ``STATUS`` read
       17 ``pclk`` cycles later shows no descriptor, so software reuses the
       old region. A transfer that started early in the reset is captured
       at the release with the old base, and the first chunks go there.
     - high
     - A core reset holds the core's acknowledge high, so the APB side
       starts the transfer only after the release and loads the registers
       as they stand then.
     - run ``reset`` (its ``reset_config`` cases)

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 10
     - The four south macros in one row take 100 um of the 113 um west half
       and leave no channel for about 1,300 pins on one edge of each macro.
     - high
     - The refill pair faces a channel of about 40 um on the south edge, and
       the descriptor pair forms a second facing pair above it.
     - floorplan check in CI (keep-outs, orientation); global route
       overflow (open)
   * - 11
     - The outline is sized from plain flops, and the scan swap afterwards
       starts placement at 55 % instead of 52 %.
     - medium
     - The outline is sized with every flop counted as a scan flop.
     - floorplan check (utilisation after the scan swap)
   * - 12
     - About 1,860 signals cross the bank columns east to west where only M6
       passes over the macros, and spill data crosses them twice.
     - medium
     - The spill write buffer and the ``l2w_`` registers sit south of the
       bank columns, and each column has a gap of about 19 um.
     - placement congestion map; global route overflow (open)
