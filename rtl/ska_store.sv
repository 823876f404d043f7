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

  logic [27:0]           source_address;
  logic [255:0]          source_payload;
  logic                  source_go;
  logic                  skid_load;

  assign wr_ready = !skid_valid;

  always_comb begin
    if (skid_valid) begin
      source_address = skid_address;
      source_payload = skid_payload;
    end else begin
      source_address = wr_address;
      source_payload = wr_payload;
    end
  end

  // bank hits and fit of both write sources
  // Each source is checked against the queues' free entries, not counting
  // this cycle's removals, and skid_valid only picks one of the answers, so
  // its fan-out to the source mux stays off the fit path.
  logic [4*BANKS-1:0] skid_hit;
  logic [4*BANKS-1:0] register_hit;
  logic [4*BANKS-1:0] write_hit;
  logic [3*BANKS-1:0] free_count;
  logic [BANKS-1:0]   skid_fits;
  logic [BANKS-1:0]   register_fits;
  logic               skid_go;
  logic               register_go;

  function automatic logic [2:0] hit_count(input logic [3:0] hits);
    return 3'(hits[0]) + 3'(hits[1]) + 3'(hits[2]) + 3'(hits[3]);
  endfunction

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      for (int i = 0; i < 4; i++) begin
        skid_hit[4*k+i] = skid_mask[i] && (skid_bank[4*i +: 4] == 4'(k));
        register_hit[4*k+i] = wr_mask[i] && (wr_bank[4*i +: 4] == 4'(k));
      end
      skid_fits[k] = hit_count(skid_hit[4*k +: 4]) <= free_count[3*k +: 3];
      register_fits[k] = hit_count(register_hit[4*k +: 4]) <= free_count[3*k +: 3];
    end
    write_hit = skid_valid ? skid_hit : (register_hit & {4*BANKS{wr_valid}});
  end

  assign skid_go = &skid_fits;
  assign register_go = wr_valid && (&register_fits);
  assign source_go = skid_valid ? skid_go : register_go;
  assign skid_load = !skid_valid && wr_valid && !register_go;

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
  // A source's bins can be read once its writes are in the queues. The
  // write register's bins wait behind a skid entry.
  logic [BINS-1:0] skid_bins;
  logic [BINS-1:0] register_bins;

  always_comb begin
    skid_bins = '0;
    register_bins = '0;
    for (int i = 0; i < 4; i++) begin
      for (int b = 0; b < BINS; b++) begin
        if (skid_mask[i] && (skid_bin[BIN_BITS*i +: BIN_BITS] == BIN_BITS'(b))) begin
          skid_bins[b] = 1'b1;
        end
        if (wr_valid && wr_mask[i] && (wr_bin[BIN_BITS*i +: BIN_BITS] == BIN_BITS'(b))) begin
          register_bins[b] = 1'b1;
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
  // The pick keeps out bins whose writes have not reached the queues. Which
  // bins those are depends on skid_valid and on the late source_go, so the
  // three possible sets are worked out in full and chosen at the end:
  // reading bins only (the register's writes go), also the register's bins
  // (they wait, or a skid entry goes ahead of them), also the skid's bins
  // (the skid entry waits).
  logic [BINS-1:0]      spill_open [3];
  logic [BINS-1:0]      out_open [3];
  logic [CHOICES-1:0]   choices [3];
  logic                 credit_available;

  always_comb begin
    credit_available = (credit != '0);
    spill_open[0] = leave_spill & ~reading;
    out_open[0] = leave_out & ~reading;
    spill_open[1] = spill_open[0] & ~register_bins;
    out_open[1] = out_open[0] & ~register_bins;
    spill_open[2] = spill_open[1] & ~skid_bins;
    out_open[2] = out_open[1] & ~skid_bins;
    for (int set = 0; set < 3; set++) begin
      choices[set] = '0;
      choices[set][BINS-1:0] = spill_open[set];
      choices[set][CHOICES/2 +: BINS] = out_open[set] & {BINS{credit_available}};
    end
  end

  // issue
  logic                  finished;
  logic                  continue_beat;
  logic                  pick_enable;
  logic [2:0]            set_pick;
  logic [2:0]            set_spill;
  logic [BINS-1:0]       set_onehot [3];
  logic [BIN_BITS-1:0]   set_bin [3];
  logic [1:0]            set_chosen;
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

    for (int set = 0; set < 3; set++) begin
      set_pick[set] = pick_enable && ((|spill_open[set]) || ((|out_open[set]) && credit_available));
      set_spill[set] = |spill_open[set];
      set_onehot[set] = lowest_bin(choices[set]) & {BINS{pick_enable}};
      set_bin[set] = lowest_bin_number(choices[set]);
    end

    if (skid_valid) begin
      set_chosen = skid_go ? 2'd1 : 2'd2;
    end else begin
      set_chosen = register_go ? 2'd0 : 2'd1;
    end
    pick = set_pick[set_chosen];
    pick_spill = set_spill[set_chosen];
    pick_onehot = set_onehot[set_chosen];
    pick_bin = set_bin[set_chosen];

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
      .free_count     (free_count[3*k +: 3]),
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
