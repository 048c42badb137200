Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second set of cases was raised later
against the plan. Each row below is a fault that held for the plan or the
design, the fix that went into *Physalis-WPF specification*, and the test or
run that covers it. Bench runs are named by their plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``rst_n`` falls in mid-traffic. ``tap_ready`` is a flop behind the
       synchronous reset distribution, so it stays 1 for one or more edges
       and a transfer is taken while the core is in reset. ``reg_ack``,
       ``trace_valid`` and ``trig_out`` behave alike.
     - high
     - The four outputs are cleared from the reset synchronizer's output,
       and the distributed reset reaches the core at least one edge later
       (changed again by S1).
     - ``test=reset_core``, ``test=reset_reg``
   * - R2
     - A register read is in flight when ``rst_n`` falls. The acknowledge
       becomes a short pulse, so a read of reset data may be acknowledged or
       the request may run twice.
     - medium
     - The core side of the crossing is reset by ``reg_rst_n`` brought into
       ``clk``. A request that the core has not performed when the
       synchronized ``rst_n`` asserts is held, runs once after the core is
       out of reset and clear, and is then acknowledged. An access performed
       before that is still acknowledged, at most three ``reg_clk`` edges
       after the synchronized assertion, and the reset undoes what it wrote.
     - ``test=reset_core`` (read and write in flight), ``test=reset_reg``
   * - R3
     - Two ports transfer write hits to one bank in one cycle. The one
       granted later is stamped a cycle late if the record takes the current
       count.
     - high
     - Each event carries the low 16 bits of its tap cycle from the slice
       input register, and the 48-bit value is rebuilt at the FIFO write. The
       worst-case wait is derived (below 200 cycles).
     - every record's timestamp in ``test=workload`` and ``test=conflict``
   * - R4
     - Four ports bring marked write hits at edges 0 and 1. Two lanes take
       them two by two, so the last hit reaches ``trig_out`` after 11 cycles
       or more.
     - high
     - Compare and reduce in one stage, the hit sent from the compare stage,
       idle path of 8 cycles, 9 for four marked reads at once and 10 for four
       write hits. The failing case still takes more than 10 cycles and is
       listed as a miss of the requirement with the other longer bursts
       (specification, Pipeline and latency).
     - ``test=latency`` (figures ``trigger_latency_cycles`` and
       ``lane_burst_latency_cycles``)
   * - R5
     - Two ports write watched words at edges 0, 1 and 2. With the hit
       registered together with its record, the sixth hit leaves at edge 11.
     - medium
     - A lane reports its hit when it compares, and only the record waits
       for staging. Longer runs of write hits above one per cycle miss the
       requirement and are listed in the specification (Pipeline and
       latency).
     - ``test=latency`` (back-to-back write hits on two ports)
   * - R6
     - With 6 queue entries, a credit register and the optional transport
       stage give a refill time of 7 and 2.81 events per cycle, below 2.9.
     - medium
     - 7 entries per port, which keep 3.26 events per cycle up to a refill
       time of 7.
     - ``test=workload`` (figure ``slice_events_per_cycle``), model/throughput.py
   * - R7
     - A 50 um spine carries 2,704 tap wires and up to 1,024 log wires
       against about 1,800 tracks, and the channel between slices cannot
       take a far slice's taps.
     - high
     - The merge moves into the spine between the pairs, and the spine and
       band are sized from track counts (about 90 um and 50 um).
     - global route of the top at the trial floorplan, congestion map in runs/
   * - R8
     - 9,000 scan flops fill the 3,500 um2 planned for 25,000 cells, putting
       the slice at 63% utilization.
     - high
     - The slice outline is sized from flop area and trial synthesis.
     - trial synthesis counts in runs/, the floorplan check on the placed slice
   * - R9
     - One source point per bump at a 50 um pitch overstates the top's drop
       (2.7% at 1.6 W/mm2) above its 2.0% share.
     - medium
     - Each bump is the set of M9 strap points under its 16 um pad, and the
       drop is budgeted from the full workload power.
     - signoff ir at both levels and ``make check-ir-sum``; the slices
       draw 4.1 W/mm2, not 1.5, and the sum is 4.37% (runs top_ir_1,
       top_route_6, still open)
   * - S1
     - The core alone is reset while the fabric keeps running. ``rst_n``
       falls 350 ps before an edge, and the asynchronous gate pulls
       ``tap_ready`` low inside the fabric's 375 ps input window, so fabric
       flops can disagree on whether the event was taken.
     - high
     - Assertion is synchronized too. ``tap_ready``, ``trace_valid`` and
       ``trig_out`` fall from flops at a clock edge, and the distributed
       reset follows at least one edge later.
     - ``test=reset_core`` (outputs change only at clock edges; no transfer
       while ready is low)
   * - S2
     - One port per slice sends a write hit every second cycle. Four slices
       make two records per cycle against one on the trace, the FIFOs fill,
       the lanes stall and an uncontended event waits 24 cycles or more.
     - high
     - Log space reservation. A credit is returned only while the FIFO and
       staging have a spare place for every event that credits can still
       admit, so an admitted event never waits for the trace.
     - ``test=backpressure`` (latency of admitted events with the trace
       saturated, no record lost)
   * - S3
     - Eight hits can arrive in one cycle. The plan had no rule for hits on
       entries of two stages in one cycle, or for hits beyond a target.
     - medium
     - All hits of one cycle count only for the stage active at its start,
       surplus hits are dropped, and order means arrival at the hit
       collection register.
     - ``test=trigger``
   * - S4
     - ``rst_n`` is low across exactly two ``clk`` edges during traffic. The
       output ports close on the synchronized reset alone, and the region
       resets follow two edges later, so ``tap_ready``, ``trig_out`` and
       ``trace_valid`` reopen for one cycle with values from before the
       reset.
     - high (data lost)
     - Each port is gated with the reset of the region behind it as well as
       the synchronized reset, so it stays closed until the core is out of
       reset and the banks are clear.
     - ``test=reset_short``
   * - S5
     - The log is full, the merge pops the slice every fourth cycle and all
       four ports hold credits. The first port of the ration steps by one
       every cycle, so every free meets the same port and all credits go to
       it.
     - high (three ports starve)
     - Each ration starts at the port after the last one that the rationing
       served, so the held credits go round the ports that hold them.
     - ``test=log_share``

