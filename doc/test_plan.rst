Moray-SKA test plan
===================

The top-level testbench ``ska_tb`` drives the block through its ports only and
checks every transfer against a reference model written from the
specification and the interface document. It instantiates ``ska`` once, as
``dut``, with its default parameters, and never looks inside it. The
same bench gives the throughput figures and the activity for the power
analysis. Built with ``+define+SKA_TB_BINS=64`` (``make bench-bins64``) it
passes ``BINS`` = 64 to the block instead; the sign-off command never sets
the define.

Testbench
---------

=========================  ==================================================
file                       contents
=========================  ==================================================
``tb/ska_model.sv``        reference model: every accepted record by its
                           sequence number, groups, spilled chunks and refill
                           returns, with the checks below
``tb/ska_l2_model.sv``     line memory behind ``l2w_`` and ``l2r_``, with the
                           spill region rules
``tb/ska_apb_master.sv``   APB master, wait-state, ``apb_slverr`` and APB
                           reset checks
``tb/ska_tb.sv``           clocks, resets, port engine, stimulus and runs
=========================  ==================================================

``clk`` runs at the ``+period_ns`` plusarg (1.176 ns) and ``pclk`` at 10 ns
with an unrelated phase. ``scan_en`` and ``scan_in`` are held at 0. Every port
is sampled and driven on the falling edge of its clock, so the block's flops
always see stable inputs and each transfer is known half a cycle before the
rising edge that makes it. This also keeps the bench free of races in a
zero-delay gate-level simulation.

Every payload is unique: bits 63:56 are ``0xA5``, bits 55:32 the key and bits
31:0 a sequence number in arrival order. Masked-off lanes, idle cycles and
unused return cycles carry random data with another tag, so a record that the
block invents or takes from an unused lane is caught.

The L2 model accepts writes and read requests under random back-pressure and
returns each read in request order, one cycle wide, after a random latency.
The data of a read is taken when the request is accepted, as the ordering rules
of the interface document require. Pending returns are dropped when ``rst_n``
falls.

Checks
------

These checks run in every cycle of every run. A failure prints the last 24
cycles of the port trace and ``BENCH FAIL`` with the cycle and the reason.

=================================  ==========================================
check                              fails when
=================================  ==========================================
group format                       ``out_count`` outside 1 to 32, key or
                                   count changing within a group, a beat
                                   count other than ``ceil(out_count/8)``,
                                   ``out_last`` anywhere but the last beat,
                                   a lane at or beyond the count not zero
record identity                    a payload that was never accepted, a key
                                   other than the group's, a record that
                                   left already, was dropped by a reset or
                                   is still in the L2
order                              a group with no record that was ever
                                   spilled does not hold consecutive records
                                   of its key in arrival order
exactly once                       a record still inside after the drain
                                   at the end of a run
spill lines                        a lane after an empty lane, a line with
                                   no record, records of two keys in one
                                   chunk, 32 records in a chunk, a line
                                   other than the next of its chunk
spill region                       an address outside every region that was
                                   programmed, or after a core reset outside
                                   the latest base
read after write                   a read of a line that was not written or
                                   was read already, a line written after a
                                   read of its chunk, line 0 of a chunk
                                   written again before every line of its
                                   previous use was read
valid/ready                        ``out_valid``, ``l2w_valid`` or
                                   ``l2r_req_valid`` dropped, or its data
                                   changed, before ready, outside a reset
ports closed in reset              ``in_ready``, ``out_valid``, ``l2w_valid``
                                   or ``l2r_req_valid`` high from the fourth
                                   ``clk`` cycle with ``rst_n`` low until the
                                   third cycle after it rises, or
                                   ``apb_ready`` high in the same window of
                                   ``presetn`` on ``pclk`` or after the third
                                   rising ``pclk`` edge that samples
                                   ``presetn`` low
unknown values                     X or Z on a handshake output after reset,
                                   or on data that is offered
APB                                ``apb_ready`` not exactly in the second
                                   cycle of the access phase (except for an
                                   access started in the first ``pclk``
                                   cycle after an APB reset, which may wait
                                   longer), an unexpected ``apb_slverr``, a
                                   register that reads back wrong
STATUS                             undefined bits set, a count out of range,
                                   free bins other than ``BINS`` or
                                   descriptors other than 0 after a drain
watchdog                           no transfer at any port for 6000 cycles
                                   while records are inside or a quad is
                                   offered, outside an intended stall
time limit                         the run passes its simulated time limit
=================================  ==========================================

The port closure window follows from the reset scheme: two synchroniser flops,
then the port handshake flops a cycle before the rest of the logic. The model
drops every record inside the block in the cycle the logic enters reset (the
fourth), and discards a group cut without ``out_last``. Transfers before that
cycle are checked as usual. On the APB side the port flop is reset by the
synchroniser output, so ``apb_ready`` must be low after the third rising edge
that samples ``presetn`` low, whatever the phase of the reset. The ``reset``
run checks this with a read in flight.

The model checks order only for groups none of whose records was ever
spilled. Such a group cannot have merged a chunk, and its bin held an
unbroken run of its key, because a key holds at most one ``LIVE`` bin. In a
group with spilled records the order of the other records is not checked.

The drain at the end of each run stops the input, opens every port, and
programs a timeout of 1, a refill threshold of 0 and a spill threshold of 0.
The run then waits until the model holds no record, the L2 holds no unread
line, no read return is pending and ``STATUS`` shows every bin free and no
descriptor.

Runs
----

