Top clock tree, second run
==========================

We ran the top's clock tree stage three times in a scratch folder from the
committed scan database of top_cts_1 (slice estimate views written from the
slice after its tree, 4 threads), and then its global route once. Each run
changed what the one before it had shown.

Port registers
--------------

top_cts_1 built the tree with the default leaf clusters (up to 50 um across)
and no buffers along the trunk. The 3,025 registers behind the tap, trace
and trigger pins stand in a strip 10.8 um high along the south edge, and
they lay -40.8 to +61.2 ps about the mean. With leaf clusters of at most
25 um and a buffer every 40 um (``-sink_clustering_max_diameter 25
-distance_between_buffers 40``), the first scratch run gave::

    port registers slow: 3025, -18.7 to 27.8 ps from the mean of 439.2 ps
    port registers fast: 3025, -13.2 to 25.7 ps from the mean of 272.8 ps

All 106 leaves that drive port registers sit 11 buffers below the root, and
the spread inside a leaf is under 1.5 ps. The rest is the leaves' own
arrival, late at the east end of the band (+23 to +28 ps) and early under
the south-west slice (-18 ps).

Scan order and hold
-------------------

Chains 8 and 9 are now stitched again after the tree with the flops of each
leaf together. The first attempt stopped because the scan stage's repair had
put buffers into some links (``chain 8 breaks at net
u_transport1/_0592_``); the chain walk now follows buffers, and 39 buffers
that served only the old links were removed. Taken as a snake of eight bands
from south to north, the chains ended at the north edge and the wire to
``scan_out`` at the east end of the band gave -741 ps in functional mode.
The order now runs north through the west half and south through the east
half (-240 ps before repair, met after it), and the functional false path
on the scan outputs later removed these paths from the functional mode.

Hold was almost all tap inputs. Their minimum delay of 0 counts from the
mean arrival with early derates, against band registers clocked up to 28 ps
late with late derates, so each needs about 100 ps::

    -102.8  tap_rdata[998] -> u_band3/event_rdata[230]$_DFF_P_ (before repair)

With buffers alone hold repair stopped at its limit (11,761 buffers,
-24.8 ps). With the HB delay cells freed for the repair it finished::

    [INFO RSZ-0046] Found 2897 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5592 hold buffers.

.. list-table::
   :header-rows: 1

   * - point
     - top_cts_1
     - top_cts_2
   * - port registers, slow (ps)
     - -40.8 to +61.2
     - -18.7 to +27.8
   * - setup after repair (ps)
     - -277.4
     - -89.1
   * - hold after repair (ps)
     - -26.0, stopped at the buffer limit
     - +9.2
   * - hold cells
     - 12,183 buffers
     - 5,592 (HB delay cells and buffers)
   * - area
     - 87,960 um2, 65%
     - 87,796 um2, 65%

The last setup miss was ``rst_n`` to the first synchronizer stage (-89.1
ps). The reset bound of one core period counted the latency of the input
delay's reference pin (466 ps), which ``-ignore_clock_latency`` keeps, so
the wire had about 80 ps. The reset inputs now count from the ideal edge.

Global route
------------

The global route of this tree database ended with 1,719 overflow (M7 494,
M5 426, M3 353) and -412.5 ps of setup before repair, on a transport
register whose inverter (INVx1) drives 29.5 fF to a slice pin with a slew
of 434 ps. The repair_design that followed, on global-route parasitics and
without the earlier ``pin_access``, did not crash as before but printed no
progress for 25 minutes, and the run was stopped. The global route stage
now reports without repairs, and the tree stage repairs with 20% slew and
capacitance margins.

Not run: detailed route, and any of these settings on the routed slice
views. No picture was taken of the scratch databases.
