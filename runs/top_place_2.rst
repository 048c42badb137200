Top placement with the transport registers halfway, second runs
================================================================

We placed ``wpf_top`` again (``make top-place top-place-groute
TOP_SLICE_SOURCE=estimate``, 4 threads) with two changes to placement and a
global route of the placed top. The routed slice views did not exist yet, so
the slice came in as an estimate. Timing is at the slow corner with ideal
clocks, the locked port budgets and 25 ps setup uncertainty.

.. image:: top_place_2.png
   :width: 600

The picture shows the transport registers (green) and the band groups
(yellow). The registers of the far slices stand in columns along the spine
edges, and those of the near slices along the top of the band.

Changes
-------

- Every transport register is moved after global placement to the halfway
  point of its run from band register to slice pin, found by query through
  the inverters and buffers in between (*Top floorplan*, section "Placement
  regions"). The placer had left them beside the band, with the whole run on
  the slice side. All 2,896 were found, and the mean run is 222 um.
- Repair buffers join a fence only when repair put them inside it. Before,
  every buffer named after a fenced module was pulled into its fence, so the
  buffers of the long credit wires from the far slices went back to the band
  strip and the slice pin drove 51 fF (``u_slice1/tap_credit[1]``, -92.8 ps).
- The global route of the placed top skips the clock net. Before its tree it
  is one net of 6,427 pins, and with it the router ran 35 minutes of extra
  iterations without removing the overflow.
- The spine was not widened. The route uses 19% of M7 and 37% of M5 over the
  die, and its overflow sits in a few cells beside the slice pins (below), not
  along the spine.

Results
-------

The first two rows used views written from the placed slice, which have no
clock tree path, as in the previous run. The last three used views written
from the slice after its clock tree (slice latency 258 ps slow), which were
built while this run was under way.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - transport to slice (ps)
     - band to transport (ps)
     - overflow
   * - previous run, global route
     - -308.0
     - -565.6
     - -308.0
     - -182.1
     - see its map
   * - placement, placed-slice views
     - +1.3
     - 0
     - +96.7
     - +336.2
     - not routed
   * - global route, placed-slice views, no repair, 5 iterations
     - -22.1
     - -189.2
     - +114.6
     - +359.1
     - 882
   * - placement, tree-slice views
     - -274.8
     - -747.0
     - +124.9
     - +292.7
     - not routed
   * - global route, tree-slice views, no repair, 10 iterations
     - -270.7
     - -3,310.6
     - -187.9
     - +256.1
     - 1,074

Lines from ``build/wpf_top/reports/place_groute_before_repair_interfaces.rpt``::

    band to transport           256.1 ps  u_band2/event_wdata[226]$_DFF_P_/QN -> u_transport2/tap_wdata[226]$_DFF_P_/D
    transport to slice         -187.9 ps  u_transport2/tap_rdata[154]$_DFF_P_/QN -> u_slice2/tap_rdata[154]
    slice log and merge         -73.1 ps  u_slice1/log_valid -> u_merge/merged_data[55]$_DFF_P_/D

Lines from the congestion report::

    violation type: Horizontal congestion
        srcs: net:slice_rdata\[50\] net:slice_wdata\[0\] net:slice_wdata\[24\]
        comment: capacity:0 usage:3 overflow:3
        bbox = (143.0700, 53.5800) - (143.6400, 54.1500) on Layer -

Diagnosis
---------

With the views of the previous run, the transport tap wires now meet at
global route before any repair (+114.6 ps), and the whole top is at
-22.1 ps against -308.0 ps. That is within the aim of about -40 ps, but the
route still ends with overflow.

The views with a tree change the picture in two ways. The worst path is now
``scan_in[2]`` to ``u_slice1/scan_in[0]`` (-274.8 ps at placement). The
slice view gives its scan inputs a setup arc, which the top's case analysis
on ``scan_en`` does not reach, so the functional mode times a 470 um wire
from the west edge to the head of a far slice against the 250 ps port budget.
This needs a decision on the constraints or on the scan pins, and repair
cannot close it. With an ideal clock the slice outputs also count their whole
clock-to-output from time zero, which includes the 258 ps of slice latency,
so ``scan_out`` and log paths read that much too pessimistic until the tree
is built. The transport to slice path at -187.9 ps is a transport register
driving 39.6 fF straight into its wire. It is the case that repair after the
global route is for.

The overflow (about 1,000 after 10 iterations) sits at the south end of the
slice pin columns, in cells that the floorplan obstruction over the slice
leaves without capacity, where wires to the lowest tap pins jog inside the
2.16 um pin strip.

Failed and not run
------------------

- Repair after the global route crashed twice in OpenROAD 26Q2, inside
  ``grt::GlobalRouter::addDirtyNet``, once from pin access data and once from
  ``swapMaster`` during ``repair_design``. Running without ``pin_access``,
  and with ``global_connect`` ahead of the route (10,360 supply pins of
  earlier repair buffers had no net), did not avoid it. A database written
  after the route cannot be repaired in a new session either, since its
  routes are not read back (EST-0005). The global route stage therefore has
  no repaired figures yet.
- The global route was stopped at 10 iterations with ``-allow_congestion``
  and ends with overflow. The aim of no overflow is not met.
- No spine change, detailed route, pin order check or ``signoff --early``
  on this database.
