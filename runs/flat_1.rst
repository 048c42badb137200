flat_1: flat timing read the top's parasitics only in part
==========================================================

``scripts/flat_timing.tcl`` was run again on the sign-off runs of clean_1
(slice) and top_route_9 (top), first as in clean_1 and then with the fixes
of this record, at both corners in both modes (``sta``, one session each).

Cause
-----

signoff writes the top's SPEF with ``|`` as the divider, and the flat names
of the top hold ``/`` (``u_transport0/net14136``), which the top netlist
keeps as escaped identifiers. The script switched the session's divider to
the file's before each read, so the reader looked those names up as plain
ones and found none. The session warned and went on::

    Warning 1650: build/signoff/wpf_top/parasitics/FF.spef line 3688279, net u_transport0/net14136 not found.

313,269 such lines at FF in clean_1, and 73,458 more for instance pins, so
most nets of the top were timed without wires. With the divider left to
the reader, which takes it from the file's header, no line is left unread,
and the only drivers without parasitics are the 3,470 dummy loads of the
clock trees, which drive nothing.

A second difference was found on the way. The top's port budgets count from
the register nearest the mean clock arrival, and flat that mean takes in the
slices' 49,000 registers. At slow the reference moved to
``u_slice0/u_marked.u_lane0.q[79]``, 45 ps later than the top's own, and a
tap input then missed setup by 11.5 ps against a budget that the top does
not have. The port budgets of the flat run now count from the register
that the top's sign-off picked at that mode and corner, read from its
effective constraints (``u_transport0/tap_addr[30]`` at slow,
``u_transport3/tap_addr[77]`` at fast).

Fix
---

- The SPEF files are read with the divider of their own header.
- Every driver with loads must have parasitics, in full: the check fails
  otherwise, with the count.
- The top's ``at_mean_arrival`` calls are replaced by the reference
  register of the top's sign-off, and the check fails when that register
  is missing from the effective constraints or from the flat netlist. The
  clock level check, which reads no port budget and runs in the top's ECO
  stage before any sign-off, keeps the SDC as it is.

Result
------

.. list-table::
   :header-rows: 1

   * - flat, clean_1 with top_route_9
     - as in clean_1
     - fixed
   * - func setup, slow
     - -7.4 ps
     - -2.3 ps (1 endpoint, ``u_slice2`` clear_done to ``u_band2/ready_q[2]``)
   * - func hold, slow
     - -32.4 ps
     - +9.6 ps
   * - func hold, fast
     - -48.5 ps
     - -4.8 ps (total -68.3 ps, inside the slices)
   * - shift hold, fast
     - -48.5 ps
     - -4.8 ps
   * - cfg inputs of u_slice1 and u_slice2, hold at fast
     - -29.8 and -21.2 ps
     - +2.6 and +18.3 ps

The hold miss left is inside each slice, from a port queue's input register
to its entry (``g_port[1].u_queue.input_wdata[0]`` to
``g_entry[0].u_entry.q[40]``), which the slice alone passes. Flat, the slice's
clock pin is driven from the top's feed with a slower edge, and the two
branches of that path part at the pin, so the difference of their first
buffers is not credited. The slice's ECO stage now keeps 6 ps of hold for
this (slice_eco_3). The setup miss is a slice output (``clear_done``) that
crosses the top to the band; the top's sign-off meets it on the slice's
timing view.

Seen to fail
------------

With the old divider switch put back into a scratch copy of the fixed
script, the annotation check fails at once on the same inputs (fast
corner, exit status 1)::

    FAIL: 50827 drivers with loads lack parasitics in full or in part (19635 unannotated and 11177 partially annotated drivers reported)
