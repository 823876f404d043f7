Moray-SKA interface
===================

The block has four data interfaces on ``clk``, an APB slave on ``pclk`` and
scan. Every data port of the core domain is registered at its edge. A
transfer takes place at a rising edge of its clock where valid and ready are
both high. Once a valid is raised it stays high, with its data unchanged,
until the transfer, except that a core reset drops it.

Ports
-----

Clocks, resets and scan (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  =========================================
port                   dir  width  meaning
=====================  ===  =====  =========================================
``clk``                in   1      core clock, 1.176 ns
``rst_n``              in   1      core reset, active low, asynchronous
``pclk``               in   1      APB clock, 10 ns, unrelated to ``clk``
``presetn``            in   1      APB reset, active low, asynchronous
``scan_en``            in   1      scan shift enable, low in functional mode
``scan_in``            in   32     chain inputs, 0 to 30 on ``clk``, 31 on
                                   ``pclk``
``scan_out``           out  32     chain outputs
=====================  ===  =====  =========================================

Continuation input (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  =========================================
port                   dir  width  meaning
=====================  ===  =====  =========================================
``in_valid``           in   1      a quad is offered
``in_ready``           out  1      the block takes it
``in_mask``            in   4      record ``i`` is present where bit ``i`` is
                                   set
``in_key``             in   96     key of record ``i`` in bits
                                   ``24i+23:24i``
``in_payload``         in   256    payload of record ``i`` in bits
                                   ``64i+63:64i``
=====================  ===  =====  =========================================

A quad may hold any mix of keys, repeated or not, and any mask. A quad with a
zero mask is taken and has no effect. ``in_ready`` is low during a core reset
(see Resets) and after it until the configuration has arrived from the APB
side. It rises within six ``pclk`` cycles after the later of the two
releases (``rst_n`` rising, or ``presetn`` rising if the APB side leaves
reset later).

Group output (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  =========================================
port                   dir  width  meaning
=====================  ===  =====  =========================================
``out_valid``          out  1      a beat is offered
``out_ready``          in   1      the warp launcher takes it
``out_last``           out  1      the group's last beat
``out_count``          out  6      records in the group, 1 to 32, the same on
                                   every beat
``out_data``           out  536    the beat
=====================  ===  =====  =========================================

A group is one to four beats, ``ceil(out_count/8)``. No beat of another group
comes between a group's beats, though ``out_valid`` can drop between them (for
example for a cycle after the second beat of a chunk emitted after refill).
Beat ``k`` carries records ``8k`` to ``8k+7``:

================  ======================================================
bits              contents
================  ======================================================
``535:512``       the group's key, on every beat
``64j+63:64j``    payload of record ``8k+j``, for ``j`` of 0 to 7; zero
                  where ``8k+j`` is not less than ``out_count``
================  ======================================================

A full group has 32 records. A group of fewer records comes from a timeout
flush or from a spilled chunk emitted after refill.

Spill write (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  =========================================
port                   dir  width  meaning
=====================  ===  =====  =========================================
``l2w_valid``          out  1      a line write is offered
``l2w_ready``          in   1      the L2 crossbar takes it
``l2w_addr``           out  34     line address (byte address / 64)
``l2w_data``           out  512    the line: eight payloads, record ``j`` of
                                   the line in bits ``64j+63:64j``
=====================  ===  =====  =========================================

Refill read (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~

=======================  ===  =====  =======================================
port                     dir  width  meaning
=======================  ===  =====  =======================================
``l2r_req_valid``        out  1      a line read is offered
``l2r_req_ready``        in   1      the L2 crossbar takes it
``l2r_req_addr``         out  34     line address
``l2r_ret_valid``        in   1      a line returns, one cycle wide, no ready
``l2r_ret_data``         in   512    the returned line
=======================  ===  =====  =======================================

Returns come back in request order, one for each accepted request. The block
has room for every return of the requests it has issued, so the return
channel has no ready.

Spill region
~~~~~~~~~~~~

Chunk ``n`` (``n`` from 0 to 511, the descriptor index) is at line address
``SPILL_BASE + 4n``, up to four lines. The region is aligned to its own size
(line address bits 10:0 of ``SPILL_BASE`` are zero), so a chunk's line address
is the base with ``n`` and the line number in its low eleven bits. A chunk of
``c`` records is written as ``ceil(c/8)`` lines, which hold the records in
their first ``c`` positions, and lanes beyond ``c`` in the last line are zero.
The order of the records within a chunk is free. The region is 128 KiB and
must not be used by anyone else while the block runs.

L2 port ordering
~~~~~~~~~~~~~~~~

The block relies on two rules of the L2 crossbar for lines of its spill
region:

* a read accepted after a write to the same line returns that write's data;
* a write accepted after a read to the same line does not change the data
  that read returns.

The block issues the reads of a chunk only after ``l2w_`` has accepted every
line of that chunk, and writes a chunk index again only after every read of
its previous use was accepted. The L2 port shares ``rst_n`` with the block, so
no return of a read issued before a core reset arrives after it.

APB (north edge, ``pclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  =========================================
port                   dir  width  meaning
=====================  ===  =====  =========================================
``apb_addr``           in   12     byte address
``apb_sel``            in   1      select
``apb_enable``         in   1      access phase
``apb_write``          in   1      write
``apb_wdata``          in   32     write data
``apb_rdata``          out  32     read data, valid with ``apb_ready``
``apb_ready``          out  1      ends the access phase
``apb_slverr``         out  1      error, valid with ``apb_ready``
=====================  ===  =====  =========================================

Outside an APB reset every access takes one wait state, with ``apb_ready``
high in the second cycle of the access phase. ``apb_ready`` falls at the third
rising ``pclk`` edge after ``presetn`` falls, and an access that ends at one of
the first three edges completes as one made before the reset. An access still
waiting at the third edge, which only a master not reset by ``presetn`` can
start, is held through the reset and completed after it as an access made
then. A write then takes effect, and a read returns the value after the reset.
``apb_ready`` rises no earlier than the fourth rising ``pclk`` edge after
``presetn`` rises, so an access started before then takes extra wait states.
Writes with ``apb_sel`` and without ``apb_enable`` have no effect.

Registers
---------

Word addresses; bits not listed read 0 and ignore writes. An access to an
address not listed, or a write to a read-only register, ends with
``apb_slverr`` and changes nothing.

===========  ======================  ====  ==========  ===========================
address      register                type  reset       contents
===========  ======================  ====  ==========  ===========================
``0x000``    ``ID``                  RO    0x534B4101  block identifier
``0x004``    ``SPILL_BASE_LO``       RW    0           spill base line address,
                                                       bits 31:11; bits 10:0
                                                       read 0
``0x008``    ``SPILL_BASE_HI``       RW    0           bits 1:0 are line address
                                                       bits 33:32
``0x00C``    ``GROUP_TIMEOUT``       RW    0x40        bits 7:0, in ticks of 16
                                                       core cycles, 0 turns the
                                                       timeout off
``0x010``    ``SPILL_THRESHOLD``     RW    4           bits 6:0, evict ahead
                                                       while fewer bins are free
``0x014``    ``REFILL_THRESHOLD``    RW    8           bits 6:0, fetch spilled
                                                       chunks while at least
                                                       this many bins are free
``0x018``    ``STATUS``              RO    0x40000000  see below
===========  ======================  ====  ==========  ===========================

``STATUS`` holds a recent sample of the core: bits 6:0 the free bins, bits
25:16 the descriptors in use (0 to 512), bit 30 set while a configuration
transfer to the core is waiting or in flight, bit 31 the core's
configuration-valid bit. While the core runs, a new sample arrives every six
``pclk`` cycles, and the sample is at most ten ``pclk`` cycles old when a read
of ``STATUS`` ends. After an APB reset ``STATUS`` reads 0x40000000 until the
first sample arrives. That sample can date from before the release, so a read
shows a current sample only if it ends at the twelfth rising ``pclk`` edge
after ``presetn`` rises or later.

A write of ``SPILL_BASE_LO`` or ``SPILL_BASE_HI`` marks the spill base as
programmed. Every write that ends without ``apb_slverr`` starts a transfer of
all the writable registers and that mark to the core, and writes that come
while a transfer is in flight are sent by the next one. While the core is out
of reset, the new values take effect there within seven ``pclk`` cycles of the
edge that ends the write. Configuration-valid is set in the core when a
transfer with the mark arrives, and cleared by a core reset and by the
transfer of reset values after an APB reset. While it is clear the block
starts no spill; a quad that needs a bin then waits until a bin is freed by a
full group, by the timeout or by a spill after the base is programmed.

``SPILL_BASE`` can be changed while descriptors are in use, and each chunk
keeps the address it was written to. The old region stays in use until a read
of ``STATUS`` that ends at least 17 ``pclk`` cycles after the change was
written shows no descriptor in use.

Resets
------

Both resets are asynchronous and active low, and must each be held low for
at least 80 ns. Either can be asserted alone or with the other.

================  =====================================================
reset             effect
================  =====================================================
``rst_n``         ``in_ready``, ``out_valid``, ``l2w_valid`` and
                  ``l2r_req_valid`` fall at the third rising ``clk`` edge
                  after ``rst_n`` falls, so transfers can still take
                  place at the first three edges. Every record inside
                  the block is then dropped, with the bins, queues,
                  buffers and descriptors, and so are the quads taken at
                  those edges. A group that has begun on the east port
                  but whose last beat has not left by the third edge is
                  cut without ``out_last``, and the warp launcher, which
                  shares ``rst_n``, discards it. The APB registers are
                  kept and sent to the core again once it has left
                  reset, as they stand then, and ``in_ready`` stays
                  low until they arrive. ``STATUS``
                  keeps its last sample from before the reset, and bit
                  30 is set from within three ``pclk`` cycles of
                  ``rst_n`` falling until the transfer that sends the
                  registers to the core after the reset has ended.
``presetn``       the registers return to their reset values, which are
                  sent to the core, so configuration-valid clears there.
                  The core keeps sorting and sending groups, but starts no
                  spill until the spill base is written again.
                  ``apb_ready`` is low during the reset, as the APB
                  section describes.
================  =====================================================

An APB write during a core reset completes on the APB side as usual. The
registers are sent to the core only after its release, so the configuration
that the core starts with (spill base, thresholds, timeout and the programmed
mark) carries every write that ended before then.

Where requests meet
-------------------

===================================  =========================================
case                                 outcome
===================================  =========================================
repeated keys in a quad              records of one key take consecutive slots
                                     of its bin in lane order; when the bin
                                     fills, the rest go to a new bin of the
                                     same key
a key allocated by one quad and      the next quad's records join the bin the
seen in the next                     first quad allocated
a key whose bin fills, is flushed    the record goes to a new bin; no record
or is evicted as a quad arrives      is written into a bin that has left
refill merge and live input on one   the order between chunk records and live
key                                  records is free; every record leaves once
spill and refill of one chunk        the reads are issued only after every
                                     line write was accepted
bank conflicts inside the store      not visible at the ports, apart from
                                     ``in_ready`` falling when a bank queue
                                     would overflow
two groups ready in one cycle        one after the other, whole groups, in
                                     an order that is free
APB write during a core reset        kept, and part of the configuration
                                     that the core starts with after the
                                     reset
===================================  =========================================
