Physalis-WPF specification
==========================

Physalis-WPF is the design-memory watchpoint filter of the emulator compute
chip. It watches the 16 design-memory ports of the chip, looks every event up
in a watch bitmap, confirms marked events against watch entries held in flops,
logs write hits on a 256-bit trace output and drives a trigger. It is built in
ASAP7 at 1.2 GHz as one top level (``wpf_top``) around four copies of one
hardened partition (``wpf_slice``).

What the ports and registers show is given in the interface document
(*Physalis-WPF interface*). This note gives the function, the pipeline, the
memories, the clocks and resets, and the floorplan.

Event flow
----------

Each port offers one event per cycle on valid/ready. An event is a 32-bit
address, 64 bits of write data and 8 byte enables. The prior contents of the
addressed word (64 bits) follow one cycle after the transfer. An event with all
byte enables low is a read, and any other event is a write.

.. list-table:: Address fields
   :header-rows: 1

   * - field
     - bits
     - use
   * - memory ID
     - addr[31:24]
     - 256 design memories
   * - word
     - addr[23:0]
     - word within the memory
   * - page
     - addr[23:16]
     - 256 pages of 64K words per memory

The bitmap holds one bit for each (memory ID, page), which is 64K bits per
slice. Each slice keeps its own bitmap for its own four ports. The bitmap is
split over eight banks of 256 words of 32 bits. Following the XOR bank hashing
in *DRAM address mapping*, section "Better mappings", the bank bits are
combined with low row bits so that memories with equal page numbers spread
over the banks:

- bank = page[2:0] XOR memory ID[2:0]
- bank word = memory ID[7:0]
- bit within the word = page[7:3]

The map is a bijection, so every page has exactly one bit. An event is
*marked* when its bit is set. Only marked events reach the confirm lanes, so
software must set the page bit of every page that a watch range touches.

A marked event *hits* when an enabled watch entry matches all three fields:

- Address range: lo <= addr <= hi, unsigned, on the full 32-bit address.
- Masked value: ((word XOR value) AND mask) == 0. The word is the prior
  contents for a read. For a write it is the new word, the write data merged
  into the prior contents byte by byte where the byte enable is set.
- Access type: the entry's read bit for a read, its write bit for a write.

The lowest matching entry is reported. Every hit goes to the trigger
sequencer. A write hit also becomes a 256-bit log record on the trace output.
A read hit makes no record.

Units
-----

Slice (``wpf_slice``, one for each group of four ports):

- Port queues, one per port, credit flow control to the top.
- Bank hash, 4x8 crossbar and eight round-robin bank arbiters.
- Eight bitmap banks (fakeram7_256x32) behind a wrapper.
- Lookup pipeline. The payload travels beside the lookup. Unmarked events are
  dropped and marked events enter the marked queue (12 entries).
- Two confirm lanes, each comparing one marked event per cycle against all
  watch entries.
- ``WATCH_ENTRIES`` watch entries in flops, allowed 6 to 10. Trial synthesis
  gave 39,300 cells a slice with 8 entries, above the planned 25,000, so the
  slice is built with 6, the value nearest the plan.
- Log FIFO of 64 records on four fakeregfile_64x64 macros side by side, with a
  two-record staging buffer in front of it.
- Slice registers, counters and the bank clear engine.

Top (``wpf_top``):

- Tap capture in the south band: input registers, credit counters, registered
  ``tap_ready``.
- Tap transport: one register stage for each port in the spine.
- Log merge in the spine between the slice pairs.
- Hit collection and the four-stage trigger sequencer in the north band.
- The 48-bit timestamp counter.
- The register port with its four-phase crossing into the core clock, and the
  register block that drives the slices' configuration buses.
- Reset synchronizers and the reset distribution.

SRAMs, clock gates (ICGx1_ASAP7_75t_R) and synchronizers sit behind wrappers.
The shipped fakeregfile_64x64 simulation model has the ports of a single-port
RAM, so we keep our own model written from the macro's LEF and Liberty pins.

Pipeline and latency
--------------------

Edges are counted from the rising edge at which an event transfers at the tap
(edge 0).

