slice_route_11: time_in registers on leaves of their own, the time_in budget by corner
======================================================================================

The slice was built again from its scan database (release_1's) with
``make slice-views`` at 8 threads: the clock tree stage with the time_in
leaves below, then the global route stage with the time_in budget set by
corner. The detailed route did not converge: it held one M3 spacing
violation from its 41st iteration on, its 49th iteration alone ran for
about an hour, and 3 hours 20 minutes after it started it was in its 53rd
iteration, still with that violation. Nothing after the global route is
measured here. Scratch sessions on this run's
global-route database read the time_in window and tried three repairs on
it.

The cause
---------

In release_1 the slice missed hold by 19.9 ps at FF on 44 time_in
endpoints with setup to spare at each of them, and the ECO's hold repair
stopped (RSZ-0064). The time_now registers stand where their loads are,
from the pins at the east edge to the log staging at the west edge, and
every free leaf near them saw the clock 3 to 26 ps after the mean at slow,
where the budget wants them 20 ps before it.

Changes
-------

- Clock tree stage: the 48 registers behind time_in are taken off the tree
  in groups of up to 12 within 30 um, and each group gets a leaf buffer of
  its own, fed beside a driver higher up the register tree. Level and
  buffer (BUFx3 to BUFx12, clock slew at most 40 ps) are chosen by
  measurement for the arrival nearest 20 ps before the mean at slow. Eight
  groups came out 15.7 to 37.4 ps before the mean at slow.
- Global route and ECO stages: with both corners loaded, at_mean_arrival
  takes the register nearest the mean at both corners at once, which stood
  23.9 ps after the slow mean here, so every time_in setup path read that
  much short in the stage. The stages now set the time_in budget as
  sign-off applies it where it binds, the maximum delay from the register
  nearest the slow mean and the minimum from the one nearest the fast mean
  (both found 0.0 ps from their mean).

Global route, before and after
------------------------------

.. list-table::
   :header-rows: 1

   * -
     - release_1
     - slice_route_11
   * - setup / hold before the repair (stage estimate)
     - -56.8 / -20.4 ps
     - -64.0 / -11.6 ps
   * - setup / hold after the repairs
     - -5.3 / -24.3 ps (total -348.5 ps)
     - -13.5 / -8.3 ps (total -25.0 ps)
   * - hold repair
     - RSZ-0064
     - RSZ-0064, 1 buffer

The window
----------

Read in scratch on this run's global routes, each time_in path's setup at
slow and hold at fast add up to 10 to 25 ps, so a path that holds misses
setup, or the other way round::

    time_now[10]$_DFF_P_/D           -7.5      6.5
    time_now[44]$_DFF_P_/D           17.9     -5.5
    time_now[30]$_DFF_P_/D          -14.9     27.9

A leaf aimed 20 ps before the mean at slow is only about 7 ps before it at
fast (time_in_leaf_8: -22.9 ps at slow, -7.4 ps at fast on these routes).
Fed from higher up the tree, the leaf reaches its registers over a longer
wire, and wire delay does not shrink at the fast corner as cell delay does.
The free and gated branches as a whole stay 8.5 ps (slow) and 10.0 ps
(fast) apart, so the tree is not the cause. With the 5% derate on each
clock path, the capture clock of time_now[44] arrives 17.7 ps after the
reference register's at fast. The time_in path itself (seven BUFx2 hold
buffers and the port buffer) costs about 2.5 times its fast delay at slow.

Repairs tried on the window (scratch, this run's global routes)
----------------------------------------------------------------

- Hold repair with no margin (``-hold_margin 0 -setup_margin 0``): no
  buffer inserted, -5.5 ps stays (RSZ-0066). The smallest hold buffer costs
  about 18 ps at slow, more than time_now[44] has.
- The same with super-low-threshold buffers alone, whose slow-to-fast ratio
  is lower: no buffer inserted either.
- Each time_in leaf fed from higher up the tree through regular-threshold
  delay buffers, chosen from measured steps for 20 ps before the mean at
  both corners: on placement estimates hold went from -6.6 to -8.6 ps and
  setup from -27.6 to -52.0 ps, because the steps do not add as the model
  assumed. Not kept.
- A swap in reverse on the time_in paths, SLVT to LVT and LVT to RVT, one
  cell a path a round while setup holds: -5.5 to -4.4 ps at fast (20
  swaps). Kept in the ECO stage.

The ECO's threshold swap no longer swaps a time_in path that meets setup,
since each swap there gives hold away at fast, and the ECO's new and
resized cells keep a site clear on either side (release_1's routed repair
stopped twice on a pin without an access point and ended with 185
violations). Neither has run on a routed slice yet.

What was not done
-----------------

No routed database, ECO, views or sign-off come from this run. The
detailed route's last violation was not located, since the router writes
its report only at the end.
