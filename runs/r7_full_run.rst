R7: repairs before detailed routing, ECO by threshold-voltage swap, M7 within the deck
======================================================================================

Run R7 took commit c3b286b from the floorplan through the tree and the route stage with its repairs and detailed
routing, then the ECO stage of commit 551167a, the final stage and sign-off in all four modes, on 14 threads
(sign-off on 8 jobs); the synthesized netlist of R5 and R6 was reused (same RTL and synthesis inputs, equal content
stamp). Every stage up to sign-off ran under make: ``make route`` (the route stage restarted three times, below),
then ``make signoff`` (run three times: the ECO stopped once on its swap check, and was stopped once for its result, below). The own checks ran directly, as the
last section says. Run R7b then took R7's routed database through the ECO of commit 2e6bbb1, the final stage and
sign-off again, by hand (its own section below). R7's changes against R6:

- Grid: M7 straps of 0.576 um every 5.4 um (R6: 1.088 um every 10.8 um, which broke M7.W.2's 0.64 um maximum
  width); each rail keeps 0.107 um of M7 per um of strip (R6: 0.101).
- Tree stage: the port registers more than 50 ps from the mean arrival move to a nearby leaf at the end of the
  stage (in R6 the ECO did this); 78 of 1,330 moved. Their log lines still carry the ECO's ``eco:`` prefix.
- Route stage: slew, setup (80 ps margin) and hold (5 ps margin) repairs on global-route parasitics before the
  global route that the detailed router follows; the router stops after pass 5 (R6: 8).
- ECO stage: in a session of its own, threshold-voltage swaps for setup on the extracted route, with every
  instance's outline, pins and connections checked afterwards (run E2); no routing.

Route stage: three stopped tries
--------------------------------

The first three tries of the route stage stopped before detailed routing; each restarted from the tree database:

1. Repairs with the global route as the estimator's source and the incremental global route opened before them:
   slew repair had not reported its first step of 55,798 nets after 20 minutes. A stack sample showed the
   estimator having the global router route each changed net again::

       grt::GlobalRouter::updateDirtyRoutes(bool)
       est::EstimateParasitics::ensureWireParasitic(sta::Pin ...)
       rsz::Resizer::resizeToTargetSlew(sta::Pin ...)
       rsz::RepairDesign::makeRepeater(...)

2. The incremental global route opened only around the legaliser: the same stack; stopped after about 10 minutes
   in slew repair.
3. The estimator's source set to placement after the global-route estimate (the unchanged nets keep their
   estimate; on R6's global route the slew repair then took 17 s and moved setup from -74.7 to -31.2 ps). The
   repairs ran (slew 341 buffers, setup to +81.8 ps with 10 resized cells and one buffer, hold 9,001 buffers at a
   20 ps margin), and the legaliser then stopped the session in the global router's callback, on the nets that
   the repairs had added::

       Signal 11 received
        2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
        3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
        4# odb::dbInst::setOrigin(int, int)
        6# dpl::Opendp::updateDbInstLocations()

The stage now takes its global-route parasitics from a session of its own (``flow/grt_estimate.tcl``), which
routes the tree database and writes the estimate as SPEF; the route stage reads it, repairs, legalises and only
then routes globally. On R6's global route that SPEF read -82.6 ps of setup slack against the in-session
estimate's -74.7 ps, and slew repair and the legaliser took 28 s and 2 s. The hold margin went back to the tree
stage's 5 ps, since 9,001 buffers with the tree's 5,282 would pass the limit of 10% of cell area.

Tree
----

11 wide leaves split (R6: 18), 1,492 links between leaves in the reordered chains, 5,282 hold buffers (R6: 4,944),
44 idle buffers removed; placement-estimate slack after the stage's repair::

    cts: 11 wide leaves split, 11 leaf buffers added
    [INFO RSZ-0032] Inserted 5282 hold buffers.
    worst slack max 59.29
    worst slack min 0.37
    eco: 1330 port registers, 78 moved to another leaf

Repairs on the global route
---------------------------

The estimate session's global route overflowed by 872 (M6 379, M4 244, M2 225) and read::

    route: global route of the tree database, before repair
    worst slack max -19.10
    worst slack min -38.86
    tns max -263.61

The repairs (R6 had none here)::

    [INFO RSZ-0034] Found 301 slew violations.
    [INFO RSZ-0038] Inserted 329 buffers in 275 nets.
    [INFO RSZ-0094] Found 92 endpoints with setup violations.
    [INFO RSZ-0051] Resized 16 instances: 2 up, 0 up match, 0 down, 14 VT
    [INFO RSZ-0046] Found 317 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 419 hold buffers.
    route: after repair, on the estimate session's parasitics
    worst slack max 83.26
    worst slack min 5.01
    tns max 0.00

These figures take wire-load estimates for the changed nets (EST-0027) and are not a measurement. The global route
after the repairs overflowed by 788 (M6 410, M2 200, M4 163; R6: 909).

Detailed route
--------------

