top_route_14: the top on the signed-off slice, with late port leaves and clock gates in SLVT
==========================================================================================

The top was built in the main build folder from its floorplan to its GDS
with ``make top-final`` at 8 threads, on the views of slice_route_12 after
its swap stage (SIGNOFF PASS), with the flow of commit 66482de. ``make
top-signoff`` (``signoff run --record``, -j 8, 52 minutes) then signed it
off. Every item passes except the wells item of LVS, which stays a tool
row; three pending rows were stale and made the run FAIL, and they are
removed after it. Flat timing, an own check, misses hold at fast by 2.3 ps.

.. image:: top_route_14.png

Changes
-------

- Placement stage: a repair cell whose centre lies on a slice or its halo
  moves just outside it before legalization. The first attempt of this
  build stopped there in DPL-0036: ``repair_design`` had cut a long wire
  over a slice and left its buffer (wire17107) deep inside the outline,
  beyond the 27 um that the detailed placer searches. This run moved 340
  cells, most of them 1 to 2 um out of the halo.
- ECO, late port register leaves: a leaf more than 30 ps after the mean at
  slow on the routed wires moves to SLVT with the buffer that drives it.
  In top_route_12 the 15 late leaves at the band's west end all hung from
  clkbuf_5_2_0_clk_regs, whose net runs 60 um along the band to 17 leaf
  buffers; their registers saw the clock 75 to 82 ps after that buffer's
  output. In scratch on top_route_12's sign-off parasitics, SLVT on that
  buffer alone took the latest port register from 46.7 to 41.3 ps after the
  mean at SS, and with the eleven late leaves as well to 31.7 ps (FF: 41.0
  to 35.2 ps). The two attempts before this one, a stronger buffer on each
  late leaf (top_route_12, scratch: +68.9 ps expected) and feeding the late
  leaves from one level higher (release_1, scratch: +40.6 ps expected), made
  the late side worse.
- ECO, clock gates: a top clock gate with under 60 ps of enable setup at
  slow moves to SLVT (ICGx1 RVT has 75 ps of enable setup time at SS). In
  top_route_12 the register port's command gate read +28.5 ps in the top
  alone and -2.3 ps flat.
- ECO: a cell changed in threshold flavour only keeps its place, and its
  nets keep their guides.

Stages
------

