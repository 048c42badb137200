// Register group that loads through a clock gate.
module wpf_load_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  wpf_clock_gate u_gate (
    .clk      (clk),
    .enable   (load),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
