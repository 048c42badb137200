slice_route_12: time_in paths in SLVT, a full route in the ECO, and sign-off
=============================================================================

The slice was routed again from the global route of slice_route_11 (the
time_in leaves and the time_in budget by corner), then taken through the
ECO, GDS, views and ``make slice-signoff`` at 8 threads. Hold passes at
sign-off for the first time, time_in included. Two small misses are left,
one setup path and the port window of two registers, and a trim stage for
them was written after this sign-off and then signed off (below): it
leaves one setup path at -0.6 ps.

.. image:: slice_route_12.png

The time_in window
------------------

The time_in paths run from the pin through the port buffer and hold
buffers to one time_now register each, and the budget gives them the
window between -60 ps (hold, at FF) and 500 ps (setup, at SS) after the
reference register. Read as sign-off reads them, one corner a session
(scratch on release_1's final database with sign-off's Liberty and
parasitics), time_now[26] met setup by 23.6 ps and missed hold by 19.7 ps,
and the two clock paths explain most of it::

    SS, setup: reference q[73] on a port queue gate at 354.0 ps (late derate),
               time_now[26] on clk_regs at 321.3 ps (early derate)
    FF, hold:  reference q[13] on a marked queue gate at 176.0 ps (early),
               time_now[26] on clk_regs at 217.5 ps (late)

The two references sit on other branches of the tree, so no part of the
clock path is common beyond the port and the 5% derates count in full on
about 340 ps at SS and 190 ps at FF. The data path had eight hold buffers,
most of them BUFx2 in RVT, 94.2 ps at FF and 230.8 ps at SS. From the
kit's tables at 10 ps slew and 1.4 fF, a BUFx2 is 1.83 times slower at SS
than at FF in RVT, 1.69 times in LVT and 1.61 times in SLVT, so each
picosecond of hold bought with RVT buffers costs the most setup. The
reverse threshold swap of slice_route_11 (SLVT to LVT to RVT) bought hold
at about 3.3 ps of setup a picosecond and is gone.

ECO: time_in paths in SLVT
--------------------------

Each time_in path now has all its cells moved to SLVT, and SLVT BUFx2 are
added right ahead of the register until hold at fast reaches 3 ps or the
next buffer would take setup at slow below 3 ps (flow/slice/time_in.tcl).
In scratch on release_1's routed database this left every time_in path with
setup of 6.1 ps or more and hold of 0.4 ps or more (279 cells swapped, 179
buffers). In this build's ECO::

    before: setup at slow -25.3 ps (total -645.1 ps), hold at fast -4.7 ps (total -60.3 ps), hold at slow 12.8 ps, slew violations 0
    time_in paths: 233 cells moved to SLVT
    time_in paths: 103 SLVT hold buffers added
    time_in paths in SLVT: setup at slow 10.3 ps (total 0.0 ps), hold at fast -2.3 ps (total -13.4 ps), ...
    hold repair: setup at slow 10.3 ps (total 0.0 ps), hold at fast 3.0 ps (total 0.0 ps), ...

Routing
-------

- Route stage: ``detailed_route`` now stops at its 40th iteration. It left
  two violations on M3, a short between the signal _25010_ and VDD at
  (51.2, 62.4) um and a spacing violation between _09857_ and VSS at
  (137.5, 45.9) um, each beside the M3 landing of a supply via stack.
  Three rounds of routing those two nets again went from 2 to 4 and 6
  reported violations (the same two, reported again each round), and the
  stage took 1 h 44 min.
- ECO, first attempt: the route of the 584 changed nets around all other
  wires stopped three times on a pin without an access point (DRT-1231, the
  SE pins of a staging register and of time_now[22]) and began again each
  time at 3,800 to 4,100 violations. Stopped.
- ECO, second attempt: the cells of the two violating nets were moved four
  sites away and every signal wire was routed again. The route was clean,
  but the incremental global route had given the moved cells' nets guides
  across 38 by 17 um: _25010_ went from 0.76 to 21.4 fF, and setup at slow
  to -270.5 ps on the path through it. Not kept.
- ECO, third attempt (this build): no cells moved; every signal wire
  removed and the whole slice routed again on its guides, 40 iterations at
  most. 0 violations, the two of the route stage included::

      router violations after the ECO: 0
      after: setup at slow -6.1 ps (total -6.1 ps), hold at fast 1.0 ps (total 0.0 ps), hold at slow 18.0 ps, slew violations 0

  The ECO keeps its routed repair whenever its route leaves no more
  violations than the route stage did.

