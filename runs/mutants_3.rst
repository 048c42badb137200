Mutation runs after the reset and credit rotation changes
=========================================================

The RTL changed in two places: the output ports now open only after the
region resets release, and a held log credit ration starts after the last
port served. The bench gained ``reset_short`` and ``log_share``, and the
``latency`` run now covers bursts. We ran the mutation check of both levels
on the changed RTL (``signoff run CONFIG --only
lock,design,bench,coverage,mutants -j 4``, build folders
``wpf_top.mutants`` and ``wpf_slice.mutants``).

.. list-table::
   :header-rows: 1

   * - level and bench
     - bench runs
     - all
     - control
     - survivors
   * - top, ``log_share`` checking shares only
     - 15 pass
     - 28 of 30 (1 proved equivalent, 1 set aside)
     - 18 of 20 (1 set aside)
     - 28, 29, 102, 107
   * - top, ``log_share`` checking the order of returns
     - 15 pass
     - 29 of 30 (1 proved equivalent, 1 set aside)
     - 18 of 20 (1 set aside)
     - 28, 102, 107
   * - slice, ``log_share`` checking the order of returns
     - 14 pass
     - 28 of 30 (3 set aside and redrawn)
     - 17 of 20
     - 4, 24, 91, 93, 106

The bars are 85% for all and 70% for control. The top's coverage is 99.4%
of lines and 98.4% of branches.

New survivor
------------

*Top 29.* Bit 0 of the port after the last one served is stuck at 0 in one
unrolled step of the ration in ``u_slice1``. The shares stay even, so the
first form of ``log_share``, which checked shares and waiting times, passed.
``log_share`` now adds four rounds in which only some ports of each slice
offer ({0,2}, {0,1}, {2,3} and {0,2,3}, rotated over the slices), half of
their events unmarked reads so that some rations serve several ports. With
every waiting port's band counter empty, a credit returned at edge g gives
one transfer at edge g+2, so the transfer order shows the return order, and
the returns at each edge must start at the port after the last one served.
The mutation written by hand at each of loop offsets 1, 2 and 3 fails the
new check (31 to 46 edges out of rotation) and passed the old one. In the
second top run the mutant is caught by ``log_share``.

Survivors that were there before
--------------------------------

The mutant numbers moved with the RTL change. Each survivor below is the
same mutation as one argued in the earlier mutation record (runs
mutants_2), and its argument there still holds for the changed RTL. The
line numbers cited there are those of the RTL of that record.

- slice 4: ``available[6]`` stuck at 0 (there slice 3). The argument counts
  held credits and places, and does not depend on the port order of the
  ration.
- slice 24: ``fifo_count != 0`` stuck at 1 in the FIFO's pop (there slice 22).
- slice 91 and 106: ``staging_room != 0`` and ``fifo_count < FIFO_DEPTH``
  stuck at 1 (there 91 and 105).
- slice 93: ``input_valid`` stuck at 1 in ``head_valid``.
- top 28: timestamp bit 44 (there top 27), out of reach.
- top 102: ``state == BUSY`` stuck at 1 in ``finish`` (there top 101).
- top 107: ``spine_reset_n`` inverted in the merge count's reset (there top
  105). The ports still stay closed for the 256 cycles of clearing, which
  the argument needs.

The earlier record's paragraph on slice 100 (rotation turned backwards) no
longer applies: the specification now fixes the rotation as starting after
the last port served, ``log_share`` checks that order, and the full-log
starvation it describes is gone from the design (``log_share`` in every
bench run). No mutant of this draw turns the rotation backwards.

Not run: the gate-level bench and coverage of the slice's draw beyond the
run above; they run again in sign-off.
