// Least-full candidate bin, lowest number on a tie, four register stages
module ska_directory_victim #(
  parameter int BINS = 64,
  localparam int B = $clog2(BINS)
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [BINS-1:0]   candidate,
  input  logic [6*BINS-1:0] count,
  output logic              victim_valid,
  output logic [B-1:0]      victim_bin
);

  // Bit 5 of a value marks "no candidate", so it loses every compare. A
  // candidate is LIVE, so its count fits in bits 4:0.
  typedef struct packed {
    logic [5:0] value;
    logic [5:0] bin;
  } entry_t;

  function automatic entry_t lower(input entry_t first, input entry_t second);
    return (first.value <= second.value) ? first : second;
  endfunction

  function automatic entry_t lowest_of_four(input entry_t first, input entry_t second, input entry_t third, input entry_t fourth);
    return lower(lower(first, second), lower(third, fourth));
  endfunction

  logic [63:0] candidate_stage;
  entry_t      leaf [64];
  entry_t      quarter [16];
  entry_t      next_quarter [16];
  entry_t      sixteenth [4];
  entry_t      next_sixteenth [4];
  entry_t      best;

  // stage 1, candidates
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_stage <= '0;
    end else begin
      candidate_stage <= 64'(candidate);
    end
  end

  always_comb begin
    for (int bin = 0; bin < 64; bin++) begin
      leaf[bin].bin = 6'(bin);
      if (bin < BINS) begin
        leaf[bin].value = {!candidate_stage[bin], count[6*bin +: 5]};
      end else begin
        leaf[bin].value = 6'h20;
      end
    end
    for (int group = 0; group < 16; group++) begin
      next_quarter[group] = lowest_of_four(leaf[4*group], leaf[4*group + 1], leaf[4*group + 2], leaf[4*group + 3]);
    end
  end

  // stage 2, groups of four
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int group = 0; group < 16; group++) begin
        quarter[group].value <= 6'h20;
      end
    end else begin
      for (int group = 0; group < 16; group++) begin
        quarter[group].value <= next_quarter[group].value;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      quarter[group].bin <= next_quarter[group].bin;
    end
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      next_sixteenth[group] = lowest_of_four(quarter[4*group], quarter[4*group + 1], quarter[4*group + 2], quarter[4*group + 3]);
    end
  end

  // stage 3, groups of sixteen
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int group = 0; group < 4; group++) begin
        sixteenth[group].value <= 6'h20;
      end
    end else begin
      for (int group = 0; group < 4; group++) begin
        sixteenth[group].value <= next_sixteenth[group].value;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      sixteenth[group].bin <= next_sixteenth[group].bin;
    end
  end

  assign best = lowest_of_four(sixteenth[0], sixteenth[1], sixteenth[2], sixteenth[3]);

  // stage 4, the victim
  always_ff @(posedge clk) begin
    if (rst) begin
      victim_valid <= 1'b0;
      victim_bin <= '0;
    end else begin
      victim_valid <= !best.value[5];
      victim_bin <= B'(best.bin);
    end
  end

endmodule
