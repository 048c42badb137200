Slice through global placement, first runs
==========================================

We took ``wpf_slice`` from its RTL through synthesis and our own stages to a
legal placement, with ``make -f flow/slice/slice.mk slice-place`` on 8
threads, and held the result to the floorplan with
``scripts/check_floorplan.sh``. The last run is of the RTL at ef97e26 (six
watch entries). Timing is at the slow corner (SS, 0.63 V, 100 C) with ideal
clocks, 25 ps setup uncertainty and the 5% and 10% derates of
``constraints/wpf_slice_func.sdc``. Figures that rest on the macros' typical
views are estimates.

.. image:: slice_place_1.png
   :width: 600

Synthesis
---------

The first synthesis kept every module apart (``SYNTH_HIERARCHICAL = 1``,
``SYNTH_MINIMUM_KEEP_SIZE = 0``) and gave 51,365 cells, 13,549 of them
inverters. Yosys maps every flop to DFFHQNx1, which has only QN, and inside a
kept register slice the inverter behind it cannot merge into the read mux. At
a keep size of 1,000 the register slices were flattened into their queues,
and the count fell to 43,817, but ``check_setup`` then found 89 combinational
loops::

    Warning: There are 89 combinational loops in the design.
      u_crossbar/_1029_/Y
      u_crossbar/_1047_/B1
      ...
      g_port[2].u_queue/_3594_/Y     (drives head_request[22])
      u_crossbar/_1029_/A
      | loop cut point

The RTL has no such loop, since ``head_request`` comes from the queue's
registers. ABC optimized each queue alone and gave its head request a
redundant dependence on its grant, and the crossbar closed the loop. Timing
through the cut loop read -1,361 ps before placement. Flat synthesis removes
both faults, so the slice is now synthesized flat.

.. list-table::
   :header-rows: 1

   * - synthesis (eight entries)
     - cells
     - area (um2)
     - SLVT
     - WNS, no wires (ps)
   * - every module kept
     - 51,365
     - 7,520
     - 41%
     - not read
   * - modules over 1,000 gates kept
     - 43,817
     - 6,907
     - 20%
     - -1,361 (false loop)
   * - flat
     - 39,811
     - 6,673
     - 10%
     - -72 (timestamp to log RAM)

The flat run showed a real path of 22 levels from ``time_now[0]`` to
``u_fifo.g_ram[0].u_ram.u_ram/wdata_in[40]``, the timestamp rebuilt with a
32-bit decrement straight into the macro, which arrived at 830 ps against
758 ps required. The RTL has since formed both halves of the timestamp ahead
of the drain choice (cc2959a), and in run 3 the path meets timing.

The final synthesis (six entries, flat) has these cells:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - flops (DFFHQNx1, LVT)
     - 12,280
   * - clock gates
     - 119
   * - buffers
     - 3,219 (235 um2)
   * - inverters
     - 2,504
   * - other logic
     - 19,412
   * - tie cells
     - 2
   * - all cells
     - 37,536, 6,368 um2 (3,581 um2 in flops)
   * - macros
     - 8 fakeram7_256x32 and 4 fakeregfile_64x64

Flat synthesis keeps module names on the flops only. Their split, and the
area of each module in the hierarchical trial (eight entries, modules over
1,000 gates kept), is:

.. list-table::
   :header-rows: 1

   * - module
     - flops (final)
     - area in the trial (um2)
   * - port queues ``g_port[0..3]``
     - 6,108 (1,527 each)
     - 624 each
   * - marked queue ``u_marked``
     - 2,648
     - 1,554
   * - lookup ``u_lookup``
     - 1,250
     - 593
   * - watch entries ``u_entries``
     - 1,170
     - 557 (eight entries)
   * - log staging ``u_staging``
     - 413
     - 270
   * - slice registers ``u_regs``
     - 300
     - 417
   * - log FIFO ``u_fifo``
     - 279
     - in the slice's own 171
   * - confirm lanes ``g_lane[0..1]``
     - 12
     - 354 each
   * - log space, crossbar, clear engine, pin registers
     - 26, 16, 9, 49
     - 80 for the crossbar

