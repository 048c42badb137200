Physalis-WPF hand-off to chip integration
=========================================

``wpf_top`` is the design-memory watchpoint filter: a top of about 30,800
cells of its own around four instances of one hardened slice,
``wpf_slice``, in ASAP7 at 1.2 GHz. The chip sees ``wpf_top`` as one hard
block of 381.618 x 357.48 um with its tap pins on the south edge. The
slice views are handed over as well, because the top's views are built on
them and the chip's flat analyses need them.

Every figure below names the run it comes from. The views of the current
hand-off were written from clean_1, the build from an empty folder whose
slice equals slice_route_9 and whose top is top_route_9. Most figures in
the sections below still come from slice_route_7 and top_route_7, where
they name those runs, and were not measured again on clean_1. The run
records runs/clean_1.rst and runs/slice_eco_2.rst hold the newer sign-off
figures. Nothing is signed off. The slice's sign-off of clean_1 gives
SIGNOFF OPEN, and that of slice_eco_2 (the ECO stage that the flow now
runs, not in the handed-off views) SIGNOFF OPEN with setup met. The top's
sign-off of top_route_9 gave SIGNOFF FAIL on a stale pending row only:
every timing item of the top passes. The misses are listed under
`Pending items`_.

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
   * - ``<level>_<mode>.sdc``
     - constraints of the mode, with every port reference resolved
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
- The project's SDCs take the port reference register from sign-off's
  clock procedures, which measure the clock tree. The handed-off SDC is written by
  the tool (``write_sdc``) after reading the project's SDC with the
  netlist and slow-corner parasitics, so it names the chosen reference
  register and reads without those procedures.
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
     - sta, one session a corner (func at slow and typical, shift at fast)
     - links, parasitics and constraints read without a warning, the timing
       is reported, and every port of the netlist is a pin of the model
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
slice_route_7 and top_route_7, sign-off SPEF of both levels), in ps:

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
     - 462.5
     - 525.5
     - 602.8
     - 140.3
     - 0
   * - ``u_slice0``
     - slow
     - 501.5
     - 538.9
     - 575.4
     - 73.9
     - +13.4
   * - ``u_slice1``
     - slow
     - 512.1
     - 549.4
     - 586.1
     - 74.0
     - +24.0
   * - ``u_slice2``
     - slow
     - 511.9
     - 549.3
     - 585.9
     - 74.0
     - +23.8
   * - ``u_slice3``
     - slow
     - 501.3
     - 538.7
     - 575.2
     - 73.9
     - +13.3
   * - top registers
     - fast
     - 265.7
     - 331.1
     - 396.8
     - 131.1
     - 0
   * - ``u_slice0``
     - fast
     - 320.8
     - 344.8
     - 370.8
     - 50.0
     - +13.7
   * - ``u_slice1``
     - fast
     - 311.2
     - 335.0
     - 361.2
     - 50.0
     - +3.9
   * - ``u_slice2``
     - fast
     - 312.6
     - 336.5
     - 362.6
     - 50.0
     - +5.4
   * - ``u_slice3``
     - fast
     - 322.3
     - 346.3
     - 372.3
     - 50.0
     - +15.2

The bound on the slice means is 41.7 ps (5% of the period), and every slice
lies inside it at both corners, after the top's mean. The top's tree hangs
each slice clock pin ahead of the top's registers by the latency of the
slice view (293.9 ps at slow in top_route_7), and judges the feed wires on
placement estimates. The ECO stage then measured the levels flat on the
extracted route and gave each feed one to four delay buffers, which took
the slices from 24.1 to 46.9 ps before the top's mean at slow (flow
extraction) to 13.3 to 24.0 ps after it. The four slices lie within 10.7 ps of each other at slow
and 11.3 ps at fast.

The slice alone, from the flow's views of slice_route_7 (flow extraction,
every clock sink including the macros' clock pins, rising edge), in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - min latency
     - max latency
     - skew
     - setup skew
     - hold skew
   * - slow
     - 237.1
     - 355.0
     - 117.9
     - 252.7
     - 162.4
   * - typical
     - 178.5
     - 268.2
     - 89.7
     - 192.8
     - 116.7
   * - fast
     - 143.9
     - 219.3
     - 75.3
     - 159.9
     - 91.8

