==========================
Cheyenne-IFU specification
==========================

Cheyenne-IFU is the instruction fetch unit of a wide out-of-order server core. It delivers one group of up to
eight 32-bit instructions in every 1.25 ns cycle. Each cycle it reads a predicted pair of 32-byte blocks from a
32 KB four-way instruction cache: the current block A and the block B at which A's predicted path continues. The
live instructions of both blocks are packed into one eight-slot group, predecoded and queued for decode. A target
table predicts each pair from the pair two before it, so the prediction loop is two cycles long.

The unit is one flat level in ASAP7 with the top module ``ifu``, 14 SRAM macros and about 45,000 cells at synthesis
(planned at 50,000, corrected to the measured size as the Size section states). It sits in a
strip between the branch predictor to the north and decode to the south. The ports, registers and the outcome of
requests that meet on one resource are specified in the Interface document.

Addresses and storage
=====================

Fetch addresses are 44-bit byte addresses. Instructions are 32 bits wide, so a PC is carried as ``pc[43:2]``.
Predecode reads the RISC-V 32-bit base encodings, and compressed instructions are not supported.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Item
     - Size
     - Address bits
   * - Block
     - 32 B, eight slots of one instruction
     - ``addr[43:5]``, slot ``addr[4:2]``
   * - Line
     - 64 B, two blocks in two bank groups
     - ``addr[43:6]``
   * - Set
     - 128 sets of four ways
     - ``addr[12:6]``
   * - Bank group
     - four, interleaved on block address
     - ``addr[6:5]``
   * - Bank-group row
     - 256 rows of 256 bits
     - ``{addr[12:7], way}``
   * - Tag word
     - valid bit and 31-bit tag
     - ``{valid, addr[43:13]}``

Instruction slot *i* of a block is held in bits ``[32i+31:32i]`` of the 256-bit row, slot 0 lowest. The two
blocks of a line sit in bank groups ``{addr[6], 0}`` and ``{addr[6], 1}`` at the same row.

The 14 macros are the PDK's fakeram views. Each is instantiated behind its own wrapper, which also holds the
MBIST input multiplexers, the MBIST comparator and the scan bypass register.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 58

   * - Use
     - Macro
     - Count
     - Organization and instances
   * - Data
     - fakeram_256x128
     - 8
     - Two per bank group, low and high 128 bits of the row (``u_bank_group_0`` to ``u_bank_group_3``, each with
       ``u_ram_lo`` and ``u_ram_hi``).
   * - Tags
     - fakeram7_128x64
     - 4
     - Row is the set, two ways of 32 bits, lower way in bits [31:0]. Copy 0 is read for A (``u_tag_a_lo`` ways 0
       and 1, ``u_tag_a_hi`` ways 2 and 3), copy 1 for B (``u_tag_b_lo``, ``u_tag_b_hi``).
   * - Target table
     - fakeram_256x64
     - 2
     - 256 rows of 128 bits, bits [63:0] in ``u_target_ram_0`` and [127:64] in ``u_target_ram_1``.

Every macro has a single port and no write mask. Because a tag row holds two ways, a tag write is a
read-modify-write in two cycles, and both copies are written. The behavioural models write the whole word,
return the old word on a write cycle, and return X on a read with ``ce_in`` low. The fakeram7_128x64 view ships
no model, so the project writes one for all three macros. No macro output is used from a read with ``ce_in`` low,
and a read that a hold would lose is repeated at the same address.

Pairs and the next-pair loop
============================

A pair is described by two descriptors, A and B, each a block address, a start slot, an exit slot and a taken flag.
The group is A's live slots followed by B's, cut at eight. The descriptor format and its normalisation are given in
the Interface document under Pair descriptors, and the group that results under Decode groups.

Sequential successor
--------------------

When the table has no prediction, the next pair is the sequential successor of the current pair *p*. With
*liveA* and *liveB* the live slot counts of *p*:

- If *liveA* + *liveB* > 8, the group cuts B. The next A is B again, from the first slot that was cut:
  ``{p.b_block, p.b_start + 8 - liveA, 7, 0}``.
- Otherwise the next A is ``{p.b_block + 1, 0, 7, 0}``.

The next B is always ``{next_a_block + 1, 0, 7, 0}``. A taken branch at B's exit is dropped in the first case,
because the successor has no target for it, so the next A runs to slot 7 with its taken flag clear.

Target table
------------

