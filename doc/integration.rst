=========================
Cheyenne-IFU integration
=========================

Cheyenne-IFU is placed once per core, in the strip between the branch predictor to the north and decode to the
south. It is one flat hard block named ``ifu`` with a die of 351.648 by 117.180 µm, fixed at RTL freeze, and a core
inset by 2.16 µm on all sides. The redirect and update ports face the predictor, the decode port faces decode,
the refill channel leaves from the west end, and APB, JTAG and scan are on the east end. The ports, registers, TAP
instructions and the outcome of requests that meet are specified in the Interface document.

The figures below come from run R14, a ``make signoff`` from a clean clone whose ECO and final stage ran from
commit 4690129, and were not measured again on later runs. The views that the release hands over come from run R16
(commit bb24895), whose tree stage also moves the registers that the tree builder hung on a branch net to a leaf,
whose route stage adds two rounds of slew repair, and whose floorplan, pins, grid and ECO are R14's. R16's sign-off figures for the items below are: power 67.05 mW at TT on the workload; static drop
1.84% (12.9 mV) on VDD and 1.98% (13.9 mV) on VSS; setup +6.5 ps in func and +13.5 ps in capture at SS; hold +1.5 ps
at FF; the 947 ``clk`` port registers within 35.7 ps of the mean arrival of 408.5 ps at SS; the same 16 chains of
710 or 711 scan flip-flops with 2 lockup latches. Neither run is signed off, and the items still open are listed in
``signoff/pending``. The SRAM macros have typical-only views, so all timing, power and drop figures here rest on them
and are estimates.

Pins
====

Each signal pin is a rectangle of its layer's minimum width, 0.4 µm deep, on a routing track at the die edge.
Along each edge the pins alternate between two layers, M5 and M7 on the north and south edges and M4 and M6 on the
west and east edges. Positions are measured from the die origin at the lower left corner, x along the north and
south edges and y along the west and east edges.

.. list-table:: Pins in R14's final database
   :header-rows: 1
   :widths: 10 34 8 12 36

   * - Edge
     - Interface
     - Pins
     - Layers
     - Position (µm)
   * - North
     - Redirect
     - 94
     - M5, M7
     - x 90.636 to 155.536
   * - North
     - ``clk`` and ``rst_n``
     - 2
     - M5
     - x 157.500 and 159.516
   * - North
     - Update
     - 138
     - M5, M7
     - x 161.532 to 226.448
   * - South
     - Decode
     - 383
     - M5, M7
     - x 273.804 to 347.536
   * - West
     - Refill request and response
     - 301
     - M4, M6
     - y 3.180 to 114.012
   * - East
     - APB, with ``pclk`` at y 114.012 and ``presetn`` at 113.104
     - 83
     - M4, M6
     - y 39.516 to 114.012
   * - East
     - JTAG, with ``tck`` at y 38.608 and ``trst_n`` at 37.692
     - 6
     - M4, M6
     - y 34.044 to 38.608
   * - East
     - Test, with ``test_mode`` at y 33.168 and ``scan_en`` at 32.268
     - 34
     - M4, M6
     - y 3.180 to 33.168

Within an interface the ports follow one another in name order, so each bus occupies one contiguous run of pins.
The decode edge is the densest, with a pin every 0.193 µm. Its west part carries slots 0 to 3 with their predecode
bits and ``dec_pc`` (x 273.8 to 308.7 µm), the middle carries ``dec_valid``, ``dec_ready``, ``dec_count``,
``dec_split`` and ``dec_taken`` (x 309.2 to 312.2 µm), and the east part carries slots 4 to 7 and
``dec_target_pc`` (x 312.6 to 347.5 µm). The refill channel runs up the west edge from ``refill_req_addr`` at the
bottom through ``refill_rsp_data`` to ``refill_rst_n`` at the top. The east edge runs down from the APB clock and
reset through the APB buses, JTAG and the test pins to ``scan_out`` at the bottom.

