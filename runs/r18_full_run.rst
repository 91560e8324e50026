Run R18: make signoff from a clean clone, tie cells and ECO split passes
========================================================================

``make FLOW_THREADS=12 signoff`` in a clean clone of 9c69f18 beside the locked limits, with an empty build folder,
in one pass from 07:52 to about 12:20. Before the ECO stage began, the clone was brought to 8bbd0d1, which changes
only ``flow/eco_slew.tcl``, ``flow/eco.tcl``, ``flow/flow.mk`` and adds ``flow/eco_split.tcl``: the route stage is
9c69f18's and the ECO 8bbd0d1's. The SRAM views are typical only, so every timing, power and drop figure is an
estimate.

Placement and route
-------------------

- Placement gave each tie load a cell of its own: 29 TIEHIx1 and 16 TIELOx1 (R17: one tie-high net of 29 loads).
- The route stage's global route had no overflow, and the detailed route converged in 8 passes with no marker::

      24792  5655  5433  308  21  9  9  0

ECO
---

- Slew round 1: 121 pins over at SS on the extracted route; the split pass then found 2 changed nets over the limit
  on their global routes and split them (``net17181``, 453.0 ps, at 129 of 281 um; ``net17173``, 323.5 ps, at 91
  of 183 um); the second pass found none. 297 cells added, 530 nets changed and 1,169 beside them.
- The session after it read +31.8 ps of setup in func at SS, and -16.7 ps of hold at FF (239 endpoints) before its
  repair; hold swaps (460, then 1) and 54 hold buffers.
- ECO route 1 stopped once on a pin without access (DRT-1231,
  ``u_front.u_predictor.u_target_ram_0.bypass[47]$_DFF_P_/D``), whose net lost its wires; the second try converged::

      22262  1591  903  72  41  41  0

- Slew round 2 read 2 pins over (``u_front.u_crossbar.u_stage_2/wire17291/A`` 344.6 ps, ``wire17186/A`` 338.2 ps);
  its repair stopped on RSZ-0074 after 6 cells in 12 nets, and its route of 30 nets converged. Round 3 read 3 pins
  (343.8, 338.2 and 333.7 ps), stopped the same way after 1 cell, and routed 10 nets.
- The result session: setup +7.1 ps in func at SS, +13.4 ps in capture, +46.3 ps in mbist, +430.2 ps in shift;
  hold +4.1 ps at FF; 2 slew pins over at SS.

Sign-off
--------

::

    SIGNOFF OPEN ifu (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The open item, in every mode::

    fail slew/func/SS: 2 pins over; worst u_front.u_crossbar.u_stage_2/wire17291/A 0.3438 ns (at most 0.32),
    wire17186/A 0.3382 ns (at most 0.32)

(1 pin at FF, 0.333 ns.) Figures from sign-off's report: setup at SS +7.1 ps in func, +12.4 ps in capture, +46.3 ps
in mbist, +430.2 ps in shift; hold +4.0 ps at FF, +12.2 ps at TT, +22.3 ps at SS in every mode; wire 953,645 um,
799,781 vias; clock-pin slew 44.8 ps; ``clk`` port skew 61.8 ps (limit 62.5 ps); IR drop 2.02% (14.2 mV) at
67.08 mW. ``record`` was not applicable since the pending row stood; ``runs/signoff.csv`` now holds R18's figures.

The own checks on the final database passed: vt share (SLVT 6.8% of 53,909 cells), utilization (58.76% placed,
52.70% at the start), hold buffers (4,717, 3.92% of cell area), clock tree, chains, scan shift, the four-state run,
and MBIST on the final netlist (clean run with no fail bit; a stuck bit in one macro of each type set bits 7, 8 and
13 alone).

Reading: the split passes and the tie cells took the slew misses from R17's 29 pins to 2, and setup is met again.
The split passes found neither of the two nets over the limit on its global route; both came over after the ECO
route, and the later rounds' repair stops on stale guides. Not run: the release run on this
database, and a layout picture of it.
