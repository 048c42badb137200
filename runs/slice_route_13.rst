slice_route_13: the slice on the changed RTL, stopped in the trim stage
=======================================================================

The slice was built in the main build folder from synthesis to its views at
8 threads on the RTL of commit de05fa9 (held log credits rotate after the
last port served) with the shift constraints of commit 0194e99 (scan_en
timed) and the clock tree stage of commits c93f813 and fde16d5 (one BUFx12
at the clk pin). The trim stage of commit 30f43a1 followed and failed: its
full route left one short. The slice has no views and no sign-off, and
the top was not built on it.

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
short on net708 at the end), ``trim_violations.odb`` was saved in the
build folder, and the repair route of net708 was still running when the
session ended, so its outcome is not known.

Not run: the swap stage of commit 06e7d6e (its hold and slew parts were
tried in scratch sessions on the ECO's database: hold -5.2 to +3.1 ps and
18 slew pins to 0), the final stage, views and sign-off of the slice, and
the top's build on this slice. The clock pin buffer's effect on flat
timing is therefore not yet measured.
