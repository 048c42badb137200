release_1: release 1.0 from an empty build folder
=================================================

``make signoff`` ran at commit 72a8e8a on a clean clone, with ``build/``
linked to an empty folder and 8 threads for every flow stage. Beside it,
once each level's sign-off had started, ``signoff run CONFIG --release``
ran with its own ``--out`` (slice at 4 jobs, top at 4 jobs). The clone lay
beside the locked limits, so the lock item passed in every run.

The commit holds three flow changes against the build of slice_eco_3 and
top_route_10, each tried in scratch on that build before the run:

- the slice's global route stage repairs slew and shift hold once more on
  its final routes, with an incremental route of the changed nets: 9
  repeaters and 13 hold cells, 83 s (the 35-load net that broke the slew
  limit read 299 ps there and 67 ps after)
- the top's scan stage cuts the enable tree's wires every 130 um, as the
  placement stage does for other nets
- the top's ECO repair keeps 20 ps of setup and 10 ps of hold, since
  top_route_10 lost 15.5 ps of setup and 5.4 ps of hold from the ECO
  session to sign-off

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - minutes
   * - slice, synthesis to the three timing views
     - 02:13
     - 04:10
     - 117 (detailed route 61, ECO stage 27)
   * - top synthesis, beside the slice
     - 02:13
     - 02:13
     - under 1
   * - slice sign-off (``--record``)
     - 04:10
     - 04:27
     - 17
   * - slice ``--release``
     - 04:28
     - 04:59
     - 31
   * - top, floorplan to GDS
     - 04:09
     - 05:36
     - 86 (detailed route 22, ECO stage 29)
   * - top sign-off (``--record``)
     - 05:36
     - 06:41
     - 65
   * - top ``--release``
     - 05:37
     - 07:04
     - 87
   * - ``make own-checks``
     - 06:41
     - 07:53
     - 72, 40 of them the top's scan shift

Scratch analyses of other work shared the machine during the slice's
route, so the slice took longer than the 80 minutes of clean_1.

The slice
---------

