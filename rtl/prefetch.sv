// Descriptor queue, reference window to tiles, in-order tile lookups and the block ticket queue.
module prefetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_reset_core,

  // CONFIGURATION
  input  logic [7:0]   cfg_w,
  input  logic [7:0]   cfg_h,

  // MOTION VECTORS
  input  logic [31:0]  mv_data,
  input  logic         mv_valid,
  output logic         mv_ready,

  // BLOCK POSITION FROM RING CONTROL
  output logic         dq_valid,
  input  logic         dq_ready,
  output logic [1:0]   dq_stream,
  output logic         dq_frame_start,
  input  logic [7:0]   dq_bx,
  input  logic [7:0]   dq_by,
  input  logic [1:0]   dq_wslot,
  input  logic [1:0]   dq_rslot,
  input  logic         dq_use_ref,

  // LOOKUP
  output logic         lk_valid,
  output logic [1:0]   lk_stream,
  output logic [1:0]   lk_slot,
  output logic         lk_plane,
  output logic [7:0]   lk_tx,
  output logic [7:0]   lk_ty,
  input  logic         lk_done,
  input  logic [5:0]   lk_set,
  input  logic         lk_way,

  // UNPIN AND LINE STATE
  output logic         up_valid,
  output logic [5:0]   up_set,
  output logic         up_way,
  input  logic [127:0] line_filled,

  // TICKET
  output logic         tk_valid,
  input  logic         tk_ready,
  output logic [1:0]   tk_stream,
  output logic [7:0]   tk_bx,
  output logic [7:0]   tk_by,
  output logic [11:0]  tk_mvx,
  output logic [11:0]  tk_mvy,
  output logic         tk_use_ref,
  output logic [1:0]   tk_wslot,
  output logic [7:0]   tk_ltx,
  output logic [7:0]   tk_lty,
  output logic [7:0]   tk_ctx,
  output logic [7:0]   tk_cty,
  output logic [23:0]  tk_lset,
  output logic [3:0]   tk_lway,
  output logic [23:0]  tk_cset,
  output logic [3:0]   tk_cway,
  input  logic         tk_release,

  output logic         busy
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] WINDOW  = 2'd1;
  localparam logic [1:0] CLAMP   = 2'd2;
  localparam logic [1:0] LOOKUP  = 2'd3;

  // DESCRIPTOR QUEUE
  logic [26:0]  desc_data [8];      // {mvy, mvx, frame_start, stream}
  logic [2:0]   desc_write;
  logic [2:0]   desc_read;
  logic [3:0]   desc_count;
  logic         desc_push;
  logic         desc_pop;
  logic [26:0]  desc_head;
  logic [1:0]   frame_starts [4];  // frame starts held per stream
  logic         frame_hold;
  logic         retire;

  // BLOCK UNDER CONSTRUCTION
  logic [1:0]   state;
  logic [1:0]   build_stream;
  logic [7:0]   build_bx;
  logic [7:0]   build_by;
  logic [11:0]  build_mvx;
  logic [11:0]  build_mvy;
  logic         build_use_ref;
  logic         build_frame_start;
  logic [1:0]   build_wslot;
  logic [1:0]   build_rslot;
  logic signed [9:0]  window_x;     // luma tile column of the window's left edge
  logic signed [9:0]  window_y;     // luma tile row of the window's top edge
  logic signed [12:0] chroma_top;   // chroma sample rows
  logic signed [12:0] chroma_bottom;
  logic [7:0]   build_ltx;
  logic [7:0]   build_lty;
  logic [7:0]   build_cty;
  logic [7:0]   pending;
  logic [2:0]   lookup_index;
  logic [2:0]   next_tile;

  // WINDOW
  logic signed [9:0]  block_x;
  logic signed [9:0]  block_y;
  logic signed [9:0]  vector_x_tiles;
  logic signed [9:0]  vector_y_tiles;
  logic signed [12:0] chroma_block_top;
  logic signed [12:0] vector_y_chroma;

  // CLAMP
  logic signed [12:0] chroma_top_rows;
  logic signed [12:0] chroma_bottom_rows;
  logic signed [9:0]  width;
  logic signed [9:0]  height;
  logic signed [9:0]  chroma_height;
  logic signed [9:0]  chroma_row_top;
  logic signed [9:0]  chroma_row_bottom;
  logic [7:0]   clamp_ltx;
  logic [7:0]   clamp_lty;
  logic [7:0]   clamp_cty;
  logic [7:0]   clamp_cty_bottom;
  logic         two_columns;
  logic         two_rows;
  logic         two_chroma_rows;
  logic         use_ref_now;
  logic [7:0]   tile_mask;

  // TICKET QUEUE
  logic [1:0]   ticket_stream [8];
  logic [7:0]   ticket_bx [8];
  logic [7:0]   ticket_by [8];
  logic [11:0]  ticket_mvx [8];
  logic [11:0]  ticket_mvy [8];
  logic         ticket_use_ref [8];
  logic         ticket_frame_start [8];
  logic [1:0]   ticket_wslot [8];
  logic [7:0]   ticket_ltx [8];
  logic [7:0]   ticket_lty [8];
  logic [7:0]   ticket_cty [8];
  logic [7:0]   ticket_mask [8];   // luma dy*2+dx, then chroma
  logic [5:0]   ticket_set [8][8];
  logic         ticket_way [8][8];

  logic [3:0]   write_pointer;     // entry being built
  logic [3:0]   send_pointer;      // next entry for the output register
  logic [3:0]   taken_pointer;     // next entry BL will take
  logic [3:0]   retire_pointer;    // oldest entry still held
  logic [3:0]   occupied;
  logic [2:0]   send_index;
  logic [2:0]   retire_index;

  // OUTPUT AND RELEASE
  logic [7:0]   tile_ready;
  logic         head_ready;
  logic         head_ready_q;
  logic         tk_valid_q;
  logic         tk_take;
  logic         load;
  logic [3:0]   release_count;
  logic [3:0]   held_count;        // taken tickets with use_ref still pinned
  logic         release_accept;
  logic         unpin_active;
  logic [7:0]   unpin_pending;
  logic [2:0]   unpin_tile;
  logic         unpin_finish;
  logic         retire_plain;

  // DESCRIPTOR QUEUE

  assign mv_ready = (desc_count != 4'd8) && !fab_reset_core;
  assign desc_push = mv_valid && mv_ready;
  assign desc_head = desc_data[desc_read];

  assign occupied = write_pointer - retire_pointer;

  // A frame start waits while two frame starts of its stream are still held, because ring control clears the validity of the slot that the oldest of those frames reads.
  assign frame_hold = desc_head[2] && (frame_starts[desc_head[1:0]] == 2'd2);

  assign dq_valid = (state == IDLE) && (desc_count != 4'd0) && (occupied != 4'd8) && !frame_hold && !fab_reset_core;
  assign dq_stream = desc_head[1:0];
  assign dq_frame_start = desc_head[2];
  assign desc_pop = dq_valid && dq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write <= 3'd0;
      desc_read <= 3'd0;
      desc_count <= 4'd0;
      for (int entry = 0; entry < 8; entry++)
        desc_data[entry] <= 27'd0;
    end else begin
      if (desc_push) begin
        desc_data[desc_write] <= {mv_data[27:16], mv_data[15:4], mv_data[2:0]};
        desc_write <= desc_write + 3'd1;
      end
      if (desc_pop)
        desc_read <= desc_read + 3'd1;
      if (desc_push && !desc_pop)
        desc_count <= desc_count + 4'd1;
      else if (!desc_push && desc_pop)
        desc_count <= desc_count - 4'd1;
    end
  end

  // WINDOW TO TILES

  // A luma tile is 16 samples and a chroma tile 8 chroma columns by 16 rows, so the window's first tile column is bx + (mvx >>> 6) in both planes.
  assign block_x = {2'd0, build_bx};
  assign block_y = {2'd0, build_by};
  assign vector_x_tiles = {{4{build_mvx[11]}}, build_mvx[11:6]};
  assign vector_y_tiles = {{4{build_mvy[11]}}, build_mvy[11:6]};
  assign chroma_block_top = {2'd0, build_by, 3'd0};
  assign vector_y_chroma = {{4{build_mvy[11]}}, build_mvy[11:3]};

  // The window is 17 samples wide and high for the bilinear neighbours, so it always spans the tile after its first.
  assign width = {2'd0, cfg_w};
  assign height = {2'd0, cfg_h};
  assign chroma_height = {3'd0, cfg_h[7:1]} + {9'd0, cfg_h[0]};
  assign chroma_top_rows = chroma_top >>> 4;
  assign chroma_bottom_rows = chroma_bottom >>> 4;
  assign chroma_row_top = chroma_top_rows[9:0];
  assign chroma_row_bottom = chroma_bottom_rows[9:0];

  assign clamp_ltx = clamp_tile(window_x, width);
  assign clamp_lty = clamp_tile(window_y, height);
  assign clamp_cty = clamp_tile(chroma_row_top, chroma_height);
  assign clamp_cty_bottom = clamp_tile(chroma_row_bottom, chroma_height);

  assign two_columns = (window_x >= 10'sd0) && (window_x < width - 10'sd1);
  assign two_rows = (window_y >= 10'sd0) && (window_y < height - 10'sd1);
  assign two_chroma_rows = clamp_cty_bottom != clamp_cty;

  assign use_ref_now = build_use_ref && !fab_reset_core;
  assign tile_mask = use_ref_now ? {two_columns && two_chroma_rows, two_chroma_rows, two_columns, 1'b1, two_columns && two_rows, two_rows, two_columns, 1'b1} : 8'd0;

  function automatic logic [7:0] clamp_tile(input logic signed [9:0] tile, input logic signed [9:0] limit);
    if (tile < 10'sd0)
      clamp_tile = 8'd0;
    else if (tile >= limit)
      clamp_tile = limit[7:0] - 8'd1;
    else
      clamp_tile = tile[7:0];
  endfunction

  // LOOKUP ORDER

  always_comb begin
    next_tile = 3'd0;
    for (int tile = 7; tile >= 0; tile--) begin
      if (pending[tile])
        next_tile = tile[2:0];
    end
  end

  // BUILD

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      build_stream <= 2'd0;
      build_bx <= 8'd0;
      build_by <= 8'd0;
      build_mvx <= 12'd0;
      build_mvy <= 12'd0;
      build_use_ref <= 1'b0;
      build_frame_start <= 1'b0;
      build_wslot <= 2'd0;
      build_rslot <= 2'd0;
      window_x <= 10'sd0;
      window_y <= 10'sd0;
      chroma_top <= 13'sd0;
      chroma_bottom <= 13'sd0;
      build_ltx <= 8'd0;
      build_lty <= 8'd0;
      build_cty <= 8'd0;
      pending <= 8'd0;
      lookup_index <= 3'd0;
      lk_valid <= 1'b0;
      lk_stream <= 2'd0;
      lk_slot <= 2'd0;
      lk_plane <= 1'b0;
      lk_tx <= 8'd0;
      lk_ty <= 8'd0;
      write_pointer <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (desc_pop) begin
            build_stream <= desc_head[1:0];
            build_mvx <= desc_head[14:3];
            build_mvy <= desc_head[26:15];
            build_bx <= dq_bx;
            build_by <= dq_by;
            build_wslot <= dq_wslot;
            build_rslot <= dq_rslot;
            build_use_ref <= dq_use_ref;
            build_frame_start <= dq_frame_start;
            state <= WINDOW;
          end
        end

        WINDOW: begin
          window_x <= block_x + vector_x_tiles;
          window_y <= block_y + vector_y_tiles;
          chroma_top <= chroma_block_top + vector_y_chroma;
          chroma_bottom <= chroma_block_top + vector_y_chroma + 13'sd8;
          state <= CLAMP;
        end

        CLAMP: begin
          build_ltx <= clamp_ltx;
          build_lty <= clamp_lty;
          build_cty <= clamp_cty;
          pending <= tile_mask;
          state <= LOOKUP;
        end

        default: begin
          if (lk_valid) begin
            if (lk_done) begin
              lk_valid <= 1'b0;
              pending[lookup_index] <= 1'b0;
            end
          end else if (pending != 8'd0) begin
            lk_valid <= 1'b1;
            lookup_index <= next_tile;
            lk_stream <= build_stream;
            lk_slot <= build_rslot;
            lk_plane <= next_tile[2];
            lk_tx <= build_ltx + {7'd0, next_tile[0]};
            lk_ty <= (next_tile[2] ? build_cty : build_lty) + {7'd0, next_tile[1]};
          end else begin
            write_pointer <= write_pointer + 4'd1;
            state <= IDLE;
          end
        end
      endcase

      // A fab reset turns the block being built into a pass-through block. Its lookups stop and it still gets a ticket.
      if (fab_reset_core) begin
        build_use_ref <= 1'b0;
        pending <= 8'd0;
        lk_valid <= 1'b0;
      end
    end
  end

  // TICKET QUEUE

  assign send_index = send_pointer[2:0];
  assign retire_index = retire_pointer[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 8; entry++) begin
        ticket_stream[entry] <= 2'd0;
        ticket_bx[entry] <= 8'd0;
        ticket_by[entry] <= 8'd0;
        ticket_mvx[entry] <= 12'd0;
        ticket_mvy[entry] <= 12'd0;
        ticket_use_ref[entry] <= 1'b0;
        ticket_frame_start[entry] <= 1'b0;
        ticket_wslot[entry] <= 2'd0;
        ticket_ltx[entry] <= 8'd0;
        ticket_lty[entry] <= 8'd0;
        ticket_cty[entry] <= 8'd0;
        ticket_mask[entry] <= 8'd0;
        for (int tile = 0; tile < 8; tile++) begin
          ticket_set[entry][tile] <= 6'd0;
          ticket_way[entry][tile] <= 1'b0;
        end
      end
    end else begin
      for (int entry = 0; entry < 8; entry++) begin
        if (state == CLAMP && write_pointer[2:0] == entry[2:0]) begin
          ticket_stream[entry] <= build_stream;
          ticket_bx[entry] <= build_bx;
          ticket_by[entry] <= build_by;
          ticket_mvx[entry] <= build_mvx;
          ticket_mvy[entry] <= build_mvy;
          ticket_wslot[entry] <= build_wslot;
          ticket_frame_start[entry] <= build_frame_start;
          ticket_ltx[entry] <= clamp_ltx;
          ticket_lty[entry] <= clamp_lty;
          ticket_cty[entry] <= clamp_cty;
        end

        if (fab_reset_core) begin
          ticket_use_ref[entry] <= 1'b0;
          ticket_mask[entry] <= 8'd0;
        end else if (state == CLAMP && write_pointer[2:0] == entry[2:0]) begin
          ticket_use_ref[entry] <= use_ref_now;
          ticket_mask[entry] <= tile_mask;
        end

        if (lk_done && write_pointer[2:0] == entry[2:0]) begin
          ticket_set[entry][lookup_index] <= lk_set;
          ticket_way[entry][lookup_index] <= lk_way;
        end
      end
    end
  end

  // HEAD TICKET FILL CHECK

  always_comb begin
    for (int tile = 0; tile < 8; tile++)
      tile_ready[tile] = !ticket_mask[send_index][tile] || line_filled[{ticket_set[send_index][tile], ticket_way[send_index][tile]}];
  end

  assign head_ready = (send_pointer != write_pointer) && (tile_ready == 8'hff);

  // OUTPUT REGISTER

  // The ticket waiting for BL is held back and turned into a pass-through ticket while the fabric is in reset.
  assign tk_valid = tk_valid_q && !fab_reset_core;
  assign tk_take = tk_valid && tk_ready;

  // The head check is registered, so it is discarded in the cycle after a load because it belonged to the previous head.
  assign load = head_ready_q && (!tk_valid_q || tk_take) && !fab_reset_core;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready_q <= 1'b0;
      tk_valid_q <= 1'b0;
      send_pointer <= 4'd0;
      taken_pointer <= 4'd0;
      tk_stream <= 2'd0;
      tk_bx <= 8'd0;
      tk_by <= 8'd0;
      tk_mvx <= 12'd0;
      tk_mvy <= 12'd0;
      tk_use_ref <= 1'b0;
      tk_wslot <= 2'd0;
      tk_ltx <= 8'd0;
      tk_lty <= 8'd0;
      tk_ctx <= 8'd0;
      tk_cty <= 8'd0;
      tk_lset <= 24'd0;
      tk_lway <= 4'd0;
      tk_cset <= 24'd0;
      tk_cway <= 4'd0;
    end else begin
      head_ready_q <= head_ready && !load;

      if (load) begin
        tk_valid_q <= 1'b1;
        send_pointer <= send_pointer + 4'd1;
        tk_stream <= ticket_stream[send_index];
        tk_bx <= ticket_bx[send_index];
        tk_by <= ticket_by[send_index];
        tk_mvx <= ticket_mvx[send_index];
        tk_mvy <= ticket_mvy[send_index];
        tk_use_ref <= ticket_use_ref[send_index];
        tk_wslot <= ticket_wslot[send_index];
        tk_ltx <= ticket_ltx[send_index];
        tk_lty <= ticket_lty[send_index];
        tk_ctx <= ticket_ltx[send_index];
        tk_cty <= ticket_cty[send_index];
        for (int tile = 0; tile < 4; tile++) begin
          tk_lset[6 * tile +: 6] <= ticket_set[send_index][tile];
          tk_lway[tile] <= ticket_way[send_index][tile];
          tk_cset[6 * tile +: 6] <= ticket_set[send_index][tile + 4];
          tk_cway[tile] <= ticket_way[send_index][tile + 4];
        end
      end else if (tk_take) begin
        tk_valid_q <= 1'b0;
      end

      if (tk_take)
        taken_pointer <= taken_pointer + 4'd1;

      if (fab_reset_core)
        tk_use_ref <= 1'b0;
    end
  end

  // RELEASE AND UNPIN

  // A release is counted only against a taken ticket that still holds pins, so a late pulse for a block cleared by a fab reset is dropped.
  assign release_accept = tk_release && !fab_reset_core && (release_count < held_count);

  assign retire_plain = !unpin_active && (retire_pointer != taken_pointer) && !ticket_use_ref[retire_index] && !fab_reset_core;
  assign unpin_finish = unpin_active && (unpin_pending == 8'd0) && !fab_reset_core;

  always_comb begin
    unpin_tile = 3'd0;
    for (int tile = 7; tile >= 0; tile--) begin
      if (unpin_pending[tile])
        unpin_tile = tile[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fab_reset_core) begin
      release_count <= 4'd0;
      held_count <= 4'd0;
      unpin_active <= 1'b0;
      unpin_pending <= 8'd0;
      up_valid <= 1'b0;
      up_set <= 6'd0;
      up_way <= 1'b0;
    end else begin
      case ({release_accept, unpin_finish})
        2'b10:   release_count <= release_count + 4'd1;
        2'b01:   release_count <= release_count - 4'd1;
        default: release_count <= release_count;
      endcase

      case ({tk_take && tk_use_ref, unpin_finish})
        2'b10:   held_count <= held_count + 4'd1;
        2'b01:   held_count <= held_count - 4'd1;
        default: held_count <= held_count;
      endcase

      up_valid <= 1'b0;
      if (unpin_active) begin
        if (unpin_pending != 8'd0) begin
          up_valid <= 1'b1;
          up_set <= ticket_set[retire_index][unpin_tile];
          up_way <= ticket_way[retire_index][unpin_tile];
          unpin_pending[unpin_tile] <= 1'b0;
        end else begin
          unpin_active <= 1'b0;
        end
      end else if ((retire_pointer != taken_pointer) && ticket_use_ref[retire_index] && (release_count != 4'd0)) begin
        unpin_active <= 1'b1;
        unpin_pending <= ticket_mask[retire_index];
      end
    end
  end

  assign retire = retire_plain || unpin_finish;

  always_ff @(posedge clk) begin
    if (!rst_n)
      retire_pointer <= 4'd0;
    else if (retire)
      retire_pointer <= retire_pointer + 4'd1;
  end

  // FRAME STARTS HELD

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stream = 0; stream < 4; stream++)
        frame_starts[stream] <= 2'd0;
    end else begin
      for (int stream = 0; stream < 4; stream++) begin
        case ({desc_pop && dq_frame_start && dq_stream == stream[1:0], retire && ticket_frame_start[retire_index] && ticket_stream[retire_index] == stream[1:0]})
          2'b10:   frame_starts[stream] <= frame_starts[stream] + 2'd1;
          2'b01:   frame_starts[stream] <= frame_starts[stream] - 2'd1;
          default: frame_starts[stream] <= frame_starts[stream];
        endcase
      end
    end
  end

  // BUSY

  assign busy = (desc_count != 4'd0) || (state != IDLE) || (write_pointer != retire_pointer) || up_valid;

  // ASSERTIONS

  assert property (@(posedge clk) disable iff (!rst_n) !(lk_done && !lk_valid));
  assert property (@(posedge clk) disable iff (!rst_n) occupied <= 4'd8);
  assert property (@(posedge clk) disable iff (!rst_n) !(tk_take && (send_pointer == taken_pointer)));

endmodule
