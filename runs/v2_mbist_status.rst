V2: bench on the MBIST status across a short core reset with a slow tck
=======================================================================

``MBIST_STATUS`` could read ``done`` with no fail bit for a failing run when ``tck`` ran below about 6 MHz. A core
reset clears ``done`` in ``clk``, while the TAP's synchronized ``done`` stays 1 for up to two rising ``tck`` edges.
If the start level was still 1, the next run took the macros a sweep after the release and cleared the fail bits
then. At 1 MHz that is well inside two ``tck`` periods. The change, commit 8b8a90a, has two parts. The fail bits
are no longer cleared as a run takes the macros, so they change only at the edge that sets ``done``. The
synchronized ``done`` also returns to ``clk`` through a new two-flop synchronizer (``u_mbist_done_seen_sync``, no
reset), and the engine ends a run only while that copy reads 0.

Test
----

Run ``fault``, task ``status_across_short_reset``. After a failing run, with the start level still 1, ``rst_n`` is
held low for four ``clk`` cycles. It falls at a falling ``clk`` edge, at a quarter of a phase step after a rising
``tck`` edge. ``MBIST_STATUS`` is captured at the first or the second rising ``tck`` edge after ``rst_n`` falls.
A capture that reads ``done`` must show the failing run's bit, and one that does not must read no fail bit. The
run after the reset must end with its own bits. There are two cases:

- ``tck`` at 1 MHz, four reset phases, the fault kept (8 captures).
- ``tck`` at 200 kHz, one phase, the fault taken away as ``rst_n`` falls (2 captures). The new run passes and ends
  about 3.5 us after the reset, before the TAP has seen ``done`` fall (up to 10 us). A run that ended then would
  load zero fail bits under the old ``done``.

Results
-------

The results come from the bench, ``signoff run --only lock,design,bench``. The bench stops a run at eight errors.

RTL of 55d6f43, before the change: 7 of the 8 captures at 1 MHz failed (phase 3 at the first edge passed). The
first capture at 200 kHz failed too, and the run then stopped at eight errors::

    BENCH FAIL MBIST_STATUS 0000000000000001 reads done with fail bits 00000000000000, expected bit 9, tck 1.0 MHz,
    phase 0 of 4, capture at tck edge 1 after a 4-cycle rst_n
    BENCH FAIL MBIST_STATUS 0000000000000001 reads done with fail bits 00000000000000, expected bit 0, tck 0.2 MHz,
    phase 0 of 1, capture at tck edge 1 after a 4-cycle rst_n, fault taken away

The clear was removed but the wait left out (the synchronizer's input tied to 0, in a working copy only). Both
captures at 200 kHz failed, and all 8 at 1 MHz passed. The second case therefore tests the wait, and the first
tests the clear.

Commit 8b8a90a: bench 17 of 17. Every capture reads ``done`` with the failing run's bit alone, 8 of 8 at 1 MHz and
2 of 2 at 200 kHz. The earlier task ``status_across_core_reset`` (50 MHz, 16 phases, reset held through the
capture) still reads ``done`` with bit 9 in 32 of 32 captures. The fault run now takes 601 us of simulated time.
Its watchdog is 1,500 us, and Verilator ran it in 3.1 s.

Noticed
-------

A first draft of the test let ``rst_n`` fall on a rising ``clk`` edge. The bench's monitor then counted that edge
as the first with ``rst_n`` low, while the design had sampled ``rst_n`` high there. At the next edge the monitor
flagged ``refill_rst_n high in core reset`` 8 times. This is ordering in the simulator at a shared instant, not a
rule of the interface, so the test lets ``rst_n`` fall at a falling ``clk`` edge, as ``core_reset`` does. The
older task ``status_across_core_reset`` still lets it fall at any instant, and passes. Whether any of its instants
meets a ``clk`` edge was not checked.