::

    groute: Found 8 slew violations. Inserted 9 buffers in 7 nets. Inserted 13 hold buffers.
    eco before: setup at slow -40.9 ps (total -2703.6 ps), hold at fast -19.7 ps, slew violations 0
    eco: threshold swap: 1047 cells; router violations after the ECO: 185; routed repair not kept
    fail hold/func/FF: -0.019926 ns (at least 0), time_in[43] to time_now[43]$_DFF_P_/D; 44 of 25340 endpoints miss
    fail pending/*: nothing fails under the pending row wpf_slice:electrical: remove the row
    SIGNOFF FAIL wpf_slice (not signed off): 26 passed; failed: electrical; open: slack

Slew passes for the first time: the net that held all 13 misses of
slice_eco_3 is split on the final global routes, and no pin is over the
limit at any corner. Shift hold passes (+0.8 ps at FF, -2.2 ps in
slice_eco_3). The verdict is FAIL only because the electrical row had
become stale. With it removed (ed4eff8), ``--only electrical,slack`` in
the same build gave electrical a pass and slack open, so the slice is
SIGNOFF OPEN on time_in hold alone: -19.9 ps at FF on 44 endpoints (49 in
slice_eco_3), setup +10.5 ps at SS.

The ECO stage's routed hold repair again routed to a few hundred violations
(185) and was not kept. Its window report gives every failing time_now
register 42 to 166 ps of setup, so hold cells would mend all of them, if
their route were clean. A hold repair at the end of the global route
stage, tried in scratch on this build's database, added 279 cells and left
the worst endpoint at -33.8 ps, because setup on those paths reads near
zero on global-route parasitics before the ECO's threshold swap.

.. list-table::
   :header-rows: 1

   * - item
     - slice_eco_3
     - release_1
   * - setup at SS
     - +9.9 ps
     - +10.5 ps
   * - hold at FF, func
     - -18.5 ps, 49 endpoints
     - -19.9 ps, 44 endpoints
   * - hold at FF, shift
     - -2.2 ps, 4 endpoints
     - +0.8 ps
   * - pins over the slew limit at SS
     - 13
     - 0
   * - port skew
     - 28.7 ps
     - 30.1 ps
   * - power
     - 32.0 mW
     - 32.0 mW
   * - static drop, VDD / VSS
     - 0.33% / 0.29%
     - 0.33% / 0.29%
   * - cells placed
     - not recorded
     - 46,344 (37,562 synthesized)

The slice's ``--release`` run failed on slack and on the same stale row:
27 items passed, and frozen, antenna, rebuilt, levels and faults had
nothing to judge.

The top
-------

::

    scan: scan_en tree: 434 buffers for 6735 loads; Inserted 119 buffers in 72 nets (64 in 25 nets in top_route_10)
    eco before: setup at slow -44.7 ps (total -122.7 ps), hold at fast -24.3 ps (total -3741.0 ps), slew violations 76
    eco repaired: setup at slow 20.4 ps, hold at fast 10.1 ps; cells: 934 new, 45 resized, 1 removed
    eco: router violations: 0 after the route, 0 after the ECO; routed: 24.4 min
    eco after: setup at slow -3.6 ps (total -7.1 ps), hold at fast 10.1 ps, slew violations 16
    fail port_skew/func/SS/clk: 0.049648 ns (at most 0.04165), u_band2/event_wdata[121]$_DFF_P_/CLK at 0.4491, mean 0.4988; 333 of 3027 port registers over
    fail slew/func/SS: 16 pins over; worst scan_en_buffer_416/A 0.5111 ns (at most 0.32)
    fail drop/VDD: 3.5629 % (at most 2), 24.9 mV at u_transport1/_1438_ (147.15, 139.59)
    fail setup/func/SS: -0.003646 ns (at least 0), u_slice1/log_valid to u_merge/merged_data[94]$_DFF_P_/D; 2 of 16538 endpoints miss
    SIGNOFF FAIL wpf_top (not signed off): 23 passed; failed: clocks; open: ir, lvs, slack, electrical, levels

.. image:: release_1.png
   :width: 600

Hold now passes in both modes (+7.2 ps func and +3.0 ps shift at FF,
against -0.4 ps in top_route_10), with the ECO's hold margin of 10 ps.
Setup misses by 3.6 ps on the same two merge endpoints as before: the
repair left +20.4 ps on its estimates and the route took 24 ps of it.
DRC, routing, the bench at gate level and equivalence pass.

Two results went the wrong way. Port skew, which passed in top_route_10,
fails at 49.6 ps at SS: the ECO stage's heavier repair (934 cells against
410) and its clock feeds took the top's mean arrival from 537.2 to 498.8
ps at slow, and a group of band port registers, the earliest
``u_band2/event_wdata[121]``, stayed 49.7 ps before it. The enable tree's
wire cut did not mend the slew: the repeater it made in the spine still
drives two trunk buffers in the band about 100 um away, and their inputs
see 511 ps, against 434 ps in top_route_10. The verdict is FAIL because
the port skew had no pending row. With the row added (a570be9), the
clocks group run alone gave clocks OPEN under the row (14 of
16 items passed), so the top stands at SIGNOFF OPEN.

.. list-table::
   :header-rows: 1

   * - item
     - top_route_10
     - release_1
   * - setup at SS
     - -5.2 ps, 2 endpoints
     - -3.6 ps, 2 endpoints
   * - hold at FF, func / shift
     - -0.4 / -0.4 ps
     - +7.2 / +3.0 ps
   * - pins over the slew limit at SS, worst
     - 14, 433.6 ps
     - 16, 511.1 ps
   * - port skew at SS
     - 37.5 ps
     - 49.6 ps
   * - static drop, VDD / VSS
     - 3.84% / 3.79%
     - 3.56% / 3.31%
   * - power, slices included
     - 181.0 mW
     - 180.9 mW
   * - global route overflow
     - 16
     - 17
   * - ECO cells new / resized
     - 410 / 28
     - 934 / 45
   * - top cells placed, cell area
     - not recorded, 4,983 um2
     - 31,367, 4,991 um2

The top's ``--release`` run failed on ir, lvs, slack, clocks, electrical
and levels, with 24 items passed and frozen, antenna, rebuilt and faults
having nothing to judge.


Own checks
----------

``make own-checks`` ran at the end of ``make signoff`` on the release
databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``xcheck``
     - pass, no unknown control output after reset
   * - ``check-slvt``
     - pass: slice 6.86%, top 5.30%, chip 6.64% of logic cells
   * - ``check-channels``
     - pass, both gaps 4.080 um
   * - ``check-ir-sum``
     - fail: 0.33% + 3.56% = 3.89% on VDD, 0.29% + 3.31% = 3.60% on VSS
   * - ``check-clock-levels``
     - pass: slices +10.4, +17.4, +16.9, +9.9 ps from the top's mean at
       slow and +8.5, +1.5, +1.9, +9.0 ps at fast
   * - ``flat-timing``
     - fail: func setup -10.8 ps at slow (u_slice1 log outputs, total
       -23.2 ps), hold -2.8 ps at fast in func and shift (total -24.4 ps),
       shift at slow met
   * - ``scan-shift``
     - pass: the slice's two chains (6,140 flops each), then the top's eleven
       chains with the slice netlist in place, no mismatch (the top's
       simulation ended at 07:46)
   * - ``pin-order``
     - pass, 2,977 south-edge pins in the stated order (run on its own
       beside the scan shift)
   * - ``check-scan-inputs``
     - pass on both final netlists (run on its own)
   * - ``check-wells``
     - pass, 13,584 taps and no untapped n-well in the top's GDS (run on
       its own)

Every slice port group meets flat hold by 10.1 ps or more at fast (the
cfg inputs of ``u_slice1``, -9.0 ps on slice_eco_3 with top_route_10), so
the flat hold miss lies inside the hierarchy. The check reports the port
groups and the worst slack, and does not name that path. Flat setup misses in
the same port group (the log outputs of ``u_slice1`` into the merge) as
the top's sign-off, which reads -3.6 ps there on the slice's view.

Hand-off
--------

``make -j2 handoff HANDOFF_RUN=release_1`` ran in the release checkout at
a570be9, whose flow equals 72a8e8a's, from 06:41:36 to 06:45:39 and wrote
28 views, each read back by the tool that consumes it. Its manifest marks
the tree as modified, because the sign-off run had rewritten
``runs/signoff.csv`` in that checkout. The hand-off note quotes this run.
