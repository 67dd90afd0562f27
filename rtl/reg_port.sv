// Register port flops on reg_clk with the four-phase handshake toward the core.
module reg_port (
  input  logic        clk,
  input  logic        rst_n,

  // PINS
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        ack,           // the top gates it with the reset
  output logic [31:0] reg_rdata,

  // CORE SIDE
  output logic        request,       // to the core synchronizer
  output logic        write,
  output logic [11:0] address,
  output logic [31:0] write_data,
  input  logic        core_ack,      // from a core_clk flop
  input  logic [31:0] core_rdata     // from core_clk flops, stable while core_ack is high
);

  logic ack_sync;

  // REQUEST AND HELD FIELDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      write <= 1'b0;
      address <= '0;
      write_data <= '0;
    end else begin
      request <= reg_req;
      if (reg_req && !request) begin
        write <= reg_we;
        address <= reg_addr;
        write_data <= reg_wdata;
      end
    end
  end

  // ACKNOWLEDGE SYNCHRONIZER
  sync_bit u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // Read data is taken in the edge where the synchronized acknowledge first shows, so reg_rdata is
  // steady before the acknowledge rises and for as long as it stays high. The acknowledge rises only
  // while the forwarded request is still high, so no core acknowledge reaches the pin after the
  // requester has ended its access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      ack <= ack_sync && (request || ack);
      if (ack_sync && request && !ack)
        reg_rdata <= core_rdata;
    end
  end

endmodule
