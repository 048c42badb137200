slice_route_13: the slice on the changed RTL, signed off
========================================================

The slice was built in the main build folder from synthesis to its views at
8 threads on the RTL of commit de05fa9 (held log credits rotate after the
last port served; the RTL is unchanged since) with the shift constraints of commit 0194e99 (scan_en
timed) and the clock tree stage of commits c93f813 and fde16d5 (one BUFx12
at the clk pin). The trim stage of commit 30f43a1 followed and failed: its
full route left one short. The trim of commit 6dea213 then repaired it,
the swap stage of commit 06e7d6e and the new clock leaf stage of commit
de442a4 followed, and `make slice-signoff` gave SIGNOFF PASS.

.. image:: slice_route_13.png
   :alt: wpf_slice after the clock leaf stage, banks along the north edge, log RAMs at the south-west corner, pins on the east edge
   :width: 480

Changes
-------

- Clock tree stage: a BUFx12 at the clk pin takes every load of the port
  net (2 here), so that in the flat top the last common pin of two clock
  paths inside the slice lies inside it and not at the top's feed buffer.
  The first attempt stopped in ``repair_design`` with EST-0104
  (inconsistent parasitics state) right after the buffer was connected; the
  stage now estimates parasitics again after it. The buffer came to rest
  4.5 um from the pin.
- Trim stage: the full route runs only when a hold buffer came out.
- Swap stage: time_in paths short of hold at fast move their cells to
  slower flavours, nearest the register first, while setup at slow keeps
  its margin.
- scan_en in shift mode: on the scan stage's database, ``report_checks
  -from scan_en`` found no path with the old constraints, and now setup
  +3,496.7 ps (time_now[21] SE) and hold +316.1 ps over 12,415 SE pins
  (placement parasitics, SS libraries).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time
   * - synthesis
     - 37,560 cells
     - under 2 minutes
   * - placement
     - 10,248 um2, 52% utilization; setup +2.0 ps (placement estimate)
     - 5 minutes
   * - clock tree
     - setup -5.9 ps, hold -8.1 ps before the stage's repair
     - 10 minutes (second attempt)
   * - global route
     - 0 overflow; setup -1.3 ps, hold -15.7 ps (global route estimate)
     - 20 minutes
   * - detailed route
     - 0 violations after 40,285, 13,278, 12,996 and 2,250 in the first
       four iterations
     - 73 minutes
   * - ECO
     - before: setup at slow -21.5 ps, hold at fast -11.0 ps; 299 cells
       swapped, 218 time_in cells to SLVT, 96 SLVT hold buffers, 22 hold
       buffers; after its full route (47,257 wires, 0 violations): setup
       -53.7 ps and hold -5.2 ps, both on time_in paths, and 18 slew pins
       up to 331.9 ps against 320 ps
     - 90 minutes
   * - trim
     - 12 time_in hold buffers out; estimate before the route setup
       -8.5 ps, hold -11.2 ps; full route (47,679 wires): 40,595, 13,236,
       13,487, 2,488 and 831 violations in the first five iterations, and
       1 left when the router ended after its twelfth; the stage failed
     - 104 minutes (the route 89)

The ECO's full route took the time_in paths from -21.5 ps (before the
ECO) through +9.2 ps (the ECO's estimate on the route stage's wires) to
-53.7 ps of setup at slow on its own wires: each full route of the slice
moves these paths by tens of picoseconds, as in slice_route_12 (-16.8 ps
after the ECO there). The trim takes hold buffers off the paths that miss
setup and routes again, and the swap stage then works on the extracted
wires without routing.

The ECO and the trim each route the whole slice again, about 50 to 90
minutes each at 8 threads on this machine, against 27 minutes for the
ECO in release_1. The hour they take is now most of the slice's build.

The trim's failure::

    router violations after the trim: 1
    Error: trim.tcl, 193 the trim's route left 1 violations

    violation type: Short
            srcs: net:net708 net:VDD
            bbox = (137.6070, 27.2530) - (137.6100, 27.2870) on Layer M3

The stage wrote no database, so the 89 minutes of route were lost with it.
It now saves such a route as ``trim_violations.odb`` before it fails
(commit 67beab0). A second run with the same inputs and threads would
repeat the same route, so the next attempt needs a change that the short
justifies: a repair of the one net on the saved database, or a trim that
does not route the whole slice again.

The trim was then run again with commit 6dea213, which saves such a route
and routes the nets of its violations once more. The route repeated
exactly (40,595 and 13,236 violations in the first two iterations, one
short on net708 at the end) and ``trim_violations.odb`` was saved, but the
session ended 40 seconds later, in the repair route. In the next session
the stage's own commands from that save on (the repair route of net708,
the fill of power connections, the save of ``trimmed.odb`` and the
figures after) were run on ``trim_violations.odb`` at 8 threads, which is
what a full run of the stage reaches after its 89-minute route. The
repair took 12 minutes::

    nets routed again for the violations: net708
    [INFO DRT-0199]   Number of violations = 0.
    router violations after the repair: 0
    after: time_in setup at slow -5.2 ps, hold at fast -7.4 ps

