Physalis-WPF hand-off to chip integration
=========================================

``wpf_top`` is the design-memory watchpoint filter: a top of 31,338 logic
cells of its own (top_swap_1) around four instances of one hardened slice,
``wpf_slice``, in ASAP7 at 1.2 GHz. The chip sees ``wpf_top`` as one hard
block of 381.618 x 357.48 um (top_swap_1) with its tap pins on the south
edge. The slice views are handed over as well, because the top's views are
built on them and the chip's flat analyses need them.

Every figure below names the run it comes from. The views of this hand-off
were written from the current build. The slice is that of run
slice_route_13. The top was built by run top_route_18 from its floorplan
through its ECO on slice_route_13's views, and run top_swap_1 then added the
swap stage (9 cells to SLVT, no new routing), the final stage and the GDS.
Release 1.0 and its hand-off (run release_1) are described in
*Physalis-WPF release notes* and are not repeated here.

The slice is signed off. Its sign-off of slice_route_13 gives SIGNOFF PASS
with 28 items passed, with setup met by 4.7 ps at SS and hold by 1.9 ps at
FF, both on ``time_in`` paths.

The top is not signed off. Its sign-off of top_swap_1 gives SIGNOFF OPEN
with 27 items passed and two items open:

- ``lvs``, on the wells item alone. This is a fault of the check, which
  does not count the slices' taps, and it stands as a ``tool:`` row. ``make
  check-wells`` stands in for it and finds no untapped n-well at the top
  (top_swap_1).
- ``goals``, on the trigger latency of 40 cycles against the
  specification's 10. This is a miss of the design.

Every other item of the top passes, among them setup at SS (+5.3 ps), hold
at FF (+5.2 ps in both modes), slew, port skew, IR drop and the levels
item. Both open rows are listed under `Pending items`_.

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

Each level has the same 18 files, 36 views in all. ``<level>`` is
``wpf_top`` or ``wpf_slice``, ``<corner>`` is slow, typical or fast and
``<mode>`` is func or shift.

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
       corner (six files a level)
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
- The chip should time each corner with that corner's SDC, as sign-off
  does. We did not join the slow corner's ``-max`` delays and the fast
  corner's ``-min`` delays in one file, because OpenSTA keeps one reference
  pin for each port and clock edge, and the last delay read sets it for
  both.
- Each Liberty model is written from the functional mode less
  ``set_driving_cell``, because ``write_timing_model`` folds the input
  driver into every arc, the clock's too. The top's model reads the slice
  models of the same corner.

Every view is read back by the tool that would consume it, and a view that
cannot be read, or reads with a warning, fails the target:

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

In the hand-off of top_swap_1 all 32 read-back sessions passed:

- On the handed-off views the sta sessions give the same worst slack as
  sign-off. For the top this is setup +5.3 ps at slow and hold +5.2 ps at
  fast in func, and for the slice +4.7 ps and +1.9 ps.
- Every port delay with a reference register names the register that
  sign-off picks at that corner (6,158 delays at the top in func, 6,160 in
  shift, 2,166 at the slice in either mode).
- The DEFs hold 1,508,143 components at the top and 246,380 at the slice,
  all placed, and each physical netlist has exactly as many instances.
- The top GDS holds four slice instances, two of them mirrored.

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
register port handshake of *Physalis-WPF interface*), as are ``rst_n`` and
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
     - timed as an input
     - 1
     - scan shift at 10 ns, with the macro enables held low

Shift mode does not hold ``scan_en``, because it switches between shift and
capture in every pattern. Its tree to every SE pin and clock gate test
enable is timed within the shift period instead.

The corners are the kit's NLDM libraries: slow (SS), typical (TT) and fast
(FF). Sign-off times both modes at all three corners.

Clock insertion delay and skew
------------------------------

