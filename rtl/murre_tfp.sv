module murre_tfp #(
  parameter int PAIR_WIDTH = 4
) (
  input  logic         clk,
  // rst_n also reaches the AXI engine through a synchronizer on axi_aclk
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         axi_aclk,
  input  logic         axi_aresetn,

  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic [127:0] hit_data,
  input  logic         hit_last,

  output logic         trk_valid,
  input  logic         trk_ready,
  output logic [63:0]  trk_data,
  output logic         trk_last,

  output logic         busy,
  output logic         frame_lost,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  // chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // resets
  logic         core_reset_n;
  logic         axi_reset_n;
  logic         core_reset_axi_n;

  // hit input to finder
  logic         seg_valid;
  logic [127:0] seg_data;
  logic [5:0]   seg_count;
  logic         seg_close;
  logic         seg_abort;

  // finder to store
  logic         fnd_valid;
  logic [5:0]   fnd_count;
  logic         fnd_close;
  logic         fnd_abort;
  logic [95:0]  fnd_records;
  logic [2:0]   fnd_number;
  logic         fnd_overflow;

  // store and matcher
  logic         head_valid;
  logic [5:0]   head_slot;
  logic [2:0]   head_written;
  logic         abort_pulse;
  logic [5:0]   abort_slot;
  logic         rd_request;
  logic [1:0]   rd_station;
  logic [5:0]   rd_slot;
  logic [1:0]   rd_row;
  logic         head_done;
  logic         rd_grant;
  logic [127:0] rd_data;

  // matcher to builder
  logic         pts_valid;
  logic         pts_ready;
  logic [1:0]   pts_station;
  logic [15:0]  pts_frame;
  logic [2:0]   pts_number;
  logic [39:0]  pts_x;
  logic [43:0]  pts_d;
  logic         pts_flush;

  // builder to output
  logic         rec_valid;
  logic         rec_ready;
  logic [63:0]  rec_data;

  // configuration
  logic [9:0]   cfg_stereo_offset;
  logic [3:0]   cfg_stereo_window;
  logic [4:0]   cfg_width_max;
  logic [3:0]   cfg_gate_tx;
  logic [3:0]   cfg_gate_ty;
  logic [4:0]   cfg_gate_scat;
  logic [5:0]   cfg_gate_pos;
  logic [2:0]   cfg_proj_gain;

  // counters and status
  logic         inc_lost;
  logic         inc_framing;
  logic         inc_cluster_overflow;
  logic         inc_point_overflow;
  logic         inc_track;
  logic [15:0]  frame_number;
  logic         store_busy;

  // mask access
  logic         mask_request;
  logic         mask_write;
  logic [7:0]   mask_address;
  logic [31:0]  mask_wdata;
  logic [3:0]   mask_wstrb;
  logic         mask_done;
  logic [31:0]  mask_rdata;
  logic         core_ready;

  // reset synchronizers
  // the AXI engine takes both resets asserted and released at axi_aclk edges, so its outputs and its
  // requests to the register file never move between edges
  tfp_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_axi_reset (
    .clk         (axi_aclk),
    .reset_in_n  (axi_aresetn),
    .test_mode   (test_mode),
    .reset_out_n (axi_reset_n)
  );

  tfp_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_reset_axi (
    .clk         (axi_aclk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_axi_n)
  );

  // the core enters reset at the axi_aclk edge where the engine drops its readies, so no
  // transfer is accepted into a core that is already in reset
  tfp_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (core_reset_axi_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  // units
  tfp_hit_input u_hit (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .hit_valid    (hit_valid),
    .hit_ready    (hit_ready),
    .hit_data     (hit_data),
    .hit_last     (hit_last),
    .mask_request (mask_request),
    .mask_write   (mask_write),
    .mask_address (mask_address),
    .mask_wdata   (mask_wdata),
    .mask_wstrb   (mask_wstrb),
    .mask_done    (mask_done),
    .mask_rdata   (mask_rdata),
    .core_ready   (core_ready),
    .seg_valid    (seg_valid),
    .seg_data     (seg_data),
    .seg_count    (seg_count),
    .seg_close    (seg_close),
    .seg_abort    (seg_abort),
    .inc_framing  (inc_framing),
    .frame_number (frame_number)
  );

  tfp_cluster_finder u_finder (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .cfg_width_max (cfg_width_max),
    .seg_valid     (seg_valid),
    .seg_data      (seg_data),
    .seg_count     (seg_count),
    .seg_close     (seg_close),
    .seg_abort     (seg_abort),
    .fnd_valid     (fnd_valid),
    .fnd_count     (fnd_count),
    .fnd_close     (fnd_close),
    .fnd_abort     (fnd_abort),
    .fnd_records   (fnd_records),
    .fnd_number    (fnd_number),
    .fnd_overflow  (fnd_overflow)
  );

  tfp_cluster_store u_store (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .fnd_valid            (fnd_valid),
    .fnd_count            (fnd_count),
    .fnd_close            (fnd_close),
    .fnd_abort            (fnd_abort),
    .fnd_records          (fnd_records),
    .fnd_number           (fnd_number),
    .fnd_overflow         (fnd_overflow),
    .head_valid           (head_valid),
    .head_slot            (head_slot),
    .head_written         (head_written),
    .abort_pulse          (abort_pulse),
    .abort_slot           (abort_slot),
    .rd_request           (rd_request),
    .rd_station           (rd_station),
    .rd_slot              (rd_slot),
    .rd_row               (rd_row),
    .head_done            (head_done),
    .rd_grant             (rd_grant),
    .rd_data              (rd_data),
    .store_busy           (store_busy),
    .frame_lost           (frame_lost),
    .inc_lost             (inc_lost),
    .inc_cluster_overflow (inc_cluster_overflow)
  );

  tfp_stereo_matcher #(
    .PAIR_WIDTH (PAIR_WIDTH)
  ) u_matcher (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .cfg_stereo_offset  (cfg_stereo_offset),
    .cfg_stereo_window  (cfg_stereo_window),
    .head_valid         (head_valid),
    .head_slot          (head_slot),
    .head_written       (head_written),
    .abort_pulse        (abort_pulse),
    .abort_slot         (abort_slot),
    .rd_request         (rd_request),
    .rd_station         (rd_station),
    .rd_slot            (rd_slot),
    .rd_row             (rd_row),
    .head_done          (head_done),
    .rd_grant           (rd_grant),
    .rd_data            (rd_data),
    .pts_valid          (pts_valid),
    .pts_ready          (pts_ready),
    .pts_station        (pts_station),
    .pts_frame          (pts_frame),
    .pts_number         (pts_number),
    .pts_x              (pts_x),
    .pts_d              (pts_d),
    .pts_flush          (pts_flush),
    .inc_point_overflow (inc_point_overflow)
  );

  tfp_track_builder u_builder (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .pts_valid     (pts_valid),
    .pts_ready     (pts_ready),
    .pts_station   (pts_station),
    .pts_frame     (pts_frame),
    .pts_number    (pts_number),
    .pts_x         (pts_x),
    .pts_d         (pts_d),
    .pts_flush     (pts_flush),
    .cfg_gate_tx   (cfg_gate_tx),
    .cfg_gate_ty   (cfg_gate_ty),
    .cfg_gate_scat (cfg_gate_scat),
    .cfg_gate_pos  (cfg_gate_pos),
    .cfg_proj_gain (cfg_proj_gain),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data)
  );

  tfp_track_output u_output (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .trk_valid (trk_valid),
    .trk_ready (trk_ready),
    .trk_data  (trk_data),
    .trk_last  (trk_last),
    .inc_track (inc_track)
  );

  tfp_axi_regs u_regs (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .axi_aclk             (axi_aclk),
    .axi_reset_n          (axi_reset_n),
    .core_reset_axi_n     (core_reset_axi_n),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .cfg_stereo_offset    (cfg_stereo_offset),
    .cfg_stereo_window    (cfg_stereo_window),
    .cfg_width_max        (cfg_width_max),
    .cfg_gate_tx          (cfg_gate_tx),
    .cfg_gate_ty          (cfg_gate_ty),
    .cfg_gate_scat        (cfg_gate_scat),
    .cfg_gate_pos         (cfg_gate_pos),
    .cfg_proj_gain        (cfg_proj_gain),
    .inc_lost             (inc_lost),
    .inc_framing          (inc_framing),
    .inc_cluster_overflow (inc_cluster_overflow),
    .inc_point_overflow   (inc_point_overflow),
    .inc_track            (inc_track),
    .frame_number         (frame_number),
    .store_busy           (store_busy),
    .mask_request         (mask_request),
    .mask_write           (mask_write),
    .mask_address         (mask_address),
    .mask_wdata           (mask_wdata),
    .mask_wstrb           (mask_wstrb),
    .mask_done            (mask_done),
    .mask_rdata           (mask_rdata),
    .core_ready           (core_ready)
  );

  assign busy = store_busy;

  assign scan_out = '0;

endmodule
