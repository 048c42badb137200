// Integrated clock gate, open while enable or scan_en is high.
module wpf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .ENA (enable),
    .SE  (scan_en),
    .CLK (clk),
    .GCLK(gated_clk)
  );

endmodule
