// Eight lowest-numbered free bins, registered a cycle ahead of D2, each
// flagged when it is the marked bin
module ska_directory_free_list #(
  parameter int BINS = 64,
  localparam int B = $clog2(BINS)
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [BINS-1:0] free,
  input  logic [BINS-1:0] marked,
  output logic [7:0]      list_valid,
  output logic [B-1:0]    list_bin [8],
  output logic [7:0]      list_marked
);

  localparam int GROUPS = 8;
  localparam int ENTRIES = 8;

  // Counts are one-hot, 0 to 7 and a saturated 8, so that adding two of them
  // is one level of AND-OR instead of a carry chain.
  function automatic logic [8:0] add_counts(input logic [8:0] first, input logic [8:0] second);
    logic [8:0] sum;
    sum = '0;
    for (int i = 0; i <= 8; i++) begin
      for (int j = 0; j <= 8; j++) begin
        if (i + j >= 8) begin
          sum[8] = sum[8] | (first[i] & second[j]);
        end else begin
          sum[i + j] = sum[i + j] | (first[i] & second[j]);
        end
      end
    end
    return sum;
  endfunction

  function automatic logic [8:0] count_pair(input logic [1:0] bits);
    logic [8:0] count;
    count = '0;
    count[0] = !bits[0] && !bits[1];
    count[1] = bits[0] ^ bits[1];
    count[2] = bits[0] && bits[1];
    return count;
  endfunction

  logic [GROUPS*8-1:0] padded;
  logic [GROUPS*8-1:0] padded_marked;
  logic [8:0]          group_size [GROUPS];
  logic [8:0]          group_base [GROUPS];
  logic [7:0]          local_valid [GROUPS];
  logic [2:0]          local_index [GROUPS][8];
  logic [7:0]          local_marked [GROUPS];
  logic [7:0]          next_valid;
  logic [7:0]          next_marked;
  logic [B-1:0]        next_bin [ENTRIES];

  assign padded = (GROUPS*8)'(free);
  assign padded_marked = (GROUPS*8)'(marked);

  // free bins in each group of eight
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [8:0] low_half;
      logic [8:0] high_half;
      low_half = add_counts(count_pair(padded[8*group +: 2]), count_pair(padded[8*group+2 +: 2]));
      high_half = add_counts(count_pair(padded[8*group+4 +: 2]), count_pair(padded[8*group+6 +: 2]));
      group_size[group] = add_counts(low_half, high_half);
    end
  end

  // free bins below each group, three adder levels deep
  always_comb begin
    logic [8:0] sum_01;
    logic [8:0] sum_23;
    logic [8:0] sum_45;
    logic [8:0] sum_0123;
    sum_01 = add_counts(group_size[0], group_size[1]);
    sum_23 = add_counts(group_size[2], group_size[3]);
    sum_45 = add_counts(group_size[4], group_size[5]);
    sum_0123 = add_counts(sum_01, sum_23);
    group_base[0] = 9'b1;
    group_base[1] = group_size[0];
    group_base[2] = sum_01;
    group_base[3] = add_counts(sum_01, group_size[2]);
    group_base[4] = sum_0123;
    group_base[5] = add_counts(sum_0123, group_size[4]);
    group_base[6] = add_counts(sum_0123, sum_45);
    group_base[7] = add_counts(sum_0123, add_counts(sum_45, group_size[6]));
  end

  // local list of each group
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [7:0] rank;
      rank = 8'b1;
      local_valid[group] = '0;
      local_marked[group] = '0;
      for (int entry = 0; entry < 8; entry++) begin
        local_index[group][entry] = '0;
      end
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        for (int entry = 0; entry < 8; entry++) begin
          if (padded[8*group + bit_index] && rank[entry]) begin
            local_valid[group][entry] = 1'b1;
            local_marked[group][entry] = local_marked[group][entry] | padded_marked[8*group + bit_index];
            local_index[group][entry] = local_index[group][entry] | 3'(bit_index);
          end
        end
        if (padded[8*group + bit_index]) begin
          rank = {rank[6:0], 1'b0};
        end
      end
    end
  end

  // Entry e comes from the group whose base is at most e, at local
  // position e minus that base.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic [5:0] bin;
      next_valid[entry] = 1'b0;
      next_marked[entry] = 1'b0;
      bin = '0;
      for (int group = 0; group < GROUPS; group++) begin
        for (int base = 0; base <= entry; base++) begin
          if (group_base[group][base] && local_valid[group][entry - base]) begin
            next_valid[entry] = 1'b1;
            next_marked[entry] = next_marked[entry] | local_marked[group][entry - base];
            bin = bin | {3'(group), local_index[group][entry - base]};
          end
        end
      end
      next_bin[entry] = B'(bin);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_valid <= '0;
    end else begin
      list_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      list_bin[entry] <= next_bin[entry];
    end
    list_marked <= next_marked;
  end

endmodule
