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

  logic [6:0]      spare;      // less the credits returned at the last edge
  logic [3:0][2:0] held;
  logic [1:0]      start;      // port served first when places are short

  // FREED PLACES
  logic [3:0] freed;

  assign freed = 4'(unmarked[0]) + 4'(unmarked[1]) + 4'(unmarked[2]) + 4'(unmarked[3])
               + 4'(lane_free[0]) + 4'(lane_free[1]) + 4'(popped);

  // AVAILABLE PLACES
  // The credits returned at the last edge are taken off here, from their pin
  // register, which keeps the place count off the late grant path.
  logic [6:0] available;

  assign available = spare - 7'(tap_credit[0]) - 7'(tap_credit[1]) - 7'(tap_credit[2]) - 7'(tap_credit[3]);

  // CREDIT RETURN
  // Every demand is met while four or more places are available. Otherwise
  // demands are met in rotating port order up to the available count.
  logic       plenty;
  logic [3:0] waiting;
  logic [3:0] demand;
  logic [3:0] rationed;
  logic [3:0] returned;

  assign plenty = available >= 7'd4;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      waiting[port] = held[port] != 3'd0;
    end
  end

  assign demand = grant | waiting;

  // The next ration starts at the port after the last one served, so that
  // frees at a fixed interval still go round every waiting port.
  logic [1:0] after_served;

  always_comb begin
    logic [1:0] ahead;
    ahead = 2'd0;
    rationed = 4'd0;
    after_served = start;
    for (int offset = 0; offset < 4; offset++) begin
      if (demand[2'(start + 2'(offset))]) begin
        rationed[2'(start + 2'(offset))] = 3'(ahead) < 3'(available);
        if (3'(ahead) < 3'(available)) begin
          after_served = 2'(start + 2'(offset) + 2'd1);
        end
        ahead = ahead + 2'd1;
      end
    end
  end

  assign returned = plenty ? demand : rationed;

  // STATE
  logic [3:0][2:0] held_next;
  logic [3:0]      still_held;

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
      spare <= available + 7'(freed);
      held <= held_next;
      if (!plenty) begin
        start <= after_served;
      end
      tap_credit <= returned;
      credit_held <= |still_held;
    end
  end

  // CHECKS
  // The checks hold from the first reset on. Before it the registers hold
  // their start state, and the reset itself may come from a register that
  // starts inactive. The variable exists for the checks alone.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (spare >= 7'(tap_credit[0]) + 7'(tap_credit[1]) + 7'(tap_credit[2]) + 7'(tap_credit[3])
              && available + 7'(freed) <= 7'd66)
        else $error("log place count out of range");
    end
  end

endmodule
