Physalis-WPF hand-off to chip integration
=========================================

``wpf_top`` is the design-memory watchpoint filter: a top of 31,367 logic
cells of its own (release_1) around four instances of one hardened slice,
``wpf_slice``, in ASAP7 at 1.2 GHz. The chip sees ``wpf_top`` as one hard
block of 381.618 x 357.48 um with its tap pins on the south edge. The
slice views are handed over as well, because the top's views are built on
them and the chip's flat analyses need them.

Every figure below names the run it comes from. The views of the current
hand-off were written from release_1, the build of release 1.0 from an
empty build folder at commit 72a8e8a, and most figures below come from that
run. Where a section still quotes an older run, the figure was not measured
again on release_1. Nothing is signed off, and release 1.0 is not signed off
either (see the release notes).

The slice's sign-off of release_1 gives SIGNOFF FAIL only on a stale
pending row, since its slew now passes. With that row removed the slice is
SIGNOFF OPEN on hold at the ``time_in`` inputs (-19.9 ps at FF on 44
endpoints), with setup met by 10.5 ps at SS and shift hold by 0.8 ps. The
top's sign-off gives SIGNOFF FAIL on port skew (49.6 ps at SS against
41.65 ps), for which no pending row stood at the time of the run. A row was
added afterwards. The top is open on the following items:

- IR drop, 3.56% on VDD and 3.31% on VSS against 2%.
- The well item of LVS, a fault of the check.
- Slack, with setup -3.6 ps at SS on 2 endpoints and hold met by 7.2 ps in
  func and 3.0 ps in shift at FF.
- Slew, with 16 pins over the limit at SS and the worst at 511.1 ps.
- The levels item, because the slice is not signed off.

The misses are listed under `Pending items`_.

Views
-----

``make handoff HANDOFF_RUN=<run>`` writes the views into
``build/handoff/wpf_top`` and ``build/handoff/wpf_slice`` and a manifest,
``build/handoff/MANIFEST.tsv``, with the size and SHA-256 of every view, the
run named on the command line and the commit (``git rev-parse HEAD``) of the
tree that wrote them, and whether that tree had uncommitted changes. The
target refuses to run without a run name. The source folders are make
variables (``HANDOFF_SLICE_BUILD``, ``HANDOFF_SLICE_SIGNOFF``,
``HANDOFF_TOP_BUILD``, ``HANDOFF_TOP_SIGNOFF``, defaults ``build/wpf_slice``,
``build/signoff/wpf_slice``, ``build/wpf_top``, ``build/signoff/wpf_top``),
and ``HANDOFF_OUT`` moves the output.

Each level has the same set of files. ``<level>`` is ``wpf_top`` or
``wpf_slice``, ``<corner>`` is slow, typical or fast and ``<mode>`` is func
or shift.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made from, wpf_top
     - made from, wpf_slice
   * - ``<level>.gds``
     - layout, the macros as empty cells (the kit has no layout for them)
     - ``final.gds`` of the top build, with the routed slice GDS in its
       four places
     - ``final.gds`` of the slice build
   * - ``<level>.def``
     - placed and routed design with fill
     - ``final.def`` of the top build
     - ``final.def`` of the slice build
   * - ``<level>.lef``
     - abstract: outline, pins, ``VDD`` and ``VSS`` pins, obstructions
     - written from ``final.odb`` by ``write_abstract_lef
       -bloat_occupied_layers``
     - the slice's ``views/wpf_slice.lef``, on which the top was built
   * - ``<level>.v``
     - netlist without physical-only cells (tap, fill, decap)
     - sign-off's ``layout/final.v``
     - sign-off's ``layout/final.v``
   * - ``<level>_physical.v``
     - netlist with every cell of the DEF
     - ``final.v`` of the top build
     - ``final.v`` of the slice build
   * - ``<level>_<corner>.spef``
     - parasitics
     - sign-off's ``parasitics/SS``, ``TT`` and ``FF.spef``
     - the slice's ``views/wpf_slice.spef``
   * - ``<level>_<mode>_<corner>.sdc``
     - constraints of the mode, with every port reference resolved at the
       corner
     - ``constraints/wpf_top_<mode>.sdc``
     - ``constraints/wpf_slice_<mode>.sdc``
   * - ``<level>_<corner>.lib``
     - timing model of the level as a block
     - written by ``write_timing_model``, one OpenROAD session a corner
     - the slice's ``views/wpf_slice_<corner>.lib``, on which the top was
       built and signed off
   * - ``<level>.stil``
     - scan chains and the shift protocol
     - traced from ``wpf_top.v`` and ``wpf_slice.stil``
     - traced from ``wpf_slice.v``

