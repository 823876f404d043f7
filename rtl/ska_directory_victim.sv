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

  // An entry is a value above a bin number. Bit 5 of a value marks "no
  // candidate", so it loses every compare. A candidate is LIVE, so its count
  // fits in bits 4:0.
  function automatic logic [11:0] lower(input logic [11:0] first, input logic [11:0] second);
    return (first[11:6] <= second[11:6]) ? first : second;
  endfunction

  function automatic logic [11:0] lowest_of_four(input logic [11:0] first, input logic [11:0] second, input logic [11:0] third, input logic [11:0] fourth);
    return lower(lower(first, second), lower(third, fourth));
  endfunction

  logic [63:0] candidate_stage;
  logic [11:0] leaf [64];
  logic [11:0] next_quarter [16];
  logic [5:0]  quarter_value [16];
  logic [5:0]  quarter_bin [16];
  logic [11:0] next_sixteenth [4];
  logic [5:0]  sixteenth_value [4];
  logic [5:0]  sixteenth_bin [4];
  logic [11:0] best;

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
      if (bin < BINS) begin
        leaf[bin] = {!candidate_stage[bin], count[6*bin +: 5], 6'(bin)};
      end else begin
        leaf[bin] = {6'h20, 6'(bin)};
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
        quarter_value[group] <= 6'h20;
      end
    end else begin
      for (int group = 0; group < 16; group++) begin
        quarter_value[group] <= next_quarter[group][11:6];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      quarter_bin[group] <= next_quarter[group][5:0];
    end
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      next_sixteenth[group] = lowest_of_four({quarter_value[4*group], quarter_bin[4*group]},
                                             {quarter_value[4*group + 1], quarter_bin[4*group + 1]},
                                             {quarter_value[4*group + 2], quarter_bin[4*group + 2]},
                                             {quarter_value[4*group + 3], quarter_bin[4*group + 3]});
    end
  end

  // stage 3, groups of sixteen
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int group = 0; group < 4; group++) begin
        sixteenth_value[group] <= 6'h20;
      end
    end else begin
      for (int group = 0; group < 4; group++) begin
        sixteenth_value[group] <= next_sixteenth[group][11:6];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      sixteenth_bin[group] <= next_sixteenth[group][5:0];
    end
  end

  assign best = lowest_of_four({sixteenth_value[0], sixteenth_bin[0]}, {sixteenth_value[1], sixteenth_bin[1]},
                               {sixteenth_value[2], sixteenth_bin[2]}, {sixteenth_value[3], sixteenth_bin[3]});

  // stage 4, the victim
  always_ff @(posedge clk) begin
    if (rst) begin
      victim_valid <= 1'b0;
      victim_bin <= '0;
    end else begin
      victim_valid <= !best[11];
      victim_bin <= B'(best[5:0]);
    end
  end

endmodule
