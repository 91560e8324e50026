Release run L1: R16's final database
====================================

``signoff run signoff/ifu.toml --release -j 3 --out build/signoff/release -D flow=build/flow`` in the clone of
run R16 (``runs/r16_full_run.rst``), after its ``make signoff`` and after the clone was brought to commit ee8bdc8,
which changes only records and ``signoff/pending`` against R16's commit bb24895. It judged R16's final database and
views, built by that ``make signoff``; nothing was rebuilt. It took 37 minutes beside an ECO trial. The SRAM views are
typical only, so every timing, power and drop figure is an estimate.

Verdict
-------

::

    SIGNOFF FAIL ifu (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults

The release bars take no pending row, so the slew misses that R16's sign-off read as open fail here::

    fail slew/func/SS: 120 pins over; worst u_front.u_crossbar.u_stage_2/_442_/B 0.5599 ns (at most 0.32),
    place5695/A 0.5213 ns (at most 0.32)

The same 120 pins at SS (62 at TT, 57 at FF) fail in every mode. Every other check passed, ``record`` among them (19
of 19 figures equal to R16's in ``runs/signoff.csv``). The block is not signed off, so no commit is tagged ``v1.0``.
The hand-off is R16's final database and views, with this verdict.

Views built and read back
-------------------------

``make views`` in R16's ``make signoff`` wrote these to ``build/views/`` (not committed), each read back by the tool
that would use it, in R16's log::

    views: ifu_slow.lib, 1041 pins, arcs hold 540 setup 544 {Reg Clk to Q} 461 {min clock tree path} 4 {max clock tree path} 4
    views: ifu_fast.lib, 1041 pins, arcs hold 540 setup 544 {Reg Clk to Q} 461 {min clock tree path} 4 {max clock tree path} 4
    views: ifu.lef 351.648 x 117.18 um, signal pins north 234 south 383 west 301 east 123, supply pads VDD 11 VSS 10
           on M9, M1 to M7 closed, 31 M8 straps; both timing models match its pins
    views: ifu_chains.txt, 16 chains over 11372 scan flops and 2 lockup latches, each traced in the netlist from
           scan_in to scan_out
    views: build/views/ifu.gds, top cell ifu, 351.648 x 117.180 um, 17 metal and via layers, 518845 fillers, empty
           cells fakeram7_128x64 fakeram_256x128 fakeram_256x64
    views: ifu.v and ifu_fast.spef, 53583 instances and 55297 nets, every net of the parasitics found
    views: ifu.v and ifu_slow.spef, 53583 instances and 55297 nets, every net of the parasitics found
    views: ifu_physical.v, 578391 instances, every supply pin on VDD or VSS
    views: capture.sdc read on the final netlist, clocks clk pclk tck
    views: func.sdc read on the final netlist, clocks clk pclk tck
    views: mbist.sdc read on the final netlist, clocks clk pclk tck
    views: shift.sdc read on the final netlist, clocks clk pclk tck

The two SPEF files are the same size (144,177,387 bytes), since the kit gives one set of extraction rules for both
corners. The GDS holds the SRAM macros as empty cells, since the kit gives them no layout.

MBIST on the final netlist
--------------------------

R16's own check (``make mbist-netlist`` on the final database, zero delay) ran March C- through the TAP on all 14
macros: the clean run passed with no fail bit set, and a stuck bit planted in one macro of each type set exactly that
macro's bit::

    pass: status 0000000000000001, fail bits set: none
    data_256x128: status 0000001000000001, fail bits set: 7 (u_front.u_bank_group_3.u_ram_hi.u_macro)
    tag_128x64: status 0000010000000001, fail bits set: 8 (u_front.u_tags.u_tag_a_lo.u_macro)
    target_256x64: status 1000000000000001, fail bits set: 13 (u_front.u_predictor.u_target_ram_1.u_macro)
    MBIST PASS all 4 runs of tests/cases/mbist_runs.txt

Not measured
------------

The stuck-at coverage of the logic between the macros (review row RV2-3) was not measured in this run.
