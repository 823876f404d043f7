place-7: banks of one lane in one channel
=========================================

place-7 ran the RTL of place-6 with three floorplan changes that follow from place-6's congestion report:

* Banks ``l`` and ``l + 8``, which give lane ``l`` of a beat, now share a channel: the west pair of columns holds
  banks 0 to 3 and 8 to 11, the east pair banks 4 to 7 and 12 to 15. The OR of the two halves stays inside a
  channel, so each channel sends 256 bits to the read crossbar instead of 512.
* The bank channels are 23.976 um wide instead of 18.36, for the eight write queues of each channel.
* The ``l2r_`` pins sit below the refill channel, at most 10 um under each refill macro, and the descriptor pair
  moved over the west refill macro, out of the refill channel's north end.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-6
     - place-7
   * - WNS at SS, placed (ps)
     - -25.9
     - -26.5
   * - TNS (ns)
     - -0.24
     - -0.81
   * - Failing setup endpoints
     - 40
     - 93
   * - Hold WNS at SS (ps)
     - +13.8
     - +16.6
   * - Trial global route overflow, no extra rounds
     - 70,540
     - 26,208 (M2 11,055, M4 13,397, M6 1,683)
   * - Cell area with macros (um2)
     - 26,662 (54%)
     - 26,666 (54%)

Overflow in the bank region (x 140 to 260 um) fell from about 20,000 to about 4,500, and the bank read data is no
longer the net named most there. Two patches remain:

* over the east refill macro and just east of it (x 100 to 140 um, y 20 to 40 um), about 5,100. The nets that cross
  the macro's span there are mostly the refill line registers' (``u_refill.line_lower``, ``line_upper``), whose
  512 bits feed the emit FIFO at the east edge;
* in the directory (x 40 to 100 um, y 80 to 140 um), about 6,400, on unnamed nets of the key compare and victim
  search.

Timing is unchanged within noise; the worst paths are still inside the store, from ``skid_valid``.