The setup and hold skew count the clock gates' own clock pins against the
registers, which the tree does not balance.

The top on its handed-off views, as the sta read-back of top_route_7
reports it (``build/handoff/logs/read_timing_wpf_top_<corner>.log``, func
mode at slow and typical, shift at fast), in ps. The slice clock pins are
the earliest ``clk`` sinks, which the tree reaches that much ahead of the
top's registers because the slice view adds its own latency behind the pin
(293.9 ps at slow, midway between the view's early and late clock tree
paths). The rising-edge latency report lists the top's registers only, so
the slice pin figures are those that the clock skew reports give for them:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` latency, slice pin
     - ``clk`` latency, top registers
     - ``reg_clk`` latency
     - ``reg_clk`` skew
   * - slow
     - 201.8 (``u_slice3``), 203.5 (``u_slice0``)
     - 448.7 to 647.4
     - 60.3 to 74.9
     - 14.6
   * - typical
     - 164.4 (``u_slice3``), 164.5 (``u_slice0``)
     - 327.4 to 506.8
     - 44.2 to 55.7
     - 11.4
   * - fast
     - 143.9 (``u_slice0``)
     - 284.6 to 426.6
     - 35.3 to 44.9
     - 9.6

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
flat-timing`` on slice_route_7 and top_route_7), in ps:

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
     - 245.1
     - 337.6
     - 331.6
     - 225.7
     - 34.7
     - 22.3
     - 21.6
     - 4.9
   * - credits out
     - 319.4
     - 285.5
     - 265.4
     - 296.3
     - 81.2
     - 93.9
     - 116.7
     - 107.8
   * - log in
     - 539.4
     - 448.5
     - 544.2
     - 517.2
     - 11.9
     - 61.8
     - 18.8
     - 17.9
   * - log out
     - 216.5
     - 171.5
     - 201.2
     - 257.7
     - 56.1
     - 54.1
     - 63.3
     - 58.0
   * - time in
     - 422.2
     - 394.8
     - 431.3
     - 421.2
     - 33.6
     - 66.8
     - 40.8
     - 33.8
   * - hits out
     - 131.9
     - 116.6
     - 96.1
     - 121.3
     - 99.9
     - 76.9
     - 78.0
     - 101.2
   * - cfg in
     - 302.5
     - 453.7
     - 440.6
     - 313.0
     - 30.4
     - -30.2
     - -31.8
     - 30.2
   * - cfg out
     - 88.9
     - 20.0
     - 24.3
     - 94.0
     - 114.6
     - 84.5
     - 73.6
     - 96.6

Every group meets setup in every instance, and the log outputs, which
port_budget_1 rebudgeted, now hold by at least 54.1 ps at fast. The one
miss at the ports is hold at the cfg inputs of ``u_slice1`` and
``u_slice2``, -30.2 and -31.8 ps at fast and -11.0 and -13.0 ps at slow,
because the ECO stage clocks those two slices later than the others. Every
other group holds at slow as well. Shift mode has the same hold slack and
more than 9 ns of setup slack on every group. Inside the slices the flat
run gives their own misses, setup -85.7 ps at slow and hold -26.7 ps at
slow and -38.5 ps at fast.

South-edge pin order
--------------------

The 2,977 south-edge pins run from west to east in the order that the
Physalis-WPF interface document gives in its section "South-edge pin
order". ``make pin-order`` finds all 2,977 in that order on top_route_7.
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
     - 32.1 mW, 1.63 W/mm2 of its 19,712 um2 core
     - slice_route_7
   * - top power at the workload, four slices included
     - 180.8 mW (128.5 mW in the slices)
     - sign-off of top_route_7
   * - slice static drop, VDD / VSS
     - 0.33% / 0.32% (limit 0.5%)
     - slice_route_7
   * - top static drop, VDD / VSS
     - 4.63% / 4.58% (limit 2%)
     - top_route_7
   * - sum of both levels, VDD / VSS
     - 4.96% / 4.89% (limit 2.5% a rail)
     - ``make check-ir-sum`` on slice_route_7 and top_route_7
   * - feed points on M9, VDD / VSS
     - 805 / 735
     - top_route_7

The macro clock gates of c8d7cf7 took the slice from 81.8 mW
(slice_route_6) to 32.1 mW, and its drop now passes. The top's worst point
moved from a clock buffer in the spine (3.35% / 3.38% in top_route_6) to
the transport drivers that the placement of top_place_3 gathers in the
band's top rows under ``u_slice3``, where the grid is thin. The top's grid
script has not changed since top_route_6.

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
slice_route_7 and top_route_7. Every scan flop is an SDFH cell, which has only
QN, so each flop inverts its data. ``<level>.stil`` describes the chains in
STIL (IEEE 1450), as an ATPG tool reads a test protocol file: ``Signals``,
``SignalGroups``, a ``Timing`` block for shift at 10 ns, ``ScanStructures``
with every chain's ports, clock, length, overall inversion and its cells
from ``scan_in`` to ``scan_out`` (a ``!`` marks data inverted since the
previous cell), a ``load_unload`` procedure and a ``test_setup`` macro. The
slice's cells appear in the top's file under their instance
(``u_slice0/...``).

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
     - slice_route_7
   * - slice cells and utilization
     - 8,340 um2 of standard cells, 52.0% placed, 61.6% routed
     - slice_route_7
   * - top cells and utilization, slices included
     - 88,688 um2 (4,912 um2 of its own cells, 83,776 um2 of slices),
       65.9%
     - top_route_7
   * - SLVT share of logic cells (limit 32%)
     - slice 6.69%, top 5.47%, chip 6.52%
     - ``make check-slvt`` on slice_route_7 and top_route_7
   * - gap between the slices of each pair (limit 12 um)
     - 4.08 um west, 4.08 um east
     - ``make check-channels`` on top_route_7
   * - spine between the pairs
     - 90.018 um
     - top floorplan (top_route_7)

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
     - hold -18.5 ps at FF on 49 ``time_in`` endpoints, with setup met. The time_now registers hang on the free registers' branch, which shares only the clock port with the port reference, and 12 of the 48 have less setup room than a hold cell costs. Shift hold -2.2 ps at FF on 4 cfg inputs
     - slice_eco_2
   * - ``wpf_slice:electrical``
     - slew over 320 ps on 13 pins at SS, all on one net whose driver is a BUFx6f SLVT with 35 loads
     - slice_eco_2
   * - ``wpf_top:clocks``
     - port skew 43.2 ps at SS against 41.65 ps on 26 of 3,027 band port registers, worst early
     - top_route_9
   * - ``wpf_top:electrical``
     - slew over 320 ps on 23 pins at SS on the scan enable tree, worst 458.5 ps
     - top_route_9
   * - ``wpf_top:lvs``
     - ``tool:`` the well item counts 1,040 n-wells inside the slices as untapped although the slice GDS holds its tap cells; ``make check-wells`` stands in
     - top_route_9
   * - ``wpf_top:ir``
     - static drop 3.99% on VDD and 3.68% on VSS against 2%, at a transport driver under u_slice0 between the last doubled band strap and the spine
     - top_route_9
   * - ``wpf_top:levels``
     - the slice's sign-off says OPEN
     - clean_1, slice_eco_2
   * - ``flat_timing``
     - flat timing misses, see the run record
     - clean_1
   * - ``port_budget``
     - the slice misses its time_in hold within the one rebudget
     - slice_eco_2, clean_1
   * - ``ir_sum``
     - 4.31% on VDD and 3.97% on VSS against 2.5%
     - clean_1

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
   checks (``make own-checks``).
#. ``make -j2 handoff HANDOFF_RUN=<run>`` writes the views, reads each one
   back and writes the manifest. Each session of the target runs on one
   thread.

The hand-off on the databases of slice_route_7 and top_route_7
(``make -j2 handoff HANDOFF_RUN=top_route_7``, with absolute source paths)
took 4.5 minutes and wrote 28 views of 1.39 GB, every one read back. Its
manifest names commit e714e81 and marks the tree as modified, since the
working tree held uncommitted changes at the time.

The target takes the build files as make prerequisites, so after a change
to the RTL or a flow script it builds the stale stages again before it
writes anything. To hand off databases that are already signed off, give
the source folders as absolute paths (``HANDOFF_SLICE_BUILD`` and the
others), for which make has no rule.
