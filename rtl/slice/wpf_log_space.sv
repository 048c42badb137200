// Log place count and credit return, with credits held per port while no place is spare.
module wpf_log_space (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] grant,
  input  logic [3:0] unmarked,
  input  logic [1:0] lane_free,
  input  logic       popped,
  output logic [3:0] tap_credit,
  output logic       credit_held
);

  // Places: 64 in the FIFO and 2 in staging. The 28 credits of the four
  // ports hold one each from reset.
  localparam logic [6:0] SPARE_AT_RESET = 7'd38;

  logic [6:0]      spare;
  logic [3:0][2:0] held;
  logic [1:0]      start;      // port served first when places are short

  // FREED PLACES
  logic [3:0] freed;

  assign freed = 4'(unmarked[0]) + 4'(unmarked[1]) + 4'(unmarked[2]) + 4'(unmarked[3])
               + 4'(lane_free[0]) + 4'(lane_free[1]) + 4'(popped);

  // CREDIT RETURN
  // With four or more places spare every demand is met, which is the usual
  // case. Otherwise demands are met in rotating port order up to the spare
  // count. The grant comes late in the cycle, so the state updates below are
  // formed ahead of it and only selected by it.
  logic       plenty;
  logic [3:0] waiting;
  logic [3:0] demand;
  logic [3:0] rationed;
  logic [3:0] returned;
  logic [2:0] returned_count;

  assign plenty = spare >= 7'd4;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      waiting[port] = held[port] != 3'd0;
    end
  end

  assign demand = grant | waiting;

  always_comb begin
    logic [1:0] ahead;
    ahead = 2'd0;
    rationed = 4'd0;
    for (int offset = 0; offset < 4; offset++) begin
      if (demand[2'(start + 2'(offset))]) begin
        rationed[2'(start + 2'(offset))] = 3'(ahead) < 3'(spare);
        ahead = ahead + 2'd1;
      end
    end
  end

  assign returned = plenty ? demand : rationed;
  assign returned_count = 3'(returned[0]) + 3'(returned[1]) + 3'(returned[2]) + 3'(returned[3]);

  // STATE
  logic [6:0]      spare_with_freed;
  logic [3:0][2:0] held_next;
  logic [3:0]      still_held;

  assign spare_with_freed = spare + 7'(freed);

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      case ({grant[port], returned[port]})
        2'b10: held_next[port] = held[port] + 3'd1;
        2'b01: held_next[port] = held[port] - 3'd1;
        default: held_next[port] = held[port];
      endcase
      still_held[port] = held_next[port] != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare <= SPARE_AT_RESET;
      held <= '0;
      start <= 2'd0;
      tap_credit <= 4'd0;
      credit_held <= 1'b0;
    end else begin
      case (returned_count)
        3'd0: spare <= spare_with_freed;
        3'd1: spare <= spare_with_freed - 7'd1;
        3'd2: spare <= spare_with_freed - 7'd2;
        3'd3: spare <= spare_with_freed - 7'd3;
        default: spare <= spare_with_freed - 7'd4;
      endcase
      held <= held_next;
      start <= start + 2'd1;
      tap_credit <= returned;
      credit_held <= |still_held;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (spare_with_freed >= 7'(returned_count) && spare_with_freed - 7'(returned_count) <= 7'd66)
        else $error("log place count out of range");
    end
  end

endmodule
