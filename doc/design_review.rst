=============
Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it and
recomputing its budgets. The architecture changes that followed were reviewed again in the same way. Each row gives
the failing case, its severity, the fix or the reason for none, and the bench run or flow run that covers it. Bench
runs are named by their plusargs, and every bench run compares the unit with the reference model.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A pair holds for a bank conflict, a decode stall or a miss. The target-table address moves on, or ``ce_in``
       drops and the model returns X, so the next pair is taken from the wrong row. The tag outputs of a held pair
       are lost in the same way.
     - high
     - No macro output is used from a read with ``ce_in`` low. At every hold the table and tag macros are read again
       at the same address.
     - Bench runs ``+test=conflict`` (a conflicting pair in a trained stream), ``+test=stall`` (``dec_ready`` low
       for five cycles) and ``+test=refill`` (misses under traffic).
   * - DR-2
     - A 12-instruction loop (X0 to X7, Y0 to Y3, back edge at Y3) is entered by a redirect to X0. Pair 1 always
       came from the sequential successor, so the back edge was mispredicted on every iteration. Once pair 1 is
       predicted, the loop settles into three repeating pairs, at X0, Y0 and X4. A table keyed by the A block
       alone gives the pairs at X0 and X4 one entry, and the two predictions evict each other.
     - high
     - The table read at the edge that loads pair 0 is indexed by the redirect's own PC and looks for a one-ahead
       entry, trained through ``upd_one_ahead``. Every entry is keyed by the start PC of its indexing pair (A block
       and A start slot), which the row stores beside its tag, and ``upd_index_pc`` carries that PC.
     - Bench run ``+test=loop``, in which the 12-instruction loop runs 200 iterations under a back-end model and
       draws no redirect in the trained second half.
   * - DR-3
     - At full rate every cycle reads the table, so a buffered update never found an idle cycle and ``upd_ready``
       stayed low for the whole run.
     - high
     - Changed after the second review, see DR-3 in that table.
     - Bench run ``+test=update``.
   * - DR-4
     - With ``dec_ready`` registered, a group taken at one edge was offered again in the next cycle and taken twice,
       or the rate halved when valid dropped after each transfer.
     - medium
     - ``dec_ready`` alone is not registered and drives the output register enable, the read pointer and the bypass
       select directly, in about 650 ps of the 710 ps its budget leaves.
     - Bench run ``+test=workload``, whose scoreboard rejects a repeated group, at 1000 groups per 1000 cycles.
   * - DR-5
     - With groups queued and ``dec_ready`` high, decode took one group of the old path in the cycle after a redirect
       was accepted.
     - medium
     - ``dec_valid`` is gated by the redirect port register.
     - Bench run ``+test=stall`` with a full queue. No transfer is made in the cycle after the accepting edge, and the
       next transfer is the redirect's group.
   * - DR-6
     - After ``rst_n`` alone the unit's credit count is zero while the L2 believes both credits are given, so the
       first miss waits forever.
     - high
     - The unit drives ``refill_rst_n`` from a flip-flop after its reset synchronizer, and the L2 resets its end of
       the channel with it.
     - Bench run ``+test=reset`` with ``rst_n`` alone when idle, with a request outstanding and with a reply arriving
       during reset, then a miss that is served with no protocol error.
   * - DR-7
     - With a synchronous TAP reset, holding ``trst_n`` low with ``tck`` stopped reset nothing and MBIST ran on.
       After release, a synchronizer swallowed the first TMS edges.
     - high
     - The TAP controller, instruction register, ``MBIST_CTRL`` and ``jtag_tdo_en`` are cleared directly by
       ``trst_n``.
     - Bench run ``+test=jtag`` with ``trst_n`` asserted and ``tck`` stopped during MBIST, then IDCODE read with TMS acting from
       the first edge.
   * - DR-8
     - A refill request goes out, MBIST starts two cycles later and owns the macros, and the response beats, which
       have no flow control, are dropped. The entry stays reserved, and a second such start leaks the other one.
     - medium
     - On a start, fetch stops and the engine takes the macros only after every outstanding refill has returned both
       beats, which are discarded.
     - Bench run ``+test=jtag`` with a start two cycles after a request, with the L2 replying during the drain. The line
       is then fetched and served again, with no fail bit and no protocol error.
   * - DR-9
     - A miss on line L sends a request, software rewrites L and writes invalidate-all, the sweep passes the set, and
       the old data then arrives and is written valid. Stale code is fetched without error.
     - medium
     - Invalidate-all marks every fill in flight as discarded, so its beats are taken, its credit returns and no tag
       is written. The APB write completes when the sweep ends.
     - Bench run ``+test=apb`` with the same sequence, followed by a second request for L and delivery of the new code.
   * - DR-10
     - The slot under the centre column is 45 by 31.8 µm (about 1,430 µm²) and cannot hold the 2,700 µm² of fetch
       queue, decode registers, merger and predecode.
     - high
     - The fetch queue and decode registers are bit-sliced along the south band from about x 90 to 225, each decode
       pin below its slice. This fix is withdrawn by R1-1.
     - Global placement in CI, with the density of the centre bins.
   * - DR-11
     - The size figures gave 1,100 cells per queue entry and 4,400 cells between depths 8 and 16, which disagree.
     - medium
     - ``FQ_DEPTH`` is set within 8 to 16 at the first synthesis to come nearest 50,000, and otherwise the planned
       size follows the measured one, with no logic added. Run S1 measured 722 cells and 153 µm² an entry and 45,633
       cells at depth 16, so the depth is 16 and the planned size is about 45,600 cells.
     - First synthesis, runs S1a and S1b at depths 8 and 16.
   * - DR-12
     - Sign-off adds the requirement's macro estimates to the clock energy in each macro's Liberty (about 2.15 mW at
       800 MHz), so it counts about 47 mW of macro power where the requirement counts 16.8 mW.
     - medium
     - None to the limit, which is stricter than the requirement. The power grid is sized for the larger current.
     - ``signoff run --only power,ir`` on the first routed database, reading macro power and drop.
   * - DR-13
     - Two bank groups of 45.44 µm from x 45 overlap the centre column by 0.88 µm.
     - low
     - Each bank group is 45.4 µm wide from x 44, and the centre column starts at x 135.
     - The floorplan stage's placement check, and sign-off's macro check.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV2-1
     - A pair misses and waits for its fill. Invalidate-all then discards the fill, so no valid tag is ever written,
       and a pair that replays only when its line is written waits for ever while the back end waits for its
       instructions. An MBIST start that discards the fill leaves the pair in the same state.
     - high
     - Pairs that have not reached the merge stage, the waiting pair among them, are squashed. When the sweep ends,
       fetch restarts from the oldest of them, which misses and requests its line again. The MBIST drain does the
       same. Groups already merged or queued are delivered.
     - Bench runs ``+test=apb`` (invalidate-all while a pair waits on a fill) and ``+test=jtag`` (MBIST start two
       cycles after a request), both under traffic, and the fill pipeline model.
   * - RV2-2
     - The table's index and 15-bit partial tag alias, so a hit can predict a pair that does not follow the group
       before it. The plan did not say which PCs the back end checks, so a wrong sequential continuation could be
       executed.
     - high
     - The back end checks ``dec_pc`` of every group, and ``dec_target_pc`` at the split, against the actual next PC,
       branch or not, and redirects on any difference. An alias then costs one redirect.
     - Bench run ``+test=random``, with aliasing entries trained through the update port, and ``+test=loop``, with a
       back-end model that applies the rule.
   * - RV2-3
     - The macros are black boxes to scan and read X in simulation, so capture cannot observe the address, steering
       and write logic before them, and the flip-flops after them capture X.
     - medium
     - Each wrapper has a bypass register that captures the macro's own write data folded with its address, ``ce``
       and ``we``, all taken after the MBIST select, and drives the read data in test mode. Its clock gate opens on
       every access and always in test mode, so the register is clocked and timed in every mode.
     - Capture-mode timing after placement (run P4). Open, because the stuck-at coverage of this logic is not
       measured. No installed tool and no Debian package measures it. The served PyPI package fault-dft (Fault 0.9.4)
       grades random patterns by fault simulation in Icarus Verilog. It reached 82.8% on one data-macro wrapper
       alone (909 cells, 470 s on eight cores, run B1) but cannot take the whole netlist in a run's time.
   * - RV2-4
     - A one-ahead entry and a two-ahead entry of the same block shared one row, so training one evicted the other,
       and a loop entered by a redirect kept mispredicting.
     - medium
     - The kind is XORed into bit 7 of the index, and a hit needs the kind looked for.
     - Bench run ``+test=redirect``, with both kinds trained for one start PC.
   * - RV2-5
     - Pair 0 had no exit slot or taken flag for B, so a taken branch in B was never predicted after a redirect and
       cost a second redirect.
     - medium
     - ``redir_b_exit`` and ``redir_b_taken`` describe B, whether B is the taken target or the sequential block.
     - Bench run ``+test=redirect``.
   * - RV2-6
     - The DR-3 fix gave a buffered update the next table cycle and used the sequential successor for that cycle's
       prediction. A trained loop then mispredicted once per update, and the predicted stream depended on update
       timing that the reference model cannot follow.
     - medium
     - The DR-3 fix is changed as in the next row.
     - Bench run ``+test=update``.
   * - DR-3
     - As in the first review. The first fix is withdrawn by RV2-6.
     - high
     - A buffered update is written in the first table cycle that no prediction needs, a stream hold or an idle
       unit. If none comes within 16 cycles, the stream holds for exactly one cycle to write it. No prediction is
       replaced.
     - Bench run ``+test=update`` with ``upd_valid`` held high on the workload. Every update is written within 17
       cycles, the stream equals the model's and at most one cycle is lost per update. Single updates in the same
       stream see ``upd_ready`` high again exactly 17 edges after acceptance. Bench run ``+test=workload`` keeps
       1000 groups per 1000 cycles.
   * - RV2-7
     - The fill buffer as a fifth crossbar source adds 2 x 512 bits of crossbar in the most congested band, to save
       only the few cycles of a write burst per miss against an L2 latency of tens of cycles.
     - low
     - Dropped. The fill buffer feeds only the data macros, and a waiting pair replays from the tag stage after its
       fill has written the cache.
     - Bench run ``+test=refill``.
   * - RV2-8
     - Found by the bench on the review's 12-instruction loop. The trained loop settles into three pairs, two of
       which start in block X (at X0 and X4) and need different predictions, so a table keyed by the A block alone
       keeps evicting one of them.
     - high
     - The key is the indexing pair's start PC: the start slot is XORed into the index and stored in the row, and
       ``upd_index_pc`` is widened to ``[43:2]``.
     - Bench run ``+test=loop`` (no redirect in the trained second half of 200 iterations).
   * - R1-1
     - Found by run R1. Over the macro columns only M6 runs along the strip, and about 2,550 nets crossed the centre
       column where global route fits about 2,100. The placer had drawn the bypass and crossbar registers to the
       fill unit at the west end, so the eastern read data crossed the strip twice, and the groups ran back from the
       queue to decode pins below the middle.
     - high
     - The fetch queue, merger register and decode output registers take the east region, with the decode pins on
       the south edge below them. The bank-group bypass registers, crossbar port registers and merger register are
       anchored through global placement, single-group input logic is moved into its channel, each bypass register
       folds its macro's own inputs, and the M6 straps keep the M7 pitch.
     - Study P5: the worst crossing falls to 2,184 nets and the overflow of the placed design's global route from
       7,636 to 261. Run R2 global route: overflow 553.

