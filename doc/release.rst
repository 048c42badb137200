Physalis-WPF release notes
==========================

Release 1.0
-----------

Release 1.0 is the ``wpf_top`` hard block and its ``wpf_slice`` partition,
built by ``make signoff`` from an empty build folder on a clean checkout of
commit 72a8e8a (run release_1), and handed to chip
integration as the views that ``make handoff`` writes from that build. It
is not signed off. Neither level gives SIGNOFF PASS, and the release run of
sign-off (``signoff run ... --release``), which allows nothing open, fails
at both levels on the misses listed below. Each of them stands in
``signoff/pending`` with its best figure and cause and has had at least
three attempts, so the release goes on from the best routed database, as
the requirements allow.

The tag ``v1.0`` marks the commit that holds these notes and the records of
release_1. Its flow, constraints and RTL equal those of 72a8e8a. Only the
pending rows, the records and the documents differ.

Contents
--------

For each of ``wpf_top`` and ``wpf_slice``:

- GDS, DEF and a LEF abstract
- the Verilog netlist with and without physical-only cells
- SPEF and a Liberty timing model for the slow, typical and fast corners
- the SDC of the functional and the shift mode
- the scan chains in STIL

with ``MANIFEST.tsv``, which gives every file's size and SHA-256, the run
and the commit, and the hand-off note (Physalis-WPF hand-off to chip
integration), which describes the views, clocks, budgets, power and scan.
Each view has been read back by the tool that consumes it.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
   * - run
     - release_1, ``make signoff`` from an empty build folder
   * - commit of the build
     - 72a8e8a
   * - RTL commit
     - 48282fe (unchanged since)
   * - ``signoff run signoff/wpf_slice.toml --record``
     - SIGNOFF FAIL on one stale pending row (slew now passes); with the
       row removed (ed4eff8) electrical passes and slack stays open, so the
       slice is SIGNOFF OPEN
   * - ``signoff run signoff/wpf_slice.toml --release``
     - SIGNOFF FAIL: slack (time_in hold) and the same stale row
   * - ``signoff run signoff/wpf_top.toml --record``
     - SIGNOFF FAIL on port skew, which had no pending row; open: ir, lvs (the well item, a tool fault), slack, electrical, levels; with the row added (a570be9) the clocks group run alone is OPEN, so the top is SIGNOFF OPEN
   * - ``signoff run signoff/wpf_top.toml --release``
     - SIGNOFF FAIL: ir, lvs, slack, clocks, electrical, levels; 24 items passed
   * - ``make own-checks``
     - xcheck, check-slvt, check-channels, check-clock-levels, scan-shift, pin-order, check-scan-inputs, check-wells and the scan shift of every chain pass; check-ir-sum and flat-timing fail
   * - ``make handoff`` run name
     - release_1

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - release 1.0
   * - slice throughput, random pages, 10% marked
     - at least 2.9 events/cycle
     - 3.26
   * - tap to trigger, no bank contention
     - at most 10 cycles
     - 10
   * - slice setup, SS
     - met
     - +10.5 ps
   * - slice hold, FF
     - met
     - -19.9 ps on 44 time_in endpoints (func), +0.8 ps (shift)
   * - top setup, SS
     - met
     - -3.6 ps on 2 endpoints
   * - top hold, FF
     - met
     - +7.2 ps (func), +3.0 ps (shift)
   * - top slew
     - Liberty
     - 16 pins over at SS, worst 511.1 ps
   * - port skew of the ``clk`` port registers, SS
     - at most 41.65 ps
     - slice 30.1 ps, top 49.6 ps
   * - flat setup / hold, func
     - met
     - -10.8 ps at slow / -2.8 ps at fast (``make flat-timing``)
   * - slice clock levels against the top
     - within 41.7 ps
     - +9.9 to +17.4 ps at slow, +1.5 to +9.0 ps at fast
       (``make check-clock-levels``)
   * - top power at the workload, slices included
     - reported
     - 180.9 mW
   * - static drop, top, VDD / VSS
     - 2%
     - 3.56% / 3.31%
   * - static drop, sum of levels, VDD / VSS
     - 2.5%
     - 3.89% / 3.60% (``make check-ir-sum``)
   * - top router violations, DRC, LVS
     - clean
     - 0 violations, DRC clean in 281 of 1,404 windows, no short (the
       well item is a tool fault)
   * - SLVT share, chip
     - at most 32%
     - 6.64% (``make check-slvt``)
   * - channel between the slices of a pair
     - at most 12 um
     - 4.08 um (``make check-channels``)
   * - slice power at the workload
     - reported
     - 32.0 mW
   * - static drop, slice, VDD / VSS
     - 0.5%
     - 0.33% / 0.29%
   * - slice die area
     - at most 21,000 um2
     - 20,944 um2
   * - slice utilization
     - 53%, placed
     - 61.6% routed

Known misses
------------

.. list-table::
   :header-rows: 1

   * - miss
     - reason
   * - slice hold at ``time_in``, -19.9 ps at FF on 44 endpoints
     - the time_now registers' clock wires move at every global route, and
       the ECO stage's routed hold repair does not route clean
   * - top setup, -3.6 ps at SS on 2 endpoints
     - the ECO repair's estimates of the nets it changes read about 24 ps
       better than their routes
   * - top port skew, 49.6 ps at SS
     - the ECO stage moved the top's mean arrival 38 ps earlier and left
       a group of band port registers where the tree put them
   * - top slew, 16 pins at SS
     - one repeater in the spine drives two scan enable trunk buffers in
       the band about 100 um away
   * - top static drop, 3.56% / 3.31%, and the sum of levels
     - the grid is thin at the spine's edges and over the band's top rows;
       the straps of run top_ir_2 come after this release
   * - flat timing, -10.8 ps setup at slow, -2.8 ps hold at fast
     - the log outputs of ``u_slice1`` into the merge, and a hold path
       inside the hierarchy
   * - the top's well item of LVS
     - a fault of the check (``tool:``), ``make check-wells`` stands in
   * - the top's levels check
     - waits for a slice that passes

RTL
---

The RTL was frozen at commit 41999aa. From there on, an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
``git log -- rtl/`` shows four changes after the freeze, and release 1.0
holds all four:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 55ee16e
     - the slice's assertions wait for a first reset
     - the top's gate-level bench failed in top_route_1, where the slice
       reset comes from a top register that can start high, and the checks
       fired at time 0 on the random start state
   * - c8d7cf7
     - every macro clock pin of the slice gets its own clock gate (ICGx5),
       each bank's gate enabled ahead of arbitration
     - the sign-off power report of slice_route_6 gives 65.8 mW of Liberty
       power a slice, 53 mW of it on the macros' free-running clock pins,
       behind the slice's IR miss
   * - b33277c
     - an assertion in the bank wrapper that every bank access meets an
       open clock gate, with no logic added
     - the sign-off design check refuses a bench that binds into the
       design, so the check stands in the RTL
   * - 48282fe
     - the same assertion with case equality, with no logic changed
     - the four-state check (``make xcheck``) fired the plain form before
       the first reset, on an unknown chip enable
