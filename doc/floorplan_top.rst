Top floorplan
=============

The top level ``wpf_top`` is an inverted T of top logic with the four
hardened slices in its arms. A south band runs the full width of the die under
the slices, a vertical spine rises from its centre between the two slice
pairs, and a thin north band closes the die above them. Every slice faces the
spine with its signal pins, so all traffic between the top and a slice
crosses the spine edge of that slice. Over a slice the top routes on M7 only,
so every bus that turns east or west does so in the band or the spine.

Sizes
-----

All sizes are in um. The slice outline comes from the placed slice database
through its abstract, and the floorplan script reads it from there.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - set by
   * - slice outline
     - 144.72 x 144.72
     - slice floorplan
   * - die
     - 381.618 x 357.48
     - slices, spine, bands and margin
   * - core margin
     - 1.08 on every side
     - keeps straps off the edge pins
   * - south band
     - 50.76 of rows (core edge to y = 51.84)
     - 1,370 wires turning into the spine from each half
   * - spine
     - 90.018 wide
     - about 2,980 wires at its foot
   * - north band
     - 11.04 above the north slices
     - cell area of the north logic
   * - gap between the slices of a pair
     - 4.08
     - no top logic, at most 12

Track counts
------------

The top routes signals on M2 to M7. A vertical wire has M3, M5 and M7, and a
horizontal one M2, M4 and M6. We count 30% of M2 and M3, which the cells' own
pins crowd, and 70% of the upper layers, which leaves room for the grid and
for detours. With the pitches of the kit that gives 34 tracks per um in
either direction.

.. list-table::
   :header-rows: 1

   * - layers
     - tracks per um
     - share
     - usable per um
   * - M3 (vertical), M2 (horizontal)
     - 27.8
     - 30%
     - 8.3
   * - M5 (vertical), M4 (horizontal)
     - 20.8
     - 70%
     - 14.6
   * - M7 (vertical), M6 (horizontal)
     - 15.6
     - 70%
     - 10.9

Spine. Every tap bit rises through the foot of the spine, and the merged
trace record and the credits come down through it:

- 16 ports of 169 tap bits (valid, address, byte enables, write data, prior
  contents) give 2,704 wires,
- the trace record and its valid give 257,
- credits, resets and status give about 20.

That is about 2,980 wires, or 88 um at 34 tracks per um, so the spine is 90 um
wide. The log buses (1,024 bits) never reach the foot, because the merge
stands in the spine between the pairs.

South band. The eight ports of each half turn east or west towards the spine
inside the band: 8 x 169 tap bits, 8 credits and a few controls, about 1,370
wires. At 34 tracks per um that needs 40.5 um. The capture registers take a
strip of 10.8 um along the south edge, so the band has 50.76 um of rows and
its top edge is at y = 51.84, which is also on the 0.192 um grid of the slice
pins (below).

North band. The sequencer, the register port and the register block have
about 400 um2 of cells, and the north edge pins sit at the spine, so the band
is sized by area alone. 10.8 um of rows over the full width give about
3,200 um2 once the halos are taken off, about 13% full.

Pair gap. The slices of a pair are 4.08 um apart. Nothing of the top is
placed there, since the rows would be too short for taps, and no top wire
needs to cross it.

Slices
------

The corners of the slices are placed on a 0.192 um grid in y, the least
common multiple of the M4 and M6 pitches, so that the pins of every copy land
on the top's tracks. The east copies are the same abstract mirrored about the
spine (MY), which keeps the pin order from south to north.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - origin (x, y)
     - orientation
   * - ``u_slice0``
     - south-west
     - 1.08, 51.84
     - R0
   * - ``u_slice1``
     - north-west
     - 1.08, 200.64
     - R0
   * - ``u_slice2``
     - north-east
     - 235.818, 200.64
     - MY
   * - ``u_slice3``
     - south-east
     - 235.818, 51.84
     - MY

Rows are cut 1.08 um short of a slice in x and 2.16 um in y. The vertical halo
is over half the pair gap, so no row survives between the slices of a pair.

Pins
----

- South edge. The 2,977 pins run from west to east in the order that
  *Physalis-WPF interface*, section "South-edge pin order", states. They are
  spread evenly over the edge less 2 um at each corner (0.127 um a pin) and
  alternate between M5 and M7, each on the track of its layer nearest to its
  slot. ``scripts/check_pin_order.py`` checks a placed database against the
  order derived from that section.
