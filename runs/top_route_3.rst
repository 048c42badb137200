Third top build, stopped in detailed route
=========================================

``make top-final`` at flow commit 0a868e8 (8 threads), on the routed views
of slice_route_3, with the port buffer fix of 98dd346. The build reached
detailed routing and was stopped there: the violation count stood between
195 and 231 from the 16th to the 22nd iteration (about 4 minutes each).
No final database, GDS or sign-off run came from it.

.. image:: top_route_3.png
   :width: 600

The global route's congestion map (below) shows the cause: the foot of the
spine between the two south slices and the south band under them, where
the tap inputs' hold cells stand.

.. image:: top_route_3_congestion.png
   :width: 600

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - other
   * - clock tree, before repair
     - -134.0
     - -109.9 (TNS -224,570)
     - port registers -55.9 to +25.2 ps from the mean of 515.7 ps at SS
   * - clock tree, after repair
     - +2.4
     - +8.2
     - 5,874 hold buffers and 4 more in the shift repair; 88,612 um2, 66%
   * - global route
     - -326.8
     - -61.1
     - 3,143 overflow (M3 1,076, M5 830, M7 760)
   * - detailed route
     - not reported
     - not reported
     - stopped at about 200 violations, iteration 23

In top_route_2 (estimate views of slice_route_2) the same stage gave 1,194
hold cells, port registers from -16.4 to +30.8 ps about a mean of
472.0 ps, and 118 overflow.

What the reports show
---------------------

The slice clock pins met their targets (within 3.4 ps at SS), and the
slice registers came out 2.6 to 10.4 ps before the top's at SS and 6.5 to
18.9 ps after them at FF. The routed slice's insertion delay is longer than
the estimate's, so the top's register tree took three delay buffers
(``clkbuf_regs_delay_1`` to ``_3``) and its mean moved from 472.0 to
515.7 ps.

Every tap input then needed about 110 ps of hold delay at SS before repair.
The worst, ``tap_wdata[971]`` into ``u_band3/event_wdata[203]``, counts from
the reference register ``u_band1/event_rdata[19]`` at 482.7 ps, while the
capturing register sits at 576.9 ps on ``clkbuf_leaf_40_clk_regs`` (30
sinks, 83.1 ps through the leaf buffer alone). The band registers thus
spread over about 95 ps across the south band, and the hold repair put
5,874 buffers there.

At the global route the worst setup path, ``u_transport3/tap_wdata[248]``
into ``u_slice3``, has an INVx3 driving 77 fF through a detoured wire:
587.7 ps and 1,758 ps of slew at the slice pin. The top repairs nothing on
global-route parasitics (see the global route stage), so such a wire stays
as routed.

Next
----

The top's register tree has to hold the tap and band registers near the
mean before any hold repair: either the slice's re-hang of port registers
onto nearby leaves of the same root, applied to the top, or smaller leaf
clusters in the band. The hold cells for the tap inputs are the cost to
watch at the global route, against 1,194 in top_route_2.
