Third slice build
=================

``make slice-final slice-views`` at flow commit 0a868e8 (RTL 55ee16e), 8
threads, from placement (the constant-port tie split of 1369d7a), then
``signoff run signoff/wpf_slice.toml --record`` at 4 threads.

.. image:: slice_route_3.png
   :width: 600

Changes
-------

- Each constant output port keeps its named net on its own tie cell
  (1369d7a). Sign-off's structure check now finds no double driver.
- Global route: the SDC is read after the first global route, so that the
  port budgets count from the register nearest the mean arrival on routed
  clock wires. In slice_route_2 the flow's reference register, chosen at
  the tree stage's estimate, sat 25 ps before the time_now registers at FF
  while sign-off's sat 44 ps before them, and time_in missed hold by
  29.9 ps after a repair to 10 ps.
- Port registers are re-hung on the first global route, ahead of the
  repairs (45 moved in this build). In slice_route_2 they were re-hung after
  the repairs, and shift hold from three of them missed by 9.0 ps.

A repair on global-route parasitics after the moved clock pins stopped with
``EST-0104`` (inconsistent parasitics state) twice: with a new
``estimate_parasitics -global_routing`` alone, and after a second full
global route. A scratch session on this build's tree showed that an
estimate from placement ahead of the global-route estimate clears it; the
build used that order. It left the moved pins without a wire in the
repair's parasitics (1,001 ``EST-0026`` warnings, "missing route to pin"),
which is why hold from the re-hung registers still misses below.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - other
   * - global route, before repair
     - -74.2
     - -36.1
     - 45 port registers re-hung
   * - global route, second route after repair
     - -26.6
     - -8.4
     - 0 overflow, 12,042 um2, 61%
   * - detailed route
     - not reported
     - not reported
     - 37,705 violations at the first iteration, 0 after 26.9 minutes
   * - final views, flow's own report (one corner a session)
     - -33.7 at SS
     - -18.7 at FF
     - typical: +70.9, -10.2

Sign-off
--------

``SIGNOFF FAIL`` with 22 checks passed (DRC, LVS, equivalence, RTL, the
gate-level bench 16 of 16, mutants, coverage, power, routing, grid). The
only failure outside the pending list was the pending structure row itself,
since nothing fails under it now; the row is removed. Open::

    fail setup/func/SS: -0.038252 ns, u_marked.u_lane0.q[29] to g_lane[0].u_lane.hit_write; 72 of 25324 endpoints miss
    fail output_setup/func/SS: -0.033623 ns, u_fifo.u_data.q[255] to log_data[255]; 1 of 308 endpoints miss
    fail hold/func/FF: -0.020095 ns, g_port[3].u_queue.input_wdata[5] to g_port[3].u_queue.g_entry[4].u_entry.q[45]; 133 of 25324 endpoints miss
    fail hold/func/TT: -0.012539 ns, same path; 14 endpoints
    fail hold/func/SS: -0.002284 ns, g_port[3].u_queue.input_addr[18] to u_lookup.g_port[3].u_select.q[18]; 2 endpoints
    fail slew/func/SS: 86 pins over; worst _57747_/A 0.5515 ns (at most 0.32)
    fail slew/func/TT (clocks): 98.01 ps (at most 60), u_lookup.g_port[0].u_payload.q[18]/CLK; 3 of 12280 pins over
    fail drop/VDD: 1.0171 % (at most 0.5), 7.12 mV at clkbuf_macro_10 (96.498, 141.75)
    fail drop/VSS: 0.946 % (at most 0.5), 6.62 mV at clkbuf_macro_9 (96.498, 142.02)

.. list-table::
   :header-rows: 1

   * - item
     - slice_route_2
     - slice_route_3
   * - setup, SS
     - -30.6 ps, 39 endpoints
     - -38.3 ps, 72 endpoints (same lane paths)
   * - log_data output setup
     - -72.0 ps, 3 endpoints
     - -33.6 ps, 1 endpoint
   * - hold, FF
     - -29.0 ps, 65 endpoints (time_in)
     - -20.1 ps, 133 endpoints (re-hung port registers; no time_in path among the five worst)
   * - shift hold, FF
     - -9.0 ps
     - -20.1 ps (the same paths as func)
   * - slew
     - 62 pins, worst 529 ps
     - 86 pins, worst 551 ps (test_mode to the log RAM strobe gates)
   * - clock pin slew, TT
     - 71.2 ps, 19 pins
     - 98.0 ps, 3 pins
   * - IR drop
     - 1.00% / 0.94%
     - 1.02% / 0.95%
   * - structure
     - hit_entry[3] driven twice
     - passes

Causes read from the reports:

- Hold: the worst paths start at port registers that the hang moved to an
  earlier leaf (input_wdata[5] on ``clknet_leaf_18_clk_regs``). Their new
  clock pins had no wire in the repair's parasitics. The flow now routes
  globally once more after the hang, ahead of the two estimates; that order
  passed the repair in a scratch session on this build's tree (not built).
- Slew: ``test_mode`` drives the log RAMs' strobe gates (``_57747_`` and
  ``_57748_``, NOR2 with ``test_mode``) at 551 ps. The flow's SDC holds it
  by case analysis, and repair_design leaves constant nets alone. The top
  had the same fault (top_route_1); the slice's global-route repair now
  frees it around repair_design (not built).
- Log output: ``u_fifo.u_data`` sits by the log RAMs in the south-west
  corner, and its outputs run about 150 um to the log pins on the east
  edge (y 90 to 123 um) through one repeater.

Scratch ECO on slice_route_2
----------------------------

``flow/slice/eco.tcl`` with every signal wire destroyed after the repair
and the guides kept (4 threads, a copy of slice_route_2's route database):
139 new cells and 115 changed, detailed routing 52.7 minutes to 0
violations. The flow's own extracted setup went from -42.2 ps before to
-126.6 ps after: repair_design put a BUFx2 repeater (``wire12144``) on the
150 um log wire, which then drove 49 fF at 321 ps of slew. The ECO reads
its SDC before extraction, so its reference register is chosen without
wire parasitics, as the global route stage's was. Not adopted; the script
in the repository keeps its touched-nets reroute and is not in make.
