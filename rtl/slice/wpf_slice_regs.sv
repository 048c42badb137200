// Slice registers, counters and bitmap access on the configuration bus.
module wpf_slice_regs #(
  parameter int WATCH_ENTRIES = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        cfg_req,
  input  logic                        cfg_we,
  input  logic [8:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_ack,
  output logic [31:0]                 cfg_rdata,
  input  logic                        clear_done,
  input  logic [2:0]                  select_count,
  input  logic [2:0]                  payload_count,
  input  logic [1:0]                  hit_valid,
  input  logic                        credit_held,
  input  logic                        lanes_held,
  input  logic [255:0]                bank_data,
  output logic [7:0]                  bitmap_request,
  output logic                        bitmap_write,
  output logic [7:0]                  bitmap_word,
  output logic [31:0]                 bitmap_wdata,
  output logic [WATCH_ENTRIES*7-1:0]  entry_select,
  output logic [31:0]                 entry_data,
  input  logic [WATCH_ENTRIES*32-1:0] watch_low,
  input  logic [WATCH_ENTRIES*32-1:0] watch_high,
  input  logic [WATCH_ENTRIES*64-1:0] watch_value,
  input  logic [WATCH_ENTRIES*64-1:0] watch_mask,
  input  logic [WATCH_ENTRIES*3-1:0]  watch_control
);

  localparam logic [8:0] ADDRESS_STATUS = 9'h000;
  localparam logic [8:0] ADDRESS_BITMAP_INDEX = 9'h001;
  localparam logic [8:0] ADDRESS_BITMAP_DATA = 9'h002;
  localparam logic [8:0] ADDRESS_EVENTS = 9'h004;
  localparam logic [8:0] ADDRESS_MARKED = 9'h005;
  localparam logic [8:0] ADDRESS_HITS = 9'h006;
  localparam logic [8:0] ADDRESS_STALLS = 9'h007;

  // BUS PINS
  logic        request_pin;
  logic        write_pin;
  logic [8:0]  address_pin;
  logic [31:0] wdata_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_pin <= cfg_we;
    address_pin <= cfg_addr;
    wdata_pin <= cfg_wdata;
  end

  // COMMAND
  // The request is held here until the banks are clear, since the bus may
  // change once its one-cycle request has passed.
  logic        pending;
  logic        command_write;
  logic        command_bitmap;   // BITMAP_DATA, decoded at the pin register
  logic [31:0] command_wdata;
  logic        execute;

  wpf_load_register #(
    .WIDTH(1 + 1 + 32)
  ) u_command (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (request_pin),
    .d      ({write_pin, address_pin == ADDRESS_BITMAP_DATA, wdata_pin}),
    .q      ({command_write, command_bitmap, command_wdata})
  );

  assign execute = pending & clear_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (request_pin) begin
      pending <= 1'b1;
    end else if (execute) begin
      pending <= 1'b0;
    end
  end

  // REGISTER SELECT
  // Addresses are decoded from the pin register as the command is taken, so
  // the read multiplexer and the write enables start from one-hot flags.
  localparam int READ_SOURCES = 6 + 7 * WATCH_ENTRIES;

  logic [READ_SOURCES-1:0] pin_select;
  logic [READ_SOURCES-1:0] read_select;

  always_comb begin
    pin_select = '0;
    pin_select[0] = address_pin == ADDRESS_STATUS;
    pin_select[1] = address_pin == ADDRESS_BITMAP_INDEX;
    pin_select[2] = address_pin == ADDRESS_EVENTS;
    pin_select[3] = address_pin == ADDRESS_MARKED;
    pin_select[4] = address_pin == ADDRESS_HITS;
    pin_select[5] = address_pin == ADDRESS_STALLS;
    for (int index = 0; index < WATCH_ENTRIES; index++) begin
      for (int word = 0; word < 7; word++) begin
        pin_select[6 + 7 * index + word] = address_pin == 9'(64 + 8 * index + word);
      end
    end
  end

  wpf_load_register #(
    .WIDTH(READ_SOURCES)
  ) u_read_select (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (request_pin),
    .d      (pin_select),
    .q      (read_select)
  );

  // DECODE
  logic bitmap_access;
  logic register_access;

  assign bitmap_access = execute & command_bitmap;
  assign register_access = execute & ~command_bitmap;

  // BITMAP ACCESS
  // The bank takes the access in the execute cycle ahead of lookups, and
  // the word is answered at the next edge.
  logic [10:0] bitmap_index;
  logic        bitmap_answer;
  logic [31:0] bitmap_read;

  assign bitmap_request = {8{bitmap_access}} & (8'd1 << bitmap_index[10:8]);
  assign bitmap_write = command_write;
  assign bitmap_word = bitmap_index[7:0];
  assign bitmap_wdata = command_wdata;
  assign bitmap_read = bank_data[32 * bitmap_index[10:8] +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_answer <= 1'b0;
      bitmap_index <= 11'd0;
    end else begin
      bitmap_answer <= bitmap_access;
      if (bitmap_answer) begin
        bitmap_index <= bitmap_index + 11'd1;
      end else if (register_access && command_write && read_select[1]) begin
        bitmap_index <= command_wdata[10:0];
      end
    end
  end

  // COUNTERS
  logic [31:0] events_count;
  logic [31:0] marked_count;
  logic [31:0] hits_count;
  logic [31:0] stalls_count;
  logic        counter_clear;
  logic        stalled;

  assign counter_clear = register_access & command_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalled <= 1'b0;
    end else begin
      stalled <= credit_held | lanes_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_count <= 32'd0;
      marked_count <= 32'd0;
      hits_count <= 32'd0;
      stalls_count <= 32'd0;
    end else begin
      if (counter_clear && read_select[2]) begin
        events_count <= 32'd0;
      end else begin
        events_count <= events_count + 32'(select_count);
      end
      if (counter_clear && read_select[3]) begin
        marked_count <= 32'd0;
      end else begin
        marked_count <= marked_count + 32'(payload_count);
      end
      if (counter_clear && read_select[4]) begin
        hits_count <= 32'd0;
      end else begin
        hits_count <= hits_count + 32'(hit_valid[0]) + 32'(hit_valid[1]);
      end
      if (counter_clear && read_select[5]) begin
        stalls_count <= 32'd0;
      end else begin
        stalls_count <= stalls_count + 32'(stalled);
      end
    end
  end

  // READ
  logic [READ_SOURCES-1:0][31:0] read_source;
  logic [31:0]                   register_read;

  always_comb begin
    read_source[0] = {31'd0, clear_done};
    read_source[1] = {21'd0, bitmap_index};
    read_source[2] = events_count;
    read_source[3] = marked_count;
    read_source[4] = hits_count;
    read_source[5] = stalls_count;
    for (int index = 0; index < WATCH_ENTRIES; index++) begin
      read_source[6 + 7 * index] = watch_low[32 * index +: 32];
      read_source[7 + 7 * index] = watch_high[32 * index +: 32];
      read_source[8 + 7 * index] = watch_value[64 * index +: 32];
      read_source[9 + 7 * index] = watch_value[64 * index + 32 +: 32];
      read_source[10 + 7 * index] = watch_mask[64 * index +: 32];
      read_source[11 + 7 * index] = watch_mask[64 * index + 32 +: 32];
      read_source[12 + 7 * index] = {29'd0, watch_control[3 * index +: 3]};
    end
  end

  always_comb begin
    register_read = 32'd0;
    for (int source = 0; source < READ_SOURCES; source++) begin
      register_read |= read_source[source] & {32{read_select[source]}};
    end
  end

  // WATCH ENTRY WRITE
  assign entry_select = {(7 * WATCH_ENTRIES){register_access & command_write}} & read_select[READ_SOURCES-1:6];
  assign entry_data = command_wdata;

  // ANSWER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= register_access | bitmap_answer;
    end
  end

  always_ff @(posedge clk) begin
    if (bitmap_answer) begin
      cfg_rdata <= command_write ? 32'd0 : bitmap_read;
    end else if (register_access) begin
      cfg_rdata <= command_write ? 32'd0 : register_read;
    end
  end

endmodule
