Run R14: make signoff from a clean clone, routed without markers
=================================================================

``make FLOW_THREADS=12 signoff`` in a clean clone of commit 0ed4fd5 beside the locked limits, with an empty build
folder under /var/cache and no stage copied in. The SRAM views are typical only, so every timing, power and drop
figure is an estimate.

First pass (R14a): the tree stage of 0ed4fd5
--------------------------------------------

Synthesis to the tree stage took 12 minutes and gave R12's figures to the last digit (tree stage: port registers up
to 65.7 ps from the mean at SS, 4,310 hold buffers). The route stage gave R13's: 531 hold endpoints and 614 hold
buffers after the estimate, +102.2 ps of setup and +5.0 ps of hold after repair, and a final global route without
overflow and with 1,095,048 um of wire, in 14.1 minutes. The detailed route converged without a marker after 34.7
minutes (peak 32.7 GB), where R11 had kept four M4 spacing markers at the stacked macros of the centre column, which
the 0.192 um stack gap now separates. Markers after each pass, from the stage's log::

    [INFO DRT-0199]   Number of violations = 23797.
    [INFO DRT-0199]   Number of violations = 4978.
    [INFO DRT-0199]   Number of violations = 4262.
    [INFO DRT-0199]   Number of violations = 345.
    [INFO DRT-0199]   Number of violations = 89.
    ...
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The ECO's extraction of the route read, against the global route's -19.1 ps of setup and -8.9 ps of hold in R13::

    scene               setup  failing        total       hold  failing        total
    func_slow          -163.8      198     -10072.3        1.3        0          0.0
    func_fast           313.6        0          0.0      -18.8      232      -1189.2
    capture_slow        -80.8       25       -788.9        1.3        0          0.0
    mbist_slow         -130.9      113      -4371.1        1.3        0          0.0

235 setup swaps left no endpoint under the 5 ps margin, 449 hold swaps and 48 hold buffers repaired hold, and the
incremental route of their nets converged without a marker in 15.5 minutes. On the extraction of that route the
report session read -11.9 ps of setup in func and capture (four and three endpoints) with every hold check met, and
the stage stopped on its own guard::

    eco: u_front.u_bank_group_2.u_ram_hi.u_macro/wd_in[57] at -1.4 ps, 8.6 ps before
    Error: eco_report.tcl, 48 eco: 2 setup endpoints ended under the 5 ps margin more than 10 ps worse than on the routed database

The router moves the neighbours of every net that it routes again, so 20 endpoints lost their margin on wires that
the setup swaps had not seen. The ECO now ends with a round of setup swaps in a session of its own on the extraction
of the new route (commit 4170124). Swaps change no wire, so the extraction still holds. Run by hand on R14a's ECO
route, the round made 11 swaps, and the report session then read +5.0 ps of setup and +2.5 ps of hold in every mode
and passed the guard.

Second pass: commit 4170124
---------------------------

The clone was pulled to commit 4170124, which also holds the tree-stage fix of trial T8, and ``make signoff`` was run
again. Synthesis to stitching kept their stamps, so the tree stage and everything after it ran again. R14a's stage
files were kept outside the build folder.