Flat, the registers of the top and of each slice (``make
check-clock-levels`` on top_swap_1, sign-off netlists and SPEF of both
levels), in ps:

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - min
     - mean
     - max
     - mean to the top's
   * - top registers
     - slow
     - 469.2
     - 530.1
     - 607.6
     - 0
   * - ``u_slice0``
     - slow
     - 518.1
     - 555.1
     - 602.8
     - +25.0
   * - ``u_slice1``
     - slow
     - 519.1
     - 556.1
     - 603.8
     - +26.0
   * - ``u_slice2``
     - slow
     - 521.8
     - 558.8
     - 606.5
     - +28.7
   * - ``u_slice3``
     - slow
     - 517.6
     - 554.6
     - 602.3
     - +24.5
   * - top registers
     - fast
     - 270.1
     - 334.3
     - 401.4
     - 0
   * - ``u_slice0``
     - fast
     - 311.8
     - 336.2
     - 373.4
     - +1.9
   * - ``u_slice1``
     - fast
     - 310.7
     - 335.2
     - 372.4
     - +0.9
   * - ``u_slice2``
     - fast
     - 312.9
     - 337.3
     - 374.5
     - +3.0
   * - ``u_slice3``
     - fast
     - 310.5
     - 334.9
     - 372.1
     - +0.6

The bound on the slice means is 41.7 ps (5% of the period), and every slice
lies inside it at both corners, after the top's mean. The slices lie late
on purpose. The ECO stage of top_route_18 gave each slice clock feed three
or four delay buffers, which place the slices after the top's mean so that
flat hold at the slice ports meets. The slice outputs then leave about
25 ps later at slow, and the swap stage of top_swap_1 took back the setup
that this cost.

The slice alone on its handed-off views, as the sta read-back of the
hand-off of top_swap_1 reports it (func, rising edge), in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - min latency
     - max latency
     - skew
   * - slow
     - 267.8
     - 401.1
     - 133.3
   * - typical
     - 197.8
     - 303.1
     - 105.3
   * - fast
     - 158.1
     - 246.9
     - 88.8

The top on its handed-off views, from the same read-back
(``build/handoff/logs/read_timing_wpf_top_<mode>_<corner>.log``), in ps.
Func and shift give the same clock figures. The tree reaches the slice
clock pins well ahead of the top's registers, because the slice view adds
its own latency behind the pin. The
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
     - 206.5 (``u_slice3``), 218.2 (``u_slice2``)
     - 438.4 to 646.4
     - 59.1 to 72.6
     - 13.6
   * - typical
     - 154.8 (``u_slice3``), 163.2 (``u_slice2``)
     - 319.8 to 506.7
     - 43.5 to 54.2
     - 10.7
   * - fast
     - 126.9 (``u_slice3``), 133.5 (``u_slice2``)
     - 253.3 to 426.6
     - 34.8 to 43.8
     - 9.0

I/O budgets
-----------

The top's ports count from the mean clock arrival at the top's registers
(``constraints/wpf_top_func.sdc`` and ``constraints/wpf_top_shift.sdc``).
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.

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
   * - ``scan_en`` (in)
     - ``clk``
     - held at 0
     - -max 3,000 ps, -min 0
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

The slice's ports count from the mean clock arrival at the slice's
registers. In func (``constraints/wpf_slice_func.sdc``) every port gets
500 ps of the 833 ps period outside the slice (60% for the top's wires on
either side), and in shift every port gets 6,000 ps. The func budgets were
changed once, from the per-instance port slack of the flat top (run
port_budget_1):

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
instance, func mode (``make flat-timing`` on top_swap_1), in ps:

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
     - 160.5
     - 216.7
     - 108.1
     - 169.8
     - 80.2
     - 84.6
     - 92.8
     - 79.6
   * - credits out
     - 67.4
     - 3.2
     - 2.2
     - 101.9
     - 207.4
     - 280.7
     - 251.4
     - 186.0
   * - log in
     - 259.2
     - 359.8
     - 384.2
     - 295.2
     - 180.7
     - 122.6
     - 109.8
     - 154.9
   * - log out
     - 72.1
     - 9.3
     - 10.4
     - 120.7
     - 87.8
     - 127.2
     - 118.9
     - 65.1
   * - time in
     - 379.0
     - 292.5
     - 326.4
     - 314.0
     - 97.9
     - 124.8
     - 91.8
     - 106.9
   * - hits out
     - 22.9
     - 16.9
     - 11.2
     - 28.8
     - 167.6
     - 103.2
     - 101.0
     - 179.2
   * - cfg in
     - 192.9
     - 228.9
     - 300.4
     - 195.7
     - 104.0
     - 19.4
     - 40.8
     - 109.5
   * - cfg out
     - 15.8
     - 33.0
     - 38.1
     - 35.8
     - 187.3
     - 119.1
     - 96.4
     - 173.2

