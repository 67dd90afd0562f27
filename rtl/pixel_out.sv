// Two-entry skid buffer between the output beats and the encoder port.
module pixel_out (
  input  logic        clk,
  input  logic        rst_n,

  // OUTPUT BEATS
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,

  // ENCODER PORT
  output logic [31:0] pix_out_data,
  output logic        pix_out_valid,
  input  logic        pix_out_ready,

  output logic        busy
);

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        take;
  logic        load_out;

  assign in_ready = !skid_valid;
  assign take = in_valid && in_ready;
  assign load_out = !pix_out_valid || pix_out_ready;
  assign busy = pix_out_valid || skid_valid;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
      pix_out_data <= '0;
    end else if (load_out) begin
      if (skid_valid) begin
        pix_out_valid <= 1'b1;
        pix_out_data <= skid_data;
      end else begin
        pix_out_valid <= take;
        if (take) begin
          pix_out_data <= in_data;
        end
      end
    end
  end

  // SKID REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else if (load_out) begin
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
      skid_data <= in_data;
    end
  end

endmodule