The table is printed from a routed database by ``scripts/pin_edges.tcl``, here R14's final database with
``CHECK_DB=build/flow/final.odb openroad -exit -no_splash scripts/pin_edges.tcl``. Every count, layer and span is
the same as in R11b, and so are the single pins and buses that the script prints. The positions of each slot
within the decode buses were read from the PINS section of R14's final DEF: slot *n* of ``dec_instr`` and its four
``dec_predecode`` bits follow one another, slots 0 to 3 from x 273.804 to 300.752 µm and slots 4 to 7 from x
312.636 to 339.600 µm.

Signals inside the unit use M1 to M7, and M8 and M9 carry only the unit's power mesh. R14's abstract closes M1 to
M7 over the whole die and obstructs M8 only over the unit's 31 straps, so chip wiring passes around the unit on M1 to
M7 and may cross it on M8 between the straps. On M9 the abstract holds only the bump pins and not the straps between
them, so the chip must keep its own M9 wiring off the unit.

Clocks
======

.. list-table:: Clocks, with the mean arrival at the unit's registers in R14 (estimate)
   :header-rows: 1
   :widths: 10 12 48 30

   * - Clock
     - Frequency
     - Source
     - Mean arrival at SS, TT, FF (ps)
   * - ``clk``
     - 800 MHz
     - The 3.2 GHz memory data clock divided by four in the chip's clock generator
     - 410.1, 306.7, 249.5
   * - ``pclk``
     - 100 MHz
     - The chip's APB clock
     - 80.6, 58.8, 46.7
   * - ``tck``
     - 50 MHz
     - TCK of the chip's JTAG chain
     - 235.4, 183.5, 155.1

``pclk`` and ``tck`` are asynchronous to ``clk`` and to each other. Inside the unit ``clk`` meets ``pclk`` only in
the APB request and acknowledge handshake and the handshake of the core reset flag, and meets ``tck`` only in the
MBIST start level and the MBIST status, whose ``done`` also returns to ``clk``. Each of these crosses through a two-flop synchronizer or is held stable
behind one, so the constraints bound the crossings at 1.25 ns with no hold check and the chip may give the three
clocks any phase. The frequencies above are the highest that the constraints time. ``pclk`` and ``tck`` may run at
any lower frequency, in any phase, and ``clk`` runs at 800 MHz except in scan shift.

The unit receives ``clk`` as an ordinary clock port and has no port on the 3.2 GHz clock. A neighbour that runs on
the 3.2 GHz clock must launch and capture its side of a ``clk`` interface in the phase of ``clk``, either with
registers on ``clk`` itself or with registers on the fast clock enabled once per ``clk`` cycle in phase with its
rising edge, so that each transfer lasts one whole ``clk`` cycle.

The mean arrival of a clock is the average latency of its registers' active edges, midway between early and late, as
it was measured on R14's final database in the func mode, with R14's SPEF and one OpenROAD session for each corner.
The TT figures use the PDK's TT Liberty with the same extraction, since both SPEF files hold one extraction, and
they agree with R14's sign-off. The unit's clock tree inserts 319 to 432 ps on ``clk`` at SS and 195 to 274 ps at
FF in R14, as its Liberty views state for a rising edge (estimates). The port budgets below
count from the mean arrival in the table, so the chip's tree must clock the neighbours' port registers at that
arrival, or take the difference out of its budget.

In scan shift the tester drives ``clk`` and ``pclk`` in phase from one 100 MHz clock, because the chains pass
between the two domains through lockup latches and the shift constraints time them as one clock. The chip's clock
generator must therefore put one test clock on both ports during shift. In capture and MBIST ``clk`` runs at
800 MHz and ``pclk`` at 100 MHz, and ``tck`` runs at up to 50 MHz in all modes.

Port budgets
============

A budget is the part of the cycle that the chip may use outside the unit. For an input it runs from the neighbour's
clock edge to the unit's pin, and for an output from the unit's pin to the neighbour's capture, including its setup.
The budgets are set per port in the Interface document under Ports, and the constraints apply them with a maximum
delay of the budget and a minimum of zero, counted from the mean clock arrival above. Inputs are driven in the
constraints by a BUFx4_ASAP7_75t_L, and all ports carry a 5 fF load. In R14 every port has a buffer at the pin, as its sign-off found.
The ports that are not registered on the unit's side are listed at the head of the Interface document. The one that
matters most to the chip is ``dec_ready``, which drives the decode output register, the fetch queue's read pointer
and bypass select and its entry clock gates directly.