The tree stage gave trial T8's figures: port registers within 39.7 ps of the mean at SS and 23.4 ps at FF, 4,142
hold buffers. The route stage's estimate read +31.9 ps of setup and -17.1 ps of hold before repair (R14a: -7.2 and
-17.0); the repairs inserted 541 slew buffers and 592 hold buffers and ended at +112.3 and +5.0 ps. The final global
route fitted without overflow in 15.0 minutes with 1,100,944 um of wire and read -4.6 ps of setup (one endpoint, a
bypass register of group 3's low macro) and -2.5 ps of hold (``flow/grt_report.tcl``). The detailed route converged
without a marker after 41.2 minutes (peak 33.5 GB)::

    [INFO DRT-0199]   Number of violations = 24260.
    [INFO DRT-0199]   Number of violations = 5414.
    [INFO DRT-0199]   Number of violations = 4671.
    [INFO DRT-0199]   Number of violations = 418.
    ...
    [INFO DRT-0199]   Number of violations = 51.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

The ECO's extraction of this route read less setup loss than R14a's::

    scene               setup  failing        total       hold  failing        total
    func_slow           -85.0       96      -2261.2        1.2        0          0.0
    func_fast           321.1        0          0.0      -19.5      285      -1625.7
    capture_slow        -74.8        8       -173.3       23.9        0          0.0
    mbist_slow          -49.1       19       -520.5        1.2        0          0.0

72 setup swaps, 486 hold swaps and 73 hold buffers followed. The incremental route of the changed nets then stopped
in its third pass::

    [ERROR DRT-1231] Pin u_back.u_fetch_queue.gen_entry\[8\].stored\[354\]$_DFF_P_/SI does not have access point

Whether the pin's net was one of those changed was not traced. The same stop on an incremental route of a routed
ASAP7 block is listed in the notes of ``signoff help closing`` (section asap7, at 20,000 cells and more), where a
route of every net on its guides avoided it. The ECO's detailed route now takes up every signal net on the guides of the
incremental global route, as the route stage does, and its last session swaps for hold as well as setup, since the
new route changes wires that both repairs saw (commit 4690129). The clone was pulled to 4690129 and ``make signoff``
run a third time, which started at the ECO stage.

Third pass: commit 4690129
--------------------------

The ECO stage ran again from R14's routed database with the same swaps and 73 hold buffers. The detailed route of
every signal net converged without a marker after 35.4 minutes (peak 30.9 GB). Its last session made 17 setup and
29 hold swaps on the extraction of the new route, and the report session read::

    scene               setup  failing        total       hold  failing        total
    func_slow             5.1        0          0.0       19.1        0          0.0
    func_fast           319.3        0          0.0       -0.2        1         -0.2
    capture_slow          7.4        0          0.0       24.6        0          0.0
    mbist_slow           25.4        0          0.0       19.1        0          0.0
    eco: 0 setup endpoints under the 5 ps margin lost up to 10 ps against the routed database, none more

The final stage, the views and every read-back of them passed. Sign-off (``signoff run signoff/ifu.toml -D
flow=build/flow -j 8 --record``) ended::

    SIGNOFF FAIL ifu (not signed off): 24 passed; failed: routing, slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

routing and slack failed only because nothing failed under their pending rows any more, which are now removed.

=======================================  ===================================  ===================================
item                                     R11b                                 R14
=======================================  ===================================  ===================================
router markers                           4                                    0
sign-off routing, drc, lvs               routing open, drc and lvs pass       all pass
setup at SS, func, capture, mbist        -203.7, -203.7, -165.3 ps            +5.1, +7.4, +25.4 ps
hold at FF, every mode                   -133.0 ps                            +4.1 ps
pins over the 320 ps slew limit, SS      1,193, worst 1,161 ps                956, worst 975.3 ps
pins over the capacitance limit          0                                    1 (50.0 fF against 46.1)
``clk`` port registers from the mean     up to 123.9 ps (limit 62.5)          pass
clock-pin slew at TT (limit 60 ps)       pass                                 122.9 ps on 3 pins
static drop, power at the workload       2.38%, 68.3 mW                       2.02%, 67.0 mW
SLVT share, hold-buffer area             6.7%, 6.06%                          7.1%, 4.17%
=======================================  ===================================  ===================================

The own checks on the final database all passed: scan shift through all 16 chains (903 shifts), the four-state
run (956 cycles), March C- clean and with a stuck bit in one macro of each type (fail bits 7, 8 and 13 alone),
SLVT 7.1% of 52,410 cells, utilization 57.81% placed, 4,807 hold buffers at 4.17% of cell area, chains, lockups and
the floorplan targets, and a tree on every clock.

Open after R14
--------------

Slew: 956 pins at SS, on nets driven by placement's buffers (worst ``_49233_/A`` and ``place6917/A``). The route
stage repairs slew only on the global-route estimate, and the ECO has no slew repair on the extracted route. The
capacitance miss is on ``u_front.u_redirect_port.pc[4]``. Clock-pin slew: three clock pins over the limit, the worst
at 122.9 ps at TT on a branch net of fetch-queue entry 3's gated tree (first described as a leaf; see R15's record), which the tree stage already left at 171.0 ps on its estimate (trial T8). No release
run was made. Every figure rests on the typical-only SRAM views and is an estimate.

.. image:: r14_route.png