Each run is one plusargs entry (``+test=NAME +seed=1``). Every run programs the
spill base and its settings after the power-on reset and checks the register
reset values first.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - run
     - drives
     - checks and hazards
   * - ``workload``
     - Full quads in every cycle, output always ready, 32 live keys. Each
       key gets exactly 32 records in every period of 256 quads, in runs of
       1 to 32 records packed across quad boundaries, and about one key in
       ten is replaced by a new one at a period. 40 periods, about 14 us.
     - Throughput figures, no spill and no partial group before the drain,
       all checks.
   * - ``interleave``
     - 16 keys interleaved one record each, 2560 full quads, then after a
       drain the reset settings again and the same with 32 keys, whose bins
       run short, so it spills. ``+test=interleave16`` and
       ``+test=interleave32`` run one half alone.
     - Keys filling their bins in step. Prints
       ``interleave16_records_per_cycle`` and
       ``interleave32_records_per_cycle``.
   * - ``keysets``
     - Two parts, both with every port ready, the L2 returning each read in
       the cycle after its request, the thresholds at their reset values,
       the timeout 0 and the spill base programmed. First the keys in step,
       at 16, 24 and 32 keys one after another, each after a drain: quad
       ``q`` holds keys ``4q`` to ``4q+3`` modulo the key count, a full quad
       offered every cycle, 2560 quads (``+test=instep`` runs this part
       alone, ``+test=instep16``, ``instep24`` and ``instep32`` one count).
       Then the key mix (``+test=keymix`` alone), ten workloads of random
       keys, each from a new set of K keys, K = 40, 48, 56, 64 and ``2 x
       BINS``. The five sets are run first with one key drawn for the whole
       quad (quad mode) and then with one key drawn for each lane (lane
       mode). A full quad is offered in every cycle for 5000 cycles from the
       first accepted quad, and each workload ends with a drain.
     - Keys in step: records per cycle over the 1792 cycles that follow 512
       cycles of warm-up from the first accepted quad, printed as
       ``instep16_records_per_cycle`` and so on with the chunks spilled. The
       16 keys must take a full quad in every cycle of the window, or the
       run fails. The 24 and 32 keys are figures only: they spill, and at
       ``BINS`` = 48 the 32 keys fall short of 4.0, a documented miss. Key
       mix: records accepted over the 4000 cycles that follow 1000 cycles of
       warm-up, divided by 4000, printed as
       ``keymix_quad40_records_per_cycle`` to
       ``keymix_lane96_records_per_cycle`` (``lane128`` at ``BINS`` = 64),
       with the chunks spilled in the window on a ``KEYMIX`` line. Each
       figure must reach its floor in the table below. The run goes on
       through the ten workloads and then fails with the number of misses
       and the first. A bin count other than 48 or 64 has no floors and
       fails.
   * - ``spill``
     - 5000 cycles from pools of 160 and 120 keys in short runs with every
       bin taken, random back-pressure on ``l2w_`` and ``l2r_``, refill
       thresholds 8 and 2. Then, at spill thresholds 0 to 3 with the timeout
       off, every bin taken by one new key each and a quad of four new keys.
       Then every bin given two records and one new key, with idle input, and
       again with a busy directory (three quarters of the keys in every
       cycle). Then every bin live with a known count (ties of two bins
       across the victim search's groups of four) and 16 new keys, each
       forcing one eviction. Last, 300 new keys of one record at spill
       threshold 127, with a spill base that sets line-address bit 18.
     - Exactly once under spill and refill. The quad of four new keys must be
       accepted within 3000 cycles by on-demand eviction. The single spilled
       chunk must be back out within 1500 cycles, with the refill threshold
       at 127, so only the timeout rule can fetch it. Each forced eviction
       must spill the least-full key, lowest bin first on a tie. The last
       part must spill at least 256 chunks in one stretch, so both
       descriptor table macros hold entries with the high address bit.
   * - ``descfull``
     - 96 keys in runs of 1 or 2, timeout off. Once 440 descriptors are in
       use, ``l2r_req_ready`` is held low until ``STATUS`` shows 512, then
       the output is stalled for 1500 cycles, then reads and then the output
       are released, and 2500 more cycles of traffic follow.
     - The table reaches 512 entries with quads held. No deadlock after the
       release, exactly once.
   * - ``l2w_stall``
     - Eight periods of ``l2w_ready`` held low for 300 to 1200 cycles, with
       the key of the held chunk sent again in the next quads, refill
       threshold 0 so chunks are fetched at once, random read latency 2 to
       40 cycles. Then every bin with 28 records and one new key while
       ``l2w_ready`` is held low for 150 cycles, so a chunk of four lines
       waits whole in the line buffer.
     - A refill read must not overtake its spill write (L2 model), exactly
       once. The held chunk leaves its four lines back to back, and only one
       chunk is spilled for the new key.
   * - ``random``
     - Register map and error responses first. Then 8000 cycles from 90 keys
       with random masks, input gaps, back-pressure on every port, read
       latency 1 to 60, and new random settings every 800 cycles (timeout 0
       to 64, spill threshold 0 to 8, refill threshold 0 to 127, and a new
       spill base in four cases of ten). The spill base has bit 32 set.
     - ``apb_slverr`` on unlisted addresses (including the unaligned
       ``0x006``) and on writes to ``ID`` and ``STATUS``, register masks,
       every check under changing settings.
   * - ``timeout``
     - Partial bins at timeouts 3, 1, 7 and 255, a key refreshed every 41
       cycles at timeout 4, then twelve partial bins at timeout 0 for 4500
       cycles, then timeout 2. Then, at timeout 4, twelve keys of one to
       three records left idle while 16 other keys arrive in every cycle for
       400 quads, two bins filled to exactly 32 by a last quad of four and of
       three records right behind the key's previous quad, and one record in
       every bin left for 280 ticks with the timeout off before a timeout of
       200 is set.
     - A partial group leaves no earlier than ``16 x (timeout - 1)`` cycles
       and no later than ``16 x timeout + 300`` cycles after its last record.
       Nothing leaves with the timeout off. The refreshed key leaves once.
       The idle keys leave with all their records between 48 and 120 cycles
       after their last record although the directory is busy. The filled
       bins leave as full groups within 20 cycles. Every bin left for 280
       ticks flushes at once under the timeout of 200, which it only can if
       its age stopped at 255.
   * - ``hazards``
     - The directed directory cases below.
     - See the next section.
   * - ``reset``
     - Core reset alone, APB reset alone and both together in mid-traffic,
       core released 300 ns before the APB side, a core reset started 0 to
       11 cycles after a group's first beat, and an APB write during a core
       reset. Then 24 APB resets that each cut a ``STATUS`` read, started 1 to
       58.5 ns after a falling ``pclk`` edge in steps of 2.5 ns (four phases
       of ``pclk``, none on an edge), and six core resets
       with ``STATUS`` read back to back, started 3.7 ns apart against
       ``pclk``, while the spill base is not programmed. Each of these resets
       is held exactly 80 ns. Last come the 18 ``reset_config`` cases
       (``+test=reset_config`` runs them alone, ``+config_case=N`` only case
       N). Each starts from an empty block with the settings before the
       reset written and their transfer ended, holds ``rst_n`` low for 1 us,
       and offers six quads of one new key each, with 1 to 4 records, from
       the reset on. The writes in the reset come 150 ns into it or end a
       set time before the release. The cases change the spill base 150 ns
       into the reset and in writes that end 33, 25, 20, 17, 12, 7 and 2 ns
       before the release, at spill threshold ``BINS``, refill threshold 127
       and timeout 0. Two cases write the base just before ``rst_n`` falls
       and again in the reset, 150 ns in or ending 20 ns before the release.
       Others change the spill threshold from ``BINS`` to 0 (150 ns in and
       ending 20 ns before the release), the timeout from 1 to 0 (the same
       two) and from 0 to 1 at spill threshold 0, and the refill threshold
       from 0 to 127. The last two program the spill base for the first
       time in the reset, after an APB reset, once alone and once with the
       timeout changed from 1 to 0.
     - Port closure, dropped and cut groups, a quad offered in the first
       cycle after each core reset, an APB access in the first ``pclk``
       cycle after each APB reset, register values after each reset, no new
       chunk while the spill base is not programmed and spills again once it
       is, no quad accepted while the APB side cannot have sent the
       configuration, the base written during the core reset used by every
       chunk after it. ``apb_ready`` low from the third rising edge of every
       APB reset, even with an access in flight, the registers at their
       reset values afterwards, configuration-valid clear in every
       ``STATUS`` read through the core resets, and ``in_ready`` back within
       2000 cycles of each. The ``reset_config`` cases check that the core
       starts work with the registers as the APB side holds them at the
       release. ``in_ready`` must be back within six ``pclk`` cycles of the
       release, and a ``STATUS`` read in the reset that ends at least 17
       ``pclk`` cycles after the base write must show no descriptor and the
       transfer pending. Every ``l2w_`` line and ``l2r_`` request from the reset on must lie
       in the region written last. Spill threshold ``BINS`` must give one
       chunk for each key within 300 cycles of ``in_ready``, spill threshold
       0 no ``l2w_valid``, and refill threshold 127 with the timeout off no
       ``l2r_req_valid``. With the timeout off and nothing to fetch no group
       may leave, and at timeout 1 each key must be out within 32 cycles
       (two ticks) of its last record. On the RTL of ``ed0d5f0`` the cases
       pass at ``BINS`` = 48, alone and in the ``reset`` run of ``signoff run
       signoff/ska.toml --only lock,design,bench -j 2`` (2.1 s), and at
       ``BINS`` = 64 in ``make bench-bins64``. With the APB slave of
       ``62206c6`` each case run alone (``+config_case``) fails, except the
       one that programs the base alone, where the old behaviour only
       delays the first spill.
   * - ``refill_loop``
     - 30 cases, one after another, each with a new key K and each ended by a
       drain: K in lanes 0 up, one quad every fourth (or seventh) cycle,
       1 + (n / 3) mod 4 records in a quad where n records were sent
       before (1, 1, 1, 2, 2, 3, 4, 1, 2, ...), 62 records in 27 quads, then
       no input. Refill threshold 4, every port ready, the L2 returning
       each read 1 to 5 cycles after its request. Timeout 2 at spill
       thresholds ``BINS`` and 127, latencies 1 to 5, both quad spacings
       (20 cases), then timeout 0 at both thresholds and latencies 1 to 5,
       a quad every fourth cycle (10 cases).
     - A spill threshold of ``BINS`` or more evicts K's bin as soon as it is
       live, so K's records go round through the L2. With the timeout on,
       every record of K must be out, exactly once, within 4000 cycles of
       the last accepted quad, and the L2 ports must then stay idle for 500
       cycles. With the timeout off the ports must come to rest: 1000
       cycles with no ``l2w_valid``, no ``l2r_req_valid`` and no read
       pending, starting within 4000 cycles of the last quad. Each case
       prints a ``REFILL_LOOP PASS`` or ``FAIL`` line with the cycles taken,
       the chunks and lines moved and the record written to the L2 most
       often. A failed case prints the port trace and is ended by a core
       reset, so the other cases still run; the run then fails with the
       first failed case.
   * - ``reset_sweep``
     - A write of ``SPILL_BASE_LO`` followed by a core reset started 0 to 83
       ``clk`` cycles after the write (every cycle of the transfer and the
       status crossing), an APB reset started 0 to 13 ``pclk`` cycles after a
       write, and both resets started every third ``clk`` cycle from 0 to 57.
       Spill threshold 127, so every bin spills at once. The core resets run
       with a group timeout of 4 ticks and the two resets together with the
       reset value of 64, so the timeout cannot flush the new bins before the
       first eviction, and a chunk follows every reset.
     - The input reopens within 1500 cycles, the next chunk uses the base
       written last, ``STATUS`` shows the spill base programmed and no
       transfer in flight, and the registers read back their reset values
       and the write made after the reset.

The key mix floors are these, in records per cycle. They are in one table
in the bench, ``KEYMIX_FLOOR``, next to the run.

==========  ===========  ===========  ===========  ===========
keys        quad mode,   lane mode,   quad mode,   lane mode,
            ``BINS`` 48  ``BINS`` 48  ``BINS`` 64  ``BINS`` 64
==========  ===========  ===========  ===========  ===========
40          3.98         3.92         3.98         3.92
48          3.88         3.41         3.98         3.92
56          3.66         0.99         3.98         3.92
64          2.66         0.56         3.95         3.61
2 x BINS    1.25         0.28         1.21         0.27
==========  ===========  ===========  ===========  ===========

Each floor is the lowest figure of its workload in the key mix draw at that
bin count, less twice the standard deviation of the draw's figures or 0.01,
whichever is larger, rounded down to 0.01.

The draw is 1,050 runs at each bin count, ``keymix`` at seeds 1 to 1000 and
``keysets`` at seeds 1 to 50 (see Results, and Running for the command).
Every run of the draw meets every floor. The floors before it were set just
below the lowest figure of six runs, ``keysets`` and ``keymix`` at seeds 1,
2 and 3. Of the draw's runs, 319 at ``BINS`` = 48 and 48 at 64 fell below at
least one of those. The margin is kept because a larger draw keeps finding
lower figures. From the first 350 runs of each bin count (``keymix`` at
seeds 1 to 300 and ``keysets`` at 1 to 50) to all 1,050, the lowest figure
of a workload fell by up to 0.04. A seed outside the draw can still fall
below a floor, since a draw bounds the spread without proving it.

Quad mode at 40 keys loses up to six quads of the window at either bin
count, and at ``BINS`` = 64 quad mode at 48 and 56 keys up to seven and
five, with no chunk spilled in any run of the draw. Lane mode at 40 keys
spills up to four chunks in 75 of the runs at ``BINS`` = 48, and at 56 keys
up to four in 32 of the runs at 64, so there a bin now and then runs out.
A scratch build of the bench, not kept, counted the cycles in
which the store refused the directory's write and those in which D2 held a
quad, in the ``keysets`` run at seed 1 and ``BINS`` = 64. Every quad lost at
40 and 48 keys in quad mode, and at 40 to 56 keys in lane mode, was a refused
write, and D2 never held. These are stalls for a bank queue, which the
specification counts as contention.

Directed hazards
----------------

The directory's hazards cannot be seen at the ports, so the ``hazards`` run
makes them likely by construction and lets the model judge the result. Bins
are handed out lowest number first, so bins filled from an empty directory
one key at a time hold their keys in order, and the victim (lowest count,
lowest number) can be chosen by giving a few keys fewer records. Each case
ends with a drain, and the run prints the number of cycles in which
``in_ready`` held a quad, as evidence that holds took place. The holds of the
free list and refused write cases last a few cycles and are taken up by the
input skid buffer, so they do not show in that count.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - hazard
     - how it is reached
   * - back-to-back quads of new keys
     - 14 quads of four new keys in consecutive cycles, then six shuffles of
       the same 56 keys, then 24 more quads of four new keys, which runs the
       bins out and forces holds and evictions. A bin given twice puts two
       keys' records in one group.
   * - the previous quad's new key beside a new one
     - 120 quads, each with two new keys and one or two keys that were new
       in the quad before, sometimes with a new key repeated. Gaps of 0, 1, 2
       and 3 idle cycles are swept, 30 quads each.
   * - repeated keys in a quad, overflow across a bin boundary
     - 40 keys with the timeout and the spill threshold at 0, so the bench
       knows every key's fill. 600 quads favour keys one to four records
       short of 32, often repeat a key in two lanes, and use random masks,
       including zero masks. Several keys fill in one quad, and a key fills
       in one quad and comes back in the next.
   * - a key whose bin is filled one cycle before its next record
     - Covered by the previous case, whose quads follow each other without a
       gap.
   * - a key whose bin is evicted one cycle before its next record
     - Every bin taken, eight of them with one record. Each of 24 trials sends a new
       key with two records (a hold and an on-demand eviction of a one-record
       bin), then that bin's key after a gap of 0 to 7 cycles.
   * - a key whose bin is flushed one cycle before its next record
     - Timeout 2 (32 cycles). 48 keys get one record two cycles apart, and
       each gets its second record 16 to 56 cycles later, one delay per key,
       which sweeps every phase of the 16-cycle tick.
   * - a quad held while bins leave, starting one cycle after a fill
     - Every bin holds 31 records. Each of 24 trials fills one bin, then after 0
       to 2 cycles sends that key with a new key, which finds no free bin.
   * - held, starting one cycle after an eviction
     - Every bin taken, 16 of them with one record. Each trial sends a new key with
       three records (held, then a bin is evicted), then after 0 to 5 cycles
       a quad with the evicted bin's key, a new key and the next victim's key.
   * - held, starting one cycle after a flush
     - Every bin holds two records, then timeout 2 and 160 quads, each with two
       new keys and the two keys that were new 32 quads earlier, whose bins
       are about to flush, with gaps of 0 to 3 cycles.
   * - a quad that needs one bin more than the free list holds
     - With 0 to 7 bins free and every other bin holding four records, a
       quad of new keys that needs one bin more than are free, and behind
       it a second quad of new keys once four or more are free. Timeout and
       spill threshold are 0, so only an on-demand eviction ends the hold.
   * - a merge cut by a hold
     - A chunk of 20 records of key K is spilled, K takes a new bin of four
       records, and the full group of another key frees one bin, which
       starts the fetch at refill threshold 1, so the chunk is merged. A
       quad of four new keys follows that group after 25 to 34 empty quads
       and holds D2 in the middle of the merge, so the rest of the chunk
       leaves as a partial group, after an odd number of merge quads in some
       of the trials. Read latency is fixed at 10 cycles.
   * - a bin filled behind a refused write
     - Two quads of four writes to one bank in consecutive cycles, so the
       second does not fit the bank's queues and waits in the write stage,
       then a quad that fills up to four bins held at 31 records. These must
       not be read before their writes are queued. The bank conflict comes
       from the slot-to-bank map: slot ``s`` of bins ``c``, ``c + 16`` and
       ``c + 32``, slot ``s + 8`` of bin ``c + 1``, slot ``s - 1`` of bins
       ``c + 2``, ``c + 18`` and ``c + 34`` and slot ``s + 7`` of bin
       ``c + 3`` share a bank. Every bin is filled from every lane.
   * - a bin filled from one lane of the previous quad
     - A key holding 27 or 28 records gets one record in a single lane, and
       the next quad fills its bin with four or three records, so the fill
       is found from that one lane of the previous quad. The key comes again
       in the quad after, and must take a new bin. Every lane of the
       single-record quad and every lane left out of the quad of three is
       tried.

Figures
-------

The ``workload`` run prints three figures, measured over a window from the
first quad of its third period to the first quad of its last period (9472
cycles with no stall).

=======================================  ====================================
line                                     meaning
=======================================  ====================================
``FIGURE records_per_cycle X``           records accepted in the window over
                                         the window's cycles
``FIGURE cycles_per_group X``            the window's cycles over the full
                                         groups whose last record was accepted
                                         in it
``FIGURE group_latency_cycles N``        the worst, over every full group of
                                         the run, of the cycles from the one
                                         in which its last record is in the
                                         input register to the one in which
                                         its first beat is on the port, less
                                         the cycles in which the port showed
                                         another group's beat
=======================================  ====================================

Groups are counted by the cycle of their last record, not of their first
beat. The workload gives every key the same fill at each period boundary, so
a window of whole periods completes exactly one group per 32 records, and the
count does not depend on how many groups wait in the output FIFO at either
end. Every one of these groups is sent before the run ends, which the
exactly-once check confirms. The run also prints how many first beats fell in
the window. Note that the latency counts from the input register (cycle 0 of
the pipeline table in the specification), which is the cycle after the quad
was accepted at the port.

The interleaved runs print ``interleave16_records_per_cycle`` and
``interleave32_records_per_cycle`` over quads 512 to 2304. The ``keysets``
run prints ``instep16_records_per_cycle``, ``instep24_records_per_cycle`` and
``instep32_records_per_cycle``, records accepted over cycles 512 to 2303
counted from its first accepted quad, divided by 1792. The key mix prints
``keymix_quad40_records_per_cycle`` and so on, records accepted over cycles
1000 to 4999 counted from each workload's first accepted quad, divided by
4000. The ``keysets`` run prints both sets. The names differ from
``records_per_cycle``, so the sign-off command's goal figure and its minimum
over the runs stay the workload's.

Review findings
---------------

Each high finding of the design review has a case that fails without its fix.

==========================================  =================================
finding                                     run and what fails without the fix
==========================================  =================================
keys in step pile onto one bank             ``interleave`` (16 and 32 keys)
                                            and ``keysets`` (keys in step):
                                            records per cycle fall towards
                                            one
a victim reused before its read             ``spill``, ``descfull``: records
                                            of two keys in one group or chunk,
                                            records lost or sent twice
a record lands in a bin its key no longer   ``hazards`` (evicted, flushed and
holds                                       filled bins, holds after each):
                                            a record in a group of another
                                            key, a record lost or sent twice
a bin given twice                           ``hazards`` (back-to-back new
                                            keys, the previous quad's new
                                            key): two keys in one group
a refill overtaking its spill write         ``l2w_stall``: the L2 model fails
                                            the read of an unwritten line
a refilled chunk that goes round between    ``refill_loop``: the key's
the bins and the L2 (spill threshold of     records are not all out within
``BINS`` or more)                           4000 cycles, or the L2 ports do
                                            not come to rest
a full descriptor table deadlocking         ``descfull``: the watchdog fires
against a held quad                         after the release
held quad keeps a stale match               ``hazards`` (holds after a fill,
                                            an eviction and a flush)
single chunk never fetched                  ``spill``: the chunk is not back
                                            within 1500 cycles
no eviction below a threshold of 4          ``spill``: the quad of four new
                                            keys is not accepted
gated registers miss the reset              ``reset``, ``reset_sweep``:
                                            records from before the reset
                                            leave after it
ports open once the logic is in reset       ``reset``, ``reset_sweep``: the
                                            port closure check
default configuration after a reset         ``reset``, ``reset_sweep``: a
                                            chunk outside the latest spill
                                            base, a quad accepted before the
                                            configuration can have arrived
==========================================  =================================

Results
-------

The eleven runs were run by ``signoff run signoff/ska.toml --only
lock,design,bench -j 4`` (Verilator 5.046, seed 1, ``+period_ns=1.176``),
which passed, on the RTL of commit ``b4a2929`` with the store's write skid
register as it then stood in the working tree, not yet committed. The RTL
uses the default ``BINS`` of 48. The runs take 8.8 s together.

================  ======  =========  ==========================================
run               result  run time   figures and notes
================  ======  =========  ==========================================
``workload``      pass    0.6 s      records per cycle 4.0000, cycles per
                                     group 8.0000, group latency 7
``interleave16``  pass    0.2 s      records per cycle 4.0000
``interleave32``  pass    0.2 s      records per cycle 3.2303, 81 chunks
                                     spilled
``spill``         pass    1.0 s      1027 chunks spilled and refilled, 16
                                     evictions in the expected order, 289
                                     chunks in the last stretch
``descfull``      pass    0.5 s      table full (512), 7471 input stall cycles
``l2w_stall``     pass    0.7 s      254 chunks spilled
``random``        pass    0.5 s
``timeout``       pass    0.7 s
``hazards``       pass    2.0 s      holds in every hold case (83 to 851
                                     stall cycles), 8 stall cycles in each
                                     cut merge
``reset``         pass    1.0 s      23 core resets, 7 groups cut, 24 APB
                                     resets with a read in flight
``reset_sweep``   pass    1.3 s      105 core resets
================  ======  =========  ==========================================

The runs added later, with the same command on the RTL of commit
``609f869``, at ``BINS`` = 48, and through ``make bench-bins64`` at ``BINS`` =
64 (run times on one core). At ``f5b587a`` the bench gives the same figures
and passes its 16 items:

=================  ======  =======  ===========================================
run                BINS    time     figures and notes
=================  ======  =======  ===========================================
``instep``         48      0.6 s    records per cycle 4.0000 (16 keys, no
                                    spill), 3.9799 (24 keys, 11 chunks
                                    spilled by the window's end), 3.1920 (32
                                    keys, 63 chunks)
``instep``         64      0.9 s    4.0000, 4.0000, 3.9844 (32 keys, 8 chunks)
``refill_loop``    48      2.0 s    30 cases pass, every record out 23 to 51
                                    cycles after the last quad, the ports at
                                    rest 15 to 23 cycles after it at timeout 0
``refill_loop``    64      1.9 s    the same
=================  ======  =======  ===========================================

On the RTL before ``609f869`` ``refill_loop`` fails 12 of its 30 cases at both
bin counts, so it fails without the fix.

The ``keysets`` run replaced ``instep`` in the plusargs list, on the RTL of
commit ``ed0d5f0``. Its key mix figures are below, in records per cycle with
the chunks spilled in the window in brackets. The first figure of each
column is the ``keysets`` run at seed 1, made by ``signoff run signoff/ska.toml
--only lock,design,bench -j 3`` at ``BINS`` = 48 and by ``make bench-bins64``
at 64. The range is over six runs of the same builds, ``keysets`` and
``keymix`` at seeds 1, 2 and 3. Its keys-in-step figures are those of
``instep`` above, at both bin counts. The run takes 4.2 s at ``BINS`` = 48.
That sign-off run failed on ``reset_sweep``, whose core resets then ran at a
group timeout of 1: after the later configuration of ``ed0d5f0`` the tick's
phase let the timeout flush all six bins of a core reset at offset 4 before
the first eviction, so no chunk came in 2000 cycles. The order of the two is
free, so the section now runs at timeout 4 (``98f487e``), where no flush can
come within 49 cycles and the first eviction came 6 to 7 cycles after the
last quad. With it the twelve runs pass together in 16.9 s of simulation, and
``reset_sweep`` passes at seeds 1 to 5 at both bin counts.

===============  ==============  ===========  ==============  ===========
workload         ``BINS`` 48,    range        ``BINS`` 64,    range
                 seed 1                       seed 1
===============  ==============  ===========  ==============  ===========
quad 40          4.000 (0)       3.999-4.000  3.998 (0)       3.997-4.000
quad 48          3.930 (86)      3.930-3.954  3.997 (0)       3.997-4.000
quad 56          3.812 (415)     3.812-3.882  4.000 (0)       3.998-4.000
quad 64          3.202 (583)     2.970-3.202  3.984 (22)      3.970-3.989
quad 2 x BINS    1.475 (658)     1.475-1.583  1.508 (656)     1.382-1.508
lane 40          3.974 (0)       3.956-3.974  3.967 (0)       3.959-3.987
lane 48          3.561 (557)     3.510-3.596  3.968 (0)       3.960-3.973
lane 56          1.260 (621)     1.137-1.260  3.973 (0)       3.955-3.976
lane 64          0.714 (629)     0.680-0.734  3.768 (482)     3.724-3.789
lane 2 x BINS    0.320 (653)     0.320-0.336  0.336 (655)     0.324-0.342
===============  ==============  ===========  ==============  ===========

With one floor of the bench raised above its figure (quad mode at 48 keys and
``BINS`` = 48 set to 3.99) in a scratch build, the ``keysets`` run at seed 1
printed all ten figures and then failed with ``1 of 10 keymix figures below
their floors; the first: keymix_quad48 took 3.9300 records a cycle at BINS
48, below its floor of 3.990``.

The key mix draw that sets the floors ran on the RTL and bench of commit
``5336edb``, with the bench built by ``flow/bench.mk`` at ``BINS`` = 48 and
at 64 and run by ``scripts/keymix_draw.py``, four runs at a time on four
cores. It made 1,050 runs at each bin count, ``keymix`` at seeds 1 to 1000
and ``keysets`` at seeds 1 to 50, in 15.6 minutes at 48 and 17.0 minutes at
64. Every run printed its ten figures, and none failed on anything but the
floors of the table used then. The floors were taken from its CSVs by the
script of ``8ec6234``. The tables give each workload's lowest figure and
the run that made it, the mean, the highest figure, the standard deviation,
the number of runs below the former floor and the floor now in the bench.
The first table is at ``BINS`` = 48 and the second at 64. At ``BINS`` = 48
the figures at 48 keys moved from the seed 1 figure by up to 0.047 in quad
mode and 0.105 in lane mode.

=========  ======  =============  ======  =======  =========  ========  =====
workload   lowest  run            mean    highest  std. dev.  below     floor
                                                              former
=========  ======  =============  ======  =======  =========  ========  =====
quad 40    3.994   keymix 24      3.9995  4.000    0.0008     0         3.98
quad 48    3.906   keymix 410     3.9447  3.977    0.0112     0         3.88
quad 56    3.745   keymix 602     3.8658  3.972    0.0394     61        3.66
quad 64    2.826   keymix 647     3.0896  3.363    0.0826     48        2.66
quad 96    1.350   keymix 405     1.4947  1.636    0.0450     158       1.25
lane 40    3.943   keymix 605     3.9703  3.990    0.0076     8         3.92
lane 48    3.480   keysets 48     3.5849  3.666    0.0303     6         3.41
lane 56    1.082   keymix 246     1.2068  1.333    0.0419     4         0.99
lane 64    0.614   keysets 42     0.6842  0.781    0.0230     70        0.56
lane 96    0.304   keymix 413     0.3328  0.363    0.0093     0         0.28
=========  ======  =============  ======  =======  =========  ========  =====

=========  ======  =============  ======  =======  =========  ========  =====
workload   lowest  run            mean    highest  std. dev.  below     floor
                                                              former
=========  ======  =============  ======  =======  =========  ========  =====
quad 40    3.994   keymix 24      3.9995  4.000    0.0008     0         3.98
quad 48    3.993   keymix 27      3.9994  4.000    0.0009     0         3.98
quad 56    3.995   keymix 377     3.9993  4.000    0.0009     0         3.98
quad 64    3.967   keymix 311     3.9868  3.999    0.0056     0         3.95
quad 128   1.313   keymix 511     1.4940  1.640    0.0485     2         1.21
lane 40    3.943   keymix 641     3.9707  3.991    0.0077     12        3.92
lane 48    3.941   keymix 592     3.9687  3.989    0.0077     11        3.92
lane 56    3.940   keymix 126     3.9679  3.988    0.0077     16        3.92
lane 64    3.663   keymix 247     3.7642  3.828    0.0244     8         3.61
lane 128   0.296   keymix 883     0.3328  0.363    0.0094     1         0.27
=========  ======  =============  ======  =======  =========  ========  =====

Each check was seen to fail on a bad input: a behavioural model of the block,
kept outside the repository, was run with one planted fault at a time.

==========================================  ==================================
planted fault                               check that failed
==========================================  ==================================
a record written twice                      record identity (left again)
lanes of a quad taken in reverse            order
refill reads issued before the write        read after write (L2 model)
chunk indices reused while still unread     chunk rewritten before its reads
a record of another bin in a spill line     spill lines (two keys in a chunk)
ports not closed by the port reset          ports closed in reset
spill with the base not programmed          spill region
old spill base kept after a core reset      spill region (latest base)
flush two ticks early                       timeout lower bound
a lane beyond the count not zero            group format (zero lanes)
``out_last`` on the wrong beat              group format (``out_last``)
output stops after 40 groups                watchdog
``out_valid`` dropped before ready          valid/ready (east)
``l2w_valid`` dropped before ready          valid/ready (``l2w_``)
no ``apb_slverr`` on a write to ``ID``      APB error response
two wait states                             APB wait state
a register write lost as a transfer starts  configuration settle (``STATUS``)
records dropped when bins run out           exactly once (at the drain)
descriptor queue full taken as empty        watchdog (deadlock)
==========================================  ==================================

Five of the directed cases added to ``spill``, ``timeout``, ``hazards`` and
``reset`` were also run on a copy of the RTL with one fault, switched on by a
plusarg, and each failed in the run named with the check shown. The faulty
copies are not kept in the repository.

========================================  ===========  ======================================
fault                                     run          check that failed
========================================  ===========  ======================================
the APB port flop reset by the second     ``reset``    ``apb_ready`` high at the third rising
reset stage only                                       edge of an APB reset
configuration-valid reset to 1            ``reset``    configuration-valid in ``STATUS``
                                                       through a core reset
lane 0 of bin 39 left out of the bins     ``hazards``  record identity (a record in a group
whose writes wait behind the skid                      of another key)
register
ties in the victim search won by the      ``spill``    victim order
higher bin
ages that do not stop at 255              ``timeout``  a bin left for 280 ticks not
                                                       flushed
========================================  ===========  ======================================

The checks not yet seen to fail are the ``l2r_`` valid/ready check, the
``STATUS`` range check, the unknown-value checks and the time limit.

Limits
------

* The bench sees only the ports, so it cannot tell a merge from an emit, cannot
  confirm that a particular hazard took place in the directory, and cannot
  see the spill or refill thresholds act except through their effect on
  traffic. The hazard cases are made likely by construction and the holds are
  counted, but no case is proven to hit an exact cycle.
* Verilator simulates two states, so the unknown-value checks do nothing in
  these runs. They act in a four-state simulation of the same bench.
* The spill region check accepts any region programmed in the run, because
  chunks keep the base they were written with. Only after a core reset is
  the latest base required.
* The L2 model requires line 0 of a chunk to be written first. The
  specification gives the line address of each line but not the order.
* ``SPILL_BASE_HI`` and ``SPILL_BASE_LO`` are separate writes, each of which
  starts a transfer, so a base that changes in both halves passes through a
  mixed value. The ``random`` run changes only the low half in mid-traffic.
* The response of an access that spans an APB reset is not checked, and this
  includes the ``STATUS`` reads that the ``reset`` run starts around its 24
  APB resets.
* With the east port stalled, the read sequencer waits inside a group for
  FIFO credit and spill reads stop, so the ``descfull`` run fills the table by
  refusing refill reads rather than by the output stall alone.
* The sign-off command runs the bench with the default ``BINS`` only.
  ``make bench-bins64`` (``flow/bench.mk``, part of ``make test``) builds it
  at ``BINS`` = 64 with the same Verilator flags and runs ``refill_loop``,
  ``workload`` and ``keysets``. The bench reads the bin count from ``STATUS``
  after the power-on reset and accepts 48 to 64.
* Several directed cases rest on the block's inner timing and on bins being
  handed out lowest first. The refused write case builds its bank conflict
  from the slot-to-bank map, and the cut merges depend on a read latency of
  10 cycles and on the pipeline depth. If these change, a case can stop
  reaching its hazard and still pass, and the bench cannot tell.

Running
-------

The bench is built once and run for each plusargs entry, from the project's
root::

    verilator --binary --timing -Irtl rtl/ska_pkg.sv rtl/*.sv sim/*.sv \
        tb/ska_l2_model.sv tb/ska_apb_master.sv tb/ska_model.sv tb/ska_tb.sv \
        --top-module ska_tb -Mdir build/tb/obj -o ska_tb
    build/tb/obj/ska_tb +test=workload +seed=1 +period_ns=1.176

A run passes when its last line is ``BENCH PASS``. It ends with ``BENCH
FAIL`` and the reason otherwise.

``make bench-bins64`` builds the bench in ``build/bench-bins64`` with the
sign-off command's bench flags and ``-DSKA_TB_BINS=64``, compiles the
bench's long initial process without optimisation as that command does
(``scripts/verilator_long.py``), runs each test of ``BENCH_BINS_TESTS``
and fails unless every run passes.

The key mix draw is repeated from bench programs built the same way, one
for each bin count. ``scripts/keymix_draw.py`` runs a program at every seed
given, four runs at a time unless ``--jobs`` says otherwise, writes every
figure to a CSV and prints each workload's lowest figure, its spread and
the floor that the rule above gives. Given a CSV alone, it prints the same
for an earlier draw. It fails when a run crashes, runs past 120 s, prints
fewer than ten figures or fails on anything but a floor. It takes about a
quarter of an hour for each bin count on four cores and is not part of
``make test``::

    make BENCH_BINS=48 build/bench-bins48/obj/bench
    make BENCH_BINS=64 build/bench-bins64/obj/bench
    scripts/keymix_draw.py build/keymix-draw.48.csv \
        --program build/bench-bins48/obj/bench --draw keymix:1-1000 --draw keysets:1-50
    scripts/keymix_draw.py build/keymix-draw.64.csv \
        --program build/bench-bins64/obj/bench --draw keymix:1-1000 --draw keysets:1-50

Coverage and mutants
--------------------

Both figures come from the main bench alone, on the same RTL as the results
above. Coverage is from ``signoff run signoff/ska.toml --only coverage -j 4``,
which passed.

==========  ==================  =======  =====
measure     covered             share    bar
==========  ==================  =======  =====
lines       1278 of 1285        99.5 %   90 %
branches    355 of 358          99.2 %   90 %
==========  ==================  =======  =====

There are no exclusions. The points not reached are these.

==========================  ==================================================
place                       why
==========================  ==================================================
``ska_apb``, default arm    a write reaches it only if ``apb_addr`` changes
of the register write case  between the cycle that decides ``apb_slverr`` and
                            the end of the access, which APB forbids and the
                            bench never does
``ska_refill``,             a merge line read refused because the merge
``line_reject`` branch      register is not free; no run reaches it, and we
                            have not shown whether any input can
``ska_refill``, default     state codes that the handle state machine never
arm of the handle state     takes; no input reaches it
==========================  ==================================================

Mutants are from the CI dry run of ``make test`` at ``8630fc3`` (``signoff
run signoff/ska.toml --only lock,design,bench,mutants,coverage``), which
passed. The draw follows the RTL, so it changed with ``ed0d5f0``:

============  ================  =========  ==================================
draw          caught            bar        notes
============  ================  =========  ==================================
all modules   29 of 30 (97 %)   26 of 30   one more proved equivalent, one
                                           set aside by the command's rule
control       19 of 20 (95 %)   14 of 20
============  ================  =========  ==================================

The mutant set aside is bit 4 of the fourth group of sixteen in
``ska_directory_victim`` stuck at 1, which survived the earlier draws: with
48 bins that group holds no bin, and its value already has bit 5 set, which
loses every compare. The order bit of a store queue set instead of cleared,
a survivor of the earlier draws, is now caught by the ``keysets`` run. We
read each survivor and found no input that shows it at the ports. None of
these readings is a proof.

==================================  ==========================================
survivor                            our reading
==================================  ==========================================
``ska_store``, ``!lower`` stuck at  it changes the bin number only when two
1 in the pick of spill bins 40 to   ``SPILL`` bins wait at once, and the spill
47                                  engine takes no eviction until the
                                    previous chunk is done
``ska_refill``, the case match of   ``shifted`` is then also cleared in the
``HANDLE_DECIDE`` stuck at 1 for    idle and lookup states, where no read is
``shifted``                         issued, and the decide state clears it
                                    before every merge or emit anyway
==================================  ==========================================

The cases added to ``spill``, ``l2w_stall``, ``timeout`` and ``hazards``
catch seven mutants of this draw, each failing its run inside one of these
cases before anything else in the run had failed.

=============  ===================================  =================================
run            mutant                               failed check
=============  ===================================  =================================
``spill``      a stuck read bit of the upper        spill region (a read address
               descriptor macro                     outside every region)
``hazards``    a stuck lane select of a cut         record identity (a payload that
               merge's remainder                    differs from its record)
``hazards``    a bin filled from one lane of the    watchdog (the 33rd record of a
               previous quad left live              key still inside)
``timeout``    ages that never stop at 255          a bin left for 280 ticks not
                                                    flushed
``timeout``    an inverted age restart              an idle key flushed late
``l2w_stall``  a stuck line-buffer enable           record identity (a record
                                                    spilled twice)
``l2w_stall``  a stuck removal in a bank queue      watchdog
=============  ===================================  =================================
