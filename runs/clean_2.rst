clean_2: make signoff from an empty build folder (slice to its ECO)
===================================================================

We started ``make signoff`` from a clean clone of commit c3e7d58 into an
empty build folder, with the thread counts that the Makefile pins (slice
stages 8, top stages 12, slice sign-off 3, top sign-off 12). The flow is
that of slice_route_13 and top_swap_1 (commit 54aa7b5), so this run is the
exit criterion's one clean build of the signed design. It shows whether
the slice's stages, some of which were run one by one in a reused folder,
repeat from nothing.

The session ended before the slice reached its views. The run was stopped
in the slice's trim stage, and no top stage past synthesis, no sign-off
and no own check has run in it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
     - against slice_route_13
   * - top synthesis
     - 00:00
     - under 1 minute
     - not compared
   * - slice synthesis
     - 00:03
     - 3 minutes
     - not compared
   * - floorplan, macros, pins, power grid
     - 00:05
     - 2 minutes
     - not compared
   * - placement and scan
     - 00:12
     - 7 minutes
     - placement log equal in every slack, cell and area line
   * - clock tree
     - 00:39
     - 27 minutes
     - log equal in every slack, cell and area line
   * - global route
     - 01:01
     - 22 minutes
     - log equal in every slack, TNS and overflow line
   * - detailed route
     - 02:49
     - 108 minutes
     - log equal in every violation and slack line (40,285 violations in
       the first iteration, 0 at the end)
   * - ECO
     - 04:33
     - 104 minutes
     - log equal in every slack, violation and repair line
   * - trim
     - stopped at 05:12
     - 39 minutes run
     - estimates before the route and the first route iteration (40,595
       violations) equal; stopped before the route's second iteration

The ECO ended with the same figures as in slice_route_13::

    hold repair: setup at slow 9.2 ps (total 0.0 ps), hold at fast 3.7 ps (total 0.0 ps), hold at slow 26.1 ps, slew violations 5
    after: setup at slow -53.7 ps (total -224.2 ps), hold at fast -5.2 ps (total -10.1 ps), hold at slow 26.7 ps, slew violations 18

Detailed route and the ECO took 108 and 104 minutes here against 73 and
90 minutes in slice_route_13, with a run of sign-off's LVS check of the top
beside the first 21 minutes and nothing else after it.

What it shows and what it doesn't
---------------------------------

- The slice repeats from an empty folder through its ECO, line for line in
  the logs compared above. The stages after it (trim with its repair of
  one short, swap, clock leaves, final, views) were not run here, so the
  trim's repair, which slice_route_13 ran from its saved route, is not yet
  shown to come out of a whole stage.
- The top, both sign-off runs and the own checks have not run from this
  folder. The exit criterion's one clean build is still not shown.
- The stages keep their databases and signatures in the run's folder. A
  later ``make signoff`` in the same clone goes on from the trim stage.
