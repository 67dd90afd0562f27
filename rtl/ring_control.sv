// Register file, per-stream frame ring state and the validity bitmaps of the four streams.
module ring_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_reset_core,

  // REGISTER HANDSHAKE
  input  logic         reg_rst_n,        // register reset, synchronized to core_clk
  input  logic         reg_req_sync,
  input  logic         reg_we,           // held by the register port while reg_req is high
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack_core,
  output logic [31:0]  reg_rdata,

  // STATUS INPUTS
  input  logic         st_rerr,
  input  logic         st_werr,
  input  logic         st_fab_in_reset,
  input  logic [3:0]   region_en,        // FC, BL, WB, RC from bit 0

  // CONFIGURATION
  output logic [7:0]   cfg_w,
  output logic [7:0]   cfg_h,
  output logic [159:0] cfg_base,
  output logic [19:0]  cfg_shift,
  output logic [31:0]  cfg_rate,
  output logic [447:0] cfg_weight,
  output logic [3:0]   cfg_bypass,

  // DESCRIPTOR QUERY
  input  logic         dq_valid,
  output logic         dq_ready,
  input  logic [1:0]   dq_stream,
  input  logic         dq_frame_start,
  output logic [7:0]   dq_bx,
  output logic [7:0]   dq_by,
  output logic [1:0]   dq_wslot,
  output logic [1:0]   dq_rslot,
  output logic         dq_use_ref,

  // LINE DROP
  output logic         drop_valid,
  input  logic         drop_ready,
  output logic [1:0]   drop_stream,
  output logic [1:0]   drop_slot,

  // VALIDITY CHECK
  input  logic         vq_valid,
  output logic         vq_ready,
  input  logic [1:0]   vq_stream,
  input  logic [1:0]   vq_slot,
  input  logic [12:0]  vq_granule,
  output logic         vr_valid,
  output logic         vr_set,

  // VALIDITY SET
  input  logic         vs_valid,
  output logic         vs_ready,
  input  logic [1:0]   vs_stream,
  input  logic [1:0]   vs_slot,
  input  logic [12:0]  vs_granule,

  // SLOT OCCUPANCY
  input  logic [15:0]  block_in,         // index stream*4 + slot
  input  logic [15:0]  wb_slot_busy,

  output logic         busy
);

  localparam logic [31:0] ID_VALUE = 32'h544E_5231;

  // REGISTERS
  logic [3:0][31:0] base_upper;          // address bits 39:8
  logic [3:0][4:0]  shift;
  logic [3:0][7:0]  rate;
  logic [3:0]       bypass;
  logic [63:0][6:0] weight;
  logic             status_rerr;
  logic             status_werr;

  // FRAME STATE
  logic [3:0][15:0] frame;
  logic [3:0]       have;
  logic [3:0]       use_ref;
  logic [3:0]       frame_done;          // every block of the frame in progress has been numbered
  logic [3:0][7:0]  pos_bx;
  logic [3:0][7:0]  pos_by;
  logic             geometry_change;     // a GEOMETRY write that moves W or H
  logic [15:0]      slot_stale;          // index stream*4 + slot, written under an earlier geometry

  // CLEAR AND FILL JOBS
  logic [3:0]       clear_active;
  logic [3:0][1:0]  clear_slot;
  logic [3:0][5:0]  clear_word;
  logic             fill_active;
  logic [1:0]       fill_stream;
  logic [1:0]       fill_slot;
  logic [5:0]       fill_word;
  logic             fill_drop;           // lines of the fill's stream and slot not yet in the drop register
  logic             fill_drop_load;

  // QUEUED REQUESTS
  logic             check_valid;
  logic [1:0]       check_stream;
  logic [1:0]       check_slot;
  logic [12:0]      check_granule;
  logic             set_valid;
  logic [1:0]       set_stream;
  logic [1:0]       set_slot;
  logic [12:0]      set_granule;
  logic             set_blocked;

  // SLOT OCCUPANCY
  logic [15:0][4:0] slot_blocks;         // blocks between the descriptor handshake and write-back
  logic [15:0]      slot_occupied;
  logic [3:0]       start_hold;          // the next frame start of the stream would reuse an occupied slot
  logic [3:0]       fire_index;

  // PAIR INTERFACE
  logic [1:0]       pair_set_req;
  logic [1:0]       pair_set_grant;
  logic [1:0]       pair_check_req;
  logic [1:0]       pair_check_grant;
  logic [1:0]       pair_job_req;
  logic [1:0]       pair_job_clear;
  logic [1:0]       pair_job_stream;     // stream within the pair
  logic [1:0][7:0]  pair_job_addr;
  logic [1:0]       pair_job_grant;
  logic [1:0]       pair_check_done;
  logic [1:0]       pair_check_result;
  logic [1:0]       pair_busy;

  // REGISTER ACCESS DECODE
  logic             access_pending;
  logic             access_we;
  logic [9:0]       reg_index;
  logic [31:0]      access_data;
  logic             reg_access;
  logic             reg_write;
  logic             stream_reg;
  logic [1:0]       reg_stream;
  logic             weight_reg;
  logic [31:0]      read_value;
  logic [31:0]      read_base;

  // DESCRIPTOR UPDATE
  logic             dq_fire;
  logic [15:0]      dq_frame;
  logic             last_column;
  logic             last_row;

  // CONFIGURATION OUTPUTS
  assign cfg_weight = weight;
  assign cfg_bypass = bypass;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      cfg_base[40 * s +: 40] = {base_upper[s], 8'd0};
      cfg_shift[5 * s +: 5] = shift[s];
      cfg_rate[8 * s +: 8] = rate[s];
    end
  end

  // REGISTER ACCESS
  // The held request is captured into core flops first, so that only flop-to-flop paths cross
  // from reg_clk. A VALID_CMD write is held without acknowledge while the previous fill runs.
  // The register reset drops a held access, so that it cannot be acknowledged to a later one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_we <= 1'b0;
      reg_index <= '0;
      access_data <= '0;
    end else if (!reg_rst_n) begin
      access_pending <= 1'b0;
    end else if (reg_req_sync && !reg_ack_core && !access_pending) begin
      access_pending <= 1'b1;
      access_we <= reg_we;
      reg_index <= reg_addr[11:2];
      access_data <= reg_wdata;
    end else if (reg_access) begin
      access_pending <= 1'b0;
    end
  end

  assign stream_reg = (reg_index >= 10'd4) && (reg_index <= 10'd19);
  assign reg_stream = 2'(reg_index[4:2] - 3'd1);
  assign weight_reg = (reg_index[9:6] == 4'd1);
  assign reg_access = access_pending && !(access_we && reg_index == 10'd3 && fill_active);
  assign reg_write = reg_access && access_we;

  always_comb begin
    read_value = '0;
    read_base = '0;
    if (reg_index == 10'd0) begin
      read_value = ID_VALUE;
    end else if (reg_index == 10'd1) begin
      read_value = {19'd0, st_fab_in_reset, region_en[3], region_en[2], region_en[1], region_en[0], 6'd0, status_werr, status_rerr};
    end else if (reg_index == 10'd2) begin
      read_value = {8'd0, cfg_h, 8'd0, cfg_w};
    end else if (reg_index == 10'd3) begin
      read_value = {fill_active, 31'd0};
    end else if (stream_reg) begin
      read_base = base_upper[reg_stream];
      case (reg_index[1:0])
        2'd0: read_value = {read_base[23:0], 8'd0};
        2'd1: read_value = {24'd0, read_base[31:24]};
        2'd2: read_value = {15'd0, bypass[reg_stream], rate[reg_stream], 3'd0, shift[reg_stream]};
        default: read_value = {14'd0, frame_done[reg_stream], have[reg_stream], frame[reg_stream]};
      endcase
    end else if (weight_reg) begin
      read_value = {25'd0, weight[reg_index[5:0]]};
    end
  end

  // The acknowledge and the read data take the register reset, not the core reset. An acknowledge
  // raised before a core reset stays up with its data, so the register port cannot take a cleared
  // value and the access is not performed a second time.
  always_ff @(posedge clk) begin
    if (!reg_rst_n) begin
      reg_ack_core <= 1'b0;
      reg_rdata <= '0;
    end else if (reg_access) begin
      reg_ack_core <= 1'b1;
      if (!access_we) begin
        reg_rdata <= read_value;
      end
    end else if (!reg_req_sync) begin
      reg_ack_core <= 1'b0;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_w <= 8'd240;
      cfg_h <= 8'd135;
      for (int s = 0; s < 4; s++) begin
        base_upper[s] <= {6'd0, 2'(s), 24'd0};
        shift[s] <= 5'd24;
        rate[s] <= 8'd255;
        bypass[s] <= 1'b0;
      end
    end else if (reg_write) begin
      if (reg_index == 10'd2) begin
        cfg_w <= access_data[7:0];
        cfg_h <= access_data[23:16];
      end
      if (stream_reg && reg_index[1:0] == 2'd0) begin
        base_upper[reg_stream] <= {read_base[31:24], access_data[31:8]};
      end
      if (stream_reg && reg_index[1:0] == 2'd1) begin
        base_upper[reg_stream] <= {access_data[7:0], read_base[23:0]};
      end
      if (stream_reg && reg_index[1:0] == 2'd2) begin
        shift[reg_stream] <= access_data[4:0];
        rate[reg_stream] <= access_data[15:8];
        bypass[reg_stream] <= access_data[16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 64; i++) begin
        weight[i] <= (i < 32) ? 7'(96 - 3 * i) : 7'd0;
      end
    end else if (reg_write && weight_reg) begin
      weight[reg_index[5:0]] <= access_data[6:0];
    end
  end

  // STATUS
  // An error pulse in the cycle of a clearing write wins, so that no error is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_rerr <= 1'b0;
      status_werr <= 1'b0;
    end else begin
      if (reg_write && reg_index == 10'd1 && access_data[0]) begin
        status_rerr <= 1'b0;
      end
      if (reg_write && reg_index == 10'd1 && access_data[1]) begin
        status_werr <= 1'b0;
      end
      if (st_rerr) begin
        status_rerr <= 1'b1;
      end
      if (st_werr) begin
        status_werr <= 1'b1;
      end
    end
  end

  // DESCRIPTOR QUERY
  // A frame start waits while the stream's previous clear, a fill of that stream or an earlier
  // drop is still pending, because each exists once.
  assign dq_bx = dq_frame_start ? 8'd0 : pos_bx[dq_stream];
  assign dq_by = dq_frame_start ? 8'd0 : pos_by[dq_stream];
  assign dq_frame = frame[dq_stream];
  assign dq_wslot = dq_frame_start ? dq_frame[1:0] + 2'd1 : dq_frame[1:0];
  assign dq_rslot = dq_frame_start ? dq_frame[1:0] : dq_frame[1:0] - 2'd1;
  assign dq_use_ref = !fab_reset_core && (dq_frame_start ? (have[dq_stream] && frame_done[dq_stream]) : use_ref[dq_stream]);
  assign dq_ready = !dq_frame_start || !(drop_valid || clear_active[dq_stream] || start_hold[dq_stream] || (fill_active && fill_stream == dq_stream));
  assign dq_fire = dq_valid && dq_ready;
  assign last_column = (dq_bx == cfg_w - 8'd1);
  assign last_row = (dq_by == cfg_h - 8'd1);

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame <= {4{16'hFFFF}};
      have <= '0;
      use_ref <= '0;
      frame_done <= '0;
      pos_bx <= '0;
      pos_by <= '0;
    end else begin
      if (dq_fire) begin
        pos_bx[dq_stream] <= last_column ? 8'd0 : dq_bx + 8'd1;
        pos_by[dq_stream] <= last_column ? (last_row ? 8'd0 : dq_by + 8'd1) : dq_by;
        if (dq_frame_start) begin
          frame[dq_stream] <= dq_frame + 16'd1;
          have[dq_stream] <= 1'b1;
          use_ref[dq_stream] <= dq_use_ref;
          frame_done[dq_stream] <= last_column && last_row;
        end else if (last_column && last_row) begin
          frame_done[dq_stream] <= 1'b1;
        end
      end
      if (reg_write && stream_reg && reg_index[1:0] == 2'd3) begin
        frame[reg_stream] <= access_data[15:0];
        have[reg_stream] <= access_data[16];
        frame_done[reg_stream] <= access_data[16];
      end
      if (fab_reset_core || geometry_change) begin
        have <= '0;
        use_ref <= '0;
      end
    end
  end

  // GEOMETRY CHANGE
  // Tiles and granule bits written under the old W and H do not match the addresses and granules
  // that readers now compute. The change clears HAVE and use_ref above, as a fab reset does, and
  // marks every slot until its next frame start. A check of a marked slot is answered as set, so a
  // block numbered before the change never waits on a bit that nothing will set.
  assign geometry_change = reg_write && reg_index == 10'd2 && {access_data[23:16], access_data[7:0]} != {cfg_h, cfg_w};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_stale <= '0;
    end else if (geometry_change) begin
      slot_stale <= '1;
    end else if (dq_fire && dq_frame_start) begin
      slot_stale[fire_index] <= 1'b0;
    end
  end

  // SLOT OCCUPANCY
  // A frame start of stream s waits until no earlier block of s that writes the new slot is still in
  // flight, from its descriptor to the validity set of its granule. Frames ended early can bring the
  // slot round again within a few blocks, and a late set would otherwise mark a granule of the new
  // frame complete. The hold is registered per stream, one cycle behind its sources, and is only
  // stale in the cycles after a frame start, when the clear holds the stream anyway.
  assign fire_index = {dq_stream, dq_wslot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_blocks <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        case ({dq_fire && fire_index == 4'(i), block_in[i]})
          2'b10: slot_blocks[i] <= slot_blocks[i] + 5'd1;
          2'b01: slot_blocks[i] <= slot_blocks[i] - 5'd1;
          default: slot_blocks[i] <= slot_blocks[i];
        endcase
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      slot_occupied[i] = (slot_blocks[i] != 5'd0) || wb_slot_busy[i] || (set_valid && {set_stream, set_slot} == 4'(i));
    end
  end

  // Icarus rejects a loop variable inside this index, so the slot index is built by a generate loop.
  logic [3:0] next_slot [4];

  for (genvar s = 0; s < 4; s++) begin : g_next_slot
    assign next_slot[s] = {2'(s), frame[s][1:0] + 2'd1};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_hold <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        start_hold[s] <= slot_occupied[next_slot[s]];
      end
    end
  end

  // LINE DROP
  // VALID_CMD also drops the cached lines of its stream and slot, because software has written new
  // tiles there that the block never saw. A frame start takes the drop register first.
  assign fill_drop_load = fill_drop && (!drop_valid || drop_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
      drop_stream <= '0;
      drop_slot <= '0;
    end else if (dq_fire && dq_frame_start) begin
      drop_valid <= 1'b1;
      drop_stream <= dq_stream;
      drop_slot <= dq_wslot;
    end else if (fill_drop_load) begin
      drop_valid <= 1'b1;
      drop_stream <= fill_stream;
      drop_slot <= fill_slot;
    end else if (drop_ready) begin
      drop_valid <= 1'b0;
    end
  end

  // JOB SELECTION
  // Clears come before a fill in the same pair, so a fill that overlaps a clear of its slot
  // leaves the slot all ones.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_job_req[p] = 1'b0;
      pair_job_clear[p] = 1'b0;
      pair_job_stream[p] = 1'b0;
      pair_job_addr[p] = {fill_slot, fill_word};
      if (clear_active[2 * p]) begin
        pair_job_req[p] = 1'b1;
        pair_job_clear[p] = 1'b1;
        pair_job_addr[p] = {clear_slot[2 * p], clear_word[2 * p]};
      end else if (clear_active[2 * p + 1]) begin
        pair_job_req[p] = 1'b1;
        pair_job_clear[p] = 1'b1;
        pair_job_stream[p] = 1'b1;
        pair_job_addr[p] = {clear_slot[2 * p + 1], clear_word[2 * p + 1]};
      end else if (fill_active && fill_stream[1] == 1'(p)) begin
        pair_job_req[p] = 1'b1;
        pair_job_stream[p] = fill_stream[0];
      end
    end
  end

  // CLEAR JOBS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= '0;
      clear_slot <= '0;
      clear_word <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (pair_job_grant[s / 2] && pair_job_clear[s / 2] && pair_job_stream[s / 2] == 1'(s % 2)) begin
          clear_word[s] <= clear_word[s] + 6'd1;
          if (clear_word[s] == 6'd63) begin
            clear_active[s] <= 1'b0;
          end
        end
      end
      if (dq_fire && dq_frame_start) begin
        clear_active[dq_stream] <= 1'b1;
        clear_slot[dq_stream] <= dq_wslot;
        clear_word[dq_stream] <= '0;
      end
    end
  end

  // FILL JOB
  // The fill holds at its first word until its drop is loaded, so that fill_active, fill_stream and
  // fill_slot stay in place for the drop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_drop <= 1'b0;
      fill_stream <= '0;
      fill_slot <= '0;
      fill_word <= '0;
    end else if (reg_write && reg_index == 10'd3) begin
      fill_active <= 1'b1;
      fill_drop <= 1'b1;
      fill_stream <= access_data[1:0];
      fill_slot <= access_data[3:2];
      fill_word <= '0;
    end else if (fill_drop) begin
      fill_drop <= !fill_drop_load || (dq_fire && dq_frame_start);
    end else if (pair_job_grant[fill_stream[1]] && !pair_job_clear[fill_stream[1]]) begin
      fill_word <= fill_word + 6'd1;
      if (fill_word == 6'd63) begin
        fill_active <= 1'b0;
      end
    end
  end

  // CHECK QUEUE
  assign vq_ready = !check_valid || (pair_check_grant != 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_stream <= '0;
      check_slot <= '0;
      check_granule <= '0;
    end else if (vq_valid && vq_ready) begin
      check_valid <= 1'b1;
      check_stream <= vq_stream;
      check_slot <= vq_slot;
      check_granule <= vq_granule;
    end else if (pair_check_grant != 2'b00) begin
      check_valid <= 1'b0;
    end
  end

  // SET QUEUE
  // A set to a slot that is being cleared or filled waits until that job has finished.
  assign set_blocked = (clear_active[set_stream] && clear_slot[set_stream] == set_slot)
                    || (fill_active && fill_stream == set_stream && fill_slot == set_slot);
  assign vs_ready = !set_valid || (pair_set_grant != 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
      set_stream <= '0;
      set_slot <= '0;
      set_granule <= '0;
    end else if (vs_valid && vs_ready) begin
      set_valid <= 1'b1;
      set_stream <= vs_stream;
      set_slot <= vs_slot;
      set_granule <= vs_granule;
    end else if (pair_set_grant != 2'b00) begin
      set_valid <= 1'b0;
    end
  end

  // VALIDITY PAIRS
  // Pair 0 holds streams 0 and 1, pair 1 streams 2 and 3. A macro address is slot*64 + word.
  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign pair_set_req[p] = set_valid && !set_blocked && (set_stream[1] == 1'(p));
    assign pair_check_req[p] = check_valid && (check_stream[1] == 1'(p));

    validity_pair u_pair (
      .clk          (clk),
      .rst_n        (rst_n),
      .set_req      (pair_set_req[p]),
      .set_macro    (set_stream[0]),
      .set_addr     ({set_slot, set_granule[12:7]}),
      .set_bit      (set_granule[6:0]),
      .set_grant    (pair_set_grant[p]),
      .check_req    (pair_check_req[p]),
      .check_macro  (check_stream[0]),
      .check_addr   ({check_slot, check_granule[12:7]}),
      .check_bit    (check_granule[6:0]),
      .check_grant  (pair_check_grant[p]),
      .job_req      (pair_job_req[p]),
      .job_macro    (pair_job_stream[p]),
      .job_addr     (pair_job_addr[p]),
      .job_ones     (!pair_job_clear[p]),
      .job_grant    (pair_job_grant[p]),
      .check_done   (pair_check_done[p]),
      .check_result (pair_check_result[p]),
      .busy         (pair_busy[p])
    );
  end

  // CHECK RESPONSE
  // Checks leave the single queue one at a time and both pairs have the same latency, so the
  // responses come back in request order. The fetch engine has one check outstanding, so the queue
  // still holds the stream and slot of the check being answered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vr_valid <= 1'b0;
      vr_set <= 1'b0;
    end else begin
      vr_valid <= pair_check_done != 2'b00;
      vr_set <= (pair_check_done[0] ? pair_check_result[0] : pair_check_result[1]) || slot_stale[{check_stream, check_slot}];
    end
  end

  assign busy = reg_req_sync || access_pending || reg_ack_core || (clear_active != 4'd0) || fill_active || check_valid
             || set_valid || (pair_busy != 2'b00) || vr_valid || drop_valid || (slot_blocks != '0);

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !(dq_fire && slot_blocks[fire_index] == 5'd31));
  for (genvar i = 0; i < 16; i++) begin : g_count_check
    assert property (@(posedge clk) disable iff (!rst_n) !(block_in[i] && slot_blocks[i] == 5'd0));
  end

endmodule
