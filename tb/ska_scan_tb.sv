`timescale 1ns/1ps

// Scan shift flush of the ska netlist
module ska_scan_tb #(
  parameter int CHAINS = 20
);

  localparam int MARGIN = 64;
  localparam int MARKER_BITS = 24;
  localparam int REPORTED_MISMATCHES = 4;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic in_ready;
  logic out_valid;
  logic out_last;
  logic [5:0] out_count;
  logic [535:0] out_data;
  logic l2w_valid;
  logic [33:0] l2w_addr;
  logic [511:0] l2w_data;
  logic l2r_req_valid;
  logic [33:0] l2r_req_addr;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;

  // Resets stay released. The scan flops have no reset pin, and in shift mode
  // every flop loads SI whatever its D logic does.
  ska dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_mask       (4'b0),
    .in_key        (96'b0),
    .in_payload    (256'b0),
    .out_valid     (out_valid),
    .out_ready     (1'b0),
    .out_last      (out_last),
    .out_count     (out_count),
    .out_data      (out_data),
    .l2w_valid     (l2w_valid),
    .l2w_ready     (1'b0),
    .l2w_addr      (l2w_addr),
    .l2w_data      (l2w_data),
    .l2r_req_valid (l2r_req_valid),
    .l2r_req_ready (1'b0),
    .l2r_req_addr  (l2r_req_addr),
    .l2r_ret_valid (1'b0),
    .l2r_ret_data  (512'b0),
    .apb_addr      (12'b0),
    .apb_sel       (1'b0),
    .apb_enable    (1'b0),
    .apb_write     (1'b0),
    .apb_wdata     (32'b0),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // shift mode clocks, both 10 ns
  always #5 clk = !clk;
  always #5 pclk = !pclk;

  // chain lengths and inversions traced from the netlist
  logic [31:0] chain_spec [CHAINS];
  int length [CHAINS];
  logic invert [CHAINS];
  logic [CHAINS-1:0] observed [];

  function automatic logic [MARKER_BITS-1:0] marker(int chain);
    return {4'b0011, chain[7:0], ~chain[7:0], 4'b1101};
  endfunction

  // Alternating bits with a marker after the chain's own length. The marker
  // carries the chain number and its complement, so a crossed chain differs
  // from the expected one in at least two bits.
  function automatic logic pattern(int chain, int position);
    int offset;
    logic [MARKER_BITS-1:0] bits;
    offset = position - length[chain];
    bits = marker(chain);
    if (offset >= 0 && offset < MARKER_BITS) begin
      return bits[MARKER_BITS-1-offset];
    end
    return position[0];
  endfunction

  initial begin
    string spec_file;
    int longest;
    int cycles;
    int failed_chains;

    if (!$value$plusargs("chains=%s", spec_file)) begin
      $display("scan_tb: no +chains= file");
      $display("scan_tb: FAIL");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      chain_spec[k] = '1;
    end
    $readmemh(spec_file, chain_spec);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (chain_spec[k] === '1) begin
        $display("scan_tb: %s has no entry for chain %0d", spec_file, k);
        $display("scan_tb: FAIL");
        $finish;
      end
      length[k] = int'(chain_spec[k][23:0]);
      invert[k] = chain_spec[k][31];
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    cycles = 2 * longest + MARKER_BITS + MARGIN;
    observed = new[cycles];
    failed_chains = 0;

    // Drive each bit after the falling edge and sample a nanosecond before
    // the rising edge that shifts it in.
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern(k, n);
      end
      #4;
      observed[n] = scan_out;
    end

    for (int k = 0; k < CHAINS; k++) begin
      int mismatches;
      int seen_after;
      logic seen_inverted;
      logic expected;
      logic straight;
      logic inverted;
      logic [MARKER_BITS-1:0] bits;
      logic [CHAINS-1:0] word;

      mismatches = 0;
      for (int n = length[k]; n < cycles; n++) begin
        expected = pattern(k, n - length[k]) ^ invert[k];
        word = observed[n];
        if (word[k] !== expected) begin
          if (mismatches < REPORTED_MISMATCHES) begin
            $display("scan_tb: chain %0d mismatch at shift %0d, scan_out %b, expected %b",
                     k, n, word[k], expected);
          end
          mismatches++;
        end
      end

      // where the marker came out, for the report
      bits = marker(k);
      seen_after = -1;
      seen_inverted = 1'b0;
      for (int delay = 0; length[k] + delay + MARKER_BITS <= cycles && seen_after < 0; delay++) begin
        straight = 1'b1;
        inverted = 1'b1;
        for (int j = 0; j < MARKER_BITS; j++) begin
          word = observed[length[k] + delay + j];
          straight &= (word[k] === bits[MARKER_BITS-1-j]);
          inverted &= (word[k] === !bits[MARKER_BITS-1-j]);
        end
        if (straight || inverted) begin
          seen_after = delay;
          seen_inverted = inverted;
        end
      end

      if (seen_after < 0) begin
        $display("scan_tb: chain %0d length %0d, marker not seen, %0d mismatches", k, length[k], mismatches);
      end else if (seen_inverted) begin
        $display("scan_tb: chain %0d length %0d, marker after %0d shifts, inverted, %0d mismatches",
                 k, length[k], seen_after, mismatches);
      end else begin
        $display("scan_tb: chain %0d length %0d, marker after %0d shifts, not inverted, %0d mismatches",
                 k, length[k], seen_after, mismatches);
      end
      if (mismatches != 0 || seen_after != length[k] || seen_inverted != invert[k]) begin
        failed_chains++;
      end
    end

    $display("scan_tb: %0d chains, %0d shifts, %0d failed", CHAINS, cycles, failed_chains);
    $display("scan_tb: %s", failed_chains == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
