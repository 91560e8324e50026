R6: third full run, grid C, the ECO without the global-route estimate
=====================================================================

Run R6 took commit 4f2709a from the floorplan through the tree, global and detailed routing, the ECO and
the final stage, on 14 threads; the synthesized netlist of R5 (same RTL and synthesis inputs, equal content stamp)
was reused. Its changes against R5:

- Grid C of study I1: M5 straps back at 0.12 um (R5: 0.216 um); M7 straps of 1.088 um and M8 and M9 pairs of
  2 um every 7.14 um as in R5.
- Tree: leaves are split only where their sinks span more than 60 um in width plus height (R5: 40 um).
- The route stage no longer estimates parasitics from the global route; that report reads ``grt.odb`` in a
  session of its own (``flow/grt_report.tcl``, ``make grt-report``).
- The router stops after pass 8 (R5: 11); the ECO's slew and setup repairs are caught, so a stop there leaves the
  changes made so far to be legalised and routed.

Why R5's ECO stopped
--------------------

R5's route stage had called ``estimate_parasitics -global_routing`` for its global-route report. From then on the
estimator tracks net changes, and after the ECO moved 60 registers between clock leaves, its first repair
refused to start::

    [ERROR EST-0104] inconsistent parasitics state

A trial on R5's tree database (2 threads) reproduced it: ``estimate_parasitics -placement``, one register's clock
pin moved to another leaf, then ``repair_design`` stopped with EST-0104. Setting the parasitics source to
``detailed_routing`` after the estimate did not help; with no estimate in the session, the same move and repair
ran. The global-route report now runs in a session of its own, and read R5's ``grt.odb`` at the same
-36.35 ps of setup slack as the in-session report.

Tree
----

With the 60 um threshold the tree split 18 leaves with 19 leaf-buffer copies (R5: 235 and 354), and hold repair
inserted 4,944 buffers (R5: 5,529, R4: 4,474)::

    cts: 18 wide leaves split, 19 leaf buffers added
    [INFO RSZ-0046] Found 1696 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4944 hold buffers.
    worst slack max 57.77
    worst slack min 4.14

Global route
------------

