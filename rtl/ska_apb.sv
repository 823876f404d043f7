// The registers live on pclk, and all the writable ones go to clk as one
// word by a four-phase request and acknowledge handshake, with the word held
// in a pclk register while the request is up. A transfer starts after every
// register write, after an APB reset, and while the core asks for the
// registers after a core reset. The status word comes back the other way by
// a second handshake that runs all the time.
module ska_apb
  import ska_pkg::*;
(
  // APB side
  input  logic                         pclk,
  input  logic                         prst,
  input  logic                         pport_rst,
  input  logic [11:0]                  apb_addr,
  input  logic                         apb_sel,
  input  logic                         apb_enable,
  input  logic                         apb_write,
  input  logic [31:0]                  apb_wdata,
  output logic [31:0]                  apb_rdata,
  output logic                         apb_ready,
  output logic                         apb_slverr,

  // core side
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_en,
  output logic                         cfg_loaded,
  output logic                         cfg_valid,
  output logic [LINE_ADDRESS_BITS-1:0] cfg_spill_base,
  output logic [7:0]                   cfg_timeout,
  output logic [6:0]                   cfg_spill_threshold,
  output logic [6:0]                   cfg_refill_threshold,
  input  logic [6:0]                   status_free_bins,
  input  logic [9:0]                   status_descriptors
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_SPILL_BASE_LO = 12'h004;
  localparam logic [11:0] ADDRESS_SPILL_BASE_HI = 12'h008;
  localparam logic [11:0] ADDRESS_GROUP_TIMEOUT = 12'h00c;
  localparam logic [11:0] ADDRESS_SPILL_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDRESS_REFILL_THRESHOLD = 12'h014;
  localparam logic [11:0] ADDRESS_STATUS = 12'h018;

  localparam logic [31:0] BLOCK_ID = 32'h534b_4101;
  localparam logic [7:0] RESET_TIMEOUT = 8'h40;
  localparam logic [6:0] RESET_SPILL_THRESHOLD = 7'd4;
  localparam logic [6:0] RESET_REFILL_THRESHOLD = 7'd8;

  localparam int BASE_LOW = $clog2(DESCRIPTORS) + 2;
  localparam int BASE_BITS = LINE_ADDRESS_BITS - BASE_LOW;
  localparam int WORD_BITS = BASE_BITS + 8 + 7 + 7 + 1;
  localparam int STATUS_BITS = 1 + 10 + 7;

  // register decode
  logic                         access_start;
  logic                         mapped;
  logic                         writable;
  logic [31:0]                  read_value;
  logic                         transfer_busy;
  logic [STATUS_BITS-1:0]       status_sample;

  logic [LINE_ADDRESS_BITS-1:BASE_LOW] spill_base;
  logic [7:0]                   group_timeout;
  logic [6:0]                   spill_threshold;
  logic [6:0]                   refill_threshold;
  logic                         base_programmed;

  // handshake signals
  logic                         transfer_request;
  logic                         transfer_pending;
  logic                         transfer_start;
  logic                         acknowledge_seen;
  logic                         core_request_seen;
  logic [WORD_BITS-1:0]         transfer_word;
  logic                         transfer_clk;
  logic                         request_seen;
  logic                         acknowledge;
  logic                         core_request;
  logic                         capture;
  logic                         config_clk;
  logic                         base_clk;
  logic                         status_request;
  logic                         status_acknowledge_seen;
  logic                         status_start;
  logic [STATUS_BITS-1:0]       status_word;
  logic                         status_word_clk;
  logic                         status_request_seen;
  logic                         status_acknowledge;
  logic                         status_capture;
  logic                         status_clk;

  assign access_start = apb_sel && apb_enable && !apb_ready;

  always_comb begin
    mapped = 1'b1;
    writable = 1'b1;
    read_value = '0;
    case (apb_addr)
      ADDRESS_ID: begin
        writable = 1'b0;
        read_value = BLOCK_ID;
      end
      ADDRESS_SPILL_BASE_LO: begin
        read_value[31:BASE_LOW] = spill_base[31:BASE_LOW];
      end
      ADDRESS_SPILL_BASE_HI: begin
        read_value[LINE_ADDRESS_BITS-33:0] = spill_base[LINE_ADDRESS_BITS-1:32];
      end
      ADDRESS_GROUP_TIMEOUT: begin
        read_value[7:0] = group_timeout;
      end
      ADDRESS_SPILL_THRESHOLD: begin
        read_value[6:0] = spill_threshold;
      end
      ADDRESS_REFILL_THRESHOLD: begin
        read_value[6:0] = refill_threshold;
      end
      ADDRESS_STATUS: begin
        writable = 1'b0;
        read_value[6:0] = status_sample[6:0];
        read_value[25:16] = status_sample[16:7];
        read_value[30] = transfer_busy;
        read_value[31] = status_sample[17];
      end
      default: begin
        mapped = 1'b0;
        writable = 1'b0;
      end
    endcase
  end

  // access phase, one wait state
  logic                         read_clk;

  // The port closes on pport_rst, a cycle ahead of the logic, and stays
  // closed until prst falls as well, so it opens with the logic.
  always_ff @(posedge pclk) begin
    if (pport_rst || prst) begin
      apb_ready <= 1'b0;
    end else begin
      apb_ready <= access_start;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_slverr <= 1'b0;
    end else if (access_start) begin
      apb_slverr <= !mapped || (apb_write && !writable);
    end
  end

  ska_clock_gate u_read_gate (
    .clk         (pclk),
    .enable      (access_start),
    .test_enable (test_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    apb_rdata <= read_value;
  end

  // registers
  // A write takes effect at the edge that ends the access, and the error
  // decided a cycle earlier blocks it.
  logic                         write_done;
  logic                         register_clk;

  assign write_done = apb_ready && apb_sel && apb_enable && apb_write && !apb_slverr;

  ska_clock_gate u_register_gate (
    .clk         (pclk),
    .enable      (write_done || prst),
    .test_enable (test_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (prst) begin
      spill_base <= '0;
      group_timeout <= RESET_TIMEOUT;
      spill_threshold <= RESET_SPILL_THRESHOLD;
      refill_threshold <= RESET_REFILL_THRESHOLD;
      base_programmed <= 1'b0;
    end else begin
      case (apb_addr)
        ADDRESS_SPILL_BASE_LO: begin
          spill_base[31:BASE_LOW] <= apb_wdata[31:BASE_LOW];
          base_programmed <= 1'b1;
        end
        ADDRESS_SPILL_BASE_HI: begin
          spill_base[LINE_ADDRESS_BITS-1:32] <= apb_wdata[LINE_ADDRESS_BITS-33:0];
          base_programmed <= 1'b1;
        end
        ADDRESS_GROUP_TIMEOUT: begin
          group_timeout <= apb_wdata[7:0];
        end
        ADDRESS_SPILL_THRESHOLD: begin
          spill_threshold <= apb_wdata[6:0];
        end
        ADDRESS_REFILL_THRESHOLD: begin
          refill_threshold <= apb_wdata[6:0];
        end
        default: begin
        end
      endcase
    end
  end

  // configuration transfer, pclk side
  assign transfer_start = !prst && !transfer_request && !acknowledge_seen && (transfer_pending || core_request_seen);
  assign transfer_busy = transfer_pending || core_request_seen || transfer_request || acknowledge_seen;

  always_ff @(posedge pclk) begin
    if (prst) begin
      transfer_pending <= 1'b1;
      transfer_request <= 1'b0;
    end else begin
      transfer_pending <= write_done || (transfer_pending && !transfer_start);

      if (transfer_start) begin
        transfer_request <= 1'b1;
      end else if (acknowledge_seen) begin
        transfer_request <= 1'b0;
      end
    end
  end

  // The word register has no reset and loads only when a transfer starts
  // outside reset. An APB reset drops the request but leaves the word as it
  // was, so a core that still samples the cut request takes a whole word.
  ska_clock_gate u_transfer_gate (
    .clk         (pclk),
    .enable      (transfer_start),
    .test_enable (test_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_word <= {base_programmed, refill_threshold, spill_threshold, group_timeout, spill_base};
  end

  ska_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  ska_sync u_core_request_sync (
    .clk      (pclk),
    .data_in  (core_request),
    .data_out (core_request_seen)
  );

  // configuration transfer, clk side
  // The core asks for the registers from its reset until a word arrives. A
  // core reset also holds the acknowledge up, so the APB side ends a transfer
  // in flight and starts the next only after the release. A word loaded
  // before the release, which can miss a write made during the reset, is
  // never captured.
  ska_sync u_request_sync (
    .clk      (clk),
    .data_in  (transfer_request),
    .data_out (request_seen)
  );

  assign capture = request_seen && !acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b1;
      core_request <= 1'b1;
      cfg_loaded <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      acknowledge <= request_seen;

      if (capture) begin
        core_request <= 1'b0;
        cfg_loaded <= 1'b1;
        cfg_valid <= transfer_word[WORD_BITS-1];
      end
    end
  end

  ska_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (capture || rst),
    .test_enable (test_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_timeout <= RESET_TIMEOUT;
      cfg_spill_threshold <= RESET_SPILL_THRESHOLD;
      cfg_refill_threshold <= RESET_REFILL_THRESHOLD;
    end else begin
      {cfg_refill_threshold, cfg_spill_threshold, cfg_timeout} <= transfer_word[WORD_BITS-2:BASE_BITS];
    end
  end

  logic [LINE_ADDRESS_BITS-1:BASE_LOW] core_base;

  // The base only takes words that carry the programmed mark. The directory
  // decides an eviction a cycle before the spill engine sees it, so a word
  // that clears cfg_valid in between must not also move the base to the
  // reset value.
  ska_clock_gate u_base_gate (
    .clk         (clk),
    .enable      ((capture && transfer_word[WORD_BITS-1]) || rst),
    .test_enable (test_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (rst) begin
      core_base <= '0;
    end else begin
      core_base <= transfer_word[BASE_BITS-1:0];
    end
  end

  assign cfg_spill_base = {core_base, {BASE_LOW{1'b0}}};

  // status transfer, clk side
  assign status_start = !rst && !status_request && !status_acknowledge_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_request <= 1'b0;
    end else if (status_start) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_seen) begin
      status_request <= 1'b0;
    end
  end

  ska_clock_gate u_status_word_gate (
    .clk         (clk),
    .enable      (status_start),
    .test_enable (test_en),
    .gated_clk   (status_word_clk)
  );

  always_ff @(posedge status_word_clk) begin
    status_word <= {cfg_valid, status_descriptors, status_free_bins};
  end

  ska_sync u_status_acknowledge_sync (
    .clk      (clk),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_seen)
  );

  // status transfer, pclk side
  ska_sync u_status_request_sync (
    .clk      (pclk),
    .data_in  (status_request),
    .data_out (status_request_seen)
  );

  assign status_capture = status_request_seen && !status_acknowledge;

  always_ff @(posedge pclk) begin
    if (prst) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_seen;
    end
  end

  ska_clock_gate u_status_gate (
    .clk         (pclk),
    .enable      (status_capture || prst),
    .test_enable (test_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (prst) begin
      status_sample <= '0;
    end else begin
      status_sample <= status_word;
    end
  end

endmodule
