Port slack of the slice instances and the rebudget
===================================================

We timed the whole design flat (``make flat-timing``): sta with the final
netlists and SPEF of both levels from the sign-off runs of slice_route_1 and
top_route_1, each slice instance read by ``-path``, one session for each
mode and corner. The slice was timed as routed, before any ECO.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func, slow
     - -61.5
     - -22,690.7
     - -42.1
     - -432.9
   * - func, fast
     - +241.4
     - 0
     - -52.4
     - -5,097.7
   * - shift, slow
     - +5,763.8
     - 0
     - -67.9
     - -568.7
   * - shift, fast
     - +5,864.1
     - 0
     - -58.7
     - -5,215.2

The setup misses are the slice's own (the marked lane path, -58.4 ps in the
slice sign-off run) in all four copies.

Before the rebudget
-------------------

Worst slack through the pins of each port group, functional mode, setup at
slow and hold at the worse of slow and fast (ps), written by the flat run to
``build/checks/flat_timing/func_*.csv``:

.. list-table::
   :header-rows: 1

   * - group
     - setup u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
     - hold u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - taps in
     - 312.6
     - 39.9
     - 88.2
     - 227.7
     - -7.2
     - 59.1
     - 61.6
     - 11.6
   * - credits out
     - 246.6
     - 306.2
     - 336.6
     - 290.2
     - 124.9
     - 85.3
     - 59.2
     - 115.2
   * - log in
     - 548.2
     - 346.7
     - 475.6
     - 519.3
     - 22.2
     - 153.1
     - 84.8
     - 44.4
   * - log out
     - 190.8
     - 249.8
     - 286.2
     - 255.1
     - 98.2
     - 46.4
     - 36.1
     - 71.8
   * - time in
     - 502.5
     - 307.6
     - 433.3
     - 482.4
     - -52.4
     - 27.2
     - 8.2
     - -34.4
   * - hits out
     - 114.7
     - 191.8
     - 179.4
     - 144.7
     - 109.1
     - 36.9
     - 33.0
     - 99.6
   * - cfg in
     - 312.8
     - 280.1
     - 270.3
     - 303.0
     - -6.8
     - 17.1
     - 21.1
     - 19.1
   * - cfg out
     - 95.4
     - 106.3
     - 87.4
     - 121.8
     - 135.2
     - 60.2
     - 43.9
     - 101.4

The south slices (0 and 3) miss hold on ``time_in`` and, by under 8 ps, on
taps and configuration inputs. Their registers see the clock about 50 ps
after the top's (top_route_1), so the top's fast paths into them arrive
early.

Rebudget
--------

The slice constraint set had every port at 60% of the period for the top.
Two groups move:

.. list-table::
   :header-rows: 1

   * - ports
     - before
     - after
     - reason
   * - ``log_valid``, ``log_data`` (out)
     - -max 500 ps
     - -max 400 ps
     - at least 190 ps of flat setup slack in every copy, while the slice
       alone missed them by 29.4 ps
   * - ``time_in`` (in)
     - -min 0
     - -min -60 ps
     - flat hold down to -52.4 ps in the south copies

Every other group keeps its budget: where flat slack is small (taps into
slice 1, configuration outputs) it is small on the top's side, and the hold
misses of taps and configuration inputs are under 8 ps, within what the top
can repair. The sign-off configuration of the slice gives the log outputs
their own port entry of 48%.

After the rebudget
------------------

The routed slice was timed again against the new constraint set
(``signoff run signoff/wpf_slice.toml --only sdc,slack``); the figures are
in the table below. The layout is the one routed to the old budgets, so the
``time_in`` hold now asks for 60 ps that the slice does not yet have.

.. list-table::
   :header-rows: 1

   * - item (slice alone, routed)
     - old budgets (slice_route_1)
     - new budgets
   * - setup, func, SS
     - -58.4 ps, 426 endpoints
     - -58.4 ps, 426 endpoints
   * - output setup, func, SS (``log_data``)
     - -29.4 ps, 10 endpoints
     - met
   * - hold, func, FF
     - -11.6 ps, 13 endpoints
     - -61.6 ps at ``time_in[20]``, 60 endpoints
   * - hold, func, SS
     - met
     - -46.4 ps at ``time_in[20]``, 3 endpoints

The next slice build repairs hold on ``time_in`` against the new minimum
delay, and the top then keeps its fast paths into the south slices as they
are. The flat run has not been repeated, since neither layout changed.
