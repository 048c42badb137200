# Physalis-WPF

Physalis-WPF is the design-memory watchpoint filter of an emulator compute
chip, in ASAP7 at 1.2 GHz. It watches 16 design-memory ports, looks each event
up in a 64K-page watch bitmap per slice, confirms marked events against watch
entries, logs write hits as 256-bit records on a trace output and drives a
trigger. Four copies of one hardened slice (`wpf_slice`: eight 256x32 bitmap
banks, a 64-record log FIFO on four 64x64 register files) sit around the top
level (`wpf_top`) with 2,704 tap bits entering on the south edge.

![wpf_top after detailed route and ECO (run top_route_10)](runs/top_route_10_small.png)

The picture shows `wpf_top` after its ECO stage (run top_route_10): the four
slices in the arms, the spine between the pairs, and the south band under
them with the tap pins along the south edge.

## Targets and results

Nothing is signed off. The figures come from the runs of commits 8744fdc to
9b27a67, made on the shared build folder of clean_1 (runs/clean_1.rst), with
only the changed stages rebuilt:

- slice: slice_eco_3, the route of clean_1 through the ECO stage of 8744fdc.
  Its routed hold repair did not route clean and was not kept, so the slice
  is that of slice_eco_2. Sign-off: SIGNOFF OPEN (25 passed; open: slack,
  electrical).
- top: top_route_10, built from synthesis on the views of slice_eco_3 by the
  flow of 4d75e20 and signed off at 9b27a67: SIGNOFF FAIL, failed only on
  the stale pending row of the port skew, which now passes. With the row
  removed (c4f78f2), the clocks group alone passes (16 of 16). The other
  open items are pending rows.
- the project's own checks on slice_eco_3 and top_route_10, each run on its
  own target (xcheck on the RTL as in clean_1).

The lock item is N/A in these checkouts, since they did not lie beside the
locked limits; `signoff lock` in the working checkout passes.

| target | specification | measured | run |
|---|---|---|---|
| slice throughput, random pages, 10% marked | at least 2.9 events/cycle | 3.26 | bench `workload`, slice_eco_3 |
| tap to trigger, no bank contention | at most 10 cycles | 10 | bench `latency` |
| marked burst latency | reported only | 14 cycles | bench `latency` |
| mutants killed | sign-off limit | slice 28 of 30, control 16 of 20; top 29 of 30, control 18 of 20 | slice_eco_2, top_route_9 |
| line and branch coverage | 90% | slice 100% lines, 98.6% branches | slice_eco_3 |
| slice cells | about 25,000 | 37,562 synthesized (6 watch entries) | clean_1 |
| slice utilization | 53% | 52.0% placed, 61.6% routed (8,333 um2 of cells) | slice_eco_3 |
| slice die area | at most 21,000 um2 | 20,944 um2 | slice_eco_3 |
| slice setup, SS | met | +9.9 ps | slice_eco_3 |
| slice hold, FF | met | -18.5 ps on 49 time_in endpoints; shift -2.2 ps on 4 cfg inputs | slice_eco_3 |
| slice slew and clock pin slew | Liberty, 60 ps on clocks | 13 pins over at SS on one net (worst 352 ps); clock pins pass | slice_eco_3 |
| slice routing, DRC, LVS, structure, port skew | clean | pass (port skew 28.7 ps) | slice_eco_3 |
| slice power | estimate | 32.0 mW | slice_eco_3 |
| slice static IR drop | 0.5% | 0.33% VDD (2.3 mV) | slice_eco_3 |
| top setup, SS | met | -5.2 ps on 2 endpoints (+7.3 ps in top_route_9) | top_route_10 |
| top hold, func and shift | met | -0.4 ps at FF on 3 tap inputs in both modes | top_route_10 |
| top slew | Liberty | 14 pins over at SS, worst 433.6 ps on the scan enable tree (23 in top_route_9) | top_route_10 |
| top routing | clean | pass, 0 router violations after the route and after the ECO | top_route_10 |
| top DRC | clean | pass | top_route_10 |
| top LVS | clean | no short; the well item is a tool fault, `make check-wells` passes (13,584 taps, no untapped well) | top_route_10 |
| top clocks | sign-off window, 60 ps clock pin slew | pass: port skew 37.5 ps against 41.65 ps, clock pin slew 50.0 ps | top_route_10 (clocks group run alone) |
| top static IR drop | 2% | 3.84% VDD, 3.79% VSS, at the spine (3.99% and 3.68% in top_route_9) | top_route_10 |
| top power | estimate | 181.0 mW with the four slices | top_route_10 |
| static IR drop, sum of levels | 2.5% per rail | 4.17% VDD, 4.08% VSS | `make check-ir-sum`, top_route_10 |
| flat timing, both levels and modes | met | func setup -11.4 ps at slow on slice outputs into the top; hold -9.0 ps at fast on the cfg inputs of u_slice1 | `make flat-timing`, top_route_10 |
| slice insertion delay against the top | within 41.7 ps | pass: slices +28.0, +26.6, +26.9, +22.2 ps at slow and +11.4, +7.3, +7.7, +10.1 ps at fast | `make check-clock-levels`, top_route_10 |
| channels between slices | at most 12 um | pass, both gaps 4.080 um | `make check-channels`, top_route_10 |
| SLVT share | at most 32% of cells | 6.60% chip, 5.24% top, 6.83% slice | `make check-slvt`, top_route_10 |
| south-edge pin order | interface document | pass, 2,977 pins in order | `make pin-order`, top_route_10 |
| scan port false paths | proved | pass on both final netlists | `make check-scan-inputs`, top_route_10 |
| scan shift, all chains | every chain flushes | pass: the slice's two chains, then all eleven chains of the top with the slice netlist in place, 256 bits each, no mismatch | `make scan-shift`, top_route_10 |
| four-state reset | no unknown control output | pass | `make xcheck`, clean_1 |

