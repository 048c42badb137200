Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - slice_place_1
     - wpf_slice
     - global placement, global route estimate
     - -16.4
     - -37.7
     - not analysed
     - 0
     - not run
     - 6,463 um2 cells, 52.1% utilization
   * - slice_cts_1
     - wpf_slice
     - scan and clock tree, before repair
     - -85.5
     - -3,047
     - -62.1
     - not run
     - not run
     - not recorded
   * - top_place_1
     - wpf_top
     - global placement, global route
     - -308.0 (-21.3 at placement)
     - -565.6
     - not analysed
     - see congestion map
     - not run
     - not recorded
   * - slice_cts_2
     - wpf_slice
     - scan by clock gate, clock tree, repair at placement parasitics
     - -5.2
     - -12.9
     - +9.3
     - not run
     - not run
     - 12,071 um2, 61%
   * - slice_groute_1
     - wpf_slice
     - global route of slice_cts_2 and repair; final incremental route stopped after an hour
     - -74.1
     - -245.8
     - -54.9
     - 0
     - not run
     - 12,071 um2, 61%
   * - slice_cts_3
     - wpf_slice
     - clock tree with buffers every 40 um, repair at placement parasitics
     - -4.8
     - -13.0
     - +9.4
     - not run
     - not run
     - 12,072 um2, 61%
   * - top_place_2
     - wpf_top
     - placement and global route without repair, slice estimate views
     - -22.1 (+1.3 at placement)
     - -189.2
     - not analysed
     - 882
     - not run
     - 87,157 um2 with slices, 65%
   * - top_cts_1
     - wpf_top
     - scan and clock tree, hold repair stopped at its buffer limit, no database
     - -277.4
     - -1,295.9
     - -26.0
     - not run
     - not run
     - 87,960 um2, 65%
   * - slice_groute_2
     - wpf_slice
     - global route of slice_cts_3, repair, second full route stopped on overflow
     - -28.3
     - -183.6
     - -19.3
     - 119 (second route)
     - not run
     - 12,072 um2, 61% before the route
   * - slice_groute_3
     - wpf_slice
     - global route of slice_cts_3, repair, second full route at a 15% reserve
     - -29.4
     - -288.2
     - -6.3
     - 0
     - not run
     - 12,189 um2, 62%
   * - top_cts_2
     - wpf_top
     - clock tree in a scratch folder, estimate slice views, hold repair with delay cells; global route stopped in repair
     - -89.1 (-412.5 at global route before repair)
     - -89.1
     - +9.2
     - 1,719 (first global route)
     - not run
     - 87,796 um2, 65%
   * - slice_route_1
     - wpf_slice
     - detailed route, fill, GDS, views, sign-off run
     - -58.4
     - -5,853
     - -11.6
     - 0
     - 0 router violations; sign-off DRC clean in 45 of 225 windows
     - 12,189 um2, 61.8%
   * - top_route_1
     - wpf_top
     - placement to GDS on the routed slice views, sign-off run
     - -70.6
     - -181.3
     - -7.6 (func), -71.2 (shift)
     - 0
     - 0 router violations; sign-off DRC clean in 281 of 1,404 windows
     - 88,742 um2 with slices, 66%
   * - slice_route_2
     - wpf_slice
     - second build from synthesis; the second global route first overflowed (18,288 after 7,951 hold cells), then with a 10 ps hold margin routed clean; detailed route, GDS, views, sign-off run
     - -30.6 (-20.7 at global route)
     - -399.8
     - -29.0
     - 18,288, then 0
     - 0 router violations; sign-off DRC clean in 45 of 225 windows
     - 12,036 um2, 61%
   * - top_route_2
     - wpf_top
     - placement to GDS on estimate views of slice_route_2, streamed and signed off with slice_route_1; port buffer fault in the netlist
     - -106.0
     - -1,623
     - -32.1
     - 118
     - 0 router violations; sign-off DRC clean in 281 of 1,404 windows
     - 88,702 um2 with slices, 66%
   * - slice_route_3
     - wpf_slice
     - third build from placement: constraints read on the first global route, port registers re-hung ahead of the repairs; detailed route, GDS, views, sign-off run
     - -38.3 (-26.6 at global route)
     - -921.7 (-888.1 at registers, -33.6 at log_data)
     - -20.1
     - 0
     - 0 router violations; sign-off DRC clean in 45 of 225 windows
     - 12,042 um2, 61%
   * - top_route_3
     - wpf_top
     - placement to detailed route on the routed views of slice_route_3; stopped in detailed route at about 200 violations (not converging)
     - -326.8 at global route (+2.4 after the tree)
     - -12,123.8 at global route
     - -61.1 at global route
     - 3,143
     - about 200 router violations at iteration 23, stopped
     - 88,612 um2 with slices, 66%
   * - slice_route_4
     - wpf_slice
     - global route to sign-off: a second global route after the port-register hang, test_mode freed for repair_design
     - -38.1 (-48.1 at global route)
     - -462.4 (-458.0 at registers, -4.4 at log_data)
     - -13.9 (func, time_in), -9.2 (shift)
     - 0
     - 0 router violations; sign-off DRC clean in 45 of 225 windows
     - 12,040 um2, 61%
   * - top_route_4
     - wpf_top
     - placement to GDS on the routed views of slice_route_4, detailed route stopped at 24 iterations; sign-off cut off by a machine stop
     - +30.8 at final (flow extraction), -76.3 at global route
     - -347.4 at global route
     - -114.8 at final (flow extraction), -19.0 at global route
     - 6,852
     - 297 router violations at iteration 24
     - 88,827 um2 with slices, 66%
   * - slice_route_5
     - wpf_slice
     - global route to sign-off at 4 threads: 30% slew margin, second hold repair in shift
     - -33.2 (-30.3 at global route)
     - -353.7
     - -13.2 (func, time_in), -6.9 (shift)
     - 0
     - 0 router violations
     - 12,060 um2, 61%
   * - slice_route_6
     - wpf_slice
     - synthesis to sign-off on a new machine, flow of slice_route_5 at 8 threads
     - -22.6 (-20.2 at global route)
     - -251.4 (registers), -13.4 (log_data)
     - -20.3 (func, time_in), -6.6 (shift)
     - 0
     - 0 router violations; sign-off DRC clean in 45 of 225 windows
     - 12,055 um2, 61%
   * - top_route_5
     - wpf_top
     - synthesis to sign-off on slice_route_6, flow of top_route_4
     - -235.1 (-275.7 at global route)
     - -2,339
     - -18.0 (FF, func and shift)
     - 1,158
     - 73 router violations; sign-off DRC 2 markers in 281 of 1,404 windows
     - 88,666 um2 with slices, 66%
   * - top_route_6
     - wpf_top
     - synthesis to sign-off on slice_route_6 with the grid of top_ir_1
     - -365.3 (-220.6 at global route)
     - -13,940
     - -68.1 (FF), -39.6 (SS)
     - 584
     - 51 router violations; sign-off DRC clean in 281 of 1,404 windows
     - 88,593 um2 with slices, 66%
   * - slice_route_7
     - wpf_slice
     - gated macro clocks (c8d7cf7): power grid to sign-off, macro clock gates on row buffers, scan link buffers, east M5 strap pair
     - -79.2 (-2.9 at global route)
     - -3,780 (registers)
     - -19.8 (func, time_in), -15.3 (shift)
     - 0
     - 0 router violations; sign-off DRC clean in 45 of 225 windows
     - 12,141 um2, 62%
   * - slice_route_8
     - wpf_slice
     - experiment in its own folder (tree stage at 4 threads, detailed route at 8): macro row buffers fed by copies of their tree buffer, free/gated rebalance after the rows are hung, leaf load limit for moved port registers; timing sign-off only
     - -59.5 (-5.3 at global route)
     - not recorded
     - -18.5 (func, time_in), -2.2 (shift)
     - 0
     - 0 router violations; DRC and LVS not run
     - not recorded
   * - slice_eco_1
     - wpf_slice
     - ECO on the route of slice_route_8: repairs with buffers and sizing, partial route of 395 nets; stopped with 2,670 router violations that no iteration reduced
     - +5.1 (before route)
     - 0 (before route)
     - -31.0 (stage session, time_in)
     - 0
     - 2,670 router violations
     - 45 cells added, 81 resized
   * - slice_route_9
     - wpf_slice
     - slice_route_8 and the ECO stage's threshold swap (594 cells, no wire changed), fill, GDS, views; full sign-off OPEN (26 passed)
     - -12.6 (time_in only)
     - -57.4
     - -18.5 (func, time_in), -2.2 (shift)
     - 0
     - 0 router violations; DRC and LVS pass
     - 20,944 um2 die, 61.6% routed
   * - top_place_3
     - wpf_top
     - experiment on top_route_6's inputs: transport drivers moved with their registers, reset port buffers, leaf buffers for registers on trunk nets, M7 blocked over the slices' spine-edge strip; to global route after the tree
     - -46.2 at global route
     - -1,230
     - -54.7 (global route)
     - 0
     - not routed
     - not recorded
   * - top_eco_1
     - wpf_top
     - ECO stage once on top_route_6's routed database (4 threads)
     - -69.2 (flow extraction)
     - -298
     - -4.2 (fast)
     - n/a
     - 50 router violations (51 before)
     - not recorded
   * - top_route_7
     - wpf_top
     - synthesis to sign-off on slice_route_7 with the flow of e286cd5 (transport planning, ECO stage)
     - -1.6 (-25.6 at global route)
     - -1.6
     - func met; -9.9 (FF, shift)
     - 6
     - 0 router violations; sign-off DRC clean in 281 of 1,404 windows
     - 88,860 um2 with slices, 66%
   * - top_route_8
     - wpf_top
     - synthesis to detailed route on the views of slice_route_9, with M5 straps doubled in the band up to the spine and M6 doubled everywhere; stopped in detailed route
     - -55.5 (global route)
     - -154.7
     - -8.4 (global route)
     - 9,447
     - 9,629 router violations after nine iterations
     - not recorded
   * - slice_eco_2
     - wpf_slice
     - ECO stage with the constraints read after the extracted wires, to sign-off, on the route of clean_1
     - +9.9
     - 0
     - -18.5 (49 time_in endpoints)
     - 0
     - 0 router violations; sign-off DRC pass
     - 8,333 um2 cells, 61.6% routed
   * - clean_1
     - wpf_slice
     - make signoff from an empty build folder on a clean clone: synthesis to sign-off (as slice_route_9)
     - -12.6
     - -57.4
     - -18.5
     - 0
     - 0 router violations; sign-off DRC pass
     - 8,333 um2 cells, 61.6% routed
   * - top_route_9
     - wpf_top
     - clean_1: synthesis to sign-off on clean_1's slice, ECO with route retry; sign-off timing met
     - +7.3
     - 0
     - +3.3
     - 13
     - 0 router violations; sign-off DRC pass
     - 4,964 um2 top cells, 65.9% with slices
   * - slice_route_10
     - wpf_slice
     - tree stage with early leaves for the time_in registers, stopped in the global route stage (DPL-0033 on its own new buffers)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not recorded
   * - slice_eco_3
     - wpf_slice
     - ECO stage with a routed hold repair on the route of clean_1, not kept (230 router violations), to sign-off; the slice equals slice_eco_2
     - +10.1 (stage); sign-off as slice_eco_2
     - 0
     - -18.5 (49 time_in endpoints)
     - 0
     - 0 router violations in the kept database; sign-off DRC pass
     - 8,333 um2 cells, 61.6% routed
   * - flat_1
     - both
     - flat timing of clean_1 and top_route_9 with the top's parasitics read in full
     - -2.3 (func, slow)
     - -2.3
     - -4.8 (fast, inside the slices)
     - not applicable
     - not applicable
     - not applicable
   * - top_route_10
     - wpf_top
     - synthesis to sign-off on the views of slice_eco_3, band straps to 20 um from the spine, scan enable leaves split by span; the clocks group passes when run again without its stale row
     - -5.2
     - -8.0
     - -0.4
     - 16
     - 0 router violations after the route and after the ECO; sign-off DRC pass
     - 4,983 um2 top cells, 66% with slices
   * - release_1 (slice)
     - wpf_slice
     - ``make signoff`` from an empty build folder at 72a8e8a, synthesis to sign-off and ``--release``
     - +10.5
     - 0
     - -19.9 (44 time_in endpoints); shift +0.8
     - 0 after the final global route's incremental repair
     - 0 router violations; sign-off DRC pass
     - 8,336 um2 cells, 61.6% routed
   * - release_1 (top)
     - wpf_top
     - the same run on the slice's views, synthesis to sign-off and ``--release``
     - -3.6
     - -7.1
     - +7.2 (func), +3.0 (shift)
     - 17
     - 0 router violations after the route and after the ECO; sign-off DRC pass
     - 4,991 um2 top cells, 66% with slices
   * - top_ir_2
     - wpf_top
     - drop solved in scratch on grids rebuilt on top_route_10, and a global route of each on its clock tree database
     - -19.2 to -48.2 (groute)
     - not recorded
     - -9.4 to -22.5 (groute)
     - 37 to 99
     - not reached
     - not applicable
   * - slice_route_11
     - wpf_slice
     - clock tree, global route and detailed route from release_1's scan database, with time_in leaves of their own and the time_in budget by corner; detailed route held one violation from its 41st iteration and had not ended when recorded
     - -13.5 (groute)
     - -79.7 (groute)
     - -8.3 (groute)
     - 0 after the final global route's incremental repair
     - 1 router violation at the 53rd iteration
     - not recorded
   * - top_route_11
     - wpf_top
     - floorplan to sign-off on release_1's slice views, with the grid of top_ir_2, delays on early port register leaves, slew repeaters and a full detailed route in the ECO; sign-off without ``--record``
     - +7.1
     - 0
     - -5.4 (7 endpoints, func and shift)
     - 66
     - 0 router violations after the route and after the ECO; sign-off DRC pass
     - 5,007 um2 top cells, 66% with slices
   * - top_route_12
     - wpf_top
     - grid to sign-off on release_1's slice views, with one more M7 strap along the spine's east edge, the enable trunk span rule and the ECO's port budgets by corner; sign-off without ``--record``
     - +3.8
     - 0
     - +7.5
     - 104
     - 0 router violations after the route and after the ECO; sign-off DRC pass
     - top cells and slices as in top_route_11 (65% placed)
   * - slice_route_12
     - wpf_slice
     - detailed route from slice_route_11's global route (stops at 40 iterations), ECO with the time_in paths in SLVT and a full route of every signal wire (the third ECO attempt), then the trim stage with its own full route, GDS, views and sign-off after each
     - -0.6 after the trim (time_now[43] alone); -16.8 after the ECO
     - -0.6
     - +1.3 after the trim; +1.0 after the ECO (sign-off, FF)
     - 0 (ECO's global route of its changed nets)
     - 2 after the route stage, 0 after the ECO and after the trim; sign-off DRC pass
     - 8,353 um2 cells, 61.7% routed
   * - slice_route_12 (swap stage)
     - wpf_slice
     - threshold swaps of three time_in capture registers to SLVT on the trimmed route, no routing; GDS, views and sign-off: SIGNOFF PASS
     - +1.7
     - 0
     - +1.3 (sign-off, FF); shift +2.2
     - 0 (no route)
     - wires as after the trim; sign-off DRC pass
     - 8,353 um2 cells, 61.7% routed
   * - top_route_14
     - wpf_top
     - floorplan to sign-off on the views of slice_route_12 after its swap stage (flow of 66482de): repair cells moved off the slices before legalization; late port leaves and two clock gates to SLVT in the ECO
     - +4.9
     - 0
     - +2.4 (shift, FF); +6.7 func
     - 10
     - 0 router violations after the route and after the ECO; sign-off DRC pass
     - 4,958.5 um2 of top cells (sign-off), 88,906 um2 with the slices, 66% of the core
   * - top_route_15
     - wpf_top
     - ECO of commit dae5862 on top_route_14's route (scratch copy): a BUFx12 at each slice clock pin and 18 ps more hold margin into the slices; not signed off, not kept
     - -14.9 (ECO, slow)
     - -36.8
     - +8.2 (ECO, fast); flat at fast +2.2
     - 10 (same route)
     - 0 router violations after the ECO
     - as top_route_14 with 29 more cells
   * - top_route_16
     - wpf_top
     - clock tree stage of commit f28b956 (a BUFx12 at each slice clock pin) to the ECO, on top_route_14's placement (scratch copy); not signed off, not kept
     - -22.8 (ECO, slow)
     - -162.7
     - +1.5 (ECO, fast)
     - 32
     - 0 router violations after the route and after the ECO
     - 89,012 um2 with the slices, 66% of the core
   * - top_route_17
     - wpf_top
     - as top_route_16 with the register tree's root delay chain left out of the feed taps (scratch commit); stopped in the ECO, not kept
     - +7.7 (ECO, before repair)
     - 0
     - -36.6 (ECO, before repair)
     - 38
     - 0 router violations after the route
     - as top_route_16

   * - slice_route_13
     - wpf_slice
     - synthesis of the changed RTL (commit de05fa9) to the trim stage, with the clk pin buffer; the trim's full route left 1 short and the stage failed; no views, not signed off
     - -53.7 (after the ECO's route, slow)
     - -224.2
     - -5.2 (after the ECO's route, fast)
     - 0
     - 0 after the route and after the ECO; 1 short after the trim's route
     - 12,204 um2, 62% utilization after the ECO
   * - slice_route_13 (trim to sign-off)
     - wpf_slice
     - the trim's repair route of net708 on its saved route, the swap stage, the clock leaf stage (commit de442a4: 2 leaf buffers moved, 2 registers to another leaf, 6 clock nets routed again), views and sign-off: SIGNOFF PASS
     - +4.7 (sign-off, SS)
     - 0
     - +1.9 (sign-off, FF); shift +2.9
     - 0 (6 nets)
     - 0 after the repair and after the leaf route; sign-off DRC pass
     - 8,401 um2 cells, 62% routed
   * - top_route_18
     - wpf_top
     - floorplan to GDS on the views of slice_route_13 after its clock leaf stage (flow of de442a4, 12 threads); sign-off: SIGNOFF FAIL, 25 passed; setup at SS and crossings (reset entries func only) fail, wells tool row and latency goal open
     - -18.6 (sign-off, SS)
     - -52.1
     - +5.2 (sign-off, FF, both modes); flat at fast +2.9
     - 46 (global route)
     - 0 router violations after the route and after the ECO; sign-off DRC pass
     - 88,943 um2 with the slices, 66% of the core
   * - top_swap_1
     - wpf_top
     - swap stage (9 cells to SLVT, no route), final and GDS on the ECO database of top_route_18 (commit 54aa7b5); sign-off: SIGNOFF OPEN, 27 passed; wells tool row and latency goal open
     - +5.3 (sign-off, SS); flat +2.2 at slow
     - 0
     - +5.2 (sign-off, FF, both modes); flat at fast +2.9
     - 46 (global route of top_route_18)
     - no new routing; sign-off DRC pass
     - 88,943 um2 with the slices, 66% of the core
   * - clean_2 (slice)
     - wpf_slice
     - ``make signoff`` from an empty build folder on a clean clone of c3e7d58, synthesis through the ECO, stopped in the trim stage at the session's end; every compared log line equals slice_route_13's
     - -53.7 (ECO, slow, as slice_route_13)
     - -224.2
     - -5.2 (ECO, fast, as slice_route_13)
     - 0
     - 0 after the route and after the ECO
     - as slice_route_13
   * - clean_3 (slice)
     - wpf_slice
     - ``make`` from an empty build folder on a new machine, synthesis through the ECO on the flow of 934b8b5, then the trim's route, stopped at the session's end; every compared figure equals slice_route_13's; the repair stage run on a copy of the ECO database with one written violation stopped twice on DRT-1231
     - -53.7 (ECO, slow, as slice_route_13)
     - -224.2
     - -5.2 (ECO, fast, as slice_route_13)
     - 0
     - 0 after the route and after the ECO
     - as slice_route_13
   * - clean_4 (slice)
     - wpf_slice
     - ``make`` from an empty build folder on a new machine, synthesis through the ECO, then ``make signoff`` on the flow of b5210e0: trim repair round 1 in a session of its own (1 violation to 0), the slice to SIGNOFF PASS (28 passed), the top to its detailed route (0 violations), stopped in the top's ECO; every compared figure equals slice_route_13's
     - +4.7 (sign-off, SS, as slice_route_13)
     - 0
     - +1.9 (sign-off, FF, as slice_route_13)
     - 0
     - 0 after the route, the ECO and the trim repair; sign-off DRC pass
     - as slice_route_13