.. list-table:: Idle pipeline
   :header-rows: 1

   * - edge
     - where
     - stage
   * - 0
     - top, south band
     - tap capture register (prior contents at edge 1)
   * - 1
     - top, spine
     - transport register
   * - 2
     - slice pins
     - input register, stamped; the port queue head
   * - 3
     - slice
     - arbitration and crossbar; the bank address is registered at the macro
   * - 4
     - slice
     - bit selected and registered with the payload and prior contents
   * - 5
     - slice
     - marked queue bypass into a confirm lane register
   * - 6
     - slice pins
     - compare, reduce over the entries, hit registered at the slice pins
   * - 7
     - top, north band
     - hit collection register
   * - 8
     - top, north edge
     - sequencer state and ``trig_out``

An event that meets no other event at a bank therefore raises ``trig_out`` at
edge 8, against the limit of 10 cycles. When all four ports of a slice bring
marked events in one cycle, the second pair waits one cycle for a lane and
takes 9. A lane takes a write as soon as one staging place is sure for it, so
of four write hits in one cycle the third takes 9 cycles and the fourth 10.
The tenth cycle was planned for an extra transport stage, so that stage can
only be added together with a deeper staging buffer.

The prior contents reach the slice one cycle behind the rest of their event.
They go through a second queue per port that is written and read one cycle
after the event queue, so they join their event at edge 4.

A bank conflict, or a queue that is still draining after one, is bank
contention. The requirement excludes bank contention and nothing else. Even
without it, the design misses the limit of 10 cycles for longer bursts in one
slice, for two reasons:

- The requirement fixes two confirm lanes, so a slice confirms at most two
  marked events a cycle. More wait in the marked queue, and each further
  cycle of them adds to the latency.
- The trace output takes one record a cycle for all four slices. Sustained
  write hits wait for log places, and then the taps wait for credits.

The table gives the latency from the transfer edge of the last event of a
burst to the edge at which ``trig_out`` rises. Each burst is in one slice and
meets no bank contention. Entry 0 is enabled for reads and writes over the
whole range, a page is marked in each bank, each port of the slice has banks
of its own, and stage 0 selects that slice with a target equal to the number
of events. Every figure above 10 is a miss of the requirement.

.. list-table:: Burst latency without bank contention
   :header-rows: 1

   * - events in each cycle
     - cycles of them
     - tap to ``trig_out`` (cycles)
   * - four marked reads
     - 1, 2, 3, 4, 5, 6, 8
     - 9, 10, 11, 12, 13, 14, 16
   * - four marked reads
     - 12 and more (the credits throttle the taps)
     - 20
   * - two write hits
     - 1, 2, 3, 4, 6, 8, 12
     - 8, 9, 10, 11, 13, 15, 19
   * - two write hits
     - 20 and more
     - 24
   * - four write hits
     - 1, 2, 3, 4, 6, 8
     - 10, 13, 16, 19, 25, 31
   * - four write hits
     - 12 and more
     - 40

Arbitration and crossbar
------------------------

The head of each port queue is its oldest stored event, or the input register
when the queue is empty. Each head requests the bank given by its hash. Bank
arbiter b grants one of the requesting ports per cycle in round-robin order,
starting after the port it granted last. Until its first grant after reset,
an arbiter starts from port 0. A register-port bitmap access on bank
b takes the bank cycle ahead of lookups, and the lookups for that bank wait one
cycle. Each port is granted at most once per cycle, so a slice performs up to
four lookups per cycle.

Grants stop for one cycle when the marked queue could overflow: when its
occupancy, the lookups in the bit-select stage and the marked events in the
payload stage add up to more than eight, no port is granted. The marked queue
has 12 entries, so the four lookups of one more cycle always fit.

Confirm lanes and log staging
-----------------------------

The marked queue accepts up to four events per cycle, in port order within one
cycle, and releases up to two per cycle, oldest first, into lanes 0 and 1. The
older event goes to lane 0. A lane compares in the cycle after it is loaded and
reports its hit at the slice pins at the next edge.

A write hit becomes a record in the staging buffer, lane 0's record ahead of
lane 1's when both hit in one cycle. The staging buffer writes one record per
cycle into the log FIFO. A lane takes a write as soon as one staging place is
sure for it. The decision is made from registered counts, so no path runs
from the compare into it. Room is reserved for every marked write, hit or
not. Lanes load in queue order, so a read waits for staging only when it
stands behind a held write.

