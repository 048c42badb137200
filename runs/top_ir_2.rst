top_ir_2: top grid at the spine edges and the band's top rows
==============================================================

Sign-off of top_route_10 put the top's static drop at 3.84% on VDD and
3.79% on VSS against 2%. We mapped the drop of sign-off's VDD voltage file
in 10 um bins. It gathers in two places:

- the transport registers and clock buffers along both edges of the spine
  (x 146 to 152 um and 220 to 235 um, y 90 to 150 um), worst 26.9 mV at
  ``clkbuf_4_4_0_clk_regs`` (147.4, 139.1 um)
- the band's top rows under the south slices (y 40 to 50 um), worst near
  ``u_transport3`` at (276.4, 48.9 um)

The cause at the spine is the grid's edge. The spine's last M5 straps are at
x 155.2 and 230.8 um, so the cells at the west edge reach M5 over up to
8 um of the 18 nm M1 and M2 rails, and pdngen stops the spine's M6 straps
at those two M5 straps (M6 runs from x 155 to 231 um only). In the band,
the top's M7 has a 21.6 um pitch, and the rows just under the slice halo
are 10 um from the nearest M7 strap.

Method
------

Each variant was solved in OpenROAD (``analyze_power_grid``) on the routed
database of top_route_10, with the grid rebuilt by pdngen from the top's
grid commands plus the variant's straps, and with sign-off's inputs of that
run: the power of every instance, the layer and via resistances and the
feed boxes under the bumps. With the grid unchanged the solve gave 3.84%
on VDD, equal to sign-off. Only VDD was solved. Each grid was then put on
the clock tree database of top_route_10 and globally routed by the top's
global route stage at 4 threads, against the stage's log of top_route_10.
No variant was detail routed or signed off.

Results
-------

.. list-table::
   :header-rows: 1

   * - variant
     - straps added
     - VDD drop
     - overflow
     - setup at SS, groute
     - hold at FF, groute
   * - top_route_10
     - none
     - 3.84%
     - 16
     - -27.3 ps
     - -15.2 ps
   * - spine M5
     - M5 at x 147.6, 149.8, 225.4 and 233.6 um
     - 2.94%
     - 37
     - -23.2 ps
     - -16.2 ps
   * - spine M5, band M7 everywhere
     - as above, and 12 M7 straps halving the band's M7 pitch
     - 2.21%
     - 46
     - -48.2 ps
     - -16.1 ps
   * - spine M5, band M7 under the south slices
     - as above, M7 only from x 61 to 126 um and 255 to 299 um
     - 2.21%
     - 48
     - -28.1 ps
     - -9.4 ps
   * - and M7 at the spine edges
     - as above, and M7 at x 148.5 and 232.5 um
     - 2.21%
     - 99
     - -19.2 ps
     - -22.5 ps
   * - spine M5, band M7 under the south slices, band M6
     - and one M6 strap at y 42.0 um
     - 2.12%
     - 44
     - -39.5 ps
     - -18.1 ps

One M5 strap along each spine edge (x 149.8 and 225.4 um) gave 2.94%, the
same as the four, and eight straps doubling M5 across the whole spine also
gave 2.94%, so M5 alone stops at the band.

M7 straps over the band's west end took the first port's tap inputs into
``u_band0`` from -27.3 to -48.2 ps at global route. Placed only under the
south slices, where the drop is, they cost no setup. M7 straps along the
spine edges took the spine below 13 mV but left the worst point in the
band, and doubled the overflow at the ``u_transport2`` registers (220 to
230 um, 100 to 120 um), so they are left out. The band M6 strap takes the band's
worst point from 15.5 to 14.6 mV, and at global route the setup of the reset
distribution into the north band (``u_reset/north_reset_n`` into
``u_sequencer``) moved from -20.2 to -39.5 ps.

The last row goes into the flow after release 1.0 (``flow/top/pdn.tcl``,
SPINE EDGES AND BAND TOP ROWS). Its worst point, 14.8 mV, is ``clkbuf_leaf_132_clk_regs`` at
the spine's east edge (234.3, 109.4 um). With the M7 straps at the spine
edges as well, the solve gave 2.09%, with the worst point back in the
band's top row at ``u_transport3``. With the slice's 0.33% the sum would be 2.45% against 2.5%, and
the top alone stays over its 2.0% share. These are estimates from the
solve, for VDD only, and the next top run is the first to route the change
and take it through sign-off.
