Top scan and clock tree, first run
==================================

We stitched the top's scan chains and built its clock tree on the placed top
of the second placement run (``make top-scan top-cts
TOP_SLICE_SOURCE=estimate``, 4 threads). The slice views were written from
the slice after its own clock tree, because the routed views did not exist
yet. They give the slice clock pin a latency of 257.9 ps at the slow corner
and 158.2 ps at the fast one (midway between the early and late clock tree
paths). Setup and hold are at both corners with propagated clocks.

Scan gave chains of 3,324 and 3,323 core flops and 81 ``reg_clk`` flops.

Slice clocks
------------

The slice clock pins were taken off ``clk`` for the tree build and hung on
the register tree afterwards (*Top floorplan*, section "Clock tree"). The
first choice took the BUFx12 and its wire as 20 ps plus 0.1 ps/um and put
all four slices on the two first-level nets at 182 ps. The pins then saw
the clock 63 to 96 ps after those nets. The second choice scaled the model
by that, and moved the north slices to a delay net at 116.7 ps. For the
south slices the second choice (94.3 ps) landed further from the target, so
the first one was kept.

.. list-table::
   :header-rows: 1

   * - slice
     - pin, slow (ps)
     - slice registers, slow (ps)
     - from the top mean, slow (ps)
     - from the top mean, fast (ps)
   * - ``u_slice0``
     - 245.4
     - 503.3
     - +35.0
     - +28.4
   * - ``u_slice1``
     - 226.5
     - 484.5
     - +16.2
     - +22.0
   * - ``u_slice2``
     - 224.7
     - 482.6
     - +14.3
     - +20.2
   * - ``u_slice3``
     - 244.2
     - 502.1
     - +33.8
     - +27.3

The mean arrival at the top registers is 468.3 ps slow and 289.8 ps fast.

Port registers
--------------

The 3,025 registers behind the tap, trace and trigger pins lie from -40.8 to
+61.2 ps around the mean at the slow corner and from -24.7 to +52.0 ps at the
fast one. That is outside the sign-off window for ASAP7 (5% of the period or
30 ps). The band registers are the sinks furthest from the root at the north
edge, and the tree reaches its west and east ends late.

This is also most of the hold failure. The tap inputs have a minimum delay of
0 from the register nearest the mean, so every capture register clocked
later than that fails hold by the difference.

Results
-------

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - after the tree, before repair
     - -304.8
     - -4,177.5
     - -136.6
     - -203,855
   * - after setup repair
     - -277.4
     - -1,295.9
     - not reported
     - not reported
   * - hold repair, stopped
     - not reported
     - not reported
     - -26.0
     - -21,586

Lines from ``build/wpf_top/logs/cts.log``::

    port registers slow: 3025, -40.8 to 61.2 ps from the mean of 468.3 ps
    final |      14 |     163 |        3 |      2 |     3 |    +0.0% | -277.430 |     -426.5 |    -1295.9 |     11 | u_slice1/scan_in[0]
    final |       0 |   12183 |            0 |    +1.0% | -26.010 | -21586.297 | u_sequencer/stage_count[2][15]$_SDFFCE_PN0P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
---------

The worst setup path is the functional-mode scan path of the previous run
(``scan_in[2]`` to ``u_slice1/scan_in[0]``), which repair cannot close. Hold
repair put 12,183 buffers on the tap inputs and on the scan inputs of the
top flops, reached its limit of 40% and stopped the stage, so no
``cts.odb`` was written.

Next:

- Pull the band registers towards the mean after the tree, by hanging their
  leaf buffers on earlier tree nets in the way the slices are hung, before
  any hold repair.
- Settle the functional timing of the scan ports with the constraints.
- Give the slice hang a third choice, or a model fitted per slice, to bring
  the south slices within about 15 ps.

Not run: global route after the tree, detailed route, antennas, fill, the
GDS and the power grid check on a routed database. No layout picture was
taken, since the stage saved no database.
