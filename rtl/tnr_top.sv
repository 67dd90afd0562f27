// Motion-compensated temporal noise reducer for four interleaved camera streams.
module tnr_top #(
  parameter int LANES = 4
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         reg_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         reg_rst_n,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // PIXEL INPUT
  input  logic [31:0]  pix_in_data,
  input  logic         pix_in_valid,
  output logic         pix_in_ready,

  // MOTION VECTORS
  input  logic [31:0]  mv_data,
  input  logic         mv_valid,
  output logic         mv_ready,

  // AXI4 READ ADDRESS
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // AXI4 READ DATA
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // AXI4 WRITE ADDRESS
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_awvalid,
  input  logic         axi_awready,

  // AXI4 WRITE DATA
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,

  // AXI4 WRITE RESPONSE
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // PIXEL OUTPUT
  output logic [31:0]  pix_out_data,
  output logic         pix_out_valid,
  input  logic         pix_out_ready,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // CLOCK MUXES
  logic core_clk_root;                            // always-on core_clk branch
  logic fab_clk_root;
  logic reg_clk_root;

  clock_mux u_core_clk_mux (
    .clk0   (core_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (core_clk_root)
  );

  clock_mux u_fab_clk_mux (
    .clk0   (fab_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (fab_clk_root)
  );

  clock_mux u_reg_clk_mux (
    .clk0   (reg_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (reg_clk_root)
  );

  // RESET SYNCHRONIZERS
  logic core_rst_n_sync;
  logic fab_rst_n_sync;
  logic reg_rst_n_sync;

  reset_sync u_core_reset (
    .clk       (core_clk_root),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  reset_sync u_fab_reset (
    .clk       (fab_clk_root),
    .rst_n     (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_rst_n_sync)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk_root),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n_sync)
  );

  // CORE RESET HOLD
  // The core stays in reset after core_rst_n rises until the fab side has no burst outstanding,
  // so that no AXI ID is reused while an old response can still arrive. A fab reset clears every
  // burst, so it releases the hold as well.
  logic fab_quiet;
  logic fab_quiet_core;
  logic fab_reset_core;
  logic core_release;
  logic core_rst_n_int;

  sync_bit u_fab_quiet_sync (
    .clk   (core_clk_root),
    .rst_n (core_rst_n_sync),
    .d     (fab_quiet),
    .q     (fab_quiet_core)
  );

  // The fab reset reaches core logic as data, so it passes a two-flop synchronizer. It is reset
  // by the core reset synchronizer alone, not by the hold below, which waits on it.
  sync_bit u_fab_reset_seen (
    .clk   (core_clk_root),
    .rst_n (core_rst_n_sync),
    .d     (~fab_rst_n_sync),
    .q     (fab_reset_core)
  );

  always_ff @(posedge core_clk_root) begin
    if (!core_rst_n_sync) begin
      core_release <= 1'b0;
    end else if (fab_quiet_core | fab_reset_core) begin
      core_release <= 1'b1;
    end
  end

  assign core_rst_n_int = core_rst_n_sync & (core_release | test_mode);

  // REGISTER PORT
  logic        reg_request;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_port_ack;
  logic        reg_req_sync;
  logic        rc_reg_ack_core;
  logic [31:0] rc_reg_rdata;

  reg_port u_reg_port (
    .clk        (reg_clk_root),
    .rst_n      (reg_rst_n_sync),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .ack        (reg_port_ack),
    .reg_rdata  (reg_rdata),
    .request    (reg_request),
    .write      (reg_write),
    .address    (reg_address),
    .write_data (reg_write_data),
    .core_ack   (rc_reg_ack_core),
    .core_rdata (rc_reg_rdata)
  );

  sync_bit u_reg_req_sync (
    .clk   (core_clk_root),
    .rst_n (core_rst_n_int),
    .d     (reg_request),
    .q     (reg_req_sync)
  );

  assign reg_ack = reg_port_ack & reg_rst_n_sync;

  // REGION CLOCKS
  logic fc_gclk;
  logic bl_gclk;
  logic wb_gclk;
  logic rc_gclk;
  logic fc_run;
  logic bl_run;
  logic wb_run;
  logic rc_run;
  logic fc_busy;
  logic bl_busy;
  logic wb_busy;
  logic rc_busy;
  logic ab_r_fifo_nonempty;
  logic ab_b_fifo_nonempty;

  clock_control u_clock_control (
    .clk             (core_clk_root),
    .rst_n           (core_rst_n_int),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .fc_busy         (fc_busy),
    .bl_busy         (bl_busy),
    .wb_busy         (wb_busy),
    .rc_busy         (rc_busy),
    .mv_valid        (mv_valid),
    .pix_in_valid    (pix_in_valid),
    .r_fifo_nonempty (ab_r_fifo_nonempty),
    .b_fifo_nonempty (ab_b_fifo_nonempty),
    .reg_req_sync    (reg_req_sync),
    .fab_reset_seen  (fab_reset_core),
    .fc_run          (fc_run),
    .bl_run          (bl_run),
    .wb_run          (wb_run),
    .rc_run          (rc_run),
    .fc_clk          (fc_gclk),
    .bl_clk          (bl_gclk),
    .wb_clk          (wb_gclk),
    .rc_clk          (rc_gclk)
  );

  // AXI BRIDGE
  logic         fc_ar_valid;
  logic [3:0]   fc_ar_id;
  logic [39:0]  fc_ar_addr;
  logic         fc_r_ready;
  logic         ab_ar_ready;
  logic         ab_r_valid;
  logic [3:0]   ab_r_id;
  logic [127:0] ab_r_data;
  logic [1:0]   ab_r_resp;
  logic         ab_r_last;
  logic         ab_aw_ready;
  logic         ab_w_ready;
  logic         ab_b_valid;
  logic [3:0]   ab_b_id;
  logic [1:0]   ab_b_resp;
  logic         wb_aw_valid;
  logic [3:0]   wb_aw_id;
  logic [39:0]  wb_aw_addr;
  logic [7:0]   wb_aw_len;
  logic         wb_w_valid;
  logic [127:0] wb_w_data;
  logic         wb_w_last;
  logic         wb_b_ready;

  axi_bridge u_axi_bridge (
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .core_clk        (core_clk_root),
    .core_rst_n      (core_rst_n_int),
    .ar_valid        (fc_ar_valid & fc_run),
    .ar_ready        (ab_ar_ready),
    .ar_id           (fc_ar_id),
    .ar_addr         (fc_ar_addr),
    .r_valid         (ab_r_valid),
    .r_ready         (fc_r_ready & fc_run),
    .r_id            (ab_r_id),
    .r_data          (ab_r_data),
    .r_resp          (ab_r_resp),
    .r_last          (ab_r_last),
    .aw_valid        (wb_aw_valid & wb_run),
    .aw_ready        (ab_aw_ready),
    .aw_id           (wb_aw_id),
    .aw_addr         (wb_aw_addr),
    .aw_len          (wb_aw_len),
    .w_valid         (wb_w_valid & wb_run),
    .w_ready         (ab_w_ready),
    .w_data          (wb_w_data),
    .w_last          (wb_w_last),
    .b_valid         (ab_b_valid),
    .b_ready         (wb_b_ready & wb_run),
    .b_id            (ab_b_id),
    .b_resp          (ab_b_resp),
    .r_fifo_nonempty (ab_r_fifo_nonempty),
    .b_fifo_nonempty (ab_b_fifo_nonempty),
    .fab_clk         (fab_clk_root),
    .fab_rst_n       (fab_rst_n_sync),
    .fab_quiet       (fab_quiet),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arlock      (axi_arlock),
    .axi_arcache     (axi_arcache),
    .axi_arprot      (axi_arprot),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awlock      (axi_awlock),
    .axi_awcache     (axi_awcache),
    .axi_awprot      (axi_awprot),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready)
  );

  // CROSS-REGION NETS
  logic         fc_mv_ready;
  logic         fc_dq_valid;
  logic [1:0]   fc_dq_stream;
  logic         fc_dq_frame_start;
  logic         fc_vq_valid;
  logic [1:0]   fc_vq_stream;
  logic [1:0]   fc_vq_slot;
  logic [12:0]  fc_vq_granule;
  logic         fc_drop_ready;
  logic         fc_tk_valid;
  logic [1:0]   fc_tk_stream;
  logic [7:0]   fc_tk_bx;
  logic [7:0]   fc_tk_by;
  logic [11:0]  fc_tk_mvx;
  logic [11:0]  fc_tk_mvy;
  logic         fc_tk_use_ref;
  logic [1:0]   fc_tk_wslot;
  logic [7:0]   fc_tk_ltx;
  logic [7:0]   fc_tk_lty;
  logic [7:0]   fc_tk_ctx;
  logic [7:0]   fc_tk_cty;
  logic [23:0]  fc_tk_lset;
  logic [3:0]   fc_tk_lway;
  logic [23:0]  fc_tk_cset;
  logic [3:0]   fc_tk_cway;
  logic [511:0] fc_rd_data;
  logic         fc_fill_write_valid;
  logic [1:0]   fc_fill_write_bank;
  logic         fc_fill_write_way;
  logic         fc_st_rerr;

  logic         bl_tk_ready;
  logic         bl_tk_release;
  logic         bl_ob_valid;
  logic         bl_ob_ready;
  logic [31:0]  bl_ob_data;
  logic [6:0]   bl_ob_beat;
  logic [1:0]   bl_ob_stream;
  logic [7:0]   bl_ob_bx;
  logic [7:0]   bl_ob_by;
  logic [1:0]   bl_ob_wslot;
  logic [3:0]   bl_queue_streams;
  logic [3:0]   bl_rd_en;
  logic [3:0]   bl_rd_way;
  logic [31:0]  bl_rd_addr;

  logic         wb_po_in_ready;
  logic         wb_pk_in_ready;
  logic         wb_po_busy;
  logic         wb_pk_busy;
  logic [31:0]  wb_pix_out_data;
  logic         wb_pix_out_valid;
  logic         wb_vs_valid;
  logic [1:0]   wb_vs_stream;
  logic [1:0]   wb_vs_slot;
  logic [12:0]  wb_vs_granule;
  logic [15:0]  wb_block_in;
  logic [15:0]  wb_slot_busy;
  logic         wb_st_werr;

  logic [7:0]   rc_cfg_w;
  logic [7:0]   rc_cfg_h;
  logic [159:0] rc_cfg_base;
  logic [19:0]  rc_cfg_shift;
  logic [31:0]  rc_cfg_rate;
  logic [447:0] rc_cfg_weight;
  logic [3:0]   rc_cfg_bypass;
  logic         rc_dq_ready;
  logic [7:0]   rc_dq_bx;
  logic [7:0]   rc_dq_by;
  logic [1:0]   rc_dq_wslot;
  logic [1:0]   rc_dq_rslot;
  logic         rc_dq_use_ref;
  logic         rc_drop_valid;
  logic [1:0]   rc_drop_stream;
  logic [1:0]   rc_drop_slot;
  logic         rc_vq_ready;
  logic         rc_vr_valid;
  logic         rc_vr_set;
  logic         rc_vs_ready;

  // PORT HANDSHAKE GATING
  // A port offers and takes nothing while its region is stopped or the core is in reset, and the
  // pixel and vector inputs also wait while the fab side is in reset. Each unit sees the same
  // qualified valid as the port, so that both ends agree on every transfer.
  logic port_open;
  logic input_open;

  assign port_open = core_rst_n_int;
  assign input_open = core_rst_n_int & ~fab_reset_core;
  assign mv_ready = fc_mv_ready & fc_run & input_open;
  assign pix_out_data = wb_pix_out_data;
  assign pix_out_valid = wb_pix_out_valid & wb_run & port_open;

  // FC REGION
  logic         fc_lk_valid;
  logic [1:0]   fc_lk_stream;
  logic [1:0]   fc_lk_slot;
  logic         fc_lk_plane;
  logic [7:0]   fc_lk_tx;
  logic [7:0]   fc_lk_ty;
  logic         fc_lk_done;
  logic [5:0]   fc_lk_set;
  logic         fc_lk_way;
  logic         fc_up_valid;
  logic [5:0]   fc_up_set;
  logic         fc_up_way;
  logic [127:0] fc_line_filled;
  logic         fc_mq_valid;
  logic         fc_mq_ready;
  logic [1:0]   fc_mq_stream;
  logic [1:0]   fc_mq_slot;
  logic         fc_mq_plane;
  logic [7:0]   fc_mq_tx;
  logic [7:0]   fc_mq_ty;
  logic [5:0]   fc_mq_set;
  logic         fc_mq_way;
  logic         fc_fb_valid;
  logic         fc_fb_ready;
  logic [5:0]   fc_fb_set;
  logic         fc_fb_way;
  logic [3:0]   fc_fb_row;
  logic [3:0]   fc_fb_entry;
  logic [127:0] fc_fb_data;
  logic         fc_fw_valid;
  logic [3:0]   fc_fw_entry;
  logic         fc_fd_valid;
  logic [5:0]   fc_fd_set;
  logic         fc_fd_way;
  logic         fc_prefetch_busy;
  logic         fc_cache_busy;
  logic         fc_fetch_busy;

  assign fc_busy = fc_prefetch_busy | fc_cache_busy | fc_fetch_busy;

  prefetch u_prefetch (
    .clk            (fc_gclk),
    .rst_n          (core_rst_n_int),
    .fab_reset_core (fab_reset_core),
    .cfg_w          (rc_cfg_w),
    .cfg_h          (rc_cfg_h),
    .mv_data        (mv_data),
    .mv_valid       (mv_valid & fc_run & input_open),
    .mv_ready       (fc_mv_ready),
    .dq_valid       (fc_dq_valid),
    .dq_ready       (rc_dq_ready & rc_run & fc_run),
    .dq_stream      (fc_dq_stream),
    .dq_frame_start (fc_dq_frame_start),
    .dq_bx          (rc_dq_bx),
    .dq_by          (rc_dq_by),
    .dq_wslot       (rc_dq_wslot),
    .dq_rslot       (rc_dq_rslot),
    .dq_use_ref     (rc_dq_use_ref),
    .lk_valid       (fc_lk_valid),
    .lk_stream      (fc_lk_stream),
    .lk_slot        (fc_lk_slot),
    .lk_plane       (fc_lk_plane),
    .lk_tx          (fc_lk_tx),
    .lk_ty          (fc_lk_ty),
    .lk_done        (fc_lk_done),
    .lk_set         (fc_lk_set),
    .lk_way         (fc_lk_way),
    .up_valid       (fc_up_valid),
    .up_set         (fc_up_set),
    .up_way         (fc_up_way),
    .line_filled    (fc_line_filled),
    .tk_valid       (fc_tk_valid),
    .tk_ready       (bl_tk_ready & bl_run & fc_run),
    .tk_stream      (fc_tk_stream),
    .tk_bx          (fc_tk_bx),
    .tk_by          (fc_tk_by),
    .tk_mvx         (fc_tk_mvx),
    .tk_mvy         (fc_tk_mvy),
    .tk_use_ref     (fc_tk_use_ref),
    .tk_wslot       (fc_tk_wslot),
    .tk_ltx         (fc_tk_ltx),
    .tk_lty         (fc_tk_lty),
    .tk_ctx         (fc_tk_ctx),
    .tk_cty         (fc_tk_cty),
    .tk_lset        (fc_tk_lset),
    .tk_lway        (fc_tk_lway),
    .tk_cset        (fc_tk_cset),
    .tk_cway        (fc_tk_cway),
    .tk_release     (bl_tk_release & bl_run & fc_run),
    .busy           (fc_prefetch_busy)
  );

  tile_cache u_tile_cache (
    .clk            (fc_gclk),
    .rst_n          (core_rst_n_int),
    .fab_reset_core (fab_reset_core),
    .lk_valid       (fc_lk_valid),
    .lk_stream      (fc_lk_stream),
    .lk_slot        (fc_lk_slot),
    .lk_plane       (fc_lk_plane),
    .lk_tx          (fc_lk_tx),
    .lk_ty          (fc_lk_ty),
    .lk_done        (fc_lk_done),
    .lk_set         (fc_lk_set),
    .lk_way         (fc_lk_way),
    .up_valid       (fc_up_valid),
    .up_set         (fc_up_set),
    .up_way         (fc_up_way),
    .line_filled    (fc_line_filled),
    .drop_valid     (rc_drop_valid & rc_run & fc_run),
    .drop_ready     (fc_drop_ready),
    .drop_stream    (rc_drop_stream),
    .drop_slot      (rc_drop_slot),
    .rd_en          (bl_rd_en),
    .rd_way         (bl_rd_way),
    .rd_addr        (bl_rd_addr),
    .rd_data        (fc_rd_data),
    .fill_write_valid (fc_fill_write_valid),
    .fill_write_bank  (fc_fill_write_bank),
    .fill_write_way   (fc_fill_write_way),
    .mq_valid       (fc_mq_valid),
    .mq_ready       (fc_mq_ready),
    .mq_stream      (fc_mq_stream),
    .mq_slot        (fc_mq_slot),
    .mq_plane       (fc_mq_plane),
    .mq_tx          (fc_mq_tx),
    .mq_ty          (fc_mq_ty),
    .mq_set         (fc_mq_set),
    .mq_way         (fc_mq_way),
    .fb_valid       (fc_fb_valid),
    .fb_ready       (fc_fb_ready),
    .fb_set         (fc_fb_set),
    .fb_way         (fc_fb_way),
    .fb_row         (fc_fb_row),
    .fb_entry       (fc_fb_entry),
    .fb_data        (fc_fb_data),
    .fw_valid       (fc_fw_valid),
    .fw_entry       (fc_fw_entry),
    .fd_valid       (fc_fd_valid),
    .fd_set         (fc_fd_set),
    .fd_way         (fc_fd_way),
    .busy           (fc_cache_busy)
  );

  fetch_engine u_fetch_engine (
    .clk            (fc_gclk),
    .rst_n          (core_rst_n_int),
    .fab_reset_core (fab_reset_core),
    .cfg_w          (rc_cfg_w),
    .cfg_base       (rc_cfg_base),
    .cfg_shift      (rc_cfg_shift),
    .cfg_rate       (rc_cfg_rate),
    .mq_valid       (fc_mq_valid),
    .mq_ready       (fc_mq_ready),
    .mq_stream      (fc_mq_stream),
    .mq_slot        (fc_mq_slot),
    .mq_plane       (fc_mq_plane),
    .mq_tx          (fc_mq_tx),
    .mq_ty          (fc_mq_ty),
    .mq_set         (fc_mq_set),
    .mq_way         (fc_mq_way),
    .vq_valid       (fc_vq_valid),
    .vq_ready       (rc_vq_ready & rc_run & fc_run),
    .vq_stream      (fc_vq_stream),
    .vq_slot        (fc_vq_slot),
    .vq_granule     (fc_vq_granule),
    .vr_valid       (rc_vr_valid & rc_run & fc_run),
    .vr_set         (rc_vr_set),
    .ar_valid       (fc_ar_valid),
    .ar_ready       (ab_ar_ready & fc_run),
    .ar_id          (fc_ar_id),
    .ar_addr        (fc_ar_addr),
    .r_valid        (ab_r_valid & fc_run),
    .r_ready        (fc_r_ready),
    .r_id           (ab_r_id),
    .r_data         (ab_r_data),
    .r_resp         (ab_r_resp),
    .r_last         (ab_r_last),
    .fb_valid       (fc_fb_valid),
    .fb_ready       (fc_fb_ready),
    .fb_set         (fc_fb_set),
    .fb_way         (fc_fb_way),
    .fb_row         (fc_fb_row),
    .fb_entry       (fc_fb_entry),
    .fb_data        (fc_fb_data),
    .fw_valid       (fc_fw_valid),
    .fw_entry       (fc_fw_entry),
    .fd_valid       (fc_fd_valid),
    .fd_set         (fc_fd_set),
    .fd_way         (fc_fd_way),
    .st_rerr        (fc_st_rerr),
    .busy           (fc_fetch_busy)
  );

  // BL REGION
  localparam int GROUPS = LANES / 4;

  logic         bl_pix_in_ready;
  logic         bl_beat_valid;
  logic         bl_beat_ready;
  logic [31:0]  bl_beat_data;
  logic [6:0]   bl_beat_index;
  logic         bl_beat_use_ref;
  logic [7:0]   bl_beat_bx;
  logic [7:0]   bl_beat_by;
  logic [11:0]  bl_beat_mvx;
  logic [11:0]  bl_beat_mvy;
  logic [3:0]   bl_beat_tile_odd;
  logic [23:0]  bl_beat_lset;
  logic [3:0]   bl_beat_lway;
  logic [23:0]  bl_beat_cset;
  logic [3:0]   bl_beat_cway;
  logic         bl_block_done;

  logic [GROUPS-1:0] bl_ref_valid;
  logic              bl_ref_pass;
  logic [39:0]       bl_ref_row0;
  logic [39:0]       bl_ref_row1;
  logic [31:0]       bl_ref_cur;
  logic [1:0]        bl_ref_frac_x;
  logic [1:0]        bl_ref_frac_y;
  logic [GROUPS-1:0] bl_hold_pop;
  logic [GROUPS-1:0] bl_token;
  logic [GROUPS:0]   bl_chain_valid;
  logic [31:0]       bl_chain_data [GROUPS+1];
  logic [6:0]        bl_group_beat [GROUPS];
  logic [GROUPS-1:0] bl_group_done;

  assign pix_in_ready = bl_pix_in_ready & bl_run & input_open;

  pixel_in u_pixel_in (
    .clk            (bl_gclk),
    .rst_n          (core_rst_n_int),
    .fab_reset_core (fab_reset_core),
    .pix_in_data    (pix_in_data),
    .pix_in_valid   (pix_in_valid & bl_run & input_open),
    .pix_in_ready   (bl_pix_in_ready),
    .tk_valid       (fc_tk_valid & fc_run & bl_run),
    .tk_ready       (bl_tk_ready),
    .tk_stream      (fc_tk_stream),
    .tk_bx          (fc_tk_bx),
    .tk_by          (fc_tk_by),
    .tk_mvx         (fc_tk_mvx),
    .tk_mvy         (fc_tk_mvy),
    .tk_use_ref     (fc_tk_use_ref),
    .tk_wslot       (fc_tk_wslot),
    .tk_ltx         (fc_tk_ltx),
    .tk_lty         (fc_tk_lty),
    .tk_ctx         (fc_tk_ctx),
    .tk_cty         (fc_tk_cty),
    .tk_lset        (fc_tk_lset),
    .tk_lway        (fc_tk_lway),
    .tk_cset        (fc_tk_cset),
    .tk_cway        (fc_tk_cway),
    .beat_valid     (bl_beat_valid),
    .beat_ready     (bl_beat_ready),
    .beat_data      (bl_beat_data),
    .beat_index     (bl_beat_index),
    .beat_use_ref   (bl_beat_use_ref),
    .beat_bx        (bl_beat_bx),
    .beat_by        (bl_beat_by),
    .beat_mvx       (bl_beat_mvx),
    .beat_mvy       (bl_beat_mvy),
    .beat_tile_odd  (bl_beat_tile_odd),
    .beat_lset      (bl_beat_lset),
    .beat_lway      (bl_beat_lway),
    .beat_cset      (bl_beat_cset),
    .beat_cway      (bl_beat_cway),
    .block_done     (bl_block_done),
    .out_stream     (bl_ob_stream),
    .out_bx         (bl_ob_bx),
    .out_by         (bl_ob_by),
    .out_wslot      (bl_ob_wslot),
    .queue_streams  (bl_queue_streams),
    .busy           (bl_busy)
  );

  ref_reader #(
    .LANES (LANES)
  ) u_ref_reader (
    .clk            (bl_gclk),
    .rst_n          (core_rst_n_int),
    .fab_reset_core (fab_reset_core),
    .cfg_w          (rc_cfg_w),
    .cfg_h          (rc_cfg_h),
    .beat_valid     (bl_beat_valid),
    .beat_ready     (bl_beat_ready),
    .beat_data      (bl_beat_data),
    .beat_index     (bl_beat_index),
    .beat_use_ref   (bl_beat_use_ref),
    .beat_bx        (bl_beat_bx),
    .beat_by        (bl_beat_by),
    .beat_mvx       (bl_beat_mvx),
    .beat_mvy       (bl_beat_mvy),
    .beat_tile_odd  (bl_beat_tile_odd),
    .beat_lset      (bl_beat_lset),
    .beat_lway      (bl_beat_lway),
    .beat_cset      (bl_beat_cset),
    .beat_cway      (bl_beat_cway),
    .rd_en          (bl_rd_en),
    .rd_way         (bl_rd_way),
    .rd_addr        (bl_rd_addr),
    .rd_data        (fc_rd_data),
    .fill_write_valid (fc_fill_write_valid),
    .fill_write_bank  (fc_fill_write_bank),
    .fill_write_way   (fc_fill_write_way),
    .tk_release     (bl_tk_release),
    .ref_valid      (bl_ref_valid),
    .ref_pass       (bl_ref_pass),
    .ref_row0       (bl_ref_row0),
    .ref_row1       (bl_ref_row1),
    .ref_cur        (bl_ref_cur),
    .ref_frac_x     (bl_ref_frac_x),
    .ref_frac_y     (bl_ref_frac_y),
    .hold_pop       (bl_hold_pop)
  );

  assign bl_chain_valid[0] = 1'b0;
  assign bl_chain_data[0] = '0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_blend_group
    logic        hold_push;
    logic [3:0]  hold_write_addr;
    logic [3:0]  hold_read_addr;
    logic        filter_advance;
    logic [6:0]  filter_weight;
    logic [31:0] abs_diff;
    logic [31:0] lane_out;

    for (genvar k = 0; k < 4; k++) begin : g_lane
      blend_lane u_blend_lane (
        .clk             (bl_gclk),
        .rst_n           (core_rst_n_int),
        .ref_a           (bl_ref_row0[8*k +: 8]),
        .ref_b           (bl_ref_row0[8*k+8 +: 8]),
        .ref_c           (bl_ref_row1[8*k +: 8]),
        .ref_d           (bl_ref_row1[8*k+8 +: 8]),
        .cur             (bl_ref_cur[8*k +: 8]),
        .frac_x          (bl_ref_frac_x),
        .frac_y          (bl_ref_frac_y),
        .hold_push       (hold_push),
        .hold_write_addr (hold_write_addr),
        .hold_read_addr  (hold_read_addr),
        .filter_advance  (filter_advance),
        .filter_weight   (filter_weight),
        .abs_diff        (abs_diff[8*k +: 8]),
        .out_sample      (lane_out[8*k +: 8])
      );
    end

    sad_group #(
      .GROUP  (g),
      .GROUPS (GROUPS)
    ) u_sad_group (
      .clk             (bl_gclk),
      .rst_n           (core_rst_n_int),
      .cfg_weight      (rc_cfg_weight),
      .cfg_bypass      (rc_cfg_bypass),
      .queue_streams   (bl_queue_streams),
      .in_valid        (bl_ref_valid[g]),
      .abs_diff        (abs_diff),
      .hold_push       (hold_push),
      .hold_write_addr (hold_write_addr),
      .hold_read_addr  (hold_read_addr),
      .hold_pop        (bl_hold_pop[g]),
      .filter_advance  (filter_advance),
      .filter_weight   (filter_weight),
      .lane_out        (lane_out),
      .in_pass         (bl_ref_pass),
      .token_in        (bl_token[(g + GROUPS - 1) % GROUPS]),
      .token_out       (bl_token[g]),
      .chain_valid     (bl_chain_valid[g]),
      .chain_data      (bl_chain_data[g]),
      .ob_valid        (bl_chain_valid[g+1]),
      .ob_data         (bl_chain_data[g+1]),
      .ob_beat         (bl_group_beat[g]),
      .ob_ready        (bl_ob_ready),
      .final_valid     (bl_ob_valid),
      .block_done      (bl_group_done[g])
    );
  end

  assign bl_ob_valid = bl_chain_valid[GROUPS];
  assign bl_ob_data = bl_chain_data[GROUPS];
  assign bl_ob_beat = bl_group_beat[GROUPS-1];
  assign bl_block_done = bl_group_done[GROUPS-1];

  // WB REGION
  // An output beat moves only when pixel_out and write_back can both take it, so each side sees
  // the valid qualified by the other side's ready.
  logic ob_open;

  assign ob_open = bl_run & wb_run;
  assign bl_ob_ready = wb_po_in_ready & wb_pk_in_ready & ob_open;
  assign wb_busy = wb_po_busy | wb_pk_busy;

  pixel_out u_pixel_out (
    .clk           (wb_gclk),
    .rst_n         (core_rst_n_int),
    .in_valid      (bl_ob_valid & ob_open & wb_pk_in_ready),
    .in_ready      (wb_po_in_ready),
    .in_data       (bl_ob_data),
    .pix_out_data  (wb_pix_out_data),
    .pix_out_valid (wb_pix_out_valid),
    .pix_out_ready (pix_out_ready & wb_run & port_open),
    .busy          (wb_po_busy)
  );

  write_back u_write_back (
    .clk            (wb_gclk),
    .rst_n          (core_rst_n_int),
    .fab_reset_core (fab_reset_core),
    .ob_valid       (bl_ob_valid & ob_open & wb_po_in_ready),
    .ob_ready       (wb_pk_in_ready),
    .ob_data        (bl_ob_data),
    .ob_beat        (bl_ob_beat),
    .ob_stream      (bl_ob_stream),
    .ob_bx          (bl_ob_bx),
    .ob_by          (bl_ob_by),
    .ob_wslot       (bl_ob_wslot),
    .cfg_w          (rc_cfg_w),
    .cfg_h          (rc_cfg_h),
    .cfg_base       (rc_cfg_base),
    .cfg_shift      (rc_cfg_shift),
    .aw_valid       (wb_aw_valid),
    .aw_ready       (ab_aw_ready & wb_run),
    .aw_id          (wb_aw_id),
    .aw_addr        (wb_aw_addr),
    .aw_len         (wb_aw_len),
    .w_valid        (wb_w_valid),
    .w_ready        (ab_w_ready & wb_run),
    .w_data         (wb_w_data),
    .w_last         (wb_w_last),
    .b_valid        (ab_b_valid & wb_run),
    .b_ready        (wb_b_ready),
    .b_id           (ab_b_id),
    .b_resp         (ab_b_resp),
    .vs_valid       (wb_vs_valid),
    .vs_ready       (rc_vs_ready & rc_run & wb_run),
    .vs_stream      (wb_vs_stream),
    .vs_slot        (wb_vs_slot),
    .vs_granule     (wb_vs_granule),
    .block_in       (wb_block_in),
    .slot_busy      (wb_slot_busy),
    .st_werr        (wb_st_werr),
    .busy           (wb_pk_busy)
  );

  // RC REGION
  ring_control u_ring_control (
    .clk             (rc_gclk),
    .rst_n           (core_rst_n_int),
    .fab_reset_core  (fab_reset_core),
    .reg_req_sync    (reg_req_sync),
    .reg_we          (reg_write),
    .reg_addr        (reg_address),
    .reg_wdata       (reg_write_data),
    .reg_ack_core    (rc_reg_ack_core),
    .reg_rdata       (rc_reg_rdata),
    .st_rerr         (fc_st_rerr & fc_run & rc_run),
    .st_werr         (wb_st_werr & wb_run & rc_run),
    .st_fab_in_reset (fab_reset_core),
    .region_en       ({rc_run, wb_run, bl_run, fc_run}),
    .cfg_w           (rc_cfg_w),
    .cfg_h           (rc_cfg_h),
    .cfg_base        (rc_cfg_base),
    .cfg_shift       (rc_cfg_shift),
    .cfg_rate        (rc_cfg_rate),
    .cfg_weight      (rc_cfg_weight),
    .cfg_bypass      (rc_cfg_bypass),
    .dq_valid        (fc_dq_valid & fc_run & rc_run),
    .dq_ready        (rc_dq_ready),
    .dq_stream       (fc_dq_stream),
    .dq_frame_start  (fc_dq_frame_start),
    .dq_bx           (rc_dq_bx),
    .dq_by           (rc_dq_by),
    .dq_wslot        (rc_dq_wslot),
    .dq_rslot        (rc_dq_rslot),
    .dq_use_ref      (rc_dq_use_ref),
    .drop_valid      (rc_drop_valid),
    .drop_ready      (fc_drop_ready & fc_run & rc_run),
    .drop_stream     (rc_drop_stream),
    .drop_slot       (rc_drop_slot),
    .vq_valid        (fc_vq_valid & fc_run & rc_run),
    .vq_ready        (rc_vq_ready),
    .vq_stream       (fc_vq_stream),
    .vq_slot         (fc_vq_slot),
    .vq_granule      (fc_vq_granule),
    .vr_valid        (rc_vr_valid),
    .vr_set          (rc_vr_set),
    .vs_valid        (wb_vs_valid & wb_run & rc_run),
    .vs_ready        (rc_vs_ready),
    .vs_stream       (wb_vs_stream),
    .vs_slot         (wb_vs_slot),
    .vs_granule      (wb_vs_granule),
    .block_in        (wb_block_in & {16{wb_run & rc_run}}),
    .wb_slot_busy    (wb_slot_busy),
    .busy            (rc_busy)
  );

  // SCAN
  // The chains are stitched in the flow, which replaces this tie.
  assign scan_out = '0;

endmodule
