=======================
Cheyenne-IFU interface
=======================

The unit has four core-side interfaces on ``clk`` (redirect and update on the north edge, decode on the south edge,
refill on the west end), an APB3 slave on ``pclk`` and an IEEE 1149.1 TAP on ``tck`` at the east end, and the scan
ports. Every input of the redirect, update, refill, APB and JTAG interfaces is captured in a register on the
unit's side, and every output is driven from a flip-flop, with these exceptions:

- ``dec_ready`` drives the decode output register, the queue's read pointer and the bypass select directly.
- ``dec_valid`` is the output register's valid, gated by the redirect port register and by the delivery block.
- ``jtag_tdo`` and ``jtag_tdo_en`` come from registers on the falling edge of ``tck``.
- ``dec_count``, ``dec_split`` and ``dec_taken`` are the output register's fields gated by ``dec_valid``.
- ``scan_out`` is constant until the chains are stitched. It is then the last flip-flop of each chain gated by
  ``scan_en``, so it stays low outside scan shift.

Ports
=====

The budget is the part of the clock period used outside the unit, which is the input delay of an input and the
output delay of an output. Buses are written with their bit range, and the width column gives the bit count.

Core clock and reset
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 9 13 44

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     -
     - Core clock, 800 MHz.
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - asynchronous
     - Core reset, active low. Released through the unit's own synchronizer.

Redirect
--------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 9 13 44

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``redir_valid``
     - 1
     - in
     - ``clk``
     - 600 ps
     - A redirect is offered.
   * - ``redir_ready``
     - 1
     - out
     - ``clk``
     - 600 ps
     - The unit accepts a redirect at this edge.
   * - ``redir_pc[43:2]``
     - 42
     - in
     - ``clk``
     - 600 ps
     - PC of the first instruction, giving the block and start slot of A.
   * - ``redir_taken``
     - 1
     - in
     - ``clk``
     - 600 ps
     - A has a predicted-taken branch in slot ``redir_exit``.
   * - ``redir_exit[2:0]``
     - 3
     - in
     - ``clk``
     - 600 ps
     - Exit slot of A.
   * - ``redir_target[43:2]``
     - 42
     - in
     - ``clk``
     - 600 ps
     - Target of A's taken branch, giving the block and start slot of B. Ignored when ``redir_taken`` is 0.
   * - ``redir_b_exit[2:0]``
     - 3
     - in
     - ``clk``
     - 600 ps
     - Exit slot of B.
   * - ``redir_b_taken``
     - 1
     - in
     - ``clk``
     - 600 ps
     - B has a predicted-taken branch in slot ``redir_b_exit``.

Update
------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 9 13 44

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``upd_valid``
     - 1
     - in
     - ``clk``
     - 600 ps
     - An update is offered.
   * - ``upd_ready``
     - 1
     - out
     - ``clk``
     - 600 ps
     - The update buffer is empty and the unit accepts an update at this edge.
   * - ``upd_index_pc[43:2]``
     - 42
     - in
     - ``clk``
     - 600 ps
     - Start PC of the indexing pair, its A block (``[43:5]``) and A start slot (``[4:2]``). It gives the row and
       is stored as the row's tag and start slot.
   * - ``upd_one_ahead``
     - 1
     - in
     - ``clk``
     - 600 ps
     - Kind of entry: 1 one-ahead, 0 two-ahead.
   * - ``upd_clear``
     - 1
     - in
     - ``clk``
     - 600 ps
     - Write the row invalid. The descriptors are then ignored.
   * - ``upd_a_block[43:5]``
     - 39
     - in
     - ``clk``
     - 600 ps
     - Block of the predicted A.
   * - ``upd_a_start[2:0]``
     - 3
     - in
     - ``clk``
     - 600 ps
     - Start slot of the predicted A.
   * - ``upd_a_exit[2:0]``
     - 3
     - in
     - ``clk``
     - 600 ps
     - Exit slot of the predicted A.
   * - ``upd_a_taken``
     - 1
     - in
     - ``clk``
     - 600 ps
     - The predicted A ends in a taken branch.
   * - ``upd_b_block[43:5]``
     - 39
     - in
     - ``clk``
     - 600 ps
     - Block of the predicted B.
   * - ``upd_b_start[2:0]``
     - 3
     - in
     - ``clk``
     - 600 ps
     - Start slot of the predicted B.
   * - ``upd_b_exit[2:0]``
     - 3
     - in
     - ``clk``
     - 600 ps
     - Exit slot of the predicted B.
   * - ``upd_b_taken``
     - 1
     - in
     - ``clk``
     - 600 ps
     - The predicted B ends in a taken branch.

