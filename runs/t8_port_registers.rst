T8: port registers after the tree stage's moves
================================================

The tree stage of commit 0ed4fd5 ends 65.7 ps from the mean arrival of the ``clk`` port registers at SS, against
the limit of 62.5 ps, although its moves bring each group of port registers within 25 ps. Trial T8 ran the tree
stage on a copy of run R14's stitched database (3 threads, 3 minutes, 1.7 GB) to find the cause. Every figure here
rests on the placement estimate and the typical-only SRAM views, so it is an estimate.

Cause
-----

The stage moves a group's leaf buffer to an inner net when the group is every register on that buffer's net, and
otherwise gives the group a copy of the buffer. The test counted register loads only. One early port register
(-27.3 ps) hung alone on the level-4 trunk net ``clknet_4_2_0_clock_root10521_regs``, which also drives 17 leaf
buffers, so the stage took it for a whole group and moved ``clkbuf_4_2_0`` from ``clknet_3_1_0`` to its sibling
``clknet_4_3_0``. That put the whole subtree one buffer deeper. The group's own line reads 27.3 to 6.5 ps, but the
registers below the subtree went from about +8 ps to +62 to +66 ps. The clock path of the worst one before the
moves::

     3   18.8   27.2   23.4  279.1 ^ clkbuf_3_1_0_clock_root10521_regs/Y (BUFx12f_ASAP7_75t_L)
    18   66.8   82.5   48.0  327.1 ^ clkbuf_4_2_0_clock_root10521_regs/Y (BUFx12f_ASAP7_75t_L)
    24   20.8   31.8   50.1  377.2 ^ clkbuf_leaf_120_clock_root10521_regs/Y (BUFx12f_ASAP7_75t_L)
                33.9    4.4  381.6 ^ u_front.u_fill.refill_req_addr[25]$_DFFE_PP_/CLK

and after them::

     2   13.0   19.9   20.8  276.6 ^ clkbuf_3_1_0_clock_root10521_regs/Y
    14   63.8   79.1   42.4  319.0 ^ clkbuf_4_3_0_clock_root10521_regs/Y
    19   70.8   88.4   66.9  385.9 ^ clkbuf_4_2_0_clock_root10521_regs/Y
    24   20.8   31.9   51.7  437.6 ^ clkbuf_leaf_120_clock_root10521_regs/Y
                34.1    4.4  442.0 ^ u_front.u_fill.refill_req_addr[25]$_DFFE_PP_/CLK

The slew repair and legalisation that follow the moves changed none of these clock paths.

Fix
---

A group now moves its leaf buffer only when it is late and the buffer's only load, counting every load but the
tree's dummy loads. Any other group gets a copy. An early copy that leaves its leaf buffer without loads and finds
another inner net gives its registers back, and the leaf buffer takes that net, so that no buffer is left without
loads (commit 52bec0e).

=================================================  ==================================  ==================================
measure (tree stage, placement estimate)           before                              after
=================================================  ==================================  ==================================
port register worst, SS                            +65.7 ps (``refill_req_addr``)      +39.7 ps (``rsp_data_q[205]``)
port registers over 25 ps, SS                      232                                 71
port register worst, FF                            -30.6 ps                            +23.4 ps
port registers over 25 ps, FF                      49                                  0
groups moved, leaf buffers added                   44, 34                              33, 30
hold buffers inserted (endpoints)                  4,310 (1,745)                       4,142 (1,608)
worst clock-pin slew                               171.0 ps                            171.0 ps
``clk`` latency at SS                              304.3 to 442.9 ps                   304.3 to 415.3 ps
``clk`` latency at FF                              194.1 to 278.9 ps                   194.1 to 278.9 ps
setup before repair, hold after repair             +44.3, +2.7 ps                      +46.3, +4.4 ps
=================================================  ==================================  ==================================

Skew, hold and setup are the stage's own log lines. Slew and latency come from ``report_clock_latency`` and the pin
slews of each ``cts.odb``, with the stage's setup and no derate. The 171.0 ps slew is on the gated leaf of fetch
queue entry 3 and did not change.

Not checked
-----------

No global route, detailed route, ECO or sign-off ran on the new tree, so the figures are not confirmed on routed or
extracted parasitics, and R14 ran on the tree stage before the fix. The 71 registers between 25 and 40 ps at SS are
late leaves under ``clkbuf_4_6_0`` and ``clkbuf_4_5_0`` and were not worked on. Only R14's stitched database was
tried.
