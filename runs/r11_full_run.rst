Run R11: make signoff on the running read buses
===============================================

Commit 7ba0364, ``make FLOW_THREADS=12 signoff`` in a clean clone beside the locked limits, build folder under
/var/cache, started on a new machine with an empty build. Commit 886fc72, which changes only the ECO's detailed route
(``flow/eco_route.tcl``, the router now runs to convergence), was pulled into the clone during the route stage, before
make reached the ECO, so every stage ran from the files of 886fc72. Every timing, power and drop figure rests on the
typical-only SRAM views and is an estimate.

Synthesis, placement, the tree and the route stage's repairs gave the same figures as R10 to the last digit (tree
stage: 5,767 hold buffers, worst port register 55.7 ps from the mean at SS; estimate global route overflow 223;
repairs to +80.0 ps setup and +5.0 ps hold; final global route without overflow after 18 congestion iterations,
1,127,111 um). The flow is deterministic at these thread counts.

Global route
------------

Cut crossings from the stage's guides (``scripts/cut_traffic.py build/flow/route.guide 30 90.6 136 181``), against
the placement study P6b and R9:

=======  =====  ==============  ===========  =====
cut x    R11    R11 below 30    P6b          R9
=======  =====  ==============  ===========  =====
90.6     1,390  660             1,269        n/a
136.0    2,081  1,238           1,863        2,355
181.0    1,961  1,166           1,751        2,134
=======  =====  ==============  ===========  =====

M6 carries about half of every cut (763, 1,116 and 1,075 nets), which the floorplan review planned for. The guide
map (``scripts/guide_map.py build/flow/route.guide runs/r11_guides.png``) shows the bank-group channels and the band
under the macros full, and the macro columns nearly empty on M5 to M7:

.. image:: r11_guides.png

Timing on this global route (``flow/grt_report.tcl``, run by hand beside the router) read -110.5 ps of setup and
-173.6 ps of hold, where the repair session on the five-iteration global route had read +80.0 and +5.0 ps. The worst
hold path shows the cause in the clock tree. Net ``clknet_4_4_0_clock_root10523_regs``, driven from (108.6, 99.6) um,
has 19 loads from x 4 to x 161 um. Five of them were hung on it by the tree stage's own edits: three port-register
leaf buffers at x 159 to 161 and two part copies of split leaves. In the stage's guides the net has about 470 um of
M5 to M7 wire, against 370 um in the five-iteration route, and its far leaf buffer sees 859 ps of slew::

    15  113.9   29.6   19.4  253.3 ^ clkbuf_4_9_0_clock_root10523_regs/Y (BUFx12f_ASAP7_75t_L)
              325.0   97.9  351.2 ^ clkbuf_leaf_10_clock_root10523_regs/A (BUFx12f_ASAP7_75t_L)
    ...
    19  135.1   23.0   21.0  295.9 ^ clkbuf_4_4_0_clock_root10523_regs/Y (BUFx12f_ASAP7_75t_L)
              859.4  286.0  581.9 ^ clkbuf_leaf_23_clock_root10523_regs/A (BUFx12f_ASAP7_75t_L)
                             -173.6   slack (VIOLATED)

The capture clock of ``u_front.u_fill.entry_beat0_data[146]`` thus arrives 247 ps after the launch clock at the fast
corner. ``clknet_4_9_0`` spans x 68 to 251 um and ``clknet_4_0_0`` x 4 to 87 um in the same way. The tree stage had
already read -259.2 ps of hold before its repair. The worst setup path, to group 3's high macro's write data, is a
refill write-data bit through four placement buffers of fanout 52 to 60 and a detoured wire (241.7 ps on one AO21).

Detailed route
--------------

The router started from the global route without overflow and ran until it converged, 90 minutes on 12 threads
(31 GB). Markers after each pass, from ``route.log``, against R9:

=====  ========  ======
pass   R11       R9
=====  ========  ======
0      24,386    27,148
1      5,022     7,916
2      4,820     7,235
3      308       2,428
4      74        1,566
5      17        1,140
6      6         964
8      4         n/a
50     4         n/a
=====  ========  ======