Decode
------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 9 13 44

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``dec_valid``
     - 1
     - out
     - ``clk``
     - 500 ps
     - A group is offered.
   * - ``dec_ready``
     - 1
     - in
     - ``clk``
     - 500 ps
     - Decode takes the group at this edge. Not registered in the unit.
   * - ``dec_instr[255:0]``
     - 256
     - out
     - ``clk``
     - 500 ps
     - Eight instruction slots, slot *i* in bits ``[32i+31:32i]``.
   * - ``dec_predecode[31:0]``
     - 32
     - out
     - ``clk``
     - 500 ps
     - Four predecode bits per slot, slot *i* in bits ``[4i+3:4i]``.
   * - ``dec_count[3:0]``
     - 4
     - out
     - ``clk``
     - 500 ps
     - Number of valid slots, 2 to 8.
   * - ``dec_split[3:0]``
     - 4
     - out
     - ``clk``
     - 500 ps
     - Number of slots from A, 1 to 8.
   * - ``dec_pc[43:2]``
     - 42
     - out
     - ``clk``
     - 500 ps
     - PC of slot 0.
   * - ``dec_target_pc[43:2]``
     - 42
     - out
     - ``clk``
     - 500 ps
     - Predicted next PC after slot ``dec_split - 1``.
   * - ``dec_taken``
     - 1
     - out
     - ``clk``
     - 500 ps
     - Slot ``dec_split - 1`` is a predicted-taken branch.

Refill
------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 9 13 44

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``refill_req_valid``
     - 1
     - out
     - ``clk``
     - 450 ps
     - One-cycle pulse per line request.
   * - ``refill_req_addr[43:6]``
     - 38
     - out
     - ``clk``
     - 450 ps
     - Line address of the request.
   * - ``refill_req_id``
     - 1
     - out
     - ``clk``
     - 450 ps
     - Fill-buffer entry of the request.
   * - ``refill_req_credit``
     - 1
     - in
     - ``clk``
     - 550 ps
     - One-cycle pulse per request credit returned by the L2.
   * - ``refill_rst_n``
     - 1
     - out
     - ``clk``
     - 450 ps
     - Channel reset, 0 while the core is in reset.
   * - ``refill_rsp_valid``
     - 1
     - in
     - ``clk``
     - 550 ps
     - A response beat is present.
   * - ``refill_rsp_id``
     - 1
     - in
     - ``clk``
     - 550 ps
     - Entry that the beat answers.
   * - ``refill_rsp_beat``
     - 1
     - in
     - ``clk``
     - 550 ps
     - Half of the line: beat *b* carries the block with ``addr[5] = b``.
   * - ``refill_rsp_data[255:0]``
     - 256
     - in
     - ``clk``
     - 550 ps
     - Block data, slot *i* in bits ``[32i+31:32i]``.

APB
---

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 9 13 44

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``pclk``
     - 1
     - in
     -
     -
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - 1
     - in
     - ``pclk``
     - asynchronous
     - APB reset, active low. Released through the unit's own synchronizer.
   * - ``apb_psel``
     - 1
     - in
     - ``pclk``
     - 4 ns
     - Slave selected.
   * - ``apb_penable``
     - 1
     - in
     - ``pclk``
     - 4 ns
     - Access phase.
   * - ``apb_pwrite``
     - 1
     - in
     - ``pclk``
     - 4 ns
     - Write access.
   * - ``apb_paddr[11:0]``
     - 12
     - in
     - ``pclk``
     - 4 ns
     - Byte address.
   * - ``apb_pwdata[31:0]``
     - 32
     - in
     - ``pclk``
     - 4 ns
     - Write data.
   * - ``apb_prdata[31:0]``
     - 32
     - out
     - ``pclk``
     - 4 ns
     - Read data.
   * - ``apb_pready``
     - 1
     - out
     - ``pclk``
     - 4 ns
     - Access completes at this edge.
   * - ``apb_pslverr``
     - 1
     - out
     - ``pclk``
     - 4 ns
     - Access completes with an error.

