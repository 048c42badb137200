// Two-record staging buffer in front of the log FIFO, and the record format.
module wpf_log_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   lane_valid,
  input  logic [1:0]   lane_write,
  input  logic [3:0]   lane_port,
  input  logic [31:0]  lane_stamp,
  input  logic [127:0] lane_prior,
  input  logic [127:0] lane_wdata,
  input  logic [15:0]  lane_be,
  input  logic [63:0]  lane_addr,
  input  logic [1:0]   match_write_hit,
  input  logic [7:0]   match_entry,
  input  logic [47:0]  time_now,
  input  logic [6:0]   fifo_count,
  output logic [1:0]   staging_room,
  output logic         fifo_write,
  output logic [255:0] fifo_record
);

  localparam int SLOT_WIDTH = 2 + 4 + 16 + 64 + 64 + 8 + 32;
  localparam logic [6:0] FIFO_DEPTH = 7'd64;

  // SLOT STATE
  logic [1:0] slot_valid;
  logic       slot_older;      // the older slot while both are valid
  logic       drain_slot;
  logic       drain;
  logic [1:0] drained;
  logic [1:0] free;

  assign drain_slot = (&slot_valid) ? slot_older : slot_valid[1];
  assign drain = (|slot_valid) & (fifo_count < FIFO_DEPTH);
  assign drained = {drain & drain_slot, drain & ~drain_slot};
  assign free = ~slot_valid | drained;

  // SLOT ASSIGNMENT
  // Every write event in a lane gets a slot whether or not it hits, so the
  // slot loads depend on registers alone. A slot whose event missed stays free.
  logic [1:0] lane_records;
  logic       slot_of_lane0;
  logic       slot_of_lane1;
  logic [1:0] assigned0;
  logic [1:0] assigned1;
  logic [1:0] kept;

  assign lane_records = lane_valid & lane_write;
  assign slot_of_lane0 = ~free[0];
  assign slot_of_lane1 = lane_records[0] ? ~slot_of_lane0 : ~free[0];
  assign assigned0 = {2{lane_records[0]}} & {slot_of_lane0, ~slot_of_lane0};
  assign assigned1 = {2{lane_records[1]}} & {slot_of_lane1, ~slot_of_lane1};
  assign kept = slot_valid & ~drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'd0;
      slot_older <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (assigned0[slot]) begin
          slot_valid[slot] <= match_write_hit[0];
        end else if (assigned1[slot]) begin
          slot_valid[slot] <= match_write_hit[1];
        end else begin
          slot_valid[slot] <= kept[slot];
        end
      end
      if (kept[0] ^ kept[1]) begin
        slot_older <= kept[1];
      end else if (!kept[0]) begin
        slot_older <= slot_of_lane0;
      end
    end
  end

  // SLOT DATA
  logic [1:0][SLOT_WIDTH-1:0] lane_slot_input;
  logic [1:0][SLOT_WIDTH-1:0] slot_data;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_slot_input[lane] = {lane_port[2 * lane +: 2], match_entry[4 * lane +: 4], lane_stamp[16 * lane +: 16],
                               lane_prior[64 * lane +: 64], lane_wdata[64 * lane +: 64], lane_be[8 * lane +: 8],
                               lane_addr[32 * lane +: 32]};
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    wpf_load_register #(
      .WIDTH(SLOT_WIDTH)
    ) u_slot (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (assigned0[slot] | assigned1[slot]),
      .d      (assigned0[slot] ? lane_slot_input[0] : lane_slot_input[1]),
      .q      (slot_data[slot])
    );
  end

  // ROOM FOR THE NEXT LANE LOAD
  // Records of the events now in the lanes arrive at the next edge and those
  // of a new load one edge later. Staging drains one record per edge, which
  // is counted only while the FIFO is sure to have room.
  logic [2:0] upper;
  logic       next_drain_sure;
  logic [2:0] pending;

  assign upper = 3'(slot_valid[0]) + 3'(slot_valid[1]) - 3'(drain) + 3'(lane_records[0]) + 3'(lane_records[1]);
  assign next_drain_sure = (fifo_count + 7'(drain)) < FIFO_DEPTH;
  assign pending = (next_drain_sure && upper != 3'd0) ? upper - 3'd1 : upper;
  assign staging_room = (pending >= 3'd2) ? 2'd0 : 2'(3'd2 - pending);

  // RECORD
  // The low half of the timestamp is the stamp itself. The high half is the
  // current count, less one when the low count has wrapped since the stamp.
  logic [SLOT_WIDTH-1:0] record_slot;
  logic [1:0]            record_port;
  logic [3:0]            record_entry;
  logic [15:0]           record_stamp;
  logic [63:0]           record_prior;
  logic [63:0]           record_wdata;
  logic [7:0]            record_be;
  logic [31:0]           record_addr;
  logic [31:0]           time_high;
  logic [31:0]           time_high_before;
  logic [1:0]            wrapped;
  logic [47:0]           timestamp;
  logic [31:0]           sequence_number;

  assign time_high = time_now[47:16];
  assign time_high_before = time_now[47:16] - 32'd1;

  for (genvar slot = 0; slot < 2; slot++) begin : g_wrapped
    logic [SLOT_WIDTH-1:0] data;

    assign data = slot_data[slot];
    assign wrapped[slot] = data[SLOT_WIDTH-7 -: 16] > time_now[15:0];
  end

  assign record_slot = slot_data[drain_slot];
  assign {record_port, record_entry, record_stamp, record_prior, record_wdata, record_be, record_addr} = record_slot;
  assign timestamp = {wrapped[drain_slot] ? time_high_before : time_high, record_stamp};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= 32'd0;
    end else if (drain) begin
      sequence_number <= sequence_number + 32'd1;
    end
  end

  assign fifo_write = drain;
  assign fifo_record = {sequence_number, record_prior, record_wdata, record_addr, record_be, record_entry,
                        2'b00, record_port, timestamp};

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
      assert ((2'(lane_records[0]) + 2'(lane_records[1])) <= (2'(free[0]) + 2'(free[1])))
        else $error("log staging overflow");
    end
  end

endmodule
