Run R13: the route stage with resistance-aware global routes
============================================================

Commit 92245e8, ``make FLOW_THREADS=12 signoff`` in a clean clone beside the locked limits, build folder under
/var/cache. The stage files from synthesis to the tree stage were R12's (commit 7637299), copied into the build
folder before make started; their content stamps equalled the clone's, so make began at the route stage. The SRAM
views are typical only, so every slack figure is an estimate.

Route stage
-----------

The estimate global route (resistance-aware, 30 congestion iterations, ``flow/grt_estimate.tcl``) took 16.4 minutes
and read -7.2 ps of setup and -17.0 ps of hold before repair, the figures of trial T7 on the same database. The
repairs then inserted 543 slew buffers, resized 53 and 39 cells for slew and setup, and put 614 hold buffers on 531
hold endpoints under the 5 ps margin. Legalisation with the padding of one site placed every cell (largest move
20.6 um). After the repairs the session read +102.2 ps of setup and +5.0 ps of hold, with 22,670 um2 of cells and
macros, 58% of the core (8,585 um2 of standard cells).

The final global route ended without overflow after 31.3 minutes with 1,095,048 um of wire. Timing on it
(``flow/grt_report.tcl``), against R12's final global route, which overflowed:

===========================  ==========  ==========
measure                      R13         R12
===========================  ==========  ==========
overflow                     0           407
setup, worst (ps)            -19.1       -487.7
setup, total (ps)            -108.7      -39,795
hold, worst (ps)             -8.9        -100.0
===========================  ==========  ==========

The worst setup endpoint was ``u_front.u_bank_group_0.u_ram_lo.u_macro/wd_in[73]``, refill write data into group
0's low macro.

Detailed route
--------------

The run stopped three minutes into the detailed route: the kernel ended the route session (make's Error 137) when
the machine ran out of memory, since a trial ECO with its own detailed route had been started beside it and the
two routers needed more than the machine's 47 GB. The stage's tail (read the global-routed database, the same
layers and router settings, antenna check, write the routed database) was then run again by hand from the same
database. Its first two passes read 23,797 and 4,978 markers, the same course as R11 (24,386 and 5,022), before the
machine was shut down and the run ended with it; its build folder was not kept. No ECO, final stage or sign-off ran.

Trial E4 beside it
------------------

The trial that ran beside the route was the ECO stage of commit 92245e8 on R11's routed database (3 threads). Before
it was stopped with the route it had swapped 175 and then 2 cells for setup and 2,360 and then 63 for hold (2,525
cells in all) and inserted 2,305 hold buffers, and was routing their nets; its report on the extracted result never
ran, so it gave no slack figure.

Outcome
-------

The resistance-aware global routes kept the final global route without overflow and within 20 ps of setup and 9 ps
of hold before the detailed route, where R12's overflowed. The next full run, R14, starts from a clean clone with no
stage copied in. A trial with its own detailed route is not run beside a run's detailed route again.
