# Physalis-WPF

Physalis-WPF is the design-memory watchpoint filter of an emulator compute
chip, in ASAP7 at 1.2 GHz. It watches 16 design-memory ports, looks each event
up in a 64K-page watch bitmap per slice, confirms marked events against watch
entries, logs write hits as 256-bit records on a trace output and drives a
trigger. Four copies of one hardened slice (`wpf_slice`: eight 256x32 bitmap
banks, a 64-record log FIFO on four 64x64 register files) sit around the top
level (`wpf_top`) with 2,704 tap bits entering on the south edge.

![wpf_top of release 1.0 after detailed route and ECO (run release_1)](runs/release_1_small.png)

The picture shows `wpf_top` of release 1.0 after its ECO stage (run
release_1): the four slices in the arms, the spine between the pairs, and
the south band under them with the tap pins along the south edge.

## Targets and results

Release 1.0 is not signed off. Its figures come from run release_1:
`make signoff` from an empty build folder on a clean
checkout of commit 72a8e8a, with `signoff run --release` beside it at both
levels. The tag `v1.0` holds the same flow, constraints and RTL, with the
pending rows, records and documents of that run.

- slice: SIGNOFF FAIL on one stale pending row (slew now passes). With the
  row removed (ed4eff8), the electrical and slack groups run again gave
  electrical a pass and slack open, so the slice stands at SIGNOFF OPEN on
  time_in hold alone.
- top: SIGNOFF FAIL on port skew, which had no pending row. With the row
  added (a570be9), the clocks group run again gave clocks OPEN under that row, so the
  top stands at SIGNOFF OPEN.
- `signoff run --release`, which allows nothing open, fails at both levels.
- the project's own checks ran at the end of the same `make signoff`.

| target | specification | measured | run |
|---|---|---|---|
| slice throughput, random pages, 10% marked | at least 2.9 events/cycle | 3.26 | bench `workload`, release_1 |
| tap to trigger, no bank contention | at most 10 cycles | 10 | bench `latency`, release_1 |
| marked burst latency | reported only | 14 cycles | bench `latency`, release_1 |
| mutants killed | sign-off limit | slice 93.3% (control 80%), top 96.7% (control 90%) | release_1 |
| line and branch coverage | 90% | slice 100% lines, 98.6% branches; top 99.4%, 98.4% | release_1 |
| slice cells | about 25,000 | 37,562 synthesized (6 watch entries), 46,344 placed | release_1 |
| slice utilization | 53% | 52.0% placed (the placement stage is unchanged since slice_eco_3), 61.6% routed (8,336 um2 of cells) | release_1 |
| slice die area | at most 21,000 um2 | 20,944 um2 | release_1 |
| slice setup, SS | met | +10.5 ps | release_1 |
| slice hold, FF | met | -19.9 ps on 44 time_in endpoints; shift +0.8 ps | release_1 |
| slice slew and clock pin slew | Liberty, 60 ps on clocks | pass (13 pins over in slice_eco_3); clock pin slew 54.3 ps | release_1 |
| slice routing, DRC, LVS, structure, port skew | clean | pass (port skew 30.1 ps) | release_1 |
| slice power | estimate | 32.0 mW | release_1 |
| slice static IR drop | 0.5% | 0.33% VDD, 0.29% VSS | release_1 |
| top setup, SS | met | -3.6 ps on 2 endpoints (u_slice1 log_valid into the merge) | release_1 |
| top hold, func and shift | met | +7.2 ps and +3.0 ps at FF | release_1 |
| top slew | Liberty | 16 pins over at SS, worst 511.1 ps on the scan enable tree | release_1 |
| top routing | clean | pass, 0 router violations after the route and after the ECO | release_1 |
| top DRC | clean | pass | release_1 |
| top LVS | clean | no short; the well item is a tool fault, `make check-wells` passes (13,584 taps, no untapped well) | release_1 |
| top clocks | sign-off window, 60 ps clock pin slew | port skew 49.6 ps at SS against 41.65 ps (37.5 ps in top_route_10); clock pin slew 37.7 ps | release_1 |
| top static IR drop | 2% | 3.56% VDD, 3.31% VSS, at the spine's west edge | release_1 |
| top power | estimate | 180.9 mW with the four slices | release_1 |
| static IR drop, sum of levels | 2.5% per rail | 3.89% VDD, 3.60% VSS | `make check-ir-sum`, release_1 |
| flat timing, both levels and modes | met | func setup -10.8 ps at slow on the log outputs of u_slice1; hold -2.8 ps at fast in both modes, not at a slice port; shift meets at slow | `make flat-timing`, release_1 |
| slice insertion delay against the top | within 41.7 ps | pass: slices +10.4, +17.4, +16.9, +9.9 ps at slow | `make check-clock-levels`, release_1 |
| channels between slices | at most 12 um | pass, both gaps 4.080 um | `make check-channels`, release_1 |
| SLVT share | at most 32% of cells | 6.64% chip, 5.30% top, 6.86% slice | `make check-slvt`, release_1 |
| south-edge pin order | interface document | pass, 2,977 pins in order | `make pin-order`, release_1 |
| scan port false paths | proved | pass on both final netlists | `make check-scan-inputs`, release_1 |
| scan shift, all chains | every chain flushes | pass: the slice's two chains, then all eleven chains of the top with the slice netlist in place, no mismatch | `make scan-shift`, release_1 |
| four-state reset | no unknown control output | pass | `make xcheck`, release_1 |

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
  (clean_1, and release_1 for release 1.0), the top with the routed slice
  GDS in its four places, and scripted ECO stages on the routed slice and
  the routed top
