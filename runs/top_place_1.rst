Top through placement and global route, first runs
===================================================

We placed ``wpf_top`` at full size around four slice macros made from the
placed slice's views (``make top-place top-groute``, 8 threads), on the
inverted-T floorplan of the top floorplan note. Timing is at the slow corner
with ideal clocks, the locked port budgets and 25 ps setup uncertainty. The
slice views rest on the macros' typical models, so every figure here is an
estimate.

.. image:: top_place_1.png
   :width: 600

.. image:: top_place_1_congestion.png
   :width: 600

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - worst interface
   * - placement
     - -21.3
     - -86.5
     - transport to slice +4.2 ps, band to transport +310.7 ps
   * - global route
     - -308.0
     - -565.6
     - transport to slice -308.0 ps, band to transport -182.1 ps

Lines from ``build/wpf_top/reports/groute_interfaces.rpt``::

    tap pins to band            286.0 ps  tap_valid[0] -> u_band0/credit_q[0][2]$_SDFF_PN1_/D
    band to transport          -182.1 ps  u_band0/event_rdata[131]$_DFF_P_/QN -> u_transport0/tap_rdata[131]$_DFF_P_/D
    transport to slice         -308.0 ps  u_transport2/tap_valid[3]$_SDFF_PN0_/QN -> u_slice2/tap_valid[3]

Diagnosis
---------

The placement estimate meets within 22 ps, but with global-route parasitics
the long tap wires fail by up to 308 ps. The congestion map shows the spine
above 80% over most of its height and hot spots at its foot and beside the
west slices' pin edges, so the router detours the transport nets and the
wires to the far slices' pins (u_slice2 is north-east, 250 um from the band)
are longer than placement assumed. No repair was run after global route in
this run.

Next
----

- Repair design and timing after global route, and place each port's
  transport register at the middle of its band-to-slice run, found by query,
  instead of leaving it to the placer.
- Widen the spine where the map is hottest, from the track count at its foot.
- The specification's extra transport stage is not free: the latency run
  already measures 10 cycles for sixteen write hits at once, so that stage
  also needs a deeper staging buffer.

Not run: clock tree, routing, hold, the pin order check on this database and
``signoff --early`` on the placed top.
