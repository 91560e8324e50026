R20: make signoff of the MBIST status change, with the ECO's new timing of gated registers and marker pass
==========================================================================================================

Trials on R19's databases
-------------------------

These trials ran before R20's ECO stage, on copies of R19's databases, and each led to a change of the ECO stage.

E13, hold in shift at FF behind clock gates (final database, sign-off's FF parasitics). In shift and capture,
``test_mode`` holds every clock gate's SE pin at 1. The timer then passes no clock edge through the gate, so the
ECO's sessions left every register behind a gate untimed in those modes. They saw no path at all to
``u_back.u_fetch_queue.gen_entry[15].stored[324]/SE``, the endpoint of R19's hold miss. Sign-off times those
registers. With SE set to 0 for the timer alone the gate's clock arc is unchanged, and the path appears. The readings
of the worst hold in shift at FF on that endpoint:

.. list-table::
   :header-rows: 1
   :widths: 55 15

   * - session
     - hold (ps)
   * - ECO setup of 55d6f43, eight scenes
     - no path
   * - fast corner alone, SE at 0
     - -13.9
   * - ECO setup of df9476a, eight scenes, SE at 0
     - -18.4
   * - sign-off of R19
     - -9.3

The next two endpoints in the eight-scene session were ``stored[341]`` and ``stored[323]`` of the same entry, at
-17.4 ps. With SE at 0, ``check_setup -no_clock`` listed no register without a clock in func, shift or capture. The
eight-scene session reads 4.5 ps worse than the fast corner alone on this path, so the ECO's hold repair of port
paths in shift errs on the safe side. Commit df9476a.

E14, the marker pass on a copy of R19's ECO database (the flow's marker loop, with the first route skipped). The
route of ``net7310`` alone stopped on DRT-1231 at ``u_back.u_fetch_queue.gen_entry[14].stored[55]/SE``. With that
pin's net added, it ran for 21 stubborn-tile iterations with two M2 spacing markers of ``net7310`` against the
east edge of ``u_front.u_bank_group_0.u_ram_lo.u_macro`` (x 61.97 um), and was stopped. The markers moved along the
edge from one iteration to the next: y 40.22 and 44.15 um in R19, then 39.95 and 44.12, then 38.60 and 43.92.
``net7310`` runs from ``place7310`` (67.39, 83.70) to the repeater ``wire17990`` at (63.18, 38.61), 1.2 um east of
the macro.

E15, the same route with an M2 keep-out 0.2 um beyond each of the four earlier markers (commit d50d085). The
markers moved again, to y 39.46 and 44.66 um, at iteration 16, and the trial was stopped when R20's detailed route
began. Commit 4089d9b therefore sets the keep-out as a strip 0.2 um wide outside the instance's edge nearest the
marker, 5 um along it to each side.

E16, the same route with the two strips of commit 4089d9b for R19's two markers (M2, x 61.972 to 62.172 um, y 35.23
to 45.23 and 39.16 to 49.16 um), and with the DRT-1231 pin's net unwired from the start, as the marker loop's second
attempt does. The router read 56 markers after its first pass, then 18 and 18, and none after the third. It wrote
an empty marker report after 18.5 minutes at 8 threads (peak 29.2 GB), and the strips were removed before the
database was written.

R20
---

R20 is ``make FLOW_THREADS=12 route`` from a clean clone of 8b8a90a, beside the locked limits, with an empty build
folder. It was followed by ``make -o build/flow/route.odb FLOW_THREADS=12 signoff`` in the same clone, brought to
d08cd60, which carries the ECO changes tried above. On the stitched database, sign-off's crossings (17 of 17, with
the new synchronizer's entry), gate simulation (24 of 24), equiv (6 of 6) and rtl (6 of 6) passed
(``signoff run --only crossings,gatesim,equiv,rtl -D stage=stitch``).

Route stage. The first global route, which only gives the first slew repair its parasitics, ended with an overflow
of 34 in the router's final report (at most 3 on an edge) and the congestion warning. The second ended with none.
The congestion reports of both still listed two regions over capacity by one track, at (170, 17) and (119, 102)
um, and the stage's log names them as congested regions. The third global route, the one that the detailed router follows,
ended with an M6 overflow of 59 (at most 2 on an edge). The router gave its congestion warning (GRT-0115) and the
hint to reduce the layer adjustment from 5% to 0% (GRT-0704). The fit test stopped the stage on that route, which
was correct.

Commit b4cb936 keeps no derating on M6 in that last global route. The route's last session
(``flow/route_detail.tcl``, whose inputs are the repaired database of the sessions before it) was then run again by
hand in the clone. It ended with no overflow on any layer and no warning, in 7 minutes. The congestion report still
listed the same two regions over by one track, and the fit test stopped the stage again, this time wrongly. Commit
d08cd60 leaves at most two regions over by one track to the detailed router, and the session was run a third time.

