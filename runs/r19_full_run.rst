Run R19: make signoff of the mended RTL
=======================================

``make FLOW_THREADS=12 signoff`` in a clean clone of a86afcc beside the locked limits, with an empty build folder,
from 23:54 to about 03:10. This is the first layout of the RTL mended at a86afcc (record ``v1_rtl_defects.rst``).
The clone was brought to cc3aa16 during the route stage, which changes only the crossing list in
``signoff/ifu.toml`` and the run records. From 02:37, after the ECO's only route had started, the clone held a
commit that changed ``flow/eco_route.tcl``; no route ran under it, and it was withdrawn (see ECO). The SRAM views are typical only, so every timing, power and drop figure is an estimate.

Placement and route
-------------------

- Synthesis: 44,083 cells (R18: 44,179). Placement gave each tie load a cell of its own (29 TIEHIx1, 16 TIELOx1).
- The route stage's three global routes had no overflow. On the estimate session's parasitics, setup read +38.1 ps
  before the repairs and +120.0 ps after them (572 slew buffers, 1,023 hold buffers), hold +5.0 ps.
- The detailed route converged in 9 passes with no marker (951,137 um, 789,295 vias)::

      24612  5169  4384  212  39  13  3  3  0

ECO
---

- Slew round 1: 142 pins over the limit at SS on the extracted route. The split pass split ``net6883`` (399.4 ps, at
  113 of 217 um along its route) and found no placeable point on the route of ``net17978``. 332 cells added, 577
  nets changed. On the extraction after it, setup +40.2 ps in func at SS, and hold -26.3 ps at FF in func and
  mbist (189 endpoints), before the hold repair: 586 and 1 swaps to a slower flavour, 61 hold buffers.
- ECO route 1 (3,482 nets) ended after the router's 64 iterations with 2 markers, which it carried from its 8th
  report on::

      21968  1382  815  30  8  5  5  2  2  2 ... 2

  Both are M2 spacing between ``net7310`` and the obstruction of ``u_front.u_bank_group_0.u_ram_lo.u_macro`` at x
  61.98 um. The stage takes a route that ends with markers as finished.
- 57 swaps on the new route. Slew round 2 found no pin over the limit, so no further route ran and the markers
  stayed.
- The result session on its own extraction read setup +23.3 ps in func at SS and hold +3.0 ps at FF in func, +5.4 ps
  at FF in shift.

The stage's own log was later overwritten: a make run for the layout picture, started after a commit that changed
``flow/eco_route.tcl``, began to rebuild the ECO stage and was stopped, but it had already deleted ``eco.odb``.
The figures above come from the stage's report (``reports/eco.txt``), the route's own log and the lines read while
the run went on. The final database, its views and the sign-off folder were not touched, and the commit was
withdrawn, so the head's ECO is the one that R19 ran.

Sign-off
--------