The time_in paths after the ECO (stage, both corners by sign-off's
reference registers), worst first::

    endpoint                       setup slow    hold fast
    time_now[37]$_DFF_P_/D               -6.1         40.7
    time_now[43]$_DFF_P_/D               12.0         19.5
    time_now[34]$_DFF_P_/D               54.4          1.0
    time_now[32]$_DFF_P_/D               44.9          5.2

Sign-off
--------

``make slice-signoff`` (signoff 1.6d, -j 8, 14 minutes)::

    OPEN  slack        35 of 36 items passed, 159 s
        fail setup/func/SS: -0.016796 ns (at least 0), time_in[37] to time_now[37]$_DFF_P_/D; 1 of 25340 endpoints miss, by 0.0168 ns in all [open: ...]
    FAIL  clocks       9 of 10 items passed, 638 s
        fail port_skew/func/SS/clk: 0.041901 ns (at most 0.04165), time_now[9]$_DFF_P_/CLK at 0.2952, mean 0.3371; 2 of 1078 port registers over
    PASS  electrical, lvs, routing, drc, ir, power, mutants, gatesim, ...
    SIGNOFF FAIL wpf_slice (not signed off): 26 passed; failed: clocks; open: slack

.. list-table::
   :header-rows: 1

   * -
     - release_1
     - slice_route_12
   * - setup at SS
     - +10.5 ps
     - -16.8 ps on time_now[37] alone
   * - hold at FF (func), time_in included
     - -19.9 ps on 44 endpoints
     - +1.0 ps (met)
   * - port skew at SS
     - 30.1 ps
     - 41.9 ps against 41.65 ps, time_now[9] and one more register
   * - slew, DRC, LVS, routing
     - pass
     - pass
   * - static drop
     - 0.33% VDD, 0.29% VSS
     - 0.46% (limit 0.5%)
   * - power
     - 32.0 mW
     - 32.2 mW
   * - cell area, routed utilization
     - 8,336 um2, 61.6%
     - 8,353 um2, 61.7%
   * - SLVT (``make check-slvt``)
     - 6.86%
     - 7.36%

Sign-off reads time_now[37] 10.7 ps worse than the stage did. Its path
came out of the ECO's full route with 40.7 ps of hold to spare. The port
window is missed by the earliest time_in leaf, which the clock tree stage
aimed 20 ps before the mean and which the ECO's route of its clock wires
moved to 41.9 ps before it.

Trim stage
----------

A stage on the ECO's database (flow/slice/trim.tcl, make target
``slice-trim``) takes both misses at their cause:

- a time_in leaf whose earliest register lies more than 39 ps before the
  mean at slow moves to the next slower threshold flavour (time_in_leaf_5,
  BUFx8 LVT to RVT), which keeps its footprint and its wires;
- on a time_in path that misses setup, the SLVT hold buffer nearest the
  register comes out while hold keeps 10 ps (two buffers on time_now[37]:
  setup 12.0 ps and hold 1.0 ps over all time_in paths, before the new
  route).