Since the sessions before it did not change, the clone's route stage is what a clean ``make`` of d08cd60 gives; a
``make`` there repeats them only because the stage's stamp covers every file of the stage. The last global route
read -9.4 ps setup and -2.8 ps hold on the estimate (R19: +6.1 and -6.3), with 1,070,071 um of wire. The detailed
route took 52.6 minutes at 12 threads (peak 32.7 GB). Its markers after each pass were 25,040, 6,332, 5,490, 532,
344, 283, 206, 143, 70, 66, 35, 33, 33, 3, 2, 2 and 0.

ECO stage (flow of d08cd60, 50 minutes). The first slew round found 7 pins over the limit on the routed database,
added 69 cells and took the wires of 128 changed nets and 342 beside them. On that round's extraction, before any
swap, the eight-scene session read:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - scenes
     - setup (ps)
     - hold (ps)
   * - func, capture at SS
     - -83.2 (44 endpoints)
     - -4.0
   * - mbist at SS
     - +2.5
     - -4.0
   * - every mode at FF
     - over +320
     - -18.0 (131 endpoints in func, shift and capture)

Repairs: 24 setup swaps, 303 hold swaps and 68 hold buffers. The first ECO route took up 1,989 nets. It stopped on
DRT-1231 at ``u_front.u_fill.entry_beat1_data[13]/SE``, took up that pin's net as well and ran again with 1,990
nets. The route ended with no marker after 28 minutes (peak 31.3 GB), so the marker pass had nothing to do. The swaps
on the new route's extraction were 5 for setup and 12 for hold. The second slew round found no pin over the limit,
so no further route ran. The result session read setup +5.3 ps at SS in func and capture, +5.6 in mbist and +306.2
in shift, hold +3.5 ps at FF and +20.5 at SS in every mode, and no slew or capacitance miss.

Final database and sign-off. The final stage, the views with their read-back and ``signoff run signoff/ifu.toml
--record`` (at -j 8) ran inside ``make signoff``. Sign-off ended "SIGNOFF FAIL ifu (not signed off): 25 passed;
failed: routing, slack; open: goals". Each failure was only a pending row of R19 under which nothing failed. Slack
read "nothing fails under the pending row ifu:slack:hold/shift/FF: remove the row", and routing read the same for
``ifu:routing:rules/Metal_Spacing/M2``. Both rows are removed. With the new list, ``signoff run --only
slack,routing,goals`` on R20's final database read slack PASS (84 of 84) and routing PASS (6 of 6). Goals ended in
error there, "this run measured no figure bench_groups_per_kcycle", since its figures come from the bench and the
size check, which that run leaves out; in the full run goals read OPEN on the redirect latency alone. Figures from
sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - R20
   * - setup, SS
     - +5.3 ps in func and capture (``u_front.u_control.read_final`` to
       ``u_front.u_bank_group_0.u_ram_lo.bypass[121]``), +5.6 in mbist, +306.2 in shift
   * - hold
     - +3.3 ps at FF, +13.0 at TT, +20.5 at SS, the same in every mode
   * - routing
     - 0 rule violations, 0 shorts, 0 opens of 56,196 signal nets, 950,985 um
   * - slew and capacitance
     - no pin over; worst slew 314.2 ps at FF (limit 320)
   * - clock-pin slew, TT
     - 59.2 ps (limit 60), 0 of 11,451 pins over
   * - ``clk`` port registers, SS
     - within 29.5 ps of the mean arrival of 380.9 ps (limit 62.5)
   * - IR drop
     - 2.02% on VSS (14.1 mV), 1.84% on VDD, at 66.80 mW
   * - cells
     - 43,807 at synthesis, 39,860 in the final database without buffers and ties, 8,878.0 um2

Every other check passed: DRC, LVS, crossings (17 of 17), gate simulation (24 of 24), equiv, rtl, bench (17 of 17),
coverage (97.6% lines, 94.4% branches) and mutants (the same two survivors). Timing, power and drop figures rest
on the typical-only SRAM views and are estimates.

Own checks (``make -k -o build/flow/final.odb -o build/flow/synth.v -o build/flow/cts.odb -o build/flow/route.odb -o
build/flow/eco.odb -o build/flow/stitch.odb own-checks CHECK_STAGE=final``), all passing:

- Scan shift on all 16 chains (903 shifts), 16 chains of 711 (11,376 scan flops), 2 lockup latches, and no
  synchronizer first stage on a chain.
- Four-state run of the final netlist (956 cycles).
- MBIST on the final netlist: clean, and a stuck bit in one macro of each type sets bit 7, 8 or 13 alone.
- SLVT 6.5% of 54,464 cells; 5,116 hold buffers, 4.20% of 8,878.0 um2; 59.02% placed, 52.64% at the start; a tree
  on every clock; check_floorplan.

``make signoff`` had started the own checks itself. Its sub-make is not given ``-o``, and the route stage's stamp
had changed by b4cb936 and d08cd60, so it began the route stage again from ``flow/route.tcl``. It was stopped before
it wrote a database (every ``.odb`` kept its time), and the own checks were run with the ``-o`` list above. A clean
``make`` of one commit does not meet this, since its stamps agree.

The layout picture ``r20_route.png`` was written from R20's final database by the commands of ``make picture``,
run directly with the final stage's files.
