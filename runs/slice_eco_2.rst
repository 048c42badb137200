slice_eco_2: the ECO stage reads the constraints after the extracted wires
==========================================================================

The routed slice of the clean build (clean_1, identical to slice_route_9 up
to detailed route) was taken through the ECO stage again, then fill, GDS,
extraction, the three timing views and a whole sign-off (``make slice-views
slice-signoff`` in a second checkout holding the changed ECO script, 8
threads). Only the ECO stage differs from clean_1.

Cause
-----

The budgets of the slice constraint set count from the register nearest the
mean clock arrival (``at_mean_arrival``), which is picked when the SDC is
read. The ECO stage read the SDC with the database and the SPEF after it, so
the pick was made on estimated clock wires. Its time_in figures then
differed from sign-off's, and the threshold swap left the time_in setup
paths alone::

    ECO stage, SDC first:  before: setup at slow -59.5 ps (total -1394.3 ps), hold at fast -31.0 ps (total -796.0 ps)
    ECO stage, SPEF first: before: setup at slow -59.5 ps (total -1445.8 ps), hold at fast -18.7 ps (total -245.1 ps)
    sign-off (clean_1):    hold/func/FF -0.018534 ns, time_in[26] to time_now[26]$_DFF_P_/D

The stage now reads the database, extracts, reads the SPEF at both corners
and only then the SDC. Its reference register
(``g_port[0].u_queue.g_entry[3].u_entry.q[42]``) is still not the one that
sign-off picks (``u_marked.g_entry[10].u_entry.q[73]``, in sign-off's
effective SDC), but its figures now agree with sign-off's within 0.2 ps.

Result
------

::

    swap round 1, 742 cells: setup at slow 1.0 ps (total 0.0 ps), hold at fast -18.7 ps (total -514.0 ps)
    swap round 6, 5 cells: setup at slow 10.1 ps (total 0.0 ps), hold at fast -18.7 ps (total -514.0 ps)
    threshold swap: 785 cells

    fail hold/func/FF: -0.018534 ns (at least 0), time_in[26] to time_now[26]$_DFF_P_/D; 49 of 25340 endpoints miss, by 0.5061 ns in all
    fail hold/shift/FF: -0.002236 ns (at least 0), cfg_addr[4] to u_regs.address_pin[4]$_DFF_P_/D; 4 of 25316 endpoints miss
    fail slew/func/SS: 13 pins over; worst _38953_/A2 0.3521 ns (at most 0.32)
    SIGNOFF OPEN wpf_slice (not signed off): 25 passed; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - clean_1 (as slice_route_9)
     - slice_eco_2
   * - setup at SS
     - -12.6 ps on 13 time_in endpoints
     - +9.9 ps (met)
   * - hold at FF, func
     - -18.5 ps on 36 endpoints, -0.25 ns in all
     - -18.5 ps on 49 endpoints, -0.51 ns in all
   * - hold at FF, shift
     - -2.2 ps on 4
     - -2.2 ps on 4
   * - cells swapped
     - 594
     - 785
   * - slew pins over at SS
     - 13
     - 13
   * - power at TT
     - 31.98 mW
     - 31.99 mW
   * - IR drop VDD
     - 0.326%
     - 0.326%

Setup now passes at every corner. The swap moved the 13 time_in paths that
missed setup to faster cells, so they joined the hold misses: the time_in
window is traded, not closed.

The time_in window
------------------

The stage now writes ``reports/eco_time_in_window.rpt``: setup slack at SS
and hold slack at FF for each register behind time_in, both counted from its
reference register. Of the 48 time_now registers, 45 miss hold at FF (worst
-18.7 ps on time_now[26]), and every one meets setup at SS with 11.2 to
57.3 ps. A BUFx2 RVT hold cell on these paths adds 12.5 ps at FF and 31 ps
at SS with the derates (the hold cells of time_in[26] in sign-off's
reports), so a hold cell costs 2.5 times its gain in setup. By that ratio 33
of the 45 could be mended with hold cells alone and 12 could not, among them
time_now[26] (setup 22.2 ps, hold -18.7 ps) and time_now[47] (20.3 ps,
-14.2 ps). time_now[26] takes the clock 40 ps after the stage's reference
register at FF and 35 ps before it at SS, on the ``clk_regs`` branch, which
shares only the clock port with the reference register (no reconvergence
credit in the path report), so the full 5% derate falls on both sides. They have to be clocked nearer the reference, in the tree stage.

Also tried, not kept
--------------------

- A slew swap (the driver of each net over the slew limit one flavour
  faster) found nothing to swap: all 13 pins hang on one net, ``net5543``,
  whose driver ``place5543`` is already a BUFx6f SLVT with 35 loads and
  57 to 61 fF. The net has to be split, which needs routing.
- A hold swap (cells on hold-failing paths one flavour slower where 25 ps of
  setup remained) changed 222 cells in its first round, took setup under its
  10 ps floor and was taken back whole. The time_in hold cells are RVT
  already, the slowest flavour, so it could not reach the worst paths.

- A routed hold repair after the swap (``repair_timing -hold`` with 5 ps
  of setup margin, the new cells legalized around the locked others, a global
  route of the changed nets alone and a detailed route around the rest, as
  in the top's ECO stage), from a copy of the stage at 4 threads. It
  inserted 27 hold cells and took the hold total at fast from -514.0 to
  -313.9 ps on estimated wires, with the worst miss (time_now[26],
  -18.7 ps) left as the window predicts. The global route of the 54 changed
  nets passed; the detailed route stopped at pin access on a cell that no
  edit touched, the same pin as in slice_eco_1::

      [ERROR DRT-1231] Pin g_port\[2\].u_queue.g_entry\[3\].u_entry.q\[104\]$_DFF_P_/SE does not have access point

  The error names the pin only in the log, not in the message that the
  script catches, so the stage could not strip that net and route again.
  It was not carried further in this run.

Not run here: the own checks, which need the top; the top of clean_1 is built
on the views of clean_1's slice, not on this one.
