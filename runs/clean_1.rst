clean_1: make signoff from an empty build folder
================================================

The whole build ran from a clean clone into an empty build folder on a
machine that held no earlier result: ``make signoff`` at 8 threads, both
levels from RTL to GDS, their sign-off runs, then ``make own-checks``. The
top level is recorded as top_route_9.

The run stopped three times, each on a fault of the flow, and went on from
the stage that stopped once the fault was fixed. Every stage before it was
kept, since its stamp or signature matched the new commit:

.. list-table::
   :header-rows: 1

   * - commit
     - stopped at
     - cause and fix
   * - 004013d
     - start, at once
     - ``make signoff`` had no rule for the slice netlist, which the synthesis
       rule writes beside its database, and the top's floorplan waited on the
       slice views, which no target of the sign-off asked for, because no top
       target starts a slice stage. 5f982c6 adds the rule and spells out the
       order: slice views with the top's synthesis beside them, then the top
       flow beside the slice sign-off, then the top sign-off.
   * - 5f982c6
     - top ECO stage, after 12 minutes
     - ``repair_design`` stopped at ``EST-0104 inconsistent parasitics
       state`` after the band leaf buffers had been resized through the
       database over routed parasitics. The resize had gained nothing (latest
       band leaf 34.9 ps after the band mean before it, 37.8 ps after it), so
       6ae9abb takes it out. A session on the same route and SPEF with the
       scan enable case lifted ran ``repair_design`` through (183 buffers),
       so the lifted case was not the cause.
   * - 6ae9abb
     - top ECO stage, detailed route
     - ``[ERROR DRT-1231] Pin u_band0/event_rdata\[246\]$_DFF_P_/SE does not
       have access point``, on a register that no edit touched. The message
       that the script caught was only ``DRT-1231``, so its retry found no
       net to strip. ac6ef44 captures the router's log, strips the wires of
       the named cell's nets and routes again.

The slice
---------

Synthesis to the three timing views took 80 minutes (14:30 to 15:50), of
which detailed route took 50, and the slice sign-off 18 minutes. Every
figure of the slice equals that of slice_route_9, whose stages had been run
from a reused build folder, so that build repeats from a clean checkout::

    before: setup at slow -59.5 ps (total -1394.3 ps), hold at fast -31.0 ps (total -796.0 ps), hold at slow -11.3 ps, slew violations 21
    threshold swap: 594 cells
    fail setup/func/SS: -0.012586 ns (at least 0), time_in[17] to time_now[17]$_DFF_P_/D; 13 of 25340 endpoints miss
    fail hold/func/FF: -0.018534 ns (at least 0), time_in[26] to time_now[26]$_DFF_P_/D; 36 of 25340 endpoints miss
    fail hold/shift/FF: -0.002236 ns (at least 0), cfg_addr[4] to u_regs.address_pin[4]$_DFF_P_/D; 4 of 25316 endpoints miss
    fail slew/func/SS: 13 pins over; worst _38953_/A2 0.3521 ns (at most 0.32)
    SIGNOFF OPEN wpf_slice (not signed off): 25 passed; open: slack, electrical

The lock item reads N/A in this run, because the clone does not lie beside the folder that holds the locked
limits; ``signoff lock`` in the working checkout passed (0 of 2 locked files
missing or changed). Apart from it the slice passes 25 groups, as in
slice_route_9.

The ECO stage of this commit still read the constraints before the extracted
wires. The fix of that (slice_eco_2) came after the run had built the top on
these views, so the top of this run stands on the slice of slice_route_9.

The top: top_route_9
--------------------

The top was built on the views of this run's slice, with the flow of
ac6ef44: the M5 straps doubled over the band's ends (004013d), the ECO
stage's slew repair with the scan enable case lifted, and the ECO route
retry. Floorplan to detailed route took 62 minutes (15:51 to 16:53, 17 of
them in the detailed route) and the third ECO stage 30.

.. image:: top_route_9.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - stage
     - top_route_7
     - top_route_9
   * - global route setup / hold (flow estimate)
     - -25.6 / -17.7 ps
     - -6.3 / -70.3 ps
   * - global route overflow
     - 6
     - 13 (M2 5, M5 4, M7 2, M4 1, M6 1)
   * - router violations after detailed route
     - 0
     - 0
   * - setup / hold at fast, extracted, before the ECO
     - -10.6 / -26.7 ps
     - -4.1 / -95.1 ps
   * - after the ECO: setup at slow / hold at fast / slew pins (func)
     - -1.6 / +3.6 ps / 17
     - +12.0 / +3.3 ps / 23
   * - ECO cells and nets
     - 515 hold buffers, 79 slew buffers, 1,335 nets
     - 655 new, 37 resized, 1,397 nets
   * - router violations after the ECO
     - 0
     - 0

The congestion map of the global route is ``top_route_9_congestion.png``.
The ECO stage measured the slices 10.0 to 41.8 ps before the top's mean at
slow and set their clock feeds with one to four buffers each::

    u_slice0 slow: -17.8 ps before, +13.8 ps after, from the top's mean
    u_slice1 slow: -41.8 ps before, +21.6 ps after, from the top's mean
    u_slice2 slow: -33.9 ps before, +21.8 ps after, from the top's mean
    u_slice3 slow: -10.0 ps before, +12.8 ps after, from the top's mean
    u_slice0 fast: -6.5 ps before, +12.1 ps after, from the top's mean
    u_slice1 fast: -35.3 ps before, +5.4 ps after, from the top's mean
    u_slice2 fast: -28.0 ps before, +6.3 ps after, from the top's mean
    u_slice3 fast: +0.1 ps before, +11.5 ps after, from the top's mean

