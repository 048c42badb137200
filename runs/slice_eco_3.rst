slice_eco_3: routed hold repair in the ECO stage, not kept
==========================================================

The ECO stage of commit 8744fdc was run by ``make slice-views`` in the
release checkout (8 threads) on the route of clean_1 (its tree, global
route and route databases with their stamps, put back after
slice_route_10), then final, views and sign-off. The same stage had run
before in a scratch checkout at 5 threads, also with a slew repair
(``repair_design``) ahead of the hold repair.

What the stage did
------------------

After the threshold swap (as in slice_eco_2), hold was repaired on the
extracted wires at 6 ps in the main mode and at 8 ps in shift mode, the
new cells were legalized with every other cell held, their 132 nets were
routed again, and the result was to be kept only if the route ended
clean::

    threshold swap: 785 cells
    [INFO RSZ-0032] Inserted 64 hold buffers.
    hold repair: setup at slow 7.3 ps (total 0.0 ps), hold at fast -18.7 ps (total -313.9 ps)
    shift hold repair (shift mode): ... hold at fast 8.5 ps (total 0.0 ps)
    cells: 66 new, 0 resized
    detailed route stopped at g_port\[2\].u_queue.g_entry\[3\].u_entry.q\[104\]$_DFF_P_/SE: wires removed from the nets of its cell
    detailed route stopped at g_port\[3\].u_queue.g_prior\[6\].u_prior.q\[3\]$_DFF_P_/SE: wires removed from the nets of its cell
    router violations after the ECO: 230
    routed repair not kept: the swapped database stands, and the reports below time the repaired one

The hold repair leaves the worst time_in endpoint at -18.7 ps, as the
window of slice_eco_2 predicted, but mends the 4 shift-mode cfg inputs and
cuts the total from -514 to -314 ps. Its route is what fails. Both retries
after DRT-1231 removed the wires of all five nets of a port queue register,
among them its clock leaf and its scan enable net, and the route then
stopped improving at 230 violations (101 shorts, 72 end-of-line keep-outs,
39 spacing), 30 and 35 of them on two of the re-routed nets and 51 on the
supply rails.

In the scratch run the slew repair put a repeater on a 120 um net across
the bank row (``place7060`` to ``_43861_``), and that route stopped at 238
violations, 93 of them on the repeater's output net. The slew repair was
taken out of the stage before this run.

Result
------

The stage kept the swapped database, so the slice is the one of
slice_eco_2, and its sign-off gives the same figures::

    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 13 pins over; worst _38953_/A2 0.3521 ns (at most 0.32)
    OPEN  slack        34 of 36 items passed
        fail hold/func/FF: -0.018534 ns (at least 0), time_in[26] to time_now[26]$_DFF_P_/D; 49 of 25340 endpoints miss
        fail hold/shift/FF: -0.002236 ns (at least 0), cfg_addr[4] to u_regs.address_pin[4]$_DFF_P_/D; 4 of 25316 endpoints miss
    SIGNOFF OPEN wpf_slice (not signed off): 25 passed; open: slack, electrical

The kept database is that of slice_eco_2, whose picture
(runs/slice_eco_2.png) shows it. The slice views differ from those of clean_1, whose ECO stage read the
constraints before the extracted wires (setup -12.6 ps there), so the top
is built again on them (top_route_10).

What follows
------------

The routing failure starts with the access to an existing register's pin.
A scratch run of the same stage with a free site kept on either side of
each new cell (``set_placement_padding`` on the 66 new cells before the
legalization) stopped on the same pin at the same point::

    detailed route stopped at g_port\[2\].u_queue.g_entry\[3\].u_entry.q\[104\]$_DFF_P_/SE: wires removed from the nets of its cell

so the new cells do not take that access, and that run was stopped there.
The padding was not kept. A third scratch run removed, at each DRT-1231,
only the wire of the net on the named pin, leaving the register's clock
leaf and its other nets routed. It stopped on the same two pins and ended
at 225 violations (96 shorts), 35 and 30 of them on ``_05797_`` and
``_06176_`` near (115.3, 91.3) um, two nets that the hold repair changed,
and 50 on the rails. The retry is therefore not the cause; the route of
the changed nets in that corner of the port queues is. That narrower retry
was not kept either.
