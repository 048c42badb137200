slice_route_9: threshold swap on the routed slice
=================================================

The slice of slice_route_8 was taken through the flow's new ECO stage
(``flow/slice/eco.tcl``), then fill, GDS, extraction and the three timing
views, and signed off in full (``signoff run`` at -j 6). Synthesis to
detailed route are those of slice_route_8: the build folder of that run was
reused, since every stage stamp matched the committed scripts and the
synthesized netlist was identical to the one that make gives. The tree stage
of that folder ran at 4 threads and make runs it at 8, so a clean build can
give a slightly different tree. The ECO stage ran at 8 threads.

The ECO stage reads the extracted route and moves each cell on a setup path
with less than 10 ps of slack one step to a faster threshold flavour (RVT to
LVT, LVT to SLVT), clock gates excepted. The flavours share footprint and
pins, which the stage checks for every changed cell, so no wire is touched.
A first form of the stage, with sizing, buffers and a partial route, did not
route (runs/slice_eco_1.rst)::

    before: setup at slow -59.5 ps (total -1394.3 ps), hold at fast -31.0 ps (total -796.0 ps), slew violations 21
    swap round 1, 551 cells: setup at slow 1.0 ps (total 0.0 ps), hold at fast -31.0 ps (total -810.1 ps), slew violations 16
    swap round 6, 5 cells: setup at slow 10.2 ps (total 0.0 ps), hold at fast -31.0 ps (total -810.1 ps), slew violations 16
    threshold swap: 594 cells

Sign-off::

    fail setup/func/SS -0.012586 ns (at least 0), time_in[17] to time_now[17]$_DFF_P_/D; 13 of 25340 endpoints miss
    fail hold/func/FF -0.018534 ns (at least 0), time_in[26] to time_now[26]$_DFF_P_/D; 36 of 25340 endpoints miss
    fail hold/shift/FF -0.002236 ns (at least 0), cfg_addr[4] to u_regs.address_pin[4]$_DFF_P_/D; 4 of 25316 endpoints miss
    fail slew/func/SS 13 pins over; worst _38953_/A2 0.3521 ns (at most 0.32)
    SIGNOFF OPEN wpf_slice (not signed off): 26 passed; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - slice_route_7
     - slice_route_8
     - slice_route_9
   * - setup at SS (ps)
     - -79.2
     - -59.5
     - -12.6 (time_in only)
   * - setup endpoints missed
     - 335
     - 151
     - 13
   * - hold at FF (ps)
     - -19.8
     - -18.5
     - -18.5
   * - shift hold at FF (ps)
     - -15.3
     - -2.2
     - -2.2
   * - slew pins over at SS
     - 24
     - not run
     - 13
   * - clock pin slew at TT (ps)
     - 66.5
     - 53.9
     - 53.9
   * - port skew (ps)
     - 32.0
     - not run
     - 28.7
   * - power at TT (mW)
     - 32.1
     - not run
     - 32.0
   * - IR drop VDD / VSS
     - 0.33% / 0.32%
     - not run
     - 0.33% / 0.29%
   * - routed utilization
     - 61.6%
     - not run
     - 61.6%

Every internal path now meets setup. The misses left are at the time_in
port. Both sides of the window fail on different bits: time_now[17] sees the
clock 35 ps before the reference register of the port budget at SS, and
misses setup through its nine hold buffers, while time_now[26] sees it 40 ps
after the reference at FF and misses hold. The registers hang on different
leaves. With all of them at the reference arrival the window of the
rebudget (500 ps and -60 ps) leaves room at both corners, so the next step is
one leaf for the time_now registers at the mean, which needs a routed clock
change. The swap did not reach the time_in setup paths because the ECO
session reads the constraints before the extracted wires, and its reference
register then differs from sign-off's.

Macro clock pins (``make slice-views``): within -17.2 and +10.7 ps of the
register mean at every corner, worst slew 78.6 ps at TT on
``g_bank[2].u_bank.u_ram/clk``. Sign-off's clock pin slew item passes, its
worst pin at 53.9 ps.

Not run here: the own checks on this slice alone; they run with the top
built on it (top_route_8).