One prediction occupies one 128-bit row. A row is keyed by the start PC of the pair that indexes it, which is that
pair's A block and A start slot.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Bits
     - Field
     - Meaning
   * - [127]
     - valid
     - Row holds a prediction.
   * - [126]
     - one_ahead
     - Kind: 1 for a one-ahead entry (pair 1 after a redirect), 0 for a two-ahead entry.
   * - [125:111]
     - tag
     - ``pc[43:29]`` of the key, 15 bits.
   * - [110]
     - zero
     -
   * - [109:64]
     - A descriptor
     - ``{block[43:5], start[2:0], exit[2:0], taken}``, 46 bits.
   * - [63:18]
     - B descriptor
     - Same layout as A.
   * - [17:15]
     - start
     - ``pc[4:2]`` of the key, the start slot of the indexing pair.
   * - [14:0]
     - zero
     -

Key bits are numbered as in the byte address. The row index of a key ``pc[43:2]`` and a kind is::

   index = pc[12:5] ^ pc[20:13] ^ pc[28:21] ^ {kind, 4'b0, pc[4:2]}

A lookup hits when the row is valid, its kind equals the kind looked for, its tag equals ``pc[43:29]`` and its start
field equals ``pc[4:2]``. The kind bit moves one-ahead entries to other rows than the two-ahead entries of the same
key. Different keys can still meet on one row with one tag and start slot, so a hit can predict a pair that does not
follow. That costs a redirect from the back end and never a wrong instruction, because the back end checks every
group's PCs.

The start slot is part of the key because two pairs of one loop can start in the same block. A loop of twelve
instructions (X0 to X7 and Y0 to Y3, with the back edge at Y3) settles into three repeating pairs, which start at
X0, Y0 and X4. A key of the A block alone would give the pairs at X0 and X4 one entry, which cannot hold both of
their different predictions.

Loop timing
-----------

The pair register P advances once per issued pair. When P is loaded with pair *n* at edge *k*, the table captures
the index of pair *n-1*'s start PC (A block and A start slot) with the two-ahead kind. The row read in cycle *k* is
compared and selected, and at edge *k+1* P loads pair *n+1*, which is the entry on a hit and otherwise the
sequential successor of pair *n*. Even and odd pairs therefore form two interleaved chains. A register beside P
holds the key and kind whose row is being read, for the compare and for repeated reads.

When P is loaded with pair 0 from a redirect, the table instead captures the index of the redirect's own PC
(``redir_pc[43:2]``, pair 0's A block and start slot) with the one-ahead kind, and a hit gives pair 1. The
two-ahead read for pair 2 follows at the next edge.

Whenever P does not advance at an edge, the table and tag macros are read again with the same address, so that no
prediction is lost in a hold. With ``CTRL.table_enable`` clear every prediction is the sequential successor, and
updates are still written.

Updates
-------

An update writes row ``index(upd_index_pc, upd_one_ahead)`` with valid set, the kind, the tag
``upd_index_pc[43:29]``, the start slot ``upd_index_pc[4:2]`` and the normalised descriptors. With ``upd_clear`` set
it writes the row with valid clear.

The unit buffers one update. The buffered update is written in the first table cycle whose read no prediction
needs: a hold of the pair stream for any reason (second cycle of a conflicting pair, miss wait, full queue, fill
write) or an idle unit. If no such cycle comes by the sixteenth edge after acceptance, the stream is held at that
edge for exactly one cycle to write it, and the read is repeated after the write. An update never replaces a
prediction by the sequential successor, so the predicted stream depends only on the table's contents. The resulting
port timing, which is exact in a stream with no free table cycle, is given in the Interface document under Update
port.

Pipeline
========

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Edge
     - Stage
     - Work
   * - 0
     - accept
     - Redirect captured in the port registers.
   * - 1
     - predict
     - P loaded. Tag macros and target table capture their addresses. Bank conflict of the next pair computed and
       registered with P.
   * - 2
     - tag
     - Tag compare and hit way. The data macros of bank group ``addr[6:5]`` capture ``{set[12:7], way}`` through the
       already steered address multiplexers.
   * - 3
     - read
     - Data out, read crossbar to ports A and B, port registers.
   * - 4
     - merge
     - Collapsing merge into eight slots, predecode, group register.
   * - 5
     - deliver
     - Output registers loaded from the group register through the bypass, since the queue is empty after a
       redirect, and ``dec_*`` driven. With groups queued, the group is written into the fetch queue instead.

A redirect accepted at edge 0 offers its first group to decode after edge 5, and decode takes it at edge 6 when
``dec_ready`` is high. The limit is eight cycles, so the margin is three cycles when the group is counted as offered
and two when it is counted as taken. A conflicting pair 0 adds one cycle, and so does an overdue update that is
written at the edge at which pair 0 would read the table, since that read is repeated at the next edge.

A redirect accepted during a fill's write burst misses the eight-cycle limit. Pair 0 reads its tags only after the
burst ends, and a second burst whose line became ready in the meantime also goes first. Decode then takes the first
group up to 18 edges after the accepting edge, and up to 12 with one burst. The bench's latency figure
(``redirect_latency_cycles``) is this worst case.

Conflicts and misses
--------------------

A and B conflict when they are in the same bank group (``a_block[1:0] == b_block[1:0]``), which happens only when a
taken target lands on the same ``addr[6:5]``. The bank group then reads A at the first edge and B at the next, the
stream holds for one cycle and the conflict cycle is counted.

A pair that misses on A or B waits and is replayed from the tag stage once the fill unit reports that no fill is
outstanding. The predicted stream is exactly what it would have been without the miss, because P and the table read
are restored and repeated.

Redirect and decode
-------------------

A redirect flushes every stage, the fetch queue and a replay wait. A fill in flight is never cancelled, and it still
writes the cache. ``dec_valid`` is the output register's valid gated by the redirect port register, so no group of
the old path is transferred after the accepting edge.

``dec_ready`` is the one input without a port register. It drives the output register's enable, the queue's read
pointer and the bypass select directly, because a registered ready would transfer each group twice or halve the
rate.

Fetch queue depth
-----------------

The fetch queue has ``FQ_DEPTH`` entries, a parameter from 8 to 16, set to 16. Each entry has its own clock
gate. The front issues a pair only while ``fq_free_count >= front_inflight + 3``. The free count is registered in
the back and treats the queue and the back's merge and group registers as used. The in-flight count holds the pairs
issued but not yet handed to the back. The three extra entries cover the pair being issued and the groups that move
between the two counts while the registered count is a cycle old, so a group never reaches a full queue.

With decode always ready, groups take the bypass path and the queue holds none. The front then holds at most three
pairs (predict, tag and read stages) and the back's registers at most two groups, so issuing in every cycle needs at
most 3 + 3 + 2 = 8 entries. Eight entries therefore cover the round trip from a freed entry to the next group
written into it, and throughput does not depend on ``FQ_DEPTH`` within its range. A deeper queue only lets fetch run
further ahead of a stalled decode.

Fill and refill
===============

The fill buffer has two entries of one 64-byte line, and ``refill_req_id`` is the entry number. Each line that
missed and is not already in the buffer (other than in a discarded entry) takes a free entry. Two misses on one line
share an entry, and a line in the buffer is never allocated again. A miss that finds no free entry is dropped,
because the waiting pair replays when the buffer is idle and misses again.

When both beats of an entry are in, the fill asks for the macros. They are granted only at an edge where the pair
stream holds, never inside a conflicting pair's two cycles, and stay granted for the whole burst:

#. Read the tag row of the set from copy 0 (both way-pair macros).
#. Write the victim's tag word invalid in both copies.
#. Write both data rows, beat *b* to bank group ``{line[6], b}`` at row ``{set[12:7], way}``.
#. Write the victim's tag word ``{1, tag}`` in both copies, and free the entry.

The victim is the first invalid way found by the burst's own tag read, else a round-robin pointer shared by all
sets. The pointer becomes victim + 1 after every fill, so two consecutive fills never choose the same way. The
Interface document gives the rule in full under Replacement. After a burst the held
pair reads its tags again before any compare is used, so a lookup whose tag read came before the invalidate never
reads data after the data write. A discarded entry frees itself after its second beat without a macro access.

The fill buffer feeds only the data macros. A pair waiting for a line reads it from the cache after the fill has
written it. The credit-based channel to the L2 is specified in the Interface document under Refill channel.

Sweep
=====

A sweep writes zero to every tag row (0 to 127) and every target-table row (0 to 255) in 256 cycles. It runs after
every core reset, after every MBIST run and on the invalidate-all command. No redirect or update is accepted and
``dec_valid`` is low during a sweep. An update in the buffer when a sweep starts is written after the sweep.

On invalidate-all every fill in flight is marked discarded. Its beats are still taken and its credit still returns,
but it writes no tag. Pairs that have not reached the merge stage are squashed, and when the sweep ends the stream
restarts from the oldest squashed pair, which then misses and requests its line again. The restart pair is looked
up by its one-ahead entry, as pair 0 of a redirect. Groups already merged or queued are delivered. The APB write of
the command completes when the sweep ends. After a core reset the sweep is followed by an idle unit that waits for a
redirect.

MBIST
=====

One engine on ``clk`` runs March C- on all 14 macros at once. The data and table macros are run over 256 rows and
the tag macros over 128, idle for higher addresses. March C- makes ten operations per row at one per cycle, so a run
takes 10 x 256 = 2,560 cycles. A comparator in each wrapper checks every read, in the cycle after it is issued,
against the solid background written before it and keeps a sticky fail bit.

A start from the TAP stops fetch and squashes the pairs before the merge stage as for invalidate-all, remembering
the restart pair. The engine takes the macros only after every outstanding refill has returned both beats, which are
discarded. While the engine waits for or owns the macros, the unit accepts no redirect or update and delivers no
group. When the start level falls, the engine releases the macros, a sweep runs and the stream restarts from the
remembered pair. No valid line survives MBIST, and queued groups are delivered after the sweep. The TAP sequence
and the fail-bit map are given in the Interface document.

Test
====

Sixteen scan chains cover every flip-flop of the ``clk`` and ``pclk`` domains, except the first stages of the
synchronizers (``sync_stage1``) and the TAP's own registers. They are stitched in placement order after placement,
their lengths are within ten flip-flops of each other, and a lockup latch is placed wherever a chain passes between
``clk`` and ``pclk``. ``test_mode`` bypasses the reset synchronizers and forces every clock gate open.

Once the clock tree is built, each run of flip-flops between lockups is put in clock-leaf order. The flip-flops of
one leaf net stay together, in the order of the placement walk, and the leaves follow one another in the order in
which the walk first reaches them. A link within a leaf shares the whole tree, so its hold check carries no derate on
unshared clock. Each chain keeps its flip-flops, lockups and ends. The chain file written with the tree
(``chains_tree.txt``) is the one handed off.

The macros are black boxes to scan. Each wrapper therefore has a bypass register of the data width that captures the
macro's write data XORed with a fold of its address, ``ce`` and ``we``, all taken after the MBIST select, so the
register and the macro load the same nets. In test mode the wrapper's read data comes from this
register, so capture observes the macro's inputs and controls the logic after its outputs. Its clock gate opens on
every macro access and always in test mode. A gate held shut in functional use would leave the register unclocked,
and so untimed, in the functional modes.

Clocks, resets and modes
========================

``clk`` runs at 800 MHz and is a quarter of the 3.2 GHz memory data clock. The unit receives it as an ordinary clock
port. ``pclk`` (100 MHz) and ``tck`` (50 MHz) are asynchronous to it. A control bit crosses through a two-flop
synchronizer behind the ``ifu_sync`` wrapper, and a bus crosses only while it is held stable and qualified by such a
bit. Every crossing is constrained to a maximum delay of one ``clk`` period (1.25 ns). APB accesses to core registers
use a four-phase request and acknowledge handshake. The MBIST start is a level synchronized into ``clk``, and the
status read through the TAP is held stable and qualified by a synchronized done bit.

Each domain has its own reset. ``rst_n`` and ``presetn`` are asserted asynchronously and released through a two-flop
synchronizer in their own domain. The flip-flops behind them reset synchronously, because the PDK's scan flip-flops
have no asynchronous reset, so each clock must run while its reset is asserted. The TAP controller, instruction
register, ``MBIST_CTRL`` and ``jtag_tdo_en`` are cleared directly by ``trst_n``, as IEEE 1149.1 requires, and need no
``tck``. No port accepts a transfer while the logic behind it is in reset.

Core reset alone
   While ``rst_n`` is asserted, ``redir_ready``, ``upd_ready``, ``dec_valid`` and ``refill_req_valid`` are low and
   ``refill_rst_n`` is low. Credit pulses and refill beats are ignored. The pipeline, fetch queue, fill buffer,
   credit count, update buffer, MBIST engine and every core-domain register are reset, so ``CTRL.table_enable`` is 1
   and the counters and status bits are 0. Macro contents and the MBIST fail bits are not reset. The APB side
   answers ``ID`` and completes every core-register access with an error. The TAP keeps running and ``MBIST_CTRL``
   keeps its value, but a running MBIST ends. A Capture-DR of ``MBIST_STATUS`` at the first or second rising
   ``tck`` edge after ``rst_n`` falls can still read the status from before the reset, with its fail bits, because
   ``done`` and ``running`` pass a two-flop synchronizer. From the third edge on it reads zero, or ``running``
   once a new run has begun, until a new run ends. The fail bits change only at the edge that sets ``done``, and
   the engine sets ``done`` only once the synchronized ``done``, brought back to ``clk``, reads 0, so at any
   ``tck`` frequency a capture that reads ``done`` shows the fail bits of the last run that ended. After release,
   ``refill_rst_n`` rises, the sweep runs and the unit then waits for a redirect. If the start level is still 1, a
   new MBIST run begins after the sweep.

APB reset alone
   While ``presetn`` is asserted the APB slave is idle with ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` at 0,
   so no access completes. The core and the TAP keep running, and the core-domain registers keep their values. A
   core-register access in flight completes on the core side and its answer is dropped.

TAP reset alone
   Asserting ``trst_n`` puts the controller in Test-Logic-Reset, loads IDCODE into the instruction register and
   clears ``MBIST_CTRL`` and ``jtag_tdo_en``, with ``tck`` running or stopped. The start level falls, so a running
   MBIST ends as on a normal stop. The macros are released, a sweep runs and fetch resumes. The core and APB keep
   running. After release the first rising edge of ``tck`` acts on ``jtag_tms``.

The clock names in every SDC are ``clk``, ``pclk`` and ``tck``. Each mode has its own SDC.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 52

   * - Mode
     - ``clk``
     - ``pclk``
     - ``tck``
     - Held
   * - func
     - 1.25 ns
     - 10 ns
     - 20 ns
     - ``test_mode`` 0, ``scan_en`` 0, MBIST select 0
   * - shift
     - 10 ns
     - 10 ns
     - 20 ns
     - ``test_mode`` 1, ``scan_en`` timed as an input
   * - capture
     - 1.25 ns
     - 10 ns
     - 20 ns
     - ``test_mode`` 1, ``scan_en`` 0
   * - mbist
     - 1.25 ns
     - 10 ns
     - 20 ns
     - ``test_mode`` 0, ``scan_en`` 0, MBIST select 1

Floorplan
=========

Outline
-------

The macro area is the sum of the LEF sizes:

.. list-table::
   :header-rows: 1
   :widths: 30 25 15 30

   * - Macro
     - Size (µm)
     - Count
     - Area (µm²)
   * - fakeram_256x128
     - 16.72 x 84.0
     - 8
     - 11,235.8
   * - fakeram_256x64
     - 16.72 x 42.0
     - 2
     - 1,404.5
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 4
     - 1,444.6
   * - Total
     -
     - 14
     - 14,084.9

With about 7,500 µm² of standard cells, the outline at 53% utilization is (7,500 + 14,085) / 0.53 = 40,730 µm².
A 3:1 rectangle of that area is 349.5 µm by 116.5 µm, so the outline is 350 µm by 117 µm (52.7%). The cell area is
an estimate, and the frozen outline is derived from the synthesized area under Size below.

Macro placement
---------------

Every macro keeps to the north side of the strip and is never rotated by 90 degrees, because its pins are on M4
along one side edge. Each bank group is a facing pair, the left macro mirrored, around a channel that holds the
group's address, write and read-capture logic. A bank group is 2 x 16.72 + 11.96 = 45.4 µm wide, so groups 0 and 1
span x 44 to 134.8 and leave the centre column free from x 135.

The centre column is 45 µm wide and holds two facing columns, each of one target-table macro and two tag macros,
42 + 2 x 21.6 = 85.2 µm high. The pair predictor and the tag compare sit in its channel, so the steering path from
the tag compare to the address pins of the farthest bank group is about 130 µm.

The south band is 117 - 84 = 33 µm high below the data macros and 31.8 µm below the centre column. Over the macro
columns only M6 runs along the strip, so the band and M6 carry every wire between the two halves. The fetch queue,
decode registers and merger (about 3,500 µm² together) therefore leave the band to the crossbar and the write bus
and fill the east region, and the decode pins sit on the south edge below them. A group then crosses the strip once,
from the crossbar to the queue, and never runs back along it to its pins.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - x (µm)
     - North band, 84 µm
     - South band, about 30 µm
   * - 0 to 44
     - Refill ports and fill buffer
     - Fill buffer
   * - 44 to 135
     - Bank groups 0 and 1, each group's bypass registers, read-bus stage and input selects in its channel
     - Tag-stage and fill logic
   * - 135 to 180
     - Target table and tag macros, pair predictor, tag compare
     - Tag-stage logic
   * - 180 to 271
     - Bank groups 2 and 3, as groups 0 and 1
     - Merger and predecode
   * - 271 to 350
     - Crossbar port registers beside group 3, fetch queue, decode output registers, MBIST engine, TAP, APB slave
       and synchronizers
     - Fetch queue and decode output registers, above the decode pins

Read crossbar
-------------

The read crossbar is spread along the strip as two running buses, one for port A and one for port B. Group 0's
channel starts each bus with its read data gated by its select, and each later group ORs its gated read data into
both buses in its own channel. The buses end at the 512 port registers east of group 3, beside the merger and the
fetch queue, so the read data flows one way, from west to east, and every cut along the strip carries the two buses
once. Each later group's stage is a module of its own that keeps its hierarchy through synthesis, so that its 512 OR
gates stay separate and can be placed in the group's channel. The port-register selects are decoded before their
registers, one flip-flop for each group and port.

The read pins of a data macro are in the lower 37 µm of its channel edge, one every 0.288 µm. Placement holds
each bit's read slice in its channel through global placement: the bypass register, the cells that its select drives
and the port-A gate, at a height spread over the whole macro height (bit i at the macro's bottom plus
(i + 0.5) x 84 / 128 µm), so that port A runs east over the macros on M6 across the full height. The port-B gates sit
in the band below the channel, y 2.7 to 30 µm, so that port B runs east in the band. The MBIST fail registers sit in
the channels 37 µm above the macros' bottom edge. The port-A registers sit east of group 3 at the heights of their
bus bits, x 273.2 to 281.1 µm, the port-B registers below them in the band, and the merger's 383 flip-flops in a
column east of them, x 281 to 289 µm and y 31 to 115 µm, so that the data turns into the east region and no further
west.

The read path runs from the clock of group 0's macros through four bus stages and about 210 µm of wire to the port
registers, about 240 + 4 x 30 + 250 = 610 ps at the slow corner, against 1,250 - 40 - 30 = 1,180 ps.

Cut-line budget
---------------

Every net between the west and east parts of the strip crosses each vertical cut between them, either in the south
band below the macros on M2, M4 and M6, or over the macros on M6, the one layer that runs along the strip there
(the macros block M1 to M4, and M5 and M7 run across it). The table gives the horizontal tracks at a cut through a
data macro after the power grid and the global router's layer adjustment. M2 has six free tracks per 0.27 µm row
beside the rail, M4 one every 0.048 µm and M6 one every 0.064 µm, and the M6 straps take 7.4% of M6.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Region of the cut
     - Height (µm)
     - M2
     - M4
     - M6
     - Total
   * - South band, y 2.2 to 31.0 µm
     - 28.8
     - 481
     - 571
     - 396
     - 1,448
   * - Over a data macro, y 31.0 to 115.0 µm
     - 84.0
     -
     -
     - 1,153
     - 1,153
   * - Whole cut
     - 112.9
     - 481
     - 571
     - 1,549
     - 2,601

The centre column gives 1,387 tracks in its 27.6 µm band and 1,169 on M6 over its 85.2 µm of macros, 2,556 in all.
A cut through a channel has every layer over the whole height.

The nets that must cross each cut come from the RTL's bus widths and the units' places in the floorplan. The cuts
are between the west region and group 0 (W), between the groups (0|1, 2|3), at the centre column's edges (1|C and
C|2) and between group 3 and the east region (3|E).

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Bus
     - W
     - 0|1
     - 1|C
     - C|2
     - 2|3
     - 3|E
   * - Port buses A and B
     - 0
     - 512
     - 512
     - 512
     - 512
     - 512
   * - Fill write data (beat 0 to groups 0 and 2, beat 1 to groups 1 and 3)
     - 512
     - 512
     - 512
     - 512
     - 256
     - 0
   * - Tag write data, set and controls, fill unit to tag macros
     - 74
     - 74
     - 74
     - 0
     - 0
     - 0
   * - Miss requests, tag stage to fill unit
     - 45
     - 45
     - 45
     - 0
     - 0
     - 0
   * - Data-macro addresses and controls, tag stage and fill unit to the groups
     - 35
     - 25
     - 35
     - 35
     - 25
     - 0
   * - Pair descriptors, tag stage to merger
     - 0
     - 0
     - 0
     - 92
     - 92
     - 92
   * - MBIST controls and fail bits
     - 28
     - 28
     - 28
     - 28
     - 28
     - 28
   * - Scan chains (16, about two crossings each), resets and test controls
     - 42
     - 42
     - 42
     - 42
     - 42
     - 42
   * - Total
     - 736
     - 1,238
     - 1,248
     - 1,221
     - 955
     - 674
   * - Share of 2,601 tracks
     - 28%
     - 48%
     - 49%
     - 48%
     - 37%
     - 26%

The test bypass data stays in its channel, because each bypass register folds its own macro's inputs and drives
that macro's read data. The merger's group register feeds the fetch queue inside the east region.

With the central 4:1 multiplexer of run R9, the read data of groups 0 and 1 (512 bits) crossed 1|C westward to the
multiplexer, and at C|2 the read data of groups 2 and 3 ran west (512) while the multiplexer's output ran east
(512), so C|2 needed about 1,730 nets (67%) before any detour.

The table above counts only the buses. The global routes of the placement trials cross the cuts with more nets,
because the placer spreads the logic of the tag stage, the fill unit and the merger along the band and its nets
cross the cuts too. Nets crossing each cut, from the route guides (``scripts/cut_traffic.py``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Route
     - x 90.6 µm (0|1)
     - x 136 µm (1|C)
     - x 181 µm (C|2)
   * - Run R9, central multiplexer, after repair
     -
     - 2,355
     - 2,134
   * - Trial P6b, running buses, before repair
     - 1,269
     - 1,863
     - 1,751

P6b's crossings at the centre are 49% to 55% over the bus count above and take 72% and 67% of the 2,601 tracks of
the cut, so the margin at the centre rests on the spread of the rest of the logic, not on the buses alone. P6b's
global route overflowed by 401 with 5 congestion iterations and by 0 with 30 (trial P6b30), at the cost of detours
(setup -124.0 ps before repair). Trial P6c, with port B in the band, overflowed by 215 with 5 iterations.

A channel mouth is the 12 µm gap at the foot of a bank group's channel, where the channel's traffic enters the band.
It offers about 590 vertical tracks (M3 250, M5 220 and M7 120 after the M7 straps, which take 31% of M7). With the
running buses the read data no longer goes down the channel. A count from P6a's guides found 164 to 291 nets
through each mouth, more than the group's addresses and controls, MBIST and scan nets alone (about 60), since
placed logic of the band reaches into the channels; that is 28% to 49% of the mouth's tracks.

The buses and the fill write data share M6 over the macros. The read pins and the write pins each span 37 µm of the
macro edge, where M6 has about 507 tracks, so each bus needs the router to spread it beyond its own pins' height,
into the 1,153 tracks over the whole macro and into the band. Port A and the fill write data take 768 of the 1,153
tracks over the macros (67%); port B runs in the band.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Edge
     - Ports
     - Pins
   * - North
     - ``clk`` and ``rst_n`` at the centre, redirect and update spread above the centre column
     - 234
   * - South
     - Decode, below the fetch queue in the east region, from about x 274 to 347
     - 383
   * - West
     - Refill request and response
     - 301
   * - East
     - APB, JTAG and test
     - 123

The densest edge is the south one, with 383 pins over about 73 µm. The pins alternate between M5 and M7, so each
layer has one every 0.38 µm, about eight M5 tracks. Signals use M1 to M7.

Power
=====

Power arrives from bumps on a 50 µm pitch, VDD and VSS in a checkerboard, through a mesh on M8 and M9. Below it are
M7 straps, the M5 and M6 grid, which also crosses the macros' M4 supply pins, and the M1 and M2 rails.

The static drop must stay within 3% of the supply at 1.25 times the sustained dual-port fetch power. Static drop is
linear in current, so the limit at the measured workload power is 3% / 1.25 = 2.4% (about 17 mV at the nominal
0.7 V). Sign-off reads it with the bump centres as sources and the activity of the sustained workload run. The unit
is flat, so the whole limit belongs to its one level.

The requirement counts 8 x 1.5 + 6 x 0.8 = 16.8 mW of macro power. The macros' Liberty already charges 1.345 pJ on
each clock edge, about 2.15 mW per macro at 800 MHz with an ungated clock, and sign-off adds the estimates to it, so
it counts about 14 x 2.15 + 16.8 = 47 mW. The grid is sized for the larger figure.

Timing plan
===========

All timing is at the slow corner (SS, 0.63 V, 100 °C) with 40 ps setup uncertainty and 5% OCV. Hold is checked at SS
and FF with 10 ps uncertainty. The macro views are typical-only, so their 218 ps clock-to-output is derated by 10% to
240 ps, and figures on macro paths are estimates.

The longest planned path is the tag stage, from the tag macros' clock to the data macros' address pins. It contains
the tag read (240 ps), the 31-bit compare, way select, the steering and MBIST multiplexers and about 130 µm of wire,
about 700 ps in all. The period less uncertainty and the macros' 50 ps setup leaves 1,250 - 40 - 50 = 1,160 ps, so
the path has about 460 ps of slack before OCV and about 425 ps after it. Setup slack on macro paths is planned at
400 ps or more at placement.

Both halves of the next-pair loop fit in one cycle each. The first is P, the index hash and the table address. The
second is the table read, an 18-bit compare of tag and start slot and the select between entry, successor and
redirect, all inside the centre column.

Every port has a register on the unit's side, except ``dec_ready``. Its path to the output register enable, the read
pointer and the bypass select of every slice has 1,250 - 500 - 40 = 710 ps and is planned at about 650 ps, the
thinnest margin in the plan. The redirect and update inputs leave 610 ps from the north pins to their port
registers, and the refill inputs 660 ps.

At most 28% of cells may be SLVT, because of the die's leakage budget, and LVT is free. Hold buffers must stay under
10% of cell area across all modes.

Size
====

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Unit
     - Cells
   * - Fetch queue, 12 entries of about 380 bits, clock-gated, with read multiplexer
     - 7,000
   * - Fill buffer (two lines), refill ports, miss and fill control
     - 3,500
   * - Pipeline and port registers
     - 4,000
   * - Read crossbar, two ports of 256 bits from four bank groups
     - 3,000
   * - Collapsing merger and predecode
     - 5,000
   * - Pair predictor, target-table control, tag compare, arbiter
     - 3,500
   * - MBIST engine and 14 comparators
     - 4,000
   * - TAP, APB slave, synchronizers, clock gates
     - 1,500
   * - Buffers, clock tree and repair
     - 12,500
   * - Total
     - about 44,000

The plan estimated a fetch-queue entry at about 570 cells and 165 µm². The first synthesis (runs S1a and S1b) gave
39,854 cells at a depth of 8 and 45,633 at 16, so an entry costs 722 cells and 153 µm². Even the deepest queue stays
below the planned 50,000, so ``FQ_DEPTH`` is set to 16, the planned size is corrected to the measured one, and no
logic is added to reach a size.

The outline is fixed at RTL freeze (commit 454a89b). The frozen RTL synthesizes to 46,240 cells and 6,747 µm², which
with the 14,085 µm² of macros asks for 20,832 / 0.53 = 39,306 µm² of core. The core is a whole number of 0.27 µm
rows inside a 3:1 die with a 2.16 µm margin, and 418 rows give a core of 347.328 x 112.860 µm (39,199 µm², 53.1%),
while 419 rows would give 52.9%. The die is therefore 351.648 x 117.180 µm, or 41,206 µm², the outline used since
run P4.

Verification
============

The specification and a reference model come before the RTL. A self-checking top-level testbench compares the unit
with the reference model in a set of bench runs selected by ``+test=NAME``. The sustained workload run
(``+test=workload``) streams conflict-free pairs from a warm cache with decode always ready. It prints
``FIGURE groups_per_kcycle``, which must be at least 1000, and gives the activity for power. After the measured
window it redirects during one and during two fill write bursts and prints ``FIGURE redirect_latency_cycles``, the
worst latency of all its redirects, which the limit holds to 8 and which the write bursts take to 18 (see
Pipeline). The refill channel and the fill pipeline are model-checked, as described
in the Protocol models document. Further checks cover a scan shift through every chain, a four-state simulation in
which no control output is unknown after reset, and MBIST on the final netlist.
