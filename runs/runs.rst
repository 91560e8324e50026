Runs
====

Every run that decided something, failed ones included. Slack is in ps at the slow corner in the ``func`` mode
unless the record says otherwise. Placement slack uses ideal clocks and placement parasitics, so it is an estimate.
Area is standard-cell area without the 14,085 um2 of macros. The runs behind the flow's settings are noted by stage
in ``flow_notes.rst``.

=====  =======  ===========================  ==============  ======  =======  =====  ========  =======  ==========
run    commit   what                         stage reached   WNS     TNS      hold   overflow  DRC      area (um2)
=====  =======  ===========================  ==============  ======  =======  =====  ========  =======  ==========
P1     d973638  trial, stand-in fill unit    placement       -108.2  -783.0   n/a    n/a       n/a      6,639
S1a    6c175e9  synthesis at FQ_DEPTH 8      synthesis       n/a     n/a      n/a    n/a       n/a      5,177
S1b    6c175e9  synthesis at FQ_DEPTH 16     synthesis       n/a     n/a      n/a    n/a       n/a      6,398
M1     6c175e9  mutation check               bench           n/a     n/a      n/a    n/a       n/a      n/a
P2     cfb88e7  full RTL, FQ_DEPTH 16        placement       0       0        n/a    n/a       n/a      7,715
M2     9e5bb56  mutation check               bench           n/a     n/a      n/a    n/a       n/a      n/a
C1     45947bb  coverage of the twelve runs  bench           n/a     n/a      n/a    n/a       n/a      n/a
P3     350c812  full RTL, clean build        stitching       0       0        n/a    n/a       n/a      7,702
P4     dfe29fa  scan ports held at speed     stitching       0       0        n/a    n/a       n/a      7,702
G1     a312bd2  gate simulation of P4        stitching       n/a     n/a      n/a    n/a       n/a      n/a
G2     ab348d8  gate sim., L2 model fixed    stitching       n/a     n/a      n/a    n/a       n/a      n/a
R1     9758e6c  tree and route of P3         detailed route  -151.6  -9,621   -70.4  10,972    39,635   9,134
P5     8e0d79f  placement study, anchors     placement       n/a     n/a      n/a    261       n/a      8,084
R2     8e0d79f  tree and route of P5         detailed route  -31.4   -212.7   -53.0  553       670      8,602
R3     2f12dd0  root fixed, 2 route passes   GDS             -57.5   -497     -57.0  557       8,048    8,589
I1     b4c499d  grid study on R3's layout    GDS             n/a     n/a      n/a    n/a       n/a      n/a
R4     b4c499d  full run, no ECO, sign-off   GDS             -89.6   -1,458   -99.7  447       110      8,480
E1     16372cc  ECO routing trials on R4     detailed route  n/a     n/a      n/a    n/a       974,870  n/a
R5     97907ad  pair reset, grid D, ECO      detailed route  -164.1  -6,274   -61.2  917       1,230    8,762
T1     4f2709a  placement trial, band limit  stitching       n/a     n/a      n/a    1,705     n/a      n/a
T2     4f2709a  placement trial, grid B      stitching       n/a     n/a      n/a    618       n/a      n/a
R6     4f2709a  grid C, no ECO, sign-off     GDS             -159.5  -14,310  -27.2  909       1,073    8,463
E2     81eb672  ECO swap trials on R6        detailed route  -22.9   -65.9    -46.4  n/a       n/a      n/a
R7     c3b286b  repairs before route, sign-  GDS             -102.8  -2,890   -47.7  788       958      8,554
                off (ECO wrote rewired DB)
R7b    2e6bbb1  R7's route, ECO fixed,       GDS             -102.8  -2,890   -47.7  788       944      8,554
                sign-off
T3     58923cb  anchor trial, crossbar and   global route    n/a     n/a      n/a    1,071     n/a      n/a
                group registers
T4     58923cb  anchor trial, group          global route    n/a     n/a      n/a    922       n/a      n/a
                registers
R9     58923cb  make signoff, clean clone,   GDS             +6.4    0        -39.4  966       964      8,617
                port, macro clock buffers
B1     119b29c  MBIST on R9's final netlist  GDS             n/a     n/a      n/a    n/a       n/a      n/a
P6a    none     trial, running buses and     global route    -212.7  n/a      -130   435       n/a      n/a
                read slices
P6b    none     trial, slices over macro     global route    +8.3    n/a      -91.8  401       n/a      n/a
                height
P6b30  none     P6b, 30 congestion           global route    -124.0  n/a      -138   0         n/a      n/a
                iterations
