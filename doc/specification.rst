Moray-SKA shader-key accumulator: specification
================================================

The shader-key accumulator sits in the thread dispatch unit between the SM
array and the warp launcher. It takes continuation records from the west edge,
four a cycle, and sorts them by shader key into bins of 32 records. A full bin
leaves on the east edge as one group of four 536-bit beats. When a new key
finds no free bin, the least-full partial bin is spilled to the L2 over the
south edge and logged in a descriptor table. Spilled chunks are fetched back
later and merged into the key's live bin, or sent out as a partial group when
the key holds no bin. An APB slave on its own clock holds the group timeout,
the thresholds and the spill base address.

The block is one flat level, ``ska``, clocked by ``clk`` at 850 MHz (1.176 ns)
except for the APB slave on ``pclk`` (100 MHz, unrelated to ``clk``). The port
and register tables are in the interface document; this document describes
how the block works inside, its floorplan and its clocking.

A record is a 24-bit key and a 64-bit payload (thread ID, payload address and
flags). The bin store holds only payloads, because the key of every record in
a bin is the bin's key, held in the directory.

Sizes and parameters
--------------------

=====================  =======  ==========================================
name                   value    meaning
=====================  =======  ==========================================
``BINS``               48       bins in the directory (48 to 64 accepted)
``SLOTS``              32       records in a bin, and in a full group
``BANKS``              16       bin store banks, fakeram7_128x64
``QUEUE_DEPTH``        4        write queue entries in each bank
``DESCRIPTORS``        512      descriptor table entries
``CHUNK_SLOTS``        16       chunks of four lines in the refill buffer
``STORE_FIFO_DEPTH``   4        beats of the group FIFO in the output unit
``EMIT_FIFO_DEPTH``    2        beats of the emit FIFO in the output unit
``SCAN_CHAINS``        32       31 chains on ``clk``, one on ``pclk``
=====================  =======  ==========================================

The constants live in ``ska_pkg``. ``BINS`` is a parameter of ``ska`` and of
the units that depend on it.

Units
-----

=================  ==========================================================
module             contents
=================  ==========================================================
``ska_input``      input register and two-entry skid buffer at the west edge
``ska_directory``  bin entries, lookup and allocation pipeline (D1, D2),
                   victim choice, timeout scan, refill lookup port
``ska_store``      16 banks, write queues, read sequencer, read crossbar
``ska_output``     group and emit FIFOs, arbiter, output register and skid
                   buffer at the east edge
``ska_spill``      spill line buffer, ``l2w_`` channel, descriptor table
``ska_refill``     descriptor walk, ``l2r_`` channel, refill buffer, merge
                   and emit
``ska_apb``        APB registers on ``pclk`` and the configuration and status
                   handshakes into and out of ``clk``
wrappers           ``ska_sram_128x64``, ``ska_sram_256x64``,
                   ``ska_sram_64x256``, ``ska_clock_gate``, ``ska_sync``
=================  ==========================================================

Record flow
-----------

The normal path of a quad, with no contention, is a pipeline of one stage a
cycle. Cycle 0 is the cycle in which the quad is in the input register.

=====  ====================  ==============================================
cycle  stage                 work
=====  ====================  ==============================================
0      input register        quad captured at the west edge
1      D1                    keys compared with every entry and with the
                             keys of the quad in D2, and with each other
2      D2                    bin chosen for each record, slots ranked,
                             counts written back, full bins marked
3      write stage           writes enter the bank queues, or the skid
                             register; the read sequencer may pick a bin
                             marked full in cycle 2 whose writes enter the
                             queues at this edge
4      bank read             SRAM read, or data taken from a bank queue
5      read crossbar         lanes rotated into slot order, lanes beyond
                             the count cleared, beat into the group FIFO
6-7    output                FIFO to output register, ``out_valid``
=====  ====================  ==============================================

So a group's first beat can appear on the port seven cycles after its last
record was in the input register, one cycle inside the requirement of eight.
A bank queue that refuses the quad adds a cycle for each cycle that the quad
waits in the skid register, so the bound of eight holds for a hold of one
cycle and is exceeded by longer ones, which are contention.

Input stage
~~~~~~~~~~~

``in_ready`` comes from a flop. The input register and a two-entry skid buffer
let the directory stall without a combinational path back to the port. A quad
with ``in_mask`` zero is accepted and dropped. Record ``i`` of a quad is
``in_key[24i+23:24i]`` with ``in_payload[64i+63:64i]``, valid where
``in_mask[i]`` is set. ``in_ready`` stays low from a core reset until the
configuration has arrived from the APB side.