The retry of the ECO's detailed route worked at the first attempt: the
wires of the three nets of ``u_band0/event_rdata[246]`` were removed, and
the route ended with no violation::

    detailed route stopped at u_band0/event_rdata\[246\]$_DFF_P_/SE: wires removed from the nets of its cell
    attempt 1: wires removed from 3 more nets
    router violations: 0 after the route, 0 after the ECO

Top sign-off
------------

The sign-off of top_route_9 (``signoff run`` at -j 8, 59 minutes)::

    FAIL  slack        30 of 31 items passed
            fail pending/*: nothing fails under the pending row wpf_top:slack: remove the row
    OPEN  electrical   fail slew/func/SS: 23 pins over; worst scan_en_buffer_82/A 0.4585 ns (at most 0.32)
    OPEN  lvs          fail wells: 1040 n-wells reach no tap (fill every row)
    OPEN  clocks       fail port_skew/func/SS/clk: 0.043248 ns (at most 0.04165), u_band2/event_addr[90]$_DFF_P_/CLK at 0.4605, mean 0.5037; 26 of 3027 port registers over
    OPEN  ir           fail drop/VDD: 3.9851 % (at most 2), 27.9 mV at u_transport0/_1347_ (117.828, 45.63)
                       fail drop/VSS: 3.6817 % (at most 2), 25.8 mV at place11998 (118.017, 45.9)
    OPEN  levels       fail wpf_slice: build/signoff/wpf_slice/report.json says OPEN
    SIGNOFF FAIL wpf_top (not signed off): 22 passed; failed: slack; open: ir, lvs, clocks, electrical, levels

Every timing item of the top passes, in both modes at every corner: setup
+7.3 ps at SS, hold +3.3 ps at FF (func and shift). The one failed line is
the pending row on top slack, written for top_route_7, which no longer
matches a miss. The row was removed, and the slack group was run again
alone on the same databases (``--only slack``, below).

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_7
     - top_route_9
   * - setup at SS
     - -1.6 ps
     - +7.3 ps
   * - hold at FF, func / shift
     - +3.6 / -9.9 ps
     - +3.3 / +3.3 ps
   * - slew pins over at SS
     - 17, worst 660 ps
     - 23, worst 458.5 ps
   * - port skew at SS
     - 55.9 ps, 215 registers
     - 43.2 ps, 26 registers
   * - IR drop VDD / VSS
     - 4.63% / 4.58%
     - 3.99% / 3.68%
   * - power
     - 180.8 mW
     - 181.0 mW
   * - router violations, DRC
     - 0, pass
     - 0, pass

The drop fell where the band's M5 straps were doubled, and its worst point
moved west, to (117.8, 45.6 um), under u_slice0 between the last doubled
strap (x 105.3 um) and the spine (x 145.8 um), where the straps stop 30 um
short of the spine to keep the spine's global route clear (top_route_8).
The next grid step is that gap.

The scan enable tree still carries the worst slews. The ECO stage repaired
slew with the scan enable case lifted, but counted 26 pins over after it on
its own estimates, so the repair did not reach these buffers; why was not
traced in this run.

The well item stays a 'tool:' row: signoff 1.6d still counts 1,040 n-wells
inside the slices as untapped.

With the row removed, the slack group alone on the same databases
(``signoff run signoff/wpf_top.toml --only slack``, 13 minutes at -j 4)::

    PASS  slack        30 of 30 items passed, 761 s
    SIGNOFF PARTIAL wpf_top (not signed off): 1 passed

Own checks and hand-off
-----------------------

``make own-checks`` at the end of the run, as far as it had come when this
record was written::

    PASS: tap_ready, trace_valid, trig_out, reg_ack and scan_out are known from reset to the end
    PASS: SLVT at most 32% of cells at every level
    PASS: slice pairs at most 12.0 um apart, no overlap, slices 0 and 1 R0, slices 2 and 3 MY
    FAIL: the drops of the two levels add up to more than 2.5% on a rail
    PASS: every slice mean within 41.7 ps of the top's at the slow corner
    PASS: every slice mean within 41.7 ps of the top's at the fast corner
    FAIL: flat func at slow: setup WNS -7.4 ps, hold WNS -32.4 ps
    FAIL: flat func at fast: setup WNS 207.5 ps, hold WNS -48.5 ps
    PASS: every chain of wpf_slice shift 256 bits through with their netlist length and inversions

The top's scan shift, the pin order, the scan-port proof and the well check
had not ended by then and are not recorded here.

``make handoff HANDOFF_RUN="clean_1 (slice as slice_route_9, top_route_9)"``
wrote and read back all 28 views in the clone::

    build/handoff/MANIFEST.tsv: 28 views of run clean_1 (slice as slice_route_9, top_route_9) at ac6ef447ab48 (modified tree)

The tree counts as modified because the sign-off runs had written their
figures into the clone's runs/signoff.csv; no script or source differed.
