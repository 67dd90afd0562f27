// Static two-input clock multiplexer built from kit cells.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  logic select_n;

  // Explicit cells keep synthesis from restructuring the clock path. The select is static
  // (test_mode), so the mux makes no attempt to switch without a glitch.
  INVx1_ASAP7_75t_SL u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk)
  );

endmodule
