E2: ECO by threshold-voltage swap, trials on R6's routed database
=================================================================

In this library the three threshold-voltage flavours of a cell (``_R``, ``_L``, ``_SL``) share their outline and
pin shapes; their LEF macros differ only in the implant layers (``RVTN``/``RVTP`` against ``LVTN``/``LVTP`` and
``SLVTN``/``SLVTP``, read for ``AND2x2``, and the 212 macros of each file have equal names). A swap between flavours
therefore leaves every routed wire in place, and an ECO made only of such swaps needs no routing. Trial E2 ran the
new ECO stage (``flow/eco.tcl``, commits e939419 to 81eb672) on a copy of R6's routed database (``route.odb``,
commit 4f2709a, 1,073 router markers) in a build folder of its own, on 1 or 2 threads.

Global router state
-------------------

The first trial stopped at the first swap::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)

The global router follows changes to the routed database and had no state in the new session. With
``global_route -start_incremental`` before the repair (8 seconds; no incremental end follows, since no wire
changes) the swaps ran.

Other repair moves
------------------

``repair_timing -setup -sequence vt_swap`` still resized one inverter and swapped the nets on one gate's pins::

    [INFO RSZ-0051] Resized 76 instances: 1 up, 0 up match, 0 down, 75 VT
    [INFO RSZ-0043] Swapped pins on 1 instances.
    Error: eco.tcl, 79 eco: _45491_ changed from INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_SL, whose outline or pins differ

The stage's swap check stopped it before it wrote its database. A pin swap moves nets between pins that the routed
wires do not follow, so the check now also compares each instance's pin-to-net connections, and the repair runs
with pin swap, cloning, sizing down, buffering, buffer removal and the last-gasp pass turned off.

Result
------

With those moves off, on the same extracted wires (func mode, both corners, the flow's own timing)::

    eco: routed database, extracted
    worst slack max -181.30
    worst slack min -46.42
    tns max -21420.36
    [INFO RSZ-0051] Resized 75 instances: 0 up, 0 up match, 0 down, 75 VT
    eco: 75 cells swapped to another threshold-voltage flavour
    eco: after repair
    worst slack max -22.86
    worst slack min -46.42
    tns max -65.94

Hold is unchanged by the swaps; the stage leaves hold to the repairs before detailed routing.

Hold by swaps to a slower flavour (rejected)
--------------------------------------------

A further step swapped the gates on each hold-violating path to the next slower flavour while the gate kept 40 ps
of setup slack. Its first version stopped in ``Path::vertex`` (signal 11), since a swap frees the timer's paths;
with the paths read before the swaps it ran three rounds (561, 23 and 0 swaps on 398, 268 and 265 endpoints)::

    eco: after repair
    worst slack max -1247.58
    worst slack min -46.42
    tns max -1312.47

The worst hold slack did not move, and setup fell to -1,247.6 ps, so the 40 ps guard, read before each swap, did
not hold once several gates of one path were swapped. The step was removed before it was committed; the cause of
the setup loss was not traced.

Bad inputs
----------

``scripts/eco_swap_check.sh`` (``make eco-swap-check``) runs the stage with its repair replaced by a bad one, and
passes only if the stage stops on that change without writing its database. On R6's routed database::

    eco_bad_swap: hold10763 given BUFx4_ASAP7_75t_R
    Error: eco_bad_swap.tcl, 17 eco: hold10763 changed from BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R, whose outline or pins differ
    eco_swap_check: eco_bad_swap pass, the stage stopped on the bad change
    eco_bad_pins: nets on _45452_/A and B swapped
    Error: eco_bad_pins.tcl, 23 eco: the nets on the pins of _45452_ changed
    eco_swap_check: eco_bad_pins pass, the stage stopped on the bad change

With the cases of commit 551167a, which replace the stage's own swap procedure, the same script on R7's routed
database (stage of commit 2e6bbb1, 3 threads)::

    eco_bad_swap: hold10782 given BUFx4_ASAP7_75t_R
    Error: eco_bad_swap.tcl, 16 eco: hold10782 changed from BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R, whose outline or pins differ
    eco_swap_check: eco_bad_swap pass, the stage stopped on the bad change
    eco_bad_pins: nets on _45452_/A and B swapped
    Error: eco_bad_pins.tcl, 22 eco: the nets on the pins of _45452_ changed
    eco_swap_check: eco_bad_pins pass, the stage stopped on the bad change

On a database without wires (R6's stitched one) the stage stopped earlier, where it reads the extracted
parasitics, and the script failed, as it should::

    Error: eco_bad_swap.tcl, 17 cannot read file /var/cache/ifu-scratch/ecobad/eco_before.spef.
    eco_swap_check: FAIL, the stage stopped (status 1) but not on the swap check

Decision
--------

The ECO stage makes threshold-voltage swaps for setup only, checks every instance's outline, pins and connections
after the repair, and runs in a session of its own after the route stage. Repairs that insert or resize cells run
before detailed routing (run R7). The trials read their parasitics from an extraction in the same session, which,
as run R7 later showed, rewrites every net's wires; their databases were not used, and the stage now extracts in a
session of its own.
