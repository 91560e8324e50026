Flow notes: why the flow is as it is
====================================

Several settings and steps of the flow were chosen because a run showed a fault. The scripts give a short reason
beside each of them, and this record keeps the runs and figures behind those reasons, by stage. The runs themselves
are listed in ``runs.rst``. The synthesis, scan insertion, final-stage, view and check scripts have no notes here.

Floorplan and power grid
------------------------

Each bump feeds one M9 strap at a point. With M8 and M9 pairs of 1.6 um every 25 um the centre channel dropped 4.2%
in R3, and with pairs every 10 um it dropped 3.7% in R4. Study I1 read 2.8% on the R3 placement for the mesh that
``flow/pdn.tcl`` now builds, pairs of 2 um with seven to the bump pitch.

The M5 straps of ``flow/pdn.tcl`` stay at 0.12 um. R5's straps of 0.216 um were suspected of doubling the
global-route overflow under the centre macro column (917 against R4's 447). R6 overflowed by 909 without them,
however, and runs T1 and T2 showed that the increase was already there after placement.

The M7 straps of ``flow/pdn.tcl`` are 0.576 um wide every 5.4 um. Grid C's straps of 1.088 um every 10.8 um took the
drop from 2.77% to 2.66% in study I1, and sign-off read 2.31% on R6, but they broke rule M7.W.2, which allows M7 at
most 0.64 um wide (61 markers on R6). The present straps give each rail 0.107 um of M7 per um of strip against grid
C's 0.101, and twice the vias to M6 and M8. They take a third of M7's tracks, where grid C took a quarter.

Placement
---------

In R9 the anchored blocks at the channel mouths and below the centre column held 958 of the run's 964 router
markers. ``flow/place.tcl`` now holds each bit's read slice in its channel at a height of its own over the macros,
with its port B gate in the south band.

Scan
----

The tree and route stages time the functional mode, while scan shift clocks ``clk`` and ``pclk`` in phase, where
the APB request registers meet the core registers with no hold margin. R3 showed -225 ps over 214 endpoints there in
shift. ``flow/cts.tcl`` and ``flow/route_setup.tcl`` therefore take off the functional mode's hold exceptions between
the two clocks.

The functional mode holds ``scan_in`` low and gives it no delay, so the stages saw no hold check on it, and scan shift
missed hold from ``scan_in`` by 53 ps in R4. ``flow/cts.tcl`` and ``flow/route_setup.tcl`` now take shift's minimum
input delay for ``scan_in``.

Clock tree
----------

The sink clustering of the tree builder does not see the macros. In R9, ``clknet_leaf_64`` had sinks in the channels
of groups 0 and 1 and 83.7 ps of clock slew at TT, where the placement estimate gave 37 ps. ``flow/cts.tcl`` therefore
groups the sinks of each leaf by region. A trial of the stage gave 64.7 ps at TT on its global route at the bypass
registers of the second target-table macro, whose leaf buffer sat on the far side of that macro, so a leaf buffer cut
off from the only region of its leaf is moved into it.

A region that spans more than 60 um is cut at its widest gap. R5 cut at 40 um, where the cut took 235 leaves and
added 354 buffers.

A macro clock pin loads 25 fF, and on a shared leaf net it slowed the edge at every register of that leaf. R7 had 57
clock pins over the 60 ps slew limit, all on leaves that carried a macro. Each macro now gets its own copy of a leaf
buffer in ``flow/cts.tcl``.

In R9 the update port's registers on ``clknet_leaf_69`` were 51 ps late on the placement estimate and 90 ps late at
sign-off, behind 67 ps of wire that runs back along the bank groups. ``flow/cts.tcl`` now moves each group of port
registers that clocks more than 25 ps from the mean to an inner net of its tree that brings it nearer the mean.

The tree builder hangs a register that no cluster takes on a branch net. In R14 such a register of fetch-queue entry
3 sat 82 um from the buffer of an 11-sink branch net and saw 122.9 ps of clock slew at TT (171 ps at SS on the
placement estimate), and entries 6 and 11 had the same at 170 and 157 ps on the estimate. ``flow/cts.tcl`` now moves
a register on an inner net to the nearest leaf of its tree when that leaf lies nearer than the branch's driver. On a
copy of R14's stitched database the step moved 4 registers, and the worst register clock pin read 46 ps at SS on the
placement estimate.

Route
-----

Until R6 the slew, setup and hold repairs ran after detailed routing, and their changed nets sent the router over
every net again. R6 had guides for every net and 36,791 markers in its first pass. ``flow/route.tcl`` now runs the
repairs before the global route that the detailed router follows.

R6's global route read -74.7 ps of setup slack and -26.9 ps of hold slack, where its extracted route read -181.3 ps
and -46.4 ps. The setup margin of ``flow/route.tcl`` takes most of that gap. Its slew margin is for the 1,005 pins
that sign-off found over the limit on R6's route.

R9's extracted route read up to 44 ps less hold slack than its global route. A hold margin of 20 ps already inserted
9,001 buffers on R7's global route, which with the tree's 5,282 would pass the limit of 10% of cell area. The route
stage therefore keeps the tree stage's 5 ps margin, and the rest of the gap is repaired in the ECO stage on the
extracted route, in every mode.

When the hold buffers were open to the slew repair, it took HB1xp67 as the repeater of long wires, which then drove
30 fF at 577 ps of slew on R7's worst path. ``flow/route.tcl`` bars the hold buffers until the hold repair.

R7's first tries ran the repairs in a session with a global route, where the router follows every net change. When
the estimate came from that route, the repairs had each changed net routed again before their next step, and the
slew repair had not reported its first step of 55,798 nets after 20 minutes. When it did not, they stopped the
session in the legaliser with signal 11 in the router's dirty-net callback, on the nets that they had added. The
estimate now comes from a session of its own (``flow/grt_estimate.tcl``).

R9's global route had an overflow of 966, and 964 markers remained after pass 6 of the detailed route. A global route
that overflows leaves shorts that no number of passes removes, so ``flow/route.tcl`` stops before the detailed route
unless the global route fits.

R11's repairs ran on a global route of five congestion iterations and read +80.0 ps of setup and +5.0 ps of hold,
while the final route of 30 iterations, which detoured clock trunks and long nets, read -110.5 and -173.6 ps. The
estimate session now routes with 30 iterations too (R12: -238.0 and -123.9 ps before repair). Record K1 measured
the gap between R11's final global route and its extraction on one netlist, and the setup margin of 120 ps is its
5% point for endpoints near the limit. The same point for hold (16 ps) taken as a margin put 10,475 endpoints under
it in R12 and filled the rows with hold buffers, so the hold margin stays at 5 ps.

In R12 legalisation after the repairs found no site for 438 cells in the channel of bank group 2 with the global
padding of one site, also with the delay cells unpadded, and placed every cell without padding. The stage keeps
that fallback. R12's final global route then overflowed (407) in the channels of groups 1 and 2, and its repair
session's figures were not met on it (``r12_full_run.rst``).

The congestion passes of R12's final global route stretched a 45 um trunk net of the register tree to 340 um of
guides (104.8 ps of wire at SS against 12.9 ps placed). Trial T7 found no clock priority in the global router, and
its resistance-aware layer assignment kept the same net at 5.9 ps without overflow (``t7_route_options.rst``), so both
global routes of the stage use it. In R13 the final global route then fitted and read -19.1 ps of setup and -8.9 ps
of hold (``r13_route_run.rst``).

R15's final global route carried 563 pins over the 320 ps slew limit at SS, most on nets driven by placement's
buffers, where the repairs had read the estimate session's route. The congestion passes send some long nets round the
crowded rows over the macro columns, and which nets they detour changes with every repair. Trial T10 on R15's route
database repaired slew on the final route's parasitics, which inserted 994 buffers in 550 nets, and a new global route
of the repaired design had no overflow, 1,085,705 um of wire (1,099,181 before) and 150 pins over the limit, of which
141 were on nets that had met it before. A second round inserted 290 buffers in 179 nets. The stage now runs both
rounds, each in a session of its own (``flow/route_repair.tcl``, ``flow/route_regrt.tcl``), and the detailed router
follows a third global route (``flow/route_detail.tcl``).

In R5 a repair after a net change stopped with EST-0104, because an estimate made in the route session had left the
estimator tracking net changes. The report on the global route runs in a session of its own
(``flow/grt_report.tcl``).

ECO
---

In R4 to R6 the slew and setup repairs that insert or resize cells ran in the ECO stage, and their changed nets sent
the router over every net again. They now run on the global route in ``flow/route.tcl``, and ``flow/eco.tcl`` repairs
setup by threshold-voltage swaps alone.

On R6's routed database, with no global-router state loaded, the ECO session stopped on the first swap with signal 11
in the router's dirty-net callback. ``flow/eco.tcl`` starts an incremental global route first, which loads that state
from the routed database's guides in seconds.

R16's route stage left 120 slew misses after extraction. Trial E7 put the ECO's slew repair back on R16's route:
its 140 buffers routed to no marker in six passes, where R15's 1,747 and E6's 621 had not converged, but 88 misses
remained, 25 of them on nets that the new route detoured. The repair is not in the flow (``e7_eco_slew.rst``).

In R7 the resizer's own swap move also took cells of another outline where the same cell's faster flavour is barred
(``HB2xp67_ASAP7_75t_L`` to ``BUFx2_ASAP7_75t_SL``), which the outline check of ``flow/eco.tcl`` caught. The stage
uses its own swap loop instead.

Run E2 stopped with signal 11 in ``Path::vertex``, since a swap frees the timer's paths. The swap loop of
``flow/eco.tcl`` reads its paths before any swap.

In R7, without undoing a swap that leaves the endpoint or the worst path worse, the worst slack fell from -357.7 to
-585.2 ps while the TNS rose. Which swaps did that was not traced.

On R9's route the timer's own worst slack fell to -1,543.7 ps inside the swap loop while no path was under the
margin, and its total also went wrong while its path search did not. ``flow/eco.tcl`` reads the worst slack from the
worst path, and ``flow/eco_setup.tcl`` reads every figure that the stage decides on or reports from paths.

The ECO's global route keeps the congestion of R9's route, and without ``-allow_congestion`` its incremental end
would take up every net through a congested cell. ``flow/eco.tcl`` therefore passes that option.

Trial H1 on R11's extracted route cleared a third of the endpoints under the hold margin by threshold-voltage swaps
to slower flavours, with no setup loss, so ``flow/eco.tcl`` runs two rounds of them before its hold buffers. The
result check allows an endpoint under the setup margin to lose up to 10 ps, since the reroute of the new nets moves
their neighbours' wires.

In R14a the swaps and 48 hold buffers left no setup endpoint under the margin on the routed database's extraction,
but on the extraction of the new route 20 endpoints had lost their margin, the worst at -11.9 ps, and one had lost
10.0 ps, so the result check stopped the stage. The stage now ends with a round of setup swaps in a session of its
own on that extraction (``flow/eco_final_swap.tcl``), which changes no wire. On R14a's ECO route it made 11 swaps and
left every mode with at least +5.0 ps of setup and +2.5 ps of hold (``r14_full_run.rst``).

R14 left 956 pins over the slew limit at SS, all on nets that the route stage's repair had passed on the global route
estimate. The worst of them ran 300 to 435 um in the detailed route against a bounding box of 120 to 140 um, at 0.55
to 0.65 fF per um of box, where the platform's wire model gives 0.173 fF per um; most are driven by the route stage's
own repeaters and placement's buffers. A design repair on the extracted route in the ECO (R15 and trial E6,
``r15_full_run.rst``) found their misses, but its buffers (1,747 with wires modelled at 0.45 fF per um, 621 with the
platform's model) left a detailed route that still had 434 and 1,477 markers when it was stopped, where the ECO route
without them converges in 12 passes. The ECO therefore repaired no slew until R17.

R17 put the slew repair back in the ECO, in rounds on the extracted route (``flow/eco_slew.tcl``). A round judges
every net on its extraction and builds each buffered net on its global route, which the detailed route followed,
where trial E7 had built them on straight placement wires. On R17's route the first round took the misses from 125
pins on 74 nets to 29 pins on 7, with 301 buffers, and its route converged in 23 passes (``r17_full_run.rst``). The
session after a round reads each net that lost its wires at the estimate of its global route, beneath the
extraction, since with no parasitics the timer takes such a net as an ideal wire. Of the 7 nets left, 6 were made or
rebuilt by the round and routed by its incremental global route on M2 and M3, so the incremental routes now take the
resistance-aware layer assignment of the full ones; with it, trial E10 left 8 pins after one round, 3 of them on
the tie net, and setup met. E10's other five pins lay on nets that the round built and that its incremental global
route took round the macro columns (``net6303``: a box of 120 um, a route of 337 um); the global-route estimate
found them before the detailed route, but the resizer, meeting them again, left them as they were. A round now
splits each such net with a buffer at the placeable point half way along its route, and trial E11 found the five
nets within the limit on the estimate after one such pass (``e11_eco_split.rst``). The later rounds stopped at once
on guides that miss a pin (RSZ-0074), and a round that changes no net now ends the rounds. Trial E9 ran such a round again on the placement's Steiner trees: it judged the worst nets on straight
wires, left them as they were, and its route put two more nets over, so a stopped round now ends there. The seventh
net was the design's one tie-high net, 314 um long, so placement now gives each tie load a cell of its own.

In R7 the extractor rewrote the wires of every net it read. All but 3 of 56,297 nets had other wire records after it,
and sign-off found about 13,000 markers in each routing tile of that final database, against about 800 in R6's, most
of them minimum area and corner spacing. The extraction now runs in a session of its own that writes no database
(``flow/eco_extract.tcl``).