- at the slice: setup, shift hold, slew and capacitance, DRC, LVS, routing,
  equivalence, crossings, port skew, clock pin slew, the gate-level bench,
  IR drop and the die-area goal pass (release_1)
- at the top: hold in both modes, routing, DRC, the gate-level bench,
  equivalence, structure, the RTL comparison, crossings, power, macros,
  grid and clock pin slew pass (release_1)
- the clock relation between the levels (`make check-clock-levels`), the
  one rebudget of the slice constraint set (port_budget_1), channels, SLVT,
  pin order, the scan-port proof, the four-state check and the top's
  n-wells (`make check-wells`, standing in for sign-off's well item, which
  does not count the slices' taps and stays open as a tool fault)
- release 1.0: hand-off views from release_1 with their read-back (`make
  handoff`) and the release notes

Open (each stands in `signoff/pending` with its figure and cause). Release
1.0 carries every one of them:

- slice hold at time_in, -19.9 ps at FF on 44 endpoints (setup met). The
  time_now registers hang on the free registers' branch, which shares only
  the clock port with the port reference, and every global route moves
  their clock wires. Attempts: the port reference taken from the routed
  clock and the port registers hung again (slice_route_3), the time_now
  registers clocked early (slice_route_7), a leaf load limit
  (slice_route_8), leaf buffers of their own one level up the tree
  (slice_route_10), and a routed hold repair in the ECO stage (slice_eco_3
  and release_1: the route ends with 185 to 230 violations, so the repair
  is not kept). In release_1 every failing register has 42 to 166 ps of
  setup in the ECO stage, so hold cells would mend it once their route is
  clean.
- top setup -3.6 ps at SS on 2 endpoints (u_slice1 log_valid into the
  merge). Attempts: the ECO repair at 10 ps (top_route_10, -5.2 ps) and at
  20 ps (release_1, -3.6 ps); the changed nets read about 24 ps better on
  their estimates than routed. Met in top_route_9 on the views of clean_1.
- top port skew 49.6 ps at SS against 41.65 ps (release_1; 37.5 ps and
  passing in top_route_10). The ECO stage's heavier repair and its clock
  feeds took the top's mean 38 ps earlier, and a group of band port
  registers stayed where the tree put them.
- top slew, 16 pins at SS (worst 511.1 ps) at the inputs of scan enable
  trunk buffers in the band, fed by one repeater in the spine about 100 um
  away. Attempts: placement repair (top_route_6), the ECO stage in func
  mode (top_route_7), the ECO stage with the enable case lifted
  (top_route_9, 23 pins), enable leaves split by span (top_route_10, 14
  pins), and the enable wires cut every 130 um at the scan stage
  (release_1, 16 pins).
- static IR drop at the top, 3.56% VDD and 3.31% VSS against 2%, and so the
  sum of the levels (3.89% and 3.60% against 2.5%). The worst point is at
  the spine's west edge (147.2, 139.6 um). Attempts: the grid of top_ir_1
  (top_route_6), the transport placement (top_route_7), band straps
  doubled up to the spine (top_route_8), 30 um short of it (top_route_9)
  and 20 um short (top_route_10). Straps along the spine's edges and over
  the band's top rows solved to 2.12% on VDD in scratch (top_ir_2); they
  are in the flow after release 1.0 and have not been routed yet.
- flat timing: setup -10.8 ps at slow (total -23.2 ps) on the log outputs
  of u_slice1 into the merge, and hold -2.8 ps at fast (total -24.4 ps) in
  both modes on a path that is not at a slice port, since every port group
  holds by 10.1 ps or more (release_1). The check reports the port groups
  and the worst slack, not the failing hold path.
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
- doc/release.rst: the release notes
- doc/handoff.rst: the hand-off note to chip integration
- runs/: the run table and a record of each run that decided something