JTAG
----

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 9 13 44

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``tck``
     - 1
     - in
     -
     -
     - Test clock, 50 MHz, asynchronous to ``clk``.
   * - ``trst_n``
     - 1
     - in
     - ``tck``
     - asynchronous
     - TAP reset, active low. Acts directly, with ``tck`` running or stopped.
   * - ``jtag_tms``
     - 1
     - in
     - ``tck``
     - 8 ns
     - Test mode select, sampled on the rising edge.
   * - ``jtag_tdi``
     - 1
     - in
     - ``tck``
     - 8 ns
     - Test data in, sampled on the rising edge.
   * - ``jtag_tdo``
     - 1
     - out
     - ``tck``
     - 8 ns
     - Test data out, changed on the falling edge.
   * - ``jtag_tdo_en``
     - 1
     - out
     - ``tck``
     - 8 ns
     - 1 in Shift-IR and Shift-DR, when ``jtag_tdo`` is meaningful.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 9 13 44

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``test_mode``
     - 1
     - in
     -
     - static
     - 1 in scan shift and capture. Bypasses the reset synchronizers, opens the clock gates and selects the macro
       bypass registers.
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - 4 ns in shift
     - 1 to shift the chains, 0 to capture.
   * - ``scan_in[15:0]``
     - 16
     - in
     - ``clk``
     - 4 ns in shift
     - Chain inputs, one per chain. Ignored, and held low by the constraints, outside shift.
   * - ``scan_out[15:0]``
     - 16
     - out
     - ``clk``
     - 4 ns in shift
     - Chain outputs, one per chain, gated by ``scan_en`` and so low outside shift.

Handshakes
==========

A redirect, update or group is transferred at a rising ``clk`` edge where its valid and ready are both 1. The unit
acts only on the payload present at that edge, so the back end may change or withdraw an offer that has not been
taken. ``redir_ready`` and ``upd_ready`` never depend on their valid in the same cycle. Redirects can be accepted
back to back, and the last one sets the stream.

``redir_ready`` is 1 except in core reset, during a sweep and while MBIST waits for or owns the macros.
``upd_ready`` is 1 when the update buffer is empty, except in the same three states.

Decode may change ``dec_ready`` in any cycle. In every cycle in which ``dec_valid`` is 0, ``dec_count``,
``dec_split`` and ``dec_taken`` are 0, and the other decode outputs carry no meaning. A group offered on the decode
port stays there unchanged until it is taken, with two exceptions. The cycle after a redirect is accepted,
``dec_valid`` is 0 and the group is discarded.
During a sweep or while MBIST waits for or owns the macros, ``dec_valid`` is 0 and the same group is offered again
afterwards.

Pair descriptors
================

A descriptor is a block address ``block[43:5]``, a start slot, an exit slot and a taken flag. Where a descriptor
enters the unit, through the redirect or the update port, it is normalised in this order:

#. If taken is 0, the exit slot becomes 7.
#. If the exit slot is below the start slot, it becomes the start slot.

Pair 0 after a redirect is:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Descriptor
     - Block
     - Start
     - Exit
     - Taken
   * - A
     - ``redir_pc[43:5]``
     - ``redir_pc[4:2]``
     - ``redir_exit``
     - ``redir_taken``
   * - B, ``redir_taken`` 1
     - ``redir_target[43:5]``
     - ``redir_target[4:2]``
     - ``redir_b_exit``
     - ``redir_b_taken``
   * - B, ``redir_taken`` 0
     - A's block + 1
     - 0
     - ``redir_b_exit``
     - ``redir_b_taken``

