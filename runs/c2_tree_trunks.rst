C2: tree trunks near their loads
================================

Run C2 repeated the tree stage of R11 with the changed ``flow/cts.tcl`` of commit 23b42b7. It read a copy of R11's
``stitch.odb`` and ``chains.txt`` and ran ``openroad flow/cts.tcl`` on 4 threads in a build folder of its own. A
global route of each tree database with 5 congestion iterations, as in ``flow/grt_estimate.tcl``, then gave the
timing from the guides in a session of its own. The same measure was taken on R11's ``cts.odb``. The SRAM views are
typical only, so every figure is an estimate.

Cause
-----

R11's global route read -110.5 ps of setup and -173.6 ps of hold after the route stage's repairs. The worst hold
path ran through ``clknet_4_4_0_clock_root10523_regs``, whose driver stood at (108.6, 99.6) um in the channel of
bank group 1 while its 19 loads reached from x 4 to x 161 um. The route guides gave the net about 470 um of M5 to M7
wire and 135 fF, with 859 ps of slew at the far leaf buffer. The tree builder had already set the net this way. Its
level buffers for the west half of the strip all sat between x 108 and x 119 um, and the level-4 buffer for the
leaves at x 4 to 37 um was 100 to 140 um from them. The stage's own edits then added more distant loads. The port
step could move a group of port registers to any inner net within 120 um, and the part copies of split leaves stayed
on their parent's input net wherever its driver was. In R11 three register-tree nets had a load more than 120 um
from their driver, the widest 166.8 um (``clknet_4_9_0``).

Fix
---

After the leaves and the macro copies are placed, every buffer of the register tree and of each gated tree that
drives buffers is moved to the centre of its loads, and a buffer with a single load goes midway between its driver
and that load. A load that is still more than 50 um from its driver moves to the nearest driver of the same level
within 50 um. A register net whose loads still lie farther than 50 um is cut across the middle of its longer side,
and the far half moves to a copy of its buffer on the same input, so no branch gains a level. The port step only
moves a group to a net whose driver lies within 50 um of it. The builder's dummy loads now move with their driver.

The reach of 50 um comes from the wire delay that the stage measures on its own tree, 0.50 ps per um in R11 at the
slow corner: 50 um of tree wire is then 25 ps, the target to which the port step balances the port registers.

A first version without the split left ``clknet_1_1_1`` with loads 104 um from its driver and read -85.9 ps of hold
on the global route. Two tries that inserted a new buffer for each half of a wide net added a level to the whole
register tree and took the hold buffers to 4,647 and 4,885. The copy of the driver keeps the depth and gave the figures below.

Results
-------

From the tree stage's log of C2::

    cts: 135 trunk buffers set near their loads, 33 loads moved to a nearer driver, 6 nets split, 193 loads still more than 50 um from their driver
    cts: 1312 port registers on the clk tree, 21 groups moved, 15 leaf buffers added
    cts: port registers at the slow corner, mean 374.0 ps, worst -29.6 ps (u_front.u_update_port.update_data\[117\]$_DFFE_PP_), 49 more than 25 ps off
    cts: port registers at the fast corner, mean 228.8 ps, worst -24.6 ps (u_front.u_update_port.update_data\[117\]$_DFFE_PP_), 0 more than 25 ps off
    worst slack max 45.70
    worst slack min -264.23
    [INFO RSZ-0046] Found 1678 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3510 hold buffers.

The spread is the greatest distance from a register-tree net's driver to one of its loads, from the tree database.
The global route has 5 congestion iterations and precedes any repair. Latency is the arrival at the inputs of the
``clk`` leaf buffers, with derates.

=================================================  ==============  ==============
measure                                            R11             C2
=================================================  ==============  ==============
tree stage: hold before repair (ps)                -259.2          -264.2
tree stage: endpoints failing hold                 2,919           1,678
tree stage: hold buffers inserted                  5,767           3,510
tree stage: worst port register, SS (ps)           -55.7           -29.6
tree stage: worst port register, FF (ps)           -42.7           -24.6
tree stage: setup before repair (ps)               41.5            45.7
tree stage: setup after repair, ``clk`` (ps)       41.5            45.7
tree stage: setup after repair, path delay (ps)    48.4            10.7
cell area after the tree stage (um2)               8,618           8,441
register-tree nets with a load over 60 um          16              4
register-tree nets with a load over 80 um          14              2
widest register-tree net (um)                      166.8           101.8
global route: setup, ``clk`` group (ps)            20.0            14.7
global route: setup, path delay group (ps)         119.3           -31.6
global route: worst hold (ps)                      -36.1           -48.4
global route: leaf latency at SS (ps)              366.5 to 523.5  379.5 to 506.6
global route: leaf latency at FF (ps)              201.8 to 324.7  204.1 to 290.4
global route: worst slew at a leaf buffer (ps)     418             149
global route: overflow                             223             344
=================================================  ==============  ==============

The worst hold before repair is the same kind of path in both runs. It is the shift-mode check from ``u_apb.req``
on ``pclk`` to ``u_apb.u_req_sync.sync_stage1`` on ``clk``, which the stage times with both clocks in phase, so it
follows the insertion delay of ``clk`` at the APB registers and not the spread of the tree. The widest register
net of C2 is ``clknet_1_1_0``, the top fork of the east half, whose two loads are 101.8 um apart. The east half
spans 175 um, and the builder's depth leaves no level to bridge it within 50 um.

On the global route the worst leaf slew of R11 was ``clkbuf_leaf_18`` on ``clknet_4_4_0`` (418 ps). In C2 the eight
worst, 138 to 149 ps, are all on the gated tree of fetch-queue entry 14. The worst slack of C2's global route
for hold is -48.4 ps, and its worst hold path at the fast corner is a scan link from a fetch-queue flop on a gated
leaf to ``u_front.u_fill.row_lo[13]`` on a register leaf::

    clkbuf_leaf_15_u_back.u_fetch_queue.gen_entry[8].entry_clock_part1/Y   243.1 (launch)
    clkbuf_leaf_118_clock_root10523_regs/Y                                 305.8 (capture)
    -41.6   slack (VIOLATED)

The setup figure of C2's global route is a ``set_max_delay`` path from ``u_apb.hold_index[0]`` to
``u_apb.u_core_regs.misses[22]``, which carries 27 of the tree stage's hold buffers for the shift-mode check. The
``clk`` group itself read 14.7 ps.

Not checked
-----------

The route stage did not run on C2's tree, so neither its repairs nor its global route with 30 congestion iterations,
on which R11 read -110.5 and -173.6 ps, were repeated. No detailed route, ECO or sign-off was run. The overflow of
the 5-iteration global route rose from 223 to 344, almost all on M6 (316), and whether the route stage clears it was
not tried. The gated trees of the fetch queue keep nets of 80 to 118 um between each clock gate, placed at x 295 to
305 um, and its first buffer, since the gates stay where placement put them.

Outcome
-------

On the five-iteration global route C2 is not better than R11's tree: hold -48.4 against -36.1 ps, overflow 344
against 223, and setup in the ``clk`` group +14.7 against +20.0 ps, although the tree stage itself needs 2,257 fewer
hold buffers and its worst port register and leaf slew improve. The change of commit 23b42b7 is therefore kept out of
``flow/cts.tcl`` until it is judged on the route stage's 30-iteration global route and the extracted route, where R11
read -173.6 and -117.5 ps of hold; it stays in the history for that trial.
