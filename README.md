# Physalis-WPF

Physalis-WPF is the design-memory watchpoint filter of an emulator compute
chip, in ASAP7 at 1.2 GHz. It watches 16 design-memory ports, looks each event
up in a 64K-page watch bitmap per slice, confirms marked events against watch
entries, logs write hits as 256-bit records on a trace output and drives a
trigger. Four copies of one hardened slice (`wpf_slice`: eight 256x32 bitmap
banks, a 64-record log FIFO on four 64x64 register files) sit around the top
level (`wpf_top`) with 2,704 tap bits entering on the south edge.

![wpf_top after detailed route and ECO (run top_route_11)](runs/top_route_11_small.png)

The picture shows `wpf_top` after its ECO stage in run top_route_11: the
four slices in the arms, the spine between the pairs, and the south band
under them with the tap pins along the south edge.

## Targets and results

Nothing is signed off. Release 1.0 (tag `v1.0`) comes from run release_1:
`make signoff` from an empty build folder on a clean checkout of commit
72a8e8a, with `signoff run --release` beside it at both levels. The rows
marked top_route_11 come from a later top build on release_1's slice views,
with the top ECO script of commit 3237645 on a checkout of f063295 (the
grid of top_ir_2, delays on early port register leaves, slew repeaters and
the ECO's full detailed route). Its enable tree is still that of f063295.

- slice (release_1): SIGNOFF OPEN on time_in hold alone, once a stale
  pending row is removed. The slice build of run slice_route_11 (time_in
  registers on leaves of their own) had not finished its detailed route
  when these figures were written, and has no sign-off.
- top (top_route_11): SIGNOFF FAIL on two stale pending rows (slew and port
  skew now pass). With the rows removed the top stands at SIGNOFF OPEN on
  the drop, hold at FF (-5.4 ps on 7 endpoints), the wells tool row and the
  slice's level.
- `signoff run --release`, which allows nothing open, failed at both levels
  in release_1.
- the project's own checks ran at the end of release_1; flat timing, clock
  levels and the drop sum ran again on top_route_11.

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
| top setup, SS | met | +7.1 ps (-3.6 ps in release_1) | top_route_11 |
| top hold, func and shift | met | -5.4 ps at FF on 7 endpoints in both modes (tap_valid[1] into the band); +7.2 and +3.0 ps in release_1 | top_route_11 |
| top slew | Liberty | pass, 0 pins over at SS, worst 315.1 ps (16 pins in release_1) | top_route_11 |
| top routing | clean | pass, 0 router violations after the route and after the ECO's full route | top_route_11 |
| top DRC | clean | pass | top_route_11 |
| top LVS | clean | no short; the well item is a tool fault (1,040 again with signoff 1.6d), `make check-wells` passes (13,584 taps in release_1) | top_route_11 |
| top clocks | sign-off window, 60 ps clock pin slew | pass: port skew 36.4 ps at SS against 41.65 ps (49.6 ps in release_1); clock pin slew 50.6 ps | top_route_11 |
| top static IR drop | 2% | 2.14% VDD, 2.26% VSS, at the spine's east edge (3.56% and 3.31% in release_1) | top_route_11 |
| top power | estimate | 181.6 mW with the four slices | top_route_11 |
| static IR drop, sum of levels | 2.5% per rail | 2.47% VDD (pass), 2.55% VSS | `make check-ir-sum`, top_route_11 with release_1's slice |
| flat timing, both levels and modes | met | func setup -0.9 ps at slow (u_slice1 credit into the band); hold -5.4 ps at fast in both modes (the top's tap_valid[1] path), -3.7 ps inside u_slice3; shift meets at slow | `make flat-timing`, top_route_11 with release_1's slice |
| slice insertion delay against the top | within 41.7 ps | pass: slices +14.6, +20.5, +18.5, +12.9 ps at slow, +9.7, +3.6, +3.2, +13.2 ps at fast | `make check-clock-levels`, top_route_11 |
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
  grid and clock pin slew pass (release_1); setup, slew and port skew pass
  in top_route_11, which misses hold instead
- the clock relation between the levels (`make check-clock-levels`), the
  one rebudget of the slice constraint set (port_budget_1), channels, SLVT,
  pin order, the scan-port proof, the four-state check and the top's
  n-wells (`make check-wells`, standing in for sign-off's well item, which
  does not count the slices' taps and stays open as a tool fault)
- release 1.0: hand-off views from release_1 with their read-back (`make
  handoff`) and the release notes

Open (each stands in `signoff/pending` with its figure and cause). Release
1.0 carries every one of them, with its own figures, and also the top's
setup (-3.6 ps), slew (16 pins) and port skew (49.6 ps), which pass in
top_route_11:

- slice hold at time_in, -19.9 ps at FF on 44 endpoints (setup met). The
  time_now registers hang on the free registers' branch, which shares only
  the clock port with the port reference, and every global route moves
  their clock wires. Attempts: the port reference taken from the routed
  clock and the port registers hung again (slice_route_3), the time_now
  registers clocked early (slice_route_7), a leaf load limit
  (slice_route_8), leaf buffers of their own one level up the tree
  (slice_route_10), and a routed hold repair in the ECO stage (slice_eco_3
  and release_1: the route ends with 185 to 230 violations, so the repair
  is not kept). In slice_route_11 each group of time_in registers got a
  leaf buffer of its own aimed 20 ps before the mean, and the stage
  sessions count the time_in budget by corner as sign-off does: hold at
  global route went from -24.3 to -8.3 ps, but each path's setup at slow and
  hold at fast add up to only 10 to 25 ps, and no hold buffer fits
  (RSZ-0064). That build has not reached its ECO yet.
- top hold -5.4 ps at FF on 7 endpoints in both modes, the worst tap_valid[1]
  into u_band0/event_valid[1] on a late leaf at the band's west end
  (top_route_11; setup, which missed by 3.6 ps in release_1, is met at
  +7.1 ps). The ECO stage read +8.1 ps or better after its repair, because
  with both corners loaded the SDC counts the port budgets from a
  two-corner compromise register, not from the one nearest each corner's
  mean as sign-off does. The slice's stage sessions set their time_in
  budget by corner since slice_route_11, and the top's ECO stage now sets
  its core port budgets so too (in scratch on top_route_11's database the
  session then read sign-off's -5.4 ps); no top build has run with it yet.
- static IR drop at the top, 2.14% VDD and 2.26% VSS against 2%
  (top_route_11, at the spine's east edge), and so the sum of the levels on
  VSS (2.55% against 2.5%; VDD passes at 2.47%). Attempts: band straps up to
  the spine (top_route_8 to top_route_10, 3.84% at best), the release_1
  grid (3.56%), and straps along the spine's edges, under the south slices
  and over the band (top_ir_2, top_route_11). The new straps took global
  route overflow from 17 to 66 and made the ECO's route of its changed nets
  stall at 5,490 violations, so the ECO now routes the whole top again on
  its guides.
- flat timing (top_route_11 with release_1's slice): func setup -0.9 ps at
  slow on the credit output of u_slice1 into the band, and hold -5.4 ps at
  fast in both modes on the top's own tap_valid[1] path, then -3.7 ps on
  port queue entry registers inside u_slice3, which the slice alone holds.
  The check now lists its worst endpoints.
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
