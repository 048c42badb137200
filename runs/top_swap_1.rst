top_swap_1: threshold swaps for setup on the routed top
======================================================

The ECO database of run top_route_18 missed setup at SS by 18.6 ps on six
slice-output endpoints. We added a swap stage between the ECO and the final
stage (``flow/top/swap.tcl``, commit 54aa7b5) and ran it, the final stage
and the GDS stream on that database with ``make top-final`` at 12 threads.
Nothing was placed or routed again. ``make top-signoff`` (-j 12, the
configuration of commit 06a5e9d) then signed the top on the views of
slice_route_13.

.. image:: top_swap_1.png
   :alt: wpf_top after its swap stage: four slices in the arms, the spine between the pairs, the south band with the tap pins
   :width: 480

Cause and fix
-------------

Every failing path started at a slice output. The ECO's clock feeds place
the slices 24.5 to 28.7 ps after the top's mean at slow so that flat hold
meets, so the outputs leave that much later. The ECO's full route then
moved the merge's ``log_valid`` select tree after its repair. The worst
path in sign-off's report::

    u_slice2/log_valid (wpf_slice)          0.5606  0.8070 v
    u_merge/wire17289/Y (BUFx12f_..._R)     0.0651  0.8722 v
    u_merge/place15472/Y (BUFx6f_..._SL)    0.0345  0.9626 v   fanout 55
    u_merge/place15471/Y (BUFx8_..._SL)     0.1321  1.0947 v   fanout 47
    u_merge/place11577/Y (BUFx3_..._L)      0.0985  1.3126 v
                                                   -0.0186   slack (VIOLATED)

Most cells on these paths were still of regular or low threshold. The
ASAP7 flavours share footprint and pins, so a swapMaster leaves every wire
in place and the extracted parasitics stay valid. The stage extracts the
ECO's database, reads the SPEF at both corners, and for each endpoint below
+5 ps at slow moves the slowest cell of its worst path to SLVT. A swap is
kept only if the endpoint gains and hold at fast through the cell stays at
6 ps or above, or at its old value if that was lower. Registers are left
alone, because a swap there would move the scan links.

The stage's table (``reports/swap.rpt``), setup at slow and hold at fast
in ps::

    u_merge/place11577  BUFx3 L -> SL     merged_data[15]  -18.6 -> -10.5  hold 167.7 -> 164.9
    u_band1/_1567_      AND4x2 R -> SL    credit_q[1][1]   -12.0 -> 19.1   hold 29.8 -> 24.5
    u_band2/_1577_      AND4x1 L -> SL    credit_q[2][2]    -5.9 -> 1.6    hold 68.2 -> 66.3
    u_band1/place15735  BUFx3 L -> SL     credit_q[2][2]    -5.0 -> 5.0    hold 308.6 -> 304.5
    u_band2/_1585_      XOR2x2 R -> SL    credit_q[2][0]     0.8 -> 27.4   hold 65.2 -> 58.2
    u_merge/wire17289   BUFx12f R -> SL   merged_data[17]    2.5 -> 22.0   hold 132.5 -> 125.7
    u_sequencer/hold24355 HB4xp67 R -> SL remaining[0]       4.3 -> 8.8    hold 116.6 -> 108.7
    u_band2/_1616_      AND3x1 R -> SL    credit_q[2][2]     1.2 -> 5.3    hold 78.8 -> 73.8
    u_band1/_1577_      AND4x1 L -> SL    credit_q[2][2]     5.0 -> 17.0   hold 63.6 -> 61.8
    cells to super-low threshold: 9; setup at slow -18.6 -> 5.3 ps, hold at fast 5.2 -> 5.2 ps

The final stage's own report had timed the slow corner on the in-session
extraction with pin loads alone (0.5 fF on a net of one load) and read
-30.1 ps. It now reads its SPEF back at both corners with the port budgets
of each corner, and gives +5.3 ps and +5.2 ps like the swap stage. The stage
took about 3 minutes and the final stage and GDS about 5 minutes.

Sign-off
--------

``make top-signoff`` (signoff 1.6d, 91 minutes, beside the top's scan
shift simulation and a CI run)::

    PASS  crossings    11 of 11 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    OPEN  lvs          6 of 7 items passed
      fail wells: 1040 n-wells reach no tap (fill every row) [open: tool: ...]
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    OPEN  goals        1 of 2 items passed
      fail bench_trigger_latency_cycles: 40 (at most 10) [open: ...]
    SIGNOFF OPEN wpf_top (not signed off): 27 passed; open: lvs, goals

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_18
     - top_swap_1
   * - setup at SS
     - -18.6 ps (6 endpoints, -52.1 ps in all)
     - +5.3 ps
   * - hold at FF, func and shift
     - +5.2 ps, +5.2 ps
     - +5.2 ps, +5.2 ps
   * - crossings
     - FAIL (reset entries func only)
     - PASS, 11 of 11
   * - port skew at SS / FF
     - 28.4 / 28.7 ps
     - 28.4 / 28.7 ps
   * - worst slew at SS
     - 292 ps
     - 292.1 ps (u_merge/_0940_/B2)
   * - IR drop, VDD / VSS
     - 1.720% / 1.733%
     - 1.720% / 1.733%
   * - power
     - 181.8 mW
     - 181.8 mW
   * - flat setup at slow, func
     - -17.6 ps
     - +2.2 ps (u_band2/credit_q[2][2])
   * - flat hold at fast, func
     - +2.9 ps
     - +2.9 ps
   * - SLVT share, top cells
     - 5.54%
     - 5.57%

The two open items are unchanged. The wells item still counts 1,040
n-wells inside the four slices and none of the slices' taps, with signoff
1.6d, and stays a tool row. The latency goal (40 cycles) is a design miss
of the requirement's two lanes and one trace, described in its pending row.

The wells item was tried once more on this GDS after the machine's signoff
1.6d was installed again, with ``signoff run signoff/wpf_top.toml --only
lvs`` in a folder of its own (21 minutes). The item is unchanged::

    OPEN  lvs          6 of 7 items passed, 1289 s
            fail wells: 1040 n-wells reach no tap (fill every row): 280.098,207.93 um, ...
            note: traced to their pins, and not checked inside: wpf_slice

Own checks
----------

Run on this build, each alone: ``make flat-timing`` passes in both modes
at both corners (func: setup +2.2 ps at slow, hold +2.9 ps at fast;
shift: hold +2.9 ps at fast), so every port group of every slice instance
now meets flat setup at slow and flat hold at fast (the least: credits out
of u_slice2 +2.2 ps, cfg in of u_slice1 +19.4 ps). ``make
check-clock-levels`` passes (slices +24.5 to +28.7 ps after the top's mean
at slow). ``make check-ir-sum`` passes (1.999% VDD, 2.024% VSS against
2.5%). ``make check-slvt`` (6.67% chip, 5.57% top), ``make
check-channels`` (4.080 um), ``make pin-order`` (2,977 pins),
``make check-scan-inputs``, ``make check-wells`` (13,584 taps, 0 untapped
n-wells) and ``make xcheck`` pass. ``make scan-shift`` passes: the slice's
two chains, then all eleven chains of the top with the slice netlist in
place, 256 bits through each with no mismatch.

``make -j2 handoff HANDOFF_RUN=top_swap_1``, with the build folders given
as absolute paths, wrote 36 views in about 20 minutes and read each one
back, both modes at every corner at both levels (for example ``port delays
with a reference register: 6158, naming another: 0`` for the top in func
at fast). Its manifest names commit 0a7f90b with a clean tree.
