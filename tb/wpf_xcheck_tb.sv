// Four-state reset check: no control output of wpf_top is X or Z once reset has acted.
`timescale 1ns/1ps

module wpf_xcheck_tb;

  // CLOCKS AND RESETS
  localparam real CORE_PERIOD = 0.833;
  localparam real REG_PERIOD = 10.0;
  localparam int RESET_CYCLES = 64;    // core cycles with both resets low
  localparam int SETTLE_CYCLES = 8;    // core edges before the core outputs are judged
  localparam int REG_SETTLE_EDGES = 4; // reg_clk edges before reg_ack is judged
  localparam int RUN_CYCLES = 400;     // core cycles after release, past the 256-cycle bank clear
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // reg_clk starts at a phase unrelated to clk.
  initial begin
    #3.1;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // INPUTS
  // Every input is held at a known value. +undriven=NAME leaves tap_valid,
  // reg_req, rst_n or reg_rst_n at X, so that the check can be seen to fail.
  logic [15:0]   tap_valid = '0;
  logic [511:0]  tap_addr = '0;
  logic [127:0]  tap_be = '0;
  logic [1023:0] tap_wdata = '0;
  logic [1023:0] tap_rdata = '0;
  logic          reg_req = 1'b0;
  logic          reg_we = 1'b0;
  logic [11:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [10:0]   scan_in = '0;

  initial begin
    if ($test$plusargs("undriven=tap_valid")) tap_valid = 'x;
    if ($test$plusargs("undriven=reg_req")) reg_req = 'x;
    if ($test$plusargs("undriven=rst_n")) rst_n = 'x;
    if ($test$plusargs("undriven=reg_rst_n")) reg_rst_n = 'x;
  end

  // DUT
  wire [15:0]  tap_ready;
  wire         trace_valid;
  wire [255:0] trace_data;
  wire         trig_out;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [10:0]  scan_out;

  wpf_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .tap_valid  (tap_valid),
    .tap_ready  (tap_ready),
    .tap_addr   (tap_addr),
    .tap_be     (tap_be),
    .tap_wdata  (tap_wdata),
    .tap_rdata  (tap_rdata),
    .trace_valid(trace_valid),
    .trace_data (trace_data),
    .trig_out   (trig_out),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // JUDGED WINDOWS
  // Core outputs are judged from SETTLE_CYCLES edges into reset, which is
  // after the synchronized rst_n has closed the ports, and reg_ack from
  // REG_SETTLE_EDGES edges of reg_clk into reset. Both run to the end.
  bit core_judged = 1'b0;
  bit reg_judged = 1'b0;
  int unknowns = 0;
  int core_samples = 0;
  int reg_samples = 0;

  task automatic report(string name, string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("XCHECK UNKNOWN %0.0f ps %s = %s", $realtime * 1000.0, name, value);
  endtask

  // Outputs are sampled just before each rising edge of their clock.
  always @(negedge clk) begin
    if (core_judged) begin
      core_samples++;
      if ($isunknown(tap_ready))   report("tap_ready", $sformatf("%b", tap_ready));
      if ($isunknown(trace_valid)) report("trace_valid", $sformatf("%b", trace_valid));
      if ($isunknown(trig_out))    report("trig_out", $sformatf("%b", trig_out));
      if ($isunknown(scan_out))    report("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge reg_clk) begin
    if (reg_judged) begin
      reg_samples++;
      if ($isunknown(reg_ack)) report("reg_ack", $sformatf("%b", reg_ack));
    end
  end

  // SEQUENCE
  initial begin
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        core_judged = 1'b1;
      end
      begin
        repeat (REG_SETTLE_EDGES) @(posedge reg_clk);
        reg_judged = 1'b1;
      end
      repeat (RESET_CYCLES) @(posedge clk);
    join

    // Release away from either clock edge.
    @(negedge clk);
    if (!$test$plusargs("undriven=rst_n")) rst_n = 1'b1;
    if (!$test$plusargs("undriven=reg_rst_n")) reg_rst_n = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    if (tap_ready !== 16'hffff) begin
      $display("XCHECK ERROR tap_ready is %b after %0d cycles, the bank clear has not finished",
               tap_ready, RUN_CYCLES);
      unknowns++;
    end

    $display("XCHECK RESULT %s unknowns=%0d core_samples=%0d reg_samples=%0d",
             unknowns == 0 ? "PASS" : "FAIL", unknowns, core_samples, reg_samples);
    $finish;
  end

  // WATCHDOG
  initial begin
    #((RESET_CYCLES + RUN_CYCLES + 100) * CORE_PERIOD + 100.0);
    $display("XCHECK ERROR watchdog: the run did not end");
    $finish;
  end

endmodule
