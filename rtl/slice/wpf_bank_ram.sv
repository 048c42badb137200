// One bitmap bank of 256 words of 32 bits.
module wpf_bank_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Shift must leave the bitmap as it was, so test mode holds both enables low.
  logic chip_enable;
  logic write_enable;

  assign chip_enable = enable & ~test_mode;
  assign write_enable = write & ~test_mode;

  fakeram7_256x32 u_ram (
    .clk    (clk),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
