// The refill engine fetches one complete descriptor at a time into a chunk
// slot of the refill buffer, issues one l2r_ read per line and writes the
// in-order returns into the slot. Chunks are then handled in fetch order. We
// look the key up in the directory and merge the chunk as quads of one key
// if the key holds a LIVE bin and the directory holds no quad, or else emit
// it to the output unit as a partial group. The directory keeps the bin it
// found LIVE until the merge ends. If the directory starts holding a quad
// during a merge, the rest of the chunk is emitted as a group of its own,
// moved down to lane 0.
module ska_refill
  import ska_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         port_rst,
  input  logic                         test_en,

  // configuration
  input  logic [7:0]                   cfg_timeout,
  input  logic [6:0]                   cfg_refill_threshold,

  // directory
  input  logic [6:0]                   free_bins,
  input  logic                         tick,
  output logic [KEY_BITS-1:0]          lookup_key,
  input  logic                         lookup_hit,
  output logic                         merge_active,
  input  logic                         dir_holding,
  output logic                         merge_valid,
  input  logic                         merge_ready,
  output logic [3:0]                   merge_mask,
  output logic [KEY_BITS-1:0]          merge_key,
  output logic [4*PAYLOAD_BITS-1:0]    merge_payload,

  // output unit
  output logic                         emit_beat_valid,
  output logic [LINE_BITS-1:0]         emit_beat_data,
  output logic [KEY_BITS-1:0]          emit_beat_key,
  output logic [5:0]                   emit_beat_count,
  output logic                         emit_beat_last,
  input  logic                         emit_credit,

  // spill engine
  input  logic [9:0]                   desc_ready_count,
  input  logic [9:0]                   desc_used,
  output logic                         desc_fetch,
  input  logic                         desc_valid,
  input  logic [KEY_BITS-1:0]          desc_key,
  input  logic [LINE_ADDRESS_BITS-1:0] desc_line,
  input  logic [5:0]                   desc_count,
  output logic                         desc_release,

  // L2 read
  output logic                         l2r_req_valid,
  input  logic                         l2r_req_ready,
  output logic [LINE_ADDRESS_BITS-1:0] l2r_req_addr,
  input  logic                         l2r_ret_valid,
  input  logic [LINE_BITS-1:0]         l2r_ret_data
);

  localparam int SLOT_BITS = $clog2(CHUNK_SLOTS);
  localparam int CREDIT_BITS = $clog2(EMIT_FIFO_DEPTH + 1);
  localparam int NEARLY_FULL = 480;
  localparam int QUAD_BITS = 4 * PAYLOAD_BITS;

  function automatic logic [1:0] last_line_of(input logic [5:0] count);
    return 2'((count - 6'd1) >> 3);
  endfunction

  // chunk slots
  // Slots are taken in fetch order, filled in fetch order and handled in
  // fetch order, so three pointers with a wrap bit describe them.
  logic [SLOT_BITS:0]           alloc_slot;
  logic [SLOT_BITS:0]           fill_slot;
  logic [SLOT_BITS:0]           handle_slot;
  logic                         slot_free;
  logic                         chunk_waiting;
  logic [KEY_BITS-1:0]          slot_key [CHUNK_SLOTS];
  logic [5:0]                   slot_count [CHUNK_SLOTS];
  logic [1:0]                   slot_last [CHUNK_SLOTS];

  assign slot_free = (alloc_slot[SLOT_BITS] == handle_slot[SLOT_BITS]) || (alloc_slot[SLOT_BITS-1:0] != handle_slot[SLOT_BITS-1:0]);
  assign chunk_waiting = fill_slot != handle_slot;

  // fetch rule
  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_WAIT,
    FETCH_REQUEST,
    FETCH_RELEASE
  } fetch_state_t;

  fetch_state_t                 fetch_state;
  logic [7:0]                   wait_ticks;
  logic                         fetch_wanted;
  logic                         fetch_go;

  assign fetch_wanted = (free_bins >= cfg_refill_threshold) || (desc_used >= 10'(NEARLY_FULL)) || ((cfg_timeout != 8'd0) && (wait_ticks >= cfg_timeout));
  assign fetch_go = (fetch_state == FETCH_IDLE) && (desc_ready_count != 10'd0) && slot_free && fetch_wanted;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_ticks <= '0;
    end else if (fetch_go || desc_ready_count == 10'd0) begin
      wait_ticks <= '0;
    end else if (tick && wait_ticks != 8'hff) begin
      wait_ticks <= wait_ticks + 8'd1;
    end
  end

  // descriptor fetch and read requests
  logic                         request_accept;
  logic [1:0]                   request_line;
  logic [1:0]                   request_last;
  logic                         request_address_clk;

  assign request_accept = l2r_req_valid && l2r_req_ready;
  assign desc_release = fetch_state == FETCH_RELEASE;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state <= FETCH_IDLE;
      desc_fetch <= 1'b0;
      alloc_slot <= '0;
      request_line <= '0;
      request_last <= '0;
    end else begin
      desc_fetch <= fetch_go;

      case (fetch_state)
        FETCH_IDLE: begin
          if (fetch_go) begin
            fetch_state <= FETCH_WAIT;
          end
        end

        FETCH_WAIT: begin
          if (desc_valid) begin
            fetch_state <= FETCH_REQUEST;
            alloc_slot <= alloc_slot + 1'b1;
            request_line <= '0;
            request_last <= last_line_of(desc_count);
          end
        end

        FETCH_REQUEST: begin
          if (request_accept) begin
            request_line <= request_line + 2'd1;
            if (request_line == request_last) begin
              fetch_state <= FETCH_RELEASE;
            end
          end
        end

        FETCH_RELEASE: begin
          fetch_state <= FETCH_IDLE;
        end

        default: begin
          fetch_state <= FETCH_IDLE;
        end
      endcase
    end
  end

  // The port closes on port_rst, a cycle ahead of the logic, and stays
  // closed until rst falls as well, so it opens with the logic.
  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      l2r_req_valid <= 1'b0;
    end else if (fetch_state == FETCH_WAIT && desc_valid) begin
      l2r_req_valid <= 1'b1;
    end else if (request_accept && request_line == request_last) begin
      l2r_req_valid <= 1'b0;
    end
  end

  // The spill region is aligned to its size, so the line number is simply
  // the low two bits of the request address.
  logic [LINE_ADDRESS_BITS-3:0] request_chunk;

  ska_clock_gate u_request_address_gate (
    .clk         (clk),
    .enable      (desc_valid),
    .test_enable (test_en),
    .gated_clk   (request_address_clk)
  );

  always_ff @(posedge request_address_clk) begin
    request_chunk <= desc_line[LINE_ADDRESS_BITS-1:2];
  end

  assign l2r_req_addr = {request_chunk, request_line};

  // chunk key, count and last line for each slot
  for (genvar slot = 0; slot < CHUNK_SLOTS; slot++) begin : g_slot
    logic                slot_clk;
    logic [KEY_BITS-1:0] key;
    logic [5:0]          count;
    logic [1:0]          last;

    ska_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (desc_valid && alloc_slot[SLOT_BITS-1:0] == SLOT_BITS'(slot)),
      .test_enable (test_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      key <= desc_key;
      count <= desc_count;
      last <= last_line_of(desc_count);
    end

    assign slot_key[slot] = key;
    assign slot_count[slot] = count;
    assign slot_last[slot] = last;
  end

  // return register and fill pointer
  // The return port has no ready, so every return is captured at the edge
  // and written into the buffer in the next cycle, ahead of any read.
  logic                         return_valid;
  logic [LINE_BITS-1:0]         return_data;
  logic                         return_clk;
  logic [1:0]                   fill_line;
  logic [1:0]                   fill_last;

  ska_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (l2r_ret_valid),
    .test_enable (test_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= l2r_ret_data;
  end

  // The fill slot is kept one-hot beside its binary pointer, so its last
  // line comes through an AND-OR mux rather than a binary-indexed one.
  logic [CHUNK_SLOTS-1:0]       fill_select;

  always_comb begin
    fill_last = '0;
    for (int slot = 0; slot < CHUNK_SLOTS; slot++) begin
      fill_last = fill_last | (slot_last[slot] & {2{fill_select[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
      fill_slot <= '0;
      fill_select <= CHUNK_SLOTS'(1);
      fill_line <= '0;
    end else begin
      return_valid <= l2r_ret_valid;

      if (return_valid) begin
        if (fill_line == fill_last) begin
          fill_slot <= fill_slot + 1'b1;
          fill_select <= {fill_select[CHUNK_SLOTS-2:0], fill_select[CHUNK_SLOTS-1]};
          fill_line <= '0;
        end else begin
          fill_line <= fill_line + 2'd1;
        end
      end
    end
  end

  // chunk handling
  typedef enum logic [2:0] {
    HANDLE_IDLE,
    HANDLE_LOOKUP,
    HANDLE_DECIDE,
    HANDLE_MERGE,
    HANDLE_EMIT
  } handle_state_t;

  handle_state_t                handle_state;
  logic                         chunk_start;
  logic [KEY_BITS-1:0]          chunk_key;
  logic [5:0]                   chunk_count;
  logic [4:0]                   chunk_below;
  logic                         chunk_clk;
  logic                         merging;
  logic                         emitting;
  logic                         merge_offer;
  logic                         merge_taken;
  logic                         merge_done;
  logic                         merge_abort;
  logic [2:0]                   merge_half;
  logic                         handle_done;

  assign chunk_start = handle_state == HANDLE_IDLE && chunk_waiting;
  assign merging = handle_state == HANDLE_MERGE;
  assign emitting = handle_state == HANDLE_EMIT;
  assign chunk_below = 5'(chunk_count - 6'd1);

  ska_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (chunk_start),
    .test_enable (test_en),
    .gated_clk   (chunk_clk)
  );

  // The same is done for the head slot and its key and count.
  logic [CHUNK_SLOTS-1:0]       handle_select;
  logic [KEY_BITS-1:0]          head_key;
  logic [5:0]                   head_count;

  always_comb begin
    head_key = '0;
    head_count = '0;
    for (int slot = 0; slot < CHUNK_SLOTS; slot++) begin
      head_key = head_key | (slot_key[slot] & {KEY_BITS{handle_select[slot]}});
      head_count = head_count | (slot_count[slot] & {6{handle_select[slot]}});
    end
  end

  always_ff @(posedge chunk_clk) begin
    chunk_key <= head_key;
  end

  // After a merge abort the count is what is left of the chunk.
  always_ff @(posedge clk) begin
    if (chunk_start) begin
      chunk_count <= head_count;
    end else if (merge_abort) begin
      chunk_count <= chunk_count - {1'b0, merge_half, 2'b00};
    end
  end

  assign lookup_key = chunk_key;
  assign merge_active = handle_state == HANDLE_DECIDE || merging;
  assign merge_key = chunk_key;
  assign emit_beat_key = chunk_key;
  assign emit_beat_count = chunk_count;

  // merge abort
  // merge_valid drops in the cycle dir_holding rises and the chunk leaves by
  // the emit path from the first quad D1 has not taken. Withdrawing the quad
  // is safe because D1 only takes it with merge_ready in the same cycle.
  assign merge_valid = merge_offer && !dir_holding;
  assign merge_taken = merge_valid && merge_ready;

  // buffer reads
  // A merge read is issued while the line register may still hold quads.
  // If the register is not free when the data comes back, the data is
  // dropped and the line is read again, which keeps merges at a quad per
  // cycle without a second line register.
  //
  // The read pointer counts half lines. A remainder that starts at an upper
  // half is shifted down by four lanes, and we then read every line twice,
  // once for each half of the beat. This only happens after an abort, so the
  // extra reads cost less than keeping half a line in another register.
  logic [CREDIT_BITS-1:0]       emit_credits;
  logic                         shifted;
  logic [2:0]                   read_half;
  logic [2:0]                   read_half_q;
  logic [1:0]                   read_beat;
  logic [1:0]                   read_beat_q;
  logic                         read_completes;
  logic                         read_issue;
  logic                         read_q;
  logic                         read_odd_q;
  logic                         read_last_q;
  logic                         reads_issued;
  logic                         line_free;
  logic                         line_load;
  logic                         line_reject;
  logic [7:0]                   lane_present;
  logic [7:0]                   read_lanes;
  logic [7:0]                   read_swapped;
  logic                         upper_pending;
  logic                         present_upper;
  logic [3:0]                   upper_mask;

  assign read_completes = !shifted || !read_half[0];
  assign read_issue = !return_valid && !reads_issued && ((emitting && emit_credits != '0) || (merging && !read_q));
  assign line_free = !merge_offer || (merge_taken && !upper_pending);
  assign line_load = read_q && (emitting || line_free);
  assign line_reject = read_q && merging && !line_free;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_present[lane] = (read_beat != chunk_below[4:3]) || (3'(lane) <= chunk_below[2:0]);
    end
  end

  assign merge_done = reads_issued && !read_q && !merge_offer;
  assign merge_abort = merging && dir_holding && !merge_done;
  assign handle_done = (merging && merge_done) || (emitting && emit_beat_valid && emit_beat_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      handle_state <= HANDLE_IDLE;
      handle_slot <= '0;
      handle_select <= CHUNK_SLOTS'(1);
      shifted <= 1'b0;
      merge_half <= '0;
      read_half <= '0;
      read_half_q <= '0;
      read_beat <= '0;
      read_beat_q <= '0;
      read_lanes <= '0;
      read_swapped <= '0;
      read_q <= 1'b0;
      read_odd_q <= 1'b0;
      read_last_q <= 1'b0;
      reads_issued <= 1'b0;
    end else begin
      read_q <= read_issue && !merge_abort;
      read_half_q <= read_half;
      read_beat_q <= read_beat;
      read_odd_q <= !read_completes;
      read_last_q <= read_beat == chunk_below[4:3];
      read_lanes <= lane_present & {8{!shifted}};
      read_swapped <= lane_present & {8{shifted}};

      case (handle_state)
        HANDLE_IDLE: begin
          if (chunk_waiting) begin
            handle_state <= HANDLE_LOOKUP;
          end
        end

        HANDLE_LOOKUP: begin
          handle_state <= HANDLE_DECIDE;
        end

        HANDLE_DECIDE: begin
          shifted <= 1'b0;
          merge_half <= '0;
          read_half <= '0;
          read_beat <= '0;
          reads_issued <= 1'b0;
          if (lookup_hit && !dir_holding) begin
            handle_state <= HANDLE_MERGE;
          end else begin
            handle_state <= HANDLE_EMIT;
          end
        end

        HANDLE_MERGE, HANDLE_EMIT: begin
          if (merge_abort) begin
            handle_state <= HANDLE_EMIT;
            shifted <= merge_half[0];
            read_half <= merge_half;
            read_beat <= '0;
            reads_issued <= 1'b0;
          end else if (read_issue) begin
            read_half <= read_half + (shifted ? 3'd1 : 3'd2);
            if (read_completes) begin
              read_beat <= read_beat + 2'd1;
              reads_issued <= read_beat == chunk_below[4:3];
            end
          end else if (line_reject) begin
            read_half <= read_half_q;
            read_beat <= read_beat_q;
            reads_issued <= 1'b0;
          end

          if (merge_taken) begin
            merge_half <= merge_half + 3'd1;
          end

          if (handle_done) begin
            handle_state <= HANDLE_IDLE;
            handle_slot <= handle_slot + 1'b1;
            handle_select <= {handle_select[CHUNK_SLOTS-2:0], handle_select[CHUNK_SLOTS-1]};
          end
        end

        default: begin
          handle_state <= HANDLE_IDLE;
        end
      endcase
    end
  end

  // refill buffer
  logic                         buffer_enable;
  logic [SLOT_BITS+1:0]         buffer_address;
  logic [LINE_BITS-1:0]         buffer_read_data;

  assign buffer_enable = return_valid || read_issue;
  assign buffer_address = return_valid ? {fill_slot[SLOT_BITS-1:0], fill_line} : {handle_slot[SLOT_BITS-1:0], read_half[2:1]};

  ska_sram_64x256 u_buffer (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (return_valid),
    .address    (buffer_address),
    .write_data (return_data),
    .read_data  (buffer_read_data)
  );

  // line register
  // Lanes beyond the count are cleared here, for emitted beats. A shifted
  // beat takes its lower half from the upper half of one read and its upper
  // half from the lower half of the next. The lane masks carry the shift, so
  // the 512 mux selects come from 16 flops rather than from shifted alone.
  logic [QUAD_BITS-1:0]         line_lower;
  logic [QUAD_BITS-1:0]         line_upper;
  logic [QUAD_BITS-1:0]         buffer_lower;
  logic [QUAD_BITS-1:0]         buffer_upper;
  logic                         lower_clk;
  logic                         upper_clk;

  assign buffer_lower = buffer_read_data[QUAD_BITS-1:0];
  assign buffer_upper = buffer_read_data[LINE_BITS-1:QUAD_BITS];

  ska_clock_gate u_line_lower_gate (
    .clk         (clk),
    .enable      (line_load && (read_odd_q || !shifted)),
    .test_enable (test_en),
    .gated_clk   (lower_clk)
  );

  ska_clock_gate u_line_upper_gate (
    .clk         (clk),
    .enable      (line_load && !read_odd_q),
    .test_enable (test_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge lower_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      line_lower[PAYLOAD_BITS*lane +: PAYLOAD_BITS] <= (buffer_lower[PAYLOAD_BITS*lane +: PAYLOAD_BITS] & {PAYLOAD_BITS{read_lanes[lane]}})
                                                      | (buffer_upper[PAYLOAD_BITS*lane +: PAYLOAD_BITS] & {PAYLOAD_BITS{read_swapped[lane]}});
    end
  end

  always_ff @(posedge upper_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      line_upper[PAYLOAD_BITS*lane +: PAYLOAD_BITS] <= (buffer_upper[PAYLOAD_BITS*lane +: PAYLOAD_BITS] & {PAYLOAD_BITS{read_lanes[lane+4]}})
                                                      | (buffer_lower[PAYLOAD_BITS*lane +: PAYLOAD_BITS] & {PAYLOAD_BITS{read_swapped[lane+4]}});
    end
  end

  // emit beats
  logic                         credit_taken;

  assign credit_taken = read_issue && emitting && read_completes;

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_beat_valid <= 1'b0;
      emit_beat_last <= 1'b0;
      emit_credits <= CREDIT_BITS'(EMIT_FIFO_DEPTH);
    end else begin
      emit_beat_valid <= read_q && emitting && !read_odd_q;
      emit_beat_last <= read_last_q;

      if (credit_taken && !emit_credit) begin
        emit_credits <= emit_credits - 1'b1;
      end else if (emit_credit && !credit_taken) begin
        emit_credits <= emit_credits + 1'b1;
      end
    end
  end

  assign emit_beat_data = {line_upper, line_lower};

  // merge quads
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_offer <= 1'b0;
      upper_pending <= 1'b0;
      present_upper <= 1'b0;
      merge_mask <= '0;
      upper_mask <= '0;
    end else if (merge_abort) begin
      merge_offer <= 1'b0;
    end else if (line_load && merging) begin
      merge_offer <= 1'b1;
      upper_pending <= read_lanes[4];
      present_upper <= 1'b0;
      merge_mask <= read_lanes[3:0];
      upper_mask <= read_lanes[7:4];
    end else if (merge_taken) begin
      if (upper_pending) begin
        upper_pending <= 1'b0;
        present_upper <= 1'b1;
        merge_mask <= upper_mask;
      end else begin
        merge_offer <= 1'b0;
      end
    end
  end

  assign merge_payload = present_upper ? line_upper : line_lower;

  // interface rules
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(desc_valid && fetch_state != FETCH_WAIT));
      assert (!(desc_valid && desc_count == 6'd0));
      assert (!(desc_valid && desc_line[1:0] != 2'b00));
      assert (!(return_valid && fill_slot == alloc_slot));
      assert (!(emit_credit && emit_credits == CREDIT_BITS'(EMIT_FIFO_DEPTH)));
    end
  end

endmodule
