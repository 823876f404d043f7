// Descriptor table, 512 x 64 from two fakeram_256x64
module ska_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data [2];
  logic        read_half;

  for (genvar half = 0; half < 2; half++) begin : g_macro
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (enable && (address[8] == half[0])),
      .we_in   (write),
      .addr_in (address[7:0]),
      .wd_in   (write_data),
      .rd_out  (macro_data[half])
    );
  end

  // read data follows the half addressed one cycle earlier
  always_ff @(posedge clk) begin
    if (enable && !write) begin
      read_half <= address[8];
    end
  end

  assign read_data = macro_data[read_half];

endmodule
