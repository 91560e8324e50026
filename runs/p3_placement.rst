P3: placement of the full RTL at FQ_DEPTH 16
============================================

Run P3 took commit 350c812 from a clean build folder through synthesis, floorplan, power grid, scan-flop swap,
global placement, electrical repair and scan stitching (``make place``), in 15 minutes on 8 threads.

Size and outline
----------------

Synthesis gave 45,155 cells, 14 of them macros, with 10.5% SLVT. The floorplan stage derived the outline from the
synthesized area::

    outline: cells 6700 um2 + macros 14085 um2 = 20785 um2, / 0.53 = 39216 um2 of core
    outline: core 347.328 x 112.860 um (39199 um2, 53.0%), die 351.648 x 117.180 um (3.001:1)
    macros: west region 43.0 um, bank groups at x 45.2 90.6 181.0 226.4, centre column at x 136.0, east region 77.7 um
    place: cells 7702 um2 in 23770 um2 of rows (32.4%), density 0.52
    stitch: 11364 scan flops in 16 chains, lengths 710 710 710 711 710 710 710 711 710 710 710 711 710 710 710 711
    stitch: spread 1, 4 lockup latches

Timing
------

Slack is read at the slow corner with ideal clocks and placement parasitics, 40 ps setup uncertainty and 5% derates
(10% on the macros). Every mode met setup. The worst clk paths end in the fill unit's beat flags, fed by
``refill_rsp_*`` through their 550 ps input budget.

=========  ========  ========  ==========================================================
mode       WNS (ps)  TNS (ps)  worst clk endpoint (slack)
=========  ========  ========  ==========================================================
func       0         0         ``u_front.u_fill.entry_beat0_seen[0]`` (+107.9 ps)
shift      0         0         ``u_front.u_crossbar.rd_b_data[15]`` SE pin (+2631 ps)
capture    0         0         ``u_front.u_fill.entry_beat0_seen[0]`` (+107.9 ps)
mbist      0         0         ``u_front.u_fill.entry_beat0_seen[0]`` (+107.9 ps)
=========  ========  ========  ==========================================================

Compared with P2 (same RTL but for the bypass clock-gate enable), the worst func slack went from +131 to +108 ps.
Hold is not judged before the clock tree, and nothing here is extracted, so these figures are estimates that the
routed run must confirm.