.. list-table:: Budgets and the unit's remaining margin in R14 (estimate)
   :header-rows: 1
   :widths: 14 8 16 31 31

   * - Interface
     - Clock
     - Budget, in and out
     - Setup margin at SS, in and out (ps)
     - Hold margin at FF, in and out (ps)
   * - Redirect
     - ``clk``
     - 600 ps, 600 ps
     - 160.7, 374.6
     - 10.7, 81.9
   * - Update
     - ``clk``
     - 600 ps, 600 ps
     - 144.5, 313.7
     - 13.9, 114.2
   * - Decode
     - ``clk``
     - 500 ps, 500 ps
     - 79.3, 191.0
     - 22.6, 35.5
   * - Refill
     - ``clk``
     - 550 ps, 450 ps
     - 341.2, 477.2
     - 13.6, 43.5
   * - APB
     - ``pclk``
     - 4 ns, 4 ns
     - 5,434.3, 5,785.6
     - 8.0, 43.5
   * - JTAG
     - ``tck``
     - 8 ns, 8 ns
     - 11,564.9, 1,568.1
     - 97.9, 10,175.3
   * - Scan, in shift
     - ``clk``
     - 4 ns, 4 ns
     - 1,768.3, 1,768.3
     - 17.6, 63.4

Each margin is the worst slack of all paths from or to the interface's ports. It was read from R14's final
database in one OpenROAD session for each mode and corner, with the PDK's Liberty files, R14's SPEF and the project's constraints for the mode, the functional rows in the func mode and the scan row in the
shift mode. The figures agree with sign-off's endpoint report wherever that report lists a port path. A path from
``scan_en`` to ``scan_out`` counts on both sides of the scan row. Hold margins on the functional interfaces are
smaller at FF than at SS.

The thinnest setup margins are on ``dec_ready`` (79.3 ps), whose path ends at the fetch queue's entry clock gates,
on ``upd_valid`` (144.5 ps) and on ``redir_valid`` (160.7 ps), which enable the redirect and update port registers.
A neighbour that uses more than its budget on these ports takes the time from the unit's side of the cycle.

Every hold margin in R14 is positive, in both modes and at both corners, so no neighbour needs extra hold on the
unit's inputs. The smallest are on ``apb_pwdata`` (8.0 ps at FF) and on ``redir_target`` (10.7 ps at FF).

The reset inputs ``rst_n``, ``presetn`` and ``trst_n`` have no budget. The constraints bound each of them at
1.25 ns from its pin with no hold check. At SS, R14 leaves at least 941 ps of that bound unused in the func mode
(on ``trst_n``), and 399 ps in shift, where ``test_mode`` takes ``rst_n`` straight to the flip-flops.

The duties of the back end and the main predictor toward the unit, checking each group and training the target
table, are given in the Interface document under Decode groups and Update port.

Resets
======

Each clock domain has a reset of its own, and the three are independent, with no order required between them at
power-up or later. ``rst_n`` and ``presetn`` are asserted asynchronously and released through a two-flop
synchronizer in their domain. Their flip-flops reset synchronously, because the PDK's scan flip-flops have no
asynchronous reset, so the domain's clock must run while its reset is asserted. ``trst_n`` clears the TAP directly
and needs no ``tck``. The ports' behaviour in each case is given in the Interface document under Requests that meet
(Core reset alone, APB reset alone and TAP reset alone). What the chip must provide is described below.

