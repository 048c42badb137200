slice_eco_1: repair and partial route on the routed slice
=========================================================

We tried an ECO stage on the routed slice of slice_route_8 in the manner of
the top's ECO stage: extraction in a session of its own, repairs on the
extracted wires with the global router idle, legalization of the new and
resized cells only, a global route of the changed nets alone, and a detailed
route around all other wires. Flow at the working tree before
``flow/slice/eco.tcl`` took its present form, 8 threads.

The repairs did what was wanted::

    before: setup at slow -59.5 ps (total -1394.3 ps), hold at fast -31.0 ps (total -796.0 ps), slew violations 21
    setup: setup at slow 10.2 ps (total 0.0 ps), hold at fast -31.0 ps (total -801.4 ps), slew violations 0
    repaired: setup at slow 5.1 ps (total 0.0 ps), hold at fast -31.0 ps (total -798.4 ps), slew violations 0
    cells: 45 new, 81 resized, 0 removed
    nets to route again: 343

The setup repair used 76 threshold swaps, 11 size-ups and 5 pin swaps. The
hold repair inserted 2 cells and left the time_in misses, whose window is
too narrow for a hold cell (see slice_route_9).

The detailed route then failed. It stopped twice on a pin without an access
point (DRT-1231, on the scan enable pins of two port queue flops that no
edit touched)::

    [ERROR DRT-1231] Pin g_port\[2\].u_queue.g_entry\[3\].u_entry.q\[104\]$_DFF_P_/SE does not have access point

Removing the wires of the nets at and beside each such cell (52 and 61 nets)
got it past pin access, but the route of about 450 nets then went from 6,192
to 2,670 violations in four iterations and stayed there for the next eight,
each of which took under a second: shorts on M2 to M6 (1,157), end-of-line
keep-outs (864) and spacing. We stopped the run.

The stage was rewritten to need no routing at all. Every cell on a failing
setup path moves one step to a faster threshold flavour, whose footprint and
pins are the same, so the wires stay as routed. The resizer's own threshold
move (``repair_timing -sequence vt_swap``) stopped OpenROAD 26Q2 with a
segmentation fault in ``grt::GlobalRouter::addDirtyNet`` at its first swap,
so the stage swaps the masters through the database. The result is
slice_route_9.

Not done: the slew repair and the hold cells of this attempt, which need the
partial route that did not converge.
