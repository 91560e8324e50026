Run R15: make signoff from a clean clone, with slew repair in the ECO
======================================================================

``make FLOW_THREADS=12 signoff`` in a clean clone of commit 4fdca82 beside the locked limits, with an empty build
folder under /var/cache and no stage copied in. Before the ECO stage began, the clone was pulled to commit df6fef1,
which changes only ``flow/eco.tcl`` (the slew repair's wire model), so every stage ran from the files of df6fef1.
The SRAM views are typical only, so every timing, power and drop figure is an estimate. The run did not reach
sign-off: its ECO route was stopped, and so was a second attempt from the ECO stage (R15b). No figure of this record
is a sign-off figure.

Changes against R14
-------------------

- Tree stage (commit 2fbe58d): a register that the tree builder hung on a branch net joins the nearest leaf of its
  tree, when that leaf lies nearer than the branch's driver.
- ECO stage (commits 4fdca82 and df6fef1): the resizer's design repair runs on the extracted route after the swaps,
  with its new wires modelled at 0.45 fF and 0.05 kohm per um, and the result session counts the slew and
  capacitance misses in every scene.

Trial T9 (tree stage on R14's stitched database)
------------------------------------------------

The tree stage of commit 2fbe58d on a copy of R14's stitched database, 4 threads. It moved 4 registers::

    cts: 4 registers on inner tree nets joined their nearest leaf

The clock slew at every register clock pin, read at SS on the placement estimate by a session of its own, against
R14's tree database in the same session:

=============================================================  ==========  ==========
pin                                                            R14         T9
=============================================================  ==========  ==========
``u_back.u_fetch_queue.gen_entry[3].stored[111]`` CLK          171.2 ps    on a leaf
``u_back.u_fetch_queue.gen_entry[6].stored[111]`` CLK          170.3 ps    on a leaf
``u_back.u_fetch_queue.gen_entry[11].stored[111]`` CLK         156.8 ps    on a leaf
worst register clock pin                                       171.2 ps    45.9 ps
=============================================================  ==========  ==========

The clock gates' own clock inputs are unchanged (worst 111.3 ps at the decode port's gate, which R14's sign-off
passed at TT).

Trial E5a (the ECO's slew repair on R14's route)
------------------------------------------------

``flow/eco.tcl`` of commit 4fdca82, cut after its placement database, on R14's routed database with 4 threads; then
the same with the wire model of df6fef1, reusing the first trial's extraction of that
database. Both found 818 slew and 4 capacitance misses in 814 nets and resized 189 drivers:

================================  ======================  ======================
                                  platform model          0.45 fF, 0.05 kohm/um
================================  ======================  ======================
slew buffers                      655                     1,859
hold buffers                      79                      79
largest legalising move           19.3 um                 20.4 um
================================  ======================  ======================

The ECO's swap check still stops the stage on both bad cases (``scripts/eco_swap_check.sh`` on R14's routed
database with the new ``flow/eco.tcl``).

Synthesis to the route stage
----------------------------

Synthesis to the tree stage took 8 minutes. The tree stage moved 4 registers off branch nets::

    cts: 4 registers on inner tree nets joined their nearest leaf
    cts: port registers at the slow corner, mean 374.0 ps, worst +43.1 ps (u_front.u_fill.rsp_data_q\[157\]$_DFF_P_), 126 more than 25 ps off
    cts: port registers at the fast corner, mean 228.3 ps, worst +23.1 ps (u_front.u_fill.rsp_data_q\[157\]$_DFF_P_), 0 more than 25 ps off

and inserted 3,997 hold buffers (R14: 4,142). The route stage's estimate read -0.6 ps of setup and -17.7 ps of hold
before repair; the repairs inserted 507 slew buffers and 671 hold buffers and ended at +113.0 and +5.0 ps. The final
global route fitted without overflow in 13.0 minutes with 1,099,181 um of wire and read -9.0 ps of setup and -6.1 ps
of hold. The detailed route converged without a marker in 34.7 minutes (peak 32.9 GB)::

    [INFO DRT-0199]   Number of violations = 23956.
    [INFO DRT-0199]   Number of violations = 5147.
    [INFO DRT-0199]   Number of violations = 4774.
    [INFO DRT-0199]   Number of violations = 454.
    ...
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

ECO
---

