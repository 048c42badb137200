# Physalis-WPF

Physalis-WPF is the design-memory watchpoint filter of an emulator compute
chip, in ASAP7 at 1.2 GHz. It watches 16 design-memory ports, looks each event
up in a 64K-page watch bitmap per slice, confirms marked events against watch
entries, logs write hits as 256-bit records on a trace output and drives a
trigger. Four copies of one hardened slice (`wpf_slice`: eight 256x32 bitmap
banks, a 64-record log FIFO on four 64x64 register files) sit around the top
level (`wpf_top`) with 2,704 tap bits entering on the south edge.

![wpf_top after detailed route, ECO and swap stage (run top_swap_1)](runs/top_swap_1_small.png)

The picture shows the final `wpf_top` of run top_swap_1: the four slices in
the arms, the spine between the pairs, and the south band under them with
the tap pins along the south edge.

## Targets and results

The RTL changed after release 1.0: the output ports open only after the
region resets release, and held log credits rotate after the last port
served (commit de05fa9). scan_en is timed in shift mode from commit 0194e99
on, the hand-off writes one SDC for each mode and corner (commit 390bc37),
and `make signoff` fails unless both levels pass (commit 74b1f35).

The slice of the changed design is signed off: run slice_route_13 built it
from synthesis with the flow of commit de442a4 (the trim stage's repair of
its one short run from its saved route, then the swap stage and the new
clock leaf stage), and `make slice-signoff` gives SIGNOFF PASS for
`wpf_slice`, 28 items passed. The top of the changed design is not signed
off, with every item passing except two open rows. Run top_route_18 built
it from its floorplan through the ECO on slice_route_13's views. Run
top_swap_1 then added the swap stage of commit 54aa7b5 (9 cells to SLVT,
no new routing), the final stage and the GDS. `make top-signoff` gives
SIGNOFF OPEN for `wpf_top`, 27 passed, open only on the wells tool row and
the latency goal. Rows marked slice_route_13 and top_swap_1 come from those
runs, and the own checks named with them ran on this build (flow of commit
54aa7b5). Release 1.0 (tag
`v1.0`) comes from run release_1: `make signoff` from an empty build
folder on a clean checkout of commit 72a8e8a. Bench, coverage and mutant
figures marked mutants_3 come from the changed RTL at commit 81fb2e0.

- slice (slice_route_13): SIGNOFF PASS, 28 items passed. Setup +4.7 ps at
  SS and hold +1.9 ps at FF, both on time_in paths, are thin margins.
- top (top_swap_1): SIGNOFF OPEN, 27 passed; open: the wells tool row,
  for which `make check-wells` stands in, and the latency goal (40 cycles
  against 10). Setup +5.3 ps at SS and hold +5.2 ps at FF.
- `signoff run --release`, which allows nothing open, failed at both levels
  in release_1.

