`timescale 1ns/1ps

// APB master for the register slave on pclk
module ska_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] apb_addr,
  output logic        apb_sel,
  output logic        apb_enable,
  output logic        apb_write,
  output logic [31:0] apb_wdata,
  input  logic [31:0] apb_rdata,
  input  logic        apb_ready,
  input  logic        apb_slverr
);

  string failures[$];
  int accesses = 0;
  bit busy = 0;
  bit checks_on = 0;
  int reset_edges = 0;
  int release_edges = 0;
  int reset_samples = 0;

  initial begin
    apb_addr = '0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_wdata = '0;
  end

  // The synchronised reset closes the port at the third rising edge that samples presetn low.
  always @(posedge pclk) begin
    reset_samples = presetn ? 0 : reset_samples + 1;
  end

  // Sampled and driven on the falling edge, so the slave's flops see stable inputs.
  always @(negedge pclk) begin
    if (!presetn) begin
      reset_edges++;
      release_edges = 0;
      checks_on = 1;
    end else begin
      if (reset_edges > 0) begin
        release_edges++;
      end
      if (release_edges > 3) begin
        reset_edges = 0;
        release_edges = 0;
      end
    end
    if (checks_on && (reset_edges >= 4 || (reset_edges > 0 && presetn)) && apb_ready !== 1'b0) begin
      failures.push_back($sformatf("apb_ready is %b in an APB reset (edge %0d of the reset)",
                                   apb_ready, reset_edges));
    end
    if (checks_on && reset_samples >= 3 && apb_ready !== 1'b0) begin
      failures.push_back($sformatf("apb_ready is %b at rising edge %0d of an APB reset",
                                   apb_ready, reset_samples));
    end
    if (checks_on && presetn && reset_edges == 0 && $isunknown(apb_ready)) begin
      failures.push_back("apb_ready is unknown after reset");
    end
  end

  // One access. With strict timing the ready must come in the second access cycle.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error, input bit strict = 1,
                        input bit align = 1);
    int wait_cycles;
    while (busy) begin
      @(negedge pclk);
    end
    busy = 1;
    if (align) begin
      @(negedge pclk);
    end
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : 32'h0;
    @(negedge pclk);
    apb_enable = 1'b1;
    wait_cycles = 0;
    read_data = '0;
    error = 1'b0;
    forever begin
      @(negedge pclk);
      wait_cycles++;
      if (apb_ready === 1'b1) begin
        break;
      end
      if (apb_ready !== 1'b0 && presetn) begin
        failures.push_back($sformatf("apb_ready is %b in the access phase", apb_ready));
      end
      if (wait_cycles > 16) begin
        failures.push_back($sformatf("APB access to %03h got no apb_ready in 16 cycles", address));
        break;
      end
    end
    if (strict && wait_cycles != 1) begin
      failures.push_back($sformatf("APB access to %03h took %0d wait states, not 1", address,
                                   wait_cycles));
    end
    if ($isunknown(apb_slverr) || (!write && $isunknown(apb_rdata))) begin
      failures.push_back($sformatf("APB access to %03h ended with unknown slverr or rdata",
                                   address));
    end
    read_data = apb_rdata;
    error = apb_slverr;

    // the transfer takes place at the rising edge in between
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    accesses++;
    busy = 0;
  endtask

  // A read that an APB reset may cut. Nothing about its response is checked, and it gives up
  // after 14 cycles without apb_ready.
  task automatic access_across_reset(input logic [11:0] address);
    while (busy) begin
      @(negedge pclk);
    end
    busy = 1;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = address;
    apb_wdata = 32'h0;
    @(negedge pclk);
    apb_enable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 14 && apb_ready !== 1'b1; wait_cycles++) begin
      @(negedge pclk);
    end
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    busy = 0;
  endtask

  // Starts the setup phase in the first pclk cycle after presetn rises.
  task automatic access_after_reset(input bit write, input logic [11:0] address,
                                    input logic [31:0] data, output logic [31:0] read_data,
                                    output logic error);
    @(posedge presetn);
    access(write, address, data, read_data, error, 0, 1);
  endtask

endmodule
