V1: bench on the RTL defects and the redirect latency during a fill
===================================================================

Five defects were found in the RTL of R18, and the redirect latency figure was measured only without a fill write.
Each defect got a bench test in an existing run, seen failing on the RTL of 41a6cbb and passing after its change.
The changes were made one per branch and merged at a86afcc, on which every run passes. The bench stops a run at
eight errors, so a run that fails on the old RTL shows only its first eight lines.

Defects and their tests
-----------------------

Register handshake across an APB reset (run ``reset``, task ``check_apb_reset_handshake``). The APB reset cleared
the request and the acknowledge synchronizer but left the core side waiting on an invalidate-all, whose acknowledge
then completed the next access with the old access's data. The core side now drops a waiting invalidate when the
request falls, and the synchronizers into ``pclk`` have no reset, so the APB side sees the core side's real state
from its first cycle after the release::

    BENCH FAIL apb reset 40 cycles into a sweep, write of 0 begun 4 cycles after: CTRL 00000001 pslverr 0
    BENCH FAIL CTRL read begun in apb reset: 00000000 pslverr 1

At a gap of 3 cycles the old RTL even returned ``00000094`` for the CTRL read.

Core-register access held across a short core reset (run ``reset``, task ``check_core_reset_handshake``). The core
side took the held request again after its reset, and a core reset shorter than two ``pclk`` periods could pass the
APB side unseen. A core reset now sets ``reset_flag``, which stays up until its copy in ``pclk`` has come back to
``clk``, and no request is taken while the flag or its return is up::

    BENCH FAIL CTRL reads 00000000 after a write of 0 met 0 cycles in by a core reset of 1 cycles
    BENCH FAIL invalidate-all across a one-cycle core reset 6 cycles in completed without pslverr
    BENCH FAIL a sweep followed the reset's own, invalidate-all 6 cycles in, 256 cycles closed

35 of the 48 pairs of start and reset length failed on the old RTL.

Credit pulse one cycle before a request (run ``refill``, task ``check_credit_pulses``). The fill unit judged a
registered pulse against a count from which the request then on the port had already taken its credit. It now
judges it against the count plus that request, and a refused pulse adds nothing::

    BENCH FAIL l2: request for line 58c01080 without a credit at 15080625
    BENCH FAIL credit pulse one cycle before a request: 3 requests with credits held back, expected 2
    BENCH FAIL credit pulse one cycle before a request protocol count: register 1c reads 1, expected 2

The same task holds the neighbouring cases (a pulse in the same cycle as a request, and one with no request near
it), which passed before and after.

Update deadline against a redirect or a miss (run ``update``). The overdue write waited for a cycle with neither a
redirect nor a miss. It now takes its edge over both, and the displaced table read is repeated::

    BENCH FAIL redirect accepted 15 edges after the update, round 0: upd_ready high again 18 edges after
    acceptance, expected 17 at the latest
    BENCH FAIL redirects on 16 edges after the update: upd_ready high again 19 edges after acceptance
    BENCH FAIL redirects on 32 edges after the update: upd_ready high again 35 edges after acceptance
    BENCH FAIL redirects on 64 edges after the update: upd_ready high again 67 edges after acceptance
    BENCH FAIL miss reported before the deadline, round 0: upd_ready high again 18 edges after acceptance

MBIST status after a core reset (run ``fault``, task ``status_across_core_reset``). A core reset cleared the fail
bits at the edge that cleared ``done``, while the TAP could still capture the synchronized ``done`` for two ``tck``
edges. The fail bits are now cleared only as the next run takes the macros. The test captures at the first and
second ``tck`` edge after ``rst_n`` falls, at 16 phases::

    BENCH FAIL MBIST_STATUS 0000000000000001 reads done with fail bits 00000000000000, expected bit 9, phase 0 of
    16, capture at tck edge 1 after rst_n

After the change all 32 captures read ``done`` with bit 9 alone.

Redirect during a fill write burst
----------------------------------

The workload run's latency figure came from redirects with no fill. Its redirects now include one accepted during
one write burst and one during two bursts back to back, and the redirect run measures a redirect 2 to 5 edges after
a fill's second beat. A sweep over the accepting edge (19 before the second beat to 28 after), beat delays of 2 to
40 cycles, beat gaps of 1 to 4 cycles and a second line from 7 cycles earlier to 12 later found no case above 18
edges. The bench holds a redirect during a burst to that figure. With the limit set to 8 the same runs fail::

    BENCH FAIL one fill burst: redirect latency 12 cycles, limit 8
    BENCH FAIL two fill bursts: redirect latency 18 cycles, limit 8

.. list-table:: Latency of a redirect accepted N edges after a fill's second beat, one line, beats 20 and 21 cycles
   after the request
   :header-rows: 1

   * - N
     - 0 or less
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7 or more
   * - edges to the first group taken
     - 6
     - 12
     - 12
     - 10
     - 9
     - 8
     - 7
     - 6

No RTL changed for the latency. The miss is listed in the specification (Pipeline) and in ``signoff/pending``.

Result
------

On a86afcc, ``signoff run signoff/ifu.toml --only lock,design,bench``: 17 of 17 items, every run BENCH PASS;
figures ``bench_groups_per_kcycle`` 1000 and ``bench_redirect_latency_cycles`` 18 (6 before, from redirects with no
fill). The landing checks (``make ci``) on a clean clone of a86afcc passed 7 of 7: coverage 97.6% of lines (787 of
806) and 94.4% of branches (423 of 448); mutants 29 of 30 over all modules (1 proved equivalent, 2 set aside) and
19 of 20 in control logic. The two survivors, ``u_mbist.op_data`` inverted and the APB request set with
``!req && !ack_sync`` stuck at 1, are listed in ``m1_mutants.rst``. The merger's ``count[0]`` mutant listed there
was proved equivalent in this run, and the ``age[1]`` mutant was not drawn, since the update port's age logic
changed (the overdue flag is now a register set at age 14).

Not run here: gate simulation, crossings and equivalence, which need the layout (run R19).