Notes on the views:

- The kit's extraction rules have one process corner, so one extraction
  serves every corner and the three SPEF files of a level have the same
  content.
- Both abstracts carry ``SYMMETRY X Y``, the only line added to what the
  tools wrote. The top places ``u_slice0`` and ``u_slice1`` in R0 and
  ``u_slice2`` and ``u_slice3`` mirrored (MY, ``FN`` in the DEF), all four
  from the one slice abstract.
- The top's abstract closes every layer the top uses over the whole block
  (M1 to M9), so the chip routes nothing over it and meets its supply on
  the M9 straps.
- The project's SDCs count the port budgets from the register nearest the
  mean clock arrival, which sign-off's clock procedures pick at the one
  corner that each sign-off session reads. The register differs between
  corners, so each mode has one SDC for each corner, written by the tool
  (``write_sdc``) after reading the project's SDC with the netlist and that
  corner's parasitics and libraries. It names the chosen register and
  reads without those procedures.
- The chip should time each corner with its own SDC, setup from the slow
  file and hold from the fast one, as sign-off did. We did not join the
  slow corner's ``-max`` delays and the fast corner's ``-min`` delays in one
  file, because OpenSTA keeps one reference pin for each port and clock
  edge, and the last delay read sets it for both.
- Each Liberty model is written from the main mode less
  ``set_driving_cell``, because ``write_timing_model`` folds the input
  driver into every arc, the clock's too. The top's model reads the slice
  models of the same corner.

Every view is read back once by the tool that would consume it, and a view
that cannot be read, or reads with a warning, fails the target:

.. list-table::
   :header-rows: 1

   * - views
     - read by
     - what is checked
   * - netlist, SPEF, SDC, Liberty
     - sta, one session for each mode and corner
     - links, parasitics and constraints read without a warning, the timing
       is reported, and every port of the netlist is a pin of the model
   * - netlist, SPEF, SDC
     - OpenROAD, one session for each mode and corner, as in sign-off,
       which leaves the clock pins of macros out of the mean
     - every port delay with a reference pin counts from the register
       nearest the corner's mean clock arrival, picked afresh by sign-off's
       clock procedures
   * - LEF, DEF
     - OpenROAD
     - the DEF reads against the kit's LEF and the slice abstract, every
       component is placed, the abstract has the die's outline and every
       port of the DEF with its direction and use, and shapes on
       ``VDD`` and ``VSS``, and the top holds four slices
   * - netlist with physical cells
     - OpenROAD
     - links against the kit's LEF, with exactly the DEF's components
   * - GDS
     - KLayout (``$PYTHON_EXE`` with the ``klayout`` module)
     - one top cell of the level's name, outline equal to the DEF's die,
       and in the top four slice instances, two mirrored
   * - STIL
     - ``scripts/handoff/scan.py check``
     - every chain walked forward from ``scan_in`` through buffers and
       inverters to each listed cell's SI pin, with the stated inversions,
       to ``scan_out``

No ATPG tool is installed here, so the STIL file is read back by the
project's own reader against the netlist, and not by an ATPG tool.

Clocks, modes and corners
-------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period, func
     - period, shift
     - reaches
   * - ``clk``
     - ``clk``
     - 833 ps (1.2 GHz)
     - 10 ns
     - the core, the four slices
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns
     - 10 ns
     - the register port and scan chain 10

Both clocks carry 25 ps of setup and 8 ps of hold uncertainty. Cell and net
delays are derated by 5% either way, and the slice's macros by 10%, because
the kit gives them a typical view only. Paths between ``clk`` and
``reg_clk`` are bounded at one core period with no hold check (the
register port handshake of the interface document), as are ``rst_n`` and
``reg_rst_n`` into their synchronizers.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - use
   * - func
     - 0
     - 0
     - operation
   * - shift
     - 1
     - 1
     - scan shift at 10 ns, with the macro enables held low

The corners are the kit's NLDM libraries: slow (SS), typical (TT) and fast
(FF). Sign-off times both modes at all three corners.

Clock insertion delay and skew
------------------------------

