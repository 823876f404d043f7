// The spill engine takes one evicted bin at a time from the store and writes
// it to the L2 as one to four lines through a four-line shift buffer, whose
// head is the l2w_ port register. Each chunk gets a descriptor in a circular
// table of 512 entries, which the refill engine reads once l2w_ has taken the
// chunk's last line.
module ska_spill
  import ska_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         port_rst,
  input  logic                         test_en,

  // configuration
  input  logic                         cfg_valid,
  input  logic [LINE_ADDRESS_BITS-1:0] cfg_spill_base,

  // directory
  output logic                         spill_ready,
  input  logic                         evict_valid,

  // store
  input  logic                         spill_beat_valid,
  input  logic [LINE_BITS-1:0]         spill_beat_data,
  input  logic [KEY_BITS-1:0]          spill_beat_key,
  input  logic [5:0]                   spill_beat_count,
  input  logic                         spill_beat_last,

  // L2 write
  output logic                         l2w_valid,
  input  logic                         l2w_ready,
  output logic [LINE_ADDRESS_BITS-1:0] l2w_addr,
  output logic [LINE_BITS-1:0]         l2w_data,

  // refill engine
  output logic [9:0]                   desc_ready_count,
  output logic [9:0]                   desc_used,
  input  logic                         desc_fetch,
  output logic                         desc_valid,
  output logic [KEY_BITS-1:0]          desc_key,
  output logic [LINE_ADDRESS_BITS-1:0] desc_line,
  output logic [5:0]                   desc_count,
  input  logic                         desc_release
);

  localparam int INDEX_BITS = $clog2(DESCRIPTORS);
  localparam int LINES = 4;
  localparam int REGION_LOW = INDEX_BITS + 2;

  // chunk control
  logic                         busy;
  logic                         last_received;
  logic                         chunk_done;
  logic [INDEX_BITS-1:0]        complete_index;
  logic [INDEX_BITS-1:0]        fetch_index;

  assign spill_ready = !busy && cfg_valid && !desc_used[9];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      last_received <= 1'b0;
    end else begin
      if (evict_valid) begin
        busy <= 1'b1;
      end else if (chunk_done) begin
        busy <= 1'b0;
      end

      if (spill_beat_valid && spill_beat_last) begin
        last_received <= 1'b1;
      end else if (chunk_done) begin
        last_received <= 1'b0;
      end
    end
  end

  // chunk line address and descriptor fields
  // The spill region is aligned to its size, so a chunk's line address is
  // the region base with the descriptor index and line number below it. The
  // base is kept per chunk because it may be changed during a spill.
  logic [LINE_ADDRESS_BITS-1:REGION_LOW] chunk_region;
  logic [LINE_ADDRESS_BITS-1:0]          chunk_line;
  logic [KEY_BITS-1:0]                   chunk_key;
  logic [5:0]                            chunk_count;
  logic                                  chunk_region_clk;
  logic                                  chunk_fields_clk;

  ska_clock_gate u_chunk_region_gate (
    .clk         (clk),
    .enable      (evict_valid),
    .test_enable (test_en),
    .gated_clk   (chunk_region_clk)
  );

  always_ff @(posedge chunk_region_clk) begin
    chunk_region <= cfg_spill_base[LINE_ADDRESS_BITS-1:REGION_LOW];
  end

  assign chunk_line = {chunk_region, complete_index, 2'b00};

  ska_clock_gate u_chunk_fields_gate (
    .clk         (clk),
    .enable      (spill_beat_valid),
    .test_enable (test_en),
    .gated_clk   (chunk_fields_clk)
  );

  always_ff @(posedge chunk_fields_clk) begin
    chunk_key <= spill_beat_key;
    chunk_count <= spill_beat_count;
  end

  // line buffer
  // Entry 0 is the l2w_ port register. An entry always takes the line from
  // the entry behind it if that one is full, else the incoming beat, so only
  // the load enables depend on l2w_ready.
  logic [LINES:0]               filled;
  logic [LINES-1:0]             filled_next;
  logic [LINES-1:0]             ahead_filled;
  logic [LINES-1:0]             load;
  logic [LINES-1:1]             buffer_valid;
  logic                         pop;
  logic [1:0]                   port_line;

  assign filled = {1'b0, buffer_valid, l2w_valid};
  assign ahead_filled = {filled[LINES-2:0], 1'b1};
  assign pop = l2w_valid && l2w_ready;
  assign chunk_done = pop && last_received && !buffer_valid[1];

  always_comb begin
    for (int entry = 0; entry < LINES; entry++) begin
      if (pop) begin
        load[entry] = filled[entry+1] || (spill_beat_valid && filled[entry]);
        filled_next[entry] = load[entry];
      end else begin
        load[entry] = spill_beat_valid && ahead_filled[entry] && !filled[entry];
        filled_next[entry] = filled[entry] || load[entry];
      end
    end
  end

  // The port closes on port_rst, a cycle ahead of the logic, and stays
  // closed until rst falls as well, so it opens with the logic.
  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      l2w_valid <= 1'b0;
    end else begin
      l2w_valid <= filled_next[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= '0;
      port_line <= '0;
    end else begin
      buffer_valid <= filled_next[LINES-1:1];

      if (evict_valid) begin
        port_line <= '0;
      end else if (load[0]) begin
        port_line <= port_line + 2'd1;
      end
    end
  end

  for (genvar entry = 1; entry < LINES; entry++) begin : g_line
    logic                 line_clk;
    logic [LINE_BITS-1:0] line_data;

    ska_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (load[entry]),
      .test_enable (test_en),
      .gated_clk   (line_clk)
    );

    if (entry < LINES - 1) begin : g_shift
      always_ff @(posedge line_clk) begin
        if (filled[entry+1]) begin
          line_data <= g_line[entry+1].line_data;
        end else begin
          line_data <= spill_beat_data;
        end
      end
    end else begin : g_tail
      always_ff @(posedge line_clk) begin
        line_data <= spill_beat_data;
      end
    end
  end

  // l2w_ port register
  logic port_clk;

  ska_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (load[0]),
    .test_enable (test_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (buffer_valid[1]) begin
      l2w_data <= g_line[1].line_data;
    end else begin
      l2w_data <= spill_beat_data;
    end
    l2w_addr <= {chunk_region, complete_index, port_line};
  end

  // descriptor pointers and counts
  // There is no allocate pointer register. With one chunk in the engine at
  // a time it equals the complete pointer plus busy, and the chunk being
  // spilled has the complete pointer as its index. The ready count follows
  // the complete pointer a cycle late, which keeps l2w_ready (a late port
  // input) out of its adder.
  logic                         complete_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_event <= 1'b0;
      complete_index <= '0;
      fetch_index <= '0;
      desc_used <= '0;
      desc_ready_count <= '0;
    end else begin
      complete_event <= chunk_done;

      if (chunk_done) begin
        complete_index <= complete_index + 1'b1;
      end

      if (desc_release) begin
        fetch_index <= fetch_index + 1'b1;
      end

      if (evict_valid && !desc_release) begin
        desc_used <= desc_used + 10'd1;
      end else if (desc_release && !evict_valid) begin
        desc_used <= desc_used - 10'd1;
      end

      if (complete_event && !desc_release) begin
        desc_ready_count <= desc_ready_count + 10'd1;
      end else if (desc_release && !complete_event) begin
        desc_ready_count <= desc_ready_count - 10'd1;
      end
    end
  end

  // descriptor table port
  // The descriptor is written in the cycle after the chunk's last beat,
  // which is no later than the cycle in which l2w_ can take its last line.
  // The write has the port, and a fetch that meets it waits one cycle.
  logic                         table_write;
  logic                         table_read;
  logic                         fetch_waiting;
  logic [INDEX_BITS-1:0]        table_address;
  logic [63:0]                  table_write_data;
  logic [63:0]                  table_read_data;

  assign table_read = (desc_fetch || fetch_waiting) && !table_write;
  assign table_address = table_write ? complete_index : fetch_index;
  assign table_write_data = {chunk_key, chunk_line, chunk_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      table_write <= 1'b0;
      fetch_waiting <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      table_write <= spill_beat_valid && spill_beat_last;
      fetch_waiting <= (desc_fetch || fetch_waiting) && table_write;
      desc_valid <= table_read;
    end
  end

  ska_sram_256x64 u_table (
    .clk        (clk),
    .enable     (table_write || table_read),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  assign desc_key = table_read_data[63:40];
  assign desc_line = table_read_data[39:6];
  assign desc_count = table_read_data[5:0];

  // interface rules
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(evict_valid && (busy || desc_used[9])));
      assert (!(evict_valid && cfg_spill_base[REGION_LOW-1:0] != '0));
      assert (!(spill_beat_valid && !busy));
      assert (!(spill_beat_valid && filled[LINES-1] && !pop));
      assert (!(desc_fetch && desc_ready_count == 10'd0));
      assert (!(desc_release && desc_ready_count == 10'd0));
      assert (!(chunk_done && spill_beat_valid));
    end
  end

endmodule
