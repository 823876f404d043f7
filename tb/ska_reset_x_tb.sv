`timescale 1ns/1ps

// Four-state check of the ska ports after reset
module ska_reset_x_tb;

  localparam real CLK_NS = 1.176;
  localparam real PCLK_NS = 10.0;
  localparam real RESET_NS = 80.0;
  localparam int RESET_ACTS_EDGES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int DRAIN_CYCLES = 600;
  localparam int READY_TIMEOUT_CYCLES = 2000;
  localparam int REPORTED = 12;

  localparam logic [11:0] REG_SPILL_BASE_LO = 12'h004;
  localparam logic [11:0] REG_GROUP_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h018;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic in_valid = 1'b0;
  logic in_ready;
  logic [3:0] in_mask = '0;
  logic [95:0] in_key = '0;
  logic [255:0] in_payload = '0;

  logic out_valid;
  logic out_ready = 1'b0;
  logic out_last;
  logic [5:0] out_count;
  logic [535:0] out_data;

  logic l2w_valid;
  logic l2w_ready = 1'b0;
  logic [33:0] l2w_addr;
  logic [511:0] l2w_data;

  logic l2r_req_valid;
  logic l2r_req_ready = 1'b0;
  logic [33:0] l2r_req_addr;
  logic l2r_ret_valid = 1'b0;
  logic [511:0] l2r_ret_data = '0;

  logic [11:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;

  logic scan_en = 1'b0;

  ska dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_mask       (in_mask),
    .in_key        (in_key),
    .in_payload    (in_payload),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_last      (out_last),
    .out_count     (out_count),
    .out_data      (out_data),
    .l2w_valid     (l2w_valid),
    .l2w_ready     (l2w_ready),
    .l2w_addr      (l2w_addr),
    .l2w_data      (l2w_data),
    .l2r_req_valid (l2r_req_valid),
    .l2r_req_ready (l2r_req_ready),
    .l2r_req_addr  (l2r_req_addr),
    .l2r_ret_valid (l2r_ret_valid),
    .l2r_ret_data  (l2r_ret_data),
    .apb_addr      (apb_addr),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      ()
  );

  // clocks, unrelated, running from the start
  initial begin
    forever begin
      #(CLK_NS / 2.0);
      clk = !clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(PCLK_NS / 2.0);
      pclk = !pclk;
    end
  end

  // unknown samples by port
  typedef enum int {
    IN_READY, OUT_VALID, OUT_LAST, OUT_COUNT, L2W_VALID, L2R_REQ_VALID, APB_READY, APB_SLVERR,
    OUT_DATA, L2W_LINE, L2R_REQ_ADDR, APB_RDATA, CHECKED
  } checked_t;

  string names [CHECKED];
  int samples [CHECKED];
  int unknown [CHECKED];
  realtime first_unknown [CHECKED];
  string phase = "reset";
  int reported = 0;

  initial begin
    names[IN_READY] = "in_ready";
    names[OUT_VALID] = "out_valid";
    names[OUT_LAST] = "out_last";
    names[OUT_COUNT] = "out_count";
    names[L2W_VALID] = "l2w_valid";
    names[L2R_REQ_VALID] = "l2r_req_valid";
    names[APB_READY] = "apb_ready";
    names[APB_SLVERR] = "apb_slverr";
    names[OUT_DATA] = "out_data while out_valid";
    names[L2W_LINE] = "l2w_addr, l2w_data while l2w_valid";
    names[L2R_REQ_ADDR] = "l2r_req_addr while l2r_req_valid";
    names[APB_RDATA] = "apb_rdata while apb_ready on a read";
    for (int index = 0; index < CHECKED; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
    end
  end

  function automatic void check(checked_t index, bit is_unknown);
    samples[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
      if (reported < REPORTED) begin
        $display("reset_x: %s unknown at %0.3f ns, %s", names[index], $realtime, phase);
        reported++;
      end
    end
  endfunction

  // Checks start once the synchroniser and the extra stage have seen the
  // reset, three edges of its own clock, plus one.
  int core_reset_edges = 0;
  int apb_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n && core_reset_edges < RESET_ACTS_EDGES) begin
      core_reset_edges++;
    end
  end

  always @(posedge pclk) begin
    if (!presetn && apb_reset_edges < RESET_ACTS_EDGES) begin
      apb_reset_edges++;
    end
  end

  // Outputs are registered, so the falling edge sees them settled.
  always @(negedge clk) begin
    if (core_reset_edges >= RESET_ACTS_EDGES) begin
      check(IN_READY, $isunknown(in_ready));
      check(OUT_VALID, $isunknown(out_valid));
      check(OUT_LAST, $isunknown(out_last));
      check(OUT_COUNT, $isunknown(out_count));
      check(L2W_VALID, $isunknown(l2w_valid));
      check(L2R_REQ_VALID, $isunknown(l2r_req_valid));
      if (out_valid === 1'b1) begin
        check(OUT_DATA, $isunknown(out_data));
      end
      if (l2w_valid === 1'b1) begin
        check(L2W_LINE, $isunknown({l2w_addr, l2w_data}));
      end
      if (l2r_req_valid === 1'b1) begin
        check(L2R_REQ_ADDR, $isunknown(l2r_req_addr));
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_reset_edges >= RESET_ACTS_EDGES) begin
      check(APB_READY, $isunknown(apb_ready));
      check(APB_SLVERR, $isunknown(apb_slverr));
      if (apb_ready === 1'b1 && !apb_write) begin
        check(APB_RDATA, $isunknown(apb_rdata));
      end
    end
  end

  // traffic
  int beats = 0;
  int groups = 0;

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      beats++;
      if (out_last === 1'b1) begin
        groups++;
      end
    end
  end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : '0;
    @(negedge pclk);
    apb_enable = 1'b1;
    for (int waited = 0; waited < 16 && apb_ready !== 1'b1; waited++) begin
      @(negedge pclk);
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
  endtask

  // Called at a falling edge; the quad goes at the first rising edge that
  // finds in_ready high.
  task automatic send_quad(input logic [3:0] mask, input logic [23:0] key, input int number);
    logic ready_seen;
    in_valid = 1'b1;
    in_mask = mask;
    in_key = {4{key}};
    for (int lane = 0; lane < 4; lane++) begin
      in_payload[64*lane +: 64] = {8'hA5, key, 16'(number), 16'(lane)};
    end
    forever begin
      ready_seen = in_ready;
      @(negedge clk);
      if (ready_seen === 1'b1) begin
        break;
      end
    end
    in_valid = 1'b0;
    in_mask = '0;
    in_key = '0;
    in_payload = '0;
  endtask

  initial begin
    int waited;
    int failures;

    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;

    phase = "idle after reset";
    repeat (IDLE_CYCLES) @(negedge clk);

    phase = "configuration";
    apb_access(1'b1, REG_SPILL_BASE_LO, 32'h0010_0000);
    apb_access(1'b1, REG_GROUP_TIMEOUT, 32'h2);
    apb_access(1'b0, REG_STATUS, '0);
    waited = 0;
    @(negedge clk);
    while (in_ready !== 1'b1 && waited < READY_TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end

    // The readies rise only now, so that a valid flop without its reset
    // keeps its X until here.
    phase = "traffic";
    out_ready = 1'b1;
    l2w_ready = 1'b1;
    l2r_req_ready = 1'b1;

    // a full group of one key, then partial groups that the timeout flushes
    for (int number = 0; number < 8; number++) begin
      send_quad(4'b1111, 24'h00_0011, number);
    end
    for (int number = 0; number < 6; number++) begin
      send_quad(4'b1111 >> (number % 4), 24'h00_0100 + 24'(number % 3), number);
    end
    send_quad(4'b0000, 24'h00_0222, 0);
    send_quad(4'b1010, 24'h00_0333, 0);

    phase = "after traffic";
    repeat (DRAIN_CYCLES) @(negedge clk);

    failures = 0;
    $display("reset_x: %-40s %8s %8s %12s", "output", "samples", "unknown", "first, ns");
    for (int index = 0; index < CHECKED; index++) begin
      if (unknown[index] != 0) begin
        $display("reset_x: %-40s %8d %8d %12.3f", names[index], samples[index], unknown[index],
                 first_unknown[index]);
        failures++;
      end else begin
        $display("reset_x: %-40s %8d %8d %12s", names[index], samples[index], 0, "-");
      end
    end
    if (waited >= READY_TIMEOUT_CYCLES) begin
      $display("reset_x: in_ready did not rise within %0d cycles of the configuration", READY_TIMEOUT_CYCLES);
      failures++;
    end
    if (groups < 2) begin
      $display("reset_x: %0d groups came out of the traffic, expected at least 2", groups);
      failures++;
    end
    $display("reset_x: %0d beats, %0d groups out", beats, groups);
    if (failures != 0) begin
      $display("reset_x: FAIL");
      $fatal(0);
    end
    $display("reset_x: PASS");
    $finish;
  end

endmodule