Records of one slice reach the FIFO in the order of the marked queue, which
is the grant order. For one port that is tap order.

Flow control
------------

``tap_ready`` is a flop in the south band. Each port has a credit counter there,
loaded with the queue depth of 7 when the core leaves reset. A transfer spends
a credit. The slice returns a credit from a flop at its pin in the cycle in
which it grants an entry, and the credit reaches the band's counter and the
``tap_ready`` flop at the next edge.

Refill time. An entry granted at edge g returns its credit at edge g, the band
sees it at g+1, ``tap_ready`` is high for the edge g+2 transfer, and that event
can be granted at edge g+5. The queue depth must be at least this refill time
of 5 cycles for full throughput. With the extra transport stage it is 6, and a
register on the credit's way back would make it 7.

Throughput. On random pages a slice offers four lookups per cycle to eight
banks. The cycle model (model/throughput.py) gives 3.26 events per cycle per
slice whenever the depth is at least the refill time, 3.07 with 6 entries and
2.70 with 5 at a refill time of 7. We take 7 entries, which cover all three
cases. The target is 2.9 events per cycle per slice at a 10% pass rate.

Log space reservation
---------------------

An event that has been admitted must never wait for space in the log FIFO,
or a trace output that is saturated by other slices would hold up its trigger.
The slice therefore keeps a count of log places:

- The FIFO (64) and the staging buffer (2) give 66 places.
- Each outstanding credit (in the band's counter, in transit, or in a port
  queue) may become a record, and holds a place. There are 28 of them.
- Each event between its grant and its compare holds a place, and so does
  each record in staging or in the FIFO until the merge pops it.

When an entry is granted its credit is returned only while a place is spare.
Otherwise the credit is held in a per-port count and returned, in rotating
port order, as places come free. When places are short, each ration starts at
the port after the last one that the previous ration served, so the held
credits go round every port that holds one. Places come free when a lookup is
unmarked, when a compare finds no write hit, and when the merge pops a record.
After reset 38 places are spare, so a workload that keeps write hits under
one record per cycle over all slices never holds a credit.

Records and timestamps
----------------------

.. list-table:: Log record
   :header-rows: 1

   * - bits
     - field
   * - [47:0]
     - timestamp: the count of the cycle in which the event transferred
   * - [51:48]
     - port, 0 to 15
   * - [55:52]
     - watch entry that hit
   * - [63:56]
     - byte enables
   * - [95:64]
     - address
   * - [159:96]
     - write data as offered at the tap
   * - [223:160]
     - prior contents
   * - [255:224]
     - sequence number of the record within its slice

The timestamp counter is a 48-bit count of core cycles. It is zero after the
first rising edge at which the core is out of reset and counts up by one at
every edge after that. The time bus travels to each slice through the same
number of registers as the taps, so the slice's input register holds, beside
each event, the count of the edge at which that event transferred. The event
carries the low 16 bits of it as its stamp. When the record is written into
the log FIFO, the full value is rebuilt from the current count T as
T - ((T[15:0] - stamp) mod 65536).

This is exact while no event waits 65,536 cycles between its tap transfer and
its FIFO write. Every buffer ahead of the FIFO drains at least one event every
four cycles (a round-robin arbiter over four ports, one register access, the
lanes and staging at one record per cycle), and at most 7 + 8 + 12 + 2 + 2 =
31 events of a slice can stand ahead of an event, so the wait is below 200
cycles. Waiting in the FIFO for the trace output does not matter, since the
timestamp is already written.

Sequence numbers start at zero after reset and count each record of the slice
in FIFO order. The merge writes the slice's index into port[3:2].

Log merge and trace output
--------------------------

The merge in the spine keeps a count of ready records for each slice. A slice
pulses ``log_push`` when it writes a record into its FIFO. The merge pops one
slice per cycle, round robin among the slices whose count is not zero, and
places the record in the trace output register with ``trace_valid``. The trace
output has no back-pressure and carries at most one record per cycle. The order
of records from different slices is free. The order within one slice is its
sequence order.

Trigger sequencer
-----------------

The sequencer has four stages, 0 to 3, and a programmed last stage. Each stage
has a target count and a selection by slice, watch entry and access type. A hit
counts for a stage when its slice, its entry and its type are all selected.