Decode groups
=============

For a pair with live counts ``liveA = a_exit - a_start + 1`` and ``liveB = b_exit - b_start + 1``, the group
delivered is:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Value
   * - ``dec_count``
     - ``min(8, liveA + liveB)``
   * - ``dec_split``
     - ``liveA``
   * - Slots 0 to ``split - 1``
     - A's slots ``a_start`` to ``a_exit``
   * - Slots ``split`` to ``count - 1``
     - B's slots from ``b_start``
   * - Slots ``count`` to 7
     - Zero in ``dec_instr`` and ``dec_predecode``
   * - ``dec_pc``
     - ``{a_block, a_start}``
   * - ``dec_target_pc``
     - ``{b_block, b_start}``, whether B follows a taken branch or is sequential
   * - ``dec_taken``
     - ``a_taken``

When ``liveA + liveB`` exceeds 8 the group cuts B, and the next group begins at the first slot that was cut. For
example, A from slot 5 to 7 and B from slot 0 to 7 give ``count`` 8 and ``split`` 3, and the next group starts at
B's slot 5.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Bit
     - Name
     - Set when
   * - 0
     - conditional branch
     - ``instr[6:0] == 7'b1100011``
   * - 1
     - jal
     - ``instr[6:0] == 7'b1101111``
   * - 2
     - jalr
     - ``instr[6:0] == 7'b1100111``
   * - 3
     - not 32-bit
     - ``instr[1:0] != 2'b11``

The back end must check ``dec_pc`` of every group against the actual next PC after the last instruction of the
group before it, and ``dec_target_pc`` against the actual next PC after slot ``dec_split - 1``, whether that
instruction is a branch or not. It redirects on any difference. The target table's index and partial tag can alias,
so a prediction may describe a pair that does not follow, and this check is what makes such a prediction cost only a
redirect.

Update port
===========

An update trains one row of the target table, in the format given in the Specification under Target table. The row
is ``index(upd_index_pc, upd_one_ahead)``, its tag is ``upd_index_pc[43:29]`` and its start slot is
``upd_index_pc[4:2]``. A two-ahead entry is keyed by the start PC of pair *n*, its A block and A start slot, which
is the ``dec_pc`` of that pair's group. It holds pair *n+2*. A one-ahead entry is keyed by the start PC of pair 0
after a redirect, which is ``redir_pc``, and holds pair 1. A prediction is used only when the key that looks it up
equals the stored one in tag and start slot, so ``upd_index_pc[4:2]`` must be the start slot of the indexing pair
even when that pair does not begin at slot 0. With ``upd_clear`` set the row is written invalid.

An update accepted at edge *t* is written in the first table cycle after *t* that no prediction needs, and at the
latest at edge *t* + 16, for which the pair stream is held for one cycle. ``upd_ready`` is 1 again in the cycle
after the write. In a stream with no free table cycle, such as the sustained workload with decode always ready,
``upd_ready`` is therefore first sampled 1 again at exactly edge *t* + 17, and updates held at the port are accepted
every 17 cycles. The update never changes a prediction other than through the row it writes.

Refill channel
==============

The L2 answers each line request with two beats. Requests are credit based and responses have no flow control,
because every request has a fill-buffer entry reserved for its beats.

Reset
   ``refill_rst_n`` is 0 while the core is in reset and rises at the edge after the core reset is released. While it
   is 0 the L2 must reset its end of the channel, dropping its credits and pending requests, and after it rises the
   L2 returns its two credits. The unit ignores credit pulses and beats while the core is in reset.

Credits
   The unit's credit count is 0 after reset and grows by one for each cycle with ``refill_req_credit`` at 1, up to
   two. The L2 returns a credit at any time after it has taken the request. A pulse in the same cycle as a request
   is counted after the request has taken its credit.

Requests
   ``refill_req_valid`` is a one-cycle pulse with the line address and the entry number, sent only while the unit
   holds a credit and has reserved the entry. Each request takes one credit.

