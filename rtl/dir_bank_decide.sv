// Decision: protocol table against the looked-up set, new entry and the words to write back
module dir_bank_decide
  import dir_pkg::*;
(
  // op
  input  logic completion,
  input  logic back_inv,
  input  logic granted,
  input  grant_t grant,
  input  opcode_t opcode,
  input  logic [AGENT_W-1:0] agent,
  input  logic [TAG_W-1:0] tag,

  // lookup
  input  entry_t [WAYS-1:0] entry,
  input  logic [WAYS-1:0] repair,
  input  logic [WAYS-1:0] target,
  input  logic hit,
  input  logic free_any,
  input  logic busy_any,
  input  logic [WAYS-1:0][PTRS-1:0] live,
  input  logic [WAYS-1:0][PTRS-1:0] requester,

  // spare record and parity injection
  input  logic spare_held,
  input  logic inject_enable,
  input  logic [1:0] inject_half,

  // response
  output logic respond,
  output rsp_type_t rsp_kind,

  // round
  output logic round,
  output logic round_back_inv,
  output logic round_broadcast,
  output grant_t round_grant,
  output logic [WAY_W-1:0] round_way,
  output logic [TAG_W-1:0] round_tag,
  output logic [PTRS-1:0] round_targets,
  output logic [PTRS-1:0][AGENT_W-1:0] round_ptr,

  // write back
  output logic [1:0] write,
  output logic [1:0][127:0] word,
  output logic inject_taken
);

  typedef enum logic [2:0] {
    KEEP,
    FRESH,
    CLEAR,
    MARK_BUSY,
    APPEND,
    TO_BROADCAST,
    TO_SHARED,
    REMOVE
  } change_t;

  entry_t base;
  logic [PTRS-1:0] base_live;
  logic [PTRS-1:0] base_requester;
  logic requester_in;
  logic [PTRS-1:0] others;
  logic upgrade;
  logic owner_lost;
  logic start;
  change_t change;
  state_t fresh_state;
  entry_t next;
  logic [PTRS-1:0][AGENT_W-1:0] base_ptr;
  logic [PTRS-1:0][AGENT_W-1:0] compacted;
  logic [PTRS-1:0][AGENT_W-1:0] appended;
  entry_t [WAYS-1:0] out;
  logic base_tag_parity;
  logic tag_parity;
  logic agent_parity;
  logic next_tag_parity;
  logic next_pointer_parity;

  // entry of the target way
  always_comb begin
    base = '0;
    base_live = '0;
    base_requester = '0;
    for (int w = 0; w < WAYS; w++) begin
      base = base | (entry[w] & {64{target[w]}});
      base_live = base_live | (live[w] & {PTRS{target[w]}});
      base_requester = base_requester | (requester[w] & {PTRS{target[w]}});
    end
  end

  assign requester_in = |base_requester;
  assign others = base_live & ~base_requester;
  assign upgrade = opcode == OP_UPG && requester_in;

  // protocol table
  always_comb begin
    change = KEEP;
    fresh_state = ST_E;
    respond = 1'b1;
    rsp_kind = RSP_RTY;
    start = 1'b0;
    round_back_inv = 1'b0;
    if (completion) begin
      respond = !back_inv && !granted;
      rsp_kind = rsp_type_t'({1'b0, grant});
      if (grant == GRANT_GS) begin
        fresh_state = ST_S;
      end
      if (hit && base.busy) begin
        if (back_inv) begin
          change = CLEAR;
        end else begin
          change = FRESH;
        end
      end
    end else if (hit && base.busy) begin
      if (opcode == OP_EVN) begin
        rsp_kind = RSP_EACK;
      end
    end else if (opcode == OP_EVN) begin
      rsp_kind = RSP_EACK;
      if (hit && requester_in) begin
        if (base.count == 3'd1) begin
          change = CLEAR;
        end else begin
          change = REMOVE;
        end
      end
    end else if (!hit) begin
      if (free_any) begin
        change = FRESH;
        if (opcode == OP_RDS) begin
          fresh_state = ST_S;
          rsp_kind = RSP_GS;
        end else begin
          rsp_kind = RSP_GE;
        end
      end else if (!busy_any) begin
        start = 1'b1;
        round_back_inv = 1'b1;
      end
    end else if (opcode == OP_RDS) begin
      rsp_kind = RSP_GS;
      if (base.state == ST_S && !requester_in) begin
        if (base.count < 3'd5) begin
          change = APPEND;
        end else begin
          change = TO_BROADCAST;
        end
      end
      if (base.state == ST_E) begin
        if (requester_in) begin
          change = TO_SHARED;
        end else begin
          start = 1'b1;
        end
      end
    end else begin
      if (upgrade) begin
        rsp_kind = RSP_GU;
      end else begin
        rsp_kind = RSP_GE;
      end
      if (base.state == ST_S && others == '0) begin
        change = FRESH;
      end else if (!(base.state == ST_E && requester_in)) begin
        start = 1'b1;
      end
    end

    // A round needs the spare record; without it the op is retried and changes nothing.
    if (start) begin
      if (spare_held) begin
        change = MARK_BUSY;
        respond = round_back_inv;
        rsp_kind = RSP_RTY;
      end else begin
        change = KEEP;
        rsp_kind = RSP_RTY;
      end
    end
  end

  assign round = start && spare_held;
  // An E entry with count 0 lost its owner in a parity repair, so its rounds go to every agent.
  assign owner_lost = base.state == ST_E && base.count == '0;
  assign round_broadcast = base.state == ST_B || owner_lost;
  assign round_tag = base.tag;
  assign round_targets = round_back_inv ? base_live : others;
  assign round_ptr = base.ptr;

  always_comb begin
    round_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (target[w]) begin
        round_way = WAY_W'(w);
      end
    end
  end

  always_comb begin
    if (opcode == OP_RDS) begin
      round_grant = GRANT_GS;
    end else if (upgrade) begin
      round_grant = GRANT_GU;
    end else begin
      round_grant = GRANT_GE;
    end
  end

  assign base_ptr = base.ptr;

  // pointers with the requester taken out, in order
  always_comb begin
    logic removed;
    removed = 1'b0;
    for (int i = 0; i < PTRS; i++) begin
      removed = removed | base_requester[i];
      compacted[i] = base_ptr[i];
      if (removed) begin
        compacted[i] = i < PTRS - 1 ? base_ptr[i+1] : '0;
      end
    end
  end

  // pointers with the requester added after the last one
  always_comb begin
    appended = base_ptr;
    for (int i = 0; i < PTRS; i++) begin
      if (base.count == COUNT_W'(i)) begin
        appended[i] = agent;
      end
    end
  end

  // new entry
  always_comb begin
    next = base;
    case (change)
      FRESH: begin
        next = '0;
        next.tag = tag;
        next.state = fresh_state;
        next.count = 3'd1;
        next.ptr[0] = agent;
      end
      CLEAR: begin
        next = '0;
      end
      MARK_BUSY: begin
        next.busy = 1'b1;
      end
      APPEND: begin
        next.ptr = appended;
        next.count = base.count + 1'b1;
      end
      TO_BROADCAST: begin
        next.state = ST_B;
        next.count = '0;
        next.ptr = '0;
      end
      TO_SHARED: begin
        next.state = ST_S;
      end
      REMOVE: begin
        next.ptr = compacted;
        next.count = base.count - 1'b1;
      end
      default: begin
      end
    endcase
    next.par0 = next_tag_parity ^ ^{next.count, next.busy, next.state} ^ (inject_taken && inject_half[0]);
    next.par1 = next_pointer_parity ^ (inject_taken && inject_half[1]);
  end

  // Parity of the new entry is built from the base entry's parity and the fields that change,
  // not from a full tree after the decision. It relies on pointers beyond count being zero.
  assign base_tag_parity = ^{base.par0, base.count, base.busy, base.state};
  assign tag_parity = ^tag;
  assign agent_parity = ^agent;

  always_comb begin
    next_tag_parity = base_tag_parity;
    next_pointer_parity = base.par1;
    case (change)
      FRESH: begin
        next_tag_parity = tag_parity;
        next_pointer_parity = agent_parity;
      end
      CLEAR: begin
        next_tag_parity = 1'b0;
        next_pointer_parity = 1'b0;
      end
      TO_BROADCAST: begin
        next_pointer_parity = 1'b0;
      end
      APPEND, REMOVE: begin
        next_pointer_parity = base.par1 ^ agent_parity;
      end
      default: begin
      end
    endcase
  end

  assign inject_taken = inject_enable && change != KEEP;

  // Write back the target way and every repaired way. An unchanged target writes back
  // exactly what it read, so the word select needs no decision.
  for (genvar w = 0; w < WAYS; w++) begin : g_out
    assign out[w] = target[w] ? next : entry[w];
  end

  for (genvar m = 0; m < 2; m++) begin : g_word
    assign word[m] = {out[2*m+1], out[2*m]};
    assign write[m] = (change != KEEP && |target[2*m+1:2*m]) || |repair[2*m+1:2*m];
  end

endmodule