.. list-table::
   :header-rows: 1

   * -
     - top_route_12 (release_1's slice)
     - top_route_14
   * - global route overflow
     - 104
     - 10 (M2 4, M4 4, M3 1, M6 1)
   * - global route setup / hold (flow estimate)
     - -22.2 / -23.2 ps
     - -8.9 / -19.3 ps
   * - port registers after the tree stage (slow)
     - -19.4 to +26.4 ps
     - -12.4 to +22.5 ps
   * - ECO: clock gates to SLVT
     - none
     - 2: command gate enable -> setup +12.9 to +43.7 ps, read data gate +54.4 to +81.9 ps
   * - ECO: late port leaves
     - none
     - 13 buffers to SLVT, latest leaf 43.3 -> 28.6 ps after the mean at slow
   * - ECO: early port leaves delayed, slew repeaters
     - 9, 17
     - 0, 55 (nets within 30 ps of the limit now count)
   * - ECO cells
     -
     - 539 new, 3 resized, 24 changed in flavour only, 8 removed
   * - ECO detailed route
     - 0 violations
     - 33,874 wires removed and routed again, 0 violations
   * - ECO stage time
     -
     - 28.1 minutes

The ECO's own figures, before and after::

    before: setup at slow 9.1 ps (total 0.0 ps), hold at fast -22.9 ps (total -1296.9 ps), hold at slow 1.8 ps, slew violations 7
    after: setup at slow 4.8 ps (total 0.0 ps), hold at fast 6.7 ps (total 0.0 ps), hold at slow 27.9 ps, slew violations 0
    after clock levels slow: top mean 526.5 ps, slices +14.6 +35.7 +33.7 +14.5 ps from it
    after clock levels fast: top mean 332.1 ps, slices +14.9 +15.1 +17.6 +19.2 ps from it

The feed chains had been expected at +12.4, +22.1, +20.0 and +10.3 ps at
slow; the top's mean came out of the ECO's route 12.1 ps earlier than its
repair had read it (538.6 to 526.5 ps), and u_slice1 and u_slice2 13 to
14 ps later than expected.

Sign-off
--------

::

    OPEN  lvs          6 of 7 items passed, 840 s
        fail wells: 1040 n-wells reach no tap (fill every row): 280.098,207.93 um, ... [open: tool: ...]
    FAIL  electrical   13 of 14 items passed, 1090 s
        fail pending/*: nothing fails under the pending row wpf_top:electrical: remove the row
    PASS  slack        30 of 30 items passed, 1092 s
    PASS  drc          3 of 3 items passed, 2318 s
    FAIL  clocks       16 of 17 items passed, 2725 s
        fail pending/*: nothing fails under the pending row wpf_top:clocks: remove the row
    PASS  ir           2 of 2 items passed, 2893 s
    FAIL  levels       1 of 2 items passed, 0 s
        fail pending/*: nothing fails under the pending row wpf_top:levels: remove the row
    SIGNOFF FAIL wpf_top (not signed off): 25 passed; failed: clocks, electrical, levels; open: lvs

.. list-table::
   :header-rows: 1

   * - item (sign-off)
     - top_route_12
     - top_route_14
   * - setup at SS
     - +3.8 ps
     - +4.9 ps (u_sequencer remaining[4])
   * - hold at FF, func / shift
     - +7.5 ps
     - +6.7 / +2.4 ps (scan_in[8] to u_band0 event_addr[0])
   * - slew
     - 1 pin over (331.7 ps)
     - 0 over; worst 319 ps against 320 ps (u_merge/_0913_/A1)
   * - port skew at SS / TT / FF
     - 46.7 ps at SS (229 registers over)
     - 29.1 / 31.1 / 33.0 ps (limit 41.65)
   * - clock pin slew at TT
     -
     - 41.0 ps (limit 60)
   * - IR drop VDD / VSS
     - 1.94% / 1.91%
     - 1.755% / 1.734%
   * - power (TT, with four slices)
     - 181.7 mW
     - 181.0 mW
   * - levels (slice sign-off)
     - not PASS
     - pass: the slice's report says PASS
   * - LVS wells
     - tool row, 1,040
     - tool row, 1,040 again (signoff 1.6d)

The slew, port skew and levels rows now pass, so their pending rows were
stale and are removed. The worst slew pin sits 1 ps under its limit.

With the rows removed, ``signoff run signoff/wpf_top.toml --record -j 8``
on the same build (52 minutes) read::

    OPEN  lvs          6 of 7 items passed
        fail wells: 1040 n-wells reach no tap (fill every row): ... [open: tool: ...]
    SIGNOFF OPEN wpf_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

The wells item is the only item left open at the top, and it is the
tool's: ``make check-wells`` counts 13,584 taps and no untapped n-well in
the same GDS.

Own checks
----------

Run on this build after its sign-off (build/checks):

- ``make check-ir-sum``: VDD 0.4389 + 1.7550 = 2.19%, VSS 0.4580 + 1.7344
  = 2.19%, limit 2.5%: pass.
- ``make check-clock-levels``: slow, slices +14.6, +35.7, +33.7, +14.5 ps
  from the top's mean of 526.5 ps (bound 41.7 ps): pass. The four are 21
  ps apart, not the 10 ps aimed at.
- ``make flat-timing``: func and shift at slow pass (setup +0.5 ps inside
  u_slice3 on marked queue entry 5, hold +8.4 ps); func and shift at fast
  fail on hold, -2.3 ps on u_slice1/u_regs.wdata_pin[21] (from the register
  port's command register into cfg_wdata[21]) and -1.0 ps inside u_slice3
  (g_port[1] g_prior[4].q[35]). Per-group port slack: hold at fast +42 ps
  or more on every group but u_slice1's cfg inputs; setup at slow +2.4 ps
  at the least (u_slice1 log outputs).
- ``make check-slvt`` (7.06% chip, 5.29% top), ``make check-channels``,
  ``make pin-order`` (2,977 pins in order), ``make check-wells`` (13,584
  taps, no untapped well) and ``make check-scan-inputs``: pass.

Two causes of the flat misses, read from the paths:

- Inside u_slice3 the launch and capture registers hang from two trees of
  the slice, and the last common pin of their clock paths is the output of
  the top's feed buffer, which drives a long wire to the slice pin. The
  derates then count on that wire and on the slice's pin net, in the two
  directions: 91.0 ps (early) and 112.0 ps (late) from the feed buffer to
  the first buffers of the two branches, with 12.2 ps of pessimism
  removed, where the slice alone, from its own pin, reads +4.8 ps.
- Into u_slice1's cfg inputs the view gives a hold time from the midway
  latency of the slice's tree, while flat timing takes that tree at its
  late derate: sign-off read +14.0 ps on u_slice1/cfg_wdata[21], flat
  timing -2.3 ps.

The ECO of commit dae5862 answers both (a BUFx12 at each slice clock pin,
and 18 ps more hold margin on paths into the slices during its repair); it
runs as top_route_15.

What failed or went unchecked
-----------------------------

- Flat timing at fast, above.
- The wells item of LVS stays a tool row; ``make check-wells`` stands in.
- The slices' clock levels are 21 ps apart at slow.
- ``make scan-shift`` passed on this build (record of own checks).
