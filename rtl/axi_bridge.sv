// Fabric side of the AXI4 master port and the clock crossings of its five channels.
module axi_bridge (
  input  logic         test_mode,
  input  logic         scan_en,

  // CORE SIDE
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [3:0]   ar_id,
  input  logic [39:0]  ar_addr,
  output logic         r_valid,
  input  logic         r_ready,
  output logic [3:0]   r_id,
  output logic [127:0] r_data,
  output logic [1:0]   r_resp,
  output logic         r_last,
  input  logic         aw_valid,
  output logic         aw_ready,
  input  logic [3:0]   aw_id,
  input  logic [39:0]  aw_addr,
  input  logic [7:0]   aw_len,
  input  logic         w_valid,
  output logic         w_ready,
  input  logic [127:0] w_data,
  input  logic         w_last,
  output logic         b_valid,
  input  logic         b_ready,
  output logic [3:0]   b_id,
  output logic [1:0]   b_resp,
  output logic         r_fifo_nonempty,
  output logic         b_fifo_nonempty,

  // FABRIC SIDE
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  output logic         fab_quiet,             // core reset seen and nothing outstanding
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
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,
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
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready
);

  // CROSS-DOMAIN RESETS
  // Each side acts on the other side's reset only as a level through a two-flop synchronizer.
  logic draining;                                 // core side in reset, seen in fab_clk
  logic fab_reset_at_core;                        // fab side in reset, seen in core_clk
  logic core_in_reset;                            // core reset, one core_clk edge late
  logic fab_in_reset;                             // fab reset, one fab_clk edge late

  sync_bit u_core_reset_at_fab (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (~core_rst_n),
    .q     (draining)
  );

  sync_bit u_fab_reset_at_core (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (~fab_rst_n),
    .q     (fab_reset_at_core)
  );

  // own resets, one edge late
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_in_reset <= 1'b1;
    end else begin
      fab_in_reset <= 1'b0;
    end
  end

  // FABRIC CLOCK GATE
  // The gated branch carries every fab flop except the FIFO pointer synchronizers, the cross-domain
  // reset flops and the two flops at the end, which must see the wake-up conditions. The R and B
  // FIFOs fill only while a burst is outstanding, so their fab halves need no term of their own.
  logic fab_gclk;
  logic gate_enable;
  logic gate_wanted;

  clock_gate u_fab_gate (
    .clk         (fab_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (fab_gclk)
  );

  // CHANNEL FIFOS
  logic         ar_fifo_valid;
  logic         ar_fifo_pop;
  logic [43:0]  ar_fifo_data;

  async_fifo #(.WIDTH(44), .DEPTH(4)) u_ar_fifo (
    .wr_clk        (core_clk),
    .wr_sync_clk   (core_clk),
    .wr_reset_late (core_in_reset),
    .wr_peer_reset (fab_reset_at_core),
    .wr_valid      (ar_valid),
    .wr_ready      (ar_ready),
    .wr_data       ({ar_id, ar_addr}),
    .rd_clk        (fab_gclk),
    .rd_sync_clk   (fab_clk),
    .rd_reset_late (fab_in_reset),
    .rd_peer_reset (draining),
    .rd_valid      (ar_fifo_valid),
    .rd_ready      (ar_fifo_pop),
    .rd_data       (ar_fifo_data)
  );

  logic         r_fifo_push;
  logic         r_fifo_space;

  async_fifo #(.WIDTH(135), .DEPTH(8)) u_r_fifo (
    .wr_clk        (fab_gclk),
    .wr_sync_clk   (fab_clk),
    .wr_reset_late (fab_in_reset),
    .wr_peer_reset (draining),
    .wr_valid      (r_fifo_push),
    .wr_ready      (r_fifo_space),
    .wr_data       ({axi_rid, axi_rdata, axi_rresp, axi_rlast}),
    .rd_clk        (core_clk),
    .rd_sync_clk   (core_clk),
    .rd_reset_late (core_in_reset),
    .rd_peer_reset (fab_reset_at_core),
    .rd_valid      (r_valid),
    .rd_ready      (r_ready),
    .rd_data       ({r_id, r_data, r_resp, r_last})
  );

  logic         aw_fifo_valid;
  logic         aw_fifo_pop;
  logic [51:0]  aw_fifo_data;

  async_fifo #(.WIDTH(52), .DEPTH(4)) u_aw_fifo (
    .wr_clk        (core_clk),
    .wr_sync_clk   (core_clk),
    .wr_reset_late (core_in_reset),
    .wr_peer_reset (fab_reset_at_core),
    .wr_valid      (aw_valid),
    .wr_ready      (aw_ready),
    .wr_data       ({aw_id, aw_addr, aw_len}),
    .rd_clk        (fab_gclk),
    .rd_sync_clk   (fab_clk),
    .rd_reset_late (fab_in_reset),
    .rd_peer_reset (draining),
    .rd_valid      (aw_fifo_valid),
    .rd_ready      (aw_fifo_pop),
    .rd_data       (aw_fifo_data)
  );

  logic         w_fifo_valid;
  logic         w_fifo_pop;
  logic [128:0] w_fifo_data;

  async_fifo #(.WIDTH(129), .DEPTH(8)) u_w_fifo (
    .wr_clk        (core_clk),
    .wr_sync_clk   (core_clk),
    .wr_reset_late (core_in_reset),
    .wr_peer_reset (fab_reset_at_core),
    .wr_valid      (w_valid),
    .wr_ready      (w_ready),
    .wr_data       ({w_data, w_last}),
    .rd_clk        (fab_gclk),
    .rd_sync_clk   (fab_clk),
    .rd_reset_late (fab_in_reset),
    .rd_peer_reset (draining),
    .rd_valid      (w_fifo_valid),
    .rd_ready      (w_fifo_pop),
    .rd_data       (w_fifo_data)
  );

  logic         b_fifo_push;
  logic         b_fifo_space;

  async_fifo #(.WIDTH(6), .DEPTH(4)) u_b_fifo (
    .wr_clk        (fab_gclk),
    .wr_sync_clk   (fab_clk),
    .wr_reset_late (fab_in_reset),
    .wr_peer_reset (draining),
    .wr_valid      (b_fifo_push),
    .wr_ready      (b_fifo_space),
    .wr_data       ({axi_bid, axi_bresp}),
    .rd_clk        (core_clk),
    .rd_sync_clk   (core_clk),
    .rd_reset_late (core_in_reset),
    .rd_peer_reset (fab_reset_at_core),
    .rd_valid      (b_valid),
    .rd_ready      (b_ready),
    .rd_data       ({b_id, b_resp})
  );

  assign r_fifo_nonempty = r_valid;
  assign b_fifo_nonempty = b_valid;

  // READ ADDRESS
  logic        ar_held;                           // arvalid before the reset gate
  logic        ar_load;
  logic [3:0]  ar_id_flop;
  logic [39:0] ar_addr_flop;

  assign ar_load = ar_fifo_valid & (~ar_held | axi_arready);
  assign ar_fifo_pop = ar_load;

  always_ff @(posedge fab_gclk) begin
    if (!fab_rst_n) begin
      ar_held <= 1'b0;
      ar_id_flop <= '0;
      ar_addr_flop <= '0;
    end else if (ar_load) begin
      ar_held <= 1'b1;
      ar_id_flop <= ar_fifo_data[43:40];
      ar_addr_flop <= ar_fifo_data[39:0];
    end else if (axi_arready) begin
      ar_held <= 1'b0;
    end
  end

  assign axi_arvalid = ar_held & fab_rst_n;
  assign axi_arid = ar_id_flop;
  assign axi_araddr = ar_addr_flop;
  assign axi_arlen = 8'd15;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'b01;
  assign axi_arlock = 1'b0;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;

  // READ DATA
  // While the core side is in reset every beat is accepted and dropped.
  logic       r_done;
  logic [4:0] reads_open;                         // ARs asserted without their last beat

  assign axi_rready = (r_fifo_space | draining) & fab_rst_n;
  assign r_fifo_push = axi_rvalid & ~draining & fab_rst_n;
  assign r_done = axi_rvalid & axi_rready & axi_rlast;

  always_ff @(posedge fab_gclk) begin
    if (!fab_rst_n) begin
      reads_open <= '0;
    end else if (ar_load & ~r_done) begin
      reads_open <= reads_open + 5'd1;
    end else if (r_done & ~ar_load & (reads_open != '0)) begin
      reads_open <= reads_open - 5'd1;
    end
  end

  // WRITE ADDRESS
  // At most two asserted AWs may still owe W beats. The fab side keeps their lengths so that it
  // can finish their bursts itself after a core reset.
  logic        aw_held;
  logic        aw_load;
  logic [3:0]  aw_id_flop;
  logic [39:0] aw_addr_flop;
  logic [7:0]  aw_len_flop;
  logic [1:0]  owed_count;                        // asserted AWs with W beats still to load
  logic [7:0]  owed_len [2];
  logic        owed_write;
  logic        owed_read;
  logic        owed_done;

  assign aw_load = aw_fifo_valid & (~aw_held | axi_awready) & (owed_count != 2'd2);
  assign aw_fifo_pop = aw_load;

  always_ff @(posedge fab_gclk) begin
    if (!fab_rst_n) begin
      aw_held <= 1'b0;
      aw_id_flop <= '0;
      aw_addr_flop <= '0;
      aw_len_flop <= '0;
    end else if (aw_load) begin
      aw_held <= 1'b1;
      aw_id_flop <= aw_fifo_data[51:48];
      aw_addr_flop <= aw_fifo_data[47:8];
      aw_len_flop <= aw_fifo_data[7:0];
    end else if (axi_awready) begin
      aw_held <= 1'b0;
    end
  end

  assign axi_awvalid = aw_held & fab_rst_n;
  assign axi_awid = aw_id_flop;
  assign axi_awaddr = aw_addr_flop;
  assign axi_awlen = aw_len_flop;
  assign axi_awsize = 3'd4;
  assign axi_awburst = 2'b01;
  assign axi_awlock = 1'b0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;

  always_ff @(posedge fab_gclk) begin
    if (!fab_rst_n) begin
      owed_count <= '0;
      owed_write <= 1'b0;
      owed_read <= 1'b0;
      owed_len[0] <= '0;
      owed_len[1] <= '0;
    end else begin
      if (aw_load) begin
        owed_len[owed_write] <= aw_fifo_data[7:0];
        owed_write <= ~owed_write;
      end
      if (owed_done) begin
        owed_read <= ~owed_read;
      end
      if (aw_load & ~owed_done) begin
        owed_count <= owed_count + 2'd1;
      end else if (owed_done & ~aw_load) begin
        owed_count <= owed_count - 2'd1;
      end
    end
  end

  // WRITE DATA
  // A W beat loads only for a burst whose AW is already asserted, so W never runs ahead of AW.
  // While the core side is in reset the owed beats go out with WSTRB zero.
  logic         w_held;
  logic         w_slot_free;
  logic         w_fifo_beat;
  logic         w_drain_beat;
  logic         w_load;
  logic         w_load_last;
  logic [7:0]   w_beat;                           // beats loaded of the head burst
  logic [127:0] w_data_flop;
  logic [15:0]  w_strb_flop;
  logic         w_last_flop;

  assign w_slot_free = ~w_held | axi_wready;
  assign w_fifo_beat = w_slot_free & (owed_count != '0) & ~draining & w_fifo_valid;
  assign w_drain_beat = w_slot_free & (owed_count != '0) & draining;
  assign w_load = w_fifo_beat | w_drain_beat;
  assign w_load_last = draining ? (w_beat == owed_len[owed_read]) : w_fifo_data[0];
  assign w_fifo_pop = w_fifo_beat;
  assign owed_done = w_load & w_load_last;

  always_ff @(posedge fab_gclk) begin
    if (!fab_rst_n) begin
      w_held <= 1'b0;
      w_beat <= '0;
      w_data_flop <= '0;
      w_strb_flop <= '0;
      w_last_flop <= 1'b0;
    end else if (w_load) begin
      w_held <= 1'b1;
      w_beat <= w_load_last ? 8'd0 : w_beat + 8'd1;
      w_data_flop <= draining ? 128'd0 : w_fifo_data[128:1];
      w_strb_flop <= draining ? 16'h0000 : 16'hFFFF;
      w_last_flop <= w_load_last;
    end else if (axi_wready) begin
      w_held <= 1'b0;
    end
  end

  assign axi_wvalid = w_held & fab_rst_n;
  assign axi_wdata = w_data_flop;
  assign axi_wstrb = w_strb_flop;
  assign axi_wlast = w_last_flop;

  // WRITE RESPONSE
  logic       b_done;
  logic [4:0] writes_open;                        // AWs asserted without their B

  assign axi_bready = (b_fifo_space | draining) & fab_rst_n;
  assign b_fifo_push = axi_bvalid & ~draining & fab_rst_n;
  assign b_done = axi_bvalid & axi_bready;

  always_ff @(posedge fab_gclk) begin
    if (!fab_rst_n) begin
      writes_open <= '0;
    end else if (aw_load & ~b_done) begin
      writes_open <= writes_open + 5'd1;
    end else if (b_done & ~aw_load & (writes_open != '0)) begin
      writes_open <= writes_open - 5'd1;
    end
  end

  // QUIET AND GATE ENABLE
  // fab_quiet rises only after the fab side has seen the core reset, so the core side never
  // takes a value from before that reset.
  logic idle;

  assign idle = (reads_open == '0) & (writes_open == '0) & (owed_count == '0) & ~w_held;
  assign gate_wanted = draining
                     | ~idle
                     | ar_fifo_valid
                     | aw_fifo_valid
                     | w_fifo_valid;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      gate_enable <= 1'b1;
      fab_quiet <= 1'b0;
    end else begin
      gate_enable <= gate_wanted;
      fab_quiet <= draining & idle;
    end
  end

endmodule
