`timescale 1ns/1ps
module tnr_tb;
  import tnr_bench_pkg::*;

  // REGISTER MAP
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_STATUS = 'h004;
  localparam int ADDR_GEOMETRY = 'h008;
  localparam int ADDR_VALID_CMD = 'h00C;
  localparam int ADDR_WEIGHT = 'h100;
  localparam bit [31:0] ID_VALUE = 32'h544E_5231;

  // VECTOR MODES
  localparam int MV_ZERO = 0;
  localparam int MV_FIXED = 1;
  localparam int MV_GLOBAL = 2;
  localparam int MV_RANDOM = 3;
  localparam int MV_DIVERGENT = 4;

  localparam longint TOKEN_CAP = 16383;
  localparam longint TOKEN_SLACK = 8 * 4096;   // bursts that can sit in the read address FIFO
  localparam int BUCKET_MARGIN = 1;            // reads over the bucket bound, for the cross-clock cycle count
  localparam int REG_TIMEOUT = 400;            // reg_clk cycles
  localparam int FAB_GRACE = 3;                // core cycles

  // minimum reset lengths
  localparam real CORE_RESET_NS = 8.0;
  localparam real FAB_RESET_NS = 8.0;
  localparam real REG_RESET_NS = 40.0;

  // CLOCKS AND RESETS
  logic core_clk = 0;
  logic fab_clk = 0;
  logic reg_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 1;
  logic fab_rst_n = 1;
  logic reg_rst_n = 1;

  // TEST
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // PIXEL INPUT
  logic [31:0] pix_in_data = '0;
  logic pix_in_valid = 0;
  logic pix_in_ready;

  // MOTION VECTORS
  logic [31:0] mv_data = '0;
  logic mv_valid = 0;
  logic mv_ready;

  // AXI4 READ
  logic [3:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arlock;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_arvalid;
  logic axi_arready = 0;
  logic [3:0] axi_rid = '0;
  logic [127:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 0;
  logic axi_rvalid;
  logic axi_rready;

  // AXI4 WRITE
  logic [3:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awlock;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_awvalid;
  logic axi_awready = 0;
  logic [127:0] axi_wdata;
  logic [15:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready = 0;
  logic [3:0] axi_bid = '0;
  logic [1:0] axi_bresp = '0;
  logic axi_bvalid;
  logic axi_bready;

  // PIXEL OUTPUT
  logic [31:0] pix_out_data;
  logic pix_out_valid;
  logic pix_out_ready = 0;

  // REGISTER PORT
  logic reg_req = 0;
  logic reg_we = 0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // The memory drops its valids as soon as the fabric reset asserts, as an AXI4 slave must.
  logic rvalid_q = 0;
  logic bvalid_q = 0;
  assign axi_rvalid = rvalid_q && fab_rst_n;
  assign axi_bvalid = bvalid_q && fab_rst_n;

  tnr_top dut (.*);

  // BENCH STATE
  string test_name = "";
  real core_period = 1.0;
  bench_random rng;
  bench_random scribble_rng;                   // own stream, so the traffic of a run does not move
  bench_memory memory;
  longint core_cycle = 0;
  longint fab_cycle = 0;
  longint reg_cycle = 0;
  int error_count = 0;
  int mismatch_blocks = 0;
  int next_block_id = 0;
  int blocks_done = 0;
  longint last_progress_cycle = 0;

  // port behaviour, set by each run
  int out_ready_pct = 100;
  int mv_gap_pct = 0;
  int pix_gap_pct = 0;
  int arready_pct = 100;
  int awready_pct = 100;
  int wready_pct = 100;
  int rgap_pct = 0;
  int bgap_pct = 0;
  int read_latency_min = 100;
  int read_latency_max = 200;
  int write_latency_min = 4;
  int write_latency_max = 30;
  int rresp_error_pct = 0;
  int bresp_error_pct = 0;
  bit mv_hold = 0;
  bit pix_hold = 0;
  bit pix_lead = 0;
  bit gen_enable = 0;
  int gen_depth = 12;
  int input_offset = 0;
  int pix_block_gap = 0;                       // most core cycles without pixels after a block
  longint pix_pause_until = 0;
  bit b_hold = 0;
  int b_release = 0;                           // responses let through while b_hold is set
  bit b_newest_first = 0;
  block_record held_block = null;              // its write responses wait until held_release
  bit held_release = 0;
  longint held_response_cycles[$];             // core cycles in which they were taken
  bit keep_stale_reads = 0;
  bit reg_scribble = 0;                        // garbage on the request fields after the sampling edge
  bit output_held = 0;                         // write table kept full by held B responses
  bit geometry_unsettled = 0;                  // GEOMETRY changed under traffic: AXI4 rules alone are checked

  // model of the register file and ring control
  int model_width;
  int model_height;
  longint unsigned model_base[4];
  int model_shift[4];
  int model_rate[4];
  bit model_bypass[4];
  int model_weight[64];
  int model_frame[4];
  bit model_have[4];
  bit model_started[4];
  int model_count[4];
  int model_bx[4];
  int model_by[4];
  bit model_current_use_ref[4];
  bit model_current_either[4];
  bit model_next_either[4];
  int model_frame_seq[4];
  int model_write_slot[4];
  int model_read_slot[4];
  block_record model_last_start[4];
  block_record last_accepted_start[4];
  int model_slot_writer[16];                   // frame_seq of the last frame started on each stream and slot

  // BYPASS changed while its stream is busy
  bit bypass_window[4];
  bit bypass_window_old[4];
  bit bypass_window_new[4];
  bit bypass_switched[4];                      // a sub-block has used the new value
  longint bypass_old_subs[4];                  // sub-blocks that match only the old value
  longint bypass_new_subs[4];
  longint bypass_same_subs[4];                 // filtered and passed alike

  // weight writes not yet known to be in effect
  bit weight_pending[64];
  int weight_before[64];
  bit weight_switched[64];
  bit weight_acked[64];
  longint weight_ack_cycle[64];

  // queues in port order
  block_record mv_queue[$];
  block_record pix_queue[$];
  block_record score_queue[$];
  longint input_stamps[$];
  frame_job jobs[$];
  block_record mv_shown;
  block_record pix_shown;
  int pix_shown_beat;
  int frame_choice[int];

  // measurement
  longint latency_max = -1;
  longint latency_count = 0;
  longint reference_blocks = 0;                // blocks checked as filtered, with no alternative
  longint bypass_blocks = 0;                   // blocks checked as bypassed, with a reference
  longint bypass_distinct_blocks = 0;          // of those, blocks that filtering would have changed
  longint bypass_reset_blocks = 0;             // bypassed blocks in flight at a fab reset, compared all the same
  longint stream_reads[4] = '{0, 0, 0, 0};
  longint marked_beat_cycle = -1;              // beat 92 of such a block accepted
  bit count_tile_reads = 0;
  longint mv_offer_cycle = 0;
  longint start_wait_max = 0;                  // core cycles a frame start was offered before mv_ready
  int tile_reads[longint unsigned];
  longint last_disturb_cycle = 0;
  bit window_open = 0;
  longint window_beats = 0;
  int rate_first_id = -1;
  int rate_last_id = -1;
  longint rate_start_cycle = -1;
  longint rate_end_cycle = -1;
  longint rate_beats = 0;

  // reset bookkeeping
  longint core_reset_fab_cycle = -1000000;
  longint core_release_cycle = 0;
  longint core_assert_cycle = -10;
  longint fab_release_cycle = 0;
  longint fab_assert_cycle = -10;
  longint fab_assert_core_cycle = -10;
  longint reg_release_cycle = 0;
  real last_core_reset_time = -1.0e9;
  longint wake_guard_cycle = -1;
  bit sub_measurable;
  real reg_req_rise_time = -1.0e9;
  int first_cycle_offers = 0;                  // releases with a transfer offered in the first cycle after

  // capture through scan_clk
  bit scan_clock_on = 0;
  bit capture_check = 0;
  real scan_rise_time = -1.0;

  // AXI memory state
  read_burst read_bursts[$];
  read_burst stale_reads[$];
  read_burst read_shown;
  bit read_id_busy[16];
  write_burst write_bursts[$];
  write_burst responses[$];
  write_burst response_shown;
  bit write_id_busy[16];
  bit [127:0] early_w_data[$];
  bit [15:0] early_w_strobe[$];
  bit early_w_last[$];
  write_expect expected_writes[longint unsigned][$];    // in block order
  write_expect write_order[$];
  int mandatory_writes = 0;
  tile_use ar_allowed[longint unsigned];
  int tile_owner[longint unsigned];
  bit resident[16];
  bit slot_stale[16];                          // no frame start on the slot since GEOMETRY changed W or H
  longint tokens[4];
  longint ar_offer_cycle = 0;                  // fab cycle in which the AR on offer was first seen
  longint aw_offer_cycle = 0;
  longint last_r_fab_cycle = -1;
  int last_r_beat = -1;
  longint last_w_fab_cycle = -1;
  int last_w_beat = -1;
  int last_w_length = 0;
  int read_errors_taken = 0;
  int write_errors_taken = 0;
  longint reads_issued = 0;
  longint writes_issued = 0;

  // bucket bound, counted from a reset or from a STREAM_CFG write to an idle stream
  longint bucket_start_cycle[4];
  int bucket_rate[4];
  longint bucket_reads[4];
  longint bucket_peak[4];                      // most reads above the refill alone, after the first eight
  longint bucket_last_read[4];
  longint bucket_gap_max[4];                   // longest wait between reads after the first
  longint reg_request_cycle = 0;

  // previous-edge values for the valid-hold checks
  bit out_wait = 0;
  logic [31:0] out_wait_data;
  bit ar_wait = 0;
  logic [63:0] ar_wait_payload;
  bit aw_wait = 0;
  logic [63:0] aw_wait_payload;
  bit w_wait = 0;
  logic [144:0] w_wait_payload;

  // REPORTING

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= 30)
      $display("BENCH ERROR at %0d ns: %s", $rtoi($realtime), message);
  endfunction

  task automatic bench_fatal(string message);
    $display("BENCH ERROR at %0d ns: %s", $rtoi($realtime), message);
    $display("state: %0d descriptors queued, %0d blocks unsent, %0d blocks awaiting output, %0d blocks done",
             mv_queue.size(), pix_queue.size(), score_queue.size(), blocks_done);
    $display("state: %0d reads and %0d writes outstanding, %0d write-backs expected", read_bursts.size(),
             write_bursts.size() + responses.size(), mandatory_writes);
    print_figures();
    $display("BENCH FAIL %s", message);
    $finish(0);
  endtask

  // The figures are judged against their targets at sign-off, so a miss is reported here and does not fail the run.
  function automatic void print_figures();
    if (latency_max >= 0) begin
      $display("FIGURE resident_latency_cycles %0d", latency_max);
      $display("resident latency of %0d cycles %0s the target of at most 40", latency_max,
               latency_max <= 40 ? "meets" : "misses");
    end
  endfunction

  // MODEL

  function automatic int default_weight(int index);
    return index < 32 ? 96 - 3 * index : 0;
  endfunction

  function automatic void open_bucket_window(int s, longint start_cycle, int rate);
    bucket_start_cycle[s] = start_cycle;
    bucket_rate[s] = rate;
    bucket_reads[s] = 0;
    bucket_peak[s] = -1000000;
    bucket_last_read[s] = -1;
    bucket_gap_max[s] = 0;
  endfunction

  function automatic void model_reset();
    model_width = 240;
    model_height = 135;
    for (int i = 0; i < 16; i++)
      slot_stale[i] = 0;
    for (int s = 0; s < 4; s++) begin
      model_base[s] = longint'(s) << 32;
      model_shift[s] = 24;
      model_rate[s] = 255;
      model_bypass[s] = 0;
      bypass_window[s] = 0;
      model_frame[s] = 'hFFFF;
      model_have[s] = 0;
      model_started[s] = 0;
      model_count[s] = 0;
      model_bx[s] = 0;
      model_by[s] = 0;
      model_current_use_ref[s] = 0;
      model_current_either[s] = 0;
      model_next_either[s] = 0;
      model_last_start[s] = null;
      last_accepted_start[s] = null;
      tokens[s] = TOKEN_CAP;
      open_bucket_window(s, core_cycle, 255);
    end
    for (int i = 0; i < 64; i++) begin
      model_weight[i] = default_weight(i);
      weight_pending[i] = 0;
    end
  endfunction

  function automatic longint unsigned slot_base(int s, int slot);
    return model_base[s] + (longint'(slot) << model_shift[s]);
  endfunction

  function automatic int noise_amplitude(int limit);
    int table_values[13] = '{0, 1, 2, 3, 5, 8, 12, 20, 32, 50, 80, 128, 255};
    return table_values[rng.range(0, limit)];
  endfunction

  function automatic void fill_inputs(block_record b);
    bit with_ref = b.use_ref || b.use_ref_either;
    for (int beat = 0; beat < 96; beat++)
      for (int k = 0; k < 4; k++) begin
        int plane;
        int x;
        int y;
        int value;
        sample_position(b, beat, k, plane, x, y);
        if (!with_ref || b.noise >= 255)
          value = rng.range(0, 255);
        else
          value = clamp(predict(memory, b, plane, x, y) + input_offset + rng.range(-b.noise, b.noise), 0, 255);
        b.beat_in[beat][8 * k +: 8] = 8'(value);
      end
  endfunction

  // Reference tiles that a block's window touches, luma then chroma.
  function automatic void window_tiles(block_record b);
    for (int plane = 0; plane < 2; plane++) begin
      int vx;
      int vy;
      int plane_width;
      int plane_height;
      int size = plane == 0 ? 16 : 8;
      int tile_width = plane == 0 ? 16 : 8;
      int x0;
      int x1;
      int y0;
      int y1;
      plane_vector(b, plane, vx, vy, plane_width, plane_height);
      x0 = clamp(size * b.bx + (vx >>> 2), 0, plane_width - 1);
      x1 = clamp(size * b.bx + (vx >>> 2) + size, 0, plane_width - 1);
      y0 = clamp(size * b.by + (vy >>> 2), 0, plane_height - 1);
      y1 = clamp(size * b.by + (vy >>> 2) + size, 0, plane_height - 1);
      for (int ty = y0 >> 4; ty <= y1 >> 4; ty++)
        for (int tx = x0 / tile_width; tx <= x1 / tile_width; tx++) begin
          longint unsigned address = (plane == 0 ? b.luma_read : b.chroma_read) + (longint'(ty * b.width + tx) << 8);
          b.tiles.push_back(address);
          if (!ar_allowed.exists(address)) begin
            tile_use tile = new;
            tile.stream = b.stream;
            tile.slot = b.read_slot;
            tile.chroma = plane != 0;
            tile.tx = tx;
            tile.ty = ty;
            tile.width = b.width;
            tile.height = b.height;
            tile.luma_plane = b.luma_read;
            tile.chroma_plane = b.chroma_read;
            ar_allowed[address] = tile;
          end
          ar_allowed[address].count++;
          if (resident[4 * b.stream + b.read_slot])
            ar_allowed[address].resident_ok = 1;
          add_writer(ar_allowed[address], b.reference_seq);
        end
    end
  endfunction

  function automatic void add_writer(tile_use tile, int frame_seq);
    foreach (tile.writers[i])
      if (tile.writers[i] == frame_seq)
        return;
    tile.writers.push_back(frame_seq);
  endfunction

  function automatic void release_tiles(block_record b);
    foreach (b.tiles[i])
      if (ar_allowed.exists(b.tiles[i])) begin
        ar_allowed[b.tiles[i]].count--;
        if (ar_allowed[b.tiles[i]].count <= 0)
          ar_allowed.delete(b.tiles[i]);
      end
    b.tiles.delete();
  endfunction

  // Ring control as seen by software: position, frame counter and reference use of each block.
  function automatic block_record make_block(int s, bit frame_start, int mvx, int mvy, int noise);
    block_record b = new;
    b.id = next_block_id++;
    b.stream = s;
    b.frame_start = frame_start;
    if (frame_start) begin
      bit complete = !model_started[s] || model_count[s] == model_width * model_height;
      model_frame[s] = (model_frame[s] + 1) & 'hFFFF;
      model_write_slot[s] = model_frame[s] & 3;
      model_read_slot[s] = (model_frame[s] - 1) & 3;
      model_current_use_ref[s] = model_have[s] && complete;
      model_current_either[s] = model_next_either[s];
      if (model_current_either[s])
        model_current_use_ref[s] = 0;
      model_next_either[s] = 0;
      model_have[s] = 1;
      model_started[s] = 1;
      model_count[s] = 0;
      model_bx[s] = 0;
      model_by[s] = 0;
      model_frame_seq[s]++;
      model_last_start[s] = b;
      model_slot_writer[4 * s + model_write_slot[s]] = model_frame_seq[s];
    end
    if (!model_started[s] || model_by[s] >= model_height)
      bench_error($sformatf("bench sequencing: stream %0d has no room for another block", s));
    b.bx = model_bx[s];
    b.by = model_by[s];
    model_count[s]++;
    model_bx[s]++;
    if (model_bx[s] == model_width) begin
      model_bx[s] = 0;
      model_by[s]++;
    end
    b.mvx = clamp(mvx, -2048, 2047);
    b.mvy = clamp(mvy, -2048, 2047);
    b.use_ref = model_current_use_ref[s];
    b.use_ref_either = model_current_either[s];
    b.bypass = model_bypass[s];
    b.bypass_either = bypass_window[s];
    b.frame_seq = model_frame_seq[s];
    b.frame_number = model_frame[s];
    b.write_slot = model_write_slot[s];
    b.read_slot = model_read_slot[s];
    b.reference_seq = model_slot_writer[4 * s + b.read_slot];
    b.width = model_width;
    b.height = model_height;
    b.luma_read = slot_base(s, b.read_slot);
    b.chroma_read = b.luma_read + (longint'(1) << (model_shift[s] - 1));
    b.luma_write = slot_base(s, b.write_slot);
    b.chroma_write = b.luma_write + (longint'(1) << (model_shift[s] - 1));
    b.noise = noise;
    b.frame_head = model_last_start[s];
    fill_inputs(b);
    mv_queue.push_back(b);
    pix_queue.push_back(b);
    return b;
  endfunction

  function automatic int divergent_component(int block_position, int plane_blocks);
    case (rng.range(0, 5))
      0: return rng.chance(50) ? -2048 : 2047;
      1: return rng.range(-2048, 2047);
      2: return 4 * (rng.range(-20, -1) - 16 * block_position) + rng.range(0, 3);
      3: return 4 * (16 * plane_blocks - 16 + rng.range(0, 20) - 16 * block_position) + rng.range(0, 3);
      4: return rng.range(-64, 64);
      default: return rng.range(-256, 256);
    endcase
  endfunction

  function automatic void generator_step();
    frame_job job = jobs[0];
    int s;
    bit frame_start;
    int mvx = 0;
    int mvy = 0;
    int bx;
    int by;
    while (!job.stream_mask[job.turn])
      job.turn = (job.turn + 1) & 3;
    s = job.turn;
    frame_start = job.index == 0;
    bx = frame_start ? 0 : model_bx[s];
    by = frame_start ? 0 : model_by[s];
    case (job.mv_mode)
      MV_FIXED: begin
        mvx = job.fixed_x;
        mvy = job.fixed_y;
      end
      MV_GLOBAL: begin
        mvx = job.global_x[s] + rng.range(-job.local_range, job.local_range);
        mvy = job.global_y[s] + rng.range(-job.local_range, job.local_range);
      end
      MV_RANDOM: begin
        mvx = rng.range(-job.local_range, job.local_range);
        mvy = rng.range(-job.local_range, job.local_range);
      end
      MV_DIVERGENT: begin
        mvx = divergent_component(bx, model_width);
        mvy = divergent_component(by, model_height);
      end
      default: ;
    endcase
    input_offset = job.offset;
    void'(make_block(s, frame_start, mvx, mvy, noise_amplitude(job.noise_limit)));
    input_offset = 0;
    do
      job.turn = (job.turn + 1) & 3;
    while (!job.stream_mask[job.turn]);
    if (job.turn <= s) begin
      job.index++;
      if (job.index == job.count)
        void'(jobs.pop_front());
    end
  endfunction

  function automatic frame_job new_job(int stream_mask, int mv_mode, int range_or_x, int fixed_y, int noise_limit);
    frame_job job = new;
    job.stream_mask = stream_mask;
    job.count = model_width * model_height;
    job.mv_mode = mv_mode;
    job.local_range = range_or_x;
    job.fixed_x = range_or_x;
    job.fixed_y = fixed_y;
    job.noise_limit = noise_limit;
    job.turn = 0;
    return job;
  endfunction

  // SCOREBOARD

  function automatic void prepare_block(block_record b);
    if (b.use_ref_either && frame_choice.exists(4 * b.frame_seq + b.stream)) begin
      b.use_ref = frame_choice[4 * b.frame_seq + b.stream] != 0;
      b.use_ref_either = 0;
    end
    b.computed = 1;
    b.mode_mask = 2'b11;
    b.sub_mask = 2'b11;
  endfunction

  function automatic void report_mismatch(block_record b, int beat, bit [31:0] expected, bit [31:0] got, string why);
    if (b.reported)
      return;
    b.reported = 1;
    mismatch_blocks++;
    bench_error($sformatf("output mismatch, %s, beat %0d: expected %08h got %08h (input %08h, %s)", b.name(), beat,
                          expected, got, b.beat_in[beat], why));
  endfunction

  // Blocks of a frame whose start was accepted after the weight write's reg_ack use the new value.
  function automatic bit frame_after_ack(block_record b, int index);
    return weight_acked[index] && b.frame_head != null && b.frame_head.accepted
           && b.frame_head.accept_cycle > weight_ack_cycle[index];
  endfunction

  // Under a change of BYPASS each sub-block is filtered or passed as a whole, and once one sub-block of the
  // stream has used the new value no later one may use the old.
  function automatic void check_bypass_change(block_record b, int beat, bit [31:0] got, bit ok_filtered, bit ok_pass);
    int s = b.stream;
    bit used_bypass;
    if ((beat & 3) == 0)
      b.change_mask = 2'b11;
    b.change_mask &= {ok_filtered, ok_pass};
    if ((beat & 3) != 3)
      return;
    if (b.change_mask == 0) begin
      report_mismatch(b, beat, b.expect_new[beat], got,
                      $sformatf("sub-block %0d neither filtered nor passed whole under a change of BYPASS", beat >> 2));
      return;
    end
    if (b.change_mask == 2'b11 || b.use_ref_either || b.beat_either) begin
      bypass_same_subs[s]++;
      return;
    end
    used_bypass = b.change_mask == 2'b01;
    if (used_bypass == bypass_window_new[s]) begin
      bypass_switched[s] = 1;
      bypass_new_subs[s]++;
    end else begin
      bypass_old_subs[s]++;
      if (bypass_switched[s])
        bench_error($sformatf("%s sub-block %0d used BYPASS %0d after an earlier sub-block of the stream used %0d",
                              b.name(), beat >> 2, bypass_window_old[s], bypass_window_new[s]));
    end
  endfunction

  function automatic void check_beat(block_record b, int beat, bit [31:0] got);
    int index;
    bit old_allowed;
    bit ok_old;
    bit ok_new;
    bit ok_pass;
    ok_pass = got == b.beat_in[beat];

    // bypassed: w = 0 in every sub-block
    // A bypassed block in flight at a fab reset is compared all the same, because w = 0 leaves every sample at
    // its input whatever reference the lanes hold.
    if (b.bypass && !b.bypass_either) begin
      if (b.use_ref && !b.use_ref_either && !b.beat_either && !b.count_only) begin
        if ((beat & 3) == 0)
          compute_sub_block(memory, b, beat >> 2, model_weight, model_weight);
        if (b.expect_new[beat] != b.beat_in[beat])
          b.bypass_distinct = 1;
      end
      if (!ok_pass)
        report_mismatch(b, beat, b.beat_in[beat], got, b.count_only || b.beat_either ? "bypassed, in flight at a fab reset"
                                                                                   : "bypassed");
      return;
    end
    if (b.count_only)
      return;

    if (!b.use_ref && !b.use_ref_either) begin
      if (!ok_pass)
        report_mismatch(b, beat, b.beat_in[beat], got, "pass-through");
      return;
    end
    if ((beat & 3) == 0) begin
      int weight_old[64];
      int weight_new[64];
      for (int i = 0; i < 64; i++) begin
        weight_new[i] = model_weight[i];
        weight_old[i] = weight_pending[i] ? weight_before[i] : model_weight[i];
      end
      compute_sub_block(memory, b, beat >> 2, weight_old, weight_new);
    end
    index = b.sub_index[beat >> 2];
    old_allowed = !(weight_pending[index] && (weight_switched[index] || frame_after_ack(b, index)));
    ok_old = old_allowed && got == b.expect_old[beat];
    ok_new = got == b.expect_new[beat];
    if (b.bypass_either) begin
      check_bypass_change(b, beat, got, ok_old || ok_new, ok_pass);
      return;
    end
    if (b.beat_either) begin
      if (!ok_pass && !ok_old && !ok_new)
        report_mismatch(b, beat, b.expect_new[beat], got, "in flight at a fab reset, neither filtered nor input");
      return;
    end
    if ((beat & 3) == 0)
      b.sub_mask = 2'b11;
    if (b.use_ref_either) begin
      b.mode_mask &= {ok_old || ok_new, ok_pass};
      if (b.mode_mask == 0)
        report_mismatch(b, beat, b.expect_new[beat], got, "neither filtered nor pass-through");
      if (!b.mode_mask[1])
        return;
    end
    b.sub_mask &= {ok_new, ok_old};
    if (b.sub_mask == 0 && !b.use_ref_either)
      report_mismatch(b, beat, b.expect_new[beat], got, $sformatf("filtered, sub-block weight index %0d", index));
    if ((beat & 3) == 3 && weight_pending[index] && b.sub_mask == 2'b10)
      weight_switched[index] = 1;
  endfunction

  function automatic void check_burst(write_burst burst);
    block_record b = burst.block;
    for (int row = 0; row < burst.length; row++) begin
      bit [127:0] expected = written_row(b, burst.chroma, row, b.bypass && !b.bypass_either);
      if (burst.data[row] !== expected) begin
        bench_error($sformatf("memory mismatch, %s, %s row %0d at %010h: expected %032h got %032h", b.name(),
                              burst.chroma ? "chroma half tile" : "luma tile", row, burst.address + 16 * row,
                              expected, burst.data[row]));
        return;
      end
    end
  endfunction

  function automatic void retire_weight_changes();
    for (int i = 0; i < 64; i++)
      if (weight_pending[i] && weight_acked[i]) begin
        bit older = 0;
        foreach (score_queue[j])
          if (!frame_after_ack(score_queue[j], i))
            older = 1;
        foreach (mv_queue[j])
          if (!frame_after_ack(mv_queue[j], i))
            older = 1;
        if (!older)
          weight_pending[i] = 0;
      end
  endfunction

  function automatic void complete_block(block_record b);
    void'(score_queue.pop_front());
    blocks_done++;
    if (b.use_ref && !b.use_ref_either && !b.beat_either && !b.count_only && !b.bypass && !b.bypass_either)
      reference_blocks++;
    if (b.use_ref && !b.use_ref_either && !b.beat_either && !b.count_only && b.bypass && !b.bypass_either) begin
      bypass_blocks++;
      if (b.bypass_distinct)
        bypass_distinct_blocks++;
    end
    if (b.bypass && !b.bypass_either && (b.count_only || b.beat_either))
      bypass_reset_blocks++;
    if (b.use_ref_either && !b.beat_either && !b.count_only && !frame_choice.exists(4 * b.frame_seq + b.stream)) begin
      if (b.mode_mask == 2'b01)
        frame_choice[4 * b.frame_seq + b.stream] = 0;
      else if (b.mode_mask == 2'b10)
        frame_choice[4 * b.frame_seq + b.stream] = 1;
    end
    if (b.use_ref_either && frame_choice.exists(4 * b.frame_seq + b.stream)) begin
      int choice = frame_choice[4 * b.frame_seq + b.stream];
      if (!b.mode_mask[choice])
        report_mismatch(b, 95, 0, b.beat_out[95], "frame mixes blocks with and without reference");
    end
    foreach (b.pending[i])
      check_burst(b.pending[i]);
    b.pending.delete();
    release_tiles(b);
    retire_weight_changes();
  endfunction

  function automatic void take_output(bit [31:0] data);
    block_record b;
    longint stamp;
    if (score_queue.size() == 0) begin
      bench_error($sformatf("output beat %08h with no block outstanding", data));
      return;
    end
    b = score_queue[0];
    if (!b.computed)
      prepare_block(b);
    if ((b.out_count & 3) == 0)
      sub_measurable = input_stamps.size() >= 4 && input_stamps[3] - input_stamps[0] == 3;
    if (input_stamps.size() == 0)
      bench_error($sformatf("output beat of %s before its input beat", b.name()));
    else begin
      stamp = input_stamps.pop_front();
      if (sub_measurable && last_disturb_cycle < stamp) begin
        latency_count++;
        if (core_cycle - stamp > latency_max)
          latency_max = core_cycle - stamp;
      end
    end
    if (window_open)
      window_beats++;
    if (b.id >= rate_first_id && b.id <= rate_last_id) begin
      if (rate_start_cycle < 0)
        rate_start_cycle = core_cycle;
      rate_beats++;
      rate_end_cycle = core_cycle;
    end
    b.beat_out[b.out_count] = data;
    check_beat(b, b.out_count, data);
    b.out_count++;
    if (b.out_count == 96)
      complete_block(b);
  endfunction

  // With short frames the writes of frames n and n + 4 to one tile can both be pending, so each address keeps
  // its mandatory writes in block order. An optional write is replaced by the next one to its address.
  function automatic void register_write(block_record b, bit chroma);
    longint unsigned address = chroma ? chroma_half_address(b) : luma_tile_address(b);
    write_expect entry;
    write_expect kept[$];
    if (expected_writes.exists(address))
      foreach (expected_writes[address][i])
        if (!expected_writes[address][i].optional)
          kept.push_back(expected_writes[address][i]);
    entry = new;
    entry.block = b;
    entry.address = address;
    entry.chroma = chroma;
    entry.optional = 0;
    kept.push_back(entry);
    expected_writes[address] = kept;
    write_order.push_back(entry);
    mandatory_writes++;
  endfunction

  // Written tiles stay recorded, because readers of an older frame can still fetch them after this frame start
  // was accepted at mv. Reads are matched against the writer frame instead.
  function automatic void clear_slot_tiles(int s, int slot);
    resident[4 * s + slot] = 0;
    slot_stale[4 * s + slot] = 0;
  endfunction

  // Bursts accepted before a core reset whose responses have not all been taken.
  function automatic bit old_outstanding();
    if (core_reset_fab_cycle < 0)
      return 0;
    foreach (read_bursts[i])
      if (read_bursts[i].old)
        return 1;
    foreach (write_bursts[i])
      if (write_bursts[i].old)
        return 1;
    foreach (responses[i])
      if (responses[i].old)
        return 1;
    return 0;
  endfunction

  function automatic bit in_fab_grace();
    return core_cycle - fab_assert_core_cycle <= FAB_GRACE;
  endfunction

  // A descriptor taken in the grace cycles of a fab reset may count as before or after it.
  function automatic void accept_descriptor();
    block_record b = mv_queue.pop_front();
    if (in_fab_grace()) begin
      b.count_only = 1;
      if (b.frame_start && model_last_start[b.stream] == b)
        model_next_either[b.stream] = 1;
    end
    b.accepted = 1;
    b.accept_cycle = core_cycle;
    score_queue.push_back(b);
    if (b.frame_start) begin
      clear_slot_tiles(b.stream, b.write_slot);
      last_accepted_start[b.stream] = b;
    end
    register_write(b, 0);
    register_write(b, 1);
    if (b.use_ref || b.use_ref_either)
      window_tiles(b);
  endfunction

  function automatic void make_writes_optional();
    foreach (expected_writes[address])
      foreach (expected_writes[address][i])
        expected_writes[address][i].optional = 1;
    mandatory_writes = 0;
  endfunction

  // CORE DOMAIN: PIXEL AND VECTOR PORTS

  block_record head;

  always @(posedge core_clk) begin
    core_cycle++;
    for (int s = 0; s < 4; s++)
      tokens[s] = tokens[s] + model_rate[s] > TOKEN_CAP ? TOKEN_CAP : tokens[s] + model_rate[s];
    if (!pix_out_ready || !core_rst_n || output_held)
      last_disturb_cycle = core_cycle;

    // no transfer in reset
    if (!core_rst_n) begin
      if (mv_valid && mv_ready)
        bench_error("mv handshake while core_rst_n is asserted");
      if (pix_in_valid && pix_in_ready)
        bench_error("pix_in handshake while core_rst_n is asserted");
      if (pix_out_valid && pix_out_ready)
        bench_error("pix_out handshake while core_rst_n is asserted");
    end else if (core_cycle - core_release_cycle > 4 && $isunknown({pix_in_ready, mv_ready, pix_out_valid}))
      bench_error("unknown value on a core handshake output after reset");
    // The core side sees fab_rst_n through a synchronizer, so mv and pix_in may still take a transfer in the
    // first FAB_GRACE core cycles of a fab reset.
    if (!fab_rst_n && core_cycle - fab_assert_core_cycle > FAB_GRACE && (mv_ready || pix_in_ready))
      bench_error("mv_ready or pix_in_ready high while fab_rst_n is asserted");
    if (core_cycle == wake_guard_cycle && ((mv_valid && mv_ready) || (pix_in_valid && pix_in_ready)))
      bench_error("transfer on the first edge after valid rose at a stopped region");

    // output held until taken
    if (out_wait && core_rst_n && core_assert_cycle < core_cycle - 1
        && (!pix_out_valid || pix_out_data !== out_wait_data))
      bench_error("pix_out_valid or pix_out_data changed before pix_out_ready");
    out_wait = pix_out_valid && !pix_out_ready;
    out_wait_data = pix_out_data;

    // The core side must stay in reset until every response of the old traffic has been taken.
    if (((mv_valid && mv_ready) || (pix_in_valid && pix_in_ready)) && old_outstanding())
      bench_error("mv or pix_in transfer while bursts from before the core reset still await responses");

    // handshakes at this edge
    if (mv_valid && mv_ready) begin
      if (mv_queue.size() == 0 || mv_queue[0] != mv_shown)
        bench_error("descriptor accepted that the bench did not offer");
      else begin
        if (mv_shown.frame_start && core_cycle - mv_offer_cycle > start_wait_max)
          start_wait_max = core_cycle - mv_offer_cycle;
        accept_descriptor();
      end
      last_progress_cycle = core_cycle;
    end
    if (pix_in_valid && pix_in_ready) begin
      if (pix_queue.size() == 0 || pix_queue[0] != pix_shown)
        bench_error("pixel beat accepted that the bench did not offer");
      else begin
        head = pix_queue[0];
        if (head.in_count == 0 && head.beat_either && in_fab_grace())
          head.count_only = 1;
        head.in_count++;
        input_stamps.push_back(core_cycle);
        if (head.in_count == 93 && head.use_ref && !head.use_ref_either && !head.beat_either && !head.count_only)
          marked_beat_cycle = core_cycle;
        if (head.in_count == 96) begin
          void'(pix_queue.pop_front());
          if (pix_block_gap > 0)
            pix_pause_until = core_cycle + rng.range(0, pix_block_gap);
        end
      end
      last_progress_cycle = core_cycle;
    end
    if (pix_out_valid && pix_out_ready) begin
      take_output(pix_out_data);
      last_progress_cycle = core_cycle;
    end

    // next descriptor
    if (mv_valid && !mv_ready && mv_queue.size() > 0 && mv_queue[0] == mv_shown)
      ;
    else if (mv_queue.size() > 0 && !mv_hold && !rng.chance(mv_gap_pct)) begin
      if (!(mv_valid && mv_shown == mv_queue[0]))
        mv_offer_cycle = core_cycle + 1;
      mv_shown = mv_queue[0];
      mv_valid <= 1;
      mv_data <= mv_shown.descriptor();
    end else begin
      mv_shown = null;
      mv_valid <= 0;
    end

    // next pixel beat
    if (pix_in_valid && !pix_in_ready && pix_queue.size() > 0 && pix_queue[0] == pix_shown
        && pix_queue[0].in_count == pix_shown_beat)
      ;
    else if (pix_queue.size() > 0 && (pix_queue[0].accepted || pix_lead) && !pix_hold && core_cycle >= pix_pause_until
             && !rng.chance(pix_gap_pct)) begin
      pix_shown = pix_queue[0];
      pix_shown_beat = pix_shown.in_count;
      pix_in_valid <= 1;
      pix_in_data <= pix_shown.beat_in[pix_shown_beat];
    end else begin
      pix_shown = null;
      pix_in_valid <= 0;
    end

    pix_out_ready <= rng.chance(out_ready_pct);

    // block generation
    if (gen_enable && jobs.size() > 0 && mv_queue.size() < gen_depth)
      generator_step();

    if ((score_queue.size() > 0 || pix_queue.size() > 0) && core_cycle - last_progress_cycle > 30000)
      bench_fatal("no transfer on pix_in, mv or pix_out for 30000 core cycles");
  end

  // Offers a descriptor and the head pixel beat at once, between edges.
  function automatic void present_now();
    if (mv_queue.size() > 0) begin
      mv_shown = mv_queue[0];
      mv_valid = 1;
      mv_data = mv_shown.descriptor();
    end
    if (pix_queue.size() > 0) begin
      pix_shown = pix_queue[0];
      pix_shown_beat = pix_shown.in_count;
      pix_in_valid = 1;
      pix_in_data = pix_shown.beat_in[pix_shown_beat];
    end
  endfunction

  // FABRIC DOMAIN: AXI4 MEMORY

  function automatic void memory_reset();
    read_bursts.delete();
    read_shown = null;
    write_bursts.delete();
    responses.delete();
    response_shown = null;
    early_w_data.delete();
    early_w_strobe.delete();
    early_w_last.delete();
    for (int i = 0; i < 16; i++) begin
      read_id_busy[i] = 0;
      write_id_busy[i] = 0;
    end
  endfunction

  // A granule is complete when every block in it has both write responses.
  // A granule is complete when every block in it has both write responses from the frame that the readers
  // reference.
  function automatic bit granule_written(tile_use tile);
    int gx = tile.tx >> 1;
    int gy = tile.chroma ? tile.ty : tile.ty >> 1;
    foreach (tile.writers[w]) begin
      bit complete = 1;
      for (int by = 2 * gy; by <= 2 * gy + 1 && by < tile.height; by++)
        for (int bx = 2 * gx; bx <= 2 * gx + 1 && bx < tile.width; bx++) begin
          longint unsigned luma = tile.luma_plane + (longint'(by * tile.width + bx) << 8);
          longint unsigned chroma = tile.chroma_plane + (longint'((by >> 1) * tile.width + bx) << 8)
                                    + longint'(128 * (by & 1));
          if (!tile_owner.exists(luma) || !tile_owner.exists(chroma) || tile_owner[luma] != tile.writers[w]
              || tile_owner[chroma] != tile.writers[w])
            complete = 0;
        end
      if (complete)
        return 1;
    end
    return 0;
  endfunction

  // A full bucket holds just under four reads and gains RATE a core cycle, so at most 4 + RATE x cycles / 4096
  // reads issue in a window. Each window opens with no read of the stream in flight, so the bridge FIFOs can
  // only delay its reads to the port and never add to them.
  function automatic void count_bucket_read(int s);
    longint cycles = core_cycle - bucket_start_cycle[s];
    longint refill = longint'(bucket_rate[s]) * cycles / 4096;
    bucket_reads[s]++;
    if (bucket_last_read[s] >= 0 && core_cycle - bucket_last_read[s] > bucket_gap_max[s])
      bucket_gap_max[s] = core_cycle - bucket_last_read[s];
    bucket_last_read[s] = core_cycle;
    if (bucket_reads[s] > 8 && bucket_reads[s] - refill > bucket_peak[s])
      bucket_peak[s] = bucket_reads[s] - refill;
    if (bucket_reads[s] > 4 + refill + BUCKET_MARGIN)
      bench_error($sformatf("stream %0d made %0d reads at RATE %0d in %0d core cycles from cycle %0d, %0d allowed",
                            s, bucket_reads[s], bucket_rate[s], cycles, bucket_start_cycle[s],
                            4 + refill + BUCKET_MARGIN));
  endfunction

  function automatic void accept_read();
    read_burst burst;
    longint unsigned address = axi_araddr;
    reads_issued++;
    if (axi_arlen != 15 || axi_arsize != 4 || axi_arburst != 1 || axi_arlock != 0 || axi_arcache != 4'b0011
        || axi_arprot != 0)
      bench_error($sformatf("AR attributes len %0d size %0d burst %0d lock %0d cache %0d prot %0d", axi_arlen,
                            axi_arsize, axi_arburst, axi_arlock, axi_arcache, axi_arprot));
    if (address[7:0] != 0)
      bench_error($sformatf("AR address %010h is not 256-byte aligned", address));
    if (read_id_busy[axi_arid])
      bench_error($sformatf("ARID %0d reused while its burst is outstanding", axi_arid));
    foreach (read_bursts[i])
      if (read_bursts[i].address == address && !read_bursts[i].old && !read_bursts[i].stale && !geometry_unsettled)
        bench_error($sformatf("tile %010h read again while its read with ARID %0d is outstanding", address,
                              read_bursts[i].id));
    if (count_tile_reads)
      tile_reads[address] = tile_reads.exists(address) ? tile_reads[address] + 1 : 1;
    burst = new;
    // An AR offered before a core reset reaches the fab side (three fab_clk edges) skips the tile checks,
    // because its block is gone.
    if (ar_offer_cycle <= core_reset_fab_cycle + 3)
      burst.old = 1;
    else if (old_outstanding())
      bench_error($sformatf("read of %010h issued while bursts from before the core reset await responses", address));
    if (burst.old || geometry_unsettled)
      ;
    else if (!ar_allowed.exists(address))
      bench_error($sformatf("read of %010h, which is no reference tile of a pending block", address));
    else begin
      tile_use tile = ar_allowed[address];
      int index = 4 * tile.stream + tile.slot;
      // A slot written under an earlier GEOMETRY has its validity checks answered as set until its next frame
      // start (Awash-TNR block specification, No write-back snoop), so its tiles may be read at any time.
      if (!resident[index] && !slot_stale[index] && !granule_written(tile))
        bench_error($sformatf("read of %010h (stream %0d slot %0d) before its granule was complete", address,
                              tile.stream, tile.slot));
      stream_reads[tile.stream]++;
      tokens[tile.stream] -= 4096;
      if (tokens[tile.stream] < -TOKEN_SLACK)
        bench_error($sformatf("stream %0d reads faster than its token rate %0d", tile.stream, model_rate[tile.stream]));
      count_bucket_read(tile.stream);
    end
    burst.id = axi_arid;
    burst.address = address;
    burst.due = fab_cycle + rng.range(read_latency_min, read_latency_max);
    burst.error = rng.chance(rresp_error_pct);
    burst.error_code = rng.chance(50) ? 2 : 3;
    read_bursts.push_back(burst);
    read_id_busy[axi_arid] = 1;
  endfunction

  function automatic void read_beat_taken();
    read_burst burst = read_shown;
    last_r_fab_cycle = fab_cycle;
    last_r_beat = burst.beat;
    if (burst.error)
      read_errors_taken++;
    burst.beat++;
    if (burst.beat == 16) begin
      foreach (read_bursts[i])
        if (read_bursts[i] == burst) begin
          read_bursts.delete(i);
          break;
        end
      if (!burst.stale)
        read_id_busy[burst.id] = 0;
    end
    read_shown = null;
  endfunction

  function automatic void burst_complete(write_burst burst);
    foreach (write_bursts[i])
      if (write_bursts[i] == burst) begin
        write_bursts.delete(i);
        break;
      end
    burst.due = fab_cycle + rng.range(write_latency_min, write_latency_max);
    burst.response = rng.chance(bresp_error_pct) ? 2 : 0;
    responses.push_back(burst);
    if (burst.checked && !burst.zero_strobe && !burst.block.lost) begin
      if (burst.block.out_count == 96)
        check_burst(burst);
      else
        burst.block.pending.push_back(burst);
    end
  endfunction

  function automatic void add_write_beat(write_burst burst, bit [127:0] data, bit [15:0] strobe, bit last);
    int beat = burst.data.size();
    if (strobe != 16'hFFFF) begin
      if (strobe != 0)
        bench_error($sformatf("partial WSTRB %04h", strobe));
      else if (core_reset_fab_cycle < burst.aw_fab_cycle - 64)
        bench_error($sformatf("WSTRB zero in the burst at %010h without a core reset", burst.address));
      burst.zero_strobe = 1;
    end
    if (last != (beat == burst.length - 1))
      bench_error($sformatf("WLAST %0d on beat %0d of a %0d-beat burst at %010h", last, beat, burst.length,
                            burst.address));
    memory.write_word(burst.address + 16 * beat, data, strobe);
    burst.data.push_back(data);
    last_w_fab_cycle = fab_cycle;
    last_w_beat = beat;
    last_w_length = burst.length;
    if (beat == burst.length - 1)
      burst_complete(burst);
  endfunction

  function automatic void accept_write();
    write_burst burst = new;
    longint unsigned address = axi_awaddr;
    writes_issued++;
    if ((axi_awlen != 15 && axi_awlen != 7) || axi_awsize != 4 || axi_awburst != 1 || axi_awlock != 0
        || axi_awcache != 4'b0011 || axi_awprot != 0)
      bench_error($sformatf("AW attributes len %0d size %0d burst %0d lock %0d cache %0d prot %0d", axi_awlen,
                            axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awprot));
    if (write_id_busy[axi_awid])
      bench_error($sformatf("AWID %0d reused while its burst is outstanding", axi_awid));
    burst.id = axi_awid;
    burst.address = address;
    burst.length = axi_awlen + 1;
    burst.aw_fab_cycle = fab_cycle;
    if (aw_offer_cycle <= core_reset_fab_cycle + 3)
      burst.old = 1;
    else if (old_outstanding())
      bench_error($sformatf("write to %010h issued while bursts from before the core reset await responses", address));
    if (geometry_unsettled)
      ;
    else if (expected_writes.exists(address)) begin
      write_expect entry = expected_writes[address].pop_front();
      int place = -1;
      if (expected_writes[address].size() == 0)
        expected_writes.delete(address);
      foreach (write_order[i])
        if (write_order[i] == entry) begin
          place = i;
          break;
        end
      for (int i = 0; i < place; i++)
        if (!write_order[i].optional) begin
          bench_error($sformatf("write of %010h (%s) ahead of %010h (%s): bursts out of block order", address,
                                entry.block.name(), write_order[i].address, write_order[i].block.name()));
          break;
        end
      repeat (place + 1)
        void'(write_order.pop_front());
      if (!entry.optional)
        mandatory_writes--;
      burst.block = entry.block;
      burst.chroma = entry.chroma;
      burst.checked = !entry.optional;
      if (burst.length != (entry.chroma ? 8 : 16))
        bench_error($sformatf("AWLEN %0d for the %s of %s", axi_awlen, entry.chroma ? "chroma half tile" : "luma tile",
                              entry.block.name()));
    end else
      bench_error($sformatf("write to %010h, which no pending block owns (a stray or repeated write-back)", address));
    write_bursts.push_back(burst);
    write_id_busy[axi_awid] = 1;
    while (early_w_data.size() > 0 && burst.data.size() < burst.length)
      add_write_beat(burst, early_w_data.pop_front(), early_w_strobe.pop_front(), early_w_last.pop_front());
  endfunction

  function automatic void accept_write_beat();
    write_burst target = null;
    foreach (write_bursts[i])
      if (write_bursts[i].data.size() < write_bursts[i].length) begin
        target = write_bursts[i];
        break;
      end
    if (target == null) begin
      if (!axi_awvalid)
        bench_error("W beat with no AW asserted for it");
      early_w_data.push_back(axi_wdata);
      early_w_strobe.push_back(axi_wstrb);
      early_w_last.push_back(axi_wlast);
    end else
      add_write_beat(target, axi_wdata, axi_wstrb, axi_wlast);
  endfunction

  function automatic void write_response_taken();
    write_burst burst = response_shown;
    foreach (responses[i])
      if (responses[i] == burst) begin
        responses.delete(i);
        break;
      end
    write_id_busy[burst.id] = 0;
    if (b_release > 0)
      b_release--;
    if (burst.response != 0)
      write_errors_taken++;
    if (burst.block != null && !burst.zero_strobe)
      tile_owner[burst.address] = burst.block.frame_seq;
    if (held_block != null && burst.block == held_block)
      held_response_cycles.push_back(core_cycle);
    response_shown = null;
  endfunction

  bit fresh_reset;
  read_burst due_bursts[$];
  write_burst due_responses[$];

  always @(posedge fab_clk) begin
    fab_cycle++;
    if (!fab_rst_n) begin
      if ((axi_arvalid && axi_arready) || (axi_awvalid && axi_awready) || (axi_wvalid && axi_wready)
          || (axi_rvalid && axi_rready) || (axi_bvalid && axi_bready))
        bench_error("AXI4 handshake while fab_rst_n is asserted");
      if (keep_stale_reads)
        foreach (read_bursts[i])
          if (!read_bursts[i].stale)
            stale_reads.push_back(read_bursts[i]);
      memory_reset();
      rvalid_q <= 0;
      bvalid_q <= 0;
      ar_wait = 0;
      aw_wait = 0;
      w_wait = 0;
    end else begin
      fresh_reset = fab_assert_cycle >= fab_cycle - 1;

      // valids held until ready
      if (ar_wait && !fresh_reset && (!axi_arvalid || {axi_arid, axi_araddr} !== ar_wait_payload[43:0]))
        bench_error("ARVALID or its payload changed before ARREADY");
      if (aw_wait && !fresh_reset && (!axi_awvalid || {axi_awid, axi_awlen, axi_awaddr} !== aw_wait_payload[51:0]))
        bench_error("AWVALID or its payload changed before AWREADY");
      if (w_wait && !fresh_reset && (!axi_wvalid || {axi_wlast, axi_wstrb, axi_wdata} !== w_wait_payload))
        bench_error("WVALID or its payload changed before WREADY");
      if (axi_arvalid && !ar_wait)
        ar_offer_cycle = fab_cycle;
      if (axi_awvalid && !aw_wait)
        aw_offer_cycle = fab_cycle;
      ar_wait = axi_arvalid && !axi_arready;
      ar_wait_payload = 64'({axi_arid, axi_araddr});
      aw_wait = axi_awvalid && !axi_awready;
      aw_wait_payload = 64'({axi_awid, axi_awlen, axi_awaddr});
      w_wait = axi_wvalid && !axi_wready;
      w_wait_payload = {axi_wlast, axi_wstrb, axi_wdata};
      if (fab_cycle - fab_release_cycle > 4
          && $isunknown({axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready}))
        bench_error("unknown value on an AXI4 handshake output after reset");
      if (!core_rst_n && fab_cycle - core_reset_fab_cycle > 3 && !(axi_rready && axi_bready))
        bench_error("RREADY or BREADY low while the core side is in reset");
      if ((aw_wait && awready_pct < 100) || (w_wait && wready_pct < 100))
        last_disturb_cycle = core_cycle;

      // handshakes at this edge
      if (axi_arvalid && axi_arready)
        accept_read();
      if (axi_rvalid && axi_rready)
        read_beat_taken();
      if (axi_awvalid && axi_awready)
        accept_write();
      if (axi_wvalid && axi_wready)
        accept_write_beat();
      if (axi_bvalid && axi_bready)
        write_response_taken();

      // next read beat, any due burst, so IDs interleave
      if (!(rvalid_q && read_shown != null)) begin
        due_bursts.delete();
        foreach (read_bursts[i])
          if (read_bursts[i].due <= fab_cycle)
            due_bursts.push_back(read_bursts[i]);
        if (due_bursts.size() > 0 && !rng.chance(rgap_pct)) begin
          read_shown = due_bursts[rng.range(0, due_bursts.size() - 1)];
          axi_rid <= 4'(read_shown.id);
          axi_rdata <= read_shown.stale ? ~memory.read_word(read_shown.address + 16 * read_shown.beat)
                                        : memory.read_word(read_shown.address + 16 * read_shown.beat);
          axi_rresp <= read_shown.error ? 2'(read_shown.error_code) : 2'b00;
          axi_rlast <= read_shown.beat == 15;
          rvalid_q <= 1;
        end else begin
          read_shown = null;
          rvalid_q <= 0;
        end
      end

      // next write response
      if (!(bvalid_q && response_shown != null)) begin
        due_responses.delete();
        foreach (responses[i])
          if (responses[i].due <= fab_cycle
              && (held_release || held_block == null || responses[i].block != held_block))
            due_responses.push_back(responses[i]);
        if (due_responses.size() > 0 && (!b_hold || b_release > 0) && !rng.chance(bgap_pct)) begin
          if (b_newest_first)
            response_shown = due_responses[due_responses.size() - 1];
          else
            response_shown = due_responses[rng.range(0, due_responses.size() - 1)];
          axi_bid <= 4'(response_shown.id);
          axi_bresp <= 2'(response_shown.response);
          bvalid_q <= 1;
        end else begin
          response_shown = null;
          bvalid_q <= 0;
        end
      end
    end
    axi_arready <= rng.chance(arready_pct);
    axi_awready <= rng.chance(awready_pct);
    axi_wready <= rng.chance(wready_pct);
  end

  // REGISTER DOMAIN

  always @(posedge reg_clk) begin
    reg_cycle++;
    if (!reg_rst_n && reg_ack)
      bench_error("reg_ack high while reg_rst_n is asserted");
    if (reg_rst_n && reg_cycle - reg_release_cycle > 4 && $isunknown(reg_ack))
      bench_error("unknown value on reg_ack after reset");
  end

  always @(posedge reg_ack)
    if (!core_rst_n && reg_req_rise_time > last_core_reset_time)
      bench_error("reg_ack rose for an access that began while core_rst_n was asserted");

  // In test mode the register port runs on scan_clk, and its outputs come from flops of that domain.
  always @(posedge scan_clk)
    scan_rise_time = $realtime;

  always @(reg_ack or reg_rdata)
    if (capture_check && $realtime != scan_rise_time)
      bench_error($sformatf("reg_ack or reg_rdata changed %0.3f ns after a rising edge of scan_clk in test mode",
                            $realtime - scan_rise_time));

  function automatic void weight_write_begin(int index, int value);
    if (value == model_weight[index])
      return;
    weight_pending[index] = 1;
    weight_before[index] = model_weight[index];
    weight_switched[index] = 0;
    weight_acked[index] = 0;
    model_weight[index] = value;
  endfunction

  // A change of BYPASS while the stream has blocks pending opens a window, closed by the run once the stream is
  // idle. Those blocks and every block made in the window may switch. A sub-block already partly out must end
  // with the old value.
  function automatic void bypass_write_begin(int s, bit value);
    bit busy = 0;
    if (value == model_bypass[s] || bypass_window[s])
      return;
    foreach (score_queue[i])
      if (score_queue[i].stream == s)
        busy = 1;
    foreach (mv_queue[i])
      if (mv_queue[i].stream == s)
        busy = 1;
    if (!busy)
      return;
    bypass_window[s] = 1;
    bypass_window_old[s] = model_bypass[s];
    bypass_window_new[s] = value;
    bypass_switched[s] = 0;
    bypass_old_subs[s] = 0;
    bypass_new_subs[s] = 0;
    bypass_same_subs[s] = 0;
    foreach (score_queue[i])
      if (score_queue[i].stream == s && !score_queue[i].bypass_either) begin
        score_queue[i].bypass_either = 1;
        if ((score_queue[i].out_count & 3) != 0)
          score_queue[i].change_mask = model_bypass[s] ? 2'b01 : 2'b10;
      end
    foreach (mv_queue[i])
      if (mv_queue[i].stream == s)
        mv_queue[i].bypass_either = 1;
  endfunction

  function automatic void register_written(int address, bit [31:0] data);
    int s = (address >> 4) - 1;
    if (address >= ADDR_WEIGHT && address < ADDR_WEIGHT + 256) begin
      int index = (address - ADDR_WEIGHT) >> 2;
      if (weight_pending[index] && !weight_acked[index]) begin
        weight_acked[index] = 1;
        weight_ack_cycle[index] = core_cycle;
      end
    end else if (address == ADDR_GEOMETRY) begin
      if (data[7:0] != model_width || data[23:16] != model_height)
        for (int i = 0; i < 16; i++)
          slot_stale[i] = 1;
      model_width = data[7:0];
      model_height = data[23:16];
    end else if (address == ADDR_VALID_CMD)
      resident[4 * data[1:0] + data[3:2]] = 1;
    else if (address >= 'h010 && address < 'h050) begin
      case (address & 'hC)
        'h0: model_base[s][31:0] = {data[31:8], 8'h00};
        'h4: model_base[s][39:32] = data[7:0];
        'h8: begin
          model_shift[s] = data[4:0];
          model_rate[s] = data[15:8];
          model_bypass[s] = data[16];
          open_bucket_window(s, reg_request_cycle, data[15:8]);
        end
        default: begin
          model_frame[s] = data[15:0];
          model_have[s] = data[16];
          model_started[s] = 0;
          model_next_either[s] = 0;
        end
      endcase
    end
  endfunction

  // The block samples reg_we, reg_addr and reg_wdata at the first edge that sees reg_req high. From just after
  // that edge to the end of the access they carry garbage, so only that sample can steer the access. A request
  // raised between edges, in the first cycle after a reset release, is left alone, because the block may see it
  // only once its own reset synchronizer has released.
  task automatic scribble_fields(real delay, bit immediate);
    if (!reg_scribble || immediate)
      return;
    if (delay > 0)
      #(delay);
    reg_we = scribble_rng.chance(50);
    reg_addr = 12'(scribble_rng.next());
    reg_wdata = 32'(scribble_rng.next());
  endtask

  // Four-phase access. Returns with ok = 0 when reg_rst_n cuts it short. Unless the request is raised between
  // edges, reg_ack must rise and fall at the 2nd to 4th reg_clk edge after the edge that moved reg_req,
  // which the bench sees one edge later.
  task automatic reg_access(input bit write, input int address, input bit [31:0] data, output bit [31:0] read_data,
                            output bit ok, input bit immediate = 0);
    int waited = 0;
    int edges = 0;
    bit timed;
    bit acked;
    ok = 0;
    read_data = '0;
    if (!immediate) begin
      @(posedge reg_clk);
      #0.2;
    end
    while (!reg_rst_n)
      @(posedge reg_clk);
    timed = !immediate && !(write && address == ADDR_VALID_CMD) && $realtime - last_core_reset_time > 3000.0;
    reg_we = write;
    reg_addr = 12'(address);
    reg_wdata = data;
    reg_req = 1;
    reg_req_rise_time = $realtime;
    reg_request_cycle = core_cycle;
    if (write && address >= ADDR_WEIGHT && address < ADDR_WEIGHT + 256)
      weight_write_begin((address - ADDR_WEIGHT) >> 2, int'(data[6:0]));
    if (write && address >= 'h010 && address < 'h050 && (address & 'hC) == 'h8)
      bypass_write_begin((address >> 4) - 1, data[16]);
    do begin
      @(posedge reg_clk);
      edges++;
      if (!reg_rst_n) begin
        reg_req = 0;
        return;
      end
      if (++waited > REG_TIMEOUT)
        bench_fatal($sformatf("register access to %03h got no reg_ack", address));
      acked = reg_ack;
      if (!acked)
        scribble_fields(0.2, immediate);
    end while (!acked);
    if (timed && (edges < 3 || edges > 5) && $realtime - last_core_reset_time > 3000.0)
      bench_error($sformatf("reg_ack for the access to %03h rose %0d reg_clk edges after reg_req", address,
                            edges - 1));
    read_data = reg_rdata;
    if (write)
      register_written(address, data);
    #0.5;
    reg_req = 0;
    scribble_fields(0, immediate);
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
      if (!reg_rst_n)
        return;
      if (++waited > 2 * REG_TIMEOUT)
        bench_fatal($sformatf("reg_ack stayed high after the access to %03h", address));
      acked = reg_ack;
      if (acked)
        scribble_fields(0.2, immediate);
    end while (acked);
    if (timed && (edges < 3 || edges > 5) && $realtime - last_core_reset_time > 3000.0)
      bench_error($sformatf("reg_ack for the access to %03h fell %0d reg_clk edges after reg_req", address,
                            edges - 1));
    ok = 1;
  endtask

  task automatic reg_write(int address, bit [31:0] data);
    bit [31:0] unused;
    bit ok;
    reg_access(1, address, data, unused, ok);
    if (!ok)
      bench_error($sformatf("register write to %03h cut short", address));
  endtask

  task automatic reg_read(int address, output bit [31:0] data);
    bit ok;
    reg_access(0, address, 0, data, ok);
    if (!ok)
      bench_error($sformatf("register read of %03h cut short", address));
  endtask

  task automatic reg_expect(int address, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      bench_error($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, value,
                            mask));
  endtask

  task automatic check_register_file();
    reg_expect(ADDR_GEOMETRY, 32'hFFFF_FFFF, {8'h00, 8'(model_height), 8'h00, 8'(model_width)}, "GEOMETRY read back");
    for (int s = 0; s < 4; s++) begin
      reg_expect('h010 + 'h10 * s, 32'hFFFF_FFFF, {model_base[s][31:8], 8'h00}, "BASE_LO read back");
      reg_expect('h014 + 'h10 * s, 32'hFFFF_FFFF, {24'h0, model_base[s][39:32]}, "BASE_HI read back");
      reg_expect('h018 + 'h10 * s, 32'hFFFF_FFFF,
                 {15'h0, model_bypass[s], 8'(model_rate[s]), 3'b000, 5'(model_shift[s])}, "STREAM_CFG read back");
    end
    for (int i = 0; i < 64; i++)
      reg_expect(ADDR_WEIGHT + 4 * i, 32'hFFFF_FFFF, model_weight[i], "WEIGHT read back");
  endtask

  // CONFIGURATION

  task automatic set_geometry(int width, int height);
    reg_write(ADDR_GEOMETRY, {8'h00, 8'(height), 8'h00, 8'(width)});
  endtask

  task automatic set_stream(int s, longint unsigned base, int shift, int rate);
    reg_write('h010 + 'h10 * s, {base[31:8], 8'h00});
    reg_write('h014 + 'h10 * s, {24'h0, base[39:32]});
    reg_write('h018 + 'h10 * s, {16'h0, 8'(rate), 3'b000, 5'(shift)});
  endtask

  // BYPASS may change only while its stream is idle.
  task automatic set_bypass(int s, bit on);
    reg_write('h018 + 'h10 * s, {15'h0, on, 8'(model_rate[s]), 3'b000, 5'(model_shift[s])});
  endtask

  task automatic set_frame(int s, int frame, bit have);
    reg_write('h01C + 'h10 * s, {15'h0, have, 16'(frame)});
  endtask

  task automatic make_resident(int s, int slot);
    bit [31:0] data;
    int polls = 0;
    reg_write(ADDR_VALID_CMD, {28'h0, 2'(slot), 2'(s)});
    do begin
      reg_read(ADDR_VALID_CMD, data);
      if (++polls > 40)
        bench_fatal($sformatf("VALID_CMD for stream %0d slot %0d stays busy (%08h)", s, slot, data));
    end while (data != 0);
  endtask

  task automatic load_random_weights();
    for (int i = 0; i < 64; i++)
      reg_write(ADDR_WEIGHT + 4 * i, rng.chance(15) ? 0 : rng.range(0, 127));
  endtask

  task automatic check_identity();
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "identity");
  endtask

  // Stream base addresses that keep every run's slots apart from the reset values.
  function automatic longint unsigned run_base(int s);
    return (longint'(s + 1) << 36) | (longint'(s) * 40'h0123_4500);
  endfunction

  task automatic resident_streams(int stream_mask, int width, int height, int shift);
    set_geometry(width, height);
    for (int s = 0; s < 4; s++)
      if (stream_mask[s]) begin
        set_stream(s, run_base(s), shift, 255);
        set_frame(s, 0, 1);
        make_resident(s, 0);
        reg_expect('h01C + 'h10 * s, 32'h0001_FFFF, 32'h0001_0000, "frame register after setup");
      end
  endtask

  // WAITING

  function automatic bit drained();
    return jobs.size() == 0 && mv_queue.size() == 0 && pix_queue.size() == 0 && score_queue.size() == 0
           && read_bursts.size() == 0 && write_bursts.size() == 0 && responses.size() == 0 && mandatory_writes == 0
           && early_w_data.size() == 0;
  endfunction

  task automatic wait_drain(int limit = 200000);
    int waited = 0;
    do begin
      @(posedge core_clk);
      if (++waited > limit)
        bench_fatal($sformatf("traffic did not drain within %0d core cycles", limit));
    end while (!drained());
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_blocks(int count, int limit = 200000);
    int target = blocks_done + count;
    int waited = 0;
    while (blocks_done < target) begin
      @(posedge core_clk);
      if (++waited > limit)
        bench_fatal($sformatf("%0d blocks did not complete within %0d core cycles", count, limit));
    end
  endtask

  // Stops the sources after the descriptor on offer and drops every block not yet accepted.
  task automatic stop_sources();
    block_record kept[$];
    gen_enable = 0;
    jobs.delete();
    mv_hold = 1;
    while (mv_valid)
      @(posedge core_clk);
    mv_queue.delete();
    foreach (pix_queue[i])
      if (pix_queue[i].accepted)
        kept.push_back(pix_queue[i]);
    pix_queue = kept;
    mv_hold = 0;
  endtask

  // RESETS

  function automatic void note_core_reset();
    $display("core_rst_n asserted at %0d ns, %0d blocks in flight", $rtoi($realtime), score_queue.size());
    core_reset_fab_cycle = fab_cycle;
    foreach (read_bursts[i])
      read_bursts[i].old = 1;
    foreach (write_bursts[i])
      write_bursts[i].old = 1;
    foreach (responses[i])
      responses[i].old = 1;
    core_assert_cycle = core_cycle;
    foreach (score_queue[i]) begin
      score_queue[i].lost = 1;
      release_tiles(score_queue[i]);
    end
    foreach (mv_queue[i])
      mv_queue[i].lost = 1;
    mv_queue.delete();
    pix_queue.delete();
    score_queue.delete();
    input_stamps.delete();
    last_core_reset_time = $realtime;
    jobs.delete();
    gen_enable = 0;
    make_writes_optional();
    ar_allowed.delete();
    frame_choice.delete();
    model_reset();
  endfunction

  // Blocks accepted before a fab reset leave with each beat filtered or passed through, a block whose input the
  // reset splits included. Frame m, the last frame started at mv, passes through from there, and so does frame
  // m + 1, unless the start of frame m was still queued inside the block, in which case frame m + 1 may use frame m.
  function automatic void note_fab_reset();
    $display("fab_rst_n asserted at %0d ns, %0d blocks in flight", $rtoi($realtime), score_queue.size());
    fab_assert_cycle = fab_cycle;
    fab_assert_core_cycle = core_cycle;
    for (int s = 0; s < 4; s++)
      open_bucket_window(s, core_cycle, bucket_rate[s]);
    foreach (score_queue[i])
      if (score_queue[i].use_ref || score_queue[i].use_ref_either)
        score_queue[i].beat_either = 1;
    for (int s = 0; s < 4; s++) begin
      block_record start = last_accepted_start[s];
      bit queued = start != null && start.in_count == 0;
      bit next_generated = model_last_start[s] != null && model_last_start[s] != start;
      foreach (mv_queue[i])
        if (mv_queue[i].stream == s) begin
          mv_queue[i].use_ref = 0;
          mv_queue[i].use_ref_either = start != null && mv_queue[i].frame_seq != start.frame_seq && queued;
        end
      model_current_use_ref[s] = 0;
      if (next_generated)
        model_current_either[s] = queued;
      else begin
        model_have[s] = 0;
        model_current_either[s] = 0;
        model_next_either[s] = queued;
      end
    end
    make_writes_optional();
  endfunction

  // The extra picosecond keeps a reset edge off every clock edge.
  function automatic real phase(real period);
    return period * real'(rng.range(5, 95)) / 100.0 + 0.001;
  endfunction

  task automatic core_reset_pulse();
    @(posedge core_clk);
    #(phase(core_period));
    core_rst_n = 0;
    note_core_reset();
    #(CORE_RESET_NS);
    core_rst_n = 1;
    core_release_cycle = core_cycle;
  endtask

  task automatic fab_reset_pulse(real length = FAB_RESET_NS);
    @(posedge fab_clk);
    #(phase(1.25));
    fab_rst_n = 0;
    note_fab_reset();
    #(length);
    fab_rst_n = 1;
    fab_release_cycle = fab_cycle;
  endtask

  task automatic reg_reset_pulse();
    @(posedge reg_clk);
    #(phase(10.0));
    reg_rst_n = 0;
    reg_req = 0;
    $display("reg_rst_n asserted at %0d ns", $rtoi($realtime));
    #(REG_RESET_NS);
    reg_rst_n = 1;
    reg_release_cycle = reg_cycle;
  endtask

  // After a core reset every register is back at its reset value. One block of stream 3 is offered in the first
  // cycle after the release, and so is a register read unless an access is still running.
  task automatic first_cycle_after_core_reset(bit with_register = 1);
    bit [31:0] data;
    bit ok;
    longint release_cycle = core_cycle;
    void'(make_block(3, 1, rng.range(-64, 64), rng.range(-64, 64), 12));
    pix_lead = 1;
    present_now();
    first_cycle_offers++;
    fork
      if (with_register) begin
        reg_access(0, ADDR_ID, 0, data, ok, 1);
        if (!ok || data != ID_VALUE)
          bench_error($sformatf("first register read after a core reset returned %08h", data));
      end
      begin
        longint quiet_cycle;
        while (read_bursts.size() > 0 || write_bursts.size() > 0 || responses.size() > 0)
          @(posedge core_clk);
        quiet_cycle = core_cycle > release_cycle ? core_cycle : release_cycle;
        while (mv_queue.size() > 0 && core_cycle <= quiet_cycle + 17)
          @(posedge core_clk);
        if (mv_queue.size() > 0)
          bench_error("mv_ready did not rise within 16 core cycles of the drain after a core reset");
      end
      wait_drain();
    join
    pix_lead = 0;
  endtask

  // RUNS

  task automatic run_workload();
    int global_x[4] = '{21, -51, 120, -14};
    int global_y[4] = '{86, 92, 97, 104};
    frame_job job;
    real load_start;
    real load_end;
    real idle_start;
    real idle_end;
    real rate;
    resident_streams(4'hF, 240, 135, 24);
    job = new_job(4'hF, MV_GLOBAL, 16, 0, 9);
    job.global_x = global_x;
    job.global_y = global_y;
    jobs.push_back(job);
    @(posedge core_clk);
    load_start = $realtime;
    window_open = 1;
    gen_enable = 1;
    wait_core(40000);
    window_open = 0;
    load_end = $realtime;
    stop_sources();
    wait_drain();
    wait_core(200);
    idle_start = $realtime;
    wait_core(4000);
    idle_end = $realtime;
    rate = 4.0 * real'(window_beats) / 40000.0;
    $display("FIGURE samples_per_cycle %0.3f", rate);
    $display("sustained rate of %0.3f samples a cycle %0s the target of at least 3.0", rate,
             rate >= 3.0 ? "meets" : "misses");
    $display("FIGURE load_start_ns %0d", $rtoi(load_start));
    $display("FIGURE load_end_ns %0d", $rtoi(load_end));
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start));
    $display("FIGURE idle_end_ns %0d", $rtoi(idle_end));
  endtask

  task automatic check_reset_values();
    check_identity();
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0800, "STATUS after reset");
    reg_expect(ADDR_GEOMETRY, 32'hFFFF_FFFF, 32'h0087_00F0, "GEOMETRY after reset");
    reg_expect(ADDR_VALID_CMD, 32'hFFFF_FFFF, 0, "VALID_CMD after reset");
    for (int s = 0; s < 4; s++) begin
      reg_expect('h010 + 'h10 * s, 32'hFFFF_FFFF, 0, "BASE_LO after reset");
      reg_expect('h014 + 'h10 * s, 32'hFFFF_FFFF, s, "BASE_HI after reset");
      reg_expect('h018 + 'h10 * s, 32'hFFFF_FFFF, 32'h0000_FF18, "STREAM_CFG after reset");
      reg_expect('h01C + 'h10 * s, 32'hFFFF_FFFF, 32'h0000_FFFF, "FRAME after reset");
    end
    for (int i = 0; i < 64; i += 7)
      reg_expect(ADDR_WEIGHT + 4 * i, 32'hFFFF_FFFF, default_weight(i), "WEIGHT after reset");
    reg_expect('h050, 32'hFFFF_FFFF, 0, "unmapped address");
    reg_expect('h0FC, 32'hFFFF_FFFF, 0, "unmapped address");
    reg_expect('h200, 32'hFFFF_FFFF, 0, "unmapped address");
  endtask

  // BYPASS

  // Four streams interleaved for two frames, each with a resident reference, and one of them bypassed. Nothing
  // of the bypassed stream has been read in the run, so its blocks must fetch. A bypassed block that skips its
  // tile reads never releases its tiles, which stops pix_in_ready after eight such blocks and keeps the FC region
  // running with fewer.
  // The first frame reads slot 2, because a new base or geometry does not drop the tiles cached for a slot,
  // and earlier traffic of the run has read slot 0.
  task automatic bypass_interleaved(int bypassed);
    bit [31:0] data;
    int frame_blocks;
    longint references_before = reference_blocks;
    longint bypassed_before = bypass_blocks;
    longint distinct_before = bypass_distinct_blocks;
    longint reads_before = stream_reads[bypassed];
    longint references;
    longint bypassed_count;
    longint distinct;
    longint reads;
    set_geometry(4, 3);
    for (int s = 0; s < 4; s++) begin
      set_stream(s, run_base(s), 14, 255);
      set_frame(s, 2, 1);
      make_resident(s, 2);
    end
    frame_blocks = model_width * model_height;
    set_bypass(bypassed, 1);
    reg_expect('h018 + 'h10 * bypassed, 32'hFFFF_FFFF, 32'h0001_FF0E, "STREAM_CFG with BYPASS set");
    jobs.push_back(new_job(4'hF, MV_RANDOM, 64, 0, 6));
    jobs.push_back(new_job(4'hF, MV_RANDOM, 64, 0, 6));
    gen_enable = 1;
    wait_drain();
    references = reference_blocks - references_before;
    bypassed_count = bypass_blocks - bypassed_before;
    distinct = bypass_distinct_blocks - distinct_before;
    reads = stream_reads[bypassed] - reads_before;
    $display("stream %0d bypassed among three filtering streams: %0d blocks passed with a reference (%0d changed by",
             bypassed, bypassed_count, distinct);
    $display("filtering), %0d reads of its reference, %0d blocks of the other streams filtered", reads, references);
    if (bypassed_count != 2 * frame_blocks || distinct <= 8 || reads == 0 || references != 6 * frame_blocks)
      bench_error($sformatf("bypassed stream %0d: %0d blocks with a reference, %0d changed by filtering, %0d reads, %0d %0s %0d",
                            bypassed, bypassed_count, distinct, reads, references,
                            "filtered blocks of the other streams, expected", 2 * frame_blocks));

    // regions stop once every stream is idle
    wait_core(100);
    reg_read(ADDR_STATUS, data);
    $display("status %08h with every stream idle after the bypassed frames", data);
    if (data[8])
      bench_error($sformatf("FC region still enabled with every stream idle after bypassed blocks (status %08h)", data));
    else if (data[11:8] != 4'b1000)
      bench_error($sformatf("regions still enabled with every stream idle after bypassed blocks (status %08h)", data));

    set_bypass(bypassed, 0);
    reg_expect('h018 + 'h10 * bypassed, 32'hFFFF_FFFF, 32'h0000_FF0E, "STREAM_CFG with BYPASS cleared");
  endtask

  // A filtered, a bypassed and a filtered frame of one stream, with BYPASS written while the stream is idle. The
  // bypassed frame is the reference of the third.
  task automatic bypass_toggle(int s);
    int frame_blocks = model_width * model_height;
    for (int frame = 0; frame < 3; frame++) begin
      bit on = frame == 1;
      longint references_before = reference_blocks;
      longint bypassed_before = bypass_blocks;
      longint distinct_before = bypass_distinct_blocks;
      longint references;
      longint bypassed_count;
      longint distinct;
      set_bypass(s, on);
      reg_expect('h018 + 'h10 * s, 32'h0001_0000, {15'h0, on, 16'h0}, "BYPASS read back");
      jobs.push_back(new_job(1 << s, MV_RANDOM, 128, 0, 6));
      gen_enable = 1;
      wait_drain();
      references = reference_blocks - references_before;
      bypassed_count = bypass_blocks - bypassed_before;
      distinct = bypass_distinct_blocks - distinct_before;
      $display("stream %0d frame with BYPASS %0d: %0d blocks filtered, %0d passed with a reference (%0d changed by filtering)",
               s, on, references, bypassed_count, distinct);
      if (on ? bypassed_count != frame_blocks || distinct == 0 || references != 0
             : references != frame_blocks || bypassed_count != 0)
        bench_error($sformatf("stream %0d frame with BYPASS %0d: %0d blocks filtered and %0d passed with a reference",
                              s, on, references, bypassed_count));
    end
  endtask

  // The window of a change of BYPASS closes once its stream is idle. It must hold sub-blocks that tell the two
  // values apart, or the change was not made under traffic.
  task automatic close_bypass_window(int s);
    $display("BYPASS %0d to %0d under traffic of stream %0d: %0d sub-blocks with the old value, %0d with the new, %0d alike",
             bypass_window_old[s], bypass_window_new[s], s, bypass_old_subs[s], bypass_new_subs[s], bypass_same_subs[s]);
    if (!bypass_window[s])
      bench_error($sformatf("stream %0d was idle when its BYPASS changed", s));
    else if (bypass_old_subs[s] + bypass_new_subs[s] == 0)
      bench_error($sformatf("no sub-block of stream %0d told the two values of BYPASS apart", s));
    bypass_window[s] = 0;
  endtask

  // The write is started as a block of stream s with a reference begins to leave, so that the switch can fall
  // inside it.
  task automatic set_bypass_at_output(int s, bit on);
    int waited = 0;
    while (!(score_queue.size() > 0 && score_queue[0].stream == s && score_queue[0].use_ref
             && score_queue[0].out_count > 0 && score_queue[0].out_count <= 8)) begin
      @(posedge core_clk);
      if (++waited > 20000)
        bench_fatal($sformatf("no block of stream %0d leaving to change BYPASS under", s));
    end
    set_bypass(s, on);
  endtask

  // Stream s starts a frame bypassed among three filtering streams, has BYPASS cleared after some blocks and set
  // again in the middle of the next frame.
  task automatic bypass_change_busy(int s);
    longint bypassed_before = bypass_blocks;
    set_bypass(s, 1);
    jobs.push_back(new_job(4'hF, MV_RANDOM, 64, 0, 6));
    gen_enable = 1;
    wait_blocks(20);
    set_bypass_at_output(s, 0);
    wait_drain();
    close_bypass_window(s);
    if (bypass_blocks == bypassed_before)
      bench_error($sformatf("no block of stream %0d left bypassed before its BYPASS was cleared", s));

    jobs.push_back(new_job(4'hF, MV_RANDOM, 64, 0, 6));
    gen_enable = 1;
    wait_blocks(30);
    set_bypass_at_output(s, 1);
    wait_drain();
    close_bypass_window(s);
    reg_expect('h018 + 'h10 * s, 32'h0001_0000, 32'h0001_0000, "BYPASS set under traffic");
    set_bypass(s, 0);
  endtask

  task automatic run_smoke_ring();
    longint unsigned base = 40'h12_3456_7800;
    reg_scribble = 1;
    check_reset_values();
    valid_cmd_drop_case();
    set_geometry(4, 3);
    set_stream(1, base, 14, 255);
    reg_write(ADDR_GEOMETRY, 32'hFF03_FF04);
    reg_expect(ADDR_GEOMETRY, 32'hFFFF_FFFF, 32'h0003_0004, "GEOMETRY with reserved bits written");
    reg_expect('h020, 32'hFFFF_FFFF, {base[31:8], 8'h00}, "BASE_LO");
    reg_expect('h024, 32'hFFFF_FFFF, 32'h0000_0012, "BASE_HI");
    reg_expect('h028, 32'hFFFF_FFFF, 32'h0000_FF0E, "STREAM_CFG");
    jobs.push_back(new_job(4'b0010, MV_ZERO, 0, 0, 12));
    jobs.push_back(new_job(4'b0010, MV_ZERO, 0, 0, 8));
    jobs.push_back(new_job(4'b0010, MV_RANDOM, 128, 0, 10));
    jobs.push_back(new_job(4'b0010, MV_FIXED, -37, 22, 10));
    jobs.push_back(new_job(4'b0010, MV_RANDOM, 300, 0, 12));
    jobs.push_back(new_job(4'b0010, MV_DIVERGENT, 0, 0, 10));
    gen_enable = 1;
    wait_drain();
    reg_expect('h02C, 32'hFFFF_FFFF, 32'h0003_0005, "FRAME after six frames");
    reg_expect(ADDR_STATUS, 32'h0000_1003, 0, "STATUS after traffic");
    bypass_toggle(1);
    reg_expect('h02C, 32'hFFFF_FFFF, 32'h0003_0008, "FRAME after nine frames");
    check_register_file();
    valid_cmd_over_cached_slot();
    geometry_change_idle(8, 3);
    geometry_change_idle(4, 6);
    geometry_change_then_frame(8, 3);
    geometry_change_then_frame(4, 6);
  endtask

  task automatic run_resident_4x();
    real rate;
    resident_streams(4'b0001, 8, 4, 16);
    jobs.push_back(new_job(4'b0001, MV_FIXED, 53, 62, 6));
    gen_enable = 1;
    wait_drain();
    set_frame(0, 0, 1);
    rate_first_id = next_block_id + 2;
    rate_last_id = next_block_id + 31;
    jobs.push_back(new_job(4'b0001, MV_FIXED, 53, 62, 6));
    wait_drain();
    rate = 4.0 * real'(rate_beats) / real'(rate_end_cycle - rate_start_cycle + 1);
    $display("FIGURE resident_samples_per_cycle %0.3f", rate);
    if (rate_beats != 30 * 96 || rate < 3.9)
      bench_error($sformatf("resident rate %0.3f samples a cycle over %0d beats, expected at least 3.9", rate,
                            rate_beats));
    bypass_interleaved(2);
  endtask

  task automatic run_divergent();
    int rates[4] = '{255, 255, 160, 255};
    int shifts[4] = '{15, 15, 20, 14};
    reg_scribble = 1;
    set_geometry(5, 4);
    set_stream(0, 40'h20_0000_0000, shifts[0], rates[0]);
    set_stream(1, 40'h03_FFFF_0000, shifts[1], rates[1]);
    set_stream(2, 40'hFF_FE00_0000, shifts[2], rates[2]);
    set_stream(3, 40'h05_0000_0100, shifts[3], rates[3]);
    set_frame(0, 0, 1);
    make_resident(0, 0);
    set_frame(1, 'h7FFF, 1);
    make_resident(1, 3);
    set_frame(3, 'hFFFE, 0);
    load_random_weights();

    // Each stream in turn drops to one read in 512 core cycles for a frame while the others keep their rates, so
    // its own bucket holds it back and the scattered vectors keep it missing. The buckets are separate counters,
    // so each needs a binding cap of its own.
    for (int s = 0; s < 4; s++) begin
      reg_write('h018 + 'h10 * s, {16'h0, 8'd8, 3'b000, 5'(shifts[s])});
      jobs.push_back(new_job(4'hF, MV_DIVERGENT, 0, 0, 12));
      gen_enable = 1;
      wait_drain();

      // A bucket that refills at RATE brings a backlogged stream back to within one read of its bound.
      $display("stream %0d at RATE 8: %0d reads from core cycle %0d to %0d, at most %0d above the refill", s,
               bucket_reads[s], bucket_start_cycle[s], bucket_last_read[s], bucket_peak[s]);
      if (bucket_reads[s] <= 8 || bucket_peak[s] < 3)
        bench_error($sformatf("stream %0d at RATE 8 made %0d reads and after the eighth never came near its bound", s,
                              bucket_reads[s]));
      reg_write('h018 + 'h10 * s, {16'h0, 8'(rates[s]), 3'b000, 5'(shifts[s])});
    end
    reg_expect('h01C, 32'hFFFF_FFFF, 32'h0003_0004, "stream 0 frame");
    reg_expect('h02C, 32'hFFFF_FFFF, 32'h0003_8003, "stream 1 frame");
    reg_expect('h03C, 32'hFFFF_FFFF, 32'h0003_0003, "stream 2 frame");
    reg_expect('h04C, 32'hFFFF_FFFF, 32'h0003_0002, "stream 3 frame after the wrap");
    bypass_change_busy(1);
    check_register_file();
    geometry_changes_under_traffic();
  endtask

  // The first blocks run without back-pressure, so the run also gives a latency figure. Stream 1 is bypassed
  // throughout, and at least 24 of its blocks with a reference must leave under back-pressure.
  task automatic run_backpressure();
    bit [31:0] data;
    longint bypassed_before;
    longint distinct_before;
    reg_scribble = 1;
    resident_streams(4'b0011, 3, 4, 14);
    set_stream(2, run_base(2), 14, 255);
    set_stream(3, run_base(3), 14, 255);
    set_bypass(1, 1);
    for (int frame = 0; frame < 3; frame++)
      jobs.push_back(new_job(4'hF, MV_RANDOM, 160, 0, 9));
    gen_enable = 1;
    wait_blocks(8);
    bypassed_before = bypass_blocks;
    distinct_before = bypass_distinct_blocks;
    out_ready_pct = 60;
    mv_gap_pct = 30;
    pix_gap_pct = 20;
    arready_pct = 70;
    awready_pct = 60;
    wready_pct = 70;
    rgap_pct = 30;
    bgap_pct = 30;
    read_latency_min = 150;
    read_latency_max = 350;
    write_latency_min = 10;
    write_latency_max = 120;
    wait_blocks(32);

    // pause every source until the regions stop
    mv_hold = 1;
    while (mv_valid)
      @(posedge core_clk);
    while (pix_queue.size() > 0 && pix_queue[0].accepted)
      @(posedge core_clk);
    pix_hold = 1;
    while (score_queue.size() > 0)
      @(posedge core_clk);
    wait_core(4000);
    reg_read(ADDR_STATUS, data);
    $display("status %08h after 4000 idle cycles, %0d descriptors accepted ahead, next block %0s at beat %0d",
             data, score_queue.size(), pix_queue.size() > 0 ? pix_queue[0].name() : "none",
             pix_queue.size() > 0 ? pix_queue[0].in_count : 0);
    if (data[11:8] != 4'b1000)
      bench_error($sformatf("regions still enabled after 4000 idle cycles (status %08h)", data));
    wait_core(500);
    mv_hold = 0;
    pix_hold = 0;

    // weight table rewritten under traffic
    wait_blocks(12);
    for (int i = 0; i < 24; i++)
      reg_write(ADDR_WEIGHT + 4 * i, (model_weight[i] + 37 + 5 * i) % 128);
    wait_drain(400000);
    $display("stream 1 bypassed under back-pressure: %0d blocks passed with a reference (%0d changed by filtering)",
             bypass_blocks - bypassed_before, bypass_distinct_blocks - distinct_before);
    if (bypass_blocks - bypassed_before < 24 || bypass_distinct_blocks - distinct_before < 8)
      bench_error($sformatf("stream 1 under back-pressure: %0d bypassed blocks with a reference, %0d changed by filtering",
                            bypass_blocks - bypassed_before, bypass_distinct_blocks - distinct_before));
    ar_queue_full_case();
    check_register_file();
  endtask

  // READ QUEUE AND CACHE DROP CASES

  // ARREADY is held low while every stream starts a frame on a dropped slot with scattered vectors, so more reads
  // are issued than the path to the AR pins holds (six). The waiting reads leave back to back at the release, and
  // the AXI checks and the drain then show a read that was lost or offered twice.
  task automatic ar_queue_full_case();
    int ready_before = arready_pct;
    longint reads_before;
    int waited = 0;
    resident_streams(4'hF, 4, 3, 14);
    arready_pct = 0;
    for (int index = 0; index < 2; index++)
      for (int s = 0; s < 4; s++)
        void'(make_block(s, index == 0, rng.range(-160, 160), rng.range(-160, 160), 8));
    while (!axi_arvalid) begin
      @(posedge core_clk);
      if (++waited > 2000)
        bench_fatal("no read offered for the blocks held behind ARREADY");
    end
    wait_core(300);

    // release
    arready_pct = 100;
    @(posedge fab_clk);
    reads_before = reads_issued;
    repeat (8)
      @(posedge fab_clk);
    #0.1;
    $display("%0d reads taken in the first 8 fab_clk cycles after ARREADY was held low for 300 core cycles",
             reads_issued - reads_before);
    // Fewer than five means reads were lost from the queue, or the case no longer fills it.
    if (reads_issued - reads_before < 5)
      bench_error($sformatf("only %0d reads offered in the 8 fab_clk cycles after ARREADY rose, fewer than a full AR queue",
                            reads_issued - reads_before));
    wait_drain(30000);
    arready_pct = ready_before;
  endtask

  // Stream 3 caches luma tiles (5, 1) and (1, 5) of slot 0, which share a cache set, and a block of stream 2 is
  // looked up after them. A new reference is then written to the slot and marked by VALID_CMD, so the next frame
  // must read both tiles again and be filtered against the new data.
  task automatic valid_cmd_drop_case();
    block_record first;
    longint unsigned tiles[2];
    set_geometry(6, 6);
    for (int s = 2; s < 4; s++) begin
      set_stream(s, run_base(s), 15, 255);
      set_frame(s, 0, 1);
      make_resident(s, 0);
    end
    tile_reads.delete();
    count_tile_reads = 1;
    first = make_block(3, 1, 320, 64, 6);
    void'(make_block(3, 0, 0, 320, 6));
    void'(make_block(2, 1, 0, 0, 6));
    wait_drain(20000);
    tiles[0] = first.luma_read + (longint'(6 * 1 + 5) << 8);
    tiles[1] = first.luma_read + (longint'(6 * 5 + 1) << 8);

    // new reference in slot 0
    for (longint offset = 0; offset < 36 * 256; offset += 16)
      memory.write_word(first.luma_read + offset, ~memory.read_word(first.luma_read + offset), 16'hFFFF);
    for (longint offset = 0; offset < 18 * 256; offset += 16)
      memory.write_word(first.chroma_read + offset, ~memory.read_word(first.chroma_read + offset), 16'hFFFF);
    make_resident(3, 0);
    set_frame(3, 0, 1);
    void'(make_block(3, 1, 320, 64, 6));
    void'(make_block(3, 0, 0, 320, 6));
    wait_drain(20000);
    foreach (tiles[i])
      if (!tile_reads.exists(tiles[i]) || tile_reads[tiles[i]] != 2)
        bench_error($sformatf("tile %010h of stream 3 slot 0 read %0d times, expected once before VALID_CMD and once after",
                              tiles[i], tile_reads.exists(tiles[i]) ? tile_reads[tiles[i]] : 0));
    count_tile_reads = 0;
    tile_reads.delete();
  endtask

  task automatic run_axi_error();
    resident_streams(4'b0011, 4, 3, 14);
    rresp_error_pct = 25;
    bresp_error_pct = 25;
    jobs.push_back(new_job(4'b0011, MV_RANDOM, 100, 0, 10));
    gen_enable = 1;
    wait_drain();
    $display("error responses taken: %0d read beats, %0d write responses", read_errors_taken, write_errors_taken);
    if (read_errors_taken == 0 || write_errors_taken == 0)
      bench_error("no error response reached the block");
    reg_expect(ADDR_STATUS, 32'h3, 32'h3, "sticky error bits");
    reg_write(ADDR_STATUS, 32'h3);
    reg_expect(ADDR_STATUS, 32'h3, 32'h0, "error bits after clearing");

    rresp_error_pct = 0;
    bresp_error_pct = 0;
    jobs.push_back(new_job(4'b0011, MV_RANDOM, 100, 0, 10));
    wait_drain();
    reg_expect(ADDR_STATUS, 32'h3, 32'h0, "error bits after clean traffic");

    rresp_error_pct = 30;
    jobs.push_back(new_job(4'b0011, MV_RANDOM, 100, 0, 10));
    wait_drain();
    rresp_error_pct = 0;
    reg_expect(ADDR_STATUS, 32'h3, 32'h1, "read error bit alone");
    reg_write(ADDR_STATUS, 32'h2);
    reg_expect(ADDR_STATUS, 32'h3, 32'h1, "read error bit after clearing the other");
    reg_write(ADDR_STATUS, 32'h1);
    reg_expect(ADDR_STATUS, 32'h3, 32'h0, "read error bit cleared");

    bresp_error_pct = 30;
    jobs.push_back(new_job(4'b0011, MV_RANDOM, 100, 0, 10));
    wait_drain();
    bresp_error_pct = 0;
    reg_expect(ADDR_STATUS, 32'h3, 32'h2, "write error bit alone");
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, 32'h3, 32'h2, "write error bit after writing zero");
    reg_write(ADDR_STATUS, 32'h2);
    reg_expect(ADDR_STATUS, 32'h3, 32'h0, "write error bit cleared");
  endtask

  task automatic wait_read_beat(int beat);
    int waited = 0;
    forever begin
      @(posedge fab_clk);
      #0.01;
      if (last_r_fab_cycle == fab_cycle && last_r_beat == beat)
        return;
      if (++waited > 100000)
        bench_fatal($sformatf("no read beat %0d came", beat));
    end
  endtask

  task automatic wait_write_beat(int beat);
    int waited = 0;
    forever begin
      @(posedge fab_clk);
      #0.01;
      if (last_w_fab_cycle == fab_cycle && last_w_beat == beat && last_w_length == 16)
        return;
      if (++waited > 100000)
        bench_fatal($sformatf("no write beat %0d came", beat));
    end
  endtask

  // The core reset falls at reg_clk edge edge_index of a register write, counted from the edge that raised reg_req,
  // with reads in flight. The request fields carry garbage after the sampling edge, and the core leaves reset
  // only after the fab side has drained, so a write performed again after the release must still use the data
  // sampled at that edge. A write that overlaps the reset may take effect before it, after it or both.
  task automatic core_reset_over_register_write(int edge_index);
    bit [31:0] value = {8'(rng.range(1, 255)), 16'(rng.range(0, 'hFFFF)), 8'h00};
    bit [31:0] data;
    bit ok;
    resident_streams(4'b0011, 4, 3, 14);
    jobs.push_back(new_job(4'b0011, MV_RANDOM, 200, 0, 10));
    gen_enable = 1;
    wait_memory_busy(1);
    fork
      begin
        reg_access(1, 'h030, value, data, ok);
        if (!ok)
          bench_error("register write over a core reset cut short");
      end
      begin
        wait (reg_req);
        repeat (edge_index)
          @(posedge reg_clk);
        #(edge_index == 0 ? 9.5 * real'(rng.range(1, 99)) / 100.0 + 0.001 : phase(10.0));
        core_rst_n = 0;
        note_core_reset();
        #(CORE_RESET_NS);
        core_rst_n = 1;
        core_release_cycle = core_cycle;
        first_cycle_after_core_reset(0);
      end
    join
    reg_read('h030, data);
    if (data != 0 && data != value)
      bench_error($sformatf("BASE_LO[2] reads %08h after a core reset at edge %0d of its write of %08h", data,
                            edge_index, value));
    model_base[2][31:0] = data;
  endtask

  // Streams 0 to 2 interleaved with stream 1 bypassed, and a core reset after seven blocks have left. BYPASS must
  // read 0 after it, and two frames with it set again are checked.
  task automatic core_reset_bypassed();
    longint bypassed_before;
    longint distinct_before;
    longint references_before;
    int frame_blocks;
    resident_streams(4'b0111, 4, 3, 14);
    set_bypass(1, 1);
    jobs.push_back(new_job(4'b0111, MV_RANDOM, 64, 0, 6));
    jobs.push_back(new_job(4'b0111, MV_RANDOM, 64, 0, 6));
    gen_enable = 1;
    bypassed_before = bypass_blocks;
    wait_blocks(7);
    $display("core reset after 7 blocks, %0d of them bypassed with a reference", bypass_blocks - bypassed_before);
    core_reset_pulse();
    first_cycle_after_core_reset();
    reg_expect('h028, 32'hFFFF_FFFF, 32'h0000_FF18, "STREAM_CFG[1] after a core reset with BYPASS set");

    resident_streams(4'b0111, 4, 3, 14);
    set_bypass(1, 1);
    reg_expect('h028, 32'hFFFF_FFFF, 32'h0001_FF0E, "STREAM_CFG[1] with BYPASS set again");
    frame_blocks = model_width * model_height;
    bypassed_before = bypass_blocks;
    distinct_before = bypass_distinct_blocks;
    references_before = reference_blocks;
    jobs.push_back(new_job(4'b0111, MV_RANDOM, 64, 0, 6));
    jobs.push_back(new_job(4'b0111, MV_RANDOM, 64, 0, 6));
    gen_enable = 1;
    wait_drain();
    $display("after the core reset: %0d blocks of stream 1 passed with a reference (%0d changed by filtering), %0d %s",
             bypass_blocks - bypassed_before, bypass_distinct_blocks - distinct_before, reference_blocks - references_before,
             "blocks of streams 0 and 2 filtered");
    if (bypass_blocks - bypassed_before != 2 * frame_blocks || bypass_distinct_blocks - distinct_before < 8
        || reference_blocks - references_before != 4 * frame_blocks)
      bench_error($sformatf("after the core reset %0d bypassed blocks (%0d changed by filtering) and %0d filtered, %s %0d and %0d",
                            bypass_blocks - bypassed_before, bypass_distinct_blocks - distinct_before,
                            reference_blocks - references_before, "expected", 2 * frame_blocks, 4 * frame_blocks));
    set_bypass(1, 0);
  endtask

  // Core reset in each cycle of a 16-beat R burst, then of a W burst.
  task automatic run_core_reset();
    reg_scribble = 1;
    for (int trial = 0; trial < 32; trial++) begin
      resident_streams(4'b0011, 4, 3, 14);
      jobs.push_back(new_job(4'b0011, MV_RANDOM, 200, 0, 10));
      gen_enable = 1;
      if (trial < 16)
        wait_read_beat(trial);
      else
        wait_write_beat(trial - 16);
      #(phase(1.25));
      core_rst_n = 0;
      note_core_reset();
      #(CORE_RESET_NS);
      core_rst_n = 1;
      core_release_cycle = core_cycle;
      first_cycle_after_core_reset();
    end
    core_resets_under_axi_load();
    for (int edge_index = 0; edge_index < 10; edge_index++)
      core_reset_over_register_write(edge_index);
    core_reset_bypassed();
    resident_streams(4'b0011, 4, 3, 14);
    jobs.push_back(new_job(4'b0011, MV_RANDOM, 200, 0, 10));
    jobs.push_back(new_job(4'b0011, MV_RANDOM, 200, 0, 10));
    gen_enable = 1;
    wait_drain();
    $display("core_rst_n of %0.1f ns in mid-traffic at each beat 0 to 15 of an R burst and of a W burst, and at",
             CORE_RESET_NS);
    $display("reg_clk edges 0 to 9 of a register write, %0d releases with mv and pix_in offered in the first cycle after",
             first_cycle_offers);
  endtask

  // Waits for a read burst (reads = 1) or a write burst or response (reads = 0) in flight.
  task automatic wait_memory_busy(bit reads);
    int waited = 0;
    while (reads ? read_bursts.size() == 0 : write_bursts.size() == 0 && responses.size() == 0) begin
      @(posedge fab_clk);
      if (++waited > 20000)
        bench_fatal(reads ? "no read burst in flight to reset under" : "no write burst in flight to reset under");
    end
  endtask

  task automatic run_fab_reset();
    bit [31:0] data;
    int offers = 0;

    // FAB RESET IN EACH BEAT OF A BURST
    // The descriptor and pixel sources keep their valids up over the reset, so a transfer is on offer in the
    // first cycle after the release whenever blocks are still queued.
    for (int trial = 0; trial < 32; trial++) begin
      resident_streams(4'b0001, 4, 3, 14);
      jobs.push_back(new_job(4'b0001, MV_RANDOM, 200, 0, 10));
      gen_enable = 1;
      if (trial < 16)
        wait_read_beat(trial);
      else
        wait_write_beat(trial - 16);
      #(phase(1.25));
      fab_rst_n = 0;
      note_fab_reset();
      #(FAB_RESET_NS);
      fab_rst_n = 1;
      fab_release_cycle = fab_cycle;
      @(posedge core_clk);
      if (mv_valid || pix_in_valid)
        offers++;
      wait_drain();
    end
    $display("fab_rst_n of %0.1f ns in mid-traffic at each beat 0 to 15 of an R burst and of a W burst; %0d of 32",
             FAB_RESET_NS, offers);
    $display("releases with mv or pix_in offered in the first cycle after");

    resident_streams(4'hF, 4, 3, 14);

    // a block waiting for its fill
    jobs.push_back(new_job(4'hF, MV_RANDOM, 200, 0, 10));
    gen_enable = 1;
    wait_blocks(16);
    wait_memory_busy(1);
    fab_reset_pulse();
    wait_drain();
    jobs.push_back(new_job(4'hF, MV_RANDOM, 200, 0, 10));
    jobs.push_back(new_job(4'hF, MV_RANDOM, 200, 0, 10));
    wait_blocks(64);

    // a write-back in flight
    wait_memory_busy(0);
    fab_reset_pulse();
    wait_drain();
    jobs.push_back(new_job(4'hF, MV_RANDOM, 200, 0, 10));
    jobs.push_back(new_job(4'hF, MV_RANDOM, 200, 0, 10));
    wait_drain();

    // a bypassed block in mid-input
    fab_reset_bypassed(2);

    // a long reset, seen in STATUS
    @(posedge fab_clk);
    fab_rst_n = 0;
    note_fab_reset();
    #100.0;
    reg_read(ADDR_STATUS, data);
    if (!data[12])
      bench_error($sformatf("STATUS[12] is clear during a fab reset (%08h)", data));
    fab_rst_n = 1;
    fab_release_cycle = fab_cycle;
    wait_core(200);
    reg_expect(ADDR_STATUS, 32'h0000_1000, 0, "fab side out of reset");
    jobs.push_back(new_job(4'hF, MV_RANDOM, 200, 0, 10));
    jobs.push_back(new_job(4'hF, MV_RANDOM, 200, 0, 10));
    wait_drain();

    fab_reset_while_stopped();
    fab_reset_inside_sub_block();
  endtask

  // The fab reset falls while a bypassed block of stream s with a reference is half accepted. Its beats and those
  // of every bypassed block in flight must still equal the input. The frame after the reset passes through and
  // the next one reads it, which the AR checks show for the bypassed stream. BYPASS is kept.
  task automatic fab_reset_bypassed(int s);
    longint bypassed_before;
    longint references_before;
    longint in_flight_before = bypass_reset_blocks;
    int frame_blocks = model_width * model_height;
    int waited = 0;
    set_bypass(s, 1);
    jobs.push_back(new_job(4'hF, MV_RANDOM, 64, 0, 6));
    gen_enable = 1;
    wait_blocks(4 * 3);
    while (!(pix_queue.size() > 0 && pix_queue[0].stream == s && pix_queue[0].use_ref && pix_queue[0].in_count >= 24
             && pix_queue[0].in_count <= 72)) begin
      @(posedge core_clk);
      if (++waited > 20000)
        bench_fatal($sformatf("no block of stream %0d half accepted to reset under", s));
    end
    $display("fab reset with %s at input beat %0d", pix_queue[0].name(), pix_queue[0].in_count);
    fab_reset_pulse();
    jobs.delete();
    wait_drain();
    reg_expect('h018 + 'h10 * s, 32'hFFFF_FFFF, {15'h0, 1'b1, 8'(model_rate[s]), 3'b000, 5'(model_shift[s])},
               "STREAM_CFG after a fab reset with BYPASS set");
    bypassed_before = bypass_blocks;
    references_before = reference_blocks;
    jobs.push_back(new_job(4'hF, MV_RANDOM, 64, 0, 6));
    jobs.push_back(new_job(4'hF, MV_RANDOM, 64, 0, 6));
    gen_enable = 1;
    wait_drain();
    $display("%0d bypassed blocks compared in flight at the fab reset; after it %0d blocks of stream %0d passed %s %0d",
             bypass_reset_blocks - in_flight_before, bypass_blocks - bypassed_before, s,
             "with a reference and filtered blocks of the others", reference_blocks - references_before);
    if (bypass_reset_blocks == in_flight_before || bypass_blocks - bypassed_before < frame_blocks
        || reference_blocks - references_before < 3 * frame_blocks)
      bench_error($sformatf("fab reset under bypassed stream %0d: %0d in flight, then %0d bypassed and %0d filtered", s,
                            bypass_reset_blocks - in_flight_before, bypass_blocks - bypassed_before,
                            reference_blocks - references_before));
    set_bypass(s, 0);
  endtask

  // FAB RESET WITH EVERY REGION STOPPED

  // Pass-through inputs close to the block's reference, so that a beat filtered by mistake differs from its input.
  function automatic void inputs_near_reference(block_record b);
    for (int beat = 0; beat < 96; beat++)
      for (int k = 0; k < 4; k++) begin
        int plane;
        int x;
        int y;
        sample_position(b, beat, k, plane, x, y);
        b.beat_in[beat][8 * k +: 8] = 8'(clamp(predict(memory, b, plane, x, y) + rng.range(-12, 12), 0, 255));
      end
  endfunction

  // Every stream has ended a whole frame m with HAVE set, and the FC, BL, WB and RC clocks are stopped when
  // fab_rst_n asserts. HAVE must still clear, so frame m + 1 passes through and frame m + 2 uses it.
  task automatic fab_reset_while_stopped();
    bit [31:0] data;
    int frame_blocks = 4 * model_width * model_height;
    int blocks_before;
    longint references_before;
    for (int s = 0; s < 4; s++)
      if (!model_have[s] || model_count[s] != model_width * model_height)
        bench_fatal($sformatf("bench sequencing: stream %0d has no whole frame with HAVE before the stopped fab reset",
                              s));

    // stopped state
    wait_core(100);
    for (int s = 0; s < 4; s++)
      reg_expect('h01C + 'h10 * s, 32'h0001_FFFF, {15'd0, 1'b1, 16'(model_frame[s])},
                 "FRAME before the stopped fab reset");
    reg_read(ADDR_STATUS, data);
    if (data[10:8] != 3'b000)
      bench_error($sformatf("regions still enabled before the stopped fab reset (status %08h)", data));
    wait_core(50);

    // reset and registers
    // Nothing is offered for 20 core cycles after the release, so no port wakes a region while the
    // synchronized fab reset is still asserted.
    fab_reset_pulse();
    wait_core(20);
    for (int s = 0; s < 4; s++)
      reg_expect('h01C + 'h10 * s, 32'h0001_FFFF, {15'd0, 1'b0, 16'(model_frame[s])},
                 "FRAME after the stopped fab reset");
    reg_expect(ADDR_STATUS, 32'h0000_1003, 0, "STATUS after the stopped fab reset");
    wait_core(100);
    reg_expect(ADDR_STATUS, 32'h0000_1F03, 32'h0000_0800, "STATUS idle again after the stopped fab reset");

    // frame m + 1 without reference
    blocks_before = blocks_done;
    for (int index = 0; index < model_width * model_height; index++)
      for (int s = 0; s < 4; s++) begin
        block_record b = make_block(s, index == 0, rng.range(-16, 16), rng.range(-16, 16), 0);
        if (b.use_ref || b.use_ref_either)
          bench_fatal("bench sequencing: frame after the stopped fab reset is modelled with a reference");
        inputs_near_reference(b);
      end
    wait_drain();

    // frame m + 2 on frame m + 1
    references_before = reference_blocks;
    jobs.push_back(new_job(4'hF, MV_RANDOM, 64, 0, 10));
    gen_enable = 1;
    wait_drain();
    for (int s = 0; s < 4; s++)
      reg_expect('h01C + 'h10 * s, 32'h0001_FFFF, {15'd0, 1'b1, 16'(model_frame[s])}, "FRAME after two frames");
    $display("fab_rst_n of %0.1f ns with every region stopped: %0d blocks after it, %0d of them filtered",
             FAB_RESET_NS, blocks_done - blocks_before, reference_blocks - references_before);
    if (blocks_done - blocks_before != 2 * frame_blocks || reference_blocks - references_before != frame_blocks)
      bench_error($sformatf("after the stopped fab reset %0d blocks left and %0d were filtered, expected %0d and %0d",
                            blocks_done - blocks_before, reference_blocks - references_before, 2 * frame_blocks,
                            frame_blocks));
  endtask

  task automatic reg_reset_trial(int trial);
    bit [31:0] data;
    bit ok;
    int entry = 40 + trial;
    int value = rng.range(0, 127);
    fork
      begin
        if (trial == 3)
          reg_access(1, ADDR_WEIGHT + 12, model_weight[3], data, ok);
        else if (trial != 4)
          reg_access(0, ADDR_GEOMETRY, 0, data, ok);
      end
      begin
        case (trial)
          0, 3: begin
            wait (reg_req);
            @(posedge reg_clk);
          end
          1: wait (reg_ack);
          2: begin
            wait (reg_ack);
            wait (!reg_req);
          end
          default: @(posedge reg_clk);
        endcase
        reg_reset_pulse();
      end
    join
    reg_access(0, ADDR_ID, 0, data, ok, 1);
    if (!ok || data != ID_VALUE)
      bench_error($sformatf("first register read after reg reset %0d returned %08h", trial, data));
    reg_write(ADDR_WEIGHT + 4 * entry, value);
    reg_expect(ADDR_WEIGHT + 4 * entry, 32'hFFFF_FFFF, value, "weight written after a reg reset");
    reg_expect(ADDR_GEOMETRY, 32'hFFFF_FFFF, 32'h0003_0004, "geometry kept over a reg reset");
  endtask

  // The reg reset falls in reg_clk cycle edge_index of a write to the idle stream 3, counted from the edge that
  // raised reg_req, and a read follows in the first cycle after the release. A dropped write may or may not
  // have taken effect.
  task automatic reg_reset_over_register_write(int edge_index);
    bit [31:0] previous = model_base[3][31:0];
    bit [31:0] value = {8'(rng.range(0, 255)), 16'(rng.range(0, 'hFFFF)), 8'h00};
    bit [31:0] data;
    bit ok;
    fork
      reg_access(1, 'h040, value, data, ok);
      begin
        wait (reg_req);
        repeat (edge_index)
          @(posedge reg_clk);
        #(edge_index == 0 ? 9.5 * real'(rng.range(1, 99)) / 100.0 + 0.001 : phase(10.0));
        reg_rst_n = 0;
        reg_req = 0;
        #(REG_RESET_NS);
        reg_rst_n = 1;
        reg_release_cycle = reg_cycle;
      end
    join
    reg_access(0, 'h040, 0, data, ok, 1);
    if (!ok || (data != previous && data != value))
      bench_error($sformatf("BASE_LO[3] reads %08h after a reg reset at edge %0d of its write of %08h over %08h", data,
                            edge_index, value, previous));
    model_base[3][31:0] = data;
  endtask

  // CAPTURE THROUGH SCAN_CLK
  // With test_mode high every domain runs on scan_clk and each reset acts straight from its pin. scan_en stays
  // low, so the flops capture as in functional mode and the register port answers.
  task automatic capture_register_read(int address, output bit [31:0] data);
    int edges = 0;
    @(posedge scan_clk);
    #1.0;
    reg_we = 0;
    reg_addr = 12'(address);
    reg_wdata = '0;
    reg_req = 1;
    do begin
      @(posedge scan_clk);
      #1.0;
      if (++edges > 20)
        bench_fatal($sformatf("no reg_ack in test mode for the read of %03h", address));
    end while (!reg_ack);
    data = reg_rdata;
    reg_req = 0;
    edges = 0;
    do begin
      @(posedge scan_clk);
      #1.0;
      if (++edges > 20)
        bench_fatal($sformatf("reg_ack stayed high in test mode after the read of %03h", address));
    end while (reg_ack);
  endtask

  // SUB-BLOCK SPLITS, CACHED SLOTS AND GEOMETRY CHANGES

  // Every sample of the sub-block lies distance (16 to 31) from its prediction, so a weight taken from the SAD of
  // one, two or three of its rows gives a value that is neither the input nor the whole sub-block filtered.
  function automatic void sub_block_at_distance(block_record b, int sub, int distance);
    for (int row = 0; row < 4; row++)
      for (int k = 0; k < 4; k++) begin
        int plane;
        int x;
        int y;
        int prediction;
        sample_position(b, 4 * sub + row, k, plane, x, y);
        prediction = predict(memory, b, plane, x, y);
        b.beat_in[4 * sub + row][8 * k +: 8] = 8'(prediction < 128 ? prediction + distance : prediction - distance);
      end
  endfunction

  // Rows 0 to split_row of one sub-block of a filtered block are accepted, and the fab reset asserts delay core
  // cycles later, with pix_in_valid low until 30 ns after the assertion. The delay moves the split along the
  // pipeline behind pix_in.
  task automatic fab_reset_split_trial(int split_row, bit chroma, int delay);
    block_record target;
    int sub = chroma ? rng.range(16, 23) : rng.range(0, 15);
    int last_beat = 4 * sub + split_row;
    int waited = 0;
    set_frame(0, 0, 1);
    make_resident(0, 0);
    for (int index = 0; index < 3; index++) begin
      block_record b = make_block(0, index == 0, rng.range(-64, 64), rng.range(-64, 64), 6);
      if (index == 1)
        target = b;
    end
    if (!target.use_ref || target.use_ref_either || target.bypass)
      bench_fatal("bench sequencing: the block to split at a fab reset is not filtered");
    sub_block_at_distance(target, sub, rng.range(16, 28));

    // input stopped after the row before the split
    while (!(pix_in_valid && pix_shown == target && pix_shown_beat == last_beat)) begin
      @(posedge core_clk);
      #0.1;
      if (++waited > 20000)
        bench_fatal($sformatf("beat %0d of %s was not offered", last_beat, target.name()));
    end
    pix_hold = 1;
    while (target.in_count <= last_beat) begin
      @(posedge core_clk);
      #0.1;
      if (++waited > 20000)
        bench_fatal($sformatf("beat %0d of %s was not accepted", last_beat, target.name()));
    end

    // reset between two rows
    wait_core(delay);
    #(phase(core_period));
    fab_rst_n = 0;
    note_fab_reset();
    if (pix_in_valid || target.in_count != last_beat + 1 || !target.beat_either || target.count_only)
      bench_fatal($sformatf("the fab reset missed the split after row %0d of sub-block %0d of %s", split_row, sub,
                            target.name()));
    #(FAB_RESET_NS);
    fab_rst_n = 1;
    fab_release_cycle = fab_cycle;
    #(30.0 - FAB_RESET_NS);
    pix_hold = 0;
    wait_drain();
  endtask

  task automatic fab_reset_inside_sub_block();
    int mismatched_before = mismatch_blocks;
    set_geometry(4, 3);
    set_stream(0, run_base(0), 14, 255);
    for (int split_row = 0; split_row < 3; split_row++)
      for (int trial = 0; trial < 6; trial++)
        fab_reset_split_trial(split_row, trial % 2 == 1, rng.range(3 * (trial / 2), 3 * (trial / 2) + 2));
    $display("fab_rst_n 0 to 8 core cycles after rows 0, 1 and 2 of luma and chroma sub-blocks of filtered blocks:");
    $display("%0d blocks mismatched", mismatch_blocks - mismatched_before);
  endtask

  // Frames 0 to 2 of stream 0 leave slot 1 read by frame 2, so its tiles are cached. Software then writes a new
  // reference into slot 1, marks it with VALID_CMD and writes FRAME[0] = 0x00010001. The vectors stay within a
  // quarter tile, so the next frame needs every tile of slot 1 at its own block positions and must read each one.
  task automatic valid_cmd_over_cached_slot();
    longint unsigned luma_plane;
    longint unsigned chroma_plane;
    longint references_before;
    int tiles = 0;
    int missing = 0;
    set_geometry(4, 3);
    set_stream(0, run_base(0), 14, 255);
    set_frame(0, 'hFFFF, 0);
    for (int frame = 0; frame < 3; frame++)
      jobs.push_back(new_job(4'b0001, MV_RANDOM, 16, 0, 6));
    gen_enable = 1;
    wait_drain();

    // new reference in slot 1
    luma_plane = slot_base(0, 1);
    chroma_plane = luma_plane + (longint'(1) << (model_shift[0] - 1));
    for (int tile = 0; tile < model_width * model_height; tile++)
      for (int row = 0; row < 16; row++)
        memory.write_word(luma_plane + (longint'(tile) << 8) + 16 * row, {rng.next(), rng.next()}, 16'hFFFF);
    for (int tile = 0; tile < model_width * ((model_height + 1) / 2); tile++)
      for (int row = 0; row < 16; row++)
        memory.write_word(chroma_plane + (longint'(tile) << 8) + 16 * row, {rng.next(), rng.next()}, 16'hFFFF);
    make_resident(0, 1);
    set_frame(0, 1, 1);
    reg_expect('h01C, 32'h0001_FFFF, 32'h0001_0001, "FRAME[0] declaring slot 1");

    // next frame
    references_before = reference_blocks;
    tile_reads.delete();
    count_tile_reads = 1;
    jobs.push_back(new_job(4'b0001, MV_RANDOM, 16, 0, 6));
    gen_enable = 1;
    wait_drain();
    count_tile_reads = 0;
    for (int ty = 0; ty < model_height; ty++)
      for (int tx = 0; tx < model_width; tx++) begin
        tiles++;
        if (!tile_reads.exists(luma_plane + (longint'(ty * model_width + tx) << 8)))
          missing++;
      end
    for (int ty = 0; ty < (model_height + 1) / 2; ty++)
      for (int tx = 0; tx < model_width; tx++) begin
        tiles++;
        if (!tile_reads.exists(chroma_plane + (longint'(ty * model_width + tx) << 8)))
          missing++;
      end
    $display("frame after VALID_CMD on a cached slot: %0d of %0d tiles of slot 1 read again, %0d blocks filtered",
             tiles - missing, tiles, reference_blocks - references_before);
    if (missing > 0)
      bench_error($sformatf("the frame after VALID_CMD for stream 0 slot 1 did not read %0d of the %0d tiles %s",
                            missing, tiles, "of the new reference that its blocks use"));
    if (reference_blocks - references_before != model_width * model_height)
      bench_error($sformatf("%0d blocks of the frame after VALID_CMD for stream 0 slot 1 were filtered, expected %0d",
                            reference_blocks - references_before, model_width * model_height));
  endtask

  function automatic bit traffic_quiet();
    return jobs.size() == 0 && mv_queue.size() == 0 && pix_queue.size() == 0 && score_queue.size() == 0
           && read_bursts.size() == 0 && write_bursts.size() == 0 && responses.size() == 0 && early_w_data.size() == 0;
  endfunction

  // Waits until every block is out and every burst answered, whatever write-backs are still expected, and fails
  // once no block has left for limit core cycles.
  task automatic wait_quiet(int limit, string what);
    int waited = 0;
    int done_seen = blocks_done;
    while (!traffic_quiet()) begin
      @(posedge core_clk);
      if (blocks_done != done_seen) begin
        done_seen = blocks_done;
        waited = 0;
      end
      if (++waited > limit)
        bench_fatal($sformatf("%s: no block out for %0d core cycles, %0d blocks in flight (%0d not accepted), %0d %s",
                              what, limit, score_queue.size() + mv_queue.size(), mv_queue.size(),
                              read_bursts.size() + write_bursts.size() + responses.size(), "bursts outstanding"));
    end
  endtask

  // Frames 0 and 1 of streams 0 and 1 run at 4 x 3 blocks, and GEOMETRY changes once both streams are idle. Each
  // stream then starts its next frame without a FRAME write. That frame passes through, and the one after it
  // reads it at the new size.
  task automatic geometry_change_idle(int width, int height);
    string what = $sformatf("hang after GEOMETRY changed to %0d x %0d with every stream idle", width, height);
    int passed_before;
    int passed_count;
    longint references_before;
    set_geometry(4, 3);
    for (int s = 0; s < 2; s++) begin
      set_stream(s, run_base(s), 15, 255);
      set_frame(s, 'hFFFF, 0);
    end
    for (int frame = 0; frame < 2; frame++)
      jobs.push_back(new_job(4'b0011, MV_RANDOM, 64, 0, 6));
    gen_enable = 1;
    wait_drain();

    // frame without reference
    // The next frame of every stream after a change of GEOMETRY passes through, which the model shows as HAVE
    // cleared at the change.
    set_geometry(width, height);
    for (int s = 0; s < 4; s++)
      model_have[s] = 0;
    passed_before = blocks_done;
    for (int index = 0; index < width * height; index++)
      for (int s = 0; s < 2; s++) begin
        block_record b = make_block(s, index == 0, rng.range(-64, 64), rng.range(-64, 64), 0);
        if (b.use_ref || b.use_ref_either)
          bench_fatal("bench sequencing: the frame after a change of GEOMETRY is modelled with a reference");
        inputs_near_reference(b);
      end
    wait_quiet(10000, what);
    wait_drain();
    passed_count = blocks_done - passed_before;

    // frame on it
    references_before = reference_blocks;
    jobs.push_back(new_job(4'b0011, MV_RANDOM, 64, 0, 6));
    gen_enable = 1;
    wait_quiet(10000, what);
    wait_drain();
    $display("GEOMETRY %0d x %0d with every stream idle: %0d blocks passed through, then %0d filtered", width, height,
             passed_count, reference_blocks - references_before);
    if (reference_blocks - references_before != 2 * width * height)
      bench_error($sformatf("%0d blocks filtered in the second frame after GEOMETRY changed to %0d x %0d, expected %0d",
                            reference_blocks - references_before, width, height, 2 * width * height));
  endtask

  // Frames 0 and 1 of streams 0 and 1 run at 4 x 3 blocks. With both streams idle, GEOMETRY changes to
  // width x height, and FRAME[s] is then written with frame 1's F and HAVE = 1, with no VALID_CMD. The next frame
  // reads slot 1, whose tiles and granule bits were written under the old geometry (Awash-TNR interface, Frame
  // ring and Registers). Every block of it must leave filtered against that slot's memory at the tile addresses
  // of the new geometry, and none may wait for a granule bit that the old geometry never set.
  task automatic geometry_change_then_frame(int width, int height);
    string what = $sformatf("hang in the frame after GEOMETRY changed to %0d x %0d and FRAME set HAVE", width,
                            height);
    longint references_before;
    set_geometry(4, 3);
    for (int s = 0; s < 2; s++) begin
      set_stream(s, run_base(s), 15, 255);
      set_frame(s, 'hFFFF, 0);
    end
    for (int frame = 0; frame < 2; frame++)
      jobs.push_back(new_job(4'b0011, MV_RANDOM, 64, 0, 6));
    gen_enable = 1;
    wait_drain();

    set_geometry(width, height);
    for (int s = 0; s < 2; s++)
      set_frame(s, 1, 1);
    references_before = reference_blocks;
    jobs.push_back(new_job(4'b0011, MV_RANDOM, 64, 0, 6));
    gen_enable = 1;
    wait_quiet(10000, what);
    wait_drain();
    $display("GEOMETRY %0d x %0d, then FRAME with HAVE = 1: %0d blocks filtered against the slot of the old geometry",
             width, height, reference_blocks - references_before);
    if (reference_blocks - references_before != 2 * width * height)
      bench_error($sformatf("%0d blocks filtered in the frame after GEOMETRY %0d x %0d and FRAME, expected %0d",
                            reference_blocks - references_before, width, height, 2 * width * height));
  endtask

  // Data is undefined from a change of GEOMETRY under traffic until every block in flight has left, so those
  // blocks are only counted and the port is held to the AXI4 rules alone. The queued frames are made at once,
  // with the blocks a frame had before the change, and sent after it. Write-backs can follow the last output
  // beat, so the window closes only after 300 core cycles without a new burst.
  task automatic geometry_change_busy(int width, int height, bit release_responses = 0);
    string what = $sformatf("hang after GEOMETRY changed to %0d x %0d under traffic", width, height);
    int in_flight = score_queue.size();
    longint start_cycle = core_cycle;
    longint bursts_seen;
    gen_enable = 0;
    while (jobs.size() > 0)
      generator_step();
    if (in_flight == 0)
      bench_fatal("bench sequencing: no block in flight to change GEOMETRY under");
    geometry_unsettled = 1;
    make_writes_optional();
    foreach (score_queue[i])
      score_queue[i].count_only = 1;
    foreach (pix_queue[i])
      pix_queue[i].count_only = 1;
    set_geometry(width, height);
    if (release_responses)
      b_hold = 0;
    do begin
      wait_quiet(10000, what);
      bursts_seen = reads_issued + writes_issued;
      wait_core(300);
    end while (!traffic_quiet() || reads_issued + writes_issued != bursts_seen);
    expected_writes.delete();
    write_order.delete();
    mandatory_writes = 0;
    geometry_unsettled = 0;
    $display("GEOMETRY changed to %0d x %0d with %0d blocks accepted, all out and answered %0d core cycles later",
             width, height, in_flight, core_cycle - start_cycle);
  endtask

  // Frame 0 of stream 0 is written and answered, and GEOMETRY changes to 8 x 3 once the descriptor of block
  // block_index of frame 1, which reads frame 0, has been accepted.
  task automatic geometry_change_in_frame(int block_index);
    block_record marked;
    int waited = 0;
    set_geometry(4, 3);
    set_stream(0, run_base(0), 15, 255);
    set_frame(0, 'hFFFF, 0);
    jobs.push_back(new_job(4'b0001, MV_RANDOM, 64, 0, 6));
    gen_enable = 1;
    wait_drain();
    for (int index = 0; index < 12; index++) begin
      block_record b = make_block(0, index == 0, rng.range(-64, 64), rng.range(-64, 64), 6);
      if (index == block_index)
        marked = b;
    end
    while (!marked.accepted) begin
      @(posedge core_clk);
      if (++waited > 20000)
        bench_fatal($sformatf("the descriptor of block %0d of frame 1 of stream 0 was not accepted", block_index));
    end
    geometry_change_busy(8, 3);
  endtask

  // Streams 0 to 3 have three frames each queued, and GEOMETRY changes to 4 x 4, 4 x 5 or 4 x 6 some 2 to 8 us
  // into the traffic. The write is started as the last block of frame 0 or 1 of a stream begins to enter, so it
  // lands before the write-backs of that block, which complete granules that the next frame reads.
  task automatic geometry_change_four_streams();
    int waited = 0;
    set_geometry(4, 3);
    for (int s = 0; s < 4; s++) begin
      set_stream(s, run_base(s), 15, 255);
      set_frame(s, 'hFFFF, 0);
    end
    for (int frame = 0; frame < 3; frame++)
      jobs.push_back(new_job(4'hF, MV_RANDOM, 64, 0, 6));
    gen_enable = 1;
    wait_core(rng.range(2000, 8000));
    while (!(pix_queue.size() > 0 && pix_queue[0].bx == 3 && pix_queue[0].by == 2 && pix_queue[0].frame_number < 2
             && pix_queue[0].in_count > 0) && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    geometry_change_busy(4, rng.range(4, 6));
  endtask

  // Stream 0 runs frames 0 and 1 at 4 x 3 with every write response held, so no granule of frame 0 completes and
  // the misses of the first blocks of frame 1, which reads frame 0, wait on their granule bits. GEOMETRY then
  // changes to 8 x 3 and the responses are let through. The blocks of frame 0 that are packed after the change find
  // their granules at the new width, so a miss of block row 1 of frame 1, looked up before it, waits on a bit that
  // nothing sets unless its check is answered as set.
  task automatic geometry_change_responses_held();
    int accepted = 0;
    int steady = 0;
    int second_frame = 0;
    block_record frame_blocks[$];
    set_geometry(4, 3);
    set_stream(0, run_base(0), 15, 255);
    set_frame(0, 'hFFFF, 0);
    b_hold = 1;
    for (int frame = 0; frame < 2; frame++)
      for (int index = 0; index < 12; index++)
        frame_blocks.push_back(make_block(0, index == 0, rng.range(-64, 64), rng.range(-64, 64), 6));
    while (steady < 500) begin
      int count = 0;
      @(posedge core_clk);
      foreach (frame_blocks[i])
        count += frame_blocks[i].accepted;
      steady = count == accepted ? steady + 1 : 0;
      accepted = count;
    end
    foreach (frame_blocks[i])
      if (frame_blocks[i].accepted && i >= 12)
        second_frame++;
    $display("write responses held: %0d blocks accepted, %0d of them of frame 1", accepted, second_frame);
    // Prefetch's descriptor queue holds eight blocks that ring control has not numbered yet, so more than eight
    // of frame 1 means that some of them were numbered and looked up before the change.
    if (second_frame <= 8)
      bench_fatal("bench sequencing: too few blocks of frame 1 accepted while the write responses were held");
    geometry_change_busy(8, 3, 1);
  endtask

  // The block must go on after the changes: a frame of every stream passes through and the next one is filtered.
  task automatic geometry_changes_under_traffic();
    longint references_before;
    geometry_change_in_frame(rng.range(0, 3));
    geometry_change_in_frame(rng.range(4, 7));
    geometry_change_in_frame(rng.range(8, 11));
    geometry_change_four_streams();
    geometry_change_responses_held();

    // traffic after
    set_geometry(4, 3);
    for (int s = 0; s < 4; s++)
      set_frame(s, 'hFFFF, 0);
    references_before = reference_blocks;
    for (int frame = 0; frame < 2; frame++)
      jobs.push_back(new_job(4'hF, MV_RANDOM, 64, 0, 6));
    gen_enable = 1;
    wait_quiet(10000, "hang in the frames after the changes of GEOMETRY under traffic");
    wait_drain();
    if (reference_blocks - references_before != 4 * 12)
      bench_error($sformatf("%0d blocks filtered in the frames after the changes of GEOMETRY, expected 48",
                            reference_blocks - references_before));
  endtask

  task automatic run_capture_mode();
    bit [31:0] data;

    // enter test mode under reset
    @(posedge core_clk);
    #0.3;
    core_rst_n = 0;
    fab_rst_n = 0;
    reg_rst_n = 0;
    reg_req = 0;
    note_core_reset();
    note_fab_reset();
    #1.0;
    test_mode = 1;
    scan_clock_on = 1;
    repeat (3)
      @(posedge scan_clk);
    #2.0;
    core_rst_n = 1;
    fab_rst_n = 1;
    reg_rst_n = 1;
    core_release_cycle = core_cycle;
    fab_release_cycle = fab_cycle;
    reg_release_cycle = reg_cycle;
    repeat (2)
      @(posedge scan_clk);

    // register reads on scan_clk
    capture_check = 1;
    capture_register_read(ADDR_ID, data);
    if (data != ID_VALUE)
      bench_error($sformatf("ID reads %08h in test mode", data));
    capture_register_read(ADDR_GEOMETRY, data);
    if (data != 32'h0087_00F0)
      bench_error($sformatf("GEOMETRY reads %08h in test mode after reset", data));
    capture_register_read(ADDR_STATUS, data);
    if (data != 32'h0000_0F00)
      bench_error($sformatf("STATUS reads %08h in test mode, where every region is enabled", data));
    capture_check = 0;

    // back to functional mode, each reset at its minimum length
    @(negedge scan_clk);
    #1.0;
    core_rst_n = 0;
    fab_rst_n = 0;
    reg_rst_n = 0;
    note_core_reset();
    note_fab_reset();
    scan_clock_on = 0;
    test_mode = 0;
    #(CORE_RESET_NS);
    core_rst_n = 1;
    fab_rst_n = 1;
    core_release_cycle = core_cycle;
    fab_release_cycle = fab_cycle;
    #(REG_RESET_NS - CORE_RESET_NS);
    reg_rst_n = 1;
    reg_release_cycle = reg_cycle;
    wait_core(20);
    $display("three register reads in test mode through scan_clk, each output change checked against its edge");
  endtask

  task automatic run_reg_reset();
    reg_scribble = 1;
    run_capture_mode();
    resident_streams(4'b0011, 4, 3, 14);
    for (int frame = 0; frame < 4; frame++)
      jobs.push_back(new_job(4'b0011, MV_RANDOM, 100, 0, 5));
    gen_enable = 1;
    for (int trial = 0; trial < 5; trial++) begin
      wait_core(rng.range(100, 600));
      reg_reset_trial(trial);
    end
    for (int edge_index = 0; edge_index < 10; edge_index++) begin
      wait_core(rng.range(50, 300));
      reg_reset_over_register_write(edge_index);
    end
    wait_drain();
    check_register_file();
    $display("reg_rst_n of %0.1f ns in mid-traffic at reg_clk edges 0 to 9 of a register write and in five phases of",
             REG_RESET_NS);
    $display("a read, each followed by an access in the first reg_clk cycle after the release");
    register_port_over_core_reset();
  endtask

  // REGISTER AND AXI PORTS OVER A CORE RESET

  localparam int READY_EDGES = 4;              // RREADY and BREADY high from this fab_clk edge of a core reset
  localparam bit [31:0] GEOMETRY_RESET = 32'h0087_00F0;

  bit register_timing = 0;                     // time every access of the register tests below
  real core_busy_time = -1.0e9;                // last core edge at which the core side could still be in reset
  int cut_accesses = 0;                        // accesses that a core reset overlapped
  int wrong_read_data = 0;                     // reads with reg_rdata other than allowed while reg_ack is high
  int axi_reset_trials = 0;
  int ready_low_resets = 0;                    // RREADY or BREADY low when core_rst_n fell
  int ar_offer_resets = 0;
  int aw_offer_resets = 0;
  int w_open_resets = 0;                       // a W burst begun and not finished

  // Once the requester has seen reg_ack low, reg_ack stays low until its next request.
  always @(posedge reg_ack)
    if (!reg_req && $realtime > REG_RESET_NS)
      bench_error("reg_ack rose while reg_req was low");

  always @(posedge core_clk)
    if (!core_rst_n || (register_timing && old_outstanding()))
      core_busy_time = $realtime;

  // AXI outputs, grouped AR, RREADY, AW, W, BREADY from the top
  wire [279:0] axi_outputs = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arlock, axi_arcache,
                              axi_arprot, axi_arvalid, axi_rready, axi_awid, axi_awaddr, axi_awlen, axi_awsize,
                              axi_awburst, axi_awlock, axi_awcache, axi_awprot, axi_awvalid, axi_wdata, axi_wstrb,
                              axi_wlast, axi_wvalid, axi_bready};
  logic [279:0] axi_outputs_at_edge;
  real fab_rise_time = -1.0;
  longint fab_edges = 0;
  longint core_assert_edge = 0;

  always @(negedge core_rst_n)
    core_assert_edge = fab_edges;

  // RREADY and BREADY are high from edge READY_EDGES after core_rst_n asserts until the core side leaves reset,
  // which is no earlier than the last response of an old burst. A fab reset that asserts with the core reset or
  // after it ends the rule.
  always @(posedge fab_clk) begin
    fab_rise_time = $realtime;
    fab_edges++;
    if (fab_rst_n && !test_mode && core_reset_fab_cycle > fab_assert_cycle
        && fab_edges - core_assert_edge > READY_EDGES && !(axi_rready && axi_bready)
        && (!core_rst_n || old_outstanding()))
      bench_error($sformatf("RREADY %0b BREADY %0b at fab_clk edge %0d after core_rst_n asserted, %s", axi_rready,
                            axi_bready, fab_edges - core_assert_edge, "with the core side still in reset"));
  end

  function automatic string axi_groups(logic [279:0] current, logic [279:0] previous);
    string names = "";
    if (current[279:214] !== previous[279:214])
      names = {names, " AR"};
    if (current[213] !== previous[213])
      names = {names, " axi_rready"};
    if (current[212:147] !== previous[212:147])
      names = {names, " AW"};
    if (current[146:1] !== previous[146:1])
      names = {names, " W"};
    if (current[0] !== previous[0])
      names = {names, " axi_bready"};
    return names;
  endfunction

  // A change is judged 1 ps after it, so that two flops of one time step that cancel at an output do not count.
  task automatic judge_axi_change(real after_edge);
    #0.001;
    if (fab_rst_n && !test_mode && axi_outputs !== axi_outputs_at_edge)
      bench_error($sformatf("AXI output%s changed %0.3f ns after a rising edge of fab_clk (core_rst_n %0b)",
                            axi_groups(axi_outputs, axi_outputs_at_edge), after_edge, core_rst_n));
    axi_outputs_at_edge = axi_outputs;
  endtask

  // AXI outputs come from fab_clk flops, so they change only in the time step of a rising fab_clk edge. The drop of
  // the valids and readies at fab_rst_n is the one exception.
  // The change is judged 1 ps later from a block of its own: a fork here stops Verilator's --trace-saif
  // build (internal error in V3Localize), which the idle-power bench uses.
  real axi_change_after_edge;
  bit axi_change_seen;

  always @(axi_outputs)
    if (!fab_rst_n || test_mode || $realtime < REG_RESET_NS || $realtime == fab_rise_time)
      axi_outputs_at_edge = axi_outputs;
    else begin
      axi_change_after_edge = $realtime - fab_rise_time;
      axi_change_seen = !axi_change_seen;
    end

  always @(axi_change_seen)
    judge_axi_change(axi_change_after_edge);

  // One access, raised just after the next reg_clk edge. With timed set, reg_ack must rise at the 2nd to 4th edge
  // after the raising edge and fall at the 2nd to 4th after the lowering edge. An access raised while the core
  // side may still be in reset waits for it, so its window then counts from the last edge before the core side
  // must have left, which is 16 core cycles after the release and the last old response. reg_rdata must hold
  // first or second whenever reg_ack is high.
  task automatic port_access(input bit timed, input bit write, input int address, input bit [31:0] data,
                             input bit [31:0] first, input bit [31:0] second, input string what,
                             output bit [31:0] read_data);
    int edges = 0;
    int last_edge = 4;
    bit wrong = 0;
    @(posedge reg_clk);
    #0.2;
    reg_we = write;
    reg_addr = 12'(address);
    reg_wdata = data;
    reg_req = 1;
    reg_req_rise_time = $realtime;
    reg_request_cycle = core_cycle;
    do begin
      @(posedge reg_clk);
      #0.1;
      edges++;
      if ($realtime - 0.1 < core_busy_time + 16.0 * core_period)
        last_edge = edges + 4;
      if (edges > REG_TIMEOUT)
        bench_fatal($sformatf("%s got no reg_ack", what));
    end while (!reg_ack);
    if (timed && (edges < 2 || edges > last_edge))
      bench_error($sformatf("reg_ack for the %s rose at reg_clk edge %0d after the edge that raised reg_req, %s %0d",
                            what, edges, "allowed 2 to", last_edge));
    read_data = reg_rdata;
    edges = 0;
    do begin
      if (!write && reg_rdata !== first && reg_rdata !== second && !wrong) begin
        wrong = 1;
        wrong_read_data++;
        bench_error($sformatf("%s: reg_rdata %08h while reg_ack is high, expected %08h%s", what, reg_rdata, first,
                              first == second ? "" : $sformatf(" or %08h", second)));
      end
      if (edges == 0) begin
        #0.4;
        reg_req = 0;
      end
      @(posedge reg_clk);
      #0.1;
      edges++;
      if (edges > REG_TIMEOUT)
        bench_fatal($sformatf("reg_ack stayed high after the %s", what));
    end while (reg_ack);
    if (timed && (edges < 2 || edges > 4))
      bench_error($sformatf("reg_ack for the %s fell at reg_clk edge %0d after the edge that lowered reg_req", what,
                            edges));
    if (write && timed)
      register_written(address, data);
  endtask

  // core_rst_n falls offset ns after the next reg_clk edge and stays low for its minimum length. The access on the
  // port counts as cut when reg_req or reg_ack is high at either end of the pulse.
  task automatic core_reset_after_edge(real offset);
    bit overlap;
    @(posedge reg_clk);
    #(offset);
    overlap = reg_req || reg_ack;
    core_rst_n = 0;
    note_core_reset();
    #(CORE_RESET_NS);
    overlap |= reg_req || reg_ack;
    core_rst_n = 1;
    core_release_cycle = core_cycle;
    if (overlap)
      cut_accesses++;
  endtask

  // GEOMETRY holds a known value and a read of it is cut by a core reset. The read may return that value or the
  // reset value, nothing else.
  task automatic geometry_read_cut(real offset, inout int wrong);
    bit [31:0] value = {8'h00, 8'(rng.range(1, 135)), 8'h00, 8'(rng.range(1, 200))};
    bit [31:0] data;
    int wrong_before = wrong_read_data;
    set_geometry(value[7:0], value[23:16]);
    fork
      port_access(0, 0, ADDR_GEOMETRY, 0, value, GEOMETRY_RESET,
                  $sformatf("GEOMETRY read with core_rst_n falling %0.2f ns after its raising edge", offset), data);
      core_reset_after_edge(offset);
    join
    wrong += wrong_read_data > wrong_before;
    port_access(1, 0, ADDR_GEOMETRY, 0, GEOMETRY_RESET, GEOMETRY_RESET, "GEOMETRY read after a core reset", data);
  endtask

  // A read or a write of GEOMETRY is cut by a core reset with no traffic, and the requester goes on as the
  // handshake allows: the next access rises at the edge after it has seen reg_ack low. Each of the accesses that
  // follow, back to back and then after pauses, must be acknowledged in time with its own data.
  task automatic register_access_cut(bit write, real offset, inout int failed);
    bit [31:0] value = {8'h00, 8'(rng.range(1, 135)), 8'h00, 8'(rng.range(1, 200))};
    bit [31:0] previous = {8'h00, 8'(model_height), 8'h00, 8'(model_width)};
    bit [31:0] base = {8'(rng.range(0, 255)), 16'(rng.range(0, 'hFFFF)), 8'h00};
    bit [31:0] data;
    int errors_before;
    string what = $sformatf("GEOMETRY %s with core_rst_n falling %0.2f ns after its raising edge",
                            write ? string'("write") : string'("read"), offset);
    fork
      port_access(0, write, ADDR_GEOMETRY, value, previous, GEOMETRY_RESET, what, data);
      core_reset_after_edge(offset);
    join
    errors_before = error_count;

    // back to back
    port_access(1, 0, ADDR_ID, 0, ID_VALUE, ID_VALUE, "ID read after a cut access", data);
    port_access(1, 0, ADDR_GEOMETRY, 0, GEOMETRY_RESET, write ? value : GEOMETRY_RESET,
                "GEOMETRY read after a cut access", data);
    model_width = data[7:0];
    model_height = data[23:16];
    port_access(1, 0, 'h028, 0, 32'h0000_FF18, 32'h0000_FF18, "STREAM_CFG[1] read after a cut access", data);
    port_access(1, 1, 'h040, base, 0, 0, "BASE_LO[3] write after a cut access", data);
    port_access(1, 0, 'h040, 0, base, base, "BASE_LO[3] read after a cut access", data);

    // with pauses
    repeat (rng.range(1, 6))
      @(posedge reg_clk);
    port_access(1, 0, ADDR_ID, 0, ID_VALUE, ID_VALUE, "ID read after a pause", data);
    repeat (rng.range(1, 6))
      @(posedge reg_clk);
    port_access(1, 0, 'h034, 0, 2, 2, "BASE_HI[2] read after a pause", data);
    failed += error_count > errors_before;
  endtask

  // No traffic, so the core side leaves reset a few cycles after each release. The read of GEOMETRY meets
  // resets from 0 to 60 ns after its raising edge. The cut accesses meet resets from 23 to 42 ns, after the core
  // side can have performed the access and before reg_ack rises for it. The bench prints only its first errors,
  // so each sweep also prints how many of its trials failed.
  task automatic register_port_over_core_reset();
    int reads_cut;
    int wrong = 0;
    int failed = 0;
    register_timing = 1;
    cut_accesses = 0;
    for (int step = 0; step < 30; step++)
      geometry_read_cut(2.0 * (real'(step) + real'(rng.range(1, 99)) / 100.0), wrong);
    reads_cut = cut_accesses;
    $display("GEOMETRY reads over a core reset: %0d of 30 cut, %0d of them with reg_rdata neither the old nor the %s",
             reads_cut, wrong, "reset value");
    if (reads_cut < 20)
      bench_error($sformatf("only %0d of 30 core resets overlapped the GEOMETRY read", reads_cut));
    cut_accesses = 0;
    for (int step = 0; step < 20; step++) begin
      real offset = 23.0 + 0.95 * (real'(step) + real'(rng.range(0, 99)) / 100.0);
      register_access_cut(0, offset, failed);
      register_access_cut(1, offset, failed);
    end
    $display("accesses cut by a core reset 23 to 42 ns after their raising edge: %0d of 40 cut, %0d followed by %s",
             cut_accesses, failed, "a wrong acknowledge or wrong data");
    if (cut_accesses < 30)
      bench_error($sformatf("only %0d of 40 core resets overlapped the access that they were to cut", cut_accesses));
    register_timing = 0;
  endtask

  // B responses are held back and then let through together, which fills the B FIFO and drops BREADY for a few
  // fab_clk cycles, while ARREADY and AWREADY are held low so that an AR and an AW stay on offer. core_rst_n falls
  // at a swept point of the fab_clk cycle in which a ready is low, so a ready that the core reset raises at once
  // shows off the edge. The held AR and AW are taken a few edges into the reset, because the check of mv_ready
  // after the drain counts only bursts already accepted.
  task automatic core_reset_under_axi_load(int trial, int trials);
    real delay = 0.05 + 1.1 * (real'(trial) + real'(rng.range(0, 99)) / 100.0) / real'(trials);
    int waited = 0;
    int due;
    bit w_open;
    resident_streams(4'b0011, 4, 3, 14);
    jobs.push_back(new_job(4'b0011, MV_RANDOM, 200, 0, 10));
    gen_enable = 1;
    b_hold = 1;
    output_held = 1;
    wready_pct = 60;
    do begin
      @(posedge fab_clk);
      due = 0;
      foreach (responses[i])
        if (responses[i].due < fab_cycle)
          due++;
      if (++waited > 20000)
        bench_fatal("fewer than six write responses to hold ahead of a core reset");
    end while (due < 6);
    arready_pct = 0;
    awready_pct = 0;
    waited = 0;
    while (!(axi_awvalid && axi_arvalid) && waited < 600) begin
      @(posedge fab_clk);
      waited++;
    end
    b_release = 16;
    waited = 0;
    do begin
      @(posedge fab_clk);
      #0.01;
      waited++;
    end while (axi_rready && axi_bready && waited < 40);
    #(delay - 0.01);

    w_open = early_w_data.size() > 0;
    foreach (write_bursts[i])
      if (write_bursts[i].data.size() > 0)
        w_open = 1;
    axi_reset_trials++;
    ready_low_resets += !axi_rready || !axi_bready;
    ar_offer_resets += axi_arvalid;
    aw_offer_resets += axi_awvalid;
    w_open_resets += w_open;
    core_rst_n = 0;
    note_core_reset();
    fork
      #(CORE_RESET_NS);
      begin
        repeat (rng.range(1, 5))
          @(posedge fab_clk);
        arready_pct = 100;
        awready_pct = 100;
        wready_pct = 100;
      end
    join
    core_rst_n = 1;
    core_release_cycle = core_cycle;
    b_hold = 0;
    b_release = 0;
    output_held = 0;
    first_cycle_after_core_reset();
  endtask

  task automatic core_resets_under_axi_load();
    for (int trial = 0; trial < 12; trial++)
      core_reset_under_axi_load(trial, 12);
    $display("core_rst_n at %0d points of a fab_clk cycle, %0d with RREADY or BREADY low, %0d with an AR and %0d %s",
             axi_reset_trials, ready_low_resets, ar_offer_resets, aw_offer_resets, "with an AW on offer,");
    $display("%0d in a W burst; RREADY and BREADY checked from fab_clk edge %0d of each", w_open_resets, READY_EDGES);
    if (ready_low_resets < axi_reset_trials / 2 || ar_offer_resets == 0 || aw_offer_resets == 0 || w_open_resets == 0)
      bench_error($sformatf("core resets under AXI load: %0d of %0d with a ready low, %0d AR, %0d AW, %0d W on offer",
                            ready_low_resets, axi_reset_trials, ar_offer_resets, aw_offer_resets, w_open_resets));
  endtask

  // Every region is stopped 32 core cycles after the last transfer, so from trial 33 on the first edge after
  // the valids rise must not take them.
  task automatic run_wake();
    bit [31:0] data;
    int delays[$];
    resident_streams(4'hF, 4, 3, 14);
    jobs.push_back(new_job(4'hF, MV_RANDOM, 64, 0, 10));
    gen_enable = 1;
    wait_drain();
    gen_enable = 0;
    wait_core(100);
    reg_read(ADDR_STATUS, data);
    $display("status with every stream idle %08h", data);
    if (data[11:8] != 4'b1000)
      bench_error($sformatf("regions still enabled with every stream idle (status %08h)", data));

    // a request on every port in each cycle after the traffic ends
    for (int delay = 0; delay < 40; delay++)
      delays.push_back(delay);
    delays.push_back(64);
    delays.push_back(200);
    foreach (delays[trial]) begin
      int s = trial & 3;
      bit ok;
      wait_core(delays[trial]);
      void'(make_block(s, model_count[s] == model_width * model_height, rng.range(-64, 64), rng.range(-64, 64),
                       rng.range(0, 10)));
      pix_lead = 1;
      #0.1;
      present_now();
      if (delays[trial] > 32)
        wake_guard_cycle = core_cycle + 1;
      fork
        begin
          reg_access(0, ADDR_ID, 0, data, ok, 1);
          if (!ok || data != ID_VALUE)
            bench_error($sformatf("register read on wake returned %08h", data));
        end
        wait_drain();
      join
      pix_lead = 0;
    end

    // pixels long after their descriptors
    for (int trial = 0; trial < 3; trial++) begin
      pix_hold = 1;
      for (int s = 0; s < 4; s++)
        void'(make_block(s, model_count[s] == model_width * model_height, rng.range(-64, 64), rng.range(-64, 64), 6));
      while (mv_queue.size() > 0)
        @(posedge core_clk);
      wait_core(5000);
      reg_read(ADDR_STATUS, data);
      $display("status %08h with %0d descriptors waiting for their pixels", data, score_queue.size());
      pix_hold = 0;
      wait_drain();
    end

    // A LONE DESCRIPTOR AHEAD OF ITS PIXELS
    // Every region is stopped when one descriptor arrives alone. It starts a frame whose read slot nobody
    // has read yet, so all its tiles miss, and its reads must be issued and answered while its pixels are
    // held back.
    while (model_count[0] != model_width * model_height)
      void'(make_block(0, 0, rng.range(-64, 64), rng.range(-64, 64), 6));
    wait_drain();
    wait_core(100);
    for (int trial = 0; trial < 2; trial++) begin
      longint reads_before = reads_issued;
      longint reads_ahead;
      int waited = 0;
      pix_hold = 1;
      void'(make_block(0, 1, rng.range(-64, 64), rng.range(-64, 64), 6));
      while (mv_queue.size() > 0)
        @(posedge core_clk);
      while ((reads_issued == reads_before || read_bursts.size() > 0 || waited < 600) && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      reads_ahead = reads_issued - reads_before;
      $display("lone descriptor: %0d reads issued and answered ahead of its pixels", reads_ahead);
      if (reads_ahead == 0 || read_bursts.size() > 0)
        bench_error($sformatf("a lone descriptor had %0d reads answered in %0d core cycles while its pixels waited",
                              reads_ahead, waited));
      pix_hold = 0;
      wait_drain();
      if (reads_issued != reads_before + reads_ahead)
        bench_error($sformatf("a lone descriptor read %0d tiles only after its pixels came",
                              reads_issued - reads_before - reads_ahead));
      for (int index = 1; index < model_width * model_height; index++)
        void'(make_block(0, 0, rng.range(-64, 64), rng.range(-64, 64), 6));
      wait_drain();
      wait_core(100);
    end
  endtask

  task automatic run_resets_random();
    int kinds[$] = '{0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3};
    out_ready_pct = 85;
    arready_pct = 85;
    awready_pct = 85;
    wready_pct = 85;
    mv_gap_pct = 10;
    pix_gap_pct = 10;
    for (int i = kinds.size() - 1; i > 0; i--) begin
      int j = rng.range(0, i);
      int swap = kinds[i];
      kinds[i] = kinds[j];
      kinds[j] = swap;
    end
    resident_streams(4'b0111, 4, 3, 14);
    gen_enable = 1;
    $display("resets in random order at their minimum length: three each of core, fab, reg and all together");
    foreach (kinds[event_index]) begin
      int kind = kinds[event_index];
      bit [31:0] data;
      bit ok;
      while (jobs.size() < 2)
        jobs.push_back(new_job(4'b0111, MV_RANDOM, 200, 0, 10));
      gen_enable = 1;
      wait_core(rng.range(300, 2500));
      case (kind)
        0: core_reset_pulse();
        1: fab_reset_pulse();
        2: fork
          reg_access(0, ADDR_STATUS, 0, data, ok);
          reg_reset_pulse();
        join
        default: begin
          @(posedge core_clk);
          #(phase(core_period));
          core_rst_n = 0;
          fab_rst_n = 0;
          reg_rst_n = 0;
          reg_req = 0;
          note_core_reset();
          note_fab_reset();
          #(CORE_RESET_NS);
          core_rst_n = 1;
          fab_rst_n = 1;
          core_release_cycle = core_cycle;
          fab_release_cycle = fab_cycle;
          #(REG_RESET_NS - CORE_RESET_NS);
          reg_rst_n = 1;
          reg_release_cycle = reg_cycle;
        end
      endcase
      if (kind == 0 || kind == 3) begin
        first_cycle_after_core_reset();
        resident_streams(4'b0111, 4, 3, 14);
      end else if (kind == 2) begin
        reg_access(0, ADDR_ID, 0, data, ok, 1);
        if (!ok || data != ID_VALUE)
          bench_error($sformatf("first register read after a reg reset returned %08h", data));
      end
    end
    jobs.push_back(new_job(4'b0111, MV_RANDOM, 200, 0, 10));
    jobs.push_back(new_job(4'b0111, MV_RANDOM, 200, 0, 10));
    gen_enable = 1;
    wait_drain();
  endtask

  // PROTOCOL CASES

  task automatic push_frames(int stream_mask, int count, int mv_range);
    repeat (count)
      jobs.push_back(new_job(stream_mask, MV_RANDOM, mv_range, 0, 8));
    gen_enable = 1;
  endtask

  task automatic wait_reads_outstanding(int count);
    int waited = 0;
    while (read_bursts.size() < count) begin
      @(posedge fab_clk);
      if (++waited > 40000)
        bench_fatal($sformatf("fewer than %0d reads outstanding for 40000 fab cycles", count));
    end
  endtask

  // After a fab reset the frame in progress is cut short, the next one passes through and the two after it
  // must be filtered again.
  task automatic recover_after_fab_reset(int stream_mask, int streams);
    longint first_count;
    jobs.delete();
    first_count = reference_blocks;
    push_frames(stream_mask, 3, 96);
    wait_drain();
    if (reference_blocks - first_count < 2 * 12 * streams)
      bench_error($sformatf("only %0d blocks used a reference in the two frames after the recovery",
                            reference_blocks - first_count));
  endtask

  // Frame n holds back both write responses of its last block, which completes granule 3, while three frames of
  // one block end early. Frame n + 4 then reuses the write slot of frame n. Its frame start is held at mv and
  // released delay core cycles ahead of the held responses (a negative delay releases the responses first). Frame
  // n + 5 reads granule 3 at vector (+32, +32) from its first block. Its input is built from the pass-through
  // output of frame n + 4, so a reference taken from frame n shows at the output as well as at AR. The release
  // starts in a core cycle whose count modulo 5 is phase, which sets the phase of fab_clk against it.
  task automatic late_set_trial(int s, int delay, int phase);
    block_record last;
    block_record start;
    block_record reader;
    bench_memory planned = new;
    bench_memory actual = memory;
    int waited = 0;
    int errors_before = error_count;

    // frame n and three short frames
    for (int index = 0; index < 12; index++)
      last = make_block(s, index == 0, 0, 0, 6);
    held_block = last;
    held_release = 0;
    held_response_cycles.delete();
    for (int frame = 0; frame < 3; frame++)
      void'(make_block(s, 1, 0, 0, 6));
    while (mv_queue.size() > 0)
      @(posedge core_clk);
    mv_hold = 1;

    // frames n + 4 and n + 5
    for (int index = 0; index < 12; index++) begin
      block_record b = make_block(s, index == 0, 0, 0, 6);
      if (index == 0)
        start = b;
      b.beat_out = b.beat_in;
      for (int row = 0; row < 16; row++)
        planned.write_word(luma_tile_address(b) + 16 * row, written_row(b, 0, row), 16'hFFFF);
      for (int row = 0; row < 8; row++)
        planned.write_word(chroma_half_address(b) + 16 * row, written_row(b, 1, row), 16'hFFFF);
    end
    memory = planned;
    reader = make_block(s, 1, 128, 128, 6);
    memory = actual;
    if (!reader.use_ref || reader.read_slot != last.write_slot)
      bench_error("bench sequencing: frame n + 5 does not read the slot of frame n");

    // wait for the two held responses alone
    while (score_queue.size() > 0 || write_bursts.size() > 0 || read_bursts.size() > 0 || responses.size() != 2) begin
      @(posedge core_clk);
      if (++waited > 20000)
        bench_fatal("frame n and the short frames did not drain down to the two held write responses");
    end
    wait_core(40);
    while (core_cycle % 5 != phase)
      @(posedge core_clk);

    // release
    if (delay < 0) begin
      held_release = 1;
      wait_core(-delay);
      mv_hold = 0;
    end else begin
      mv_hold = 0;
      wait_core(delay);
      held_release = 1;
    end
    wait_drain();
    $display("late set at %0d: frame %0d start at mv in cycle %0d, held B in %0d and %0d (%0d, %0d after), %0d errors",
             delay, start.frame_number, start.accept_cycle, held_response_cycles[0], held_response_cycles[1],
             held_response_cycles[0] - start.accept_cycle, held_response_cycles[1] - start.accept_cycle,
             error_count - errors_before);
    held_block = null;
    held_release = 0;
  endtask

  // All B responses are held while frame n writes eight blocks to slot k and is then ended early, so the
  // 16-entry write table holds only its bursts. Frames n + 1 to n + 3 have one block each, and frame n + 4
  // reuses slot k while those eight blocks still await their responses. The granule sets of frame n must land
  // before the slot clear of frame n + 4. Frame n + 5 reads granule 1 at vector (+32, 0) from its first block,
  // with its input built from the pass-through output of frame n + 4, so a late set shows at AR and at the
  // output.
  task automatic full_table_trial(int s, int slot);
    block_record reader;
    bench_memory planned = new;
    bench_memory actual = memory;
    int waited = 0;

    // frames n to n + 3
    set_frame(s, (slot + 3) & 3, 0);
    b_hold = 1;
    output_held = 1;
    for (int index = 0; index < 8; index++)
      void'(make_block(s, index == 0, 0, 0, 6));
    for (int frame = 0; frame < 3; frame++)
      void'(make_block(s, 1, 0, 0, 6));

    // frames n + 4 and n + 5
    for (int index = 0; index < 12; index++) begin
      block_record b = make_block(s, index == 0, 0, 0, 6);
      b.beat_out = b.beat_in;
      for (int row = 0; row < 16; row++)
        planned.write_word(luma_tile_address(b) + 16 * row, written_row(b, 0, row), 16'hFFFF);
      for (int row = 0; row < 8; row++)
        planned.write_word(chroma_half_address(b) + 16 * row, written_row(b, 1, row), 16'hFFFF);
    end
    memory = planned;
    reader = make_block(s, 1, 128, 0, 6);
    memory = actual;
    if (!reader.use_ref)
      bench_error("bench sequencing: frame n + 5 has no reference");

    // every burst of frame n written, then the responses held a while longer
    while (responses.size() < 16) begin
      @(posedge core_clk);
      if (++waited > 20000)
        bench_fatal("frame n did not fill the write table");
    end
    wait_core(1000);
    $display("stream %0d slot %0d: write table full for 1000 cycles, %0d blocks accepted and not out", s, slot,
             score_queue.size());
    b_hold = 0;
    wait_drain();
    output_held = 0;
  endtask

  // The first blocks of streams 0, 1 and 2 each need one chroma tile of the same cache set, chroma tiles (1, 0),
  // (3, 0) and (1, 2) of their streams, and no other set is wanted three times. Their pixels are held back, so
  // the third block's lookup finds both ways pinned and must wait until the first block has released its tiles.
  // The second block's window starts in its tile of that set, so a tile lost from under it shows at its output.
  // The cache is cold, because the run starts here.
  task automatic way_conflict_case();
    int vectors[3][2] = '{'{0, 0}, '{192, 0}, '{64, 256}};
    longint quiet_cycle;
    int waited = 0;
    set_geometry(4, 6);
    for (int s = 0; s < 3; s++) begin
      set_stream(s, run_base(s), 14, 255);
      set_frame(s, 0, 1);
      make_resident(s, 0);
    end
    pix_hold = 1;
    for (int s = 0; s < 3; s++)
      void'(make_block(s, 1, vectors[s][0], vectors[s][1], 6));
    while (mv_queue.size() > 0)
      @(posedge core_clk);
    quiet_cycle = core_cycle;
    while (core_cycle - quiet_cycle < 800) begin
      @(posedge core_clk);
      if (read_bursts.size() > 0)
        quiet_cycle = core_cycle;
      if (++waited > 20000)
        bench_fatal("reads for three blocks with held pixels did not settle");
    end
    $display("three blocks on one cache set: %0d reads while their pixels were held", reads_issued);
    pix_hold = 0;
    wait_drain();
  endtask

  task automatic run_protocol_cases();
    int lengths[14] = '{12, 12, 1, 1, 12, 1, 1, 1, 12, 12, 2, 1, 12, 12};
    int offsets[4] = '{9, -7, 13, -11};
    int repeated = 0;
    int total_reads = 0;
    int waited;

    // WAYS OF ONE SET
    way_conflict_case();

    set_geometry(4, 3);

    // RING REUSE WITH SHORT FRAMES
    // Every slot starts out valid, so a clear that is lost or overtaken lets a read through too early. Frames
    // of one or two blocks bring the frame start of slot k close behind the readers and writers of slot k.
    set_stream(0, run_base(0), 14, 255);
    for (int slot = 0; slot < 4; slot++)
      make_resident(0, slot);
    set_frame(0, 0, 1);
    pix_block_gap = 300;
    read_latency_min = 200;
    read_latency_max = 300;
    write_latency_min = 150;
    write_latency_max = 250;
    foreach (lengths[i]) begin
      frame_job job = new_job(4'b0001, MV_ZERO, 0, 0, 4);
      job.count = lengths[i];
      job.offset = offsets[i % 4];
      jobs.push_back(job);
    end
    gen_enable = 1;
    start_wait_max = 0;
    wait_drain();
    $display("longest wait of a frame start at mv with short frames: %0d cycles", start_wait_max);
    reg_expect('h01C, 32'hFFFF_FFFF, 32'h0003_000E, "stream 0 frame after the short frames");
    pix_block_gap = 0;
    read_latency_min = 100;
    read_latency_max = 200;
    write_latency_min = 4;
    write_latency_max = 30;

    // SHARED TILES ON A COLD CACHE
    set_stream(1, run_base(1), 14, 255);
    set_frame(1, 0, 1);
    make_resident(1, 0);
    count_tile_reads = 1;
    jobs.push_back(new_job(4'b0010, MV_FIXED, 64, 0, 6));
    jobs.push_back(new_job(4'b0010, MV_FIXED, 64, 0, 6));
    jobs.push_back(new_job(4'b0010, MV_FIXED, 0, 64, 6));
    jobs.push_back(new_job(4'b0010, MV_FIXED, 64, 64, 6));
    jobs.push_back(new_job(4'b0010, MV_FIXED, -64, 0, 6));
    wait_drain();
    count_tile_reads = 0;
    foreach (tile_reads[address]) begin
      total_reads += tile_reads[address];
      if (tile_reads[address] > 1)
        repeated++;
    end
    $display("panned frames made %0d reads of %0d tiles, %0d tiles read more than once", total_reads,
             tile_reads.size(), repeated);

    // GRANULE SETS BACK TO BACK
    // Write responses are held and then returned newest first, so the oldest one completes several
    // granules of one validity word at once.
    set_stream(2, run_base(2), 14, 255);
    set_frame(2, 0, 1);
    make_resident(2, 0);
    b_newest_first = 1;
    push_frames(4'b0100, 3, 96);
    while (!drained()) begin
      b_hold = 1;
      waited = 0;
      while (responses.size() < 8 && waited < 1000 && !drained()) begin
        @(posedge core_clk);
        waited++;
      end
      b_hold = 0;
      while (responses.size() > 0)
        @(posedge core_clk);
      wait_core(rng.range(0, 300));
    end
    b_newest_first = 0;

    // FAB RESET AROUND THE LAST REFERENCE READ
    // Beat 92 of a filtered block marks the end of its reference reads, and the reset start is swept over the
    // cycles after it.
    gen_depth = 2;
    push_frames(4'b0011, 2, 96);
    for (int delay = 0; delay <= 12; delay++) begin
      longint seen = marked_beat_cycle;
      waited = 0;
      while (marked_beat_cycle == seen) begin
        @(posedge core_clk);
        if (++waited > 40000)
          bench_fatal("no filtered block reached its last beats");
      end
      wait_core(delay);
      fab_reset_pulse();
      jobs.delete();
      push_frames(4'b0011, 2, 96);
    end
    gen_depth = 12;
    recover_after_fab_reset(4'b0011, 2);

    // FAB RESET WITH READS OUTSTANDING
    read_latency_min = 300;
    read_latency_max = 500;
    push_frames(4'b0011, 2, 128);
    wait_reads_outstanding(4);
    fab_reset_pulse();
    recover_after_fab_reset(4'b0011, 2);

    push_frames(4'b0011, 2, 128);
    waited = 0;
    forever begin
      @(posedge fab_clk);
      if (rvalid_q && read_shown != null)
        if (read_shown.beat >= 4)
          break;
      if (++waited > 40000)
        bench_fatal("no read burst in progress to reset under");
    end
    fab_reset_pulse();
    recover_after_fab_reset(4'b0011, 2);

    // The memory answers the abandoned reads after all, once the block is quiet and their IDs are free. The
    // data is inverted, so a fill from it would show in the next frames.
    push_frames(4'b0011, 2, 128);
    wait_reads_outstanding(3);
    mv_hold = 1;
    keep_stale_reads = 1;
    fab_reset_pulse();
    keep_stale_reads = 0;
    jobs.delete();
    waited = 0;
    while (score_queue.size() > 0 || read_bursts.size() > 0 || write_bursts.size() > 0 || responses.size() > 0
           || mv_valid) begin
      @(posedge core_clk);
      if (++waited > 50000)
        bench_fatal("blocks in flight at the fab reset did not drain");
    end
    if (stale_reads.size() == 0)
      bench_error("no read was outstanding at the fab reset");
    $display("answering %0d abandoned reads after the fab reset", stale_reads.size());
    foreach (stale_reads[i]) begin
      stale_reads[i].stale = 1;
      stale_reads[i].error = 0;
      stale_reads[i].due = fab_cycle;
      read_bursts.push_back(stale_reads[i]);
    end
    stale_reads.delete();
    waited = 0;
    while (read_bursts.size() > 0) begin
      @(posedge fab_clk);
      if (++waited > 4000)
        bench_fatal("late R beats for IDs freed by the fab reset were not taken");
    end
    wait_core(200);
    mv_hold = 0;
    recover_after_fab_reset(4'b0011, 2);

    // CORE RESET WITH READS AND WRITES OUTSTANDING
    read_latency_min = 200;
    read_latency_max = 400;
    write_latency_min = 150;
    write_latency_max = 300;
    wready_pct = 70;
    for (int trial = 0; trial < 4; trial++) begin
      resident_streams(4'b0011, 4, 3, 14);
      push_frames(4'b0011, 2, 128);
      waited = 0;
      while (read_bursts.size() < 2 || write_bursts.size() + responses.size() < 2) begin
        @(posedge core_clk);
        if (++waited > 40000)
          bench_fatal("no reads and writes outstanding together to reset under");
      end
      wait_core(rng.range(0, 20));
      core_reset_pulse();
      first_cycle_after_core_reset();
    end
    read_latency_min = 100;
    read_latency_max = 200;
    write_latency_min = 4;
    write_latency_max = 30;
    wready_pct = 100;
    resident_streams(4'b0011, 4, 3, 14);
    push_frames(4'b0011, 2, 96);
    wait_drain();

    // SETS TO ONE WORD IN CONSECUTIVE CYCLES
    // With an odd width the last two blocks of an odd block row both complete a granule of one validity word.
    // Stream 3 goes first at (1, 1), so its set takes the access slot just ahead of the two sets of stream 2,
    // and each full write table is answered newest first. The sets then reach ring control two cycles apart,
    // and the second set of stream 2 is granted in the cycle after the first, which only the bypass makes safe.
    // A lost bit stops the next frame of stream 2 at its first block.
    set_geometry(3, 4);
    for (int s = 2; s < 4; s++) begin
      set_stream(s, run_base(s), 14, 255);
      set_frame(s, 0, 1);
      make_resident(s, 0);
    end
    write_latency_min = 100;
    write_latency_max = 150;
    b_newest_first = 1;
    b_hold = 1;
    for (int frame = 0; frame < 2; frame++)
      for (int index = 0; index < 12; index++)
        for (int turn = 0; turn < 2; turn++)
          void'(make_block((index == 4) == (turn == 0) ? 3 : 2, index == 0, 0, 0, 8));
    while (!drained()) begin
      waited = 0;
      while (responses.size() < 16 && waited < 3000 && !drained()) begin
        @(posedge core_clk);
        waited++;
      end
      b_release = responses.size();
      while (b_release > 0)
        @(posedge core_clk);
    end
    b_hold = 0;
    b_newest_first = 0;
    write_latency_min = 4;
    write_latency_max = 30;
    $display("sets of stream 2 to one validity word in consecutive cycles, behind a set of stream 3");

    // LATE GRANULE SET AND THE SLOT CLEAR
    // The set reaches ring control about six cycles after its B response, but the crossing moves it by a cycle
    // with the phase of fab_clk, so the window around the frame start is swept at all five phases. The last
    // offsets land the set well before the frame start, during the 64-cycle clear and after it. Each trial ends
    // frame n + 5 early, so the next one starts a fresh frame n.
    set_geometry(4, 3);
    set_stream(1, run_base(1), 14, 255);
    set_frame(1, 0, 0);
    for (int phase = 0; phase < 5; phase++)
      for (int delay = -8; delay <= -4; delay++)
        late_set_trial(1, delay, phase);
    late_set_trial(1, -12, 0);
    late_set_trial(1, 0, 0);
    late_set_trial(1, 30, 0);
    late_set_trial(1, 70, 0);

    // FULL WRITE TABLE AND THE SLOT CLEAR
    for (int s = 0; s < 4; s++)
      for (int slot = 0; slot < 4; slot++)
        full_table_trial(s, slot);
  endtask

  // MAIN

  initial begin
    int seed = 1;
    real limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + test_name[i];
    rng = new(longint'(seed));
    scribble_rng = new(longint'(seed) + 1);
    memory = new;
    model_reset();
    memory_reset();
    for (int i = 0; i < 16; i++) begin
      resident[i] = 0;
      model_slot_writer[i] = -1;
    end
    limit_ns = test_name == "workload" ? 150000.0 : 400000.0;
    fork
      begin
        #(limit_ns);
        bench_fatal($sformatf("watchdog: %s still running after %0d ns", test_name, $rtoi(limit_ns)));
      end
    join_none

    // The resets fall after time zero, so the asynchronous assert acts on a random start state. Each is held
    // for its minimum length only.
    #0.1;
    core_rst_n = 0;
    fab_rst_n = 0;
    reg_rst_n = 0;
    #(CORE_RESET_NS);
    core_rst_n = 1;
    fab_rst_n = 1;
    core_release_cycle = core_cycle;
    fab_release_cycle = fab_cycle;
    #(REG_RESET_NS - CORE_RESET_NS);
    reg_rst_n = 1;
    reg_release_cycle = reg_cycle;
    wait_core(20);

    case (test_name)
      "workload": run_workload();
      "smoke_ring": run_smoke_ring();
      "resident_4x": run_resident_4x();
      "divergent": run_divergent();
      "backpressure": run_backpressure();
      "axi_error": run_axi_error();
      "core_reset": run_core_reset();
      "fab_reset": run_fab_reset();
      "reg_reset": run_reg_reset();
      "wake": run_wake();
      "resets_random": run_resets_random();
      "protocol_cases": run_protocol_cases();
      default: bench_fatal($sformatf("unknown test '%s'", test_name));
    endcase

    wait_core(50);
    if (!drained())
      bench_error("traffic left over at the end of the run");
    if (latency_count == 0)
      bench_error("no output beat was measured for latency");
    $display("%0d blocks checked, %0d reads, %0d writes, %0d core cycles", blocks_done, reads_issued, writes_issued,
             core_cycle);
    for (int s = 0; s < 4; s++)
      if (bucket_rate[s] < 255 && bucket_reads[s] > 0)
        $display("stream %0d at RATE %0d: %0d reads from core cycle %0d to %0d, at most %0d above the refill, gap %0d",
                 s, bucket_rate[s], bucket_reads[s], bucket_start_cycle[s], bucket_last_read[s], bucket_peak[s],
                 bucket_gap_max[s]);
    print_figures();
    if (error_count > 0)
      $display("BENCH FAIL %0d errors, %0d blocks mismatched", error_count, mismatch_blocks);
    else
      $display("BENCH PASS");
    $finish(0);
  end

  // CLOCKS
  initial forever #(core_period / 2.0) core_clk = ~core_clk;
  initial begin
    #0.31;
    forever #0.625 fab_clk = ~fab_clk;
  end
  initial begin
    #1.7;
    forever #5.0 reg_clk = ~reg_clk;
  end
  initial begin
    #2.3;
    forever #5.0 scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
  end

endmodule
