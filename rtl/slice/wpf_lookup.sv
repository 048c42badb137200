// Bit-select and payload stages between the bank grant and the marked queue.
module wpf_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   grant,
  input  logic [3:0]   head_valid,
  input  logic [11:0]  head_bank,
  input  logic [127:0] head_addr,
  input  logic [31:0]  head_be,
  input  logic [255:0] head_wdata,
  input  logic [63:0]  head_stamp,
  input  logic [255:0] granted_prior,
  input  logic [255:0] bank_data,
  output logic [3:0]   payload_valid,
  output logic [2:0]   select_count,     // lookups in the bit-select stage
  output logic [2:0]   payload_count,    // marked events in the payload stage
  output logic [3:0]   unmarked,
  output logic [3:0]   payload_write,
  output logic [127:0] payload_addr,
  output logic [31:0]  payload_be,
  output logic [255:0] payload_wdata,
  output logic [255:0] payload_prior,
  output logic [63:0]  payload_stamp
);

  localparam int SELECT_WIDTH = 3 + 16 + 64 + 8 + 32;
  localparam int PAYLOAD_WIDTH = 64 + 16 + 64 + 8 + 32;

  logic [3:0] select_valid;
  logic [3:0] marked;
  logic [3:0] select_write;

  for (genvar port = 0; port < 4; port++) begin : g_port
    // BIT-SELECT STAGE
    logic [2:0]  select_bank;
    logic [15:0] select_stamp;
    logic [63:0] select_wdata;
    logic [7:0]  select_be;
    logic [31:0] select_addr;
    logic [31:0] select_word;

    wpf_load_register #(
      .WIDTH(SELECT_WIDTH)
    ) u_select (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (head_valid[port]),
      .d      ({head_bank[3 * port +: 3], head_stamp[16 * port +: 16], head_wdata[64 * port +: 64],
                head_be[8 * port +: 8], head_addr[32 * port +: 32]}),
      .q      ({select_bank, select_stamp, select_wdata, select_be, select_addr})
    );

    assign select_word = bank_data[32 * select_bank +: 32];
    assign select_write[port] = |select_be;
    assign marked[port] = select_word[select_addr[23:19]];

    // PAYLOAD STAGE
    wpf_load_register #(
      .WIDTH(PAYLOAD_WIDTH)
    ) u_payload (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (select_valid[port]),
      .d      ({granted_prior[64 * port +: 64], select_stamp, select_wdata, select_be, select_addr}),
      .q      ({payload_prior[64 * port +: 64], payload_stamp[16 * port +: 16], payload_wdata[64 * port +: 64],
                payload_be[8 * port +: 8], payload_addr[32 * port +: 32]})
    );
  end

  // VALID BITS AND COUNTS
  // The counts feed the grant throttle, which must not wait on the wide
  // fanout of the valid bits.
  logic [3:0] payload_next;

  assign payload_next = select_valid & marked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 4'd0;
      payload_valid <= 4'd0;
      unmarked <= 4'd0;
      select_count <= 3'd0;
      payload_count <= 3'd0;
    end else begin
      select_valid <= grant;
      payload_valid <= payload_next;
      unmarked <= select_valid & ~marked;
      select_count <= 3'(grant[0]) + 3'(grant[1]) + 3'(grant[2]) + 3'(grant[3]);
      payload_count <= 3'(payload_next[0]) + 3'(payload_next[1]) + 3'(payload_next[2]) + 3'(payload_next[3]);
    end
  end

  always_ff @(posedge clk) begin
    payload_write <= select_write;
  end

endmodule
