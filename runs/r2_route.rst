R2: clock tree and route of the P5 placement
============================================

Run R2 took commit 8e0d79f from synthesis through placement (study P5, step P5g), stitching, the clock tree and
global and detailed routing (``make route``, 8 threads).

Clock tree and chain order
--------------------------

The tree is built as in R1, from a BUFx24 root at the centre of the strip with BUFx12f buffers, wires estimated on
M5, the 14 macro clock pins joined to the nearest ungated leaf after the tree. Once it is built, each run of every
chain between lockups is put in clock-leaf order::

    cts: chains reordered by clock leaf, 1464 links between leaves
    cts: 48 idle buffers removed
    [INFO RSZ-0046] Found 1552 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3767 hold buffers.

In R1, 6,677 of the scan inputs behind a hold buffer were scan links, and repair needed 13,797 buffers for 7,672
endpoints. With the links inside a leaf, a link crosses between leaves only 1,464 times in 11,364 flip-flops, and
repair needed 3,767 buffers for 1,552 endpoints.

=====================================  ===================  ===================
after the tree and repair              R1                   R2
=====================================  ===================  ===================
hold endpoints before repair           7,672                1,552
hold buffers                           13,797 (11.0%)       3,767 (3.26%)
setup, slow                            +24.9 ps             +112.2 ps
hold, fast                             -51.2 ps             -0.6 ps
clk latency at the slow corner         380 to 516 ps        301 to 449 ps
=====================================  ===================  ===================

Global route
------------

The first global route overflowed by 553 in all, against 10,972 in R1, and only in single gcells::

    M2              688668        260830           37.87%             2 /  0 / 58
    M4              887108        290373           32.73%             3 /  0 / 130
    M6              932613        411697           44.14%             2 /  0 / 352
    Total          5358693       1590951           29.69%             8 /  4 / 553

With global-route parasitics the worst setup path was -31.4 ps, from the data macros of groups 0 and 1 through the
crossbar into its port registers (``u_front.u_crossbar.rd_a_data[185]``), and the worst hold path -53.0 ps into the
redirect port registers from their input ports.

Detailed route
--------------

The first pass of detailed routing took 32 minutes and left 27,822 violations, against 39,635 in R1::

    [INFO DRT-0199]   Number of violations = 27822.
    eolKeepOut           0   6162      0   1324      0   1967      0    291      0    161      0      6

The later passes cleared fewer markers each time, at five to seven minutes a pass on 8 threads:

====  ==========  ========  ====  ==========  ========
pass  violations  minutes   pass  violations  minutes
====  ==========  ========  ====  ==========  ========
0     27,822      32.0      5     1,128       5.6
1     8,154       35.4      6     992         4.7
2     8,158       22.8      7     805         6.9
3     2,572       14.3      8     708         6.0
4     1,494       7.3       9     670         7.5
====  ==========  ========  ====  ==========  ========

The router has no pass limit by default and stops only at zero markers, so at about 10% a pass it would have run
for hours. It was stopped after pass 9, when sign-off on the tree database had shown two faults that made the
routed result unusable in any case, and no routed database was written.

Faults found on the tree database
---------------------------------

While the router ran, sign-off and the project's own checks were run on the tree database (``cts.odb``). The scan
shift simulation first failed to compile its netlist, because ``insert_buffer`` had given the clock root buffer
and its net one name::

    build/varD/scan_shift_cts/netlist.v:170400: error: 'clock_root11050' has already been declared in this scope.

With that net renamed in a copy of the database, the scan shift passed on all 16 reordered chains, and sign-off's
logic checks passed on the tree netlist (``-D stage=cts_named``)::

    SCAN PASS all 16 chains, 903 shifts
    PASS  structure    7 of 7 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  crossings    18 of 18 items passed, 134 s
    PASS  gatesim      24 of 24 items passed, 288 s
    PASS  rtl          6 of 6 items passed, 340 s

The layout checks found the two faults::

    FAIL  grid         6 of 7 items passed, 43 s
            fail pins: 9602 supply pins are on no net of their kind (global_connect ties cells that were added late): ...
    FAIL  macros       14 of 15 items passed, 50 s
            fail overlap: 1 overlaps: u_front.u_tags.u_tag_b_lo.u_macro and clock_root11050 at (175.824, 58.59)

The root buffer had been set, fixed, at the centre of the strip, which lies on a tag macro of the centre column, and
the cells that the tree and repair add were never tied to the supplies. The ECO stage now renames a net that shares
an instance's name, the root goes in the channel below the ``clk`` pin and is legalised, ``global_connect`` runs
after the tree and after the ECO, and the router stops after 24 passes, leaving the rest to the ECO stage's marker
rounds. Power and IR cannot be judged on a database without routed wires::

    ERROR power        0 of 1 items passed, 210 s
            error run: extraction found no routed net; see .../parasitics/SS.log

Not run in R2: the ECO and final stages, GDS, extraction, and every routed sign-off check.
