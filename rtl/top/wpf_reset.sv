// Core reset synchronizer and its distribution to the regions and slices.
module wpf_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       reset_sync_n,   // synchronized rst_n, closes the output ports first
  output logic [3:0] band_reset_n,   // south band, one per port group
  output logic       spine_reset_n,
  output logic       north_reset_n,
  output logic [3:0] slice_reset_n
);

  // SYNCHRONIZER
  wpf_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (reset_sync_n)
  );

  // DISTRIBUTION
  // The slice registers rst_n at its pin, so its feed has one stage fewer
  // than the trunk and region stages of the top. The region flops and the
  // slice pin flops change two edges after reset_sync_n, and every core flop
  // takes its reset value at the edge after that.
  logic trunk_reset_n;

  always_ff @(posedge clk) begin
    trunk_reset_n <= reset_sync_n;
    slice_reset_n <= {4{reset_sync_n}};
  end

  always_ff @(posedge clk) begin
    band_reset_n <= {4{trunk_reset_n}};
    spine_reset_n <= trunk_reset_n;
    north_reset_n <= trunk_reset_n;
  end

endmodule