::

    SIGNOFF FAIL ifu (not signed off): 24 passed; failed: routing, slack, electrical; open: goals; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

    fail rules/Metal_Spacing/M2: 2 in .../routing/violations.txt: inst:u_front.u_bank_group_0.u_ram_lo.u_macro
    and net7310 at 61.980 40.230 um, inst:u_front.u_bank_group_0.u_ram_lo.u_macro and net7310 at 61.980 44.163 um
    fail hold/shift/FF: -0.009335 ns (at least 0), scan_en to
    u_back.u_fetch_queue.gen_entry[15].stored[324]$_DFF_P_/SE; 1 of 35752 endpoints miss
    fail pending/*: nothing fails under the pending row ifu:electrical: remove the row
    fail bench_redirect_latency_cycles: 18 (at most 8)          (goals, open on its pending row)

``electrical`` failed only because its pending row had nothing left to cover: no pin is over the slew limit in any
mode or corner (worst 298.2 ps at ``_49199_/A`` at SS) and none over the capacitance limit. The row has been
removed, and rows for the two markers and the hold miss added. ``signoff run --only electrical,slack,routing`` on
the same final database with the new list then read::

    PASS  electrical   25 of 25 items passed, 488 s
    OPEN  slack        83 of 84 items passed, 489 s
    OPEN  routing      5 of 6 items passed, 873 s

DRC on the GDS passes, since the fakeram macros are empty cells there.

The hold miss: ``scan_en``'s input delay follows the mean clock arrival (0.241 ns), and the capturing flop sits on a
leaf behind its fetch-queue entry's clock gate at 0.310 ns, with two buffers on the data side (``input10346``,
``wire1866``). The ECO's result session read +5.4 ps as the worst hold in shift at FF, within its margin of 5 ps,
so its repair left the path.

.. list-table:: Sign-off slack, ps (SS, TT, FF)
   :header-rows: 1

   * - mode
     - setup
     - hold
   * - func
     - +23.3, +260.6, +319.7
     - +16.3, +13.2, +1.3
   * - shift
     - +203.6, +500.8, +650.3
     - +16.3, +4.7, -9.3
   * - capture
     - +23.3, +260.6, +319.7
     - +16.3, +13.2, +1.3
   * - mbist
     - +88.5, +260.6, +319.7
     - +16.3, +13.2, +1.3

Other figures from sign-off's report: 53,975 cells placed, 8,719.4 um2 of cells, 58.62% utilization; wire 947,299 um
and 791,467 vias; clock-pin slew 41.7 ps at TT; ``clk`` port-register skew 30.9 ps at SS in func (limit 62.5 ps);
IR drop 1.99% (13.95 mV) at 66.90 mW; crossings 1,334, all listed; bench, coverage (97.6% of lines, 94.4% of
branches), mutants (29 of 30, 19 of 20), gate simulation (24 of 24), equivalence, rtl, lvs, grid, power, ir, drc,
clocks, sdc, constrained and exceptions pass.

.. list-table:: R18 against R19
   :header-rows: 1

   * - figure
     - R18 (RTL of 41a6cbb)
     - R19 (RTL of a86afcc)
   * - setup, func at SS
     - +7.1 ps
     - +23.3 ps
   * - worst hold
     - +4.0 ps at FF
     - -9.3 ps at FF in shift (1 endpoint); +1.3 ps in the other modes
   * - pins over the slew limit
     - 2
     - 0
   * - router markers in the final database
     - 0
     - 2
   * - cells, cell area
     - 53,909, 8,773.1 um2
     - 53,975, 8,719.4 um2
   * - wire, vias
     - 953,645 um, 799,781
     - 947,299 um, 791,467
   * - IR drop
     - 2.02% at 67.08 mW
     - 1.99% at 66.90 mW

Trial E12
---------

A route of ``net7310`` alone, with its wires removed, on a copy of R19's ECO database (8 threads, one detailed
route in a fresh session) stopped after about 8 minutes on a pin without access point::

    [ERROR DRT-1231] Pin u_back.u_fetch_queue.gen_entry\[14\].stored\[55\]$_DFF_P_/SE does not have access point

so removing a marker's net and routing it again is not enough by itself here. Not tried: removing the wires of
the pin's own net as well, as the ECO route does after DRT-1231, and a hold buffer on the ``scan_en`` pin; both
need a stage of their own on the routed database and a new sign-off.

Own checks
----------

``make own-checks CHECK_STAGE=final`` on R19's final database, run after sign-off with the final database and the
synthesized netlist held as built (``make -o``), since the stopped ECO rebuild had removed ``eco.odb``. All passed:

- scan shift: 16 chains of 710 or 711 scan flip-flops, 903 shifts, every chain;
- four-state run on the final netlist: no control output unknown after reset (956 cycles);
- MBIST through the TAP on the final netlist: the clean run sets no fail bit, and a stuck bit in one macro of each
  type sets exactly that macro's bit (7, 8 and 13);
- SLVT 6.5% of 53,975 cells; 58.62% placed, 52.69% at the start; 4,918 hold buffers, 358.7 of 8,719.4 um2 (4.11%);
- clock tree on every clock (``clk`` latency 348.0 to 506.6 ps at SS on the placement estimate); 16 chains within a
  spread of 1, 2 lockup latches at the ``clk`` and ``pclk`` crossings.

Not run on R19: the release run (``--release``).
