// Reference model of the directory slice, as seen at its ports and registers
`ifndef DIR_BANKS
`define DIR_BANKS 6
`endif

package dir_model;
  import dir_pkg::*;

  // banks of the slice under test (NUM_BANKS)
  // The model does not fold bank fields of BANKS and above onto lower banks as the ingress does
  // below eight banks, so the bench never sends them.
  localparam int BANKS = `DIR_BANKS;

  // register map
  localparam int REG_CONTROL = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_AGENT_MASK_LO = 2;
  localparam int REG_AGENT_MASK_HI = 3;
  localparam int REG_PARITY_LOG = 4;
  localparam int REG_PARITY_INJECT = 5;
  localparam int REG_CNT_LOOKUPS = 6;
  localparam int REG_CNT_RETRIES = 7;
  localparam int REG_CNT_ROUNDS = 8;
  localparam int REG_CNT_BROADCASTS = 9;
  localparam int REG_CNT_STALE_ACKS = 10;
  localparam int REG_CNT_PARITY = 11;

  // what DC does with a request
  typedef enum int {
    ACT_RESPONSE,
    ACT_ROUND,
    ACT_VICTIM
  } action_t;

  typedef struct {
    action_t action;
    rsp_type_t response;
    grant_t grant;
    bit broadcast;
    logic [63:0] pointer_targets;
    int way;
    logic [TAG_W-1:0] round_tag;
    bit parity_error;
    bit changed;
  } decision_t;

  // line address fields
  function automatic logic [ADDR_W-1:0] line_address(int bank, int set, logic [TAG_W-1:0] tag);
    return {tag, 8'(set), 3'(bank)};
  endfunction

  function automatic int set_key(int bank, int set);
    return bank * SETS + set;
  endfunction

  function automatic rsp_type_t grant_response(grant_t grant);
    case (grant)
      GRANT_GE: return RSP_GE;
      GRANT_GU: return RSP_GU;
      default: return RSP_GS;
    endcase
  endfunction

  function automatic int popcount(logic [63:0] value);
    int n = 0;
    for (int i = 0; i < 64; i++) begin
      n += int'(value[i]);
    end
    return n;
  endfunction

  // entry fields and parity
  function automatic entry_t seal(entry_t e);
    logic [63:0] bits;
    bits = 64'(e);
    bits[62] = ^bits[31:0];
    bits[63] = ^bits[61:32];
    return entry_t'(bits);
  endfunction

  function automatic logic [1:0] parity_errors(entry_t e);
    logic [63:0] bits;
    bits = 64'(e);
    return {^{bits[63], bits[61:32]}, ^{bits[62], bits[31:0]}};
  endfunction

  function automatic entry_t make_entry(logic [TAG_W-1:0] tag, state_t state, int agent);
    entry_t e;
    e = '0;
    e.tag = tag;
    e.state = state;
    e.count = 3'd1;
    e.ptr[0] = 6'(agent);
    return e;
  endfunction

  function automatic logic [63:0] pointer_mask(entry_t e);
    logic [63:0] m = '0;
    for (int i = 0; i < PTRS; i++) begin
      if (i < int'(e.count)) begin
        m[e.ptr[i]] = 1'b1;
      end
    end
    return m;
  endfunction

  // An E entry with count 0 has lost its owner in a parity repair, so it is never E by any agent.
  function automatic bit owned_by(entry_t e, int agent);
    return e.state == ST_E && e.count == 3'd1 && e.ptr[0] == 6'(agent);
  endfunction

  function automatic bit owner_lost(entry_t e);
    return e.state == ST_E && e.count == '0;
  endfunction

  // rounds on these entries go to every enabled agent
  function automatic bit broadcast_entry(entry_t e);
    return e.state == ST_B || owner_lost(e);
  endfunction

  function automatic int holder_weight(entry_t e);
    case (e.state)
      ST_S: return int'(e.count);
      ST_E: return owner_lost(e) ? 64 : 1;
      default: return 64;
    endcase
  endfunction

  class directory;
    entry_t store[int];
    logic [63:0] mask;

    // registers
    bit enable;
    bit mask_lo_written;
    bit mask_hi_written;
    bit sweep_done;
    int unsigned epoch;
    bit round_since_advance;
    logic [ADDR_W-1:0] dropped_lines[$];
    bit inject_arm;
    logic [1:0] inject_half;
    logic [2:0] inject_bank;
    bit log_valid;
    bit log_overflow;
    logic [1:0] log_half;
    logic [2:0] log_bank;
    logic [7:0] log_set;
    logic [1:0] log_way;
    int unsigned cnt_lookups;
    int unsigned cnt_retries;
    int unsigned cnt_rounds;
    int unsigned cnt_broadcasts;
    int unsigned cnt_stale;
    int unsigned cnt_parity;

    function new();
      epoch = 0;
      cold_reset();
    endfunction

    // resets
    function void core_reset();
      store.delete();
      dropped_lines.delete();
      mask = '0;
      enable = 1'b0;
      mask_lo_written = 1'b0;
      mask_hi_written = 1'b0;
      sweep_done = 1'b0;
      inject_arm = 1'b0;
      inject_half = '0;
      inject_bank = '0;
      log_valid = 1'b0;
      log_overflow = 1'b0;
      log_half = '0;
      log_bank = '0;
      log_set = '0;
      log_way = '0;
      cnt_lookups = 0;
      cnt_retries = 0;
      cnt_rounds = 0;
      cnt_broadcasts = 0;
      cnt_stale = 0;
      cnt_parity = 0;
      if (round_since_advance) begin
        epoch = (epoch + 1) % (1 << EPOCH_W);
      end
      round_since_advance = 1'b0;
    endfunction

    // A round counts toward the next epoch advance once XR has taken it, which the bench learns
    // from the round's first flit, or from the grant or retry of a round without target.
    function void round_issued();
      round_since_advance = 1'b1;
    endfunction

    function void cold_reset();
      round_since_advance = 1'b0;
      core_reset();
      epoch = 0;
    endfunction

    function bit accepting();
      return sweep_done && enable && mask_lo_written && mask_hi_written;
    endfunction

    // storage
    function entry_t read_way(int bank, int set, int way);
      int key = (set_key(bank, set) << 2) | way;
      if (store.exists(key)) begin
        return store[key];
      end
      return '0;
    endfunction

    function void write_way(int bank, int set, int way, entry_t e);
      store[(set_key(bank, set) << 2) | way] = e;
    endfunction

    // entry as the next op would see it, parity repairs applied
    function entry_t repaired(entry_t e);
      entry_t r;
      logic [1:0] errors;
      errors = parity_errors(e);
      if (errors[0]) begin
        return '0;
      end
      r = e;
      if (errors[1]) begin
        if (r.state == ST_S) begin
          r.state = ST_B;
        end
        r.count = '0;
        r.ptr = '0;
      end
      return seal(r);
    endfunction

    function int find_way(int bank, int set, logic [TAG_W-1:0] tag);
      for (int w = 0; w < WAYS; w++) begin
        entry_t e;
        e = repaired(read_way(bank, set, w));
        if (e.state != ST_I && e.tag == tag) begin
          return w;
        end
      end
      return -1;
    endfunction

    function entry_t peek(int bank, int set, logic [TAG_W-1:0] tag);
      int w;
      w = find_way(bank, set, tag);
      if (w < 0) begin
        return '0;
      end
      return repaired(read_way(bank, set, w));
    endfunction

    function logic [63:0] broadcast_targets(logic [63:0] enabled, bit back_inv, int agent);
      logic [63:0] t;
      t = enabled;
      if (!back_inv) begin
        t[agent] = 1'b0;
      end
      return t;
    endfunction

    // LK of one op: checks every way, returns the repaired set and logs the op's first error
    function bit check_set(int bank, int set, bit commit, output entry_t ways[WAYS], output bit fixed[WAYS]);
      bit found;
      found = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        entry_t raw;
        logic [1:0] errors;
        raw = read_way(bank, set, w);
        errors = parity_errors(raw);
        ways[w] = repaired(raw);
        fixed[w] = errors != 2'b00;
        if (commit && errors[0] && raw.state != ST_I) begin
          dropped_lines.push_back(line_address(bank, set, raw.tag));
        end
        if (errors != 2'b00 && !found) begin
          found = 1'b1;
          if (commit) begin
            if (log_valid) begin
              log_overflow = 1'b1;
            end else begin
              log_valid = 1'b1;
              log_half = errors;
              log_bank = 3'(bank);
              log_set = 8'(set);
              log_way = 2'(w);
            end
          end
        end
      end
      if (found && commit) begin
        cnt_parity++;
      end
      return found;
    endfunction

    // WR of one op: repaired ways and the changed way
    function void write_back(int bank, int set, entry_t ways[WAYS], bit fixed[WAYS], int changed_way);
      for (int w = 0; w < WAYS; w++) begin
        if (w == changed_way) begin
          entry_t e;
          e = seal(ways[w]);
          if (inject_arm && inject_bank == 3'(bank)) begin
            e.par0 = e.par0 ^ inject_half[0];
            e.par1 = e.par1 ^ inject_half[1];
            inject_arm = 1'b0;
          end
          write_way(bank, set, w, e);
        end else if (fixed[w]) begin
          write_way(bank, set, w, seal(ways[w]));
        end
      end
    endfunction

    // decision at DC; with commit = 0 nothing changes
    function decision_t decide(int bank, int set, logic [TAG_W-1:0] tag, opcode_t op, int agent,
                               bit spare, bit commit);
      decision_t d;
      entry_t ways[WAYS];
      bit fixed[WAYS];
      int hit;
      int free_way;
      entry_t e;
      entry_t next;
      bit in_ptrs;
      logic [63:0] others;

      d.action = ACT_RESPONSE;
      d.response = RSP_RTY;
      d.grant = GRANT_GS;
      d.broadcast = 1'b0;
      d.pointer_targets = '0;
      d.way = -1;
      d.round_tag = tag;
      d.changed = 1'b0;
      d.parity_error = check_set(bank, set, commit, ways, fixed);

      hit = -1;
      free_way = -1;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (ways[w].state != ST_I && ways[w].tag == tag) begin
          hit = w;
        end
        if (ways[w].state == ST_I) begin
          free_way = w;
        end
      end

      if (hit >= 0) begin
        e = ways[hit];
        d.way = hit;
        next = e;
        others = pointer_mask(e);
        in_ptrs = e.state == ST_S && others[agent];
        others[agent] = 1'b0;

        if (e.busy) begin
          d.response = (op == OP_EVN) ? RSP_EACK : RSP_RTY;
        end else begin
          case (op)
            OP_RDS: begin
              d.response = RSP_GS;
              if (e.state == ST_S && !in_ptrs) begin
                if (int'(e.count) < PTRS) begin
                  next.ptr[e.count] = 6'(agent);
                  next.count = e.count + 3'd1;
                end else begin
                  next.state = ST_B;
                  next.count = '0;
                  next.ptr = '0;
                end
              end else if (owned_by(e, agent)) begin
                next = make_entry(tag, ST_S, agent);
              end else if (owner_lost(e)) begin
                d.action = ACT_ROUND;
                d.broadcast = 1'b1;
              end else if (e.state == ST_E) begin
                d.action = ACT_ROUND;
                d.pointer_targets = pointer_mask(e);
              end
            end

            OP_RDX, OP_UPG: begin
              if (op == OP_UPG && (in_ptrs || owned_by(e, agent))) begin
                d.grant = GRANT_GU;
              end else begin
                d.grant = GRANT_GE;
              end
              d.response = grant_response(d.grant);
              if (owned_by(e, agent)) begin
                // owner asks again: nothing to change
              end else if (e.state == ST_S && others == '0) begin
                next = make_entry(tag, ST_E, agent);
              end else if (broadcast_entry(e)) begin
                d.action = ACT_ROUND;
                d.broadcast = 1'b1;
              end else begin
                d.action = ACT_ROUND;
                d.pointer_targets = others;
              end
            end

            default: begin
              d.response = RSP_EACK;
              if (in_ptrs) begin
                int j;
                j = 0;
                next.ptr = '0;
                for (int i = 0; i < PTRS; i++) begin
                  if (i < int'(e.count) && e.ptr[i] != 6'(agent)) begin
                    next.ptr[j] = e.ptr[i];
                    j++;
                  end
                end
                next.count = 3'(j);
                if (j == 0) begin
                  next = '0;
                end
              end else if (owned_by(e, agent)) begin
                next = '0;
              end
            end
          endcase

          if (d.action == ACT_ROUND) begin
            if (spare) begin
              next.busy = 1'b1;
            end else begin
              d.response = RSP_RTY;
              d.action = ACT_RESPONSE;
              next = e;
            end
          end
        end
        d.changed = next != e;
        ways[hit] = next;
      end else if (op == OP_EVN) begin
        d.response = RSP_EACK;
      end else if (free_way >= 0) begin
        d.way = free_way;
        d.grant = (op == OP_RDS) ? GRANT_GS : GRANT_GE;
        d.response = grant_response(d.grant);
        ways[free_way] = make_entry(tag, (op == OP_RDS) ? ST_S : ST_E, agent);
        d.changed = 1'b1;
      end else begin
        bit any_busy;
        int victim;
        any_busy = 1'b0;
        victim = 0;
        for (int w = 0; w < WAYS; w++) begin
          any_busy |= ways[w].busy;
          if (holder_weight(ways[w]) < holder_weight(ways[victim])) begin
            victim = w;
          end
        end
        d.response = RSP_RTY;
        if (!any_busy) begin
          d.action = ACT_VICTIM;
          d.way = victim;
          d.round_tag = ways[victim].tag;
          d.broadcast = broadcast_entry(ways[victim]);
          d.pointer_targets = d.broadcast ? '0 : pointer_mask(ways[victim]);
          if (spare) begin
            ways[victim].busy = 1'b1;
            d.changed = 1'b1;
          end
        end
      end

      if (commit) begin
        cnt_lookups++;
        if (d.response == RSP_RTY) begin
          cnt_retries++;
        end
        if (spare && d.action != ACT_RESPONSE) begin
          cnt_rounds++;
          if (d.broadcast) begin
            cnt_broadcasts++;
          end
        end
        write_back(bank, set, ways, fixed, d.changed ? d.way : -1);
      end
      return d;
    endfunction

    // completion op of a round; returns 1 when the way still held the busy line
    function bit complete(int bank, int set, int way, logic [TAG_W-1:0] tag, bit back_inv, grant_t grant,
                          int agent);
      entry_t ways[WAYS];
      bit fixed[WAYS];
      bit held;
      void'(check_set(bank, set, 1'b1, ways, fixed));
      held = ways[way].state != ST_I && ways[way].tag == tag && ways[way].busy;
      if (held) begin
        if (back_inv) begin
          ways[way] = '0;
        end else begin
          ways[way] = make_entry(tag, (grant == GRANT_GS) ? ST_S : ST_E, agent);
        end
      end
      write_back(bank, set, ways, fixed, held ? way : -1);
      return held;
    endfunction

    // register port
    function logic [31:0] reg_value(int addr);
      case (addr)
        REG_CONTROL: return {31'd0, enable};
        REG_STATUS: return {6'd0, 10'(epoch), 12'd0, mask_hi_written, mask_lo_written, accepting(), sweep_done};
        REG_AGENT_MASK_LO: return mask[31:0];
        REG_AGENT_MASK_HI: return mask[63:32];
        REG_PARITY_LOG: return {log_valid, log_overflow, log_half, 15'd0, log_bank, log_set, log_way};
        REG_PARITY_INJECT: return {25'd0, inject_bank, 1'b0, inject_half, inject_arm};
        REG_CNT_LOOKUPS: return cnt_lookups;
        REG_CNT_RETRIES: return cnt_retries;
        REG_CNT_ROUNDS: return cnt_rounds;
        REG_CNT_BROADCASTS: return cnt_broadcasts;
        REG_CNT_STALE_ACKS: return cnt_stale;
        REG_CNT_PARITY: return cnt_parity;
        default: return '0;
      endcase
    endfunction

    function void reg_write(int addr, logic [31:0] data);
      case (addr)
        REG_CONTROL: enable = data[0];
        REG_AGENT_MASK_LO: begin
          mask[31:0] = data;
          mask_lo_written = 1'b1;
        end
        REG_AGENT_MASK_HI: begin
          mask[63:32] = data;
          mask_hi_written = 1'b1;
        end
        REG_PARITY_LOG: begin
          log_valid = 1'b0;
          log_overflow = 1'b0;
          log_half = '0;
          log_bank = '0;
          log_set = '0;
          log_way = '0;
        end
        REG_PARITY_INJECT: begin
          inject_arm = data[0];
          inject_half = data[2:1];
          inject_bank = data[6:4];
        end
        REG_CNT_LOOKUPS: cnt_lookups = 0;
        REG_CNT_RETRIES: cnt_retries = 0;
        REG_CNT_ROUNDS: cnt_rounds = 0;
        REG_CNT_BROADCASTS: cnt_broadcasts = 0;
        REG_CNT_STALE_ACKS: cnt_stale = 0;
        REG_CNT_PARITY: cnt_parity = 0;
        default: ;
      endcase
    endfunction
  endclass

endpackage