| target | specification | measured | run |
|---|---|---|---|
| slice throughput, random pages, 10% marked | at least 2.9 events/cycle | 3.26 | bench `workload`, slice_route_13 sign-off |
| tap to trigger, no bank contention | at most 10 cycles | missed: 40 cycles for four write hits a cycle over 12 cycles or more; single events 8, one cycle of four marked events 9 or 10 | bench `latency`, mutants_3 |
| marked burst latency | reported only | 14 cycles | bench `latency`, mutants_3 |
| mutants killed | sign-off limit | slice 93.3% (control 85%), top 96.7% (control 90%) | mutants_3 |
| line and branch coverage | 90% | top 99.4% lines, 98.4% branches | mutants_3 |
| slice cells | about 25,000 | 37,548 synthesized (6 watch entries) | slice_route_13 |
| slice utilization | 53% | 52% placed, 62% routed (8,401 um2 of cells) | slice_route_13 |
| slice die area | at most 21,000 um2 | 20,944 um2 | slice_route_13 |
| slice setup, SS | met | +4.7 ps (time_in[47]) | slice_route_13 |
| slice hold, FF | met | +1.9 ps func (time_in[20]), +2.9 ps shift | slice_route_13 |
| slice scan_en in shift | met | setup +3,249 ps at SS (clock gate SE pin) | slice_route_13 |
| slice slew and clock pin slew | Liberty, 60 ps on clocks | pass: worst slew 304 ps against 320 ps at SS, register clock pins 52.2 ps at TT (101.0 ps before the clock leaf stage) | slice_route_13 |
| slice routing, DRC, LVS, structure | clean | pass | slice_route_13 |
| slice port skew | 41.65 ps | 36.4 ps at SS | slice_route_13 |
| slice power | estimate | 32.2 mW | slice_route_13 |
| slice static IR drop | 0.5% | 0.279% VDD, 0.291% VSS | slice_route_13 |
| top setup, SS | met | +5.3 ps (a band credit counter) | top_swap_1 |
| top hold, func and shift | met | +5.2 ps func, +5.2 ps shift at FF | top_swap_1 |
| top slew | Liberty | 0 pins over, worst 292.1 ps against 320 ps at SS | top_swap_1 |
| top routing | clean | pass, 0 router violations after the route and after the ECO's full route (top_route_18); the swap stage routes nothing | top_swap_1 |
| top DRC | clean | pass | top_swap_1 |
| top LVS | clean | no short or open; the well item is a tool fault (1,040 again), `make check-wells` passes (13,584 taps, 0 untapped n-wells) | top_swap_1 |
| top clocks | sign-off window, 60 ps clock pin slew | pass: port skew 28.4 / 28.7 ps at SS / FF against 41.65 ps, clock pin slew 37.2 ps | top_swap_1 |
| top static IR drop | 2% | 1.720% VDD, 1.733% VSS | top_swap_1 |
| top power | estimate | 181.8 mW with the four slices | top_swap_1 |
| static IR drop, sum of levels | 2.5% per rail | 2.00% VDD, 2.02% VSS, pass | `make check-ir-sum`, top_swap_1 on slice_route_13 |
| flat timing, both levels and modes | met | pass: func setup +2.2 ps at slow (u_band2 credit counter), hold +2.9 ps at fast in both modes | `make flat-timing`, top_swap_1 on slice_route_13 |
| slice insertion delay against the top | within 41.7 ps | pass: slices +25.0, +26.0, +28.7, +24.5 ps at slow | `make check-clock-levels`, top_swap_1 |
| channels between slices | at most 12 um | pass, both gaps 4.080 um | `make check-channels`, top_swap_1 |
| SLVT share | at most 32% of cells | 6.67% chip, 5.57% top, 6.86% slice | `make check-slvt`, top_swap_1 on slice_route_13 |
| south-edge pin order | interface document | pass, 2,977 pins in order | `make pin-order`, top_swap_1 |
| scan port false paths | proved | pass on both final netlists | `make check-scan-inputs`, top_swap_1 |
| scan shift, all chains | every chain flushes | pass: the slice's two chains, then all eleven chains of the top with the slice netlist in place, no mismatch | `make scan-shift`, top_swap_1 on slice_route_13 |
| four-state reset | no unknown control output | pass | `make xcheck` on the RTL, with top_swap_1 |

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
- de05fa9: the output ports open only when the region resets have
  released, because a core reset of exactly two low samples reopened
  `tap_ready`, `trig_out` and `trace_valid` for one cycle with values from
  before the reset (bench `reset_short` failed); held log credits go round
  the ports, because under full log saturation every held credit of a
  slice went to one port (bench `log_share` failed).

Closed:

- specification, interface, design review table and reference model
- full-size RTL of both levels, with the bench passing every run, and
  mutants and coverage in CI
- both levels built to GDS from an empty build folder by `make signoff`
  (clean_1, and release_1 for release 1.0), the top with the routed slice
  GDS in its four places, and scripted ECO stages on the routed slice and
  the routed top
- the slice of the changed design signs off: SIGNOFF PASS
  (slice_route_13), with hold in both modes, time_in included, scan_en
  timed in shift, slew, clock pin slew, port skew, DRC, LVS, routing,
  equivalence, crossings, the gate-level bench, IR drop and the die-area
  goal. The time_in paths are in SLVT with SLVT hold buffers, the trim,
  swap and clock leaf stages work on the routed slice, and the slice's
  scan shift simulation passes on its final netlist (both chains)
- at the top of the changed design (top_swap_1): setup and hold in both
  modes at every corner, crossings (reset entries in both modes, the
  hit_entry entry naming bits 3 and 7 only), clocks, slew and capacitance,
  the drop and its grid, DRC, LVS shorts and opens, routing, equivalence,
  structure, the bench, the gate-level bench, mutants and coverage pass at
  sign-off. The swap stage took setup at SS from -18.6 ps after the ECO's
  full route to +5.3 ps with no new routing
- flat timing across both levels passes in both modes at both corners
  (top_swap_1 on slice_route_13), and with it the per-instance port slack
  after closure: every port group of the four instances meets flat setup
  at slow and flat hold at fast (doc/handoff.rst, I/O budgets)
- the hand-off of one SDC for each mode and corner ran on the routed build
  of slice_route_13 and top_swap_1, with every read-back passing