Responses
   ``refill_rsp_valid`` carries one beat per cycle, at least one cycle after its request. The two beats of a request
   come in either order, and beats of the two entries may interleave. Beat *b* carries the block with
   ``addr[5] = b``, which is written to bank group ``{addr[6], b}``.

Protocol errors are counted in ``PROTOCOL``, set ``STATUS.protocol_error`` and otherwise change nothing:

- a credit pulse that would raise the count above two,
- a beat for an entry with no request outstanding,
- a second beat with the same entry and beat number for one request.

A beat for an entry that has been discarded by invalidate-all or by an MBIST start is not an error. It is taken and
dropped.

Replacement
-----------

The line that a fill writes goes to the lowest-numbered invalid way of its set, as read by the fill's own write
burst. When all four ways are valid, it goes to the way named by a round-robin pointer, which is one two-bit
register for the whole cache, not one per set. After every fill that writes the cache, the pointer becomes the
victim's way plus one, modulo four, whether the victim was an invalid way or the pointer's own. A discarded fill
leaves it unchanged. Its value after a core reset or a sweep is free, but every fill sets it, so the victims can be
predicted once one fill has been written. For example, six lines of one set fetched after a sweep with no other fill
take ways 0, 1, 2 and 3 and then ways 0 and 1, so the fifth and sixth lines evict the first and second.

APB registers
=============

The slave is APB3 on ``pclk``. Every access is 32 bits wide. The map holds eight registers from 0x000 to 0x01C,
and an address with ``apb_paddr[1:0]`` other than 0 is outside it.

.. list-table::
   :header-rows: 1
   :widths: 10 13 12 15 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4346_0100
     - Identification. In the APB domain, answered with the core in reset.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - [0] ``table_enable``: 0 makes every prediction the sequential successor.
   * - 0x008
     - ``CMD``
     - WO
     - 0
     - [0] ``invalidate_all``: writing 1 starts a sweep, and the write completes when the sweep ends. Writing 0
       has no effect. Reads 0.
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``protocol_error``, sticky, write 1 to clear. [1] ``sweep_busy``, a sweep is running, including the
       one after each core reset and after each MBIST run. [2] ``mbist_active``, MBIST waits for or owns the
       macros. [3] ``replay_wait``, a pair waits for a fill. Bits [3:1] show the current state.
   * - 0x010
     - ``GROUPS``
     - RW
     - 0
     - Groups transferred at the decode port.
   * - 0x014
     - ``CONFLICTS``
     - RW
     - 0
     - Cycles lost to bank conflicts.
   * - 0x018
     - ``MISSES``
     - RW
     - 0
     - Miss events, one for each pair that misses in the tag stage, replays included.
   * - 0x01C
     - ``PROTOCOL``
     - RW
     - 0
     - Refill protocol errors.

Registers from 0x004 upward are in the core domain and take their reset values on a core reset. The counters are 32
bits wide, wrap, and are set by a write. Unused bits read 0, and writes to read-only bits are ignored.

Access rules:

- ``ID`` completes without wait states.
- Every address outside the map completes without wait states with ``apb_pslverr`` 1 and ``apb_prdata`` 0.
- A core-domain register is reached through a request and acknowledge handshake with ``clk``, so its access has
  wait states. Their number is not fixed.
- While the core is in reset, as seen through the synchronized core reset, a core-domain access completes in its
  first access cycle with ``apb_pslverr`` 1, ``apb_prdata`` 0 and no effect. An access in flight when the core
  enters reset completes with ``apb_pslverr`` 1.
- A write of ``CMD.invalidate_all`` holds ``apb_pready`` low until its sweep ends.
- An event and a write to the same counter in one ``clk`` cycle leave the written value. A new protocol error and a
  write that clears ``STATUS.protocol_error`` in one cycle leave the bit set.

TAP
===

