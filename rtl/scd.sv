// Sparse convolution downsampling unit

module scd #(
  parameter int LANES = 32
) (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  input  logic         vox_valid,
  output logic         vox_ready,
  input  logic [159:0] vox_data,
  input  logic         vox_last,

  input  logic         wgt_tvalid,
  output logic         wgt_tready,
  input  logic [127:0] wgt_tdata,
  input  logic         wgt_tlast,

  output logic         feat_valid,
  input  logic         feat_ready,
  output logic [135:0] feat_data,
  output logic         feat_last,

  output logic         coord_valid,
  input  logic         coord_ready,
  output logic [39:0]  coord_data,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int DOT_BITS = LANES / 16 * 20;

  // Synchronize the resets
  logic core_rst;
  logic reg_rst;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  reset_sync u_reg_reset (
    .clk         (reg_clk),
    .rst_n_async (reg_rst_n),
    .rst         (reg_rst)
  );

  // Voxel input
  logic         vox_allow;
  logic         vox_accepted;
  logic         vox_accepted_last;
  logic         voxel_valid;
  logic         voxel_ready;
  logic [159:0] voxel_data;
  logic         voxel_last;

  vox_in u_vox_in (
    .clk           (core_clk),
    .rst           (core_rst),
    .vox_valid     (vox_valid),
    .vox_ready     (vox_ready),
    .vox_data      (vox_data),
    .vox_last      (vox_last),
    .allow         (vox_allow),
    .accepted      (vox_accepted),
    .accepted_last (vox_accepted_last),
    .out_valid     (voxel_valid),
    .out_ready     (voxel_ready),
    .out_data      (voxel_data),
    .out_last      (voxel_last)
  );

  // Parent generator
  logic         parent_valid;
  logic         parent_ready;
  logic [31:0]  parent_coord;
  logic [4:0]   parent_offset;
  logic [127:0] parent_feature;
  logic         parent_last;

  parent_gen u_parent_gen (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_valid    (voxel_valid),
    .in_ready    (voxel_ready),
    .in_data     (voxel_data),
    .in_last     (voxel_last),
    .out_valid   (parent_valid),
    .out_ready   (parent_ready),
    .out_coord   (parent_coord),
    .out_offset  (parent_offset),
    .out_feature (parent_feature),
    .out_last    (parent_last),
    .busy        ()
  );

  // Hash unit
  logic         hashed_valid;
  logic         hashed_ready;
  logic [127:0] hashed_feature;
  logic [7:0]   hashed_index;
  logic [4:0]   hashed_offset;
  logic         hashed_first;
  logic         hashed_last;
  logic         clear_start;
  logic         clear_busy;
  logic         overflow;
  logic [8:0]   parent_count;

  hash_unit u_hash_unit (
    .clk          (core_clk),
    .rst          (core_rst),
    .p_valid      (parent_valid),
    .p_ready      (parent_ready),
    .p_coord      (parent_coord),
    .p_offset     (parent_offset),
    .p_feature    (parent_feature),
    .p_last       (parent_last),
    .pair_valid   (hashed_valid),
    .pair_ready   (hashed_ready),
    .pair_feature (hashed_feature),
    .pair_index   (hashed_index),
    .pair_offset  (hashed_offset),
    .pair_first   (hashed_first),
    .pair_last    (hashed_last),
    .coord_valid  (coord_valid),
    .coord_ready  (coord_ready),
    .coord_data   (coord_data),
    .clear_start  (clear_start),
    .clear_busy   (clear_busy),
    .overflow     (overflow),
    .busy         (),
    .parent_count (parent_count)
  );

  // Pair queue
  logic         pair_valid;
  logic         pair_ready;
  logic [127:0] pair_feature;
  logic [7:0]   pair_index;
  logic [4:0]   pair_offset;
  logic         pair_first;
  logic         pair_last;

  pair_queue u_pair_queue (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_valid    (hashed_valid),
    .in_ready    (hashed_ready),
    .in_feature  (hashed_feature),
    .in_index    (hashed_index),
    .in_offset   (hashed_offset),
    .in_first    (hashed_first),
    .in_last     (hashed_last),
    .out_valid   (pair_valid),
    .out_ready   (pair_ready),
    .out_feature (pair_feature),
    .out_index   (pair_index),
    .out_offset  (pair_offset),
    .out_first   (pair_first),
    .out_last    (pair_last)
  );

  // Weight loader
  logic         wgt_allow;
  logic         wgt_accepted;
  logic         wgt_accepted_last;
  logic         load_open;
  logic         load_error;
  logic         load_cut;
  logic         weight_rd_en;
  logic [7:0]   weight_rd_addr;
  logic [127:0] weight_even;
  logic [127:0] weight_odd;

  weight_loader u_weight_loader (
    .clk           (core_clk),
    .rst           (core_rst),
    .wgt_tvalid    (wgt_tvalid),
    .wgt_tready    (wgt_tready),
    .wgt_tdata     (wgt_tdata),
    .wgt_tlast     (wgt_tlast),
    .allow         (wgt_allow),
    .accepted      (wgt_accepted),
    .accepted_last (wgt_accepted_last),
    .load_open     (load_open),
    .load_error    (load_error),
    .load_cut      (load_cut),
    .rd_en         (weight_rd_en),
    .rd_addr       (weight_rd_addr),
    .rd_even       (weight_even),
    .rd_odd        (weight_odd)
  );

  // MAC array
  logic                dot_valid;
  logic [3:0]          dot_slot;
  logic [7:0]          dot_index;
  logic                dot_last;
  logic [DOT_BITS-1:0] dot_sum;
  logic                ahead_start;
  logic [7:0]          ahead_index;
  logic                ahead_first;
  logic                in_flight;

  mac_array #(
    .LANES (LANES)
  ) u_mac_array (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .pair_valid   (pair_valid),
    .pair_ready   (pair_ready),
    .pair_feature (pair_feature),
    .pair_index   (pair_index),
    .pair_offset  (pair_offset),
    .pair_first   (pair_first),
    .pair_last    (pair_last),
    .wgt_rd_en    (weight_rd_en),
    .wgt_rd_addr  (weight_rd_addr),
    .wgt_rd_even  (weight_even),
    .wgt_rd_odd   (weight_odd),
    .dot_valid    (dot_valid),
    .dot_slot     (dot_slot),
    .dot_index    (dot_index),
    .dot_last     (dot_last),
    .dot_sum      (dot_sum),
    .ahead_start  (ahead_start),
    .ahead_index  (ahead_index),
    .ahead_first  (ahead_first),
    .in_flight    (in_flight),
    .busy         ()
  );

  // Accumulator
  logic         drain_rd_en;
  logic [7:0]   drain_rd_addr;
  logic [511:0] drain_rd_data;
  logic         pair_start;
  logic         tile_end;

  accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk           (core_clk),
    .rst           (core_rst),
    .dot_valid     (dot_valid),
    .dot_slot      (dot_slot),
    .dot_index     (dot_index),
    .dot_last      (dot_last),
    .dot_sum       (dot_sum),
    .ahead_start   (ahead_start),
    .ahead_index   (ahead_index),
    .ahead_first   (ahead_first),
    .in_flight     (in_flight),
    .drain_rd_en   (drain_rd_en),
    .drain_rd_addr (drain_rd_addr),
    .drain_rd_data (drain_rd_data),
    .idle          (),
    .pair_start    (pair_start),
    .tile_end      (tile_end)
  );

  // Drain
  logic         drain_start;
  logic [8:0]   drain_rows;
  logic         drain_done;
  logic [511:0] bias;
  logic [255:0] scale;
  logic [5:0]   shift;
  logic         relu;

  drain u_drain (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .start         (drain_start),
    .row_count     (drain_rows),
    .drain_rd_en   (drain_rd_en),
    .drain_rd_addr (drain_rd_addr),
    .drain_rd_data (drain_rd_data),
    .bias          (bias),
    .scale         (scale),
    .shift         (shift),
    .relu          (relu),
    .feat_valid    (feat_valid),
    .feat_ready    (feat_ready),
    .feat_data     (feat_data),
    .feat_last     (feat_last),
    .done          (drain_done),
    .busy          ()
  );

  // Tile control
  logic [1:0]  phase;
  logic        clear_pending;
  logic [31:0] pair_count;
  logic [31:0] pair_cycles;

  tile_ctrl u_tile_ctrl (
    .clk               (core_clk),
    .rst               (core_rst),
    .vox_accepted      (vox_accepted),
    .vox_accepted_last (vox_accepted_last),
    .vox_allow         (vox_allow),
    .wgt_accepted      (wgt_accepted),
    .wgt_accepted_last (wgt_accepted_last),
    .load_open         (load_open),
    .wgt_allow         (wgt_allow),
    .overflow          (overflow),
    .clear_start       (clear_start),
    .clear_busy        (clear_busy),
    .parent_count      (parent_count),
    .pair_start        (pair_start),
    .tile_end          (tile_end),
    .drain_start       (drain_start),
    .drain_rows        (drain_rows),
    .drain_done        (drain_done),
    .phase             (phase),
    .clear_pending     (clear_pending),
    .pair_count        (pair_count),
    .pair_cycles       (pair_cycles)
  );

  // Registers
  csr #(
    .LANES (LANES)
  ) u_csr (
    .clk           (reg_clk),
    .rst           (reg_rst),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .phase         (phase),
    .clear_pending (clear_pending),
    .load_open     (load_open),
    .load_error    (load_error),
    .load_cut      (load_cut),
    .overflow      (overflow),
    .pair_count    (pair_count),
    .pair_cycles   (pair_cycles),
    .bias          (bias),
    .scale         (scale),
    .shift         (shift),
    .relu          (relu)
  );

  // Scan chains are stitched after placement, which rewires scan_in and scan_out.
  assign scan_out = 8'd0;

endmodule
