package wpf_tb_pkg;

  localparam int PORTS = 16;
  localparam int SLICES = 4;
  localparam int BANKS = 8;
  localparam int MAX_ENTRIES = 16;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // TOP REGISTERS
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h001;
  localparam bit [11:0] REG_TRIG_CTRL = 12'h002;
  localparam bit [11:0] REG_TIME_LO = 12'h004;
  localparam bit [11:0] REG_TIME_HI = 12'h005;
  localparam bit [31:0] ID_VALUE = 32'h5750_4601;

  localparam int STAGE_TARGET = 0;
  localparam int STAGE_SELECT = 1;
  localparam int STAGE_ENTRIES = 2;
  localparam int STAGE_COUNT = 3;

  // SLICE REGISTERS
  localparam bit [8:0] SLICE_STATUS = 9'h000;
  localparam bit [8:0] BITMAP_INDEX = 9'h001;
  localparam bit [8:0] BITMAP_DATA = 9'h002;
  localparam bit [8:0] EVENTS = 9'h004;
  localparam bit [8:0] MARKED = 9'h005;
  localparam bit [8:0] HITS = 9'h006;
  localparam bit [8:0] STALLS = 9'h007;

  localparam int WATCH_LO = 0;
  localparam int WATCH_HI = 1;
  localparam int WATCH_VALUE_LO = 2;
  localparam int WATCH_VALUE_HI = 3;
  localparam int WATCH_MASK_LO = 4;
  localparam int WATCH_MASK_HI = 5;
  localparam int WATCH_CTRL = 6;

  localparam bit [2:0] CTRL_ENABLE = 3'b001;
  localparam bit [2:0] CTRL_READS = 3'b010;
  localparam bit [2:0] CTRL_WRITES = 3'b100;

  localparam bit [5:0] SELECT_READS = 6'h10;
  localparam bit [5:0] SELECT_WRITES = 6'h20;

  function automatic bit [11:0] stage_reg(int k, int field);
    return 12'h010 + 12'(4 * k + field);
  endfunction

  function automatic bit [11:0] slice_reg(int s, bit [8:0] local_addr);
    return {1'b1, 2'(s), local_addr};
  endfunction

  function automatic bit [11:0] watch_reg(int s, int e, int field);
    return slice_reg(s, 9'h040 + 9'(8 * e + field));
  endfunction

  // ADDRESS SPLIT AND BANK HASH
  function automatic int bank_of(bit [31:0] addr);
    return int'(addr[18:16] ^ addr[26:24]);
  endfunction

  function automatic int bank_word_of(bit [31:0] addr);
    return int'(addr[31:24]);
  endfunction

  function automatic int page_bit_of(bit [31:0] addr);
    return int'(addr[23:19]);
  endfunction

  // bitmap index as BITMAP_INDEX holds it: bank in [10:8], word in [7:0]
  function automatic int bitmap_index_of(bit [31:0] addr);
    return bank_of(addr) * 256 + bank_word_of(addr);
  endfunction

  function automatic bit [7:0] page_on_bank(int memory, int bank, int high);
    return {5'(high), 3'(bank) ^ 3'(memory)};
  endfunction

  function automatic bit [31:0] make_addr(int memory, int page, int word);
    return {8'(memory), 8'(page), 16'(word)};
  endfunction

  // WATCH ENTRY MATCH
  function automatic bit [63:0] merge_word(bit [7:0] be, bit [63:0] wdata, bit [63:0] prior);
    bit [63:0] word;
    for (int b = 0; b < 8; b++)
      word[8*b +: 8] = be[b] ? wdata[8*b +: 8] : prior[8*b +: 8];
    return word;
  endfunction

  // regs holds LO, HI, VALUE_LO, VALUE_HI, MASK_LO, MASK_HI, CTRL
  function automatic bit entry_matches(bit [31:0] regs[7], bit [31:0] addr, bit [7:0] be,
                                       bit [63:0] wdata, bit [63:0] prior);
    bit [63:0] word;
    bit [63:0] value;
    bit [63:0] mask;
    bit is_write;
    is_write = be != 8'd0;
    if (!regs[WATCH_CTRL][0])
      return 1'b0;
    if (is_write ? !regs[WATCH_CTRL][2] : !regs[WATCH_CTRL][1])
      return 1'b0;
    if (addr < regs[WATCH_LO] || addr > regs[WATCH_HI])
      return 1'b0;
    word = is_write ? merge_word(be, wdata, prior) : prior;
    value = {regs[WATCH_VALUE_HI], regs[WATCH_VALUE_LO]};
    mask = {regs[WATCH_MASK_HI], regs[WATCH_MASK_LO]};
    return ((word ^ value) & mask) == 64'd0;
  endfunction

  // SUSTAINED LATENCY CASES
  // Tap to trig_out on one slice without bank contention, counted from the
  // last event's transfer. The bounds are the burst latencies of the
  // specification (Pipeline and latency), so a longer one is a regression.
  typedef struct packed {
    int ports;                         // ports of the slice, each with one event a cycle
    bit write;                         // write hits, else marked reads
    int cycles;
    int bound;
  } latency_case_t;

  localparam int LATENCY_CASES = 26;
  localparam latency_case_t LATENCY_TABLE[LATENCY_CASES] = '{
    '{4, 1'b0, 1, 9}, '{4, 1'b0, 2, 10}, '{4, 1'b0, 3, 11}, '{4, 1'b0, 4, 12}, '{4, 1'b0, 5, 13},
    '{4, 1'b0, 6, 14}, '{4, 1'b0, 8, 16}, '{4, 1'b0, 12, 20}, '{4, 1'b0, 24, 20},
    '{2, 1'b1, 1, 8}, '{2, 1'b1, 2, 9}, '{2, 1'b1, 3, 10}, '{2, 1'b1, 4, 11}, '{2, 1'b1, 6, 13},
    '{2, 1'b1, 8, 15}, '{2, 1'b1, 12, 19}, '{2, 1'b1, 20, 24}, '{2, 1'b1, 32, 24},
    '{4, 1'b1, 1, 10}, '{4, 1'b1, 2, 13}, '{4, 1'b1, 3, 16}, '{4, 1'b1, 4, 19}, '{4, 1'b1, 6, 25},
    '{4, 1'b1, 8, 31}, '{4, 1'b1, 12, 40}, '{4, 1'b1, 24, 40}
  };

  // BENCH RECORDS
  typedef struct {
    int        port;
    longint    cycle;                  // bench edge count of the tap transfer
    bit [31:0] addr;
    bit [7:0]  be;
    bit [63:0] wdata;
    bit [63:0] prior;
  } tap_event_t;

  typedef struct {
    tap_event_t ev;
    bit [15:0]  entries;               // entries its record may carry
    bit         optional;              // free outcome, the record may be absent
  } expect_t;

  typedef struct {
    bit [255:0] data;
    longint     cycle;
  } trace_t;

  typedef struct {
    bit [31:0] addr;
    bit [7:0]  be;
    bit [63:0] wdata;
    longint    not_before;
  } offer_t;

  typedef struct {
    int        slice_index;
    bit        is_bitmap;
    int        index;                  // bitmap index, or 8 * entry + field
    bit [31:0] old_value;
    bit [31:0] new_value;
    longint    requested;
    longint    acknowledged;
  } change_t;

  typedef struct {
    int slice_index;
    int entry;
    bit is_write;
  } hit_t;

  function automatic string event_text(tap_event_t ev);
    return $sformatf("port %0d tap cycle %0d addr %08h be %02h wdata %016h prior %016h",
                     ev.port, ev.cycle, ev.addr, ev.be, ev.wdata, ev.prior);
  endfunction

  function automatic string record_text(bit [255:0] r);
    return $sformatf("ts %0d port %0d entry %0d be %02h addr %08h wdata %016h prior %016h seq %0d",
                     r[47:0], r[51:48], r[55:52], r[63:56], r[95:64], r[159:96], r[223:160], r[255:224]);
  endfunction

endpackage
