// West port register and two-entry skid buffer in front of the directory
module ska_input
  import ska_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         test_en,
  input  logic         cfg_loaded,

  // west port
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [3:0]   in_mask,
  input  logic [95:0]  in_key,
  input  logic [255:0] in_payload,

  // to the directory
  output logic         quad_valid,
  input  logic         quad_ready,
  output logic [3:0]   quad_mask,
  output logic [95:0]  quad_key,
  output logic [255:0] quad_payload
);

  localparam int QUAD_BITS = 4 + 4*KEY_BITS + 4*PAYLOAD_BITS;

  logic                 input_valid;
  logic [QUAD_BITS-1:0] input_quad;
  logic                 input_clk;
  logic [1:0]           skid_valid;
  logic [QUAD_BITS-1:0] skid_head;
  logic [QUAD_BITS-1:0] skid_tail;
  logic [1:0]           skid_next;
  logic [1:0]           skid_load;
  logic [1:0]           skid_clk;
  logic                 skid_shift;
  logic                 arriving;
  logic                 taken;

  // port register
  assign arriving = in_valid && in_ready && (in_mask != 4'b0);

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= arriving;
    end
  end

  // We load the data on in_ready alone and let input_valid qualify it, which
  // keeps the late in_valid off the clock gate enable.
  ska_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_ready),
    .test_enable (test_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_quad <= {in_mask, in_key, in_payload};
  end

  // oldest quad first
  assign quad_valid = skid_valid[0] || input_valid;
  assign {quad_mask, quad_key, quad_payload} = skid_valid[0] ? skid_head : input_quad;
  assign taken = quad_valid && quad_ready;

  // skid buffer
  always_comb begin
    skid_shift = 1'b0;
    skid_load = 2'b00;
    if (skid_valid[0]) begin
      if (taken) begin
        skid_next[0] = skid_valid[1] || input_valid;
        skid_next[1] = skid_valid[1] && input_valid;
        skid_shift = skid_valid[1];
        skid_load[0] = skid_valid[1] || input_valid;
        skid_load[1] = skid_valid[1] && input_valid;
      end else begin
        skid_next[0] = 1'b1;
        skid_next[1] = skid_valid[1] || input_valid;
        skid_load[1] = !skid_valid[1] && input_valid;
      end
    end else begin
      skid_next[0] = input_valid && !taken;
      skid_next[1] = 1'b0;
      skid_load[0] = input_valid && !taken;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 2'b00;
    end else begin
      skid_valid <= skid_next;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    ska_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load[entry]),
      .test_enable (test_en),
      .gated_clk   (skid_clk[entry])
    );
  end

  always_ff @(posedge skid_clk[0]) begin
    if (skid_shift) begin
      skid_head <= skid_tail;
    end else begin
      skid_head <= input_quad;
    end
  end

  always_ff @(posedge skid_clk[1]) begin
    skid_tail <= input_quad;
  end

  // The port stays open only while the skid buffer, the port register and a
  // quad arriving now leave room for one more, because in_ready is a flop and
  // the port register never holds.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !rst && cfg_loaded && !skid_next[1] && !(skid_next[0] && arriving);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(skid_valid[1] && input_valid && !taken));
    end
  end

endmodule
