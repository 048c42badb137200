Slice clock tree, chains grouped by clock gate
==============================================

The first tree of ``wpf_slice`` (run slice_cts_1, ``make slice-cts`` at
91c8823, 8 threads) needed far more hold repair than the design can carry.
We rebuilt the same placement from its stamps in this session (placement
figures repeated exactly: -16.4 ps, 52% utilization) and read the tree
before repair.

.. image:: slice_groute_2.png
   :width: 600

The picture is the slice after the tree of run slice_cts_3 and its hold
repair.

Diagnosis
---------

The tree builder balances the branch below each of the 119 clock gates on
its own. Measured at each register's mean arrival (slow corner), the group
means range from 279 ps to 332 ps, the ungated registers spread from 292 ps
to 349 ps, and the log data behind ``u_fifo.u_data.u_gate`` from 250 ps to
311 ps::

    123   279.1  274.7  281.6  g_port[2].u_queue.g_entry[2].u_entry.u_gate.u_icg
    256   299.1  250.5  310.9  u_fifo.u_data.u_gate.u_icg
    1330  319.1  292.1  349.3  (no clock gate)
    64    332.2  331.8  332.7  g_port[3].u_queue.g_prior[0].u_prior.u_gate.u_icg

The scan chains had been stitched by location alone, so consecutive flops
often sat on different branches. Of the 14,788 hold buffers that the stage
inserted, 8,551 drove a scan-in pin, 779 a data pin, and most of the rest a
macro input. The macros hung two levels above the register leaves were
clocked 18 to 37 ps after the registers' mean, which adds to their 50 ps of
input hold. Two other settings of the tree builder were tried on the same
placement and left the spread as it was (``-balance_levels``: 132 to 358 ps,
hold TNS -45.8 ns) or wider (``-no_insertion_delay``: 104 to 400 ps, hold TNS
-170.9 ns).

Fix
---

- The chains now keep the flops of each clock gate together, ordered as a
  snake inside the group, with the groups taken as a snake by their centres
  (``flow/slice/scan.tcl``). A shift path then crosses branches about 120
  times, once per group.
- The macros hang three levels above the register leaves
  (``flow/slice/cts.tcl``). The banks are now clocked 285 to 317 ps and the
  log macros 302 to 306 ps, against a register mean of 309.6 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - hold endpoints before repair
     - hold TNS before repair (ps)
     - hold buffers
     - setup WNS after repair (ps)
     - hold WNS after repair (ps)
     - utilization
   * - slice_cts_1
     - 9,852
     - -52,790
     - 14,788
     - -59.1
     - -13.4
     - 65%
   * - slice_cts_2
     - 1,372
     - -28,651
     - 4,105
     - -5.2
     - +9.3
     - 61%
   * - slice_cts_3
     - 1,453
     - -26,401
     - 4,014
     - -4.8
     - +9.4
     - 61%

Lines from ``build/wpf_slice/logs/cts.log`` (slice_cts_2)::

    [INFO RSZ-0046] Found 1372 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4105 hold buffers.
    worst slack max -5.2
    tns max -12.9
    worst slack min 9.3
    Design area 12071 um^2 61% utilization.

Global route of slice_cts_2 (slice_groute_1) showed clock branches below the
clock gates whose wires had not been buffered: a BUFx12 driving 53.4 fF took
139.2 ps to the next buffer at the fast corner, where its sibling took 33 ps,
so hold fell to -90.7 ps (TNS -10,045 ps) and setup to -338.6 ps before
repair. Run slice_cts_3 gives the tree builder a buffer distance of 40 um and
is otherwise the same. It was made by ``flow/slice/cts.tcl`` at 3 threads in
a scratch folder and taken as the stage's database, where make runs it at 8.
Before repair on its global routes, hold was -66.8 ps (TNS -1,649 ps) and
setup -223.6 ps; after repair, -18.5 ps and -34.9 ps. The worst remaining
clock wire still takes 109 ps below ``u_staging.g_slot[1]``'s gate, whose
registers spread over the slice.

Timing here uses placement parasitics. The macros' figures rest on their
typical views and are estimates. The report of skew between the clock
gates' own pins and the registers (243 ps setup skew) counts the gates'
clock pins, which sit high in the tree by design.
