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

Figures come from the runs named in each row, recorded in runs/. The RTL and
bench are those of commit a120864 (the RTL last changed at 41999aa); the flow
figures come from the runs made on the trees of commits 895f23e and a5fca1a. Nothing is
signed off yet: no level has given SIGNOFF PASS, and no level is routed.

| target | specification | measured | run |
|---|---|---|---|
| slice throughput, random pages, 10% marked | at least 2.9 events/cycle | 3.21 | bench `workload` in CI |
| tap to trigger, no bank contention | at most 10 cycles | 10 | bench `latency` |
| marked burst latency | reported only | 14 cycles | bench `latency` |
| mutants killed | sign-off limit | 29 of 30 | `signoff --only mutants` in CI |
| line and branch coverage | 90% | 99.4% lines, 98.3% branches | `signoff --only coverage` in CI |
| slice cells | about 25,000 | 37,536 (6 watch entries, flat synthesis) | slice_place_1 |
| slice utilization | 53% | 52.1% placed, 61% after scan, tree and hold repair | slice_place_1, slice_cts_3 |
| slice setup, SS | met | -16.4 ps placed; -29.4 ps at global route after repair | slice_place_1, slice_groute_3 |
| slice hold, FF | met | -6.3 ps at global route after repair | slice_groute_3 |
| slice global route | no overflow | 0 after repair | slice_groute_3 |
| top setup, SS | met | -22.1 ps at global route before repair (estimate slice views) | top_place_2 |
| top setup and hold after its tree | met | -277.4 ps (scan input of a slice in func mode), hold -26.0 ps | top_cts_1 |
| port registers about the mean arrival | sign-off window | -40.8 to +61.2 ps | top_cts_1 |
| channels between slices | at most 12 um | 4.08 um | `make check-channels` on top_place_1 |
| SLVT share | at most 32% of cells | 4.9% slice, 8.8% top, 5.3% chip (placed) | `make check-slvt` |
| south-edge pin order | interface document | 2,977 pins in order | `make pin-order` on top_place_1 |
| scan shift, all 11 chains | every chain flushes | no mismatch on the stitched slice and top | `scripts/scan_shift/run.py` |
| static IR drop, sum of levels | 2.5% per rail | not measured | none |
| routing, DRC, LVS, GDS | clean | not reached at either level | none |
| flat timing, both levels and modes | met | not run | none |

## What is closed and what is open

Closed:

- specification, interface, design review table and reference model
- full-size RTL of both levels, with the bench passing all eight runs, and
  mutants and coverage in CI
- both levels placed at full size on the designed floorplan
- scan chains stitched at both levels and shifted in simulation
- the slice clock tree, and the top's tap transport timing at global route

Open (each stands in `signoff/pending`):

- slice detailed route, GDS and hand-off views from a routed slice
- top: repair after global route stops OpenROAD, its clock tree stage stops
  at the hold buffer limit, and the functional timing of the slice scan
  inputs needs a decision in the constraints
- the full `signoff run` of both levels (`make signoff`), flat timing with
  extracted parasitics, the per-instance port slack and the one rebudget of
  the slice constraint set, and the sum of the two IR drops
- RTL freeze is not declared, because the top's timing after its tree is
  not known yet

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
