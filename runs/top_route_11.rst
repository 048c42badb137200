top_route_11: the new top grid, early port register leaves and slew repeaters, on the views of release_1
=========================================================================================================

The top was built in a scratch checkout of commit f063295, whose top grid
has the straps of run top_ir_2, from its floorplan to its route with
``make top-route`` at 4 threads, on the slice views of release_1. Its ECO
stage then ran at 8 threads with the ECO script of commit dd99632 and the
full detailed route described below, and ``make top-final`` wrote its GDS.
``signoff run`` at -j 8 signed off the result with release_1's slice views
and slice sign-off report. The enable tree of this build still came from the
scan stage of f063295, since the span rule for trunk buffers (dd99632) was
judged in scratch on its placed top only.

.. image:: top_route_11.png

Changes
-------

- Grid (top_ir_2): two more M5 straps along each spine edge, seven M7
  straps under the south slices and one M6 strap through the band's upper
  half.
- ECO stage, port register leaves: a leaf of the register tree whose port
  registers stand more than 25 ps before the top's mean on the extracted
  wires gets up to two delay buffers ahead of its leaf buffer. In release_1
  the early leaves at the foot of the spine failed sign-off's port skew
  (49.6 ps against 41.65 ps).
- ECO stage, slew repeaters: repair_design adds no buffer on a routed net
  (in scratch on release_1 it passed over all 16 pins that sign-off found
  over the limit), so each net still over the limit gets one repeater
  halfway between its driver and its far loads, outside the slices.
- ECO stage, full detailed route: see below.

Stages
------

.. list-table::
   :header-rows: 1

   * -
     - release_1
     - top_route_11
   * - global route overflow
     - 17
     - 66 (M2 26, M4 18, M6 10, M3 5, M5 5, M7 2)
   * - global route setup / hold (flow estimate)
     - -48.5 / -14.6 ps
     - -22.8 / -23.1 ps
   * - port registers at the tree stage (estimate, slow)
     - -18.2 to +27.5 ps
     - -19.4 to +26.4 ps
   * - router violations after detailed route
     - 0
     - 0
   * - ECO: early leaves, slew repeaters
     - none
     - 16 leaves delayed (expected -28.5 to +36.1 ps), 12 repeaters
   * - ECO cells and nets
     - 934 new, 45 resized, 1,981 nets
     - 552 new, 47 resized, 72 removed, 1,227 nets
   * - after the ECO, in the stage: setup at slow / hold at fast / slew pins
     - -3.6 / +10.1 ps / 16
     - +7.1 / +8.1 ps / 0
   * - router violations after the ECO
     - 0
     - 0 (full route)

The congestion map of the global route shows the spine and the band at
high use, the slices blocked below M7 as planned:

.. image:: top_route_11_congestion.png

Full detailed route in the ECO
------------------------------

The first ECO of this build routed only its 1,227 changed nets, around the
wires of all others, as before. With the new straps along the spine
edges, that route stopped improving at 5,490 violations from its fourth to
its 24th iteration, most of them shorts on M3 in the spine, between the
nets of new cells and their neighbours::

    [INFO DRT-0199]   Number of violations = 5494.
    [INFO DRT-0199]   Number of violations = 5490.
    ...
    router violations: 0 after the route, 5490 after the ECO

Every signal wire is now removed after the changed nets' global route, and
the whole top is routed again on its guides (33,906 nets). That route
ended with 0 violations, and the ECO stage took 37.4 minutes at 8 threads::

    wires removed for the full detailed route: 33906
    router violations: 0 after the route, 0 after the ECO
    after: setup at slow 7.1 ps (total 0.0 ps), hold at fast 8.1 ps (total 0.0 ps), hold at slow 26.9 ps, slew violations 0

The slice clock feeds came out at +12.9 to +20.5 ps after the top's mean
at slow and +3.2 to +13.2 ps at fast, in the stage's own flat measurement.

Sign-off
--------