Floorplan review: running read buses
====================================

The floorplan change for the running read buses (rows R9-1 and RV3-1 to RV3-13) was checked against the
requirements before its full run, on the RTL of the change, its synthesis and trial P6a's placement and global route,
by one reviewer with no part in the change. Rows RV3-1, RV3-2, RV3-3 and RV3-8 were fixed in the trials that followed
(P6b and P6c); the others stand as written. The full run of the change (R10) had not ended when this section was
written, so "Covered by" names trials on the estimate session's global route unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9-1
     - Found by run R9. The central 4:1 multiplexer brought all 1,024 read bits to the band below the centre column
       and sent its 512 output bits back east to the merger, so the cuts at the centre carried the far groups' read
       data and the output twice over: 1,115 nets crossed the centre midline below y 30 µm, 2,355 crossed x 136 µm,
       and the global route overflowed by 966 before detailed routing.
     - high
     - Read crossbar as two running port buses, each group ORing its read data in its own channel, ending at port
       registers east of group 3 (Read crossbar; Cut-line budget).
     - Trials P6a to P6c (Cut-line budget); bench 17 of 17 on the new RTL.
   * - RV3-1
     - In P6a the bus gates of each stage were not in their group's channel: the placer spread them along the band,
       so the buses still ran through the band at every cut.
     - high
     - Each bit's read slice (bypass register, select loads, port-A gate) is held in its channel through global
       placement; port-B gates in the band below the channel.
     - Trial P6b: cut x 136 µm from 2,355 (R9) to 1,863 nets.
   * - RV3-2
     - The MBIST fail registers were not anchored and gathered in the band at the centre.
     - medium
     - Held in the channels, 37 µm above the macros' bottom edge.
     - Trial P6b.
   * - RV3-3
     - With the centre anchor of R9 removed and no merger anchor, the merger's registers spread west and pushed the
       fetch queue west, so the merged groups ran back along the band.
     - medium
     - The merger's 383 flip-flops held in a column east of the port registers (x 281 to 289 µm).
     - Trial P6b; the fetch queue's spread was not measured.
   * - RV3-4
     - The cut-line budget counted buses only; P6a's guides crossed the cuts with more nets than the budget table.
     - medium
     - Measured crossings added to the budget beside the bus count; the margin at the centre rests on the spread of
       the other logic.
     - Cut-line budget, P6b row. Open: no placement rule bounds that spread.
   * - RV3-5
     - The channel mouths carry 164 to 291 nets in P6a's guides, not the 60 that the budget first gave.
     - low
     - Budget text corrected; 28% to 49% of a mouth's tracks.
     - Cut-line budget. Not remeasured on P6c.
   * - RV3-6
     - Port A's bits at their read pins' heights fill M6 over the lower 37 µm of the macros while M6 above stays
       unused (P6a: M6 392 of its 435 overflow).
     - high
     - Read slices spread over the whole macro height; port B in the band.
     - Trials P6b (M6 317 of 401) and P6c (M6 184 of 215), 5 congestion iterations.
   * - RV3-7
     - Hold exposure: the read slices far from their leaf buffers needed 7,035 hold buffers in P6a's tree stage
       (R9: 4,901).
     - medium
     - None in the floorplan; the tree groups leaves by region, and the ECO repairs hold on extracted parasitics.
     - P6c tree stage: 5,584 hold buffers. Open until a full run measures hold after the ECO.
   * - RV3-8
     - The row search for an anchor site could overlap the end caps and had no bound.
     - low
     - Anchors keep 0.3 µm from the end caps, and the search is bounded with a width check.
     - Trials P6b and P6c placed every anchor legally.
   * - RV3-9
     - The bus stages are mostly SLVT cells after synthesis (share 7.5% of all cells, R9 3.9%).
     - low
     - None: within the 28% limit.
     - Synthesis of the change. Not yet measured on a final netlist.
   * - RV3-10
     - Read path timing: from group 0's macro clock through four stages and about 210 µm to the port registers.
     - low
     - None needed.
     - Estimate +555 ps at the slow corner on P6a's placement.
   * - RV3-11
     - Function: the running buses must give the same read data as the multiplexer for every select.
     - high
     - None needed.
     - A bounded equivalence check of the old and new crossbar modules passed; bench 17 of 17. Not a full proof.
   * - RV3-12
     - Pins: the change must move no port.
     - low
     - None needed.
     - Pin places unchanged against R9's floorplan (north 234 pins).
   * - RV3-13
     - The bank-conflict check must still reach every group's address pins in one cycle, and the next-pair loop must
       keep its timing; both paths start in the centre column, which the change does not move.
     - medium
     - None needed.
     - Setup on P6c's tree stage +41.5 ps (estimate); on the global route of the full run not yet read.

