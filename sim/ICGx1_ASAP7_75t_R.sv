// Simulation model of the kit clock gate, for the project's own quick runs
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_latch;

  always_latch begin
    if (!CLK) begin
      open_latch = ENA || SE;
    end
  end

  assign GCLK = CLK && open_latch;

endmodule