Flat, the top and the slices' registers (``make check-clock-levels`` on
release_1, sign-off SPEF of both levels), in ps. The spread is the max less
the min:

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - min
     - mean
     - max
     - spread
     - mean to the top's
   * - top registers
     - slow
     - 449.1
     - 498.8
     - 545.8
     - 96.7
     - 0
   * - ``u_slice0``
     - slow
     - 470.4
     - 509.2
     - 546.2
     - 75.8
     - +10.4
   * - ``u_slice1``
     - slow
     - 477.4
     - 516.1
     - 553.1
     - 75.7
     - +17.4
   * - ``u_slice2``
     - slow
     - 476.9
     - 515.6
     - 552.6
     - 75.7
     - +16.9
   * - ``u_slice3``
     - slow
     - 469.9
     - 508.7
     - 545.6
     - 75.7
     - +9.9
   * - top registers
     - fast
     - 261.6
     - 314.3
     - 351.9
     - 90.3
     - 0
   * - ``u_slice0``
     - fast
     - 294.6
     - 322.8
     - 352.4
     - 57.8
     - +8.5
   * - ``u_slice1``
     - fast
     - 287.7
     - 315.8
     - 344.9
     - 57.2
     - +1.5
   * - ``u_slice2``
     - fast
     - 288.1
     - 316.2
     - 345.8
     - 57.7
     - +1.9
   * - ``u_slice3``
     - fast
     - 295.0
     - 323.2
     - 353.2
     - 58.2
     - +9.0

The bound on the slice means is 41.7 ps (5% of the period), and every slice
lies inside it at both corners, after the top's mean. The top's tree hangs
each slice clock pin ahead of the top's registers by the latency of the
slice view (287.4 ps at slow in release_1), and judges the feed wires on
placement estimates. The ECO stage then measured the levels flat on the
extracted route and gave each feed one to three delay buffers. These took
the slices from 12.8 to 40.5 ps before the top's mean at slow to 9.9 to
17.4 ps after it. The four slices lie within 7.4 ps of each other at both
slow and fast.

The slice alone, from the flow's views of release_1 (flow extraction,
rising edge), in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - min latency
     - max latency
     - skew
     - setup skew
     - hold skew
   * - slow
     - 230.6
     - 348.7
     - 118.1
     - 250.0
     - 161.0
   * - typical
     - 170.9
     - 262.6
     - 91.7
     - 195.0
     - 119.5
   * - fast
     - 136.3
     - 217.6
     - 81.3
     - 164.3
     - 96.7

The setup and hold skew count the clock gates' own clock pins against the
registers, which the tree does not balance.

The top on its handed-off views, as the sta read-back of release_1 reports
it (``build/handoff/logs/read_timing_wpf_top_<corner>.log``, func mode at
slow and typical, shift at fast), in ps. The slice clock pins are the
earliest ``clk`` sinks. The tree reaches them well ahead of the top's
registers, because the slice view adds its own latency behind the pin. The
rising-edge latency report lists the top's registers only, so the slice pin
figures are those that the clock skew reports give for them:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` latency, slice pin
     - ``clk`` latency, top registers
     - ``reg_clk`` latency
     - ``reg_clk`` skew
   * - slow
     - 180.7 (``u_slice3``), 182.9 (``u_slice0``)
     - 419.6 to 581.1
     - 60.6 to 73.6
     - 12.9
   * - typical
     - 145.1 (``u_slice3``), 146.1 (``u_slice0``)
     - 310.2 to 448.9
     - 44.5 to 54.6
     - 10.0
   * - fast
     - 126.8 (``u_slice3``), 127.1 (``u_slice0``)
     - 258.8 to 374.5
     - 35.5 to 43.9
     - 8.4

I/O budgets
-----------

The top's ports, from ``constraints/wpf_top_func.sdc``, count from the mean
clock arrival at the top's registers. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
   * - ``tap_valid``, ``tap_addr``, ``tap_be``, ``tap_wdata``,
       ``tap_rdata`` (in)
     - ``clk``
     - -max 330 ps, -min 0
     - -max 3,000 ps, -min 0
   * - ``tap_ready`` (out)
     - ``clk``
     - -max 375 ps
     - -max 3,000 ps
   * - ``trace_valid``, ``trace_data`` (out)
     - ``clk``
     - -max 455 ps
     - -max 3,000 ps
   * - ``trig_out`` (out)
     - ``clk``
     - -max 415 ps
     - -max 3,000 ps
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``clk``
     - 249.9 ps, false paths (proved by ``make check-scan-inputs``)
     - -max 3,000 ps
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``reg_clk``
     - -max 3,000 ps
     - -max 3,000 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` (in),
       ``reg_ack``, ``reg_rdata`` (out)
     - ``reg_clk``
     - -max 4,000 ps
     - -max 4,000 ps
   * - ``rst_n``, ``reg_rst_n`` (in)
     - ``clk``, ideal edge
     - -max 249.9 ps, bounded at 833 ps, no hold
     - -max 3,000 ps, bounded at 10 ns, no hold

