R5: second full run, with the ECO in the routing session
========================================================

Run R5 took commit 97907ad from synthesis through the tree, global and detailed routing and the ECO, on 11 threads
up to the tree and 14 from global routing on. Its changes against R4:

- RTL: the predictor's ``pair`` register is reset (commit af2e433), for the four-state netlist check that R4 failed.
- Grid D of study I1: M8 and M9 pairs of 2 um every 7.14 um, M7 straps of 1.088 um, M5 straps of 0.216 um.
- Tree: leaves whose register sinks' bounding box measures more than 40 um in width plus height are cut at their
  widest gap, each part with its own copy
  of the leaf buffer at the same level; the buffers idled by the chain reordering are removed only after the stage's
  repairs, and the tree's dummy loads are kept.
- Tree and ECO stages time ``scan_in`` with shift's minimum input delay.
- Router stops after pass 11; the ECO runs at the end of the routing session (run E1), moves port registers that
  clock more than 50 ps from the mean arrival to a nearby leaf, and its route stops after three passes.

Tree
----

The first tree stage of R5 stopped in its repair on a deleted pin::

    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.

Trials on R5's stitched database, each stopped at that repair, showed that it fails whenever buffers were removed
before it: the tree's own dummy loads (three, without the chain reordering) or the 43 buffers that the reordering
leaves idle, with or without the leaf split. With no removal, or with none found, it passed. The removal now skips
clock nets and runs after the stage's last repair (commit 15def75). The tree then split 235 leaves with 354
leaf-buffer copies, and hold repair inserted 5,529 buffers (R4: 4,474). The stage now also times the ``scan_in`` paths, and how much
of the increase they take was not measured::

    cts: 235 wide leaves split, 354 leaf buffers added
    [INFO RSZ-0046] Found 1924 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5529 hold buffers.
    worst slack min 3.15

Route
-----

Global routing overflowed by 917 (R4: 447), 431 of it on M6 and 275 on M2, with -36.4 ps of setup and -28.7 ps of
hold slack on global-route parasitics. The increase lies in the band under the centre macro column (x 120 to 180 um,
y 0 to 30 um: 375, against 112 in R4), where the wider M5 straps' via stacks down to the M2 rails and the extra hold
buffers are the likely cause. Detailed routing converged more slowly than in R4:

=====  ========  ========
pass   R5        R4
=====  ========  ========
0      30,840    27,341
1      10,881    8,581
2      10,081    8,071
3      4,015     2,473
4      2,822     1,612
5      2,433     1,154
6      2,127     905
7      1,931     772
8      1,772     650
9      1,609     556
10     1,389     446
11     1,230     215
=====  ========  ========

The route stage ended after pass 11 with 1,230 markers. Of the 1,389 after pass 10, 1,373 lie in the band x 100 to 160 um, y 0 to 60 um, below the centre macro
column and at the pins of group 1's macros, where R4's lay too (535 end-of-line keep-out, 442 shorts, 157 metal
spacing, 123 cut spacing). The wider M5 straps are the likely cause of the slower convergence, since their
via stacks take M2 to M4 tracks in the band that was already the most crowded, but this was not separated from the
effect of the 1,055 extra hold buffers.

ECO
---

The ECO started in the routing session once ``route.odb`` had been written. On the extracted route its timing (the
flow's own, func mode, both corners) was worse than R4's sign-off figures, with the bank groups' crossbar registers
and the target table's bypass registers at the bottom::

    eco: routed database, extracted
    worst slack max -164.10
    worst slack min -61.22
    tns max -6273.83

It found 1,330 registers on port paths and moved 60 of them, each more than 50 ps from the mean clock arrival, to a
leaf closer to it (from up to 96.2 ps off the mean to 6 to 65 ps). The slew repair that follows then stopped::

    eco: 1330 port registers, 60 moved to another leaf
    [ERROR EST-0104] inconsistent parasitics state

The route stage had already estimated parasitics from the global route in this session, and the ECO then read
extracted parasitics and changed clock nets under them. Which of these leaves the estimator inconsistent was not
traced, and the ECO has therefore still not run to its end in any run. Because the ECO's error failed the route
stage's recipe, make deleted ``route.odb`` as a partial target (``.DELETE_ON_ERROR``), so the three hours of
detailed routing were lost. The route stage now catches an ECO error (commit dd1cbaa), so that only the eco target
fails and the routed database stays.

Four-state check
----------------

The four-state simulation of R5's stitched netlist passes, where R4's failed at cycle 457, and scan shift passes on
every chain::

    SCAN PASS all 16 chains, 903 shifts
    XPROP PASS 956 cycles

Not run or not judged
---------------------

The ECO past its register moves, the final stage, GDS and sign-off did not run on R5, so R5 has no sign-off,
drop, clock or layout figures, and the own checks on a final database have not run. The slack above is the flow's
own extraction, not sign-off's.
