// Beat FIFO of the output unit, passing a beat straight through when empty
module ska_output_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 543
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,

  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [DEPTH-1:0]                write_pointer;
  logic [DEPTH-1:0]                read_pointer;
  logic [$clog2(DEPTH+1)-1:0]      count;
  logic [DEPTH*WIDTH-1:0]          entry;
  logic [DEPTH-1:0]                entry_clock;

  logic                            empty;
  logic                            store;
  logic                            release_entry;
  logic [WIDTH-1:0]                stored_head;

  // a beat popped in the cycle it arrives is never stored
  always_comb begin
    empty = (count == '0);
    store = push_valid && !(empty && pop);
    release_entry = pop && !empty;
  end

  always_comb begin
    stored_head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      stored_head = stored_head | (entry[WIDTH*e +: WIDTH] & {WIDTH{read_pointer[e]}});
    end
    head_valid = !empty || push_valid;
    head_data = empty ? push_data : stored_head;
  end

  // pointers, one-hot
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
    end else begin
      if (store) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (release_entry) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count + store - release_entry;
    end
  end

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    ska_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && write_pointer[e]),
      .test_enable (test_en),
      .gated_clk   (entry_clock[e])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clock[e]) begin
      stored <= push_data;
    end

    assign entry[WIDTH*e +: WIDTH] = stored;
  end

  // The sources hold a credit for every entry, so a push never finds the
  // FIFO full.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push_valid && (count == $bits(count)'(DEPTH))));
    end
  end

endmodule
