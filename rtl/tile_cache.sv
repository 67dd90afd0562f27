// Two-way tile cache: tag lookup, line state, fill buffer and the bank read port.
module tile_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_reset_core,

  // LOOKUP
  input  logic         lk_valid,
  input  logic [1:0]   lk_stream,
  input  logic [1:0]   lk_slot,
  input  logic         lk_plane,
  input  logic [7:0]   lk_tx,
  input  logic [7:0]   lk_ty,
  output logic         lk_done,
  output logic [5:0]   lk_set,
  output logic         lk_way,

  // UNPIN AND LINE STATE
  input  logic         up_valid,
  input  logic [5:0]   up_set,
  input  logic         up_way,
  output logic [127:0] line_filled,   // index {set, way}

  // FRAME START DROP
  input  logic         drop_valid,
  output logic         drop_ready,
  input  logic [1:0]   drop_stream,
  input  logic [1:0]   drop_slot,

  // BANK READ PORT
  input  logic [3:0]   rd_en,
  input  logic [3:0]   rd_way,
  input  logic [31:0]  rd_addr,
  output logic [511:0] rd_data,
  output logic         fill_write_valid,
  output logic [1:0]   fill_write_bank,
  output logic         fill_write_way,

  // MISSES
  output logic         mq_valid,
  input  logic         mq_ready,
  output logic [1:0]   mq_stream,
  output logic [1:0]   mq_slot,
  output logic         mq_plane,
  output logic [7:0]   mq_tx,
  output logic [7:0]   mq_ty,
  output logic [5:0]   mq_set,
  output logic         mq_way,

  // FILL BEATS
  input  logic         fb_valid,
  output logic         fb_ready,
  input  logic [5:0]   fb_set,
  input  logic         fb_way,
  input  logic [3:0]   fb_row,
  input  logic [3:0]   fb_entry,
  input  logic [127:0] fb_data,
  output logic         fw_valid,
  output logic [3:0]   fw_entry,
  input  logic         fd_valid,
  input  logic [5:0]   fd_set,
  input  logic         fd_way,

  output logic         busy
);

  // LINE STATE
  logic [127:0] line_valid;
  logic [3:0]   line_pins [128];
  logic [3:0]   line_owner [128];   // {stream, slot}
  logic [63:0]  set_lru;            // least recently used way

  // LOOKUP PIPELINE
  logic         s1_valid;
  logic [5:0]   s1_set;
  logic [20:0]  s1_tag;
  logic         s2_valid;
  logic [5:0]   s2_set;
  logic [20:0]  s2_tag;
  logic         s2_hit;
  logic         s2_way;
  logic         s2_blocked;
  logic         s2_unpin_seen;
  logic         lookup_wait;

  logic [5:0]   request_set;
  logic [20:0]  request_tag;
  logic         lookup_start;
  logic         allocate;
  logic         s2_complete;

  // TAG MACROS
  logic [1:0]   tag_ce;
  logic [1:0]   tag_we;
  logic [5:0]   tag_addr;
  logic [27:0]  tag_wdata;
  logic [27:0]  tag_rdata [2];

  // L1 COMPARE
  logic [6:0]   s1_line0;
  logic [6:0]   s1_line1;
  logic         hit0;
  logic         hit1;
  logic         free0;
  logic         free1;
  logic         victim_way;

  // FILL BUFFER
  logic [7:0]   fill_valid;
  logic [127:0] fill_data [8];
  logic [5:0]   fill_set [8];
  logic         fill_way [8];
  logic [3:0]   fill_row [8];
  logic [3:0]   fill_entry [8];
  logic [7:0]   fill_older [8];     // bit j set when entry j arrived earlier

  logic [7:0]   read_busy;          // index {bank, way}
  logic [2:0]   fill_macro [8];
  logic [7:0]   fill_free;
  logic [7:0]   fill_oldest;
  logic [7:0]   fill_free_oldest;
  logic [7:0]   fill_pick;
  logic         fill_load;
  logic [2:0]   pick_macro;
  logic [7:0]   pick_addr;
  logic [127:0] pick_data;
  logic [3:0]   pick_entry;
  logic [2:0]   insert_index;
  logic         insert;

  // FILL WRITE STAGE
  logic [7:0]   fill_write_select;  // one-hot {bank, way}
  logic [7:0]   fill_write_addr;
  logic [127:0] fill_write_data;
  logic [3:0]   fill_write_entry;

  // DATA MACROS
  logic [7:0]   data_ce;
  logic [7:0]   data_we;
  logic [7:0]   data_addr [8];
  logic [127:0] data_rdata [8];
  logic [3:0]   rd_way_q;

  // CHECKS
  logic [3:0]   s2_pins;
  logic [3:0]   unpin_pins;

  // LOOKUP START

  assign request_set = {lk_plane, lk_ty[0], lk_tx[0], lk_stream[1] ^ lk_ty[1], lk_stream[0] ^ lk_tx[1], lk_tx[2] ^ lk_ty[2]};
  assign request_tag = {lk_stream, lk_slot, lk_plane, lk_tx, lk_ty};

  // Only one lookup is in the pipeline at a time, so the L2 tag write never meets an L0 tag read.
  assign lookup_start = lk_valid && !s1_valid && !s2_valid && !lookup_wait && !fab_reset_core;

  assign allocate = s2_valid && !s2_hit && !s2_blocked && mq_ready && !fab_reset_core;
  assign s2_complete = s2_valid && (s2_hit || s2_blocked || mq_ready);

  assign lk_done = s2_valid && (s2_hit || allocate) && !fab_reset_core;
  assign lk_set = s2_set;
  assign lk_way = s2_way;

  assign drop_ready = !s1_valid && !s2_valid && !fab_reset_core;

  // TAG MACROS

  assign tag_addr = s2_valid ? s2_set : request_set;
  assign tag_wdata = {7'd0, s2_tag};

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      tag_we[way] = allocate && (s2_way == way[0]);
      tag_ce[way] = lookup_start || tag_we[way];
    end
  end

  for (genvar way = 0; way < 2; way++) begin : g_tag
    sram_64x28 u_tag (
      .clk   (clk),
      .ce    (tag_ce[way]),
      .we    (tag_we[way]),
      .addr  (tag_addr),
      .wdata (tag_wdata),
      .rdata (tag_rdata[way])
    );
  end

  // L1 TAG COMPARE AND VICTIM

  assign s1_line0 = {s1_set, 1'b0};
  assign s1_line1 = {s1_set, 1'b1};

  assign hit0 = line_valid[s1_line0] && (tag_rdata[0][20:0] == s1_tag);
  assign hit1 = line_valid[s1_line1] && (tag_rdata[1][20:0] == s1_tag);

  assign free0 = line_pins[s1_line0] == 4'd0;
  assign free1 = line_pins[s1_line1] == 4'd0;

  // Prefer an empty way, then the LRU way when both are unpinned.
  always_comb begin
    if (free0 && free1)
      victim_way = (line_valid[s1_line0] && line_valid[s1_line1]) ? set_lru[s1_set] : line_valid[s1_line0];
    else
      victim_way = free1;
  end

  // LOOKUP PIPELINE REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n || fab_reset_core) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      lookup_wait <= 1'b0;
      s1_set <= 6'd0;
      s1_tag <= 21'd0;
      s2_set <= 6'd0;
      s2_tag <= 21'd0;
      s2_hit <= 1'b0;
      s2_way <= 1'b0;
      s2_blocked <= 1'b0;
      s2_unpin_seen <= 1'b0;
    end else begin
      s1_valid <= lookup_start;
      if (lookup_start) begin
        s1_set <= request_set;
        s1_tag <= request_tag;
      end

      if (s1_valid) begin
        s2_valid <= 1'b1;
        s2_set <= s1_set;
        s2_tag <= s1_tag;
        s2_hit <= hit0 || hit1;
        s2_way <= (hit0 || hit1) ? hit1 : victim_way;
        s2_blocked <= !(hit0 || hit1) && !(free0 || free1);
        s2_unpin_seen <= up_valid;
      end else if (s2_complete) begin
        s2_valid <= 1'b0;
      end

      // A blocked lookup sleeps until the next unpin. An unpin during L1 or L2 may already have freed the way, so it retries at once.
      if (s2_valid && s2_blocked)
        lookup_wait <= !s2_unpin_seen && !up_valid;
      else if (up_valid)
        lookup_wait <= 1'b0;
    end
  end

  // MISS REQUEST

  assign mq_valid = s2_valid && !s2_hit && !s2_blocked;
  assign mq_stream = s2_tag[20:19];
  assign mq_slot = s2_tag[18:17];
  assign mq_plane = s2_tag[16];
  assign mq_tx = s2_tag[15:8];
  assign mq_ty = s2_tag[7:0];
  assign mq_set = s2_set;
  assign mq_way = s2_way;

  // LINE STATE UPDATE

  always_ff @(posedge clk) begin
    if (!rst_n || fab_reset_core) begin
      line_valid <= 128'd0;
      line_filled <= 128'd0;
      set_lru <= 64'd0;
      for (int line = 0; line < 128; line++) begin
        line_pins[line] <= 4'd0;
        line_owner[line] <= 4'd0;
      end
    end else begin
      for (int line = 0; line < 128; line++) begin
        // The prefetch holds a frame start until no block that reads the dropped slot is left, so the drop needs no pin check.
        if (drop_valid && drop_ready && line_owner[line] == {drop_stream, drop_slot})
          line_valid[line] <= 1'b0;

        if (allocate && line[6:0] == {s2_set, s2_way}) begin
          line_valid[line] <= 1'b1;
          line_filled[line] <= 1'b0;
          line_owner[line] <= s2_tag[20:17];
        end

        if (fd_valid && line[6:0] == {fd_set, fd_way})
          line_filled[line] <= 1'b1;

        case ({lk_done && line[6:0] == {s2_set, s2_way}, up_valid && line[6:0] == {up_set, up_way}})
          2'b10:   line_pins[line] <= line_pins[line] + 4'd1;
          2'b01:   line_pins[line] <= line_pins[line] - 4'd1;
          default: line_pins[line] <= line_pins[line];
        endcase
      end

      if (lk_done)
        set_lru[s2_set] <= !s2_way;
    end
  end

  // FILL BUFFER SELECT
  // The pick for the next cycle avoids the macros read in this cycle, because consecutive beats mostly read the same macros.

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_busy[2 * bank] = rd_en[bank] && !rd_way[bank];
      read_busy[2 * bank + 1] = rd_en[bank] && rd_way[bank];
    end
  end

  // Row r of tile column tx sits in bank (r + 2*tx) mod 4, and tx[0] is set bit 3.
  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      fill_macro[entry] = {fill_row[entry][1] ^ fill_set[entry][3], fill_row[entry][0], fill_way[entry]};
      fill_free[entry] = fill_valid[entry] && !read_busy[fill_macro[entry]];
    end
  end

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      fill_oldest[entry] = fill_valid[entry] && ((fill_valid & fill_older[entry]) == 8'd0);
      fill_free_oldest[entry] = fill_free[entry] && ((fill_free & fill_older[entry]) == 8'd0);
    end
  end

  // A fill into a macro that the lanes are reading costs them a cycle, so such an entry is forced
  // only once the buffer is full. Otherwise it waits for its macro to fall idle.
  assign fill_load = (fill_free != 8'd0) || (fill_valid == 8'hff);
  assign fill_pick = (fill_free != 8'd0) ? fill_free_oldest : (fill_valid == 8'hff) ? fill_oldest : 8'd0;

  always_comb begin
    pick_macro = 3'd0;
    pick_addr = 8'd0;
    pick_data = 128'd0;
    pick_entry = 4'd0;
    for (int entry = 0; entry < 8; entry++) begin
      if (fill_pick[entry]) begin
        pick_macro = pick_macro | fill_macro[entry];
        pick_addr = pick_addr | {fill_set[entry], fill_row[entry][3:2]};
        pick_data = pick_data | fill_data[entry];
        pick_entry = pick_entry | fill_entry[entry];
      end
    end
  end

  // FILL BUFFER INSERT

  assign fb_ready = (fill_valid != 8'hff) && !fab_reset_core;
  assign insert = fb_valid && fb_ready;

  always_comb begin
    insert_index = 3'd0;
    for (int entry = 7; entry >= 0; entry--) begin
      if (!fill_valid[entry])
        insert_index = entry[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fab_reset_core) begin
      fill_valid <= 8'd0;
      for (int entry = 0; entry < 8; entry++) begin
        fill_data[entry] <= 128'd0;
        fill_set[entry] <= 6'd0;
        fill_way[entry] <= 1'b0;
        fill_row[entry] <= 4'd0;
        fill_entry[entry] <= 4'd0;
        fill_older[entry] <= 8'd0;
      end
    end else begin
      for (int entry = 0; entry < 8; entry++) begin
        if (fill_pick[entry])
          fill_valid[entry] <= 1'b0;
        if (insert && insert_index == entry[2:0]) begin
          fill_valid[entry] <= 1'b1;
          fill_data[entry] <= fb_data;
          fill_set[entry] <= fb_set;
          fill_way[entry] <= fb_way;
          fill_row[entry] <= fb_row;
          fill_entry[entry] <= fb_entry;
          fill_older[entry] <= fill_valid & ~fill_pick;
        end else if (insert) begin
          fill_older[entry][insert_index] <= 1'b0;
        end
      end
    end
  end

  // FILL WRITE STAGE
  // The stage writes in the cycle after it loads, whatever the reader does, so the macro pins see only flops and a 2:1 mux.

  always_ff @(posedge clk) begin
    if (!rst_n || fab_reset_core) begin
      fill_write_valid <= 1'b0;
      fill_write_bank <= 2'd0;
      fill_write_way <= 1'b0;
      fill_write_select <= 8'd0;
      fill_write_addr <= 8'd0;
      fill_write_data <= 128'd0;
      fill_write_entry <= 4'd0;
    end else begin
      fill_write_valid <= fill_load;
      for (int macro = 0; macro < 8; macro++)
        fill_write_select[macro] <= fill_load && (pick_macro == macro[2:0]);
      if (fill_load) begin
        fill_write_bank <= pick_macro[2:1];
        fill_write_way <= pick_macro[0];
        fill_write_addr <= pick_addr;
        fill_write_data <= pick_data;
        fill_write_entry <= pick_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fab_reset_core) begin
      fw_valid <= 1'b0;
      fw_entry <= 4'd0;
    end else begin
      fw_valid <= fill_write_valid;
      fw_entry <= fill_write_entry;
    end
  end

  // DATA MACROS
  // A fill write takes its macro from a read of the same cycle. The reader sees the write stage and retries that beat.

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      data_we[macro] = fill_write_select[macro];
      data_ce[macro] = read_busy[macro] || fill_write_select[macro];
      data_addr[macro] = fill_write_select[macro] ? fill_write_addr : rd_addr[8 * (macro / 2) +: 8];
    end
  end

  for (genvar macro = 0; macro < 8; macro++) begin : g_data
    sram_256x128 u_data (
      .clk   (clk),
      .ce    (data_ce[macro]),
      .we    (data_we[macro]),
      .addr  (data_addr[macro]),
      .wdata (fill_write_data),
      .rdata (data_rdata[macro])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_way_q <= 4'd0;
    else
      rd_way_q <= rd_way;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      rd_data[128 * bank +: 128] = rd_way_q[bank] ? data_rdata[2 * bank + 1] : data_rdata[2 * bank];
  end

  // BUSY

  assign busy = s1_valid || s2_valid || lookup_wait || (fill_valid != 8'd0) || fill_write_valid || fw_valid;

  // ASSERTIONS

  assert property (@(posedge clk) disable iff (!rst_n) !(lookup_start && (tag_we != 2'b00)));
  assert property (@(posedge clk) disable iff (!rst_n) (fill_pick & (fill_pick - 8'd1)) == 8'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !fill_load || fill_pick != 8'd0);
  assign s2_pins = line_pins[{s2_set, s2_way}];
  assign unpin_pins = line_pins[{up_set, up_way}];

  assert property (@(posedge clk) disable iff (!rst_n) !(lk_done && s2_pins == 4'd15));
  assert property (@(posedge clk) disable iff (!rst_n) !(up_valid && unpin_pins == 4'd0));
  assert property (@(posedge clk) disable iff (!rst_n) !(allocate && s2_pins != 4'd0));

endmodule
