// Top level of the watchpoint filter, with the four slices.
module wpf_top (
  // CLOCKS AND RESETS
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  // TAPS
  input  logic [15:0]   tap_valid,
  output logic [15:0]   tap_ready,
  input  logic [511:0]  tap_addr,
  input  logic [127:0]  tap_be,
  input  logic [1023:0] tap_wdata,
  input  logic [1023:0] tap_rdata,

  // TRACE AND TRIGGER
  output logic          trace_valid,
  output logic [255:0]  trace_data,
  output logic          trig_out,

  // REGISTER PORT
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // SCAN
  input  logic          scan_en,
  input  logic          test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [10:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [10:0]   scan_out
);

  // RESET
  logic       reset_sync_n;
  logic [3:0] band_reset_n;
  logic       spine_reset_n;
  logic       north_reset_n;
  logic [3:0] slice_reset_n;

  // PORT ENABLES
  // An output port opens only when both the synchronized reset and the reset
  // of the region behind it are high. The region resets release two edges
  // after reset_sync_n, so the ports stay closed until the region flops have
  // taken their reset values.
  logic [3:0] band_open;
  logic       trace_open;
  logic       sequencer_open;

  assign band_open = {4{reset_sync_n}} & band_reset_n;
  assign trace_open = reset_sync_n & band_reset_n[1];
  assign sequencer_open = reset_sync_n & north_reset_n;

  wpf_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_sync_n (reset_sync_n),
    .band_reset_n (band_reset_n),
    .spine_reset_n(spine_reset_n),
    .north_reset_n(north_reset_n),
    .slice_reset_n(slice_reset_n)
  );

  // SLICE STATUS
  logic [3:0] clear_done;
  logic       banks_clear;

  assign banks_clear = &clear_done;

  // TIMESTAMP
  logic [47:0] time_count;

  wpf_timestamp u_timestamp (
    .clk       (clk),
    .reset_n   (spine_reset_n),
    .time_count(time_count)
  );

  // SOUTH BAND
  logic [15:0]   event_valid;
  logic [511:0]  event_addr;
  logic [127:0]  event_be;
  logic [1023:0] event_wdata;
  logic [1023:0] event_rdata;
  logic [15:0]   tap_credit;

  wpf_band u_band0 (
    .clk        (clk),
    .reset_n    (band_reset_n[0]),
    .ports_open (band_open[0]),
    .banks_clear(banks_clear),
    .tap_valid  (tap_valid[3:0]),
    .tap_ready  (tap_ready[3:0]),
    .tap_addr   (tap_addr[127:0]),
    .tap_be     (tap_be[31:0]),
    .tap_wdata  (tap_wdata[255:0]),
    .tap_rdata  (tap_rdata[255:0]),
    .tap_credit (tap_credit[3:0]),
    .event_valid(event_valid[3:0]),
    .event_addr (event_addr[127:0]),
    .event_be   (event_be[31:0]),
    .event_wdata(event_wdata[255:0]),
    .event_rdata(event_rdata[255:0])
  );

  wpf_band u_band1 (
    .clk        (clk),
    .reset_n    (band_reset_n[1]),
    .ports_open (band_open[1]),
    .banks_clear(banks_clear),
    .tap_valid  (tap_valid[7:4]),
    .tap_ready  (tap_ready[7:4]),
    .tap_addr   (tap_addr[255:128]),
    .tap_be     (tap_be[63:32]),
    .tap_wdata  (tap_wdata[511:256]),
    .tap_rdata  (tap_rdata[511:256]),
    .tap_credit (tap_credit[7:4]),
    .event_valid(event_valid[7:4]),
    .event_addr (event_addr[255:128]),
    .event_be   (event_be[63:32]),
    .event_wdata(event_wdata[511:256]),
    .event_rdata(event_rdata[511:256])
  );

  wpf_band u_band2 (
    .clk        (clk),
    .reset_n    (band_reset_n[2]),
    .ports_open (band_open[2]),
    .banks_clear(banks_clear),
    .tap_valid  (tap_valid[11:8]),
    .tap_ready  (tap_ready[11:8]),
    .tap_addr   (tap_addr[383:256]),
    .tap_be     (tap_be[95:64]),
    .tap_wdata  (tap_wdata[767:512]),
    .tap_rdata  (tap_rdata[767:512]),
    .tap_credit (tap_credit[11:8]),
    .event_valid(event_valid[11:8]),
    .event_addr (event_addr[383:256]),
    .event_be   (event_be[95:64]),
    .event_wdata(event_wdata[767:512]),
    .event_rdata(event_rdata[767:512])
  );

  wpf_band u_band3 (
    .clk        (clk),
    .reset_n    (band_reset_n[3]),
    .ports_open (band_open[3]),
    .banks_clear(banks_clear),
    .tap_valid  (tap_valid[15:12]),
    .tap_ready  (tap_ready[15:12]),
    .tap_addr   (tap_addr[511:384]),
    .tap_be     (tap_be[127:96]),
    .tap_wdata  (tap_wdata[1023:768]),
    .tap_rdata  (tap_rdata[1023:768]),
    .tap_credit (tap_credit[15:12]),
    .event_valid(event_valid[15:12]),
    .event_addr (event_addr[511:384]),
    .event_be   (event_be[127:96]),
    .event_wdata(event_wdata[1023:768]),
    .event_rdata(event_rdata[1023:768])
  );

  // SPINE TRANSPORT
  logic [15:0]   slice_valid;
  logic [511:0]  slice_addr;
  logic [127:0]  slice_be;
  logic [1023:0] slice_wdata;
  logic [1023:0] slice_rdata;
  logic [191:0]  slice_time;

  wpf_transport u_transport0 (
    .clk        (clk),
    .reset_n    (spine_reset_n),
    .event_valid(event_valid[3:0]),
    .event_addr (event_addr[127:0]),
    .event_be   (event_be[31:0]),
    .event_wdata(event_wdata[255:0]),
    .event_rdata(event_rdata[255:0]),
    .time_count (time_count),
    .tap_valid  (slice_valid[3:0]),
    .tap_addr   (slice_addr[127:0]),
    .tap_be     (slice_be[31:0]),
    .tap_wdata  (slice_wdata[255:0]),
    .tap_rdata  (slice_rdata[255:0]),
    .time_in    (slice_time[47:0])
  );

  wpf_transport u_transport1 (
    .clk        (clk),
    .reset_n    (spine_reset_n),
    .event_valid(event_valid[7:4]),
    .event_addr (event_addr[255:128]),
    .event_be   (event_be[63:32]),
    .event_wdata(event_wdata[511:256]),
    .event_rdata(event_rdata[511:256]),
    .time_count (time_count),
    .tap_valid  (slice_valid[7:4]),
    .tap_addr   (slice_addr[255:128]),
    .tap_be     (slice_be[63:32]),
    .tap_wdata  (slice_wdata[511:256]),
    .tap_rdata  (slice_rdata[511:256]),
    .time_in    (slice_time[95:48])
  );

  wpf_transport u_transport2 (
    .clk        (clk),
    .reset_n    (spine_reset_n),
    .event_valid(event_valid[11:8]),
    .event_addr (event_addr[383:256]),
    .event_be   (event_be[95:64]),
    .event_wdata(event_wdata[767:512]),
    .event_rdata(event_rdata[767:512]),
    .time_count (time_count),
    .tap_valid  (slice_valid[11:8]),
    .tap_addr   (slice_addr[383:256]),
    .tap_be     (slice_be[95:64]),
    .tap_wdata  (slice_wdata[767:512]),
    .tap_rdata  (slice_rdata[767:512]),
    .time_in    (slice_time[143:96])
  );

  wpf_transport u_transport3 (
    .clk        (clk),
    .reset_n    (spine_reset_n),
    .event_valid(event_valid[15:12]),
    .event_addr (event_addr[511:384]),
    .event_be   (event_be[127:96]),
    .event_wdata(event_wdata[1023:768]),
    .event_rdata(event_rdata[1023:768]),
    .time_count (time_count),
    .tap_valid  (slice_valid[15:12]),
    .tap_addr   (slice_addr[511:384]),
    .tap_be     (slice_be[127:96]),
    .tap_wdata  (slice_wdata[1023:768]),
    .tap_rdata  (slice_rdata[1023:768]),
    .time_in    (slice_time[191:144])
  );

  // LOG MERGE AND TRACE
  logic [3:0]    log_push;
  logic [3:0]    log_pop;
  logic [3:0]    log_valid;
  logic [1023:0] log_data;
  logic          merged_valid;
  logic [255:0]  merged_data;

  wpf_merge u_merge (
    .clk         (clk),
    .reset_n     (spine_reset_n),
    .log_push    (log_push),
    .log_pop     (log_pop),
    .log_valid   (log_valid),
    .log_data    (log_data),
    .merged_valid(merged_valid),
    .merged_data (merged_data)
  );

  wpf_trace u_trace (
    .clk         (clk),
    .reset_n     (band_reset_n[1]),
    .ports_open  (trace_open),
    .merged_valid(merged_valid),
    .merged_data (merged_data),
    .trace_valid (trace_valid),
    .trace_data  (trace_data)
  );

  // REGISTER PORT AND BLOCK
  logic        core_ready;
  logic        access_start;
  logic        access_idle;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        command_we;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;
  logic        sequencer_write;
  logic [31:0] sequencer_rdata;
  logic        armed;
  logic [1:0]  active_stage;
  logic [3:0]  cfg_req;
  logic [3:0]  cfg_ack;
  logic [127:0] cfg_rdata;

  assign core_ready = reset_sync_n && north_reset_n && banks_clear;

  wpf_regport u_regport (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .access_idle  (access_idle),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_start (access_start),
    .command_we   (command_we),
    .command_addr (command_addr),
    .command_wdata(command_wdata)
  );

  wpf_regblock u_regblock (
    .clk            (clk),
    .reset_n        (north_reset_n),
    .access_start   (access_start),
    .command_we     (command_we),
    .command_addr   (command_addr),
    .access_idle    (access_idle),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .banks_clear    (banks_clear),
    .time_count     (time_count),
    .trig_out       (trig_out),
    .armed          (armed),
    .active_stage   (active_stage),
    .sequencer_write(sequencer_write),
    .sequencer_rdata(sequencer_rdata),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata)
  );

  // TRIGGER SEQUENCER
  logic [7:0]  hit_valid;
  logic [31:0] hit_entry;
  logic [7:0]  hit_write;

  wpf_sequencer u_sequencer (
    .clk         (clk),
    .reset_n     (north_reset_n),
    .ports_open  (sequencer_open),
    .scan_en     (scan_en),
    .hit_valid   (hit_valid),
    .hit_entry   (hit_entry),
    .hit_write   (hit_write),
    .write_enable(sequencer_write),
    .address     (command_addr[4:0]),
    .write_data  (command_wdata[15:0]),
    .read_data   (sequencer_rdata),
    .trig_out    (trig_out),
    .armed       (armed),
    .active_stage(active_stage)
  );

  // SLICES

  wpf_slice u_slice0 (
    .clk       (clk),
    .rst_n     (slice_reset_n[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0]),
    .tap_valid (slice_valid[3:0]),
    .tap_addr  (slice_addr[127:0]),
    .tap_be    (slice_be[31:0]),
    .tap_wdata (slice_wdata[255:0]),
    .tap_rdata (slice_rdata[255:0]),
    .tap_credit(tap_credit[3:0]),
    .time_in   (slice_time[47:0]),
    .log_push  (log_push[0]),
    .log_pop   (log_pop[0]),
    .log_valid (log_valid[0]),
    .log_data  (log_data[255:0]),
    .hit_valid (hit_valid[1:0]),
    .hit_entry (hit_entry[7:0]),
    .hit_write (hit_write[1:0]),
    .cfg_req   (cfg_req[0]),
    .cfg_we    (command_we),
    .cfg_addr  (command_addr[8:0]),
    .cfg_wdata (command_wdata),
    .cfg_ack   (cfg_ack[0]),
    .cfg_rdata (cfg_rdata[31:0]),
    .clear_done(clear_done[0])
  );

  wpf_slice u_slice1 (
    .clk       (clk),
    .rst_n     (slice_reset_n[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2]),
    .tap_valid (slice_valid[7:4]),
    .tap_addr  (slice_addr[255:128]),
    .tap_be    (slice_be[63:32]),
    .tap_wdata (slice_wdata[511:256]),
    .tap_rdata (slice_rdata[511:256]),
    .tap_credit(tap_credit[7:4]),
    .time_in   (slice_time[95:48]),
    .log_push  (log_push[1]),
    .log_pop   (log_pop[1]),
    .log_valid (log_valid[1]),
    .log_data  (log_data[511:256]),
    .hit_valid (hit_valid[3:2]),
    .hit_entry (hit_entry[15:8]),
    .hit_write (hit_write[3:2]),
    .cfg_req   (cfg_req[1]),
    .cfg_we    (command_we),
    .cfg_addr  (command_addr[8:0]),
    .cfg_wdata (command_wdata),
    .cfg_ack   (cfg_ack[1]),
    .cfg_rdata (cfg_rdata[63:32]),
    .clear_done(clear_done[1])
  );

  wpf_slice u_slice2 (
    .clk       (clk),
    .rst_n     (slice_reset_n[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4]),
    .tap_valid (slice_valid[11:8]),
    .tap_addr  (slice_addr[383:256]),
    .tap_be    (slice_be[95:64]),
    .tap_wdata (slice_wdata[767:512]),
    .tap_rdata (slice_rdata[767:512]),
    .tap_credit(tap_credit[11:8]),
    .time_in   (slice_time[143:96]),
    .log_push  (log_push[2]),
    .log_pop   (log_pop[2]),
    .log_valid (log_valid[2]),
    .log_data  (log_data[767:512]),
    .hit_valid (hit_valid[5:4]),
    .hit_entry (hit_entry[23:16]),
    .hit_write (hit_write[5:4]),
    .cfg_req   (cfg_req[2]),
    .cfg_we    (command_we),
    .cfg_addr  (command_addr[8:0]),
    .cfg_wdata (command_wdata),
    .cfg_ack   (cfg_ack[2]),
    .cfg_rdata (cfg_rdata[95:64]),
    .clear_done(clear_done[2])
  );

  wpf_slice u_slice3 (
    .clk       (clk),
    .rst_n     (slice_reset_n[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6]),
    .tap_valid (slice_valid[15:12]),
    .tap_addr  (slice_addr[511:384]),
    .tap_be    (slice_be[127:96]),
    .tap_wdata (slice_wdata[1023:768]),
    .tap_rdata (slice_rdata[1023:768]),
    .tap_credit(tap_credit[15:12]),
    .time_in   (slice_time[191:144]),
    .log_push  (log_push[3]),
    .log_pop   (log_pop[3]),
    .log_valid (log_valid[3]),
    .log_data  (log_data[1023:768]),
    .hit_valid (hit_valid[7:6]),
    .hit_entry (hit_entry[31:24]),
    .hit_write (hit_write[7:6]),
    .cfg_req   (cfg_req[3]),
    .cfg_we    (command_we),
    .cfg_addr  (command_addr[8:0]),
    .cfg_wdata (command_wdata),
    .cfg_ack   (cfg_ack[3]),
    .cfg_rdata (cfg_rdata[127:96]),
    .clear_done(clear_done[3])
  );

  // TOP SCAN CHAINS
  // Chains 8 and 9 (core) and 10 (reg_clk) are stitched after synthesis.
  assign scan_out[10:8] = '0;

endmodule