The slice has one constraint set, ``constraints/wpf_slice_func.sdc``. Every
port gets 500 ps of the 833 ps period outside the slice (60% for the top's
wires on either side), counted from the mean clock arrival at the slice's
registers. It was rebudgeted once, from the per-instance port slack of the
flat top (run port_budget_1):

.. list-table::
   :header-rows: 1

   * - ports
     - before
     - after
     - reason
   * - ``log_valid``, ``log_data`` (out)
     - -max 500 ps
     - -max 400 ps
     - at least 190 ps of flat setup slack in every instance, while the
       slice alone missed them by 29.4 ps
   * - ``time_in`` (in)
     - -min 0
     - -min -60 ps
     - flat hold down to -52.4 ps in the south instances

Worst flat slack through the pins of each port group of each slice
instance, func mode, after the rebudget and the top's ECO stage (``make
flat-timing`` on release_1), in ps:

.. list-table::
   :header-rows: 1

   * - group
     - setup slow, ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
     - hold fast, ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
   * - taps in
     - 143.4
     - 176.7
     - 120.2
     - 197.9
     - 90.9
     - 62.6
     - 83.5
     - 47.2
   * - credits out
     - 116.7
     - 18.1
     - 34.4
     - 54.2
     - 172.1
     - 252.0
     - 261.5
     - 211.5
   * - log in
     - 354.1
     - 382.3
     - 404.5
     - 352.7
     - 104.7
     - 99.6
     - 92.9
     - 108.8
   * - log out
     - 15.9
     - -10.8
     - 2.6
     - 79.9
     - 100.3
     - 121.8
     - 112.1
     - 57.8
   * - time in
     - 287.5
     - 287.2
     - 338.6
     - 305.1
     - 98.5
     - 87.5
     - 59.3
     - 61.7
   * - hits out
     - 9.7
     - 19.7
     - 17.1
     - 4.2
     - 181.2
     - 114.1
     - 107.9
     - 196.1
   * - cfg in
     - 189.2
     - 338.7
     - 338.0
     - 173.9
     - 75.8
     - 10.1
     - 13.5
     - 78.6
   * - cfg out
     - 85.1
     - -1.8
     - 17.9
     - 83.3
     - 187.1
     - 112.5
     - 88.0
     - 166.9

Every group holds at fast in every instance, the least by 10.1 ps at the
cfg inputs of ``u_slice1``. Two groups miss setup at slow, both in
``u_slice1``. These are the log outputs by 10.8 ps and the cfg outputs by
1.8 ps, for a total of -23.2 ps. The hits outputs of ``u_slice3`` and the
log outputs of ``u_slice2`` meet it by only 4.2 and 2.6 ps. The worst flat
hold at fast is -2.8 ps (total -24.4 ps), on paths through none of the
slice port groups. Shift mode has the same hold slack as func at both
corners, including the -2.8 ps at fast, and more than 9 ns of setup slack
on every group.

South-edge pin order
--------------------

The 2,977 south-edge pins run from west to east in the order that the
Physalis-WPF interface document gives in its section "South-edge pin
order". ``make pin-order`` finds all 2,977 in that order on release_1.
The north edge carries ``trig_out``, the register port, the clocks and the
resets, and the scan ports sit on the west and east edges.

Power and supply
----------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - slice power at the workload
     - 32.0 mW, 1.62 W/mm2 of its 19,712 um2 core
     - sign-off of release_1
   * - top power at the workload, four slices included
     - 180.9 mW (128.0 mW in the slices)
     - sign-off of release_1
   * - slice static drop, VDD / VSS
     - 0.33% / 0.29% (limit 0.5%)
     - sign-off of release_1
   * - top static drop, VDD / VSS
     - 3.56% / 3.31% (limit 2%)
     - sign-off of release_1
   * - sum of both levels, VDD / VSS
     - 3.89% / 3.60% (limit 2.5% a rail)
     - ``make check-ir-sum`` on release_1
   * - feed points on M9, VDD / VSS
     - 805 / 735
     - sign-off of release_1

