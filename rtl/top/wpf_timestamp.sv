// Core cycle counter for record timestamps and the TIME registers.
module wpf_timestamp (
  input  logic        clk,
  input  logic        reset_n,
  output logic [47:0] time_count
);

  // The count holds at zero for the first edge out of reset, so that edge
  // has count 0 and every later edge adds one.
  logic running;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      time_count <= '0;
    end else begin
      running <= 1'b1;
      if (running) begin
        time_count <= time_count + 48'd1;
      end
    end
  end

endmodule