- After reset the sequencer is idle and ``trig_out`` is low. Arming it clears
  ``trig_out``, makes stage 0 active and clears its count.
- In each cycle, every hit in the hit collection register that the active
  stage selects adds one to its count. Up to eight hits arrive per cycle.
- When the count reaches the target, the stage is complete. The next stage
  becomes active with a count of zero. Hits of the same cycle beyond the
  target are dropped, and count for no later stage.
- All hits of one cycle count only towards the stage that was active at the
  start of that cycle. Order means arrival at the hit collection register,
  not tap order.
- When the last stage completes, ``trig_out`` rises at the next edge and stays
  high, and the sequencer is idle until it is armed again.
- A target of 0 behaves as 1. A stage takes its target when it becomes
  active, so a target written while its stage is active counts from the next
  arming. A selection (STAGE_SELECT, STAGE_ENTRIES) takes effect at once, for
  the active stage too.
- Arming clears the counts of all four stages. A stage beyond the last one is
  never reached, because the sequencer stops when the last stage completes.

Registers and the register port
-------------------------------

The register port is a four-phase request/acknowledge port on ``reg_clk``,
asynchronous to ``clk``. Requests are brought into the core clock by two-flop
synchronizers, with address, write flag and data held stable by the protocol,
and the acknowledge goes back the same way. The read data are held in the core
until the acknowledge has been seen, and are registered into the ``reg_clk``
domain when it arrives. Each path across is bounded at one core period.

The register block in the core performs one access at a time. Slice registers
are reached over a configuration bus to each slice, flopped at both ends. A
bitmap access takes one bank cycle ahead of lookups.

The register map is in the interface document.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 0.833 ns (func), 10 ns (shift)
     - everything except the register-port front end
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - register port handshake

The core clock is the quarter rate of the DDR5-4800 trace channel, whose
38.4 GB/s take one 32-byte record per cycle.

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz and
``test_mode`` is held at 1. Each clock domain has its own scan chains. Clock
gates pass the clock while ``scan_en`` is 1. ``test_mode`` holds the chip
enables and write enables of all macros low, so that shifting leaves the
bitmap and the log unchanged.