Passes 8 to 50 kept the same four markers (two passes read five), and the router skipped the rest up to 64. All four
are M4 spacing at the foot of a stacked macro in the centre column, one for each stacked pair, from
``route_drc.rpt``::

    violation type: Metal Spacing
        srcs: inst:u_front.u_tags.u_tag_a_lo.u_macro net:u_front.u_predictor.u_target_ram_0.macro_rdata\[0\]
        bbox = (152.7220, 73.0080) - (152.7460, 73.0560) on Layer M4

``rd_out[0]`` of each macro lies 48 nm above the macro's lower edge, and the floorplan stacked the target-table macro
and the two tag macros of each side with no gap, so the wire on that pin meets the obstruction of the macro below.
No pass can remove it. The floorplan now keeps a 0.192 um gap between stacked macros (review row R11-1); that change
was not part of this run. Wirelength 982,804 um, 792,736 vias.

The routed layout, cells by threshold-voltage flavour (LVT green, RVT blue, SLVT red) and macros in grey:

.. image:: r11_route.png

ECO
---

The ECO extracted the route in a session of its own and read, in ps, before any change (``reports/eco.txt``)::

    scene               setup  failing        total       hold  failing        total
    func_slow          -203.7      225     -11836.9     -104.6      201      -3557.2
    func_fast           187.7        0          0.0     -117.5     1262     -39633.5
    shift_slow          250.7        0          0.0      -63.3      158      -2498.1
    shift_fast          689.0        0          0.0     -117.5      772     -35627.1
    capture_slow       -203.7       28      -1760.7      -63.3      158      -2498.1
    capture_fast        187.7        0          0.0     -117.5      608     -30239.7
    mbist_slow         -165.3      108      -5110.5     -104.6      186      -3479.2
    mbist_fast          268.9        0          0.0     -117.5      957     -32003.1

The extracted route is worse than the global route in setup (-203.7 against -110.5 ps) and better in hold (-117.5
against -173.6 ps). Against the route stage's own repair session (+80.0 and +5.0 ps on the five-iteration global
route) the gap is 284 ps of setup and 123 ps of hold, far beyond the 5 ps hold margin. Most of it comes from the
clock trunks that the 30-iteration global route detoured (above), so a wider margin at the route stage would not
have closed it.

The swap loop made 175 swaps in round 1 (388 endpoints under the 5 ps margin), 2 in round 2, and none in round 3, 27
endpoints still under the margin. The hold repair found 1,829 endpoints, stopped with ``RSZ-0064 Unable to repair all
hold checks within margin``, and the stage counted 3,283 new cells. Legalising them moved new cells up to 32.7 um and
the HPWL by 1%. The incremental global route with ``-allow_congestion`` and the router then took up far more than
the new nets: the router's pass 0 ended with 18,420 markers.
Markers after each pass of the ECO's router: 18,420, 4,099, 3,238, 2,062 and 1,834 (passes 0 to 4). Of the 1,834
in the pass-4 report, 1,659 lie at x 140 to 180 um and y 90 to 117 um, the top of the centre column where the two
target-table macros face each other across an 11.5 um gap (Lef58EolKeepOut 714, Short 623, Metal Spacing 192 and
others over the whole report). The hold repair put its buffers in that gap, beside the target table's write-data
pins, whose hold misses R9 already showed, and the gap cannot take them. At about 8 minutes a pass the router would
not have converged in the time left for sign-off, so make was stopped at 20:12 in pass 5. No ECO result, new-session
report or ECO database exists for R11.

Sign-off on the route without the ECO (R11b)
--------------------------------------------

The route stage's database was copied to ``eco.odb`` in the same build folder, and ``make FLOW_THREADS=12 signoff``
was run again; its stamps left every stage before the ECO alone, so it ran the final stage, the views, sign-off and
the own checks on the route as the route stage left it. These figures are therefore those of a route whose hold was
repaired only on the global route, with the four stack markers.

Sign-off (``signoff run signoff/ifu.toml -D flow=build/flow -j 8 --record``, about 40 minutes)::

    SIGNOFF FAIL ifu (not signed off): 22 passed; failed: drc, lvs; open: routing, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

