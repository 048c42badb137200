// Round-robin merge of the four slice logs into one record stream.
module wpf_merge (
  input  logic          clk,
  input  logic          reset_n,

  // SLICE LOGS
  input  logic [3:0]    log_push,
  output logic [3:0]    log_pop,
  input  logic [3:0]    log_valid,
  input  logic [1023:0] log_data,

  // MERGED RECORD
  output logic          merged_valid,
  output logic [255:0]  merged_data
);

  // READY COUNTS
  // A pop is taken off the count one cycle after it is issued, and the
  // arbiter discounts the pop still in flight. The arbiter then starts from
  // flops and the counters from registered pops.
  logic [6:0] ready_count [4];   // records in the slice FIFO, less pops applied
  logic [3:0] available;
  logic [3:0] pop_select;
  logic [1:0] last_pop;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!reset_n) begin
        ready_count[s] <= '0;
      end else begin
        ready_count[s] <= ready_count[s] + {6'd0, log_push[s]} - {6'd0, log_pop[s]};
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      available[s] = ready_count[s] > {6'd0, log_pop[s]};
    end
  end

  // POP ARBITER
  always_comb begin
    logic [1:0] candidate;
    logic       found;
    pop_select = '0;
    found = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      candidate = last_pop + offset[1:0];
      if (!found && available[candidate]) begin
        pop_select[candidate] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      log_pop <= '0;
      last_pop <= '0;
    end else begin
      log_pop <= pop_select;
      for (int s = 0; s < 4; s++) begin
        if (pop_select[s]) begin
          last_pop <= s[1:0];
        end
      end
    end
  end

  // RECORD SELECT
  // At most one slice returns a record per cycle, so the valid bits select
  // the data directly. The slice index replaces port bits [3:2].
  logic [255:0] record;

  always_comb begin
    record = '0;
    for (int s = 0; s < 4; s++) begin
      if (log_valid[s]) begin
        record = record | log_data[256*s +: 256];
        record[51:50] = s[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= |log_valid;
    end
  end

  always_ff @(posedge clk) begin
    merged_data <= record;
  end

endmodule
