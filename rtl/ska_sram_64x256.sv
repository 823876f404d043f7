// Refill buffer, 64 x 512 from two fakeram7_64x256 side by side
module ska_sram_64x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

  for (genvar half = 0; half < 2; half++) begin : g_macro
    fakeram7_64x256 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data[256*half +: 256]),
      .rd_out  (read_data[256*half +: 256])
    );
  end

endmodule
