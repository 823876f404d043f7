`timescale 1ns/1ps

// Top-level testbench of the shader-key accumulator
module ska_tb;

  import ska_model_pkg::*;
  import ska_l2_pkg::*;

  // The bin count is a parameter of the block, learnt from STATUS after power-on.
  int BINS = 64;
  localparam int WATCHDOG_CYCLES = 6000;
  localparam real RESET_NS = 80.0;
  localparam int TRACE_DEPTH = 24;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SPILL_BASE_LO = 12'h004;
  localparam logic [11:0] REG_SPILL_BASE_HI = 12'h008;
  localparam logic [11:0] REG_GROUP_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_SPILL_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_REFILL_THRESHOLD = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h534B_4101;

  // run options
  real period_ns = 1.176;
  string test_name = "workload";
  int seed = 1;
  real time_limit_ns = 100000.0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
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

  logic [11:0] apb_addr;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;

  logic scan_en = 1'b0;

  // The sign-off bench instantiates the block with its default parameters. Other bin
  // counts are built with +define+SKA_TB_BINS=N (flow/bench.mk); the bench learns the
  // count from STATUS either way.
`ifdef SKA_TB_BINS
  ska #(.BINS(`SKA_TB_BINS)) dut (
`else
  ska dut (
`endif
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

  ska_apb_master u_apb (
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  ska_random rng = new(1);
  ska_model model = new();
  ska_l2_model l2 = new();

  // ------------------------------------------------------------------
  // Port engine state
  // ------------------------------------------------------------------

  typedef struct {
    int idle;
    logic [3:0] mask;
    logic [95:0] keys;
  } quad_t;

  typedef struct {
    longint cycle;
    bit rst;
    bit in_valid;
    bit in_ready;
    logic [3:0] in_mask;
    bit out_valid;
    bit out_ready;
    bit out_last;
    logic [5:0] out_count;
    logic [23:0] out_key;
    bit write_valid;
    bit write_ready;
    logic [33:0] write_address;
    bit read_valid;
    bit read_ready;
    logic [33:0] read_address;
    bit return_valid;
  } trace_t;

  event engine_tick;
  longint cycle = 0;
  int next_sequence = 1;
  quad_t quad_queue[$];
  int idle_left = 0;
  bit failed = 0;
  bit in_taken = 0;

  // knobs that the tests set
  int in_gap_percent = 0;
  int out_ready_percent = 100;
  bit out_hold = 0;
  int write_ready_percent = 100;
  bit write_hold = 0;
  int read_ready_percent = 100;
  bit read_hold = 0;
  int latency_min = 4;
  int latency_max = 24;
  bit watchdog_paused = 0;
  bit west_forbidden = 0;

  // what the reset_config case in hand allows at the south and east ports
  string config_label = "";
  bit config_watch = 0;
  logic [33:0] config_base = '0;
  bit config_no_spill = 0;
  bit config_no_refill = 0;
  bit config_no_group = 0;

  // reset sequence as seen at the ports
  int core_reset_edges = 0;
  int core_release_edges = 0;
  bit armed = 0;
  bit core_running = 0;
  int core_resets = 0;

  // samples and counters
  longint quads_accepted = 0;
  longint records_accepted = 0;
  longint quad_accept_cycle[$];
  longint busy_total = 0;
  longint input_stalls = 0;
  longint input_stalls_shown = 0;
  longint busy_prefix[$];
  bit out_pending = 0;
  longint out_present_since = 0;
  longint last_progress = 0;
  bit group_started = 0;
  bit seen_write_valid = 0;
  logic [511:0] seen_write_data = '0;
  logic [23:0] spilled_keys[$];
  // last cycle with l2w_valid, l2r_req_valid or a read return, and spill writes per record
  longint l2_busy_cycle = 0;
  int spill_writes[int];

  bit previous_open = 0;
  bit previous_out_valid = 0;
  bit previous_out_ready = 0;
  logic [535:0] previous_out_data = '0;
  logic [5:0] previous_out_count = '0;
  bit previous_out_last = 0;
  bit previous_write_valid = 0;
  bit previous_write_ready = 0;
  logic [33:0] previous_write_address = '0;
  logic [511:0] previous_write_data = '0;
  bit previous_read_valid = 0;
  bit previous_read_ready = 0;
  logic [33:0] previous_read_address = '0;

  trace_t trace[$];

  function automatic void show_trace();
    $display("TRACE  cycle rst | in v r mask | out v r last count key | l2w v r addr | l2r v r addr ret");
    foreach (trace[i]) begin
      $display("TRACE %6d  %0d  |  %0d %0d %4b  |  %0d %0d %0d %2d %06h  |  %0d %0d %09h  |  %0d %0d %09h %0d",
               trace[i].cycle, trace[i].rst, trace[i].in_valid, trace[i].in_ready, trace[i].in_mask,
               trace[i].out_valid, trace[i].out_ready, trace[i].out_last, trace[i].out_count,
               trace[i].out_key, trace[i].write_valid, trace[i].write_ready,
               trace[i].write_address, trace[i].read_valid, trace[i].read_ready,
               trace[i].read_address, trace[i].return_valid);
    end
  endfunction

  function automatic void fail(string reason);
    if (failed) begin
      return;
    end
    failed = 1;
    show_trace();
    $display("SUMMARY %s", model.summary());
    $display("BENCH FAIL cycle %0d (%0.1f ns), test %s: %s", cycle, $realtime, test_name, reason);
    $finish;
  endfunction

  function automatic logic [63:0] junk_word();
    logic [63:0] word;
    word = rng.word();
    word[63:56] = 8'h5A;
    return word;
  endfunction

  task automatic drive_idle_quad();
    logic [63:0] word;
    word = rng.word();
    in_valid = 1'b0;
    in_mask = word[3:0];
    in_key = {word[31:0], rng.word()};
    in_payload = {junk_word(), junk_word(), junk_word(), junk_word()};
  endtask

  // Masked lanes carry junk with another tag, so a leak shows up in the model.
  task automatic drive_quad(quad_t quad);
    logic [95:0] keys;
    logic [255:0] payloads;
    keys = quad.keys;
    for (int lane = 0; lane < 4; lane++) begin
      if (quad.mask[lane]) begin
        payloads[64 * lane +: 64] = ska_model::make_payload(quad.keys[24 * lane +: 24],
                                                            next_sequence);
        next_sequence++;
      end else begin
        logic [63:0] word;
        word = rng.word();
        keys[24 * lane +: 24] = word[23:0];
        payloads[64 * lane +: 64] = junk_word();
      end
    end
    in_valid = 1'b1;
    in_mask = quad.mask;
    in_key = keys;
    in_payload = payloads;
  endtask

  function automatic bit in_region(logic [33:0] address, logic [33:0] base);
    return address >= base && address - base < REGION_LINES;
  endfunction

  function automatic void check_failures();
    if (model.failures.size() > 0) begin
      fail({"model: ", model.failures[0]});
    end
    if (l2.failures.size() > 0) begin
      fail({"L2: ", l2.failures[0]});
    end
    if (u_apb.failures.size() > 0) begin
      fail({"APB: ", u_apb.failures[0]});
    end
  endfunction

  initial begin
    busy_prefix.push_back(0);
  end

  // ------------------------------------------------------------------
  // Port engine
  // ------------------------------------------------------------------

  // Every port is sampled and driven on the falling edge of clk, half a cycle away from the
  // edges that the block samples on. The outputs seen there and the inputs driven there are
  // the values of the next rising edge, so each transfer is known before it happens.
  always @(negedge clk) begin
    bit in_fire;
    bit out_fire;
    bit write_fire;
    bit read_fire;
    bit return_fire;
    bit closed;
    bit progress;
    trace_t entry;
    logic [511:0] return_data;

    cycle++;

    // ports closed from the fourth cycle that samples rst_n low, until three after it rises
    if (!rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
      core_running = 0;
    end else if (core_reset_edges > 0) begin
      core_release_edges++;
      if (core_release_edges > 3) begin
        core_reset_edges = 0;
        core_release_edges = 0;
        core_running = armed;
      end
    end
    closed = core_reset_edges >= 4 || (core_reset_edges > 0 && rst_n);
    if (core_reset_edges == 4 && !rst_n) begin
      armed = 1;
    end

    // inputs for the next rising edge
    if (!in_valid || in_taken) begin
      if (idle_left > 0) begin
        idle_left--;
        drive_idle_quad();
      end else if (quad_queue.size() > 0 && !(in_gap_percent > 0 && rng.chance(in_gap_percent))) begin
        quad_t quad;
        quad = quad_queue.pop_front();
        if (quad.idle > 0) begin
          idle_left = quad.idle - 1;
          drive_idle_quad();
        end else begin
          drive_quad(quad);
        end
      end else begin
        drive_idle_quad();
      end
    end
    out_ready = out_hold ? 1'b0 : rng.chance(out_ready_percent);
    l2w_ready = write_hold ? 1'b0 : rng.chance(write_ready_percent);
    l2r_req_ready = read_hold ? 1'b0 : rng.chance(read_ready_percent);
    if (rst_n && l2.pop_return(cycle, return_data)) begin
      l2r_ret_valid = 1'b1;
      l2r_ret_data = return_data;
    end else begin
      l2r_ret_valid = 1'b0;
      l2r_ret_data = {8{junk_word()}};
    end

    in_fire = 0;
    out_fire = 0;
    write_fire = 0;
    read_fire = 0;
    return_fire = 0;
    progress = 0;

    if (armed) begin
      if (closed) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0 || l2w_valid !== 1'b0
            || l2r_req_valid !== 1'b0) begin
          fail($sformatf("a port is open in core reset (cycle %0d of rst_n low, %0d after it rose): in_ready %b out_valid %b l2w_valid %b l2r_req_valid %b",
                         core_reset_edges, core_release_edges, in_ready, out_valid, l2w_valid,
                         l2r_req_valid));
        end
      end else begin
        if ($isunknown({in_ready, out_valid, l2w_valid, l2r_req_valid})) begin
          fail("unknown value on a handshake output");
        end
        if (out_valid && $isunknown({out_last, out_count, out_data})) begin
          fail("unknown value on the east port while out_valid");
        end
        if (l2w_valid && $isunknown({l2w_addr, l2w_data})) begin
          fail("unknown value on l2w_ while l2w_valid");
        end
        if (l2r_req_valid && $isunknown(l2r_req_addr)) begin
          fail("unknown value on l2r_req_addr while l2r_req_valid");
        end

        // an offer stays, unchanged, until it is taken or a reset drops it
        if (previous_open && core_reset_edges == 0 && previous_out_valid && !previous_out_ready
            && (!out_valid || out_data != previous_out_data || out_count != previous_out_count
                || out_last != previous_out_last)) begin
          fail("east beat withdrawn or changed before out_ready");
        end
        if (previous_open && core_reset_edges == 0 && previous_write_valid && !previous_write_ready
            && (!l2w_valid || l2w_addr != previous_write_address
                || l2w_data != previous_write_data)) begin
          fail("l2w line withdrawn or changed before l2w_ready");
        end
        if (previous_open && core_reset_edges == 0 && previous_read_valid && !previous_read_ready
            && (!l2r_req_valid || l2r_req_addr != previous_read_address)) begin
          fail("l2r request withdrawn or changed before l2r_req_ready");
        end

        in_fire = in_valid && in_ready;
        out_fire = out_valid && out_ready;
        write_fire = l2w_valid && l2w_ready;
        read_fire = l2r_req_valid && l2r_req_ready;
        return_fire = l2r_ret_valid;

        // west
        if (in_valid && !in_ready) begin
          input_stalls++;
        end
        if (in_fire) begin
          if (west_forbidden) begin
            fail("a quad was accepted while the configuration cannot have arrived");
          end
          for (int lane = 0; lane < 4; lane++) begin
            if (in_mask[lane]) begin
              model.accept(in_payload[64 * lane +: 64], in_key[24 * lane +: 24], cycle);
              records_accepted++;
            end
          end
          quads_accepted++;
          quad_accept_cycle.push_back(cycle);
        end

        // east
        if (out_valid) begin
          if (!out_pending) begin
            out_present_since = cycle;
            if (!model.group_open) begin
              group_started = 1;
            end
          end
          busy_total++;
          if (out_ready) begin
            model.beat(out_data, out_count, out_last, out_present_since, cycle);
          end
          out_pending = !out_ready;
        end else begin
          out_pending = 0;
        end

        // settings written during the last core reset
        if (config_watch && l2w_valid && !in_region(l2w_addr, config_base)) begin
          fail($sformatf("%s: l2w_ offers line %09h, outside the region at %09h", config_label,
                         l2w_addr, config_base));
        end
        if (config_watch && l2r_req_valid && !in_region(l2r_req_addr, config_base)) begin
          fail($sformatf("%s: l2r_ requests line %09h, outside the region at %09h", config_label,
                         l2r_req_addr, config_base));
        end
        if (config_no_spill && l2w_valid) begin
          fail($sformatf("%s: l2w_ offers line %09h with the spill threshold at 0", config_label,
                         l2w_addr));
        end
        if (config_no_refill && l2r_req_valid) begin
          fail($sformatf("%s: l2r_ requests line %09h with the refill threshold above BINS and the timeout off",
                         config_label, l2r_req_addr));
        end
        if (config_no_group && out_valid) begin
          fail($sformatf("%s: a group of key %06h with %0d records leaves with the timeout off",
                         config_label, out_data[535:512], out_count));
        end

        // south
        if (l2w_valid || l2r_req_valid || l2r_ret_valid || l2.returns.size() > 0) begin
          l2_busy_cycle = cycle;
        end
        if (write_fire) begin
          for (int lane = 0; lane < 8; lane++) begin
            if (l2w_data[64 * lane + 56 +: 8] == RECORD_TAG) begin
              int number;
              number = int'(l2w_data[64 * lane +: 32]);
              spill_writes[number] = spill_writes.exists(number) ? spill_writes[number] + 1 : 1;
            end
          end
        end
        if (write_fire) begin
          int line;
          line = l2.write_line(l2w_addr, l2w_data);
          if (line == 0) begin
            spilled_keys.push_back(l2w_data[55:32]);
          end
          if (line >= 0) begin
            model.spill_line(line, l2w_data);
          end
        end
        if (read_fire) begin
          l2.read_request(l2r_req_addr, cycle, rng.range(latency_min, latency_max));
        end
        if (return_fire) begin
          model.refill_line(l2r_ret_data);
        end
      end
    end
    in_taken = in_fire;

    busy_prefix.push_back(busy_total);
    seen_write_valid = armed && !closed && l2w_valid === 1'b1;
    if (seen_write_valid) begin
      seen_write_data = l2w_data;
    end

    // the logic behind the ports enters reset at the next rising edge
    if (core_reset_edges == 4 && !rst_n) begin
      model.core_reset();
      l2.core_reset();
      core_resets++;
      out_pending = 0;
    end

    previous_open = armed && !closed;
    previous_out_valid = out_valid === 1'b1;
    previous_out_ready = out_ready;
    previous_out_data = out_data;
    previous_out_count = out_count;
    previous_out_last = out_last;
    previous_write_valid = l2w_valid === 1'b1;
    previous_write_ready = l2w_ready;
    previous_write_address = l2w_addr;
    previous_write_data = l2w_data;
    previous_read_valid = l2r_req_valid === 1'b1;
    previous_read_ready = l2r_req_ready;
    previous_read_address = l2r_req_addr;

    entry.cycle = cycle;
    entry.rst = !rst_n;
    entry.in_valid = in_valid;
    entry.in_ready = in_ready === 1'b1;
    entry.in_mask = in_mask;
    entry.out_valid = out_valid === 1'b1;
    entry.out_ready = out_ready;
    entry.out_last = out_last === 1'b1;
    entry.out_count = out_count;
    entry.out_key = out_data[535:512];
    entry.write_valid = l2w_valid === 1'b1;
    entry.write_ready = l2w_ready;
    entry.write_address = l2w_addr;
    entry.read_valid = l2r_req_valid === 1'b1;
    entry.read_ready = l2r_req_ready;
    entry.read_address = l2r_req_addr;
    entry.return_valid = l2r_ret_valid;
    trace.push_back(entry);
    if (trace.size() > TRACE_DEPTH) begin
      void'(trace.pop_front());
    end

    check_failures();

    // watchdog and time limit
    if (in_fire || out_fire || write_fire || read_fire || return_fire || watchdog_paused) begin
      last_progress = cycle;
    end
    if (armed && cycle - last_progress > WATCHDOG_CYCLES
        && (in_valid || quad_queue.size() > 0 || model.outstanding() > 0)) begin
      fail($sformatf("no transfer at any port for %0d cycles, %0d records inside:%s",
                     WATCHDOG_CYCLES, model.outstanding(), model.describe_outstanding(6)));
    end
    if ($realtime > time_limit_ns) begin
      fail($sformatf("time limit of %0.0f ns reached", time_limit_ns));
    end

    -> engine_tick;
  end

  // ------------------------------------------------------------------
  // Stimulus helpers
  // ------------------------------------------------------------------

  bit key_used[logic [23:0]];
  logic [23:0] pool[$];
  logic [23:0] priority_keys[$];
  int fill[logic [23:0]];

  task automatic tick(int count = 1);
    repeat (count) @(engine_tick);
  endtask

  function automatic logic [23:0] new_key();
    logic [23:0] key;
    do begin
      logic [63:0] word;
      word = rng.word();
      key = word[23:0];
    end while (key_used.exists(key));
    key_used[key] = 1;
    return key;
  endfunction

  function automatic void push_quad(logic [3:0] mask, logic [23:0] key0, logic [23:0] key1,
                                    logic [23:0] key2, logic [23:0] key3);
    quad_t quad;
    quad.idle = 0;
    quad.mask = mask;
    quad.keys = {key3, key2, key1, key0};
    quad_queue.push_back(quad);
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane]) begin
        logic [23:0] key;
        key = quad.keys[24 * lane +: 24];
        if (!fill.exists(key)) begin
          fill[key] = 0;
        end
        fill[key] = (fill[key] + 1) % SLOTS;
      end
    end
  endfunction

  function automatic void push_idle(int cycles);
    quad_t quad;
    quad.idle = cycles;
    quad.mask = '0;
    quad.keys = '0;
    if (cycles > 0) begin
      quad_queue.push_back(quad);
    end
  endfunction

  // Packs keys into full quads in order, the last one partial.
  function automatic void push_records(logic [23:0] keys[$]);
    for (int i = 0; i < keys.size(); i += 4) begin
      logic [3:0] mask;
      logic [23:0] lane_key[4];
      for (int lane = 0; lane < 4; lane++) begin
        mask[lane] = i + lane < keys.size();
        lane_key[lane] = mask[lane] ? keys[i + lane] : 24'h0;
      end
      push_quad(mask, lane_key[0], lane_key[1], lane_key[2], lane_key[3]);
    end
  endfunction

  function automatic void push_key(logic [23:0] key, int count);
    logic [23:0] keys[$];
    repeat (count) keys.push_back(key);
    push_records(keys);
  endfunction

  task automatic wait_input_idle(int limit = 20000);
    longint start;
    start = cycle;
    while (quad_queue.size() > 0 || in_valid || idle_left > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("input queue not taken in %0d cycles (%0d quads left)", limit,
                       quad_queue.size()));
      end
      tick();
    end
  endtask

  task automatic wait_outstanding(int target, int limit, string what);
    longint start;
    start = cycle;
    while (model.outstanding() > target) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d records still inside after %0d cycles:%s", what,
                       model.outstanding(), limit, model.describe_outstanding(6)));
      end
      tick();
    end
  endtask

  task automatic wait_quads(longint target, int limit, string what);
    longint start;
    start = cycle;
    while (quads_accepted < target) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: quad %0d not accepted in %0d cycles", what, target, limit));
      end
      tick();
    end
  endtask

  task automatic wait_chunk(longint chunks_before, int limit, string what);
    longint start;
    start = cycle;
    while (l2.chunks_started == chunks_before) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: no chunk spilled in %0d cycles", what, limit));
      end
      tick();
    end
  endtask

  // The first group of a key among the groups from number from on, or -1.
  function automatic int find_group(logic [23:0] key, int from);
    for (int i = from; i < model.completed.size(); i++) begin
      if (model.completed[i].key == key) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic wait_group_start(int limit, string what);
    longint start;
    start = cycle;
    group_started = 0;
    while (!group_started) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: no group started in %0d cycles", what, limit));
      end
      tick();
    end
  endtask

  // Random traffic from a pool of keys, in runs of one key.
  task automatic traffic(int cycles, int pool_size, int run_max, int churn_percent,
                         int partial_percent, int gap_percent);
    int run_left;
    logic [23:0] run_key;
    run_left = 0;
    run_key = '0;
    while (pool.size() < pool_size) begin
      pool.push_back(new_key());
    end
    while (pool.size() > pool_size) begin
      void'(pool.pop_front());
    end
    repeat (cycles) begin
      while (quad_queue.size() < 3) begin
        logic [3:0] mask;
        logic [23:0] lane_key[4];
        for (int lane = 0; lane < 4; lane++) begin
          mask[lane] = !rng.chance(partial_percent);
          if (priority_keys.size() > 0) begin
            lane_key[lane] = priority_keys.pop_front();
            continue;
          end
          if (run_left == 0) begin
            int index;
            index = rng.range(0, pool.size() - 1);
            if (rng.chance(churn_percent)) begin
              pool[index] = new_key();
            end
            run_key = pool[index];
            run_left = rng.range(1, run_max);
          end
          lane_key[lane] = run_key;
          run_left--;
        end
        if (rng.chance(gap_percent)) begin
          push_idle(rng.range(1, 4));
        end
        push_quad(mask, lane_key[0], lane_key[1], lane_key[2], lane_key[3]);
      end
      tick();
    end
  endtask

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  logic [31:0] shadow[7];
  bit spill_base_programmed = 0;

  function automatic logic [31:0] register_mask(logic [11:0] address);
    case (address)
      REG_SPILL_BASE_LO: return 32'hFFFF_FFFF;
      REG_SPILL_BASE_HI: return 32'h0000_0003;
      REG_GROUP_TIMEOUT: return 32'h0000_00FF;
      REG_SPILL_THRESHOLD: return 32'h0000_007F;
      REG_REFILL_THRESHOLD: return 32'h0000_007F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void shadow_reset();
    shadow[0] = ID_VALUE;
    shadow[1] = 32'h0;
    shadow[2] = 32'h0;
    shadow[3] = 32'h40;
    shadow[4] = 32'h4;
    shadow[5] = 32'h8;
    shadow[6] = 32'h0;
  endfunction

  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] data,
                            output logic [31:0] read_data, input bit expect_error);
    logic error;
    u_apb.access(write, address, data, read_data, error);
    if (error !== expect_error) begin
      fail($sformatf("APB %s of %03h ended with slverr %b", write ? "write" : "read", address,
                     error));
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit writable;
    writable = register_mask(address) != 0;
    reg_access(1, address, data, read_data, !writable);
    if (writable) begin
      shadow[address >> 2] = data & register_mask(address);
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    reg_access(0, address, 32'h0, data, 0);
  endtask

  task automatic reg_check(logic [11:0] address);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== shadow[address >> 2]) begin
      fail($sformatf("register %03h reads %08h, expected %08h", address, data,
                     shadow[address >> 2]));
    end
  endtask

  task automatic reg_check_all();
    for (int index = 0; index < 6; index++) begin
      reg_check(12'(index * 4));
    end
  endtask

  task automatic read_status(output int free, output int descriptors, output bit in_flight,
                             output bit valid);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[15:7] != 0 || data[29:26] != 0) begin
      fail($sformatf("STATUS %08h has bits set that are not defined", data));
    end
    free = data[6:0];
    descriptors = data[25:16];
    in_flight = data[30];
    valid = data[31];
    if (free > BINS || descriptors > 512) begin
      fail($sformatf("STATUS %08h is out of range", data));
    end
  endtask

  // Waits for the transfer that the last write started to reach the core.
  task automatic settle(bit expect_valid = 1);
    int free;
    int descriptors;
    bit in_flight;
    bit valid;
    repeat (6) @(posedge pclk);
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_status(free, descriptors, in_flight, valid);
      if (!in_flight && valid == expect_valid) begin
        repeat (2) @(posedge pclk);
        return;
      end
    end
    fail($sformatf("configuration transfer did not settle (in flight %0d, valid %0d)", in_flight,
                   valid));
  endtask

  task automatic set_spill_base(logic [33:0] base);
    l2.add_base(base);
    if (shadow[2][1:0] != base[33:32]) begin
      reg_write(REG_SPILL_BASE_HI, {30'h0, base[33:32]});
    end
    reg_write(REG_SPILL_BASE_LO, base[31:0]);
  endtask

  task automatic configure(int timeout, int spill_threshold, int refill_threshold);
    reg_write(REG_GROUP_TIMEOUT, timeout);
    reg_write(REG_SPILL_THRESHOLD, spill_threshold);
    reg_write(REG_REFILL_THRESHOLD, refill_threshold);
    settle(spill_base_programmed);
  endtask

  function automatic logic [33:0] region(int index);
    return 34'h0_0010_0000 + 34'(index) * 34'h1000;
  endfunction

  task automatic program_base(logic [33:0] base);
    set_spill_base(base);
    spill_base_programmed = 1;
    settle(1);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // Moves a change of rst_n into the first half of a clk cycle, where the falling edge that
  // the bench samples on and the next rising edge see the same value.
  task automatic core_window();
    real half;
    real phase;
    half = period_ns / 2.0;
    phase = ($realtime - half) - period_ns * $floor(($realtime - half) / period_ns);
    if (phase < 0.1 || phase > half - 0.15) begin
      @(posedge clk);
      #0.3;
    end
  endtask

  task automatic core_reset_pulse(real length = RESET_NS);
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(real length = RESET_NS);
    @(posedge pclk);
    #2.0;
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;
    shadow_reset();
    spill_base_programmed = 0;
  endtask

  task automatic both_reset_pulse(real length = RESET_NS);
    @(posedge pclk);
    #2.0;
    core_window();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(length);
    rst_n = 1'b1;
    presetn = 1'b1;
    shadow_reset();
    spill_base_programmed = 0;
  endtask

  task automatic wait_core_open(int limit, string what);
    longint start;
    start = cycle;
    while (!core_running || core_reset_edges > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: core reset did not end", what));
      end
      tick();
    end
  endtask

  task automatic wait_in_ready(int limit, string what);
    longint start;
    start = cycle;
    while (in_ready !== 1'b1) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: in_ready did not rise in %0d cycles", what, limit));
      end
      tick();
    end
  endtask

  // ------------------------------------------------------------------
  // Drain and end of run
  // ------------------------------------------------------------------

  task automatic drain(string phase, int limit = 40000);
    int free;
    int descriptors;
    bit in_flight;
    bit valid;
    bit done;
    wait_input_idle(limit);
    out_hold = 0;
    out_ready_percent = 100;
    write_hold = 0;
    write_ready_percent = 100;
    read_hold = 0;
    read_ready_percent = 100;
    reg_write(REG_SPILL_THRESHOLD, 0);
    reg_write(REG_REFILL_THRESHOLD, 0);
    reg_write(REG_GROUP_TIMEOUT, 1);
    settle(spill_base_programmed);
    wait_outstanding(0, limit, {phase, ": drain"});
    tick(300);
    if (model.group_open) begin
      fail({phase, ": a group is still open after the drain"});
    end
    if (l2.unread_lines() != 0) begin
      fail($sformatf("%s: %0d lines in the L2 were never read back", phase, l2.unread_lines()));
    end
    if (l2.returns.size() != 0) begin
      fail($sformatf("%s: %0d read returns pending after the drain", phase, l2.returns.size()));
    end
    done = 0;
    for (int attempt = 0; attempt < 40 && !done; attempt++) begin
      read_status(free, descriptors, in_flight, valid);
      done = free == BINS && descriptors == 0;
    end
    if (!done) begin
      fail($sformatf("%s: STATUS shows %0d free bins and %0d descriptors after the drain", phase,
                     free, descriptors));
    end
    $display("DRAINED %s at cycle %0d, %0d input stall cycles since the last drain: %s", phase,
             cycle, input_stalls - input_stalls_shown, model.summary());
    input_stalls_shown = input_stalls;
  endtask

  task automatic finish_run();
    $display("SUMMARY test %s seed %0d: %s; core resets %0d", test_name, seed, model.summary(),
             core_resets);
    $display("SUMMARY records in %0d, groups out %0d, spills %0d, refills %0d", model.records_in,
             model.groups_out, model.spill_chunks, model.refill_lines);
    if (failed) begin
      return;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Power-on reset, register reset values, then the run's configuration.
  task automatic start_up();
    shadow_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    #100.0;
    presetn = 1'b1;
    #7.3;
    rst_n = 1'b1;
    wait_core_open(2000, "power-on reset");
    repeat (4) @(negedge pclk);
    reg_check_all();
    learn_bins();
  endtask

  task automatic learn_bins();
    int free;
    int descriptors;
    bit in_flight;
    bit valid;
    read_status(free, descriptors, in_flight, valid);
    if (free < 48 || free > 64 || descriptors != 0) begin
      fail($sformatf("STATUS after power-on shows %0d free bins and %0d descriptors", free,
                     descriptors));
    end
    BINS = free;
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  typedef struct {
    logic [23:0] key;
    int length;
  } run_t;

  run_t runs[$];

  function automatic void add_runs(logic [23:0] key, int quota);
    while (quota > 0) begin
      int length;
      length = rng.range(1, quota < SLOTS ? quota : SLOTS);
      runs.push_back('{key, length});
      quota -= length;
    end
  endfunction

  function automatic void push_runs();
    logic [23:0] keys[$];
    for (int i = runs.size() - 1; i > 0; i--) begin
      int j;
      run_t swap;
      j = rng.range(0, i);
      swap = runs[i];
      runs[i] = runs[j];
      runs[j] = swap;
    end
    foreach (runs[i]) begin
      repeat (runs[i].length) keys.push_back(runs[i].key);
    end
    runs.delete();
    push_records(keys);
  endfunction

  // Full groups only; cycles from the input register to the first beat, less busy port cycles.
  function automatic int worst_latency();
    int worst;
    worst = 0;
    foreach (model.completed[i]) begin
      group_t group;
      longint first;
      longint start;
      longint busy;
      int latency;
      group = model.completed[i];
      if (group.count != SLOTS) begin
        continue;
      end
      first = group.first_beat_cycle;
      start = group.last_accept_cycle + 1;
      busy = busy_prefix[first - 1] - busy_prefix[start - 1];
      latency = int'(first - start - busy);
      if (latency > worst) begin
        worst = latency;
      end
    end
    return worst;
  endfunction

  task automatic test_workload();
    logic [23:0] slot_key[32];
    int slot_fill[32];
    int total;
    longint window_start;
    longint window_end;
    longint start_cycle;
    longint end_cycle;
    longint groups;
    longint sent;
    real records_per_cycle;
    real cycles_per_group;

    program_base(region(1));

    // Each slot's key gets exactly 32 records a period, so the fill at every period
    // boundary is the same and whole periods give exactly one group per slot.
    total = 0;
    for (int slot = 0; slot < 32; slot++) begin
      slot_key[slot] = new_key();
      slot_fill[slot] = rng.range(1, SLOTS - 1);
      total += slot_fill[slot];
    end
    slot_fill[0] += (4 - total % 4) % 4;
    if (slot_fill[0] >= SLOTS) begin
      slot_fill[0] -= 4;
    end
    for (int slot = 0; slot < 32; slot++) begin
      add_runs(slot_key[slot], slot_fill[slot]);
    end
    push_runs();
    window_start = quad_queue.size() + 2 * 256;
    window_end = quad_queue.size() + (40 - 1) * 256;
    quad_accept_cycle.delete();
    quads_accepted = 0;

    for (int period = 0; period < 40; period++) begin
      for (int slot = 0; slot < 32; slot++) begin
        if (period > 0 && rng.chance(10)) begin
          logic [23:0] retired;
          retired = slot_key[slot];
          slot_key[slot] = new_key();
          add_runs(retired, SLOTS - slot_fill[slot]);
          add_runs(slot_key[slot], slot_fill[slot]);
        end else begin
          add_runs(slot_key[slot], SLOTS);
        end
      end
      push_runs();
    end

    wait_input_idle(4 * 40 * 256);
    tick(100);

    start_cycle = quad_accept_cycle[window_start];
    end_cycle = quad_accept_cycle[window_end];
    groups = 0;
    sent = 0;
    foreach (model.completed[i]) begin
      if (model.completed[i].count != SLOTS) begin
        continue;
      end
      if (model.completed[i].last_accept_cycle >= start_cycle
          && model.completed[i].last_accept_cycle < end_cycle) begin
        groups++;
      end
      if (model.completed[i].first_beat_cycle >= start_cycle
          && model.completed[i].first_beat_cycle < end_cycle) begin
        sent++;
      end
    end
    if (groups == 0) begin
      fail("no full group in the measured window");
    end
    records_per_cycle = real'(4 * (window_end - window_start)) / real'(end_cycle - start_cycle);
    cycles_per_group = real'(end_cycle - start_cycle) / real'(groups);
    $display("WINDOW cycles %0d to %0d: %0d records, %0d full groups completed, %0d first beats",
             start_cycle, end_cycle, 4 * (window_end - window_start), groups, sent);
    $display("FIGURE records_per_cycle %0.4f", records_per_cycle);
    $display("FIGURE cycles_per_group %0.4f", cycles_per_group);
    $display("FIGURE group_latency_cycles %0d", worst_latency());
    if (model.spill_chunks != 0 || model.partial_groups != 0) begin
      fail($sformatf("the sustained workload spilled (%0d chunks) or flushed (%0d groups)",
                     model.spill_chunks, model.partial_groups));
    end
    drain("workload");
  endtask

  task automatic test_interleave(int key_count);
    logic [23:0] keys[$];
    logic [23:0] records[$];
    longint window_start;
    longint window_end;
    real records_per_cycle;

    program_base(region(2));
    for (int i = 0; i < key_count; i++) begin
      keys.push_back(new_key());
    end
    quad_accept_cycle.delete();
    quads_accepted = 0;
    for (int i = 0; i < 4 * 2560; i++) begin
      records.push_back(keys[i % key_count]);
    end
    push_records(records);
    window_start = 512;
    window_end = 2560 - 256;
    wait_input_idle(16 * 2560);
    records_per_cycle = real'(4 * (window_end - window_start))
                        / real'(quad_accept_cycle[window_end] - quad_accept_cycle[window_start]);
    $display("FIGURE interleave%0d_records_per_cycle %0.4f", key_count, records_per_cycle);
    drain($sformatf("interleave%0d", key_count));
  endtask

  // Every bin taken with new keys arriving, then the two timeout-rule cases and the
  // on-demand eviction at thresholds 0 to 3.
  task automatic test_spill();
    longint target;
    longint chunks;
    logic [23:0] keys[$];
    logic [23:0] victim;

    program_base(region(3));
    configure(8, 4, 8);
    read_ready_percent = 80;
    write_ready_percent = 80;
    traffic(3000, 160, 6, 3, 5, 5);
    configure(8, 4, 2);
    traffic(2000, 120, 10, 3, 5, 5);
    drain("spill traffic");

    // a quad of four new keys with every bin taken and no timeout
    for (int threshold = 0; threshold < 4; threshold++) begin
      configure(0, threshold, 127);
      repeat (BINS) push_quad(4'b0001, new_key(), 24'h0, 24'h0, 24'h0);
      push_quad(4'b1111, new_key(), new_key(), new_key(), new_key());
      target = quads_accepted + quad_queue.size();
      wait_quads(target, 3000, $sformatf("four new keys at spill threshold %0d", threshold));
      drain($sformatf("on-demand eviction at threshold %0d", threshold));
    end

    // one spilled chunk, then idle input: it comes back by the timeout rule alone
    configure(4, 0, 127);
    keys.delete();
    for (int i = 0; i < BINS; i++) begin
      keys.push_back(new_key());
    end
    for (int i = 0; i < BINS; i += 2) begin
      push_quad(4'b1111, keys[i], keys[i], keys[i + 1], keys[i + 1]);
    end
    chunks = l2.chunks_started;
    push_quad(4'b0001, new_key(), 24'h0, 24'h0, 24'h0);
    wait_input_idle(3000);
    wait_chunk(chunks, 500, "one new key with every bin taken");
    wait_outstanding(0, 1500, "single chunk with idle input");

    // one spilled chunk, then a busy directory: the same bound holds
    keys.delete();
    for (int i = 0; i < BINS; i++) begin
      keys.push_back(new_key());
    end
    for (int i = 0; i < BINS; i += 2) begin
      push_quad(4'b1111, keys[i], keys[i], keys[i + 1], keys[i + 1]);
    end
    wait_input_idle(3000);
    chunks = l2.chunks_started;
    push_quad(4'b0001, new_key(), 24'h0, 24'h0, 24'h0);
    wait_chunk(chunks, 500, "one new key with every bin taken");
    victim = model.chunk_key;
    begin
      longint start;
      start = cycle;
      while (model.outstanding_of(victim) > 0) begin
        if (cycle - start > 1500) begin
          fail($sformatf("spilled chunk of key %06h not back in 1500 busy cycles", victim));
        end
        if (quad_queue.size() < 3) begin
          logic [23:0] lane_key[4];
          for (int lane = 0; lane < 4; lane++) begin
            do begin
              lane_key[lane] = keys[rng.range(0, BINS * 3 / 4 - 1)];
            end while (lane_key[lane] == victim);
          end
          push_quad(4'b1111, lane_key[0], lane_key[1], lane_key[2], lane_key[3]);
        end
        tick();
      end
    end
    drain("busy directory");

    spill_victim_order();
    spill_descriptor_wrap();
  endtask

  // Every bin live with a known count, then each new key forces one eviction. The victim is
  // the least-full bin, lowest number on a tie, so the order of the spilled keys is known. The
  // ties sit across the boundary of a group of four bins in the victim search.
  task automatic spill_victim_order();
    logic [23:0] bin_key[$];
    int bin_count[$];
    int spilled;

    program_base(34'h2_A5A4_0800);
    configure(0, 0, 127);

    // bins fill in number order when each quad needs exactly one new bin
    for (int bin = 0; bin < BINS; bin++) begin
      bin_key.push_back(new_key());
      case (bin % 16)
        3, 4: bin_count.push_back(2);
        11, 12: bin_count.push_back(5);
        default: bin_count.push_back(6 + (bin * 7) % 20);
      endcase
    end
    for (int bin = 0; bin < BINS; bin++) begin
      push_key(bin_key[bin], bin_count[bin] < 4 ? bin_count[bin] : 4);
    end
    for (int bin = 0; bin < BINS; bin++) begin
      if (bin_count[bin] > 4) begin
        push_key(bin_key[bin], bin_count[bin] - 4);
      end
    end
    wait_input_idle();
    tick(40);

    // one new key of four records for each eviction
    spilled = spilled_keys.size();
    for (int round = 0; round < 16; round++) begin
      int victim;
      logic [23:0] expected;
      longint start;
      victim = 0;
      for (int bin = 1; bin < BINS; bin++) begin
        if (bin_count[bin] < bin_count[victim]) begin
          victim = bin;
        end
      end
      expected = bin_key[victim];
      bin_key[victim] = new_key();
      bin_count[victim] = 4;
      push_key(bin_key[victim], 4);
      start = cycle;
      while (spilled_keys.size() <= spilled + round) begin
        if (cycle - start > 4000) begin
          fail($sformatf("eviction %0d did not come", round));
        end
        tick();
      end
      if (spilled_keys[spilled + round] != expected) begin
        fail($sformatf("eviction %0d spilled key %06h, expected %06h (least-full bin first)",
                       round, spilled_keys[spilled + round], expected));
      end
      wait_input_idle();
      tick(60);
    end
    drain("victim order");
  endtask

  // More than half the descriptor table in one stretch of evictions, so entries of both
  // table macros are used, with a base that sets line address bit 18.
  task automatic spill_descriptor_wrap();
    longint chunks;
    program_base(34'h1_5A5C_1000);
    configure(0, 127, 127);
    chunks = l2.chunks_started;
    repeat (300) push_quad(4'b0001, new_key(), 24'h0, 24'h0, 24'h0);
    wait_input_idle();
    tick(200);
    if (l2.chunks_started - chunks < 256) begin
      fail($sformatf("only %0d chunks spilled, so one table macro may be unused",
                     l2.chunks_started - chunks));
    end
    drain("descriptor table wrap");
  endtask

  // Fills the descriptor table, stalls the output too, then releases both. With the east
  // port stalled the read sequencer waits inside a group and spill reads stop, so the table
  // is filled by refusing refill reads instead.
  task automatic test_descfull();
    int free;
    int descriptors;
    bit in_flight;
    bit valid;
    int most;
    longint start;

    program_base(region(4));
    configure(0, 4, 8);
    write_ready_percent = 90;
    most = 0;
    start = cycle;
    while (most < 440) begin
      traffic(200, 96, 2, 0, 0, 0);
      read_status(free, descriptors, in_flight, valid);
      most = descriptors > most ? descriptors : most;
      if (cycle - start > 30000) begin
        fail($sformatf("descriptor table reached only %0d entries", most));
      end
    end

    read_hold = 1;
    watchdog_paused = 1;
    start = cycle;
    while (descriptors < 512) begin
      traffic(100, 96, 2, 0, 0, 0);
      read_status(free, descriptors, in_flight, valid);
      if (cycle - start > 20000) begin
        fail($sformatf("descriptor table stuck at %0d entries with refill reads refused",
                       descriptors));
      end
    end
    $display("NOTE descriptor table full at cycle %0d", cycle);
    out_hold = 1;
    traffic(1500, 96, 2, 0, 0, 0);
    read_hold = 0;
    traffic(1000, 96, 2, 0, 0, 0);
    out_hold = 0;
    watchdog_paused = 0;
    traffic(2500, 96, 2, 0, 0, 0);
    drain("descriptor table full");
  endtask

  // Long l2w_ back-pressure while the key of the held chunk keeps arriving.
  task automatic test_l2w_stall();
    longint phase_end;
    program_base(region(5));
    configure(16, 4, 0);
    read_ready_percent = 80;
    latency_min = 2;
    latency_max = 40;
    repeat (8) begin
      write_hold = 1;
      phase_end = cycle + rng.range(300, 1200);
      while (cycle < phase_end) begin
        if (seen_write_valid && priority_keys.size() == 0) begin
          logic [23:0] held_key;
          held_key = seen_write_data[55:32];
          repeat (rng.range(1, 6)) priority_keys.push_back(held_key);
        end
        traffic(1, 80, 4, 2, 5, 10);
      end
      write_hold = 0;
      write_ready_percent = 50;
      traffic(rng.range(50, 300), 80, 4, 2, 5, 10);
    end
    drain("l2w back-pressure");

    l2w_held_chunk();
  endtask

  // Every bin holds 28 records, so an eviction spills a chunk of four lines. With l2w_ready
  // held low the whole chunk waits in the line buffer, then leaves back to back.
  task automatic l2w_held_chunk();
    longint chunks;
    program_base(34'h3_C3C4_5800);
    configure(0, 0, 127);
    for (int bin = 0; bin < BINS; bin++) begin
      push_key(new_key(), 28);
    end
    wait_input_idle();
    tick(40);
    write_hold = 1;
    chunks = l2.chunks_started;
    push_key(new_key(), 4);
    tick(150);
    write_hold = 0;
    drain("four-line chunk held");
    if (l2.chunks_started != chunks + 1) begin
      fail($sformatf("%0d chunks spilled for one new key", l2.chunks_started - chunks));
    end
  endtask

  // Back-pressure everywhere and configuration changes in mid-traffic.
  task automatic test_random();
    logic [31:0] data;
    logic [33:0] base;

    // register map and errors
    reg_access(0, 12'h01C, 32'h0, data, 1);
    reg_access(0, 12'h800, 32'h0, data, 1);
    reg_access(1, 12'h01C, 32'hFFFF_FFFF, data, 1);
    reg_access(0, 12'h006, 32'h0, data, 1);
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_SPILL_BASE_HI, 32'hFFFF_FFFF);
    reg_write(REG_GROUP_TIMEOUT, 32'hFFFF_FFFF);
    reg_write(REG_SPILL_THRESHOLD, 32'hFFFF_FFFF);
    reg_write(REG_REFILL_THRESHOLD, 32'hFFFF_FFFF);
    reg_check_all();

    base = {2'b01, 32'h0020_0000};
    l2.add_base(base);
    reg_write(REG_SPILL_BASE_LO, base[31:0]);
    reg_write(REG_SPILL_BASE_HI, {30'h0, base[33:32]});
    spill_base_programmed = 1;
    configure(3, 4, 8);
    reg_check_all();

    in_gap_percent = 20;
    out_ready_percent = 60;
    write_ready_percent = 50;
    read_ready_percent = 50;
    latency_min = 1;
    latency_max = 60;
    for (int step = 0; step < 10; step++) begin
      int timeouts[7] = '{0, 1, 2, 3, 6, 20, 64};
      int refills[6] = '{0, 1, 4, 8, 16, 127};
      traffic(800, 90, 12, 3, 15, 10);
      if (rng.chance(40)) begin
        base = {2'b01, 32'h0020_0000 + 32'(step + 1) * 32'h1000};
        l2.add_base(base);
        reg_write(REG_SPILL_BASE_LO, base[31:0]);
      end
      reg_write(REG_GROUP_TIMEOUT, timeouts[rng.range(0, 6)]);
      reg_write(REG_SPILL_THRESHOLD, rng.range(0, 8));
      reg_write(REG_REFILL_THRESHOLD, refills[rng.range(0, 5)]);
      out_ready_percent = rng.range(30, 100);
      write_ready_percent = rng.range(20, 100);
      read_ready_percent = rng.range(20, 100);
    end
    in_gap_percent = 0;
    reg_check_all();
    drain("random back-pressure");
  endtask

  // Partial groups leave after the programmed timeout, and not before.
  task automatic check_timeout_groups(int timeout, longint from_group, longint limit);
    for (int i = int'(from_group); i < model.completed.size(); i++) begin
      group_t group;
      longint wait_cycles;
      group = model.completed[i];
      wait_cycles = group.first_beat_cycle - group.last_accept_cycle;
      if (group.count == SLOTS) begin
        continue;
      end
      if (wait_cycles < longint'(timeout - 1) * 16 || wait_cycles > longint'(timeout) * 16 + limit)
      begin
        fail($sformatf("group %06h of %0d records left %0d cycles after its last record, timeout %0d",
                       group.key, group.count, wait_cycles, timeout));
      end
    end
  endtask

  task automatic timeout_case(int timeout, int key_count);
    longint first;
    configure(timeout, 4, 8);
    first = model.completed.size();
    for (int i = 0; i < key_count; i++) begin
      push_key(new_key(), rng.range(1, 40));
      push_idle(rng.range(0, 20));
    end
    wait_input_idle(5000);
    watchdog_paused = timeout > 200;
    wait_outstanding(0, timeout * 16 + 600, $sformatf("timeout %0d", timeout));
    watchdog_paused = 0;
    check_timeout_groups(timeout, first, 300);
  endtask

  task automatic test_timeout();
    longint groups;
    longint first;
    logic [23:0] key;

    program_base(region(6));
    timeout_case(3, 16);
    timeout_case(1, 8);
    timeout_case(7, 8);
    timeout_case(255, 2);

    // records that keep coming refresh the age
    configure(4, 4, 8);
    first = model.completed.size();
    key = new_key();
    repeat (10) begin
      push_key(key, 1);
      push_idle(40);
    end
    wait_input_idle(2000);
    wait_outstanding(0, 600, "refreshed age");
    check_timeout_groups(4, first, 300);
    if (model.completed.size() != first + 1) begin
      fail($sformatf("a bin that got a record every 41 cycles was flushed %0d times at timeout 4",
                     model.completed.size() - first));
    end

    // timeout 0 keeps partial bins, a later timeout flushes them
    configure(0, 4, 8);
    groups = model.groups_out;
    for (int i = 0; i < 12; i++) begin
      push_key(new_key(), rng.range(1, 31));
    end
    wait_input_idle(2000);
    watchdog_paused = 1;
    tick(4500);
    watchdog_paused = 0;
    if (model.groups_out != groups) begin
      fail($sformatf("%0d groups left with the timeout off", model.groups_out - groups));
    end
    reg_write(REG_GROUP_TIMEOUT, 2);
    wait_outstanding(0, 800, "timeout 2 after timeout 0");
    drain("timeout");

    timeout_age();
  endtask

  // Idle bins flush on time while other keys keep the directory busy in every cycle, a bin
  // topped up to exactly 32 by a second quad leaves at once, and ages stop at 255 ticks.
  task automatic timeout_age();
    localparam int TIMEOUT = 4;
    logic [23:0] idle_keys[12];
    logic [23:0] busy_keys[16];
    logic [23:0] saturated_keys[$];
    logic [23:0] full_keys[2];
    int first;

    program_base(34'h0_0040_0000);
    configure(TIMEOUT, 0, 127);
    first = model.completed.size();
    foreach (idle_keys[i]) begin
      idle_keys[i] = new_key();
      push_key(idle_keys[i], 1 + i % 3);
    end
    foreach (busy_keys[i]) begin
      busy_keys[i] = new_key();
    end
    for (int round = 0; round < 400; round++) begin
      push_key(busy_keys[round % 16], 4);
    end
    wait_input_idle();
    tick(100);
    foreach (idle_keys[i]) begin
      int index;
      longint delay;
      index = find_group(idle_keys[i], first);
      if (index < 0) begin
        fail($sformatf("idle key %06h was not flushed while the input was busy", idle_keys[i]));
        return;
      end
      delay = model.completed[index].first_beat_cycle - model.completed[index].last_accept_cycle;
      if (model.completed[index].count != 1 + i % 3 || delay < (TIMEOUT - 1) * 16
          || delay > (TIMEOUT + 1) * 16 + 40) begin
        fail($sformatf("idle key %06h left with %0d records %0d cycles after its last record",
                       idle_keys[i], model.completed[index].count, delay));
      end
    end

    // a quad that tops up the bin the previous quad left, with four or three records
    first = model.completed.size();
    full_keys[0] = new_key();
    full_keys[1] = new_key();
    push_key(full_keys[0], 32);
    push_key(full_keys[1], 29);
    push_quad(4'b0111, full_keys[1], full_keys[1], full_keys[1], 24'h0);
    wait_input_idle();
    tick(40);
    foreach (full_keys[i]) begin
      int index;
      index = find_group(full_keys[i], first);
      if (index < 0 || model.completed[index].count != SLOTS
          || model.completed[index].first_beat_cycle - model.completed[index].last_accept_cycle
             > 20) begin
        fail($sformatf("key %06h filled its bin but no full group followed", full_keys[i]));
      end
    end

    // an age stops at 255 ticks, so a timeout set later flushes every bin at once
    configure(0, 0, 127);
    tick(300);
    first = model.completed.size();
    for (int bin = 0; bin < BINS; bin++) begin
      saturated_keys.push_back(new_key());
      push_key(saturated_keys[bin], 1);
    end
    wait_input_idle();
    watchdog_paused = 1;
    tick(280 * 16);
    watchdog_paused = 0;
    configure(200, 0, 127);
    tick(300 + BINS);
    foreach (saturated_keys[i]) begin
      if (find_group(saturated_keys[i], first) < 0) begin
        fail($sformatf("key %06h idle for 280 ticks was not flushed by a timeout of 200",
                       saturated_keys[i]));
      end
    end
    drain("age");
  endtask

  // Directed hazards at the directory, reached from the ports by construction.
  task automatic test_hazards();
    logic [23:0] keys[$];
    logic [23:0] previous[2];
    logic [23:0] lane_key[4];

    program_base(region(7));

    // back-to-back quads of new keys, then the same keys mixed
    configure(0, 4, 8);
    keys.delete();
    for (int i = 0; i < 56; i++) begin
      keys.push_back(new_key());
    end
    push_records(keys);
    repeat (6) begin
      for (int i = keys.size() - 1; i > 0; i--) begin
        int j;
        logic [23:0] swap;
        j = rng.range(0, i);
        swap = keys[i];
        keys[i] = keys[j];
        keys[j] = swap;
      end
      push_records(keys);
    end
    wait_input_idle(5000);
    repeat (24) push_quad(4'b1111, new_key(), new_key(), new_key(), new_key());
    drain("new keys back to back");

    // the previous quad's new key beside a new one, over gaps of 0 to 3
    configure(0, 4, 8);
    previous[0] = new_key();
    previous[1] = new_key();
    for (int gap = 0; gap < 4; gap++) begin
      for (int i = 0; i < 30; i++) begin
        logic [23:0] fresh[2];
        fresh[0] = new_key();
        fresh[1] = new_key();
        lane_key[0] = previous[0];
        lane_key[1] = fresh[0];
        lane_key[2] = rng.chance(50) ? previous[1] : fresh[0];
        lane_key[3] = fresh[1];
        for (int lane = 3; lane > 0; lane--) begin
          int j;
          logic [23:0] swap;
          j = rng.range(0, lane);
          swap = lane_key[lane];
          lane_key[lane] = lane_key[j];
          lane_key[j] = swap;
        end
        push_quad(4'b1111, lane_key[0], lane_key[1], lane_key[2], lane_key[3]);
        push_idle(gap);
        previous = fresh;
      end
    end
    drain("previous quad's new key");

    // repeated keys inside a quad and overflow across bin boundaries
    configure(0, 0, 127);
    keys.delete();
    for (int i = 0; i < 40; i++) begin
      keys.push_back(new_key());
    end
    for (int i = 0; i < 600; i++) begin
      logic [3:0] mask;
      for (int lane = 0; lane < 4; lane++) begin
        int pick;
        pick = rng.range(0, keys.size() - 1);
        // favour keys one to four records short of a full bin
        for (int attempt = 0; attempt < 6 && fill[keys[pick]] < 28; attempt++) begin
          pick = rng.range(0, keys.size() - 1);
        end
        lane_key[lane] = keys[pick];
      end
      if (rng.chance(30)) begin
        lane_key[1] = lane_key[0];
      end
      if (rng.chance(30)) begin
        lane_key[3] = lane_key[2];
      end
      mask = rng.chance(80) ? 4'b1111 : 4'(rng.range(0, 15));
      push_quad(mask, lane_key[0], lane_key[1], lane_key[2], lane_key[3]);
      if (rng.chance(15)) begin
        push_idle(rng.range(1, 3));
      end
    end
    drain("overflow inside a quad");

    // bins evicted as the next record of their key arrives
    configure(0, 0, 127);
    hazard_eviction();
    drain("record after eviction");

    // bins flushed as the next record of their key arrives
    configure(2, 4, 8);
    hazard_flush();
    drain("record after flush");

    // quads held for a bin while bins fill, are evicted and are flushed
    configure(0, 0, 127);
    hazard_hold_after_fill();
    drain("hold after a fill");
    configure(0, 0, 127);
    hazard_hold_after_eviction();
    drain("hold after an eviction");
    configure(0, 0, 127);
    hazard_hold_after_flush();
    drain("hold after a flush");

    // a quad that needs one bin more than the free list holds
    hazard_free_list();

    // merges cut by a directory hold after an odd number of quads
    program_base(34'h3_C3C4_5800);
    latency_min = 10;
    latency_max = 10;
    for (int delay = 25; delay < 35; delay++) begin
      hazard_cut_merge(delay);
    end
    latency_min = 4;
    latency_max = 24;

    // a bin filled by the quad behind a refused write, or from one lane of the previous quad
    hazard_fill_behind_refused_write();
    hazard_fill_after_one_lane();
  endtask

  // Two quads of four writes to one bank in consecutive cycles, so the second does not fit
  // the bank's queue and waits in the write stage. The quad behind it fills up to four bins,
  // which must not be read before its writes are queued. Bins fill in number order, and slot
  // s of bins c, c + 16 and c + 32, slot s + 8 of bin c + 1, slot s - 1 of bins c + 2, c + 18
  // and c + 34 and slot s + 7 of bin c + 3 all lie in one bank. Each trial moves s on by one,
  // and every bin is filled from every lane.
  task automatic hazard_fill_behind_refused_write();
    for (int rotation = 0; rotation < 4; rotation++) begin
      refused_write_trials(0, rotation);
      refused_write_trials(4, rotation);
    end
  endtask

  task automatic refused_write_trials(int first_bin, int rotation);
    logic [23:0] keys[$];
    int conflict[8];
    int role[int];
    int targets[$];
    int slot;

    // bins of the two conflicting quads, and the bins to fill
    conflict = '{first_bin, first_bin + 16, first_bin + 32, first_bin + 1, first_bin + 2,
                 first_bin + 18, first_bin + 34, first_bin + 3};
    foreach (conflict[i]) begin
      role[conflict[i]] = i < 3 ? 0 : i == 3 ? 8 : i < 7 ? -1 : 7;
    end
    for (int bin = 0; bin < BINS; bin++) begin
      if (!role.exists(bin) && (first_bin == 0 || bin inside {0, 1, 2, 3, 16, 18, 32, 34})) begin
        targets.push_back(bin);
      end
    end

    configure(0, 0, 127);
    slot = 2;
    for (int bin = 0; bin < BINS; bin++) begin
      keys.push_back(new_key());
      if (role.exists(bin)) begin
        push_key(keys[bin], slot + role[bin]);
      end else begin
        push_key(keys[bin], bin inside {targets} ? SLOTS - 1 : 1);
      end
    end
    wait_input_idle();
    tick(40);

    for (int first = 0; first < targets.size(); ) begin
      push_quad(4'b1111, keys[conflict[0]], keys[conflict[1]], keys[conflict[2]],
                keys[conflict[3]]);
      push_quad(4'b1111, keys[conflict[4]], keys[conflict[5]], keys[conflict[6]],
                keys[conflict[7]]);
      // the pattern breaks where slot s - 1 lies in the other half, so that step only moves s on
      if (slot % 8 != 0) begin
        logic [3:0] mask;
        logic [23:0] lane_key[4];
        for (int lane = 0; lane < 4; lane++) begin
          int index;
          index = first + (lane + rotation) % 4;
          mask[lane] = index < targets.size();
          lane_key[lane] = mask[lane] ? keys[targets[index]] : 24'h0;
        end
        push_quad(mask, lane_key[0], lane_key[1], lane_key[2], lane_key[3]);
        first += 4;
      end
      wait_input_idle();
      tick(100);
      slot++;
    end
    drain($sformatf("bins filled behind a refused write, lanes rotated by %0d", rotation));
  endtask

  // A bin filled by three or four records of a key that the previous quad held in one lane
  // only, then the key again in the next quad, which must take a new bin. Every lane of the
  // previous quad and every lane left out of a fill of three is tried.
  task automatic hazard_fill_after_one_lane();
    configure(0, 0, 127);
    for (int other = 0; other < 4; other++) begin
      for (int skip = 0; skip < 5; skip++) begin
        logic [23:0] key;
        logic [3:0] mask;
        mask = skip < 4 ? 4'b1111 & ~4'(1 << skip) : 4'b1111;
        key = new_key();
        push_key(key, SLOTS - 1 - $countones(mask));
        push_quad(4'(1 << other), key, key, key, key);
        push_quad(mask, key, key, key, key);
        push_quad(4'b0001, key, 24'h0, 24'h0, 24'h0);
        push_idle(4);
      end
    end
    wait_input_idle();
    tick(100);
    drain("bin filled after one lane of the previous quad");
  endtask

  // The free list has eight entries, so every count of free bins from 0 to 7 is tried, with
  // a second quad of new keys behind the first once four or more are free.
  task automatic hazard_free_list();
    for (int free_bins = 0; free_bins < 8; free_bins++) begin
      logic [23:0] keys[8];
      configure(0, 0, 127);
      for (int bin = 0; bin < BINS - free_bins; bin++) begin
        push_key(new_key(), 4);
      end
      wait_input_idle();
      tick(40);
      foreach (keys[i]) begin
        keys[i] = new_key();
      end
      if (free_bins < 4) begin
        push_quad(4'((1 << (free_bins + 1)) - 1), keys[0], keys[1], keys[2], keys[3]);
      end else begin
        push_quad(4'b1111, keys[0], keys[1], keys[2], keys[3]);
        push_quad(4'((1 << (free_bins - 3)) - 1), keys[4], keys[5], keys[6], keys[7]);
      end
      wait_input_idle();
      tick(200);
      drain($sformatf("free list with %0d bins free", free_bins));
    end
  endtask

  // A chunk of key K is fetched while K holds a small bin and one bin is free, so the chunk
  // is merged. A quad of four new keys then makes D2 hold for lack of bins in the middle of
  // the merge, and the rest of the chunk leaves as a partial group. The delay of that quad
  // sets how many merge quads went in first.
  task automatic hazard_cut_merge(int delay);
    logic [23:0] key;
    logic [23:0] last_key;
    int spilled;

    configure(0, 0, 127);
    key = new_key();
    push_key(key, 20);
    for (int bin = 1; bin < BINS; bin++) begin
      last_key = new_key();
      push_key(last_key, 28);
    end
    wait_input_idle();
    tick(40);

    spilled = spilled_keys.size();
    push_key(new_key(), 30);
    wait_input_idle();
    tick(60);
    if (spilled_keys.size() != spilled + 1 || spilled_keys[spilled] != key) begin
      fail("the least-full bin was not the one spilled");
    end
    push_key(key, 4);
    wait_input_idle();
    tick(60);

    // the full group of the last key frees one bin, which starts the fetch
    configure(0, 0, 1);
    push_key(last_key, 4);
    repeat (delay) push_quad(4'b0000, 24'h0, 24'h0, 24'h0, 24'h0);
    push_quad(4'b1111, new_key(), new_key(), new_key(), new_key());
    wait_input_idle();
    tick(200);
    drain($sformatf("merge cut by a quad %0d cycles after the trigger", delay));
  endtask

  // All bins: eight keys of one record, the rest of two, so the victims are known.
  task automatic fill_directory(ref logic [23:0] keys[$], input int light, input int count);
    keys.delete();
    for (int i = 0; i < BINS; i++) begin
      keys.push_back(new_key());
      push_key(keys[i], i < light ? 1 : count);
    end
    wait_input_idle(4000);
  endtask

  task automatic hazard_eviction();
    logic [23:0] keys[$];
    fill_directory(keys, 8, 2);
    for (int trial = 0; trial < 24; trial++) begin
      logic [23:0] fresh;
      fresh = new_key();
      push_quad(4'b0011, fresh, fresh, 24'h0, 24'h0);
      push_idle(trial % 8);
      push_quad(4'b0001, keys[trial % 8], 24'h0, 24'h0, 24'h0);
      push_idle(rng.range(0, 3));
      push_quad(4'b0011, keys[trial % 8], keys[(trial + 1) % 8], 24'h0, 24'h0);
      wait_input_idle(4000);
    end
  endtask

  // The next record comes 16 to 56 cycles after the first, around a timeout of 32.
  task automatic hazard_flush();
    logic [23:0] keys[$];
    logic [23:0] due[int][$];
    int offset;
    keys.delete();
    for (int i = 0; i < 48; i++) begin
      keys.push_back(new_key());
      due[2 * i].push_back(keys[i]);
      due[2 * i + 16 + (i % 41)].push_back(keys[i]);
    end
    for (offset = 0; offset < 160; offset++) begin
      if (due.exists(offset)) begin
        push_records(due[offset]);
      end else begin
        push_idle(1);
      end
    end
    wait_input_idle(4000);
  endtask

  task automatic hazard_hold_after_fill();
    logic [23:0] keys[$];
    fill_directory(keys, 0, 31);
    for (int trial = 0; trial < 24; trial++) begin
      push_quad(4'b0001, keys[trial], 24'h0, 24'h0, 24'h0);
      push_idle(trial % 3);
      push_quad(4'b0011, keys[trial], new_key(), 24'h0, 24'h0);
      wait_input_idle(4000);
    end
  endtask

  task automatic hazard_hold_after_eviction();
    logic [23:0] keys[$];
    fill_directory(keys, 16, 3);
    for (int trial = 0; trial < 16; trial++) begin
      logic [23:0] fresh;
      fresh = new_key();
      push_quad(4'b0111, fresh, fresh, fresh, 24'h0);
      push_idle(trial % 6);
      push_quad(4'b0111, keys[trial], new_key(), keys[(trial + 1) % 16], 24'h0);
      wait_input_idle(4000);
    end
  endtask

  // A full directory, a short timeout and a stream of new keys: bins flush while quads
  // wait for them, and each quad also carries a key whose bin is about to flush.
  task automatic hazard_hold_after_flush();
    logic [23:0] keys[$];
    logic [23:0] recent[$];
    fill_directory(keys, 0, 2);
    reg_write(REG_GROUP_TIMEOUT, 2);
    recent = keys;
    for (int trial = 0; trial < 160; trial++) begin
      logic [23:0] fresh[2];
      fresh[0] = new_key();
      fresh[1] = new_key();
      push_quad(4'b1111, fresh[0], recent[0], fresh[1], recent[1]);
      void'(recent.pop_front());
      void'(recent.pop_front());
      recent.push_back(fresh[0]);
      recent.push_back(fresh[1]);
      push_idle(trial % 4);
    end
    wait_input_idle(6000);
  endtask

  // Resets in mid-traffic, alone and together, and in each beat of a group.
  task automatic test_reset();
    logic [31:0] data;
    logic error;
    longint chunks;
    logic [33:0] base;

    program_base(region(8));
    configure(8, 4, 8);
    write_ready_percent = 70;
    read_ready_percent = 70;
    out_ready_percent = 80;

    // core reset alone; a quad is offered in the first cycle after it
    traffic(1500, 100, 6, 2, 5, 5);
    fork
      core_reset_pulse();
      begin
        #20.0;
        push_quad(4'b1111, new_key(), new_key(), new_key(), new_key());
      end
    join
    wait_core_open(200, "core reset alone");
    traffic(800, 100, 6, 2, 5, 5);
    settle(1);
    reg_check_all();

    // APB reset alone; ID read in the first pclk cycle after it
    fork
      apb_reset_pulse();
      u_apb.access_after_reset(0, REG_ID, 32'h0, data, error);
      traffic(400, 100, 6, 2, 5, 5);
    join
    if (data !== ID_VALUE || error !== 1'b0) begin
      fail($sformatf("first APB read after reset gave %08h, slverr %b", data, error));
    end
    traffic(150, 100, 6, 2, 5, 5);
    settle(0);
    reg_check_all();
    chunks = l2.chunks_started;
    traffic(1500, 100, 6, 2, 5, 5);
    if (l2.chunks_started != chunks) begin
      fail($sformatf("%0d chunks spilled with the spill base not programmed",
                     l2.chunks_started - chunks));
    end
    program_base(region(9));
    chunks = l2.chunks_started;
    traffic(1500, 100, 6, 2, 5, 5);
    if (l2.chunks_started == chunks) begin
      fail("no spill after the spill base was written again");
    end

    // both together; spill base written in the first pclk cycle after
    base = region(10);
    l2.add_base(base);
    l2.strict_pending = 1;
    l2.strict_pending_base = base;
    fork
      both_reset_pulse();
      u_apb.access_after_reset(1, REG_SPILL_BASE_LO, base[31:0], data, error);
      begin
        #20.0;
        push_quad(4'b1111, new_key(), new_key(), new_key(), new_key());
      end
    join
    if (error !== 1'b0) begin
      fail("first APB write after both resets ended with slverr");
    end
    shadow[1] = base[31:0];
    spill_base_programmed = 1;
    wait_core_open(200, "both resets");
    traffic(1500, 100, 6, 2, 5, 5);
    l2.strict = 0;
    configure(8, 4, 8);

    // core released first: no quad until the APB side is out of reset too
    fork
      begin
        @(posedge pclk);
        #2.0;
        core_window();
        rst_n = 1'b0;
        presetn = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        west_forbidden = 1;
        #300.0;
        presetn = 1'b1;
        repeat (3) @(posedge pclk);
        west_forbidden = 0;
        shadow_reset();
        spill_base_programmed = 0;
      end
      begin
        #20.0;
        push_quad(4'b1111, new_key(), new_key(), new_key(), new_key());
      end
    join
    program_base(region(11));
    configure(8, 4, 8);
    traffic(500, 100, 6, 2, 5, 5);

    // core reset in each beat of a group
    for (int offset = 0; offset < 12; offset++) begin
      logic [23:0] key;
      out_ready_percent = offset % 2 ? 60 : 100;
      key = new_key();
      push_key(key, SLOTS);
      push_key(new_key(), SLOTS);
      wait_group_start(2000, "reset in a group");
      tick(offset);
      fork
        core_reset_pulse();
        begin
          #20.0;
          push_quad(4'b0001, new_key(), 24'h0, 24'h0, 24'h0);
        end
      join
      wait_core_open(200, "reset in a group");
      traffic(300, 40, 32, 2, 0, 0);
    end

    // an APB write during a core reset reaches the core after it
    base = region(12);
    l2.add_base(base);
    l2.strict_pending = 1;
    l2.strict_pending_base = base;
    fork
      core_reset_pulse();
      begin
        #10.0;
        reg_write(REG_SPILL_BASE_LO, base[31:0]);
        reg_write(REG_SPILL_THRESHOLD, 127);
      end
    join
    chunks = l2.chunks_started;
    traffic(300, 40, 4, 2, 0, 0);
    if (l2.chunks_started == chunks) begin
      fail("no spill after a core reset with threshold 127");
    end
    l2.strict = 0;
    drain("resets");

    // APB resets that cut a read at every phase of pclk, in steps of 2.5 ns
    for (int step = 0; step < 24; step++) begin
      @(negedge pclk);
      fork
        u_apb.access_across_reset(REG_STATUS);
        begin
          #(1.0 + 2.5 * step);
          presetn = 1'b0;
          #(RESET_NS);
          presetn = 1'b1;
        end
      join
      shadow_reset();
      spill_base_programmed = 0;
      repeat (8) @(negedge pclk);
    end
    settle(0);
    reg_check_all();

    // configuration-valid stays clear through core resets while the base is not programmed
    for (int pulse = 0; pulse < 6; pulse++) begin
      fork
        poll_status_invalid(40);
        begin
          #(50.0 + 3.7 * pulse);
          core_window();
          rst_n = 1'b0;
          #(RESET_NS);
          rst_n = 1'b1;
          wait_in_ready(2000, "core reset with STATUS polled");
        end
      join
    end
    reg_check_all();
  endtask

  task automatic poll_status_invalid(int reads);
    int free;
    int descriptors;
    bit in_flight;
    bit valid;
    for (int i = 0; i < reads; i++) begin
      read_status(free, descriptors, in_flight, valid);
      if (valid) begin
        fail("STATUS shows configuration-valid with the spill base not programmed");
      end
    end
  endtask

  // Resets swept over a configuration transfer between the clocks.
  task automatic test_reset_sweep();
    logic [31:0] data;
    logic error;
    logic [33:0] base;
    longint chunks;
    longint target;
    int free;
    int descriptors;
    bit in_flight;
    bit valid;

    // A timeout of 4 ticks flushes a bin no sooner than 49 cycles after its last record, and the
    // first eviction after a core reset comes about 7 cycles after the quad. With a timeout of 1
    // the tick's phase decided which came first, and all six new bins could flush unspilled.
    program_base(region(1));
    configure(4, 127, 8);
    out_ready_percent = 90;

    // core reset, started in each clk cycle after a write
    for (int offset = 0; offset < 84; offset++) begin
      base = region(2 + offset % 2);
      l2.add_base(base);
      l2.strict_pending = 1;
      l2.strict_pending_base = base;
      reg_write(REG_SPILL_BASE_LO, base[31:0]);
      repeat (offset) @(posedge clk);
      fork
        begin
          #0.3;
          rst_n = 1'b0;
          #(RESET_NS);
          rst_n = 1'b1;
        end
        begin
          #20.0;
          push_quad(4'b1111, new_key(), new_key(), new_key(), new_key());
          target = quads_accepted + quad_queue.size();
        end
      join
      wait_quads(target, 1500, $sformatf("quad after a core reset at offset %0d", offset));
      chunks = l2.chunks_started;
      push_quad(4'b0011, new_key(), new_key(), 24'h0, 24'h0);
      wait_chunk(chunks, 2000, $sformatf("core reset at offset %0d", offset));
    end
    l2.strict = 0;
    drain("core reset sweep");

    // APB reset, started in each pclk cycle after a write
    for (int offset = 0; offset < 14; offset++) begin
      base = region(4 + offset % 2);
      l2.add_base(base);
      reg_write(REG_GROUP_TIMEOUT, 32'(rng.range(1, 9)));
      repeat (offset) @(posedge pclk);
      fork
        begin
          #2.0;
          presetn = 1'b0;
          #(RESET_NS);
          presetn = 1'b1;
        end
        u_apb.access_after_reset(1, REG_SPILL_BASE_LO, base[31:0], data, error);
        traffic(200, 30, 4, 2, 0, 0);
      join
      if (error !== 1'b0) begin
        fail("first APB write after an APB reset ended with slverr");
      end
      shadow_reset();
      shadow[1] = base[31:0];
      spill_base_programmed = 1;
      settle(1);
      reg_check_all();
      read_status(free, descriptors, in_flight, valid);
      if (!valid || in_flight) begin
        fail($sformatf("STATUS after an APB reset at offset %0d: valid %0d in flight %0d", offset,
                       valid, in_flight));
      end
    end
    drain("APB reset sweep");

    // both, started every third clk cycle after a write
    for (int offset = 0; offset < 60; offset += 3) begin
      logic [33:0] after;
      base = region(6 + offset % 2);
      after = region(8 + offset % 2);
      l2.add_base(base);
      l2.add_base(after);
      l2.strict_pending = 1;
      l2.strict_pending_base = after;
      reg_write(REG_SPILL_BASE_LO, base[31:0]);
      repeat (offset) @(posedge clk);
      fork
        begin
          #0.3;
          rst_n = 1'b0;
          #(RESET_NS);
          rst_n = 1'b1;
        end
        begin
          @(posedge pclk);
          #2.0;
          presetn = 1'b0;
          #(RESET_NS);
          presetn = 1'b1;
        end
        u_apb.access_after_reset(1, REG_SPILL_BASE_LO, after[31:0], data, error);
        begin
          #20.0;
          push_quad(4'b1111, new_key(), new_key(), new_key(), new_key());
          target = quads_accepted + quad_queue.size();
        end
      join
      if (error !== 1'b0) begin
        fail("first APB write after both resets ended with slverr");
      end
      shadow_reset();
      shadow[1] = after[31:0];
      spill_base_programmed = 1;
      wait_quads(target, 1500, $sformatf("quad after both resets at offset %0d", offset));
      reg_write(REG_SPILL_THRESHOLD, 127);
      chunks = l2.chunks_started;
      push_quad(4'b0011, new_key(), new_key(), 24'h0, 24'h0);
      wait_chunk(chunks, 2000, $sformatf("both resets at offset %0d", offset));
    end
    l2.strict = 0;
    drain("both resets sweep");
  endtask

  // ------------------------------------------------------------------
  // Registers written during a core reset
  // ------------------------------------------------------------------

  localparam real CONFIG_RESET_NS = 1000.0;
  localparam int CONFIG_WINDOW = 300;
  localparam int CONFIG_QUADS = 6;

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
  } write_t;

  int config_cases = 0;
  int config_only = 0;

  function automatic write_t make_write(logic [11:0] address, logic [31:0] data);
    write_t write;
    write.address = address;
    write.data = data;
    return write;
  endfunction

  // The writes in the reset start write_at ns after rst_n falls, or end end_before ns before
  // the release when end_before is not negative.
  task automatic config_case(string name, bit apb_reset_first, logic [33:0] base, int timeout,
                             int spill_threshold, int refill_threshold, write_t early[$],
                             write_t writes[$], real write_at, real end_before, bit status_read);
    logic [31:0] after[7];
    bit mark;
    bit expect_chunks;
    bit timeout_bound;
    longint slowest;
    logic [23:0] keys[$];
    longint chunks;
    longint target;
    int first_group;
    real start_at;
    real reset_start;
    real write_end;
    real release_time;
    real ready_time;
    int free;
    int descriptors;
    bit in_flight;
    bit valid;

    config_cases++;
    config_label = $sformatf("reset_config case %0d (%s)", config_cases, name);
    if (config_only > 0 && config_cases != config_only) begin
      return;
    end

    // settings before the reset
    if (apb_reset_first) begin
      apb_reset_pulse();
      repeat (4) @(posedge pclk);
    end else begin
      set_spill_base(base);
      spill_base_programmed = 1;
    end
    configure(timeout, spill_threshold, refill_threshold);
    if (model.outstanding() != 0) begin
      fail($sformatf("%s: %0d records inside before the reset", config_label, model.outstanding()));
    end
    read_status(free, descriptors, in_flight, valid);
    if (free != BINS || descriptors != 0 || in_flight) begin
      fail($sformatf("%s: STATUS shows %0d free bins, %0d descriptors, in flight %0d before the reset",
                     config_label, free, descriptors, in_flight));
    end

    // registers as the APB side will hold them at the release
    after = shadow;
    mark = spill_base_programmed;
    foreach (early[i]) begin
      after[early[i].address >> 2] = early[i].data & register_mask(early[i].address);
      mark |= early[i].address inside {REG_SPILL_BASE_LO, REG_SPILL_BASE_HI};
    end
    foreach (writes[i]) begin
      after[writes[i].address >> 2] = writes[i].data & register_mask(writes[i].address);
      mark |= writes[i].address inside {REG_SPILL_BASE_LO, REG_SPILL_BASE_HI};
    end
    foreach (early[i]) begin
      if (early[i].address == REG_SPILL_BASE_LO) begin
        l2.add_base({after[2][1:0], early[i].data});
      end
    end
    l2.add_base({after[2][1:0], after[1]});
    expect_chunks = mark && after[4] >= BINS;
    timeout_bound = after[3] != 0 && after[4] == 0;

    foreach (early[i]) begin
      reg_write(early[i].address, early[i].data);
    end
    // The quads wait at the port through the reset, an intended stall for the watchdog.
    chunks = l2.chunks_started;
    first_group = model.completed.size();
    watchdog_paused = 1;
    core_window();
    rst_n = 1'b0;
    reset_start = $realtime;
    start_at = end_before < 0.0 ? write_at
                                : CONFIG_RESET_NS - end_before - 40.0 * writes.size() - 10.0;
    write_end = 0.0;
    release_time = 0.0;
    fork
      begin
        #(start_at);
        @(posedge pclk);
        write_end = $realtime + 30.0 + 40.0 * (writes.size() - 1);
        #1.0;
        foreach (writes[i]) begin
          reg_write(writes[i].address, writes[i].data);
        end

        // the documented wait before the old region is free
        if (status_read) begin
          repeat (17) @(posedge pclk);
          read_status(free, descriptors, in_flight, valid);
          if (rst_n) begin
            fail($sformatf("%s: the STATUS read ended after the release", config_label));
          end
          if (descriptors != 0 || !in_flight) begin
            fail($sformatf("%s: STATUS read in the reset shows %0d descriptors, in flight %0d",
                           config_label, descriptors, in_flight));
          end
        end
      end
      begin
        // The checks start once the ports are closed, and the block stays empty until the release.
        #20.0;
        config_watch = mark;
        config_base = {after[2][1:0], after[1]};
        config_no_spill = after[4] == 0;
        config_no_refill = after[5] > BINS && after[3] == 0;
        config_no_group = after[3] == 0 && (after[4] == 0 || config_no_refill);
        for (int q = 0; q < CONFIG_QUADS; q++) begin
          logic [23:0] key;
          key = new_key();
          keys.push_back(key);
          push_key(key, 1 + q % 4);
        end
        target = quads_accepted + quad_queue.size();

        if (end_before < 0.0) begin
          #(CONFIG_RESET_NS - 20.0);
        end else begin
          #(start_at - 20.0);
          while (write_end == 0.0) begin
            #1.0;
          end
          #(write_end + end_before - $realtime);
        end
        core_window();
        rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    watchdog_paused = 0;
    spill_base_programmed = mark;

    // in_ready within six pclk cycles of the release
    while (in_ready !== 1'b1) begin
      if ($realtime - release_time > 60.0 + period_ns) begin
        fail($sformatf("%s: in_ready still low %0.1f ns after the release", config_label,
                       $realtime - release_time));
      end
      tick();
    end
    ready_time = $realtime;

    tick(CONFIG_WINDOW);
    config_no_spill = 0;
    config_no_refill = 0;
    config_no_group = 0;
    if (quads_accepted < target) begin
      fail($sformatf("%s: %0d of %0d quads taken %0d cycles after in_ready rose", config_label,
                     CONFIG_QUADS - (target - quads_accepted), CONFIG_QUADS, CONFIG_WINDOW));
    end
    if (expect_chunks && l2.chunks_started - chunks != CONFIG_QUADS) begin
      fail($sformatf("%s: %0d chunks spilled at spill threshold %0d, not one for each of the %0d keys",
                     config_label, l2.chunks_started - chunks, after[4], CONFIG_QUADS));
    end

    // a partial bin leaves once its age reaches the timeout, and is out within one tick more
    slowest = -1;
    if (timeout_bound) begin
      foreach (keys[i]) begin
        int index;
        longint delay;
        index = find_group(keys[i], first_group);
        if (index < 0) begin
          fail($sformatf("%s: key %06h not out %0d cycles after in_ready rose, timeout %0d",
                         config_label, keys[i], CONFIG_WINDOW, after[3]));
          return;
        end
        delay = model.completed[index].first_beat_cycle - model.completed[index].last_accept_cycle;
        slowest = delay > slowest ? delay : slowest;
        if (delay > 16 * (after[3] + 1)) begin
          fail($sformatf("%s: key %06h left %0d cycles after its last record, timeout %0d",
                         config_label, keys[i], delay, after[3]));
        end
      end
    end

    $display("RESET_CONFIG %s: writes ended %0.1f ns after rst_n fell and %0.1f ns before the release, in_ready %0.1f ns after it; %0d chunks, %0d groups in %0d cycles%s",
             config_label, write_end - reset_start,
             release_time - write_end, ready_time - release_time, l2.chunks_started - chunks,
             model.completed.size() - first_group, CONFIG_WINDOW,
             slowest < 0 ? "" : $sformatf(", the last out %0d cycles after its last record", slowest));
    drain(config_label);
    config_watch = 0;
    reg_check_all();
  endtask

  task automatic test_reset_config();
    write_t none[$];
    write_t early[$];
    write_t writes[$];
    real offsets[7] = '{33.0, 25.0, 20.0, 17.0, 12.0, 7.0, 2.0};
    logic [33:0] bases[4];

    for (int i = 0; i < 4; i++) begin
      bases[i] = region(16 + i);
    end

    // spill base changed 150 ns into the reset, STATUS read 17 pclk cycles after the write
    writes.push_back(make_write(REG_SPILL_BASE_LO, bases[1][31:0]));
    config_case("spill base written 150 ns into the reset", 0, bases[0], 0, BINS, 127, none,
                writes, 150.0, -1.0, 1);

    // spill base changed in the last pclk cycles before the release
    foreach (offsets[i]) begin
      writes.delete();
      writes.push_back(make_write(REG_SPILL_BASE_LO, bases[i % 2][31:0]));
      config_case($sformatf("spill base written %0.0f ns before the release", offsets[i]), 0,
                  bases[1 - i % 2], 0, BINS, 127, none, writes, 0.0, offsets[i], 0);
    end

    // a write in flight as the reset starts, then another in the reset
    early.push_back(make_write(REG_SPILL_BASE_LO, bases[2][31:0]));
    writes.delete();
    writes.push_back(make_write(REG_SPILL_BASE_LO, bases[1][31:0]));
    config_case("spill base written before the reset and 150 ns into it", 0, bases[0], 0, BINS,
                127, early, writes, 150.0, -1.0, 0);
    writes.delete();
    writes.push_back(make_write(REG_SPILL_BASE_LO, bases[0][31:0]));
    config_case("spill base written before the reset and 20 ns before the release", 0, bases[1],
                0, BINS, 127, early, writes, 0.0, 20.0, 0);

    // spill threshold from BINS to 0
    writes.delete();
    writes.push_back(make_write(REG_SPILL_THRESHOLD, 0));
    config_case("spill threshold 0 written 150 ns into the reset", 0, bases[0], 0, BINS, 127, none,
                writes, 150.0, -1.0, 0);
    config_case("spill threshold 0 written 20 ns before the release", 0, bases[1], 0, BINS, 127,
                none, writes, 0.0, 20.0, 0);

    // timeout turned off and on
    writes.delete();
    writes.push_back(make_write(REG_GROUP_TIMEOUT, 0));
    config_case("timeout 0 written 150 ns into the reset", 0, bases[0], 1, 0, 127, none, writes,
                150.0, -1.0, 0);
    config_case("timeout 0 written 20 ns before the release", 0, bases[1], 1, 0, 127, none, writes,
                0.0, 20.0, 0);
    writes.delete();
    writes.push_back(make_write(REG_GROUP_TIMEOUT, 1));
    config_case("timeout 1 written 150 ns into the reset", 0, bases[0], 0, 0, 127, none, writes,
                150.0, -1.0, 0);

    // refill threshold from 0 to 127
    writes.delete();
    writes.push_back(make_write(REG_REFILL_THRESHOLD, 127));
    config_case("refill threshold 127 written 150 ns into the reset", 0, bases[1], 0, BINS, 0,
                none, writes, 150.0, -1.0, 0);

    // spill base first programmed in a core reset, alone and with the timeout turned off
    writes.delete();
    writes.push_back(make_write(REG_SPILL_BASE_LO, bases[3][31:0]));
    config_case("spill base first programmed 150 ns into the reset", 1, '0, 0, BINS, 127, none,
                writes, 150.0, -1.0, 0);
    writes.push_back(make_write(REG_GROUP_TIMEOUT, 0));
    config_case("spill base first programmed and timeout 0 written 150 ns into the reset", 1, '0,
                1, BINS, 127, none, writes, 150.0, -1.0, 0);
  endtask

  // ------------------------------------------------------------------
  // Refill loop: one key, spilled and refilled, must leave once input stops
  // ------------------------------------------------------------------

  // Every record of the case's key must be out within LOOP_BOUND cycles of the last accepted
  // quad while the timeout is on, and the L2 ports must then stay quiet for LOOP_AFTER cycles.
  // With the timeout off the ports must come to rest: LOOP_QUIET quiet cycles, starting
  // within LOOP_BOUND cycles of the last accepted quad.
  localparam int LOOP_RECORDS = 62;
  localparam int LOOP_BOUND = 4000;
  localparam int LOOP_AFTER = 500;
  localparam int LOOP_QUIET = 1000;

  int loop_cases = 0;
  int loop_failed = 0;
  string loop_first_failure = "";

  // The record written to the L2 most often since the counts were cleared.
  function automatic string most_spilled();
    int most;
    int number;
    most = 0;
    number = -1;
    foreach (spill_writes[n]) begin
      if (spill_writes[n] > most) begin
        most = spill_writes[n];
        number = n;
      end
    end
    if (number < 0) begin
      return "no record written to the L2";
    end
    return $sformatf("record %0d written to the L2 %0d times", number, most);
  endfunction

  task automatic refill_loop_case(int timeout, int threshold, int latency, int gap);
    logic [23:0] key;
    int sent;
    int quads;
    longint stop;
    longint out_cycle;
    longint groups;
    longint chunks;
    longint written;
    longint read;
    string name;
    string problem;

    loop_cases++;
    name = $sformatf("case %0d: timeout %0d, spill threshold %0d, refill threshold 4, latency %0d, a quad every %0d cycles",
                     loop_cases, timeout, threshold, latency, gap);
    latency_min = latency;
    latency_max = latency;
    configure(timeout, threshold, 4);
    spill_writes.delete();
    groups = model.groups_out;
    chunks = l2.chunks_started;
    written = l2.lines_written;
    read = l2.lines_read;

    // one key in lanes from 0 up, quads of 1 + (n / 3) mod 4 records, n the records sent so far
    key = new_key();
    sent = 0;
    quads = 0;
    while (sent < LOOP_RECORDS) begin
      int size;
      size = 1 + (sent / 3) % 4;
      if (size > LOOP_RECORDS - sent) begin
        size = LOOP_RECORDS - sent;
      end
      push_quad(4'((1 << size) - 1), key, key, key, key);
      sent += size;
      quads++;
      if (sent < LOOP_RECORDS) begin
        push_idle(gap - 1);
      end
    end
    wait_input_idle(4000);
    stop = quad_accept_cycle[quad_accept_cycle.size() - 1];

    problem = "";
    out_cycle = 0;
    if (timeout != 0) begin
      while (model.outstanding_of(key) > 0 && cycle - stop <= LOOP_BOUND) begin
        tick();
      end
      if (model.outstanding_of(key) > 0) begin
        problem = $sformatf("%0d of %0d records of key %06h still inside at cycle %0d, %0d cycles after the last quad (cycle %0d); L2 ports last busy at cycle %0d",
                            model.outstanding_of(key), LOOP_RECORDS, key, cycle, cycle - stop, stop,
                            l2_busy_cycle);
      end else begin
        out_cycle = cycle;
        while (cycle - out_cycle < LOOP_AFTER && l2_busy_cycle <= out_cycle) begin
          tick();
        end
        if (l2_busy_cycle > out_cycle) begin
          problem = $sformatf("an L2 port was busy at cycle %0d, after every record had left (cycle %0d)",
                              l2_busy_cycle, out_cycle);
        end
      end
    end else begin
      // nothing leaves by the timeout, so a partial bin may stay; the ports must come to rest
      watchdog_paused = 1;
      while (cycle - (l2_busy_cycle > stop ? l2_busy_cycle : stop) < LOOP_QUIET
             && l2_busy_cycle - stop <= LOOP_BOUND) begin
        tick();
      end
      watchdog_paused = 0;
      if (l2_busy_cycle - stop > LOOP_BOUND) begin
        problem = $sformatf("L2 ports still busy at cycle %0d, %0d cycles after the last quad (cycle %0d), with %0d of %0d records of key %06h inside",
                            l2_busy_cycle, l2_busy_cycle - stop, stop, model.outstanding_of(key),
                            LOOP_RECORDS, key);
      end
    end

    $display("REFILL_LOOP %s %s: input stopped at cycle %0d; %s; %0d records of the key inside; %0d groups out, %0d chunks spilled, %0d lines written, %0d read; %s",
             problem == "" ? "PASS" : "FAIL", name, stop,
             problem != "" ? problem
               : timeout != 0 ? $sformatf("every record out %0d cycles after the last quad, L2 ports quiet %0d cycles after", out_cycle - stop, LOOP_AFTER)
               : $sformatf("L2 ports at rest %0d cycles after the last quad", (l2_busy_cycle > stop ? l2_busy_cycle : stop) - stop),
             model.outstanding_of(key), model.groups_out - groups, l2.chunks_started - chunks,
             l2.lines_written - written, l2.lines_read - read, most_spilled());
    if (problem == "") begin
      drain($sformatf("refill_loop case %0d", loop_cases));
      return;
    end

    // A stuck case is ended by a core reset, which drops its records, so the other cases run.
    show_trace();
    loop_failed++;
    if (loop_first_failure == "") begin
      loop_first_failure = {name, ": ", problem, "; ", most_spilled()};
    end
    core_reset_pulse();
    wait_core_open(200, "refill_loop core reset");
    settle(1);
  endtask

  task automatic test_refill_loop();
    int thresholds[2];
    program_base(region(13));
    thresholds = '{BINS, 127};
    foreach (thresholds[t]) begin
      for (int latency = 1; latency <= 5; latency++) begin
        refill_loop_case(2, thresholds[t], latency, 4);
      end
    end
    foreach (thresholds[t]) begin
      for (int latency = 1; latency <= 5; latency++) begin
        refill_loop_case(2, thresholds[t], latency, 7);
      end
    end
    foreach (thresholds[t]) begin
      for (int latency = 1; latency <= 5; latency++) begin
        refill_loop_case(0, thresholds[t], latency, 4);
      end
    end
    $display("REFILL_LOOP %0d cases at BINS %0d, %0d failed; bound %0d cycles after the last quad",
             loop_cases, BINS, loop_failed, LOOP_BOUND);
    if (loop_failed > 0) begin
      fail($sformatf("%0d of %0d refill_loop cases failed; the first: %s", loop_failed, loop_cases,
                     loop_first_failure));
    end
  endtask

  // ------------------------------------------------------------------
  // Keys in step: records per cycle with one record of each key in turn
  // ------------------------------------------------------------------

  localparam int INSTEP_WARMUP = 512;
  localparam int INSTEP_WINDOW = 1792;

  task automatic test_instep(int key_count);
    logic [23:0] keys[$];
    logic [23:0] records[$];
    longint first;
    longint window_start;
    longint window_end;
    longint chunks_before;
    longint chunks_start;
    longint chunks_end;
    longint spilled_by_end;
    int quads;
    int first_index;
    real records_per_cycle;

    program_base(region(2));
    configure(0, 4, 8);
    latency_min = 1;
    latency_max = 1;
    for (int i = 0; i < key_count; i++) begin
      keys.push_back(new_key());
    end
    // quad q holds keys 4q to 4q + 3, modulo the key count; enough quads for the whole window
    for (int i = 0; i < 4 * (INSTEP_WARMUP + INSTEP_WINDOW + 256); i++) begin
      records.push_back(keys[i % key_count]);
    end
    first_index = quad_accept_cycle.size();
    chunks_before = model.spill_chunks;
    push_records(records);
    while (quad_accept_cycle.size() == first_index) begin
      tick();
    end
    first = quad_accept_cycle[first_index];
    window_start = first + INSTEP_WARMUP;
    window_end = window_start + INSTEP_WINDOW;
    while (cycle < window_start) begin
      tick();
    end
    chunks_start = model.spill_chunks;
    while (cycle < window_end) begin
      tick();
    end
    chunks_end = model.spill_chunks;
    spilled_by_end = chunks_end - chunks_before;
    quads = 0;
    for (int i = first_index; i < quad_accept_cycle.size(); i++) begin
      if (quad_accept_cycle[i] >= window_start && quad_accept_cycle[i] < window_end) begin
        quads++;
      end
    end
    wait_input_idle(16 * (INSTEP_WARMUP + INSTEP_WINDOW + 256));
    tick(100);
    records_per_cycle = real'(4 * quads) / real'(INSTEP_WINDOW);
    $display("INSTEP %0d keys at BINS %0d: %0d records in cycles %0d to %0d; chunks spilled: %0d in the window, %0d from the first quad to the window's end, %0d in all %0d quads",
             key_count, BINS, 4 * quads, window_start, window_end - 1, chunks_end - chunks_start,
             spilled_by_end, model.spill_chunks - chunks_before, records.size() / 4);
    $display("FIGURE instep%0d_records_per_cycle %0.4f", key_count, records_per_cycle);
    if (key_count <= 16 && quads != INSTEP_WINDOW) begin
      fail($sformatf("%0d keys in step took %0d full quads in %0d cycles, not one a cycle",
                     key_count, quads, INSTEP_WINDOW));
    end
    drain($sformatf("instep%0d", key_count));
  endtask

  // ------------------------------------------------------------------
  // Key mix: records per cycle with random keys from a set of K
  // ------------------------------------------------------------------

  localparam int KEYMIX_WARMUP = 1000;
  localparam int KEYMIX_WINDOW = 4000;

  // Floors in thousandths of a record per cycle, by BINS (48, 64), mode (quad, lane) and key
  // count (40, 48, 56, 64, 2 x BINS). Each is the lowest figure of 1,050 seeds less twice their
  // standard deviation (at least 0.01), rounded down to 0.01. scripts/keymix_draw.py repeats the draw.
  localparam int KEYMIX_FLOOR[2][2][5] = '{
    '{'{3980, 3880, 3660, 2660, 1250}, '{3920, 3410, 990, 560, 280}},
    '{'{3980, 3980, 3980, 3950, 1210}, '{3920, 3920, 3920, 3610, 270}}
  };

  int keymix_misses = 0;
  string keymix_first_miss = "";

  // The floor for this bin count, mode and key count, or -1 when the table has none.
  function automatic int keymix_floor(int key_count, bit per_lane);
    int bins_index;
    int keys_index;
    bins_index = BINS == 48 ? 0 : BINS == 64 ? 1 : -1;
    case (key_count)
      40: keys_index = 0;
      48: keys_index = 1;
      56: keys_index = 2;
      64: keys_index = 3;
      default: keys_index = key_count == 2 * BINS ? 4 : -1;
    endcase
    if (bins_index < 0 || keys_index < 0) begin
      return -1;
    end
    return KEYMIX_FLOOR[bins_index][per_lane][keys_index];
  endfunction

  // Keeps two full quads queued, so the port offers one in every cycle.
  function automatic void keymix_offer(logic [23:0] keys[$], bit per_lane);
    while (quad_queue.size() < 2) begin
      logic [23:0] lane_key[4];
      lane_key[0] = keys[rng.range(0, keys.size() - 1)];
      for (int lane = 1; lane < 4; lane++) begin
        lane_key[lane] = per_lane ? keys[rng.range(0, keys.size() - 1)] : lane_key[0];
      end
      push_quad(4'hF, lane_key[0], lane_key[1], lane_key[2], lane_key[3]);
    end
  endfunction

  task automatic test_keymix(int key_count, bit per_lane);
    logic [23:0] keys[$];
    string name;
    int floor;
    int first_index;
    longint first;
    longint window_start;
    longint window_end;
    longint records_start;
    longint records_end;
    longint chunks_start;
    longint chunks_end;
    real records_per_cycle;

    name = $sformatf("keymix_%s%0d", per_lane ? "lane" : "quad", key_count);
    program_base(region(14));
    configure(0, 4, 8);
    latency_min = 1;
    latency_max = 1;
    for (int i = 0; i < key_count; i++) begin
      keys.push_back(new_key());
    end

    // warm-up from the first accepted quad, then the window
    first_index = quad_accept_cycle.size();
    while (quad_accept_cycle.size() == first_index) begin
      keymix_offer(keys, per_lane);
      tick();
    end
    first = quad_accept_cycle[first_index];
    window_start = first + KEYMIX_WARMUP;
    window_end = window_start + KEYMIX_WINDOW;
    while (cycle < window_start - 1) begin
      keymix_offer(keys, per_lane);
      tick();
    end
    records_start = records_accepted;
    chunks_start = model.spill_chunks;
    while (cycle < window_end - 1) begin
      keymix_offer(keys, per_lane);
      tick();
    end
    records_end = records_accepted;
    chunks_end = model.spill_chunks;

    records_per_cycle = real'(records_end - records_start) / real'(KEYMIX_WINDOW);
    floor = keymix_floor(key_count, per_lane);
    $display("KEYMIX %s %0d keys at BINS %0d: %0d records in cycles %0d to %0d, %0d chunks spilled in the window, floor %0.3f",
             per_lane ? "lane" : "quad", key_count, BINS, records_end - records_start,
             window_start, window_end - 1, chunks_end - chunks_start, real'(floor) / 1000.0);
    $display("FIGURE %s_records_per_cycle %0.4f", name, records_per_cycle);

    // A miss is counted and the run goes on, so every figure is printed before it fails.
    if (floor < 0) begin
      fail($sformatf("%s: no floor for %0d keys at BINS %0d", name, key_count, BINS));
    end else if (1000 * (records_end - records_start) < longint'(floor) * KEYMIX_WINDOW) begin
      keymix_misses++;
      if (keymix_first_miss == "") begin
        keymix_first_miss = $sformatf("%s took %0.4f records a cycle at BINS %0d, below its floor of %0.3f",
                                      name, records_per_cycle, BINS, real'(floor) / 1000.0);
      end
    end
    drain(name);
  endtask

  task automatic test_keymix_all();
    int key_counts[5];
    key_counts = '{40, 48, 56, 64, 2 * BINS};
    for (int per_lane = 0; per_lane < 2; per_lane++) begin
      foreach (key_counts[k]) begin
        test_keymix(key_counts[k], per_lane[0]);
      end
    end
    if (keymix_misses > 0) begin
      fail($sformatf("%0d of 10 keymix figures below their floors; the first: %s", keymix_misses,
                     keymix_first_miss));
    end
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("config_case=%d", config_only));
    rng = new(longint'(seed) * 1000003 + longint'(test_name.len()));
    case (test_name)
      "workload": time_limit_ns = 40000.0;
      "reset_sweep": time_limit_ns = 200000.0;
      "refill_loop": time_limit_ns = 400000.0;
      "keymix": time_limit_ns = 250000.0;
      "keysets": time_limit_ns = 250000.0;
      default: time_limit_ns = 150000.0;
    endcase
    $display("RUN test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    start_up();
    case (test_name)
      "workload": test_workload();
      "interleave16": test_interleave(16);
      "interleave32": test_interleave(32);
      // both interleaved runs in one, the second at the reset settings that the drain changed
      "interleave": begin
        test_interleave(16);
        configure(64, 4, 8);
        test_interleave(32);
      end
      "instep16": test_instep(16);
      "instep24": test_instep(24);
      "instep32": test_instep(32);
      "instep": begin
        test_instep(16);
        test_instep(24);
        test_instep(32);
      end
      "keymix": test_keymix_all();
      "keysets": begin
        test_instep(16);
        test_instep(24);
        test_instep(32);
        test_keymix_all();
      end
      "refill_loop": test_refill_loop();
      "spill": test_spill();
      "descfull": test_descfull();
      "l2w_stall": test_l2w_stall();
      "random": test_random();
      "timeout": test_timeout();
      "hazards": test_hazards();
      "reset": begin
        test_reset();
        test_reset_config();
      end
      "reset_config": test_reset_config();
      "reset_sweep": test_reset_sweep();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