Its first run routed the joined net alone around all other wires. That
route stopped four times on the SE pins of scan registers that the trim
had not touched (DRT-1231), and after their nets were taken up it stayed
at 214 violations. The stage now routes the whole slice again on its
guides, as the ECO does. That run ended with 0 violations, and sign-off
(``make slice-signoff``, 13 minutes) then read::

    OPEN  slack        35 of 36 items passed, 134 s
        fail setup/func/SS: -0.000583 ns (at least 0), time_in[43] to time_now[43]$_DFF_P_/D; 1 of 25340 endpoints miss, by 0.000583 ns in all [open: ...]
    FAIL  clocks       10 of 11 items passed, 740 s
        fail pending/*: nothing fails under the pending row wpf_slice:clocks: remove the row
    SIGNOFF FAIL wpf_slice (not signed off): 26 passed; failed: clocks; open: slack

.. list-table::
   :header-rows: 1

   * -
     - after the ECO
     - after the trim stage
   * - setup at SS (sign-off)
     - -16.8 ps, time_now[37]
     - -0.6 ps, time_now[43] alone
   * - hold at FF, func / shift (sign-off)
     - +1.0 ps / met
     - +1.3 ps / +2.2 ps
   * - port skew at SS
     - 41.9 ps
     - 37.3 ps (pass)
   * - time_now[43] setup / hold in the stage
     - +12.0 / +19.5 ps
     - -0.6 / +20.2 ps

Port skew now passes, so the clocks row is stale and is removed. The
trim's full route moved the other time_in paths as the ECO's did:
time_now[43] lost 12.6 ps of setup with no change to its cells. Each full
route of the slice moves every time_in path by several ps, so a path that
the ECO sizes to 3 ps of margin on one side can come out of the next route
on the wrong side. Note that the stage's log line for the slowed leaf
gives the arrival from before the swap as the new one too.

Swap stage and sign-off PASS
----------------------------

A swap stage on the trimmed database (flow/slice/swap.tcl, ``make
slice-swap``, swapped.odb) changes threshold flavours only. Every flavour
of an ASAP7 cell has the same footprint and pin shapes, so no wire moves
and the stage reads the parasitics that sign-off reads. The capture
register of each time_in path with less than 3 ps of setup at slow moves to
SLVT, which has a shorter setup time; a swap is undone where hold on any
pin of the register (data, scan input, and the paths from its output)
would fall below 8 ps, or below what it was, in the main or shift mode.
In scratch first, with sign-off's Liberty and SS and FF parasitics of this
run, time_now[43] went from -0.58 to +2.80 ps of setup, with its data
hold at FF +22.2 ps and its output's hold to time_now[45]/SI +13.3 ps.
The stage's report (reports/swap.rpt)::

    time_now[1]  SDFHx1 L  -> SL setup 1.5 -> 1.7 hold func 19.4 -> 14.6 shift 19.4 -> 14.6 kept
    time_now[23] SDFHx1 L  -> SL setup 0.3 -> 4.1 hold func 17.7 -> 13.1 shift 17.7 -> 13.1 kept
    time_now[28] SDFHx2 R  -> SL setup 2.8 -> 8.0 hold func 10.4 -> -3.9 shift 10.4 -> -3.9 undone
    time_now[43] SDFHx2 L  -> SL setup -0.6 -> 2.8 hold func 17.2 -> 13.3 shift 17.2 -> 13.3 kept

Then final, GDS, extraction, views and ``make slice-signoff`` (signoff
1.6d, -j 4, 20 minutes), with the slack pending row removed::

    PASS  slack        36 of 36 items passed, 433 s
    PASS  clocks       10 of 10 items passed, 869 s
    PASS  ir           2 of 2 items passed, 947 s
    PASS  drc          3 of 3 items passed, 1201 s
    PASS  mutants      2 of 2 items passed, 1394 s
    SIGNOFF PASS wpf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item (sign-off)
     - after the trim stage
     - after the swap stage
   * - setup at SS
     - -0.6 ps, time_now[43]
     - +1.7 ps, time_now[1]
   * - hold at FF, func / shift
     - +1.3 / +2.2 ps
     - +1.3 ps (time_now[34]) / +2.2 ps
   * - port skew at SS / TT / FF
     - 37.3 ps / - / -
     - 37.3 / 27.2 / 20.9 ps (limit 41.65)
   * - IR drop VDD / VSS
     - 0.46%
     - 0.439% / 0.458%
   * - power (TT, workload)
     - 32.2 mW
     - 32.2 mW (macros 19.1 mW)
   * - cell area
     - 8,353 um2
     - 8,353.1 um2

What failed or went unchecked
-----------------------------

- The time_in paths are sized for 3 ps of hold and then routed again in
  full, which moves them by several ps. The swap stage closed the last
  setup path without a route, but the margins are thin: setup +1.7 ps at
  SS and hold +1.3 ps at FF, both on time_in paths. Sizing them for the
  middle of their window (10 to 40 ps wide after the ECO), or making a
  route of the changed nets alone work, is still open.
- One clock buffer of the tree stage, time_in_leaf_1, drives nothing: the
  port register step of the global route stage moved its registers to
  other leaves and left it in place.
- A top build on the views after the trim stage (top_route_13) reached its
  ECO and was stopped, since the trim changed the views again. The top on
  the views after the swap stage is run top_route_14.
