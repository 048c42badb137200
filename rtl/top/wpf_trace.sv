// Trace output register at the centre of the south band.
module wpf_trace (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         ports_open,   // low from the synchronized reset until the region reset releases
  input  logic         merged_valid,
  input  logic [255:0] merged_data,
  output logic         trace_valid,
  output logic [255:0] trace_data
);

  logic valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= merged_valid;
    end
  end

  always_ff @(posedge clk) begin
    trace_data <= merged_data;
  end

  assign trace_valid = valid_q & ports_open;

endmodule