The TAP follows the IEEE 1149.1 state machine on ``tck`` with a 4-bit instruction register. ``trst_n`` puts the
controller in Test-Logic-Reset and loads IDCODE at once, with ``tck`` running or stopped, and five rising ``tck``
edges with ``jtag_tms`` 1 do the same from any state. Instructions and data are shifted least significant bit first.
``jtag_tdi`` and ``jtag_tms`` are sampled on the rising edge of ``tck``, and ``jtag_tdo`` changes on the falling
edge. The instruction register and the MBIST start level are written on the falling edge in Update-IR and Update-DR.
The unit's ports are not package pins, so there is no boundary register and no boundary-scan instruction.

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 56

   * - Code
     - Instruction
     - Length
     - Data register
   * - 4'b0001
     - IDCODE
     - 32
     - Identification, loaded at Capture-DR. Selected after a TAP reset.
   * - 4'b1000
     - MBIST_CTRL
     - 1
     - MBIST start level.
   * - 4'b1001
     - MBIST_STATUS
     - 16
     - MBIST result, loaded at Capture-DR. Update-DR has no effect.
   * - 4'b1111
     - BYPASS
     - 1
     - Captures 0.
   * - any other
     - BYPASS
     - 1
     - Captures 0.

Capture-IR loads 4'b0101.

Data registers
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Register
     - Bits
     - Field
   * - IDCODE
     - [31:28]
     - Version, 4'h1.
   * -
     - [27:12]
     - Part number, 16'hC1F0.
   * -
     - [11:1]
     - Manufacturer, 11'h537.
   * -
     - [0]
     - 1. The register reads 32'h1C1F_0A6F.
   * - MBIST_CTRL
     - [0]
     - ``start``. Capture-DR loads the current level and Update-DR writes the shifted bit. Cleared by ``trst_n``
       and in Test-Logic-Reset.
   * - MBIST_STATUS
     - [0]
     - ``done``, the run has ended and the fail bits are valid.
   * -
     - [1]
     - ``running``, the engine owns the macros and the march is under way.
   * -
     - [15:2]
     - ``fail[13:0]``, one sticky bit per macro in the order of the table under MBIST. They read 0 unless ``done``
       is captured as 1.

``done`` and ``running`` come from ``clk`` through a two-flop synchronizer on ``tck``, so Capture-DR sees them two
rising ``tck`` edges late. The fail bits are not synchronized. They are loaded at the ``clk`` edge that sets ``done``
and change at no other edge: neither a core reset nor the start of the next run clears them. The synchronized
``done`` returns to ``clk`` through a second two-flop synchronizer, and the engine sets ``done`` and loads the fail
bits only while that copy reads 0. The bits therefore change at least one ``tck`` period, less two ``clk`` cycles,
before any capture that reads ``done`` as 1, and such a capture reads the fail bits of the last run that ended, at
any ``tck`` frequency and with ``tck`` stopped. The copy reads 1 at the end of a run only after a core reset that
cleared ``done`` less than two rising ``tck`` edges and two ``clk`` edges before, and the run's end then waits for
it. The fail bits are captured only while the synchronized ``done`` is 1.

MBIST
=====

One engine on ``clk`` runs March C- on all 14 macros at once with solid data backgrounds (every bit of the written
word is 0 or 1). Each operation takes one ``clk`` cycle and every element steps through rows 0 to 255, up or down.
The tag macros have 128 rows and are enabled only on rows 0 to 127, so they follow the same element sequence and
finish with the others.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Element
     - Order
     - Operations per row
   * - 1
     - up
     - write 0
   * - 2
     - up
     - read 0, write 1
   * - 3
     - up
     - read 1, write 0
   * - 4
     - down
     - read 0, write 1
   * - 5
     - down
     - read 1, write 0
   * - 6
     - up
     - read 0

A comparator beside each macro compares the whole read word with the expected value in the cycle after the read,
and sets its sticky fail bit on any difference. The sticky bits are cleared when the engine takes the macros, and
``MBIST_STATUS`` shows the copy loaded as ``done`` rises. The march takes 2,560 cycles, and ``done`` rises 2,563
``clk`` cycles after the engine takes the macros, once the last read has been compared, or later if the TAP still
shows an earlier ``done``, as above. In test mode the macros stay with the functional path, so MBIST does not run during scan.

