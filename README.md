# Physalis-WPF

Physalis-WPF is the design-memory watchpoint filter of an emulator compute
chip, in ASAP7 at 1.2 GHz. It watches 16 design-memory ports, looks each event
up in a 64K-page watch bitmap per slice, confirms marked events against watch
entries, logs write hits as 256-bit records on a trace output and drives a
trigger. Four copies of one hardened slice (`wpf_slice`: eight 256x32 bitmap
banks, a 64-record log FIFO on four 64x64 register files) sit around the top
level (`wpf_top`) with 2,704 tap bits entering on the south edge.

![wpf_top after detailed route and ECO (run top_route_9)](runs/top_route_9_small.png)

The picture shows `wpf_top` after its ECO stage (run top_route_9): the four
slices in the arms, the spine between the pairs, and the south band under
them with the tap pins along the south edge.

## Targets and results

Nothing is signed off. The figures come from `make signoff` run from an
empty build folder on a clean clone (run clean_1, runs/clean_1.rst), which
stopped twice in the top's ECO stage and went on at ac6ef44 after each fix,
and from one slice change made after it:

- slice: slice_eco_2, the routed slice of clean_1 with the ECO stage of
  a9db6fe, which reads the constraints after the extracted wires. Its
  sign-off gives SIGNOFF OPEN (25 passed; open: slack, electrical). The
  slice of clean_1 itself (the flow of ac6ef44) equals slice_route_9.
- top: top_route_9, the top of clean_1 (flow of ac6ef44), built on the
  views of clean_1's slice, not on those of slice_eco_2. Its sign-off gave
  SIGNOFF FAIL, on one line only: every timing item passed, so the pending
  row on top slack was stale (`nothing fails under the pending row
  wpf_top:slack`). The row is gone, and the slack group alone, run again on
  the same databases with the list of 13ff0b3 and later, gives
  SIGNOFF PARTIAL with the slack group passing (30 of 30 items). The other open items are pending rows.
- the project's own checks: `make own-checks` at the end of clean_1. The
  checks up to the slice's scan shift had ended when these figures were
  written; the rest are marked.

The lock item is N/A in clean_1, since the clone did not lie beside the
locked limits; `signoff lock` in the working checkout passes.