- North edge. The register port, the clocks, the resets and ``trig_out``
  sit at the spine on M5 and M7 at 0.5 um, with ``clk`` at the centre of the
  die.
- West and east edges. Scan inputs, ``scan_en`` and ``test_mode`` enter at
  the west end of the band, and the scan outputs leave at its east end, on M4
  and M6 at 1 um.

Placement regions
-----------------

Hierarchical synthesis keeps the module names, so the groups below are
found by instance name.

.. list-table::
   :header-rows: 1

   * - instances
     - region
   * - ``u_band0`` to ``u_band3`` (capture, credits, ``tap_ready``)
     - fence, 10.8 um strip along the south edge under the pins of their ports
   * - ``u_trace``
     - fence, the same strip under the trace pins
   * - ``u_transport0`` to ``u_transport3``
     - band and spine rows, each register halfway along its run (below)
   * - ``u_merge``, ``u_timestamp``
     - spine rows, placed by the placer
   * - ``u_sequencer``, ``u_regblock``, ``u_regport``, ``u_reset``
     - north band and the head of the spine

Buffers from repair join the fence of their module only when repair has put
them inside it. The others drive long wires from the slice pins and stay
where repair put them, so the strip is kept low and the rest of the band
stays open to them. The fences are removed once placement is done, so that
the clock tree and later repair can use every row.

Transport registers. Each transport register is moved, after global
placement, halfway along the run from the band register that drives it to
the slice pin that it drives. The two wires then share the cycle, where the
placer had left the registers close to the band and the whole run on the
slice side. The driver and the pin are found by query through the
inverters and buffers in between. Where the halfway point falls on a slice
or its halo, the register goes to the spine edge of that slice or to the top
of the band, whichever is nearer, at the point that still halves the run.
The registers of the far slices therefore stand in columns along the spine
edges and those of the near slices along the top of the band.

Clock tree
----------

``clk`` enters at the centre of the north edge, and the tree is built over
the top registers alone. The slice clock pins are taken off the net while it
is built, because the tree builder would otherwise give the slices a macro
tree of their own. Each slice clock pin is then hung on the register tree
at the point whose arrival, plus the slice latency, equals the mean arrival
at the top registers. The slice latency is that of the slice's Liberty view
at the slow corner, midway between its early and late clock tree paths. A
BUFx12 placed beside the chosen tree buffer drives the wire to the pin.

The registers behind the tap, trace and trigger pins must lie within the
sign-off window of the mean arrival at every corner, since the port budgets
count from that mean. The clock tree stage reports their spread.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch
     - where
   * - M1, M2
     - 0.018
     - 0.54 (rails)
     - top rows
   * - M5
     - 0.12
     - 10.8, and 5.4 more than 30 um from the spine
     - top regions
   * - M6
     - 0.288
     - 10.8
     - top regions
   * - M7
     - 0.544
     - 21.6
     - whole die, joining the slices' M6 straps
   * - M8, M9
     - 1.6
     - 5.4
     - whole die, the mesh under the bumps

Pitches are between straps of one net. Away from the spine the band and the
north strip have twice the M5 straps, because repeaters and transport
drivers fill the band's top rows at about ten times the top's mean power
density, and each rail reaches a strap through only two or three cuts on
each via level. Within 30 um of the spine M5 keeps 10.8 um, since its
vertical tracks carry the tap buses where they turn north.

The slices bring VDD and VSS out as M6 straps. The top's M7 straps cross them
and join them with vias at a cut pitch of 0.34 x 0.08 um, because the stock
V6 arrays break the spacing rule. The M8 to M9 vias use a cut pitch of
0.114 um for the same reason.

Bumps are sites on M9 on a 50 um grid for each rail, the VSS grid offset by
25 um in x and y from the VDD grid. A bump is modelled as the M9 strap points
of its own net under its 16 um pad, not as one point, because one point
overstates the drop on the thin M9.

The two grids together form a 25 um grid, centred on the die with every pad
inside it, on which the rails alternate in x and in y. Under each pad the
M9 straps of its net (pitch 5.4 um) are fed at five points 4 um apart.
``flow/top/bumps.tcl`` writes the points from the grid database, and they
are the power sources of the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - first site (x, y)
     - feed points
   * - VDD
     - 56 (8 x 7)
     - 15.809, 16.24
     - 385
   * - VSS
     - 49 (7 x 7)
     - 40.809, 41.24
     - 385