.. list-table::
   :header-rows: 1
   :widths: 10 14 50 26

   * - Fail bit
     - MBIST_STATUS bit
     - Macro instance
     - Macro
   * - 0
     - 2
     - ``u_front.u_bank_group_0.u_ram_lo.u_macro``
     - fakeram_256x128
   * - 1
     - 3
     - ``u_front.u_bank_group_0.u_ram_hi.u_macro``
     - fakeram_256x128
   * - 2
     - 4
     - ``u_front.u_bank_group_1.u_ram_lo.u_macro``
     - fakeram_256x128
   * - 3
     - 5
     - ``u_front.u_bank_group_1.u_ram_hi.u_macro``
     - fakeram_256x128
   * - 4
     - 6
     - ``u_front.u_bank_group_2.u_ram_lo.u_macro``
     - fakeram_256x128
   * - 5
     - 7
     - ``u_front.u_bank_group_2.u_ram_hi.u_macro``
     - fakeram_256x128
   * - 6
     - 8
     - ``u_front.u_bank_group_3.u_ram_lo.u_macro``
     - fakeram_256x128
   * - 7
     - 9
     - ``u_front.u_bank_group_3.u_ram_hi.u_macro``
     - fakeram_256x128
   * - 8
     - 10
     - ``u_front.u_tags.u_tag_a_lo.u_macro``
     - fakeram7_128x64
   * - 9
     - 11
     - ``u_front.u_tags.u_tag_a_hi.u_macro``
     - fakeram7_128x64
   * - 10
     - 12
     - ``u_front.u_tags.u_tag_b_lo.u_macro``
     - fakeram7_128x64
   * - 11
     - 13
     - ``u_front.u_tags.u_tag_b_hi.u_macro``
     - fakeram7_128x64
   * - 12
     - 14
     - ``u_front.u_predictor.u_target_ram_0.u_macro``
     - fakeram_256x64
   * - 13
     - 15
     - ``u_front.u_predictor.u_target_ram_1.u_macro``
     - fakeram_256x64

The instance paths are those of the RTL hierarchy under ``ifu``, and the flat netlist keeps them as instance names.

Running a test
--------------

A run is started, polled and released through the TAP alone. It is timed with ``clk`` at 800 MHz (the mbist mode),
and needs ``test_mode`` and ``scan_en`` at 0 and the core out of reset.

#. Reset the TAP with ``trst_n``, or with five ``tck`` cycles at ``jtag_tms`` 1, and go to Run-Test/Idle.
#. Shift 4'b1000 (MBIST_CTRL) into the instruction register, then shift 1 into the data register. The start level
   rises at Update-DR and reaches ``clk`` through a two-flop synchronizer.
#. The unit stops fetch and waits for a sweep in progress to end and for every outstanding refill to return both
   beats. The engine then takes the macros, clears the sticky bits and runs, with ``running`` at 1.
#. Shift 4'b1001 (MBIST_STATUS) into the instruction register and read the 16-bit data register, repeating until
   bit 0 (``done``) is 1. ``running`` is then 0 and bits [15:2] hold the fail bits. A clear bit means that its
   macro passed.
#. Shift 4'b1000 and then 0. The engine clears ``done`` and releases the macros, a sweep runs, and fetch resumes
   from the oldest pair that had not reached the merge stage.

