// Tap capture, credit counters and ready flops for the four ports of one slice.
module wpf_band (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         ports_open,   // low from the synchronized reset until the region reset releases
  input  logic         banks_clear,

  // TAP PINS
  input  logic [3:0]   tap_valid,
  output logic [3:0]   tap_ready,
  input  logic [127:0] tap_addr,
  input  logic [31:0]  tap_be,
  input  logic [255:0] tap_wdata,
  input  logic [255:0] tap_rdata,

  // CREDITS FROM THE SLICE
  input  logic [3:0]   tap_credit,

  // CAPTURED EVENTS
  output logic [3:0]   event_valid,
  output logic [127:0] event_addr,
  output logic [31:0]  event_be,
  output logic [255:0] event_wdata,
  output logic [255:0] event_rdata
);

  localparam logic [2:0] QUEUE_DEPTH = 3'd7;

  logic [3:0] ready_q;
  logic [3:0] transfer;

  assign tap_ready = ready_q & {4{ports_open}};
  assign transfer = tap_valid & tap_ready;

  // CAPTURE
  // The event fields load at every edge and event_valid qualifies them. The
  // prior contents follow one edge behind, so event_rdata belongs to the
  // event that was valid one cycle earlier.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= '0;
    end else begin
      event_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    event_addr <= tap_addr;
    event_be <= tap_be;
    event_wdata <= tap_wdata;
    event_rdata <= tap_rdata;
  end

  // CREDITS AND READY
  // The transfer comes late from the pins, so it only selects between
  // results prepared from the counter and the returned credit.
  logic [2:0] credit_q        [4];
  logic [2:0] credit_returned [4];
  logic [2:0] credit_next     [4];
  logic [3:0] ready_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_returned[p] = credit_q[p] + {2'b00, tap_credit[p]};
      if (transfer[p]) begin
        credit_next[p] = credit_returned[p] - 3'd1;
        ready_next[p] = credit_returned[p] > 3'd1;
      end else begin
        credit_next[p] = credit_returned[p];
        ready_next[p] = credit_returned[p] != 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!reset_n) begin
        credit_q[p] <= QUEUE_DEPTH;
        ready_q[p] <= 1'b0;
      end else begin
        credit_q[p] <= credit_next[p];
        ready_q[p] <= ready_next[p] && banks_clear;
      end
    end
  end

endmodule
