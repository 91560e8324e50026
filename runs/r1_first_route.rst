R1: first clock tree and route
==============================

Run R1 took the stitched database of run P3 (commit 350c812) into the clock tree and routing stages
(``make cts route``, ``flow/cts.tcl`` and ``flow/route.tcl``) on 8 threads. It reached the first pass of detailed
routing and was stopped there, so the ECO and final stages did not run. Every stage reads the slow (SS) and fast
(FF) libraries as two corners, with the one typical view of each fakeram at both. The stage scripts were committed
after the run, when ``flow/cts.tcl`` lost an obsolete ``-balance_levels`` flag and both scripts gained comments, so
``make`` repeats both stages.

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
set the insertion delay at up to 527 ps at the slow corner, and hold repair then stopped at its buffer cap::

    [INFO RSZ-0046] Found 9991 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10762 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The gates are now swapped to ICGx4 before the tree is built, and the hold margin is 5 ps. That cut the slowest
register to 444 ps and the hold endpoints to 7,672, but repair still needed 13,797 buffers (1,006 um2, 11.0% of the
cell area, against the limit of 10%) and left the refill data registers short::

    u_front.u_fill.rsp_data_q[33]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  341.40  290.18  -51.23 (VIOLATED)

The cause is the spread of the tree (about 380 to 444 ps at the registers and up to 516 ps at the macro clock
pins) under the 5% derates, which charge about a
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

The second global route with that change spent 33 minutes in its overflow passes and then started them again. It
drops the tree's double-spacing rule from one clock net at a time and repeats every pass after each::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clock_root11733_regs
    [INFO GRT-0102] Start extra iteration 1/20

It was stopped. The rule is now taken off every clock net before global routing, and the overflow passes are limited
to five. That route took 5 minutes 23 seconds and left an overflow of 10,972::

    M2              688961        269638           39.14%             6 /  0 / 2013
    M4              887108        308290           34.75%             5 /  0 / 2746
    M6              871306        445640           51.15%             6 /  0 / 6181
    Total          5297679       1640508           30.97%            19 /  6 / 10972

All of the remaining overflow is in the two 25 um columns from x 150 to 200 um, the centre macro column and the
merger below it, from the south edge to the top. Elsewhere the strip is clear. The cause is the floorplan, not a
setting. Every horizontal wire between the two halves of the strip crosses the centre column, where the tag and
target-table macros leave M6 alone above them and an 11.6 um channel below, while the pair predictor, tag compare,
merger and predecode are placed in the same columns.

============================  ============  ============  ============
global route                  first         second        third
============================  ============  ============  ============
adjustment M2, M3 / M4 to M7  0.25 / 0.25   0.25 / 0.05   0.25 / 0.05
clock double spacing          net by net    net by net    none
overflow passes               2             stopped       5
total overflow                57,852        n/a           10,972
============================  ============  ============  ============

Timing
------

Slack after the tree uses placement parasitics with the clock wires on M5, and after global routing the
global-route estimate. Both corners are read in one session, with 40 ps setup and 10 ps hold uncertainty, 5% derates and 10% on
the macros. Total negative slack is over both corners.

================  ===============  ===============  ===============  ===============  =============
stage             setup slow (ps)  setup fast (ps)  hold slow (ps)   hold fast (ps)   setup TNS (ps)
================  ===============  ===============  ===============  ===============  =============
tree, repaired    +24.9            +286.9           -29.4            -51.2            0
global route      -151.6           +198.8           -70.4            -69.3            -9,621
================  ===============  ===============  ===============  ===============  =============

After global routing the worst setup paths run from the data macros through the read crossbar
(``u_front.u_crossbar.rd_a_data[67]``) and into the macro bypass registers, the wires that the centre column
detours. The worst hold paths are scan links into the fetch queue's read pointer and the fill unit, which moved once
the clock nets lost their estimate on M5.

The tree's insertion delay at the slow corner runs from about 380 ps to 444 ps at the registers and 516 ps at the
latest macro clock pin. ``report_clock_skew`` gives 286 ps of setup skew for ``clk``, but that figure is measured to
the clock-gate pins, which sit about 250 ps ahead of their registers by design.

Detailed route
--------------

Detailed routing started from the third global route. Its first pass took 38 minutes and left 39,635 violations,
spread over every layer from M2 to M7::

    [INFO DRT-0199]   Number of violations = 39635.
    Short                0      1   3965    175   1058     27   2385     92    715    122   2389     19     68
    eolKeepOut           0      0   6354      0   1476      0   2878      0    863      0    741      0     78
    [INFO DRT-0267] cpu time = 04:48:41, elapsed time = 00:38:31, memory = 25728.73 (MB), peak = 26924.09 (MB)

At that rate the router could not have converged within the time left for the run, and it was stopped at the start
of its second pass. No routed database was written.

Results
-------

=====================================  ======================================================
item                                   R1
=====================================  ======================================================
clock tree stage                       6 min 40 s
global route stage                     6 min 53 s (global route alone 5 min 23 s)
detailed route                         stopped after the first pass (38 min 31 s)
cells after the tree                   61,612 (9,134 um2), 60% of the core with the macros
hold buffers after the tree            13,797 (1,006 um2, 11.0% of the cell area, limit 10%)
SLVT share after the tree              4.1% of cells (limit 28%)
global-route overflow                  10,972, all in the centre column
detailed-route violations              39,635 after the first pass
antenna violations                     0 at global route (the technology LEF has no rules)
=====================================  ======================================================

Open problems
-------------

The run leaves three problems, in the order in which they block the next one.

1. The centre column overflows. Every wire between the two halves of the strip crosses it, and the macros there
   leave one horizontal layer above them. The floorplan must give the crossing more room, for example by widening
   the channel between the two centre macro columns, or by moving part of the centre logic out from under it.
2. The tree spreads by about 65 ps over the registers and 135 ps to the macro clock pins at the slow corner, so hold
   repair needs more buffers than the 10% limit allows and still leaves the refill data registers 51 ps short at the
   fast corner.
3. Setup at global route is 152 ps short on the crossbar paths that detour round the centre column. It is expected
   to recover once the overflow is gone.

The ECO stage (``flow/eco.tcl``) and the final stage (``flow/final.tcl``, fill, GDS, netlists, parasitics, abstract
and timing views) have not run on a routed database. No GDS was streamed, and no sign-off check was run.
