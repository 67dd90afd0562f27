// Miss table, validity checks, per-stream token buckets and AXI read issue for tile misses.
module fetch_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_reset_core,

  // CONFIGURATION
  input  logic [7:0]   cfg_w,
  input  logic [159:0] cfg_base,
  input  logic [19:0]  cfg_shift,
  input  logic [31:0]  cfg_rate,

  // MISSES
  input  logic         mq_valid,
  output logic         mq_ready,
  input  logic [1:0]   mq_stream,
  input  logic [1:0]   mq_slot,
  input  logic         mq_plane,
  input  logic [7:0]   mq_tx,
  input  logic [7:0]   mq_ty,
  input  logic [5:0]   mq_set,
  input  logic         mq_way,

  // VALIDITY CHECK
  output logic         vq_valid,
  input  logic         vq_ready,
  output logic [1:0]   vq_stream,
  output logic [1:0]   vq_slot,
  output logic [12:0]  vq_granule,
  input  logic         vr_valid,
  input  logic         vr_set,

  // READ ADDRESS
  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [3:0]   ar_id,
  output logic [39:0]  ar_addr,

  // READ DATA
  input  logic         r_valid,
  output logic         r_ready,
  input  logic [3:0]   r_id,
  input  logic [127:0] r_data,
  input  logic [1:0]   r_resp,
  input  logic         r_last,

  // FILL PATH
  output logic         fb_valid,
  input  logic         fb_ready,
  output logic [5:0]   fb_set,
  output logic         fb_way,
  output logic [3:0]   fb_row,
  output logic [3:0]   fb_entry,
  output logic [127:0] fb_data,
  input  logic         fw_valid,
  input  logic [3:0]   fw_entry,
  output logic         fd_valid,
  output logic [5:0]   fd_set,
  output logic         fd_way,

  output logic         st_rerr,
  output logic         busy
);

  localparam logic [2:0] CHECK  = 3'd0;
  localparam logic [2:0] QUERY  = 3'd1;
  localparam logic [2:0] RETRY  = 3'd2;
  localparam logic [2:0] READY  = 3'd3;
  localparam logic [2:0] ISSUED = 3'd4;

  // MISS TABLE
  logic [15:0]  entry_valid;
  logic [2:0]   entry_state [16];
  logic [1:0]   entry_stream [16];
  logic [1:0]   entry_slot [16];
  logic [12:0]  entry_granule [16];
  logic [31:0]  entry_addr [16];     // address bits 39:8
  logic [5:0]   entry_set [16];
  logic         entry_way [16];
  logic [3:0]   entry_received [16];
  logic [3:0]   entry_written [16];
  logic [15:0]  entry_older [16];    // bit j set when entry j was allocated earlier
  logic [4:0]   used_count;          // entries plus misses in setup

  // MISS SETUP PIPELINE
  logic         a_valid;
  logic [1:0]   a_stream;
  logic [1:0]   a_slot;
  logic         a_plane;
  logic [7:0]   a_tx;
  logic [7:0]   a_ty;
  logic [5:0]   a_set;
  logic         a_way;
  logic [31:0]  a_base;
  logic [4:0]   a_shift;
  logic [7:0]   a_width;
  logic [6:0]   a_granule_row;

  logic         b_valid;
  logic [1:0]   b_stream;
  logic [1:0]   b_slot;
  logic [7:0]   b_tx;
  logic [5:0]   b_set;
  logic         b_way;
  logic [31:0]  b_base;
  logic [31:0]  b_slot_offset;
  logic [11:0]  b_row_low;
  logic [11:0]  b_row_high;
  logic [10:0]  b_granule_low;
  logic [8:0]   b_granule_high;

  logic         c_valid;
  logic [1:0]   c_stream;
  logic [1:0]   c_slot;
  logic [5:0]   c_set;
  logic         c_way;
  logic [31:0]  c_base;
  logic [15:0]  c_tile_index;
  logic [12:0]  c_granule;

  logic         miss_accept;
  logic [31:0]  slot_offset;      // address bits 39:8
  logic [6:0]   granule_width;
  logic [3:0]   alloc_index;
  logic         entry_free;

  // VALIDITY CHECK
  logic         query_wait;          // query sent, response pending
  logic         query_discard;
  logic [3:0]   query_entry;
  logic [4:0]   retry_timer;
  logic [15:0]  check_ready;
  logic [15:0]  check_pick;
  logic [3:0]   check_index;

  // ISSUE
  logic [13:0]  bucket [4];
  logic [3:0]   bucket_ok;
  logic [15:0]  issue_ready;
  logic [15:0]  issue_pick;
  logic [3:0]   issue_index;
  logic         select_valid;
  logic [3:0]   select_entry;
  logic         issue_take;
  logic [1:0]   issue_stream;

  // READ DATA
  logic         beat_live;
  logic         beat_accept;
  logic         fill_done;

  // MISS SETUP

  assign mq_ready = (used_count != 5'd16) && !fab_reset_core;
  assign miss_accept = mq_valid && mq_ready;
  assign granule_width = cfg_w[7:1] + {6'd0, cfg_w[0]};

  always_ff @(posedge clk) begin
    if (!rst_n || fab_reset_core) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      a_valid <= miss_accept;
      b_valid <= a_valid;
      c_valid <= b_valid;
    end
  end

  // Stage A picks the stream's configuration and the granule row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_stream <= 2'd0;
      a_slot <= 2'd0;
      a_plane <= 1'b0;
      a_tx <= 8'd0;
      a_ty <= 8'd0;
      a_set <= 6'd0;
      a_way <= 1'b0;
      a_base <= 32'd0;
      a_shift <= 5'd0;
      a_width <= 8'd0;
      a_granule_row <= 7'd0;
    end else if (miss_accept) begin
      a_stream <= mq_stream;
      a_slot <= mq_slot;
      a_plane <= mq_plane;
      a_tx <= mq_tx;
      a_ty <= mq_ty;
      a_set <= mq_set;
      a_way <= mq_way;
      a_base <= cfg_base[40 * mq_stream + 8 +: 32];
      a_shift <= cfg_shift[5 * mq_stream +: 5];
      a_width <= cfg_w;
      a_granule_row <= mq_plane ? mq_ty[6:0] : mq_ty[7:1];
    end
  end

  // The chroma plane starts half a slot above the luma plane. SHIFT is at least 9 for any legal geometry, so the offset has no bits below 8.
  assign slot_offset = {29'd0, a_slot, a_plane} << (a_shift - 5'd9);

  // Stage B forms partial products and the slot offset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_stream <= 2'd0;
      b_slot <= 2'd0;
      b_tx <= 8'd0;
      b_set <= 6'd0;
      b_way <= 1'b0;
      b_base <= 32'd0;
      b_slot_offset <= 32'd0;
      b_row_low <= 12'd0;
      b_row_high <= 12'd0;
      b_granule_low <= 11'd0;
      b_granule_high <= 9'd0;
    end else if (a_valid) begin
      b_stream <= a_stream;
      b_slot <= a_slot;
      b_tx <= a_tx;
      b_set <= a_set;
      b_way <= a_way;
      b_base <= a_base;
      b_slot_offset <= slot_offset;
      b_row_low <= {4'd0, a_width} * {8'd0, a_ty[3:0]};
      b_row_high <= {4'd0, a_width} * {8'd0, a_ty[7:4]};
      b_granule_low <= {4'd0, granule_width} * {7'd0, a_granule_row[3:0]};
      b_granule_high <= {2'd0, granule_width} * {6'd0, a_granule_row[6:4]};
    end
  end

  // Stage C sums the tile index, granule and slot base.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_stream <= 2'd0;
      c_slot <= 2'd0;
      c_set <= 6'd0;
      c_way <= 1'b0;
      c_base <= 32'd0;
      c_tile_index <= 16'd0;
      c_granule <= 13'd0;
    end else if (b_valid) begin
      c_stream <= b_stream;
      c_slot <= b_slot;
      c_set <= b_set;
      c_way <= b_way;
      c_base <= b_base + b_slot_offset;
      c_tile_index <= {4'd0, b_row_low} + {b_row_high, 4'd0} + {8'd0, b_tx};
      c_granule <= {2'd0, b_granule_low} + {b_granule_high, 4'd0} + {6'd0, b_tx[7:1]};
    end
  end

  // ENTRY ALLOCATION

  always_comb begin
    alloc_index = 4'd0;
    entry_free = 1'b0;
    for (int entry = 15; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        alloc_index = entry[3:0];
        entry_free = 1'b1;
      end
    end
  end

  // VALIDITY CHECK SELECT

  always_comb begin
    for (int entry = 0; entry < 16; entry++)
      check_ready[entry] = entry_valid[entry] && entry_state[entry] == CHECK;
    for (int entry = 0; entry < 16; entry++)
      check_pick[entry] = check_ready[entry] && ((check_ready & entry_older[entry]) == 16'd0);
    check_index = 4'd0;
    for (int entry = 0; entry < 16; entry++) begin
      if (check_pick[entry])
        check_index = check_index | entry[3:0];
    end
  end

  // ISSUE SELECT

  always_comb begin
    for (int stream = 0; stream < 4; stream++)
      bucket_ok[stream] = bucket[stream][13:12] != 2'd0;
    for (int entry = 0; entry < 16; entry++)
      issue_ready[entry] = entry_valid[entry] && entry_state[entry] == READY && bucket_ok[entry_stream[entry]];
    for (int entry = 0; entry < 16; entry++)
      issue_pick[entry] = issue_ready[entry] && ((issue_ready & entry_older[entry]) == 16'd0);
    issue_index = 4'd0;
    for (int entry = 0; entry < 16; entry++) begin
      if (issue_pick[entry])
        issue_index = issue_index | entry[3:0];
    end
  end

  // One read is selected while the AR register is empty, and loaded the cycle after.
  assign issue_take = !select_valid && !ar_valid && (issue_ready != 16'd0) && !fab_reset_core;
  assign issue_stream = entry_stream[issue_index];

  // READ DATA

  assign beat_live = entry_valid[r_id] && entry_state[r_id] == ISSUED;
  assign r_ready = fb_ready && !fab_reset_core;
  assign beat_accept = r_valid && r_ready;

  assign fb_valid = r_valid && beat_live && !fab_reset_core;
  assign fb_set = entry_set[r_id];
  assign fb_way = entry_way[r_id];
  assign fb_row = entry_received[r_id];
  assign fb_entry = r_id;
  assign fb_data = r_data;

  assign fill_done = fw_valid && entry_written[fw_entry] == 4'd15;

  // MISS TABLE UPDATE

  always_ff @(posedge clk) begin
    if (!rst_n || fab_reset_core) begin
      entry_valid <= 16'd0;
      for (int entry = 0; entry < 16; entry++) begin
        entry_state[entry] <= CHECK;
        entry_stream[entry] <= 2'd0;
        entry_slot[entry] <= 2'd0;
        entry_granule[entry] <= 13'd0;
        entry_addr[entry] <= 32'd0;
        entry_set[entry] <= 6'd0;
        entry_way[entry] <= 1'b0;
        entry_received[entry] <= 4'd0;
        entry_written[entry] <= 4'd0;
        entry_older[entry] <= 16'd0;
      end
    end else begin
      for (int entry = 0; entry < 16; entry++) begin
        if (c_valid && alloc_index == entry[3:0]) begin
          entry_valid[entry] <= 1'b1;
          entry_state[entry] <= CHECK;
          entry_stream[entry] <= c_stream;
          entry_slot[entry] <= c_slot;
          entry_granule[entry] <= c_granule;
          entry_addr[entry] <= c_base + {16'd0, c_tile_index};
          entry_set[entry] <= c_set;
          entry_way[entry] <= c_way;
          entry_received[entry] <= 4'd0;
          entry_written[entry] <= 4'd0;
          entry_older[entry] <= entry_valid & ~(fill_done ? (16'd1 << fw_entry) : 16'd0);
        end else if (c_valid) begin
          entry_older[entry][alloc_index] <= 1'b0;
        end

        if (check_pick[entry] && !vq_valid && !query_wait)
          entry_state[entry] <= QUERY;
        if (vr_valid && !query_discard && query_entry == entry[3:0])
          entry_state[entry] <= vr_set ? READY : RETRY;
        if (retry_timer == 5'd0 && entry_state[entry] == RETRY)
          entry_state[entry] <= CHECK;
        if (issue_take && issue_pick[entry])
          entry_state[entry] <= ISSUED;

        if (beat_accept && beat_live && r_id == entry[3:0])
          entry_received[entry] <= entry_received[entry] + 4'd1;

        if (fw_valid && fw_entry == entry[3:0])
          entry_written[entry] <= entry_written[entry] + 4'd1;
        if (fill_done && fw_entry == entry[3:0])
          entry_valid[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fab_reset_core)
      used_count <= 5'd0;
    else if (miss_accept && !fill_done)
      used_count <= used_count + 5'd1;
    else if (!miss_accept && fill_done)
      used_count <= used_count - 5'd1;
  end

  // VALIDITY QUERY

  // A query in flight when the fabric resets is still answered by ring control, so its response is thrown away rather than lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vq_valid <= 1'b0;
      vq_stream <= 2'd0;
      vq_slot <= 2'd0;
      vq_granule <= 13'd0;
      query_entry <= 4'd0;
      query_wait <= 1'b0;
      query_discard <= 1'b0;
      retry_timer <= 5'd0;
    end else begin
      retry_timer <= retry_timer + 5'd1;

      if (vq_valid && vq_ready) begin
        vq_valid <= 1'b0;
        query_wait <= 1'b1;
      end else if (!vq_valid && !query_wait && (check_ready != 16'd0) && !fab_reset_core) begin
        vq_valid <= 1'b1;
        vq_stream <= entry_stream[check_index];
        vq_slot <= entry_slot[check_index];
        vq_granule <= entry_granule[check_index];
        query_entry <= check_index;
        query_discard <= 1'b0;
      end

      if (vr_valid)
        query_wait <= 1'b0;

      if (fab_reset_core && (vq_valid || query_wait))
        query_discard <= 1'b1;
    end
  end

  // TOKEN BUCKETS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stream = 0; stream < 4; stream++)
        bucket[stream] <= 14'h3fff;
    end else begin
      for (int stream = 0; stream < 4; stream++) begin
        if (issue_take && issue_stream == stream[1:0])
          bucket[stream] <= saturate({1'b0, bucket[stream]} - 15'd4096 + {7'd0, cfg_rate[8 * stream +: 8]});
        else
          bucket[stream] <= saturate({1'b0, bucket[stream]} + {7'd0, cfg_rate[8 * stream +: 8]});
      end
    end
  end

  function automatic logic [13:0] saturate(input logic [14:0] value);
    saturate = value[14] ? 14'h3fff : value[13:0];
  endfunction

  // READ ADDRESS

  always_ff @(posedge clk) begin
    if (!rst_n || fab_reset_core) begin
      select_valid <= 1'b0;
      select_entry <= 4'd0;
      ar_valid <= 1'b0;
      ar_id <= 4'd0;
      ar_addr <= 40'd0;
    end else begin
      if (issue_take) begin
        select_valid <= 1'b1;
        select_entry <= issue_index;
      end else if (select_valid) begin
        select_valid <= 1'b0;
      end

      if (select_valid) begin
        ar_valid <= 1'b1;
        ar_id <= select_entry;
        ar_addr <= {entry_addr[select_entry], 8'd0};
      end else if (ar_ready) begin
        ar_valid <= 1'b0;
      end
    end
  end

  // FILL DONE AND STATUS

  always_ff @(posedge clk) begin
    if (!rst_n || fab_reset_core) begin
      fd_valid <= 1'b0;
      fd_set <= 6'd0;
      fd_way <= 1'b0;
      st_rerr <= 1'b0;
    end else begin
      fd_valid <= fill_done;
      fd_set <= entry_set[fw_entry];
      fd_way <= entry_way[fw_entry];
      st_rerr <= beat_accept && (r_resp != 2'b00);
    end
  end

  assign busy = (used_count != 5'd0) || vq_valid || query_wait || select_valid || ar_valid || fd_valid;

  // ASSERTIONS

  assert property (@(posedge clk) disable iff (!rst_n) !(c_valid && !entry_free));
  assert property (@(posedge clk) disable iff (!rst_n) !(beat_accept && beat_live && (r_last != (fb_row == 4'd15))));

endmodule
