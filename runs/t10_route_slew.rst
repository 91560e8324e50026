Trial T10: slew repair on the final global route, two rounds
============================================================

The route stage's slew repair reads the estimate session's global route. Trial T10 measured how many pins R15's final
global route put over the 320 ps slew limit, and repaired them on that route's parasitics, twice. It ran on a copy of
R15's route-stage database (``grt.odb``, commit 4fdca82 for the route stage), 8 threads for the repairs and the first
new route, 4 for the second. The scripts were those of ``flow/route_repair.tcl`` at commit bb24895, whose comment
calls the trial S1. The SRAM views are typical only, so the slack figures are estimates; every figure is at SS on
global-route parasitics (``estimate_parasitics -global_routing``), not extracted.

Results
-------

=====================================  ==============  =================  =================
global route                           R15's final     after round 1      after round 2
=====================================  ==============  =================  =================
pins over the slew or cap. limit       563             150                54
worst slew                             856.7 ps        747.4 ps           515.3 ps
overflow                               0               0                  0
wire length                            1,099,181 um    1,085,705 um       1,086,001 um
setup WNS / TNS                        -9.0 / -9.0     -14.1 / -21.8      +6.2 / 0
hold WNS                               -6.1            -0.6               +0.2
=====================================  ==============  =================  =================

The repairs, with the route stage's cells, padding and margins (``repair_design -slew_margin 20 -cap_margin 20``)::

    round 1: [INFO RSZ-0034] Found 549 slew violations.
             [INFO RSZ-0036] Found 2 capacitance violations.
             [INFO RSZ-0039] Resized 45 instances.
             [INFO RSZ-0038] Inserted 994 buffers in 550 nets.
             max displacement 18.3 u
    round 2: [INFO RSZ-0034] Found 180 slew violations.
             [INFO RSZ-0039] Resized 14 instances.
             [INFO RSZ-0038] Inserted 290 buffers in 179 nets.
             max displacement 18.8 u

Cell area went from 22,650 to 22,961 um2 (counted with the macros' share as the tool reports it, 58% to 59%).

Reading
-------

Of the 150 pins over the limit after round 1, 141 had met it on R15's final route: the congestion passes of each new
global route detour other long nets, so one repair does not settle them. Round 2 took them to 54, most on nets
driven by placement's buffers (``place*``, 20) and in the read crossbar's stages (6). No round added overflow, and the
wire length fell by 1.2%, since the buffered nets no longer needed the detours.

Not done in this trial: a detailed route and an extraction of the repaired design, so the figure that sign-off reads
after routing is not known from it. Run R16 (``make signoff`` with both rounds in the route stage) gives it.
