// Lowest set bit of a request vector, as a binary index
module ska_directory_lowest #(
  parameter int BINS = 64,
  localparam int B = $clog2(BINS)
) (
  input  logic [BINS-1:0] request,
  output logic            found,
  output logic [B-1:0]    index
);

  localparam int GROUPS = 8;

  logic [GROUPS*8-1:0] padded;
  logic [GROUPS-1:0]   group_found;
  logic [2:0]          group_index [GROUPS];
  logic [2:0]          first_group;

  assign padded = (GROUPS*8)'(request);

  // first request in each group of eight
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_found[group] = |padded[8*group +: 8];
      group_index[group] = '0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (padded[8*group + bit_index]) begin
          group_index[group] = 3'(bit_index);
        end
      end
    end
  end

  // first group with a request
  always_comb begin
    first_group = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_found[group]) begin
        first_group = 3'(group);
      end
    end
  end

  assign found = |group_found;
  assign index = B'({first_group, group_index[first_group]});

endmodule
