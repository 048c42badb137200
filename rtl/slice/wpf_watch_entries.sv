// Watch entry registers, written one 32-bit word at a time.
module wpf_watch_entries #(
  parameter int WATCH_ENTRIES = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [WATCH_ENTRIES*7-1:0]  write_select,   // entry e word k at 7e+k
  input  logic [31:0]                 write_data,
  output logic [WATCH_ENTRIES*32-1:0] watch_low,
  output logic [WATCH_ENTRIES*32-1:0] watch_high,
  output logic [WATCH_ENTRIES*64-1:0] watch_value,
  output logic [WATCH_ENTRIES*64-1:0] watch_mask,
  output logic [WATCH_ENTRIES*3-1:0]  watch_control
);

  // A core reset clears every word, so the gates are opened during reset.
  logic [31:0] load_data;

  assign load_data = rst_n ? write_data : 32'd0;

  for (genvar index = 0; index < WATCH_ENTRIES; index++) begin : g_entry
    logic [5:0] load;

    for (genvar word = 0; word < 6; word++) begin : g_word
      assign load[word] = ~rst_n | write_select[7 * index + word];
    end

    // RANGE
    wpf_load_register #(
      .WIDTH(32)
    ) u_low (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (load[0]),
      .d      (load_data),
      .q      (watch_low[32 * index +: 32])
    );

    wpf_load_register #(
      .WIDTH(32)
    ) u_high (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (load[1]),
      .d      (load_data),
      .q      (watch_high[32 * index +: 32])
    );

    // VALUE AND MASK
    wpf_load_register #(
      .WIDTH(32)
    ) u_value_low (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (load[2]),
      .d      (load_data),
      .q      (watch_value[64 * index +: 32])
    );

    wpf_load_register #(
      .WIDTH(32)
    ) u_value_high (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (load[3]),
      .d      (load_data),
      .q      (watch_value[64 * index + 32 +: 32])
    );

    wpf_load_register #(
      .WIDTH(32)
    ) u_mask_low (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (load[4]),
      .d      (load_data),
      .q      (watch_mask[64 * index +: 32])
    );

    wpf_load_register #(
      .WIDTH(32)
    ) u_mask_high (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (load[5]),
      .d      (load_data),
      .q      (watch_mask[64 * index + 32 +: 32])
    );

    // CONTROL
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        watch_control[3 * index +: 3] <= 3'd0;
      end else if (write_select[7 * index + 6]) begin
        watch_control[3 * index +: 3] <= write_data[2:0];
      end
    end
  end

endmodule