Every group meets setup at slow and hold at fast in every instance. The
smallest setup margins are at the credit outputs of ``u_slice2`` (2.2 ps)
and ``u_slice1`` (3.2 ps), and then at the log outputs of ``u_slice1``
(9.3 ps) and ``u_slice2`` (10.4 ps). The smallest hold margin is 19.4 ps,
at the cfg inputs of ``u_slice1``. Over the whole flat design the worst
func slack is the same 2.2 ps of setup at slow, on the credit path into
``u_band2``, and 2.9 ps of hold at fast, on paths inside the slices that
pass no slice port. Shift mode has the same hold slack as func at both
corners and more than 9 ns of setup slack on every group.

South-edge pin order
--------------------

The 2,977 south-edge pins run from west to east in the order of
*Physalis-WPF interface*, section "South-edge pin order". ``make
pin-order`` finds all 2,977 in that order on top_swap_1. The north edge
carries ``trig_out``, the register port, the clocks and the resets, and the
scan ports sit on the west and east edges.

Power and supply
----------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - slice power at the workload
     - 32.2 mW
     - sign-off of slice_route_13
   * - top power at the workload, four slices included
     - 181.8 mW (128.9 mW in the slices)
     - sign-off of top_swap_1
   * - slice static drop, VDD / VSS
     - 0.279% / 0.291% (limit 0.5%)
     - sign-off of slice_route_13
   * - top static drop, VDD / VSS
     - 1.720% / 1.733% (limit 2%)
     - sign-off of top_swap_1
   * - sum of both levels, VDD / VSS
     - 1.999% / 2.024% (limit 2.5% a rail)
     - ``make check-ir-sum`` on top_swap_1 and slice_route_13
   * - feed points on M9, VDD / VSS
     - 805 / 735
     - sign-off of top_swap_1

Every drop passes. In the sign-off of top_swap_1 the top's worst points lie
in the south band just below ``u_slice3``, at ``place11655`` on VDD
(266.085, 49.41 um) and at the repeater ``eco_slew_6623922`` on VSS
(265.437, 49.14 um).

The chip feeds the top through its M8 and M9 mesh (straps every 5.4 um).
The drop analysis takes the supply at the M9 strap points under each 16 um
bump pad, each rail on its own 50 um grid, as ``flow/top/bumps.tcl`` writes
them (``make top-bumps``) for the power section of the top's sign-off
configuration. The chip's bumps must stand on those sites for the drops
above to hold.

Scan
----

The chains are stitched by ``flow/slice/scan.tcl`` and
``flow/top/scan.tcl``. ``make scan-shift`` shifts 256 bits through each of
them in simulation, first the slice's two chains and then the top's eleven
with the slice netlist in place, and finds no mismatch on top_swap_1 with
slice_route_13. Every scan flop is an SDFH cell, which has only QN, so each
flop inverts its data.

``<level>.stil`` describes the chains in STIL (IEEE 1450), as an ATPG tool
reads a test protocol file: ``Signals``, ``SignalGroups``, a ``Timing``
block for shift at 10 ns, ``ScanStructures`` with every chain's ports,
clock, length, overall inversion and its cells from ``scan_in`` to
``scan_out`` (a ``!`` marks data inverted since the previous cell), a
``load_unload`` procedure and a ``test_setup`` macro. The slice's cells
appear in the top's file under their instance (``u_slice0/...``). The table
gives the chains as the hand-off of top_swap_1 traced them and read them
back from its STIL files.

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
In shift mode ``scan_en`` meets setup at SS by 5,743 ps at the top
(sign-off of top_swap_1) and by 3,249 ps in the slice (sign-off of
slice_route_13). Only the shift mode is constrained. A capture mode
(``scan_en`` 0, ``test_mode`` 1) has no SDC of its own and has not been
timed.