P6c    fa94558  trial, port B in the band    global route    +9.3    n/a      -88.6  215       n/a      n/a
R10    408a79b  make route, clean clone      detailed route  +80.0   0        +5.0   0         n/a      n/a
E3     948fda0  worst slack after swaps,     detailed route  n/a     n/a      n/a    n/a       n/a      n/a
                stock gcd design
C2     23b42b7  R11's tree stage, trunks     global route    -31.6   -31.6    -48.4  344       n/a      8,441
                within 50 um
R11    886fc72  make signoff, running        detailed route  -203.7  -11,837  -118   0         4        8,560
                buses, ECO stopped
R11b   886fc72  R11's route without the      GDS             -203.7  -11,837  -133   0         4        8,560
                ECO, sign-off
K1     886fc72  R11's global route against   detailed route  n/a     n/a      n/a    n/a       n/a      n/a
                its extraction
H1     e059823  hold by Vt swap on R11's     detailed route  -203.7  n/a      -106   n/a       n/a      n/a
                route, one round
R12    7637299  make signoff, clean clone,   global route    -487.7  -39,795  -100   407       n/a      n/a
                route stage restarted 3x
T5     7637299  R12's route stage without    global route    -301.9  n/a      -194   0         n/a      n/a
                its hold repair
T6     7637299  R12's estimate, clock nets   global route    -247.5  -7,530   -129   0         n/a      n/a
                on M4 to M7
T7     7637299  R12's estimate, resistance-  global route    -7.2    -7.2     -17.0  0         n/a      n/a
                aware global route
R13    92245e8  make signoff, R12's stages   detailed route  -19.1   -108.7   -8.9   0         n/a      8,585
                to the tree, stopped in DR
E4     92245e8  ECO stage on R11's route,    detailed route  n/a     n/a      n/a    n/a       n/a      n/a
                stopped with R13
T8     52bec0e  tree stage on R14's stitch   tree            +46.3   n/a      +4.4   n/a       n/a      n/a
                database, port registers
R14a   0ed4fd5  make signoff, clean clone,   detailed route  -11.9   -18.8    +2.5   0         0        n/a
                ECO stopped by its guard
R14    4690129  make signoff, clean clone,   GDS             +5.1    0        +4.1   0         0        8,402
                tree fix, full ECO route
T9     2fbe58d  tree stage on R14's stitch   tree            n/a     n/a      n/a    n/a       n/a      n/a
                database, branch registers
E5a    4fdca82  ECO slew repair on R14's     global route    n/a     n/a      n/a    n/a       n/a      n/a
                route, to its placement
R15    df6fef1  make signoff, clean clone,   detailed route  -129.0  -1,463   -18.5  0         434      n/a
                ECO route stopped
E5     df6fef1  global route of R15's ECO    global route    n/a     n/a      n/a    1,401     n/a      n/a
                placement, changed nets
R15b   3ccf13e  R15's ECO again, route       detailed route  -129.0  -1,463   -18.5  n/a       10,797   n/a
                stage's capacity, stopped
E6     df6fef1  R15's ECO, platform wire     detailed route  -129.0  -1,463   -18.5  n/a       954      n/a
                model, stopped
T10    bb24895  slew repair, two rounds, on  global route    +6.2    0        +0.2   0         n/a      n/a
                R15's final global route
R16    bb24895  make signoff, clean clone,   GDS             +6.5    0        +1.5   0         0        8,705
                slew repair, global routes
L1     ee8bdc8  release run on R16's final   GDS             +6.5    0        +1.5   0         0        8,705
                database, FAIL electrical
E7     none     ECO slew repair on R16's     detailed route  +5.3    0        +0.7   n/a       0        n/a
                route, 140 buffers
R17    87d57ae  make signoff, clean clone,   GDS             -12.8   -12.8    +4.6   0         0        8,777
                ECO slew rounds
E9     db13086  ECO slew rounds 2 and 3 on   detailed route  -11.2   -11.2    +4.9   n/a       0        n/a
                R17's first ECO route
E10    20a5c9f  head's ECO, one slew round,  detailed route  +5.4    0        +4.4   n/a       0        n/a
                on R17's route
E11    d971b07  ECO split passes, first      global route    n/a     n/a      n/a    n/a       n/a      n/a
                slew round on R17's route
R18    8bbd0d1  make signoff, clean clone,   GDS             +7.1    0        +4.0   0         0        8,773
                OPEN electrical (2 pins)
V1     a86afcc  bench on the RTL defects     bench           n/a     n/a      n/a    n/a       n/a      n/a
                and the burst latency
