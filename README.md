# Physalis-WPF

Physalis-WPF is the design-memory watchpoint filter of an emulator compute
chip, in ASAP7 at 1.2 GHz. It watches 16 design-memory ports, looks each event
up in a 64K-page watch bitmap per slice, confirms marked events against watch
entries, logs write hits as 256-bit records on a trace output and drives a
trigger. Four copies of one hardened slice (`wpf_slice`: eight 256x32 bitmap
banks, a 64-record log FIFO on four 64x64 register files) sit around the top
level (`wpf_top`) with 2,704 tap bits entering on the south edge.

![wpf_top after detailed route and ECO (run top_route_18)](runs/top_route_18_small.png)

The picture shows `wpf_top` after its ECO stage in run top_route_18: the
four slices in the arms, the spine between the pairs, and the south band
under them with the tap pins along the south edge.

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
off: run top_route_18 built it on slice_route_13's views with the flow of
commit de442a4, and `signoff run --record` (configuration of commit
fef55c8) gives SIGNOFF FAIL for `wpf_top` (25 passed) on setup at SS
(-18.6 ps on 6 endpoints) and on three reset crossings in shift mode, whose entries
commit 06a5e9d extends to shift (the crossing check alone then passes on
the same netlist). Rows marked slice_route_13 and top_route_18 come from
those runs, own checks named with them from this build. Rows still marked top_route_14 come from
the old design (run top_route_14 on slice_route_12). Release 1.0 (tag
`v1.0`) comes from run release_1: `make signoff` from an empty build
folder on a clean checkout of commit 72a8e8a. Bench, coverage and mutant
figures marked mutants_3 come from the changed RTL at commit 81fb2e0.

- slice (slice_route_13): SIGNOFF PASS, 28 items passed. Setup +4.7 ps at
  SS and hold +1.9 ps at FF, both on time_in paths, are thin margins.
- top (top_route_18): SIGNOFF FAIL, 25 passed; failed: slack (setup at SS)
  and crossings (mended in the configuration since); open: the wells tool
  row, for which `make check-wells` stands in.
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
| top setup, SS | met | missed: -18.6 ps on 6 of 16,538 endpoints, -52.1 ps in all (slice outputs into the merge and the band credit counters) | top_route_18 |
| top hold, func and shift | met | +5.2 ps func, +5.2 ps shift at FF | top_route_18 |
| top slew | Liberty | 0 pins over, worst 292 ps against 320 ps at SS | top_route_18 |
| top routing | clean | pass, 0 router violations after the route and after the ECO's full route | top_route_18 |
| top DRC | clean | pass | top_route_18 |
| top LVS | clean | no short or open; the well item is a tool fault (1,040 again), `make check-wells` passes (13,584 taps, 0 untapped n-wells) | top_route_18 |
| top clocks | sign-off window, 60 ps clock pin slew | pass: port skew 28.4 / 28.7 ps at SS / FF against 41.65 ps, clock pin slew 37.2 ps | top_route_18 |
| top static IR drop | 2% | 1.720% VDD, 1.733% VSS | top_route_18 |
| top power | estimate | 181.8 mW with the four slices | top_route_18 |
| static IR drop, sum of levels | 2.5% per rail | 2.00% VDD, 2.02% VSS, pass | `make check-ir-sum`, top_route_18 on slice_route_13 |
| flat timing, both levels and modes | met | missed: setup at slow -17.6 ps in func (u_slice2 log outputs); hold meets at both corners in both modes (+2.9 ps at fast), shift meets | `make flat-timing`, top_route_18 on slice_route_13 |
| slice insertion delay against the top | within 41.7 ps | pass: slices +25.0, +26.0, +28.7, +24.5 ps at slow, +0.6 to +3.0 ps at fast | `make check-clock-levels`, top_route_18 |
| channels between slices | at most 12 um | pass, both gaps 4.080 um | `make check-channels`, top_route_18 |
| SLVT share | at most 32% of cells | 6.67% chip, 5.54% top, 6.86% slice | `make check-slvt`, top_route_18 on slice_route_13 |
| south-edge pin order | interface document | pass, 2,977 pins in order | `make pin-order`, top_route_18 |
| scan port false paths | proved | pass on both final netlists | `make check-scan-inputs`, top_route_18 |
| scan shift, all chains | every chain flushes | pass: the slice's two chains, then all eleven chains of the top with the slice netlist in place, no mismatch | `make scan-shift`, top_route_18 on slice_route_13 |
| four-state reset | no unknown control output | pass | `make xcheck` on the RTL, run again with top_route_14 |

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
- at the top of the changed design (top_route_18): hold in both modes,
  slew and capacitance, the drop's grid, DRC, LVS shorts and opens,
  equivalence, structure, the bench, the gate-level bench, mutants and
  coverage pass at sign-off; flat hold now meets at both corners in both
  modes (the slice's clk pin buffer and 26 ps of hold uncertainty at the
  slice clock pins in the top ECO's hold repair)
- the crossing check of the top passes on top_route_18's netlist with the
  configuration of commit 06a5e9d (reset entries in both modes, the
  hit_entry entry naming bits 3 and 7 only), run alone
- the hand-off of one SDC for each mode and corner ran on the routed build
  of slice_route_13 and top_route_18, with every read-back passing
- scan_en is timed in shift mode at both levels: setup +3,249 ps at SS in
  the slice (slice_route_13) and +5,743 ps at the top (to the register
  port's reg_clk registers, top_route_18); sign-off's crossing check takes
  scan_en as 0 in shift and lists no crossing from it
- the clock relation between the levels (`make check-clock-levels`), the
  one rebudget of the slice constraint set (port_budget_1), channels, SLVT,
  pin order, the scan-port proof, the four-state check and the top's
  n-wells (`make check-wells`, standing in for sign-off's well item, which
  does not count the slices' taps and stays open as a tool fault)
- release 1.0: hand-off views from release_1 with their read-back (`make
  handoff`) and the release notes

Open (each stands in `signoff/pending` with its figure and cause). Release
1.0 carries its own figures for each (runs/release_1.rst).

- top setup at SS: -18.6 ps on 6 endpoints (top_route_18), slice outputs
  into the merge and the band credit counters. The ECO's clock feeds put
  the slices 25 ps after the top's mean at slow for flat hold, and the
  ECO's full route then moved the merge's log_valid select tree after the
  repair. A setup repair on the ECO's extracted wires without a route is
  the next step. The same miss fails flat setup at slow in func (-17.6 ps)
- the top's sign-off verdict of top_route_18 is FAIL; it also failed the
  crossing check before the reset entries were extended to shift mode, and
  no full sign-off has run with that configuration yet
- the crossing breadth of the old `hit_entry` entry: on top_route_18's
  netlist the bus entry and the bit entry take the same 32 crossings (bits
  3 and 7 into the four sequencer stages), so no report shows the bus
  entry covering another bit
- the per-instance port slack after closure (item of the port budget),
  which waits for flat timing to pass; in top_route_18 every port group
  meets but u_slice2's log outputs at slow (-17.6 ps)
- the well item of the top's LVS: a tool fault (signoff 1.6d still counts
  1,040 n-wells inside the slices as untapped, tried again in top_route_18);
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
  time_in paths (slice_route_13); top hold +5.2 ps at FF and flat hold
  +2.9 ps at fast (top_route_18)
- the slices' clock levels lie 25.0 to 28.7 ps after the top's mean at
  slow (top_route_18), within the 41.7 ps window but late by design for
  flat hold, which costs the slice outputs setup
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
