top_route_12: port budgets by corner, enable trunk spans and one more spine strap, on the views of release_1
===========================================================================================================

The top was built again in a scratch checkout of commit 9db9f23, with the
top grid change below, from its grid to its GDS with ``make top-final`` at
4 threads on the slice views of release_1. ``signoff run`` at -j 4 (without
``--record``, since the slice under it is release_1's) signed it off. This
is the first build with the scan stage's span rule for enable trunk
buffers (commit dd99632) and with the ECO's port budgets set by corner
(commit d6a7b3f).

.. image:: top_route_12.png

Changes
-------

- Grid: one more M7 strap 5 um inside the spine's east edge. In
  top_route_11 the drop peaked at 15.8 mV on VSS at (234.4, 107.5) um,
  among the clk_regs leaf buffers and transport cells along that edge.
  The last M7 strap of the spine stood 13 um from the edge there, so the
  current ran that far on M6. The drop map of top_route_11 (10 um bins)
  showed 12 to 15.8 mV over x 210 to 236 um and y 90 to 130 um, and 12.2 mV
  at most along the west edge, whose last strap is 12 um away. Only the
  east edge got a strap.
- Scan stage: each trunk buffer of the enable tree drives buffers within
  80 um (dd99632).
- ECO stage: the eight core port budgets are set by corner, the maximum
  delays from the register nearest the slow mean and the minimum delays
  from the one nearest the fast mean, as sign-off reads one corner a
  session (d6a7b3f).

Stages
------

.. list-table::
   :header-rows: 1

   * -
     - top_route_11
     - top_route_12
   * - global route overflow
     - 66
     - 104 (M2 36, M4 30, M6 24, M3 5, M5 6, M7 3)
   * - global route setup / hold (flow estimate)
     - -22.8 / -23.1 ps
     - -22.2 / -23.2 ps
   * - ECO: early port register leaves delayed, slew repeaters
     - 16, 12
     - 9, 17
   * - ECO cells
     - 552 new, 47 resized
     - 686 new, 43 resized, 7 removed
   * - after the ECO, in the stage: setup at slow / hold at fast / slew pins
     - +7.1 / +8.1 ps / 0
     - +3.8 / +4.8 ps / 1
   * - router violations after the route and after the ECO's full route
     - 0 / 0
     - 0 / 0
   * - ECO stage time
     - 37.4 min at 8 threads
     - 43.4 min at 4 threads

With the budgets set by corner the stage now reads sign-off's figures: +3.8
ps of setup at slow in both, and +4.8 ps of hold at fast in the stage
against +7.5 ps at sign-off.

Sign-off
--------

``signoff run`` at -j 4 took 76 minutes::

    OPEN  lvs          6 of 7 items passed, 978 s
        fail wells: 1040 n-wells reach no tap (fill every row) ... [open: tool: ...]
    FAIL  electrical   11 of 13 items passed, 1031 s
        fail slew/func/SS: 1 pins over; worst wire16510/A 0.3317 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst wire16510/A 0.3317 ns (at most 0.32)
    FAIL  slack        30 of 31 items passed, 1032 s
        fail pending/*: nothing fails under the pending row wpf_top:slack: remove the row
    FAIL  clocks       14 of 16 items passed, 2521 s
        fail port_skew/func/SS/clk: 0.046739 ns (at most 0.04165), u_band0/event_wdata[56]$_DFF_P_/CLK at 0.5697, mean 0.523; 229 of 3027 port registers over
        fail port_skew/func/TT/clk: 0.043066 ns (at most 0.04165), u_band0/event_wdata[56]$_DFF_P_/CLK at 0.4445, mean 0.4014; 71 of 3027 port registers over
    FAIL  ir           2 of 3 items passed, 3130 s
        fail pending/*: nothing fails under the pending row wpf_top:ir: remove the row
    PASS  drc          3 of 3 items passed, 4569 s
    SIGNOFF FAIL wpf_top (not signed off): 24 passed; failed: ir, slack, clocks, electrical; open: lvs, levels

.. list-table::
   :header-rows: 1

   * -
     - top_route_11
     - top_route_12
   * - setup at SS
     - +7.1 ps
     - +3.8 ps (u_slice1/log_data[251] into the merge)
   * - hold at FF, func and shift
     - -5.4 ps on 7 endpoints
     - +7.5 ps (met)
   * - static drop VDD / VSS
     - 2.14% / 2.26%
     - 1.94% / 1.91% (met), now at the band under u_slice3 (277, 48 um)
   * - slew
     - 0 pins
     - 1 pin, 331.7 ps against 320 ps
   * - port skew at SS
     - 36.4 ps
     - 46.7 ps against 41.65 ps, 229 port registers over
   * - power
     - 181.6 mW
     - 181.7 mW
   * - DRC, routing
     - pass
     - pass
   * - LVS wells
     - tool row (1,040)
     - tool row (1,040)

Hold and the drop now pass, so their pending rows are stale. Two new misses
came with this build.

- Slew: the tap net slice_rdata[1002] runs 105 um from its transport
  driver (an INVx4 in the band under u_slice3) around the slice to a
  BUFx12f repeater in the spine, and came out 11.7 ps over the limit after
  the ECO's full route, with no repeater, since the ECO found it within the
  limit on the wires of the first route. The ECO now also takes nets within
  30 ps of the limit.
- Port skew: the leaf clkbuf_leaf_249_clk_regs (BUFx8, 30 registers, 15.8
  fF) at the band's west end gives 73.9 ps at SS from its parent's pin to
  its own output, and its registers lie 46.7 ps after the mean. The ECO
  expected the late side at +47.3 ps and leaves late leaves alone, as it
  did in top_route_11, where the latest was +36.1 ps. The 15 late leaves
  are all in the band's west end, behind one branch of the register tree
  whose stages from clkbuf_1_0_1 to clkbuf_2_0_1 alone take 47.2 and 58.6
  ps at SS::

      clkbuf_1_0_1_clk_regs/Y (BUFx12_ASAP7_75t_L)     47.2   1081.7
      clkbuf_2_0_0_clk_regs/Y (BUFx12_ASAP7_75t_L)     34.6   1116.4
      clkbuf_2_0_1_clk_regs/Y (BUFx12_ASAP7_75t_L)     58.6   1174.9
      ...
      clkbuf_leaf_249_clk_regs/Y (BUFx8_ASAP7_75t_L)   73.9   1363.7

  A stronger buffer on each late leaf was tried in scratch on this
  build's route (BUFx12 to BUFx16f, LVT and SLVT, chosen from steps on
  placement estimates). It moved the latest leaf from +48.4 to +48.4 ps at
  slow and from +42.2 to +52.6 ps at fast, and the two leaves left alone
  went later, so that the late side was expected at +68.9 ps: the larger
  inputs load the shared parent nets. It is not kept. The lateness lies in
  the branch above the leaves, which is the next thing to change.

Own checks
----------

Run in the scratch checkout on this build, with release_1's slice:

- ``make check-ir-sum``: 2.27% on VDD and 2.20% on VSS, within 2.5% (slice
  0.33% and 0.29% from release_1)::

      VDD          0.3261     1.9430   2.2691     2.50 ok
      VSS          0.2903     1.9129   2.2032     2.50 ok

- ``make check-clock-levels``: pass. The slices' registers lie 13.0 to
  22.0 ps after the top's mean at slow and 3.0 to 7.5 ps after it at fast.
- ``make flat-timing``: func at slow misses setup by 2.3 ps on the enable
  of the register port's command clock gate
  (u_regport/u_command_gate/u_icg/ENA), a path of the top alone, where
  sign-off's worst setup was +3.8 ps on another path; func and shift at fast miss hold by
  2.8 ps inside u_slice0 on port queue entry registers, which release_1's
  slice holds alone. Shift at slow passes.

What failed or went unchecked: the slice under this top is still
release_1's, so the top's level item stays open; the slew margin in the
ECO was written after this build and has not run in a build.
