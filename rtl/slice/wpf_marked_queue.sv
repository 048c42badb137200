// Twelve-entry marked queue feeding the two confirm lane registers.
module wpf_marked_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   payload_valid,
  input  logic [3:0]   payload_write,
  input  logic [127:0] payload_addr,
  input  logic [31:0]  payload_be,
  input  logic [255:0] payload_wdata,
  input  logic [255:0] payload_prior,
  input  logic [63:0]  payload_stamp,
  input  logic [1:0]   staging_room,     // write events the lanes may take now
  output logic [3:0]   marked_count,
  output logic         lanes_held,
  output logic [1:0]   lane_valid,
  output logic [1:0]   lane_write,
  output logic [3:0]   lane_port,
  output logic [31:0]  lane_stamp,
  output logic [127:0] lane_prior,
  output logic [127:0] lane_wdata,
  output logic [15:0]  lane_be,
  output logic [63:0]  lane_addr
);

  localparam int DEPTH = 12;
  localparam int COLUMNS = 4;
  localparam int EVENT_WIDTH = 1 + 2 + 16 + 64 + 64 + 8 + 32;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] slot, input logic [2:0] amount);
    logic [2*DEPTH-1:0] doubled;
    doubled = {slot, slot} << amount;
    return doubled[2*DEPTH-1 -: DEPTH];
  endfunction

  // ARRIVING EVENTS
  logic [3:0][EVENT_WIDTH-1:0] arrival;
  logic [3:0][1:0]             rank;       // place among this cycle's arrivals, in port order
  logic [2:0]                  arriving;
  logic [1:0][EVENT_WIDTH-1:0] arrival_by_rank;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      arrival[port] = {payload_write[port], 2'(port), payload_stamp[16 * port +: 16],
                       payload_prior[64 * port +: 64], payload_wdata[64 * port +: 64],
                       payload_be[8 * port +: 8], payload_addr[32 * port +: 32]};
    end
  end

  assign rank[0] = 2'd0;
  assign rank[1] = 2'(payload_valid[0]);
  assign rank[2] = 2'(payload_valid[0]) + 2'(payload_valid[1]);
  assign rank[3] = 2'(payload_valid[0]) + 2'(payload_valid[1]) + 2'(payload_valid[2]);
  assign arriving = 3'(rank[3]) + 3'(payload_valid[3]);

  always_comb begin
    arrival_by_rank = '0;
    for (int port = 0; port < 4; port++) begin
      for (int order = 0; order < 2; order++) begin
        if (payload_valid[port] && rank[port] == 2'(order)) begin
          arrival_by_rank[order] |= arrival[port];
        end
      end
    end
  end

  // QUEUE STATE
  logic [3:0]                        count;
  logic [DEPTH-1:0]                  read_slot;
  logic [DEPTH-1:0]                  second_slot;
  logic [DEPTH-1:0]                  write_slot;
  logic [DEPTH-1:0][EVENT_WIDTH-1:0] entry;
  logic [EVENT_WIDTH-1:0]            oldest_entry;
  logic [EVENT_WIDTH-1:0]            second_entry;

  assign second_slot = rotate(read_slot, 3'd1);

  // READ
  // Slot 4 * row + column. Four neighbouring slots are always in different
  // columns, so each column has one read and one write port.
  logic [DEPTH-1:0]                    read_window;
  logic [COLUMNS-1:0][EVENT_WIDTH-1:0] column_output;
  logic [COLUMNS-1:0]                  read_column;
  logic [COLUMNS-1:0]                  second_column;

  assign read_window = read_slot | second_slot;

  always_comb begin
    column_output = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      column_output[slot % COLUMNS] |= entry[slot] & {EVENT_WIDTH{read_window[slot]}};
    end
  end

  always_comb begin
    read_column = '0;
    second_column = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      read_column[slot % COLUMNS] |= read_slot[slot];
      second_column[slot % COLUMNS] |= second_slot[slot];
    end
  end

  always_comb begin
    oldest_entry = '0;
    second_entry = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      oldest_entry |= column_output[column] & {EVENT_WIDTH{read_column[column]}};
      second_entry |= column_output[column] & {EVENT_WIDTH{second_column[column]}};
    end
  end

  // LANE CANDIDATES
  // Stored events are older than arrivals, and lane 0 takes the older one.
  logic [EVENT_WIDTH-1:0] candidate0;
  logic [EVENT_WIDTH-1:0] candidate1;
  logic                   candidate0_valid;
  logic                   candidate1_valid;
  logic                   candidate0_write;
  logic                   candidate1_write;

  always_comb begin
    if (count >= 4'd1) begin
      candidate0 = oldest_entry;
    end else begin
      candidate0 = arrival_by_rank[0];
    end
    if (count >= 4'd2) begin
      candidate1 = second_entry;
    end else if (count == 4'd1) begin
      candidate1 = arrival_by_rank[0];
    end else begin
      candidate1 = arrival_by_rank[1];
    end
  end

  assign candidate0_valid = (count != 4'd0) | (arriving != 3'd0);
  assign candidate1_valid = (5'(count) + 5'(arriving)) >= 5'd2;
  assign candidate0_write = candidate0[EVENT_WIDTH-1];
  assign candidate1_write = candidate1[EVENT_WIDTH-1];

  // LANE LOAD
  // A read event needs no staging place. A write event waits until staging
  // is sure to have a place for its record, and younger events wait behind it.
  logic       take0;
  logic       take1;
  logic [1:0] taken;

  assign take0 = candidate0_valid & (~candidate0_write | (staging_room != 2'd0));
  assign take1 = take0 & candidate1_valid & (~candidate1_write | (staging_room > 2'(candidate0_write)));
  assign taken = 2'(take0) + 2'(take1);
  assign lanes_held = (candidate0_valid & ~take0) | (candidate1_valid & take0 & ~take1);

  // QUEUE WRITE
  // Every arrival is written from the write slot in port order, also one
  // that a lane takes at once, so the entry loads depend on registers alone.
  // The grant throttle keeps stored and arriving events to twelve.
  logic [4*DEPTH-1:0]                  target;      // port p at [DEPTH*p +: DEPTH]
  logic [DEPTH-1:0]                    entry_load;
  logic [COLUMNS-1:0][EVENT_WIDTH-1:0] column_input;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      target[DEPTH * port +: DEPTH] = {DEPTH{payload_valid[port]}} & rotate(write_slot, 3'(rank[port]));
    end
  end

  always_comb begin
    entry_load = '0;
    column_input = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      for (int port = 0; port < 4; port++) begin
        entry_load[slot] |= target[DEPTH * port + slot];
        column_input[slot % COLUMNS] |= arrival[port] & {EVENT_WIDTH{target[DEPTH * port + slot]}};
      end
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    wpf_load_register #(
      .WIDTH(EVENT_WIDTH)
    ) u_entry (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (entry_load[slot]),
      .d      (column_input[slot % COLUMNS]),
      .q      (entry[slot])
    );
  end

  // POINTERS
  logic [3:0] count_with_arrivals;

  assign count_with_arrivals = count + 4'(arriving);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
      read_slot <= DEPTH'(1);
      write_slot <= DEPTH'(1);
    end else begin
      case (taken)
        2'd0: begin
          count <= count_with_arrivals;
          read_slot <= read_slot;
        end
        2'd1: begin
          count <= count_with_arrivals - 4'd1;
          read_slot <= second_slot;
        end
        default: begin
          count <= count_with_arrivals - 4'd2;
          read_slot <= rotate(read_slot, 3'd2);
        end
      endcase
      write_slot <= rotate(write_slot, arriving);
    end
  end

  assign marked_count = count;

  // LANE REGISTERS
  logic [1:0][EVENT_WIDTH-1:0] lane_event;

  wpf_load_register #(
    .WIDTH(EVENT_WIDTH)
  ) u_lane0 (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (take0),
    .d      (candidate0),
    .q      (lane_event[0])
  );

  wpf_load_register #(
    .WIDTH(EVENT_WIDTH)
  ) u_lane1 (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (take1),
    .d      (candidate1),
    .q      (lane_event[1])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 2'd0;
    end else begin
      lane_valid <= {take1, take0};
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      {lane_write[lane], lane_port[2 * lane +: 2], lane_stamp[16 * lane +: 16], lane_prior[64 * lane +: 64],
       lane_wdata[64 * lane +: 64], lane_be[8 * lane +: 8], lane_addr[32 * lane +: 32]} = lane_event[lane];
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
      assert (5'(count) + 5'(arriving) <= 5'(DEPTH))
        else $error("marked queue overflow");
    end
  end

endmodule