The slice's drop passes. The top's worst points lie at the west edge of the
spine, at a cell of ``u_transport1`` on VDD (147.2, 139.6 um) and at a
repeater (``place12026``) on VSS (147.2, 139.3 um). The top's drop and the
sum of both levels miss their limits and stand under `Pending items`_.

The chip feeds the top through its M8 and M9 mesh (straps every 5.4 um).
The drop analysis takes the supply at the M9 strap points under each 16 um
bump pad, each rail on its own 50 um grid, as ``flow/top/bumps.tcl``
writes them into ``build/wpf_top/power_sources.toml``. The chip's bumps
must stand on those sites for the drops above to hold.

Scan
----

The chains are stitched by ``flow/slice/scan.tcl`` and
``flow/top/scan.tcl``, and ``make scan-shift`` shifts 256 bits through
each of them in simulation, with no mismatch on any of the 13 chains of
slice_route_7 and top_route_7. On release_1 all 13 chains pass as well. Every scan flop is an
SDFH cell, which has only QN, so each flop inverts its data. ``<level>.stil`` describes the chains in
STIL (IEEE 1450), as an ATPG tool reads a test protocol file: ``Signals``,
``SignalGroups``, a ``Timing`` block for shift at 10 ns, ``ScanStructures``
with every chain's ports, clock, length, overall inversion and its cells
from ``scan_in`` to ``scan_out`` (a ``!`` marks data inverted since the
previous cell), a ``load_unload`` procedure and a ``test_setup`` macro. The
slice's cells appear in the top's file under their instance
(``u_slice0/...``). The table gives the chains as the hand-off of
release_1 traced and read them back from its STIL files.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - scan in, scan out
     - clock
     - length
     - inversion
   * - ``wpf_slice``
     - 0, 1
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk``
     - 6,140 each
     - 0
   * - ``wpf_top``
     - 0 to 7
     - ``scan_in[k]``, ``scan_out[k]``, through slice ``k/2`` chain ``k mod 2``
     - ``clk``
     - 6,140 each
     - 0
   * - ``wpf_top``
     - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``clk``
     - 3,324
     - 0
   * - ``wpf_top``
     - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``clk``
     - 3,323
     - 1
   * - ``wpf_top``
     - 10
     - ``scan_in[10]``, ``scan_out[10]``
     - ``reg_clk``
     - 81
     - 1

The first stages of the synchronizers join no chain. During a test,
``test_mode`` stays 1 and ``rst_n`` and ``reg_rst_n`` stay released.
``scan_en`` is 1 while the chains shift, and both clocks pulse together.
Only the shift mode is constrained. A capture mode (``scan_en`` 0,
``test_mode`` 1) has no SDC of its own and has not been timed.

Area, SLVT and channels
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - slice die (goal at most 21,000 um2)
     - 20,944 um2, 144.72 um square
     - sign-off of release_1
   * - slice cells and utilization
     - 8,336 um2 of standard cells, 52.0% placed, 61.6% routed
     - release_1
   * - top cells and utilization, slices included
     - 88,766 um2 (4,991 um2 of its own cells, 83,776 um2 of slices),
       66.0%
     - sign-off of release_1
   * - SLVT share of logic cells (limit 32%)
     - slice 6.86%, top 5.30%, chip 6.64%
     - ``make check-slvt`` on release_1
   * - gap between the slices of each pair (limit 12 um)
     - 4.08 um west, 4.08 um east
     - ``make check-channels`` on release_1
   * - spine between the pairs
     - 90.018 um
     - ``make check-channels`` on release_1

Pending items
-------------

Each open miss of sign-off stands in ``signoff/pending`` with its full
reason. A row marked ``tool:`` is a fault of the check and not of the
design.

