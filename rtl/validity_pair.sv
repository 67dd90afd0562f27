// Two validity macros sharing one access a cycle, with set read-modify-write and check reads.
module validity_pair (
  input  logic        clk,
  input  logic        rst_n,

  // SET REQUEST
  input  logic        set_req,
  input  logic        set_macro,
  input  logic [7:0]  set_addr,
  input  logic [6:0]  set_bit,
  output logic        set_grant,

  // CHECK REQUEST
  input  logic        check_req,
  input  logic        check_macro,
  input  logic [7:0]  check_addr,
  input  logic [6:0]  check_bit,
  output logic        check_grant,

  // CLEAR AND FILL
  input  logic        job_req,
  input  logic        job_macro,
  input  logic [7:0]  job_addr,
  input  logic        job_ones,
  output logic        job_grant,

  // CHECK RESULT
  output logic        check_done,
  output logic        check_result,

  output logic        busy
);

  // ACCESS REGISTER
  logic [1:0]   access_ce;
  logic         access_we;
  logic [7:0]   access_addr;
  logic [127:0] access_wdata;
  logic         access_set;
  logic         access_check;
  logic [6:0]   access_bit;

  // READ STAGE
  logic         read_set;
  logic         read_check;
  logic         read_macro;
  logic [7:0]   read_addr;
  logic [6:0]   read_bit;

  logic [127:0] rdata0;
  logic [127:0] rdata1;
  logic [127:0] read_word;
  logic [127:0] merged_word;
  logic         bypass;
  logic         set_write;
  logic         job_first;
  logic         open_slot;

  // ARBITER
  // The write half of a set takes the slot two cycles after its read, ahead of every other request.
  assign set_write = read_set;
  assign open_slot = !set_write;
  assign set_grant = open_slot && set_req;
  assign check_grant = open_slot && !set_req && check_req && (!job_req || !job_first);
  assign job_grant = open_slot && !set_req && job_req && (!check_req || job_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_first <= 1'b0;
    end else if (open_slot && !set_req && check_req && job_req) begin
      job_first <= !job_first;
    end
  end

  // MACROS
  sram_256x128 u_macro0 (
    .clk   (clk),
    .ce    (access_ce[0]),
    .we    (access_we),
    .addr  (access_addr),
    .wdata (access_wdata),
    .rdata (rdata0)
  );

  sram_256x128 u_macro1 (
    .clk   (clk),
    .ce    (access_ce[1]),
    .we    (access_we),
    .addr  (access_addr),
    .wdata (access_wdata),
    .rdata (rdata1)
  );

  // MERGE
  // A write still in the access register lands after this word was read, so it replaces the read
  // word. This covers a second set or a check to the same word issued in the cycle after a set.
  assign read_word = read_macro ? rdata1 : rdata0;
  assign bypass = access_we && access_ce[read_macro] && (access_addr == read_addr);
  assign merged_word = bypass ? access_wdata : read_word;

  // ACCESS REGISTER LOAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ce <= '0;
      access_we <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      access_set <= 1'b0;
      access_check <= 1'b0;
      access_bit <= '0;
    end else begin
      access_ce <= '0;
      access_we <= 1'b0;
      access_set <= 1'b0;
      access_check <= 1'b0;
      if (set_write) begin
        access_ce[read_macro] <= 1'b1;
        access_we <= 1'b1;
        access_addr <= read_addr;
        access_wdata <= merged_word | (128'd1 << read_bit);
      end else if (set_grant) begin
        access_ce[set_macro] <= 1'b1;
        access_addr <= set_addr;
        access_set <= 1'b1;
        access_bit <= set_bit;
      end else if (check_grant) begin
        access_ce[check_macro] <= 1'b1;
        access_addr <= check_addr;
        access_check <= 1'b1;
        access_bit <= check_bit;
      end else if (job_grant) begin
        access_ce[job_macro] <= 1'b1;
        access_we <= 1'b1;
        access_addr <= job_addr;
        access_wdata <= {128{job_ones}};
      end
    end
  end

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_set <= 1'b0;
      read_check <= 1'b0;
      read_macro <= 1'b0;
      read_addr <= '0;
      read_bit <= '0;
    end else begin
      read_set <= access_set;
      read_check <= access_check;
      read_macro <= access_ce[1];
      read_addr <= access_addr;
      read_bit <= access_bit;
    end
  end

  // CHECK RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_done <= 1'b0;
      check_result <= 1'b0;
    end else begin
      check_done <= read_check;
      if (read_check) begin
        check_result <= merged_word[read_bit];
      end
    end
  end

  assign busy = (access_ce != 2'b00) || read_set || read_check || check_done;

endmodule
