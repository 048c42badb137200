Top clock balance, port buffers and the second top build
========================================================

This record covers the top flow changes after top_route_1 and the build
that followed them (``make top-route TOP_SLICE_SOURCE=estimate``, 4
threads), on views written from the clock tree database of the slice's
second build (slice_route_2) while that slice was still being routed.

.. image:: top_route_2.png
   :width: 600

Changes
-------

- A buffer goes between each port and logic, with inverters counted as
  repeaters (39 ports). Sign-off's ``port_buffers`` item had listed 20.
- ``test_mode`` is freed from case analysis for the placement's
  ``repair_design``. Its port drove every load at 949 ps of slew.
- Hold is repaired a second time with ``scan_en`` high and the core scan
  inputs timed. ``scan_in[9]`` had missed shift hold by 71.2 ps.
- Each slice clock pin tries the eight taps that a delay model ranks best
  within 100 um, and keeps the one with the best measured arrival. A pin
  that stays early gets delay buffers ahead of its own buffer. When the
  south pins stay late, delay buffers below ``clk_regs`` (and ahead of the
  three clock gates fed from ``clk``) move the top's registers later.
- CTS repair keeps 40 ps of setup in hand.

Scratch runs
------------

Two scratch builds on the routed views of slice_route_1 (``TOP_BUILD``
under ``/var/cache``, 4 threads) judged the changes at the clock tree and
the global route.

The clock pins came out as below at SS. The first pass found no tap early
enough for the south slices, because the clock port sits on the north edge
and the nearest early tap is the register tree's root, 97 um away::

    u_slice0/clk: hung on clk_regs with 0 delay buffers, 213.2 ps at the pin, target 159.8 ps
    register tree delay buffer 2: registers at 493.8 ps
    u_slice0/clk: hung on clk_regs with 0 delay buffers, 211.7 ps at the pin, target 211.8 ps
    u_slice1/clk: hung on net17186 with 3 delay buffers, 219.0 ps at the pin, target 211.8 ps

The global routes showed a cost that the clock tree stage does not:

.. list-table::
   :header-rows: 1

   * - scratch run
     - M7 pitch
     - port buffers
     - hold margin
     - hold cells
     - global route overflow
     - setup at global route (ps)
   * - top_route_1 (for reference)
     - 21.6 um
     - none
     - 10 ps
     - 2,755
     - 0
     - -22.5
   * - first
     - 10.8 um
     - 327
     - 20 ps
     - 5,777
     - 2,549
     - -434.0
   * - first, hold margin back
     - 10.8 um
     - 327
     - 10 ps
     - 2,012
     - 2,527
     - -342.8
   * - second
     - 21.6 um
     - 39
     - 10 ps
     - 3,001
     - 1,337
     - -188.0

The overflow sat at the foot of the spine and in the south band
(x 120 to 280 um, y 40 to 80 um), on the vertical layers where the tap
buses turn north. M7 straps at 10.8 um took 6% of the vertical tracks
there, so M7 went back to 21.6 um, and the IR drop at the slices stays as
in top_route_1. The hold margin went back to 10 ps. We did not find the
rest of the difference to top_route_1 within this run.

Build on the estimate views
---------------------------

The build reached the clock tree with the slice pins within 9.3 ps of
the target at SS, and the port registers from -16.4 to +30.8 ps of the
mean (window 41.7 ps)::

    u_slice3/clk slow: pin 206.1 ps, slice registers 462.8 ps, top registers 472.0 ps
    u_slice2/clk slow: pin 217.2 ps, slice registers 473.9 ps, top registers 472.0 ps
    u_slice2/clk fast: pin 138.6 ps, slice registers 301.1 ps, top registers 292.9 ps
    port registers slow: 3025, -16.4 to 30.8 ps from the mean of 472.0 ps

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - other
   * - placement
     - +2.0
     - not analysed
     - 39 port buffers, 87,297 um2
   * - clock tree, after repair
     - -0.5
     - +10.1
     - 1,194 hold cells, 88,702 um2
   * - global route
     - -44.1
     - -36.5
     - 118 overflow
   * - detailed route
     - not reported
     - not reported
     - 8,942 violations at the first iteration, 0 after 27 minutes
   * - final, mixed corners
     - -24.6
     - -103.3
     - 1,479,968 fillers, 88,702 um2 with slices, 66%
   * - sign-off (routed views of slice_route_1)
     - -106.0 (67 endpoints)
     - -32.1 at FF (23 endpoints)
     - see below

Sign-off
--------

The top was streamed with the GDS of slice_route_1, the only routed slice,
and ``signoff run`` timed it with that slice's views. It gave ``SIGNOFF
FAIL``, with 17 checks passed, DRC, routing, crossings, the SDC, the grid,
the bench, coverage and mutants among them. The port buffers had moved
each port onto a new net and left the cells on the net that carries the
port's name, so the written netlist drives each such output twice::

    fail loop: 19 combinational loops not listed under [[allow]] what = "loop": (port_buffer_1), ...
    fail drivers: 36 nets with drivers that can fight ...: reg_ack, reg_req, tap_ready[0], ...
    fail undriven: 17 undriven nets and pins ...: hold21454.A, ...

That broke the equivalence and RTL checks, the final netlist's gate-level
bench (it does not build) and the power workload, and with it the IR drop.
The port buffer code now moves the cells and leaves each port on its own
net (98dd346); a test on the placed top wrote ``port_buffer_1
(.A(port_buffer_1_net), .Y(reg_ack))``.

.. list-table::
   :header-rows: 1

   * - check
     - top_route_1
     - top_route_2
   * - setup, SS
     - -70.6 ps, 9 endpoints
     - -106.0 ps, 67 endpoints (transport to slice 2)
   * - hold, FF
     - -7.6 ps func, -71.2 ps shift
     - -32.1 ps func and shift (band to transport), no scan input miss
   * - slew
     - 198 pins, test_mode 949 ps
     - 822 pins, worst 641 ps in u_transport0; test_mode no longer listed
   * - clock pin slew
     - 99.5 ps on one pin
     - passes
   * - port skew
     - passes
     - 34 of 3,027 registers over, u_trace +43.9 ps
   * - gate-level bench, synthesized netlist
     - every run fails at time 0
     - 32 of 32 runs pass
   * - LVS shorts
     - 4
     - 6 (the same 4, and 2 between top nets and slice pin nets)
   * - macros
     - passes
     - 12 differences between the estimate abstract and the routed one

The two new shorts are not yet traced. The ``macros`` check shows that the
top was laid out on an abstract whose obstructions differ from the routed
slice's, and that difference is the first suspect. The slew and setup
figures come from a top repaired against the estimate views and timed with
the routed ones, and from the faulty netlist, so they do not show yet
whether the CTS setup margin helped.

The flat clock check (``make check-clock-levels``, the top of this run
with the slice netlist and parasitics of slice_route_1) passed at both
corners::

    u_slice2      12292     437.3     504.2     547.7         34.2
    PASS: every slice mean within 41.7 ps of the top's at the slow corner
    u_slice3      12292     272.8     314.3     351.6         16.8
    PASS: every slice mean within 41.7 ps of the top's at the fast corner

Flat timing (``make flat-timing``) failed on this top at its first
session, func at slow, with a setup WNS of -1.1e39 ps from the port
buffers' loops and a hold WNS of -59.2 ps. We stopped it there, since the
loops make its figures meaningless.

Not run: the IR drop and power (the workload fails on the final netlist),
flat timing at the other corners and in shift mode.