Area, SLVT and channels
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - slice die (goal at most 21,000 um2)
     - 20,944 um2, 144.72 um square
     - sign-off of slice_route_13
   * - slice cells and utilization
     - 8,401 um2 of standard cells, 52% placed, 61.9% at sign-off
     - placement and sign-off of slice_route_13
   * - top cells and utilization, slices included
     - 88,943 um2 with the slices, 66% of the core (the flow's design
       area), of which 4,995 um2 are the top's own cells at sign-off
     - swap stage and sign-off of top_swap_1
   * - SLVT share of logic cells (limit 32%)
     - slice 6.86%, top 5.57%, chip 6.67%
     - ``make check-slvt`` on top_swap_1
   * - gap between the slices of each pair (limit 12 um)
     - 4.080 um west, 4.080 um east
     - ``make check-channels`` on top_swap_1
   * - spine between the pairs
     - 90.018 um, from the slice positions that the check reports
     - ``make check-channels`` on top_swap_1

Pending items
-------------

Each open item of sign-off stands in ``signoff/pending`` with its full
reason. A row marked ``tool:`` is a fault of the check and not of the
design. Two rows stand, and they are the two open items of the top's
sign-off:

.. list-table::
   :header-rows: 1

   * - row
     - miss and reason
     - run
   * - ``wpf_top:lvs``
     - ``tool:`` the wells item counts 1,040 n-wells inside the four slices as untapped but none of the slices' taps, with no short or open left. The slice cell holds 1,919 tap cells under the kit's name (run top_route_6), and the slice's own sign-off finds no untapped well. ``make check-wells`` counts the taps at every depth and finds 13,584 taps and no untapped n-well at the top
     - top_swap_1, slice_route_13, top_route_6
   * - ``wpf_top:goals:bench_trigger_latency_cycles``
     - trigger latency 40 cycles against the specification's 10 (bench ``latency``). Without bank contention, bursts of marked events in one slice take up to 40 cycles, for four write hits a cycle over 12 cycles or more (*Physalis-WPF specification*, section "Pipeline and latency"). The two confirm lanes of the requirement confirm at most two marked events a cycle, and the trace takes one record a cycle for all four slices, so sustained write hits wait for log places and then for credits
     - top_swap_1

Rebuilding from a clean checkout
--------------------------------

The tools of the machine are needed: OpenROAD-flow-scripts with its asap7
platform (``$FLOW_HOME``), OpenROAD, sta, Yosys, Verilator, KLayout with
its Python module (``$PYTHON_EXE``) and the ``signoff`` command. The
Makefile runs the slice's flow at 8 threads and the top's at 12, and a
build repeats exactly only at the same thread count.

#. ``make slice-final slice-views`` builds the slice from its RTL to GDS
   and writes the views on which the top is built.
#. ``make top-final`` builds the top on those views, through its ECO and
   swap stages to GDS. ``make top-bumps`` writes the feed points for the
   power section of the top's sign-off configuration.
#. ``make signoff`` runs sign-off at both levels and then the project's own
   checks (``make own-checks``). It goes on past a level that is not signed
   off, and fails unless both levels give SIGNOFF PASS and every own check
   passes, so it fails while the top is SIGNOFF OPEN.
#. ``make -j2 handoff HANDOFF_RUN=<run>`` writes the views, reads each one
   back and writes the manifest. Each session of the target runs on one
   thread.

The hand-off of top_swap_1 (``make -j2 handoff HANDOFF_RUN=top_swap_1``)
ran on the build of slice_route_13 and top_swap_1, with the four source
folders given as absolute paths, and ended with rc 0. It took about 20
minutes, from the first session log at 22:52:50 UTC to the manifest at
23:12:21 UTC, and its manifest lists 36 views of 1.42 GB. Make found the
slice's copied views (GDS, DEF, LEF, both netlists, SPEF and Liberty) up to
date from the hand-off of top_route_18 on the same slice build and did not
copy them again. Each of them equals its source file of slice_route_13 byte
for byte, apart from the ``SYMMETRY`` line of the abstract. Every read-back
log of the run ends with its READ BACK line, and the manifest names the
reader of each view. The manifest names commit 0a7f90b and a clean tree. The run began before
that commit, which added only documents and run records, so its flow files
were the same.

The target takes the build files as make prerequisites, so after a change
to the RTL or a flow script it builds the stale stages again before it
writes anything. To hand off databases that are already signed off, give
the source folders as absolute paths (``HANDOFF_SLICE_BUILD`` and the
others), for which make has no rule.