- scan_en is timed in shift mode at both levels: setup +3,249 ps at SS in
  the slice (slice_route_13) and +5,743 ps at the top (to the register
  port's reg_clk registers, top_swap_1); sign-off's crossing check takes
  scan_en as 0 in shift and lists no crossing from it
- the clock relation between the levels (`make check-clock-levels`), the
  one rebudget of the slice constraint set (port_budget_1), channels, SLVT,
  pin order, the scan-port proof, the four-state check and the top's
  n-wells (`make check-wells`, standing in for sign-off's well item, which
  does not count the slices' taps and stays open as a tool fault)
- release 1.0: hand-off views from release_1 with their read-back (`make
  handoff`) and the release notes

Open. The two open sign-off items stand in `signoff/pending` with their
figure and cause. Release 1.0 carries its own figures
(runs/release_1.rst).

- `make signoff` from a clean checkout, and with it the exit criterion's
  one clean build. slice_route_13 and top_swap_1, whose figures
  runs/signoff.csv and this page give, were built stage by stage in one
  build folder (the slice's trim repair run from its saved route, the
  top's swap stage added after its ECO). `make signoff` from a clean
  checkout of commit 968e5db stopped with exit 2 in the slice's trim stage
  on two machines: one router violation was left after the repair, and
  neither level reached sign-off. The trim's route and its repair are now
  two stages: the repair reads the saved route and runs up to three
  widening rounds, each in a session of its own, and keeps the database
  with the fewest violations; a violation that the rounds leave, or a
  round that stops, is printed as a miss and goes on to sign-off's
  routing item instead of stopping the flow. In run clean_4 (`make` from
  an empty build folder on a new machine, commit b5210e0) the slice
  repeated slice_route_13 through the trim, whose route left the same
  short, and the repair's first round left 0 violations. The wider rounds
  are not shown to help: on a copy of the route stage's database with
  that short written as its report, rounds 1 and 2 stopped on pins
  without an access point (DRT-1231) that they had not touched and ended
  with 44 and 1,546 violations, so each next round started again from
  the copy with its one. The same run went on to SIGNOFF PASS of wpf_slice (28 passed, setup
  +4.7 ps, hold +1.9 ps, as runs/signoff.csv) and through the top's
  detailed route (0 violations), and was stopped in the top's ECO at the
  session's end: the top's later stages, its sign-off run and the own
  checks have not yet run from an empty folder in this flow
- the crossing breadth of the old `hit_entry` entry: on top_route_18's
  netlist the bus entry and the bit entry take the same 32 crossings (bits
  3 and 7 into the four sequencer stages), so no report shows the bus
  entry covering another bit
- the well item of the top's LVS: a tool fault (signoff 1.6d still counts
  1,040 n-wells inside the slices as untapped, tried again in top_swap_1
  and once more in a run of lvs alone on its GDS);
  `make check-wells` stands in
- the latency requirement: without bank contention, bursts of marked
  events in one slice take up to 40 cycles against 10 (specification,
  Pipeline and latency), because the two confirm lanes take two marked
  events a cycle and the trace one record a cycle for all four slices;
  sign-off's goal row stands in `signoff/pending`
- top mutant 28 (timestamp bit 44, out of reach) and the survivors argued
  in the mutation records survive without a better test

Weaknesses that pass today but are listed:

- thin margins: slice setup +4.7 ps at SS and hold +1.9 ps at FF on
  time_in paths (slice_route_13); top setup +5.3 ps at SS and hold
  +5.2 ps at FF, flat setup +2.2 ps at slow and flat hold +2.9 ps at fast
  (top_swap_1)
- the slices' clock levels lie 24.5 to 28.7 ps after the top's mean at
  slow (top_swap_1), within the 41.7 ps window but late by design for
  flat hold, which costs the slice outputs setup. The swap stage buys that
  setup back with SLVT cells on the slice-output paths
- the final stage's own timing report reads its SPEF at both corners from
  commit 54aa7b5 on. Before, it timed the in-session extraction, which on
  top_swap_1's database gave the slow corner pin loads alone (-30.1 ps
  against the +5.3 ps of sign-off), so final-stage figures in older run
  records are not sign-off figures
- one clock buffer pair of the slice's tree stage, time_in_leaf_1 and its
  feed, drives nothing since the global route stage moved its registers
- the flow's budget procedures (`time_in_budget` in the slice,
  `core_budgets_by_corner` at the top) set each port's -max delay from the
  slow corner's reference register and then its -min delay from the fast
  one, but OpenSTA keeps one reference pin for each port and clock edge, so
  the flow's stages time setup at slow from the fast register too (seen on
  a four-register test netlist with `time_in_budget`). Sign-off reads one
  corner a session and is not affected.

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
| `make signoff` | every level to GDS, `signoff run` of each, then `make own-checks`; fails unless both levels give SIGNOFF PASS and every own check passes |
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