The extraction of the route, before any change, read::

    scene               setup  failing        total       hold  failing        total
    func_slow          -129.0       55      -1462.8        2.1        0          0.0
    func_fast           311.9        0          0.0      -18.5      267      -1335.5
    shift_slow          411.5        0          0.0       20.3        0          0.0
    shift_fast          823.6        0          0.0       -2.4        1         -2.4
    capture_slow        -61.9        6       -197.8       20.3        0          0.0
    capture_fast        388.1        0          0.0        1.4        0          0.0
    mbist_slow          -81.1        7       -305.9        2.1        0          0.0
    mbist_fast          311.9        0          0.0      -18.5      265      -1330.0

67 setup swaps and 514 hold swaps came first. The slew repair then found 766 slew and 3 capacitance misses and put
1,747 buffers in 765 nets, with 161 drivers resized; the hold repair added 65 buffers::

    [INFO RSZ-0034] Found 766 slew violations.
    [INFO RSZ-0036] Found 3 capacitance violations.
    [INFO RSZ-0039] Resized 161 instances.
    [INFO RSZ-0038] Inserted 1747 buffers in 765 nets.
    [INFO RSZ-0032] Inserted 65 hold buffers.

Legalising the 1,973 new and resized cells moved none more than 20.7 um. The stage's detailed route of every signal
net then fell slowly, and its passes grew longer (markers after each pass, from the stage's log)::

    34603  11523  10797  4003  3233  2417  2007  1857  1560  1334  927  757  603  505

Passes 12 and 13 took 12.7 and 11.2 minutes, and pass 14 was at 434 markers when the run was stopped, after 100
minutes of routing, since at that pace it would not have ended within the session. R14's ECO route, with 73 new
cells from its hold repair and no slew repair, had converged in 35 minutes. Pass 8's markers were 556 shorts, 513 end-of-line
keep-outs, 189 spacing and 177 cut-spacing markers, on M6 (592), M3 (239), M4 and M5 (203 each), and 615 of the 1,560
lay in one 20 um square at x 100 to 120 um and y 60 to 80 um, over the east edge of bank group 1's low macro and its
channel; nearly all the rest lay over the upper part of group 1 and the centre column (x 100 to 210 um).

Trial E5 (R15's ECO placement)
------------------------------

A global route of the ECO's placement (``global_route -congestion_iterations 30 -resistance_aware`` with the route
stage's layers and capacity, by hand in a session of its own) routed only the 4,274 nets without wires, around the
wires of all others, and overflowed by 1,401 (M6 942, M4 349, M5 45, M3 34, M7 16, M2 15), all of it horizontal
congestion over x 80 to 210 um and y 40 to 115 um, where the macros leave M6 as the only layer along the strip.

The ECO's incremental global route set the layers but not the route stage's capacity derating, so the ECO was changed
to take the route stage's layers and capacity (commit 3ccf13e), the clone was pulled to that commit and ``make
signoff`` was run again from the ECO stage (R15b). R15b's placement database came out with the same size, and its
detailed route gave the same markers after each of its first three passes (34,603, 11,523, 10,797), so the capacity
setting was not the cause. R15b was stopped there and the change reverted (commit 1227fa7).

Trial E6 (the platform's wire model)
-------------------------------------

``flow/eco.tcl`` of df6fef1 without its wire-model line, on a copy of R15's routed database with R15's extraction
reused, 12 threads, run alone. The swaps and the hold repair were those of R15; the slew repair put 621 buffers in
765 nets (R15: 1,747) and resized 161 drivers, and legalising moved no cell more than 19.3 um. Markers after each
pass of the full detailed route, against R15 and R14's ECO route:

=====  ==================  ==================  ==================
pass   E6 (621 buffers)    R15 (1,747)         R14 (73 hold cells)
=====  ==================  ==================  ==================
0      31,436              34,603              24,231
1      9,985               11,523              5,332
3      3,274               4,003               481
8      954                 1,560               39
=====  ==================  ==================  ==================

After pass 9 E6 had 873 markers, and it was stopped there, about 50 minutes into its route; R14's ECO route had ended
without a marker after pass 11. Neither slew repair could therefore be judged on an extracted route. The ECO's slew
repair was taken out of the flow (commit bb8455d), and the head's ECO is R14's with the result session's count of
slew and capacitance misses.

What the slow route suggests
----------------------------

This is read from the markers, the overflow of trial E5 and the nets' lengths, and has not been tested. The
slew misses of R14 and R15 lie on nets that the final global route detours over the macro columns, where M6 is the
only layer that runs along the strip. Buffering them in the ECO splits each such net into two or three, but every
part must still cross the same columns on M6, and the buffers add pin access and vias in group 1's channel, where
pass 8's markers gathered. The route stage's own global route (zero overflow) had no room left for that. A repair that
holds would then have to either shorten those nets before the final global route (repair on a global route that
already carries the detours) or take them off M6 over the columns.