## What is closed and what is open

RTL freeze: the RTL is frozen at commit 41999aa. From there on, an RTL change
needs a reason from a report, a review or a failing test, written in its
commit. These changes followed:

- 55ee16e: the slice's assertions wait for a first reset, because the top's
  gate-level bench failed on them at time 0 in top_route_1.
- c8d7cf7: every macro clock pin of the slice has its own clock gate
  (ICGx5), because the sign-off power report of slice_route_6 put 53 of its
  65.8 mW of Liberty power on the macros' free-running clock pins.
- b33277c and 48282fe: an assertion in the bank wrapper that every bank
  access meets an open clock gate, because the sign-off design check refuses
  a bench that binds into the design; case equality lets an unknown enable
  before the first reset pass the four-state check. No logic.

Closed:

- specification, interface, design review table and reference model
- full-size RTL of both levels, with the bench passing every run, and
  mutants and coverage in CI
- both levels built to GDS from an empty build folder by `make signoff`
  (clean_1), the top with the routed slice GDS in its four places, and
  scripted ECO stages on the routed slice and the routed top
- at the slice: setup, DRC, LVS, routing, equivalence, crossings, port
  skew, clock pin slew, the gate-level bench, IR drop and the die-area goal
  pass (slice_eco_2)
- at the top: routing, DRC, the gate-level bench, equivalence, structure,
  the RTL comparison, crossings, power, macros, grid, clock pin slew and
  port skew pass (top_route_10)
