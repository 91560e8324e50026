R1: first clock tree and route
==============================

Run R1 took the stitched database of run P3 (commit 350c812) through the clock tree, global and detailed routing,
the routed ECO and the final stage (``make cts route eco final views``) on 8 threads. The stages are
``flow/cts.tcl``, ``flow/route.tcl``, ``flow/eco.tcl`` and ``flow/final.tcl``. Every stage reads the slow (SS)
and fast (FF) libraries as two corners, with the one typical view of each fakeram at both.

Clock tree
----------

The tree is driven from a BUFx24 root placed at the centre of the strip, 58 um below the ``clk`` pin. Below it the
builder made one tree of BUFx12f (LVT) for the registers and one for the 32 clock gates, and balanced them with 61
delay buffers against the gates' own subtrees. Wires were estimated on M5. The 14 macro clock pins were taken off the
clock net before the tree and then joined to the nearest ungated leaf net, 6 to 28 um from its buffer.

Two faults were found on the way.

The mode's SDC was first read before the tree and again after it in the same session. The second reading gave a
worst slack that a fresh session on the same database did not confirm::

    cts: before repair
    worst slack max -2676.88
    [INFO RSZ-0094] Found 12693 endpoints with setup violations.

A fresh session that read the same SDC once, or twice, reported -82.9 ps on that database. The tree is therefore
built against the three bare clocks, and the SDC, with its port budgets, is read once the tree exists.

The first tree used the library's ICGx1 at every gate. The gate's slow edge at the top of each 382-register subtree
set the insertion delay at 470 to 530 ps at the slow corner, and hold repair then stopped at its buffer cap::

    [INFO RSZ-0046] Found 9991 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10762 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The gates are now swapped to ICGx4 before the tree is built, and the hold margin is 5 ps. That cut the slowest
register to 444 ps and the hold endpoints to 7,672, but repair still needed 13,797 buffers (1,006 um2, 11.0% of the
cell area, against the limit of 10%) and left the refill data registers short::

    u_front.u_fill.rsp_data_q[33]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  341.40  290.18  -51.23 (VIOLATED)

The cause is the spread of the tree (registers from about 380 to 515 ps) under the 5% derates, which charge about a
tenth of the unshared insertion delay to every hold path. Input ports count from the register nearest the mean
arrival, so a port register at the late end of the spread misses hold by that distance, and scan links between
leaves that part near the root miss by the derate. A tree with less spread is the fix, and it was not reached in
this run.

Global route
------------

The first global route, with the platform's flat adjustment of 0.25 on M2 to M7, left a total overflow of 57,852,
almost all of it horizontal::

    M2              688961        311471           45.21%             7 /  0 / 6655
    M4              720853        301029           41.76%             6 /  0 / 19237
    M6              672716        408155           60.67%            10 /  0 / 31751
    M7              679780         32537            4.79%             1 /  4 / 37

The overflow lies over the centre column (x 150 to 200 um) at every height. The macro columns block M1 to M4, so
wires that cross them along the strip have M6 alone, while M5 and M7 carry little. The adjustment, which keeps
tracks free for pin access, is now applied to M2 and M3 only, with 0.05 on M4 to M7.
