R9: make signoff from a clean clone, port buffers and macro clock buffers
=========================================================================

Run R9 is the first run in which ``make FLOW_THREADS=14 signoff`` took the design from a fresh clone through
synthesis, every flow stage, sign-off in all four modes and the own checks in one invocation, with no stage
restarted and nothing run by hand. It took 2 h 52 min (synthesis 2 min, floorplan to tree 17 min, route stage 99 min
of which detailed routing 86, ECO 4 min, final stage and views 4 min, sign-off 44 min on 8 jobs, own checks 2 min).
The clone was made at commit 09073f4. The tree-stage commit 58923cb was pulled into the clone while the placement
stage ran, before make reached the tree stage. The two commits differ only in ``flow/cts.tcl``, so every stage ran on
the files of 58923cb, and the figures below are that commit's.

Changes against R7 (commit c3b286b's route stage, 551167a's hold-buffer bar and 2e6bbb1's ECO extraction are all
first seen in a make run here):

- Stitch stage (09073f4): ``buffer_ports -inputs -outputs`` with BUFx2_ASAP7_75t_R after stitching, with
  ``scan_in`` freed from the functional mode's case analysis so that it is buffered too. 558 input buffers (every
  input but the three clocks) and 477 output buffers were inserted.
- Tree stage (58923cb): each macro clock pin is driven by its own copy of the nearest leaf buffer, fed from that
  leaf buffer's input and placed beside the pin. In R7 the 25 fF pin of each macro hung on a register leaf, and
  every leaf that carried one was over the clock slew limit (R7b's ``u_core_reset.sync_stage2`` sat on the leaf
  of ``u_tag_b_lo``, 29 sinks over 49 x 22 um, 119.9 ps at SS). On R7's stitched database the change took the worst
  clock-pin slew at SS from 98 to 66 ps and the macro clock pins from 44 to 89 ps down to 26 to 30 ps (placement
  estimate), for 10 ps more maximum latency.
- Route stage (551167a): the hold buffers are barred from slew and setup repair until the hold repair.
- ECO stage (2e6bbb1): extraction in a session of its own, so the ECO's database keeps the routed wires.

Stages
------

The tree stage split 11 wide leaves, made 1,492 links between leaves in the reordered chains, inserted 4,901 hold
buffers (R7: 5,282) and moved 75 of 1,330 port registers (R7: 78)::

    worst slack max 60.87
    worst slack min -1.51
    cts: 1330 port registers, 75 moved to another leaf

The route stage's estimate session overflowed by 966 (R7: 872) and read -69.2 ps of setup and -58.0 ps of hold
before its repairs (R7: -19.1 and -38.9 ps). The repairs inserted 366 slew buffers, none of them hold buffers
(R7: 329, of which the HB1xp67 repeaters broke the capacitance limit), resized 18 cells and inserted 424 hold
buffers. The global route after the repairs overflowed by 966 (M6 497, M4 253, M2 195; R7: 788).

=====  ========  ========  ==========
pass   R9        R7        R9 minutes
=====  ========  ========  ==========
0      27,148    27,081    20.4
1      7,916     7,978     25.6
2      7,235     6,918     11.9
3      2,428     2,014     8.5
4      1,566     1,336     6.2
5      1,140     1,134     5.6
6      964       958       7.9
=====  ========  ========  ==========

