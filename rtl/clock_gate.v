module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire scan_mode,
  output wire gclk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gclk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (scan_mode)
  );

endmodule
