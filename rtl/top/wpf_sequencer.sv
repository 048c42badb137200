// Hit collection and the four-stage trigger sequencer with its registers.
module wpf_sequencer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        ports_open,   // low from the edge at which the core reset is synchronized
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

  // HIT COLLECTION
  logic [7:0]  collected_valid;
  logic [31:0] collected_entry;
  logic [7:0]  collected_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      collected_valid <= '0;
    end else begin
      collected_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    collected_entry <= hit_entry;
    collected_write <= hit_write;
  end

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

  // HIT COUNT FOR THE ACTIVE STAGE
  logic [15:0] stage_count [4];
  logic [7:0]  counted;
  logic [3:0]  hit_total;
  logic [16:0] count_sum;
  logic [15:0] target;
  logic        complete;

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      counted[h] = collected_valid[h]
                && stage_slices[active_stage][h / 2]
                && stage_entries[active_stage][collected_entry[4*h +: 4]]
                && (collected_write[h] ? stage_writes[active_stage] : stage_reads[active_stage]);
    end
  end

  always_comb begin
    hit_total = '0;
    for (int h = 0; h < 8; h++) begin
      hit_total = hit_total + {3'd0, counted[h]};
    end
  end

  // A target of zero completes on the first hit, as a target of one.
  assign target = (stage_target[active_stage] == 16'd0) ? 16'd1 : stage_target[active_stage];
  assign count_sum = {1'b0, stage_count[active_stage]} + {13'd0, hit_total};
  assign complete = armed && count_sum >= {1'b0, target};

  // SEQUENCER STATE
  logic arm;
  logic trig_q;

  assign arm = write_enable && address == TRIG_CTRL && write_data[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
      active_stage <= '0;
      trig_q <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
      active_stage <= '0;
      trig_q <= 1'b0;
    end else if (complete) begin
      if (active_stage >= last_stage) begin
        armed <= 1'b0;
        trig_q <= 1'b1;
      end else begin
        active_stage <= active_stage + 2'd1;
      end
    end
  end

  // Hits beyond the target are dropped, so a completed stage keeps exactly
  // its target. Arming clears every count, and a stage that has not yet
  // been active in the run reads 0.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!reset_n || arm) begin
        stage_count[k] <= '0;
      end else if (armed && active_stage == k[1:0]) begin
        stage_count[k] <= complete ? target : count_sum[15:0];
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