Closure review
--------------

The closure plan (macro clock gating, the clock relation between the top
and the slices, transport buffering, the budget and the outline) was read
against slice_route_6 and top_route_6 before the next build. The timing
figures in the failing cases were read from the kit's Liberty tables, not
run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A bank clock gate enabled by the grant. The grant cone is the slice's
       worst path (-22.6 ps at SS), and an ICGx1 at a macro clock pin takes
       about 196 ps from CLK to GCLK at SS with 60 to 70 ps of enable
       setup. Hung at the leaves, the bitmap read to the bit select would
       miss by about 210 ps.
     - high
     - Each gate is enabled from early signals that cover every access
       (clear write, register-port bitmap request, any queue head
       requesting the bank, and each log port's own enable), and the chip
       enable at the macro is unchanged. The clock-tree step hangs each gate
       so that its macro pin lands at the register mean.
     - slice setup and hold at sign-off, macro clock pin arrival against the
       register mean in the run record (slice_route_7), and the bank
       wrapper's clock assertion in every bench run; the gates hung on row
       buffers skewed the free registers (setup -79.2 ps in slice_route_7,
       -59.5 ps in slice_route_8); slice setup and hold pass at sign-off in
       slice_route_13 (+4.7 ps, +1.9 ps)
   * - C2
     - One ICGx1 into a 25 fF macro clock pin rises in about 237 ps at TT
       against 60 ps, the tree leaves a one-sink net alone, and the
       clock-tree step looked for macro pins on ``clk`` only.
     - high
     - ICGx5 for every macro clock pin (about 46 ps at TT into 25 fF), and a
       clock-tree step that finds the gated macro pins and stops if it finds
       none.
     - clock pin slew at sign-off and the macro clock table in slice_route_7;
       still open: four bank pins at 70 to 78 ps at TT, where the router
       takes the channel wire on M3 (slice_route_8), and sign-off does not
       count macro pins
   * - C3
     - Gating alone leaves the slice near 0.53% to 0.56% of drop against
       0.5%, and the top's worst point is a spine clock leaf buffer that
       gating does not change.
     - medium
     - The grid is worked where the drop gathers at each level, and each
       level's drop and the sum are reported at every run.
     - signoff ir at both levels and ``make check-ir-sum``; both pass in
       slice_route_13 (0.279% VDD, 0.291% VSS) and top_swap_1 (1.720%,
       1.733%), and so does the sum (2.00% VDD, 2.02% VSS)
   * - C4
     - port_budget_1 set the ``time_in`` minimum input delay when the south
       slices saw the clock about 50 ps after the top. In top_route_6 they
       see it 42 to 49 ps before, so the log outputs miss hold into the
       merge by 73.3 ps and the taps miss setup by 64.2 ps in flat timing.
     - high
     - Each slice's clock feed is set from the routed tree by a clock ECO,
       to put its registers at or a little after the top's mean, and the
       slice meets the -60 ps at its ``time_in`` registers. port_budget_1
       stays the one rebudget.
     - ``make check-clock-levels`` and ``make flat-timing`` after the top's
       ECO stage, slice hold at sign-off; the clock levels pass
       (top_route_7, and top_route_12 at both corners), and ``time_in``
       hold passes at sign-off with the paths in SLVT (slice_route_13,
       +1.9 ps at FF); on its views, top_swap_1's clock levels pass at
       +24.5 to +28.7 ps at slow, and flat timing passes in both modes at
       both corners (hold +2.9 ps at fast, setup +2.2 ps at slow)
   * - C5
     - The die of 144.72 um square (20,944 um2) lies under the 21,000 um2
       goal, and the next outline on the 2.16 um grid is 21,574 um2.
     - medium
     - 53% is the placed utilization (cells after placement, taps and
       macros over the core) that the outline was sized to, and the routed
       figure is reported beside it. The outline stays.
     - the floorplan check in CI and the die area at sign-off (20,944 um2,
       52.0% placed, 61.6% routed, slice_route_7)
   * - C6
     - Every ECO on the routed top passes through incremental routing, which
       stopped OpenROAD before.
     - low
     - One ECO round is run on the routed top before the flow depends on it.
     - top_eco_1, then top_route_7 (0 router violations after the ECO)
