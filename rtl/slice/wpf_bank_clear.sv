// Bank clear engine that zeroes every bitmap word after reset.
module wpf_bank_clear (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clear_write,
  output logic [7:0] clear_word,
  output logic       clear_done
);

  assign clear_write = rst_n & ~clear_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_word <= 8'd0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_word <= clear_word + 8'd1;
      clear_done <= clear_word == 8'hff;
    end
  end

endmodule