Global routing overflowed by 909 (R5: 917, R4: 447): 453 on M6, 243 on M2 and 199 on M4, against 260, 47 and
123 in R4. The global-route report, now from its own session on ``grt.odb``, read -74.7 ps of setup slack (R5:
-36.4), -26.9 ps of hold slack and -1,366.9 ps of setup TNS, with the target table's bypass registers at the bottom. So M5's width was not the cause of R5's increase. Global routes of the stitched databases alone (no
tree, same layer settings, 2 threads) show that the increase is already there after placement: 604 in R6 against
335 in R4, 241 of it in the band x 120 to 160 um, y 0 to 30 um below the centre macro column (R4: 73). That band
holds more registers in R6 (996 against 838 at the tree stage: 124 of the fill unit's against 45, 206 of the tag
unit's against 154); its cell area is 937 um2 against 908, at about 42% of the band, so the overflow there is wiring
across and into the band rather than cell density.

Trial T1 put a partial placement blockage of 40% over that band for global placement alone (it stopped the detailed
placer when kept). Its stitched database overflowed by 1,705 in the same global route, worse everywhere, with
387 in x 80 to 120 um, y 30 to 60 um, where the cells pushed out of the band went. The blockage is not used.

Trial T2 placed R6's netlist on grid B of study I1 (M7 straps of 0.544 um as in R4, M5 as in R6): 618 of overflow in
the same global route of the stitched database, 306 of it in the band. The grid is therefore not the cause of
the increase over R4 either. Between R4 and R6 the placement stages' inputs differ only in the synthesized
netlist (the reset ``pair`` register, 46,317 cells against 46,240) and in the M8 and M9 mesh, which carries no
signal wires and which placement does not read, so the change of placement
came with the new netlist; which registers moved into the band and why was not traced further.

Detailed route
--------------

The router ran passes 0 to 8 in 134 minutes (R5: passes 0 to 11 in 209) and left 1,073 markers. It converged
faster than R5 up to pass 4 and then more slowly than R4:

=====  ========  ========  ========
pass   R6        R5        R4
=====  ========  ========  ========
0      27,586    30,840    27,341
1      8,246     10,881    8,581
2      7,399     10,081    8,071
3      2,759     4,015     2,473
4      1,722     2,822     1,612
5      1,374     2,433     1,154
6      1,279     2,127     905
7      1,175     1,931     772
8      1,073     1,772     650
=====  ========  ========  ========

ECO
---

On the extracted route the flow's own timing (func mode, both corners) was worse than R5's, with the macros' read
data into the bypass registers of group 3, the target table and the tags at the bottom::

    eco: routed database, extracted
    worst slack max -181.30
    worst slack min -46.42
    tns max -21420.36

The ECO found the same 1,330 port registers and moved 71 to a leaf nearer the mean arrival. Its repairs then ran,
which R5's could not: slew repair resized 29 cells and inserted 310 buffers on 291 nets; setup repair reported
-177.1 ps to +5.4 ps with 19 resized cells and one buffer, on parasitics that are partly wire-load estimates for
the changed nets (EST-0027), so that figure is not a measurement; hold repair inserted 1,269 buffers (-46.4 to
+5.0 ps). Detailed placement moved 1,621 cells, at most 20.2 um, and 3,068 nets lost their wires.

The incremental global route then ran about 20 minutes on one thread. The detailed route that followed assigned
tracks to every net again (315,428 vertical and 252,210 horizontal wires, as in a full route) and its first pass
rose from the 1,073 markers it inherited to 36,791 at 80%, as a full route's first pass does: the routing session
did not keep the router to the changed nets either (compare run E1). Its guide counts show why: the router took
guides for every net from the incremental global route (151,124 on M1 and 192,611 on M2, against 148,268 and
183,911 in the route stage's own detailed route), not only for the 3,068 changed nets. At that point, 19 minutes into the pass, the
kernel stopped the process for memory (34 GB resident), because the sign-off run of the route without the ECO
(below) had been started beside it on the same machine. The route stage failed, make deleted ``route.odb``, and it
was restored from a copy taken before the ECO's route. No ECO database exists for R6.

Final stage without the ECO
---------------------------

As in R4, the final stage ran on the routed database with the ECO's net renaming alone (one net,
``clock_root10552``, shared its name with an instance), in a build folder of its own (``build/r6n``): 528,026
filler cells, 0 antenna violations from the flow's check (the technology LEF states no antenna rules), design area
22,722 um2 at 58%, GDS streamed, netlists, parasitics, abstract and both timing views written, each view in a session
of its own.

The routed layout with fill (``runs/r6_route.png``) shows the macro columns and the standard-cell area; at this
scale the picture does not show the markers, which lie at the macro pins named below.

Sign-off
--------

``signoff run signoff/ifu.toml -D flow=build/r6n -j 6 --record`` read the final database, GDS and netlists of R6
without the ECO, in all four modes, in 58 minutes (6 jobs, beside the ECO until it stopped). All timing, power and
drop figures rest on the typical-only SRAM views and are estimates::

    SIGNOFF FAIL ifu (not signed off): 21 passed; failed: ir; open: routing, drc, lvs, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

``ir`` failed only because the pending list still held its row while both rails passed; the row is removed.

===========  ===================================================  ===================================================
check        R6                                                   R4
===========  ===================================================  ===================================================
setup        -159.5 ps func SS (305 endpoints, 14.31 ns in all),  -89.6 ps func SS (55), -47.5 ps mbist
             -155.3 ps capture, -130.5 ps mbist
hold         -27.2 ps func FF (277), -32.3 ps shift SS (8, from   -99.7 ps func FF (361), -53.4 ps shift SS (56,
             ``scan_en``)                                         from ``scan_in``)
slew         1,005 pins over 320 ps at SS, worst 1,017 ps         850 pins, worst 802.7 ps
clocks       clock-pin slew 129.3 ps at TT (70 pins); port        343.8 ps (119 pins); 92.7 ps (22 of 947)
             registers up to 87.2 ps from the mean (47 of 947)
drop         2.28% VDD, 2.31% VSS (limit 2.4%), 67.1 mW of which  3.38% VDD, 3.73% VSS at 67.3 mW
             49.3 mW in the macros
routing      33 of 37 items fail, at the router markers           17 of 21 items fail
drc          M4 rules at the markers, and M7.W.2 61 (grid C's     M4 rules at the markers
             M7 straps)
lvs          123 shorts, VDD to VSS among them                    12 shorts
===========  ===================================================  ===================================================

Passed: lock, size, structure, design, placement, bench (17 of 17), crossings, grid, equiv, coverage, power,
macros, gatesim (24 of 24, MBIST through the TAP on the final netlist included), rtl, parasitics, corners,
mutants (the same four survivors), exceptions, constrained, sdc and goals.

The worst setup paths start at the MBIST engine's macro ownership register and the predictor's conflict register
and end at the bypass registers of group 3 and the target table. On the worst, an AO21x1 drives 34.8 fF at 460 ps
of slew and the XNOR2 behind it takes 338 ps, so much of the miss sits on the slew misses that the ECO's repair did
not bring to the final database. Setup is worse than R4's
and hold better: R4's final database had no ECO either, R6 has 470 more hold buffers from the tree stage, and its
global route overflowed twice as much. The drop now meets the limit, but on M7 straps of 1.088 um that break the
deck's 0.64 um maximum width of M7 (M7.W.2, 61 markers in the windows read); grid C as drawn is therefore not
usable, and study I1 read 2.77% for the same grid with legal 0.544 um straps (grid B).

Own checks
----------

Run on R6's final database and netlist by the project's scripts (``make own-checks`` targets, run directly on
``build/r6n``):

- scan shift: all 16 chains pass on the final netlist (903 shifts);
- four-state simulation of the final netlist: passes, 956 cycles (R4's failed at cycle 457);
- SLVT share: 3.7% of 53,411 cells (limit 28%);
- utilization: 57.96% placed, 53.12% at the start, outline 3.0009:1;
- chains: 16 chains of 710 or 711, spread 1, 4 lockup latches at the clk and pclk crossings, no synchronizer first
  stage on a chain;
- hold buffers: 4,944, 360.5 of 8,463.2 um2 of cells (4.26%, limit 10%);
- clock tree: a tree on every clock; ``clk`` latency 288.4 to 432.7 ps at the slow corner (placement estimate).

Noticed and left alone
----------------------

- The ECO's incremental global route wrote its congestion report to a file with an unreadable one-character name
  in the working folder, not to the name given; the file was deleted, and the cause was not traced.
- The route stage's ``route.odb`` is deleted by make whenever the routing session fails after writing it, here by
  the kernel's memory stop in the ECO. Sign-off and routing runs must not share the machine's memory.
