Trial E7: slew repair in the ECO on R16's route
===============================================

The ECO stage with a slew and capacitance repair on the extracted route (``repair_design -slew_margin 20
-cap_margin 20``, the platform's wire estimate, the hold buffers barred) placed after the threshold-voltage swaps
and before the hold repair, on a copy of R16's build folder up to its routed database, so that only the ECO stage
ran. The change, the repair block that commit bb8455d took out without its wire-model line, was made on a clone
of commit 1256122 and is not in the flow. The SRAM views are typical only, so the slack figures are estimates.
Figures are from the ECO's own sessions, not from sign-off.

The first attempt, at 6 threads beside R16's release run, was stopped after pass 2 of its detailed route by a
memory guard set for the trial (3 GB left on the machine); its passes had read 24,231, 5,326 and 4,731 markers. The
second attempt ran at 10 threads from the start of the stage.

Repair::

    [INFO RSZ-0034] Found 206 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0039] Resized 6 instances.
    [INFO RSZ-0038] Inserted 140 buffers in 207 nets.
    [INFO RSZ-0032] Inserted 42 hold buffers.

Legalising moved no cell more than 18.1 um. The full ECO route converged in 36.0 minutes (peak 29.7 GB), markers
after each pass::

    24231  5326  4731  352  55  0

(R16's ECO route, with 39 hold buffers: 24,289, 5,721, 4,704, 397, 208, 45, 7, 6, 6, 0.) On the new route's
extraction every scene met setup and hold (func_slow +5.3 ps, func_fast hold +0.7 ps), and the result session
counted 88 slew misses and no capacitance miss, worst 533.2 ps at ``place6626/A``, against R16's 120. Of the 88
pins, 63 were over the limit in R16 too: the repair left them over, and the new route put 25 others over.

Reading: with 140 buffers the ECO route converges, where 621 (E6) and 1,747 (R15) did not, but one round removes
about a quarter of the misses. Not run: sign-off on this database, and a second round.
