`timescale 1ns/1ps

// Directed testbench for victim order, free list corners, ageing, cut merges and reset edges
module ska_extra_tb;

  import ska_model_pkg::*;
  import ska_l2_pkg::*;

  // the bin count is a parameter of the block, read from STATUS after reset
  int bin_total = 64;
  localparam int WATCHDOG_CYCLES = 8000;

  localparam logic [11:0] REG_SPILL_BASE_LO = 12'h004;
  localparam logic [11:0] REG_SPILL_BASE_HI = 12'h008;
  localparam logic [11:0] REG_GROUP_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_SPILL_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_REFILL_THRESHOLD = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;

  real period_ns = 1.176;
  string test_name = "victim";
  real time_limit_ns = 400000.0;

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
  logic out_ready = 1'b1;
  logic out_last;
  logic [5:0] out_count;
  logic [535:0] out_data;

  logic l2w_valid;
  logic l2w_ready = 1'b1;
  bit write_hold = 0;
  logic [33:0] l2w_addr;
  logic [511:0] l2w_data;

  logic l2r_req_valid;
  logic l2r_req_ready = 1'b1;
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
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // APB from the master, or driven directly around a reset
  logic [11:0] master_addr;
  logic master_sel;
  logic master_enable;
  logic master_write;
  logic [31:0] master_wdata;
  bit direct = 0;
  logic direct_sel = 1'b0;
  logic direct_enable = 1'b0;

  assign apb_addr = direct ? REG_STATUS : master_addr;
  assign apb_sel = direct ? direct_sel : master_sel;
  assign apb_enable = direct ? direct_enable : master_enable;
  assign apb_write = direct ? 1'b0 : master_write;
  assign apb_wdata = direct ? 32'h0 : master_wdata;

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
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  ska_apb_master u_apb (
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_addr   (master_addr),
    .apb_sel    (master_sel),
    .apb_enable (master_enable),
    .apb_write  (master_write),
    .apb_wdata  (master_wdata),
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

  ska_random rng = new(7);
  ska_model model = new();
  ska_l2_model l2 = new();

  typedef struct {
    logic [3:0] mask;
    logic [95:0] keys;
  } quad_t;

  event engine_tick;
  longint cycle = 0;
  longint last_progress = 0;
  int next_sequence = 1;
  quad_t quad_queue[$];
  bit in_taken = 0;
  bit engine_on = 0;
  bit failed = 0;

  // what the tests look at
  logic [23:0] spill_keys[$];
  longint last_accept[logic [23:0]];
  longint first_beat[logic [23:0]];
  int first_count[logic [23:0]];
  bit group_open = 0;

  function automatic void fail(string reason);
    if (failed) begin
      return;
    end
    failed = 1;
    $display("SUMMARY %s", model.summary());
    $display("BENCH FAIL cycle %0d (%0.1f ns), test %s: %s", cycle, $realtime, test_name, reason);
    $finish;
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

  task automatic drive_quad(quad_t quad);
    for (int lane = 0; lane < 4; lane++) begin
      if (quad.mask[lane]) begin
        in_payload[64 * lane +: 64] = ska_model::make_payload(quad.keys[24 * lane +: 24],
                                                              next_sequence);
        next_sequence++;
      end else begin
        in_payload[64 * lane +: 64] = {8'h5A, rng.word() >> 8};
      end
    end
    in_valid = 1'b1;
    in_mask = quad.mask;
    in_key = quad.keys;
  endtask

  // port engine, on the falling edge as in the main testbench
  always @(negedge clk) begin
    bit in_fire;
    bit write_fire;
    bit read_fire;
    logic [511:0] return_data;

    cycle++;

    if (!in_valid || in_taken) begin
      if (quad_queue.size() > 0 && engine_on) begin
        drive_quad(quad_queue.pop_front());
      end else begin
        in_valid = 1'b0;
        in_mask = '0;
      end
    end
    l2w_ready = !write_hold;
    if (engine_on && l2.pop_return(cycle, return_data)) begin
      l2r_ret_valid = 1'b1;
      l2r_ret_data = return_data;
    end else begin
      l2r_ret_valid = 1'b0;
      l2r_ret_data = '0;
    end

    in_fire = 0;
    if (engine_on) begin
      if ($isunknown({in_ready, out_valid, l2w_valid, l2r_req_valid})) begin
        fail("unknown value on a handshake output");
      end
      in_fire = in_valid && in_ready;
      write_fire = l2w_valid && l2w_ready;
      read_fire = l2r_req_valid && l2r_req_ready;

      if (in_fire) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (in_mask[lane]) begin
            model.accept(in_payload[64 * lane +: 64], in_key[24 * lane +: 24], cycle);
            last_accept[in_key[24 * lane +: 24]] = cycle;
          end
        end
      end

      if (out_valid && out_ready) begin
        logic [23:0] key;
        key = out_data[535:512];
        if (!group_open && !first_beat.exists(key)) begin
          first_beat[key] = cycle;
          first_count[key] = out_count;
        end
        group_open = !out_last;
        model.beat(out_data, out_count, out_last, cycle, cycle);
      end

      if (write_fire) begin
        int line;
        line = l2.write_line(l2w_addr, l2w_data);
        if (line == 0) begin
          spill_keys.push_back(l2w_data[55:32]);
        end
        if (line >= 0) begin
          model.spill_line(line, l2w_data);
        end
      end
      if (read_fire) begin
        l2.read_request(l2r_req_addr, cycle, 10);
      end
      if (l2r_ret_valid) begin
        model.refill_line(l2r_ret_data);
      end

      if (in_fire || (out_valid && out_ready) || write_fire || read_fire || l2r_ret_valid) begin
        last_progress = cycle;
      end
      if (cycle - last_progress > WATCHDOG_CYCLES
          && (in_valid || quad_queue.size() > 0 || model.outstanding() > 0)) begin
        fail($sformatf("no transfer at any port for %0d cycles, %0d records inside:%s",
                       WATCHDOG_CYCLES, model.outstanding(), model.describe_outstanding(6)));
      end
    end
    in_taken = in_fire;

    check_failures();
    if ($realtime > time_limit_ns) begin
      fail($sformatf("time limit of %0.0f ns reached", time_limit_ns));
    end
    -> engine_tick;
  end

  // ------------------------------------------------------------------
  // Stimulus tasks
  // ------------------------------------------------------------------

  int key_counter = 0;

  task automatic tick(int count = 1);
    repeat (count) @(engine_tick);
  endtask

  // keys spread over the whole field, never repeated in a run
  function automatic logic [23:0] new_key();
    key_counter++;
    return 24'(key_counter * 24'h9E37 + 24'h1000);
  endfunction

  function automatic void push_quad(logic [3:0] mask, logic [23:0] key0, logic [23:0] key1,
                                    logic [23:0] key2, logic [23:0] key3);
    quad_t quad;
    quad.mask = mask;
    quad.keys = {key3, key2, key1, key0};
    quad_queue.push_back(quad);
  endfunction

  function automatic void push_key(logic [23:0] key, int count);
    while (count > 0) begin
      int take;
      take = count < 4 ? count : 4;
      push_quad(4'((1 << take) - 1), key, key, key, key);
      count -= take;
    end
  endfunction

  task automatic wait_input_idle(int limit = 40000);
    longint start;
    start = cycle;
    while (quad_queue.size() > 0 || in_valid) begin
      if (cycle - start > limit) begin
        fail($sformatf("input not taken in %0d cycles (%0d quads left)", limit, quad_queue.size()));
      end
      tick();
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    u_apb.access(1, address, data, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB write of %03h ended with slverr %b", address, error));
    end
  endtask

  task automatic read_status(output logic [31:0] data);
    logic error;
    u_apb.access(0, REG_STATUS, 32'h0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("STATUS read ended with slverr %b", error));
    end
  endtask

  // waits until the last register write has reached the core
  task automatic settle();
    logic [31:0] data;
    repeat (6) @(posedge pclk);
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_status(data);
      if (!data[30]) begin
        repeat (2) @(posedge pclk);
        return;
      end
    end
    fail("configuration transfer did not settle");
  endtask

  task automatic configure(int timeout, int spill_threshold, int refill_threshold);
    reg_write(REG_GROUP_TIMEOUT, timeout);
    reg_write(REG_SPILL_THRESHOLD, spill_threshold);
    reg_write(REG_REFILL_THRESHOLD, refill_threshold);
    settle();
  endtask

  task automatic program_base(logic [33:0] base);
    l2.add_base(base);
    reg_write(REG_SPILL_BASE_HI, {30'h0, base[33:32]});
    reg_write(REG_SPILL_BASE_LO, base[31:0]);
    settle();
  endtask

  task automatic start_up();
    logic [31:0] status;
    rst_n = 1'b0;
    presetn = 1'b0;
    #100.0;
    presetn = 1'b1;
    #7.3;
    rst_n = 1'b1;
    for (int wait_cycles = 0; in_ready !== 1'b1; wait_cycles++) begin
      if (wait_cycles > 2000) begin
        fail("in_ready did not rise after the power-on reset");
      end
      @(negedge clk);
    end
    engine_on = 1;
    repeat (4) @(negedge pclk);
    read_status(status);
    bin_total = status[6:0];
    if (bin_total < 48 || bin_total > 64) begin
      fail($sformatf("STATUS %08h after reset, expected 48 to 64 free bins", status));
    end
  endtask

  // Everything out: flush every bin and fetch every chunk, then the block is empty.
  task automatic drain(string phase);
    logic [31:0] status;
    bit empty;
    wait_input_idle();
    configure(1, 0, 0);
    for (longint start = cycle; model.outstanding() > 0; ) begin
      if (cycle - start > 40000) begin
        fail($sformatf("%s: %0d records still inside:%s", phase, model.outstanding(),
                       model.describe_outstanding(6)));
      end
      tick();
    end
    tick(300);
    if (group_open || model.group_open) begin
      fail({phase, ": a group is still open after the drain"});
    end
    if (l2.unread_lines() != 0) begin
      fail($sformatf("%s: %0d lines in the L2 were never read back", phase, l2.unread_lines()));
    end
    empty = 0;
    for (int attempt = 0; attempt < 40 && !empty; attempt++) begin
      read_status(status);
      empty = status[6:0] == bin_total && status[25:16] == 0;
    end
    if (!empty) begin
      fail($sformatf("%s: STATUS %08h after the drain", phase, status));
    end
    $display("DRAINED %s at cycle %0d: %s", phase, cycle, model.summary());
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  // Every bin live with a known count, then new keys force evictions one at a time. The
  // victim is the least-full bin, lowest number on a tie, so the spilled keys come in an
  // order fixed by the counts. Ties sit across the boundary of each group of four bins.
  task automatic test_victim();
    logic [23:0] bin_key[64];
    int bin_count[64];
    logic [23:0] expected[$];

    program_base(34'h2_A5A4_0800);
    configure(0, 0, 127);

    // bins fill in number order when each quad needs exactly one new bin
    for (int bin = 0; bin < bin_total; bin++) begin
      bin_key[bin] = new_key();
      bin_count[bin] = 6 + (bin * 7) % 20;
    end
    for (int bin = 0; bin < bin_total; bin++) begin
      if (bin % 16 == 3 || bin % 16 == 4) begin
        bin_count[bin] = 2;
      end
      if (bin % 16 == 11 || bin % 16 == 12) begin
        bin_count[bin] = 5;
      end
    end
    for (int bin = 0; bin < bin_total; bin++) begin
      push_key(bin_key[bin], bin_count[bin] < 4 ? bin_count[bin] : 4);
    end
    for (int bin = 0; bin < bin_total; bin++) begin
      if (bin_count[bin] > 4) begin
        push_key(bin_key[bin], bin_count[bin] - 4);
      end
    end
    wait_input_idle();
    tick(40);

    // one new key of four records per eviction
    for (int round = 0; round < 16; round++) begin
      int victim;
      logic [23:0] key;
      longint start;
      victim = 0;
      for (int bin = 1; bin < bin_total; bin++) begin
        if (bin_count[bin] < bin_count[victim]) begin
          victim = bin;
        end
      end
      expected.push_back(bin_key[victim]);
      key = new_key();
      bin_key[victim] = key;
      bin_count[victim] = 4;
      push_key(key, 4);
      start = cycle;
      while (spill_keys.size() <= round) begin
        if (cycle - start > 4000) begin
          fail($sformatf("eviction %0d did not come", round));
        end
        tick();
      end
      if (spill_keys[round] != expected[round]) begin
        fail($sformatf("eviction %0d spilled key %06h, expected %06h (least-full bin first)",
                       round, spill_keys[round], expected[round]));
      end
      wait_input_idle();
      tick(60);
    end
    drain("victim");
  endtask

  // A quad that needs one bin more than the free list holds must wait for an eviction.
  // The free list has eight entries, so every fill level from 0 to 7 is tried, with a
  // second quad of new keys behind the first once four or more bins are free.
  task automatic test_free_list();
    program_base(34'h1_5A5C_1000);
    for (int free_bins = 0; free_bins < 8; free_bins++) begin
      logic [23:0] keys[8];
      configure(0, 0, 127);
      for (int bin = 0; bin < bin_total - free_bins; bin++) begin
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
        push_quad(4'hF, keys[0], keys[1], keys[2], keys[3]);
        push_quad(4'((1 << (free_bins - 3)) - 1), keys[4], keys[5], keys[6], keys[7]);
      end
      wait_input_idle();
      tick(200);
      drain($sformatf("free list, %0d bins free", free_bins));
    end

    // past the first half of the descriptor table, with a base that sets high line bits
    configure(0, 127, 127);
    for (int i = 0; i < 300; i++) begin
      push_quad(4'b0001, new_key(), 24'h0, 24'h0, 24'h0);
    end
    wait_input_idle();
    tick(200);
    if (spill_keys.size() < 260) begin
      fail($sformatf("only %0d chunks spilled, the table's second half is not reached",
                     spill_keys.size()));
    end
    drain("descriptor table wrap");
  endtask

  // Bins left idle flush after the group timeout even while other keys keep the
  // directory busy every cycle.
  task automatic test_age();
    localparam int TIMEOUT = 4;
    logic [23:0] idle_keys[12];
    logic [23:0] busy_keys[16];
    logic [23:0] saturated_keys[$];
    logic [23:0] full_keys[2];

    program_base(34'h0_0040_0000);
    configure(TIMEOUT, 0, 127);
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
      longint delay;
      if (!first_beat.exists(idle_keys[i])) begin
        fail($sformatf("idle key %06h was not flushed while the input was busy", idle_keys[i]));
      end
      delay = first_beat[idle_keys[i]] - last_accept[idle_keys[i]];
      if (first_count[idle_keys[i]] != 1 + i % 3 || delay < (TIMEOUT - 1) * 16
          || delay > (TIMEOUT + 1) * 16 + 40) begin
        fail($sformatf("idle key %06h left with %0d records %0d cycles after its last record",
                       idle_keys[i], first_count[idle_keys[i]], delay));
      end
    end

    // a quad that tops up the bin the previous quad left, with four or three records
    full_keys[0] = new_key();
    full_keys[1] = new_key();
    push_key(full_keys[0], 32);
    push_key(full_keys[1], 29);
    push_quad(4'b0111, full_keys[1], full_keys[1], full_keys[1], 24'h0);
    wait_input_idle();
    tick(40);
    foreach (full_keys[i]) begin
      if (!first_beat.exists(full_keys[i]) || first_count[full_keys[i]] != SLOTS
          || first_beat[full_keys[i]] - last_accept[full_keys[i]] > 20) begin
        fail($sformatf("key %06h filled its bin but no full group followed", full_keys[i]));
      end
    end

    // an idle age stops at 255 ticks, so a timeout set later flushes every bin at once
    configure(0, 0, 127);
    tick(300);
    for (int bin = 0; bin < bin_total; bin++) begin
      saturated_keys.push_back(new_key());
      push_key(saturated_keys[bin], 1);
    end
    wait_input_idle();
    tick(280 * 16);
    configure(200, 0, 127);
    tick(300 + bin_total);
    foreach (saturated_keys[i]) begin
      if (!first_beat.exists(saturated_keys[i])) begin
        fail($sformatf("key %06h idle for 280 ticks was not flushed by a timeout of 200",
                       saturated_keys[i]));
      end
    end
    drain("age");
  endtask

  // Every bin holds 28 records, so an eviction spills a chunk of four lines. With l2w_ready
  // held low the whole chunk waits in the line buffer, then leaves back to back.
  task automatic stalled_spill();
    int spilled;
    configure(0, 0, 127);
    for (int bin = 0; bin < bin_total; bin++) begin
      push_key(new_key(), 28);
    end
    wait_input_idle();
    tick(40);
    write_hold = 1;
    spilled = spill_keys.size();
    push_key(new_key(), 4);
    tick(150);
    write_hold = 0;
    drain("stalled spill");
    if (spill_keys.size() != spilled + 1) begin
      fail($sformatf("%0d chunks spilled for one new key", spill_keys.size() - spilled));
    end
  endtask

  // A chunk of key K is fetched while K holds a small bin and one bin is free, so the
  // chunk is merged. A quad of four new keys then makes D2 hold for lack of bins in the
  // middle of the merge, and the rest of the chunk is emitted as a partial group. The
  // delay of that quad sets how many merge quads went in first.
  task automatic cut_merge(int delay);
    logic [23:0] key;
    logic [23:0] last_key;
    int spilled;
    configure(0, 0, 127);
    key = new_key();
    push_key(key, 20);
    for (int bin = 1; bin < bin_total; bin++) begin
      last_key = new_key();
      push_key(last_key, 28);
    end
    wait_input_idle();
    tick(40);

    spilled = spill_keys.size();
    push_key(new_key(), 30);
    wait_input_idle();
    tick(60);
    if (spill_keys.size() != spilled + 1 || spill_keys[spilled] != key) begin
      fail("the least-full bin was not the one spilled");
    end
    push_key(key, 4);
    wait_input_idle();
    tick(60);

    // the full group of the last key frees one bin, which starts the fetch
    configure(0, 0, 1);
    push_key(last_key, 4);
    repeat (delay) push_quad(4'h0, 24'h0, 24'h0, 24'h0, 24'h0);
    push_quad(4'hF, new_key(), new_key(), new_key(), new_key());
    wait_input_idle();
    tick(200);
    drain($sformatf("merge cut by a quad %0d cycles after the trigger", delay));
  endtask

  task automatic test_merge();
    program_base(34'h3_C3C4_5800);
    stalled_spill();
    for (int delay = 25; delay < 35; delay++) begin
      cut_merge(delay);
    end
  endtask

  // configuration-valid reads 0 after every core reset while the spill base is unwritten
  task automatic status_poll(int reads);
    logic [31:0] data;
    for (int i = 0; i < reads; i++) begin
      read_status(data);
      if (data[31] !== 1'b0) begin
        fail($sformatf("STATUS %08h shows configuration-valid with the spill base never written",
                       data));
      end
    end
  endtask

  int reset_low_edges = 0;

  always @(posedge pclk) begin
    reset_low_edges = presetn ? 0 : reset_low_edges + 1;
  end

  // apb_ready is low from the first pclk edge at which the synchronised reset acts,
  // the third edge that samples presetn low
  always @(negedge pclk) begin
    if (reset_low_edges >= 3 && apb_ready !== 1'b0) begin
      fail($sformatf("apb_ready is %b on edge %0d of an APB reset", apb_ready, reset_low_edges));
    end
  end

  task automatic test_resets();
    // core resets at several phases of pclk, STATUS read back to back
    for (int pulse = 0; pulse < 6; pulse++) begin
      fork
        status_poll(40);
        begin
          #(50.0 + 3.7 * pulse);
          engine_on = 0;
          rst_n = 1'b0;
          #90.0;
          rst_n = 1'b1;
          for (int wait_cycles = 0; in_ready !== 1'b1; wait_cycles++) begin
            if (wait_cycles > 2000) begin
              fail("in_ready did not rise after a core reset");
            end
            @(negedge clk);
          end
        end
      join
    end

    // an access whose first access cycle meets the synchronised APB reset
    direct = 1;
    for (int step = 0; step < 24; step++) begin
      real fall;
      fall = 2.5 * step;
      @(negedge pclk);
      fork
        begin
          @(negedge pclk);
          direct_sel = 1'b1;
          @(negedge pclk);
          direct_enable = 1'b1;
          for (int wait_cycles = 0; wait_cycles < 14 && apb_ready !== 1'b1; wait_cycles++) begin
            @(negedge pclk);
          end
          direct_sel = 1'b0;
          direct_enable = 1'b0;
        end
        begin
          #(fall);
          presetn = 1'b0;
          #90.0;
          presetn = 1'b1;
        end
      join
      repeat (8) @(negedge pclk);
    end
    direct = 0;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    start_up();
    case (test_name)
      "victim": test_victim();
      "free_list": test_free_list();
      "age": test_age();
      "merge": test_merge();
      "resets": test_resets();
      default: fail({"unknown test ", test_name});
    endcase
    tick(10);
    check_failures();
    $display("SUMMARY test %s: %s", test_name, model.summary());
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(time_limit_ns + 1000.0);
    fail("watchdog");
  end

endmodule
