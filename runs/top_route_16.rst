top_route_16: the slice clock pin buffers in the clock tree stage (attempt, not kept)
===================================================================================

The third attempt at the flat hold misses of top_route_14. A scratch
checkout of commit f28b956 rebuilt the top from its clock tree stage on a
copy of top_route_14's build (same placement and scan stages), at 8
threads, through the global and detailed route and the ECO. It was not
signed off, and commit c2be86b takes the change out again.

Change
------

The clock tree stage puts a BUFx12 3 um outside each slice at its clock
pin, between the feed buffer's wire and the pin, before it chooses the
feed taps, so that the taps, the routes and the ECO's clock levels are all
measured with it in place (in top_route_15 the ECO added these buffers and
chose its feed chains from placement estimates of them).

What happened
-------------

- Tree stage: the feed taps changed. The south slices (u_slice0 and
  u_slice3) were hung on clkbuf_regs_delay_1_clk, the net between the
  first and second delay buffers of the register tree's root, where
  top_route_14 hung them on clk_regs ahead of those buffers. Port registers
  on placement estimates: -12.3 to +22.6 ps around the mean at slow (-12.4
  to +22.5 ps in top_route_14).
- Global route: overflow 32 (10 in top_route_14), setup -3.7 ps and hold
  -33.0 ps on the flow's estimates.
- Detailed route: 0 violations.
- ECO, on the routed wires: the top registers' mean at 558.6 ps at slow
  (540.2 ps in top_route_14), hold at fast -45.5 ps before repair (total
  -17,359.8 ps, against -1,296.9 ps), and 36 port register leaves more
  than 30 ps after the mean, the latest 78.8 ps after it (43.3 ps in
  top_route_14). Moving the late leaves and their drivers to SLVT (56
  buffers) left the latest at 65.7 ps, and the port leaves were expected
  from -26.5 to +64.1 ps around the mean, over the 41.65 ps window.

The ECO ran to its end (29.4 minutes) and read, on its own extraction::

    after: setup at slow -22.8 ps (total -162.7 ps), hold at fast 1.5 ps (total 0.0 ps), hold at slow 23.6 ps, slew violations 0
    after clock levels slow: top mean 546.8 ps, slices +32.4 +36.8 +39.2 +19.7 ps from it
    after clock levels fast: top mean 347.8 ps, slices +11.7 +6.2 +7.4 +2.7 ps from it
    router violations: 0 after the route, 0 after the ECO

Setup missed by 22.8 ps and port skew would have failed by more than 20
ps, so the run was stopped before its GDS and not signed off. The two feed wires added to the register tree's trunk net below its
root are the likely cause of the later trunk: they load the net that drives
every register leaf of the top.

Next
----

Keep the pin buffers out of the register tree's trunk: hang the feeds only
on clk_regs or above (as top_route_14 did), or let the tap search skip the
root's delay chain, and then judge the route by the port leaves before the
ECO.

top_route_17: the same, with the root delay chain left out of the feed taps
----------------------------------------------------------------------------

A scratch commit on top of f28b956 (not in the main history) left the nets
of the register tree's root delay chain (clkbuf_regs_delay_*) and the
gate delay chains out of the feed taps, and the top was rebuilt from its
clock tree stage again. The south slices then hung on clk_regs with one
delay buffer each, as intended. Global route overflow was 38. On the
routed wires, before its repairs, the ECO read the top registers' mean at
559.1 ps at slow (540.2 ps in top_route_14) and hold at fast -36.6 ps
(total -11,081.8 ps). The ECO's port register leaf step then read 24
leaves more than 30 ps late, the latest 67.2 ps, and 53.5 ps after the
SLVT swaps (34 buffers), with the leaves expected from -23.5 to +52.2 ps
around the mean. The run was stopped in the ECO.

With the feeds off the trunk the band's leaves still came out about 40 ps
later than in top_route_14, so the feed taps are not the whole cause. The
pin buffers of the south slices stand at (148.8, 124.4) and (232.0, 124.4)
um, in the spine next to the register tree's trunk buffers that run down
to the band (clkbuf_1_0_1 stood at (155.3, 129.1) um in top_route_12); how
they move the trunk's route was not read before the run was stopped.
