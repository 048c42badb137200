Slice floorplan
===============

The slice ``wpf_slice`` is hardened once and placed four times. We build the
west copy, whose spine edge is the east edge, and the east copies use the same
abstract mirrored MY. Every signal enters and leaves on the spine edge. The
taps land on pin registers and port queues along that edge, the crossbar and
the bank arbiters sit below the bitmap banks, which stand in a row along the
north edge, and the lookups come back down into the marked queue, the lanes
and the entries in the middle. Write hits become records in the log RAMs at
the south-west corner, and ``log_data`` returns from there to the spine edge.

The scripts are ``flow/slice/*.tcl``, one for each stage, and the numbers
below are set once in ``flow/slice/plan.tcl``.

Outline
-------

We size the core from the trial synthesis of the full slice (six watch
entries) at 53% utilization, counting cells, taps and macros over the core as
the sign-off figure does.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells
     - 37,536 cells, 6,368 um2
   * - of which synthesis buffers
     - 3,219 cells, 235 um2 (removed before placement)
   * - logic without them
     - 6,133 um2
   * - allowance for placement (port buffers, repair)
     - 10%, to 6,746 um2
   * - taps and end caps
     - about 1,950 cells, 57 um2
   * - macros
     - 8 x 351.12 + 4 x 234.08 = 3,745 um2
   * - core at 53%
     - 19,900 um2, 141.1 um square
   * - core as built
     - 140.40 x 140.40 um (19,712 um2)
   * - die
     - 144.72 x 144.72 um

Both core sides and the core margin (2.16 um) are whole multiples of 2.16 um,
which is eight rows and 45 M4 tracks. A macro that is flush with the north or
south core edge then has its pins on M4 tracks. Placement grew the unbuffered
logic by 5%, and the placed slice comes to 52.1%. The check allows 50% to
56%.

Macros
------

All macros are flush with the core edges, because rows shorter than about
14 um beside a macro get no tap. The macro pins are on the west edge in R0,
on M4. Each row of macros is a set of facing pairs from the west core edge:
the west macro of a pair is mirrored (MY) so that both face their pins into a
channel between them, and the pairs stand back to back.

.. list-table::
   :header-rows: 1

   * - macros
     - row
     - x of the lower-left corners (um)
     - orientation
   * - banks 0 to 7 (fakeram7_256x32)
     - y = 100.56, flush north
     - 2.16, 17.00, 25.36, 40.20, 48.56, 63.40, 71.76, 86.60
     - MY, R0 alternating
   * - log RAMs 0 to 3 (fakeregfile_64x64)
     - y = 2.16, flush south
     - 2.16, 21.32, 29.68, 48.84
     - MY, R0 alternating

The bank row is 92.80 um long, which leaves 47.60 um of the north edge to the
pin logic in the north-east corner. The log row is 55.04 um long.

The channels carry only wires. We count the vertical tracks of a channel on
M3 (27.8 a um) and M5 (20.8 a um) and use 60% of them, so 29 tracks a um,
the rest going to pin access and the supply straps.

- A bank has 74 signal nets (32 write data, 32 read data, 8 address, the write
  and chip enables) and the clock. A pair needs 149 tracks, 5.1 um, and the
  channel is 6.48 um.
- A log RAM has 142 signal nets (64 read data, 64 write data, two addresses of
  six bits, two enables). Its 64 mask pins are tied high by one tie cell, so
  they share one net, and both clock pins take ``clk``. A pair needs 287
  tracks, 9.9 um, and the channel is 10.80 um.

Rows stop 1.08 um (four rows) short of every macro, and the supply rails stop
at the same halo. The row stubs left in the channels are narrower than 14 um
and are removed, so no cell can land in a channel. Tap cells
(TAPCELL_ASAP7_75t_L) stand every 25 um along the rows, with one at each row
end.

Pins
----

All 1,083 signal pins and ``clk`` are on the east edge, in the order of the
interface document (section *Slice ports*): taps by port, credits, log,
timestamp, hits, configuration, then ``clear_done``, ``rst_n`` and the scan
ports. Each bus runs from its least significant bit, and each tap field is
taken for one port at a time. ``clk`` takes the middle slot, on M6.

- The pins are spread evenly from 2.16 um above the south die edge to 2.16 um
  below the north one, 0.130 um apart on average.
- They alternate between M4 and M6, so each layer has a pin every 0.26 um
  (5.4 M4 or 4.1 M6 tracks). Each pin is on a track of its layer, at least two
  tracks from the last pin on that layer.
- A pin is 0.24 um long and as wide as the layer's minimum wire.

The pins are found by name in the database and placed with ``place_pin``. The
order is kept in ``flow/slice/pin_order.tcl``, which the check reads too. MY
keeps the order from south to north, so the mirrored copies share the
abstract.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on the row boundaries
     - 0.018
     - 0.54 for each net
   * - M5
     - vertical straps
     - 0.12
     - 5.4 for each net
   * - M6
     - horizontal straps, the supply pins of the slice
     - 0.288
     - 5.4 for each net

The macros bring VDD and VSS out as horizontal M4 bars across their width,
which the M5 straps above them pick up. Every macro has at least one strap of
each net over it. The top reaches the M6 pins from M7.

Routing layers
--------------

The slice routes on M1 to M6 (signals M2 to M6, the clock M4 to M6), and the
top passes over it on M7 only. The limit is kept in the database by
``set_routing_layers`` at the floorplan, where the check reads it.

Placement
---------

Synthesis buffers are removed and each port gets a buffer of its own. Global
placement is timing- and routability-driven at a density of 0.60, followed by
``repair_design``, ``repair_timing`` on setup and detailed placement. Timing is
read at the slow corner (SS, 0.63 V, 100 C) with the derates and the 25 ps
setup uncertainty of the SDC, first from placement parasitics and then from a
global route.

Checks
------

``scripts/check_floorplan.tcl`` (run as ``scripts/check_floorplan.sh DB``)
holds the placed database to this plan and fails on any miss:

- utilization of 53% plus or minus 3 points,
- 8 banks along the north edge and 4 log RAMs along the south edge, each row
  from the west core edge in facing pairs (MY, R0) with the channels above,
  placed FIRM on the manufacturing grid,
- no row and no cell inside a channel or within the halo of a macro,
- every signal pin on the east edge, on M4 or M6, in the order above, with
  neighbouring pins on different layers and ``clk`` within 2 um of the middle,
- supply pins on M6 only, the routing limit at M6 and no shape above it, as
  the locked limits require,
- both scan chains' ports present, and every flop with a scan twin (no
  DFFHQx4).
