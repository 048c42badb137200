Own checks
==========

These are the project's checks of what ``signoff`` does not measure. Each runs
from ``make`` (``scripts/checks.mk``) and ``make own-checks`` runs them all and
ends with the count. A check whose input is missing, unreadable or not fully
parsed fails, as does one whose tool crashes or times out. Scratch files go to
``build/checks/``.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - holds
   * - ``xcheck``
     - ``scripts/xcheck/run.py``, ``tb/wpf_xcheck_tb.sv``
     - no X or Z on ``tap_ready``, ``trace_valid``, ``trig_out``, ``reg_ack``
       or ``scan_out`` from 8 edges into reset to 400 cycles after release
   * - ``check-slvt``
     - ``scripts/check_slvt.py``
     - SLVT at most 32% of cells in the slice, the top and the chip
   * - ``check-channels``
     - ``scripts/check_channels.tcl``
     - pair gaps at most 12 um, no overlap, slices 0 and 1 R0, 2 and 3 MY
   * - ``check-ir-sum``
     - ``scripts/check_ir_sum.py``
     - slice and top drop added at most 2.5% on VDD and on VSS
   * - ``check-clock-levels``
     - ``scripts/check_clock_levels.tcl``
     - mean clock arrival of each slice within 41.7 ps (5% of 833 ps) of
       the top's, flat, at the slow and fast corners
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - flat setup and hold in func and shift at slow and fast, port slack of
       every slice instance by port group; every driver with loads
       annotated, and the top's port budgets counted from the register that
       the top's sign-off picked (flat_1)
   * - ``scan-shift``
     - ``scripts/scan_shift/run.py``
     - 256 bits shifted through every chain with the length and inversions
       that the netlist gives
   * - ``pin-order``
     - ``scripts/check_pin_order.py``
     - south-edge pins in the order of the interface document
   * - ``check-scan-inputs``
     - ``scripts/check_scan_inputs.py``
     - core ``scan_in[0..9]`` reach only SI pins through buffers and
       inverters, every such SE follows ``scan_en``, ``test_mode`` reaches
       neither, and ``scan_out[0..9]`` come from chain-end scan flops through
       buffers and inverters, at both levels of the final netlists; this is
       the proof behind the functional false paths of the scan ports
   * - ``check-wells``
     - ``scripts/check_wells.py`` (KLayout batch mode)
     - every merged n-well of the top's GDS touches a tap cell at some
       depth of the hierarchy; it stands in for sign-off's ``wells`` item
       at the top, which counts the slices' n-wells but not their taps

Results on the current design
-----------------------------

