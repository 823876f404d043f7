// The bin store keeps the payloads of every bin in 16 single-port banks, each
// with a write queue that takes the directory's writes. The read sequencer
// picks one leaving bin at a time and reads it a beat a cycle, taking a slot
// from a queue when its write has not reached the bank yet. The read crossbar
// turns the eight lanes of a beat back into slot order and clears the lanes
// beyond the count.
module ska_store
  import ska_pkg::*;
#(
  parameter int BINS = 64
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_en,

  // write stage
  input  logic                         wr_valid,
  input  logic [3:0]                   wr_mask,
  input  logic [4*$clog2(BINS)-1:0]    wr_bin,
  input  logic [15:0]                  wr_bank,
  input  logic [27:0]                  wr_address,
  input  logic [255:0]                 wr_payload,
  output logic                         wr_ready,

  // directory state
  input  logic [BINS-1:0]              leave_out,
  input  logic [BINS-1:0]              leave_spill,
  input  logic [KEY_BITS*BINS-1:0]     bin_key,
  input  logic [6*BINS-1:0]            bin_count,
  output logic                         free_valid,
  output logic [$clog2(BINS)-1:0]      free_bin,

  // group beats
  output logic                         group_beat_valid,
  output logic [LINE_BITS-1:0]         group_beat_data,
  output logic [KEY_BITS-1:0]          group_beat_key,
  output logic [5:0]                   group_beat_count,
  output logic                         group_beat_last,
  input  logic                         group_credit,

  // spill beats
  output logic                         spill_beat_valid,
  output logic [LINE_BITS-1:0]         spill_beat_data,
  output logic [KEY_BITS-1:0]          spill_beat_key,
  output logic [5:0]                   spill_beat_count,
  output logic                         spill_beat_last
);

  localparam int BIN_BITS = $clog2(BINS);
  localparam int CHOICES = 2 << BIN_BITS;
  localparam int GROUPS = CHOICES / 8;
  localparam int LANES = 8;

  // write skid register
  // A write that does not fit in its queues moves here, and the directory
  // sees a registered ready, so the fit check never reaches back into D2.
  // The skid entry is older than the write register and goes first.
  logic                  skid_valid;
  logic [3:0]            skid_mask;
  logic [4*BIN_BITS-1:0] skid_bin;
  logic [15:0]           skid_bank;
  logic [27:0]           skid_address;
  logic [255:0]          skid_payload;
  logic                  skid_clock;

  logic                  source_valid;
  logic [3:0]            source_mask;
  logic [4*BIN_BITS-1:0] source_bin;
  logic [15:0]           source_bank;
  logic [27:0]           source_address;
  logic [255:0]          source_payload;
  logic                  source_go;
  logic                  skid_load;

  assign wr_ready = !skid_valid;

  always_comb begin
    if (skid_valid) begin
      source_valid = 1'b1;
      source_mask = skid_mask;
      source_bin = skid_bin;
      source_bank = skid_bank;
      source_address = skid_address;
      source_payload = skid_payload;
    end else begin
      source_valid = wr_valid;
      source_mask = wr_mask;
      source_bin = wr_bin;
      source_bank = wr_bank;
      source_address = wr_address;
      source_payload = wr_payload;
    end
  end

  // bank hits of the write source
  logic [4*BANKS-1:0] write_hit;
  logic [BANKS-1:0]  write_fits;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      for (int i = 0; i < 4; i++) begin
        write_hit[4*k+i] = source_valid && source_mask[i] && (source_bank[4*i +: 4] == 4'(k));
      end
    end
  end

  assign source_go = source_valid && (&write_fits);
  assign skid_load = !skid_valid && wr_valid && !source_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !source_go;
    end else begin
      skid_valid <= skid_load;
    end
  end

  ska_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_mask <= wr_mask;
    skid_bin <= wr_bin;
    skid_bank <= wr_bank;
    skid_address <= wr_address;
    skid_payload <= wr_payload;
  end

  // bins with writes waiting
  // The source's bins can be read once its writes are in the queues. The
  // write register's bins wait behind a skid entry.
  logic [BINS-1:0] source_bins;
  logic [BINS-1:0] queued_bins;

  always_comb begin
    source_bins = '0;
    queued_bins = '0;
    for (int i = 0; i < 4; i++) begin
      for (int b = 0; b < BINS; b++) begin
        if (source_valid && source_mask[i] && (source_bin[BIN_BITS*i +: BIN_BITS] == BIN_BITS'(b))) begin
          source_bins[b] = 1'b1;
        end
        if (skid_valid && wr_valid && wr_mask[i] && (wr_bin[BIN_BITS*i +: BIN_BITS] == BIN_BITS'(b))) begin
          queued_bins[b] = 1'b1;
        end
      end
    end
  end

  // lowest choice, in groups of eight
  // A choice is a bin number with a leading bit for OUT, so the SPILL bins
  // come first and the low bits of the choice are the bin number.
  function automatic logic [GROUPS-1:0] first_group(input logic [CHOICES-1:0] choices);
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] group_first;
    logic lower;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |choices[8*g +: 8];
    end
    lower = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_any[g] && !lower;
      lower = lower || group_any[g];
    end
    return group_first;
  endfunction

  function automatic logic [BINS-1:0] lowest_bin(input logic [CHOICES-1:0] choices);
    logic [GROUPS-1:0] group_first;
    logic [CHOICES-1:0] first;
    logic lower;
    group_first = first_group(choices);
    for (int g = 0; g < GROUPS; g++) begin
      lower = 1'b0;
      for (int i = 0; i < 8; i++) begin
        first[8*g+i] = group_first[g] && choices[8*g+i] && !lower;
        lower = lower || choices[8*g+i];
      end
    end
    return first[BINS-1:0] | first[CHOICES/2 +: BINS];
  endfunction

  function automatic logic [BIN_BITS-1:0] lowest_bin_number(input logic [CHOICES-1:0] choices);
    logic [GROUPS-1:0] group_first;
    logic [2:0] offset;
    logic [BIN_BITS:0] number;
    group_first = first_group(choices);
    number = '0;
    for (int g = 0; g < GROUPS; g++) begin
      offset = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (choices[8*g+i]) begin
          offset = 3'(i);
        end
      end
      number = number | ((BIN_BITS+1)'(8*g + int'(offset)) & {(BIN_BITS+1){group_first[g]}});
    end
    return number[BIN_BITS-1:0];
  endfunction

  // sequencer state
  logic                  active;
  logic                  spill_mode;
  logic [BIN_BITS-1:0]   bin;
  logic [BINS-1:0]       bin_onehot;
  logic [1:0]            next_beat;
  logic [BINS-1:0]       reading;
  logic [2:0]            credit;

  // key and count of the bin being read
  // current_fits[n] is set when the count fits in n+1 beats. It is compared
  // per bin ahead of the one-hot mux to keep the compare off the issue path.
  logic [KEY_BITS-1:0]   current_key;
  logic [5:0]            current_count;
  logic [3:0]            current_fits;

  always_comb begin
    current_key = '0;
    current_count = '0;
    current_fits = 4'b1000;
    for (int b = 0; b < BINS; b++) begin
      current_key = current_key | (bin_key[KEY_BITS*b +: KEY_BITS] & {KEY_BITS{bin_onehot[b]}});
      current_count = current_count | (bin_count[6*b +: 6] & {6{bin_onehot[b]}});
      for (int n = 0; n < 3; n++) begin
        current_fits[n] = current_fits[n] | (bin_onehot[b] && (bin_count[6*b +: 6] <= 6'(8 * (n + 1))));
      end
    end
  end

  // pick candidates
  // Both variants of the pick are worked out in full and source_go chooses
  // between them at the end, because it arrives late from the queues.
  logic [BINS-1:0]      spill_bins;
  logic [BINS-1:0]      out_bins;
  logic [BINS-1:0]      spill_waiting;
  logic [BINS-1:0]      out_waiting;
  logic [CHOICES-1:0]   choices_accepted;
  logic [CHOICES-1:0]   choices_waiting;
  logic                 credit_available;

  always_comb begin
    credit_available = (credit != '0);
    spill_bins = leave_spill & ~reading & ~queued_bins;
    out_bins = leave_out & ~reading & ~queued_bins;
    spill_waiting = spill_bins & ~source_bins;
    out_waiting = out_bins & ~source_bins;
    choices_accepted = '0;
    choices_accepted[BINS-1:0] = spill_bins;
    choices_accepted[CHOICES/2 +: BINS] = out_bins & {BINS{credit_available}};
    choices_waiting = '0;
    choices_waiting[BINS-1:0] = spill_waiting;
    choices_waiting[CHOICES/2 +: BINS] = out_waiting & {BINS{credit_available}};
  end

  // issue
  logic                  finished;
  logic                  continue_beat;
  logic                  pick_enable;
  logic                  pick_accepted;
  logic                  pick_waiting;
  logic [BINS-1:0]       onehot_accepted;
  logic [BINS-1:0]       onehot_waiting;
  logic [BIN_BITS-1:0]   bin_accepted;
  logic [BIN_BITS-1:0]   bin_waiting;
  logic                  pick;
  logic                  pick_spill;
  logic [BINS-1:0]       pick_onehot;
  logic [BIN_BITS-1:0]   pick_bin;
  logic                  issue;
  logic                  issue_group;

  always_comb begin
    // after beat 3 the beat number wraps to 0, which selects the set top bit
    finished = active && current_fits[next_beat - 2'd1];
    continue_beat = active && !finished && (spill_mode || credit_available);
    pick_enable = !active || finished;

    pick_accepted = pick_enable && ((|spill_bins) || ((|out_bins) && credit_available));
    pick_waiting = pick_enable && ((|spill_waiting) || ((|out_waiting) && credit_available));
    onehot_accepted = lowest_bin(choices_accepted) & {BINS{pick_enable}};
    onehot_waiting = lowest_bin(choices_waiting) & {BINS{pick_enable}};
    bin_accepted = lowest_bin_number(choices_accepted);
    bin_waiting = lowest_bin_number(choices_waiting);

    pick = source_go ? pick_accepted : pick_waiting;
    pick_spill = source_go ? (|spill_bins) : (|spill_waiting);
    pick_onehot = source_go ? onehot_accepted : onehot_waiting;
    pick_bin = source_go ? bin_accepted : bin_waiting;

    issue = continue_beat || pick;
    issue_group = (continue_beat && !spill_mode) || (pick && !pick_spill);
  end

  // read stage register
  logic              read_valid;
  logic [1:0]        read_beat;
  logic              free_pulse;
  logic [BINS-1:0]   free_onehot;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      spill_mode <= 1'b0;
      next_beat <= '0;
      reading <= '0;
      credit <= 3'(STORE_FIFO_DEPTH);
      read_valid <= 1'b0;
      read_beat <= '0;
    end else begin
      if (pick) begin
        active <= 1'b1;
        spill_mode <= pick_spill;
        next_beat <= 2'd1;
        read_beat <= 2'd0;
      end else begin
        if (finished) begin
          active <= 1'b0;
        end
        if (continue_beat) begin
          next_beat <= next_beat + 2'd1;
          read_beat <= next_beat;
        end
      end
      reading <= (reading & ~free_onehot) | pick_onehot;
      credit <= credit - {2'b00, issue_group} + {2'b00, group_credit};
      read_valid <= issue;
    end
  end

  // The bin number and its one-hot copy have no reset, because they are
  // used only while active is set, and a pick always loads them.
  always_ff @(posedge clk) begin
    if (pick) begin
      bin <= pick_bin;
      bin_onehot <= pick_onehot;
    end
  end

  // bank port, the cycle after the issue
  logic [BANK_ADDRESS_BITS-1:0]  read_address;
  logic                          read_half;
  logic [2:0]                    rotation;
  logic                          port_last;
  logic [LANES*LANES-1:0]        lane_select;

  always_comb begin
    read_address = BANK_ADDRESS_BITS'({bin, read_beat[1]});
    read_half = read_beat[0] ^ bin[0];
    rotation = bin[3:1];
    port_last = current_fits[read_beat];
    for (int j = 0; j < LANES; j++) begin
      for (int l = 0; l < LANES; l++) begin
        lane_select[LANES*j+l] = (3'(l) == 3'(j + int'(rotation)));
      end
    end
  end

  // banks
  logic [BANKS*PAYLOAD_BITS-1:0] bank_data;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic                          ram_enable;
    logic                          ram_write;
    logic [BANK_ADDRESS_BITS-1:0]  ram_address;
    logic [PAYLOAD_BITS-1:0]       ram_write_data;
    logic [PAYLOAD_BITS-1:0]       ram_read_data;

    ska_store_queue u_queue (
      .clk            (clk),
      .rst            (rst),
      .test_en        (test_en),
      .write_hit      (write_hit[4*k +: 4]),
      .write_address  (source_address),
      .write_payload  (source_payload),
      .write_accept   (source_go),
      .write_fits     (write_fits[k]),
      .read_request   (read_valid && (read_half == 1'(k / LANES))),
      .read_address   (read_address),
      .ram_enable     (ram_enable),
      .ram_write      (ram_write),
      .ram_address    (ram_address),
      .ram_write_data (ram_write_data),
      .ram_read_data  (ram_read_data),
      .read_data      (bank_data[PAYLOAD_BITS*k +: PAYLOAD_BITS])
    );

    ska_sram_128x64 u_ram (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data),
      .read_data  (ram_read_data)
    );
  end

  // crossbar stage register
  logic                          crossbar_valid;
  logic                          crossbar_spill;
  logic                          crossbar_last;
  logic [1:0]                    crossbar_beat;
  logic [LANES*LANES-1:0]        crossbar_select;
  logic [KEY_BITS-1:0]           crossbar_key;
  logic [5:0]                    crossbar_count;
  logic                          crossbar_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      crossbar_valid <= 1'b0;
      crossbar_spill <= 1'b0;
      crossbar_last <= 1'b0;
      crossbar_beat <= '0;
      crossbar_select <= '0;
      free_pulse <= 1'b0;
    end else begin
      crossbar_valid <= read_valid;
      crossbar_spill <= spill_mode;
      crossbar_last <= port_last;
      crossbar_beat <= read_beat;
      crossbar_select <= read_valid ? lane_select : '0;
      free_pulse <= read_valid && port_last;
    end
  end

  ska_clock_gate u_crossbar_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_en),
    .gated_clk   (crossbar_clock)
  );

  always_ff @(posedge crossbar_clock) begin
    crossbar_key <= current_key;
    crossbar_count <= current_count;
  end

  // free the bin after its last read
  always_ff @(posedge clk) begin
    if (read_valid && port_last) begin
      free_bin <= bin;
    end
  end

  assign free_valid = free_pulse;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      free_onehot[b] = free_pulse && (free_bin == BIN_BITS'(b));
    end
  end

  // read crossbar
  // Only the banks of the half being read return data, so the two halves
  // are merged with an OR before the rotation. The keep mask is ready long
  // before the bank data, so it goes into the lane selects.
  logic [LANES-1:0]              keep;
  logic [LINE_BITS-1:0]          lane_data;
  logic [LINE_BITS-1:0]          slot_data;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      keep[j] = ({1'b0, crossbar_beat, 3'(j)} < crossbar_count);
    end
    lane_data = bank_data[LINE_BITS-1:0] | bank_data[2*LINE_BITS-1:LINE_BITS];
    slot_data = '0;
    for (int j = 0; j < LANES; j++) begin
      for (int l = 0; l < LANES; l++) begin
        slot_data[PAYLOAD_BITS*j +: PAYLOAD_BITS] = slot_data[PAYLOAD_BITS*j +: PAYLOAD_BITS] | (lane_data[PAYLOAD_BITS*l +: PAYLOAD_BITS] & {PAYLOAD_BITS{crossbar_select[LANES*j+l] && keep[j]}});
      end
    end
  end

  // beat register, shared by the group and spill streams
  logic                  beat_group;
  logic                  beat_spill;
  logic                  beat_last;
  logic [LINE_BITS-1:0]  beat_data;
  logic [KEY_BITS-1:0]   beat_key;
  logic [5:0]            beat_count;
  logic                  beat_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_group <= 1'b0;
      beat_spill <= 1'b0;
    end else begin
      beat_group <= crossbar_valid && !crossbar_spill;
      beat_spill <= crossbar_valid && crossbar_spill;
    end
  end

  ska_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (crossbar_valid),
    .test_enable (test_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_last <= crossbar_last;
    beat_data <= slot_data;
    beat_key <= crossbar_key;
    beat_count <= crossbar_count;
  end

  assign group_beat_valid = beat_group;
  assign group_beat_data = beat_data;
  assign group_beat_key = beat_key;
  assign group_beat_count = beat_count;
  assign group_beat_last = beat_last;

  assign spill_beat_valid = beat_spill;
  assign spill_beat_data = beat_data;
  assign spill_beat_key = beat_key;
  assign spill_beat_count = beat_count;
  assign spill_beat_last = beat_last;

  // credit bound
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (credit <= 3'(STORE_FIFO_DEPTH));
    end
  end

endmodule
