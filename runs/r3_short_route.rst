R3: a short route to read routed timing, power and IR
=====================================================

Run R3 took the stitched database of R2 through the corrected tree stage of commit 2f12dd0 (root in the centre
channel, supplies tied after the tree) and global routing, then cut detailed routing to two passes, so that a GDS
and routed wires existed within the session. The router's pass limit (``-droute_end_iter 1``) came from a scratch
copy of ``flow/route.tcl``, and the ECO stage was replaced by its net renaming alone, so R3 is not the committed
flow and its figures are estimates on a route that still carries markers.

Tree
----

The root buffer was legalised at (157.518, 58.590) in the centre channel. Hold repair inserted 3,593 buffers
(261.9 um2, 3.11% of the cell area), and the tree's latency at the slow corner runs from 290.8 to 437.6 ps for
``clk``. SLVT cells are 3.7% of 52,078::

    cts: root clock_root11050 legalised at 157518 58590
    [INFO RSZ-0032] Inserted 3593 hold buffers.
    PASS hold buffers: 3593 hold buffers, 261.9 of 8415.5 um2 of standard cells (3.11%), under 10%
    PASS vt share: SLVT is 3.7% of 52078 cells, at most 28%

Route
-----

Global routing overflowed by 557, as in R2. With global-route parasitics the worst setup slack was +48.5 ps and the
worst hold slack -53.9 ps. The two detailed-route passes took 20.6 minutes on 14 threads and left 8,048 markers::

    [INFO DRT-0199]   Number of violations = 27501.
    [INFO DRT-0199]   Number of violations = 8048.

Sign-off on the streamed GDS
----------------------------

Sign-off was run on the final database and GDS of R3 (``-D flow=build/varE``) for the layout, logic and timing
checks, not for the bench, coverage or mutants, which CI runs. The two faults found in R2 are gone::

    PASS  placement    4 of 4 items passed, 68 s
    PASS  grid         7 of 7 items passed, 116 s
    PASS  macros       15 of 15 items passed, 520 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 107 s

The markers of the short route show up as shorts in LVS::

    fail shorts: 501 shorts: VDD to VSS to _00145_ to _00583_, ... and 496 more

The timing, power and IR checks read the routed wires::

    PASS  power        4 of 4 items passed, 645 s
    PASS  parasitics   3 of 3 items passed, 664 s
    PASS  corners      17 of 17 items passed, 668 s
    FAIL  electrical   12 of 25 items passed, 666 s
            fail slew/func/SS: 744 pins over; worst _50991_/A 0.7067 ns (at most 0.32), ...
    FAIL  ir           0 of 2 items passed, 905 s
            fail drop/VDD: 4.2087 % (at most 2.4), 29.5 mV at clkbuf_leaf_70_clock_root11050_regs (162.486, 67.23)
            fail drop/VSS: 4.632 % (at most 2.4), 32.4 mV at clkbuf_leaf_70_clock_root11050_regs (162.486, 67.5)

The slack items, read before the check closed, were:

==========  =====  ============  ==========================================================================
mode        kind   worst (ps)    endpoints missing, path
==========  =====  ============  ==========================================================================
func        setup  -57.5 (SS)    32; ``u_front.u_control.state[2]`` to the ``ce_in`` pin of group 3's macro
func        hold   -57.0 (FF)    293; ``u_front.u_fill.burst_step[0]`` to ``burst_step[1]``
shift       hold   -225.0 (SS)   214; ``u_apb.hold_wdata[24]`` to ``u_apb.u_core_regs.protocol_errors[24]``
capture     setup  -57.5 (SS)    27; as in func
mbist       setup  -34.6 (SS)    6; ``u_front.u_predictor.pair_saved[53]`` to the crossbar port registers
==========  =====  ============  ==========================================================================

No ECO ran, so these are the misses that the ECO stage's repair would start from. The shift-mode hold misses run
from the APB request registers (``pclk``) into the core registers (``clk``), which shift times with both clocks
in phase, and the flow's own repair does not see them because it times ``func`` alone.

The drop sits in the centre channel, between the two centre macro columns, where the root and the first leaf
buffers of the tree stand. The nearest bumps are 12 to 50 um away, and the M6 straps have had the 10.8 um pitch
since study P5, so the grid must be made denser there before the next route. The power check passed its items,
and its figure is in the run's report (``build/signoff/r3_timing/report.json``), which had not been written when
the record was made, nor had the clocks and slack checks closed. The layout checks closed open, with every failure
on the pending list, and antenna is not applicable, since the technology LEF states no rules::

    OPEN  lvs          6 of 7 items passed, 332 s
    OPEN  routing      4 of 40 items passed, 1256 s
    OPEN  drc          3 of 16 items passed, 1669 s
            fail rule/M4.AUX.3: 260 of 'M4 may not bend' at (137.60, 9.98) in ifu, ...
            fail rule/M4.S.1: 230 of 'Min. vertical spacing between M4 : 24nm' at (137.65, 9.96) in ifu, ...

Not run or not judged in R3: the router's later passes, the ECO stage, the timing views, the own scan shift and
four-state simulations on the routed netlist, gate simulation of the routed netlist, and a full sign-off run with
the bench, coverage and mutants. Every figure above rests on a route with 8,048 markers and on the typical-only
SRAM views, so all are estimates.