Bin directory
~~~~~~~~~~~~~

Each of the ``BINS`` entries holds a key, a fill count (0 to 32), a state and
an idle age. The states are:

=============  =============================================================
state          meaning
=============  =============================================================
``FREE``       no records, can be allocated
``LIVE``       holds 1 to 31 records of its key and takes more
``OUT``        full, or flushed by the timeout, waiting to be read out to the
               east port
``SPILL``      evicted, waiting to be read into the spill engine
=============  =============================================================

A bin leaves ``OUT`` or ``SPILL`` for ``FREE`` only when the store reports
that the last read of its records has passed the bank read port. Its key and
count stay unchanged until then, and the store and the spill engine read them
from the directory.

D1 compares the keys of the quad with every entry's key (entries in ``LIVE``
only), with the keys of the quad now in D2, and with each other. It uses
registered values only. The quad comes from the input stage, or from the
refill engine when a chunk is merged. A merge quad has priority.

D2 takes the registered compare results and, for each distinct key of the
quad, picks its bin in this order:

1. the bin that the previous quad (the one in D2 a cycle earlier) left as the
   key's bin, if that bin is still ``LIVE``;
2. the entry that D1 matched, masked by the registered vector of bins that
   left ``LIVE`` in the previous cycle (filled, evicted or flushed);
3. a new bin from the free list.

Records of one key in a quad take consecutive slots in lane order (lane 0
first). When a key's records overflow its bin, the first ones fill it to 32
and the rest are carried into a new bin of the same key. A bin that reaches 32
goes to ``OUT`` in the same cycle. So a quad needs at most four new bins.

The free list holds the eight lowest-numbered ``FREE`` bins, found a cycle
ahead from the registered states. D2 skips the bins that the previous quad
allocated, so when eight bins were free at least four remain and no bin is
given twice. Because a quad always takes the lowest bins offered to it, the
skip is a shift of the list by the previous quad's allocations, with a bin
freed two cycles earlier put first where it falls among them. Assertions
check that every candidate is ``FREE`` and none was allocated by the previous
quad.

D2 holds its quad (and D1, and through the skid buffer the input) when a
record needs a new bin and none is left in the free list, or when the write
stage cannot take the previous quad's writes.

A bin can leave ``LIVE`` in three ways, and each is closed against a stale
match:

* a bin filled by the quad in D2 is covered by the compare with that quad's
  keys, so the next quad takes the bin the previous one left for the key and
  never falls back to its D1 match;
* a bin evicted or flushed in a cycle is masked out of D1's matches in that
  same cycle, so a quad never enters D2 with a match on it;
* bins that the quad in D2 matches or allocated are kept out of the victim
  search, the victim re-check and the timeout flush for as long as the quad
  stays in D2, held or not.

So a quad held in D2 keeps valid matches however long it waits, and no
record is written into a bin that has left. Assertions in the RTL check that
no bin used by the quad in D2 is evicted or flushed.

The victim is the ``LIVE`` bin with the lowest count, lowest number first on
a tie, found by a minimum search in four register stages and checked again
before use (still ``LIVE`` and not used by the quad in D2). The quad's bins
are left out of the search itself too, because a held quad whose own bin is
the least full would otherwise block every eviction. A bin is evicted when the spill
engine is ready and either fewer bins are ``FREE`` than the spill threshold,
or D2 holds a quad for lack of a bin. The second rule makes eviction happen on
demand whatever the threshold, including a threshold of 0.

Each bin's idle age counts ticks of 16 core cycles since a record was last
added, and saturates at 255. A ``LIVE`` bin whose age has reached the group
timeout (when the timeout is not 0) is flushed: it goes to ``OUT`` with its
count, and leaves as a partial group. The timeout scan registers the
lowest-numbered expired bin and checks it again in the next cycle, so it
flushes at most one bin a cycle. An age restarts when D2 takes the bin, held
or not.

The refill engine asks the directory whether a key holds a ``LIVE`` bin
through a lookup port that compares one key with every entry. The answer is
registered, and a bin evicted or flushed in the same cycle does not count as
a hit. The bin that the lookup found is kept out of the victim search, the
victim re-check and the timeout flush from the lookup until the chunk's last
merge quad has left D1, after which the quad's own protection in D2 takes
over. Without this a spill threshold at or above ``BINS`` (every value up to
127 is legal) evicts the bin before the merge quads arrive, the quads take a
new bin, that bin is evicted in turn, and the key's records go round between
the bins and the L2 for ever. The bin can still fill before the quads arrive
(for example from the input). It then leaves as a full group and the rest of
the chunk takes a new bin, which stays protected until the merge ends.

