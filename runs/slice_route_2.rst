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

The detailed route was still running when this record was written. The
slice views, GDS and sign-off of slice_route_1 remain the current ones, and
none of the fixes above has been through the detailed router or sign-off
yet. The 45 port registers moved on the global routes were judged against
the mean of the global-route arrivals, and their new leaf nets were not
repaired again.

Not run: detailed route to the end, views, sign-off.