Swap stage
----------

The swap stage of commit 06e7d6e then ran on the trimmed route (24
minutes). Three capture registers moved to SLVT for setup (time_now[3],
[22] and [39]); seven swaps were undone because hold at fast fell under
the 8 ps floor. Three time_in paths short of hold took 12 slower
flavour steps (time_now[7] -7.4 to +2.2 ps, [27] -6.8 to +4.1 ps, [31]
-3.7 to +2.9 ps), and no net was over the slew bound. The stage's own
figures after it, -5.2 ps setup at slow (time_now[47]) and +2.0 ps hold at
fast, count setup from the fast reference register, the weakness that the
README lists; sign-off below reads +6.1 ps.

Clock leaf stage
----------------

A sign-off timing run on the views after the swap (``--only timing``)
failed on clock slew alone::

    FAIL  clocks       8 of 10 items passed
      fail slew/func/TT: 101.01 ps (at most 60),
        u_lookup.g_port[0].u_payload.q[115]$_DFF_P_/CLK; 6 of 12280 pins over

The gated tree of port 0's lookup payload spans the slice, from registers
near the tap pins (y 5 to 20 um) to registers under the bank row (y 83 to
109 um). The tree builder left leaf clkbuf_4_3 at y 50.5 um with its nine
registers at y 83 to 94 um (59.7 to 62.5 ps), q[107] on leaf clkbuf_4_4
65 um from it (63.2 ps) and q[115] on leaf clkbuf_4_6 78 um from it
(101.0 ps). No stage after the clock tree looks at clock slew, and the
route's wires are what made these pins slow.

The new clock leaf stage (commit de442a4) works on the swapped database.
A leaf buffer with a register over 55 ps at TT whose registers' median
lies more than 25 um away moves there with its dummy loads (only the moved
cells may move in legalization), a register still over 55 ps and more
than 25 um from its leaf joins the nearest leaf of the same gate at the
same depth, and only the changed clock nets are routed again. Here it
moved clkbuf_4_3 (to y 86.3 um) with one dummy load and clkbuf_4_10 of
port 0's entry 1 queue (from y 40.9 to 12.0 um, whose registers were at 56
to 59 ps), moved q[107] and q[115] to clkbuf_4_3, and routed 6 nets with 0
violations in about 15 minutes.

.. list-table::
   :header-rows: 1

   * - register clock slew at TT
     - before the stage
     - after
   * - worst
     - 101.0 ps (u_payload q[115])
     - 52.2 ps (u_payload q[27])
   * - pins over 55 ps
     - 17
     - 0
   * - pins over 60 ps
     - 6
     - 0
   * - setup, hold at TT (stage session)
     - +89.7, +14.4 ps
     - +88.0, +14.4 ps

The views written after the stage differ from those before it in the
port delays by about 0.001 ps (for example 481.88358 against 481.88498 ps
in one arc of the slow view), so the top was built again from its
floorplan on them (top_route_18).

Sign-off
--------

``make slice-signoff`` (signoff 1.6d, 3 threads, 70 minutes beside the
top's build) on the views after the clock leaf stage::

    PASS  clocks       10 of 10 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS wpf_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slice_route_12 (old RTL)
     - slice_route_13
   * - setup at SS
     - +1.7 ps
     - +4.7 ps (time_in[47])
   * - hold at FF, func
     - +1.3 ps
     - +1.9 ps (time_in[20])
   * - hold at FF, shift
     - +2.2 ps
     - +2.9 ps (payload scan path, port 0)
   * - scan_en in shift, setup at SS
     - not timed
     - +3,249.1 ps (clock gate SE pin, port 0 select)
   * - port skew, func
     - 37.3 ps
     - 36.4 ps at SS (limit 41.65 ps)
   * - register clock slew at TT
     - under 60 ps
     - 52.2 ps
   * - static IR drop
     - 0.439% VDD, 0.458% VSS
     - 0.279% VDD, 0.291% VSS
   * - power (workload, TT)
     - 32.2 mW
     - 32.2 mW
   * - cell area, synthesized cells
     - 8,353 um2, 37,562
     - 8,401 um2, 37,548
   * - mutants (all, control)
     - 93.3%, 85%
     - 93.3%, 85%

The bench figure for trigger latency in the record, 40 cycles, is the
contention-free worst case over bursts that the bench now reports; it is
a listed miss of the top (signoff/pending).

Not covered here: the slice's scan shift simulation and the top's build,
sign-off and own checks, which are in top_route_18.