Bin store
~~~~~~~~~

Slot ``s`` of bin ``b`` is in bank ``8 x ((s/8 + b) mod 2) + ((s + b/2) mod
8)`` at address ``2b + s/16`` (integer division). A beat of a group is eight
consecutive slots ``8k`` to ``8k+7``, which lie in one half of the banks at one
address, so a beat is one read of eight banks. Lane ``l`` of that half holds
slot ``8k + ((l - b/2) mod 8)``, and the read crossbar rotates the lanes back
into slot order. The rotation by bin number spreads keys that fill in step:
bins 0 to 15 at one slot use all 16 banks.

Each bank has a write queue of four entries that takes up to four writes a
cycle. The write stage puts the whole quad's writes into the queues in one
cycle or none. When any bank would overflow, the quad moves into a one-quad
skid register in the store, which goes first in the next cycles, and the
directory holds while the skid register is full. The directory sees only that
registered state, so the queue fit check stays inside the store. A
read has priority over a write at its bank. A read whose address is in the
bank's queue takes the data from the queue and removes that entry, because
the read ends that slot's life.

The read sequencer picks one leaving bin at a time, ``SPILL`` first, then
``OUT`` by lowest number, and reads it one beat a cycle: four beats for a full
group, ``ceil(count/8)`` for a partial one. A bin can be picked in the cycle
in which its last writes enter the queues. The write register's bins are kept
out while that quad is refused or waits behind a skid entry, and the skid
register's bins while the skid entry does not fit. A group beat is issued only when the
group FIFO has a free entry counting beats in flight, and a spill beat always
has room because the spill engine takes one chunk at a time. After the last
beat's read, the sequencer frees the bin. Lanes at or beyond the count are
cleared to zero.

Output
~~~~~~

The output unit holds a four-beat FIFO for groups read from the store and a
two-beat FIFO for chunks emitted by the refill engine. Each returns a credit
to its source when a beat leaves. An arbiter takes whole groups from the two
FIFOs in turn, so no beat of another group comes between a group's beats. The
east port is an output register and a skid buffer, so ``out_ready`` meets only
flops.

Spill engine
~~~~~~~~~~~~