Core reset alone
   ``clk`` must give at least one rising edge while ``rst_n`` is low. The testbench's shortest pulse is one cycle.
   ``refill_rst_n`` resets the L2's end of the refill channel and must be wired to it, because the L2's reset
   alone would leave it holding credits that the unit has dropped. The L2 must return its two credits after
   ``refill_rst_n`` rises, which happens at the third ``clk`` edge after release. The unit then clears its tags and
   target table for 256 cycles, raises ``redir_ready`` and ``upd_ready`` and waits. It does not start fetching by
   itself after a reset, so the back end must send a redirect to the restart address. APB and TAP keep running. A
   core-register access by APB completes with ``apb_pslverr`` while the core is in reset, so software on APB must
   retry it. If ``MBIST_CTRL`` was left at 1 by the test controller, a new MBIST run begins after the sweep, so the
   start level must be cleared before functional use.

APB reset alone
   ``pclk`` must run while ``presetn`` is low. The testbench asserts it for four ``pclk`` cycles. No APB access
   completes during the reset, and fetch and the TAP are not affected. A core-register write that was in flight
   when ``presetn`` fell still takes effect in the core, but its completion is lost, so the APB master must not
   count on its answer.

TAP reset alone
   ``trst_n`` must be asserted at power-up, or TMS held at 1 for five ``tck`` cycles, so that the TAP starts in
   Test-Logic-Reset with ``MBIST_CTRL`` cleared. A TAP reset with MBIST idle does not disturb fetch. During an MBIST
   run it ends the run, the unit clears its tags and target table for 256 cycles and fetch resumes. The first
   ``tck`` rising edge after release already acts on ``jtag_tms``.

Power
=====

The unit has one supply pair, VDD at 0.7 V nominal and VSS, with no power gating and no retention. Power arrives from
bumps on a 50 µm pitch, VDD and VSS in a checkerboard, onto the unit's mesh of 2 µm straps on M8 and M9. The mesh
runs as VDD and VSS pairs every 7.14 µm with one pair centred on each bump row and column, and the M7 straps, the
M5 and M6 grid and the M1 and M2 rails lie below it. Each bump is a pin of its net, a 2 µm wide box on that net's
M9 strap of the pair under the bump, 1.6 µm beside the bump centre, 16 µm long and cut at the core edge. The bump
pins of R14's final database, as ``scripts/pin_edges.tcl`` prints them, lie on the centres below.

.. list-table:: Bump centres from the die origin
   :header-rows: 1
   :stub-columns: 1
   :widths: 16 12 12 12 12 12 12 12

   * - y, x (µm)
     - 25.82
     - 75.82
     - 125.82
     - 175.82
     - 225.82
     - 275.82
     - 325.82
   * - 108.59
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 58.59
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 8.59
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The grid of bumps is centred on the die centre (175.824, 58.59 µm), with 11 VDD and 10 VSS bumps. The unit must be
placed so that the chip's bump array lands on these points with the same polarity. If it cannot be, the chip's
grid has to carry the current to the unit's bump pins, and its drop then adds to the unit's as described below.

.. list-table:: Power and static drop in R14 (estimate)
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - At the workload
     - At 1.25 times the workload
   * - Power, TT, sustained workload
     - 67.0 mW
     - 83.7 mW
   * - Current at 0.7 V
     - 96 mA
     - 120 mA
   * - Mean current per VDD bump, per VSS bump
     - 8.7 mA, 9.6 mA
     - 10.9 mA, 12.0 mA
   * - Worst static drop on VDD
     - 1.84% (12.9 mV)
     - 2.30% (16.1 mV)
   * - Worst static drop on VSS
     - 2.02% (14.2 mV)
     - 2.53% (17.7 mV)
   * - Limit per rail
     - 2.4% (16.8 mV)
     - 3% (21 mV)

The power is R14's sign-off figure for the sustained dual-port fetch workload of the testbench (4,664 ns, decode
always ready) at the typical corner, with 1.9 mW of leakage. Sign-off counts each macro's clock energy from its
Liberty on top of the requirement's estimate of 1.5 mW for each 256x128 macro and 0.8 mW for each smaller one, so
49.1 mW of the total is macro power where the requirement counts 16.8 mW. The grid is sized for the larger figure.
The drop was solved by R14's sign-off with ideal sources at the bump pins. Static drop is linear in current, so the
limit of 3% at 1.25 times the workload power is 2.4% at the workload power, and the column at 1.25 times is scaled
from the measured one. The per-bump currents are the total divided by the bump count and not a solved distribution.

