top_route_18: the top of the changed design on slice_route_13
==============================================================

The top was built in the main build folder from its floorplan to its GDS
with ``make top-final`` at 12 threads, on the views of slice_route_13 after
its clock leaf stage (SIGNOFF PASS), with the flow of commit de442a4. The
RTL is that of commit de05fa9, the shift constraints those of commit
0194e99 (scan_en timed), and the ECO adds 26 ps of hold uncertainty at the
slice clock pins before its hold repair. The build took 2 hours 15 minutes,
70 minutes of them beside the slice's sign-off. ``signoff run --record``
(-j 12) then ran on it with the configuration of commit fef55c8.

.. image:: top_route_18.png
   :alt: wpf_top after its ECO: four slices in the arms, the spine between the pairs, the south band with the tap pins
   :width: 480

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - placement
     - 87,545 um2 with the slices, 65% of the core
   * - clock tree
     - before repair setup -187.0 ps, hold -111.0 ps; after it +1.5 ps and
       +7.8 ps (estimate)
   * - global route
     - overflow 46 (5 horizontal, 5 vertical at most); setup -30.3 ps, hold
       -46.0 ps before the stage's repair
   * - detailed route
     - 0 violations
   * - ECO (46.5 minutes)
     - before: setup +4.9 ps at slow, hold -41.0 ps at fast; slice clock
       feeds (3 or 4 delay buffers a slice) put the slices +25.0 to +28.7 ps
       after the top's mean at slow and took setup to -41.6 ps; repair on
       the route stage's wires: +15.8 ps and +10.0 ps; after the ECO's full
       route (0 violations): setup -18.6 ps, hold +6.1 ps, one slew pin
       (u_slice2/tap_rdata[22], 323.9 ps against 320 ps)

The ECO's own figures after its full route, worst first::

    u_slice2/log_valid -> u_merge/merged_data[15]    -18.6 ps
    u_slice1 -> u_band1/credit_q[1][1]               -12.0 ps
    u_slice1 -> u_band1/credit_q[1][2]                -8.6 ps
    u_slice2 -> u_band2/credit_q[2][2]                -5.9 ps

Every failing path starts at a slice output. The slices' clock now
arrives about 25 ps after the top's mean at slow (the ECO's clock feeds,
which place the slices after the top's mean for flat hold), so their outputs leave that much later,
and the ECO's full route then moved the log_valid select tree of the merge
(fanout 55 and 47) by about 34 ps against the repair's estimate. As in the
slice, each full route moves the worst paths by tens of picoseconds after
the repair has run on the wires of the route before.

Crossings
---------

Sign-off's crossing check on this netlist, run alone (``--only
crossings``, own out folders), before and after two configuration changes:

.. list-table::
   :header-rows: 1

   * - configuration
     - result
   * - before (hit_entry entry names the bus, reset entries func only)
     - FAIL, 10 of 11: ``unlisted/shift: 3 crossings with no [[crossing]]
       entry`` (rst_n, reg_rst_n and the synchronized register port reset
       at their synchronizers); ``static/u_slice*.hit_entry`` takes 32
       crossings
   * - hit_entry entry names bits 3 and 7 (commit fef55c8)
     - FAIL, the same 3 unlisted shift crossings; ``static/u_slice*.hit_entry[3]``
       takes the same 32 crossings (bits 3 and 7 of four slices into the
       four sequencer stages)
   * - reset entries in both modes (commit 06a5e9d)
     - PASS, 11 of 11

With scan_en no longer held at 1 in shift mode, the crossing search takes
it as 0 there and finds the three resets at their synchronizers in shift as
it does in func. On this netlist only bits 3 and 7 of hit_entry cross
without a clock arc, so the bus entry and the bit entry take the same 32
crossings here; the bus entry would also have taken any other bit.

Sign-off
--------

``signoff run signoff/wpf_top.toml --record`` (signoff 1.6d, -j 12, the
configuration of commit fef55c8, before the reset entries were extended)::

    FAIL  crossings    10 of 11 items passed
    OPEN  lvs          6 of 7 items passed      (wells, tool row)
    PASS  electrical   13 of 13 items passed
    FAIL  slack        29 of 30 items passed
      fail setup/func/SS: -0.018609 ns (at least 0), u_slice2/log_valid to
      u_merge/merged_data[15]$_DFF_P_/D; 6 of 16538 endpoints miss,
      by 0.05208 ns in all
    PASS  drc          3 of 3 items passed

The run took 96 minutes and ended::

    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL wpf_top (not signed off): 25 passed; failed: crossings,
      slack; open: lvs, goals

Port skew 28.4 ps at SS and 28.7 ps at FF (limit 41.65 ps), clock pin slew
37.2 ps at TT, IR drop 1.720% VDD and 1.733% VSS (limit 2%), power 181.8 mW
with the four slices, 0 router violations, 0 opens and shorts. The goals
row (trigger latency, 40 cycles) and the wells row stay pending.

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_14 (old design, slice_route_12)
     - top_route_18
   * - setup at SS
     - +4.9 ps
     - -18.6 ps (6 endpoints, -52.1 ps in all)
   * - hold at FF, func and shift
     - +6.7 ps, +2.4 ps
     - +5.2 ps, +5.2 ps
   * - slices after the top's mean at slow (clock levels)
     - +14.5 to +35.7 ps
     - +24.5 to +28.7 ps (fast: +0.6 to +3.0 ps)
   * - flat setup at slow, func
     - +0.5 ps
     - -17.6 ps (u_slice2 log outputs)
   * - flat hold at fast, func
     - -2.3 ps (u_slice1 cfg inputs)
     - +2.9 ps (u_slice1 cfg inputs +19.4 ps)
   * - SLVT share, chip
     - 7.06%
     - 6.67%

Own checks
----------

Run on this build: ``make check-slvt`` (6.67% chip, 5.54% top), ``make
check-channels`` (both gaps 4.080 um), ``make pin-order`` (2,977 pins in
order), ``make check-scan-inputs`` and ``make check-wells`` (13,584 taps,
0 untapped n-wells) pass; ``make check-clock-levels`` passes (slices +24.5
to +28.7 ps at slow, +0.6 to +3.0 ps at fast from the top's mean); ``make
flat-timing`` fails on func setup at slow (-17.6 ps) and passes func at
fast and shift at both corners; ``make scan-shift`` passes (the slice's
two chains, then all eleven chains of the top with the slice netlist in
place, no mismatch). ``make handoff HANDOFF_RUN=top_route_18`` wrote 36 views and read
each level back in both modes at every corner (for example ``port delays
with a reference register: 6158, naming another: 0`` for the top in func at
fast), on a working tree with the record's changes not yet committed.

``make check-ir-sum`` passes (2.00% VDD, 2.02% VSS against 2.5%). Not
run on this build: ``make xcheck``, which reads the RTL only.

Next step
---------

The setup miss sits on slice outputs whose launch the clock feeds moved
25 ps later for flat hold, and on a select tree that the ECO's full route
lengthened after the repair. A stage after the ECO's route that repairs
setup on the extracted wires without routing (threshold and drive swaps
within the footprint, as the slice's swap stage does) is the next attempt.
