clean_3: make from an empty build folder with the trim split in two stages
=========================================================================

``make signoff`` from a clean checkout of commit 968e5db stopped with
exit 2 in the slice's trim stage on two machines::

    router violations after the repair: 1
    Error: trim.tcl, 218 the trim's route left 1 violations, see build/wpf_slice/reports/trim_repair_drc.rpt

In that flow the trim stage routed the whole slice, routed the nets named
in what was left once more in the same session, and failed with no
database when a violation stayed. In slice_route_13 the same repair had
been run from the saved route in a session of its own, where it left 0.

From commit 934b8b5 the trim is two stages:

- ``trim`` (flow/slice/trim.tcl): the hold buffers out and the full route;
  it saves ``trim_route.odb`` with the router's report, whatever that
  report holds.
- ``trim_repair`` (flow/slice/trim_repair.tcl): reads that database in a
  session of its own and repairs in up to three rounds
  (flow/slice/repair.tcl): the signal nets named in the violations, then
  also every signal net with a route guide or a cell pin within 0.5 um,
  then 1.5 um, of a violation's box. A violation that the rounds leave is
  kept, printed as a MISS with its count, and goes on to sign-off's
  routing item, so the flow no longer stops there.

The clock leaf stage's route uses the same rounds.

Run
---

This run is ``make`` from an empty build folder on a new machine (15
cores, Debian 13), with the slice stages at 8 threads as pinned:
``make -j2 build/wpf_slice/eco.odb top-synth`` on commit 968e5db's flow
files (the stages up to the ECO are the same at 934b8b5), then
``make build/wpf_slice/trimmed.odb`` on commit 934b8b5.

Stages
------

Every figure compared equals slice_route_13's (runs/slice_route_13.rst).

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
     - figures
   * - synthesis (slice; top beside it)
     - 19:55
     - 3 minutes
     - 37,560 cells
   * - floorplan, macros, pins, power grid
     - 19:57
     - 2 minutes
     - not compared
   * - placement and scan
     - 20:01
     - 4 minutes
     - 10,248 um2, 52% utilization
   * - clock tree
     - 20:27
     - 26 minutes
     - setup -5.9 ps, hold -8.1 ps before the stage's repair
   * - global route
     - 20:48
     - 21 minutes
     - setup -1.3 ps, hold -15.7 ps (estimate)
   * - detailed route
     - 22:25
     - 97 minutes
     - 40,285, 13,278, 12,996, 2,250 and 747 violations in the first five
       iterations, 0 at the end
   * - ECO
     - 00:01
     - 96 minutes
     - before: setup at slow -21.5 ps, hold at fast -11.0 ps; after its
       full route (47,257 wires, 0 violations): setup -53.7 ps, hold
       -5.2 ps, 18 slew pins
   * - trim (route)
     - stopped at 01:43
     - 102 minutes run
     - 12 time_in hold buffers out, estimate setup -8.5 ps and hold
       -11.2 ps, full route of 47,679 wires: 40,595 and 13,236 violations
       in the first two iterations, then 13,487, 2,488, 831, 356, 176, 117, 96, 69, 24, 12, 12, 3, 3,
       3 and 1 from the 17th iteration to the 30th, where it was stopped

Repair rounds on the slice
--------------------------

The trim's route did not end in this session, so the repair stage has not
run on it. Its script was run instead, in two scratch folders outside the
build folder, on a copy of this run's ``eco.odb`` (0 violations) with a
written report of one violation: slice_route_13's short of net708 against
VDD on M3 at (137.607, 27.253) to (137.610, 27.287) um, the one that its
trim route left. Both ran at 3 threads beside the trim, so their times
are not the stage's.

- Round 1 alone (the stage as committed): the route of net708 stopped
  on ``[ERROR DRT-1231] Pin u_lookup.g_port\[0\].u_payload.q\[17\]$_DFF_P_/SE
  does not have access point`` in its first iteration, after 7 minutes;
  the stage took the wires off that register's nets and started again,
  and the second route stopped the same way on
  ``u_lookup.g_port\[2\].u_payload.q\[69\]$_DFF_P_/SE``. The third
  route passed its first iteration (187 violations, with the wires of the
  two registers' nets to route again) and was stopped at the session's
  end. The stage allows four routes; a fourth stop fails it.
- Rounds from 0.5 um (a scratch copy of the repair file with the first
  margin taken out, to reach the wider rounds at once): 116 signal nets
  within 0.5 um of the box; its routes stopped on the same two pins in
  the same order, and its third route was in its first iteration (2,599
  violations at 90%) when it was stopped.

So a repair route in a session of its own, on a database whose wires all
came from a full route, stops on scan-enable pins that the repair did not
touch. In slice_route_13 the repair of net708 run the same way by hand had
not stopped, and in the failing runs of 968e5db the repair in the trim's
own session ran to its end. The split of the trim into two stages is
therefore not shown to help, and may fail in the repair stage instead:
this is listed as open, with the repair in the trim's own session (where
the full route has just computed every pin's access) as the next change
to try.

What it shows and what it doesn't
---------------------------------

- The slice repeats slice_route_13 from an empty folder on this machine
  through the ECO and the trim's first five route iterations, in every
  figure compared above.
- On the full slice the repair stage read the database and the report in
  a session of its own and chose the nets of its rounds, but its routes
  stopped on DRT-1231 twice; its save and timing did not run on the slice
  (they ran on a routed copy of the flow's gcd example before the commit).
- Not shown: the trim's route to its end in this flow, the repair of what
  it leaves, and every stage after (swap, clock leaves, final, views), the
  top, both sign-off runs and the own checks. ``make signoff`` from a
  clean checkout is not yet shown to run through, and the exit
  criterion's one clean build is still open.
- The stages up to the ECO keep their databases and signatures in the
  build folder; a later ``make signoff`` goes on from the trim stage.
