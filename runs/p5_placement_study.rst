P5: placement study for the crossing wires
==========================================

Run R1 overflowed global routing over the centre column. Study P5 found the cause in the placement and fixed it
before the next route. Each step placed the design and was judged by two figures, read from the placed database
before the clock tree:

- the number of signal nets whose pins lie on both sides of a vertical line through the middle of a macro column
  (ten lines, x 54 to 263 um), since over the macros only M6 runs along the strip;
- the total overflow of a global route of the placed database, with the adjustments of ``flow/route.tcl``, without
  the tree, on 4 threads.

Cause
-----

Over every macro column the strip offers M6 and the 28 um band below the macros to a wire that runs along it. In P4
about 2,550 nets crossed the line over bank group 2's left macro, and the global route overflowed wherever more
than about 2,100 crossed. Tracing each crossing net to the named registers and macros behind and ahead of it gave
the flows at that line::

    446 {M:u_front.u_bank_group_2,M:u_front.u_bank_group_3,+2 -> u_front.u_crossbar}
    256 {P:test_mode,u_front.u_fill,+1 -> M:u_front.u_bank_group_2}
    256 {P:test_mode,u_front.u_fill,+1 -> M:u_front.u_bank_group_3}
    139 {u_back.u_merger -> u_back.u_decode_port,u_back.u_fetch_queue}
    105 {u_front,u_front.u_crossbar -> u_back.u_merger}
     68 {P:dec_instr,u_back.u_decode_port -> P:dec_instr}

The placer had put every group's bypass registers beside the fill unit at the west end (x 62 to 72 um, for groups
whose macros stand at x 45 to 272 um) and the crossbar beside them (x 79 um). The read data of groups 2 and 3
therefore ran west to the crossbar and came back east as groups to the merger, the fetch queue (x 284 um) and then
west again to the decode pins below the middle of the strip.

Steps
-----

========  ===================================================================  ===========  ==============
step      change                                                               worst line   route overflow
========  ===================================================================  ===========  ==============
P4        as committed (dfe29fa)                                               2,551        7,636
P5a       placement regions over each bank group and the centre                stopped      not run
P5b       decode pins at the east end, below the queue                         2,413        not run
P5c       small fences for the registers instead of regions                    stopped      not run
P5d       decode pins east, registers anchored                                 2,699        14,808
P5e       P5d, and cells that load one bank group moved into its channel       2,697        not run
P5f       P5e, bypass registers fold the macro's own inputs (RTL)              2,366        2,773
P5g       P5f, merger register anchored, M6 straps at 10.8 um                  2,184        261
========  ===================================================================  ===========  ==============

P5a gave each bank group's registers and the crossbar's port registers an inclusive placement region. The global
placer treated the regions as fences for every other cell, pushed the pair predictor, tags and redirect port to
x 27 um and the back end to x 310 um, and the detailed placer then stopped on a register it could not place
(``DPL-0017``). P5c used small exclusive fences in the channels instead, and the global placer diverged
(``GPL-0305``).

P5d set the registers instead, at half density in rows, each group's in the lower part of its own channel, the
crossbar's port registers in the band below the centre column, and held them through global placement. The line
over bank group 1 then carried 2,699 nets. Two copies of the write bus ran east from the fill unit, one through the
shared MBIST select into the macros and one into the bypass folds::

    254 {P:test_mode,u_front.u_fill,+1 -> M:u_front.u_bank_group_2}
    204 {u_front.u_fill -> u_front.u_bank_group_2}

Synthesis shares the MBIST select of groups 0 and 2, and of groups 1 and 3, which load the same half of a line,
while each bypass fold read the write data ahead of that select. Moving the single-group cells into the channels
(P5e) could not join the two buses, so the bypass registers now fold the macro's own inputs, after the select
(P5f). The merger was still spread from x 100 to 250 um, and anchoring its group register in the band below groups
2 and 3 drew it east (P5g). Over the macro columns M6 is the only layer along the strip, so its straps now keep the
M7 pitch of 10.8 um, which frees about 7% of its tracks there.

Result
------

The committed flow (commit 8e0d79f) is step P5g. Its lines, from west to east::

    x54:1070 x82:2065 x99:2184 x128:2120 x144:2105 x173:1998 x189:2161 x218:1849 x235:1738 x263:801

The overflow of the placed design's global route falls from 7,636 to 261, of which 85 lie over bank group 1's
right macro. Run R2 takes this placement through the tree and routing.

The study's runs were made on the working tree between commits 33126cf and 8e0d79f. The figures of the effect of
the M6 pitch alone and of the merger anchor alone were not measured, because both went into P5g together. The IR
drop with the sparser M6 straps is judged by sign-off on the routed design.
