// Register port pins on reg_clk and the four-phase crossing into the core clock.
module wpf_regport (
  // REGISTER PORT PINS
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_ready,     // out of reset and all banks clear
  input  logic        access_idle,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  output logic        access_start,
  output logic        command_we,
  output logic [11:0] command_addr,
  output logic [31:0] command_wdata
);

  // REG_CLK RESET
  logic reg_reset_n;

  wpf_sync #(
    .WIDTH(1)
  ) u_reg_reset_sync (
    .clk(reg_clk),
    .d  (reg_rst_n),
    .q  (reg_reset_n)
  );

  // REG_CLK PIN REGISTERS
  logic        request_q;
  logic        we_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        ack_seen;
  logic        core_ack;
  logic [31:0] rdata_hold;

  wpf_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(reg_clk),
    .d  (core_ack),
    .q  (ack_seen)
  );

  // A new request is passed to the core only once the acknowledge of the
  // previous one has gone, including a stale one left by a port reset.
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      request_q <= reg_req && (request_q || !ack_seen);
      ack_q <= ack_seen && request_q;
    end
  end

  always_ff @(posedge reg_clk) begin
    we_q <= reg_we;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  always_ff @(posedge reg_clk) begin
    if (ack_seen && request_q && !ack_q) begin
      rdata_q <= rdata_hold;
    end
  end

  assign reg_ack = ack_q & reg_reset_n;
  assign reg_rdata = rdata_q;

  // CORE SIDE RESET
  // The crossing follows the register port reset, not the core reset, so a
  // request survives a core reset and is performed once the core is ready.
  logic port_reset_n;

  wpf_sync #(
    .WIDTH(1)
  ) u_port_reset_sync (
    .clk(clk),
    .d  (reg_reset_n),
    .q  (port_reset_n)
  );

  // CORE SIDE HANDSHAKE
  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   request_seen;
  logic   launch;
  logic   finish;

  wpf_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d  (request_q),
    .q  (request_seen)
  );

  assign launch = state == IDLE && request_seen && core_ready && access_idle;
  assign finish = state == BUSY && core_ready && access_done;

  // An access cut by a core reset goes back to IDLE without an acknowledge
  // and runs again from the start once the core is ready.
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      state <= IDLE;
      access_start <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      access_start <= launch;
      case (state)
        IDLE: begin
          if (launch) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (finish) begin
            state <= ACKNOWLEDGE;
            core_ack <= 1'b1;
          end else if (!core_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // COMMAND AND READ DATA HOLD
  // The command is stable on reg_clk while request_seen is high, and the hold
  // is stable while core_ack is high. Both paths across are bounded at one
  // core period.
  logic command_clk;
  logic rdata_clk;

  wpf_clock_gate u_command_gate (
    .clk      (clk),
    .enable   (launch),
    .scan_en  (scan_en),
    .gated_clk(command_clk)
  );

  wpf_clock_gate u_rdata_gate (
    .clk      (clk),
    .enable   (finish),
    .scan_en  (scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge command_clk) begin
    command_we <= we_q;
    command_addr <= addr_q;
    command_wdata <= wdata_q;
  end

  always_ff @(posedge rdata_clk) begin
    rdata_hold <= access_rdata;
  end

endmodule