The spill engine takes one chunk at a time. It is ready when it is idle, the
configuration is valid and the descriptor table has a free entry. An evicted
bin's beats go into a line buffer of four 512-bit lines, and each line is
written to the L2 at ``spill base + 4n + line`` (line addresses, chunk ``n`` is
the descriptor's index). A chunk of ``c`` records takes ``ceil(c/8)`` lines.

The descriptor table is a circular queue of 512 descriptors (key 24 bits, line
address 34, count 6) in spill order, with three pointers:

==========  ================================================================
pointer     advances when
==========  ================================================================
allocate    a bin is evicted and its descriptor index is taken
complete    ``l2w_`` has accepted the chunk's last line
fetch       the refill engine has had every read request of the chunk
            accepted, which frees the entry
==========  ================================================================

Only descriptors between fetch and complete can be fetched, so a refill read
never overtakes the write of its chunk.

Refill and merge
~~~~~~~~~~~~~~~~

The refill engine fetches the oldest complete descriptor when the refill
buffer has a free chunk slot and any of these holds:

* at least the refill threshold of bins are ``FREE``;
* the descriptor table holds 480 or more entries;
* the group timeout is not 0 and a complete descriptor has waited that many
  ticks with no fetch started (ticks are counted while the timeout is 0 too,
  so a chunk that has waited long is fetched at once when the timeout is
  turned on).

The third rule gives every spilled record a bounded time in the L2. A timeout
of 0 turns it off, as it turns off the flush of partial bins. A chunk fetched
back either joins the bin its lookup found, fills a bin, or is emitted, so
once the input stops every record leaves within a bounded time while the
timeout is on, and the L2 ports come to rest at any register values.

It issues one ``l2r_`` request for each line of the chunk. Returns come back
in request order and fill the chunk slot. Complete chunks are then handled in
fetch order. If the key holds a ``LIVE`` bin and the directory holds no quad,
the chunk is merged: its records enter D1 as quads of one key, ahead of the
input, into the bin that the lookup found. Otherwise it is emitted to the east
port as a partial group. While the
directory holds a quad the engine emits rather than merges. This includes a
chunk whose merge has begun: its records not yet sent to D1 leave as a partial
group of their own (1 to 28 records), moved down to lane 0. So the refill buffer keeps draining
while a quad waits, and fetches, which free descriptors for the evictions that
the held quad needs, can go on. Without this, a held merge quad, a full
descriptor table and a full refill buffer would wait on each other whenever
the timeout is off.

APB slave and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers live on ``pclk``. Their values cross into ``clk`` as one word by
a four-phase request and acknowledge handshake, the word held stable while the
request is up. A transfer starts after a write to a writable register, after
an APB reset (carrying the reset values), and when the core asks for the
registers after a core reset. Status crosses back the same way, continuously.

A core reset holds the core's acknowledge high. The APB side then ends a
transfer in flight and starts no new one until the core has left reset, so
the first word that the core takes after a reset is loaded after the release
and carries every register write that ended during the reset. Without this,
a transfer that started early in the reset would be captured at the release
with its old spill base, and the block would spill into a region that
software had already been told was free.

The core holds two bits. ``loaded`` is cleared by a core reset and set by the
first transfer that arrives after it. ``valid`` is cleared by a core reset and
set or cleared by each transfer to the value of the APB side's "spill base
programmed" flag, which an APB reset clears and a write of either spill base
register sets. ``in_ready`` is held low while ``loaded`` is clear, and no
eviction starts while ``valid`` is clear.

Order
-----

In every group the records that were never spilled are in the order they
entered (quad order, lane 0 first). The records of a merged or emitted chunk
can come anywhere among the other records of their key. The order of groups
on the east port is free, apart from a group's beats staying together.

Resets
------

``rst_n`` and ``presetn`` are asynchronous inputs. Each is synchronised by two
flops in its own domain; the synchroniser output resets the port handshake
flops (``in_ready``, ``out_valid``, ``l2w_valid``, ``l2r_req_valid``,
``apb_ready``) and one more flop stage resets the rest of the logic, so the
ports close one cycle before the logic enters reset and open with it. Every
flop other than the synchronisers is reset synchronously, and every clock gate
in front of a register group with a reset is opened while the reset is
asserted.

A core reset clears every bin, the queues, the buffers and the descriptor
pointers. Records inside the block are lost, and a group on the east port is
cut without ``out_last``. The APB registers keep their values. After the reset
the core asks for the configuration and holds ``in_ready`` low until it
arrives.

An APB reset returns the registers to their reset values, which are sent to
the core. The core keeps running, but ``valid`` clears, so no new eviction
starts until the spill base is written again.

Each reset must be held for at least 80 ns (eight ``pclk`` periods, 69
``clk`` periods). That covers the synchroniser and the extra stage (three
cycles of the reset's own clock) and a four-phase handshake in flight in the
other domain (two crossings each way of two flops, at most about 60 ns with a
10 ns ``pclk``), so a transfer cut by the reset has ended on both sides before
the reset is released.

Throughput and latency
----------------------

The throughput target is four records a cycle without contention, at every
bin count from 48 to 64. Contention is back-pressure at the ports (``out_ready``,
``l2w_ready`` or ``l2r_req_ready`` low) and a stall for a bank queue. The block
takes a quad every cycle, and sends a group every eight cycles, when there is
no contention and the keys with records in the block leave a free bin for
every key that needs a new one. The sustained workload is such a case.

The target is missed when the keys in use come close to the number of bins,
far more at 48 bins than at 64. A key whose bin has just filled (and waits in
``OUT`` for the east port) or has been evicted needs a new bin while none is
free. D2 then holds the quad for an eviction on demand, and the refill merges
that follow take input cycles. With more keys than bins the input falls at
either bin count to what the spill engine can free, about one chunk every six
cycles. A stall for a free bin is not contention as defined above, so these
workloads are stated misses of the target. ``BINS`` stays at 48. The first
synthesis at 64 bins had about 1,100 um2 more cells (see Floorplan), which
would raise the fixed outline's utilisation after the scan swap from 52.3 %
(route-13) to about 54.5 %, above the 52 % that the outline is sized for.

The testbench's ``keysets`` run measures them with every port ready, the L2
answering in the cycle after each request, timeout 0 and thresholds 4 and 8,
over 4,000 cycles after 1,000 of warm-up. Keys in step send one record each in
turn. Random keys are drawn from a set of K keys, either one key for each quad
or one for each lane. The table gives records per cycle at seed 1 (sign-off
bench at 48, ``make bench-bins64`` at 64), with the chunks spilled in the
window where there were any. For the random keys it also gives the floor
that the run checks, which every run of the draw described below met, so the
floor is the figure to rely on and the seed 1 figure is one draw of many.
The run requires 16 keys in step to take a quad in every cycle of the
window, and 24 and 32 keys in step have no floor.

=====================  ============  ======  ============  ======
workload               ``BINS`` =    floor   ``BINS`` =    floor
                       48, seed 1    at 48   64, seed 1    at 64
=====================  ============  ======  ============  ======
16 keys in step        4.000         4.000   4.000         4.000
24 keys in step        3.980         none    4.000         none
32 keys in step        3.192         none    3.984         none
40 keys, one a quad    4.000         3.98    3.998         3.98
48 keys, one a quad    3.930 (86)    3.88    3.997         3.98
56 keys, one a quad    3.812 (415)   3.66    4.000         3.98
64 keys, one a quad    3.202 (583)   2.66    3.984 (22)    3.95
2 x ``BINS``, a quad   1.475 (658)   1.25    1.508 (656)   1.21
40 keys, one a lane    3.974         3.92    3.967         3.92
48 keys, one a lane    3.561 (557)   3.41    3.968         3.92
56 keys, one a lane    1.260 (621)   0.99    3.973         3.92
64 keys, one a lane    0.714 (629)   0.56    3.768 (482)   3.61
2 x ``BINS``, a lane   0.320 (653)   0.28    0.336 (655)   0.27
=====================  ============  ======  ============  ======

So at 48 bins the target holds for up to 16 keys in step and up to about 40
keys chosen at random, and at 64 bins for up to 24 keys in step and up to
about 56 keys chosen at random. In those rows with no chunk spilled, the few
cycles short of 4.0 are bank-queue stalls, which are contention (a probe inside
the block showed this at 64 bins; at 48 it follows from no chunk being
spilled, since a hold for a free bin always evicts). The figures move between
seeds. In a draw of 1,050 runs at each bin count (``keymix`` at seeds 1 to
1000 and ``keysets`` at seeds 1 to 50, at commit ``5336edb``), the 48 keys at
48 bins ranged over 3.906 to 3.977 in quad mode and 3.480 to 3.666 in lane
mode, and the 64 keys over 2.826 to 3.363 and 0.614 to 0.781. At 64 bins
every random mix of up to 56 keys stayed between 3.940 and 4.000. Lane mode
at 40 keys spilled up to four chunks in 75 of the runs at 48 bins, and at 56
keys in 32 of the runs at 64 bins, so there a bin now and then runs out. The
test plan gives the lowest figure of every workload and how the floors follow
from it.

The testbench measures over a window of the sustained workload:

* records per cycle: records accepted in the window divided by its cycles;
* cycles per group: the window's cycles divided by the full groups sent in
  it;
* group latency: for each full group, the cycles from its last record in the
  input register to its first beat on the port, less any cycles in which the
  port was busy with another group's beats; the figure is the worst.

Cycles in which the quad waits in the store's skid register for a bank queue
are contention as well, and the workload's key runs do not cause them.

Internal interfaces
-------------------

Signal names between the units are fixed here so that each unit can be built
and tested alone. ``B`` is ``$clog2(BINS)``. Arrays indexed by bin are packed,
bin 0 in the low bits. "Pulse" means high for one cycle. All signals are on
``clk`` unless stated.

Resets and test
~~~~~~~~~~~~~~~

==================  ==========  ===============================================
signal              driver      meaning
==================  ==========  ===============================================
``rst``             top         core logic reset, active high, synchronous
``port_rst``        top         core port handshake reset, one cycle earlier
``prst``            top         APB logic reset on ``pclk``
``pport_rst``       top         APB port handshake reset on ``pclk``
``test_en``         top         ``scan_en``, to every clock gate's test enable
==================  ==========  ===============================================

Input to directory
~~~~~~~~~~~~~~~~~~

=========================  ======  ============================================
signal                     dir     meaning
=========================  ======  ============================================
``quad_valid``             in>dir  a quad with at least one record
``quad_ready``             dir>in  D1 takes it
``quad_mask[3:0]``         in>dir  records present
``quad_key[95:0]``         in>dir  four keys
``quad_payload[255:0]``    in>dir  four payloads
``cfg_loaded``             apb>in  configuration has arrived since core reset
=========================  ======  ============================================

Refill to directory
~~~~~~~~~~~~~~~~~~~

=========================  ======  ============================================
signal                     dir     meaning
=========================  ======  ============================================
``merge_valid``            rf>dir  a merge quad, one key, priority over input;
                                   it falls with ``dir_holding`` whether taken
                                   or not
``merge_ready``            dir>rf  D1 takes it
``merge_mask[3:0]``        rf>dir  records present (lowest lanes first)
``merge_key[23:0]``        rf>dir  the chunk's key
``merge_payload[255:0]``   rf>dir  payloads
``lookup_key[23:0]``       rf>dir  key to look up, held stable
``lookup_hit``             dir>rf  registered: ``lookup_key`` of the previous
                                   cycle matched a ``LIVE`` bin
``dir_holding``            dir>rf  registered: D2 holds a quad for lack of a bin
``free_bins[6:0]``         dir>rf  registered count of ``FREE`` bins
``tick``                   dir>rf  pulse every 16 cycles
=========================  ======  ============================================

Directory to store
~~~~~~~~~~~~~~~~~~

The write stage register is the directory's D2 output. While ``wr_ready`` is
high the store takes the quad in that register at the edge, into the queues or
into its skid register. While it is low, a quad in the register stays there,
and D2 holds if the register is full.

===============================  ======  ======================================
signal                           dir     meaning
===============================  ======  ======================================
``wr_valid``                     d>st    a quad's writes are in the register
``wr_mask[3:0]``                 d>st    writes present
``wr_bin[4*B-1:0]``              d>st    bin of each write
``wr_bank[15:0]``                d>st    bank of each write, 4 bits each
``wr_address[27:0]``             d>st    bank address, 7 bits each
``wr_payload[255:0]``            d>st    payload of each write
``wr_ready``                     st>d    registered: the skid register is
                                         empty, so the store takes the quad
``leave_out[BINS-1:0]``          d>st    bins in ``OUT``
``leave_spill[BINS-1:0]``        d>st    bins in ``SPILL``
``bin_key[24*BINS-1:0]``         d>st    every entry's key
``bin_count[6*BINS-1:0]``        d>st    every entry's count
``free_valid``                   st>d    pulse: the last read of a bin has
                                         passed the bank port
``free_bin[B-1:0]``              st>d    that bin, which becomes ``FREE``
===============================  ======  ======================================

Directory and spill engine
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ======  ============================================
signal                     dir     meaning
=========================  ======  ============================================
``spill_ready``            sp>d    the engine can take a chunk (idle, valid
                                   configuration, a free descriptor)
``evict_valid``            d>sp    pulse: a bin went to ``SPILL``
=========================  ======  ============================================

The directory evicts at most one bin while ``spill_ready`` is high, and the
engine drops ``spill_ready`` in the cycle after ``evict_valid``.

Store to output and to spill engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  ======  =========================================
signal                        dir     meaning
============================  ======  =========================================
``group_beat_valid``          st>out  a beat into the group FIFO
``group_beat_data[511:0]``    st>out  eight payloads in slot order, zero
                                      beyond the count
``group_beat_key[23:0]``      st>out  the group's key
``group_beat_count[5:0]``     st>out  the group's records, 1 to 32
``group_beat_last``           st>out  the group's last beat
``group_credit``              out>st  pulse: a beat left the group FIFO
``spill_beat_valid``          st>sp   a beat of an evicted bin
``spill_beat_data[511:0]``    st>sp   as above
``spill_beat_key[23:0]``      st>sp   the bin's key
``spill_beat_count[5:0]``     st>sp   the bin's records, 1 to 31
``spill_beat_last``           st>sp   the chunk's last beat
============================  ======  =========================================

Refill to output
~~~~~~~~~~~~~~~~

============================  ======  =========================================
signal                        dir     meaning
============================  ======  =========================================
``emit_beat_valid``           rf>out  a beat into the emit FIFO
``emit_beat_data[511:0]``     rf>out  eight payloads, zero beyond the count
``emit_beat_key[23:0]``       rf>out  the chunk's key
``emit_beat_count[5:0]``      rf>out  the chunk's records, 1 to 31
``emit_beat_last``            rf>out  the chunk's last beat
``emit_credit``               out>rf  pulse: a beat left the emit FIFO
============================  ======  =========================================

Spill engine and refill engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ======  =====================================
signal                            dir     meaning
================================  ======  =====================================
``desc_ready_count[9:0]``         sp>rf   complete descriptors not yet
                                          fetched
``desc_used[9:0]``                sp>rf   entries in use (allocate to fetch),
                                          0 to 512
``desc_fetch``                    rf>sp   pulse: read the descriptor at the
                                          fetch pointer
``desc_valid``                    sp>rf   pulse: the descriptor is returned
``desc_key[23:0]``                sp>rf   its key
``desc_line[33:0]``               sp>rf   its first line address
``desc_count[5:0]``               sp>rf   its records, 1 to 31
``desc_release``                  rf>sp   pulse: every read request of the
                                          fetched chunk was accepted; the
                                          fetch pointer advances
================================  ======  =====================================

The refill engine has at most one descriptor fetched and not released.

Configuration and status (from ``ska_apb``, on ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ==============================================
signal                            meaning
================================  ==============================================
``cfg_loaded``                    a transfer has arrived since the core reset
``cfg_valid``                     the spill base has been programmed
``cfg_spill_base[33:0]``          line address of chunk 0, bits 10:0 zero
``cfg_timeout[7:0]``              group timeout in ticks of 16 cycles, 0 off
``cfg_spill_threshold[6:0]``      evict ahead while fewer bins are ``FREE``
``cfg_refill_threshold[6:0]``     fetch while at least this many are ``FREE``
``status_free_bins[6:0]``         from the directory
``status_descriptors[9:0]``       ``desc_used`` from the spill engine
================================  ==============================================

Clocks and modes
----------------

``clk`` (1.176 ns) clocks every unit but the APB registers. ``pclk`` (10 ns)
clocks the APB side of ``ska_apb``. The two are unrelated, and only the
configuration and status handshakes and the reset synchronisers cross
between them. Each crossing bit goes through an ``ska_sync`` of two flops; the
data words are held stable while the synchronised request is up. Each such
path is bounded by a maximum delay of one core period, with its hold check
cut.

In mode ``func`` ``scan_en`` is low. In mode ``shift`` both clocks run at
10 ns and ``scan_en`` is high. Every flop becomes a scan flop after synthesis
and is stitched into chains of one clock each, about 600 flops long, with the
APB flops on chain 31 of their own. The placement stage stitches them by
position; once the clock tree is built they are stitched again in the order of
a walk down the tree, so that neighbours on a chain share a leaf buffer and the
shift paths need few hold buffers. No chain ends on the first stage of a
synchroniser. Clock gates are ICGx1 cells behind
``ska_clock_gate``, with their test enable on ``scan_en``, in front of every
wide register group that loads only on an enable: directory keys, bank write
queues, the output FIFOs, the spill line buffer, the refill chunk records and
the APB registers.

Clock tree
~~~~~~~~~~

The ``clk`` pin is at the middle of the north edge. A trunk on M7 runs to the
centre of the core, and an H-tree of our own on M6 and M7 reaches taps over
the core. The tree builder makes the leaf clusters under the taps. The SRAM
clock pins join the register tree rather than a tree of their own, so that a
macro is clocked with the flops around it. Port registers on every edge are
balanced to the mean insertion delay. We aim at 300 ps of insertion and 60 ps
of skew, against limits of 350 ps and 80 ps. The tree's buffers and clock gates
are SLVT cells: at the slow corner an LVT tree took up to 384 ps to the
registers. Each clock gate is split into copies near its registers, one or more
for each tap's area. ``pclk`` has a small tree of its
own in the north-west corner.

Timing budgets
--------------

With 35 ps of setup uncertainty, a 5 % late derate and about 60 ps of clock
to output and 30 ps of setup in a flop, a register-to-register stage has
about 960 ps for logic and wires at the slow corner. The ports leave less:

=====================  ==========  =============================================
interface              delay       time left inside the block
=====================  ==========  =============================================
``in_`` inputs         640 ps      about 470 ps from pin to input register
``out_`` outputs       470 ps      about 640 ps from clock to pin
``l2w_``, ``l2r_``     590 ps      about 520 ps each way
``apb_``               4.0 ns      about 5.9 ns on ``pclk``
=====================  ==========  =============================================

So every port is registered next to its pin: the input register and
``in_ready`` on the west edge, the output register and skid buffer on the
east edge, the ``l2w_`` and ``l2r_`` registers on the south edge. The SRAM
read takes about 0.24 ns from the clock (with the 10 % derate for a macro that
has only a typical view), which leaves about 700 ps in the bank read stage for
the queue forwarding and the first read mux.

The directory loop is the tightest stage. D1 spends its cycle on 24-bit
compares of four keys against every entry and their one-hot match vectors.
D2 spends its cycle on the count, ranking, slot and allocation of each record
and the count write back, which must finish in one cycle because the next
quad reads the counts that this one writes.

Floorplan
---------

The outline is a rectangle of 1.6 to 1, sized for 52 % utilisation of the
core by standard cells and macros, with every flop counted as a scan flop.
The macros take 10,295 um2:

======================  =====  ===============  ==========
macro                   count  size (um)        area (um2)
======================  =====  ===============  ==========
fakeram7_128x64         16     16.72 x 21.60    5,779
fakeram_256x64          2      16.72 x 42.00    1,404
fakeram7_64x256         2      33.25 x 46.80    3,112
======================  =====  ===============  ==========

The plan's first estimate was 50,000 cells, 10,400 flops and 7,300 um2 of
cells, which gave a core of 33,850 um2, about 233 x 145 um. The first
synthesis of the full RTL is more than twice that. At ``BINS`` = 64 it gave
118,449 cells with 19,299 flops (25,400 um2), and at ``BINS`` = 48 109,315
cells with 18,550 flops (24,300 um2). ``BINS`` is therefore set to 48, the
end of the accepted range nearest the estimate, and the size estimate is
corrected to about 110,000 cells. Most of the difference is in flops that the
estimate left out: the bank write queues (16 x 4 entries of 71 bits), the
output FIFOs and port registers (eight beats of 543 bits), the spill line
buffer (four lines of 512 bits) and the refill line registers. ASAP7 also
needs an inverter on most flops, whose only output is inverted, and maps
muxes into several small cells. The outline is recomputed by the floorplan
script from each synthesis and is fixed at RTL freeze.

Synthesis now maps LVT first and the store has its write skid register, which
gives 112,859 cells (24,644 um2) with 18,855 flops (run place-9). Of these,
12,687 are buffers that ABC inserts without knowing where the loads will sit.
The floorplan removes them before it sizes the outline, so the outline is
sized from about 100,000 cells, and repair_design buffers the placed nets
again. The core is then 279.936 x 174.960 um, at 52.4 % after the scan swap.

Data flows west to east. The input register sits on the west edge and the
directory in the west centre. The 16 banks fill the east half as four columns
of four banks, in two pairs of columns whose pins face a channel of 24 um
between them, so one column of each pair is placed in R0 and the other in MY.
Lane ``l`` of a beat is read from bank ``l`` or bank ``l + 8``, so those two
banks share a channel: the west pair holds banks 0 to 3 and 8 to 11, the east
pair banks 4 to 7 and 12 to 15. The OR of the two halves then stays inside a
channel, and each channel sends four lanes (256 bits) to the read crossbar
rather than eight. With the halves in separate pairs, as first planned, 1,024
read bits crossed the inner columns and the trial route of run place-6
overflowed there. Each channel holds its banks' write queues, address
registers and first read mux. A strip of 10.8 um along the east edge holds
the output register and the ``out_`` pins. The output FIFOs (eight beats of
543 bits, about 4,300 scan flops, some 1,700 um2 with padding) do not fit in
it, so the placer spreads them into the east bank channel, the gap under the
second bank of each column and the area south of the columns. Over the bank columns only
M6 runs east to west, because the macros block M1 to M4 and M8 is power only.
About 1,350 signals must cross them, so each column has a gap of about 19 um
between its second and third bank. The banks above and below that gap stand
2.16 um apart, one step of the macro grid, and the inner columns 0.074 um,
since a bank's lowest read data pin and its M4 supply pins lie within the
wide-metal spacing of an abutting bank. A column stands about 110 um tall.

The spill line buffer and the ``l2w_`` registers sit south of the bank
columns beside the ``l2w_`` pins, fed from the read crossbar, so spill data
never goes west. Victim choice, spill control and the descriptor table stay
in the west. The two refill buffer macros stand on the south edge of the west
half as a facing pair around a channel of about 40 um (106.5 um in all). The
``l2r_`` pins sit below the channel, reaching at most 10 um under each macro,
so their wires go straight up into it. The two descriptor macros form a
second facing pair, about 43 um wide and 42 um tall, above the west refill
macro, which leaves the north end of the refill channel open for the 512 bits
of the refill buffer's read data. The APB slave and the
synchronisers sit in the north-west corner, with the ``apb_`` and ``scan_``
pins and the clock pins on the north edge. Macros are placed by script from
their instance names, in R0 or MY, on the placement grid and with halos for
pin access.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, straps on M5, M6 and M7 placed between the
feedthrough track groups, and a mesh on M8 and M9 that carries power only.
The supply pins are the M9 straps. Macro grids on M5 reach the SRAMs' M4 pins.
Static drop at the typical corner must stay within 2 % per rail, with 2 mW
for each 128x64 macro and 3 mW for each 256x64 or 64x256 macro.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

* Clock trunk nets, from the root to the inputs of the last-level buffers,
  are routed on M6 and M7, apart from the via stacks and short pin-access
  wires at each buffer pin.
* Scan flops and cells with five or more signal pins get one placement site
  of padding on each side, set before every legalisation.
* A quarter of the M6 and M7 tracks, in groups of equal width at an equal
  pitch over the whole block, are kept free of every block shape, power
  straps included, and the LEF abstract leaves them open.
* Signals stay on M1 to M7.

The flow applies these rules from the first placement. SLVT cells are at most
32 % of all cells, so synthesis starts from RVT and LVT and SLVT is allowed
only where timing needs it: in the clock tree and in timing repair from the
tree stage on.