On the routed databases and sign-off runs of release_1, in the
``make own-checks`` of that ``make signoff`` (pin-order, check-scan-inputs
and check-wells run on their own targets beside it):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-scan-inputs``
     - pass on both final netlists, each core scan input reaching one SI
       pin and each scan output a chain-end scan flop
   * - ``check-slvt``
     - pass, 5.30% of the top's own cells, 6.86% of the slice's, 6.64% of
       the chip
   * - ``check-channels``
     - pass, both gaps 4.080 um, orientations as planned
   * - ``pin-order``
     - pass, 2,977 pins in the stated order
   * - ``check-wells``
     - pass, 13,584 taps, no merged n-well without one
   * - ``check-ir-sum``
     - fails, 3.89% on VDD and 3.60% on VSS against 2.5% (slice 0.33% and
       0.29%, top 3.56% and 3.31%)
   * - ``check-clock-levels``
     - pass, the slices 10.4, 17.4, 16.9 and 9.9 ps after the top's mean
       of 498.8 ps at slow, and 8.5, 1.5, 1.9 and 9.0 ps after 314.3 ps at
       fast
   * - ``flat-timing``
     - fails, func setup -10.8 ps at slow (the log outputs of u_slice1),
       hold -2.8 ps at fast in func and shift on a path at no slice port;
       every port group meets hold by 10.1 ps or more; the table by
       instance and port group is in ``build/checks/flat_timing/*.csv``
   * - ``scan-shift``
     - pass: the slice's two chains (6,140 flops each), then all eleven
       chains of the top, no mismatch
   * - ``xcheck``
     - pass on the RTL of 48282fe, 456 core and 35 ``reg_clk`` samples,
       all known

Later, on the top of top_route_11 (the new grid and ECO, on release_1's
slice views and with release_1's slice sign-off in place), three checks
ran again; the others were not run on that build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-ir-sum``
     - fails on VSS only: 2.47% on VDD and 2.55% on VSS against 2.5%
       (slice 0.33% and 0.29%, top 2.14% and 2.26%)
   * - ``check-clock-levels``
     - pass, the slices 14.6, 20.5, 18.5 and 12.9 ps after the top's mean
       of 511.2 ps at slow, and 9.7, 3.6, 3.2 and 13.2 ps after 322.4 ps at
       fast
   * - ``flat-timing``
     - fails, func setup -0.9 ps at slow (u_slice1's credit output into
       u_band1/credit_q[1][1]), hold -5.4 ps at fast in func and shift (the
       top's tap_valid[1] path, as in its sign-off) and -3.7 ps on port
       queue entry registers inside u_slice3; shift meets at slow. The
       check now lists its five worst setup and hold endpoints and keeps
       the worst paths in ``build/checks/flat_timing/*_paths.rpt``

On the top of top_route_12 (one more spine strap, budgets by corner, on
release_1's slice views and slice sign-off), the same three checks ran,
and on the slice of slice_route_12 the SLVT count:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-ir-sum``
     - pass, 2.27% on VDD and 2.20% on VSS (slice 0.33% and 0.29%, top
       1.94% and 1.91%)
   * - ``check-clock-levels``
     - pass, the slices 13.8, 22.0, 20.3 and 13.0 ps after the top's mean
       of 523.0 ps at slow, and 7.5, 3.3, 3.0 and 4.9 ps after 332.6 ps at
       fast
   * - ``flat-timing``
     - fails, func setup -2.3 ps at slow on u_regport/u_command_gate/u_icg/ENA,
       hold -2.8 ps at fast in func and shift on port queue entry registers
       inside u_slice0; shift meets at slow
   * - ``check-slvt``
     - pass, 7.36% in slice_route_12's slice (6.86% in release_1), 5.30%
       in release_1's top and 7.06% over the chip

On top_route_14 (the top on the views of slice_route_12 after its swap
stage, which signs off), every own check ran after the top's sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-ir-sum``
     - pass, 2.19% on VDD and 2.19% on VSS (slice 0.4389% and 0.4580%,
       top 1.7550% and 1.7344%)
   * - ``check-clock-levels``
     - pass, the slices 14.6, 35.7, 33.7 and 14.5 ps after the top's mean
       of 526.5 ps at slow (bound 41.7 ps)
   * - ``flat-timing``
     - fails at fast in both modes: hold -2.3 ps on u_slice1's cfg_wdata
       registers and -1.0 ps inside u_slice3 (port queue g_prior[4]); both
       modes meet at slow (setup +0.5 ps inside u_slice3)
   * - ``check-slvt``
     - pass, 7.06% over the chip, 5.29% in the top
   * - ``check-channels``
     - pass, both gaps 4.080 um
   * - ``pin-order``
     - pass, 2,977 pins in order
   * - ``check-wells``
     - pass, 13,584 taps, no n-well without one
   * - ``check-scan-inputs``
     - pass on the final netlists
   * - ``scan-shift``
     - pass: the slice's two chains, then every chain of the top with the
       slice netlist in place, 256 bits each, no mismatch
   * - ``xcheck``
     - pass, no unknown on tap_ready, trace_valid, trig_out, reg_ack or
       scan_out from reset to the end (RTL, run again this session)

On top_swap_1 (the top after its swap stage, on the views of
slice_route_13), every own check ran on the build, flat timing and the
clock levels on the top's sign-off netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-ir-sum``
     - pass, 1.9993% on VDD and 2.0240% on VSS (slice 0.2789% and 0.2914%,
       top 1.7204% and 1.7326%)
   * - ``check-clock-levels``
     - pass, the slices 25.0, 26.0, 28.7 and 24.5 ps after the top's mean
       of 530.1 ps at slow, and 1.9, 0.9, 3.0 and 0.6 ps after 334.3 ps at
       fast
   * - ``flat-timing``
     - pass in both modes at both corners: func setup +2.2 ps at slow
       (u_band2/credit_q[2][2]), hold +2.9 ps at fast in func and shift
   * - ``check-slvt``
     - pass, 6.67% over the chip, 5.57% in the top, 6.86% in the slice
   * - ``check-channels``
     - pass, both gaps 4.080 um
   * - ``pin-order``
     - pass, 2,977 pins in order
   * - ``check-wells``
     - pass, 13,584 taps, no n-well without one
   * - ``check-scan-inputs``
     - pass on the final netlists
   * - ``scan-shift``
     - pass: the slice's two chains, then all eleven chains of the top with
       the slice netlist in place, 256 bits each, no mismatch
   * - ``xcheck``
     - pass, no unknown on tap_ready, trace_valid, trig_out, reg_ack or
       scan_out from reset to the end (RTL)

Seen to fail
------------

flat-timing, on the sign-off runs of clean_1 and top_route_9 with the old
divider switch put back into a scratch copy: the annotation check fails
with 50,827 drivers that lack parasitics (run flat_1).

check-scan-inputs, on the 27 netlist pairs in ``tests/cases/scan_inputs/``
(``make check-scan-inputs-cases``, also in CI): the good pair passes and
each bad pair fails with its own message, among them a scan input into a
logic gate or a D pin, an SE from a tie cell, a constant or a gate, an
inverted slice ``scan_en``, ``test_mode`` shorted onto a scan net, a scan
output from a gate, a tie, a plain flop or straight from ``scan_in``, and a
chain tail that also feeds another SI::

    ok    FAIL bad_si_gate_top.v good_slice.v
    27 cases, 0 wrong

On the scan-stage netlists of both levels (written from the scan databases
with the slice estimate views) the proof passed, each scan input reaching
one SI pin through 1 to 8 buffers.

check-wells, on the six layouts that ``tests/cases/wells/make_cases.py``
writes (``make check-wells-cases``, also in CI): a well with a tap and a
well tapped inside a placed block pass, and a well cut off from its tap, a
layout with no tap cell, one with no n-well and a missing file fail::

    case bad_gap.gds: FAIL as wanted
    6 cases, 0 wrong

On the top GDS of top_route_1 the check passed (1,698 merged n-wells,
13,584 tap instances, none untapped), where sign-off's ``wells`` item
reported 1,040 n-wells without tap. The same 1,040 wells, 260 in each
slice, are the ones that touch no tap placed at the top level itself.

The reader of route violation reports in the slice's repair rounds
(``flow/slice/repair.tcl``), on the four reports of
``tests/cases/route_report/`` (``make check-route-report-cases``, also in
CI): a report of two violations gives its count, net names (escapes kept)
and boxes, an empty one gives none, and a report whose violations and
boxes do not pair up and a missing report fail::

    case unpaired.rpt: as wanted
    4 cases, 0 wrong

Each check was run once on a bad input. Inputs under ``tests/cases/`` are
committed, the others are made by the command shown.

xcheck, with ``rst_n`` left at X (never asserted)::

   $ python3 scripts/xcheck/run.py +undriven=rst_n
   XCHECK UNKNOWN 6672 ps tap_ready = xxxxxxxxxxxxxxxx
   XCHECK UNKNOWN 6672 ps trig_out = x
   XCHECK ERROR tap_ready is xxxxxxxxxxxxxxxx after 400 cycles, the bank clear has not finished
   XCHECK RESULT FAIL unknowns=913 core_samples=456 reg_samples=35
   FAIL: 913 unknown control output samples, 0 unparsed lines

with a source that does not compile, and with a run that is cut off::

   $ python3 scripts/xcheck/run.py --extra tests/cases/xcheck_syntax_error.sv
   tests/cases/xcheck_syntax_error.sv:4: syntax error
   FAIL: iverilog failed (exit 2), see /work/main/build/checks/xcheck/compile.log
   $ python3 scripts/xcheck/run.py --timeout 1
   FAIL: the simulation did not finish in 1 s

Note that ``+undriven=tap_valid`` fails on the port queue's overflow
assertions (unparsed output) and ``+undriven=reg_req`` passes: the RTL's
``if`` statements take an X condition as false, so an unknown input alone does
not reach the control outputs in RTL simulation.

check-slvt, with every RVT cell of the slice renamed to SLVT, and with a
truncated netlist::

   $ sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' build/wpf_slice/synth.v > build/checks/slvt_all_sl.v
   $ python3 scripts/check_slvt.py --slice build/checks/slvt_all_sl.v --top build/wpf_top/synth.v
   wpf_slice                 24574 / 37536     65.47 %   ...   OVER
   chip (top + 4 slices)    100143 / 168042    59.59 %   ...   OVER
   FAIL: SLVT above 32% of cells
   $ head -c 200000 build/wpf_slice/synth.v > build/checks/slvt_truncated.v
   $ python3 scripts/check_slvt.py --slice build/checks/slvt_truncated.v --top build/wpf_top/synth.v
   FAIL: build/checks/slvt_truncated.v holds no module

check-channels, with the north-west slice moved 12 um up and slice 2
unmirrored (``tests/cases/channels/spread_pair.tcl`` writes the database)::

   $ openroad -no_init -exit tests/cases/channels/spread_pair.tcl
   $ CHECK_DB=build/checks/channels_spread_pair.odb openroad -no_init -no_splash -exit scripts/check_channels.tcl
   u_slice2  R0  (want MY) at   380.538   200.640 to   525.258   345.360 um  WRONG
   west pair u_slice0/u_slice1: gap 16.080 um (limit 0 to 12.0)  OVER
   FAIL: east pair u_slice3 and u_slice2 do not stand one above the other
   FAIL: 3 slice placement misses in build/checks/channels_spread_pair.odb

check-ir-sum, on the reports in ``tests/cases/ir/``::

   $ python3 scripts/check_ir_sum.py --slice tests/cases/ir/slice_ok.json --top tests/cases/ir/top_over.json
   VDD          0.3100     2.3100   2.6200     2.50 OVER
   FAIL: the drops of the two levels add up to more than 2.5% on a rail
   $ python3 scripts/check_ir_sum.py --slice tests/cases/ir/slice_ok.json --top tests/cases/ir/top_garbled.json
   FAIL: tests/cases/ir/top_garbled.json: cannot read the drop in the item drop/VDD: 'no value in this line'
   $ python3 scripts/check_ir_sum.py --slice build/signoff/wpf_slice.early/report.json --top tests/cases/ir/top_ok.json
   FAIL: build/signoff/wpf_slice.early/report.json has no ir check (was the run limited with --only or --early?)

The cases ``top_one_rail.json`` (no VSS) and ``top_truncated.json`` (cut
JSON) fail the same way.

flat-timing and check-clock-levels, without routed levels::

   $ make flat-timing
   FAIL: missing build/signoff/wpf_slice/layout/final.v, build/signoff/wpf_top/layout/final.v,
   build/signoff/wpf_slice/parasitics/SS.spef, build/signoff/wpf_top/parasitics/SS.spef
   (both levels must be routed and signed off first)

On the scratch session without SPEF (unbuilt tree), the clock level check
failed on its bound::

   level     registers    min_ps   mean_ps    max_ps    to top ps
   top            6650   11516.7   11587.0   13697.5          0.0
   u_slice0      12292   11516.7   13362.3   14131.9       1775.3
   FAIL: mean insertion delay of u_slice0, u_slice1, u_slice2, u_slice3 more than 41.7 ps from the top's (slow corner)

scan-shift, with the SE pin of one slice flop left open
(``tests/cases/scan_shift/open_scan_enable.tcl`` writes the database)::

   $ python3 scripts/scan_shift/run.py --slice build/checks/scan_open_se.odb --work build/checks/scan_shift_bad
   wpf_slice chain 1: 6140 flops, 6140 inversions in the netlist
   SCAN MISMATCH chain 1 cycle 6139 got x expected 0
   SCAN CHAIN 1 length 6140 inversions 0 compared 257 mismatches 137
   FAIL: scan shift through wpf_slice

and on the top, whose own chains are still tied low::

   $ python3 scripts/scan_shift/run.py --slice build/wpf_slice/scan.odb --top build/wpf_top/place.odb
   FAIL: chain 8 is driven by TIELOx1_ASAP7_75t_L _3_.L after 0 flops, not by a scan flop, buffer, inverter or slice

Notes
-----

- The SLVT share is judged with and without tap, fill and decap cells, and
  the higher share counts. Macros and the slice instances are no cells of the
  top, and the chip figure counts four slice copies.
- The clock level bound is the larger of 5% of the period and 30 ps, the
  window that signoff allows registers on port paths at ASAP7, because each
  level's port budgets count from the mean arrival at its own registers.
- Flat timing reads the macros' typical views with the 10% derate of the
  slice SDC, and a copy of the sequential Liberty without the clock gate's
  arc condition, so that gates held open in shift still pass the clock.
- The scan simulation takes the cells from the kit's Liberty through Yosys,
  whose flops update with nonblocking assignments, so a clock that arrives a
  few delta cycles late behind a gate cannot race the data. The clock gates
  are the kit's Verilog. The slice alone takes about 12 minutes in Icarus,
  and the top with four slices is expected to take several times that.
