`timescale 1ns/1ps

package ifu_ref_model;

  typedef struct packed {
    bit [43:5] block;
    bit [2:0]  start;
    bit [2:0]  exit_slot;
    bit        taken;
  } desc_t;

  typedef struct packed {
    desc_t a;
    desc_t b;
  } pair_t;

  typedef struct packed {
    bit [255:0] instr;
    bit [31:0]  predecode;
    bit [3:0]   count;
    bit [3:0]   split;
    bit [43:2]  pc;
    bit [43:2]  target;
    bit         taken;
  } group_t;

  typedef struct packed {
    bit [43:2] index_pc;
    bit        one_ahead;
    bit        clear;
    pair_t     pair;
  } update_t;

  // program image

  bit [63:0] image_seed = 64'h5eed_0000_0000_0001;
  bit [31:0] image_patch [bit [43:2]];
  bit [43:2] branch_target [bit [43:2]];

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic bit [31:0] image_word(bit [43:2] pc);
    bit [63:0] h;
    bit [6:0] opcode;
    if (image_patch.exists(pc))
      return image_patch[pc];
    h = mix64({22'b0, pc} ^ image_seed);
    case (h[35:32])
      4'd0, 4'd1, 4'd2, 4'd3: opcode = 7'b0010011;
      4'd4: opcode = 7'b0110011;
      4'd5: opcode = 7'b0000011;
      4'd6: opcode = 7'b0100011;
      4'd7, 4'd8: opcode = 7'b1100011;
      4'd9: opcode = 7'b1101111;
      4'd10: opcode = 7'b1100111;
      4'd11: opcode = 7'b0110111;
      4'd12: opcode = 7'b0010111;
      4'd13: opcode = {h[40:36], 1'b0, h[41]};
      4'd14: opcode = 7'b1110011;
      default: opcode = 7'b0111011;
    endcase
    return {h[24:0], opcode};
  endfunction

  // patched words stay, because lines that hold them may still be cached
  function automatic void clear_program();
    branch_target.delete();
  endfunction

  // taken branch at pc, encoded as jal x0 with the low bits of the offset
  function automatic void set_branch(bit [43:2] pc, bit [43:2] target);
    bit [43:2] offset;
    bit [20:0] imm;
    branch_target[pc] = target;
    offset = target - pc;
    imm = {offset[20:2], 2'b0};
    image_patch[pc] = {imm[20], imm[10:1], imm[11], imm[19:12], 5'd0, 7'b1101111};
  endfunction

  // descriptor rules

  function automatic desc_t normalise(desc_t d);
    desc_t n;
    n = d;
    if (!n.taken)
      n.exit_slot = 3'd7;
    if (n.exit_slot < n.start)
      n.exit_slot = n.start;
    return n;
  endfunction

  function automatic int live(desc_t d);
    return int'(d.exit_slot) - int'(d.start) + 1;
  endfunction

  function automatic desc_t sequential_desc(bit [43:5] block);
    desc_t d;
    d.block = block;
    d.start = 3'd0;
    d.exit_slot = 3'd7;
    d.taken = 1'b0;
    return d;
  endfunction

  function automatic pair_t fallback(pair_t p);
    pair_t n;
    int live_a;
    int live_b;
    live_a = live(p.a);
    live_b = live(p.b);
    if (live_a + live_b > 8) begin
      n.a.block = p.b.block;
      n.a.start = p.b.start + 3'(8 - live_a);
      n.a.exit_slot = p.b.exit_slot;
      n.a.taken = p.b.taken;
    end else begin
      n.a = sequential_desc(p.b.block + 39'd1);
    end
    if (n.a.taken) begin
      n.a.exit_slot = 3'd7;
      n.a.taken = 1'b0;
    end
    n.b = sequential_desc(n.a.block + 39'd1);
    return n;
  endfunction

  function automatic pair_t redirect_pair(bit [43:2] pc, bit taken, bit [2:0] exit_slot, bit [43:2] target,
                                          bit [2:0] b_exit, bit b_taken);
    pair_t p;
    p.a.block = pc[43:5];
    p.a.start = pc[4:2];
    p.a.exit_slot = exit_slot;
    p.a.taken = taken;
    p.a = normalise(p.a);
    if (taken) begin
      p.b.block = target[43:5];
      p.b.start = target[4:2];
    end else begin
      p.b.block = p.a.block + 39'd1;
      p.b.start = 3'd0;
    end
    p.b.exit_slot = b_exit;
    p.b.taken = b_taken;
    p.b = normalise(p.b);
    return p;
  endfunction

  function automatic bit [3:0] predecode(bit [31:0] word);
    bit [3:0] bits;
    bits[0] = word[6:0] == 7'b1100011;
    bits[1] = word[6:0] == 7'b1101111;
    bits[2] = word[6:0] == 7'b1100111;
    bits[3] = word[1:0] != 2'b11;
    return bits;
  endfunction

  function automatic group_t make_group(pair_t p);
    group_t g;
    int live_a;
    int live_b;
    int count;
    bit [31:0] word;
    live_a = live(p.a);
    live_b = live(p.b);
    count = (live_a + live_b > 8) ? 8 : live_a + live_b;
    g.instr = '0;
    g.predecode = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (slot < live_a)
        word = image_word({p.a.block, p.a.start + 3'(slot)});
      else if (slot < count)
        word = image_word({p.b.block, p.b.start + 3'(slot - live_a)});
      else
        continue;
      g.instr[32*slot +: 32] = word;
      g.predecode[4*slot +: 4] = predecode(word);
    end
    g.count = 4'(count);
    g.split = 4'(live_a);
    g.pc = {p.a.block, p.a.start};
    g.target = {p.b.block, p.b.start};
    g.taken = p.a.taken;
    return g;
  endfunction

  function automatic string desc_text(desc_t d);
    return $sformatf("%0h.%0d-%0d%s", {d.block, 5'b0}, d.start, d.exit_slot, d.taken ? "t" : "");
  endfunction

  function automatic string pair_text(pair_t p);
    return {desc_text(p.a), " ", desc_text(p.b)};
  endfunction

  function automatic string group_text(group_t g);
    return $sformatf("pc %0h target %0h count %0d split %0d taken %0d", {g.pc, 2'b0}, {g.target, 2'b0},
                     g.count, g.split, g.taken);
  endfunction

  // actual program flow

  function automatic desc_t walk_desc(bit [43:5] block, bit [2:0] start);
    desc_t d;
    d.block = block;
    d.start = start;
    d.exit_slot = 3'd7;
    d.taken = 1'b0;
    for (int slot = int'(start); slot < 8; slot++) begin
      if (branch_target.exists({block, 3'(slot)})) begin
        d.exit_slot = 3'(slot);
        d.taken = 1'b1;
        break;
      end
    end
    return d;
  endfunction

  function automatic pair_t walk_pair(bit [43:2] pc);
    pair_t p;
    bit [43:2] target;
    p.a = walk_desc(pc[43:5], pc[4:2]);
    if (p.a.taken) begin
      target = branch_target[{p.a.block, p.a.exit_slot}];
      p.b = walk_desc(target[43:5], target[4:2]);
    end else begin
      p.b = walk_desc(p.a.block + 39'd1, 3'd0);
    end
    return p;
  endfunction

  function automatic bit [43:2] next_pc(bit [43:2] pc);
    if (branch_target.exists(pc))
      return branch_target[pc];
    return pc + 42'd1;
  endfunction

  function automatic bit [43:2] pair_next_pc(pair_t p);
    int live_a;
    live_a = live(p.a);
    if (live_a + live(p.b) > 8)
      return {p.b.block, p.b.start + 3'(8 - live_a)};
    return next_pc({p.b.block, p.b.exit_slot});
  endfunction

  // target table

  // a key is the start PC of the indexing pair, block and start slot
  function automatic bit [7:0] table_index(bit [43:2] key, bit one_ahead);
    return key[12:5] ^ key[20:13] ^ key[28:21] ^ {one_ahead, 4'b0, key[4:2]};
  endfunction

  function automatic bit [127:0] table_entry(update_t u);
    bit [127:0] row;
    pair_t p;
    row = '0;
    if (u.clear)
      return row;
    p.a = normalise(u.pair.a);
    p.b = normalise(u.pair.b);
    row[127] = 1'b1;
    row[126] = u.one_ahead;
    row[125:111] = u.index_pc[43:29];
    row[109:64] = p.a;
    row[63:18] = p.b;
    row[17:15] = u.index_pc[4:2];
    return row;
  endfunction

  function automatic bit table_hit(bit [127:0] row, bit [43:2] key, bit one_ahead);
    return row[127] && row[126] == one_ahead && row[125:111] == key[43:29] && row[17:15] == key[4:2];
  endfunction

  // one possible state of the unit's pair stream. The scoreboard keeps several of these while the
  // specification leaves an order free, and drops each one that a delivered group contradicts.
  class ifu_stream;
    bit [127:0] table_rows [256];
    bit         pending_valid;
    bit [7:0]   pending_row;
    bit [127:0] pending_value;
    longint     pending_cycle;
    bit         active;
    bit         first;
    pair_t      current;
    pair_t      previous;
    bit         table_enable;
    bit         sweep_pending;
    int         sweep_window;

    function new();
      foreach (table_rows[row])
        table_rows[row] = '0;
      pending_valid = 1'b0;
      pending_row = '0;
      pending_value = '0;
      pending_cycle = 0;
      active = 1'b0;
      first = 1'b0;
      current = '0;
      previous = '0;
      table_enable = 1'b1;
      sweep_pending = 1'b0;
      sweep_window = 0;
    endfunction

    function ifu_stream copy();
      ifu_stream other;
      other = new();
      other.table_rows = table_rows;
      other.pending_valid = pending_valid;
      other.pending_row = pending_row;
      other.pending_value = pending_value;
      other.pending_cycle = pending_cycle;
      other.active = active;
      other.first = first;
      other.current = current;
      other.previous = previous;
      other.table_enable = table_enable;
      other.sweep_pending = sweep_pending;
      other.sweep_window = sweep_window;
      return other;
    endfunction

    function string signature();
      return $sformatf("%0d%0d%0d%0d%0d %h %h %h", active, first, pending_valid, sweep_pending, table_enable,
                       current, previous, pending_value);
    endfunction

    function void commit();
      if (pending_valid)
        table_rows[pending_row] = pending_value;
      pending_valid = 1'b0;
    endfunction

    function void accept_update(update_t u, longint cycle);
      commit();
      pending_valid = 1'b1;
      pending_row = table_index(u.index_pc, u.one_ahead);
      pending_value = table_entry(u);
      pending_cycle = cycle;
    endfunction

    function void clear_table();
      foreach (table_rows[row])
        table_rows[row] = '0;
    endfunction

    function void start(pair_t pair_zero);
      active = 1'b1;
      first = 1'b1;
      current = pair_zero;
      previous = '0;
    endfunction

    function void predict();
      bit [43:2] key;
      bit [127:0] row;
      pair_t next;
      key = first ? {current.a.block, current.a.start} : {previous.a.block, previous.a.start};
      row = table_rows[table_index(key, first)];
      if (table_enable && table_hit(row, key, first)) begin
        next.a = row[109:64];
        next.b = row[63:18];
      end else begin
        next = fallback(current);
      end
      previous = current;
      current = next;
      first = 1'b0;
    endfunction

    // successors after the current pair was delivered
    function void advance(ref ifu_stream successors[$]);
      bit [43:2] key;
      ifu_stream other;
      if (sweep_pending) begin
        other = copy();
        other.sweep_pending = 1'b0;
        other.clear_table();
        other.advance(successors);
        sweep_window--;
        if (sweep_window <= 0)
          return;
      end
      key = first ? {current.a.block, current.a.start} : {previous.a.block, previous.a.start};
      // an accepted update may or may not be written before this read, so both outcomes are kept
      if (pending_valid && table_enable && pending_row == table_index(key, first)) begin
        other = copy();
        other.commit();
        other.predict();
        successors.push_back(other);
      end
      predict();
      successors.push_back(this);
    endfunction
  endclass

endpackage