The router ran passes 0 to 6 (``-droute_end_iter 6``; the comment in the stage said pass 5 and is corrected) in 78
minutes (R6: passes 0 to 8 in 134) and left 958 markers (R6: 1,073 after pass 8), at a peak of 33.2 GB:

=====  ========  ========  ==========
pass   R7        R6        R7 minutes
=====  ========  ========  ==========
0      27,081    27,586    19.0
1      7,978     8,246     21.8
2      6,918     7,399     12.7
3      2,014     2,759     8.2
4      1,336     1,722     5.5
5      1,134     1,374     5.2
6      958       1,279     4.7
=====  ========  ========  ==========


ECO
---

On the extracted route the flow's own timing (func mode, both corners) was far worse than the global-route
estimate after the repairs::

    eco: routed database, extracted
    worst slack max -357.73
    worst slack min -34.61
    tns max -69124.30

The worst path runs from the MBIST engine's ``owns_macros`` register to a bypass register of group 3's low macro
through two HB1xp67 cells named ``wire16157`` and ``wire16072``, repeaters that the route stage's slew repair had
placed on long wires, since the hold buffers were open to it::

    2   30.4  576.7  255.2 1331.6 ^ wire16157/Y (HB1xp67_ASAP7_75t_L)
    2   26.5  499.9  249.5 1779.4 ^ wire16072/Y (HB1xp67_ASAP7_75t_L)

The route stage now bars the hold buffers until its hold repair (commit 551167a, not yet run through a route).

