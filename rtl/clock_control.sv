// Region clock enables, wake rules and the four regional clock gates.
module clock_control (
  input  logic clk,                               // core_clk after the scan mux, ungated
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,

  // WAKE SOURCES
  input  logic fc_busy,
  input  logic bl_busy,
  input  logic wb_busy,
  input  logic rc_busy,
  input  logic mv_valid,
  input  logic pix_in_valid,
  input  logic r_fifo_nonempty,
  input  logic b_fifo_nonempty,
  input  logic reg_req_sync,
  input  logic fab_reset_seen,                    // fab side in reset, synchronized

  // REGION CLOCKS
  output logic fc_run,
  output logic bl_run,
  output logic wb_run,
  output logic rc_run,
  output logic fc_clk,
  output logic bl_clk,
  output logic wb_clk,
  output logic rc_clk
);

  // ENABLE FLOPS
  // The flops sit on the ungated branch and drive the gates directly. Every region runs during
  // reset so that the synchronous resets reach its flops.
  always_ff @(posedge clk) begin
    if (!rst_n || test_mode) begin
      fc_run <= 1'b1;
      bl_run <= 1'b1;
      wb_run <= 1'b1;
      rc_run <= 1'b1;
    end else begin
      // A fab reset clears state in every region but the blend lanes, so it wakes them even when idle.
      fc_run <= fc_busy | mv_valid | r_fifo_nonempty | bl_busy | fab_reset_seen;
      bl_run <= bl_busy | pix_in_valid;
      wb_run <= wb_busy | bl_busy | b_fifo_nonempty | fab_reset_seen;
      rc_run <= rc_busy | reg_req_sync | fc_busy | wb_busy | fab_reset_seen;
    end
  end

  // REGIONAL GATES
  clock_gate u_fc_gate (
    .clk         (clk),
    .enable      (fc_run),
    .test_enable (scan_en),
    .gclk        (fc_clk)
  );

  clock_gate u_bl_gate (
    .clk         (clk),
    .enable      (bl_run),
    .test_enable (scan_en),
    .gclk        (bl_clk)
  );

  clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (wb_run),
    .test_enable (scan_en),
    .gclk        (wb_clk)
  );

  clock_gate u_rc_gate (
    .clk         (clk),
    .enable      (rc_run),
    .test_enable (scan_en),
    .gclk        (rc_clk)
  );

endmodule
