// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic capture;
  logic stable;

  // These are the only flops with an asynchronous reset, and they stay off the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      stable <= 1'b0;
    end else begin
      capture <= 1'b1;
      stable <= capture;
    end
  end

  // Scan controls the reset directly from the pin
  assign rst_n_out = test_mode ? rst_n : stable;

endmodule
