Slice detailed route and first sign-off run
===========================================

We routed the slice from the global route of slice_groute_3 (``make
slice-final``, 8 threads), streamed it, wrote its views one corner a
session, and ran the whole sign-off on it (``make slice-signoff``).

.. image:: slice_route_1.png
   :width: 600

Route
-----

The detailed route ran 53 minutes and ended clean::

    [INFO DRT-0199]   Number of violations = 38147.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 1.         (iterations 21 to 42)
    [INFO DRT-0199]   Number of violations = 0.         (iteration 43)

The first attempt reached the same point and was lost: the stage placed
fillers before it saved, and ``filler_placement`` stopped on the LVT rows
(``DPL-0050 No fillers found for LVTN``) with only the RVT fillers named.
Fill now runs in the final stage with the fillers of all three flavours
(197,564 placed), after the routed database is saved. The stream then
stopped on the output name (``Cannot determine format from filename``,
``final.gds.partial``), and now writes ``final.partial.gds``.

Sign-off
--------

The first run gave ``SIGNOFF FAIL`` with 21 checks passed. DRC (45 of 225
windows, no marker outside the classes that stock blocks break), LVS,
equivalence, crossings, the gate-level bench, mutants (90%, control 80%),
coverage (100% lines, 98.6% branches) and routing passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and next step
   * - slack
     - setup -58.4 ps (426 endpoints), output -29.4 ps on ``log_data``,
       hold -11.6 ps at FF (13 endpoints)
     - one lookup valid bit drives the marked lane; the ECO below
   * - electrical
     - 168 pins over 320 ps at SS, worst 431 ps on scan inputs
     - long scan hops between clock-gate groups; the ECO below
   * - clocks
     - ``u_fifo.u_data.q[182]`` 66.9 ps before the mean; 16 clock pins at
       69.8 ps (TT, limit 60)
     - one log output register on an early branch; not yet repaired
   * - ir
     - 1.73% VDD, 1.54% VSS at the log register files (limit 0.5%)
     - the register files draw 69 of the 83 mW; the grid over them needs
       more straps
   * - structure
     - ``hit_entry[3]`` and ``hit_entry[7]`` constant
     - four bits a lane for up to ten entries, six built; now under
       ``[[allow]]``
   * - routing, record
     - a pending row with nothing under it; no row in ``runs/signoff.csv``
     - the row is removed, and sign-off runs with ``--record``

.. list-table::
   :header-rows: 1

   * - figure
     - slice_groute_3
     - slice_route_1 (sign-off)
   * - setup, SS (ps)
     - -29.4
     - -58.4
   * - hold, FF (ps)
     - -6.3
     - -11.6
   * - router violations
     - not routed
     - 0
   * - area
     - 12,189 um2, 62%
     - 12,189 um2, 61.8%
   * - clock latency, SS (ps)
     - not reported
     - 334.6 mean at the registers

ECO
---

``flow/slice/eco.tcl`` repairs the routed database on its own extracted
parasitics: repair_design, setup and hold repair without buffer removal,
legalization within 20 um, and a new route of the nets whose instances
changed inside an incremental global route. A scratch run at 4 threads
(the stage is written for 8) gave::

    [INFO RSZ-0038] Inserted 41 buffers in 40 nets.
        final | ... |    0.029 | ... | g_port\[1\].u_queue.input_prior\[30\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 67 hold buffers.
    nets to route again: 1394

that is setup +0.03 ps and hold +5.0 ps on the routed parasitics before the
new route. With only the wires of the changed nets removed, the detailed
route stopped at its start with broken connectivity in 3,996 nets
(``checkConnectivity break``). The stage now removes every signal wire and
routes again from the updated guides. That run (8 threads) fell from 11,721
violations at its third iteration to 2 by its 46th, and was stopped
unfinished at its 48th. The stage is not yet part of ``make``, and the top
was built on the views of the unrepaired slice.

Not run: the ECO's route to the end, and sign-off on an ECO database.
