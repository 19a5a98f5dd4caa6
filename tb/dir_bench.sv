// Scoreboard, agents and traffic of the directory slice testbench
package dir_bench;
  import dir_pkg::*;
  import dir_model::*;

  typedef enum int {
    TRAFFIC_NONE,
    TRAFFIC_RANDOM,
    TRAFFIC_WORKLOAD,
    TRAFFIC_UNIFORM
  } traffic_t;

  typedef enum int {
    WAIT_DECISION,
    WAIT_RESPONSE,
    WAIT_GRANT,
    WAIT_VICTIM_RETRY
  } progress_t;

  // what a message from the block explains
  typedef enum int {
    EXPLAIN_RESPONSE,
    EXPLAIN_ROUND,
    EXPLAIN_VICTIM
  } explain_t;

  typedef struct {
    opcode_t op;
    int agent;
    int txn;
    logic [ADDR_W-1:0] addr;
  } request_t;

  typedef struct {
    request_t req;
    int bank;
    int set;
    logic [TAG_W-1:0] tag;
    int link;
    longint capture;
    progress_t progress;
    int round;
    bit ordered;
    rsp_type_t expected;
  } pending_t;

  typedef struct {
    bit back_inv;
    bit broadcast;
    int bank;
    int set;
    int way;
    logic [TAG_W-1:0] tag;
    int agent;
    int key;
    grant_t grant;
    int record;
    int epoch;
    logic [63:0] targets;
    int acks_total;
    int acks_sent;
    longint last_ack;
  } round_t;

  typedef struct {
    longint due;
    longint issued;
    int round;
    int record;
    int epoch;
    int agent;
    int wait_key;
    bit excess;
  } ack_t;

  typedef struct {
    longint due;
    int bank;
    int set;
    int way;
    logic [TAG_W-1:0] tag;
    bit back_inv;
    grant_t grant;
    int agent;
  } deferred_t;

  typedef struct {
    int bank;
    longint cycle;
    bit records_short;
    string what;
  } suspect_t;

  typedef struct {
    bit expected;
    suspect_t suspect;
    longint deadline;
    pending_t request;
    decision_t decision;
  } victim_wait_t;

  // what the bench saw of one request
  typedef struct {
    bit done;
    bit observed;
    longint capture;
    longint answered;
    rsp_type_t response;
    int latency;
    bit round;
    bit back_inv;
    bit broadcast;
    logic [63:0] targets;
    int record;
  } outcome_t;

  function automatic logic [63:0] request_flit(request_t r);
    req_flit_t f;
    f = '0;
    f.opcode = r.op;
    f.agent = 6'(r.agent);
    f.txn = 8'(r.txn);
    f.addr = r.addr;
    return 64'(f);
  endfunction

  function automatic string op_name(opcode_t op);
    case (op)
      OP_RDS: return "RDS";
      OP_RDX: return "RDX";
      OP_UPG: return "UPG";
      default: return "EVN";
    endcase
  endfunction

  function automatic string rsp_name(rsp_type_t kind);
    case (kind)
      RSP_GS: return "GS";
      RSP_GE: return "GE";
      RSP_GU: return "GU";
      RSP_RTY: return "RTY";
      RSP_EACK: return "EACK";
      default: return $sformatf("type%0d", int'(kind));
    endcase
  endfunction

  function automatic string entry_text(entry_t e);
    string states[4] = '{"I", "S", "E", "B"};
    return $sformatf("%s%s count %0d ptrs %0d,%0d,%0d,%0d,%0d", states[e.state], e.busy ? " busy" : "",
                     e.count, e.ptr[0], e.ptr[1], e.ptr[2], e.ptr[3], e.ptr[4]);
  endfunction

  // xorshift64*, so that a seed gives the same traffic on every simulator
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_f491_4f6c_dd1d) >> 32);
    endfunction

    function int below(int n);
      return int'(next() % 32'(n));
    endfunction

    function bit permille(int p);
      return below(1000) < p;
    endfunction
  endclass

  class scoreboard;
    directory model;
    random_source rng;
    longint now;
    int errors;
    bit strict;
    bit alt_mask_valid;
    logic [63:0] alt_mask;
    int settle_cycles;
    int victim_wait_cycles;
    int grant_timeout;
    int decision_timeout;

    // agents
    int ack_delay;
    int ack_jitter;
    bit hold_agent[64];
    int race_permille;
    bit duplicate_next_ack;

    // traffic
    traffic_t traffic;
    int invalidating_permille;
    int broadcast_permille;
    int lines_per_set;
    bit all_wide;
    int retry_delay;
    request_t retry_queue[$];
    longint retry_due[$];
    bit line_retrying[longint];
    request_t urgent[$];

    // agents' own view of each line
    logic [63:0] line_holders[longint];
    bit line_exclusive[longint];
    // agents that may request each line, where the traffic draws them from a set of the line's own
    bit line_sets;
    logic [63:0] line_agents[longint];
    bit drop_after_answer[int];
    int held_rdx_permille;

    // bookkeeping
    pending_t pending[int];
    int line_open[longint];
    int line_waiting[longint];
    int agent_line_open[longint];
    bit ordered;
    int ordered_keys[$];
    int set_open[int];
    longint set_hold[int];
    round_t rounds[int];
    int record_round[int];
    int next_round;
    ack_t acks[$];
    deferred_t deferred[$];
    victim_wait_t victim_waits[int];
    bit race_open[int];
    int set_evicting[int];
    longint bank_round_seen[BANKS];
    int exclusive_holder[longint];
    int next_txn[64];
    outcome_t outcomes[int];

    // statistics
    longint window_start;
    longint window_end;
    longint stat_requests;
    longint stat_lookups;
    longint stat_retries;
    longint stat_rounds;
    longint stat_broadcasts;
    longint stat_acks;
    longint stat_ack_delay;
    longint stat_back_invalidations;
    longint stat_races;
    longint stat_zero_target;
    longint stat_old_mask;
    longint stat_new_mask;
    longint stat_round_targets;
    longint stat_rounds_seen;
    longint stat_records_full;
    int records_full_level;
    longint total_rounds;
    longint total_lookups;
    int latency_min;
    int latency_max;
    int latency_count;

    function new(longint unsigned seed);
      model = new();
      rng = new(seed);
      now = 0;
      errors = 0;
      trace = 1'b0;
      strict = 1'b1;
      ordered = 1'b0;
      alt_mask_valid = 1'b0;
      alt_mask = '0;
      // The ports do not show when a completion without a grant (back-invalidation, round without
      // target) frees its way. The model applies it 200 cycles after the last ack or the grant, and
      // traffic keeps away from the set until then.
      settle_cycles = 200;
      victim_wait_cycles = 600;
      grant_timeout = 3000;
      decision_timeout = 6000;
      ack_delay = 12;
      ack_jitter = 0;
      race_permille = 0;
      duplicate_next_ack = 1'b0;
      traffic = TRAFFIC_NONE;
      invalidating_permille = 0;
      broadcast_permille = 0;
      lines_per_set = WAYS;
      all_wide = 1'b0;
      retry_delay = 40;
      held_rdx_permille = 0;
      line_sets = 1'b0;
      records_full_level = RECORDS - BANKS;
      total_rounds = 0;
      total_lookups = 0;
      next_round = 0;
      foreach (bank_round_seen[b]) begin
        bank_round_seen[b] = 0;
      end
      foreach (hold_agent[i]) begin
        hold_agent[i] = 1'b0;
      end
      foreach (next_txn[i]) begin
        next_txn[i] = 0;
      end
      window_start = 0;
      window_end = 0;
      clear_statistics();
      latency_min = 1 << 30;
      latency_max = -1;
      latency_count = 0;
    endfunction

    bit trace;

    function void note(string text);
      if (trace) begin
        $display("[%0d] %s", now, text);
      end
    endfunction

    function void error(string text);
      errors++;
      $display("BENCH ERROR at cycle %0d: %s", now, text);
      if (errors >= 40) begin
        $display("BENCH FAIL: stopped after %0d scoreboard errors", errors);
        $finish;
      end
    endfunction

    function void clear_statistics();
      stat_requests = 0;
      stat_lookups = 0;
      stat_retries = 0;
      stat_rounds = 0;
      stat_broadcasts = 0;
      stat_acks = 0;
      stat_ack_delay = 0;
      stat_back_invalidations = 0;
      stat_races = 0;
      stat_zero_target = 0;
      stat_old_mask = 0;
      stat_new_mask = 0;
      stat_round_targets = 0;
      stat_rounds_seen = 0;
      stat_records_full = 0;
    endfunction

    function bit in_window();
      return now >= window_start && now < window_end;
    endfunction

    function int key_of(int agent, int txn);
      return agent * 256 + txn;
    endfunction

    function bit quiet();
      return pending.size() == 0 && acks.size() == 0 && deferred.size() == 0 && victim_waits.size() == 0 &&
             urgent.size() == 0 && retry_queue.size() == 0 && suspects.size() == 0;
    endfunction

    // Random traffic leaves a set alone while a back-invalidation in it is open or settling, since the
    // moment its completion frees the way cannot be seen at the ports.
    function bit set_free(int skey);
      if (set_open.exists(skey) || victim_waits.exists(skey) || set_evicting.exists(skey)) begin
        return 1'b0;
      end
      return !(set_hold.exists(skey) && set_hold[skey] > now);
    endfunction

    function int alloc_txn(int agent);
      for (int i = 0; i < 256; i++) begin
        int txn;
        txn = (next_txn[agent] + i) % 256;
        if (!pending.exists(key_of(agent, txn)) && !race_open.exists(key_of(agent, txn))) begin
          next_txn[agent] = (txn + 1) % 256;
          return txn;
        end
      end
      return -1;
    endfunction

    function void clear_outcome(int key);
      outcome_t o;
      o.done = 1'b0;
      o.observed = 1'b0;
      o.capture = -1;
      o.answered = -1;
      o.response = RSP_RTY;
      o.latency = -1;
      o.round = 1'b0;
      o.back_inv = 1'b0;
      o.broadcast = 1'b0;
      o.targets = '0;
      o.record = -1;
      outcomes[key] = o;
    endfunction

    // a request left on a link; its input flop captures it at the given edge
    function int sent(request_t r, int link, longint capture);
      pending_t p;
      int key;
      key = key_of(r.agent, r.txn);
      note($sformatf("send %s agent %0d txn %0d line %h link %0d", op_name(r.op), r.agent, r.txn, r.addr, link));
      if (pending.exists(key)) begin
        error($sformatf("bench reused agent %0d txn %0d while in flight", r.agent, r.txn));
      end
      p.req = r;
      p.bank = int'(addr_bank(r.addr));
      p.set = int'(addr_set(r.addr));
      p.tag = addr_tag(r.addr);
      p.link = link;
      p.capture = capture;
      p.progress = WAIT_DECISION;
      p.round = -1;
      p.ordered = ordered;
      p.expected = RSP_RTY;
      pending[key] = p;
      if (ordered) begin
        ordered_keys.push_back(key);
      end
      if (!line_open.exists(longint'(r.addr))) begin
        line_open[longint'(r.addr)] = 0;
      end
      line_open[longint'(r.addr)]++;
      if (!set_open.exists(set_key(p.bank, p.set))) begin
        set_open[set_key(p.bank, p.set)] = 0;
      end
      set_open[set_key(p.bank, p.set)]++;
      if (r.op != OP_EVN) begin
        if (!line_waiting.exists(longint'(r.addr))) begin
          line_waiting[longint'(r.addr)] = key;
        end else if (!ordered) begin
          error($sformatf("bench sent two undecided requests to line %h", r.addr));
        end
        if (agent_line_open.exists(agent_line(r.agent, r.addr))) begin
          error($sformatf("bench sent agent %0d a second open request to line %h", r.agent, r.addr));
        end
        agent_line_open[agent_line(r.agent, r.addr)] = key;
      end
      if (r.op == OP_EVN) begin
        drop_line(r.agent, longint'(r.addr));
      end
      clear_outcome(key);
      outcomes[key].capture = capture;
      if (in_window()) begin
        stat_requests++;
      end
      return key;
    endfunction

    function void retire(int key);
      pending_t p;
      longint line;
      int skey;
      p = pending[key];
      line = longint'(p.req.addr);
      skey = set_key(p.bank, p.set);
      line_open[line]--;
      if (line_open[line] == 0) begin
        line_open.delete(line);
      end
      set_open[skey]--;
      if (set_open[skey] == 0) begin
        set_open.delete(skey);
      end
      if (line_waiting.exists(line) && line_waiting[line] == key) begin
        line_waiting.delete(line);
      end
      if (agent_line_open.exists(agent_line(p.req.agent, p.req.addr)) &&
          agent_line_open[agent_line(p.req.agent, p.req.addr)] == key) begin
        agent_line_open.delete(agent_line(p.req.agent, p.req.addr));
      end
      if (p.ordered) begin
        foreach (ordered_keys[i]) begin
          if (ordered_keys[i] == key) begin
            ordered_keys.delete(i);
            break;
          end
        end
      end
      race_open.delete(key);
      drop_after_answer.delete(key);
      pending.delete(key);
    endfunction

    function void drop_line(int agent, longint line);
      if (!line_holders.exists(line)) begin
        return;
      end
      line_holders[line][agent] = 1'b0;
      if (line_holders[line] == '0) begin
        line_holders.delete(line);
        line_exclusive.delete(line);
      end
    endfunction

    // A grant adds its requester, unless an invalidation reached the agent while the request was
    // open. The agent then makes its one access and drops the line.
    function void view_answer(int key, pending_t p, rsp_type_t kind);
      longint line;
      line = longint'(p.req.addr);
      if (drop_after_answer.exists(key) || !(kind == RSP_GS || kind == RSP_GE || kind == RSP_GU)) begin
        return;
      end
      if (kind == RSP_GS) begin
        if (!line_holders.exists(line)) begin
          line_holders[line] = '0;
        end
        line_holders[line][p.req.agent] = 1'b1;
        line_exclusive.delete(line);
      end else begin
        line_holders[line] = '0;
        line_holders[line][p.req.agent] = 1'b1;
        line_exclusive[line] = 1'b1;
      end
    endfunction

    function longint agent_line(int agent, logic [ADDR_W-1:0] addr);
      return (longint'(addr) << 6) | longint'(agent);
    endfunction

    // Requests sent in a known order (one link, one bank) are decided in that order. When a message
    // explains one of them, the ones ahead of it in its set are decided first. Those must answer at
    // once, and their responses, which can still wait in the block, are checked when they arrive.
    function int settle_ahead(int skey, explain_t kind, int key, longint line, logic [TAG_W-1:0] victim_tag);
      int order[$];
      order = ordered_keys;
      foreach (order[i]) begin
        int k;
        pending_t p;
        decision_t d;
        k = order[i];
        if (!pending.exists(k)) begin
          continue;
        end
        p = pending[k];
        if (p.progress != WAIT_DECISION || set_key(p.bank, p.set) != skey) begin
          continue;
        end
        if (kind == EXPLAIN_RESPONSE && k == key) begin
          return k;
        end
        d = model.decide(p.bank, p.set, p.tag, p.req.op, p.req.agent, 1'b1, 1'b0);
        if (kind == EXPLAIN_ROUND && p.req.op != OP_EVN && longint'(p.req.addr) == line && d.action == ACT_ROUND) begin
          return k;
        end
        if (kind == EXPLAIN_VICTIM && d.action == ACT_VICTIM && d.round_tag == victim_tag) begin
          return k;
        end
        if (d.action != ACT_RESPONSE) begin
          error($sformatf("%s is decided ahead of a later message but needs a round", describe(p)));
          return -1;
        end
        d = commit(p, 1'b1);
        count_decision(d.response, 1'b0, 1'b0);
        note($sformatf("decided ahead: %s expects %s", describe(p), rsp_name(d.response)));
        pending[k].progress = WAIT_RESPONSE;
        pending[k].expected = d.response;
        if (line_waiting.exists(longint'(p.req.addr)) && line_waiting[longint'(p.req.addr)] == k) begin
          line_waiting.delete(longint'(p.req.addr));
        end
      end
      return -1;
    endfunction

    function void observe(int key, longint cycle);
      if (!outcomes[key].observed) begin
        int latency;
        latency = int'(cycle - pending[key].capture);
        outcomes[key].observed = 1'b1;
        outcomes[key].latency = latency;
        latency_count++;
        if (latency < latency_min) begin
          latency_min = latency;
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end
      if (line_waiting.exists(longint'(pending[key].req.addr)) &&
          line_waiting[longint'(pending[key].req.addr)] == key) begin
        line_waiting.delete(longint'(pending[key].req.addr));
      end
    endfunction

    function string describe(pending_t p);
      return $sformatf("%s agent %0d txn %0d line %h (bank %0d set %0d tag %h, entry %s)", op_name(p.req.op),
                       p.req.agent, p.req.txn, p.req.addr, p.bank, p.set, p.tag,
                       entry_text(model.peek(p.bank, p.set, p.tag)));
    endfunction

    // A bank lacks a spare record only while records are short or around a round of its own. That
    // round's invalidation can leave after the retry, so the check is made some cycles later.
    suspect_t suspects[$];

    function void suspect_retry(int bank, string what);
      suspect_t t;
      t.bank = bank;
      t.cycle = now;
      t.records_short = rounds.size() + deferred.size() >= 40;
      t.what = what;
      suspects.push_back(t);
    endfunction

    function void judge_suspects(bit all);
      while (suspects.size() > 0 && (all || suspects[0].cycle + 400 <= now)) begin
        suspect_t t;
        t = suspects.pop_front();
        if (!t.records_short && bank_round_seen[t.bank] < t.cycle - 200) begin
          error($sformatf("%s though bank %0d started no round from cycle %0d to %0d and records were free",
                          t.what, t.bank, t.cycle - 200, now));
        end
      end
    endfunction

    function decision_t commit(pending_t p, bit spare);
      return model.decide(p.bank, p.set, p.tag, p.req.op, p.req.agent, spare, 1'b1);
    endfunction

    function void count_decision(rsp_type_t response, bit round, bit broadcast);
      total_rounds += longint'(round);
      total_lookups += longint'(response != RSP_RTY);
      if (!in_window()) begin
        return;
      end
      if (response == RSP_RTY) begin
        stat_retries++;
      end else begin
        stat_lookups++;
      end
      if (round) begin
        stat_rounds++;
        stat_broadcasts += longint'(broadcast);
      end
    endfunction

    // targets of a broadcast round under the mask in force, or under the other mask of a mask write
    function bit broadcast_matches(logic [63:0] targets, bit back_inv, int agent);
      if (targets == model.broadcast_targets(model.mask, back_inv, agent)) begin
        stat_old_mask++;
        return 1'b1;
      end
      if (alt_mask_valid && targets == model.broadcast_targets(alt_mask, back_inv, agent)) begin
        stat_new_mask++;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function void add_deferred(int bank, int set, int way, logic [TAG_W-1:0] tag, bit back_inv, grant_t grant,
                               int agent);
      deferred_t c;
      int skey;
      c.due = now + settle_cycles;
      c.bank = bank;
      c.set = set;
      c.way = way;
      c.tag = tag;
      c.back_inv = back_inv;
      c.grant = grant;
      c.agent = agent;
      deferred.push_back(c);
      skey = set_key(bank, set);
      if (!set_hold.exists(skey) || set_hold[skey] < c.due) begin
        set_hold[skey] = c.due + 1;
      end
    endfunction

    // agents ack every target, after their delay
    function void open_round(round_t r, int requester_key);
      int id;
      id = next_round++;
      r.acks_sent = 0;
      r.acks_total = popcount(r.targets);
      r.last_ack = now;
      r.key = requester_key;
      rounds[id] = r;
      record_round[r.record] = id;
      bank_round_seen[r.bank] = now;
      if (r.back_inv) begin
        stat_back_invalidations++;
        set_evicting[set_key(r.bank, r.set)] = id;
      end
      if (in_window()) begin
        stat_rounds_seen++;
        stat_round_targets += longint'(r.acks_total);
      end
      for (int agent = 0; agent < 64; agent++) begin
        if (r.targets[agent]) begin
          ack_t a;
          a.due = now + ack_delay + ((ack_jitter > 0) ? rng.below(ack_jitter + 1) : 0);
          a.issued = now;
          a.round = id;
          a.record = r.record;
          a.epoch = r.epoch;
          a.agent = agent;
          a.wait_key = -1;
          a.excess = 1'b0;

          // A target with its own RDS, RDX or UPG open on the line acks once that request is
          // answered, even when the invalidation overtakes the response.
          if (agent_line_open.exists(agent_line(agent, line_address(r.bank, r.set, r.tag)))) begin
            a.wait_key = agent_line_open[agent_line(agent, line_address(r.bank, r.set, r.tag))];
            drop_after_answer[a.wait_key] = 1'b1;
          end
          drop_line(agent, longint'(line_address(r.bank, r.set, r.tag)));

          if (a.wait_key < 0 && race_permille > 0 && rng.permille(race_permille) && !(agent == r.agent && !r.back_inv)) begin
            request_t e;
            e.op = OP_EVN;
            e.agent = agent;
            e.txn = alloc_txn(agent);
            e.addr = line_address(r.bank, r.set, r.tag);
            if (e.txn >= 0) begin
              stat_races++;
              urgent.push_back(e);
              race_open[key_of(agent, e.txn)] = 1'b1;
              a.wait_key = key_of(agent, e.txn);
            end
          end
          insert_ack(a);
          if (duplicate_next_ack && r.acks_total == 1) begin
            a.excess = 1'b1;
            insert_ack(a);
            duplicate_next_ack = 1'b0;
          end
        end
      end
    endfunction

    function void insert_ack(ack_t a);
      int i;
      i = acks.size();
      while (i > 0 && acks[i-1].due > a.due) begin
        i--;
      end
      acks.insert(i, a);
    endfunction

    // first ready ack, of any round or of the given one, taken out of the queue
    function bit next_ack(output ack_t a, input int round = -1);
      for (int i = 0; i < acks.size(); i++) begin
        if (acks[i].due > now) begin
          return 1'b0;
        end
        if (round >= 0 && acks[i].round != round) begin
          continue;
        end
        if (!hold_agent[acks[i].agent] &&
            !(acks[i].wait_key >= 0 && (race_open.exists(acks[i].wait_key) || pending.exists(acks[i].wait_key)))) begin
          a = acks[i];
          acks.delete(i);
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // an ack was driven; counted = the block takes acks now (not in reset or sweep)
    function void ack_sent(ack_t a, bit counted);
      round_t r;
      if (!counted) begin
        return;
      end
      if (in_window()) begin
        stat_acks++;
        stat_ack_delay += now + 1 - a.issued;
      end
      if (a.epoch != int'(model.epoch) || !rounds.exists(a.round) || a.excess) begin
        model.cnt_stale++;
        return;
      end
      r = rounds[a.round];
      note($sformatf("ack agent %0d record %0d (%0d of %0d)", a.agent, a.record, r.acks_sent + 1, r.acks_total));
      begin
        longint line;
        line = longint'(line_address(r.bank, r.set, r.tag));
        if (exclusive_holder.exists(line) && exclusive_holder[line] == a.agent) begin
          exclusive_holder.delete(line);
        end
      end
      r.acks_sent++;
      r.last_ack = now + 1;
      rounds[a.round] = r;
      if (r.acks_sent == r.acks_total) begin
        record_round.delete(r.record);
        if (r.back_inv) begin
          add_deferred(r.bank, r.set, r.way, r.tag, 1'b1, r.grant, r.agent);
          rounds.delete(a.round);
          set_evicting.delete(set_key(r.bank, r.set));
        end
      end
    endfunction

    // response link
    function void on_response(rsp_flit_t f, longint cycle);
      int key;
      pending_t p;
      key = key_of(int'(f.agent), int'(f.txn));
      if (f.zero != '0 || int'(f.kind) > int'(RSP_EACK)) begin
        error($sformatf("malformed response flit %h", 64'(f)));
      end
      if (!pending.exists(key)) begin
        error($sformatf("%s response to agent %0d txn %0d line %h without a request", rsp_name(f.kind),
                        f.agent, f.txn, f.addr));
        return;
      end
      p = pending[key];
      note($sformatf("response %s to %s", rsp_name(f.kind), describe(p)));
      if (f.addr != p.req.addr) begin
        error($sformatf("response for %s carries line %h", describe(p), f.addr));
      end
      observe(key, cycle);
      check_single_owner(p, f.kind);
      outcomes[key].done = 1'b1;
      outcomes[key].response = f.kind;
      outcomes[key].answered = cycle;
      if (p.ordered && p.progress == WAIT_DECISION) begin
        void'(settle_ahead(set_key(p.bank, p.set), EXPLAIN_RESPONSE, key, 0, '0));
      end

      case (p.progress)
        WAIT_GRANT: begin
          round_t r;
          r = rounds[p.round];
          if (f.kind != grant_response(r.grant)) begin
            error($sformatf("round of %s ended with %s, expected %s", describe(p), rsp_name(f.kind),
                            rsp_name(grant_response(r.grant))));
          end
          if (r.acks_sent != r.acks_total) begin
            error($sformatf("grant for %s after %0d of %0d acks", describe(p), r.acks_sent, r.acks_total));
          end else if (cycle <= r.last_ack) begin
            error($sformatf("grant for %s in the cycle of its last ack", describe(p)));
          end
          // A grant whose line a parity repair dropped is no longer tracked by the directory.
          if (!model.complete(r.bank, r.set, r.way, r.tag, 1'b0, r.grant, r.agent)) begin
            exclusive_holder.delete(longint'(line_address(r.bank, r.set, r.tag)));
          end
          rounds.delete(p.round);
        end

        WAIT_RESPONSE: begin
          if (f.kind != p.expected) begin
            error($sformatf("%s answered %s, expected %s", describe(p), rsp_name(f.kind), rsp_name(p.expected)));
          end
        end

        WAIT_VICTIM_RETRY: begin
          if (f.kind != RSP_RTY) begin
            error($sformatf("%s started a back-invalidation but got %s", describe(p), rsp_name(f.kind)));
          end
        end

        default: decide_on_response(key, p, f.kind);
      endcase
      view_answer(key, p, f.kind);
      if (f.kind == RSP_RTY && traffic == TRAFFIC_WORKLOAD) begin
        queue_retry(p.req, now + retry_delay);
      end else if (f.kind == RSP_RTY && traffic == TRAFFIC_UNIFORM) begin
        queue_retry(p.req, now + 4 + rng.below(37));
      end
      retire(key);
    endfunction

    // retries in the order they fall due
    function void queue_retry(request_t r, longint due);
      int i;
      i = retry_due.size();
      while (i > 0 && retry_due[i-1] > due) begin
        i--;
      end
      retry_queue.insert(i, r);
      retry_due.insert(i, due);
      line_retrying[longint'(r.addr)] = 1'b1;
    endfunction

    // Grants are held to one owner from the ports alone: after GE or GU to an agent, no other agent
    // is granted the line until that agent has acked an invalidation of it or had its eviction
    // notice answered. A tag-half parity repair drops the line, which the plan accepts.
    function void check_single_owner(pending_t p, rsp_type_t kind);
      longint line;
      line = longint'(p.req.addr);
      while (model.dropped_lines.size() > 0) begin
        exclusive_holder.delete(longint'(model.dropped_lines.pop_front()));
      end
      if (exclusive_holder.exists(line) && exclusive_holder[line] != p.req.agent &&
          (kind == RSP_GS || kind == RSP_GE || kind == RSP_GU)) begin
        error($sformatf("%s granted to agent %0d while agent %0d may hold line %h exclusive", rsp_name(kind),
                        p.req.agent, exclusive_holder[line], p.req.addr));
      end
      if (kind == RSP_GE || kind == RSP_GU) begin
        exclusive_holder[line] = p.req.agent;
      end else if (kind == RSP_GS || kind == RSP_EACK) begin
        if (exclusive_holder.exists(line) && exclusive_holder[line] == p.req.agent) begin
          exclusive_holder.delete(line);
        end
      end
    endfunction

    function void decide_on_response(int key, pending_t p, rsp_type_t kind);
      decision_t d;
      d = model.decide(p.bank, p.set, p.tag, p.req.op, p.req.agent, 1'b1, 1'b0);
      case (d.action)
        ACT_RESPONSE: begin
          if (kind != d.response) begin
            error($sformatf("%s answered %s, expected %s", describe(p), rsp_name(kind), rsp_name(d.response)));
          end
          void'(commit(p, 1'b1));
          count_decision(kind, 1'b0, 1'b0);
        end

        ACT_ROUND: begin
          if (d.broadcast && kind == grant_response(d.grant) &&
              broadcast_matches('0, 1'b0, p.req.agent)) begin
            d = commit(p, 1'b1);
            model.round_issued();
            count_decision(kind, 1'b1, 1'b1);
            stat_zero_target++;
            bank_round_seen[p.bank] = now;
            outcomes[key].round = 1'b1;
            outcomes[key].broadcast = 1'b1;
            add_deferred(p.bank, p.set, d.way, p.tag, 1'b0, d.grant, p.req.agent);
          end else if (kind == RSP_RTY && !strict) begin
            suspect_retry(p.bank, $sformatf("%s retried at cycle %0d", describe(p), now));
            void'(commit(p, 1'b0));
            count_decision(kind, 1'b0, 1'b0);
          end else begin
            error($sformatf("%s answered %s, expected an invalidation round (%s)", describe(p), rsp_name(kind),
                            d.broadcast ? "broadcast" : $sformatf("targets %h", d.pointer_targets)));
            void'(commit(p, 1'b0));
          end
        end

        default: begin
          if (kind != RSP_RTY) begin
            error($sformatf("%s answered %s, expected a retry with a victim", describe(p), rsp_name(kind)));
          end
          count_decision(RSP_RTY, 1'b0, 1'b0);
          if (strict) begin
            victim_wait_t w;
            d = commit(p, 1'b1);
            if (d.broadcast && model.broadcast_targets(model.mask, 1'b1, 0) == '0) begin
              model.round_issued();
              add_deferred(p.bank, p.set, d.way, d.round_tag, 1'b1, GRANT_GS, p.req.agent);
            end else begin
              w.expected = 1'b1;
              w.suspect.records_short = 1'b1;
              w.deadline = now + victim_wait_cycles;
              w.request = p;
              w.decision = d;
              victim_waits[set_key(p.bank, p.set)] = w;
            end
          end else begin
            victim_wait_t w;
            w.expected = 1'b0;
            w.suspect.bank = p.bank;
            w.suspect.cycle = now;
            w.suspect.records_short = rounds.size() + deferred.size() >= 40;
            w.suspect.what = $sformatf("no back-invalidation after the retry of %s at cycle %0d", describe(p), now);
            w.deadline = now + victim_wait_cycles;
            w.request = p;
            w.decision = d;
            victim_waits[set_key(p.bank, p.set)] = w;
          end
        end
      endcase
    endfunction

    // invalidation link: a unicast flit, or a multicast header with its mask flit
    function void on_invalidation(inv_flit_t h, logic [63:0] targets, bit multicast, longint cycle);
      int bank;
      int set;
      int skey;
      logic [TAG_W-1:0] tag;
      round_t r;

      if (h.zero != '0 || (multicast && h.target != '0)) begin
        error($sformatf("malformed invalidation header %h", 64'(h)));
      end
      if (multicast && popcount(targets) < 2) begin
        error($sformatf("multicast with %0d targets (mask %h)", popcount(targets), targets));
      end
      if (int'(h.epoch) != int'(model.epoch)) begin
        error($sformatf("invalidation carries epoch %0d, expected %0d", h.epoch, model.epoch));
      end
      if (record_round.exists(int'(h.record))) begin
        error($sformatf("record %0d used again while its round is open", h.record));
      end
      note($sformatf("invalidation line %h record %0d back %0d targets %h", h.addr, h.record, h.back_inv, targets));
      bank = int'(addr_bank(h.addr));
      set = int'(addr_set(h.addr));
      tag = addr_tag(h.addr);
      skey = set_key(bank, set);
      r.back_inv = h.back_inv;
      r.bank = bank;
      r.set = set;
      r.tag = tag;
      r.record = int'(h.record);
      r.epoch = int'(h.epoch);
      r.targets = targets;

      if (!h.back_inv) begin
        int key;
        pending_t p;
        decision_t d;
        bit match;
        key = (ordered_keys.size() > 0) ? settle_ahead(skey, EXPLAIN_ROUND, -1, longint'(h.addr), '0) : -1;
        if (key < 0 && !line_waiting.exists(longint'(h.addr))) begin
          error($sformatf("invalidation of line %h (targets %h) without a request to it", h.addr, targets));
          return;
        end
        if (key < 0) begin
          key = line_waiting[longint'(h.addr)];
        end
        p = pending[key];
        observe(key, cycle);
        d = model.decide(bank, set, tag, p.req.op, p.req.agent, 1'b1, 1'b0);
        if (d.action != ACT_ROUND) begin
          error($sformatf("%s started a round to %h, expected %s", describe(p), targets, rsp_name(d.response)));
          return;
        end
        match = d.broadcast ? broadcast_matches(targets, 1'b0, p.req.agent) : targets == d.pointer_targets;
        if (!match) begin
          error($sformatf("%s invalidated %h, expected %s", describe(p), targets,
                          d.broadcast ? $sformatf("broadcast %h", model.broadcast_targets(model.mask, 1'b0,
                                                                                          p.req.agent))
                                      : $sformatf("%h", d.pointer_targets)));
        end
        d = commit(p, 1'b1);
        count_decision(grant_response(d.grant), 1'b1, d.broadcast);
        r.broadcast = d.broadcast;
        r.way = d.way;
        r.agent = p.req.agent;
        r.grant = d.grant;
        open_round(r, key);
        pending[key].progress = WAIT_GRANT;
        pending[key].round = next_round - 1;
        outcomes[key].round = 1'b1;
        outcomes[key].broadcast = d.broadcast;
        outcomes[key].targets = targets;
        outcomes[key].record = r.record;
        return;
      end

      // back-invalidation
      if (ordered_keys.size() > 0) begin
        void'(settle_ahead(skey, EXPLAIN_VICTIM, -1, 0, tag));
      end
      if (victim_waits.exists(skey)) begin
        victim_wait_t w;
        decision_t d;
        w = victim_waits[skey];
        d = w.decision;
        if (d.round_tag != tag) begin
          error($sformatf("back-invalidation of line %h, expected victim tag %h", h.addr, d.round_tag));
        end
        if (!w.expected) begin
          d = commit(w.request, 1'b1);
          total_rounds++;
          if (in_window()) begin
            stat_rounds++;
            stat_broadcasts += longint'(d.broadcast);
          end
        end
        if (!(d.broadcast ? broadcast_matches(targets, 1'b1, 0) : targets == d.pointer_targets)) begin
          error($sformatf("back-invalidation of line %h to %h, expected %h", h.addr, targets,
                          d.broadcast ? model.broadcast_targets(model.mask, 1'b1, 0) : d.pointer_targets));
        end
        r.broadcast = d.broadcast;
        r.way = d.way;
        r.agent = w.request.req.agent;
        r.grant = GRANT_GS;
        begin
          int key;
          key = key_of(w.request.req.agent, w.request.req.txn);
          outcomes[key].round = 1'b1;
          outcomes[key].back_inv = 1'b1;
          outcomes[key].broadcast = d.broadcast;
          outcomes[key].targets = targets;
          outcomes[key].record = r.record;
        end
        victim_waits.delete(skey);
        open_round(r, -1);
        return;
      end

      foreach (pending[key]) begin
        pending_t p;
        decision_t d;
        p = pending[key];
        if (p.progress == WAIT_DECISION && p.req.op != OP_EVN && set_key(p.bank, p.set) == skey) begin
          d = model.decide(bank, set, p.tag, p.req.op, p.req.agent, 1'b1, 1'b0);
          if (d.action == ACT_VICTIM && d.round_tag == tag) begin
            observe(key, cycle);
            if (!(d.broadcast ? broadcast_matches(targets, 1'b1, 0) : targets == d.pointer_targets)) begin
              error($sformatf("back-invalidation of line %h to %h, expected %h", h.addr, targets,
                              d.broadcast ? model.broadcast_targets(model.mask, 1'b1, 0) : d.pointer_targets));
            end
            d = commit(p, 1'b1);
            count_decision(RSP_RTY, 1'b1, d.broadcast);
            r.broadcast = d.broadcast;
            r.way = d.way;
            r.agent = p.req.agent;
            r.grant = GRANT_GS;
            open_round(r, -1);
            pending[key].progress = WAIT_VICTIM_RETRY;
            outcomes[key].round = 1'b1;
            outcomes[key].back_inv = 1'b1;
            outcomes[key].broadcast = d.broadcast;
            outcomes[key].targets = targets;
            outcomes[key].record = r.record;
            return;
          end
        end
      end
      error($sformatf("back-invalidation of line %h (targets %h) that no request explains", h.addr, targets));
    endfunction

    // deferred completions and time-outs, once a cycle
    function void tick();
      int i;
      i = 0;
      while (i < deferred.size()) begin
        if (deferred[i].due <= now) begin
          deferred_t c;
          c = deferred[i];
          note($sformatf("deferred completion bank %0d set %0d way %0d tag %h", c.bank, c.set, c.way, c.tag));
          void'(model.complete(c.bank, c.set, c.way, c.tag, c.back_inv, c.grant, c.agent));
          deferred.delete(i);
        end else begin
          i++;
        end
      end
      judge_suspects(1'b0);
      if (in_window() && rounds.size() >= records_full_level) begin
        stat_records_full++;
      end
      if (now % 32 != 0) begin
        return;
      end
      begin
        int expired[$];
        int stuck[$];
        foreach (victim_waits[skey]) begin
          if (victim_waits[skey].deadline <= now) begin
            expired.push_back(skey);
          end
        end
        foreach (expired[i]) begin
          int skey;
          skey = expired[i];
          if (victim_waits[skey].expected) begin
            error($sformatf("no back-invalidation of tag %h for %s", victim_waits[skey].decision.round_tag,
                            describe(victim_waits[skey].request)));
          end else begin
            suspects.push_back(victim_waits[skey].suspect);
            void'(commit(victim_waits[skey].request, 1'b0));
          end
          victim_waits.delete(skey);
          set_hold[skey] = now + 1;
        end
        foreach (pending[key]) begin
          pending_t p;
          p = pending[key];
          if (p.progress == WAIT_GRANT) begin
            round_t r;
            r = rounds[p.round];
            if (r.acks_sent == r.acks_total && now - r.last_ack > grant_timeout) begin
              error($sformatf("no grant for %s %0d cycles after its last ack", describe(p), now - r.last_ack));
              stuck.push_back(key);
            end
          end else if (now - p.capture > decision_timeout && !hold_any()) begin
            error($sformatf("no answer to %s after %0d cycles", describe(p), now - p.capture));
            stuck.push_back(key);
          end
        end
        foreach (stuck[i]) begin
          if (pending[stuck[i]].progress == WAIT_GRANT) begin
            rounds.delete(pending[stuck[i]].round);
          end
          retire(stuck[i]);
        end
      end
    endfunction

    function bit hold_any();
      foreach (hold_agent[i]) begin
        if (hold_agent[i]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // The block takes rounds until its internal core reset begins, two edges after the pin
    // falls. The partners ignore the outputs by then, but a grant seen there may still show a
    // round without target.
    function void reset_response(rsp_flit_t f);
      int key;
      pending_t p;
      decision_t d;
      key = key_of(int'(f.agent), int'(f.txn));
      if (!pending.exists(key) || pending[key].progress != WAIT_DECISION) begin
        return;
      end
      p = pending[key];
      d = model.decide(p.bank, p.set, p.tag, p.req.op, p.req.agent, 1'b1, 1'b0);
      if (d.action == ACT_ROUND && d.broadcast && f.kind == grant_response(d.grant) &&
          model.broadcast_targets(model.mask, 1'b0, p.req.agent) == '0) begin
        model.round_issued();
      end
    endfunction

    // A round taken in the last cycle before the internal reset never shows at the ports. It is
    // possible when a request that starts one was captured six or more edges earlier and its
    // round was not seen, or when a set holds more than one undecided request.
    function bit round_possibly_unseen();
      if (victim_waits.size() > 0) begin
        return 1'b1;
      end
      foreach (pending[key]) begin
        pending_t p;
        decision_t d;
        p = pending[key];
        if (p.progress != WAIT_DECISION || p.req.op == OP_EVN || p.capture + 6 > now) begin
          continue;
        end
        if (set_open[set_key(p.bank, p.set)] > 1) begin
          return 1'b1;
        end
        d = model.decide(p.bank, p.set, p.tag, p.req.op, p.req.agent, 1'b1, 1'b0);
        if (d.action != ACT_RESPONSE) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // core reset: requests and rounds in flight are dropped, queued acks become stale
    function void core_reset();
      exclusive_holder.delete();
      pending.delete();
      line_open.delete();
      line_waiting.delete();
      agent_line_open.delete();
      ordered_keys.delete();
      set_open.delete();
      set_hold.delete();
      rounds.delete();
      record_round.delete();
      deferred.delete();
      victim_waits.delete();
      race_open.delete();
      set_evicting.delete();
      suspects.delete();
      urgent.delete();
      retry_queue.delete();
      retry_due.delete();
      line_retrying.delete();
      line_holders.delete();
      line_exclusive.delete();
      drop_after_answer.delete();
      model.core_reset();
      for (int i = 0; i < acks.size(); i++) begin
        acks[i].due = 0;
        acks[i].wait_key = -1;
      end
    endfunction

    // traffic
    function bit next_request(bit traffic_enabled, output request_t r);
      if (urgent.size() > 0) begin
        r = urgent.pop_front();
        return 1'b1;
      end
      if (retry_queue.size() > 0 && retry_due[0] <= now) begin
        int txn;
        txn = alloc_txn(retry_queue[0].agent);
        if (txn >= 0) begin
          r = retry_queue.pop_front();
          void'(retry_due.pop_front());
          r.txn = txn;
          line_retrying.delete(longint'(r.addr));
          return 1'b1;
        end
      end
      if (!traffic_enabled) begin
        return 1'b0;
      end
      case (traffic)
        TRAFFIC_RANDOM: return random_request(r);
        TRAFFIC_WORKLOAD: return workload_request(r);
        TRAFFIC_UNIFORM: return uniform_request(r);
        default: return 1'b0;
      endcase
    endfunction

    function int pick_holder(entry_t e);
      if (e.state == ST_E) begin
        return int'(e.ptr[0]);
      end
      return int'(e.ptr[rng.below(int'(e.count))]);
    endfunction

    function int pick_outsider(entry_t e);
      logic [63:0] held;
      int agent;
      held = (e.state == ST_S || e.state == ST_E) ? pointer_mask(e) : '0;
      do begin
        agent = rng.below(64);
      end while (held[agent]);
      return agent;
    endfunction

    // Random requesters favour the enabled agents, so that sparse masks give rounds without target.
    function int random_agent();
      if (model.mask != '0 && rng.below(10) < 3) begin
        int agent;
        do begin
          agent = rng.below(64);
        end while (!model.mask[agent]);
        return agent;
      end
      return rng.below(64);
    endfunction

    // Random traffic keeps one request per set in flight, so the order at DC is the order seen here.
    function bit random_request(output request_t r);
      for (int tries = 0; tries < 4; tries++) begin
        int bank;
        int set;
        int choice;
        logic [TAG_W-1:0] tag;
        entry_t e;
        bit holders;
        bank = rng.below(BANKS);
        set = 16 * rng.below(16) + 5;
        tag = 26'h155_5000 + 26'(rng.below(6) * 26'h0_2345);
        if (!set_free(set_key(bank, set))) begin
          continue;
        end
        e = model.peek(bank, set, tag);
        holders = (e.state == ST_S || e.state == ST_E) && !e.busy;
        choice = rng.below(100);
        r.addr = line_address(bank, set, tag);
        if (choice < 45) begin
          r.op = OP_RDS;
          r.agent = random_agent();
        end else if (choice < 57) begin
          r.op = OP_RDX;
          r.agent = random_agent();
        end else if (choice < 68) begin
          r.op = OP_UPG;
          r.agent = (holders && rng.below(10) < 7) ? pick_holder(e) : random_agent();
        end else if (choice < 88) begin
          r.op = OP_EVN;
          r.agent = (holders && rng.below(10) < 8) ? pick_holder(e) : random_agent();
        end else begin
          r.op = OP_RDS;
          r.agent = holders ? pick_holder(e) : random_agent();
        end
        r.txn = alloc_txn(r.agent);
        if (r.txn >= 0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Workload traffic: up to four lines in every set of every bank, one request per line in flight.
    // Each new request is drawn on its own as a round with the invalidating share, and a round as a
    // broadcast with the broadcast share. A round is an RDX to a line that other agents hold. Wide
    // lines collect readers until they turn broadcast, the others are read, written and evicted by
    // a few agents.
    function logic [TAG_W-1:0] workload_tag(int index);
      return 26'h0a0_0000 + 26'(index * 26'h13_579b);
    endfunction

    function bit workload_request(output request_t r);
      bit round;
      bit broadcast;
      round = rng.permille(invalidating_permille);
      broadcast = round && rng.permille(broadcast_permille);
      for (int tries = 0; tries < 32; tries++) begin
        int bank;
        int set;
        int index;
        int choice;
        int grow;
        int shrink;
        logic [TAG_W-1:0] tag;
        entry_t e;
        bit wide;
        bit fits;
        bank = rng.below(BANKS);
        set = rng.below(SETS);
        index = rng.below(lines_per_set);
        tag = workload_tag(index);
        r.addr = line_address(bank, set, tag);
        if (line_open.exists(longint'(r.addr)) || line_retrying.exists(longint'(r.addr))) begin
          continue;
        end
        e = model.peek(bank, set, tag);
        wide = all_wide || index == WAYS - 1;
        grow = wide ? 97 : 40;
        shrink = wide ? 2 : 35;

        // A round looks a few lines further for one that fits its kind. Past that it takes the line
        // as found, and a shortfall is never made up later.
        fits = broadcast ? e.state == ST_B : e.state == ST_E || (e.state == ST_S && !wide);
        if (round && !fits && tries < 28) begin
          continue;
        end
        choice = rng.below(100);
        case (e.state)
          ST_I: begin
            r.op = (wide || choice < 70) ? OP_RDS : OP_RDX;
            r.agent = rng.below(64);
          end

          ST_S: begin
            if (round && !wide) begin
              r.op = OP_RDX;
              r.agent = pick_outsider(e);
            end else if (choice < grow) begin
              r.op = OP_RDS;
              r.agent = pick_outsider(e);
            end else if (choice < grow + shrink) begin
              r.op = OP_EVN;
              r.agent = pick_holder(e);
            end else if (e.count == 1 && choice >= 90) begin
              r.op = OP_RDX;
              r.agent = pick_holder(e);
            end else begin
              r.op = OP_RDS;
              r.agent = pick_holder(e);
            end
          end

          ST_E: begin
            if (round) begin
              r.op = OP_RDX;
              r.agent = pick_outsider(e);
            end else begin
              r.op = (choice < 40) ? OP_EVN : (choice < 70) ? OP_RDS : OP_RDX;
              r.agent = pick_holder(e);
            end
          end

          default: begin
            r.op = round ? OP_RDX : (choice < 60) ? OP_RDS : OP_EVN;
            r.agent = rng.below(64);
          end
        endcase
        r.txn = alloc_txn(r.agent);
        if (r.txn >= 0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Uniform traffic: any of the four lines of any set, judged by the agents' own view. A share of
    // the requests are RDX to lines that other agents hold, and the rest read, write and evict as
    // the view allows, so broadcast rounds come from lines that have turned B. The agent is any of
    // the 64, or, with line_sets, one of the line's own set.
    function logic [ADDR_W-1:0] uniform_line();
      return line_address(rng.below(BANKS), rng.below(SETS), workload_tag(rng.below(lines_per_set)));
    endfunction

    function bit line_free(logic [ADDR_W-1:0] addr);
      return !line_open.exists(longint'(addr)) && !line_retrying.exists(longint'(addr));
    endfunction

    function logic [63:0] holders_of(logic [ADDR_W-1:0] addr);
      return line_holders.exists(longint'(addr)) ? line_holders[longint'(addr)] : '0;
    endfunction

    // Each line's own set of agents: eight lines in ten get 1 to 4 agents and two in ten 24 to 48.
    // A line keeps a steady number of possible holders, so the share of lines in B and the
    // targets a round settle once the wide lines have turned B. The wide lines set the broadcast
    // share: with four in ten it settled at 16 to 18% of the rounds on dir_slice8, above the
    // plan's budget of about one round in nine, with three in ten at 11 to 12%, and with two in
    // ten it stays at 8 to 9% (bench-v1).
    function void draw_line_agents();
      line_sets = 1'b1;
      line_agents.delete();
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int set = 0; set < SETS; set++) begin
          for (int index = 0; index < lines_per_set; index++) begin
            logic [63:0] agents;
            int size;
            size = (rng.below(10) < 8) ? 1 + rng.below(4) : 24 + rng.below(25);
            agents = '0;
            for (int count = 0; count < size; ) begin
              int agent;
              agent = rng.below(64);
              if (!agents[agent]) begin
                agents[agent] = 1'b1;
                count++;
              end
            end
            line_agents[longint'(line_address(bank, set, workload_tag(index)))] = agents;
          end
        end
      end
    endfunction

    function int line_agent(logic [ADDR_W-1:0] addr);
      logic [63:0] agents;
      int pick;
      if (!line_sets) begin
        return rng.below(64);
      end
      agents = line_agents[longint'(addr)];
      pick = rng.below($countones(agents));
      for (int agent = 0; agent < 64; agent++) begin
        if (agents[agent]) begin
          if (pick == 0) begin
            return agent;
          end
          pick--;
        end
      end
      return 0;
    endfunction

    function bit uniform_request(output request_t r);
      // RDX to a line that another agent holds
      if (rng.permille(held_rdx_permille)) begin
        r.agent = rng.below(64);
        for (int tries = 0; tries < 1000; tries++) begin
          logic [63:0] others;
          r.addr = uniform_line();
          if (line_sets) begin
            r.agent = line_agent(r.addr);
          end
          others = holders_of(r.addr);
          others[r.agent] = 1'b0;
          if (others != '0 && line_free(r.addr)) begin
            r.op = OP_RDX;
            r.txn = alloc_txn(r.agent);
            return r.txn >= 0;
          end
        end
      end

      // Otherwise the request's agent is drawn again while another agent holds the line exclusive,
      // so that an exclusive line waits for its owner rather than sending the traffic elsewhere.
      for (int tries = 0; tries < 1000; tries++) begin
        r.addr = uniform_line();
        if (line_free(r.addr)) begin
          break;
        end
      end
      if (!line_free(r.addr)) begin
        return 1'b0;
      end
      for (int tries = 0; tries < 1000; tries++) begin
        logic [63:0] others;
        bit own;
        r.agent = line_agent(r.addr);
        others = holders_of(r.addr);
        own = others[r.agent];
        others[r.agent] = 1'b0;
        if (own && rng.below(2) == 0) begin
          r.op = OP_EVN;
        end else if (others != '0 && line_exclusive.exists(longint'(r.addr))) begin
          continue;
        end else if (others != '0) begin
          r.op = OP_RDS;
        end else begin
          r.op = rng.permille(300) ? OP_RDX : OP_RDS;
        end
        r.txn = alloc_txn(r.agent);
        return r.txn >= 0;
      end
      return 1'b0;
    endfunction
  endclass

endpackage