The drop figures start at the bump pins. Everything above them (the bumps, the package and any grid of the chip
between the bumps and the unit) is outside these figures. In a hierarchy the drops of the levels add, so the limit
of 3% per rail has to be shared out between the levels. R14's sign-off held the unit to the whole 3% as a flat
block fed directly by its bumps. At 1.25 times the workload power it uses 2.30% on VDD and 2.53% on VSS, which
leaves 0.70% (4.9 mV) on VDD and 0.47% (3.3 mV) on VSS for any level above it. A chip that places a further
level between the bumps and the unit must therefore agree a split of the limit that leaves the unit at least 2.30%
on VDD and 2.53% on VSS, or the unit's grid has to be strengthened.

Test
====

.. list-table:: Test pins and clocks in each mode
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - Pin or clock
     - func
     - shift
     - capture
     - mbist
   * - ``test_mode``
     - 0
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 0
     - 1, timed as an input
     - 0
     - 0
   * - ``scan_in[15:0]``
     - 0
     - chain data
     - 0
     - 0
   * - ``scan_out[15:0]``
     - low
     - chain data
     - low
     - low
   * - ``clk``
     - 1.25 ns
     - 10 ns, in phase with ``pclk``
     - 1.25 ns
     - 1.25 ns
   * - ``pclk``
     - 10 ns
     - 10 ns, in phase with ``clk``
     - 10 ns
     - 10 ns
   * - ``tck``
     - 20 ns
     - 20 ns
     - 20 ns
     - 20 ns

``test_mode`` is static and must be tied low by the chip outside test. It bypasses the reset synchronizers, forces
every clock gate open and makes each macro wrapper read from its scan bypass register. The constraints hold
``scan_in`` at 0 outside shift, so the chip must drive it low there. ``scan_out`` is gated by ``scan_en`` and stays
low outside shift. MBIST has no pin. Its select is a register of the MBIST engine, which the mbist constraints hold
at 1.

Scan chains
-----------

Sixteen chains cover every flip-flop of the ``clk`` and ``pclk`` domains, except the first stages of the
synchronizers and the TAP's registers. In R14 twelve chains have 711 scan flip-flops and four have 710, with
two lockup latches where chain 15 passes between ``clk`` and ``pclk``, as its chain file states. A full load or
unload therefore takes 711 shift cycles, or 7.11 µs at 100 MHz. All scan flip-flops drive their scan output from QN,
so a chain with an odd number of flip-flops returns the inverse of the bit shifted in. The chain file handed off
with the netlist lists each chain's ports, length, lockups and parity and its cells in order from ``scan_in`` to
``scan_out``.

A chain test runs with ``test_mode`` at 1, ``rst_n`` and ``presetn`` at 1 (they act directly in test mode),
``trst_n`` at 0 and the functional inputs at rest. ``scan_en`` is raised and the chains are shifted on the common
100 MHz clock. For capture, ``scan_en`` is lowered and ``clk`` gives its two capture pulses at 800 MHz. The macros
are black boxes to scan, and capture observes their inputs and controls the logic after their outputs through the
bypass registers. R14's scan shift simulation of the final netlist (zero delay, 903 shifts) passed on all 16
chains with these settings. Capture was timed by R14's sign-off in the capture mode, where setup is met by 7.4 ps at SS and hold by
4.1 ps at FF (estimates), and it was not simulated. No test patterns were generated and no fault
coverage was measured, because the installed tools include no ATPG.

MBIST
-----

