// Round-robin arbiter of one bitmap bank over the four port heads.
module wpf_bank_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       enable,
  output logic [3:0] grant
);

  logic [1:0] start;   // port after the one granted last
  logic [3:0] winner;
  logic [1:0] granted_port;

  // PRIORITY FROM START
  // The loop runs from the lowest priority up, so the last request found wins.
  always_comb begin
    winner = 4'd0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (request[2'(start + 2'(offset))]) begin
        winner = 4'd1 << (2'(start + 2'(offset)));
      end
    end
  end

  assign grant = enable ? winner : 4'd0;

  always_comb begin
    granted_port = 2'd0;
    for (int port = 0; port < 4; port++) begin
      if (winner[port]) begin
        granted_port = 2'(port);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 2'd0;
    end else if (|grant) begin
      start <= granted_port + 2'd1;
    end
  end

endmodule
