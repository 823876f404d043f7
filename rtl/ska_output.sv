// The output unit queues group beats from the store and chunk beats from the
// refill engine in two FIFOs, and returns a credit for every beat that leaves
// either. An arbiter takes whole groups from the two in turn, so the beats of
// a group are contiguous on the east port. The port is an output register
// with a skid buffer behind it, so out_ready only reaches flop enables.
module ska_output
  import ska_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 port_rst,
  input  logic                 test_en,

  // group beats from the store
  input  logic                 group_beat_valid,
  input  logic [LINE_BITS-1:0] group_beat_data,
  input  logic [KEY_BITS-1:0]  group_beat_key,
  input  logic [5:0]           group_beat_count,
  input  logic                 group_beat_last,
  output logic                 group_credit,

  // chunk beats from the refill engine
  input  logic                 emit_beat_valid,
  input  logic [LINE_BITS-1:0] emit_beat_data,
  input  logic [KEY_BITS-1:0]  emit_beat_key,
  input  logic [5:0]           emit_beat_count,
  input  logic                 emit_beat_last,
  output logic                 emit_credit,

  // east port
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic                 out_last,
  output logic [5:0]           out_count,
  output logic [535:0]         out_data
);

  // a beat as stored: last, count, key, payloads
  localparam int BEAT_BITS = 1 + 6 + KEY_BITS + LINE_BITS;

  // FIFOs
  logic                  group_head_valid;
  logic [BEAT_BITS-1:0]  group_head;
  logic                  group_pop;
  logic                  emit_head_valid;
  logic [BEAT_BITS-1:0]  emit_head;
  logic                  emit_pop;

  ska_output_fifo #(
    .DEPTH (STORE_FIFO_DEPTH),
    .WIDTH (BEAT_BITS)
  ) u_group_fifo (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .push_valid (group_beat_valid),
    .push_data  ({group_beat_last, group_beat_count, group_beat_key, group_beat_data}),
    .head_valid (group_head_valid),
    .head_data  (group_head),
    .pop        (group_pop)
  );

  ska_output_fifo #(
    .DEPTH (EMIT_FIFO_DEPTH),
    .WIDTH (BEAT_BITS)
  ) u_emit_fifo (
    .clk        (clk),
    .rst        (rst),
    .test_en    (test_en),
    .push_valid (emit_beat_valid),
    .push_data  ({emit_beat_last, emit_beat_count, emit_beat_key, emit_beat_data}),
    .head_valid (emit_head_valid),
    .head_data  (emit_head),
    .pop        (emit_pop)
  );

  assign group_credit = group_pop;
  assign emit_credit = emit_pop;

  // arbiter, whole groups in turn
  logic                  group_locked;
  logic                  emit_locked;
  logic                  emit_turn;
  logic                  group_choice;
  logic                  emit_choice;
  logic                  upstream_valid;
  logic                  upstream_ready;
  logic                  take;
  logic [BEAT_BITS-1:0]  upstream_beat;

  always_comb begin
    group_choice = group_locked || (!emit_locked && group_head_valid && (!emit_head_valid || !emit_turn));
    emit_choice = emit_locked || (!group_locked && emit_head_valid && (!group_head_valid || emit_turn));
    upstream_valid = (group_choice && group_head_valid) || (emit_choice && emit_head_valid);
    take = upstream_valid && upstream_ready;
    group_pop = take && group_choice;
    emit_pop = take && emit_choice;
    upstream_beat = (group_head & {BEAT_BITS{group_choice}}) | (emit_head & {BEAT_BITS{emit_choice}});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_locked <= 1'b0;
      emit_locked <= 1'b0;
      emit_turn <= 1'b0;
    end else begin
      if (group_pop) begin
        group_locked <= !group_head[BEAT_BITS-1];
        emit_turn <= 1'b1;
      end
      if (emit_pop) begin
        emit_locked <= !emit_head[BEAT_BITS-1];
        emit_turn <= 1'b0;
      end
    end
  end

  // output register and skid buffer
  logic                  skid_valid;
  logic [BEAT_BITS-1:0]  skid_beat;
  logic [BEAT_BITS-1:0]  port_beat;
  logic                  port_load;
  logic                  skid_load;
  logic                  port_clock;
  logic                  skid_clock;

  always_comb begin
    upstream_ready = !skid_valid;
    port_load = (!out_valid || out_ready) && (skid_valid || take);
    skid_load = take && out_valid && !out_ready;
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (out_valid && !out_ready) || skid_valid || take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= out_valid && !out_ready;
    end else begin
      skid_valid <= skid_load;
    end
  end

  ska_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (test_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_beat <= skid_valid ? skid_beat : upstream_beat;
  end

  // out_last and out_count are control outputs, so they reset with out_valid
  // and never show an unknown, while out_data loads only on a beat.
  logic       port_last;
  logic [5:0] port_count;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      port_last <= 1'b0;
      port_count <= '0;
    end else if (port_load) begin
      port_last <= skid_valid ? skid_beat[BEAT_BITS-1] : upstream_beat[BEAT_BITS-1];
      port_count <= skid_valid ? skid_beat[BEAT_BITS-2 -: 6] : upstream_beat[BEAT_BITS-2 -: 6];
    end
  end

  ska_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_beat <= upstream_beat;
  end

  assign out_last = port_last;
  assign out_count = port_count;
  assign out_data = port_beat[KEY_BITS+LINE_BITS-1:0];

endmodule