``scan_en`` switches between shift and capture in every pattern, so the shift
constraints of both levels do not hold it constant. Its path from the port to
every SE pin and clock gate test enable is timed for setup and hold within the
10 ns shift period, with the input budget of the other ports (30% of the
period at the top, the slice's own input budget at the slice).

Resets:

- ``rst_n`` resets the core domain and ``reg_rst_n`` the register port. Each is
  sampled by a two-flop synchronizer on its own clock, for assertion as well as
  release, so every output changes only from a clock edge.
- The core logic uses synchronous resets, since the ASAP7 scan flops have none.
  The reset distribution has the same depth to every region, so the whole core
  enters and leaves reset at one edge.
- ``tap_ready``, ``trace_valid`` and ``trig_out`` fall at the edge at which the
  synchronized ``rst_n`` asserts (the second edge at which ``rst_n`` is sampled
  low). Each of them opens again only when both the synchronized ``rst_n`` and
  the reset of the region behind it are released. The region resets assert
  and release two edges after the synchronized ``rst_n``, so no port accepts a
  transfer or shows a value from before the reset while the logic behind it
  is in reset. Transfers accepted before the ports close are discarded by the
  reset.
- The core leaves reset three edges after the synchronized ``rst_n`` releases.
  The timestamp is 0 after that edge, and ``tap_ready`` rises 256 edges later.
  In between, the bank clear engine writes zeros into all 256 words of every
  bank, and ``tap_ready`` stays low until every slice has finished.
- A core reset clears the watch entries, the sequencer, the counters, the
  queues and the log. The bitmap is cleared by the clear engine.
- The core side of the register crossing (request synchronizer, acknowledge and
  read-data hold) is reset by ``reg_rst_n`` brought into ``clk``, not by
  ``rst_n``. A request that the core has not performed when the synchronized
  ``rst_n`` asserts is held, performed once after the core is out of reset and
  the banks are clear, and then acknowledged. An access that the core
  performed before that is still acknowledged, at most three ``reg_clk`` edges
  after the synchronized assertion, and the reset undoes what it wrote.
- ``reg_ack`` falls at the edge of ``reg_clk`` at which the synchronized
  ``reg_rst_n`` asserts. A reset of the register port alone drops its handshake
  and leaves core traffic running. An access that the core had already started
  completes in the core, and no acknowledge is given for it. A register port
  reset drops a request that waits across a core reset, and the request is not
  performed.

Scan
----

Full scan with clock gating. Plain flops are swapped for scan flops and
stitched by location in the flow, since scan replacement fails on ASAP7. The
scan ports are declared in the RTL, and the scan outputs are tied low until
the chains are stitched. A slice has two chains. The top connects the eight
slice chains to its own scan ports, beside two chains of its own core flops
and one of ``reg_clk`` flops.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - use
   * - fakeram7_256x32
     - 8 per slice, 32
     - 8.36 x 42.0
     - bitmap banks, one read/write port
   * - fakeregfile_64x64
     - 4 per slice, 16
     - 8.36 x 28.0
     - log FIFO, one read and one write port on one clock

All 48 macros are inside the slices. Their pins are on one vertical edge on M4.
The kit gives typical views only, so their timing carries a 10% derate, and
every figure that rests on them is an estimate. The bank clock-to-output is
218 ps typical.

Each macro clock pin has a clock gate of its own (ICGx5_ASAP7_75t_R, which
drives the 25 fF pin). A bank's gate is open whenever the clear engine writes,
the register port addresses that bank or a queue head requests it, and a log
macro's read and write gates follow their port enables. At every rising edge of
``clk`` at which a chip enable (``ce_in``, ``ren_in`` or ``wen_in``) is high,
the clock pin of that macro port must rise as well.

Partitions and floorplan
------------------------

The die is a rectangle. An inverted T of top logic (south band, vertical
spine, thin north band) holds the four slices. Slice 0 is south-west, slice 1
north-west, slice 2 north-east and slice 3 south-east. The east slices are the
west ones mirrored about the spine (MY). The two slices of a pair stand at most
12 um apart.

Ports 0-3 go to slice 0, 4-7 to slice 1, 8-11 to slice 2 and 12-15 to slice 3.
The outer ports serve the near slices and the inner ports, which are closer to
the spine, the far ones.

Pin edges:

- South edge, west to east: ports 0 to 7, the trace output, ports 8 to 15.
  The order is written out in the interface document.
- North edge: ``trig_out``, the register port, the clocks and resets.
- West and east edges: scan ports.
- Slice: all signal pins on the spine edge, on M4 and M6, from south to north
  in the spine's order (taps by port, credits, log, timestamp, hits,
  configuration). The mirrored copies share one abstract.

Every slice input goes to a flop at its pin and every output comes from one.
The slice needs only a small part of the cycle at its boundary, and the top
has the rest for its wires, which differ between near and far slices. The
slice budgets are set from the worst of the four placed contexts.

Over a slice the top has only M7, which runs north and south, so every bus
that turns east or west does so in the band or the spine.

Sizes
-----

.. list-table:: First estimate, to be replaced by trial synthesis
   :header-rows: 1

   * - item
     - estimate
   * - slice flops
     - about 12,700 (queues 5,200, pins 1,800, lookup 1,300, marked queue and
       lanes 2,600, entries 1,560, staging and registers 250)
   * - slice macros
     - 3,745 um2
   * - top cells
     - 15,000, about 7,000 flops
   * - vertical tracks in the top
     - 34 per um (30% of M3, 70% of M5 and M7)
   * - spine
     - about 90 um wide (3,000 wires at its foot)
   * - south band
     - about 50 um high (1,370 wires turning into the spine from each half)

Power
-----

- Slice grid on M1/M2 rails and M5/M6 straps. Its pins are the M6 straps.
- Top grid on M1/M2 rails in its own rows, M5/M6 straps in the top regions,
  sparse M7 straps where M8 must reach the slices' M6, and an M8/M9 mesh.
- Feeds are bump sites on M9 on a 50 um grid for each rail. Each bump is the
  set of M9 strap points under its 16 um pad.
- The drop limit of 2.5% per rail is shared as 2.0% for the top and 0.5% for
  the slice, since the drops of the two levels add.
- Macro power is the specification's estimate of 1.5 mW a bank and 1.0 mW a
  log macro.
