G1 and G2: gate simulation of the placed netlist
================================================

Runs G1 and G2 ran sign-off's gate simulation (``--only gatesim -D flow=build/lead_flow -D stage=stitch``) on the
synthesized netlist and on the stitched netlist of run P4, each run of the bench from three random starts and from
all ones. This includes the MBIST runs through the TAP, with all macros passing and with one planted fault.

G1, on the bench of commit a312bd2, failed every run from seed 1 and from all ones with one error::

    FAIL  gatesim      0 of 24 items passed, 297 s
            fail synth/test=workload: fails from seed1, ones: BENCH FAIL l2: request for line 36060f24480 without a
            credit at 625

A trace of the all-ones start showed ``refill_req_valid`` and ``refill_rst_n`` both at 1 from time 0 until the first
clock edge, 0.625 ns in, where the unit's reset took them low. The L2 model judged that state before any reset had
acted. The unit behaved correctly from the first edge on. The L2 model now judges the channel only after it has seen
``refill_rst_n`` low once, and G2 passed::

    PASS  gatesim      24 of 24 items passed, 204 s

The netlist was the placed and stitched one, not a routed one, so this is not yet the MBIST simulation on the final
netlist that the specification asks for.
