Second slice build
==================

We rebuilt the slice from synthesis (``make slice-final slice-views``, 8
threads) on the rebudgeted constraints of port_budget_1, with the fixes
that slice_route_1 and top_route_1 called for.

Changes
-------

- The four modules with assertions check only after a first reset. In the
  top's gate-level bench the slice reset comes from a top register that can
  start high, and the checks fired at time 0.
- Each constant output port gets a tie cell of its own (``hit_entry[3]``
  and ``hit_entry[7]`` shared one, four shorts in the top's LVS). The scan
  stage removes the tie of ``scan_out`` with its old net.
- The log macros get M5 straps every 1.08 um, tied to the M6 straps, for
  the 1.73% drop there.
- The clock tree uses clusters of 12 sinks within 30 um (16 clock pins
  at 69.8 ps of slew at TT). Delay buffers ahead of the free registers'
  subtree are taken out while that narrows the gap to the gated branches
  (one of three went). Port registers more than 30 ps from the mean are
  hung on a nearby leaf of the same clock root, after the tree and again
  on the global routes.
- Repair at global route keeps margins of 20% slew, 25 ps setup and
  20 ps hold.

Attempts
--------

The first attempt stopped in the clock tree stage, in ``repair_design``
right after a port register had moved::

    port registers moved to another leaf: 1
    [ERROR EST-0104] inconsistent parasitics state

Parasitics are now estimated after the move. The second stopped at the
first global route, which kept 25% of the tracks::

    Total          2268362       1086502           47.90%            15 /  6 / 176
    [ERROR GRT-0116] Global routing finished with congestion.

With that route allowed to end congested, the repairs started from
-575 ps on 1,281 endpoints, because a few nets around the marked lanes
had taken detours of about 500 ps (one 491 ps wire into an OR5 on
``u_space.credit_held``). We stopped it, and both routes now keep 15%. The
first route then ended clean at -73.9 ps, and the repairs reached +25.2 ps
of setup against their margin. The second route ended with 18,288 overflow. The log showed a detailed
placement of 52,634 cells with 9% more wirelength and 8,080 more routed nets
than the first route::

    total displacement      50808.4 u
    delta HPWL                    9 %
    [INFO GRT-0014] Routed nets: 53099          (45019 in the first route)
    Total          2535023       1202234           47.42%            148 / 57 / 18288

We first took that for the placer moving every cell, and locked the
unchanged cells during legalization. The second route of that run again
spent its extra iterations on overflow, and we stopped it. A diagnostic run
of the same repairs on the saved clock tree database then counted the
cells after each step::

    DIAG repair_design: new 98 resized 12 moved 0
    DIAG setup: new 129 resized 682 moved 0
    DIAG hold: new 8080 resized 682 moved 0
    DIAG legalized: new 8080 resized 682 moved 169

At a 20 ps margin, 8,380 endpoints fell inside it, and the hold repair
added 7,951 cells while its log reported 106 hold buffers (RSZ-0064). Those
cells are the extra nets. The hold margin at global route is back to 10 ps,
as in slice_route_1, and the lock stays.

Result
------

With that setting the global route stage ended clean::

    [INFO RSZ-0032] Inserted 1 hold buffers.
    legalized with 43872 cells locked
    port registers moved to another leaf: 45
    Total          2535013        996727           39.32%             0 /  0 /  0
    worst slack max -20.7
    worst slack min -13.9

.. list-table::
   :header-rows: 1

   * - figure
     - slice_groute_3 (slice_route_1's)
     - slice_route_2
   * - setup at global route, SS (ps)
     - -29.4
     - -20.7 (TNS -54.5)
   * - hold at global route, FF (ps)
     - -6.3
     - -13.9 (TNS -191.6)
   * - overflow
     - 0
     - 0
   * - area
     - 12,189 um2, 62% (routed)
     - 12,036 um2, 61%

The detailed route then ended clean in 30.5 minutes (14 iterations), and
the final stage, the stream, the views (one corner a session) and the
sign-off run followed (``make slice-signoff``).

.. image:: slice_route_2.png
   :width: 600

Sign-off
--------

``SIGNOFF FAIL`` with 22 checks passed: DRC, LVS, equivalence, RTL,
crossings, the gate-level bench (16 of 16), mutants, coverage, routing,
grid and power among them. Structure failed on one port::

    fail drivers: 1 nets with drivers that can fight ...: hit_entry[3]

The constant port had moved to a new net with its own tie cell, while the
old tie cell kept the net named ``hit_entry[3]``, so the written netlist
drove the port twice (fixed in 1369d7a, not rebuilt).

.. list-table::
   :header-rows: 1

   * - check
     - slice_route_1
     - slice_route_2
   * - setup, SS
     - -58.4 ps, 426 endpoints
     - -30.6 ps, 39 endpoints (marked lane to hit write)
   * - output setup, SS
     - -29.4 ps before the rebudget
     - -72.0 ps, 3 log_data endpoints
   * - hold, FF
     - -11.6 ps (-61.6 on the rebudgeted constraints)
     - -29.0 ps, 65 endpoints, most at time_in
   * - slew over 320 ps, SS
     - 168 pins, worst 431 ps
     - 62 pins, worst 529 ps (a port queue SI)
   * - port skew
     - one register 66.9 ps early
     - passes
   * - clock pin slew, TT
     - 69.8 ps, 16 pins
     - 71.2 ps, 19 pins
   * - IR drop
     - 1.73% VDD, 1.54% VSS at the log macros
     - 1.00% VDD, 0.94% VSS at the bank clock buffers by the north edge
   * - area
     - 12,189 um2, 61.8%
     - 12,036 um2, 61%

The smaller clock clusters did not bring the clock pin slew under 60 ps,
and the worst drop moved from the log macros to the bank clock buffers by
the north edge (``clkbuf_macro_10`` at 96.5, 141.75 um), which we have not
yet looked into.

Not run: the top on these views (top_route_2 was laid out on the estimate
views of this build's clock tree database and streamed with slice_route_1).
