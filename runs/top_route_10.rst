top_route_10: band straps to the spine, scan enable tree by span, on the views of slice_eco_3
=============================================================================================

The top was built by ``make top-final`` in the release checkout (commit
4d75e20, 8 threads), from synthesis to GDS on the views of slice_eco_3, and
signed off by ``make top-signoff`` (9b27a67, -j 8). The flow took 85
minutes beside the slice's sign-off and scratch runs, the ECO stage 27 of
them. A scratch build of the same flow to global route on the views of
clean_1 (4 threads) came first, to judge the straps at global route.

.. image:: top_route_10.png

Changes
-------

- Band straps: the doubled M5 straps of the band now stop about 20 um from
  the spine on either side (30 um in top_route_9). The worst drop of
  top_route_9 sat in that gap, at a transport driver of u_transport0
  (117.8, 45.6 um), 12.5 um east of the last doubled strap. Doubled right
  up to the spine with M6 as well, the global route of top_route_8 had
  ended with 9,447 overflow.
- Scan enable tree: a leaf group is split further while its loads span
  more than 40 um, not only while it has more than 32 loads (434 buffers
  for 6,735 loads, 293 before). In top_route_9 a leaf of 32 transport
  registers spread along their run gave their SE pins up to 432 ps.
- The tree stage's slew repair runs with the scan enable case lifted, as the
  ECO stage's does.

Stages
------

.. list-table::
   :header-rows: 1

   * -
     - top_route_9
     - top_route_10
   * - global route overflow
     - 13
     - 16 (M2 5, M6 4, M4 3, M5 3, M7 1); 20 in the scratch run
   * - global route setup / hold (flow estimate)
     - -6.3 / -70.3 ps
     - -27.3 / -15.2 ps
   * - router violations after detailed route
     - 0
     - 0
   * - ECO cells and nets
     - 655 new, 37 resized, 1,397 nets
     - 410 new, 28 resized, 18 removed, 892 nets
   * - after the ECO: setup at slow / hold at fast / slew pins
     - +12.0 / +3.3 ps / 23
     - -5.2 / +5.0 ps / 14
   * - router violations after the ECO
     - 0
     - 0

The ECO stage set the slice clock feeds from -60.6 to -21.7 ps before the
top's mean to +7.3 to +28.0 ps after it::

    u_slice0 slow: -60.6 ps before, +28.0 ps after, from the top's mean
    u_slice3 slow: -37.5 ps before, +22.2 ps after, from the top's mean
    u_slice1 fast: -48.3 ps before, +7.3 ps after, from the top's mean

Sign-off
--------

``signoff run`` at -j 8 took 77 minutes::

    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 14 pins over; worst scan_en_buffer_90/A 0.4336 ns (at most 0.32)
    OPEN  slack        27 of 30 items passed
        fail setup/func/SS: -0.005152 ns (at least 0), u_slice1/log_valid to u_merge/merged_data[30]$_DFF_P_/D; 2 of 16538 endpoints miss
        fail hold/func/FF: -0.000395 ns (at least 0), tap_wdata[993] to u_band3/event_wdata[225]$_DFF_P_/D; 3 of 16488 endpoints miss
    FAIL  clocks       16 of 17 items passed
        fail pending/*: nothing fails under the pending row wpf_top:clocks: remove the row
    OPEN  ir           0 of 2 items passed
        fail drop/VSS: 3.7911 % (at most 2), 26.5 mV at u_transport1/place14956 (147.177, 138.78)
        fail drop/VDD: 3.8396 % (at most 2), 26.9 mV at clkbuf_4_4_0_clk_regs (147.42, 139.05)
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL wpf_top (not signed off): 22 passed; failed: clocks; open: ir, lvs, slack, electrical, levels

The port skew passes (37.5 ps against 41.65 ps, 43.2 ps in top_route_9), so
the pending row on clocks was stale and is removed. The clocks group alone
was run again with the new rows (``signoff run --only clocks``, its own
output folder); it passed (``PASS  clocks  16 of 16 items passed``).

.. list-table::
   :header-rows: 1

   * -
     - top_route_9
     - top_route_10
   * - setup at SS
     - +7.3 ps
     - -5.2 ps on 2 endpoints (slice log_valid into the merge)
   * - hold at FF, both modes
     - +3.3 ps
     - -0.4 ps on 3 tap inputs
   * - slew pins at SS
     - 23, worst 458.5 ps
     - 14, worst 433.6 ps
   * - port skew
     - 43.2 ps
     - 37.5 ps (pass)
   * - static drop VDD / VSS
     - 3.99% / 3.68%
     - 3.84% / 3.79%, worst point at the spine
   * - power
     - 181.0 mW
     - 181.0 mW
   * - DRC, routing
     - pass
     - pass

What failed or went unchecked: the setup and hold misses are small and
come from the ECO stage's repair on placement estimates for its changed
nets; the worst slew is now at the inputs of enable buffers that one trunk
buffer feeds over long wires, which the span rule does not reach; the drop
moved from the band gap to the spine, where the register tree's clock
buffers and the transport repeaters meet. The top's own checks on this run
are in the README.
