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
  logic [3:0] demand;
  logic [2:0] budget;
  logic [3:0] returned;
  logic [2:0] returned_count;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      demand[port] = grant[port] | (held[port] != 3'd0);
    end
  end

  assign budget = (spare >= 7'd4) ? 3'd4 : spare[2:0];

  always_comb begin
    logic [2:0] ahead;
    ahead = 3'd0;
    returned = 4'd0;
    for (int offset = 0; offset < 4; offset++) begin
      if (demand[2'(start + 2'(offset))]) begin
        returned[2'(start + 2'(offset))] = ahead < budget;
        ahead = ahead + 3'd1;
      end
    end
  end

  assign returned_count = 3'(returned[0]) + 3'(returned[1]) + 3'(returned[2]) + 3'(returned[3]);

  // STATE
  logic [3:0][2:0] held_next;
  logic [3:0]      still_held;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      held_next[port] = held[port] + 3'(grant[port]) - 3'(returned[port]);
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
      spare <= spare + 7'(freed) - 7'(returned_count);
      held <= held_next;
      start <= start + 2'd1;
      tap_credit <= returned;
      credit_held <= |still_held;
    end
  end

endmodule
