// Spine register stage between the south band and the tap pins of one slice.
module wpf_transport (
  input  logic         clk,
  input  logic         reset_n,

  // FROM THE BAND
  input  logic [3:0]   event_valid,
  input  logic [127:0] event_addr,
  input  logic [31:0]  event_be,
  input  logic [255:0] event_wdata,
  input  logic [255:0] event_rdata,
  input  logic [47:0]  time_count,

  // TO THE SLICE
  output logic [3:0]   tap_valid,
  output logic [127:0] tap_addr,
  output logic [31:0]  tap_be,
  output logic [255:0] tap_wdata,
  output logic [255:0] tap_rdata,
  output logic [47:0]  time_in
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tap_valid <= '0;
    end else begin
      tap_valid <= event_valid;
    end
  end

  // PAYLOAD AND TIME
  always_ff @(posedge clk) begin
    tap_addr <= event_addr;
    tap_be <= event_be;
    tap_wdata <= event_wdata;
    tap_rdata <= event_rdata;
    time_in <= time_count;
  end

endmodule
