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
