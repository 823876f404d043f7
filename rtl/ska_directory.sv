// We keep every bin's key, count, state and idle age in flops and pass each
// quad through two stages. D1 compares the registered quad with every LIVE
// entry, with the quad in D2 and with itself, so that D2 starts from
// registered hits, counts and the previous quad's final bins and room flags.
// D2 ranks the records, takes new bins from a free list found a cycle ahead,
// writes the counts back and loads the write register, or holds the quad.
// The critical path is expected from the D2 registers through the need count
// and the hold decision to the enables of the entries and pipeline registers.
module ska_directory
  import ska_pkg::*;
#(
  parameter int BINS = 64,
  localparam int B = $clog2(BINS)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,

  // input stage
  input  logic               quad_valid,
  output logic               quad_ready,
  input  logic [3:0]         quad_mask,
  input  logic [95:0]        quad_key,
  input  logic [255:0]       quad_payload,

  // refill engine
  input  logic               merge_valid,
  output logic               merge_ready,
  input  logic [3:0]         merge_mask,
  input  logic [23:0]        merge_key,
  input  logic [255:0]       merge_payload,
  input  logic [23:0]        lookup_key,
  output logic               lookup_hit,
  input  logic               merge_active,
  output logic               dir_holding,
  output logic [6:0]         free_bins,
  output logic               tick,

  // store
  output logic               wr_valid,
  output logic [3:0]         wr_mask,
  output logic [4*B-1:0]     wr_bin,
  output logic [15:0]        wr_bank,
  output logic [27:0]        wr_address,
  output logic [255:0]       wr_payload,
  input  logic               wr_ready,
  output logic [BINS-1:0]    leave_out,
  output logic [BINS-1:0]    leave_spill,
  output logic [24*BINS-1:0] bin_key,
  output logic [6*BINS-1:0]  bin_count,
  input  logic               free_valid,
  input  logic [B-1:0]       free_bin,

  // spill engine
  input  logic               spill_ready,
  output logic               evict_valid,

  // configuration
  input  logic [7:0]         cfg_timeout,
  input  logic [6:0]         cfg_spill_threshold
);

  localparam int LANES = 4;
  localparam int COUNT_BITS = 6;
  localparam int AGE_BITS = 8;
  localparam int LIST_ENTRIES = 8;

  // Room flags of a count below 32: bit t is set when the count is at least
  // 28 + t, which is all that overflow and full need for a key of 1 to 4
  // records.
  function automatic logic [3:0] room_flags(input logic [COUNT_BITS-1:0] count);
    logic [3:0] flags;
    for (int step = 0; step < 4; step++) begin
      flags[step] = count >= COUNT_BITS'(28 + step);
    end
    return flags;
  endfunction

  function automatic logic overflows(input logic [2:0] size, input logic [3:1] flags);
    return (size == 3'd4 && flags[1]) || (size == 3'd3 && flags[2]) || (size == 3'd2 && flags[3]);
  endfunction

  function automatic logic fills(input logic [2:0] size, input logic [3:0] flags);
    return (size == 3'd4 && flags[0]) || (size == 3'd3 && flags[1]) || (size == 3'd2 && flags[2]) || (size == 3'd1 && flags[3]);
  endfunction

  // entries
  logic [KEY_BITS-1:0]   entry_key [BINS];
  logic [COUNT_BITS-1:0] entry_count [BINS];
  logic [AGE_BITS-1:0]   entry_age [BINS];
  logic [BINS-1:0]       entry_live;
  logic [BINS-1:0]       entry_out;
  logic [BINS-1:0]       entry_spill;
  logic [BINS-1:0]       entry_free;

  // D1
  logic                    d1_valid;
  logic                    d1_accept;
  logic                    d1_load;
  logic                    d1_clk;
  logic [3:0]              d1_mask;
  logic [KEY_BITS-1:0]     d1_key [LANES];
  logic [PAYLOAD_BITS-1:0] d1_payload [LANES];
  logic [3:0]              d1_next_mask;
  logic [BINS-1:0]         d1_match [LANES];
  logic [LANES-1:0]        d1_hit;
  logic [B-1:0]            d1_hit_bin [LANES];
  logic [COUNT_BITS-1:0]   d1_hit_count [LANES];
  logic [3:0]              d1_same [LANES];
  logic [2:0]              d1_size [LANES];
  logic [3:0]              d1_prev_match [LANES];
  logic [LANES-1:0]        d1_prev_any;
  logic [LANES-1:0]        d1_leader;
  logic [3:0]              d1_hit_room [LANES];

  // D2
  logic                    d2_valid;
  logic                    d2_load;
  logic                    d2_clk;
  logic [3:0]              d2_mask;
  logic [KEY_BITS-1:0]     d2_key [LANES];
  logic [PAYLOAD_BITS-1:0] d2_payload [LANES];
  logic [LANES-1:0]        d2_hit;
  logic [B-1:0]            d2_hit_bin [LANES];
  logic [COUNT_BITS-1:0]   d2_hit_count [LANES];
  logic [3:0]              d2_same [LANES];
  logic [2:0]              d2_size [LANES];
  logic [3:0]              d2_prev_match [LANES];
  logic [LANES-1:0]        d2_leader;
  logic [3:0]              d2_hit_room [LANES];

  // previous quad's final bin of each lane's key
  logic [B-1:0]            prev_bin [LANES];
  logic [COUNT_BITS-1:0]   prev_count [LANES];
  logic [3:0]              prev_room [LANES];
  logic [LANES-1:0]        prev_live;
  logic [LANES-1:0]        prev_used;

  // free list and the previous quad's allocations
  logic [LIST_ENTRIES-1:0] list_valid;
  logic [B-1:0]            list_bin [LIST_ENTRIES];
  logic [LANES-1:0]        allocated_valid;
  logic [B-1:0]            allocated_bin [LANES];
  logic                    freed_valid;
  logic [BINS-1:0]         freed_mark;
  logic [LIST_ENTRIES-1:0] list_marked;
  logic [B-1:0]            freed_bin [2];
  logic [LANES-1:0]        candidate_valid;
  logic [B-1:0]            candidate_bin [LANES];
  logic [BINS-1:0]         candidate_select [LANES];

  // D2 decisions
  logic [LANES-1:0]        prev_hit;
  logic [LANES-1:0]        prev_overflow;
  logic [LANES-1:0]        prev_full;
  logic [LANES-1:0]        fresh;
  logic [LANES-1:0]        overflow;
  logic [LANES-1:0]        full;
  logic [LANES-1:0]        needs_bin;
  logic [LANES-1:0]        need;
  logic [LANES:1]          need_at_least;
  logic [B-1:0]            prev_bin_match [LANES];
  logic [COUNT_BITS-1:0]   prev_count_match [LANES];
  logic [BINS-1:0]         prev_select [LANES];
  logic [BINS-1:0]         hit_select [LANES];
  logic [BINS-1:0]         base_select [LANES];
  logic [COUNT_BITS-1:0]   base_count [LANES];
  logic [COUNT_BITS-1:0]   total [LANES];
  logic [COUNT_BITS-1:0]   base_value_lane [LANES];
  logic [COUNT_BITS-1:0]   new_value_lane [LANES];
  logic [B-1:0]            base_bin [LANES];
  logic [B-1:0]            new_bin [LANES];
  logic [1:0]              rank [LANES];
  logic [1:0]              allocation [LANES];
  logic [BINS-1:0]         lane_new_select [LANES];
  logic [COUNT_BITS-1:0]   candidate_value [LANES];
  logic [COUNT_BITS-1:0]   position [LANES];
  logic [B-1:0]            lane_bin [LANES];
  logic [4:0]              lane_slot [LANES];
  logic [3:0]              lane_bank [LANES];
  logic [BANK_ADDRESS_BITS-1:0] lane_address [LANES];
  logic                    short_of_bins;
  logic                    write_blocked;
  logic                    hold;
  logic                    advance;
  logic                    advance_clk;

  // entry updates
  logic [BINS-1:0]         protect;
  logic [BINS-1:0]         base_write;
  logic [BINS-1:0]         new_write;
  logic [BINS-1:0]         fill;
  logic [BINS-1:0]         evict_now;
  logic [BINS-1:0]         flush_now;
  logic [BINS-1:0]         leaving;
  logic [BINS-1:0]         free_now;
  logic [COUNT_BITS-1:0]   base_value [BINS];
  logic [COUNT_BITS-1:0]   new_value [BINS];
  logic [KEY_BITS-1:0]     new_key [BINS];

  // victim, timeout and status
  logic                    victim_valid;
  logic [B-1:0]            victim_bin;
  logic                    evict;
  logic [BINS-1:0]         expired;
  logic                    timeout_on;
  logic                    flush_next_valid;
  logic [B-1:0]            flush_next_bin;
  logic                    flush_pick_valid;
  logic [B-1:0]            flush_pick_bin;
  logic                    flush;
  logic [3:0]              tick_count;
  logic [BINS-1:0]         lookup_match;
  logic [BINS-1:0]         merge_target;
  logic                    d1_merge;
  logic [6:0]              free_total;

  // write register
  logic [B-1:0]            wr_lane_bin [LANES];
  logic [3:0]              wr_lane_bank [LANES];
  logic [BANK_ADDRESS_BITS-1:0] wr_lane_address [LANES];
  logic [PAYLOAD_BITS-1:0] wr_lane_payload [LANES];

  assign entry_free = ~(entry_live | entry_out | entry_spill);
  assign leave_out = entry_out;
  assign leave_spill = entry_spill;

  for (genvar bin = 0; bin < BINS; bin++) begin : g_entry_out
    assign bin_key[KEY_BITS*bin +: KEY_BITS] = entry_key[bin];
    assign bin_count[COUNT_BITS*bin +: COUNT_BITS] = entry_count[bin];
  end

  // D1 register, merge first
  assign hold = d2_valid && (short_of_bins || write_blocked);
  assign d1_accept = !d1_valid || !hold;
  assign merge_ready = d1_accept;
  assign quad_ready = d1_accept && !merge_valid;
  assign d1_load = d1_accept && (merge_valid || quad_valid);
  assign d1_next_mask = merge_valid ? merge_mask : quad_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= 1'b0;
      d1_merge <= 1'b0;
    end else if (d1_accept) begin
      d1_valid <= (merge_valid || quad_valid) && (d1_next_mask != 4'b0);
      d1_merge <= merge_valid;
    end
  end

  ska_clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (d1_load),
    .test_enable (test_en),
    .gated_clk   (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1_mask <= d1_next_mask;
    for (int lane = 0; lane < LANES; lane++) begin
      if (merge_valid) begin
        d1_key[lane] <= merge_key;
        d1_payload[lane] <= merge_payload[PAYLOAD_BITS*lane +: PAYLOAD_BITS];
      end else begin
        d1_key[lane] <= quad_key[KEY_BITS*lane +: KEY_BITS];
        d1_payload[lane] <= quad_payload[PAYLOAD_BITS*lane +: PAYLOAD_BITS];
      end
    end
  end

  // D1 compares with the entries
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        d1_match[lane][bin] = d1_mask[lane] && entry_live[bin] && (entry_key[bin] == d1_key[lane]);
      end
    end
  end

  // A bin that is evicted or flushed at this edge is no hit for the quad
  // moving into D2. A bin that D2 fills at this edge belongs to a key of the
  // quad in D2, so D2 resolves that case from the previous-quad compare.
  assign leaving = evict_now | flush_now;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      d1_hit[lane] = |(d1_match[lane] & ~leaving);
      d1_hit_bin[lane] = '0;
      d1_hit_count[lane] = '0;
      d1_hit_room[lane] = '0;
      for (int bin = 0; bin < BINS; bin++) begin
        d1_hit_bin[lane] = d1_hit_bin[lane] | ({B{d1_match[lane][bin]}} & B'(bin));
        d1_hit_count[lane] = d1_hit_count[lane] | ({COUNT_BITS{d1_match[lane][bin]}} & entry_count[bin]);
        d1_hit_room[lane] = d1_hit_room[lane] | ({4{d1_match[lane][bin]}} & room_flags(entry_count[bin]));
      end
    end
  end

  // D1 compares within the quad and with D2
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        d1_same[lane][other] = d1_mask[lane] && d1_mask[other] && (d1_key[lane] == d1_key[other]);
        d1_prev_match[lane][other] = d2_valid && d1_mask[lane] && d2_mask[other] && (d1_key[lane] == d2_key[other]);
      end
      d1_size[lane] = 3'(d1_same[lane][0]) + 3'(d1_same[lane][1]) + 3'(d1_same[lane][2]) + 3'(d1_same[lane][3]);
      d1_prev_any[lane] = |d1_prev_match[lane];
      d1_leader[lane] = d1_mask[lane];
      for (int other = 0; other < lane; other++) begin
        d1_leader[lane] = d1_leader[lane] && !d1_same[lane][other];
      end
    end
  end

  // D2 register
  assign d2_load = d1_valid && !hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      d2_valid <= 1'b0;
    end else if (!hold) begin
      d2_valid <= d1_valid;
    end
  end

  ska_clock_gate u_d2_gate (
    .clk         (clk),
    .enable      (d2_load),
    .test_enable (test_en),
    .gated_clk   (d2_clk)
  );

  always_ff @(posedge d2_clk) begin
    d2_mask <= d1_mask;
    d2_hit <= d1_hit & ~d1_prev_any;
    d2_leader <= d1_leader;
    for (int lane = 0; lane < LANES; lane++) begin
      d2_key[lane] <= d1_key[lane];
      d2_payload[lane] <= d1_payload[lane];
      d2_hit_bin[lane] <= d1_hit_bin[lane];
      d2_hit_count[lane] <= d1_hit_count[lane];
      d2_same[lane] <= d1_same[lane];
      d2_size[lane] <= d1_size[lane];
      d2_prev_match[lane] <= d1_prev_match[lane];
      d2_hit_room[lane] <= d1_hit_room[lane];
    end
  end

  // Step 1 is the previous quad's final bin of the key. A key that the
  // previous quad also held never falls back to its D1 hit, because that hit
  // is the same bin or one the previous quad has just filled.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      prev_hit[lane] = |(d2_prev_match[lane] & prev_live);
      prev_overflow[lane] = 1'b0;
      prev_full[lane] = 1'b0;
      prev_bin_match[lane] = '0;
      prev_count_match[lane] = '0;
      prev_select[lane] = '0;
      for (int other = 0; other < LANES; other++) begin
        if (d2_prev_match[lane][other]) begin
          prev_overflow[lane] = prev_overflow[lane] | overflows(d2_size[lane], prev_room[other][3:1]);
          prev_full[lane] = prev_full[lane] | fills(d2_size[lane], prev_room[other]);
          prev_bin_match[lane] = prev_bin_match[lane] | prev_bin[other];
          prev_count_match[lane] = prev_count_match[lane] | prev_count[other];
          prev_select[lane][prev_bin[other]] = 1'b1;
        end
      end
    end
  end

  // steps 2 and 3, the D1 hit or a new bin
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fresh[lane] = !prev_hit[lane] && !d2_hit[lane];
      hit_select[lane] = '0;
      hit_select[lane][d2_hit_bin[lane]] = 1'b1;
      if (prev_hit[lane]) begin
        overflow[lane] = prev_overflow[lane];
        full[lane] = prev_full[lane];
        base_count[lane] = prev_count_match[lane];
        base_bin[lane] = prev_bin_match[lane];
        base_select[lane] = prev_select[lane];
      end else if (d2_hit[lane]) begin
        overflow[lane] = overflows(d2_size[lane], d2_hit_room[lane][3:1]);
        full[lane] = fills(d2_size[lane], d2_hit_room[lane]);
        base_count[lane] = d2_hit_count[lane];
        base_bin[lane] = d2_hit_bin[lane];
        base_select[lane] = hit_select[lane];
      end else begin
        overflow[lane] = 1'b0;
        full[lane] = 1'b0;
        base_count[lane] = '0;
        base_bin[lane] = '0;
        base_select[lane] = '0;
      end
      needs_bin[lane] = fresh[lane] || overflow[lane];
      total[lane] = base_count[lane] + COUNT_BITS'(d2_size[lane]);
      base_value_lane[lane] = full[lane] ? COUNT_BITS'(SLOTS) : total[lane];
      new_value_lane[lane] = {1'b0, total[lane][4:0]};
    end
  end

  // ranks within the quad, and the order in which keys take new bins
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic ahead_of_key;
      rank[lane] = '0;
      allocation[lane] = '0;
      ahead_of_key = 1'b1;
      for (int other = 0; other < lane; other++) begin
        rank[lane] = rank[lane] + 2'(d2_same[lane][other]);
      end
      for (int other = 0; other < lane; other++) begin
        ahead_of_key = ahead_of_key && !d2_same[lane][other];
        allocation[lane] = allocation[lane] + 2'(d2_leader[other] && needs_bin[other] && ahead_of_key);
      end
    end
    need = d2_leader & needs_bin;
    need_at_least[1] = |need;
    need_at_least[2] = (need[0] && (need[1] || need[2] || need[3])) || (need[1] && (need[2] || need[3])) || (need[2] && need[3]);
    need_at_least[3] = (need[0] && need[1] && (need[2] || need[3])) || (need[2] && need[3] && (need[0] || need[1]));
    need_at_least[4] = &need;
  end

  // free list, minus the bins the previous quad took
  ska_directory_free_list #(
    .BINS (BINS)
  ) u_free_list (
    .clk         (clk),
    .rst         (rst),
    .free        (entry_free),
    .marked      (freed_mark),
    .list_valid  (list_valid),
    .list_bin    (list_bin),
    .list_marked (list_marked)
  );

  // The previous quad took the lowest free bins it could, so they are the
  // first entries of this list, apart from the bin that the store freed two
  // cycles ago. We skip them by shifting the list by their number, and put
  // that freed bin first when it sits among them. The free list marks it.
  always_ff @(posedge clk) begin
    if (rst) begin
      freed_valid <= 1'b0;
    end else begin
      freed_valid <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    freed_bin[0] <= free_bin;
    freed_bin[1] <= freed_bin[0];
  end

  always_comb begin
    freed_mark = '0;
    freed_mark[freed_bin[0]] = freed_valid;
  end

  always_comb begin
    logic [4:0] shift;
    logic       freed_first;
    shift[0] = !allocated_valid[0];
    for (int count = 1; count < LANES; count++) begin
      shift[count] = allocated_valid[count - 1] && !allocated_valid[count];
    end
    shift[LANES] = allocated_valid[LANES - 1];
    freed_first = list_marked[0];
    for (int entry = 1; entry <= LANES; entry++) begin
      freed_first = freed_first | (list_marked[entry] && allocated_valid[entry - 1]);
    end
    for (int index = 0; index < LANES; index++) begin
      candidate_valid[index] = 1'b0;
      candidate_bin[index] = '0;
      for (int count = 0; count <= LANES; count++) begin
        if (shift[count]) begin
          candidate_valid[index] = candidate_valid[index] | list_valid[count + index];
          candidate_bin[index] = candidate_bin[index] | list_bin[count + index];
        end
      end
    end
    if (freed_first) begin
      candidate_valid[0] = 1'b1;
      candidate_bin[0] = freed_bin[1];
    end
    for (int index = 0; index < LANES; index++) begin
      candidate_select[index] = '0;
      candidate_select[index][candidate_bin[index]] = candidate_valid[index];
    end
  end

  // count that each candidate bin takes, and the new bin of each key
  always_comb begin
    for (int index = 0; index < LANES; index++) begin
      candidate_value[index] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (need[lane] && (allocation[lane] == 2'(index))) begin
          candidate_value[index] = candidate_value[index] | new_value_lane[lane];
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_new_select[lane] = '0;
      for (int index = 0; index < LANES; index++) begin
        if (need[lane] && (allocation[lane] == 2'(index))) begin
          lane_new_select[lane] = lane_new_select[lane] | candidate_select[index];
        end
      end
    end
  end

  // hold
  always_comb begin
    short_of_bins = 1'b0;
    for (int index = 0; index < LANES; index++) begin
      short_of_bins = short_of_bins | (need_at_least[index + 1] && !candidate_valid[index]);
    end
  end

  assign write_blocked = wr_valid && !wr_ready;
  assign advance = d2_valid && !short_of_bins && !write_blocked;

  // bin, slot, bank and address of each record
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      new_bin[lane] = candidate_bin[allocation[lane]];
      position[lane] = base_count[lane] + COUNT_BITS'(rank[lane]);
      lane_slot[lane] = position[lane][4:0];
      if (fresh[lane] || position[lane][5]) begin
        lane_bin[lane] = new_bin[lane];
      end else begin
        lane_bin[lane] = base_bin[lane];
      end
      lane_bank[lane] = {lane_slot[lane][3] ^ lane_bin[lane][0], lane_slot[lane][2:0] + lane_bin[lane][3:1]};
      lane_address[lane] = BANK_ADDRESS_BITS'({lane_bin[lane], lane_slot[lane][4]});
    end
  end

  // write register and the previous-quad bins
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else if (advance) begin
      wr_valid <= 1'b1;
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  ska_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_en),
    .gated_clk   (advance_clk)
  );

  always_ff @(posedge advance_clk) begin
    wr_mask <= d2_mask;
    for (int lane = 0; lane < LANES; lane++) begin
      wr_lane_bin[lane] <= lane_bin[lane];
      wr_lane_bank[lane] <= lane_bank[lane];
      wr_lane_address[lane] <= lane_address[lane];
      wr_lane_payload[lane] <= d2_payload[lane];
      if (needs_bin[lane]) begin
        prev_bin[lane] <= new_bin[lane];
        prev_count[lane] <= new_value_lane[lane];
        prev_room[lane] <= room_flags(new_value_lane[lane]);
      end else begin
        prev_bin[lane] <= base_bin[lane];
        prev_count[lane] <= total[lane];
        prev_room[lane] <= room_flags(total[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_live <= '0;
    end else if (advance) begin
      prev_live <= d2_mask & (needs_bin | ~full);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_write_lane
    assign wr_bin[B*lane +: B] = wr_lane_bin[lane];
    assign wr_bank[4*lane +: 4] = wr_lane_bank[lane];
    assign wr_address[BANK_ADDRESS_BITS*lane +: BANK_ADDRESS_BITS] = wr_lane_address[lane];
    assign wr_payload[PAYLOAD_BITS*lane +: PAYLOAD_BITS] = wr_lane_payload[lane];
  end

  // allocations of this quad, skipped by the next one
  always_ff @(posedge clk) begin
    if (rst) begin
      allocated_valid <= '0;
    end else begin
      allocated_valid <= advance ? need_at_least : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      allocated_bin[lane] <= candidate_bin[lane];
    end
  end

  // Bins in use by the quad in D2 stay out of the victim choice and the
  // flush, so they cannot leave LIVE while the quad waits. The same holds for
  // the key's bin that the refill lookup found, from the lookup until the
  // last merge quad has left D1. Without it a threshold at or above BINS
  // evicts that bin before the quads arrive, they take a new bin, and the
  // chunk goes round between the bins and the L2 for ever.
  always_comb begin
    for (int other = 0; other < LANES; other++) begin
      prev_used[other] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        prev_used[other] = prev_used[other] | d2_prev_match[lane][other];
      end
    end
    protect = '0;
    if (merge_active || (d1_valid && d1_merge)) begin
      protect = merge_target;
    end
    if (d2_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (d2_mask[lane] && d2_hit[lane]) begin
          protect = protect | hit_select[lane];
        end
        if (prev_used[lane]) begin
          protect[prev_bin[lane]] = 1'b1;
        end
      end
    end
  end

  // D2 writes to the entries
  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      base_write[bin] = 1'b0;
      fill[bin] = 1'b0;
      base_value[bin] = '0;
      new_write[bin] = 1'b0;
      new_value[bin] = '0;
      new_key[bin] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (d2_mask[lane] && base_select[lane][bin]) begin
          base_write[bin] = 1'b1;
          fill[bin] = fill[bin] | full[lane];
          base_value[bin] = base_value[bin] | base_value_lane[lane];
        end
      end
      for (int index = 0; index < LANES; index++) begin
        if (candidate_select[index][bin]) begin
          new_write[bin] = new_write[bin] | need_at_least[index + 1];
          new_value[bin] = new_value[bin] | candidate_value[index];
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_new_select[lane][bin]) begin
          new_key[bin] = new_key[bin] | d2_key[lane];
        end
      end
    end
  end

  // victim, checked again before use
  ska_directory_victim #(
    .BINS (BINS)
  ) u_victim (
    .clk          (clk),
    .rst          (rst),
    .candidate    (entry_live & ~protect),
    .count        (bin_count),
    .victim_valid (victim_valid),
    .victim_bin   (victim_bin)
  );

  assign evict = victim_valid && entry_live[victim_bin] && !protect[victim_bin] && spill_ready && !evict_valid && ((free_bins < cfg_spill_threshold) || dir_holding);

  always_comb begin
    evict_now = '0;
    evict_now[victim_bin] = evict;
  end

  // The timeout scan registers the lowest expired bin and flushes it in the
  // next cycle after checking it again. The bin in the register is left out
  // of the scan, so that a flush can follow in every cycle.
  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      expired[bin] = timeout_on && entry_live[bin] && !protect[bin] && (entry_age[bin] >= cfg_timeout) && !(flush_pick_valid && (flush_pick_bin == B'(bin)));
    end
  end

  ska_directory_lowest #(
    .BINS (BINS)
  ) u_flush_scan (
    .request (expired),
    .found   (flush_next_valid),
    .index   (flush_next_bin)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pick_valid <= 1'b0;
    end else begin
      flush_pick_valid <= flush_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    flush_pick_bin <= flush_next_bin;
  end

  assign timeout_on = cfg_timeout != 8'd0;
  assign flush = flush_pick_valid && timeout_on && entry_live[flush_pick_bin] && !protect[flush_pick_bin] && (entry_age[flush_pick_bin] >= cfg_timeout) && !(evict && (victim_bin == flush_pick_bin));

  always_comb begin
    flush_now = '0;
    flush_now[flush_pick_bin] = flush;
  end

  // bins freed by the store
  always_comb begin
    free_now = '0;
    free_now[free_bin] = free_valid;
  end

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_live <= '0;
      entry_out <= '0;
      entry_spill <= '0;
    end else begin
      for (int bin = 0; bin < BINS; bin++) begin
        if (free_now[bin]) begin
          entry_out[bin] <= 1'b0;
          entry_spill[bin] <= 1'b0;
        end else if (advance && new_write[bin]) begin
          entry_live[bin] <= 1'b1;
        end else if (advance && fill[bin]) begin
          entry_live[bin] <= 1'b0;
          entry_out[bin] <= 1'b1;
        end else if (evict_now[bin]) begin
          entry_live[bin] <= 1'b0;
          entry_spill[bin] <= 1'b1;
        end else if (flush_now[bin]) begin
          entry_live[bin] <= 1'b0;
          entry_out[bin] <= 1'b1;
        end
      end
    end
  end

  // Counts change only when D2 advances. Ages restart as soon as D2 has the
  // bin, because a held quad's bins are kept out of the flush and the write
  // always follows.
  always_ff @(posedge clk) begin
    for (int bin = 0; bin < BINS; bin++) begin
      if (advance && new_write[bin]) begin
        entry_count[bin] <= new_value[bin];
      end else if (advance && base_write[bin]) begin
        entry_count[bin] <= base_value[bin];
      end
      if (d2_valid && (new_write[bin] || base_write[bin])) begin
        entry_age[bin] <= '0;
      end else if (tick && (entry_age[bin] != '1)) begin
        entry_age[bin] <= entry_age[bin] + AGE_BITS'(1);
      end
    end
  end

  // keys, loaded only on allocation
  for (genvar bin = 0; bin < BINS; bin++) begin : g_key
    logic                key_clk;
    logic [KEY_BITS-1:0] key;

    ska_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (advance && new_write[bin]),
      .test_enable (test_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key <= new_key[bin];
    end

    assign entry_key[bin] = key;
  end

  // lookup port and free count
  // A bin that leaves LIVE at this edge is no hit for the refill engine,
  // like the D1 hits above.
  always_comb begin
    lookup_match = '0;
    free_total = '0;
    for (int bin = 0; bin < BINS; bin++) begin
      lookup_match[bin] = entry_live[bin] && (entry_key[bin] == lookup_key);
      free_total = free_total + 7'(entry_free[bin]);
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count <= '0;
      tick <= 1'b0;
      free_bins <= '0;
      dir_holding <= 1'b0;
      evict_valid <= 1'b0;
      lookup_hit <= 1'b0;
    end else begin
      tick_count <= tick_count + 4'd1;
      tick <= (tick_count == 4'(TICK_CYCLES - 1));
      free_bins <= free_total;
      dir_holding <= d2_valid && short_of_bins;
      evict_valid <= evict;
      lookup_hit <= |(lookup_match & ~leaving);
    end
  end

  // A merge quad can still wait in D1 after the refill engine has moved on
  // to the next chunk and its lookup, so the bins found for it are kept
  // until D1 holds no merge quad.
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_target <= '0;
    end else begin
      merge_target <= (lookup_match | (merge_target & {BINS{d1_valid && d1_merge}})) & ~leaving;
    end
  end

  // D2 writes only LIVE base bins and FREE new bins, and a quad in D2 never
  // sees one of its bins leave LIVE.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!advance || ((base_write & ~entry_live) == '0));
      assert (!advance || ((new_write & ~entry_free) == '0));
      assert ((leaving & protect) == '0);
      assert (!free_valid || entry_out[free_bin] || entry_spill[free_bin]);
      for (int index = 0; index < LANES; index++) begin
        for (int taken = 0; taken < LANES; taken++) begin
          assert (!(candidate_valid[index] && allocated_valid[taken] && (candidate_bin[index] == allocated_bin[taken])));
        end
        assert (!candidate_valid[index] || entry_free[candidate_bin[index]]);
      end
    end
  end

endmodule