- the clock relation between the levels (`make check-clock-levels`), the
  one rebudget of the slice constraint set (port_budget_1), channels, SLVT,
  pin order, the scan-port proof, the four-state check and the top's
  n-wells (`make check-wells`, standing in for sign-off's well item, which
  does not count the slices' taps and stays open as a tool fault)
- hand-off views and their read-back (`make handoff`); doc/handoff.rst
  still quotes slice_route_7 and top_route_7 where it says so. No release
  has been made: the release bars allow nothing open.

Open (each stands in `signoff/pending` with its figure and cause):

- slice hold at time_in, -18.5 ps at FF on 49 endpoints (setup met). The
  time_now registers hang on the free registers' branch, which shares only
  the clock port with the port reference, and 12 of the 48 have less setup
  room than a hold cell costs (runs/slice_eco_2.rst). Attempts: the port
  reference taken from the routed clock and the port registers hung again
  (slice_route_3), the time_now registers clocked early (slice_route_7), a
  leaf load limit (slice_route_8), leaf buffers of their own one level up
  the tree (slice_route_10: 7 to 35 ps before the mean at the tree stage,
  but back at -10 to +26 ps on the global routes, since the trunk drivers
  stand 30 to 100 um away), and a routed hold repair in the ECO stage
  (slice_eco_2 and slice_eco_3: 66 cells, the route stopped at 230
  violations after the router lost the access to a register's pin, so the
  repair was not kept). Shift hold -2.2 ps at FF on 4 cfg inputs rides with
  it; that repair mends it but is not kept with the rest.
- slice slew, 13 pins at SS on one net whose driver is a BUFx6f SLVT with
  35 loads. Attempts: repair at every flow stage, a sizing and buffering
  ECO that did not route (slice_eco_1), a threshold swap of the driver
  (slice_eco_2, nothing to swap), a slew repair on the extracted wires in
  the ECO stage (slice_eco_3, scratch run: 238 router violations on the
  new nets). The net has to be split before the route.
- top setup -5.2 ps at SS on 2 endpoints (slice log_valid into the merge)
  and hold -0.4 ps at FF on 3 tap inputs (top_route_10). The ECO stage read
  the same setup after its route; its repair times the nets it changes on
  placement estimates. Met in top_route_9 on the views of clean_1.
- top slew, 14 pins at SS (worst 433.6 ps), at inputs of scan enable
  buffers fed by one trunk buffer over long wires, and a few transport D
  pins. Attempts: placement repair (top_route_6), the ECO stage in func mode
  (top_route_7), the ECO stage with the scan enable case lifted
  (top_route_9, 23 pins), enable leaves split by span and the tree stage's
  repair with the case lifted (top_route_10, 14 pins). The trunk level is
  not split by span yet.
- static IR drop at the top, 3.84% VDD and 3.79% VSS against 2%, and so the
  sum of the levels (4.17% and 4.08% against 2.5%). The worst point is now
  at the spine (147.4, 139.1 um), a clock buffer of the register tree and a
  transport repeater. Attempts: the grid of top_ir_1 (top_route_6), the
  transport placement (top_route_7), band straps doubled up to the spine
  (top_route_8, 9,447 global-route overflow), band straps doubled 30 um
  short of the spine (top_route_9, 3.99%) and 20 um short (top_route_10).
- flat timing: setup -11.4 ps at slow (total -32.6 ps) on slice outputs
  into the top (log of u_slice1, credits of u_slice2, hits of u_slice3) and
  hold -9.0 ps at fast at the cfg inputs of u_slice1, on slice_eco_3 with
  top_route_10. Before flat_1 the check read most of the top without
  parasitics (clean_1's -48.5 ps came from that); it now fails on such a
  read.
- the top's levels check waits for a slice that passes
- the well item of the top's LVS: a tool fault (signoff 1.6d still counts
  1,040 n-wells inside the slices as untapped); `make check-wells` stands
  in
- a credit rotation that starves ports under full log saturation, found by
  the mutant work (runs/mutants_2.rst); slice mutant 100 and top mutant 28
  survive without a better test

## Building

The project needs the machine's installed tools: OpenROAD-flow-scripts with
its asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout and the
`signoff` command, which is the project's sign-off. Only SIGNOFF PASS counts as
signed off.

| command | what it does |
|---|---|
| `make ci` | the CI checks (the test command): lock, bench, slice placement, floorplan targets, early sign-off |
| `make bench` | the self-checking bench at both levels through `signoff` |
| `make slice-place` | slice synthesis, floorplan, macros, pins, power grid, placement |
| `make top-place` | top synthesis, floorplan, pins, power grid, placement |
| `make slice-final`, `make top-final` | each level through scan, clock tree, routing and GDS |
| `make signoff` | every level to GDS, `signoff run` of each, then `make own-checks` |
| `make own-checks` | the project's own checks listed in runs/checks.rst |
| `make model` | the throughput model of one slice |

`build/` holds every result and is never committed.

## Documents

- doc/spec.rst: the specification, with pipeline, floorplan and clocking
- doc/interface.rst: ports, registers, pin order and the outcome of requests that meet
- doc/design_review.rst: review cases, fixes and the runs that cover them
- runs/: the run table and a record of each run that decided something
