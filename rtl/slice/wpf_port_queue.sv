// Input register and seven-entry queue of one tap port, with its prior-contents queue.
module wpf_port_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tap_valid,
  input  logic [31:0] tap_addr,
  input  logic [7:0]  tap_be,
  input  logic [63:0] tap_wdata,
  input  logic [63:0] tap_rdata,
  input  logic [15:0] stamp,
  input  logic        grant,
  output logic        head_valid,
  output logic [7:0]  head_request,   // one-hot bank, zero when no head
  output logic [7:0]  head_word,
  output logic [2:0]  head_bank,
  output logic [31:0] head_addr,
  output logic [7:0]  head_be,
  output logic [63:0] head_wdata,
  output logic [15:0] head_stamp,
  output logic [63:0] granted_prior   // prior contents of the event granted at the last edge
);

  localparam int DEPTH = 7;
  localparam int ENTRY_WIDTH = 3 + 16 + 64 + 8 + 32;

  // INPUT REGISTERS
  logic        input_valid;
  logic [31:0] input_addr;
  logic [7:0]  input_be;
  logic [63:0] input_wdata;
  logic [63:0] input_prior;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_addr <= tap_addr;
    input_be <= tap_be;
    input_wdata <= tap_wdata;
    input_prior <= tap_rdata;
  end

  // BANK HASH
  logic [2:0] input_bank;

  assign input_bank = input_addr[18:16] ^ input_addr[26:24];

  // QUEUE POINTERS
  // The grant comes late in the cycle, so it only selects between the next
  // states with and without a grant.
  logic [2:0]       count;
  logic [DEPTH-1:0] read_slot;
  logic [DEPTH-1:0] next_read_slot;
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] next_write_slot;
  logic             stored;
  logic [2:0]       count_waiting;
  logic [2:0]       count_granted;

  assign stored = count != 3'd0;
  assign next_read_slot = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
  assign next_write_slot = {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
  assign count_waiting = count + 3'(input_valid);
  assign count_granted = stored ? count_waiting - 3'd1 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      read_slot <= DEPTH'(1);
      write_slot <= DEPTH'(1);
    end else if (grant) begin
      count <= count_granted;
      if (stored) begin
        read_slot <= next_read_slot;
        if (input_valid) begin
          write_slot <= next_write_slot;
        end
      end
    end else begin
      count <= count_waiting;
      if (input_valid) begin
        write_slot <= next_write_slot;
      end
    end
  end

  // EVENT ENTRIES
  // The input register is written at the write slot whenever it is valid. A
  // bypass grant simply leaves the write slot where it is, which keeps the
  // grant out of the clock-gate enables.
  logic [ENTRY_WIDTH-1:0]            input_entry;
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entry;
  logic [ENTRY_WIDTH-1:0]            stored_head;
  logic [ENTRY_WIDTH-1:0]            following_entry;

  assign input_entry = {input_bank, stamp, input_wdata, input_be, input_addr};

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    wpf_load_register #(
      .WIDTH(ENTRY_WIDTH)
    ) u_entry (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (input_valid & write_slot[slot]),
      .d      (input_entry),
      .q      (entry[slot])
    );
  end

  always_comb begin
    stored_head = '0;
    following_entry = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      stored_head |= entry[slot] & {ENTRY_WIDTH{read_slot[slot]}};
      following_entry |= entry[slot] & {ENTRY_WIDTH{next_read_slot[slot]}};
    end
  end

  // STORED HEAD BANK AND WORD
  // Kept in registers so that arbitration starts from flops.
  logic [7:0] stored_request;
  logic [7:0] stored_word;
  logic [2:0] following_bank;
  logic [7:0] following_word;

  assign following_bank = following_entry[ENTRY_WIDTH-1 -: 3];
  assign following_word = following_entry[31:24];

  always_ff @(posedge clk) begin
    if (grant && count > 3'd1) begin
      stored_request <= 8'd1 << following_bank;
      stored_word <= following_word;
    end else if (grant || !stored) begin
      stored_request <= 8'd1 << input_bank;
      stored_word <= input_addr[31:24];
    end
  end

  // HEAD
  assign head_valid = stored | input_valid;
  assign head_request = stored ? stored_request : ({8{input_valid}} & (8'd1 << input_bank));
  assign head_word = stored ? stored_word : input_addr[31:24];
  assign {head_bank, head_stamp, head_wdata, head_be, head_addr} = stored ? stored_head : input_entry;

  // PRIOR CONTENTS QUEUE
  // Written and read one cycle after the event queue, with the same slots.
  logic                    input_valid_delayed;
  logic [DEPTH-1:0]        write_slot_delayed;
  logic [DEPTH-1:0]        read_slot_delayed;
  logic                    read_bypass;
  logic [DEPTH-1:0][63:0]  prior_entry;
  logic [63:0]             stored_prior;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_delayed <= 1'b0;
    end else begin
      input_valid_delayed <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_slot_delayed <= write_slot;
    read_slot_delayed <= read_slot;
    read_bypass <= ~stored;
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_prior
    wpf_load_register #(
      .WIDTH(64)
    ) u_prior (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (input_valid_delayed & write_slot_delayed[slot]),
      .d      (input_prior),
      .q      (prior_entry[slot])
    );
  end

  always_comb begin
    stored_prior = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      stored_prior |= prior_entry[slot] & {64{read_slot_delayed[slot]}};
    end
  end

  assign granted_prior = read_bypass ? input_prior : stored_prior;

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
      assert (!(input_valid && count == 3'(DEPTH)))
        else $error("port queue overflow");
    end
  end

endmodule
