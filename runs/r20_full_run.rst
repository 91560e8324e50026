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
