// Top register decode and the configuration buses to the slices.
module wpf_regblock (
  input  logic         clk,
  input  logic         reset_n,

  // ACCESS FROM THE CROSSING
  input  logic         access_start,
  input  logic         command_we,
  input  logic [11:0]  command_addr,
  output logic         access_idle,
  output logic         access_done,
  output logic [31:0]  access_rdata,

  // TOP STATE
  input  logic         banks_clear,
  input  logic [47:0]  time_count,
  input  logic         trig_out,
  input  logic         armed,
  input  logic [1:0]   active_stage,

  // SEQUENCER REGISTERS
  output logic         sequencer_write,
  input  logic [31:0]  sequencer_rdata,

  // SLICE CONFIGURATION BUSES
  output logic [3:0]   cfg_req,
  input  logic [3:0]   cfg_ack,
  input  logic [127:0] cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5750_4601;

  localparam logic [10:0] ADDR_ID      = 11'h000;
  localparam logic [10:0] ADDR_STATUS  = 11'h001;
  localparam logic [10:0] ADDR_TIME_LO = 11'h004;
  localparam logic [10:0] ADDR_TIME_HI = 11'h005;

  // DECODE
  logic       top_select;
  logic       sequencer_select;
  logic [1:0] slice_index;

  assign top_select = !command_addr[11];
  assign sequencer_select = top_select && command_addr[10:5] == 6'd0;
  assign slice_index = command_addr[10:9];
  assign sequencer_write = access_start && command_we && sequencer_select;

  // TIME_HI CAPTURE
  logic [15:0] time_high;
  logic        time_low_read;

  assign time_low_read = access_start && !command_we && top_select && command_addr[10:0] == ADDR_TIME_LO;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      time_high <= '0;
    end else if (time_low_read) begin
      time_high <= time_count[47:32];
    end
  end

  // TOP READ DATA
  logic [31:0] top_rdata;

  always_comb begin
    top_rdata = '0;
    case (command_addr[10:0])
      ADDR_ID: begin
        top_rdata = ID_VALUE;
      end
      ADDR_STATUS: begin
        top_rdata[0] = banks_clear;
        top_rdata[1] = trig_out;
        top_rdata[2] = armed;
        top_rdata[4:3] = active_stage;
      end
      ADDR_TIME_LO: begin
        top_rdata = time_count[31:0];
      end
      ADDR_TIME_HI: begin
        top_rdata[15:0] = time_high;
      end
      default: begin
        if (sequencer_select) begin
          top_rdata = sequencer_rdata;
        end
      end
    endcase
  end

  // SLICE ACCESS
  logic slice_wait;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_req <= '0;
      slice_wait <= 1'b0;
    end else begin
      cfg_req <= '0;
      if (access_start && !top_select) begin
        cfg_req[slice_index] <= 1'b1;
        slice_wait <= 1'b1;
      end else if (slice_wait && cfg_ack[slice_index]) begin
        slice_wait <= 1'b0;
      end
    end
  end

  // COMPLETION
  assign access_idle = !access_start && !slice_wait;
  assign access_done = (access_start && top_select) || (slice_wait && cfg_ack[slice_index]);
  assign access_rdata = top_select ? top_rdata : cfg_rdata[32*slice_index +: 32];

endmodule
