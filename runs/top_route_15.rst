top_route_15: a buffer at each slice clock pin in the ECO (attempt, not kept)
=============================================================================

An attempt at the flat hold misses of top_route_14. The ECO of commit
dae5862 ran in a scratch checkout on a copy of top_route_14's build, from
that run's routed database (route.odb), at 8 threads, then final and GDS.
It was not signed off: the ECO's own setup at slow came out at -14.9 ps.
Flat timing ran on the ECO's extraction with top_route_14's sign-off
constraints. The change is taken out again, and the flow stays that of
top_route_14.

.. image:: top_route_15.png

Changes against top_route_14
----------------------------

- A BUFx12 3 um outside each slice at its clock pin, between the feed
  buffer's wire and the pin, so that the last common pin of clock paths
  inside a slice is that buffer's output and only the slice's own pin net
  stays uncommon, as in the slice's own sign-off. On placement estimates
  the four buffers moved the slices' registers by -6.1, +7.9, +7.7 and
  -6.3 ps at slow and -23.3, -6.6, -6.6 and -23.3 ps at fast, and the
  feed chains were chosen from those shifts.
- The ECO's hold repair kept 18 ps more on paths into the slices, by a
  clock uncertainty of 26 ps on the slice clock pins during that repair.
  It inserted 32 hold buffers, against 33 in top_route_14, so whether that
  margin acted in the repair was not established.

Results
-------

::

    after: setup at slow -14.9 ps (total -36.8 ps), hold at fast 8.2 ps (total 0.0 ps), hold at slow 27.1 ps, slew violations 0
    after clock levels slow: top mean 537.0 ps, slices +24.4 +32.2 +13.1 +15.3 ps from it
    after clock levels fast: top mean 340.6 ps, slices +11.1 +4.8 -7.5 +4.0 ps from it
    router violations: 0 after the route, 0 after the ECO

.. list-table::
   :header-rows: 1

   * - flat timing (ECO extraction)
     - top_route_14
     - top_route_15
   * - func at fast, hold
     - -2.3 ps (u_slice1 wdata_pin[21])
     - +2.2 ps, the same register in all four slices (port queue entry 5, q[55]/SI)
   * - func at slow, setup
     - +0.5 ps (sign-off extraction)
     - -8.3 ps, u_slice3 hit_entry[0] to u_sequencer/collected[1][6]

With the pin buffers the flat hold at fast inside the four slices reads
the same on every copy, as the slice alone does, and the cfg inputs of
u_slice1 pass. The cost is on setup from the slices' outputs: the path
from u_slice3/hit_entry[0] through the sequencer's collect logic missed by
14.9 ps in the top alone and by 8.3 ps flat. The stage from the feed buffer
through its wire to the new pin buffer took 66.5 ps at slow, and the feed
chains were chosen from placement estimates of the pin buffers' shift,
which do not hold for the routed wire.

Next
----

The pin buffers belong in the clock tree stage, beside the slice feeds, so
that the feed taps are chosen, the top is routed and the ECO's clock levels
are measured with them in place.
