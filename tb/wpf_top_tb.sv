`timescale 1ns/1ps

module wpf_top_tb;
  import wpf_tb_pkg::*;

  // CLOCKS AND RESETS
  real period_ns = 0.833;
  real reg_period_ns = 10.037;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  longint cyc = 0;                     // core edges since time 0
  int rst_low_edges = 0;               // core edges that sampled rst_n low
  int reg_rst_low_edges = 0;           // reg_clk edges that sampled reg_rst_n low
  longint watchdog_cycles = 120000;

  // DUT
  logic [15:0] tap_valid = '0;
  logic [511:0] tap_addr = '0;
  logic [127:0] tap_be = '0;
  logic [1023:0] tap_wdata = '0;
  logic [1023:0] tap_rdata = '0;

  // Values that the bench's class computes for the taps and the scan
  // controls. Verilator does not schedule logic behind a variable written by
  // a class function, so the module block that calls the tick copies them
  // onto the DUT inputs.
  logic [15:0] tap_valid_drive = '0;
  logic [511:0] tap_addr_drive = '0;
  logic [127:0] tap_be_drive = '0;
  logic [1023:0] tap_wdata_drive = '0;
  logic [1023:0] tap_rdata_drive = '0;
  logic scan_en_drive = 1'b0;
  logic test_mode_drive = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  wire [15:0] tap_ready;
  wire trace_valid;
  wire [255:0] trace_data;
  wire trig_out;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [10:0] scan_out;

  wpf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .tap_valid(tap_valid),
    .tap_ready(tap_ready),
    .tap_addr(tap_addr),
    .tap_be(tap_be),
    .tap_wdata(tap_wdata),
    .tap_rdata(tap_rdata),
    .trace_valid(trace_valid),
    .trace_data(trace_data),
    .trig_out(trig_out),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(11'd0),
    .scan_out(scan_out)
  );

  // CLOCK GENERATION
  initial begin
    int total_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    total_ps = int'(period_ns * 1000.0);
    high_ps = total_ps / 2;
    forever begin
      #(real'(total_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // reg_clk runs at a non-integer ratio to clk and starts at a random phase
  initial begin
    #(real'($urandom_range(9999)) / 1000.0);
    forever begin
      #(reg_period_ns / 2.0) reg_clk = 1'b1;
      #(reg_period_ns / 2.0) reg_clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cyc <= cyc + 1;
    rst_low_edges <= rst_n ? 0 : rst_low_edges + 1;
  end

  always @(posedge reg_clk)
    reg_rst_low_edges <= reg_rst_n ? 0 : reg_rst_low_edges + 1;

  class Bench;

    // RUN STATE
    string test_name = "workload";
    int errors = 0;
    string first_error = "";
    localparam int SETTLE = 64;        // longest expected wait from tap to compare

    // TRAFFIC
    int mode[PORTS];                   // 0 off, 1 random, 2 write-hit stream, 3 own bank
    int rate_pct[PORTS];
    int write_pct = 50;
    int sticky_pct = 50;
    int page_high_max = 31;
    int traffic_memory[SLICES][$];
    bit [7:0] traffic_banks[SLICES];
    offer_t directed[PORTS][$];
    offer_t offer[PORTS];
    bit offer_valid[PORTS];
    bit offer_sticky[PORTS];
    bit offer_taken[PORTS];
    bit rdata_due[PORTS];
    bit [63:0] rdata_value[PORTS];
    longint stream_next[PORTS];
    longint transfers[PORTS];
    longint last_tap[PORTS];
    bit [63:0] memory[bit [31:0]];

    // CREDIT MONITOR
    // A port holds all 7 credits once the trace has been idle and the port
    // itself has taken nothing for QUIET cycles, since places are then spare
    // and every held credit has gone back.
    localparam int QUIET = 64;
    int since_quiet[PORTS];            // transfers since the port last held all credits
    bit ready_low_seen[PORTS];
    bit order_log_on = 1'b0;
    int order_log[SLICES][$];          // local ports of a slice's records, in sequence order
    longint slice_transfers[SLICES];
    longint slice_records[SLICES];

    // THROUGHPUT WINDOW
    bit window_on = 1'b0;
    longint window_cycles = 0;
    longint window_transfers[SLICES];
    longint window_trace = 0;

    // SCOREBOARD
    tap_event_t pending[$];
    expect_t expected[PORTS][$];
    trace_t received[PORTS][$];
    longint next_sequence[SLICES];
    bit offset_known = 1'b0;
    longint offset = 0;
    longint records = 0;
    int trace_idle = 0;

    // CONFIGURATION SHADOW
    bit [31:0] bitmap[SLICES][2048];
    bit [31:0] bitmap_want[SLICES][2048];
    int bitmap_index[SLICES];          // -1 while unknown
    bit [31:0] watch[SLICES][MAX_ENTRIES * 8];
    change_t changes[$];
    bit open_change = 1'b0;
    int n_entries = MAX_ENTRIES;
    int debug_port = -1;               // +debug_port=N lists that port's transfers and records

    // COUNTER MODEL
    longint count_events[SLICES];
    longint marked_lo[SLICES];
    longint marked_hi[SLICES];
    longint hits_lo[SLICES];
    longint hits_hi[SLICES];
    longint all_hits_lo = 0;
    longint all_hits_hi = 0;

    // SEQUENCER SHADOW
    int stage_target[4];
    bit [5:0] stage_select[4];
    bit [15:0] stage_entries[4];
    bit stage_known[4];
    int last_stage = 0;
    bit armed = 1'b0;
    int active = 0;
    int counts[4];
    bit trig = 1'b0;
    hit_t group_hits[$];
    int group_ports[$];
    offer_t group_offers[$];

    // TAP LOG
    bit tap_log_on = 1'b0;
    longint tap_log[PORTS][$];         // tap cycles of the transfers while tap_log_on
    longint first_wait[PORTS];         // first edge that found the port offering without a credit, while tap_log_on
    bit stale_watch = 1'b0;

    // CORE OUTPUT MONITOR
    bit reset_acted = 1'b0;
    bit core_closed = 1'b0;
    bit rst_n_seen = 1'b0;
    longint release_cyc = 0;
    longint ready_rise_cyc = 0;
    bit ack_forbidden = 1'b0;
    bit trig_seen = 1'b0;
    bit trig_must_stay_low = 1'b1;
    longint trig_rise_cyc = 0;
    int trig_rises = 0;
    bit suppress_checks = 1'b0;
    bit hold_checks = 1'b0;            // outputs undefined from a scan shift until the resets after it

    // REGISTER PORT MONITOR
    bit reg_reset_acted = 1'b0;
    bit access_open = 1'b0;
    bit access_write = 1'b0;
    int access_acks = 0;
    bit ack_prev = 1'b0;
    bit [31:0] rdata_prev = '0;
    bit reg_abort = 1'b0;
    longint last_ack_cyc = 0;
    real ack_latency_ns = 0.0;

    function new();
      for (int p = 0; p < PORTS; p++) begin
        mode[p] = 0;
        rate_pct[p] = 100;
        offer_valid[p] = 1'b0;
        offer_sticky[p] = 1'b0;
        offer_taken[p] = 1'b0;
        rdata_due[p] = 1'b0;
        rdata_value[p] = '0;
        stream_next[p] = 0;
        transfers[p] = 0;
        last_tap[p] = 0;
        since_quiet[p] = 0;
        ready_low_seen[p] = 1'b0;
        first_wait[p] = NEVER;
      end
      for (int s = 0; s < SLICES; s++) begin
        traffic_banks[s] = 8'hFF;
        window_transfers[s] = 0;
        slice_transfers[s] = 0;
        slice_records[s] = 0;
        for (int i = 0; i < 2048; i++)
          bitmap_want[s][i] = '0;
      end
      for (int k = 0; k < 4; k++) begin
        stage_known[k] = 1'b0;
        counts[k] = 0;
      end
      clear_core_model();
    endfunction

    // REPORTING
    function void fail(string text);
      errors++;
      if (errors == 1)
        first_error = text;
      if (errors <= 40)
        $display("error: cycle %0d: %s", cyc, text);
    endfunction

    function void note(string text);
      $display("[%0d] %s", cyc, text);
    endfunction

    function void finish_run();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
      $finish;
    endfunction

    // CORE MODEL RESET
    function void clear_core_model();
      pending.delete();
      for (int p = 0; p < PORTS; p++) begin
        expected[p].delete();
        received[p].delete();
      end
      for (int s = 0; s < SLICES; s++) begin
        next_sequence[s] = 0;
        bitmap_index[s] = -1;
        count_events[s] = 0;
        marked_lo[s] = 0;
        marked_hi[s] = 0;
        hits_lo[s] = 0;
        hits_hi[s] = 0;
        for (int i = 0; i < 2048; i++)
          bitmap[s][i] = '0;
        for (int i = 0; i < MAX_ENTRIES * 8; i++)
          watch[s][i] = '0;
      end
      changes.delete();
      all_hits_lo = 0;
      all_hits_hi = 0;
      offset_known = 1'b0;
      armed = 1'b0;
      trig = 1'b0;
      active = 0;
      for (int k = 0; k < 4; k++) begin
        stage_known[k] = 1'b0;
        counts[k] = 0;
      end
    endfunction

    // TAP DRIVER
    function bit [63:0] read_memory(bit [31:0] addr);
      if (memory.exists(addr))
        return memory[addr];
      return {addr ^ 32'h6A09_E667, (addr * 32'h9E37_79B1) ^ 32'hBB67_AE85};
    endfunction

    function offer_t random_offer(int p);
      offer_t o;
      int s;
      int m;
      int bank;
      s = p / 4;
      m = traffic_memory[s][$urandom_range(traffic_memory[s].size() - 1)];
      do
        bank = $urandom_range(7);
      while (!traffic_banks[s][bank]);
      o.addr = make_addr(m, page_on_bank(m, bank, $urandom_range(page_high_max)), $urandom_range(16'hFFFF));
      o.be = ($urandom_range(99) < write_pct) ? 8'($urandom_range(255, 1)) : 8'd0;
      o.wdata = {$urandom, $urandom};
      o.not_before = 0;
      return o;
    endfunction

    // bank 2l, where l is the port within its slice, with writes on page high 0 and reads on 1
    function offer_t own_bank_offer(int p);
      offer_t o;
      int m;
      m = traffic_memory[p / 4][0];
      o.be = ($urandom_range(99) < write_pct) ? 8'($urandom_range(255, 1)) : 8'd0;
      o.addr = make_addr(m, page_on_bank(m, 2 * (p % 4), o.be == 0), $urandom_range(16'hFFFF));
      o.wdata = {$urandom, $urandom};
      o.not_before = 0;
      return o;
    endfunction

    // write hit on memory 0x20 page 0x20, which is bank 0
    function offer_t stream_offer();
      offer_t o;
      o.addr = make_addr(8'h20, 8'h20, $urandom_range(16'hFFFF));
      o.be = 8'($urandom_range(255, 1));
      o.wdata = {$urandom, $urandom};
      o.not_before = 0;
      return o;
    endfunction

    function void pick_offer(int p);
      offer_valid[p] = 1'b0;
      if (directed[p].size() != 0) begin
        if (directed[p][0].not_before <= cyc + 1) begin
          offer[p] = directed[p].pop_front();
          offer_valid[p] = 1'b1;
          offer_sticky[p] = 1'b1;
        end
        return;
      end
      if (mode[p] == 1 && $urandom_range(99) < rate_pct[p]) begin
        offer[p] = random_offer(p);
        offer_valid[p] = 1'b1;
        offer_sticky[p] = $urandom_range(99) < sticky_pct;
      end else if (mode[p] == 2 && cyc + 1 >= stream_next[p]) begin
        offer[p] = stream_offer();
        offer_valid[p] = 1'b1;
        offer_sticky[p] = 1'b1;
      end else if (mode[p] == 3) begin
        offer[p] = own_bank_offer(p);
        offer_valid[p] = 1'b1;
        offer_sticky[p] = 1'b1;
      end
    endfunction

    function void transfer(int p, longint t);
      tap_event_t ev;
      ev.port = p;
      ev.cycle = t;
      ev.addr = offer[p].addr;
      ev.be = offer[p].be;
      ev.wdata = offer[p].wdata;
      ev.prior = read_memory(ev.addr);
      if (ev.be != 0)
        memory[ev.addr] = merge_word(ev.be, ev.wdata, ev.prior);
      rdata_value[p] = ev.prior;
      rdata_due[p] = 1'b1;
      pending.push_back(ev);
      transfers[p]++;
      last_tap[p] = t;
      since_quiet[p]++;
      slice_transfers[p / 4]++;
      if (mode[p] == 2)
        stream_next[p] = t + 2;
      if (window_on)
        window_transfers[p / 4]++;
      if (tap_log_on)
        tap_log[p].push_back(t);
      if (p == debug_port)
        note($sformatf("transfer %s", event_text(ev)));
    endfunction

    function void drive_taps();
      for (int p = 0; p < PORTS; p++) begin
        if (offer_taken[p] || !offer_valid[p] || (!offer_sticky[p] && $urandom_range(99) < 30))
          pick_offer(p);
        offer_taken[p] = 1'b0;
        tap_valid_drive[p] = offer_valid[p];
        if (offer_valid[p]) begin
          tap_addr_drive[32*p +: 32] = offer[p].addr;
          tap_be_drive[8*p +: 8] = offer[p].be;
          tap_wdata_drive[64*p +: 64] = offer[p].wdata;
        end else begin
          tap_addr_drive[32*p +: 32] = $urandom;
          tap_be_drive[8*p +: 8] = 8'($urandom);
          tap_wdata_drive[64*p +: 64] = {$urandom, $urandom};
        end
        if (offer_valid[p] && tap_ready[p] === 1'b1) begin
          transfer(p, cyc + 1);
          offer_taken[p] = 1'b1;
        end else if (offer_valid[p] && tap_log_on && first_wait[p] == NEVER)
          first_wait[p] = cyc + 1;
      end
    endfunction

    function void withdraw_offers();
      for (int p = 0; p < PORTS; p++) begin
        mode[p] = 0;
        directed[p].delete();
        offer_valid[p] = 1'b0;
      end
    endfunction

    // SCOREBOARD
    function bit [31:0] shadow_value(int s, bit is_bitmap, int index, int keep);
      bit [31:0] value;
      value = is_bitmap ? bitmap[s][index] : watch[s][index];
      for (int i = changes.size() - 1; i >= keep; i--)
        if (changes[i].slice_index == s && changes[i].is_bitmap == is_bitmap && changes[i].index == index)
          value = changes[i].old_value;
      return value;
    endfunction

    // -2 unmarked, -1 marked without a hit, else the entry
    function int evaluate(tap_event_t ev, int keep);
      int s;
      bit [31:0] word;
      bit [31:0] regs[7];
      s = ev.port / 4;
      word = shadow_value(s, 1'b1, bitmap_index_of(ev.addr), keep);
      if (!word[page_bit_of(ev.addr)])
        return -2;
      for (int e = 0; e < MAX_ENTRIES; e++) begin
        regs[WATCH_CTRL] = shadow_value(s, 1'b0, 8 * e + WATCH_CTRL, keep);
        if (!regs[WATCH_CTRL][0])
          continue;
        for (int f = 0; f < 6; f++)
          regs[f] = shadow_value(s, 1'b0, 8 * e + f, keep);
        if (entry_matches(regs, ev.addr, ev.be, ev.wdata, ev.prior))
          return e;
      end
      return -1;
    endfunction

    function void resolve(tap_event_t ev);
      int s;
      int first;
      int last;
      int outcome;
      bit any_marked;
      bit all_marked;
      bit any_hit;
      bit all_hit;
      bit no_record;
      bit [15:0] entries;
      expect_t x;
      s = ev.port / 4;
      first = changes.size();
      for (int i = 0; i < changes.size(); i++)
        if (changes[i].acknowledged >= ev.cycle) begin
          first = i;
          break;
        end
      last = first;
      while (last < changes.size() && changes[last].requested <= ev.cycle + SETTLE)
        last++;

      any_marked = 1'b0;
      all_marked = 1'b1;
      any_hit = 1'b0;
      all_hit = 1'b1;
      no_record = 1'b0;
      entries = '0;
      for (int keep = first; keep <= last; keep++) begin
        outcome = evaluate(ev, keep);
        any_marked |= outcome != -2;
        all_marked &= outcome != -2;
        any_hit |= outcome >= 0;
        all_hit &= outcome >= 0;
        if (ev.be != 0 && outcome >= 0)
          entries[outcome] = 1'b1;
        else
          no_record = 1'b1;
      end

      count_events[s]++;
      marked_lo[s] += longint'(all_marked);
      marked_hi[s] += longint'(any_marked);
      hits_lo[s] += longint'(all_hit);
      hits_hi[s] += longint'(any_hit);
      all_hits_lo += longint'(all_hit);
      all_hits_hi += longint'(any_hit);
      if (entries != 0) begin
        x.ev = ev;
        x.entries = entries;
        x.optional = no_record;
        expected[ev.port].push_back(x);
      end
    endfunction

    function void finalize(bit all);
      longint oldest;
      while (pending.size() != 0 && (all || pending[0].cycle + SETTLE < cyc))
        resolve(pending.pop_front());

      // changes acknowledged before every remaining event are settled
      oldest = pending.size() != 0 ? pending[0].cycle : cyc;
      while (changes.size() != 0 && changes[0].acknowledged < oldest)
        void'(changes.pop_front());
    endfunction

    function bit record_matches(bit [255:0] r, expect_t x);
      return r[51:48] == 4'(x.ev.port) && x.entries[r[55:52]] && r[63:56] == x.ev.be
             && r[95:64] == x.ev.addr && r[159:96] == x.ev.wdata && r[223:160] == x.ev.prior;
    endfunction

    function void match_records(bit all);
      trace_t r;
      expect_t x;
      longint stamp;
      for (int p = 0; p < PORTS; p++) begin
        while (received[p].size() != 0) begin
          r = received[p][0];
          if (expected[p].size() == 0) begin
            if (!all && r.cycle + SETTLE + 8 >= cyc)
              break;
            fail($sformatf("unexpected record (%s), seen at cycle %0d", record_text(r.data), r.cycle));
            void'(received[p].pop_front());
            continue;
          end
          x = expected[p][0];
          if (record_matches(r.data, x)) begin
            stamp = longint'(r.data[47:0]);
            if (!offset_known) begin
              offset = stamp - x.ev.cycle;
              offset_known = 1'b1;
              note($sformatf("timestamp offset %0d from the first record", offset));
            end else if (stamp != x.ev.cycle + offset)
              fail($sformatf("timestamp %0d, expected %0d for %s", stamp, x.ev.cycle + offset, event_text(x.ev)));
            records++;
            void'(received[p].pop_front());
            void'(expected[p].pop_front());
          end else if (x.optional) begin
            void'(expected[p].pop_front());
          end else if (!resynchronize(p, r, all)) begin
            break;
          end
        end
      end
    endfunction

    // after a mismatch, skip to the expected record that the seen one matches; wait while it may still come
    function bit resynchronize(int p, trace_t r, bit all);
      int found;
      found = -1;
      foreach (expected[p][i])
        if (found < 0 && record_matches(r.data, expected[p][i]))
          found = i;
      if (found < 0) begin
        if (!all && r.cycle + SETTLE + 8 >= cyc)
          return 1'b0;
        fail($sformatf("record on port %0d matches no expected event: seen (%s), next expected %s, entry mask %04h",
                       p, record_text(r.data), event_text(expected[p][0].ev), expected[p][0].entries));
        void'(received[p].pop_front());
        return 1'b1;
      end
      for (int i = 0; i < found; i++) begin
        if (!expected[p][0].optional)
          fail($sformatf("missing record for %s, entry mask %04h (a later record of the port came first)",
                         event_text(expected[p][0].ev), expected[p][0].entries));
        void'(expected[p].pop_front());
      end
      return 1'b1;
    endfunction

    function void check_nothing_missing();
      for (int p = 0; p < PORTS; p++) begin
        foreach (expected[p][i])
          if (!expected[p][i].optional)
            fail($sformatf("missing record for %s, entry mask %04h", event_text(expected[p][i].ev),
                           expected[p][i].entries));
        expected[p].delete();
      end
    endfunction

    function void collect_trace();
      trace_t r;
      int s;
      if (trace_valid !== 1'b1) begin
        trace_idle++;
        return;
      end
      trace_idle = 0;
      if (window_on)
        window_trace++;
      r.data = trace_data;
      r.cycle = cyc;
      s = int'(r.data[51:50]);
      if (longint'(r.data[255:224]) != next_sequence[s])
        fail($sformatf("slice %0d sequence %0d, expected %0d (%s)", s, r.data[255:224], next_sequence[s],
                       record_text(r.data)));
      next_sequence[s] = longint'(r.data[255:224]) + 1;
      slice_records[s]++;
      if (order_log_on)
        order_log[s].push_back(int'(r.data[49:48]));
      if (int'(r.data[51:48]) == debug_port)
        note($sformatf("record %s", record_text(r.data)));
      received[int'(r.data[51:48])].push_back(r);
    endfunction

    // a core reset discards events and records in flight
    function void reset_flush();
      change_t held;
      bit held_valid;
      int index[SLICES];
      finalize(1'b1);
      match_records(1'b0);
      for (int p = 0; p < PORTS; p++)
        foreach (received[p][i])
          fail($sformatf("record before reset without its event (%s)", record_text(received[p][i].data)));
      held_valid = 1'b0;
      if (open_change && changes.size() != 0 && changes[changes.size() - 1].acknowledged == NEVER) begin
        held = changes[changes.size() - 1];
        held_valid = 1'b1;
      end
      for (int s = 0; s < SLICES; s++)
        index[s] = bitmap_index[s];
      clear_core_model();

      // BITMAP_INDEX is 0 after a reset that found it at 0, and unknown otherwise
      for (int s = 0; s < SLICES; s++)
        bitmap_index[s] = index[s] == 0 ? 0 : -1;

      // a configuration write held across the reset is performed after it
      if (held_valid) begin
        held.old_value = '0;
        held.requested = cyc;
        if (held.is_bitmap) begin
          bitmap[held.slice_index][held.index] = held.new_value;
          bitmap_index[held.slice_index] = (held.index + 1) % 2048;
        end else
          watch[held.slice_index][held.index] = held.new_value;
        changes.push_back(held);
      end
    endfunction

    // CORE OUTPUT CHECKS
    function void check_core_outputs();
      if (rst_n === 1'b1 && !rst_n_seen)
        release_cyc = cyc;
      rst_n_seen = rst_n === 1'b1;
      if (rst_n !== 1'b1)
        ack_forbidden = 1'b1;

      if (rst_low_edges >= 2 && !core_closed) begin
        core_closed = 1'b1;
        reset_acted = 1'b1;
        reset_flush();
      end
      if (!reset_acted)
        return;

      if (core_closed) begin
        if (trace_valid !== 1'b0)
          fail("trace_valid high during core reset or clearing");
        if (trig_out !== 1'b0)
          fail("trig_out high during core reset or clearing");
        if (tap_ready !== 16'h0000) begin
          if (rst_n !== 1'b1 || rst_low_edges != 0)
            fail($sformatf("tap_ready %04h during core reset", tap_ready));
          else begin
            // An early tap_ready leaves the model closed, so that the events
            // it lets in are counted against the filter.
            if (cyc - release_cyc < 256)
              fail($sformatf("tap_ready rose %0d cycles after rst_n, clearing takes 256", cyc - release_cyc));
            else begin
              if (tap_ready !== 16'hFFFF)
                fail($sformatf("tap_ready %04h at the end of clearing, expected all ports", tap_ready));
              core_closed = 1'b0;
              ack_forbidden = 1'b0;
              ready_rise_cyc = cyc;
            end
          end
        end
      end
    endfunction

    function void watch_trigger();
      if (!reset_acted || core_closed) begin
        trig_seen = 1'b0;
        return;
      end
      if (trig_out === 1'b1 && !trig_seen) begin
        trig_rise_cyc = cyc;
        trig_rises++;
        if (trig_must_stay_low)
          fail("trig_out rose with no sequence that can complete");
      end
      trig_seen = trig_out === 1'b1;
    endfunction

    // tap_ready must be high while the port holds a credit
    function void check_credits();
      if (!reset_acted || core_closed) begin
        for (int p = 0; p < PORTS; p++)
          since_quiet[p] = 0;
        return;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (trace_idle >= QUIET && cyc - last_tap[p] >= QUIET)
          since_quiet[p] = 0;
        if (tap_ready[p] !== 1'b1) begin
          ready_low_seen[p] = 1'b1;
          if (since_quiet[p] < 7)
            fail($sformatf("tap_ready low on port %0d after %0d transfers, it still holds %0d credits", p,
                           since_quiet[p], 7 - since_quiet[p]));
        end
      end
    endfunction

    function void core_tick();
      for (int p = 0; p < PORTS; p++) begin
        tap_rdata_drive[64*p +: 64] = rdata_due[p] ? rdata_value[p] : {$urandom, $urandom};
        rdata_due[p] = 1'b0;
      end
      if (!hold_checks) begin
        check_core_outputs();
        if (reset_acted && !core_closed)
          collect_trace();
        watch_trigger();
        check_credits();
      end
      if (window_on)
        window_cycles++;
      drive_taps();
      if (!hold_checks) begin
        finalize(1'b0);
        match_records(1'b0);
      end
      if (cyc >= watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cyc));
        finish_run();
      end
    endfunction

    // REGISTER PORT MONITOR
    function void reg_tick();
      if (reg_rst_low_edges >= 2)
        reg_reset_acted = 1'b1;
      if (!reg_reset_acted || hold_checks) begin
        ack_prev = reg_ack === 1'b1;
        rdata_prev = reg_rdata;
        return;
      end
      if (reg_rst_low_edges >= 2 && reg_ack !== 1'b0)
        fail("reg_ack high during register port reset");
      if (ack_forbidden && reg_ack !== 1'b0)
        fail("reg_ack high while the core is in reset or clearing");
      if (reg_ack === 1'b1 && !ack_prev) begin
        // before the synchronized reset asserts, an acknowledge already on its way may still arrive
        if (!access_open && reg_rst_n === 1'b1)
          fail("reg_ack rose with no request");
        access_acks++;
        if (access_acks > 1)
          fail("second acknowledge within one access");
      end
      if (reg_ack === 1'b1 && ack_prev && access_open && !access_write && reg_rdata !== rdata_prev)
        fail("reg_rdata changed while reg_ack is high");
      ack_prev = reg_ack === 1'b1;
      rdata_prev = reg_rdata;
    endfunction

    // SHADOW UPDATES FROM REGISTER WRITES
    function void record_change(int s, bit is_bitmap, int index, bit [31:0] value);
      change_t c;
      c.slice_index = s;
      c.is_bitmap = is_bitmap;
      c.index = index;
      c.old_value = is_bitmap ? bitmap[s][index] : watch[s][index];
      c.new_value = value;
      c.requested = cyc - 1;
      c.acknowledged = NEVER;
      if (is_bitmap)
        bitmap[s][index] = value;
      else
        watch[s][index] = value;
      changes.push_back(c);
      open_change = 1'b1;
      if (debug_port >= 0)
        note($sformatf("slice %0d %s %03h: %08h -> %08h", s, is_bitmap ? "bitmap word" : "watch field", index,
                       c.old_value, value));
    endfunction

    function void note_request(bit write, bit [11:0] addr, bit [31:0] data);
      int s;
      int local_addr;
      int e;
      int f;
      open_change = 1'b0;
      if (!addr[11]) begin
        if (!write)
          return;
        if (addr == REG_TRIG_CTRL) begin
          last_stage = int'(data[2:1]);
          if (data[0]) begin
            armed = 1'b1;
            trig = 1'b0;
            active = 0;
            counts[0] = 0;
          end
        end else if (addr >= 12'h010 && addr <= 12'h01F) begin
          case (int'(addr[1:0]))
            STAGE_TARGET: stage_target[addr[3:2]] = int'(data[15:0]);
            STAGE_SELECT: stage_select[addr[3:2]] = data[5:0];
            STAGE_ENTRIES: stage_entries[addr[3:2]] = data[15:0];
            default: ;
          endcase
        end
        return;
      end
      s = int'(addr[10:9]);
      local_addr = int'(addr[8:0]);
      if (local_addr == int'(BITMAP_INDEX)) begin
        if (write)
          bitmap_index[s] = int'(data[10:0]);
      end else if (local_addr == int'(BITMAP_DATA)) begin
        if (bitmap_index[s] < 0)
          fail("bench: BITMAP_DATA access before BITMAP_INDEX is known");
        else begin
          if (write)
            record_change(s, 1'b1, bitmap_index[s], data);
          bitmap_index[s] = (bitmap_index[s] + 1) % 2048;
        end
      end else if (write && local_addr == int'(EVENTS))
        count_events[s] = 0;
      else if (write && local_addr == int'(MARKED)) begin
        marked_lo[s] = 0;
        marked_hi[s] = 0;
      end else if (write && local_addr == int'(HITS)) begin
        hits_lo[s] = 0;
        hits_hi[s] = 0;
      end else if (write && local_addr >= 'h40) begin
        e = (local_addr - 'h40) / 8;
        f = (local_addr - 'h40) % 8;
        if (e < n_entries && f < 7)
          record_change(s, 1'b0, 8 * e + f, f == WATCH_CTRL ? (data & 32'h7) : data);
      end
    endfunction

    function void note_acknowledge();
      if (open_change && changes.size() != 0 && changes[changes.size() - 1].acknowledged == NEVER) begin
        changes[changes.size() - 1].acknowledged = cyc + 2;
        if (debug_port >= 0)
          note("acknowledged");
      end
      open_change = 1'b0;
    endfunction

    // REGISTER PORT
    task reg_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                    output bit [31:0] rdata, output bit done);
      int waited;
      realtime raised;
      done = 1'b0;
      rdata = '0;
      @(negedge reg_clk);
      while (reg_ack === 1'b1)
        @(negedge reg_clk);
      reg_we = write;
      reg_addr = addr;
      reg_wdata = wdata;
      note_request(write, addr, wdata);
      access_open = 1'b1;
      access_write = write;
      access_acks = 0;
      reg_req = 1'b1;
      raised = $realtime;

      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && !reg_abort && waited < 4000);
      if (reg_abort) begin
        reg_req = 1'b0;
        access_open = 1'b0;
        return;
      end
      if (reg_ack !== 1'b1) begin
        fail($sformatf("no acknowledge for register %s of %03h", write ? "write" : "read", addr));
        reg_req = 1'b0;
        access_open = 1'b0;
        return;
      end
      if (waited < 2)
        fail($sformatf("acknowledge of %03h one reg_clk cycle after the request", addr));
      rdata = reg_rdata;
      ack_latency_ns = $realtime - raised;
      last_ack_cyc = cyc;
      note_acknowledge();
      reg_req = 1'b0;

      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (reg_ack === 1'b1 && !reg_abort && waited < 4000);
      if (reg_ack === 1'b1 && !reg_abort)
        fail($sformatf("reg_ack stays high after the request of %03h dropped", addr));
      access_open = 1'b0;
      done = 1'b1;
    endtask

    task reg_write(bit [11:0] addr, bit [31:0] data);
      bit [31:0] unused;
      bit done;
      reg_access(1'b1, addr, data, unused, done);
    endtask

    task reg_read(bit [11:0] addr, output bit [31:0] data);
      bit done;
      reg_access(1'b0, addr, '0, data, done);
    endtask

    task reg_expect(bit [11:0] addr, bit [31:0] value, string what);
      bit [31:0] data;
      reg_read(addr, data);
      if (data !== value)
        fail($sformatf("%s (%03h) reads %08h, expected %08h", what, addr, data, value));
    endtask

    task reg_expect_range(bit [11:0] addr, longint low, longint high, string what);
      bit [31:0] data;
      reg_read(addr, data);
      if (longint'(data) < low || longint'(data) > high)
        fail($sformatf("%s (%03h) reads %0d, expected %0d to %0d", what, addr, data, low, high));
    endtask

    // RUN CONTROL
    task wait_cycles(int n);
      repeat (n) @(negedge clk);
    endtask

    task wait_ready();
      int waited;
      waited = 0;
      while ((core_closed || !reset_acted) && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      if (core_closed)
        fail("tap_ready never rose after reset");
    endtask

    task init_run();
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      wait_cycles(12);
      // reg_clk starts at a random phase, so 12 core cycles can pass
      // without a reg_clk edge; the port reset must see two of them.
      while (reg_rst_low_edges < 2)
        @(negedge reg_clk);
      if (hold_checks) begin
        hold_checks = 1'b0;
        core_closed = 1'b0;
      end
      #(real'($urandom_range(800, 100)) / 1000.0 * period_ns);
      reg_rst_n = 1'b1;
      wait_cycles(3);
      #(real'($urandom_range(800, 100)) / 1000.0 * period_ns);
      rst_n = 1'b1;
      wait_ready();
      reg_expect(REG_STATUS, 32'h1, "STATUS after reset");
    endtask

    // rst_n falls at a random point inside a core cycle
    task core_reset_fall();
      @(posedge clk);
      #(real'($urandom_range(850, 150)) / 1000.0 * period_ns);
      rst_n = 1'b0;
    endtask

    task core_reset_rise();
      @(posedge clk);
      #(real'($urandom_range(850, 150)) / 1000.0 * period_ns);
      rst_n = 1'b1;
    endtask

    // DRAIN AND FINAL CHECKS
    task drain();
      int waited;
      withdraw_offers();
      waited = 0;
      while ((trace_idle < 200 || pending.size() != 0) && waited < 20000) begin
        @(negedge clk);
        waited++;
      end
      if (trace_idle < 200)
        fail("trace output still busy at the end of the drain");
      finalize(1'b1);
      match_records(1'b1);
      check_nothing_missing();
    endtask

    task check_counters(int s);
      reg_expect_range(slice_reg(s, EVENTS), count_events[s], count_events[s], $sformatf("slice %0d EVENTS", s));
      reg_expect_range(slice_reg(s, MARKED), marked_lo[s], marked_hi[s], $sformatf("slice %0d MARKED", s));
      reg_expect_range(slice_reg(s, HITS), hits_lo[s], hits_hi[s], $sformatf("slice %0d HITS", s));
    endtask

    task clear_counters(int s);
      reg_write(slice_reg(s, EVENTS), $urandom);
      reg_write(slice_reg(s, MARKED), $urandom);
      reg_write(slice_reg(s, HITS), $urandom);
      reg_write(slice_reg(s, STALLS), $urandom);
    endtask

    // CONFIGURATION
    function void mark(int s, int memory_id, int page);
      bit [31:0] addr;
      addr = make_addr(memory_id, page, 0);
      bitmap_want[s][bitmap_index_of(addr)][page_bit_of(addr)] = 1'b1;
    endfunction

    function void mark_random_pages(int percent);
      for (int s = 0; s < SLICES; s++)
        foreach (traffic_memory[s][i])
          for (int g = 0; g < 256; g++)
            if (traffic_banks[s][g[2:0] ^ 3'(traffic_memory[s][i])] && (g >> 3) <= page_high_max
                && $urandom_range(99) < percent)
              mark(s, traffic_memory[s][i], g);
    endfunction

    task flush_bitmap();
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 2048; i++)
          if (bitmap_want[s][i] != bitmap[s][i]) begin
            if (bitmap_index[s] != i)
              reg_write(slice_reg(s, BITMAP_INDEX), i);
            reg_write(slice_reg(s, BITMAP_DATA), bitmap_want[s][i]);
          end
    endtask

    task set_entry(int s, int e, bit [31:0] lo, bit [31:0] hi, bit [63:0] value, bit [63:0] mask, bit [2:0] ctrl);
      bit [31:0] fields[7];
      fields[WATCH_LO] = lo;
      fields[WATCH_HI] = hi;
      fields[WATCH_VALUE_LO] = value[31:0];
      fields[WATCH_VALUE_HI] = value[63:32];
      fields[WATCH_MASK_LO] = mask[31:0];
      fields[WATCH_MASK_HI] = mask[63:32];
      fields[WATCH_CTRL] = 32'(ctrl);
      if (watch[s][8 * e + WATCH_CTRL][0])
        reg_write(watch_reg(s, e, WATCH_CTRL), 0);
      for (int f = 0; f < 6; f++)
        if (watch[s][8 * e + f] != fields[f])
          reg_write(watch_reg(s, e, f), fields[f]);
      if (watch[s][8 * e + WATCH_CTRL] != fields[WATCH_CTRL])
        reg_write(watch_reg(s, e, WATCH_CTRL), fields[WATCH_CTRL]);
    endtask

    task set_stage(int k, int target, bit [5:0] select, bit [15:0] entries);
      if (!stage_known[k] || stage_target[k] != target)
        reg_write(stage_reg(k, STAGE_TARGET), 32'(target));
      if (!stage_known[k] || stage_select[k] != select)
        reg_write(stage_reg(k, STAGE_SELECT), 32'(select));
      if (!stage_known[k] || stage_entries[k] != entries)
        reg_write(stage_reg(k, STAGE_ENTRIES), 32'(entries));
      stage_known[k] = 1'b1;
    endtask

    task arm(int last);
      reg_write(REG_TRIG_CTRL, 32'(last << 1) | 32'h1);
      @(negedge clk);
      if (trig_out !== 1'b0)
        fail("trig_out still high after arming");
      trig_seen = 1'b0;
    endtask

    // the specification allows 6 to 10 entries
    task find_entries();
      bit [31:0] data;
      n_entries = 6;
      for (int e = 6; e <= 10; e++) begin
        reg_write(watch_reg(0, e, WATCH_LO), 32'hA5A5_0000 | e);
        reg_read(watch_reg(0, e, WATCH_LO), data);
        if (data != (32'hA5A5_0000 | e))
          break;
        n_entries = e + 1;
      end
      note($sformatf("%0d watch entries", n_entries));
      for (int e = 6; e < n_entries; e++)
        reg_write(watch_reg(0, e, WATCH_LO), 0);
    endtask

    task clear_stalls();
      for (int s = 0; s < SLICES; s++)
        reg_write(slice_reg(s, STALLS), $urandom);
    endtask

    task expect_stalls(int low, int high, string what);
      for (int s = 0; s < SLICES; s++)
        reg_expect_range(slice_reg(s, STALLS), low, high, $sformatf("slice %0d STALLS %s", s, what));
    endtask

    // stage 0 counts every hit and never completes
    task count_every_hit();
      set_stage(0, 16'hFFFF, 6'h3F, 16'hFFFF);
      arm(0);
      trig_must_stay_low = 1'b1;
    endtask

    task check_stage_count();
      reg_expect_range(stage_reg(0, STAGE_COUNT), all_hits_lo, all_hits_hi, "STAGE_COUNT(0)");
    endtask

    function bit [31:0] status_value();
      return {27'd0, 2'(active), armed, trig, 1'b1};
    endfunction

    // DIRECTED EVENTS
    function void add(int p, bit [31:0] addr, bit [7:0] be, bit [63:0] wdata);
      offer_t o;
      o.addr = addr;
      o.be = be;
      o.wdata = wdata;
      o.not_before = 0;
      group_ports.push_back(p);
      group_offers.push_back(o);
    endfunction

    // the hit an idle pipeline reports for one event, from the current shadow
    function int predict(int p, offer_t o);
      tap_event_t ev;
      ev.port = p;
      ev.cycle = cyc;
      ev.addr = o.addr;
      ev.be = o.be;
      ev.wdata = o.wdata;
      ev.prior = read_memory(o.addr);
      return evaluate(ev, changes.size());
    endfunction

    // events of the group transfer together at one edge, which is returned
    task fire(output longint t);
      longint prior_count[PORTS];
      hit_t hit;
      int waited;
      int entry;
      bit done;
      group_hits.delete();
      foreach (group_ports[i]) begin
        entry = predict(group_ports[i], group_offers[i]);
        if (entry >= 0) begin
          hit.slice_index = group_ports[i] / 4;
          hit.entry = entry;
          hit.is_write = group_offers[i].be != 0;
          group_hits.push_back(hit);
        end
      end
      for (int p = 0; p < PORTS; p++)
        prior_count[p] = transfers[p];
      t = cyc + 2;
      foreach (group_ports[i]) begin
        group_offers[i].not_before = t;
        directed[group_ports[i]].push_back(group_offers[i]);
      end
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
        done = 1'b1;
        foreach (group_ports[i])
          if (directed[group_ports[i]].size() != 0 || offer_valid[group_ports[i]] && !offer_taken[group_ports[i]])
            done = 1'b0;
      end while (!done && waited < 200);
      if (!done)
        fail("directed events were not taken");
      foreach (group_ports[i])
        if (transfers[group_ports[i]] == prior_count[group_ports[i]] + 1 && last_tap[group_ports[i]] != t)
          fail($sformatf("port %0d took its event at cycle %0d, not with its group at %0d",
                         group_ports[i], last_tap[group_ports[i]], t));
      group_ports.delete();
      group_offers.delete();
    endtask

    // SEQUENCER MODEL
    function bit stage_selects(int k, hit_t hit);
      return stage_select[k][hit.slice_index] && stage_entries[k][hit.entry]
             && (hit.is_write ? stage_select[k][5] : stage_select[k][4]);
    endfunction

    function void sequencer_cycle(hit_t hits[$]);
      int target;
      int selected;
      if (!armed)
        return;
      target = stage_target[active] == 0 ? 1 : stage_target[active];
      selected = 0;
      foreach (hits[i])
        if (stage_selects(active, hits[i]))
          selected++;
      counts[active] = counts[active] + selected > target ? target : counts[active] + selected;
      if (counts[active] < target)
        return;
      if (active == last_stage) begin
        armed = 1'b0;
        trig = 1'b1;
      end else begin
        active++;
        counts[active] = 0;
      end
    endfunction

    // apply the group's hits to the model and compare trig_out
    task expect_trigger(longint t);
      bit was;
      int rises;
      was = trig;
      rises = trig_rises;
      sequencer_cycle(group_hits);
      while (cyc < t + 12)
        @(negedge clk);
      @(negedge clk);
      if (trig && !was) begin
        if (trig_rises != rises + 1)
          fail($sformatf("trig_out did not rise for the hits of tap cycle %0d", t));
        else if (trig_rise_cyc - t > 8 || trig_rise_cyc <= t)
          fail($sformatf("trig_out rose %0d cycles after the tap, expected at most 8", trig_rise_cyc - t));
      end else begin
        if (trig_out !== trig)
          fail($sformatf("trig_out is %b after the hits of tap cycle %0d, expected %b", trig_out, t, trig));
        if (trig_rises != rises)
          fail($sformatf("trig_out rose after the hits of tap cycle %0d with no completed sequence", t));
      end
    endtask

    // the active stage and its count are only defined while armed
    task expect_sequencer_state(string what);
      bit [31:0] data;
      bit [31:0] value;
      value = status_value();
      reg_read(REG_STATUS, data);
      if (armed ? data !== value : data[2:0] !== value[2:0] || data[31:5] !== 27'd0)
        fail($sformatf("%s: STATUS reads %08h, expected %08h", what, data, value));
      if (armed)
        reg_expect(stage_reg(active, STAGE_COUNT), counts[active], $sformatf("%s: STAGE_COUNT(%0d)", what, active));
    endtask

    task wait_trigger(longint t, int limit, output int latency);
      while (trig_out !== 1'b1 && cyc < t + limit)
        @(negedge clk);
      @(negedge clk);
      latency = trig_seen ? int'(trig_rise_cyc - t) : 9999;
    endtask

    // MAIN
    task main();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("debug_port=%d", debug_port));
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 0.833;
      note($sformatf("test %s, clk %.3f ns, reg_clk %.3f ns", test_name, period_ns, reg_period_ns));
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "reset_core": test_reset_core();
        "reset_reg": test_reset_reg();
        "conflict": test_conflict();
        "backpressure": test_backpressure();
        "registers": test_registers();
        "trigger": test_trigger();
        "compare": test_compare();
        "credits": test_credits();
        "shift": test_shift();
        "reset_short": test_reset_short();
        "log_share": test_log_share();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      note($sformatf("%0d records checked", records));
      finish_run();
    endtask

    // WORKLOAD
    task test_workload();
      int m;
      real rate;
      real lowest;
      watchdog_cycles = 60000;
      init_run();

      for (int s = 0; s < SLICES; s++) begin
        m = 2 * $urandom_range(127);
        traffic_memory[s].delete();
        traffic_memory[s].push_back(m);
        traffic_memory[s].push_back(m + 1);
      end
      mark_random_pages(10);
      flush_bitmap();
      for (int s = 0; s < SLICES; s++) begin
        m = traffic_memory[s][0];
        set_entry(s, 0, make_addr(m, 0, 0), make_addr(m, 8'h7F, 16'hFFFF), 0, 0, CTRL_ENABLE | CTRL_WRITES);
        set_entry(s, 1, make_addr(m + 1, 0, 0), make_addr(m + 1, 8'hFF, 16'hFFFF), {$urandom, $urandom}, 64'h3,
                  CTRL_ENABLE | CTRL_READS | CTRL_WRITES);
        set_entry(s, 2, make_addr(m, 0, 0), make_addr(m + 1, 8'hFF, 16'hFFFF), {$urandom, $urandom},
                  64'h8000_0000_0000_0000, CTRL_ENABLE | CTRL_READS);
      end
      count_every_hit();

      write_pct = 50;
      sticky_pct = 50;
      for (int p = 0; p < PORTS; p++) begin
        rate_pct[p] = 100;
        mode[p] = 1;
      end
      wait_cycles(300);
      window_on = 1'b1;
      wait_cycles(1200);
      window_on = 1'b0;
      wait_cycles(100);
      drain();

      lowest = 4.0;
      for (int s = 0; s < SLICES; s++) begin
        rate = real'(window_transfers[s]) / real'(window_cycles);
        note($sformatf("slice %0d: %.3f events per cycle", s, rate));
        if (rate < lowest)
          lowest = rate;
      end
      note($sformatf("records per cycle in the window: %.3f", real'(window_trace) / real'(window_cycles)));
      $display("FIGURE slice_events_per_cycle %.3f", lowest);
      if (lowest < 2.9)
        fail($sformatf("slice throughput %.3f events per cycle, below 2.9", lowest));

      for (int s = 0; s < SLICES; s++)
        check_counters(s);
      check_stage_count();
      reg_expect(REG_STATUS, status_value(), "STATUS after the workload");
    endtask

    // LATENCY
    function bit [31:0] latency_addr(int p, int burst);
      return make_addr(8'h40, page_on_bank(8'h40, 2 * (p % 4), 0), 16'(16 * burst + p));
    endfunction

    task test_latency();
      longint t;
      longint first;
      int latency;
      int worst;
      int lane_burst;
      int s;
      watchdog_cycles = 40000;
      init_run();
      trig_must_stay_low = 1'b0;

      for (int p = 0; p < PORTS; p++)
        mark(p / 4, 8'h40, page_on_bank(8'h40, 2 * (p % 4), 0));
      flush_bitmap();
      for (int s = 0; s < SLICES; s++)
        set_entry(s, 0, 32'h0, 32'hFFFF_FFFF, 0, 0, CTRL_ENABLE | CTRL_READS | CTRL_WRITES);

      // single events
      worst = 0;
      clear_stalls();
      set_stage(0, 1, 6'h3F, 16'hFFFF);
      for (int p = 0; p < PORTS; p++) begin
        arm(0);
        wait_cycles($urandom_range(5));
        add(p, latency_addr(p, 0), (p % 2 == 0) ? 8'($urandom_range(255, 1)) : 8'h00, {$urandom, $urandom});
        fire(t);
        wait_trigger(t, 40, latency);
        note($sformatf("port %0d alone: trig_out after %0d cycles", p, latency));
        if (latency > 8)
          fail($sformatf("port %0d alone: trig_out after %0d cycles, expected at most 8", p, latency));
        if (latency > worst)
          worst = latency;
      end
      expect_stalls(0, 0, "after single events");

      // All sixteen ports in one cycle, on distinct banks within each slice. The
      // staging buffer holds the second pair of write hits of every slice for one cycle.
      for (int target = 8; target <= 16; target += 8) begin
        set_stage(0, target, 6'h3F, 16'hFFFF);
        arm(0);
        clear_stalls();
        for (int p = 0; p < PORTS; p++)
          add(p, latency_addr(p, 1), 8'($urandom_range(255, 1)), {$urandom, $urandom});
        fire(t);
        wait_trigger(t, 40, latency);
        note($sformatf("sixteen ports, hit %0d: trig_out after %0d cycles", target, latency));
        if (latency > (target == 8 ? 8 : 10))
          fail($sformatf("sixteen ports: hit %0d after %0d cycles, expected at most %0d", target, latency,
                         target == 8 ? 8 : 10));
        if (latency > worst)
          worst = latency;
        expect_stalls(1, 1, "after four write hits in one cycle");
      end

      // lane burst: six cycles of read hits on all four ports of one slice
      s = $urandom_range(3);
      set_stage(0, 24, 6'h3F, 16'hFFFF);
      arm(0);
      clear_stalls();
      for (int burst = 0; burst < 6; burst++)
        for (int l = 0; l < 4; l++)
          add(4 * s + l, latency_addr(4 * s + l, burst + 2), 8'h00, {$urandom, $urandom});
      burst_fire(first, t);
      wait_trigger(t, 60, latency);
      lane_burst = latency;
      note($sformatf("lane burst on slice %0d: taps %0d to %0d, trig_out %0d cycles after the last", s, first, t,
                     latency));
      if (latency + (t - first) > 10 + 24)
        fail($sformatf("lane burst: 24 hits took %0d cycles from the first tap", latency + (t - first)));
      $display("FIGURE lane_burst_latency_cycles %0d", lane_burst);
      if (latency > worst)
        worst = latency;
      expect_stalls(0, 0, "after read hits with no write ahead of them");

      // log burst: back-to-back write hits on two ports of one slice
      s = $urandom_range(3);
      for (int target = 2; target <= 12; target += 10) begin
        set_stage(0, target, 6'h3F, 16'hFFFF);
        arm(0);
        clear_stalls();
        for (int burst = 0; burst < 6; burst++)
          for (int l = 0; l < 2; l++)
            add(4 * s + l, latency_addr(4 * s + l, burst + 8), 8'($urandom_range(255, 1)), {$urandom, $urandom});
        burst_fire(first, t);
        wait_trigger(first, 60, latency);
        note($sformatf("log burst on slice %0d, hit %0d: trig_out %0d cycles after the first tap", s, target, latency));
        if (target == 2 && latency > 8)
          fail($sformatf("log burst: the first two hits took %0d cycles, expected at most 8", latency));
        if (latency > 10 + target)
          fail($sformatf("log burst: %0d hits took %0d cycles from the first tap", target, latency));

        // the last pair completes a target of 12
        if (target == 12)
          latency -= int'(t - first);
        if (latency > worst)
          worst = latency;
        wait_cycles(30);
        reg_expect_range(slice_reg(s, STALLS), 1, 12, $sformatf("slice %0d STALLS after the log burst", s));
      end

      sustained_latency(worst);
      $display("FIGURE trigger_latency_cycles %0d", worst);
      drain();
    endtask

    function string kind_name(bit write);
      if (write)
        return "write hits";
      return "marked reads";
    endfunction

    // Port l of the slice alternates between banks 2l and 2l+1, and stage 0
    // counts every event of the run. A case fails only beyond its own bound,
    // and the requirement of 10 cycles is left to the figure.
    task sustained_latency(inout int worst);
      latency_case_t c;
      longint first;
      longint t;
      int measured[LATENCY_CASES];
      int latency;
      int events;
      int longest;
      int s;
      int bank;

      for (int k = 0; k < SLICES; k++)
        for (int b = 1; b < BANKS; b += 2)
          mark(k, 8'h40, page_on_bank(8'h40, b, 0));
      flush_bitmap();

      // STAGE_TARGET holds 16 bits
      longest = 0;
      for (int i = 0; i < LATENCY_CASES; i++)
        if (LATENCY_TABLE[i].ports * LATENCY_TABLE[i].cycles > longest)
          longest = LATENCY_TABLE[i].ports * LATENCY_TABLE[i].cycles;
      note($sformatf("the longest run has %0d events, within STAGE_TARGET, so every case counts to its last event",
                     longest));
      if (longest > 16'hFFFF)
        fail($sformatf("bench: a latency case of %0d events exceeds STAGE_TARGET", longest));

      for (int i = 0; i < LATENCY_CASES; i++) begin
        c = LATENCY_TABLE[i];
        s = $urandom_range(3);
        events = c.ports * c.cycles;
        set_stage(0, events, 6'(1 << s) | SELECT_READS | SELECT_WRITES, 16'hFFFF);
        arm(0);
        for (int burst = 0; burst < c.cycles; burst++)
          for (int l = 0; l < c.ports; l++) begin
            bank = 2 * l + burst % 2;
            add(4 * s + l, make_addr(8'h40, page_on_bank(8'h40, bank, 0), 16'(16'h4000 + 16 * burst + l)),
                c.write ? 8'($urandom_range(255, 1)) : 8'h00, {$urandom, $urandom});
          end
        burst_fire(first, t);
        wait_trigger(t, c.bound + 40, latency);
        measured[i] = latency;
        note($sformatf("%0d %s a cycle for %0d cycles on slice %0d, taps %0d to %0d: trig_out %0d cycles after the last",
                       c.ports, kind_name(c.write), c.cycles, s, first, t, latency));
        if (latency > c.bound)
          fail($sformatf("%0d %s a cycle for %0d cycles: trig_out %0d cycles after the last tap, bound %0d",
                         c.ports, kind_name(c.write), c.cycles, latency, c.bound));
        if (latency > worst)
          worst = latency;

        // idle trace and full credits before the next case
        while (trace_idle < QUIET + 8)
          @(negedge clk);
      end

      note("tap to trig_out without bank contention, from the last tap:");
      for (int i = 0; i < LATENCY_CASES; i++) begin
        c = LATENCY_TABLE[i];
        note($sformatf("  %0d %s a cycle, %0d cycles: %0d (bound %0d)", c.ports, kind_name(c.write), c.cycles,
                       measured[i], c.bound));
      end
    endtask

    // events queued per port go back to back; returns the first and last tap cycles
    task burst_fire(output longint first, output longint last);
      int ports[$];
      int waited;
      bit done;
      ports = group_ports;
      first = cyc + 2;
      foreach (group_ports[i]) begin
        group_offers[i].not_before = first;
        directed[group_ports[i]].push_back(group_offers[i]);
      end
      group_ports.delete();
      group_offers.delete();
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
        done = 1'b1;
        foreach (ports[i])
          if (directed[ports[i]].size() != 0 || offer_valid[ports[i]] && !offer_taken[ports[i]])
            done = 1'b0;
      end while (!done && waited < 400);
      if (!done)
        fail("burst events were not taken");
      last = 0;
      foreach (ports[i])
        if (last_tap[ports[i]] > last)
          last = last_tap[ports[i]];
    endtask

    // TRAFFIC WITH WRITE HITS
    task light_setup(int percent);
      int m;
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 2048; i++)
          bitmap_want[s][i] = '0;
      for (int s = 0; s < SLICES; s++) begin
        m = 1 + $urandom_range(250);
        traffic_memory[s].delete();
        traffic_memory[s].push_back(m);
      end
      mark_random_pages(percent);
      flush_bitmap();
      for (int s = 0; s < SLICES; s++) begin
        m = traffic_memory[s][0];
        set_entry(s, 0, make_addr(m, 8'h00, 0), make_addr(m, 8'h9F, 16'hFFFF), 0, 0, CTRL_ENABLE | CTRL_WRITES);
        set_entry(s, 1, make_addr(m, 8'h40, 0), make_addr(m, 8'hFF, 16'hFFFF), 0, 0, CTRL_ENABLE | CTRL_READS);
      end
    endtask

    task random_traffic(int rate);
      for (int p = 0; p < PORTS; p++) begin
        rate_pct[p] = rate;
        mode[p] = 1;
      end
    endtask

    // CORE RESET
    bit in_flight_done;
    bit [31:0] in_flight_data;

    task in_flight_access(int round, int s, bit [31:0] value);
      #(real'($urandom_range(1500)) / 1000.0);
      if (round == 0)
        reg_write(slice_reg(s, BITMAP_DATA), value);
      else
        reg_read(REG_TIME_LO, in_flight_data);
      in_flight_done = 1'b1;
    endtask

    task test_reset_core();
      int s;
      bit [31:0] data;
      bit [31:0] value;
      watchdog_cycles = 80000;
      init_run();
      light_setup(15);
      trig_must_stay_low = 1'b0;
      set_stage(0, 1, 6'h3F, 16'hFFFF);
      arm(0);
      random_traffic(60);
      wait_cycles(400);
      if (trig_out !== 1'b1)
        fail("trig_out did not rise before the core reset");

      for (int round = 0; round < 2; round++) begin
        s = $urandom_range(3);
        value = $urandom | 32'h1;
        if (round == 0)
          reg_write(slice_reg(s, BITMAP_INDEX), 0);
        wait_cycles($urandom_range(40, 5));

        // reset in mid-traffic with a register access raised just after it
        core_reset_fall();
        in_flight_done = 1'b0;
        fork
          in_flight_access(round, s, value);
        join_none
        while (!core_closed)
          @(negedge clk);
        withdraw_offers();
        for (int p = 0; p < PORTS; p++)
          add(p, make_addr(8'h80 + p, $urandom_range(255), $urandom_range(16'hFFFF)),
              8'($urandom_range(255)), {$urandom, $urandom});
        foreach (group_ports[i])
          directed[group_ports[i]].push_back(group_offers[i]);
        group_ports.delete();
        group_offers.delete();
        trig_must_stay_low = 1'b1;
        wait_cycles($urandom_range(40, 20));
        core_reset_rise();
        wait_ready();
        if (in_flight_done)
          fail("register access in flight finished before the banks were clear");

        // the events held at the ports go in the first cycle of tap_ready
        wait_cycles(2);
        for (int p = 0; p < PORTS; p++)
          if (last_tap[p] != ready_rise_cyc + 1)
            fail($sformatf("port %0d: first event after reset taken at cycle %0d, tap_ready rose at %0d", p,
                           last_tap[p], ready_rise_cyc));
        while (!in_flight_done)
          @(negedge clk);
        if (last_ack_cyc <= ready_rise_cyc)
          fail("register access in flight acknowledged before the banks were clear");
        if (round == 0) begin
          reg_expect(slice_reg(s, BITMAP_INDEX), 32'h1, "BITMAP_INDEX after the held write");
          reg_write(slice_reg(s, BITMAP_INDEX), 0);
          reg_expect(slice_reg(s, BITMAP_DATA), value, "bitmap word of the held write");
          reg_expect(slice_reg(s, BITMAP_DATA), 32'h0, "bitmap word after the held write");
        end else begin
          note($sformatf("TIME_LO held across the reset reads %0d", in_flight_data));
          if (in_flight_data < 256 || in_flight_data > 320)
            fail($sformatf("TIME_LO held across the reset reads %0d, expected just after the 256 clear cycles",
                           in_flight_data));
        end
        reg_expect(REG_STATUS, status_value(), "STATUS after core reset");
        reg_expect(watch_reg(s, 0, WATCH_CTRL), 32'h0, "WATCH_CTRL(0) after core reset");
        for (int k = 0; k < SLICES; k++) begin
          reg_expect(slice_reg(k, EVENTS), 32'h4, $sformatf("slice %0d EVENTS after reset", k));
          reg_expect(slice_reg(k, HITS), 32'h0, $sformatf("slice %0d HITS after reset", k));
        end

        // records start again from sequence 0
        light_setup(15);
        set_stage(0, 1, 6'h3F, 16'hFFFF);
        trig_must_stay_low = 1'b0;
        arm(0);
        random_traffic(60);
        wait_cycles(400);
      end

      // reset with every log full and credits held
      full_log_reset();
      light_setup(15);
      set_stage(0, 1, 6'h3F, 16'hFFFF);
      arm(0);
      random_traffic(60);
      wait_cycles(400);
      drain();
      for (int k = 0; k < SLICES; k++)
        check_counters(k);
    endtask

    // Write hits on all sixteen ports outrun the trace until rst_n falls, and
    // the reset discards the records and the held credits. The taps are
    // stopped and the trace drained first, so the count starts from an empty log.
    task full_log_reset();
      longint start_transfers[SLICES];
      longint start_records[SLICES];
      longint outstanding;
      drain();
      write_hit_setup();
      for (int s = 0; s < SLICES; s++) begin
        start_transfers[s] = slice_transfers[s];
        start_records[s] = slice_records[s];
      end
      write_pct = 100;
      sticky_pct = 100;
      random_traffic(100);
      wait_cycles(300);

      core_reset_fall();
      for (int s = 0; s < SLICES; s++) begin
        outstanding = (slice_transfers[s] - start_transfers[s]) - (slice_records[s] - start_records[s]);
        note($sformatf("slice %0d: %0d write hits between tap and trace as rst_n falls", s, outstanding));
        if (outstanding < 64)
          fail($sformatf("slice %0d has %0d write hits between tap and trace as rst_n falls, not a full log", s,
                         outstanding));
      end
      while (!core_closed)
        @(negedge clk);
      withdraw_offers();
      write_pct = 50;
      sticky_pct = 50;
      wait_cycles($urandom_range(40, 20));
      core_reset_rise();
      wait_ready();
    endtask

    // SHORT CORE RESET
    // rst_n is low for exactly the given number of clk edges, numbered from
    // the first that samples it low, while every port offers in each cycle.
    // Every port still holds credits as rst_n falls under the light load, and
    // the logs are full under the full one.
    task test_reset_short();
      int errors_before;
      watchdog_cycles = 100000;
      init_run();
      for (int samples = 2; samples <= 3; samples++)
        for (int full = 0; full < 2; full++) begin
          errors_before = errors;
          short_reset(samples, full);
          note($sformatf("reset of %0d low samples under the %s load: %0d errors", samples, load_name(full),
                         errors - errors_before));
        end
    endtask

    task short_reset(int samples, bit full);
      longint edge0;                   // cyc after edge 0
      longint release_edge;            // cyc at the first negedge with rst_n high
      longint opened;                  // cyc at which tap_ready is first seen after the clear
      longint first_tap;
      longint taken[SLICES];
      longint early[SLICES];
      longint early_first[SLICES];
      longint early_last[SLICES];
      longint start_records;
      int recent;
      int k;
      bit [31:0] data;

      // Memories 0x70 to 0x73. The light load makes 0.8 write hits a cycle,
      // under the trace's one record, and its reads are not marked, so no
      // credit is held.
      if (full)
        write_hit_setup();
      else
        own_bank_setup(8'h70);
      set_stage(0, 1, 6'h3F, 16'hFFFF);
      trig_must_stay_low = 1'b0;
      arm(0);
      if (full) begin
        write_pct = 100;
        sticky_pct = 100;
        random_traffic(100);
      end else begin
        write_pct = 5;
        for (int p = 0; p < PORTS; p++)
          mode[p] = 3;
      end
      wait_cycles(300);
      if (trig_out !== 1'b1)
        fail("trig_out did not rise before the short reset");

      for (int p = 0; p < PORTS; p++)
        tap_log[p].delete();
      tap_log_on = 1'b1;
      core_reset_fall();

      // write hits of the last 8 cycles are still on their way
      recent = 0;
      foreach (pending[i])
        if (pending[i].be != 0 && pending[i].cycle + 8 > cyc)
          recent++;
      note($sformatf("%0d low samples, %s load: tap_ready %04h and %0d recent write hits as rst_n falls", samples,
                     load_name(full), tap_ready, recent));
      if (recent == 0)
        fail("no record on its way to the trace as rst_n falls");
      while (rst_low_edges < 1)
        @(negedge clk);
      edge0 = cyc;
      while (rst_low_edges < 2)
        @(negedge clk);
      trig_must_stay_low = 1'b1;

      // outputs low from edge 1 until tap_ready rises after the clear
      release_edge = 0;
      opened = 0;
      while (opened == 0) begin
        k = int'(cyc - edge0);
        if (rst_low_edges == samples && rst_n === 1'b0)
          fork
            release_before_edge();
          join_none
        if (release_edge == 0 && rst_n === 1'b1)
          release_edge = cyc;
        if (tap_ready !== 16'h0000) begin
          if (release_edge != 0 && cyc - release_edge >= 256)
            opened = cyc;
          else
            fail($sformatf("%0d low samples, edge %0d: tap_ready %04h before the banks are clear", samples, k,
                           tap_ready));
        end
        if (trace_valid !== 1'b0)
          fail($sformatf("%0d low samples, edge %0d: trace_valid high with %s (%s)", samples, k,
                         stale_text(trace_data), record_text(trace_data)));
        if (trig_out !== 1'b0)
          fail($sformatf("%0d low samples, edge %0d: trig_out high after the reset", samples, k));
        if (opened == 0 && release_edge != 0 && cyc > release_edge + 600) begin
          fail($sformatf("%0d low samples: tap_ready still low 600 cycles after rst_n rose", samples));
          opened = cyc;
        end
        if (opened == 0)
          @(negedge clk);
      end
      note($sformatf("%0d low samples: rst_n high before edge %0d, tap_ready high after edge %0d", samples,
                     release_edge - edge0, opened - edge0));

      // records of memories 0x70 to 0x73 all come from before the reset
      stale_watch = 1'b1;
      fork
        watch_stale_records();
      join_none

      // the events waiting at the ports go at the first edge with tap_ready
      wait_cycles(30);
      withdraw_offers();
      wait_cycles(30);
      tap_log_on = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        taken[s] = 0;
        early[s] = 0;
        early_first[s] = 0;
        early_last[s] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        first_tap = 0;
        foreach (tap_log[p][i]) begin
          if (tap_log[p][i] < edge0 + 2)
            continue;
          taken[p / 4]++;
          if (tap_log[p][i] <= opened) begin
            if (early[p / 4] == 0)
              early_first[p / 4] = tap_log[p][i];
            early[p / 4]++;
            early_last[p / 4] = tap_log[p][i];
          end else if (first_tap == 0)
            first_tap = tap_log[p][i];
        end
        if (first_tap != opened + 1)
          fail($sformatf("%0d low samples: port %0d took its first event after the clear at edge %0d, expected %0d",
                         samples, p, first_tap - edge0, opened + 1 - edge0));
      end

      // every event taken after edge 1 is counted, the early ones included
      for (int s = 0; s < SLICES; s++) begin
        if (early[s] != 0)
          fail($sformatf("%0d low samples: slice %0d took %0d events at edges %0d to %0d, before the banks were clear",
                         samples, s, early[s], early_first[s] - edge0, early_last[s] - edge0));
        reg_read(slice_reg(s, EVENTS), data);
        if (longint'(data) != taken[s])
          fail($sformatf("%0d low samples: slice %0d EVENTS reads %0d, but %0d events were taken after edge 1%s",
                         samples, s, data, taken[s],
                         longint'(data) == taken[s] - early[s] ? ", so the early ones are lost" : ""));
      end

      // records start again from sequence 0
      start_records = records;
      own_bank_setup(8'h48);
      count_every_hit();
      write_pct = 50;
      for (int p = 0; p < PORTS; p++)
        mode[p] = 3;
      wait_cycles(100);
      drain();
      stale_watch = 1'b0;
      if (records == start_records)
        fail($sformatf("%0d low samples: no record after the reset", samples));
      for (int s = 0; s < SLICES; s++)
        check_counters(s);
      check_stage_count();
      reg_expect(REG_STATUS, status_value(), "STATUS after the short reset");
      sticky_pct = 50;
    endtask

    function string load_name(bit full);
      if (full)
        return "full";
      return "light";
    endfunction

    // rst_n rises between the negedge and the next edge
    task release_before_edge();
      #(real'($urandom_range(850, 150)) / 1000.0 * (period_ns / 2.0));
      rst_n = 1'b1;
    endtask

    function string stale_text(bit [255:0] r);
      if (r[95:90] == 6'h1C)
        return "a record from before the reset";
      return "a record";
    endfunction

    task watch_stale_records();
      while (stale_watch) begin
        if (trace_valid === 1'b1 && trace_data[95:90] == 6'h1C)
          fail($sformatf("record from before the reset on the trace (%s)", record_text(trace_data)));
        @(negedge clk);
      end
    endtask

    // entry 0 takes every event, and page high 0 of memory base + s is marked in every bank of slice s
    task own_bank_setup(int base);
      int m;
      for (int s = 0; s < SLICES; s++) begin
        m = base + s;
        for (int i = 0; i < 2048; i++)
          bitmap_want[s][i] = '0;
        for (int b = 0; b < BANKS; b++)
          mark(s, m, page_on_bank(m, b, 0));
        traffic_memory[s].delete();
        traffic_memory[s].push_back(m);
      end
      flush_bitmap();
      for (int s = 0; s < SLICES; s++)
        set_entry(s, 0, 32'h0, 32'hFFFF_FFFF, 0, 0, CTRL_ENABLE | CTRL_READS | CTRL_WRITES);
    endtask

    // LOG SPACE SHARING
    // The four slices make four records a cycle against one on the trace, so
    // the credits held for log places must go round the ports of each slice.
    task test_log_share();
      localparam int RUN = 6000;
      localparam int FILLED = 300;     // the logs are full well before this
      longint start;
      longint taken[PORTS];
      longint slice_taken[SLICES];
      longint longest[PORTS];
      longint previous;
      real share;
      watchdog_cycles = 30000;
      init_run();
      own_bank_setup(8'h48);
      count_every_hit();
      write_pct = 100;

      for (int p = 0; p < PORTS; p++) begin
        tap_log[p].delete();
        mode[p] = 3;
      end
      tap_log_on = 1'b1;
      @(negedge clk);
      start = cyc + 1;
      while (cyc < start + RUN) begin
        @(negedge clk);
        if (cyc == start + FILLED) begin
          window_trace = 0;
          window_cycles = 0;
          window_on = 1'b1;
        end
      end
      window_on = 1'b0;
      tap_log_on = 1'b0;
      withdraw_offers();
      note($sformatf("trace busy in %0d of %0d cycles with the logs full", window_trace, window_cycles));
      if (window_trace != window_cycles)
        fail($sformatf("trace output idle in %0d cycles while every slice had records", window_cycles - window_trace));

      // transfers at edges start to start + RUN - 1, and the longest wait once the logs are full
      for (int s = 0; s < SLICES; s++)
        slice_taken[s] = 0;
      for (int p = 0; p < PORTS; p++) begin
        taken[p] = 0;
        longest[p] = 0;
        previous = start + FILLED;
        foreach (tap_log[p][i])
          if (tap_log[p][i] >= start && tap_log[p][i] < start + RUN) begin
            taken[p]++;
            if (tap_log[p][i] > start + FILLED) begin
              if (tap_log[p][i] - previous > longest[p])
                longest[p] = tap_log[p][i] - previous;
              previous = tap_log[p][i];
            end
          end
        if (start + RUN - previous > longest[p])
          longest[p] = start + RUN - previous;
        slice_taken[p / 4] += taken[p];
      end

      // A port can be ahead of the rotation by the 7 credits it holds and
      // the 7 held for it, about 1% of the 1,500 events of a slice. The
      // bound of 20% to 30% also covers the start, before the logs fill.
      // A slice frees a place every fourth cycle, so a port's turn comes
      // every 16 cycles, and a wait of 32 allows one missed turn.
      for (int p = 0; p < PORTS; p++) begin
        share = 100.0 * real'(taken[p]) / real'(slice_taken[p / 4] > 0 ? slice_taken[p / 4] : 1);
        note($sformatf("port %0d: %0d events in %0d cycles, %.1f%% of slice %0d, longest wait %0d cycles", p,
                       taken[p], RUN, share, p / 4, longest[p]));
        if (share < 20.0 || share > 30.0)
          fail($sformatf("port %0d took %0d of the %0d events of slice %0d (%.1f%%), expected 25%% +/- 5%%", p,
                         taken[p], slice_taken[p / 4], p / 4, share));
        if (longest[p] > 32)
          fail($sformatf("port %0d waited %0d cycles between transfers with the logs full, expected at most 32", p,
                         longest[p]));
      end
      drain();

      // return order with some ports of each slice idle
      for (int round = 0; round < 4; round++)
        return_order_round(round);
      for (int s = 0; s < SLICES; s++)
        check_counters(s);
      check_stage_count();
    endtask

    // RETURN ORDER
    // With only some ports of a slice offering, a ration often starts at a
    // port that holds no credit, and the next waiting port must be served.
    // A credit returned at edge g brings a transfer at edge g + 2 once the
    // port's band counter is empty, because every offering port offers in
    // every cycle. From the edge at which each offering port of the slice has
    // waited, the slice's transfers therefore give the order of its returns.
    // Half of the events are reads of unmarked pages, which free their places
    // at the lookup, so that some rations cover several ports.
    function int next_waiting(bit [3:0] waiting, int port);
      for (int step = 1; step <= 4; step++)
        if (waiting[(port + step) % 4])
          return (port + step) % 4;
      return port;
    endfunction

    function string port_list(bit [3:0] ports);
      string text;
      text = "";
      for (int l = 0; l < 4; l++)
        if (ports[l])
          text = {text, text == "" ? "" : ",", $sformatf("%0d", l)};
      return {"{", text, "}"};
    endfunction

    task return_order_round(int round);
      localparam int RUN = 700;
      localparam int MIN_RETURNS = 100;
      bit [3:0] patterns[4] = '{4'b0101, 4'b0011, 4'b1100, 4'b1101};
      bit [3:0] waiting[SLICES];
      bit [3:0] taken_at[longint];     // local ports that transfer at an edge
      longint from;
      longint tap_edge;
      int due;
      int port;
      int returns;
      int several;
      int wrong;
      string first_wrong;

      for (int s = 0; s < SLICES; s++) begin
        waiting[s] = patterns[(s + round) % 4];
        for (int l = 0; l < 4; l++)
          mode[4 * s + l] = waiting[s][l] ? 3 : 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        tap_log[p].delete();
        first_wait[p] = NEVER;
      end
      write_pct = 50;
      tap_log_on = 1'b1;
      wait_cycles(RUN);
      tap_log_on = 1'b0;
      drain();

      for (int s = 0; s < SLICES; s++) begin
        from = 0;
        for (int l = 0; l < 4; l++)
          if (waiting[s][l] && first_wait[4 * s + l] > from)
            from = first_wait[4 * s + l];
        if (from == NEVER) begin
          fail($sformatf("slice %0d, ports %s offering: a port never waited for a credit in %0d cycles", s,
                         port_list(waiting[s]), RUN));
          continue;
        end
        taken_at.delete();
        for (int l = 0; l < 4; l++)
          if (waiting[s][l])
            foreach (tap_log[4 * s + l][i]) begin
              tap_edge = tap_log[4 * s + l][i];
              if (tap_edge >= from)
                taken_at[tap_edge] = (taken_at.exists(tap_edge) ? taken_at[tap_edge] : 4'b0000) | 4'(1 << l);
            end

        // Returns at one edge take consecutive waiting ports from the one due,
        // and the next edge's returns start after the last of them. The first
        // edge with a single return sets the port due, and so does the first
        // one after an error.
        due = -1;
        returns = 0;
        several = 0;
        wrong = 0;
        first_wrong = "";
        foreach (taken_at[t]) begin
          if (due < 0) begin
            if ($countones(taken_at[t]) == 1)
              for (int l = 0; l < 4; l++)
                if (taken_at[t][l])
                  due = next_waiting(waiting[s], l);
            continue;
          end
          port = due;
          for (int k = 0; k < $countones(taken_at[t]) && port >= 0; k++)
            port = taken_at[t][port] ? next_waiting(waiting[s], port) : -1;
          if (port < 0) begin
            wrong++;
            if (wrong == 1)
              first_wrong = $sformatf("ports %s transferred at edge %0d with port %0d due", port_list(taken_at[t]),
                                      t, due);
          end else begin
            returns += $countones(taken_at[t]);
            several += int'($countones(taken_at[t]) > 1);
          end
          due = port;
        end
        note($sformatf("slice %0d, ports %s: %0d credit returns in rotation from edge %0d, %0d edges with several", s,
                       port_list(waiting[s]), returns, from, several));
        if (wrong != 0)
          fail($sformatf("slice %0d, ports %s offering: %0d edges with credit returns out of rotation, first %s", s,
                         port_list(waiting[s]), wrong, first_wrong));
        if (returns < MIN_RETURNS)
          fail($sformatf("slice %0d, ports %s offering: %0d credit returns in rotation, expected at least %0d", s,
                         port_list(waiting[s]), returns, MIN_RETURNS));
      end
    endtask

    // REGISTER PORT RESET
    task reg_reset(real fall_after_ns);
      #(fall_after_ns);
      reg_rst_n = 1'b0;
      reg_abort = 1'b1;
      #(reg_period_ns * (2.0 + real'($urandom_range(4000)) / 1000.0));
      reg_rst_n = 1'b1;
      reg_abort = 1'b0;
    endtask

    task reg_access_in_flight(int round, bit [31:0] value);
      bit [31:0] data;
      if (round == 1)
        reg_write(stage_reg(3, STAGE_TARGET), value);
      else
        reg_read(stage_reg(0, STAGE_COUNT), data);
    endtask

    task test_reset_reg();
      longint prior_count[PORTS];
      longint taken;
      bit [31:0] data;
      bit [31:0] value;
      real latency;
      watchdog_cycles = 60000;
      init_run();
      reg_write(stage_reg(3, STAGE_TARGET), 32'h7);
      light_setup(15);
      count_every_hit();
      random_traffic(60);
      wait_cycles(100);
      reg_read(REG_ID, data);
      latency = ack_latency_ns;
      note($sformatf("register read acknowledged after %.1f ns", latency));

      for (int round = 0; round < 3; round++) begin
        for (int p = 0; p < PORTS; p++)
          prior_count[p] = transfers[p];
        value = $urandom;
        if (round == 0)
          reg_reset(real'($urandom_range(20000)) / 1000.0);
        else begin
          fork
            reg_access_in_flight(round, value);
          join_none
          // assert the reset once the core has the request and well before the acknowledge returns
          @(posedge reg_req);
          reg_reset(2.5 + real'($urandom_range(int'((latency > 38.0 ? latency - 35.0 : 3.0) * 1000.0))) / 1000.0);
        end

        // an access in the first reg_clk cycle after the reset
        reg_expect(REG_ID, ID_VALUE, "ID right after the register port reset");
        taken = 0;
        for (int p = 0; p < PORTS; p++)
          taken += transfers[p] - prior_count[p];
        if (taken == 0)
          fail("no tap transfers during the register port reset");
        if (round == 1) begin
          reg_read(stage_reg(3, STAGE_TARGET), data);
          if (data != (value & 32'hFFFF) && data != 32'h7)
            fail($sformatf("STAGE_TARGET(3) reads %08h after an interrupted write of %08h over 7", data, value));
          note($sformatf("interrupted write %s", data == (value & 32'hFFFF) ? "completed in the core" : "was dropped"));
          stage_target[3] = int'(data);
        end
        reg_write(stage_reg(2, STAGE_TARGET), 32'(round + 5));
        reg_expect(stage_reg(2, STAGE_TARGET), 32'(round + 5), "STAGE_TARGET(2) after the register port reset");
        wait_cycles($urandom_range(100, 20));
      end
      drain();
      for (int s = 0; s < SLICES; s++)
        check_counters(s);
      check_stage_count();
    endtask

    // SCAN SHIFT
    // Both resets follow a shift, since the shift leaves the flops in no
    // defined state, and no output is checked until they have acted.
    task enter_shift();
      @(negedge clk);
      hold_checks = 1'b1;
      test_mode_drive = 1'b1;
      @(negedge clk);
      scan_en_drive = 1'b1;
    endtask

    // scan_en falls first unless both are to fall together
    task leave_shift(bit together);
      @(negedge clk);
      scan_en_drive = 1'b0;
      if (!together)
        wait_cycles(2);
      test_mode_drive = 1'b0;
    endtask

    // the core at work after a reset: bitmap, entries, traffic, records and counters
    task check_function(string what);
      longint first_records;
      int s;
      first_records = records;
      light_setup(15);
      count_every_hit();
      random_traffic(60);
      wait_cycles(400);
      for (int i = 0; i < 4; i++) begin
        s = $urandom_range(3);
        reg_write(slice_reg(s, BITMAP_INDEX), 32'(bitmap_index_of(make_addr(traffic_memory[s][0],
                                                                          $urandom_range(255), 0))));
        reg_expect(slice_reg(s, BITMAP_DATA), bitmap[s][bitmap_index[s]], $sformatf("bitmap word %s", what));
      end
      drain();
      if (records == first_records)
        fail($sformatf("no record %s", what));
      for (int k = 0; k < SLICES; k++)
        check_counters(k);
      check_stage_count();
      reg_expect(REG_STATUS, status_value(), $sformatf("STATUS %s", what));
    endtask

    task test_shift();
      watchdog_cycles = 40000;
      init_run();

      // shift in mid-traffic, with records on their way to the trace
      light_setup(15);
      count_every_hit();
      random_traffic(60);
      wait_cycles(300);
      enter_shift();
      wait_cycles(200);
      leave_shift(1'b0);
      wait_cycles(100);
      withdraw_offers();
      init_run();
      check_function("after a shift in mid-traffic");

      // Shift while the clear engine runs after a core reset. The engine is
      // still writing when both scan controls fall together.
      core_reset_fall();
      while (rst_low_edges < 2)
        @(negedge clk);
      core_reset_rise();
      wait_cycles(40);
      enter_shift();
      wait_cycles(100);
      leave_shift(1'b1);
      wait_cycles(300);
      init_run();
      check_function("after a shift during the bank clear");
    endtask

    // BANK CONFLICTS
    task test_conflict();
      longint t;
      longint taken;
      longint start;
      longint per_port[4];
      int s;
      int first_slice;
      bit [31:0] data;
      watchdog_cycles = 60000;
      init_run();

      // memory m page m is bank 0 for m below 8
      for (int k = 0; k < SLICES; k++) begin
        traffic_memory[k].delete();
        for (int m = 0; m < 4; m++) begin
          traffic_memory[k].push_back(m);
          mark(k, m, m);
        end
        traffic_banks[k] = 8'h03;
      end
      page_high_max = 7;
      mark_random_pages(30);
      flush_bitmap();
      for (int k = 0; k < SLICES; k++) begin
        set_entry(k, 0, make_addr(0, 0, 0), make_addr(3, 8'h1F, 16'hFFFF), 0, 0, CTRL_ENABLE | CTRL_WRITES);
        set_entry(k, 1, make_addr(0, 0, 0), make_addr(3, 8'hFF, 16'hFFFF), 64'h1, 64'h1, CTRL_ENABLE | CTRL_READS);
      end
      count_every_hit();

      // four write hits per slice on bank 0 in one cycle
      for (int round = 0; round < 6; round++) begin
        for (int p = 0; p < PORTS; p++)
          add(p, make_addr(p % 4, p % 4, $urandom_range(16'hFFFF)), 8'($urandom_range(255, 1)), {$urandom, $urandom});
        if (round < 3)
          fire(t);
        else
          burst_fire(start, t);
        wait_cycles(round < 3 ? 20 : 0);
      end
      wait_cycles(40);

      // random traffic on two banks per slice, with bitmap reads stealing bank cycles
      write_pct = 25;
      random_traffic(80);
      for (int i = 0; i < 6; i++) begin
        s = $urandom_range(3);
        reg_write(slice_reg(s, BITMAP_INDEX), 32'($urandom_range(3)));
        reg_read(slice_reg(s, BITMAP_DATA), data);
        if (data != bitmap[s][bitmap_index[s] == 0 ? 2047 : bitmap_index[s] - 1])
          fail($sformatf("slice %0d BITMAP_DATA reads %08h during traffic", s, data));
        wait_cycles($urandom_range(60));
      end
      wait_cycles(300);
      withdraw_offers();
      wait_cycles(60);

      // Four ports of one slice on one bank, each slice in turn: one grant per cycle, shared round robin.
      // Every event is a write to a marked page, so an event taken twice or taken while tap_ready is low
      // shows in the records. The port queues run full here.
      write_pct = 100;
      first_slice = $urandom_range(3);
      for (int turn = 0; turn < SLICES; turn++) begin
        s = (first_slice + turn) % SLICES;
        traffic_banks[s] = 8'h01;
        for (int m = 0; m < 4; m++)
          bitmap_want[s][m] = 32'hFFFF_FFFF;
        flush_bitmap();
        for (int l = 0; l < 4; l++) begin
          rate_pct[4 * s + l] = 100;
          mode[4 * s + l] = 1;
        end
        wait_cycles(50);
        for (int l = 0; l < 4; l++)
          per_port[l] = transfers[4 * s + l];
        start = cyc;
        wait_cycles(400);
        taken = 0;
        for (int l = 0; l < 4; l++) begin
          per_port[l] = transfers[4 * s + l] - per_port[l];
          taken += per_port[l];
          if (per_port[l] < 80)
            fail($sformatf("port %0d took %0d events in 400 cycles on a shared bank, expected about 100",
                           4 * s + l, per_port[l]));
        end
        note($sformatf("one bank of slice %0d, four ports: %0d events in %0d cycles", s, taken, cyc - start));
        if (taken > cyc - start + 28 + 8)
          fail($sformatf("%0d transfers in %0d cycles on one bank exceed the grants and credits", taken, cyc - start));
        if (taken < (cyc - start) * 9 / 10)
          fail($sformatf("one bank granted only %0d events in %0d cycles", taken, cyc - start));
        for (int l = 0; l < 4; l++)
          mode[4 * s + l] = 0;
        wait_cycles(60);
      end
      drain();

      // banks 2 to 7 have not granted since the reset
      grant_order(8'hFC);
      drain();
      for (int k = 0; k < SLICES; k++)
        check_counters(k);
      check_stage_count();
    endtask

    // GRANT ORDER
    // Some ports of each slice write to one bank in the same cycle. The records
    // of a slice come in grant order, which must run round robin from the port
    // after the one granted last on that bank, and from port 0 on a bank that
    // has not granted since the reset.
    task grant_order(bit [7:0] fresh_banks);
      int last_port[SLICES][BANKS];
      bit [3:0] ports[SLICES];
      int expected[$];
      int start;
      int m;
      longint t;
      for (int s = 0; s < SLICES; s++) begin
        m = 8'h58 + s;
        for (int b = 0; b < BANKS; b++) begin
          mark(s, m, page_on_bank(m, b, 0));
          last_port[s][b] = fresh_banks[b] ? 3 : -1;
        end
      end
      flush_bitmap();
      for (int s = 0; s < SLICES; s++)
        set_entry(s, 2, make_addr(8'h58 + s, 0, 0), make_addr(8'h58 + s, 8'hFF, 16'hFFFF), 0, 0,
                  CTRL_ENABLE | CTRL_WRITES);

      // all four ports first, then two or three of them
      for (int round = 0; round < 10; round++)
        for (int b = 0; b < BANKS; b++) begin
          for (int s = 0; s < SLICES; s++) begin
            do
              ports[s] = round == 0 ? 4'hF : 4'($urandom_range(14, 3));
            while (round != 0 && ($countones(ports[s]) < 2 || ports[s] == 4'hF));
            order_log[s].delete();
          end
          order_log_on = 1'b1;
          for (int p = 0; p < PORTS; p++)
            if (ports[p / 4][p % 4]) begin
              m = 8'h58 + p / 4;
              add(p, make_addr(m, page_on_bank(m, b, 0), $urandom), 8'($urandom_range(255, 1)),
                  {$urandom, $urandom});
            end
          fire(t);
          wait_cycles(40);
          order_log_on = 1'b0;

          // with the last grant unknown, the order may start at any requesting port
          for (int s = 0; s < SLICES; s++) begin
            start = last_port[s][b] >= 0 ? (last_port[s][b] + 1) % 4
                                         : (order_log[s].size() != 0 ? order_log[s][0] : 0);
            expected.delete();
            for (int k = 0; k < 4; k++)
              if (ports[s][(start + k) % 4])
                expected.push_back((start + k) % 4);
            if (order_log[s] != expected)
              fail($sformatf("slice %0d bank %0d: records in port order %p, round robin after port %0d gives %p", s,
                             b, order_log[s], last_port[s][b], expected));
            if (order_log[s].size() != 0)
              last_port[s][b] = order_log[s][order_log[s].size() - 1];
          end
        end
    endtask

    // TRACE BACK-PRESSURE
    task test_backpressure();
      longint t;
      longint start;
      int latency;
      int worst;
      int s;
      bit [31:0] data;
      watchdog_cycles = 60000;
      init_run();
      trig_must_stay_low = 1'b0;

      // stream on bank 0, probes on bank 5
      for (int k = 0; k < SLICES; k++) begin
        mark(k, 8'h20, 8'h20);
        mark(k, 8'h21, 8'h24);
      end
      flush_bitmap();
      for (int k = 0; k < SLICES; k++) begin
        set_entry(k, 0, make_addr(8'h20, 8'h20, 0), make_addr(8'h20, 8'h20, 16'hFFFF), 0, 0,
                  CTRL_ENABLE | CTRL_WRITES);
        set_entry(k, 1, make_addr(8'h21, 8'h24, 0), make_addr(8'h21, 8'h24, 16'hFFFF), 0, 0,
                  CTRL_ENABLE | CTRL_READS | CTRL_WRITES);
      end
      set_stage(0, 1, 6'h3F, 16'h0002);

      for (int k = 0; k < SLICES; k++)
        mode[4 * k] = 2;
      wait_cycles(250);
      window_on = 1'b1;
      start = cyc;
      worst = 0;
      for (int probe = 0; probe < 6; probe++) begin
        arm(0);
        wait_cycles($urandom_range(20, 5));
        s = probe % 4;
        add(4 * s + 2, make_addr(8'h21, 8'h24, $urandom_range(16'hFFFF)), probe % 2 ? 8'h00 : 8'hFF,
            {$urandom, $urandom});
        fire(t);
        wait_trigger(t, 40, latency);
        note($sformatf("probe on port %0d with the trace saturated: trig_out after %0d cycles", 4 * s + 2, latency));
        if (latency > 10)
          fail($sformatf("probe on port %0d: trig_out after %0d cycles while the trace is saturated, limit 10",
                         4 * s + 2, latency));
        if (latency > worst)
          worst = latency;
      end
      wait_cycles(100);
      window_on = 1'b0;
      note($sformatf("worst probe latency %0d cycles, trace busy in %0d of %0d cycles", worst, window_trace,
                     window_cycles));
      if (window_trace * 100 < window_cycles * 95)
        fail("trace output was not saturated during the probes");
      for (int k = 0; k < SLICES; k++) begin
        reg_read(slice_reg(k, STALLS), data);
        if (data == 0)
          fail($sformatf("slice %0d STALLS is 0 after a saturated trace", k));
      end
      drain();
      for (int k = 0; k < SLICES; k++)
        check_counters(k);
      flow_control();
    endtask

    // REGISTERS
    task test_registers();
      bit [31:0] data;
      bit [31:0] value;
      bit [31:0] words[3];
      bit [11:0] unmapped[$];
      int s;
      int e;
      longint started;
      watchdog_cycles = 80000;
      init_run();

      // top block after reset
      reg_expect(REG_ID, ID_VALUE, "ID");
      reg_expect(REG_STATUS, 32'h1, "STATUS");
      reg_expect(REG_TRIG_CTRL, 32'h0, "TRIG_CTRL");
      for (int k = 0; k < 4; k++)
        reg_expect(stage_reg(k, STAGE_COUNT), 32'h0, $sformatf("STAGE_COUNT(%0d)", k));
      for (int k = 0; k < SLICES; k++)
        reg_expect(slice_reg(k, SLICE_STATUS), 32'h1, $sformatf("slice %0d STATUS", k));
      unmapped = '{12'h003, 12'h006, 12'h00F, 12'h020, 12'h3FF, 12'h7FF};
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], $urandom);
        reg_expect(unmapped[i], 32'h0, "unmapped top address");
      end

      // stage registers
      for (int k = 0; k < 4; k++) begin
        value = $urandom;
        reg_write(stage_reg(k, STAGE_TARGET), value);
        reg_expect(stage_reg(k, STAGE_TARGET), value & 32'hFFFF, $sformatf("STAGE_TARGET(%0d)", k));
        value = $urandom;
        reg_write(stage_reg(k, STAGE_SELECT), value);
        reg_expect(stage_reg(k, STAGE_SELECT), value & 32'h3F, $sformatf("STAGE_SELECT(%0d)", k));
        value = $urandom;
        reg_write(stage_reg(k, STAGE_ENTRIES), value);
        reg_expect(stage_reg(k, STAGE_ENTRIES), value & 32'hFFFF, $sformatf("STAGE_ENTRIES(%0d)", k));
        reg_write(stage_reg(k, STAGE_COUNT), $urandom | 32'h1);
        reg_expect(stage_reg(k, STAGE_COUNT), 32'h0, $sformatf("STAGE_COUNT(%0d) after a write", k));
      end
      reg_write(REG_TRIG_CTRL, 32'h4);
      reg_expect(REG_TRIG_CTRL, 32'h4, "TRIG_CTRL last stage 2, not armed");
      reg_expect(REG_STATUS, 32'h1, "STATUS not armed");
      trig_must_stay_low = 1'b0;
      reg_write(REG_TRIG_CTRL, 32'hFFFF_FFFF);
      reg_expect(REG_TRIG_CTRL, 32'h7, "TRIG_CTRL armed, last stage 3");
      reg_expect(REG_STATUS, 32'h5, "STATUS armed");

      // watch entries that exist
      find_entries();
      for (e = n_entries; e < MAX_ENTRIES; e += 3)
        reg_expect(watch_reg(0, e, WATCH_LO), 32'h0, $sformatf("WATCH_LO(%0d), beyond the entries", e));

      // every register kind of one slice, and a few of the others
      for (int k = 0; k < SLICES; k++) begin
        reg_write(slice_reg(k, BITMAP_INDEX), 32'hFFFF_FFFF);
        reg_expect(slice_reg(k, BITMAP_INDEX), 32'h7FF, $sformatf("slice %0d BITMAP_INDEX", k));
        value = $urandom;
        reg_write(slice_reg(k, BITMAP_DATA), value);
        reg_expect(slice_reg(k, BITMAP_INDEX), 32'h0, $sformatf("slice %0d BITMAP_INDEX after wrapping", k));
        reg_write(slice_reg(k, BITMAP_INDEX), 32'h7FF);
        reg_expect(slice_reg(k, BITMAP_DATA), value, $sformatf("slice %0d bank 7 word 255", k));
        reg_write(slice_reg(k, BITMAP_INDEX), 32'h7FF);
        reg_write(slice_reg(k, BITMAP_DATA), 32'h0);
      end
      s = $urandom_range(3);
      reg_write(slice_reg(s, BITMAP_INDEX), 32'h2FE);
      for (int i = 0; i < 3; i++) begin
        words[i] = $urandom;
        reg_write(slice_reg(s, BITMAP_DATA), words[i]);
      end
      reg_expect(slice_reg(s, BITMAP_INDEX), 32'h301, "BITMAP_INDEX after three writes");
      reg_write(slice_reg(s, BITMAP_INDEX), 32'h2FE);
      for (int i = 0; i < 3; i++)
        reg_expect(slice_reg(s, BITMAP_DATA), words[i], $sformatf("bitmap word %03h", 32'h2FE + i));
      reg_write(slice_reg(s, BITMAP_INDEX), 32'h2FE);
      for (int i = 0; i < 3; i++)
        reg_write(slice_reg(s, BITMAP_DATA), 0);

      e = $urandom_range(n_entries - 1);
      for (int f = 0; f < 7; f++) begin
        value = $urandom;
        if (f == WATCH_CTRL)
          value &= ~32'h1;
        reg_write(watch_reg(s, e, f), value);
        reg_expect(watch_reg(s, e, f), f == WATCH_CTRL ? (value & 32'h7) : value,
                   $sformatf("slice %0d WATCH field %0d of entry %0d", s, f, e));
      end
      for (int f = 0; f < 7; f++)
        reg_write(watch_reg(s, e, f), 0);

      // every watch word of every slice, all written before any is read back
      for (int k = 0; k < SLICES; k++)
        for (int i = 0; i < n_entries; i++)
          for (int f = 0; f < 7; f++)
            reg_write(watch_reg(k, i, f), f == WATCH_CTRL ? $urandom & ~32'h1 : $urandom);
      for (int k = 0; k < SLICES; k++)
        for (int i = 0; i < n_entries; i++)
          for (int f = 0; f < 7; f++)
            reg_expect(watch_reg(k, i, f), watch[k][8 * i + f],
                       $sformatf("slice %0d WATCH field %0d of entry %0d after writing all entries", k, f, i));
      unmapped = '{9'h003, 9'h008, 9'h03F, 9'h047, 9'h1FF};
      unmapped.push_back(9'h040 + 9'(8 * n_entries));
      foreach (unmapped[i]) begin
        reg_write(slice_reg(s, unmapped[i][8:0]), $urandom);
        reg_expect(slice_reg(s, unmapped[i][8:0]), 32'h0, $sformatf("unmapped slice address %03h", unmapped[i]));
      end

      // traffic with bitmap and watch-entry writes in flight
      light_setup(20);
      count_every_hit();
      for (int k = 0; k < SLICES; k++)
        clear_counters(k);
      for (int k = 0; k < SLICES; k++)
        for (int r = 0; r < 4; r++)
          reg_expect(slice_reg(k, EVENTS + 9'(r)), 32'h0, $sformatf("slice %0d counter %0d after clearing", k, r));
      random_traffic(50);
      wait_cycles(200);
      for (int i = 0; i < 12; i++) begin
        s = $urandom_range(3);
        case (i % 4)
          0: begin
            reg_write(slice_reg(s, BITMAP_INDEX), 32'(bitmap_index_of(make_addr(traffic_memory[s][0],
                                                                              $urandom_range(255), 0))));
            reg_write(slice_reg(s, BITMAP_DATA), $urandom);
          end
          1: reg_write(watch_reg(s, 0, WATCH_HI), make_addr(traffic_memory[s][0], $urandom_range(255), 16'hFFFF));
          2: reg_write(watch_reg(s, 1, WATCH_CTRL), 32'(CTRL_READS | CTRL_WRITES) | 32'($urandom_range(1)));
          default: begin
            reg_write(slice_reg(s, BITMAP_INDEX), 32'(bitmap_index_of(make_addr(traffic_memory[s][0],
                                                                              $urandom_range(255), 0))));
            value = bitmap[s][bitmap_index[s]];
            reg_expect(slice_reg(s, BITMAP_DATA), value, "bitmap word during traffic");
          end
        endcase
        wait_cycles($urandom_range(80));
      end

      // time counter against the bench's own count
      if (!offset_known)
        wait_cycles(100);
      started = cyc;
      reg_read(REG_TIME_LO, data);
      if (!offset_known)
        fail("no record to place TIME_LO against");
      else if (longint'(data) < started + offset - 2 || longint'(data) > last_ack_cyc + offset + 2)
        fail($sformatf("TIME_LO reads %0d, expected %0d to %0d", data, started + offset, last_ack_cyc + offset));
      reg_expect(REG_TIME_HI, 32'h0, "TIME_HI");
      drain();
      for (int k = 0; k < SLICES; k++)
        check_counters(k);
      check_stage_count();
      for (int k = 0; k < 2; k++) begin
        clear_counters(k);
        for (int r = 0; r < 4; r++)
          reg_expect(slice_reg(k, EVENTS + 9'(r)), 32'h0, $sformatf("slice %0d counter %0d after clearing", k, r));
      end

      // Records across the wrap of the 16-bit stamp, where the high part of
      // the timestamp comes from the count before the wrap.
      while (cyc + offset < 65536 - 200)
        @(negedge clk);
      random_traffic(50);
      while (cyc + offset < 65536 + 200)
        @(negedge clk);
      note($sformatf("traffic across timestamp 65536 up to %0d", cyc + offset));
      drain();
      for (int k = 0; k < SLICES; k++)
        check_counters(k);
    endtask

    // TRIGGER SEQUENCER
    function bit [31:0] trigger_addr(int e, int word);
      return make_addr(8'h30, e, word);
    endfunction

    // event on port 4s+l that hits entry e (l picks the bank, so ports of a slice never meet)
    function void add_hit(int s, int e, bit write);
      int p;
      p = 4 * s + e;
      add(p, trigger_addr(e, $urandom_range(16'hFFFF)), write ? 8'($urandom_range(255, 1)) : 8'h00,
          {$urandom, $urandom});
    endfunction

    task check_group();
      longint t;
      fire(t);
      expect_trigger(t);
    endtask

    task test_trigger();
      bit [31:0] addr;
      watchdog_cycles = 60000;
      init_run();
      trig_must_stay_low = 1'b0;

      // entry e covers page e of memory 0x30, which is bank e
      for (int s = 0; s < SLICES; s++)
        for (int e = 0; e < 4; e++)
          if (s == 0 || e < 2)
            mark(s, 8'h30, e);
      flush_bitmap();
      for (int s = 0; s < SLICES; s++) begin
        set_entry(s, 0, trigger_addr(0, 0), trigger_addr(0, 16'hFFFF), 0, 0, CTRL_ENABLE | CTRL_READS | CTRL_WRITES);
        set_entry(s, 1, trigger_addr(1, 0), trigger_addr(1, 16'hFFFF), 0, 0, CTRL_ENABLE | CTRL_READS | CTRL_WRITES);
      end
      set_entry(0, 2, trigger_addr(2, 0), trigger_addr(2, 16'hFFFF), 64'h5A00, 64'hFF00, CTRL_ENABLE | CTRL_WRITES);
      set_entry(0, 3, trigger_addr(3, 0), trigger_addr(3, 16'hFFFF), 64'hBEEF_0000_0000_0000,
                64'hFFFF_0000_0000_0000, CTRL_ENABLE | CTRL_READS);

      // hits while idle change nothing
      set_stage(0, 1, 6'h3F, 16'hFFFF);
      add_hit(0, 0, 1'b1);
      check_group();

      // target 0 acts as 1, and trig_out holds until armed again
      set_stage(0, 0, 6'h3F, 16'hFFFF);
      arm(0);
      expect_sequencer_state("armed");
      add_hit(2, 0, 1'b0);
      check_group();
      expect_sequencer_state("after target 0");
      add_hit(3, 0, 1'b1);
      check_group();
      arm(0);
      expect_sequencer_state("armed again");
      add_hit(1, 0, 1'b1);
      check_group();

      // four stages with selection by slice, entry and access type
      set_stage(0, 2, 6'h01 | SELECT_WRITES, 16'h0001);
      set_stage(1, 1, 6'h02 | SELECT_READS, 16'h0002);
      set_stage(2, 3, 6'h0C | SELECT_READS | SELECT_WRITES, 16'h0001);
      set_stage(3, 1, 6'h01 | SELECT_WRITES, 16'h0004);
      arm(3);
      add_hit(0, 0, 1'b0);
      check_group();
      add_hit(1, 0, 1'b1);
      check_group();
      add_hit(0, 1, 1'b1);
      check_group();
      add_hit(0, 0, 1'b1);
      check_group();
      expect_sequencer_state("stage 0, one of two");
      add_hit(0, 0, 1'b1);
      check_group();
      expect_sequencer_state("stage 1 active");
      add_hit(1, 1, 1'b1);
      check_group();
      add_hit(1, 1, 1'b0);
      check_group();
      add_hit(2, 0, 1'b1);
      add_hit(3, 0, 1'b0);
      check_group();
      expect_sequencer_state("stage 2, two of three");
      add_hit(2, 0, 1'b0);
      add_hit(3, 0, 1'b1);
      add_hit(1, 0, 1'b1);
      check_group();
      expect_sequencer_state("stage 3 after surplus");

      // masked value on the merged word: byte 1 comes from the prior contents
      addr = trigger_addr(2, 16'h0100);
      memory[addr] = 64'h1111_2222_3333_0044;
      add(2, addr, 8'h01, 64'hFFFF_FFFF_FFFF_5A77);
      check_group();
      addr = trigger_addr(2, 16'h0101);
      memory[addr] = 64'h1111_2222_3333_5A44;
      add(2, addr, 8'h01, 64'hFFFF_FFFF_FFFF_0077);
      check_group();
      expect_sequencer_state("after the last stage");

      // hits of one cycle count only for the stage active at its start
      set_stage(0, 1, 6'h3F, 16'h0001);
      set_stage(1, 1, 6'h3F, 16'h0002);
      arm(1);
      add_hit(0, 0, 1'b1);
      add_hit(0, 1, 1'b1);
      check_group();
      expect_sequencer_state("entries 0 and 1 in one cycle");
      add_hit(1, 1, 1'b0);
      check_group();
      arm(1);
      add_hit(2, 0, 1'b0);
      add_hit(1, 1, 1'b1);
      check_group();
      expect_sequencer_state("entries 0 and 1 of two slices in one cycle");
      add_hit(0, 1, 1'b1);
      check_group();

      // surplus hits are dropped
      set_stage(0, 2, 6'h3F, 16'h0001);
      set_stage(1, 2, 6'h3F, 16'h0001);
      arm(1);
      add_hit(0, 0, 1'b1);
      add_hit(1, 0, 1'b0);
      add_hit(2, 0, 1'b1);
      check_group();
      expect_sequencer_state("three hits against a target of 2");
      add_hit(3, 0, 1'b1);
      check_group();
      expect_sequencer_state("one more hit");
      add_hit(0, 0, 1'b0);
      check_group();

      // eight hits in one cycle, two lanes in every slice
      set_stage(0, 5, 6'h3F, 16'h0003);
      set_stage(1, 1, 6'h3F, 16'h0003);
      arm(1);
      for (int s = 0; s < SLICES; s++) begin
        add_hit(s, 0, s[0]);
        add_hit(s, 1, !s[0]);
      end
      check_group();
      expect_sequencer_state("eight hits against a target of 5");
      add_hit(2, 1, 1'b0);
      check_group();

      // masked value on the prior contents of a read
      set_stage(0, 1, 6'h01 | SELECT_READS, 16'h0008);
      arm(0);
      addr = trigger_addr(3, 16'h0200);
      memory[addr] = 64'hBEEE_0000_0000_0000;
      add(3, addr, 8'h00, 64'h0);
      check_group();
      addr = trigger_addr(3, 16'h0201);
      memory[addr] = 64'hBEEF_1234_5678_9ABC;
      add(3, addr, 8'h00, 64'h0);
      check_group();
      expect_sequencer_state("after the read hit");
      drain();

      // every compare bit in both lanes, and the stage selection by entry
      compare_sweep();
      selection_sweep();
      drain();
      for (int s = 0; s < SLICES; s++)
        check_counters(s);
    endtask

    // WATCH ENTRY COMPARE
    // Fallback entry j covers page high j of memory 0x50, and lane l of a
    // slice is fed from port 4s+l on bank l.
    function bit [31:0] compare_addr(int lane, int high, int word);
      return make_addr(8'h50, page_on_bank(8'h50, lane, high), 16'(word));
    endfunction

    // event whose new word is target, with the bytes split between write data and prior contents
    function void add_word(int p, bit [31:0] addr, bit write, bit [63:0] target);
      bit [7:0] be;
      bit [63:0] noise;
      bit [63:0] wdata;
      bit [63:0] prior;
      be = write ? 8'($urandom_range(255, 1)) : 8'h00;
      noise = {$urandom, $urandom};
      for (int b = 0; b < 8; b++) begin
        wdata[8*b +: 8] = be[b] ? target[8*b +: 8] : noise[8*b +: 8];
        prior[8*b +: 8] = be[b] ? ~noise[8*b +: 8] : target[8*b +: 8];
      end
      memory[addr] = prior;
      add(p, addr, be, wdata);
    endfunction

    task test_compare();
      watchdog_cycles = 60000;
      init_run();
      compare_sweep();
      selection_sweep();
      drain();
      for (int s = 0; s < SLICES; s++)
        check_counters(s);
    endtask

    task compare_sweep();
      bit [63:0] value[SLICES];
      bit [63:0] spread;
      bit [63:0] mask;
      bit [63:0] target;
      bit [15:0] selection[4];
      int high[2];
      int word;
      int counted;
      longint t;
      find_entries();

      for (int s = 0; s < SLICES; s++) begin
        for (int j = 1; j < n_entries; j++)
          for (int l = 0; l < 2; l++)
            mark(s, 8'h50, page_on_bank(8'h50, l, j));
        value[s] = {$urandom, $urandom};
      end
      flush_bitmap();
      for (int s = 0; s < SLICES; s++)
        for (int j = 1; j < n_entries; j++)
          set_entry(s, j, make_addr(8'h50, 8 * j, 0), make_addr(8'h50, 8 * j + 7, 16'hFFFF), 0, 0,
                    CTRL_ENABLE | CTRL_READS | CTRL_WRITES);
      spread = {$urandom, $urandom};
      trig_must_stay_low = 1'b1;

      // each stage selection splits the entries on one bit of the entry number
      selection = '{16'h5555, 16'h3333, 16'h0F0F, 16'h00FF};
      word = 0;

      // Phases: full mask on the value, full mask on its complement, then a
      // partial mask and its complement. Group g flips word bit g, the last none.
      for (int phase = 0; phase < 4; phase++) begin
        case (phase)
          0, 1: mask = '1;
          2: mask = spread;
          default: mask = ~spread;
        endcase
        for (int s = 0; s < SLICES; s++)
          set_entry(s, 0, make_addr(8'h50, 0, 0), make_addr(8'h50, 8'hFF, 16'hFFFF),
                    phase == 1 ? ~value[s] : value[s], mask, CTRL_ENABLE | CTRL_READS | CTRL_WRITES);
        set_stage(0, 16'hFFFF, 6'h3F, selection[phase]);
        arm(0);
        counted = 0;
        for (int g = 0; g <= 64; g++) begin
          high[0] = 1 + g % (n_entries - 1);
          high[1] = 1 + (g + 1) % (n_entries - 1);
          for (int s = 0; s < SLICES; s++)
            for (int l = 0; l < 2; l++) begin
              target = (phase == 1 ? ~value[s] : value[s]) ^ (g < 64 ? 64'h1 << g : 64'h0);
              add_word(4 * s + l, compare_addr(l, high[l], word), l == 0 || g % 2 == 0, target);
              word++;
            end
          fire(t);
          foreach (group_hits[i])
            if (stage_selects(0, group_hits[i]))
              counted++;
          wait_cycles(6);
        end
        wait_cycles(20);
        reg_expect(stage_reg(0, STAGE_COUNT), counted,
                   $sformatf("STAGE_COUNT(0) with entry selection %04h, phase %0d", selection[phase], phase));
      end
    endtask

    // Each stage in turn is made active by single hits on the stages before it,
    // and then counts hits on every entry from both lanes of every slice.
    task selection_sweep();
      bit [5:0] select[6];
      bit [15:0] entries[6];
      int lane_entry;
      longint t;
      select = '{6'h3F, 6'h3F, 6'h3F, 6'h3F, 6'h05 | SELECT_READS, 6'h0A | SELECT_WRITES};
      entries = '{16'h5555, 16'h3333, 16'h0F0F, 16'h00FF, 16'hFFFF, 16'hFFFF};

      // entry e takes page high e of memory 0x50, and nothing else
      for (int s = 0; s < SLICES; s++) begin
        for (int l = 0; l < 2; l++)
          mark(s, 8'h50, page_on_bank(8'h50, l, 0));
        set_entry(s, 0, make_addr(8'h50, 0, 0), make_addr(8'h50, 8'h07, 16'hFFFF), 0, 0,
                  CTRL_ENABLE | CTRL_READS | CTRL_WRITES);
      end
      flush_bitmap();
      trig_must_stay_low = 1'b1;

      for (int k = 0; k < 4; k++)
        for (int pattern = 0; pattern < 6; pattern++) begin
          for (int opening = 0; opening < k; opening++)
            set_stage(opening, 1, 6'h3F, 16'hFFFF);
          set_stage(k, 16'hFFFF, select[pattern], entries[pattern]);
          arm(3);
          for (int opening = 0; opening < k; opening++) begin
            add_word(0, compare_addr(0, $urandom_range(n_entries - 1), $urandom), 1'b0, {$urandom, $urandom});
            fire(t);
            sequencer_cycle(group_hits);
            wait_cycles(10);
          end
          for (int e = 0; e < n_entries; e++) begin
            for (int s = 0; s < SLICES; s++)
              for (int l = 0; l < 2; l++) begin
                lane_entry = (e + l * (s + 1)) % n_entries;
                add_word(4 * s + l, compare_addr(l, lane_entry, $urandom), (e + l + s) % 2 == 1,
                         {$urandom, $urandom});
              end
            fire(t);
            sequencer_cycle(group_hits);
            wait_cycles(4);
          end
          wait_cycles(12);
          expect_sequencer_state($sformatf("stage %0d counting with selection %02h and entries %04h", k,
                                           select[pattern], entries[pattern]));
        end
    endtask

    // FLOW CONTROL
    function bit [31:0] credit_addr(int p, int n);
      return make_addr(8'h60, page_on_bank(8'h60, 2 * (p % 4), $urandom_range(31)), 16'(n));
    endfunction

    // every event of slice s on memory 0x70 + s is a write hit
    task write_hit_setup();
      int m;
      for (int s = 0; s < SLICES; s++) begin
        m = 8'h70 + s;
        traffic_memory[s].delete();
        traffic_memory[s].push_back(m);
        for (int b = 0; b < BANKS; b++)
          bitmap_want[s][b * 256 + m] = 32'hFFFF_FFFF;
      end
      flush_bitmap();
      for (int s = 0; s < SLICES; s++)
        set_entry(s, 0, make_addr(8'h70 + s, 0, 0), make_addr(8'h70 + s, 8'hFF, 16'hFFFF), 0, 0,
                  CTRL_ENABLE | CTRL_WRITES);
    endtask

    task test_credits();
      watchdog_cycles = 60000;
      init_run();
      flow_control();
    endtask

    // starts with the taps idle and the trace drained
    task flow_control();
      longint first;
      longint last;
      longint earlier[PORTS];
      longint start;
      longint start_transfers[SLICES];
      longint start_records[SLICES];
      longint outstanding;

      // Short bursts from a full count of credits, each port on its own bank.
      // Memory 0x60 is not marked, so no event holds a log place for long.
      for (int k = 1; k <= 7; k++) begin
        for (int p = 0; p < PORTS; p++) begin
          earlier[p] = transfers[p];
          for (int i = 0; i < k; i++)
            add(p, credit_addr(p, 16 * k + i), 8'($urandom_range(255)), {$urandom, $urandom});
        end
        burst_fire(first, last);
        for (int p = 0; p < PORTS; p++)
          if (transfers[p] - earlier[p] != k || last_tap[p] != first + k - 1)
            fail($sformatf("port %0d: burst of %0d from full credit took cycles %0d to %0d", p, k, first,
                           last_tap[p]));
        wait_cycles(QUIET + $urandom_range(8, 2));
      end

      // a long stream per port on its own bank: the refill time of 5 is within the 7 credits
      for (int p = 0; p < PORTS; p++) begin
        earlier[p] = transfers[p];
        for (int i = 0; i < 300; i++)
          add(p, credit_addr(p, 256 + i), 8'($urandom_range(255)), {$urandom, $urandom});
      end
      burst_fire(first, last);
      for (int p = 0; p < PORTS; p++)
        if (transfers[p] - earlier[p] != 300 || last_tap[p] != first + 299)
          fail($sformatf("port %0d: stream of 300 on its own bank took cycles %0d to %0d", p, first, last_tap[p]));
      wait_cycles(QUIET + 8);

      // Write hits on every port. The trace saturates, the log FIFOs fill, and
      // credits are held. Transferred events that have not left as records
      // hold log places, and a slice has 66 of them.
      write_hit_setup();
      count_every_hit();
      all_hits_lo = 0;
      all_hits_hi = 0;
      clear_stalls();
      for (int s = 0; s < SLICES; s++) begin
        start_transfers[s] = slice_transfers[s];
        start_records[s] = slice_records[s];
      end
      for (int p = 0; p < PORTS; p++)
        ready_low_seen[p] = 1'b0;
      write_pct = 100;
      sticky_pct = 100;
      random_traffic(100);
      start = cyc;
      while (cyc < start + 1500) begin
        @(negedge clk);
        for (int s = 0; s < SLICES; s++) begin
          // allow for records between the pop and the trace output
          outstanding = (slice_transfers[s] - start_transfers[s]) - (slice_records[s] - start_records[s]);
          if (outstanding > 66 + 8) begin
            fail($sformatf("slice %0d has %0d write hits taken and not yet on the trace, places are 66", s,
                           outstanding));
            start_transfers[s] = slice_transfers[s];
            start_records[s] = slice_records[s];
          end
        end
        if (cyc == start + 300) begin
          window_trace = 0;
          window_cycles = 0;
          window_on = 1'b1;
        end
      end
      window_on = 1'b0;
      note($sformatf("log full: trace busy in %0d of %0d cycles", window_trace, window_cycles));
      if (window_trace != window_cycles)
        fail($sformatf("trace output idle in %0d cycles while every slice had records", window_cycles - window_trace));
      for (int p = 0; p < PORTS; p++)
        if (!ready_low_seen[p])
          fail($sformatf("port %0d never lost tap_ready while its write hits outran the trace", p));
      // the lanes are still held while the counters are read
      for (int s = 0; s < SLICES; s++)
        reg_expect_range(slice_reg(s, STALLS), 1, cyc - start + 500, $sformatf("slice %0d STALLS with the log full", s));
      drain();
      for (int s = 0; s < SLICES; s++)
        check_counters(s);
      check_stage_count();
    endtask

  endclass

  Bench tb;

  always @(negedge clk)
    if (tb != null) begin
      tb.core_tick();
      tap_valid = tap_valid_drive;
      tap_addr = tap_addr_drive;
      tap_be = tap_be_drive;
      tap_wdata = tap_wdata_drive;
      tap_rdata = tap_rdata_drive;
      scan_en = scan_en_drive;
      test_mode = test_mode_drive;
    end

  always @(negedge reg_clk)
    if (tb != null)
      tb.reg_tick();

  initial begin
    tb = new();
    tb.main();
  end

endmodule
