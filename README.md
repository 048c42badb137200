# Physalis-WPF

Physalis-WPF is the design-memory watchpoint filter of an emulator compute
chip, in ASAP7 at 1.2 GHz. It watches 16 design-memory ports, looks each event
up in a 64K-page watch bitmap per slice, confirms marked events against watch
entries, logs write hits as 256-bit records on a trace output and drives a
trigger. Four copies of one hardened slice (`wpf_slice`: eight 256x32 bitmap
banks, a 64-record log FIFO on four 64x64 register files) sit around the top
level (`wpf_top`) with 2,704 tap bits entering on the south edge.

![wpf_top routed with its four slices (run top_route_1)](runs/top_route_1.png)

The picture shows `wpf_top` after detailed route (run top_route_1): the four
slices in the arms, the spine between the pairs, and the south band under
them with the tap pins along the south edge.

## Targets and results

Figures come from the runs named in each row, recorded in runs/. The slice
figures are those of slice_route_4 (RTL of 55ee16e, flow of 5800610), its
fourth build, routed and signed off in this state (SIGNOFF OPEN: every
miss is on the pending list). The top figures are
those of top_route_1 (flow of f16eb0b), the last top that was consistent
from RTL to sign-off, with a few rows from top_route_2 (flow of b1a455f).
That second top was laid out on estimate views of the second slice and
streamed with the first slice's GDS, and its netlist had a port-buffer
fault (fixed in 98dd346). The third top (top_route_3, on the routed views
of slice_route_3) was stopped in detailed routing, which was not
converging, and has no sign-off run. Nothing is signed off:
both levels give SIGNOFF FAIL, with every miss listed in
`signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| slice throughput, random pages, 10% marked | at least 2.9 events/cycle | 3.21 | bench `workload` in CI |
| tap to trigger, no bank contention | at most 10 cycles | 10 | bench `latency` |
| marked burst latency | reported only | 14 cycles | bench `latency` |
| mutants killed, top | sign-off limit | 29 of 30, control 18 of 20 (survivors argued in mutants_1) | `signoff --only mutants` in CI |
| line and branch coverage | 90% | 99.4% lines, 98.3% branches | `signoff --only coverage` in CI |
| slice cells | about 25,000 | 37,536 synthesized (6 watch entries), 46,680 placed | slice_route_1 |
| slice utilization | 53% | 52.1% placed, 61.8% routed | slice_place_1, slice_route_1 |
| slice setup, SS | met | -38.1 ps on 39 endpoints, log_data output -4.4 ps on 1 | slice_route_4 |
| slice hold, FF | met | -13.9 ps on 61 endpoints at time_in; shift -9.2 ps on 36 | slice_route_4 |
| slice routing, DRC, LVS, structure | clean | 0 router violations, DRC, LVS and structure pass | slice_route_4 |
| slice static IR drop | 0.5% | 1.01% VDD, 0.94% VSS (1.73% and 1.54% in slice_route_1) | slice_route_4 |
| top setup, SS | met | -70.6 ps on 9 endpoints (transport to slice pins) | top_route_1 |
| top hold, FF and shift | met | -7.6 ps func, -71.2 ps shift (scan_in[9]); no shift miss from the scan inputs in top_route_2 | top_route_1, top_route_2 |
| top routing, DRC | clean | 0 router violations, DRC passes | top_route_1 |
| top LVS | clean | 4 shorts between constant slice outputs; sign-off's well item counts the slices' wells without their taps (1,040), the own well check finds none untapped | top_route_1, `make check-wells` |
| port registers about the mean arrival | sign-off window | slice 1 of 1,078 over (43.5 ps against 41.65); top within it in top_route_1, 34 of 3,027 over in top_route_2 | slice_route_4, top_route_1, top_route_2 |
| top static IR drop | 2% | 4.75% VDD, 5.0% VSS | top_route_1 |
| static IR drop, sum of levels | 2.5% per rail | 5.76% VDD, 5.94% VSS (slice_route_4 and top_route_1 added) | slice_route_4, top_route_1 |
| flat timing, both levels and modes | met | func setup -61.5 ps, hold -52.4 ps (fast); shift hold -67.9 ps | port_budget_1 |
| slice insertion delay against the top | within 41.7 ps | flat, +21.2 to +34.2 ps at SS and +4.9 to +16.8 ps at FF (top_route_2 with the slice of slice_route_1; u_slice0 was +54.6 ps in top_route_1) | `make check-clock-levels` |
| channels between slices | at most 12 um | 4.08 um | `make check-channels` on top_route_1 |
| SLVT share | at most 32% of cells | 5.8% slice, 5.6% top, 5.8% chip (routed) | `make check-slvt` |
| south-edge pin order | interface document | 2,977 pins in order | `make pin-order` on top_route_1 |
| scan port false paths | proved | proof passes on the final netlists | `make check-scan-inputs` |
| scan shift, all 11 chains | every chain flushes | no mismatch on the routed netlists of both levels | `make scan-shift` |

## What is closed and what is open

RTL freeze: the RTL is frozen at commit 41999aa. From there on, an RTL change
needs a reason from a report, a review or a failing test, written in its
commit. One change followed, in 55ee16e: the slice's assertions wait for a
first reset, because the top's gate-level bench failed on them at time 0 in
top_route_1. On top_route_2's synthesized netlist that bench then passed all
32 runs.

Closed:

- specification, interface, design review table and reference model
- full-size RTL of both levels, with the bench passing all eight runs, and
  mutants and coverage in CI
- both levels routed to 0 violations and streamed to GDS, the top with the
  routed slice GDS in its four places
- `signoff run` of every check at both levels: at the slice DRC, LVS,
  equivalence, crossings, the gate-level bench and routing pass, at the top
  DRC, equivalence, routing, port skew and the bench pass
- flat timing at both corners and modes, the per-instance port slack and
  the one rebudget of the slice constraint set (port_budget_1)
- scan chains stitched at both levels by clock leaf or gate, and the
  functional false paths of the scan ports proved on the final netlists
- the top's n-wells: `make check-wells` finds every merged n-well of the top
  GDS on a tap (1,698 wells, 13,584 taps), where sign-off's well item does
  not count the slices' taps; that item stays open as a tool fault

Open (each stands in `signoff/pending`):

- the fourth slice build (slice_route_4) passes 23 checks, structure
  among them, and gives SIGNOFF OPEN; it misses setup (lookup payload
  count, marked lane, one log output by 4.4 ps), hold at time_in (whose
  window between setup at SS and hold at FF is narrower than hold cells
  allow), shift hold from re-hung port registers, slew on 42 pins, clock
  pin slew on 3 pins, port skew on 1 register and IR drop
- the third top build (top_route_3) placed 5,874 hold cells for the tap
  inputs, whose band registers spread over about 95 ps, overflowed the
  global route by 3,143 and was stopped in detailed routing; the top's
  register tree is the next item there
- the second top build: the port buffers moved each port off its named net,
  which broke the netlist (structure, equivalence and the final gate-level
  bench fail in top_route_2), fixed in 98dd346 and not yet signed off; two
  more shorts there between top nets and slice pin nets are not yet
  traced (the estimate abstract's obstructions, which stop about 2 um
  short of the routed slice's metal at its north and south edges, are the
  first suspect)
- setup and hold at both levels; the slice ECO script (`flow/slice/eco.tcl`,
  not in `make`) has not yet given a usable result: a locked,
  touched-nets-only reroute reached 1.9 million violations in its first
  iteration, and a reroute of every wire on the kept guides routed clean
  in 53 minutes but lost 84 ps of setup on the log outputs
  (slice_route_3 record)
- slew at both levels, clock pin slew, and one slice port register
- static IR drop at both levels, and their sum; denser M7 straps at the top
  cost the spine 6% of its vertical tracks and were taken back
- top LVS: the slice drives its two constant entry bits from one tie net
  (fixed in the slice flow, not yet routed), and the well item as a tool
  fault
- top gate-level bench on the final netlist (see the second top build)
- the top's levels check waits for a slice that passes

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
