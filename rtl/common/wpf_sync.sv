// Two-flop synchronizer for a level crossing into clk.
module wpf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
