// Sub-block SAD, weight lookup and output sequencing for a group of four blend lanes.
module sad_group #(
  parameter int GROUP = 0,
  parameter int GROUPS = 1,
  parameter int HOLD = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [447:0] cfg_weight,
  input  logic [3:0]   cfg_bypass,
  input  logic [3:0]   queue_streams,   // stream of each block tag queue entry in pixel_in

  // LANE PIPELINE
  input  logic         in_valid,
  input  logic [31:0]  abs_diff,
  output logic         hold_push,
  output logic [3:0]   hold_write_addr,
  output logic [3:0]   hold_read_addr,
  output logic         hold_pop,
  output logic         filter_advance,
  output logic [6:0]   filter_weight,
  input  logic [31:0]  lane_out,
  input  logic         in_pass,         // beat on in_valid passes through

  // GROUP ORDER
  input  logic         token_in,
  output logic         token_out,
  input  logic         chain_valid,
  input  logic [31:0]  chain_data,

  // OUTPUT BEATS
  output logic         ob_valid,
  output logic [31:0]  ob_data,
  output logic [6:0]   ob_beat,
  input  logic         ob_ready,
  input  logic         final_valid,   // ob_valid after the last group
  output logic         block_done
);

  // INTERPOLATION DELAY
  logic i1_valid;
  logic i2_valid;
  logic s1_valid;
  logic i1_pass;
  logic i2_pass;
  logic s1_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_valid <= 1'b0;
      i2_valid <= 1'b0;
      s1_valid <= 1'b0;
      i1_pass <= 1'b0;
      i2_pass <= 1'b0;
      s1_pass <= 1'b0;
    end else begin
      i1_valid <= in_valid;
      i2_valid <= i1_valid;
      s1_valid <= i2_valid;
      i1_pass <= in_pass;
      i2_pass <= i1_pass;
      s1_pass <= i2_pass;
    end
  end

  // HOLD WRITE
  assign hold_push = i2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_write_addr <= '0;
    end else if (hold_push) begin
      hold_write_addr <= hold_write_addr == 4'(HOLD - 1) ? 4'd0 : hold_write_addr + 4'd1;
    end
  end

  // SAD ACCUMULATION
  logic [9:0]  row_sum;
  logic [1:0]  sad_row;
  logic [11:0] sad;
  logic        sad_pass;        // a row of the sub-block passed through
  logic        sad_valid;

  assign row_sum = 10'(abs_diff[7:0]) + 10'(abs_diff[15:8]) + 10'(abs_diff[23:16]) + 10'(abs_diff[31:24]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sad_row <= '0;
      sad <= '0;
      sad_pass <= 1'b0;
      sad_valid <= 1'b0;
    end else begin
      sad_valid <= s1_valid && sad_row == 2'd3;
      if (s1_valid) begin
        sad_row <= sad_row + 2'd1;
        sad <= (sad_row == 2'd0 ? 12'd0 : sad) + 12'(row_sum);
        sad_pass <= (sad_row != 2'd0 && sad_pass) || s1_pass;
      end
    end
  end

  // WEIGHT LOOKUP
  logic [5:0] weight_index;
  logic [6:0] weight_queue [4];
  logic [3:0] weight_pass;     // the queued sub-block has a pass-through row
  logic [1:0] weight_tail;
  logic [1:0] weight_head;
  logic [2:0] weight_count;
  logic       weight_done;

  assign weight_index = sad[11:10] != 2'b00 ? 6'd63 : sad[9:4];

  // LOOKUP STREAM
  // The looked-up block is found by counting lookups modulo the 24 / GROUPS sub-blocks that every
  // block sends through a group. weight_tail holds the count modulo 4, and hold_write_addr (12 beats,
  // at most one beat past the looked-up sub-block) holds count + 1 modulo 3, so lookup_half is the
  // only added count bit. lookup_entry is then the block's parity, which indexes its entry in
  // pixel_in's tag queue: the entry is written when the block's first beat leaves pixel_in and freed
  // when its last beat leaves the output, after its last lookup. Both counts move with sub-blocks,
  // not cycles, so stalls and back-pressure cannot skew them. This holds for HOLD = 12 only.
  logic       lookup_half;
  logic       lookup_entry;
  logic       dozen_end;
  logic       block_end;
  logic [1:0] lookup_stream;
  logic [6:0] lookup_weight;

  assign dozen_end = weight_tail == 2'd3 && hold_write_addr[3:2] == 2'd0;
  assign block_end = dozen_end && (GROUPS > 1 || lookup_half);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_half <= 1'b0;
      lookup_entry <= 1'b0;
    end else if (sad_valid && dozen_end) begin
      lookup_half <= !lookup_half;
      if (block_end) begin
        lookup_entry <= !lookup_entry;
      end
    end
  end

  assign lookup_stream = lookup_entry ? queue_streams[3:2] : queue_streams[1:0];
  assign lookup_weight = cfg_bypass[lookup_stream] ? 7'd0 : cfg_weight[7*weight_index +: 7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        weight_queue[i] <= '0;
      end
      weight_tail <= '0;
    end else if (sad_valid) begin
      weight_queue[weight_tail] <= lookup_weight;
      weight_tail <= weight_tail + 2'd1;
    end
  end

  // A sub-block with any pass-through row leaves with w = 0, because a fab reset can pass its later rows
  // through after the earlier ones read the reference, and its SAD then counts the passed rows as zero.
  // The flag is applied in the filter stage to keep it off the lookup path, which is timing-critical.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_pass <= '0;
    end else if (sad_valid) begin
      weight_pass[weight_tail] <= sad_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_count <= '0;
    end else if (sad_valid && !weight_done) begin
      weight_count <= weight_count + 3'd1;
    end else if (weight_done && !sad_valid) begin
      weight_count <= weight_count - 3'd1;
    end
  end

  // HOLD READ
  // Groups pop whole sub-blocks in turn, passing a token, so the merged output keeps the input order.
  logic       has_token;
  logic [1:0] pop_row;

  assign filter_advance = !final_valid || ob_ready;
  assign hold_pop = filter_advance && has_token && weight_count != 3'd0;
  assign weight_done = hold_pop && pop_row == 2'd3;
  assign token_out = weight_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_token <= GROUP == 0;
    end else begin
      has_token <= (has_token && !token_out) || token_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_read_addr <= '0;
      pop_row <= '0;
      weight_head <= '0;
    end else if (hold_pop) begin
      hold_read_addr <= hold_read_addr == 4'(HOLD - 1) ? 4'd0 : hold_read_addr + 4'd1;
      pop_row <= pop_row + 2'd1;
      if (weight_done) begin
        weight_head <= weight_head + 2'd1;
      end
    end
  end

  // FILTER STAGES
  logic f0_valid;
  logic f1_valid;
  logic f2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f0_valid <= 1'b0;
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      filter_weight <= '0;
    end else if (filter_advance) begin
      f0_valid <= hold_pop;
      f1_valid <= f0_valid;
      f2_valid <= f1_valid;
      filter_weight <= weight_pass[weight_head] ? 7'd0 : weight_queue[weight_head];
    end
  end

  // OUTPUT MERGE
  assign ob_valid = f2_valid || chain_valid;
  assign ob_data = chain_valid ? chain_data : lane_out;

  logic fire;

  assign fire = final_valid && ob_ready;
  assign block_done = fire && ob_beat == 7'd95;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ob_beat <= '0;
    end else if (fire) begin
      ob_beat <= ob_beat == 7'd95 ? 7'd0 : ob_beat + 7'd1;
    end
  end

endmodule