R19    a86afcc  make signoff, mended RTL,    GDS             +23.3   0        -9.3   0         2        8,719
                FAIL routing, hold, goal
E12    a86afcc  route of one marker net on   detailed route  n/a     n/a      n/a    n/a       n/a      n/a
                R19's ECO database
V2     8b8a90a  bench on the MBIST status    bench           n/a     n/a      n/a    n/a       n/a      n/a
                at a slow tck
E13    df9476a  ECO timing of gated          final database  n/a     n/a      -18.4  n/a       n/a      n/a
                registers, R19's final
E14    df9476a  ECO marker pass on R19's     detailed route  n/a     n/a      n/a    n/a       2        n/a
                ECO database, stopped
E15    d50d085  marker pass, box keep-outs,  detailed route  n/a     n/a      n/a    n/a       2        n/a
                R19's ECO database, stopped
E16    4089d9b  marker pass, edge strips,    detailed route  n/a     n/a      n/a    n/a       0        n/a
                R19's ECO database
R20    8b8a90a  make signoff, MBIST status,  GDS             +5.3    0        +3.3   0         0        8,878
                FAIL stale rows, OPEN goal
=====  =======  ===========================  ==============  ======  =======  =====  ========  =======  ==========

Records:

- P1 and P2: ``p1_trial_placement.rst``
- S1a and S1b: ``s1_first_synthesis.rst``
- M1 and M2: ``m1_mutants.rst``
- C1: 97.6% of lines and 94.3% of branches, against 90% each; no record, since it decided nothing
- P3: ``p3_placement.rst``
- P4: ``p4_placement.rst``
- G1 and G2: ``g1_gatesim.rst``
- R1: ``r1_first_route.rst`` (slack, hold and overflow at global route; DRC after the first detailed-route pass, which was stopped)
- P5: ``p5_placement_study.rst`` (overflow of a global route of the placed design, before the tree; steps P5a to P5g)
- R2: ``r2_route.rst`` (slack and hold at global route; markers after the ninth detailed-route pass, when it was stopped)
- R3: ``r3_short_route.rst`` (sign-off slack on the extracted short route, no ECO, estimates; markers after two passes)
- I1: ``i1_grid_study.rst`` (static drop of grid variants on R3's layout, estimates)
- R4: ``r4_full_run.rst`` (sign-off slack on the extracted full route, ECO not finished, estimates; markers after 15 passes, 0 to 14)
- E1: ``e1_eco_trials.rst`` (markers at 30% of the ECO's first detailed-route pass in a new session, when it was stopped)
- R5: ``r5_route.rst`` (slack and hold from the flow's own extraction of the detailed route, before the ECO stopped; markers after the route stage's last pass; the routed database was lost)
- T1 and T2: ``r6_full_run.rst`` (global-route overflow of the stitched database alone, no tree; each trial a
  local change to commit 4f2709a, not committed: a 40% placement limit over the band below the centre column, and
  grid B's 0.544 um M7 straps)
- R6: ``r6_full_run.rst`` (sign-off slack on the extracted route without the ECO, whose route was stopped for
  memory; estimates; markers after pass 8)

- E2: ``e2_eco_swap_trials.rst`` (the flow's own slack on R6's extracted route after the ECO's threshold-voltage
  swaps; no sign-off)
- R7: ``r7_full_run.rst`` (sign-off slack on the final database, whose wires the ECO's extraction had rewritten;
  estimates; markers of the router after pass 6; TNS is sign-off's total of the failing endpoints in func at SS)
- R7b: ``r7_full_run.rst`` (R7's routed database through the ECO of commit 2e6bbb1 and the final stage by hand;
  sign-off slack; markers in sign-off's routing check)
- T3 and T4: ``r9_full_run.rst`` (global-route overflow of the estimate session before repair; each trial a local
  change to the placement stage of commit 58923cb, not committed)
- R9: ``r9_full_run.rst`` (sign-off slack on the final database; markers of the router after pass 6)
- P6a to P6c: trials of the running read buses on the estimate session's global route of each trial's tree
  database, before repair; P6a and P6b ran on placement code that was not committed, P6c on that of fa94558. Their
  figures are in ``r10_full_run.rst`` and in the specification's cut-line budget.
- R10: ``r10_full_run.rst`` (global route without overflow; slack and hold are the route stage's after repair on
  the estimate session's parasitics; the run had not ended when recorded)
- E3: ``e3_eco_guard.rst`` (the timer's worst slack against its path search after cell swaps, on the stock gcd
  design of OpenROAD-flow-scripts routed in a folder of its own; no figures of the block)
- R11 and R11b: ``r11_full_run.rst`` (R11: hold and setup from the ECO's extraction of the route before any change;
  R11b: sign-off on the route stage's database with the ECO left out; DRC is the router's and sign-off's markers)
- K1: ``k1_route_correlation.rst`` (endpoint slack on R11's 30-iteration global route against the same netlist's
  extracted route, from which the route stage's margins come)
- R12: ``r12_full_run.rst`` (``make signoff`` from a clean clone of a012f22, the route stage changed and restarted
  three times up to 7637299; slack from ``flow/grt_report.tcl`` on the overflowing final global route)
- T5, T6: in ``r12_full_run.rst`` (trials at global route on R12's tree database; T6's slack is before repair)
- T7: ``t7_route_options.rst`` (global-route options on R12's tree database, before repair)
- R13 and E4: ``r13_route_run.rst`` (R13: slack from ``flow/grt_report.tcl`` on the final global route; the run
  stopped in its detailed route when the machine ran out of memory beside trial E4, the ECO stage on R11's route)
- R14a and R14: ``r14_full_run.rst`` (R14a: slack from the ECO's report session on its route; R14: sign-off slack
  on the final database, markers of the router)
- T9, E5a, R15, E5, R15b and E6: ``r15_full_run.rst`` (T9: clock-pin slew on the placement estimate; E5a: the ECO
  up to its placement on R14's route, no slack; R15, R15b and E6: slack and hold from the ECO's extraction of R15's
  route, before any change, and the ECO route's markers when it was stopped; E5: overflow of the changed nets alone)
- R16: ``r16_full_run.rst`` (sign-off slack on the final database, hold at FF; markers of the router)
- L1: ``l1_release_run.rst`` (``--release`` on R16's final database; sign-off slack, hold at FF)
- E7: ``e7_eco_slew.rst`` (slack and hold from the ECO's result session on its extracted route, hold at FF)
- R17, E9 and E10: ``r17_full_run.rst`` (R17: sign-off slack on the final database, hold at FF; E9 and E10: slack
  and hold from the ECO's result session on its extracted route, hold at FF)
- R18: ``r18_full_run.rst`` (sign-off slack on the final database, hold at FF; route stage of 9c69f18)
- V1: ``v1_rtl_defects.rst`` (each new test before and after its RTL change; the redirect latency sweep)
- R19 and E12: ``r19_full_run.rst`` (R19: sign-off slack on the final database, hold is the worst, in shift at FF;
  DRC is the router's markers in the final database; E12: stopped on DRT-1231)
- V2: ``v2_mbist_status.rst`` (the new test before and after the RTL change)
- R20 and E13 to E16: ``r20_full_run.rst`` (R20: sign-off slack on the final database, hold at FF; E13: hold in
  shift at FF in the ECO stage's eight-scene session, with clock-gate SE at 0, on R19's final database and sign-off's
  FF parasitics; E14 to E16: the router's markers when the trial ended)
- E11: ``e11_eco_split.rst`` (slew at SS on the global-route estimate of the ECO's first slew round; no timing)
- T10: ``t10_route_slew.rst`` (slack, hold and overflow on the global route after the second round)
- T8: ``t8_port_registers.rst`` (the tree stage's port-register moves on a copy of R14's stitched database;
  slack is the stage's own on the placement estimate, setup before and hold after its repair)
- H1: ``h1_hold_swap.rst`` (one round of hold repair by threshold-voltage swap on R11's extracted route)
- C2: ``c2_tree_trunks.rst`` (the tree stage on a copy of R11's stitched database; slack, hold and
  overflow from a global route of the tree with 5 congestion iterations, before any repair; WNS is a
  ``set_max_delay`` path, and the ``clk`` group read +14.7 ps)
- B1: ``b1_mbist_netlist.rst`` (March C- through the TAP on R9's final netlist at zero delay, clean and with a stuck
  bit in a macro of each type; a stuck-at coverage trial with Fault on one macro wrapper)

R3 streamed the first GDS, from a route cut short at two passes. R4 is the first full run with a sign-off run in
all four modes. R5 is the first run with the ECO in the routing session, which stopped with an error. R6 is the
first run of the changed RTL to GDS and sign-off; its ECO repaired but its route was stopped. R7 is the first run
with the repairs before detailed routing and an ECO in the final database, but that database carries the wires as
the ECO's extraction rewrote them; R7b is the same route with the ECO's extraction apart. R9 is the first run of ``make signoff`` from a clean clone
in one piece, and the first to meet setup in every mode. No clean route exists yet.
