top_route_8: doubled straps in the band, stopped in detailed route
==================================================================

The top was rebuilt from synthesis on the views of slice_route_9, flow at
7a9731b, 8 threads. The grid had twice the M5 straps in the band and the
north strip up to the spine's edges (pitch 5.4 um for each net) and twice
the M6 straps everywhere, to take down the drop of top_route_7 (32 mV at the
transport drivers in the band's top rows, see below). The ECO stage was not
reached.

The clock tree stage ended with setup met (+0.2 ps) and hold at +9.6 ps on
placement estimates. The global route then ended with overflow on every
layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              939404        335927           35.76%             8 /  0 / 3148
    M3             1228014        647676           52.74%             0 /  9 / 964
    M4             1118374        429652           38.42%             5 /  0 / 2816
    M5             1373636        543968           39.60%             0 /  9 / 594
    M6              991333        262750           26.50%             4 /  0 / 1338
    M7             1089945        142250           13.05%             0 /  5 / 587
    Total          6740706       2362223           35.04%            17 / 23 / 9447

against 6 in top_route_7, and setup at -55.5 ps on global-route parasitics.
The detailed route had 9,629 violations after nine iterations, falling by
about 1% an iteration, and was stopped.

.. image:: top_route_8_congestion.png
   :width: 600

The overflow lies at the spine's foot and in the band beside it (x from 120
to 160 um and from 220 to 260 um, y below 80 um): 1,527 and 1,427 of it in
the two 20 um squares west of the spine at y 40 to 60 um. There the tap
buses turn north, and the band already ran at 80% or more in top_route_6.
M5 lost 1.0% of its routing resource and M6 5.7%, but M2 and M4, which the
grid change did not touch directly, took most of the overflow. Every M5
strap stands on a column of stacked vias to the M2 rail of each row (three
V2 cuts, two V3 and two V4 with their M3 and M4 pads, on a 0.54 um pitch),
and the pads block the horizontal tracks that cross the column. The demand
also moved: against top_route_7, M2 rose from 282,136 to 335,927, M4 from
360,387 to 429,652 and M6 from 193,908 to 262,750, while M7 fell from
179,989 to 142,250, and the wire length grew from 1.29 to 1.46 m. The
straps alone do not account for that shift, and this top was also
synthesized again (its netlist was older than the last RTL commit) and placed
on new slice views; we did not separate the causes.

Drop of top_route_7 that the change was aimed at, read from sign-off's
voltage map: the top's cells in a 20 x 6 um box at the hotspot (x 270 to
290 um, y 44 to 50 um) draw 1.37 mW, about ten times the top's mean density,
mostly BUFx12f and BUFx16f repeaters and transport inverters in the top
three rows. The drop there rises from 16 mV at the last M6 strap (y 47.4 um)
to 32 mV two rows above it, and peaks half way between two M5 straps (274.0
and 284.8 um).

Next (top_route_9): the doubled M5 straps stop 30 um short of the spine,
where the band is less crowded, and M6 stays at 10.8 um.
