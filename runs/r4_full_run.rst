R4: the first full run to GDS and sign-off
==========================================

Run R4 took commit b4c499d (ECO stage of f616f52) from the floorplan through the tree, global and detailed
routing, the ECO stage, the final stage with GDS and the timing views, and then ran sign-off in all four modes
with ``--record``. The synthesized netlist of R3 was reused, since the synthesis inputs have not changed since the
RTL freeze (equal content stamp). Every stage ran on 12 threads. Its fixes against R3 were the denser M8 and M9
mesh (grid A of study I1), hold repair of the scan-shift paths between ``pclk`` and ``clk`` in the flow's own
timing, and slew repair in the ECO stage.

Tree
----

Hold repair after the tree inserted 4,474 buffers (R3: 3,593), the extra ones on the APB request paths that scan
shift times with both clocks in phase::

    cts: before repair
    worst slack min -212.55
    [INFO RSZ-0046] Found 1712 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4474 hold buffers.
    worst slack min -0.58

Route
-----

Global routing overflowed by 447 (R3: 557), 260 of it on M6, with +19.2 ps of setup slack and -95.0 ps of hold
slack on global-route parasitics. Detailed routing ran 15 passes (0 to 14) in 186 minutes and left 110 markers
(an earlier copy of this table listed 14 passes and left out pass 5; the counts below are read from the log):

=====  ========  =====  ========  =====  ========
pass   markers   pass   markers   pass   markers
=====  ========  =====  ========  =====  ========
0      27,341    5      1,154     10     446
1      8,581     6      905       11     312
2      8,071     7      772       12     215
3      2,473     8      650       13     136
4      1,612     9      556       14     110
=====  ========  =====  ========  =====  ========

ECO
---

