slice_route_10: early leaves for the time_in registers (stopped at global route)
===============================================================================

The tree stage of commit cc188c8 was run on the scan database of clean_1,
first alone in a scratch checkout and then by ``make slice-views`` in the
release checkout (8 threads). The global route stage stopped, and the early
leaves were taken out again (8744fdc). No layout picture was made, because
the run ended before detailed routing.

Cause aimed at
--------------

In clean_1 the 48 time_now registers behind time_in miss sign-off's hold at
FF by up to 18.5 ps while meeting setup at SS with 11 to 57 ps. They hang on
the free-register branch, and at the tree stage no leaf of that branch lay
near their aim of 20 ps before the mean: every one was hung 1 to 13 ps after
it (clean_1 tree log, mean 308.4 ps)::

    port register time_now\[26\]$_DFF_P_ at 322.8 ps moved to clknet_leaf_39_clk_regs: 320.2 ps

The worst path has seven hold buffers (BUFx2 RVT) in front of its register,
each 12.5 ps at FF for 30 ps at SS, while one clock stage less costs the
setup side only about 1.3 times what it gains in hold. The attempt gave the
registers of each such leaf a leaf buffer of their own, fed from the tree
one level above their old leaf, with the buffer size (BUFx8, BUFx6f, BUFx4)
that brought their mean closest to the aim.

Result
------

At the tree stage the 16 new leaves put their registers 7 to 35 ps before
the mean, most within the 10 ps window around the aim::

    early leaf early_leaf_40164, 7 registers, BUFx4_ASAP7_75t_L 1 levels above clknet_leaf_63_clk_regs: 285.3 ps against 288.4
    early leaf early_leaf_40121, 8 registers, BUFx4_ASAP7_75t_L 1 levels above clknet_leaf_20_clk_regs: 279.5 ps against 288.4

On the global routes of the next stage the time_now registers read 302 to
337 ps against a mean of 311.8 ps, so 10 ps before to 26 ps after it, no
earlier than in clean_1. The leaves hang on the trunk nets of the third
level, whose drivers stand 30 to 100 um away (``early_leaf_40217`` at
x 11.4 um on ``clknet_3_2_0_clk_regs``, driven from x 110.1 um), over
unbuffered wire that the tree stage's estimate (clock wires at the M5
resistance) undercounts. The global route stage then made a second leaf
above each first one, which read 20 to 45 ps before the aim on its own
placement estimate, and it stopped in legalization::

    [WARNING DPL-0006] Site aligned check failed (12).
    [ERROR DPL-0033] detailed placement checks failed.

because the 12 buffers that it made were taken into the list of cells held
in place.

.. list-table::
   :header-rows: 1

   * - time_now registers
     - clean_1
     - slice_route_10
   * - tree stage, against the mean at slow
     - +1 to +13 ps
     - -35 to -7 ps
   * - global route, against the mean at slow
     - not logged
     - -10 to +26 ps

What follows
------------

The time_in hold miss stays a pending row. The early leaves are taken out,
and the slice is rebuilt from clean_1's tree (its databases and stamps were
put back, since the scripts of those stages are again the same as
clean_1's). A leaf that sits this far from the tree's trunk would need its
own repeater, which gives back the stage that it saves. The time_in hold
is left to the hold cells of the ECO stage (slice_eco_3).
