// Confirm lane that compares one marked event against every watch entry.
module wpf_confirm_lane #(
  parameter int WATCH_ENTRIES = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        lane_valid,
  input  logic                        lane_write,
  input  logic [31:0]                 lane_addr,
  input  logic [7:0]                  lane_be,
  input  logic [63:0]                 lane_wdata,
  input  logic [63:0]                 lane_prior,
  input  logic [WATCH_ENTRIES*32-1:0] watch_low,
  input  logic [WATCH_ENTRIES*32-1:0] watch_high,
  input  logic [WATCH_ENTRIES*64-1:0] watch_value,
  input  logic [WATCH_ENTRIES*64-1:0] watch_mask,
  input  logic [WATCH_ENTRIES*3-1:0]  watch_control,  // [0] enable, [1] reads, [2] writes
  output logic                        match_write_hit,
  output logic [3:0]                  match_entry,
  output logic                        hit_valid,
  output logic                        hit_write,
  output logic [3:0]                  hit_entry,
  output logic                        place_free
);

  // NEW WORD
  // A read has no byte enable set, so the merge gives the prior contents.
  logic [63:0] word;

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      word[8 * byte_index +: 8] = lane_be[byte_index] ? lane_wdata[8 * byte_index +: 8]
                                                      : lane_prior[8 * byte_index +: 8];
    end
  end

  // ENTRY COMPARE
  logic [WATCH_ENTRIES-1:0] match;

  always_comb begin
    for (int index = 0; index < WATCH_ENTRIES; index++) begin
      match[index] = watch_control[3 * index]
                   & (lane_write ? watch_control[3 * index + 2] : watch_control[3 * index + 1])
                   & (lane_addr >= watch_low[32 * index +: 32])
                   & (lane_addr <= watch_high[32 * index +: 32])
                   & (((word ^ watch_value[64 * index +: 64]) & watch_mask[64 * index +: 64]) == 64'd0);
    end
  end

  // LOWEST MATCHING ENTRY
  logic match_hit;

  always_comb begin
    match_entry = 4'd0;
    for (int index = WATCH_ENTRIES - 1; index >= 0; index--) begin
      if (match[index]) begin
        match_entry = 4'(index);
      end
    end
  end

  assign match_hit = lane_valid & (|match);
  assign match_write_hit = match_hit & lane_write;

  // HIT PINS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_write <= 1'b0;
      hit_entry <= 4'd0;
      place_free <= 1'b0;
    end else begin
      hit_valid <= match_hit;
      hit_write <= match_write_hit;
      hit_entry <= match_hit ? match_entry : 4'd0;
      place_free <= lane_valid & ~match_write_hit;
    end
  end

endmodule