``STATUS.mbist_active`` on APB is 1 from step 2 to step 5. If the start level falls before ``done``, for example on
a TAP reset, the run ends as in step 5 and no result is kept.

Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as below. Where the order is free, either
outcome is correct and a testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Redirect against a fill
     - The redirect flushes the stages, the queue and any replay wait, but never a fill. The fill completes, writes
       the cache and frees its entry. A redirect accepted during a write burst reads its tags after the burst and
       sees the new line. A redirect to a line that is still in the fill buffer misses, allocates nothing and waits
       until the buffer is idle.
   * - Redirect against an update
     - The two ports are independent and the order is free.
   * - Redirect against an MBIST start
     - A redirect accepted before ``redir_ready`` falls is kept, and fetch resumes from it after MBIST.
   * - Update against a read of the same row
     - An update and a prediction never use one table cycle. A prediction read before the write returns the whole
       old row and one after it the whole new row. Which predictions fall before the write is free within the 17
       cycles.
   * - Two updates to one row
     - The buffer holds one update, so the second is accepted after the first is written, and the second wins.
   * - Fill against a lookup of the same set
     - A write burst starts only while the pair stream holds, and the held pair reads its tags again after the
       burst. A lookup therefore sees the set wholly before the burst (the old line or a miss) or wholly after it
       (the new line), and never reads data written after its own tag read.
   * - Two misses on one set
     - Each line takes its own entry and request. The fills are written in the order in which their second beats
       arrive, which is free. The second burst reads the tags written by the first, and the round-robin pointer has
       moved past the first victim, so the lines take different ways and both end valid.
   * - Two misses on one line
     - One entry and one request serve both, whether they are A and B of one pair or come from two pairs. The line
       is not requested again while its entry is allocated.
   * - Miss on a line whose entry is discarded
     - A discarded entry does not hold its line. The miss takes the other entry if it is free and sends a new
       request. Otherwise the pair waits until the buffer is idle and misses again.
   * - Two misses with one free entry
     - A's line takes the entry and B's line is dropped. The pair waits until the buffer is idle, replays
       and requests the second line.
   * - Invalidate-all against fills
     - Every entry allocated when the sweep starts is discarded. Its beats are taken, its credit returns and it
       writes no tag. A write burst already running finishes before the sweep starts, and the sweep clears its line.
       After the sweep no line requested before the command is valid.
   * - Invalidate-all against fetch traffic
     - Pairs before the merge stage are squashed, and after the sweep fetch restarts from the oldest of them, which
       misses and requests its line again. Groups already merged or queued are delivered after the sweep.
   * - Invalidate-all during a sweep or MBIST
     - The write completes when a sweep that is running or starts after the write ends, and which one serves it is
       free. During MBIST it is served by the sweep that follows MBIST.
   * - MBIST start against traffic
     - Fetch stops and pairs before the merge stage are squashed. Every outstanding refill returns both beats, which
       are dropped without error, before the engine takes the macros. An update in the buffer is written after the
       sweep that follows MBIST, and its entry stays in the table. Credit pulses are counted as usual. Queued groups
       are delivered after the sweep.
   * - MBIST start during a sweep
     - The sweep completes first.
   * - Core reset alone
     - At the first ``clk`` edge with ``rst_n`` low, ``redir_ready``, ``upd_ready``, ``dec_valid``,
       ``refill_req_valid`` and ``refill_rst_n`` fall. At that edge a redirect or update with valid and ready at 1 is
       discarded, and a group with valid and ready at 1 is transferred. Queued groups and fills in flight are lost,
       and beats and credit pulses during reset are ignored without error. ``refill_rst_n`` rises at the edge after
       the release has passed the synchronizer. The ready signals rise after the 256-cycle sweep, and a redirect
       offered in their first high cycle is accepted. APB and TAP are not affected, except as in the next rows.
   * - APB reset alone
     - ``apb_pready`` is 0 from the first ``pclk`` edge with ``presetn`` low. An access that begins before the release
       has passed the synchronizer waits and is then served normally. A core-register handshake in flight completes
       on the core side and its answer is dropped. The core and TAP keep running.
   * - TAP reset alone
     - The TAP enters Test-Logic-Reset with IDCODE loaded, with ``tck`` running or stopped. A running MBIST ends as on
       a stop. The first rising ``tck`` edge after release acts on ``jtag_tms``, so IDCODE can be read at once.
   * - APB access against core reset
     - ``ID`` is served. A core-domain access that starts while the core is in reset completes at once with an error,
       and one in flight when the reset starts completes with an error. The reset state is seen through a
       synchronizer, so an access that starts within four ``pclk`` cycles of either edge of ``rst_n`` may see either
       state, and the order is free there.
   * - Credit pulse at the maximum
     - With two credits held, a pulse is a protocol error and the count stays two. With a request in the same cycle
       it is not an error, and the count stays two.
   * - Beat for an idle entry
     - A protocol error. The beat is dropped and nothing else changes. A repeated beat is treated the same way.
