module ska #(
  parameter int BINS = 48,
  parameter int SCAN_CHAINS = 32
) (
  // clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  // west, continuation input
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [3:0]             in_mask,
  input  logic [95:0]            in_key,
  input  logic [255:0]           in_payload,

  // east, group output
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic                   out_last,
  output logic [5:0]             out_count,
  output logic [535:0]           out_data,

  // south, spill write
  output logic                   l2w_valid,
  input  logic                   l2w_ready,
  output logic [33:0]            l2w_addr,
  output logic [511:0]           l2w_data,

  // south, refill read
  output logic                   l2r_req_valid,
  input  logic                   l2r_req_ready,
  output logic [33:0]            l2r_req_addr,
  input  logic                   l2r_ret_valid,
  input  logic [511:0]           l2r_ret_data,

  // north, APB
  input  logic [11:0]            apb_addr,
  input  logic                   apb_sel,
  input  logic                   apb_enable,
  input  logic                   apb_write,
  input  logic [31:0]            apb_wdata,
  output logic [31:0]            apb_rdata,
  output logic                   apb_ready,
  output logic                   apb_slverr,

  // north, scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  import ska_pkg::*;

  localparam int BIN_BITS = $clog2(BINS);

  // core reset: synchroniser, then one more stage for the logic
  logic core_reset_sync;
  logic rst;
  logic port_rst;

  ska_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (!rst_n),
    .data_out (core_reset_sync)
  );

  always_ff @(posedge clk) begin
    rst <= core_reset_sync;
  end

  // Ports close one cycle before the logic enters reset and open with it.
  assign port_rst = core_reset_sync || rst;

  // APB reset, the same way on pclk
  logic apb_reset_sync;
  logic prst;
  logic pport_rst;

  ska_sync u_apb_reset_sync (
    .clk      (pclk),
    .data_in  (!presetn),
    .data_out (apb_reset_sync)
  );

  always_ff @(posedge pclk) begin
    prst <= apb_reset_sync;
  end

  assign pport_rst = apb_reset_sync || prst;

  logic test_en;

  assign test_en = scan_en;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // configuration and status
  logic        cfg_loaded;
  logic        cfg_valid;
  logic [33:0] cfg_spill_base;
  logic [7:0]  cfg_timeout;
  logic [6:0]  cfg_spill_threshold;
  logic [6:0]  cfg_refill_threshold;
  logic [6:0]  free_bins;
  logic [9:0]  desc_used;

  // input to directory
  logic         quad_valid;
  logic         quad_ready;
  logic [3:0]   quad_mask;
  logic [95:0]  quad_key;
  logic [255:0] quad_payload;

  // refill to directory
  logic         merge_valid;
  logic         merge_ready;
  logic [3:0]   merge_mask;
  logic [23:0]  merge_key;
  logic [255:0] merge_payload;
  logic [23:0]  lookup_key;
  logic         lookup_hit;
  logic         merge_active;
  logic         dir_holding;
  logic         tick;

  // directory to store
  logic                   wr_valid;
  logic [3:0]             wr_mask;
  logic [4*BIN_BITS-1:0]  wr_bin;
  logic [15:0]            wr_bank;
  logic [27:0]            wr_address;
  logic [255:0]           wr_payload;
  logic                   wr_ready;
  logic [BINS-1:0]        leave_out;
  logic [BINS-1:0]        leave_spill;
  logic [24*BINS-1:0]     bin_key;
  logic [6*BINS-1:0]      bin_count;
  logic                   free_valid;
  logic [BIN_BITS-1:0]    free_bin;

  // directory and spill engine
  logic spill_ready;
  logic evict_valid;

  // store to output and spill engine
  logic         group_beat_valid;
  logic [511:0] group_beat_data;
  logic [23:0]  group_beat_key;
  logic [5:0]   group_beat_count;
  logic         group_beat_last;
  logic         group_credit;
  logic         spill_beat_valid;
  logic [511:0] spill_beat_data;
  logic [23:0]  spill_beat_key;
  logic [5:0]   spill_beat_count;
  logic         spill_beat_last;

  // refill to output
  logic         emit_beat_valid;
  logic [511:0] emit_beat_data;
  logic [23:0]  emit_beat_key;
  logic [5:0]   emit_beat_count;
  logic         emit_beat_last;
  logic         emit_credit;

  // spill engine and refill engine
  logic [9:0]  desc_ready_count;
  logic        desc_fetch;
  logic        desc_valid;
  logic [23:0] desc_key;
  logic [33:0] desc_line;
  logic [5:0]  desc_count;
  logic        desc_release;

  ska_input u_input (
    .clk          (clk),
    .rst          (rst),
    .port_rst     (port_rst),
    .test_en      (test_en),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_mask      (in_mask),
    .in_key       (in_key),
    .in_payload   (in_payload),
    .cfg_loaded   (cfg_loaded),
    .quad_valid   (quad_valid),
    .quad_ready   (quad_ready),
    .quad_mask    (quad_mask),
    .quad_key     (quad_key),
    .quad_payload (quad_payload)
  );

  ska_directory #(
    .BINS (BINS)
  ) u_directory (
    .clk                 (clk),
    .rst                 (rst),
    .test_en             (test_en),
    .quad_valid          (quad_valid),
    .quad_ready          (quad_ready),
    .quad_mask           (quad_mask),
    .quad_key            (quad_key),
    .quad_payload        (quad_payload),
    .merge_valid         (merge_valid),
    .merge_ready         (merge_ready),
    .merge_mask          (merge_mask),
    .merge_key           (merge_key),
    .merge_payload       (merge_payload),
    .lookup_key          (lookup_key),
    .lookup_hit          (lookup_hit),
    .merge_active        (merge_active),
    .dir_holding         (dir_holding),
    .free_bins           (free_bins),
    .tick                (tick),
    .wr_valid            (wr_valid),
    .wr_mask             (wr_mask),
    .wr_bin              (wr_bin),
    .wr_bank             (wr_bank),
    .wr_address          (wr_address),
    .wr_payload          (wr_payload),
    .wr_ready            (wr_ready),
    .leave_out           (leave_out),
    .leave_spill         (leave_spill),
    .bin_key             (bin_key),
    .bin_count           (bin_count),
    .free_valid          (free_valid),
    .free_bin            (free_bin),
    .spill_ready         (spill_ready),
    .evict_valid         (evict_valid),
    .cfg_timeout         (cfg_timeout),
    .cfg_spill_threshold (cfg_spill_threshold)
  );

  ska_store #(
    .BINS (BINS)
  ) u_store (
    .clk              (clk),
    .rst              (rst),
    .test_en          (test_en),
    .wr_valid         (wr_valid),
    .wr_mask          (wr_mask),
    .wr_bin           (wr_bin),
    .wr_bank          (wr_bank),
    .wr_address       (wr_address),
    .wr_payload       (wr_payload),
    .wr_ready         (wr_ready),
    .leave_out        (leave_out),
    .leave_spill      (leave_spill),
    .bin_key          (bin_key),
    .bin_count        (bin_count),
    .free_valid       (free_valid),
    .free_bin         (free_bin),
    .group_beat_valid (group_beat_valid),
    .group_beat_data  (group_beat_data),
    .group_beat_key   (group_beat_key),
    .group_beat_count (group_beat_count),
    .group_beat_last  (group_beat_last),
    .group_credit     (group_credit),
    .spill_beat_valid (spill_beat_valid),
    .spill_beat_data  (spill_beat_data),
    .spill_beat_key   (spill_beat_key),
    .spill_beat_count (spill_beat_count),
    .spill_beat_last  (spill_beat_last)
  );

  ska_output u_output (
    .clk              (clk),
    .rst              (rst),
    .port_rst         (port_rst),
    .test_en          (test_en),
    .group_beat_valid (group_beat_valid),
    .group_beat_data  (group_beat_data),
    .group_beat_key   (group_beat_key),
    .group_beat_count (group_beat_count),
    .group_beat_last  (group_beat_last),
    .group_credit     (group_credit),
    .emit_beat_valid  (emit_beat_valid),
    .emit_beat_data   (emit_beat_data),
    .emit_beat_key    (emit_beat_key),
    .emit_beat_count  (emit_beat_count),
    .emit_beat_last   (emit_beat_last),
    .emit_credit      (emit_credit),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_last         (out_last),
    .out_count        (out_count),
    .out_data         (out_data)
  );

  ska_spill u_spill (
    .clk              (clk),
    .rst              (rst),
    .port_rst         (port_rst),
    .test_en          (test_en),
    .cfg_valid        (cfg_valid),
    .cfg_spill_base   (cfg_spill_base),
    .spill_ready      (spill_ready),
    .evict_valid      (evict_valid),
    .spill_beat_valid (spill_beat_valid),
    .spill_beat_data  (spill_beat_data),
    .spill_beat_key   (spill_beat_key),
    .spill_beat_count (spill_beat_count),
    .spill_beat_last  (spill_beat_last),
    .l2w_valid        (l2w_valid),
    .l2w_ready        (l2w_ready),
    .l2w_addr         (l2w_addr),
    .l2w_data         (l2w_data),
    .desc_ready_count (desc_ready_count),
    .desc_used        (desc_used),
    .desc_fetch       (desc_fetch),
    .desc_valid       (desc_valid),
    .desc_key         (desc_key),
    .desc_line        (desc_line),
    .desc_count       (desc_count),
    .desc_release     (desc_release)
  );

  ska_refill u_refill (
    .clk                  (clk),
    .rst                  (rst),
    .port_rst             (port_rst),
    .test_en              (test_en),
    .cfg_timeout          (cfg_timeout),
    .cfg_refill_threshold (cfg_refill_threshold),
    .tick                 (tick),
    .free_bins            (free_bins),
    .dir_holding          (dir_holding),
    .desc_ready_count     (desc_ready_count),
    .desc_used            (desc_used),
    .desc_fetch           (desc_fetch),
    .desc_valid           (desc_valid),
    .desc_key             (desc_key),
    .desc_line            (desc_line),
    .desc_count           (desc_count),
    .desc_release         (desc_release),
    .l2r_req_valid        (l2r_req_valid),
    .l2r_req_ready        (l2r_req_ready),
    .l2r_req_addr         (l2r_req_addr),
    .l2r_ret_valid        (l2r_ret_valid),
    .l2r_ret_data         (l2r_ret_data),
    .lookup_key           (lookup_key),
    .lookup_hit           (lookup_hit),
    .merge_active         (merge_active),
    .merge_valid          (merge_valid),
    .merge_ready          (merge_ready),
    .merge_mask           (merge_mask),
    .merge_key            (merge_key),
    .merge_payload        (merge_payload),
    .emit_beat_valid      (emit_beat_valid),
    .emit_beat_data       (emit_beat_data),
    .emit_beat_key        (emit_beat_key),
    .emit_beat_count      (emit_beat_count),
    .emit_beat_last       (emit_beat_last),
    .emit_credit          (emit_credit)
  );

  ska_apb u_apb (
    .pclk                 (pclk),
    .prst                 (prst),
    .pport_rst            (pport_rst),
    .clk                  (clk),
    .rst                  (rst),
    .test_en              (test_en),
    .apb_addr             (apb_addr),
    .apb_sel              (apb_sel),
    .apb_enable           (apb_enable),
    .apb_write            (apb_write),
    .apb_wdata            (apb_wdata),
    .apb_rdata            (apb_rdata),
    .apb_ready            (apb_ready),
    .apb_slverr           (apb_slverr),
    .cfg_loaded           (cfg_loaded),
    .cfg_valid            (cfg_valid),
    .cfg_spill_base       (cfg_spill_base),
    .cfg_timeout          (cfg_timeout),
    .cfg_spill_threshold  (cfg_spill_threshold),
    .cfg_refill_threshold (cfg_refill_threshold),
    .status_free_bins     (free_bins),
    .status_descriptors   (desc_used)
  );

endmodule