958 of the 964 markers lie in two places (10 um bins of the router's report): the mouth of group 1's channel
(x 100 to 120 um, y 20 to 40 um, 485 markers) and the band below group 1's high macro and the centre column
(x 130 to 180 um, y 0 to 30 um, 473). These are the blocks where placement anchors registers: group 1's from
(108.4, 25.0) to (118.2, 42.7) and the crossbar's 513 from (137.1, 3.2) to (179.9, 12.2). The global route's
overflow is highest in the same bins. R7's records put these markers "by the macro pins". That holds for group 1's
channel mouth, beside the low macro's pins, but not for the centre band, where no macro pin lies.

The ECO extracted the route and read -112.6 ps of setup (func, both corners) before its swaps. Its loop made 67
swaps in one round (66 cells), and its second round found no endpoint under the 5 ps margin, so it stopped. The
session's report after the swap checks and the database write then read -1,543.7 ps and a TNS of -51,426 ps, while
its own report groups showed no failing setup path. A new session reading the ECO's database with the same
extracted parasitics read +6.4 ps, as the loop's last round implies, and sign-off agrees. Two trials on R9's routed
database, not committed, narrowed it down. A copy of the loop with ``replace_cell`` in place of the database's
master swap made the same 67 swaps and printed the same wrong figure. A copy that printed the worst slack after
every accepted swap stopped with signal 11 before its first line. A third printed the worst slack at each step after
the loop: -1,543.7 ps already at the loop's end, and unchanged through the swap checks and the database write. So
the timer's worst slack went wrong inside the loop, while its path search still found every endpoint over the
margin. From the swap at which that happened, the loop's guard on the block's worst slack compared against the
wrong figure, and only its guard on each endpoint's own slack held. The cause in the timer was not traced. The
stage's worst-slack guard and its after-swap report are not to be trusted until they are read another way, for
example from the path search or in a session of its own.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/ifu.toml -D flow=build/flow -j 8 --record`` in the clone. Every timing,
power and drop figure rests on the typical-only SRAM views and is an estimate::

    SIGNOFF OPEN ifu (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone has no copy of the locked limits beside it, so ``lock`` had nothing to compare there. ``signoff lock``
in the project's checkout passed. ``record`` wrote 17 figures to ``runs/signoff.csv``.

===========  ===================================================  ===================================================
check        R9                                                   R7b
===========  ===================================================  ===================================================
setup        met in every mode: +6.4 ps func SS, +6.9 ps capture   -102.8 ps func SS (70 endpoints), capture (64)
             and +7.1 ps mbist at SS, +358 ps shift
hold         -24.7 ps SS (21 endpoints), -39.4 ps FF func (311;   -34.6 ps func FF (332), -47.7 ps shift SS (15,
             ``update_data[21]`` into the target table's write     from ``scan_in[6]``), -31.1 ps mbist FF (185)
             data); shift -39.4 ps FF (315), -24.7 ps SS (22);
             capture as func; mbist -31.7 ps FF (92)
slew         308 pins over 320 ps at SS, worst 892.2 ps at         586 pins, worst 844.7 ps
             ``place8227/A``
capacitance  none over the limit, worst 16.3 fF of 23.0 fF         63 to 67 pins, worst 48.9 fF
ports        every port buffered                                   67 ports with no buffer
clocks       clock-pin slew 83.7 ps at TT on 15 pins (worst        103.3 ps (57 pins); 99.1 ps (63 of 947)
             ``u_front.u_predictor.ix[6]``); port registers up
             to 90.1 ps from the mean at SS (33 of 947)
drop         2.03% VDD, 2.25% VSS (limit 2.4%) at 67.5 mW          2.23% and 2.14% at 67.3 mW
routing      26 of 30 items fail, 965 markers in sign-off's        944 markers, 318 shorts
             count, 332 shorts
drc          M4 may not bend 60, M4.S.1 52, M4.S.2 20, M5.S.2 4,   M4 may not bend 66, M4.S.1 40, M4.S.2 28 and
             V3 3, V4 3                                            others
lvs          106 shorts, VDD to VSS among them                     112 shorts
===========  ===================================================  ===================================================

Passed: size, structure, design, placement, coverage, bench (17 of 17), crossings, equiv, grid, gatesim (24 of 24,
MBIST through the TAP on the final netlist included), rtl, power, parasitics, corners, ir, macros, mutants,
constrained, exceptions, sdc and goals.

The 15 clock pins over the slew limit sit on ``clknet_leaf_64``, whose 24 sinks span 46.5 x 7.8 um from x 67 um,
on both sides of group 0's high macro and group 1's low macro. Its span is under the tree stage's 60 um cut, so it
was not split. The buffer that feeds it also feeds two of the new macro clock buffers.

Own checks
----------

Run by ``make signoff`` on the final database:

- scan shift: all 16 chains pass on the final netlist (903 shifts);
- four-state simulation of the final netlist: passes, 956 cycles;
- SLVT share: 3.9% of 55,296 cells (limit 28%);
- utilization: 58.36% placed, 53.12% at the start, outline 3.0009:1;
- chains: 16 chains of 710 or 711, spread 1, 4 lockup latches, no synchronizer first stage on a chain;
- hold buffers: 5,325, 388.2 of 8,617.0 um2 of cells (4.50%, limit 10%);
- clock tree: a tree on every clock; ``clk`` latency 315.7 to 468.2 ps at the slow corner (placement estimate).

The ECO's swap check (``scripts/eco_swap_check.sh``, run directly on R9's routed database, 4 threads) stopped the
stage on both bad inputs: the resized buffer (``input10804``, BUFx2 to BUFx4) and the swapped gate inputs
(``_45452_``), each time before the stage wrote its database.

T3 and T4: anchor trials at global route
----------------------------------------

Two placement trials ran beside R9 on one thread each, from R7's scan database through placement, stitching, the
tree and the route stage's global-route estimate. Each changed ``flow/place.tcl`` locally and was not committed.
Overflow is that of the estimate session, before repair:

=====  ==================================================  ========  ===========================================
run    change                                              overflow  largest 20 um bins
=====  ==================================================  ========  ===========================================
R9     none                                                966       (120,0) 146, (160,0) 125, (100,20) 87,
                                                                     (140,0) 86
T3     crossbar registers every third site (band to y      1,071     (140,0) 350, (140,20) 118, (120,0) 103
       15.9 um); group registers from the macros' bottom
       edge, not 6 um below it
T4     group registers from the macros' bottom edge only   922       (120,0) 182, (140,0) 171, (160,0) 98,
                                                                     (100,20) 35
=====  ==================================================  ========  ===========================================

Raising the group registers cleared most of the overflow at group 1's channel mouth, but the traffic moved into
the band below the centre column, and setup before repair fell to -102.4 ps (R9: -69.2 ps). A taller crossbar
block made that band worse. In R9's route guides, 1,115 nets cross the centre column's midline (x 158 um) below
y 30 um, 492 of them with a guide on M4 there, 353 on M6 and 332 on M2. 476 of them lie wholly between x 120 and
200 um, 313 reach west of x 120 um, 207 east of x 200 um and 119 both. Neither trial was taken further. The band below the macros is the only path under
them from the west half to the east half of the strip, and a floorplan change there is still to be studied.

Noticed and left alone
----------------------

- The ECO session's own after-swap report disagrees with a fresh session on the same database (above).
- ``clknet_leaf_64`` spans two macros under the 60 um cut (above).
- Hold misses remain at every corner, most of them at FF into the target table's write data and into the merger's
  group registers. The ECO has no hold repair, and hold swaps to slower flavours did not help in run E2.
- 308 pins are still over the slew limit after routing. Most are driven by placement's buffers (``place*``) on long
  nets that the estimate before routing judged within the limit.
