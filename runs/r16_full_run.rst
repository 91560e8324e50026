Run R16: make signoff from a clean clone, with slew repair on the final global routes
======================================================================================

``make FLOW_THREADS=12 signoff`` in a clean clone of commit bb24895 beside the locked limits, with an empty build
folder under /var/cache and no stage copied in, started at 18:47 and ended at 21:23 (2 h 36 min). Commit bb24895
differs from R15's route-stage files in the route stage alone: after its repairs on the estimate session's global
route and a first global route, it repairs slew and capacitance on that route's parasitics, routes globally again,
repairs again on the second route, and the detailed router follows a third global route (trial T10,
``t10_route_slew.rst``). The ECO stage is R14's (threshold-voltage swaps, hold buffers, every signal net routed again,
final swaps). The SRAM views are typical only, so every timing, power and drop figure is an estimate.

Verdict
-------

::

    SIGNOFF FAIL ifu (not signed off): 26 passed; failed: clocks; open: electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``clocks`` failed on one item alone, ``pending/*: nothing fails under the pending row ifu:clocks: remove the row``:
its 44 other items passed. The row was removed (commit 1256122), so the same result reads OPEN on electrical. Every
own check passed on the final database: scan shift through all 16 chains (903 shifts), the four-state run (956
cycles), MBIST through the TAP with a clean run and a stuck bit in one macro of each type (fail bits 7, 8 and 13
alone), SLVT share, utilization, hold-buffer area, chains and lockups, and the clock tree.

Stages
------

Synthesis to the tree stage took 9 minutes and gave the same tree as R15 (4 registers joined their nearest leaf,
3,997 hold buffers, port registers worst +43.1 ps at SS on the placement estimate). The route stage took 94 minutes:

===========================================  ==========  ================================================
session                                      minutes     result
===========================================  ==========  ================================================
estimate route, repairs, first global route  24          507 slew buffers, 671 hold buffers; first route
                                                         0 overflow, 1,099,181 um (as R15's final route)
repair round 1 on the first route            2           563 pins over at SS; 994 buffers in 550 nets
second global route                          11          0 overflow, 1,085,705 um
repair round 2 on the second route           1           150 pins over at SS; 290 buffers in 179 nets
third global route and detailed route        56          0 overflow, 1,086,001 um, +6.2 ps setup and +0.2 ps
                                                         hold on its parasitics; 0 markers after 10 passes
===========================================  ==========  ================================================

These figures equal trial T10's, which ran the same scripts on R15's database. The detailed route took 35.6 minutes
(peak 32.4 GB); markers after each pass::

    24466  5755  5131  355  123  108  65  18  18  0

The ECO's extraction of the route, before any change, read::

    scene               setup  failing        total       hold  failing        total
    func_slow           -53.2       18       -424.7        4.1        0          0.0
    func_fast           319.2        0          0.0      -17.6      247      -1128.5
    shift_slow          407.0        0          0.0       20.7        0          0.0
    shift_fast          751.6        0          0.0       -0.8        1         -0.8
    capture_slow         -1.4        1         -1.4       20.7        0          0.0
    capture_fast        402.3        0          0.0        1.0        0          0.0
    mbist_slow           -3.5        1         -3.5        4.1        0          0.0
    mbist_fast          319.2        0          0.0      -17.6      247      -1128.5

(R15: -129.0 ps at func_slow on 55 endpoints.) 31 setup swaps, 458 hold swaps and 39 hold buffers followed; the
full ECO route converged in 29.9 minutes (peak 30.5 GB)::

    24289  5721  4704  397  208  45  7  6  6  0

and 36 swaps on the new route's extraction left every scene met (func_slow +6.5 ps, func_fast hold +2.1 ps). The
ECO's result session counted 120 slew misses and no capacitance miss.

Sign-off figures
----------------

=============================  ===========================================================================
class                          R16
=============================  ===========================================================================
routing                        pass: 0 opens, 0 shorts, 0 rule markers; 955,818 um, 797,985 vias
drc                            pass: 0 violations beyond a stock block's
lvs                            pass: 0 shorts, 0 opens of 55,299 nets
setup at SS                    func +6.5, shift +408.7, capture +13.5, mbist +52.2 ps
setup at TT / FF               +246.5 / +298.4 ps in func, capture and mbist; +637.0 / +745.1 ps in shift
hold at SS / TT / FF           +21.3 / +11.4 / +1.5 ps in every mode
electrical                     open: 120 pins over the 320 ps slew limit at SS (62 at TT, 57 at FF) in every
                               mode, worst 559.9 ps at u_front.u_crossbar.u_stage_2/_442_/B; no pin over the
                               capacitance limit (worst 18.9 of 23.0 fF); every port buffered
clocks                         pass: clock-pin slew 46.4 ps at TT (limit 60), 0 of 11,445 pins over; port
                               skew of the 947 ``clk`` port registers 35.7 ps at SS (limit 62.5 ps)
ir                             pass: 1.84% VDD, 1.98% VSS (13.9 mV) at 67.05 mW
power                          67.05 mW on the workload at TT
=============================  ===========================================================================

The 120 pins lie on the same kind of nets as R14's 956: nets driven by placement's buffers (``place*``) and the read
crossbar's stages, which the detailed router detours beyond their global route over the macro columns.
