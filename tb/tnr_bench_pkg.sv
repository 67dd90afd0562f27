`timescale 1ns/1ps
package tnr_bench_pkg;

  typedef class write_burst;

  // RANDOM NUMBERS

  // The bench draws from its own generator, so a run repeats exactly whatever seeds the simulator uses.
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      longint unsigned span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // BENCH MEMORY

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z = value;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic bit [127:0] hash_word(longint unsigned word_index);
    return {mix64(word_index ^ 64'h5851_F42D_4C95_7F2D), mix64(word_index + 64'h1405_7B7E_F767_814F)};
  endfunction

  // Words never written read as a hash of their address, so every address holds a resident frame.
  class bench_memory;
    bit [127:0] words[longint unsigned];

    function bit [127:0] read_word(longint unsigned address);
      longint unsigned index = address >> 4;
      if (words.exists(index))
        return words[index];
      return hash_word(index);
    endfunction

    function int read_byte(longint unsigned address);
      bit [127:0] word = read_word(address);
      return int'(word[8 * address[3:0] +: 8]);
    endfunction

    function void write_word(longint unsigned address, bit [127:0] data, bit [15:0] strobe);
      bit [127:0] word = read_word(address);
      for (int i = 0; i < 16; i++)
        if (strobe[i])
          word[8 * i +: 8] = data[8 * i +: 8];
      words[address >> 4] = word;
    endfunction
  endclass

  // BLOCK RECORD

  class block_record;
    int id;
    int stream;
    int bx;
    int by;
    int mvx;                       // quarter luma samples
    int mvy;
    bit frame_start;
    int frame_seq;                 // bench count of frames of this stream
    int frame_number;              // F after this frame's start
    int write_slot;
    int read_slot;
    int reference_seq;             // frame_seq of the frame that last wrote the read slot
    bit use_ref;
    bit use_ref_either;            // frame may run with or without reference
    bit bypass;                    // BYPASS of its stream when the descriptor was made
    bit bypass_distinct;           // filtering would have changed some sample
    bit bypass_either;             // BYPASS changed while the stream was busy: each sub-block filtered or passed
    int width;                     // geometry in blocks
    int height;
    longint unsigned luma_read;
    longint unsigned chroma_read;
    longint unsigned luma_write;
    longint unsigned chroma_write;
    int noise;

    bit [31:0] beat_in[96];
    bit [31:0] beat_out[96];
    bit [31:0] expect_old[96];     // filtered with the table before pending weight writes
    bit [31:0] expect_new[96];     // filtered with the table after them
    int sub_index[24];
    bit computed;
    bit beat_either;               // in flight at a fab reset: each beat filtered or passed through
    bit count_only;                // beats counted, not compared
    bit lost;
    bit accepted;
    block_record frame_head;       // the frame-start block of this block's frame

    int in_count;
    int out_count;
    longint accept_cycle;

    // scoreboard state
    bit [1:0] sub_mask;
    bit [1:0] mode_mask;           // bit 0 pass-through matches, bit 1 filtered matches
    bit [1:0] change_mask;         // the same for the sub-block on offer, under a change of BYPASS
    bit reported;
    longint unsigned tiles[$];     // reference tiles the block may fetch
    write_burst pending[$];        // bursts that landed before the block left

    function string name();
      return $sformatf("stream %0d frame %0d block (%0d,%0d) id %0d", stream, frame_number, bx, by, id);
    endfunction

    function bit [31:0] descriptor();
      bit [31:0] data = '0;
      data[1:0] = stream[1:0];
      data[2] = frame_start;
      data[15:4] = mvx[11:0];
      data[27:16] = mvy[11:0];
      return data;
    endfunction
  endclass

  class write_burst;
    int id;
    longint unsigned address;
    int length;                    // beats
    longint aw_fab_cycle;
    bit [127:0] data[$];
    block_record block;
    bit chroma;
    bit checked;                   // data is compared with the block output
    bit zero_strobe;
    bit old;                       // accepted before a core reset
    longint due;
    int response;
  endclass

  class read_burst;
    int id;
    longint unsigned address;
    longint due;
    int beat;
    bit error;
    int error_code;
    bit old;                       // accepted before a core reset
    bit stale;                     // answered after the fab reset that abandoned it
  endclass

  class write_expect;
    block_record block;
    longint unsigned address;
    bit chroma;
    bit optional;
  endclass

  class frame_job;
    int stream_mask;
    int count;                     // blocks a stream
    int mv_mode;
    int fixed_x;
    int fixed_y;
    int global_x[4];
    int global_y[4];
    int local_range;
    int noise_limit;
    int offset;                    // added to every input sample
    int index;
    int turn;
  endclass

  class tile_use;
    int count;
    int stream;
    int slot;
    bit chroma;
    int tx;
    int ty;                        // tile row, chroma tile row for chroma
    int width;
    int height;
    longint unsigned luma_plane;
    longint unsigned chroma_plane;
    int writers[$];                // frames whose output the readers expect
    bit resident_ok;               // some reader's slot was marked by VALID_CMD
  endclass

  // REFERENCE MODEL

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Plane 0 is luma, 1 Cb, 2 Cr; x and y are plane coordinates.
  function automatic void sample_position(block_record b, int beat, int k, output int plane, output int x,
                                          output int y);
    int sub;
    int row;
    if (beat < 64) begin
      sub = beat >> 2;
      row = beat & 3;
      plane = 0;
      x = 16 * b.bx + 4 * (sub & 3) + k;
      y = 16 * b.by + 4 * (sub >> 2) + row;
    end else begin
      int chroma_beat = beat - 64;
      plane = chroma_beat < 16 ? 1 : 2;
      chroma_beat = chroma_beat & 15;
      sub = chroma_beat >> 2;
      row = chroma_beat & 3;
      x = 8 * b.bx + 4 * (sub & 1) + k;
      y = 8 * b.by + 4 * (sub >> 1) + row;
    end
  endfunction

  function automatic longint unsigned sample_address(longint unsigned luma_plane, longint unsigned chroma_plane,
                                                     int width, int plane, int x, int y);
    if (plane == 0)
      return luma_plane + (longint'((y >> 4) * width + (x >> 4)) << 8) + longint'(16 * (y & 15) + (x & 15));
    return chroma_plane + (longint'((y >> 4) * width + (x >> 3)) << 8)
           + longint'(16 * (y & 15) + 2 * (x & 7) + plane - 1);
  endfunction

  function automatic int reference_sample(bench_memory memory, block_record b, int plane, int x, int y);
    return memory.read_byte(sample_address(b.luma_read, b.chroma_read, b.width, plane, x, y));
  endfunction

  function automatic void plane_vector(block_record b, int plane, output int vx, output int vy, output int plane_width,
                                       output int plane_height);
    if (plane == 0) begin
      vx = b.mvx;
      vy = b.mvy;
      plane_width = 16 * b.width;
      plane_height = 16 * b.height;
    end else begin
      vx = b.mvx >>> 1;
      vy = b.mvy >>> 1;
      plane_width = 8 * b.width;
      plane_height = 8 * b.height;
    end
  endfunction

  function automatic int predict(bench_memory memory, block_record b, int plane, int x, int y);
    int vx;
    int vy;
    int plane_width;
    int plane_height;
    int ix;
    int iy;
    int fx;
    int fy;
    int x0;
    int x1;
    int y0;
    int y1;
    int a;
    int bb;
    int c;
    int d;
    plane_vector(b, plane, vx, vy, plane_width, plane_height);
    ix = x + (vx >>> 2);
    iy = y + (vy >>> 2);
    fx = vx & 3;
    fy = vy & 3;
    x0 = clamp(ix, 0, plane_width - 1);
    x1 = clamp(ix + 1, 0, plane_width - 1);
    y0 = clamp(iy, 0, plane_height - 1);
    y1 = clamp(iy + 1, 0, plane_height - 1);
    a = reference_sample(memory, b, plane, x0, y0);
    bb = reference_sample(memory, b, plane, x1, y0);
    c = reference_sample(memory, b, plane, x0, y1);
    d = reference_sample(memory, b, plane, x1, y1);
    return ((4 - fx) * (4 - fy) * a + fx * (4 - fy) * bb + (4 - fx) * fy * c + fx * fy * d + 8) >> 4;
  endfunction

  function automatic int blend(int weight, int prediction, int current);
    return (weight * prediction + (128 - weight) * current + 64) >> 7;
  endfunction

  // Filtered output of one sub-block, once with each weight table.
  function automatic void compute_sub_block(bench_memory memory, block_record b, int sub, int weight_old[64],
                                            int weight_new[64]);
    int prediction[16];
    int current[16];
    int sad = 0;
    int index;
    for (int row = 0; row < 4; row++)
      for (int k = 0; k < 4; k++) begin
        int plane;
        int x;
        int y;
        int beat = 4 * sub + row;
        sample_position(b, beat, k, plane, x, y);
        prediction[4 * row + k] = predict(memory, b, plane, x, y);
        current[4 * row + k] = int'(b.beat_in[beat][8 * k +: 8]);
        sad += prediction[4 * row + k] > current[4 * row + k] ? prediction[4 * row + k] - current[4 * row + k]
                                                               : current[4 * row + k] - prediction[4 * row + k];
      end
    index = sad >> 4;
    if (index > 63)
      index = 63;
    b.sub_index[sub] = index;
    for (int row = 0; row < 4; row++)
      for (int k = 0; k < 4; k++) begin
        int beat = 4 * sub + row;
        b.expect_old[beat][8 * k +: 8] = 8'(blend(weight_old[index], prediction[4 * row + k], current[4 * row + k]));
        b.expect_new[beat][8 * k +: 8] = 8'(blend(weight_new[index], prediction[4 * row + k], current[4 * row + k]));
      end
  endfunction

  // WRITE-BACK LAYOUT

  function automatic longint unsigned luma_tile_address(block_record b);
    return b.luma_write + (longint'(b.by * b.width + b.bx) << 8);
  endfunction

  function automatic longint unsigned chroma_half_address(block_record b);
    return b.chroma_write + (longint'((b.by >> 1) * b.width + b.bx) << 8) + longint'(128 * (b.by & 1));
  endfunction

  // One 16-byte row of a written tile, rebuilt from the block's output beats, or from its input beats for a
  // block that must leave unchanged.
  function automatic bit [127:0] written_row(block_record b, bit chroma, int row, bit from_input = 0);
    bit [127:0] word = '0;
    bit [31:0] beats[96];
    beats = from_input ? b.beat_in : b.beat_out;
    if (!chroma) begin
      for (int c = 0; c < 16; c++) begin
        int beat = (((row >> 2) * 4 + (c >> 2)) * 4) + (row & 3);
        word[8 * c +: 8] = beats[beat][8 * (c & 3) +: 8];
      end
    end else begin
      for (int c = 0; c < 8; c++) begin
        int beat = 64 + (((row >> 2) * 2 + (c >> 2)) * 4) + (row & 3);
        word[16 * c +: 8] = beats[beat][8 * (c & 3) +: 8];
        word[16 * c + 8 +: 8] = beats[beat + 16][8 * (c & 3) +: 8];
      end
    end
    return word;
  endfunction

endpackage
