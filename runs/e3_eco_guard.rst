E3: the timer's worst slack after cell swaps, reproduced on a small design
==========================================================================

In run R9 the ECO session's own worst slack read -1,543.7 ps and its TNS -51,426 ps after the threshold-voltage swap
loop, while its path search found no failing path and a new session on the written database read +6.4 ps. R9's ECO
session (commit 58923cb, ``flow/route_setup.tcl``) timed the functional mode alone at two corners, with
``define_corners slow fast``, Liberty and SPEF read per corner, and ``set_propagated_clock``. Its loop guarded each
swap with ``sta::worst_slack -max`` and with the endpoint's own slack, and it skipped a gate whose output had less
than 15 ps of hold slack. Trial E3 looked for the smallest set-up that shows the same disagreement. It reproduced with
one scene, and then with a single swap followed by a single slack read.

Set-up
------

No routed database of the block was at hand (the build then running had reached the floorplan only), so every trial
ran on the stock ``gcd`` design of OpenROAD-flow-scripts, routed in a build folder of its own with the block's flavour
settings. The stock 310 ps clock is set for the platform's default fast corner, and a first build with the stock
settings read -785.6 ps at SS, so the clock was set to 900 ps in a copy of the design's constraints outside the
repository. The flow then closed at SS, and the routed database holds the ``_L`` and ``_SL`` flavours::

    make -C $FLOW_HOME DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk WORK_HOME=<folder> NUM_CORES=4 \
        ASAP7_USE_VT="LVT SLVT" CORNER=WC SDC_FILE=<copy with clk_period 900> route

The route took 4 minutes. ``5_route.odb`` and ``5_route.sdc`` were copied to ``route.odb`` and ``route.sdc``, and the
ECO stage's own ``flow/eco_extract.tcl`` wrote ``route.spef``. ``tests/cases/eco_guard_repro.tcl`` reads them in one
of three set-ups: one scene at SS (``scene``), R9's two corners (``corners``), or ``set_mode`` and ``define_scene``
with a slow and a fast scene per mode, as ``flow/eco_setup.tcl`` has now (``modes``). It loads the global router's
state as the stage does, and runs R9's loop with R9's guards (5 ps margin, 15 ps hold guard). ``REPRO_PERIODS`` gives
each mode a clock period. At 650 ps, 39 endpoints are under the margin and the worst is -210.3 ps.
``scripts/eco_guard_repro.sh`` runs the loop, writes the database and reads it in a new session::

    FLOW_BUILD=<folder> REPRO_PERIODS=650 REPRO_PRINT=guard scripts/eco_guard_repro.sh loop

Every OpenROAD session ran on 4 threads and stayed under 0.8 GB.

The loop
--------

``REPRO_PRINT=guard`` prints only the figures that the loop reads for its own decisions, so the printing does not
change the run. The guard's worst slack follows the path search until swap 24 is undone, and it is wrong from the next
swap's first read on::

    eco_guard: swap 23 _509_ HAxp5_ASAP7_75t_L to HAxp5_ASAP7_75t_SL kept, endpoint resp_msg[14] -116.7 to -114.0, guard -165.2 to -165.2
    eco_guard: swap 24 rebuffer56 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL undone, endpoint resp_msg[14] -114.0 to -108.9, guard -165.2 to -165.3
    eco_guard: swap 25 output40 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL kept, endpoint resp_msg[12] -77.3 to -73.7, guard -500.2 to -500.2
    eco_guard: swap 26 _330_ XNOR2x2_ASAP7_75t_L to XNOR2x2_ASAP7_75t_SL kept, endpoint resp_msg[12] -73.7 to -65.6, guard -476.3 to -476.3

With ``REPRO_TRACE=1`` every slack that the loop reads is listed. Between the undo of swap 24 and the wrong read there
are only endpoint slacks (``slack_max``) and one hold slack, that of ``output40/Y`` (``slack_min``, 390.6 ps). Stopped
after swap 25, the session read ``timer -500.2, paths -165.2, timer -500.2``, so a path search in between did not put
the timer's figure right. 18 of the loop's 47 swaps were decided against a worst slack of -430 ps or less. The guard
on each endpoint's own slack held throughout.

Worst slack in ps (timer against path search). The guard is ``sta::worst_slack -max`` unless stated:

=================================  ======  ===========  ===============  ============  ===============
set-up                             scenes  first wrong  end of round 1   end of loop   new session
                                           guard read
