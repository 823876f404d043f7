Moray-SKA test plan
===================

The top-level testbench ``ska_tb`` drives the block through its ports only and
checks every transfer against a reference model written from the
specification and the interface document. It instantiates ``ska`` once, as
``dut``, with its default parameters (64 bins), and never looks inside it. The
same bench gives the throughput figures and the activity for the power
analysis.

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
``tb/ska_apb_master.sv``   APB master, wait-state and ``apb_slverr`` checks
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
                                   ``presetn`` on ``pclk``
unknown values                     X or Z on a handshake output after reset,
                                   or on data that is offered
APB                                ``apb_ready`` not exactly in the second
                                   cycle of the access phase, an unexpected
                                   ``apb_slverr``, a register that reads back
                                   wrong
STATUS                             undefined bits set, a count out of range,
                                   free bins other than 64 or descriptors
                                   other than 0 after a drain
watchdog                           no transfer at any port for 6000 cycles
                                   while records are inside or a quad is
                                   offered, outside an intended stall
time limit                         the run passes its simulated time limit
=================================  ==========================================

The port closure window follows from the reset scheme: two synchroniser flops,
then the port handshake flops a cycle before the rest of the logic. The model
drops every record inside the block in the cycle the logic enters reset (the
fourth), and discards a group cut without ``out_last``. Transfers before that
cycle are checked as usual.

The model checks order only for groups none of whose records was ever
spilled. Such a group cannot have merged a chunk, and its bin held an
unbroken run of its key, because a key holds at most one ``LIVE`` bin. Groups
with spilled records may be in any order.

The drain at the end of each run stops the input, opens every port, and
programs a timeout of 1, a refill threshold of 0 and a spill threshold of 0.
The run then waits until the model holds no record, the L2 holds no unread
line, no read return is pending and ``STATUS`` shows 64 free bins and no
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
   * - ``interleave16``
     - 16 keys interleaved one record each, 2560 full quads.
     - Keys filling their bins in step. Prints
       ``interleave16_records_per_cycle``.
   * - ``interleave32``
     - The same with 32 keys. Bins run short, so it spills.
     - Prints ``interleave32_records_per_cycle``.
   * - ``spill``
     - 5000 cycles from pools of 160 and 120 keys in short runs with every
       bin taken, random back-pressure on ``l2w_`` and ``l2r_``, refill
       thresholds 8 and 2. Then, at spill thresholds 0 to 3 with the timeout
       off, 64 bins of one new key each and a quad of four new keys. Then 64
       bins of two records and one new key, with idle input, and again with a
       busy directory (48 of the keys in every cycle).
     - Exactly once under spill and refill. The quad of four new keys must be
       accepted within 3000 cycles by on-demand eviction. The single spilled
       chunk must be back out within 1500 cycles, with the refill threshold
       at 127, so only the timeout rule can fetch it.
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
       40 cycles.
     - A refill read must not overtake its spill write (L2 model), exactly
       once.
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
       cycles, then timeout 2.
     - A partial group leaves no earlier than ``16 x (timeout - 1)`` cycles
       and no later than ``16 x timeout + 300`` cycles after its last record.
       Nothing leaves with the timeout off. The refreshed key leaves once.
   * - ``hazards``
     - The directed directory cases below.
     - See the next section.
   * - ``reset``
     - Core reset alone, APB reset alone and both together in mid-traffic,
       core released 300 ns before the APB side, a core reset started 0 to
       11 cycles after a group's first beat, and an APB write during a core
       reset. Each reset is held exactly 80 ns.
     - Port closure, dropped and cut groups, a quad offered in the first
       cycle after each core reset, an APB access in the first ``pclk``
       cycle after each APB reset, register values after each reset, no new
       chunk while the spill base is not programmed and spills again once it
       is, no quad accepted while the APB side cannot have sent the
       configuration, the base written during the core reset used by every
       chunk after it.
   * - ``reset_sweep``
     - A write of ``SPILL_BASE_LO`` followed by a core reset started 0 to 83
       ``clk`` cycles after the write (every cycle of the transfer and the
       status crossing), an APB reset started 0 to 13 ``pclk`` cycles after a
       write, and both resets started every third ``clk`` cycle from 0 to 57.
       Spill threshold 127, so every bin spills at once.
     - The input reopens within 1500 cycles, the next chunk uses the base
       written last, ``STATUS`` shows the spill base programmed and no
       transfer in flight, and the registers read back their reset values
       and the write made after the reset.
