Slice global route after the clock tree
=======================================

We routed ``wpf_slice`` globally from the clock tree of run slice_cts_3
(``make slice-groute``, 8 threads, ``flow/slice/groute.tcl`` at 5eb4dc4),
repaired design and timing on the global routes, legalized, and routed
globally a second time in full. The second route ended with overflow and
the stage stopped, so there is no ``groute.odb`` and no detailed route yet.
Run slice_groute_1 had done the same from slice_cts_2 with an incremental
route after each repair. Its last incremental route ran for over an hour
without a line of output and was stopped.

.. image:: slice_groute_2.png
   :width: 600

The picture is the placed slice after its clock tree and hold repair, the
database that this stage reads.

Results
-------

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
     - overflow
   * - slice_groute_1, first route, before repair
     - -338.6
     - -26,669
     - -90.7
     - -10,045
     - 0
   * - slice_groute_1, after repair
     - -74.1
     - -246
     - -54.9
     - -1,705
     - not finished
   * - slice_groute_2, first route, before repair
     - -223.6
     - -13,388
     - -66.8
     - -1,649
     - 0
   * - slice_groute_2, after repair
     - -28.3
     - -184
     - -19.3
     - -101
     - 119 at the second route
   * - slice_groute_3, second route at a 15% reserve
     - -29.4
     - -288
     - -6.3
     - -11.7
     - 0

Lines from ``build/wpf_slice/logs/groute.log`` (slice_groute_2)::

    final |      15 |     593 |       23 |      0 |    22 |    +0.0% |  -28.265 |    -1781.8 |     -183.6 |      9 | u_fifo.g_ram\[0\].u_ram.u_ram/wdata_in[42]
    final |       0 |       1 |            0 |    +0.6% | -19.258 | -100.983 | u_staging.g_slot[1].u_slot.q[22]$_DFF_P_/SI
    M5              477815        202019           42.28%             0 /  3 / 54
    Total          2272918       1078314           47.44%            13 /  4 / 119
    [ERROR GRT-0116] Global routing finished with congestion.

Diagnosis
---------

- Each full global route needs all 50 of its extra iterations, about
  25 minutes, though the average use is 47%. The overflow left after the
  repairs sits in two places of the congestion report: the south end of
  the spine-edge pin column (x 134 to 138 um, y 3 to 22 um) and the corner
  of the bank row near (94, 101) um. The picture shows the cells packed
  against the east edge while the strip between the log macros and the
  bank row stays empty.
- The worst setup ends at the log macros' write data (``wdata_in``), and
  the worst hold at the staging slots, whose clock branch below its gate
  still spreads over the slice.
- Hold repair on the global routes stops at 10% more buffers, so about
  100 ps of hold TNS is left to an ECO after routing.

Second route with less reserve
------------------------------

Run slice_groute_3 repeated the stage with the second route's layer
adjustment cut from 25% to 15% on M2 to M6 (a5fca1a). The first route and
the repairs repeated exactly, and the second route ended with no overflow
after four extra iterations, at 40% use. It was made by
``flow/slice/groute.tcl`` at 6 threads in a scratch folder and taken as the
stage's database, where make runs it at 8. Its figures are in the last row
of the table above::

    Total          2541593       1005479           39.56%             0 /  0 /  0
    worst slack max -29.4
    worst slack min -6.3

Detailed route
--------------

The detailed route of slice_groute_3 (``make slice-route``, 8 threads,
dd4b501) went from 38,147 violations after its first pass and 12,268 after
the second to 24 at the 14th
iteration and 1 at the 34th, and was still running its remaining
iterations, up to the limit of 64, when the session had to end. It was
stopped there, so antennas, fill, the routed database and the GDS were not
reached::

    [INFO DRT-0199]   Number of violations = 38147.
    [INFO DRT-0199]   Number of violations = 12268.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 1.

Next
----

- Lower the placement density near the south end of the pin edge and at the
  bank corner (soft blockages or padding), and let the placer use the empty
  strip by the log macros, then route again from placement.
- Keep the staging slots' registers together, or give their gate a clone
  per half of the slice, so that one clock branch does not span the slice.

Not run: detailed route, antennas, fill, GDS, the slice's hand-off views
from a routed database, and every sign-off check that needs them.