The ECO stage did not finish, and the final stage ran on the routed database with the ECO's net renaming alone
(from a scratch script), so R4 departs from the committed flow at this point. The final stage and the two timing
views were then run by calling ``flow/final.tcl`` directly, since make would have started the ECO again. On the extracted route the worst setup slack was -89.6 ps (the ``ce_in`` pin of group 3's high macro), the worst
hold slack -99.7 ps and the setup TNS -1,460 ps. The ECO stage repaired 247 slew violations with 257 buffers,
the setup misses of 62 endpoints and the hold misses of 450 endpoints with 761 buffers, then routed the 1,925
changed nets and the marked ones again::

    [INFO RSZ-0038] Inserted 257 buffers in 247 nets.
    [INFO RSZ-0094] Found 62 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 761 hold buffers.
    eco: 1925 nets to route again

The stage's detailed route then read guides for every net (744,267, against 694,763 in the main route), ran
track assignment again and started a full pass over the block on top of the existing wires. Ten minutes in it
stood at 30% with 1,083,312 markers and 32 GB, and it was stopped::

    [INFO DRT-0157] Number of guides:     744267
    [INFO DRT-0181] Start track assignment.
        Completing 30% with 1083312 violations.

The likely cause is that the incremental global route in a fresh session had no routes of the untouched nets to
start from, so it routed them all again, and the detailed router then took every net as new. This was not proved. The same happened in a trial of the stage on R3's
route. The ECO stage must route only the changed nets, for example from the global-route guides that the route
stage writes, and it must be tried on a copy of a routed database before the next full run. The global router's
own project describes the same behaviour for an incremental route that starts from a database read from disk.
The simpler course is to repair slew, setup and hold on global-route parasitics inside the route stage, where the
global routes are still in memory and the incremental calls touch only the changed nets, and to keep the ECO
stage for the few misses that detailed routing leaves (R4 had -95.0 ps of hold at global route).
A trial of that repair on R4's tree database found 66 slew violations (108 buffers), 30 setup endpoints and 938
hold endpoints at global route; its hold repair had made no reported progress after 13 minutes and was stopped, so
the route stage was left unchanged.

Own checks on the final database
--------------------------------

``make own-checks CHECK_STAGE=final`` ran on the final database (with ``-o`` on it, so that make would not try the
ECO again). Scan shift passes on every chain, and the four-state simulation of the netlist fails::

    SCAN PASS all 16 chains, 903 shifts
    XPROP FAIL cycle 457: ... refill_req_valid x refill_req_id x ...
    XPROP FAIL 500 cycles with an unknown control output
    PASS vt share: SLVT is 3.7% of 52959 cells, at most 28%
    PASS utilization: 58.01% placed, 53.14% at the start, outline 3.0009:1
    PASS hold buffers: 4474 hold buffers, 326.2 of 8479.7 um2 of standard cells (3.85%), under 10%
    PASS clock tree: a tree on every clock, latency and skew read at both corners
    check_floorplan: passed

The same four-state failure appears on R4's stitched netlist, so it comes from the netlist and not from the
layout. Two refill outputs turn unknown at cycle 457 and stay so, while the RTL run of the same test passes. The
cause has not been traced. The clock check reads ``clk`` latency from 290.8 to 437.6 ps at the slow corner and from
177.5 to 285.6 ps at the fast one, on placement parasitics.

Sign-off
--------

Sign-off ran in full, in all four modes, with ``--record`` (``signoff run signoff/ifu.toml -j 11 --record``), on the
final database, GDS and netlists of R4. It took 35 minutes::

    SIGNOFF FAIL ifu (not signed off): 21 passed; failed: record; open: routing, ir, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The bench, coverage, mutants (the same four survivors), gate simulation of the synthesized and final netlists (24
of 24, MBIST included), equiv, rtl, structure, crossings, placement, macros, grid, power, parasitics, corners,
sdc, constrained and exceptions pass. The record item failed only because the pending list still held a row for
the missing ``runs/signoff.csv``, which this run wrote; the row is removed. The open items, each on the pending
list:

============  ==============================================================================================
check         R4
============  ==============================================================================================
slack         setup -89.6 ps at SS in func (55 endpoints) and capture (40), -47.5 ps in mbist (16); hold
              -99.7 ps at FF in func (361), shift and capture, -53.4 ps at SS in shift (56, from ``scan_in``)
electrical    850 pins over the 320 ps slew limit at SS in every mode, worst 802.7 ps
clocks        clock-pin slew up to 343.8 ps at TT on 119 of 11,437 pins (limit 60 ps); 22 of 947 ``clk``
              port registers up to 92.7 ps from the mean at SS (limit 62.5 ps)
ir            3.38% on ``VDD`` and 3.73% on ``VSS`` (limit 2.4%), at ``clkbuf_leaf_70`` (162.5, 67.2) um
routing       the router's 110 markers, at the macro pins near (137.5, 5 to 17) um and (107, 31) um
drc           M4 may not bend 28, M4.S.1 14, M4.S.2 2, V3.W.1 1, in 87 of 432 windows, all near x 137.5 um
lvs           12 shorts, VDD to VSS among them, at the same places
============  ==============================================================================================

The worst clock pin, ``u_front.u_predictor.pair[80]``, hangs on the leaf net ``clknet_leaf_13``, whose 24 sinks
and driver spread from x 37 to 114 um, across a macro column, although the tree was built with a cluster diameter
of 40 um. Why the leaf grew so wide has not been traced.

The power check counts 67.28 mW on the workload at TT, 49.38 mW of it in the macros (their Liberty clock energy
and the requirement's estimate). The shift-mode hold misses between ``pclk`` and ``clk`` of R3 (-225 ps over 214
endpoints) are gone; the shift misses left start at the ``scan_in`` ports. The IR figures equal study I1's grid A
within 0.03%. Every timing, power and drop figure rests on the typical-only SRAM views and is an estimate.

Not run or not judged in R4: the ECO stage to its end, and hence the slew, setup and hold repair on routed
wires; gate simulation of the final netlist beyond sign-off's own; antenna (no rules in the kit).
