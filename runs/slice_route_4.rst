Fourth slice build
==================

``make slice-final slice-views`` at flow commit 5800610 (RTL 55ee16e), 8
threads, from the global route, then ``signoff run
signoff/wpf_slice.toml --record`` at 12 jobs.

.. image:: slice_route_4.png
   :width: 600

Changes against slice_route_3
-----------------------------

- After the port-register hang the design is routed globally again, ahead
  of the placement and global-route estimates, so that the repairs see a
  wire to each moved clock pin (45 registers moved).
- ``test_mode`` is freed from case analysis around the global route's
  ``repair_design``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - other
   * - global route, before repair
     - -64.5
     - -18.4
     - 45 port registers re-hung
   * - global route, second route after repair
     - -48.1 (time_in[29]), TNS -83.9
     - -13.5 (time_in[45])
     - 0 overflow
   * - detailed route
     - not reported
     - not reported
     - 38,861 violations at the first iteration, 0 after 35.5 minutes
   * - final views, flow's own report (one corner a session)
     - -34.1 at SS (lookup payload count)
     - -14.3 at FF, time_in only; +4.1 at TT
     - 12,040 um2, 61%

On the global routes, time_in fails both ways at once: setup at
time_in[29] by 48.1 ps and hold at time_in[45] by 13.5 ps. The port
registers hang on a register tree whose delay is mostly wire, while the
reference register sits behind a clock gate whose delay is mostly cells:
in slice_route_2 the time_now registers were 64 ps before the reference
at SS and 25 ps after it at FF (global route reports). With the
rebudget's -60 ps hold at time_in, the window left between setup at SS
and hold at FF is narrower than the delay that hold buffers add at SS for
each ps they add at FF.

Sign-off
--------

``SIGNOFF OPEN`` with 23 checks passed (DRC, LVS, structure, equivalence,
RTL, the gate-level bench 16 of 16, mutants, coverage, power, routing,
grid); every failure is on the pending list, which was then brought to
these figures::

    fail setup/func/SS: -0.038127 ns, u_lookup.g_port[2].u_select.q[120] to u_lookup.payload_count[1]; 39 of 25324 endpoints miss, by 0.458 ns in all
    fail output_setup/func/SS: -0.004445 ns, u_fifo.u_data.q[225] to log_data[225]; 1 of 308 endpoints miss
    fail hold/func/FF: -0.013914 ns, time_in[44] to time_now[44]; 61 of 25324 endpoints miss, by 0.2424 ns in all
    fail hold/shift/FF: -0.009227 ns, g_port[3].u_queue.input_wdata[5] to g_port[3].u_queue.g_entry[4].u_entry.q[45]; 36 of 25300 endpoints miss
    fail slew/func/SS: 42 pins over; worst g_port[0].u_queue.g_entry[3].u_entry.q[30]/SI 0.4222 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.043546 ns (at most 0.04165), g_port[3].u_queue.g_entry[6].u_entry.q[61]/CLK; 1 of 1078 port registers over
    fail slew/func/TT (clocks): 82.72 ps (at most 60), u_lookup.g_port[0].u_payload.q[18]/CLK; 3 of 12280 pins over
    fail drop/VDD: 1.0093 % (at most 0.5), 7.06 mV at clkbuf_macro_10 (96.498, 141.75)
    fail drop/VSS: 0.93671 % (at most 0.5), 6.56 mV at clkbuf_macro_9 (96.498, 142.02)

.. list-table::
   :header-rows: 1

   * - item
     - slice_route_3
     - slice_route_4
   * - setup, SS
     - -38.3 ps, 72 endpoints
     - -38.1 ps, 39 endpoints (TNS -458.0)
   * - log output setup
     - -33.6 ps, 1 endpoint
     - -4.4 ps, 1 endpoint
   * - hold, FF, func
     - -20.1 ps, 133 endpoints (re-hung registers)
     - -13.9 ps, 61 endpoints (time_in only)
   * - hold, FF, shift
     - -20.1 ps
     - -9.2 ps, 36 endpoints (re-hung registers, shift paths)
   * - slew, SS
     - 86 pins, worst 551 ps (test_mode)
     - 42 pins, worst 422 ps (port queue scan inputs)
   * - clock pin slew, TT
     - 98.0 ps, 3 pins
     - 82.7 ps, 3 pins
   * - port skew
     - passes
     - 1 of 1,078 over, 43.5 ps against 41.65
   * - IR drop
     - 1.02% / 0.95%
     - 1.01% / 0.94%

The shift hold misses remain, since the flow repairs hold in the main
mode only, where scan_en holds the queue entries' scan inputs off.