| target | specification | measured | run |
|---|---|---|---|
| slice throughput, random pages, 10% marked | at least 2.9 events/cycle | 3.26 | bench `workload`, slice_eco_2 |
| tap to trigger, no bank contention | at most 10 cycles | 10 | bench `latency` |
| marked burst latency | reported only | 14 cycles | bench `latency` |
| mutants killed | sign-off limit | slice 28 of 30, control 16 of 20; top 29 of 30, control 18 of 20 | slice_eco_2, top_route_9 |
| line and branch coverage | 90% | slice 100% lines, 98.6% branches | slice_eco_2 |
| slice cells | about 25,000 | 37,562 synthesized (6 watch entries) | clean_1 |
| slice utilization | 53% | 52.0% placed, 61.6% routed (8,333 um2 of cells) | slice_eco_2 |
| slice die area | at most 21,000 um2 | 20,944 um2 | slice_eco_2 |
| slice setup, SS | met | +9.9 ps (-12.6 ps on 13 time_in endpoints in clean_1) | slice_eco_2 |
| slice hold, FF | met | -18.5 ps on 49 time_in endpoints; shift -2.2 ps on 4 cfg inputs | slice_eco_2 |
| slice slew and clock pin slew | Liberty, 60 ps on clocks | 13 pins over at SS on one net (worst 352 ps); clock pins pass (53.9 ps) | slice_eco_2 |
| slice routing, DRC, LVS, structure, port skew | clean | pass (port skew 28.7 ps) | slice_eco_2 |
| slice power | estimate | 32.0 mW | slice_eco_2 |
| slice static IR drop | 0.5% | 0.33% VDD (2.3 mV) | slice_eco_2 |
| top setup, SS | met | +7.3 ps (-1.6 ps in top_route_7) | top_route_9 |
| top hold, func and shift | met | +3.3 ps at FF in both modes (shift -9.9 ps in top_route_7) | top_route_9 |
| top slew | Liberty | 23 pins over at SS, worst 458.5 ps on the scan enable tree | top_route_9 |
| top routing | clean | pass, 0 router violations after the route and after the ECO | top_route_9 |
| top DRC | clean | pass | top_route_9 |
| top LVS | clean | no short; the well item is a tool fault, `make check-wells` not reached in clean_1 when this was written (no untapped well on top_route_7) | top_route_9 |
| top clocks | sign-off window, 60 ps clock pin slew | clock pin slew passes; port skew 43.2 ps at SS on 26 of 3,027 port registers against 41.65 ps | top_route_9 |
| top static IR drop | 2% | 3.99% VDD, 3.68% VSS, at a transport driver under u_slice0 (4.63% in top_route_7) | top_route_9 |
| top power | estimate | 181.0 mW with the four slices | top_route_9 |
| static IR drop, sum of levels | 2.5% per rail | 4.31% VDD, 3.97% VSS | `make check-ir-sum`, clean_1 |
| flat timing, both levels and modes | met | func setup -7.4 ps at slow inside the levels; hold -32.4 ps at slow and -48.5 ps at fast, at the slice ports only the cfg inputs of slices 1 and 2 (-29.8 and -21.2 ps at fast) | `make flat-timing`, clean_1 |
| slice insertion delay against the top | within 41.7 ps | pass: slices +18.2, +26.0, +26.2, +17.2 ps at slow and +14.9, +8.2, +9.1, +14.3 ps at fast | `make check-clock-levels`, clean_1 |
| channels between slices | at most 12 um | pass | `make check-channels`, clean_1 |
| SLVT share | at most 32% of cells | 6.56% chip, 5.31% top, 6.77% slice | `make check-slvt`, clean_1 |
| south-edge pin order | interface document | not reached in clean_1 when this was written; 2,977 pins in order on top_route_7 | `make pin-order` |
| scan port false paths | proved | not reached in clean_1 when this was written; passed on the netlists of top_route_7 | `make check-scan-inputs` |
| scan shift, all chains | every chain flushes | slice: every chain shifts 256 bits through (clean_1); the top's chains were still running when this was written (passed on top_route_7) | `make scan-shift` |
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
- at the top: setup and hold in both modes at every corner, routing, DRC,
  the gate-level bench, equivalence, structure, the RTL comparison,
  crossings, power, macros, grid and clock pin slew pass (top_route_9)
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
- top slew, 23 pins at SS on the scan enable tree (worst 458.5 ps).
  Attempts: placement repair (top_route_6), the ECO stage in func mode
  (top_route_7), the ECO stage with the scan enable case lifted
  (top_route_9), which still counted 26 pins over on its own estimates.
- top port skew, 43.2 ps at SS on 26 of 3,027 band port registers against
  41.65 ps. Attempts: port registers hung at the tree stage (passing in
  top_route_6, 55.9 ps in top_route_7), band leaf buffers resized in the
  ECO stage (clean_1: no gain, and the repair after it stopped, so it was
  taken out), the clock feeds and repairs of top_route_9 (43.2 ps).
- static IR drop at the top, 3.99% VDD and 3.68% VSS against 2%, and so the
  sum of the levels (4.31% and 3.97% against 2.5%). The worst point is a
  transport driver under u_slice0 in the gap between the last doubled band
  strap and the spine. Attempts: the grid of top_ir_1 (top_route_6), the
  transport placement (top_route_7), band straps doubled up to the spine
  (top_route_8, 9,447 global-route overflow), band straps doubled short of
  the spine (top_route_9, 4.63% to 3.99%).
- flat timing: setup -2.3 ps at slow on one path (the clear_done output of
  u_slice2 across the top to the band) and hold -4.8 ps at fast inside each
  slice, from a port queue input register to its entry, which the slice
  alone passes (run flat_1, on clean_1 and top_route_9). The figures of
  clean_1 (-7.4 and -48.5 ps) came from a read that left most of the top
  without parasitics; the check now fails on such a read.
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
