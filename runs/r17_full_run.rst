Run R17: make signoff from a clean clone, with slew rounds in the ECO
=====================================================================

``make FLOW_THREADS=12 signoff`` in a clean clone of commit 87d57ae beside the locked limits, with an empty build
folder under /var/cache and no stage copied in, started at 02:17 and ended at 06:00 (3 h 43 min). Commit 87d57ae
differs from R16's stage inputs in the ECO stage alone: before its threshold-voltage swaps and hold repair, the ECO
repairs slew and capacitance on the extracted route (``flow/eco_slew.tcl``), judging every net on its extraction
and building each buffered net on its global route, and it runs up to two further rounds after its route. The
route stage is R16's. The SRAM views are typical only, so every timing, power and drop figure is an estimate.

Verdict
-------

::

    SIGNOFF FAIL ifu (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``slack`` failed on one item, setup in ``func`` at SS: -12.8 ps on one of 24,377 endpoints; its 83 other items
passed. ``electrical`` is open on the pending row: 29 pins over the slew limit. Every own check passed on the final
database: scan shift through all 16 chains (903 shifts), the four-state run (956 cycles), MBIST through the TAP with
a clean run and a stuck bit in one macro of each type (fail bits 7, 8 and 13 alone), SLVT share (6.9% of 53,875
cells), utilization (58.77% placed), hold-buffer area (4,711 buffers, 3.91%), chains and lockups, and the clock
tree. ``record`` wrote 17 figures to ``runs/signoff.csv`` in the run's clone; the committed file keeps R16's, whose
final database is the hand-off.

Stages
------

Synthesis to the tree stage took 9 minutes and the route stage 101 minutes (02:26 to 04:07), with R16's figures
throughout: first global route 1,099,181 um without overflow, 563 and 150 pins over the slew limit in the two repair
rounds, and a detailed route that converged in 42.8 minutes (peak 33.2 GB) with R16's markers after each pass::

    24466  5755  5131  355  123  108  65  18  18  0

The route stage repeats exactly at 12 threads on another machine of the same kind.

The ECO stage took 77 minutes (04:07 to 05:24):

=====================================  =======================================================================
session                                result
=====================================  =======================================================================
extraction of the route                125 pins over the slew or capacitance limit at SS (ECO's own count)
slew round 1 on the route              220 slew and 3 capacitance violations at 20% margin; 301 buffers in 223
                                       nets, 6 cells resized, largest move 20.5 um; 527 nets changed and
                                       1,153 beside them lose their wires
swaps and hold repair                  40 setup swaps, 441 hold swaps, 43 hold buffers, on the extraction with
                                       each unwired net's estimate on its global route beneath it
ECO route 1                            3,152 nets without wires; converged in 23 passes and 27.5 minutes
                                       (peak 31.3 GB)
swaps on the new extraction            29 pins over the limit (7 nets); 3 setup and 33 hold swaps
slew round 2                           repair stopped at once on RSZ-0074 (a guide misses a pin of
                                       ``net1664``); 1 buffer; route converged in 2 passes, 14.7 minutes
slew round 3                           RSZ-0074 again; no change; route of no net, 7.6 minutes
=====================================  =======================================================================

Markers of ECO route 1 after each pass::

    23067  1913  1085  104  49  8  8  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  0

(R16's full ECO route: 24,289, 5,721, 4,704, 397, 208, 45, 7, 6, 6, 0.) Its first pass read as many markers as a
full route, because the 3,152 nets lie in nearly every routing tile, and the router's first passes leave the wires of
routed nets in place. Round 2's route of 6 nets read 92 markers in its first pass.

The ECO's result session, on the extraction of its last route::

    scene               setup  failing        total       hold  failing        total
    func_slow           -12.8        1        -12.8       20.8        0          0.0
    func_fast           319.1        0          0.0        4.9        0          0.0
    shift_slow          419.0        0          0.0       22.5        0          0.0
    shift_fast          802.3        0          0.0        5.2        0          0.0
    capture_slow          8.3        0          0.0       22.5        0          0.0
    capture_fast        380.6        0          0.0        5.2        0          0.0
    mbist_slow            3.7        0          0.0       20.8        0          0.0
    mbist_fast          319.1        0          0.0        4.9        0          0.0

and 29 slew misses at SS, none of capacitance. The ECO's result check passed, since its one endpoint under the
margin (``u_front.u_bank_group_3.u_ram_lo.bypass[41]``) had read -231.4 ps in the swap session.

Sign-off figures
----------------

=============================  ===========================================================================
class                          R17
=============================  ===========================================================================
routing                        pass: 0 opens, 0 shorts, 0 rule markers; 955,850 um, 804,206 vias
drc                            pass: 0 violations beyond a stock block's
lvs                            pass: 0 shorts, 0 opens of 55,605 nets
setup at SS                    func -12.8 (1 endpoint), shift +419.0, capture +6.0, mbist +3.7 ps
setup at TT / FF               func +216.0 / +307.2, capture +240.6 / +307.2, mbist +230.4 / +307.2,
                               shift +671.6 / +784.9 ps
hold at SS / TT / FF           +20.8 / +12.1 / +4.6 ps in every mode
electrical                     open: 29 pins over the 320 ps slew limit at SS, TT and FF in every mode, worst
                               855.1 ps at ``wire17082/A``; no pin over the capacitance limit (worst 14.6
                               of 23.0 fF); every port buffered
clocks                         pass: clock-pin slew 41.4 ps at TT (limit 60), 0 of 11,445 pins over; port
                               skew of the 947 ``clk`` port registers 35.7 ps at SS (limit 62.5 ps)
ir                             pass: 1.84% VDD, 1.98% VSS (13.9 mV)
power                          67.08 mW on the workload at TT
=============================  ===========================================================================

Against R16: the slew misses fell from 120 pins to 29, setup in ``func`` at SS from +6.5 to -12.8 ps, and hold at FF
rose from +1.5 to +4.6 ps; routing, DRC, LVS, clocks and drop pass as before.

Slew misses left
----------------

``scripts/slew_nets.tcl`` on the ECO's database after its first route and that route's extraction lists the 29 pins
on 7 nets:

=====================  ====================  ======  ========  =========  =========  ================================
net                    driver                fanout  slew ps   box um     wire fF    guides on M2 / M3 / M6 / M7 um
=====================  ====================  ======  ========  =========  =========  ================================
net6303                BUFx5 (SLVT)          1       853.8     119.3      65.9       177 / 123 / 27 / 108
net17035               BUFx16f               23      713.9     79.2       42.2       145 / 142 / 8 / 16
net17167               BUFx16f               1       690.5     135.8      57.1       143 / 100 / 22 / 58
net17079               BUFx12f               1       470.0     93.0       41.7       196 / 159 / 13 / 10
net17099               BUFx16f               1       463.8     170.3      49.1       84 / 66 / 29 / 72
_38600_                TIEHIx1               29      369.1     314.2      63.3       54 / 31 / 157 / 0
net17072               BUFx16f               2       346.2     154.1      39.7       58 / 32 / 11 / 5
=====================  ====================  ======  ========  =========  =========  ================================

- Six nets were made or rebuilt by slew round 1 and routed by its incremental global route, whose layer
  assignment is not the resistance-aware one of the route stage's full global routes: their guides run 58 to 196
  um on M2 and 32 to 159 um on M3. A BUFx16f that drives 42 fF at 714 ps of slew (``net17035``) points to the
  wire's resistance, not the driver, as what sets the slew at the far pins. ``net17035`` is a scan-enable branch
  to 23 flip-flops. ``net6303`` also carries the one setup miss: with 855 ps of slew at ``wire17082/A``, that
  buffer's stage takes 397 ps in sign-off's path to ``bypass[41]``.
- ``_38600_`` is the design's only tie-high net: synthesis left one TIEHI cell for the reset synchronisers' set
  pins and data inputs and the TAP's, 314 um apart. No buffer repair takes up a tie net.
- Rounds 2 and 3 repaired nothing. The guides that the incremental routes of the ECO's sessions leave in the
  database miss a pin on some nets (EST-0026 on 238 pins, 208 of them outputs of the repairs' buffers), and the
  repair builds each net's tree from the guides and stops at the first net that misses one (RSZ-0074).

On the route's extraction before any change, 74 nets had a pin over the limit. After round 1 and its route, 72 of
them met it; ``net6303``, which round 1 rebuilt, and the tie net did not, and 5 nets that round 1 made missed it.

Changes after this run
----------------------

Commit db13086, and the commit after trial E9, change the flow as follows; no full run has used them yet:

- placement gives each tie load a tie cell of its own (``repair_tie_fanout``); on a copy of R17's scan database at
  3 threads it inserted 29 tie-high and 16 tie-low cells, stitching passed with the same 16 chains, and the stitched
  database had 29 tie-high cells of one load each;
- the ECO's incremental global routes take ``-resistance_aware``; slew round 1 on R17's route with it routed its 290
  new nets on 9,366 um of M2 and M3 guides against 10,474 um without it, and on 12,263 um of M6 and M7 against
  11,046 um. Whether the detailed route then keeps those nets off M2 and M3 is not yet known.

Commit db13086 also ran a slew round that stops on RSZ-0074 again on the placement's Steiner trees. Trial E9 below
showed that this makes things worse, and the next commit takes it out.

Trial E9: slew rounds 2 and 3 run again on Steiner trees
--------------------------------------------------------

The ECO's rounds 2 and 3 with commit db13086's ``flow/eco_slew.tcl`` (a stopped repair run again on the
placement's Steiner trees, with the extraction read over them, and ``-resistance_aware`` on the incremental route),
on a copy of R17's database after its first ECO route and swaps and that route's extraction, at 12 threads after
R17's sign-off had ended. A driver outside the repository ran the rounds, routes, extractions, swaps and result
session of ``flow/eco.tcl``. Figures are from the ECO's own sessions, not from sign-off, and are estimates.

=========  ===========================================================================================
round      result
=========  ===========================================================================================
2          29 pins over at SS; RSZ-0074 as in R17; on Steiner trees 20 slew violations at 20% margin,
           10 buffers in 20 nets; route of 84 nets, markers 923, 38, 16, 7, 5, 5, 1, 1, 0 (18.3 min)
3          31 pins over at SS; RSZ-0074; on Steiner trees 14 violations, 1 buffer; route of 13 nets,
           markers 109, 0 (14.3 min)
=========  ===========================================================================================

The result session read 30 misses over all scenes and setup -11.2 ps in ``func`` at SS on the same endpoint as R17
(hold +4.9 ps at FF, every other scene met). ``scripts/slew_nets.tcl`` after round 2 lists 8 nets: the four worst
of R17 (``net6303`` at 853.7 ps, ``net17035``, ``net17167``, ``net17079``) with the same slew as before, the tie
net, ``net17072``, and two nets that round 2 made (``net17380`` and ``net17381``, 354.5 and 340.2 ps).

Reading: on Steiner trees the repair judges the nets it visits on straight wires, which meet the limit, so it
leaves the worst nets alone, as trial E7 found on R16's route; the new buffers' route put two more nets over. The
rerun is taken out again.

Trial E10: the head's ECO with one slew round on R17's route
------------------------------------------------------------

``flow/eco.tcl`` of commit 20a5c9f (incremental global routes with ``-resistance_aware``) with its slew rounds
set to one, on a copy of R17's routed database, at 12 threads, beside a CI run for its first 18 minutes. The tie
cells of the head's placement are not in this database. Figures are from the ECO's own sessions, not from
sign-off, and are estimates.

- Slew round 1: 125 pins over at SS, as in R17; 300 buffers in 223 nets; 526 nets changed and 1,108 beside them.
- The swap session read -115.6 ps in ``func`` at SS on the estimate of the unwired nets (R17: -231.4 ps); 14 setup
  swaps, 442 hold swaps, 43 hold buffers.
- ECO route 1: 3,082 nets without wires; converged in 23 passes and 23.4 minutes (peak 30.5 GB)::

      21550  1752  1042  107  21  4  3  3  1  1  1  1  1  1  1  1  1  1  1  1  1  1  0

- Swaps on the new extraction: 20 setup and 43 hold swaps.

The result session::

    scene               setup  failing        total       hold  failing        total
    func_slow             5.4        0          0.0       20.9        0          0.0
    func_fast           331.3        0          0.0        4.4        0          0.0
    shift_slow          419.6        0          0.0       21.2        0          0.0
    shift_fast          775.2        0          0.0        5.1        0          0.0
    capture_slow         16.4        0          0.0       21.2        0          0.0
    capture_fast        408.8        0          0.0        5.2        0          0.0
    mbist_slow           53.9        0          0.0       20.9        0          0.0
    mbist_fast          331.3        0          0.0        4.4        0          0.0

and 8 slew misses at SS, none of capacitance (R17's same count: 29), worst 672.5 ps at ``wire17082/A``: one pin on
each of five nets driven by the repairs' buffers (672.5, 451.1, 439.7, 422.5 and 374.4 ps) and the three pins of
the tie-high net, which the head's placement splits.

Reading: with resistance-aware incremental routes one round leaves 8 pins, 3 of them on the tie net, and setup is
met again. ``net6303`` is still the worst net. Not run: sign-off on this database, and the flow from placement with
the tie cells.
