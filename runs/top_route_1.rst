Top on the routed slice views, to GDS
=====================================

We built the top from its floorplan to GDS on the views of the routed slice
of slice_route_1 (``make top-route top-final``, 4 threads). The GDS holds
the routed slice GDS in all four places.

.. image:: top_route_1.png
   :width: 700

Estimate views first
--------------------

While the slice routed, the top was placed and routed on the views written
after the slice tree. Its global route gave 1,853 overflow at the foot of the
spine and -344.5 ps of setup, and its detailed route
was at 975 violations when the routed views arrived. Their abstract differs
from the estimate in one respect: the slice obstructions on M1 to M6 reach
0.067 um from the north and south edges, where the estimate stopped 2.137 um
short, since fill and wires now reach the rows at the edges. A top routed on
the estimate could put its own wires in those strips, on top of the slice's,
so that run was stopped and the top was started again on the routed views.

.. image:: top_route_1_congestion.png
   :width: 700

The congestion map above is that of the global route on the routed views,
which has no overflow.

Placement
---------

On the routed views the routability pass of global placement inflated the
cells by 383% and the placer diverged::

    [INFO GPL-1012] Total routability artificial inflation: 12171.14 (+382.97%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

Three scratch placements from the same grid database settled it:

.. list-table::
   :header-rows: 1

   * - change
     - inflation
     - setup at placement (ps)
   * - no timing-driven mode
     - +24%
     - -10.4
   * - density 0.55
     - +56%
     - +12.3
   * - inflation capped at 2
     - +16%
     - +9.4

The cap was taken, since it keeps the planned density.

Clock tree, global and detailed route
--------------------------------------

::

    port registers slow: 3025, -12.6 to 31.7 ps from the mean of 444.3 ps
    port registers fast: 3025, -9.3 to 26.7 ps from the mean of 276.0 ps
    [INFO RSZ-0032] Inserted 2755 hold buffers.

The slice clock pins came out further from their targets than on the
estimate: the registers of the south slices see the clock 49.4 and 50.0 ps
after the top mean at the slow corner, and those of the north slices 17.4
and 18.0 ps before it. The hang of the slice clock pins needs a finer
choice of tap before the clock level check can pass.

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow or violations
   * - placement
     - +9.4
     - 0
     - not analysed
     -
   * - after the tree and repair
     - +0.8
     - 0
     - +10.1
     -
   * - global route, no repair
     - -22.5
     - -291.1
     - +5.9
     - 0 overflow
   * - detailed route (22.5 min)
     -
     -
     -
     - 9,372 at iteration 0, then 0
   * - final, extracted, both corners in one session
     - +76.6
     - 0
     - -129.4 (slow)
     - area 88,742 um2, 66%

The hold misses at the final stage sit on paths into the gated registers
of the register port (``rdata_hold``, ``command_wdata``) and of the
sequencer (``stage_slices``), at up to -129.4 ps, which the tree stage had
met at placement parasitics. The gated branches are timed late once routed,
and they are the first item for an ECO at the top.

Sign-off
--------

``signoff run`` of every check gave ``SIGNOFF FAIL``: DRC (281 of 1,404
windows), routing, equivalence, the RTL bench, coverage, mutants, port skew,
SDC and the grid pass. Setup, hold, slew, clock pin slew on one register,
LVS, IR drop, the gate-level bench, crossings and the levels check missed.
The crossings of the resets, the register-port handshake and the static
scan and constant inputs were then written as ``[[crossing]]`` entries, and
a run of that check alone passed (the static ones are taken on their reason,
not verified).

Not run: an ECO of the top.
