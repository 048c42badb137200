# Physalis-WPF

Physalis-WPF is the design-memory watchpoint filter of an emulator compute
chip, in ASAP7 at 1.2 GHz. It watches 16 design-memory ports, looks each event
up in a 64K-page watch bitmap per slice, confirms marked events against watch
entries, logs write hits as 256-bit records on a trace output and drives a
trigger. Four copies of one hardened slice (`wpf_slice`: eight 256x32 bitmap
banks, a 64-record log FIFO on four 64x64 register files) sit around the top
level (`wpf_top`) with 2,704 tap bits entering on the south edge.

![wpf_slice placed (run slice_place_1)](runs/slice_place_1.png)

The picture shows `wpf_slice` after global placement (run slice_place_1): the
eight bitmap banks along the north edge, the four log macros in the south-west
corner and the spine-edge pins on the east side.

## Targets and results

Figures come from the runs named in each row. The RTL and bench are those of
commit 20db03e and later (a120864 changed the bench only); the flow figures
come from the runs recorded in runs/, made on the tree of commit 91c8823.
Nothing is signed off yet: no level has given SIGNOFF PASS.

| target | specification | measured | run |
|---|---|---|---|
| slice throughput, random pages, 10% marked | at least 2.9 events/cycle | 3.21 | bench `workload`, CI at 91c8823 |
| tap to trigger, no bank contention | at most 10 cycles | 10 | bench `latency` |
| marked burst latency | reported only | 14 cycles | bench `latency` |
| mutants killed | signoff limit | 29 of 30 | `signoff --only mutants` |
| line and branch coverage | 90% | 99.4% lines, 98.3% branches | `signoff --only coverage` |
| slice cells | about 25,000 | 37,536 (6 watch entries, flat synthesis) | slice_place_1 |
| slice utilization | 53% | 52.1% | slice_place_1 |
| slice setup at placement, SS | WNS no worse than about -40 ps | -16.4 ps (global route estimate) | slice_place_1 |
| slice setup after tree, before repair | 0 | -85.5 ps, hold -62.1 ps | slice_cts_1 |
| top setup, SS | 0 | -21.3 ps placed, -308 ps at global route | top_place_1 |
| channels between slices | at most 12 um | 4.08 um | `make check-channels` on top_place_1 |
| SLVT share | at most 32% of cells | 4.9% slice, 8.8% top, 5.3% chip (placed) | `make check-slvt` |
| south-edge pin order | interface document | 2,977 pins in order | `make pin-order` on top_place_1 |
| static IR drop, sum of levels | 2.5% per rail | not measured | none |
| routing, DRC, LVS, GDS | clean | not run at either level | none |
| flat timing, both levels and modes | met | not run | none |

## What is closed and what is open

Closed:

- specification, interface, design review table and reference model
- full-size RTL of both levels, with the bench passing all eight runs, mutants
  and coverage in CI
- both levels placed at full size on the designed floorplan, slice scan
  chains stitched and shifted in simulation, slice clock tree built

Open (each stands in `signoff/pending` or is listed here):

- top timing at global route (-308 ps on the tap transport wires to the far
  slices)
- slice timing repair after the tree, routing, GDS and hand-off views
- top clock tree, routing and GDS; the full `signoff run` at both levels
- flat timing with extracted parasitics, the per-instance port slack and the
  one rebudget of the slice constraint set
- the sum of the two IR drops and the top scan chains
- RTL freeze is not declared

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
| `make model` | the throughput model of one slice |

`build/` holds every result and is never committed.

## Documents

- doc/spec.rst: the specification, with pipeline, floorplan and clocking
- doc/interface.rst: ports, registers, pin order and the outcome of requests that meet
- doc/design_review.rst: review cases, fixes and the runs that cover them
- runs/: the run table and a record of each run that decided something
