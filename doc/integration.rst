=========================
Cheyenne-IFU integration
=========================

Cheyenne-IFU is placed once per core, in the strip between the branch predictor to the north and decode to the
south. Its outline is a 3:1 rectangle of 351.648 by 117.180 µm, fixed at RTL freeze. Redirect and update pins are
on the north edge above the centre, decode pins on the south edge between x 274 and 347 µm below the fetch queue,
refill on the west end, and APB, JTAG and scan on the east end. Signals use M1 to M7, and M8 and M9 carry the unit's power mesh. The ports, register map and TAP are
specified in the Interface document.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Clock
     - Frequency
     - Source
   * - ``clk``
     - 800 MHz
     - The 3.2 GHz memory data clock divided by four in the chip's clock generator. The unit receives it as an
       ordinary clock port and its SDC defines it there.
   * - ``pclk``
     - 100 MHz
     - The chip's APB clock, asynchronous to ``clk``.
   * - ``tck``
     - 50 MHz
     - The test clock from the chip's JTAG chain, asynchronous to ``clk``.

Every interface on ``clk`` is timed against ``clk`` at the unit's boundary. A neighbour that runs on the 3.2 GHz
clock must drive and sample the refill channel from registers clocked by ``clk``, or by an enable of the fast clock
that is in phase with the rising edge of ``clk``, so that each transfer lasts one ``clk`` cycle.

In scan shift the tester drives ``clk`` and ``pclk`` at 100 MHz. Capture and MBIST run ``clk`` at 800 MHz.

Resets
======

The three resets are independent, and no order between them is required. ``rst_n`` and ``presetn`` may be asserted
and released asynchronously, because the unit releases them through its own synchronizers. Their flip-flops reset
synchronously, so ``clk`` must run for at least two cycles while ``rst_n`` is low, and ``pclk`` likewise for
``presetn``. ``trst_n`` acts without ``tck`` and must be asserted at power-up, or TMS held at 1 for five ``tck``
cycles, so that the TAP starts in Test-Logic-Reset with MBIST stopped.

After ``rst_n`` is released the unit sweeps its tags and target table for 256 cycles and then waits for a redirect.
The back end must therefore send a redirect to the reset vector once ``redir_ready`` rises.

``refill_rst_n`` is the L2's reset for its end of the refill channel. It is 0 while the core is in reset and rises
one cycle after the unit leaves reset. While it is 0 the L2 must drop its credits and pending requests for this unit
and send no beat. After it rises the L2 returns its two request credits, as one-cycle pulses on
``refill_req_credit``, whenever it is ready. Misses wait for the credits. The L2's own reset need not be tied to
``rst_n``.

Back end and predictor
======================

The back end must redirect on any difference between the fetched path and the executed one. It checks ``dec_pc`` of
every group against the actual next PC after the last instruction of the group before, and ``dec_target_pc`` against
the actual next PC after slot ``dec_split - 1``, branch or not. A redirect carries pair 0 in full, including B's
exit slot and taken flag.

The target table learns only through the update port. For each pair *n* that it wants predicted, the back end or
main predictor writes a two-ahead entry indexed by pair *n*'s start PC, its A block and A start slot, which is the
``dec_pc`` of that pair's group, with pair *n+2*. For pair 1 after a redirect it writes a one-ahead entry indexed by
the redirect's PC (``redir_pc``, block and start slot). A pair that begins inside a block therefore has its own
entry, apart from a pair that begins at slot 0 of the same block. An entry is removed with ``upd_clear``. Updates
are accepted one at a time and each is written within 16 cycles of its acceptance, so a stream of updates costs at
most one fetch cycle per update.

Decode must drive ``dec_ready`` within its 500 ps budget. The unit uses it without a port register, so any delay
beyond the budget falls on the unit's thinnest path. A group can be withdrawn in the cycle after a redirect is
accepted, and it is discarded then.

Test access
===========

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Use
   * - Scan chains
     - Sixteen chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, lengths within ten flip-flops of each other,
       with lockup latches where a chain passes between ``clk`` and ``pclk``.
   * - ``test_mode``
     - 1 in shift and capture. It bypasses the reset synchronizers, opens the clock gates and makes each macro
       wrapper read from its bypass register. 0 in functional use and in MBIST.
   * - ``scan_en``
     - 1 to shift, 0 to capture.
   * - MBIST
     - Started, polled and read through the TAP (MBIST_CTRL and MBIST_STATUS), one fail bit per macro. The unit
       stops fetching for the run and resumes after it, with the cache empty.
   * - TAP
     - IEEE 1149.1 with a 4-bit instruction register and IDCODE 32'h1C1F_0A6F. There is no boundary register.

Power
=====

Power arrives from bumps on a 50 µm pitch, VDD and VSS in a checkerboard, onto the unit's mesh on M8 and M9. The
chip's bump array must land on that mesh. The static drop limit is 3% at 1.25 times the sustained fetch power, which
the unit checks as 2.4% at the measured workload power with the bump centres as sources. Drop above the bumps is not
part of that figure and must be budgeted by the chip. The macro power used is the requirement's estimate on top of
the clock energy in the macros' Liberty, and the macro views are typical-only, so power and drop figures on them are
estimates.

Hand-off views
==============

The Makefile builds every view from the final routed database.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - Layout of the unit. The PDK's fakeram macros have no layout, so they appear as empty cells of their own
       names.
   * - LEF
     - Abstract with the outline, pins, supply pins and routing blockages.
   * - Liberty
     - Timing model of the unit at the slow and fast corners.
   * - Netlist
     - Gate-level Verilog after scan insertion and ECO.
   * - SPEF
     - Extracted parasitics of the routed unit, one file per corner.
   * - SDC
     - One file per mode: func, shift, capture and mbist, with the clocks ``clk``, ``pclk`` and ``tck``.
   * - Scan chains
     - Chain definitions in placement order, with each chain's scan-in and scan-out port.
   * - Register map
     - The APB register map and the TAP instructions and registers, in the Interface document.

Sign-off status
===============

The unit is not signed off until one full sign-off run passes at every level. The results of every run are recorded
in the runs table under ``runs/``, and the items still open are listed in ``signoff/pending`` with their figures.
Views delivered before then come from the best routed database and carry its open items.
