// Asynchronous FIFO with Gray-coded pointers between two clock domains.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  // WRITE SIDE
  input  logic             wr_clk,                // may be gated
  input  logic             wr_sync_clk,           // free-running branch of wr_clk
  input  logic             wr_reset_late,         // write domain reset, one wr_clk edge late
  input  logic             wr_peer_reset,         // read domain reset through a synchronizer
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  // READ SIDE
  input  logic             rd_clk,                // may be gated
  input  logic             rd_sync_clk,           // free-running branch of rd_clk
  input  logic             rd_reset_late,         // read domain reset, one rd_clk edge late
  input  logic             rd_peer_reset,         // write domain reset through a synchronizer
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR = $clog2(DEPTH);

  // RESETS
  // Each half sees both resets only as levels of its own clock: its own reset one edge late, and
  // the other domain's reset through a synchronizer. No handshake here depends on a reset that
  // asserts asynchronously, so a word is taken whole or not at all, and a pointer that a reset
  // clears reaches the other half a full edge after that reset's level.
  logic wr_clear;
  logic rd_clear;

  assign wr_clear = wr_reset_late | wr_peer_reset;
  assign rd_clear = rd_reset_late | rd_peer_reset;

  // STORAGE
  logic [WIDTH-1:0] storage [DEPTH];

  // WRITE POINTER
  logic [ADDR:0] wr_binary;
  logic [ADDR:0] wr_binary_next;
  logic [ADDR:0] wr_gray;
  logic          wr_push;

  assign wr_push = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + (ADDR+1)'(wr_push);

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // The words clear only on the read domain's reset. After a reset of the write domain they hold
  // still while the read half can still take them.
  always_ff @(posedge wr_clk) begin
    if (wr_peer_reset) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage[i] <= '0;
      end
    end else if (wr_push) begin
      storage[wr_binary[ADDR-1:0]] <= wr_data;
    end
  end

  // READ POINTER
  logic [ADDR:0] rd_binary;
  logic [ADDR:0] rd_binary_next;
  logic [ADDR:0] rd_gray;
  logic          rd_pop;

  assign rd_pop = rd_valid & rd_ready;
  assign rd_binary_next = rd_binary + (ADDR+1)'(rd_pop);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // POINTER SYNCHRONIZERS
  logic [ADDR:0] rd_gray_at_wr;
  logic [ADDR:0] wr_gray_at_rd;

  for (genvar i = 0; i <= ADDR; i++) begin : g_sync
    sync_bit u_rd_to_wr (
      .clk   (wr_sync_clk),
      .rst_n (~wr_clear),
      .d     (rd_gray[i]),
      .q     (rd_gray_at_wr[i])
    );

    sync_bit u_wr_to_rd (
      .clk   (rd_sync_clk),
      .rst_n (~rd_clear),
      .d     (wr_gray[i]),
      .q     (wr_gray_at_rd[i])
    );
  end

  // WRITE SIDE STATUS
  logic [ADDR:0] rd_binary_at_wr;
  logic [ADDR:0] wr_used;
  logic [ADDR:0] wr_used_next;
  logic          wr_ready_flop;

  for (genvar i = 0; i <= ADDR; i++) begin : g_gray_to_binary
    assign rd_binary_at_wr[i] = ^rd_gray_at_wr[ADDR:i];
  end

  assign wr_used = wr_binary - rd_binary_at_wr;
  assign wr_used_next = wr_used + (ADDR+1)'(wr_push);

  // Ready is registered for the port timing. It counts this cycle's push and ignores reads that
  // have not reached the synchronizer yet, so it can only be pessimistic.
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_ready_flop <= 1'b0;
    end else begin
      wr_ready_flop <= wr_used_next < (ADDR+1)'(DEPTH);
    end
  end

  assign wr_ready = wr_ready_flop & ~wr_clear;

  // READ SIDE STATUS
  assign rd_valid = (rd_gray != wr_gray_at_rd) & ~rd_clear;
  assign rd_data = storage[rd_binary[ADDR-1:0]];

endmodule