Placement
---------

The first placement (eight entries, core 142.56 um) ran
``repair_design`` only and missed by 122 ps, at the same timestamp path as in
synthesis. We added ``repair_timing`` on setup after the first detailed
placement, which met timing on placement parasitics and left -31 ps after a
global route. The RTL then moved to six watch entries, so we sized the core
again from that synthesis (140.40 um, see the floorplan note) and ran once
more.

.. list-table::
   :header-rows: 1

   * - run
     - WNS placed (ps)
     - WNS routed globally (ps)
     - TNS routed globally (ps)
     - utilization
   * - 1: eight entries, repair_design only
     - -122.1
     - -139.1
     - -9,971
     - 52.1%
   * - 2: with repair_timing
     - +0.6
     - -31.4
     - -307
     - 52%
   * - 3: six entries, core 140.40 um
     - +1.1
     - -16.4
     - -37.7
     - 52.1%

Run 3 in figures:

- 37,974 placed cells and 1,919 taps, 6,463 um2 of cells, 5.4% above the
  synthesized logic without its buffers. 3,657 buffers, of which 1,075 are
  port buffers. SLVT 1,872 cells (4.9%), LVT 16,080, RVT 20,022.
- Global route on M2 to M6 with no overflow: M2 39.7%, M3 39.4%, M4 29.7%,
  M5 14.5%, M6 11.5% of the resources, 457 mm of wire.
- ``scripts/check_floorplan.sh``: 13 passed, 0 failed.

The worst path after the global route starts at the farthest bank::

    Startpoint: g_bank[0].u_bank.u_ram
    Endpoint: u_lookup.payload_count[2]$_SDFF_PN0_
     239.8  239.8 ^ g_bank[0].u_bank.u_ram/rd_out[8] (fakeram7_256x32)
     ...    (11 cells: bit select and the marked count)
      24.7  801.4 ^ _57652_/Y (NOR3x1_ASAP7_75t_R)
                         785.2   data required time
                         -16.4   slack (VIOLATED)

It is followed by port 0's queue (``count`` through the arbiters and back to
``write_slot``, 13 cells, -2.7 ps) and the lane registers of the marked
queue (-1.9 ps). Eight endpoints fail, all within 17 ps.

Floorplan check on a wrong input
--------------------------------

A copy of the run 1 database, with bank 1 turned to MY and ``tap_addr[5]``
moved to M5, was checked as ``build/wpf_slice/spoiled_place.odb``::

    FAIL banks_arrangement: g_bank\[1\].u_bank.u_ram is MY, not R0; g_bank\[1\].u_bank.u_ram is PLACED
    FAIL pin_edge_and_layers: 2 faults, first tap_addr[5] is on M5
    FAIL pin_order: 1083 signal pins against 1083 in the interface order
    FAIL pin_layers_alternate: neighbouring pins on different layers
    check_floorplan: 9 passed, 4 failed

It exited with status 1.

Early sign-off
--------------

``signoff run signoff/wpf_slice.toml --early build/wpf_slice/place.odb``
passed lock, placement (taps, 37,974 of 37,974 cells), exceptions and
constrained (``check_setup`` clean), and failed sdc, because the slice
configuration gives no ``[[timing.port]]`` entry::

    fail input_delay/func: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 766 more:
      no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at SS)

The same holds for outputs, drivers and loads in both modes.

Not run or not checked
----------------------

- Hold, the fast corner and the clock tree. The clock is ideal, and the
  macro inputs will need about 50 ps of hold.
- Scan is not stitched, so the scan outputs are still tied low.
- The shift mode SDC is read only by the early sign-off run.
- The power grid passed ``check_power_grid`` on both nets, but no drop was
  computed.
- The east copies were not placed, and the abstract was not written.