``signoff run`` at -j 8 took 67 minutes (without ``--record``, since the
slice under it is release_1's)::

    OPEN  lvs          6 of 7 items passed, 1001 s
    FAIL  electrical   13 of 14 items passed, 1485 s
        fail pending/*: nothing fails under the pending row wpf_top:electrical: remove the row
    OPEN  slack        28 of 30 items passed, 1485 s
        fail hold/func/FF: -0.005415 ns (at least 0), tap_valid[1] to u_band0/event_valid[1]$_SDFF_PN0_/D; 7 of 16488 endpoints miss, by 0.007987 ns in all
        fail hold/shift/FF: -0.005415 ns (at least 0), tap_valid[1] to u_band0/event_valid[1]$_SDFF_PN0_/D; 7 of 16498 endpoints miss, by 0.007987 ns in all
    PASS  drc          3 of 3 items passed, 3057 s
    FAIL  clocks       16 of 17 items passed, 3272 s
        fail pending/*: nothing fails under the pending row wpf_top:clocks: remove the row
    OPEN  ir           0 of 2 items passed, 3870 s
        fail drop/VSS: 2.2599 % (at most 2), 15.8 mV at wire17777 (234.414, 107.46)
        fail drop/VDD: 2.1444 % (at most 2), 15 mV at wire17773 (234.414, 108.27)
    SIGNOFF FAIL wpf_top (not signed off): 24 passed; failed: clocks, electrical; open: ir, lvs, slack, levels

Slew and port skew now pass, so their two pending rows were stale and are
removed. With them gone the top stands at SIGNOFF OPEN on the drop, the
wells tool row, hold at FF and the slice's level.

.. list-table::
   :header-rows: 1

   * -
     - release_1
     - top_route_11
   * - setup at SS
     - -3.6 ps on 2 endpoints
     - +7.1 ps (u_slice1/log_data[86] into the merge)
   * - hold at FF, func and shift
     - +7.2 / +3.0 ps
     - -5.4 ps on 7 endpoints (tap_valid[1] into u_band0/event_valid[1])
   * - slew pins at SS
     - 16, worst 511.1 ps
     - 0, worst 315.1 ps (wire16509/A)
   * - port skew at SS / TT / FF
     - 49.6 / 42.2 / 37.9 ps
     - 36.4 / 34.8 / 33.8 ps
   * - clock pin slew at TT
     - 37.7 ps
     - 50.6 ps
   * - static drop VDD / VSS
     - 3.56% / 3.31%
     - 2.14% / 2.26%, at the spine's east edge (234.4, 107.5 um)
   * - power
     - 180.9 mW
     - 181.6 mW
   * - DRC, routing
     - pass
     - pass
   * - LVS wells
     - tool row (1,040)
     - tool row (1,040), retried with signoff 1.6d

The hold miss sits at the band's west end, where the register tree's late
leaves are: at fast the clock reaches u_band0/event_valid[1] at 353.6 ps
(late) against 302.2 ps (early) at the budget's reference register, and its
input path has two gates. The ECO stage read no hold worse than +8.1 ps
after repairing hold to a 10 ps margin. With both corners loaded, the SDC
counts the port budgets from the register nearest the mean at both corners
at once, not from the one nearest each corner's mean as sign-off does, the
same cause that read 23.9 ps of time_in setup away in the slice
(slice_route_11). See the last section.

Own checks on this build
------------------------

With release_1's slice sign-off in place of a slice run::

    rail    wpf_slice %  wpf_top %    sum %  limit %
    VDD          0.3261     2.1444   2.4705     2.50 ok
    VSS          0.2903     2.2599   2.5502     2.50 OVER

    FAIL: flat func at slow: setup WNS -0.9 ps, hold WNS 9.3 ps
    PASS: flat shift at slow meets setup and hold
    FAIL: flat func at fast: setup WNS 160.8 ps, hold WNS -5.4 ps
    FAIL: flat shift at fast: setup WNS 5833.8 ps, hold WNS -5.4 ps

    PASS: every slice mean within 41.7 ps of the top's at the slow corner (+14.6, +20.5, +18.5, +12.9 ps)
    PASS: every slice mean within 41.7 ps of the top's at the fast corner (+9.7, +3.6, +3.2, +13.2 ps)

The flat setup miss is the credit output of u_slice1 into
u_band1/credit_q[1][1] (-0.9 ps); the flat hold misses are the top's own
tap_valid[1] path (-5.4 ps) and port queue entry registers inside u_slice3
(-3.7 ps), which the slice alone holds. Flat time_in hold holds by 53.8 ps
or more in every instance. SLVT, channels, pin order, the scan port proof,
wells and the scan shift were not run on this build.

What failed or went unchecked: the scan stage's span rule for enable trunk
buffers (dd99632) is not in this build; the top ECO's port budgets still
count from the two-corner register; the drop misses 2% on both rails, now at
the spine's east edge beside the register tree's repeaters.

Port budgets by corner (scratch, after sign-off)
------------------------------------------------

This build's routed and extracted ECO database was opened again with both
corners loaded. Counted from the two-corner register, hold at fast read
+8.1 ps at u_band0/event_valid[1]. With the eight core port budgets of the
SDC set again by corner (maximum delays from the register nearest the slow
mean, minimum delays from the one nearest the fast mean), the same session
read sign-off's figures::

    two-corner reference: hold at fast on u_band0/event_valid[1] 8.1 ps; worst hold at fast 8.1
    two-corner reference: worst setup at slow 7.1 ps
    core port budgets set by corner: 8, maximum from u_band3/event_addr[71]$_DFF_P_/CLK, minimum from u_transport1/tap_rdata[143]$_DFF_P_/CLK
    budgets by corner: hold at fast on u_band0/event_valid[1] -5.4 ps; worst hold at fast -5.4
    budgets by corner: worst setup at slow 7.1 ps

The minimum's register is the one sign-off's hold path starts from. The
ECO stage now sets the budgets so before it measures and repairs; no build
has run with it yet.