MBIST is run through the TAP with the core out of reset, ``test_mode`` and ``scan_en`` at 0 and ``clk`` at
800 MHz. The test controller shifts 1 into ``MBIST_CTRL``, polls ``MBIST_STATUS`` until ``done`` is set, reads the
14 fail bits and shifts 0 into ``MBIST_CTRL``. The instruction codes, the fail-bit map and the sequence are given in
the Interface document under TAP and MBIST. On a start the unit stops fetching and waits until every outstanding
refill has returned both beats, so the L2 must go on answering requests during that time. The run itself takes
2,560 ``clk`` cycles (3.2 µs), and after the start level falls the unit clears its tags and target table for 256
cycles and resumes fetch with an empty cache. While MBIST waits for or owns the macros, ``redir_ready``,
``upd_ready`` and ``dec_valid`` are low. In R14, sign-off's gate-level simulation of the final
netlist passed every test, and the project's own MBIST simulation of that netlist passed, once clean and once with a
stuck bit in a macro of each type. In the mbist mode setup is met by 25.4 ps at SS and hold by 4.1 ps at FF
(estimates).

Hand-off views
==============

``make views`` writes the hand-off views from the final routed database of one run into ``build/views/``, and
``make signoff`` calls it. The GDS is a copy of the stream that the final stage writes. Every other view is written
by OpenROAD from the final database, in a session of its own for the abstract, for the two netlists together, for
the chain file, for the parasitics and the timing model of each corner and for the constraints of each mode. Each
view is then read back by a tool that uses it. The sessions run four at a time (``VIEW_JOBS``). A view that fails
its read-back is deleted and make stops. The log and summary lines of every read-back are kept in
``build/views/read/``. R14's views were made in this way by its ``make signoff``, and every read-back passed.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - File
     - Contents
     - Read back by
   * - ``ifu.gds``
     - Layout with filler cells, as streamed by the final stage. The PDK's fakeram macros have no layout, so they
       appear as empty cells of their own names.
     - KLayout: one top cell ``ifu``, a bounding box equal to the die of the final DEF (351.648 by 117.180 µm),
       shapes on M1 to M9 and V1 to V8, fillers placed, and no empty cell other than the macros.
   * - ``ifu.lef``
     - Abstract of the unit (see below).
     - OpenROAD, with the PDK's technology LEF and both timing models: the size of the die, every signal pin on
       M2 to M7 at the edge of its interface, VDD and VSS on M9 only, the obstructions below, and the same pins
       and directions as each timing model.
   * - ``ifu_slow.lib``, ``ifu_fast.lib``
     - Timing models at SS and FF (see below).
     - The same session as the abstract: a cell ``ifu`` with setup, hold and clock-to-output arcs.
   * - ``ifu.v``
     - Gate-level netlist of the final database, with scan and any ECO changes, without fillers and tap cells.
       R14's netlist holds the ECO's changes.
     - OpenROAD, linked with the PDK's views of one corner and then with that corner's SPEF file, once for each
       corner.
   * - ``ifu_physical.v``
     - Netlist with supply connections, fillers and tap cells included.
     - OpenROAD, linked against the LEF abstracts alone as a layout or LVS tool reads it: every supply pin of
       every cell on VDD or VSS.
   * - ``ifu_slow.spef``, ``ifu_fast.spef``
     - Extracted parasitics. The platform has one set of extraction rules, so both files hold the same extraction.
     - With ``ifu.v``: every net of the file must be found.
   * - ``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc``, ``mbist.sdc``
     - One flat file for each mode (see below).
     - OpenROAD, each against ``ifu.v``: the clocks ``clk``, ``pclk`` and ``tck``, and no object that is not
       found.
   * - ``ifu_chains.txt``
     - The 16 scan chains in the order that the clock-tree stage gave them, with each cell checked against the
       final database (see below).
     - OpenROAD, against ``ifu.v``: every chain traced from its ``scan_in`` to its ``scan_out`` port.

Every OpenROAD read-back fails on any warning of the command that reads the view. The one exception is the
linker's note that a filler, tap cell or macro has no timing view, and only for ``ifu_physical.v``. The read-backs
use OpenROAD and KLayout only, so a difference in the way another tool reads a view is not caught.

Abstract
--------

