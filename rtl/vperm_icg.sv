// Clock gate around the kit's integrated clock-gating cell.
module vperm_icg (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (en),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
