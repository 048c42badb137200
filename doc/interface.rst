Physalis-WPF interface
======================

This is what the ports and registers of ``wpf_top`` show, and what the
``wpf_slice`` partition offers the top. Function and timing behind them are in
*Physalis-WPF specification*.

Top ports
---------

Buses are flat packed vectors. Port p of a per-port bus owns bits
[W*p+W-1 : W*p], where W is the field width.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz (100 MHz in shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz; may stop between accesses once the
       register port has been reset
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``tap_valid``
     - in
     - 16
     - clk
     - event offered, one bit per port
   * - ``tap_ready``
     - out
     - 16
     - clk
     - event taken at an edge where valid and ready are both 1
   * - ``tap_addr``
     - in
     - 16 x 32
     - clk
     - address (memory ID in [31:24])
   * - ``tap_be``
     - in
     - 16 x 8
     - clk
     - byte enables, all low for a read
   * - ``tap_wdata``
     - in
     - 16 x 64
     - clk
     - write data
   * - ``tap_rdata``
     - in
     - 16 x 64
     - clk
     - prior contents, one cycle after the transfer
   * - ``trace_valid``
     - out
     - 1
     - clk
     - a record is on ``trace_data`` in this cycle
   * - ``trace_data``
     - out
     - 256
     - clk
     - log record
   * - ``trig_out``
     - out
     - 1
     - clk
     - trigger, high from the completion of the last stage until re-armed
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - four-phase request
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is 1
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 1 in shift
   * - ``scan_in``
     - in
     - 11
     -
     - chains 0-7 run through slices 0-3 (two each), 8-9 top core, 10 register port
   * - ``scan_out``
     - out
     - 11
     -
     - chain outputs

``scan_out`` is defined only in shift mode and is not sampled in functional
mode, where it follows the last flop of its chain.

``rst_n`` and ``reg_rst_n`` are sampled by synchronizers on their own clocks,
so each must be held low across at least two rising edges of that clock
(``clk`` for ``rst_n``, ``reg_clk`` for ``reg_rst_n``). A shorter pulse may
be missed, and the logic behind it then starts from whatever state it
powered up in.

Tap transfer
^^^^^^^^^^^^

An event transfers at a rising edge of ``clk`` where ``tap_valid[p]`` and
``tap_ready[p]`` are both 1. The prior contents of the addressed word are on
``tap_rdata`` at the next rising edge, whatever ``tap_valid`` does then.
``tap_ready`` is a registered output. It is 1 only while the port holds a
credit, the core is out of reset and the banks are clear. The fabric may hold
``tap_valid`` high with ready low, and may drop ``tap_valid`` at any time.

A port holds at most 7 events that have transferred and whose lookup has not
been granted. The filter never drops an event that it has taken, except by a
core reset.

Trace output
^^^^^^^^^^^^

One record is on ``trace_data`` in each cycle in which ``trace_valid`` is 1.
There is no back-pressure. The record format is in the specification.

Records of one slice arrive in increasing sequence number, without a gap,
starting at 0 after a core reset. Records of one port arrive in tap order.
The interleaving of slices is free.

Trigger
^^^^^^^

``trig_out`` is registered. It rises at the edge after the last stage
completes and holds until the sequencer is armed again. For an event that
meets no other event on its way, it rises 8 cycles after the transfer of the
event whose hit completes the last stage.

Without bank contention it rises at most 10 cycles after that transfer for a
single cycle of up to four marked events in a slice, for two cycles of four
marked reads, and for up to three cycles of two write hits. It takes more than
10 cycles, which misses the requirement, for four marked reads a cycle over
three cycles or more, two write hits a cycle over four cycles or more, and
four write hits a cycle over two cycles or more. The figures are in
*Physalis-WPF specification*, section "Pipeline and latency".

South-edge pin order
--------------------

The south-edge pins run from west to east in this order. For each port p the
fields are contiguous and each field runs from its LSB to its MSB:

1. ports 0 to 7, each as ``tap_valid[p]``, ``tap_ready[p]``,
   ``tap_addr[32p]`` to ``tap_addr[32p+31]``, ``tap_be[8p]`` to
   ``tap_be[8p+7]``, ``tap_wdata[64p]`` to ``tap_wdata[64p+63]``,
   ``tap_rdata[64p]`` to ``tap_rdata[64p+63]`` (170 pins a port);
2. ``trace_valid``, then ``trace_data[0]`` to ``trace_data[255]``;
3. ports 8 to 15 as for ports 0 to 7.

That is 2,977 pins. The north edge carries ``trig_out``, the register port, the
clocks and the resets, and the scan ports sit on the west and east edges.

Register map
------------

Registers are 32 bits and addressed by word. ``reg_addr[11]`` = 0 selects the
top block, and ``reg_addr[11]`` = 1 selects slice ``reg_addr[10:9]`` at local
address ``reg_addr[8:0]``. An unmapped address reads 0 and ignores writes.
Fields not listed read 0.

Top block
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x57504601
   * - 0x001
     - STATUS
     - RO
     - [0] all banks clear, [1] ``trig_out``, [2] armed, [4:3] active stage
       (while not armed, the stage that was active last, 0 after reset)
   * - 0x002
     - TRIG_CTRL
     - RW
     - [0] write 1 to arm (reads 1 while armed), [2:1] last stage
   * - 0x004
     - TIME_LO
     - RO
     - timestamp [31:0]; a read also captures [47:32] into TIME_HI
   * - 0x005
     - TIME_HI
     - RO
     - timestamp [47:32] as captured by the last TIME_LO read
   * - 0x010 + 4k
     - STAGE_TARGET(k)
     - RW
     - [15:0] hits that complete stage k (0 acts as 1)
   * - 0x011 + 4k
     - STAGE_SELECT(k)
     - RW
     - [3:0] slice mask, [4] reads, [5] writes
   * - 0x012 + 4k
     - STAGE_ENTRIES(k)
     - RW
     - [15:0] watch entry mask
   * - 0x013 + 4k
     - STAGE_COUNT(k)
     - RO
     - [15:0] hits counted by stage k since it became active

Slice s (base 0x800 + 0x200 s)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - local address
     - name
     - access
     - fields
   * - 0x000
     - STATUS
     - RO
     - [0] banks clear
   * - 0x001
     - BITMAP_INDEX
     - RW
     - [10:8] bank, [7:0] word
   * - 0x002
     - BITMAP_DATA
     - RW
     - the bank word at BITMAP_INDEX; each access then adds 1 to BITMAP_INDEX
   * - 0x004
     - EVENTS
     - RO, write clears
     - lookups granted
   * - 0x005
     - MARKED
     - RO, write clears
     - lookups that found their bit set
   * - 0x006
     - HITS
     - RO, write clears
     - compares that hit
   * - 0x007
     - STALLS
     - RO, write clears
     - cycles in which the slice withholds a credit of any port, or the
       lanes were held for staging room
   * - 0x040 + 8e
     - WATCH_LO(e)
     - RW
     - lowest address of entry e
   * - 0x041 + 8e
     - WATCH_HI(e)
     - RW
     - highest address
   * - 0x042 + 8e
     - WATCH_VALUE_LO(e)
     - RW
     - value [31:0]
   * - 0x043 + 8e
     - WATCH_VALUE_HI(e)
     - RW
     - value [63:32]
   * - 0x044 + 8e
     - WATCH_MASK_LO(e)
     - RW
     - mask [31:0]
   * - 0x045 + 8e
     - WATCH_MASK_HI(e)
     - RW
     - mask [63:32]
   * - 0x046 + 8e
     - WATCH_CTRL(e)
     - RW
     - [0] enable, [1] reads, [2] writes

Entries e from 0 to ``WATCH_ENTRIES`` - 1 exist (6 in this build). Counters
wrap at 2^32. A write to a counter clears it, and an increment in the same
cycle is lost. A write to TRIG_CTRL with bit 0 clear changes only the last
stage, at once. A last stage below the active one makes the sequencer trigger
when the active stage completes. STATUS bit 1 shows ``trig_out`` as driven at
the pin.

To mark the page (m, g) of a slice, set bit g[7:3] of word m in bank
g[2:0] XOR m[2:0].

Register port handshake
-----------------------

1. The requester sets ``reg_we``, ``reg_addr`` and ``reg_wdata``, then raises
   ``reg_req``, and holds all of them until ``reg_ack`` is 1.
2. The filter performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is 1. A write has taken effect by
   then.
3. The requester drops ``reg_req``.
4. The filter drops ``reg_ack``. The next request may start once ``reg_ack``
   is 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - bitmap write and a lookup on the same bank
     - The write takes the bank first and the lookup waits one cycle. A lookup
       granted after the write's bank cycle sees the new word. For events that
       transfer while the write is in flight the outcome is free: software
       sees the write in effect once ``reg_ack`` rises, and every event that
       transfers after that sees it.
   * - watch-entry write while a lane compares
     - The compare uses the entry as it stands at the start of its cycle. Each
       register word changes at one edge, so software disables an entry
       (WATCH_CTRL) before it changes the entry's other words. Events that
       transfer after ``reg_ack`` of the last write see the new entry.
   * - two lanes hit in one cycle
     - Both hits are reported in that cycle. Lane 0 holds the older event, and
       its record takes the lower sequence number.
   * - several hits at the sequencer in one cycle
     - They all count for the stage active at the start of the cycle. Hits
       beyond its target are dropped.
   * - two ports on one bank in one cycle
     - The bank's round-robin arbiter grants one, and the other waits. The
       order of their records is the grant order.
   * - register request across a core reset
     - A request that the core has not performed when the synchronized
       ``rst_n`` asserts is held, performed once after the core is out of
       reset and the banks are clear, and then acknowledged. An access that
       the core performed before that is still acknowledged, at most three
       ``reg_clk`` edges after the synchronized assertion, and the reset
       undoes what it wrote. A read acknowledged this way returns the value
       from before the reset.
   * - register port reset during an access
     - The handshake is dropped. The core completes an access it had started,
       and no acknowledge is given for it.
   * - core reset during traffic
     - ``tap_ready``, ``trace_valid`` and ``trig_out`` fall at the second edge
       at which ``rst_n`` is sampled low, and stay low until the core is out
       of reset and the banks are clear. Events and records in flight are
       discarded, and no value from before the reset comes out.

Slice ports
-----------

Every input goes to a flop at the pin and every output comes from one. The
exceptions are ``scan_en`` and ``test_mode``, which go straight to the scan
flops, the clock gates and the macro enables.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's distribution, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - scan chains
   * - ``tap_valid``
     - in
     - 4
     - event valid, local ports 0-3
   * - ``tap_addr``, ``tap_be``, ``tap_wdata``
     - in
     - 4 x (32, 8, 64)
     - event fields, with ``tap_valid``
   * - ``tap_rdata``
     - in
     - 4 x 64
     - prior contents, one cycle after their event
   * - ``tap_credit``
     - out
     - 4
     - one credit returned per port per pulse
   * - ``time_in``
     - in
     - 48
     - timestamp count, aligned with the taps
   * - ``log_push``
     - out
     - 1
     - a record was written into the log FIFO
   * - ``log_pop``
     - in
     - 1
     - read the oldest record, raised only for a record whose ``log_push``
       has been seen
   * - ``log_valid``, ``log_data``
     - out
     - 1, 256
     - the popped record, 3 cycles after ``log_pop``; port[3:2] reads 0, and
       the merge writes the slice index; a pop of an empty FIFO is ignored
   * - ``hit_valid``, ``hit_entry``, ``hit_write``
     - out
     - 2, 2 x 4, 2
     - one hit per lane; ``hit_write`` is 1 when the hit is of a write, and
       the entry reads 0 without a hit
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 9, 32
     - register access, ``cfg_req`` one cycle long
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - access done, one cycle long, with read data (0 for a write); 3 cycles
       after ``cfg_req``, 4 for BITMAP_DATA; an access that arrives during
       the clear is performed after it
   * - ``clear_done``
     - out
     - 1
     - the bank clear engine has finished

The spine edge carries them from south to north in this order: taps by port
(valid, address, byte enables, write data, prior contents), credits, log,
timestamp, hits, configuration, then ``clear_done``, ``rst_n`` and the scan
ports. ``clk`` enters at the middle of the edge.