Floorplan review: run R11's route
---------------------------------

Run R11's detailed route converged on four markers that no pass removed. Each lies at the foot of a stacked macro in
the centre column, where the lowest read pin of the upper macro (48 nm above its edge on M4) meets the M4 obstruction
of the macro abutting it below. The same run's global route showed the tree stage's own edits hanging leaf buffers on
distant trunk nets. The fixes below were taken through run R14. No second reader has checked them.

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11-1
     - Found by run R11. The centre column stacks the target-table macro and two tag macros with no gap, so the
       wires on ``rd_out[0]`` of the upper macros break M4 spacing to the lower macro's obstruction (4 markers, one
       per stacked pair, after every pass from pass 6 on).
     - high
     - Stacked macros keep a gap of 0.192 µm (four M4 tracks). The tag macros move down by 0.192 and 0.384 µm; the
       column stays within the frozen outline, and no pin moves.
     - Runs R14a and R14: the detailed route converged without a marker (R11: 4).
   * - R11-2
     - Found by run R11. The tree stage hangs port-register leaf buffers and the part copies of split leaves on
       trunk nets chosen by arrival alone, up to 120 µm away. ``clknet_4_4_0`` then had 19 loads from x 4 to
       161 µm, and its far leaf buffer saw 859 ps of slew at the fast corner on the global route (hold -173.6 ps).
     - high
     - Trial C2's tree stage (trunk buffers at the centre of their loads, every edit within 50 µm) is in the flow
       since a012f22. In run R12 it gave 4,310 hold buffers, but the 30-iteration global route still detoured the
       45 µm trunk net ``clknet_0_clock_root10521_regs`` to 104.8 ps of wire at SS (12.9 ps on the placement
       estimate), and the skew behind it took 7,430 hold buffers in the route stage.
     - Both global routes of the route stage are resistance-aware since 92245e8 (trial T7: the trunk net at 5.9 ps
       of wire). Runs R13 and R14a: final global route without overflow, -19.1 ps setup and -8.9 ps hold. Run R14,
       with the port-register fix of trial T8: -4.6 ps and -2.5 ps.