The pins come from OpenROAD's ``write_abstract_lef``, whose obstructions are replaced. The LEF closes M1 to M7 over
the whole block, since the unit's signal routing stops at M7. On M8 it obstructs only the unit's own power straps,
so the chip can pass its M8 between them. VDD and VSS are pins on the M9 pads at the bump sites and nowhere else,
and M9 has no obstruction, so the unit's M9 straps between the pads are not in the abstract. Signal pins are the
placed pin shapes on M4 to M7, redirect, update, ``clk`` and ``rst_n`` on the north edge, decode on the south edge,
refill on the west edge, and APB, JTAG, test and scan ports on the east edge.

Constraints
-----------

Each SDC view is made by sourcing the mode's constraints with the final database and the parasitics of both
corners loaded, recording every constraint command with its evaluated arguments, and writing the commands in their
order under the comment lines that head their group in the source. Every value is therefore resolved, every
exception keeps its reason as a comment, and the files source nothing. Port lists are written out in full, a whole
bus as ``name[*]``. Because the netlist holds the built clock tree, each file sets every clock propagated. Times
are in ps and capacitances in fF.

The port budgets count from the clock arrival at one register of each clock, named with ``-reference_pin``. It is
the register nearest the mean arrival of that clock, taken over both corners. Sign-off times one corner at a time
and picks that register for the corner alone, so its reference can differ from the file's by the skew between the
two registers.

Timing models
-------------

Each model is written by OpenROAD's ``write_timing_model`` in a session that holds one corner only, with the final
database, that corner's SPEF and the functional SDC view. Every input keeps the transition that the SDC's driving
cell (BUFx4_ASAP7_75t_L) gives it, but not that cell's delay, which the writer would otherwise add to every setup and
hold arc. The setup and hold arcs at the inputs and the clock-to-output arcs at the outputs count from the clock
pins, with the unit's clock tree inside them. Output arcs are tables over load. The writer gives VDD and VSS as
plain inputs, so they are rewritten as supply pins (``pg_pin``) at the corner's nominal voltage.

The models leave out the following, which the chip must take from the SDC views or add as margin:

* every mode but func, since ``test_mode``, ``scan_en`` and ``scan_in`` are held low;
* the on-chip variation derates (5%, and 10% on the macros), which the writer sets aside;
* the port budgets, which the writer also sets aside, so the chip checks its own paths against the arcs;
* the bounds between asynchronous clocks, which stay inside the unit, and the hold checks of the reset inputs,
  which have setup arcs only.

The macros' timing is typical-only and derated for the corners, so every arc that passes through a macro is an
estimate.

Scan chains
-----------

``ifu_chains.txt`` lists each chain from ``scan_in`` to ``scan_out`` in shift order. A line starting with ``#`` is a
comment. Names are the instance names of ``ifu.v``.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Line
     - Fields
     - Meaning
   * - ``chain``
     - INDEX SCAN_IN SCAN_OUT LENGTH LOCKUPS PARITY
     - Start of chain INDEX (0 to 15) between its ports, with LENGTH scan flip-flops and LOCKUPS lockup latches.
       PARITY is ``odd`` when ``scan_out`` gives the inverse of the bit shifted in.
   * - ``flop``
     - NAME CLOCK EDGE
     - A scan flip-flop, fed by the clock port CLOCK (``clk`` or ``pclk``), capturing on EDGE of that port
       (``rise`` or ``fall``).
   * - ``lockup``
     - NAME CLOCK PHASE
     - A lockup latch between the two clocks, transparent while CLOCK is in PHASE (``low`` or ``high``).
   * - ``end``
     -
     - End of the chain.

The PDK's scan flip-flops drive only QN, so every flip-flop inverts the bit that passes it. Each ``scan_out`` is
gated with ``scan_en`` and reads 0 outside shift. The read-back traces each chain in the netlist through buffers and
inverters, checks each cell's type, clock and edge against its clock port, the counts and the parity, and that
every scan flip-flop of the netlist is on exactly one chain.

Sign-off status
===============

The unit is not signed off until one full sign-off run passes at every level. The results of every run are recorded
in the runs table under ``runs/``, and the items still open are listed in ``signoff/pending`` with their figures.
Views delivered before then come from the best routed database and carry its open items.
