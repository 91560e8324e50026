M1 and M2: mutation check of the bench
======================================

Run M1 was the first mutation check (``signoff run signoff/ifu.toml --only mutants``) on the RTL and bench of commit
6c175e9, with ``FQ_DEPTH`` still at 12. It failed the bar for mutants over all
modules::

    FAIL  mutants      1 of 2 items passed, 382 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The survivors showed gaps in the bench, not in the design. No fill had ever written ways 2 and 3 of a set, so a tag
write to the ways-2/3 macros stuck off survived, as did the burst's own tag read (its read-modify-write) and a
victim pointer that never advanced. Nothing held the decode fields while ``dec_valid`` was low. The update buffer's
forced write was checked only against a loose bound, and APB accesses never ran back to back.

The bench gained a test that fills six lines into one set and refetches them, checking every refill request against
a model of the specified victim rule, an exact check of ``upd_ready`` 17 edges after an update in a saturated
stream, a monitor check that ``dec_count``, ``dec_split`` and ``dec_taken`` are zero whenever ``dec_valid`` is low,
and a chain of 24 back-to-back APB accesses. Each new check was seen to fail once on a deliberately wrong model.

Run M2 repeated the check on commit 9e5bb56::

    PASS  mutants      2 of 2 items passed, 362 s
            note: survivor 4 (all): rtl/ifu_mbist.sv:172: u_mbist.op_data inverted
            note: survivor 10 (all): rtl/ifu_merger.sv:65: u_back.u_merger.count[0] stuck at 1 in 'count > 4'(slot)'
            note: survivor 21 (all): rtl/ifu_update_port.sv:41: u_front.u_update_port.age[1] inverted
            note: survivor 106 (control): rtl/ifu_apb.sv:98: '!req && !ack_sync' stuck at 1 in 'req <= 1'b1;'

=====  ==================  ======================
run    all modules         control logic
=====  ==================  ======================
M1     24 of 30 (fail)     16 of 20
M2     27 of 30            19 of 20
=====  ==================  ======================

Remaining survivors
-------------------

These are listed as weaknesses. None was removed by changing the design.

* ``u_mbist.op_data`` inverted turns the March C- background over for both writes and compares. The test is still
  March C-, with the same reads of 0 and 1, so every planted stuck-at fault gives the same fail bit. The only trace
  is the data left in the data macros, which no read reaches before a fill overwrites the row. No port can show it.
* The merger's live test ``count > 3`` with bit 0 of the count stuck at 1 is equivalent: ``(count | 1) > 3`` holds
  exactly when ``count >= 4``. The tool's proof did not finish on a design of this size.
* ``age[1]`` of the update port inverted is equivalent by reasoning: the counter restarts at 0 and stops at 15, and
  with bit 1 inverted it still reaches 15 after exactly 15 steps, so the forced write lands on the same edge.
* The APB request set with ``!req && !ack_sync`` stuck at 1 only removes wait states while the core clock is much
  faster than ``pclk``, because the core side has dropped its acknowledge before the next request. The number of wait
  states is not specified, so the bench cannot hold it. A run with ``clk`` slower than ``pclk`` would show the
  mutant; it was not added because every bench run keeps the core clock at the specification's period.