.. list-table::
   :header-rows: 1

   * - row
     - miss and reason
     - run
   * - ``wpf_slice:slack``
     - hold -19.9 ps at FF on 44 ``time_in`` endpoints, with setup met (+10.5 ps at SS) and shift hold met. The ``time_now`` registers hang on the ``clk_regs`` branch, which shares only the clock port with the reference register, and every global route moves their clock wires. The ECO stage's routed hold repair ends with 185 routing violations and is not kept
     - release_1
   * - ``wpf_top:slack``
     - setup -3.6 ps at SS on 2 endpoints, the ``log_valid`` outputs of ``u_slice1`` into the merge, with hold met in both modes. The ECO stage repaired on placement estimates of the nets it changed, which read about 24 ps better than their route
     - release_1
   * - ``wpf_top:clocks``
     - port skew 49.6 ps at SS (333 of 3,027 port registers) and 42.2 ps at TT (8) against 41.65 ps, the earliest register 49.7 ps before the mean. The ECO stage's clock feeds and repairs moved the top's mean earlier, while the band's port registers stayed where the tree put them
     - release_1
   * - ``wpf_top:electrical``
     - slew over 320 ps on 16 pins at SS, 9 at TT and 7 at FF, worst 511.1 ps on ``scan_en_buffer_416/A``. One repeater in the spine drives two enable trunk buffers in the band 100 um away, and the ECO stage's repair does not rebuffer the routed net
     - release_1
   * - ``wpf_top:lvs``
     - ``tool:`` the well item counts the n-wells inside the four slices as untapped (1,040 in release_1) but none of the slices' taps, although the slice cell holds 1,919 tap cells and the slice's own run finds no untapped well. ``make check-wells`` finds none at the top
     - release_1, top_route_6
   * - ``wpf_top:ir``
     - static drop 3.56% on VDD and 3.31% on VSS against 2%, at the west edge of the spine. The spine's M6 straps stop 8 um inside its edges and the band's top rows lie 10 um from an M7 strap. Straps at both (run top_ir_2) solved to 2.12% on VDD in scratch, and are in the flow after release 1.0 but not yet routed
     - release_1, top_ir_2
   * - ``wpf_top:levels``
     - the slice's sign-off is not PASS. It is OPEN on ``time_in`` hold once its stale electrical row is removed
     - release_1
   * - ``flat_timing``
     - flat func setup -10.8 ps at slow (total -23.2 ps) on the log outputs of ``u_slice1`` into the merge, with its cfg outputs at -1.8 ps. Hold -2.8 ps at fast (total -24.4 ps) in func and shift, on a path away from the slice ports, since every port group holds by 10.1 ps or more. Shift meets at slow
     - release_1
   * - ``port_budget``
     - the rebudget was made once (run port_budget_1). The slice alone misses ``time_in`` hold by 19.9 ps at FF, while flat ``time_in`` hold is met in all four instances (+59.3 ps or more at fast). Flat, the log outputs of ``u_slice1`` miss setup by 10.8 ps at slow
     - release_1
   * - ``ir_sum``
     - the slice's 0.33% and 0.29% plus the top's 3.56% and 3.31% give 3.89% on VDD and 3.60% on VSS against 2.5%
     - release_1

Rebuilding from a clean checkout
--------------------------------

The tools of the machine are needed: OpenROAD-flow-scripts with its asap7
platform (``$FLOW_HOME``), OpenROAD, sta, Yosys, KLayout with its Python
module (``$PYTHON_EXE``) and the ``signoff`` command. The builds run at the
Makefile's 8 threads, and a build repeats exactly only at the same thread
count.

#. ``make slice-final slice-views`` builds the slice from its RTL to GDS
   and writes the views on which the top is built.
#. ``make top-final top-bumps`` builds the top on those views and writes
   the feed points.
#. ``make signoff`` runs sign-off at both levels and then the project's own
   checks (``make own-checks``). It goes on past a level that is not signed
   off, and fails unless both levels give SIGNOFF PASS and every own check
   passes.
#. ``make -j2 handoff HANDOFF_RUN=<run>`` writes the views, reads each one
   back and writes the manifest. Each session of the target runs on one
   thread.

The hand-off of release_1 (``make -j2 handoff HANDOFF_RUN=release_1``) was
run in the release checkout on the build of release_1. It took about 4
minutes, from 06:41:36 UTC to the manifest at 06:45:39 UTC, and wrote 28
views of 1.41 GB. Every read-back log of the run ends with its READ BACK
line, and the manifest names the reader of each view. The manifest names
commit a570be9, whose flow files equal those of 72a8e8a, and marks the tree
as modified, because the sign-off run in that checkout had rewritten
``runs/signoff.csv``.

The target takes the build files as make prerequisites, so after a change
to the RTL or a flow script it builds the stale stages again before it
writes anything. To hand off databases that are already signed off, give
the source folders as absolute paths (``HANDOFF_SLICE_BUILD`` and the
others), for which make has no rule.