The ECO's first try used the resizer's swap move, which took a hold buffer to a buffer of another outline
(``wire16013`` from HB2xp67_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, where HB2xp67's faster flavours are barred); the
swap check stopped the stage before it wrote its database. The second try, the stage's own swap loop without a
guard, made 416 swaps and took the TNS to -11,715.5 ps but the worst slack to -585.2 ps; make was stopped in the
timing views and the loop given an undo for any swap that leaves its endpoint or the worst slack worse. The third
try is the one in the final database::

    eco: setup round 1, 885 endpoints under the margin, 400 swaps to a faster flavour
    eco: setup round 2, 121 endpoints under the margin, 17 swaps to a faster flavour
    eco: setup round 3, 102 endpoints under the margin, 2 swaps to a faster flavour
    eco: setup round 4, 95 endpoints under the margin, 1 swaps to a faster flavour
    eco: 414 cells swapped to another threshold-voltage flavour
    eco: after repair
    worst slack max -102.78
    worst slack min -34.61
    tns max -3508.59

No wire changed, so the final stage took the routed wires as they were.

Final stage
-----------

The final stage ran on the ECO's database as it was: fill, GDS, netlists, parasitics, abstract and both timing
views, each view in a session of its own.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/ifu.toml -D flow=build/r7 -j 8 --record`` on the final database, GDS and
netlists, in all four modes, in 55 minutes beside run R8's routing (8 threads). All timing, power and drop figures
rest on the typical-only SRAM views and are estimates::

    SIGNOFF OPEN ifu (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing check was on the pending list; ``record`` wrote 17 figures to ``runs/signoff.csv``.

===========  ===================================================  ===================================================
check        R7                                                   R6
===========  ===================================================  ===================================================
setup        -102.8 ps func SS (70 endpoints, 2.89 ns in all),    -159.5 ps func SS (305, 14.31 ns), -155.3 ps
             -102.8 ps capture (64), mbist met                    capture, -130.5 ps mbist
hold         -34.6 ps func FF (332), -47.7 ps shift SS (15, from  -27.2 ps func FF (277), -32.3 ps shift SS (8, from
             ``scan_in[6]``), -31.1 ps mbist FF (185)             ``scan_en``)
slew         586 pins over 320 ps at SS, worst 844.7 ps; 63 pins  1,005 pins, worst 1,017 ps
             over the capacitance limit (worst ``wire16012``,
             48.9 fF against 23.0 fF)
ports        67 input ports meet logic with no buffer between     100 ports (not listed in R6's record)
clocks       clock-pin slew 103.3 ps at TT (57 pins); port        129.3 ps (70 pins); 87.2 ps (47 of 947)
             registers up to 99.1 ps from the mean (63 of 947)
drop         2.23% VDD, 2.14% VSS (limit 2.4%), 67.3 mW of which  2.28% VDD, 2.31% VSS at 67.1 mW, on M7 straps
             49.4 mW in the macros, on legal M7 straps            that broke M7.W.2
routing      40 of 44 items fail, about 13,000 markers a tile,    33 of 37 items fail, about 800 markers a tile
             309 shorts
drc          V1.M2.EN.2 18,383, M3.S.6 2,124, M2.S.6 335, M4      M4 rules at the markers, M7.W.2 61
             rules at the markers; no M7.W.2; 16 database wires
             missing from the GDS
lvs          111 shorts, VDD to VSS among them                    123 shorts
===========  ===================================================  ===================================================

Passed: lock, size, structure, placement, design, coverage, crossings, bench (17 of 17), equiv, gatesim (24 of 24,
MBIST through the TAP on the final netlist included), grid, rtl, power, macros, parasitics, corners, ir, mutants
(the same four survivors), exceptions, constrained, sdc and goals.

Why the routing figures rose
----------------------------

Sign-off's routing check found 13,382 to 15,235 markers in each of its nine tiles (R6: 5 to 815), most of them
minimum area (28,511) and corner spacing (9,461), which the router had not reported (its own report after pass 6:
958 markers, none of those kinds). A dump of every net's wire record showed that the ECO's database differed from
the routed one on 56,294 of 56,297 nets (for ``_00000_`` 187 bytes in 85 entries against 91 in 17). Single-change
sessions on the routed database located it: after ``global_route -start_incremental`` the wires were unchanged, after
``extract_parasitics`` they were rewritten, and a cell swap alone left them unchanged. R6's final database had been
written by a session without extraction. The ECO now takes its parasitics from a session of its own that writes no
database (``flow/eco_extract.tcl``). R7's final database keeps the rewritten wires, so its routing, DRC and LVS
figures describe those wires and not the routed layout, and its timing rests on their extraction.

Own checks
----------

The make run of the own checks after sign-off began to rebuild from the tree stage, since a commit during the run
(the port-register lines' prefix) had changed the tree stage's script, and it was stopped before it wrote any
database. The own checks were then run directly on R7's final database by the same scripts:

- scan shift: all 16 chains pass on the final netlist (903 shifts);
- four-state simulation of the final netlist: passes, 956 cycles;
- SLVT share: 4.4% of 54,574 cells (limit 28%; R6 3.7%), after the ECO's swaps;
- utilization: 58.20% placed, 53.12% at the start, outline 3.0009:1;
- chains: 16 chains of 710 or 711, spread 1, 4 lockup latches at the clk and pclk crossings, no synchronizer first
  stage on a chain;
- hold buffers: 5,948, 430.4 of 8,554.1 um2 of cells (5.03%, limit 10%);
- clock tree: a tree on every clock; ``clk`` latency 315.7 to 458.4 ps at the slow corner (placement estimate; R6:
  288.4 to 432.7 ps).

R7b: the ECO again, with its extraction apart
---------------------------------------------

Run R7b took R7's routed database through the ECO stage of commit 2e6bbb1 (extraction in a session of its own), the
final stage and both timing views, by hand in a build folder of its own (``flow/eco.tcl`` and ``flow/final.tcl``
called directly, 4 and 7 threads), and ran ``signoff run signoff/ifu.toml -j 7`` on it without ``--record``. The ECO
made the same 414 swaps with the same result (-357.73 to -102.78 ps, TNS -69,124.3 to -3,508.6 ps), and a dump of
every net's wire record found the ECO's database equal to the routed one on all 56,297 nets.

Sign-off read R7b's final database, GDS and netlists in all four modes in 43 minutes (7 jobs; R8's routing beside
it until the kernel stopped R8)::

    SIGNOFF OPEN ifu (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults

Timing, slew, capacitance, clocks, power (67.3 mW) and drop (2.23% and 2.14%) read as in R7, to the figures above.
``record`` passed (19 of 19 against ``runs/signoff.csv``, which R7's run had written). Routing, DRC and LVS now
describe the routed wires:

===========  ===================================================  ===================================================
check        R7b                                                  R7 (rewritten wires)
===========  ===================================================  ===================================================
routing      29 of 33 items fail, 944 markers in sign-off's       40 of 44 fail, about 13,000 markers a tile
             count (R6: 1,071), all by the macro pins near x
             137 to 143 um and 107 to 111 um; 318 shorts
drc          M4 may not bend 66, M4.S.1 40, M4.S.2 28, M5.S.2 8,  V1.M2.EN.2 18,383, M3.S.6 2,124 and others, 16
             M6.S.2 4, V4 6, V5 2, V6 1; no M7.W.2                database wires missing from the GDS
lvs          112 shorts, VDD to VSS among them                    111 shorts and the 16 missing wires
===========  ===================================================  ===================================================

The own checks on R7b's final database read as on R7's (same cells and netlist): scan shift on all 16 chains, the
four-state simulation (956 cycles), SLVT 4.4%, utilization 58.20%, 16 chains and 4 lockups, hold buffers 5.03%,
and a tree on every clock.

Noticed and left alone
----------------------

- Run R8 (commit 551167a's route stage, with the hold buffers barred from slew repair; 8 threads, from the
  floorplan, since the stage stamps name their build folder and so differ between folders) was routing beside R7b's
  sign-off and was stopped by the kernel for memory in its second detailed-route pass (31.4 GB resident); it had
  oom_score_adj 1000 so that the sign-off would be spared. Its repairs on the global route inserted 332 slew buffers
  and 421 hold buffers (R7: 329 and 419). A route and a sign-off run do not fit in the machine's 47 GB together.
- The tree stage's port-register lines carried the prefix ``eco:``, left from the ECO stage where they were; a later
  commit gives them the prefix ``cts:``.
