// Hit collection and the four-stage trigger sequencer with its registers.
module wpf_sequencer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ports_open,   // low from the synchronized reset until the region reset releases
  input  logic        scan_en,

  // SLICE HITS, TWO LANES PER SLICE
  input  logic [7:0]  hit_valid,
  input  logic [31:0] hit_entry,
  input  logic [7:0]  hit_write,

  // REGISTER ACCESS
  input  logic        write_enable,
  input  logic [4:0]  address,
  input  logic [15:0] write_data,
  output logic [31:0] read_data,

  // STATE
  output logic        trig_out,
  output logic        armed,
  output logic [1:0]  active_stage
);

  localparam logic [4:0] TRIG_CTRL = 5'h02;

  // CONFIGURATION
  logic [1:0]  last_stage;
  logic [15:0] stage_target  [4];
  logic [3:0]  stage_slices  [4];
  logic [3:0]  stage_reads;
  logic [3:0]  stage_writes;
  logic [15:0] stage_entries [4];

  logic config_write;
  logic config_clk;

  assign config_write = write_enable && (address == TRIG_CTRL || address[4]);

  // The gate also opens during reset so that the synchronous clear reaches
  // the configuration flops.
  wpf_clock_gate u_config_gate (
    .clk      (clk),
    .enable   (config_write || !reset_n),
    .scan_en  (scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      last_stage <= '0;
    end else if (write_enable && address == TRIG_CTRL) begin
      last_stage <= write_data[2:1];
    end
  end

  always_ff @(posedge config_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!reset_n) begin
        stage_target[k] <= '0;
        stage_slices[k] <= '0;
        stage_reads[k] <= 1'b0;
        stage_writes[k] <= 1'b0;
        stage_entries[k] <= '0;
      end else if (write_enable && address[4] && address[3:2] == k[1:0]) begin
        case (address[1:0])
          2'd0: begin
            stage_target[k] <= write_data[15:0];
          end
          2'd1: begin
            stage_slices[k] <= write_data[3:0];
            stage_reads[k] <= write_data[4];
            stage_writes[k] <= write_data[5];
          end
          2'd2: begin
            stage_entries[k] <= write_data[15:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // HIT COLLECTION
  // Each hit is decoded against the selection of all four stages ahead of
  // the collection register, so only the count and the completion test
  // remain behind it.
  logic [7:0] selected  [4];
  logic [7:0] collected [4];   // hits of the cycle selected by each stage

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int h = 0; h < 8; h++) begin
        selected[k][h] = hit_valid[h]
                      && stage_slices[k][h / 2]
                      && stage_entries[k][hit_entry[4*h +: 4]]
                      && (hit_write[h] ? stage_writes[k] : stage_reads[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!reset_n) begin
        collected[k] <= '0;
      end else begin
        collected[k] <= selected[k];
      end
    end
  end

  // HITS FOR THE ACTIVE STAGE
  logic [3:0] stage_hits [4];
  logic [3:0] hit_total;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stage_hits[k] = '0;
      for (int h = 0; h < 8; h++) begin
        stage_hits[k] = stage_hits[k] + {3'd0, collected[k][h]};
      end
    end
  end

  assign hit_total = stage_hits[active_stage];

  // COMPLETION
  // The active stage counts down from its target, taken when it becomes
  // active, so completion is a 4-bit compare. A target of zero acts as one.
  logic [15:0] remaining;      // hits the active stage still needs
  logic [15:0] remaining_less;
  logic [11:0] remaining_upper_less;
  logic [4:0]  remaining_low_less;
  logic        complete;
  logic [15:0] first_target;
  logic [15:0] next_target;
  logic [1:0]  next_stage;

  assign complete = armed && remaining[15:4] == 12'd0 && hit_total >= remaining[3:0];

  assign remaining_low_less = {1'b0, remaining[3:0]} - {1'b0, hit_total};
  assign remaining_upper_less = remaining[15:4] - 12'd1;
  assign remaining_less[3:0] = remaining_low_less[3:0];
  assign remaining_less[15:4] = remaining_low_less[4] ? remaining_upper_less : remaining[15:4];

  assign next_stage = active_stage + 2'd1;
  assign first_target = (stage_target[0] == 16'd0) ? 16'd1 : stage_target[0];
  assign next_target = (stage_target[next_stage] == 16'd0) ? 16'd1 : stage_target[next_stage];

  // SEQUENCER STATE
  logic arm;
  logic trig_q;

  assign arm = write_enable && address == TRIG_CTRL && write_data[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
      active_stage <= '0;
      remaining <= '0;
      trig_q <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
      active_stage <= '0;
      remaining <= first_target;
      trig_q <= 1'b0;
    end else if (complete) begin
      if (active_stage >= last_stage) begin
        armed <= 1'b0;
        trig_q <= 1'b1;
      end else begin
        active_stage <= next_stage;
        remaining <= next_target;
      end
    end else if (armed) begin
      remaining <= remaining_less;
    end
  end

  // STAGE COUNTS
  // The counts follow one cycle behind the sequencer to keep the adders off
  // its path. A completing stage adds only what it still needed, so hits
  // beyond the target are dropped. Arming clears every count.
  logic        count_pending;
  logic [1:0]  count_stage;
  logic [3:0]  count_add;
  logic [15:0] stage_count [4];

  always_ff @(posedge clk) begin
    if (!reset_n || arm) begin
      count_pending <= 1'b0;
    end else begin
      count_pending <= armed;
    end
  end

  always_ff @(posedge clk) begin
    count_stage <= active_stage;
    count_add <= complete ? remaining[3:0] : hit_total;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!reset_n || arm) begin
        stage_count[k] <= '0;
      end else if (count_pending && count_stage == k[1:0]) begin
        stage_count[k] <= stage_count[k] + {12'd0, count_add};
      end
    end
  end

  assign trig_out = trig_q & ports_open;

  // READ
  always_comb begin
    read_data = '0;
    if (address == TRIG_CTRL) begin
      read_data[0] = armed;
      read_data[2:1] = last_stage;
    end else if (address[4]) begin
      case (address[1:0])
        2'd0: begin
          read_data[15:0] = stage_target[address[3:2]];
        end
        2'd1: begin
          read_data[3:0] = stage_slices[address[3:2]];
          read_data[4] = stage_reads[address[3:2]];
          read_data[5] = stage_writes[address[3:2]];
        end
        2'd2: begin
          read_data[15:0] = stage_entries[address[3:2]];
        end
        default: begin
          read_data[15:0] = stage_count[address[3:2]];
        end
      endcase
    end
  end

endmodule