=================================  ======  ===========  ===============  ============  ===============
scene                              1       swap 25      -430.0 / -165.3  -165.3 both   -165.3 both
scene, ``replace_cell``            1       swap 25      -430.0 / -165.3  -165.3 both   -165.3 both
corners (as R9)                    2       swap 25      -430.0 / -165.3  -165.3 both   -165.3 both
modes, func and shift              4       swap 25      -430.0 / -165.3  -165.3 both   -165.3 both
modes, four                        8       swap 27      -165.3 both      -165.3 both   -165.3 both
modes, four, guard from the paths  8       none         -357.1 / -165.2  -464.6 /      -165.2 both
                                                                         -165.2
=================================  ======  ===========  ===============  ============  ===============

In the mode set-ups each mode reads the design's own constraints at a period of its own (func 650 ps, shift 2,000 ps,
and in the four-mode set-up capture 650 ps and mbist 700 ps). In the one-scene run, the timer's TNS at the end of
round 1 read -1,768.9 ps against -557.0 ps from the paths. The figure went right again at some later reads and wrong
at others, so whether a loop ends with a wrong figure, as R9's did, depends on its last few steps. With the guard read
from the path search, as the stage has it now, no decision used the wrong figure, yet the timer's own figure still
ended at -464.6 ps.

The shortest sequence
---------------------

``tests/cases/eco_guard_minimal.tcl`` does one swap and one slack read on the design at 900 ps, where it meets
timing::

    worst slack max 39.74
    eco_guard: rebuffer56 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
    eco_guard: output40/Y slack_min 390.6
    worst slack max -512.61
    tns max -3180.08
    eco_guard: after the swap and the read, timer -512.6 tns -3180.1 paths 39.6 tns 0.0
    eco_guard: timer's worst endpoint resp_msg[10], its slack_max 207.4
    resp_msg[10] (output)                 720.00  512.61  207.39 (MET)

The timer's worst slack is minus the data arrival time at ``resp_msg[10]``, as if that endpoint's required time were
zero. The endpoint's own slack (``get_property slack_max``) and the path search are both right. A new session on the
database written after the read gives ``worst slack max 39.61`` and ``tns max 0.00``.

The trigger is the slack read on a pin after the swap. ``slack_max`` on the same pin does the same. A worst-slack read
straight after the swap, or a swap and its undo with no read, leaves the figure right. The pin matters: ``output40/Y``
and ``_311_/Y`` turn the figure wrong, while ``rebuffer56/Y`` does not. With ``output40/Y`` read after each of 45
single swaps on this design (ten cell types, each swap in a new session), 30 left the timer's worst slack between
-178.6 and -536.0 ps while the path search read +39.6 to +42.7 ps. None of the eight input buffers did, but every swap
of an AND2, OR3, AO21 or flip-flop did. The sequence gives the same result with ``replace_cell``, and in the
``corners`` set-up and the ``modes`` set-up with two or four modes. One ``repair_timing -hold`` call after the read,
with nothing to repair, brought the figure back to +39.6 ps.

Also seen
---------

In every loop run the new session's TNS was better than the loop session's, by 11.9 ps in the one-scene run (-545.1
against -557.0 ps, with the timer and the path search agreeing within each session). A single swap of ``_505_``
(``HAxp5_ASAP7_75t_L`` to ``_SL``) shows it. The half adder's arc from its ``CON`` output to its ``SN`` output reads
15.13 ps in the session that made the swap and 12.32 ps in a new one, at the same slew (26.63 ps) and load (0.69 fF).
The worst slack was the same in both sessions. The block's synthesized netlist has no half or full adder cells, so
this does not reach its figures. It was not taken further.

Not reproduced, not checked
---------------------------

- R9's signal 11 when the worst slack was printed after every swap was not seen. Every print variant ran to the
  end, though reading the figures after each swap changed the loop's decisions (39 swaps kept instead of 41).
- The block's own routed database was not tried, and R9's -1,543.7 ps was not compared with an arrival time.
- The cause inside the timer was not traced. Whether the resizer reads the wrong figure while it repairs was not
  checked.

What the ECO stage does
-----------------------

The loop's hold guard reads ``slack_min`` on a gate output just after the previous swap. That is the same read that
turns the timer's worst slack wrong here, so R9's ``sta::worst_slack`` guard went wrong in every set-up tried. Since
commit dcde766, ``flow/eco.tcl`` guards each swap with the worst slack of the path search (``worst_path_slack``) and
with the endpoint's own slack, both of which stayed right in every trial here. Every figure that the stage reports is
read from the path search (``timing_table`` in ``flow/eco_setup.tcl``). The stage's result is accepted only from a
session of its own on the extraction of the new route (``flow/eco_report.tcl``), which compares each endpoint's slack
from the path search with its slack before the repair. E3 changes nothing in the stage. ``report_worst_slack``,
``report_tns`` and ``sta::worst_slack`` are not to be read in a session that has swapped or replaced cells.
