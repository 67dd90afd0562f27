// Reference window reads and 2 x 5 sample extraction for each input beat.
module ref_reader #(
  parameter int LANES = 4,
  parameter int HOLD = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 fab_reset_core,
  input  logic [7:0]           cfg_w,
  input  logic [7:0]           cfg_h,

  // BEATS FROM THE PIXEL INPUT
  input  logic                 beat_valid,
  output logic                 beat_ready,
  input  logic [31:0]          beat_data,
  input  logic [6:0]           beat_index,
  input  logic                 beat_use_ref,
  input  logic [7:0]           beat_bx,
  input  logic [7:0]           beat_by,
  input  logic [11:0]          beat_mvx,
  input  logic [11:0]          beat_mvy,
  input  logic [3:0]           beat_tile_odd,
  input  logic [23:0]          beat_lset,
  input  logic [3:0]           beat_lway,
  input  logic [23:0]          beat_cset,
  input  logic [3:0]           beat_cway,

  // TILE DATA READ PORT
  output logic [3:0]           rd_en,
  output logic [3:0]           rd_way,
  output logic [31:0]          rd_addr,
  input  logic [511:0]         rd_data,
  input  logic                 fill_write_valid,
  input  logic [1:0]           fill_write_bank,
  input  logic                 fill_write_way,
  output logic                 tk_release,

  // REFERENCE SAMPLES TO THE LANES
  output logic [LANES/4-1:0]   ref_valid,
  output logic                 ref_pass,
  output logic [39:0]          ref_row0,
  output logic [39:0]          ref_row1,
  output logic [31:0]          ref_cur,
  output logic [1:0]           ref_frac_x,
  output logic [1:0]           ref_frac_y,
  input  logic [LANES/4-1:0]   hold_pop
);

  localparam int GROUPS = LANES / 4;

  logic advance;
  logic go;

  assign beat_ready = advance;

  // PLANE LIMITS
  logic [7:0]  width_less;
  logic [7:0]  height_less;
  logic [11:0] luma_last_x;
  logic [11:0] luma_last_y;
  logic [11:0] chroma_last_x;
  logic [11:0] chroma_last_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_less <= '0;
      height_less <= '0;
    end else begin
      width_less <= cfg_w - 8'd1;
      height_less <= cfg_h - 8'd1;
    end
  end

  assign luma_last_x = {width_less, 4'hf};
  assign luma_last_y = {height_less, 4'hf};
  assign chroma_last_x = {1'b0, width_less, 3'h7};
  assign chroma_last_y = {1'b0, height_less, 3'h7};

  // STAGE A: SAMPLE POSITIONS
  logic               beat_luma;
  logic               beat_cr;
  logic [3:0]         offset_x;
  logic [3:0]         offset_y;
  logic signed [13:0] base_x;
  logic signed [13:0] base_y;
  logic [23:0]        plane_set;
  logic [3:0]         plane_way;
  logic [GROUPS-1:0]  beat_group;

  assign beat_luma = !beat_index[6];
  assign beat_cr = beat_index[6] && beat_index[4];
  assign offset_x = beat_luma ? {beat_index[3:2], 2'b00} : {1'b0, beat_index[2], 2'b00};
  assign offset_y = beat_luma ? {beat_index[5:4], beat_index[1:0]} : {1'b0, beat_index[3], beat_index[1:0]};
  assign base_x = beat_luma ? {2'b00, beat_bx, 4'h0} + {{4{beat_mvx[11]}}, beat_mvx[11:2]} : {3'b000, beat_bx, 3'h0} + {{5{beat_mvx[11]}}, beat_mvx[11:3]};
  assign base_y = beat_luma ? {2'b00, beat_by, 4'h0} + {{4{beat_mvy[11]}}, beat_mvy[11:2]} : {3'b000, beat_by, 3'h0} + {{5{beat_mvy[11]}}, beat_mvy[11:3]};
  assign plane_set = beat_luma ? beat_lset : beat_cset;
  assign plane_way = beat_luma ? beat_lway : beat_cway;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      beat_group[g] = 32'(beat_index[6:2]) % GROUPS == g;
    end
  end

  logic               a_valid;
  logic               a_use;
  logic               a_luma;
  logic               a_cr;
  logic               a_last;
  logic [GROUPS-1:0]  a_group;
  logic [31:0]        a_data;
  logic [1:0]         a_frac_x;
  logic [1:0]         a_frac_y;
  logic               a_odd_x;
  logic               a_odd_y;
  logic [23:0]        a_set;
  logic [3:0]         a_way;
  logic signed [13:0] a_col [5];
  logic signed [13:0] a_row [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_use <= 1'b0;
    end else if (advance) begin
      a_valid <= beat_valid;
      a_use <= beat_use_ref && !fab_reset_core;
    end else if (fab_reset_core) begin
      a_use <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_luma <= 1'b0;
      a_cr <= 1'b0;
      a_last <= 1'b0;
      a_group <= '0;
      a_data <= '0;
      a_frac_x <= '0;
      a_frac_y <= '0;
      a_odd_x <= 1'b0;
      a_odd_y <= 1'b0;
      a_set <= '0;
      a_way <= '0;
      for (int j = 0; j < 5; j++) begin
        a_col[j] <= '0;
      end
      for (int i = 0; i < 2; i++) begin
        a_row[i] <= '0;
      end
    end else if (advance) begin
      a_luma <= beat_luma;
      a_cr <= beat_cr;
      a_last <= beat_index == 7'd95;
      a_group <= beat_group;
      a_data <= beat_data;
      a_frac_x <= beat_luma ? beat_mvx[1:0] : beat_mvx[2:1];
      a_frac_y <= beat_luma ? beat_mvy[1:0] : beat_mvy[2:1];
      a_odd_x <= beat_luma ? beat_tile_odd[3] : beat_tile_odd[1];
      a_odd_y <= beat_luma ? beat_tile_odd[2] : beat_tile_odd[0];
      a_set <= plane_set;
      a_way <= plane_way;
      for (int j = 0; j < 5; j++) begin
        a_col[j] <= base_x + 14'(offset_x) + 14'(j);
      end
      for (int i = 0; i < 2; i++) begin
        a_row[i] <= base_y + 14'(offset_y) + 14'(i);
      end
    end
  end

  // STAGE B: EDGE CLAMP AND TILE COORDINATES
  function automatic logic [11:0] clamp(input logic signed [13:0] position, input logic [11:0] last);
    if (position[13]) begin
      clamp = '0;
    end else if (position[12:0] > {1'b0, last}) begin
      clamp = last;
    end else begin
      clamp = position[11:0];
    end
  endfunction

  logic [11:0] col_clamped [5];
  logic [11:0] row_clamped [2];

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      col_clamped[j] = clamp(a_col[j], a_luma ? luma_last_x : chroma_last_x);
    end
    for (int i = 0; i < 2; i++) begin
      row_clamped[i] = clamp(a_row[i], a_luma ? luma_last_y : chroma_last_y);
    end
  end

  logic              b_valid;
  logic              b_use;
  logic              b_last;
  logic [GROUPS-1:0] b_group;
  logic [31:0]       b_data;
  logic [1:0]        b_frac_x;
  logic [1:0]        b_frac_y;
  logic [23:0]       b_set;
  logic [3:0]        b_way;
  logic [4:0]        b_col_odd;       // tile column parity of each column
  logic [1:0]        b_side_right;    // columns 0 and 4 lie in the right tile of the window
  logic [3:0]        b_byte [5];
  logic [1:0]        b_row_lower;     // row lies in the lower tile of the window
  logic [3:0]        b_row_in_tile [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_use <= 1'b0;
    end else if (advance) begin
      b_valid <= a_valid;
      b_use <= a_use && !fab_reset_core;
    end else if (fab_reset_core) begin
      b_use <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_last <= 1'b0;
      b_group <= '0;
      b_data <= '0;
      b_frac_x <= '0;
      b_frac_y <= '0;
      b_set <= '0;
      b_way <= '0;
      b_col_odd <= '0;
      b_side_right <= '0;
      for (int j = 0; j < 5; j++) begin
        b_byte[j] <= '0;
      end
      b_row_lower <= '0;
      for (int i = 0; i < 2; i++) begin
        b_row_in_tile[i] <= '0;
      end
    end else if (advance) begin
      b_last <= a_last;
      b_group <= a_group;
      b_data <= a_data;
      b_frac_x <= a_frac_x;
      b_frac_y <= a_frac_y;
      b_set <= a_set;
      b_way <= a_way;
      for (int j = 0; j < 5; j++) begin
        b_col_odd[j] <= a_luma ? col_clamped[j][4] : col_clamped[j][3];
        b_byte[j] <= a_luma ? col_clamped[j][3:0] : {col_clamped[j][2:0], a_cr};
      end
      b_side_right[0] <= (a_luma ? col_clamped[0][4] : col_clamped[0][3]) ^ a_odd_x;
      b_side_right[1] <= (a_luma ? col_clamped[4][4] : col_clamped[4][3]) ^ a_odd_x;
      for (int i = 0; i < 2; i++) begin
        b_row_lower[i] <= row_clamped[i][4] ^ a_odd_y;
        b_row_in_tile[i] <= row_clamped[i][3:0];
      end
    end
  end

  // STAGE C: BANK REQUESTS
  // Requests are numbered 2*row + side, where side 0 is the tile of column 0 and side 1 the tile of column 4.
  logic [1:0] request_bank [4];
  logic [7:0] request_addr [4];
  logic       request_way [4];
  logic [3:0] bank_en;
  logic [7:0] bank_addr [4];
  logic [3:0] bank_way;
  logic [1:0][4:0][1:0] sample_bank;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic       row;
      logic       side_column;
      logic [1:0] tile;
      row = q[1];
      side_column = q[0];
      tile = {b_row_lower[row], b_side_right[side_column]};
      request_bank[q] = {b_row_in_tile[row][1] ^ (side_column ? b_col_odd[4] : b_col_odd[0]), b_row_in_tile[row][0]};
      request_addr[q] = {b_set[6*tile +: 6], b_row_in_tile[row][3:2]};
      request_way[q] = b_way[tile];
    end
    for (int b = 0; b < 4; b++) begin
      bank_en[b] = 1'b0;
      bank_addr[b] = '0;
      bank_way[b] = 1'b0;
      for (int q = 0; q < 4; q++) begin
        if (request_bank[q] == 2'(b)) begin
          bank_en[b] = b_use;
          bank_addr[b] = request_addr[q];
          bank_way[b] = request_way[q];
        end
      end
    end
    for (int j = 0; j < 5; j++) begin
      sample_bank[0][j] = {b_row_in_tile[0][1] ^ b_col_odd[j], b_row_in_tile[0][0]};
      sample_bank[1][j] = {b_row_in_tile[1][1] ^ b_col_odd[j], b_row_in_tile[1][0]};
    end
  end

  logic              rs_valid;
  logic              rs_use;
  logic              rs_last;
  logic [GROUPS-1:0] rs_group;
  logic [31:0]       rs_data;
  logic [1:0]        rs_frac_x;
  logic [1:0]        rs_frac_y;
  logic [1:0][4:0][1:0] rs_sample_bank;
  logic [3:0]        rs_byte [5];

  // The read port is driven straight from these flops, so they are cleared whenever no read is wanted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
      rs_use <= 1'b0;
      rd_en <= '0;
    end else if (advance) begin
      rs_valid <= b_valid;
      rs_use <= b_use && !fab_reset_core;
      rd_en <= bank_en & {4{b_valid && !fab_reset_core}};
    end else if (fab_reset_core) begin
      rs_use <= 1'b0;
      rd_en <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_last <= 1'b0;
      rs_group <= '0;
      rs_data <= '0;
      rs_frac_x <= '0;
      rs_frac_y <= '0;
      rd_way <= '0;
      rd_addr <= '0;
      rs_sample_bank <= '0;
      for (int j = 0; j < 5; j++) begin
        rs_byte[j] <= '0;
      end
    end else if (advance) begin
      rs_last <= b_last;
      rs_group <= b_group;
      rs_data <= b_data;
      rs_frac_x <= b_frac_x;
      rs_frac_y <= b_frac_y;
      rd_way <= bank_way;
      for (int b = 0; b < 4; b++) begin
        rd_addr[8*b +: 8] <= bank_addr[b];
      end
      rs_sample_bank <= sample_bank;
      for (int j = 0; j < 5; j++) begin
        rs_byte[j] <= b_byte[j];
      end
    end
  end

  // ISSUE AND CREDITS
  // Every beat takes a credit, because pass-through beats also occupy the lanes' hold buffers.
  // A fill write takes its macro from a read in the same cycle, so a beat that reads that macro stays and retries.
  logic       read_needed;
  logic       read_blocked;
  logic       credit;
  logic [4:0] credit_used;
  logic [4:0] credit_next;
  logic [4:0] pop_count;

  assign read_needed = rs_use && !fab_reset_core;
  assign read_blocked = fill_write_valid && rd_en[fill_write_bank] && (rd_way[fill_write_bank] == fill_write_way);
  assign go = rs_valid && credit && (!read_needed || !read_blocked);
  assign advance = !rs_valid || go;

  always_comb begin
    pop_count = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pop_count = pop_count + 5'(hold_pop[g]);
    end
  end

  assign credit_next = credit_used + 5'(go) - pop_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_used <= '0;
      credit <= 1'b0;
    end else begin
      credit_used <= credit_next;
      credit <= credit_next < 5'(HOLD);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tk_release <= 1'b0;
    end else begin
      tk_release <= go && rs_last && read_needed;
    end
  end

  // STAGE D: READ DATA AND EXTRACTION
  logic              d_valid;
  logic              d_use;
  logic [GROUPS-1:0] d_group;
  logic [31:0]       d_data;
  logic [1:0]        d_frac_x;
  logic [1:0]        d_frac_y;
  logic [1:0][4:0][1:0] d_sample_bank;
  logic [3:0]        d_byte [5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_use <= 1'b0;
      d_group <= '0;
      d_data <= '0;
      d_frac_x <= '0;
      d_frac_y <= '0;
      d_sample_bank <= '0;
      for (int j = 0; j < 5; j++) begin
        d_byte[j] <= '0;
      end
    end else if (go) begin
      d_use <= read_needed;
      d_group <= rs_group;
      d_data <= rs_data;
      d_frac_x <= rs_frac_x;
      d_frac_y <= rs_frac_y;
      d_sample_bank <= rs_sample_bank;
      for (int j = 0; j < 5; j++) begin
        d_byte[j] <= rs_byte[j];
      end
    end
  end

  // Bytes are picked per bank first, so that the late read data passes one 16:1 and one 4:1 mux.
  logic [7:0] bank_byte [4][5];
  logic [7:0] sample [2][5];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < 5; j++) begin
        bank_byte[b][j] = rd_data[128*b + 8*d_byte[j] +: 8];
      end
    end
    for (int j = 0; j < 5; j++) begin
      sample[0][j] = bank_byte[d_sample_bank[0][j]][j];
      sample[1][j] = bank_byte[d_sample_bank[1][j]][j];
    end
  end

  // Pass-through beats put the current sample in A with zero fractions, so the lanes give P = cur.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_valid <= '0;
      ref_pass <= 1'b0;
      ref_row0 <= '0;
      ref_row1 <= '0;
      ref_cur <= '0;
      ref_frac_x <= '0;
      ref_frac_y <= '0;
    end else begin
      ref_valid <= d_group & {GROUPS{d_valid}};
      if (d_valid) begin
        ref_pass <= !d_use;
        ref_cur <= d_data;
        ref_frac_x <= d_use ? d_frac_x : 2'b00;
        ref_frac_y <= d_use ? d_frac_y : 2'b00;
        for (int j = 0; j < 4; j++) begin
          ref_row0[8*j +: 8] <= d_use ? sample[0][j] : d_data[8*j +: 8];
        end
        ref_row0[39:32] <= d_use ? sample[0][4] : 8'h00;
        for (int j = 0; j < 5; j++) begin
          ref_row1[8*j +: 8] <= d_use ? sample[1][j] : 8'h00;
        end
      end
    end
  end

endmodule