``drc`` and ``lvs`` fail only on their pending rows, which no longer fail and are removed::

    FAIL  lvs          7 of 8 items passed, 416 s
            fail pending/*: nothing fails under the pending row ifu:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 1938 s
            fail pending/*: nothing fails under the pending row ifu:drc: remove the row
            note: the deck ran on 87 of the die's 432 windows; --seed draws others

``lock`` passed with the locked limits beside the clone. ``record`` wrote 17 figures to ``runs/signoff.csv``.

===========  ==================================================  ===================================================
check        R11b                                                R9
===========  ==================================================  ===================================================
routing      5 of 6 items; 4 M4 spacing markers at the stacked   964 markers after pass 6, 332 shorts
             macros, no short
drc          passes (87 of 432 windows)                          M4 may not bend 60, M4.S.1 52 and others
lvs          passes                                              106 shorts, VDD to VSS among them
setup        -203.7 ps func and capture SS, -165.3 ps mbist SS;  met in every mode, +6.4 ps func SS
             shift met
hold         -133.0 ps FF in func (1,242 endpoints), shift       -39.4 ps FF func (311), shift (315), -31.7 ps
             (1,410), capture (1,244), mbist (950); -104.6 ps    mbist (92); -24.7 ps SS
             SS
slew         1,193 pins over 320 ps at SS, worst 1,161 ps at     308 pins, worst 892.2 ps
             ``place7319/A``
capacitance  none over the limit; every port buffered            none; every port buffered
clocks       clock-pin slew passes; port registers up to         83.7 ps on 15 pins at TT; port registers up to
             123.9 ps from the mean at SS (64 of 947)            90.1 ps (33 of 947)
drop         1.91% VDD, 2.38% VSS (limit 2.4%) at 68.3 mW        2.03% and 2.25% at 67.5 mW
===========  ==================================================  ===================================================

Passed besides: size, structure, design, placement, coverage, crossings, equiv, bench (17 of 17), rtl, grid, power,
parasitics, corners, gatesim (24 of 24, MBIST through the TAP on the final netlist included), ir, macros, mutants
(the same survivors as before), exceptions, constrained, sdc and goals.

The floorplan class is closed on this route except for the four stack markers: no short, DRC and LVS clean. Timing,
slew and port skew are worse than R9's, and all three trace to wire length on the clock trunks and on the placement
buffers' nets, which the 30-iteration global route lengthened where the five-iteration route of the repair session
did not. The repairs therefore ran on parasitics that the final route no longer matched.

Next
----

- Take the stack gap (review row R11-1) through a full run.
- Keep the clock nets out of the congestion iterations (route them first and hold their guides), or repair the tree
  and the long nets again on the final global route, in a session of its own, before detailed routing.
- Keep the ECO's hold buffers out of the gap between the target-table macros, beside their pins in the halo, or
  move those hold fixes to the route stage on the final global route.
- Trial C2's tree is worth its 2,257 fewer hold buffers only once it is judged on the final global route.

Own checks
----------

Run by the same make on R11b's final database, all passing:

- scan shift: all 16 chains pass on the final netlist (903 shifts);
- four-state simulation of the final netlist: passes, 956 cycles;
- MBIST on the final netlist (``make mbist-netlist``): March C- passes clean, and a stuck bit in group 3's high
  macro, tag macro ``u_tag_a_lo`` and target-table macro ``u_target_ram_1`` sets exactly fail bit 7, 8 and 13;
- SLVT share: 6.7% of 54,458 cells (limit 28%; R9 3.9%);
- utilization: 58.21% placed, 52.70% at the start, outline 3.0009:1;
- chains: 16 chains of 710 or 711, spread 1, 2 lockup latches, no synchronizer first stage on a chain;
- hold buffers: 7,109, 518.3 of 8,560.0 um2 of cells (6.06%, limit 10%; R9 4.50%);
- clock tree: a tree on every clock; ``clk`` latency 322.9 to 501.6 ps at SS on the placement estimate (R9 315.7 to
  468.2 ps).

The views were built and read back by the same make (``build/views``) from R11b's final database. They carry the
route without the ECO, so they are not a release.
