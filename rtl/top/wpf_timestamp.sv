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
    end else begin
      running <= 1'b1;
    end
  end

  // LOW AND HIGH HALVES
  // The carry into the high half is registered one cycle ahead, while the
  // low half reads all ones, so no carry runs through all 48 bits.
  logic [23:0] time_low;
  logic [23:0] time_high;
  logic        low_at_end;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      time_low <= '0;
      time_high <= '0;
      low_at_end <= 1'b0;
    end else if (running) begin
      time_low <= time_low + 24'd1;
      low_at_end <= time_low == 24'hFF_FFFE;
      if (low_at_end) begin
        time_high <= time_high + 24'd1;
      end
    end
  end

  assign time_count = {time_high, time_low};

endmodule
