`timescale 1ns / 1ps

// Self-checking top-level testbench of the directory slice
`ifndef DIR_TOP
`define DIR_TOP dir_slice
`endif

module dir_slice_tb;
  import dir_pkg::*;
  import dir_model::*;
  import dir_bench::*;

  // clocks
  real period_ns;
  logic core_clk;
  logic reg_clk;
  longint edge_count;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #3.1;
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    edge_count = 0;
  end

  always @(posedge core_clk) begin
    if ($realtime > 0) begin
      edge_count = edge_count + 1;
    end
  end

  // design
  logic core_rst_n;
  logic reg_rst_n;
  logic [1:0] req_valid;
  logic [63:0] req_flit [2];
  logic [1:0] req_credit;
  logic [1:0] rsp_valid;
  logic [63:0] rsp_flit [2];
  logic [1:0] rsp_credit;
  logic inv_valid;
  logic inv_multicast;
  logic [63:0] inv_flit;
  logic inv_credit;
  logic [1:0] ack_valid;
  logic [15:0] ack_flit [2];
  logic reg_req;
  logic reg_write;
  logic [3:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  `DIR_TOP dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .req0_valid(req_valid[0]),
    .req0_flit(req_flit[0]),
    .req0_credit(req_credit[0]),
    .req1_valid(req_valid[1]),
    .req1_flit(req_flit[1]),
    .req1_credit(req_credit[1]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_flit(rsp_flit[0]),
    .rsp0_credit(rsp_credit[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_flit(rsp_flit[1]),
    .rsp1_credit(rsp_credit[1]),
    .inv_valid(inv_valid),
    .inv_multicast(inv_multicast),
    .inv_flit(inv_flit),
    .inv_credit(inv_credit),
    .ack0_valid(ack_valid[0]),
    .ack0_flit(ack_flit[0]),
    .ack1_valid(ack_valid[1]),
    .ack1_flit(ack_flit[1]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  // bench state
  scoreboard sb;
  random_source noise;
  string test_name;
  int seed;
  int errors;

  // core link partners
  bit links_up;
  bit outputs_quiet;
  bit core_swept;
  longint release_edge;
  int req_credits [2];
  int rsp_credits [2];
  int inv_credits;
  int rsp_owed [2];
  int inv_owed;
  bit rsp_hold [2];
  int inv_credit_gap;
  longint inv_credit_last;
  bit rsp_logging;
  int rsp_log_bank [$];
  int rsp_log_link [$];
  longint rsp_log_cycle [$];
  bit rsp_credit_driven [2];
  bit inv_credit_driven;
  int rsp_depth;
  int inv_depth;
  int consume_max;
  longint rsp_consumed [2][$];
  longint inv_consumed [$];
  bit mask_due;
  inv_flit_t held_header;
  longint held_header_cycle;
  request_t link_queue [2][$];
  bit traffic_on;
  bit reset_watch;
  bit epoch_unsure;
  int epoch_unsure_count;
  bit acks_on;
  bit acks_counted;
  logic [15:0] raw_acks [$];
  bit raw_counted [$];
  longint first_credit_edge;
  int same_record_pairs;
  int requests_sent;
  bit paired_on;
  int paired_pairs;
  int paired_keys [$];

  // register port requester
  bit reg_monitor;
  bit reg_quiet;
  bit reg_req_seen;
  bit reg_ack_seen;
  logic [31:0] reg_rdata_seen;
  realtime reg_ack_rise_ns;
  realtime release_ns;

  always @(posedge reg_ack) begin
    reg_ack_rise_ns = $realtime;
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR at cycle %0d (%0t): %s", edge_count, $time, text);
    if (errors >= 40) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int total_errors();
    return errors + sb.errors;
  endfunction

  // Gate-level runs start every variable at random, so setting a clock at time 0 can make an
  // edge. The bench's clocked processes ignore time 0, so that every start drives the same inputs.

  // Each core cycle is handled at the falling edge: the outputs of the last rising edge are
  // judged, then the inputs for the next rising edge are driven.
  always @(negedge core_clk) begin
    if ($realtime > 0) begin
      core_cycle();
    end
  end

  function automatic void core_cycle();
    longint now;
    now = edge_count;
    sb.now = now;

    if (outputs_quiet) begin
      if (rsp_valid != 2'b00 || inv_valid || req_credit != 2'b00) begin
        fail($sformatf("outputs active in core reset (rsp %b inv %b credit %b)", rsp_valid, inv_valid,
                       req_credit));
      end
    end

    if (links_up) begin
      // credits that the block has taken by this edge
      for (int l = 0; l < 2; l++) begin
        rsp_credits[l] += int'(rsp_credit_driven[l]);
      end
      inv_credits += int'(inv_credit_driven);

      // request credits
      for (int l = 0; l < 2; l++) begin
        if (req_credit[l]) begin
          req_credits[l]++;
          if (first_credit_edge < 0) begin
            first_credit_edge = now;
          end
          if (req_credits[l] > REQ_CREDITS) begin
            fail($sformatf("request link %0d holds %0d credits, more than the buffer", l, req_credits[l]));
          end
        end
      end

      // invalidation link
      if (inv_valid) begin
        inv_credits--;
        if (inv_credits < 0) begin
          fail("invalidation flit sent without a credit");
          inv_credits = 0;
        end
        inv_consumed.push_back(now + ((consume_max > 0) ? noise.below(consume_max + 1) : 0));
        if (mask_due) begin
          if (!inv_multicast) begin
            fail("mask flit without inv_multicast");
          end
          sb.on_invalidation(held_header, inv_flit, 1'b1, held_header_cycle);
          mask_due = 1'b0;
        end else if (inv_multicast) begin
          sb.model.round_issued();
          held_header = inv_flit_t'(inv_flit);
          held_header_cycle = now;
          mask_due = 1'b1;
        end else begin
          inv_flit_t h;
          sb.model.round_issued();
          h = inv_flit_t'(inv_flit);
          sb.on_invalidation(h, 64'd1 << h.target, 1'b0, now);
        end
      end else if (mask_due) begin
        fail("multicast header without its mask flit in the next cycle");
        mask_due = 1'b0;
      end

      // response links
      for (int l = 0; l < 2; l++) begin
        if (rsp_valid[l]) begin
          rsp_credits[l]--;
          if (rsp_credits[l] < 0) begin
            fail($sformatf("response on link %0d without a credit", l));
            rsp_credits[l] = 0;
          end
          rsp_consumed[l].push_back(now + ((consume_max > 0) ? noise.below(consume_max + 1) : 0));
          if (rsp_logging) begin
            rsp_flit_t logged;
            logged = rsp_flit_t'(rsp_flit[l]);
            rsp_log_bank.push_back(int'(addr_bank(logged.addr)));
            rsp_log_link.push_back(l);
            rsp_log_cycle.push_back(now);
          end
          sb.on_response(rsp_flit_t'(rsp_flit[l]), now);
        end
      end

      sb.tick();

      // flits leave the partner's buffers
      for (int l = 0; l < 2; l++) begin
        while (rsp_consumed[l].size() > 0 && rsp_consumed[l][0] <= now) begin
          void'(rsp_consumed[l].pop_front());
          rsp_owed[l]++;
        end
      end
      while (inv_consumed.size() > 0 && inv_consumed[0] <= now) begin
        void'(inv_consumed.pop_front());
        inv_owed++;
      end
    end else if (reset_watch) begin
      // rounds taken before the internal reset begins
      if (inv_valid && mask_due) begin
        mask_due = 1'b0;
      end else if (inv_valid) begin
        sb.model.round_issued();
        mask_due = inv_multicast;
      end
      for (int l = 0; l < 2; l++) begin
        if (rsp_valid[l]) begin
          sb.reset_response(rsp_flit_t'(rsp_flit[l]));
        end
      end
    end

    drive_inputs(now);
  endfunction

  function automatic void drive_inputs(longint now);
    bit credits_allowed;
    bit pair_acks;
    int first_round;

    // acks first, so that a set whose round ends now is held before traffic picks it
    pair_acks = sb.traffic == TRAFFIC_UNIFORM && sb.rng.below(2) == 0;
    first_round = -1;
    for (int l = 0; l < 2; l++) begin
      ack_t a;
      int decoy;
      bit have;
      ack_valid[l] = 1'b0;
      ack_flit[l] = 16'(noise.next());

      // With valid low the flit is free, so every other cycle it names the open rounds'
      // records in turn, in the current epoch. The block must not count them.
      if (now % 2 == longint'(l) && sb.record_round.size() > 0) begin
        decoy = int'((now / 2) % longint'(sb.record_round.size()));
        foreach (sb.record_round[record]) begin
          if (decoy-- == 0) begin
            ack_flit[l] = {10'(sb.model.epoch), 6'(record)};
          end
        end
      end
      if (raw_acks.size() > 0) begin
        ack_valid[l] = 1'b1;
        ack_flit[l] = raw_acks.pop_front();
        if (raw_counted.pop_front()) begin
          sb.model.cnt_stale++;
        end
      end else if (links_up && acks_on) begin
        ack_flit_t f;

        // In half of the uniform workload's cycles the second link takes another ack of the
        // first one's round, where one is ready.
        have = 1'b0;
        if (pair_acks && first_round >= 0) begin
          have = sb.next_ack(a, first_round);
        end
        if (!have) begin
          have = sb.next_ack(a);
        end
        if (have) begin
          first_round = a.round;
          f.record = 6'(a.record);
          f.epoch = 10'(a.epoch);
          ack_valid[l] = 1'b1;
          ack_flit[l] = 16'(f);
          sb.ack_sent(a, acks_counted);
        end
      end
    end
    if (ack_valid == 2'b11 && ack_flit[0][5:0] == ack_flit[1][5:0]) begin
      same_record_pairs++;
    end

    // In the paired run both links take a request to one bank in every cycle that both hold a
    // credit. The bank moves on after every second pair.
    if (paired_on && links_up && req_credits[0] > 0 && req_credits[1] > 0 && link_queue[0].size() == 0 &&
        link_queue[1].size() == 0) begin
      for (int l = 0; l < 2; l++) begin
        paired_keys.push_back(queue_request(OP_RDS, (2 * paired_pairs + l) % AGENTS,
                                            paired_line((paired_pairs / 2) % BANKS), l));
      end
      paired_pairs++;
    end

    // requests
    for (int l = 0; l < 2; l++) begin
      request_t r;
      bit have;
      have = 1'b0;
      if (links_up && req_credits[l] > 0) begin
        if (link_queue[l].size() > 0) begin
          r = link_queue[l].pop_front();
          have = 1'b1;
        end else if (traffic_on || sb.urgent.size() > 0 || sb.retry_queue.size() > 0) begin
          have = sb.next_request(traffic_on, r);
        end
      end
      if (have) begin
        req_valid[l] = 1'b1;
        req_flit[l] = request_flit(r);
        req_credits[l]--;
        requests_sent++;
        void'(sb.sent(r, l, now + 1));
      end else begin
        req_valid[l] = 1'b0;
        req_flit[l] = {noise.next(), noise.next()};
      end
    end

    // credits to the block, from the eighth cycle after the reset's release
    credits_allowed = links_up && now + 1 >= release_edge + 8;
    for (int l = 0; l < 2; l++) begin
      rsp_credit_driven[l] = credits_allowed && rsp_owed[l] > 0 && !rsp_hold[l];
      rsp_credit[l] = rsp_credit_driven[l];
      if (rsp_credit_driven[l]) begin
        rsp_owed[l]--;
      end
    end
    inv_credit_driven = credits_allowed && inv_owed > 0 && now + 1 >= inv_credit_last + inv_credit_gap;
    inv_credit = inv_credit_driven;
    if (inv_credit_driven) begin
      inv_owed--;
      inv_credit_last = now + 1;
    end

  endfunction

  // register port checks, at the falling edge of reg_clk
  always @(negedge reg_clk) begin
    if ($realtime > 0) begin
      if (reg_quiet && reg_ack) begin
        fail("reg_ack high in register reset");
      end
      if (reg_monitor) begin
        if (reg_ack && !reg_ack_seen && !reg_req_seen) begin
          fail("reg_ack rose without a request");
        end
        if (!reg_ack && reg_ack_seen && reg_req_seen) begin
          fail("reg_ack fell while reg_req was high");
        end
        if (reg_ack && reg_ack_seen && reg_rdata != reg_rdata_seen) begin
          fail("reg_rdata changed while reg_ack was high");
        end
      end
      reg_req_seen = reg_req;
      reg_ack_seen = reg_ack;
      reg_rdata_seen = reg_rdata;
    end
  end

  // register accesses
  task automatic reg_access(input bit write, input int addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    bit timed;
    logic [63:0] old_mask;
    @(negedge reg_clk);
    timed = core_swept;
    reg_write = write;
    reg_addr = 4'(addr);
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 400);
    rdata = reg_rdata;
    if (!reg_ack) begin
      fail($sformatf("register access to %0d never acknowledged", addr));
    end else if (timed && core_swept && waited > 10) begin
      fail($sformatf("register access to %0d took %0d reg_clk cycles", addr, waited));
    end
    if (write) begin
      old_mask = sb.model.mask;
      sb.model.reg_write(addr, wdata);
      if (sb.alt_mask_valid && (addr == REG_AGENT_MASK_LO || addr == REG_AGENT_MASK_HI)) begin
        sb.alt_mask = old_mask;
      end
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack && waited < 20);
    if (reg_ack) begin
      fail("reg_ack stayed high after reg_req fell");
    end
  endtask

  task automatic reg_write_word(int addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read_word(int addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic reg_expect(int addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read_word(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %0d reads %h, expected %h", what, addr, data, expected));
    end
  endtask

  task automatic reg_check(int addr, string what);
    reg_expect(addr, sb.model.reg_value(addr), what);
  endtask

  task automatic check_counters(string what);
    for (int addr = REG_PARITY_LOG; addr <= REG_CNT_PARITY; addr++) begin
      reg_check(addr, what);
    end
  endtask

  // waits and requests
  task automatic cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  function automatic bit links_idle();
    return link_queue[0].size() == 0 && link_queue[1].size() == 0 && !mask_due && sb.quiet();
  endfunction

  task automatic wait_quiet(int extra = 24, int limit = 20000);
    int waited;
    waited = 0;
    while (!links_idle() && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (!links_idle()) begin
      fail($sformatf("bench not quiet after %0d cycles (%0d requests, %0d acks, %0d deferred)", limit,
                     sb.pending.size(), sb.acks.size(), sb.deferred.size()));
    end
    cycles(extra);
  endtask

  function automatic int queue_request(opcode_t op, int agent, logic [ADDR_W-1:0] addr, int link);
    request_t r;
    r.op = op;
    r.agent = agent;
    r.txn = sb.alloc_txn(agent);
    r.addr = addr;
    link_queue[link].push_back(r);
    sb.clear_outcome(sb.key_of(agent, r.txn));
    return sb.key_of(agent, r.txn);
  endfunction

  task automatic wait_observed(int key, int limit = 3000);
    int waited;
    waited = 0;
    while (!(sb.outcomes.exists(key) && (sb.outcomes[key].observed || sb.outcomes[key].done)) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (!(sb.outcomes.exists(key) && (sb.outcomes[key].observed || sb.outcomes[key].done))) begin
      fail($sformatf("request %0d not answered within %0d cycles", key, limit));
    end
  endtask

  int next_link;

  // one request in an idle block, completed with its round
  task automatic request(opcode_t op, int agent, logic [ADDR_W-1:0] addr, output int key);
    key = queue_request(op, agent, addr, next_link);
    next_link = 1 - next_link;
    wait_quiet();
  endtask

  function automatic outcome_t outcome(int key);
    return sb.outcomes[key];
  endfunction

  // resets
  task automatic cold_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    partner_reset();
    repeat (8) @(negedge reg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    partner_release();
    fork
      begin
        repeat (4) @(negedge reg_clk);
        reg_quiet = 1'b0;
        reg_monitor = 1'b1;
      end
    join_none
    sb.model.cold_reset();
    sb.model.sweep_done = 1'b1;
  endtask

  // the partners restart with the block's core reset
  task automatic partner_reset();
    links_up = 1'b0;
    core_swept = 1'b0;
    acks_on = 1'b0;
    acks_counted = 1'b0;
    mask_due = 1'b0;
    for (int l = 0; l < 2; l++) begin
      req_credits[l] = 0;
      rsp_credits[l] = 0;
      rsp_owed[l] = 0;
      rsp_credit_driven[l] = 1'b0;
      rsp_consumed[l].delete();
      link_queue[l].delete();
    end
    inv_credits = 0;
    inv_owed = 0;
    inv_credit_driven = 1'b0;
    inv_consumed.delete();
    req_valid = 2'b00;
    rsp_credit = 2'b00;
    inv_credit = 1'b0;
    ack_valid = 2'b00;
    fork
      begin
        cycles(3);
        if (!links_up) begin
          outputs_quiet = 1'b1;
        end
      end
    join_none
  endtask

  function automatic void partner_release();
    outputs_quiet = 1'b0;
    links_up = 1'b1;
    release_edge = edge_count;
    first_credit_edge = -1;
    for (int l = 0; l < 2; l++) begin
      rsp_owed[l] = rsp_depth;
    end
    inv_owed = inv_depth;
  endfunction

  // The pin falls a quarter cycle after a falling edge, once that edge's outputs are judged, or at
  // the given time. The model resets two edges later, with the rounds that the block took until then.
  task automatic core_reset(int length, realtime fall_ns = -1.0);
    bit header_open;
    if (fall_ns < 0.0) begin
      @(negedge core_clk);
      #(period_ns / 4.0);
    end else if (fall_ns > $realtime) begin
      #(fall_ns - $realtime);
    end
    core_rst_n = 1'b0;
    traffic_on = 1'b0;
    header_open = mask_due;
    partner_reset();
    mask_due = header_open;
    reset_watch = 1'b1;
    cycles(2);
    #(period_ns / 4.0);
    reset_watch = 1'b0;
    mask_due = 1'b0;
    if (!sb.model.round_since_advance && sb.round_possibly_unseen()) begin
      epoch_unsure = 1'b1;
    end
    sb.core_reset();
    cycles(length - 2);
    core_rst_n = 1'b1;
    release_ns = $realtime;
    partner_release();
    sb.model.sweep_done = 1'b1;
  endtask

  // Where the block may have taken a round that never showed, STATUS tells whether the epoch
  // advanced. It must read the model's epoch or the one after it.
  task automatic settle_epoch();
    logic [31:0] status;
    int design_epoch;
    if (!epoch_unsure) begin
      return;
    end
    epoch_unsure = 1'b0;
    epoch_unsure_count++;
    reg_read_word(REG_STATUS, status);
    design_epoch = int'(status[25:16]);
    if (design_epoch == int'(sb.model.epoch)) begin
      return;
    end
    if (design_epoch != int'((sb.model.epoch + 1) % 1024)) begin
      fail($sformatf("epoch %0d after a core reset, expected %0d or %0d", design_epoch, sb.model.epoch,
                     (sb.model.epoch + 1) % 1024));
    end
    sb.model.epoch = design_epoch;
  endtask

  // mask, enable and the eight credits of each link
  task automatic bring_up(logic [63:0] mask, int order = 0);
    int waited;
    int addresses [3];
    logic [31:0] values [3];
    settle_epoch();
    case (order)
      1: addresses = '{REG_AGENT_MASK_LO, REG_CONTROL, REG_AGENT_MASK_HI};
      2: addresses = '{REG_CONTROL, REG_AGENT_MASK_HI, REG_AGENT_MASK_LO};
      default: addresses = '{REG_AGENT_MASK_LO, REG_AGENT_MASK_HI, REG_CONTROL};
    endcase
    foreach (addresses[i]) begin
      case (addresses[i])
        REG_CONTROL: values[i] = 32'd1;
        REG_AGENT_MASK_LO: values[i] = mask[31:0];
        default: values[i] = mask[63:32];
      endcase
    end

    // no request credit before the last of the three writes
    for (int i = 0; i < 2; i++) begin
      reg_write_word(addresses[i], values[i]);
      core_swept = 1'b1;
      if (order != 0) begin
        cycles(40);
        if (first_credit_edge >= 0) begin
          fail($sformatf("a request credit came after %0d of the three bring-up writes", i + 1));
        end
      end
    end
    reg_write_word(addresses[2], values[2]);
    waited = 0;
    while (first_credit_edge < 0 && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    acks_on = 1'b1;
    acks_counted = 1'b1;
    cycles(16);
    for (int l = 0; l < 2; l++) begin
      if (req_credits[l] != REQ_CREDITS) begin
        fail($sformatf("request link %0d got %0d credits after bring-up, expected %0d", l, req_credits[l],
                       REQ_CREDITS));
      end
    end
  endtask

  // directed addresses: fresh lines use sets 0 to 199, one line a set while a bank has fewer than 200
  int line_counter;
  int fresh_count [BANKS];

  function automatic logic [ADDR_W-1:0] fresh_line(int bank);
    int n;
    n = fresh_count[bank]++;
    if (n >= 200) begin
      fail($sformatf("bench used more than 200 fresh lines in bank %0d", bank));
    end
    return line_address(bank, (n * 37 + 11) % 200, 26'h040_0000 + 26'(line_counter++));
  endfunction

  function automatic logic [ADDR_W-1:0] set_line(int bank, int set, int index);
    return line_address(bank, set, 26'h200_0000 + 26'(index * 26'h3_1001) + 26'(line_counter++ * 26'h10));
  endfunction

  task automatic make_shared(logic [ADDR_W-1:0] addr, int agents [$]);
    int key;
    foreach (agents[i]) begin
      request(OP_RDS, agents[i], addr, key);
    end
  endtask

  task automatic make_broadcast(logic [ADDR_W-1:0] addr, int first);
    make_shared(addr, '{first, first + 1, first + 2, first + 3, first + 4, first + 5});
  endtask

  //--------------------------------------------------------------------------------------------------
  // latency
  // Edge 0 is the rising edge of core_clk at which the input flop captures the request flit (the
  // bench drives it in the half cycle before). Edge N is the rising edge that loads the output flop
  // of the response, or of the invalidation header, which the bench sees in the half cycle after it.
  // The latency is N; the specification requires 7.
  //--------------------------------------------------------------------------------------------------
  task automatic test_latency();
    int bank_min [BANKS];
    int bank_max [BANKS];
    int all_min;
    int all_max;
    int key;

    all_min = 1 << 30;
    all_max = -1;
    for (int bank = 0; bank < BANKS; bank++) begin
      int keys [$];
      bank_min[bank] = 1 << 30;
      bank_max[bank] = -1;
      for (int link = 0; link < 2; link++) begin
        logic [ADDR_W-1:0] line;
        logic [ADDR_W-1:0] pair;
        logic [ADDR_W-1:0] wide;
        next_link = link;
        line = fresh_line(bank);
        pair = fresh_line(bank);
        wide = fresh_line(bank);

        // response, unicast and multicast header
        request(OP_RDS, 1, line, key);
        keys.push_back(key);
        next_link = link;
        request(OP_RDX, 2, line, key);
        keys.push_back(key);
        next_link = link;
        request(OP_RDS, 3, line, key);
        keys.push_back(key);
        for (int a = 4; a < 6; a++) begin
          next_link = link;
          request(OP_RDS, a, pair, key);
          keys.push_back(key);
        end
        next_link = link;
        request(OP_RDX, 6, pair, key);
        keys.push_back(key);
        for (int a = 10; a < 16; a++) begin
          next_link = link;
          request(OP_RDS, a, wide, key);
          keys.push_back(key);
        end
        next_link = link;
        request(OP_RDX, 16, wide, key);
        keys.push_back(key);
      end
      foreach (keys[i]) begin
        int latency;
        latency = outcome(keys[i]).latency;
        if (latency < bank_min[bank]) begin
          bank_min[bank] = latency;
        end
        if (latency > bank_max[bank]) begin
          bank_max[bank] = latency;
        end
        if (latency != 7) begin
          fail($sformatf("bank %0d: idle request %0d left after %0d cycles, expected 7", bank, i, latency));
        end
      end
      if (outcome(keys[2]).round != 1'b1 || outcome(keys[5]).targets != 64'h30 || !outcome(keys[12]).broadcast) begin
        fail($sformatf("bank %0d: latency cases did not produce their rounds", bank));
      end
      if (bank_min[bank] < all_min) begin
        all_min = bank_min[bank];
      end
      if (bank_max[bank] > all_max) begin
        all_max = bank_max[bank];
      end
      $display("FIGURE idle_latency_bank%0d_cycles %0d", bank, bank_max[bank]);
    end
    $display("FIGURE idle_latency_max_cycles %0d", all_max);
    $display("FIGURE idle_latency_min_cycles %0d", all_min);
  endtask

  //--------------------------------------------------------------------------------------------------
  // directed protocol cases
  //--------------------------------------------------------------------------------------------------
  localparam logic [63:0] DIRECTED_MASK = 64'h00f0_ffff_ffff_ffff;
  localparam int REQUESTER = 20;
  localparam int OWNER = 9;
  localparam int PROBE = 60;

  typedef enum int {
    CASE_I,
    CASE_S_IN,
    CASE_S_OUT,
    CASE_E_SELF,
    CASE_E_OTHER,
    CASE_B_SIXTH,
    CASE_B_SEVENTH,
    CASE_BUSY
  } case_t;

  // expected outcome, written from the decision tables
  task automatic expect_outcome(case_t kind, int count, opcode_t op, int key, string what);
    rsp_type_t response;
    int targets;
    bit broadcast;
    outcome_t o;
    targets = 0;
    broadcast = 1'b0;
    case (kind)
      CASE_I: response = (op == OP_RDS) ? RSP_GS : (op == OP_EVN) ? RSP_EACK : RSP_GE;
      CASE_S_IN: begin
        response = (op == OP_RDS) ? RSP_GS : (op == OP_EVN) ? RSP_EACK : (op == OP_UPG) ? RSP_GU : RSP_GE;
        targets = (op == OP_RDX || op == OP_UPG) ? count - 1 : 0;
      end
      CASE_S_OUT: begin
        response = (op == OP_RDS) ? RSP_GS : (op == OP_EVN) ? RSP_EACK : RSP_GE;
        targets = (op == OP_RDX || op == OP_UPG) ? count : 0;
      end
      CASE_E_SELF: response = (op == OP_RDS) ? RSP_GS : (op == OP_EVN) ? RSP_EACK : (op == OP_UPG) ? RSP_GU : RSP_GE;
      CASE_E_OTHER: begin
        response = (op == OP_RDS) ? RSP_GS : (op == OP_EVN) ? RSP_EACK : RSP_GE;
        targets = (op == OP_EVN) ? 0 : 1;
      end
      CASE_BUSY: response = (op == OP_EVN) ? RSP_EACK : RSP_RTY;
      default: begin
        response = (op == OP_RDS) ? RSP_GS : (op == OP_EVN) ? RSP_EACK : RSP_GE;
        broadcast = op == OP_RDX || op == OP_UPG;
        targets = broadcast ? popcount(sb.model.broadcast_targets(sb.model.mask, 1'b0, REQUESTER)) : 0;
      end
    endcase
    o = outcome(key);
    if (!o.done || o.response != response || o.round != (targets > 0) || popcount(o.targets) != targets ||
        o.broadcast != broadcast) begin
      fail($sformatf("%s: %s got %s with %0d targets%s, expected %s with %0d targets%s", what, op_name(op),
                     rsp_name(o.response), popcount(o.targets), o.broadcast ? " (broadcast)" : "",
                     rsp_name(response), targets, broadcast ? " (broadcast)" : ""));
    end
  endtask

  task automatic directed_matrix();
    int key;
    int case_index;
    case_index = 0;
    for (int kind = CASE_I; kind <= CASE_BUSY; kind++) begin
      for (int count = 1; count <= ((kind == CASE_S_IN || kind == CASE_S_OUT) ? PTRS : 1); count++) begin
        for (int op = 0; op < 4; op++) begin
          logic [ADDR_W-1:0] line;
          int sharers [$];
          int blocker;
          string what;
          line = fresh_line(case_index % BANKS);
          case_index++;
          what = $sformatf("case %0d count %0d", kind, count);
          blocker = -1;

          // set the line up
          case (case_t'(kind))
            CASE_S_IN: begin
              for (int i = 0; i < count - 1; i++) begin
                sharers.push_back(i + 1);
              end
              sharers.insert((count - 1) / 2, REQUESTER);
              make_shared(line, sharers);
            end
            CASE_S_OUT: begin
              for (int i = 0; i < count; i++) begin
                sharers.push_back(i + 1);
              end
              make_shared(line, sharers);
            end
            CASE_E_SELF: request(OP_RDX, REQUESTER, line, key);
            CASE_E_OTHER: request(OP_RDX, OWNER, line, key);
            CASE_B_SIXTH: make_broadcast(line, 1);
            CASE_B_SEVENTH: begin
              make_broadcast(line, 1);
              request(OP_RDS, 7, line, key);
              expect_outcome(CASE_B_SIXTH, 0, OP_RDS, key, "seventh sharer");
            end
            CASE_BUSY: begin
              request(OP_RDX, OWNER, line, key);
              sb.hold_agent[OWNER] = 1'b1;
              blocker = queue_request(OP_RDX, OWNER + 1, line, 0);
              wait_observed(blocker);
              if (!outcome(blocker).round) begin
                fail("busy case: the blocking request started no round");
              end
            end
            default: ;
          endcase

          // the request under test
          if (kind == CASE_BUSY) begin
            key = queue_request(opcode_t'(op), REQUESTER, line, 1);
            wait_observed(key);
            cycles(8);
            expect_outcome(case_t'(kind), count, opcode_t'(op), key, what);
            if (op == OP_EVN) begin
              // the target's own eviction notice while its invalidation is in flight
              key = queue_request(OP_EVN, OWNER, line, 1);
              wait_observed(key);
              cycles(8);
              expect_outcome(CASE_BUSY, 1, OP_EVN, key, "target's eviction notice to its busy line");
            end
            sb.hold_agent[OWNER] = 1'b0;
            wait_quiet();
          end else begin
            request(opcode_t'(op), REQUESTER, line, key);
            expect_outcome(case_t'(kind), count, opcode_t'(op), key, what);
          end

          // the probe's round shows the entry that was left
          request(OP_RDX, PROBE, line, key);
        end
      end
    end
  endtask

  // a miss to a full set takes one victim however often it is retried
  task automatic directed_victim();
    logic [ADDR_W-1:0] lines [5];
    longint invalidations_seen;
    int key;
    int set;
    set = 201;
    for (int i = 0; i < 5; i++) begin
      lines[i] = set_line(3, set, i);
    end
    make_shared(lines[0], '{1});
    make_shared(lines[1], '{2, 3});
    make_shared(lines[2], '{4, 5, 6});
    make_broadcast(lines[3], 7);

    invalidations_seen = sb.stat_back_invalidations;
    sb.hold_agent[1] = 1'b1;
    key = queue_request(OP_RDS, REQUESTER, lines[4], 0);
    wait_observed(key);
    cycles(40);
    if (outcome(key).response != RSP_RTY || sb.stat_back_invalidations != invalidations_seen + 1) begin
      fail("victim: the miss to a full set did not retry with one back-invalidation");
    end
    for (int retry = 0; retry < 3; retry++) begin
      key = queue_request(OP_RDS, REQUESTER, lines[4], retry % 2);
      wait_observed(key);
      cycles(20);
      if (outcome(key).response != RSP_RTY) begin
        fail("victim: a retry while the back-invalidation is open was not retried");
      end
    end
    key = queue_request(OP_RDX, REQUESTER + 1, lines[4], 1);
    wait_observed(key);
    key = queue_request(OP_RDS, 13, lines[0], 0);
    wait_observed(key);
    key = queue_request(OP_EVN, 1, lines[0], 1);
    wait_observed(key);
    key = queue_request(OP_RDS, 14, lines[1], 0);
    wait_observed(key);
    cycles(60);
    if (sb.stat_back_invalidations != invalidations_seen + 1) begin
      fail($sformatf("victim: %0d back-invalidations for one miss", sb.stat_back_invalidations - invalidations_seen));
    end
    sb.hold_agent[1] = 1'b0;
    wait_quiet();
    request(OP_RDS, REQUESTER, lines[4], key);
    if (outcome(key).response != RSP_GS || sb.stat_back_invalidations != invalidations_seen + 1) begin
      fail("victim: the miss did not take the freed way");
    end

    // a broadcast victim targets every enabled agent, the requester included
    set = 202;
    for (int i = 0; i < 5; i++) begin
      lines[i] = set_line(4, set, i);
    end
    for (int i = 0; i < 4; i++) begin
      make_broadcast(lines[i], 1 + i);
    end
    request(OP_RDX, REQUESTER, lines[4], key);
    if (!outcome(key).back_inv || outcome(key).targets != sb.model.mask) begin
      fail("victim: the broadcast back-invalidation did not target the whole mask");
    end
    request(OP_RDX, REQUESTER, lines[4], key);

    // exclusive victims: the lowest way wins the tie
    set = 203;
    for (int i = 0; i < 5; i++) begin
      lines[i] = set_line(0, set, i);
    end
    for (int i = 0; i < 4; i++) begin
      request(OP_RDX, 30 + i, lines[i], key);
    end
    request(OP_UPG, REQUESTER, lines[4], key);
    if (outcome(key).targets != 64'd1 << 30) begin
      fail("victim: the exclusive victim was not the lowest way");
    end
    request(OP_UPG, REQUESTER, lines[4], key);
  endtask

  // every agent's acks held, rounds opened on the given lines until every record is taken
  task automatic fill_records(logic [ADDR_W-1:0] lines [$], int first_agent, string what);
    int key;
    int tries;
    foreach (sb.hold_agent[i]) begin
      sb.hold_agent[i] = 1'b1;
    end
    tries = 0;
    for (int i = 0; i < 80 && sb.record_round.size() < RECORDS; i++) begin
      key = queue_request(OP_RDX, first_agent + i % 6, lines[i], i % 2);
      wait_observed(key);
      cycles(12);
      tries++;
    end
    if (sb.record_round.size() != RECORDS) begin
      fail($sformatf("%s: only %0d rounds open after %0d requests", what, sb.record_round.size(), tries));
    end
  endtask

  // every held ack let go at once while the response links return no credit
  task automatic release_held_rounds();
    rsp_hold[0] = 1'b1;
    rsp_hold[1] = 1'b1;
    foreach (sb.hold_agent[i]) begin
      sb.hold_agent[i] = 1'b0;
    end
    cycles(300);
    release_responses();
    wait_quiet();
  endtask

  // every record held by slow agents: new rounds are retried at once and mark nothing busy
  task automatic directed_records_full();
    logic [ADDR_W-1:0] lines [$];
    logic [ADDR_W-1:0] full [5];
    logic [ADDR_W-1:0] line;
    int owners [$];
    int key;
    longint invalidations_seen;
    for (int i = 0; i < 5; i++) begin
      full[i] = set_line(1, 209, i);
    end
    fill_set(full, 48);
    for (int i = 0; i < 96; i++) begin
      lines.push_back(fresh_line(i % BANKS));
      owners.push_back(1 + i % 40);
      request(OP_RDX, owners[i], lines[i], key);
    end
    sb.strict = 1'b0;
    fill_records(lines, 41, "records full");
    for (int i = 80; i < 96; i++) begin
      key = queue_request(OP_RDX, 47, lines[i], 0);
      wait_observed(key);
      cycles(12);
      if (outcome(key).response != RSP_RTY || outcome(key).latency > 7) begin
        fail($sformatf("records full: bank %0d answered %s after %0d cycles, expected RTY within 7", i % BANKS,
                       rsp_name(outcome(key).response), outcome(key).latency));
      end
      key = queue_request(OP_RDS, owners[i], lines[i], 1);
      wait_observed(key);
      cycles(12);
      if (outcome(key).response != RSP_GS) begin
        fail($sformatf("records full: the retried line of bank %0d was left busy", i % BANKS));
      end
    end

    // Counterexample 7, no spare record. A miss to a full set is retried at once, starts no
    // back-invalidation and leaves its victim as it was.
    invalidations_seen = sb.stat_back_invalidations;
    key = queue_request(OP_RDS, 55, full[4], 0);
    wait_observed(key);
    cycles(40);
    if (outcome(key).response != RSP_RTY || outcome(key).latency > 7 || sb.stat_back_invalidations != invalidations_seen) begin
      fail($sformatf("records full: the miss to a full set got %s after %0d cycles and %0d back-invalidations",
                     rsp_name(outcome(key).response), outcome(key).latency,
                     sb.stat_back_invalidations - invalidations_seen));
    end
    key = queue_request(OP_RDS, 56, full[0], 1);
    wait_observed(key);
    cycles(12);
    if (outcome(key).response != RSP_GS) begin
      fail("records full: the victim of the retried miss was left busy");
    end

    // Every hold ends at once while the response links return no credit, so completions queue
    // up in the banks and reach them in bursts. A second fill then needs every record again,
    // each released once.
    release_held_rounds();
    fill_records(lines, 30, "records full again");
    release_held_rounds();
    sb.strict = 1'b1;

    // Every record now holds a finished round. A round with no target then leaves the issued
    // count at zero for a while, and no old record may complete again.
    reg_write_word(REG_AGENT_MASK_LO, 32'd1 << REQUESTER);
    reg_write_word(REG_AGENT_MASK_HI, 32'd0);
    line = fresh_line(2);
    make_broadcast(line, 1);
    request(OP_RDX, REQUESTER, line, key);
    if (outcome(key).response != RSP_GE || outcome(key).targets != '0) begin
      fail("records full: the broadcast round with no target did not grant at once");
    end
    cycles(200);
    reg_write_word(REG_AGENT_MASK_LO, DIRECTED_MASK[31:0]);
    reg_write_word(REG_AGENT_MASK_HI, DIRECTED_MASK[63:32]);
  endtask

  // mask writes around the issue of a broadcast round; the count must match the targets sent
  task automatic directed_mask_write();
    logic [63:0] old_mask;
    logic [63:0] new_mask;
    longint old_before;
    longint new_before;
    old_mask = 64'h0000_0000_00ff_ff00;
    new_mask = old_mask & ~(64'd1 << 9);
    sb.ack_jitter = 30;
    old_before = sb.stat_old_mask;
    new_before = sb.stat_new_mask;
    // every offset is tried on both request links
    for (int trial = 0; trial < 56; trial++) begin
      logic [ADDR_W-1:0] line;
      int key;
      line = fresh_line((trial / 2) % BANKS);
      reg_write_word(REG_AGENT_MASK_HI, old_mask[63:32]);
      reg_write_word(REG_AGENT_MASK_LO, old_mask[31:0]);
      make_broadcast(line, 40);
      sb.alt_mask_valid = 1'b1;
      sb.alt_mask = new_mask;
      fork
        reg_write_word(REG_AGENT_MASK_LO, new_mask[31:0]);
        begin
          @(negedge reg_clk);
          cycles(trial / 2);
          key = queue_request(OP_RDX, 30, line, trial % 2);
        end
      join
      wait_quiet();
      sb.alt_mask_valid = 1'b0;
    end
    sb.ack_jitter = 0;
    $display("mask write: %0d rounds took the old mask, %0d the new one", sb.stat_old_mask - old_before,
             sb.stat_new_mask - new_before);
    if (sb.stat_old_mask == old_before || sb.stat_new_mask == new_before) begin
      fail("mask write: the trials did not cover both sides of the write");
    end
    reg_check(REG_CNT_STALE_ACKS, "mask write");
    reg_write_word(REG_AGENT_MASK_LO, DIRECTED_MASK[31:0]);
    reg_write_word(REG_AGENT_MASK_HI, DIRECTED_MASK[63:32]);
  endtask

  // two acks in one cycle to one record
  task automatic directed_dual_acks();
    logic [ADDR_W-1:0] line;
    int pairs;
    int key;
    pairs = same_record_pairs;
    line = fresh_line(2);
    make_shared(line, '{1, 2});
    request(OP_RDX, REQUESTER, line, key);
    line = fresh_line(5);
    make_shared(line, '{3, 4, 5, 6, 7});
    request(OP_UPG, 5, line, key);
    if (same_record_pairs < pairs + 3) begin
      fail("dual acks: the acks of one record did not arrive in pairs");
    end

    // the second ack of a pair to a counter at 1 is excess
    line = fresh_line(1);
    request(OP_RDX, 1, line, key);
    sb.duplicate_next_ack = 1'b1;
    request(OP_RDX, REQUESTER, line, key);
    reg_check(REG_CNT_STALE_ACKS, "dual acks");
    if (sb.model.cnt_stale == 0) begin
      fail("dual acks: no excess ack was sent");
    end
  endtask

  // broadcast rounds and a back-invalidation with no target
  task automatic directed_zero_targets();
    int single_agents [6] = '{0, 31, 32, 46, 47, 63};
    logic [ADDR_W-1:0] line;
    logic [ADDR_W-1:0] lines [5];
    int key;
    reg_write_word(REG_AGENT_MASK_LO, 32'd1 << REQUESTER);
    reg_write_word(REG_AGENT_MASK_HI, 32'd0);
    line = fresh_line(1);
    make_broadcast(line, 1);
    request(OP_RDX, REQUESTER, line, key);
    if (outcome(key).response != RSP_GE || outcome(key).targets != '0) begin
      fail("zero targets: the broadcast round did not grant at once");
    end
    wait_quiet(sb.settle_cycles + 10);
    request(OP_RDS, REQUESTER, line, key);
    if (outcome(key).response != RSP_GS) begin
      fail("zero targets: the line did not become free again");
    end

    // two enabled agents, one the requester: a broadcast round with one target is a unicast
    reg_write_word(REG_AGENT_MASK_LO, (32'd1 << REQUESTER) | (32'd1 << 21));
    line = fresh_line(3);
    make_broadcast(line, 1);
    request(OP_RDX, REQUESTER, line, key);
    if (outcome(key).targets != 64'd1 << 21) begin
      fail("one target: the broadcast round did not invalidate the other enabled agent");
    end

    // one enabled agent besides the requester, at either end of each mask word
    foreach (single_agents[i]) begin
      logic [63:0] mask;
      for (int with_requester = 0; with_requester < 2; with_requester++) begin
        mask = 64'd1 << single_agents[i];
        mask[REQUESTER] = with_requester[0];
        reg_write_word(REG_AGENT_MASK_LO, mask[31:0]);
        reg_write_word(REG_AGENT_MASK_HI, mask[63:32]);
        line = fresh_line(i % BANKS);
        make_broadcast(line, 1);
        request(OP_RDX, REQUESTER, line, key);
        if (outcome(key).targets != 64'd1 << single_agents[i]) begin
          fail($sformatf("one target: the broadcast round under mask %h did not invalidate agent %0d", mask,
                         single_agents[i]));
        end
      end
    end
    reg_write_word(REG_AGENT_MASK_HI, 32'd0);

    reg_write_word(REG_AGENT_MASK_LO, 32'd0);
    line = fresh_line(4);
    make_broadcast(line, 1);
    request(OP_UPG, 2, line, key);
    wait_quiet(sb.settle_cycles + 10);
    request(OP_EVN, 2, line, key);

    for (int i = 0; i < 5; i++) begin
      lines[i] = set_line(5, 204, i);
    end
    for (int i = 0; i < 4; i++) begin
      make_broadcast(lines[i], 1 + i);
    end
    request(OP_RDS, REQUESTER, lines[4], key);
    if (outcome(key).response != RSP_RTY) begin
      fail("zero targets: the miss with a broadcast victim was not retried");
    end
    wait_quiet(sb.settle_cycles + 10);
    request(OP_RDS, REQUESTER, lines[4], key);
    if (outcome(key).response != RSP_GS) begin
      fail("zero targets: the victim's way was not freed");
    end
    reg_write_word(REG_AGENT_MASK_LO, DIRECTED_MASK[31:0]);
    reg_write_word(REG_AGENT_MASK_HI, DIRECTED_MASK[63:32]);
  endtask

  // parity errors injected on each half
  task automatic directed_parity();
    logic [ADDR_W-1:0] line;
    logic [ADDR_W-1:0] other;
    int key;

    // tag half: the way is dropped and taken again
    reg_write_word(REG_PARITY_LOG, 0);
    reg_write_word(REG_PARITY_INJECT, 32'h23);
    reg_check(REG_PARITY_INJECT, "parity tag half armed");
    line = fresh_line(2);
    request(OP_RDS, 1, line, key);
    reg_check(REG_PARITY_INJECT, "parity tag half disarmed");
    request(OP_RDS, 2, line, key);
    reg_expect(REG_PARITY_LOG, 32'h9000_0000 | (32'd2 << 10) | (32'(addr_set(line)) << 2), "parity tag half log");
    reg_check(REG_CNT_PARITY, "parity tag half count");
    request(OP_RDX, PROBE, line, key);
    if (outcome(key).targets != 64'd1 << 2) begin
      fail("parity tag half: the dropped sharer is still invalidated");
    end

    // pointer half: the entry becomes broadcast
    reg_write_word(REG_PARITY_LOG, 0);
    line = fresh_line(5);
    request(OP_RDS, 1, line, key);
    reg_write_word(REG_PARITY_INJECT, 32'h55);
    request(OP_RDS, 2, line, key);
    reg_check(REG_PARITY_INJECT, "parity pointer half disarmed");
    request(OP_RDS, 3, line, key);
    reg_expect(REG_PARITY_LOG, 32'ha000_0000 | (32'd5 << 10) | (32'(addr_set(line)) << 2), "parity pointer half log");
    request(OP_RDX, 4, line, key);
    if (!outcome(key).broadcast) begin
      fail("parity pointer half: the repaired entry did not broadcast");
    end

    // both halves, on another way of the set, found by an op to a different line
    line = set_line(4, 205, 0);
    other = set_line(4, 205, 1);
    request(OP_RDS, 1, line, key);
    reg_write_word(REG_PARITY_INJECT, 32'h47);
    request(OP_RDS, 2, other, key);
    reg_write_word(REG_PARITY_LOG, 0);
    request(OP_RDS, 3, line, key);
    reg_expect(REG_PARITY_LOG, 32'hb000_0000 | (32'd4 << 10) | (32'd205 << 2) | 32'd1, "parity both halves log");
    reg_check(REG_CNT_PARITY, "parity count");
    request(OP_RDS, 4, other, key);
    if (outcome(key).response != RSP_GS) begin
      fail("parity both halves: the dropped way was not taken again");
    end

    // a later error while the log is valid sets overflow and keeps the fields
    reg_write_word(REG_PARITY_INJECT, 32'h45);
    request(OP_RDS, 5, other, key);
    request(OP_RDS, 6, line, key);
    reg_expect(REG_PARITY_LOG, 32'hf000_0000 | (32'd4 << 10) | (32'd205 << 2) | 32'd1, "parity overflow");
    request(OP_RDX, PROBE, other, key);
    if (!outcome(key).broadcast) begin
      fail("parity overflow: the repaired entry did not broadcast");
    end

    // an injection on a busy entry is found by the completion
    line = fresh_line(3);
    request(OP_RDX, 1, line, key);
    reg_write_word(REG_PARITY_INJECT, 32'h33);
    request(OP_RDX, 2, line, key);
    request(OP_RDS, 3, line, key);
    check_counters("parity");

    // every bank: an error on way 3 found by an op on way 0 and repaired once, and a busy line
    // dropped by a tag-half error before its completion
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [ADDR_W-1:0] ways [WAYS];
      logic [1:0] half;
      half = 2'(1 + bank % 3);
      for (int w = 0; w < WAYS; w++) begin
        ways[w] = set_line(bank, 206, w);
        request(OP_RDS, 1 + w, ways[w], key);
      end
      reg_write_word(REG_PARITY_LOG, 0);
      reg_write_word(REG_PARITY_INJECT, 32'(1 | (half << 1) | (bank << 4)));
      request(OP_RDS, 5, ways[3], key);
      request(OP_RDS, 6, ways[0], key);
      reg_expect(REG_PARITY_LOG, {1'b1, 1'b0, half, 15'd0, 3'(bank), 8'd206, 2'd3},
                 $sformatf("parity log of bank %0d", bank));
      request(OP_RDS, 7, ways[1], key);
      reg_check(REG_CNT_PARITY, $sformatf("parity repair written back in bank %0d", bank));

      line = fresh_line(bank);
      request(OP_RDX, 1, line, key);
      reg_write_word(REG_PARITY_INJECT, 32'(3 | (bank << 4)));
      request(OP_RDX, 2, line, key);
      request(OP_RDS, 3, line, key);
      request(OP_RDX, PROBE, line, key);
      if (outcome(key).targets != 64'd1 << 3) begin
        fail($sformatf("parity in bank %0d: the dropped busy line was written at its completion", bank));
      end

      // The same, with the recall's ack held until the reader has taken the way again, so that
      // the completion finds the line present and not busy, and must leave it as it is.
      line = fresh_line(bank);
      make_shared(line, '{1, 4});
      reg_write_word(REG_PARITY_INJECT, 32'(3 | (bank << 4)));
      sb.hold_agent[4] = 1'b1;
      key = queue_request(OP_RDX, 2, line, 0);
      wait_observed(key);
      key = queue_request(OP_RDS, 3, line, 1);
      wait_observed(key);
      cycles(12);
      sb.hold_agent[4] = 1'b0;
      wait_quiet();
      request(OP_RDX, PROBE, line, key);
      if (outcome(key).targets != 64'd1 << 3) begin
        fail($sformatf("parity in bank %0d: a completion rewrote the line taken again after the error", bank));
      end
    end
    check_counters("parity in every bank");
    reg_write_word(REG_PARITY_LOG, 0);
  endtask

  //--------------------------------------------------------------------------------------------------
  // pointer-half parity error on an exclusive entry
  // The owner's RDX writes the new E entry with par1 inverted. The repair keeps E with count 0, so
  // every later RDS, RDX or UPG recalls the line from every enabled agent but the requester first.
  //--------------------------------------------------------------------------------------------------
  task automatic exclusive_with_error(int bank, int owner, logic [ADDR_W-1:0] line, string what);
    int key;
    reg_write_word(REG_PARITY_LOG, 0);
    reg_write_word(REG_PARITY_INJECT, 32'(5 | (bank << 4)));
    request(OP_RDX, owner, line, key);
    if (outcome(key).response != RSP_GE || outcome(key).round) begin
      fail($sformatf("%s: the owner's RDX got %s%s", what, rsp_name(outcome(key).response),
                     outcome(key).round ? " after a round" : ""));
    end
    reg_check(REG_PARITY_INJECT, {what, ": injection disarmed"});
  endtask

  task automatic expect_recall(int key, rsp_type_t response, int requester, string what);
    outcome_t o;
    o = outcome(key);
    if (!o.done || o.response != response || !o.round || !o.broadcast ||
        o.targets != (sb.model.mask & ~(64'd1 << requester))) begin
      fail($sformatf("%s: got %s after %0d cycles with %0d targets%s, expected %s after a broadcast round to %0d",
                     what, rsp_name(o.response), o.latency, popcount(o.targets), o.round ? "" : " and no round",
                     rsp_name(response), popcount(sb.model.mask & ~(64'd1 << requester))));
    end
  endtask

  task automatic expect_parity_log(int bank, logic [ADDR_W-1:0] line, string what);
    reg_expect(REG_PARITY_LOG, 32'ha000_0000 | (32'(bank) << 10) | (32'(addr_set(line)) << 2), {what, ": log"});
    reg_check(REG_CNT_PARITY, {what, ": count"});
  endtask

  //--------------------------------------------------------------------------------------------------
  // repaired entry written back as it is
  // A pointer-half error in every way of a set, on S entries of one to three sharers and on E
  // entries, with the tag-half parity bit of the damaged entry alternating over banks and ways. The
  // op that finds the error keeps the entry, so the write-back carries the repair's own par0, and
  // the next op to the line must find the entry clean.
  //--------------------------------------------------------------------------------------------------
  localparam int REPAIR_SET = 220;

  function automatic logic [TAG_W-1:0] tag_of_parity(logic [TAG_W-1:0] tag, state_t state, int count, bit parity);
    if (^{3'(count), 1'b0, state, tag} != parity) begin
      tag[0] = ~tag[0];
    end
    return tag;
  endfunction

  task automatic repaired_write_back(int bank);
    for (int w = 0; w < WAYS; w++) begin
      for (int exclusive = 0; exclusive < 2; exclusive++) begin
        logic [ADDR_W-1:0] line;
        logic [TAG_W-1:0] tag;
        int set;
        int sharers;
        bit tag_parity;
        int key;
        string what;
        set = REPAIR_SET + exclusive;
        sharers = exclusive ? 1 : 1 + (bank + w) % 3;
        tag_parity = 1'((bank + w + exclusive) % 2);
        tag = tag_of_parity(26'h300_0000 + 26'(w << 8) + 26'(bank << 4), exclusive ? ST_E : ST_S, sharers,
                            tag_parity);
        line = line_address(bank, set, tag);
        what = $sformatf("bank %0d, way %0d, %s entry of tag-half parity %0d", bank, w, exclusive ? "E" : "S",
                         tag_parity);

        if (exclusive) begin
          // the owner's EVN finds the error and leaves E with count 0
          exclusive_with_error(bank, 11, line, what);
          request(OP_EVN, 11, line, key);
          if (outcome(key).response != RSP_EACK || outcome(key).round) begin
            fail($sformatf("%s: the owner's EVN got %s", what, rsp_name(outcome(key).response)));
          end
          request(OP_RDS, 21, line, key);
          expect_recall(key, RSP_GS, 21, what);
        end else begin
          // a reader finds the error, and the entry is B when the next reader comes
          for (int i = 0; i < sharers - 1; i++) begin
            request(OP_RDS, 11 + i, line, key);
          end
          reg_write_word(REG_PARITY_LOG, 0);
          reg_write_word(REG_PARITY_INJECT, 32'(5 | (bank << 4)));
          request(OP_RDS, 10 + sharers, line, key);
          for (int reader = 20; reader <= 21; reader++) begin
            request(OP_RDS, reader, line, key);
            if (outcome(key).response != RSP_GS || outcome(key).round) begin
              fail($sformatf("%s: RDS from agent %0d got %s%s", what, reader, rsp_name(outcome(key).response),
                             outcome(key).round ? " after a round" : ""));
            end
          end
        end

        // one error, logged at this way, and none on the second op
        reg_expect(REG_PARITY_LOG, 32'ha000_0000 | (32'(bank) << 10) | (32'(set) << 2) | 32'(w),
                   {what, ": log after the next op"});
        if (!exclusive) begin
          request(OP_RDX, PROBE, line, key);
          expect_recall(key, RSP_GE, PROBE, {what, ", RDX to the B entry"});
        end
      end
    end
    reg_check(REG_CNT_PARITY, $sformatf("bank %0d, repaired entries: count", bank));
  endtask

  task automatic test_parity_exclusive();
    logic [ADDR_W-1:0] line;
    int key;
    sb.strict = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      string what;

      // RDS from another agent
      what = $sformatf("bank %0d, RDS after the error", bank);
      line = fresh_line(bank);
      exclusive_with_error(bank, 7, line, what);
      request(OP_RDS, 8, line, key);
      expect_recall(key, RSP_GS, 8, what);
      expect_parity_log(bank, line, what);
      reg_write_word(REG_CNT_PARITY, 0);
      request(OP_RDX, PROBE, line, key);
      if (outcome(key).targets != 64'd1 << 8) begin
        fail($sformatf("%s: the reader is not the only sharer left", what));
      end

      // RDX from another agent, and UPG from the lost owner
      what = $sformatf("bank %0d, RDX after the error", bank);
      line = fresh_line(bank);
      exclusive_with_error(bank, 7, line, what);
      request(OP_RDX, 9, line, key);
      expect_recall(key, RSP_GE, 9, what);
      expect_parity_log(bank, line, what);
      what = $sformatf("bank %0d, UPG after the error", bank);
      line = fresh_line(bank);
      exclusive_with_error(bank, 7, line, what);
      request(OP_UPG, 7, line, key);
      expect_recall(key, RSP_GE, 7, what);

      // the owner's eviction notice leaves the entry as it is
      what = $sformatf("bank %0d, EVN after the error", bank);
      line = fresh_line(bank);
      exclusive_with_error(bank, 7, line, what);
      request(OP_EVN, 7, line, key);
      if (outcome(key).response != RSP_EACK || outcome(key).round) begin
        fail($sformatf("%s: got %s", what, rsp_name(outcome(key).response)));
      end
      request(OP_RDS, 8, line, key);
      expect_recall(key, RSP_GS, 8, what);

      // the zeroed pointer is not agent 0
      what = $sformatf("bank %0d, agent 0 after the error", bank);
      line = fresh_line(bank);
      exclusive_with_error(bank, 7, line, what);
      request(OP_RDS, 0, line, key);
      expect_recall(key, RSP_GS, 0, what);
      line = fresh_line(bank);
      exclusive_with_error(bank, 0, line, what);
      request(OP_RDX, 0, line, key);
      expect_recall(key, RSP_GE, 0, what);
      reg_write_word(REG_CNT_PARITY, 0);

      repaired_write_back(bank);
      reg_write_word(REG_CNT_PARITY, 0);
    end
    reg_write_word(REG_PARITY_LOG, 0);
    check_counters("parity_exclusive");
  endtask

  //--------------------------------------------------------------------------------------------------
  // counterexamples of the protocol and pipeline models
  //--------------------------------------------------------------------------------------------------
  localparam int HOLDER = 40;

  // The response partners keep the credits of what they take, until the block has none left.
  task automatic hold_responses();
    rsp_hold[0] = 1'b1;
    rsp_hold[1] = 1'b1;
    cycles(4);
    while (rsp_credits[0] + rsp_credits[1] > 0) begin
      int fillers;
      fillers = rsp_credits[0] + rsp_credits[1];
      for (int i = 0; i < fillers; i++) begin
        void'(queue_request(OP_EVN, 50, line_address(i % BANKS, 254, 26'h3f0_0000 + 26'(line_counter++)), i % 2));
      end
      wait_quiet(8);
    end
  endtask

  task automatic release_responses();
    rsp_hold[0] = 1'b0;
    rsp_hold[1] = 1'b0;
  endtask

  // a set whose ways 0 to 3 hold the given lines, way 0 with one sharer and the others with two
  task automatic fill_set(logic [ADDR_W-1:0] lines [5], int first);
    make_shared(lines[0], '{first});
    for (int w = 1; w < WAYS; w++) begin
      make_shared(lines[w], '{first + 2 * w - 1, first + 2 * w});
    end
  endtask

  // the held response must still be in the block when the invalidation has left
  function automatic void expect_overtaken(int held, int round, string what);
    if (!outcome(round).observed || outcome(held).done) begin
      fail($sformatf("%s: the invalidation did not leave ahead of the held response", what));
    end
  endfunction

  // Counterexample 1, invalidation overtakes GU. A (OWNER) is the only sharer and upgrades, then
  // B's read starts a round to A while the GU waits in the block for a response credit. A holds
  // its ack until it has taken the GU, B's grant follows the ack, and B is left as the only sharer.
  task automatic case_overtaken_upgrade();
    logic [ADDR_W-1:0] line;
    int upgrade;
    int read;
    int key;
    line = fresh_line(1);
    make_shared(line, '{OWNER});
    hold_responses();
    sb.ordered = 1'b1;
    upgrade = queue_request(OP_UPG, OWNER, line, 0);
    read = queue_request(OP_RDS, REQUESTER, line, 0);
    wait_observed(read);
    cycles(40);
    expect_overtaken(upgrade, read, "overtaken GU");
    if (outcome(read).done) begin
      fail("overtaken GU: the read was granted before the upgrader's ack");
    end
    release_responses();
    wait_quiet();
    sb.ordered = 1'b0;
    if (outcome(upgrade).response != RSP_GU || outcome(read).response != RSP_GS ||
        outcome(read).targets != 64'd1 << OWNER || outcome(read).answered <= outcome(upgrade).answered) begin
      fail("overtaken GU: expected GU, then the round to the upgrader, then GS");
    end
    request(OP_RDX, PROBE, line, key);
    if (outcome(key).targets != 64'd1 << REQUESTER) begin
      fail("overtaken GU: the reader is not the only sharer left");
    end

    // The same with a back-invalidation: A's own miss to another line of the full set picks the
    // upgraded line as its victim.
    begin
      logic [ADDR_W-1:0] lines [5];
      int miss;
      for (int i = 0; i < 5; i++) begin
        lines[i] = set_line(2, 207, i);
      end
      fill_set(lines, OWNER);
      hold_responses();
      sb.ordered = 1'b1;
      upgrade = queue_request(OP_UPG, OWNER, lines[0], 0);
      miss = queue_request(OP_RDS, OWNER, lines[4], 0);
      wait_observed(miss);
      cycles(40);
      expect_overtaken(upgrade, miss, "overtaken GU, victim");
      if (!outcome(miss).back_inv || outcome(miss).targets != 64'd1 << OWNER) begin
        fail("overtaken GU, victim: the upgraded line was not back-invalidated");
      end
      release_responses();
      wait_quiet(sb.settle_cycles + 10);
      sb.ordered = 1'b0;
      if (outcome(upgrade).response != RSP_GU || outcome(miss).response != RSP_RTY) begin
        fail("overtaken GU, victim: expected GU and RTY");
      end
      request(OP_RDX, PROBE, lines[0], key);
      if (outcome(key).response != RSP_GE || outcome(key).round) begin
        fail("overtaken GU, victim: the victim's way was not freed");
      end
    end
  endtask

  // Counterexample 2, back-invalidation overtakes GS. A's read takes the last way of a set, and
  // A's next read to another line of the set picks it as the victim while the GS waits in the
  // block. A holds the ack until it has the GS, and only then is the way freed.
  task automatic case_overtaken_read();
    logic [ADDR_W-1:0] lines [5];
    int read;
    int miss;
    int key;
    for (int i = 0; i < 5; i++) begin
      lines[i] = set_line(3, 208, i);
    end
    for (int w = 1; w < WAYS; w++) begin
      make_shared(lines[w], '{OWNER + 2 * w - 1, OWNER + 2 * w});
    end
    hold_responses();
    sb.ordered = 1'b1;
    read = queue_request(OP_RDS, OWNER, lines[0], 0);
    miss = queue_request(OP_RDS, OWNER, lines[4], 0);
    wait_observed(miss);
    cycles(40);
    expect_overtaken(read, miss, "overtaken GS");
    if (!outcome(miss).back_inv || outcome(miss).targets != 64'd1 << OWNER) begin
      fail("overtaken GS: the line just read was not back-invalidated");
    end
    release_responses();
    wait_quiet(sb.settle_cycles + 10);
    sb.ordered = 1'b0;
    if (outcome(read).response != RSP_GS || outcome(miss).response != RSP_RTY) begin
      fail("overtaken GS: expected GS and RTY");
    end
    request(OP_RDX, PROBE, lines[0], key);
    if (outcome(key).response != RSP_GE || outcome(key).round) begin
      fail("overtaken GS: the victim's way was not freed");
    end
  endtask

  // Counterexample 3, request before EACK. A is the only sharer and evicts. The EACK waits in the
  // block, and A sends its next read only once it has the EACK, so A is tracked again.
  task automatic case_request_after_eack();
    logic [ADDR_W-1:0] line;
    int evict;
    int key;
    line = fresh_line(4);
    make_shared(line, '{OWNER});
    hold_responses();
    evict = queue_request(OP_EVN, OWNER, line, 0);
    cycles(40);
    if (outcome(evict).done) begin
      fail("request after EACK: the EACK left without a response credit");
    end
    release_responses();
    wait_observed(evict);
    request(OP_RDS, OWNER, line, key);
    if (outcome(evict).response != RSP_EACK || outcome(key).response != RSP_GS || outcome(key).round) begin
      fail("request after EACK: expected EACK, then GS without a round");
    end
    request(OP_RDX, PROBE, line, key);
    if (outcome(key).targets != 64'd1 << OWNER) begin
      fail("request after EACK: the reader is not tracked");
    end
  endtask

  // Counterexample 4, completion and request to one set. A back-invalidation completes while a
  // read of the other way in the victim's macro word arrives. The read is sent 0 to 15 cycles after
  // the last ack, so that it meets the completion in the bank. Either order must leave the victim's
  // way free and the read's sharer recorded.
  task automatic case_completion_meets_request();
    for (int offset = 0; offset < 16; offset++) begin
      logic [ADDR_W-1:0] lines [5];
      int miss;
      int read;
      int key;
      for (int i = 0; i < 5; i++) begin
        lines[i] = set_line(offset % BANKS, 210 + offset, i);
      end
      fill_set(lines, HOLDER);
      sb.hold_agent[HOLDER] = 1'b1;
      miss = queue_request(OP_RDS, REQUESTER, lines[4], offset % 2);
      wait_observed(miss);
      cycles(30);
      if (!outcome(miss).back_inv || outcome(miss).response != RSP_RTY) begin
        fail($sformatf("completion and request, offset %0d: the miss took no victim", offset));
      end
      sb.hold_agent[HOLDER] = 1'b0;
      cycles(offset);
      read = queue_request(OP_RDS, 7, lines[1], 1 - offset % 2);
      wait_quiet(sb.settle_cycles + 10);
      request(OP_RDS, REQUESTER, lines[4], key);
      if (outcome(key).response != RSP_GS) begin
        fail($sformatf("completion and request, offset %0d: the victim's way was left busy", offset));
      end
      request(OP_RDX, PROBE, lines[1], key);
      if (outcome(key).targets != ((64'd1 << (HOLDER + 1)) | (64'd1 << (HOLDER + 2)) | (64'd1 << 7))) begin
        fail($sformatf("completion and request, offset %0d: the read's sharer was lost", offset));
      end
    end
  endtask

  // Counterexample 5, write slot, with the set hazard between requests. Writing requests reach one
  // bank every cycle from both links, some sets twice at distances of one to three, and probes then
  // show every entry.
  task automatic case_write_slot();
    int sets [12] = '{0, 0, 1, 2, 1, 3, 2, 4, 3, 5, 5, 4};
    logic [ADDR_W-1:0] lines [12];
    int keys [12];
    int key;
    for (int i = 0; i < 12; i++) begin
      lines[i] = set_line(0, 230 + sets[i], i);
      keys[i] = queue_request((i % 3 == 2) ? OP_RDX : OP_RDS, 1 + i, lines[i], i % 2);
    end
    wait_quiet();
    for (int i = 0; i < 12; i++) begin
      if (!outcome(keys[i]).done || outcome(keys[i]).round) begin
        fail($sformatf("write slot: request %0d was not granted at once", i));
      end
      request(OP_RDX, PROBE, lines[i], key);
      if (outcome(key).targets != 64'd1 << (1 + i)) begin
        fail($sformatf("write slot: the entry of request %0d was not written", i));
      end
    end
  endtask

  // Counterexample 6, response queue space. With no response credit, requests that are answered
  // at once keep arriving at one bank. Every one of them is answered once the credits return.
  task automatic case_response_space();
    int keys [10];
    hold_responses();
    for (int i = 0; i < 10; i++) begin
      keys[i] = queue_request(OP_RDS, 1 + i, line_address(5, 240 + i, 26'h2a0_0000 + 26'(line_counter++)), i % 2);
    end
    cycles(120);
    foreach (keys[i]) begin
      if (outcome(keys[i]).done) begin
        fail("response space: a response left without a credit");
      end
    end
    release_responses();
    wait_quiet();
    foreach (keys[i]) begin
      if (!outcome(keys[i]).done || outcome(keys[i]).response != RSP_GS) begin
        fail($sformatf("response space: request %0d was not answered with GS", i));
      end
    end
  endtask

  task automatic directed_counterexamples();
    case_overtaken_upgrade();
    case_overtaken_read();
    case_request_after_eack();
    case_completion_meets_request();
    case_write_slot();
    case_response_space();
  endtask

  task automatic test_directed();
    sb.strict = 1'b1;
    directed_matrix();
    check_counters("matrix");
    directed_victim();
    directed_dual_acks();
    directed_zero_targets();
    directed_parity();
    directed_mask_write();
    directed_counterexamples();
    check_counters("counterexamples");
    directed_records_full();
    check_counters("directed");
    $display("FIGURE directed_latency_max_cycles %0d", sb.latency_max);
  endtask

  //--------------------------------------------------------------------------------------------------
  // arbitration
  //--------------------------------------------------------------------------------------------------

  // A multicast round waits behind a steady stream of unicast rounds from the other banks while
  // the invalidation partner returns one credit every third cycle. The round robin gives each
  // winner the link until its credits are in hand, so the multicast header leaves after at most
  // one message from each other bank and its own two credits, (BANKS - 1 + 2) x 3 cycles after it
  // reaches its queue head. The 7 cycles of latency and 12 for the credit loop make the bound, 40
  // at six banks.
  localparam int INV_CREDIT_GAP = 3;
  localparam int STREAM_LINES = 20;
  localparam int MULTICAST_BOUND = (BANKS + 1) * INV_CREDIT_GAP + 7 + 12;

  task automatic arbitration_invalidations();
    logic [ADDR_W-1:0] lines [STREAM_LINES];
    logic [ADDR_W-1:0] wide [4];
    int last [STREAM_LINES];
    int owner [STREAM_LINES];
    int requester [STREAM_LINES];
    int key;
    int trial;
    int waiting;
    int worst;
    longint unicasts;

    for (int i = 0; i < STREAM_LINES; i++) begin
      lines[i] = fresh_line(i % (BANKS - 1));
      requester[i] = 1 + i;
      last[i] = queue_request(OP_RDX, requester[i], lines[i], i % 2);
    end
    wait_quiet();
    for (int t = 0; t < 4; t++) begin
      wide[t] = fresh_line(BANKS - 1);
      make_shared(wide[t], '{44 + 2 * t, 45 + 2 * t});
    end

    sb.strict = 1'b0;
    sb.ack_delay = 4;
    inv_credit_gap = INV_CREDIT_GAP;
    trial = 0;
    waiting = -1;
    worst = 0;
    unicasts = 0;
    key = -1;
    for (int cycle = 0; cycle < 2000 && trial < 4; cycle++) begin
      // each line passes between its two agents, every request a unicast round to the other
      for (int i = 0; i < STREAM_LINES; i++) begin
        if (outcome(last[i]).done) begin
          if (outcome(last[i]).response != RSP_RTY) begin
            owner[i] = requester[i];
            unicasts++;
          end
          requester[i] = (owner[i] == 1 + i) ? 21 + i : 1 + i;
          last[i] = queue_request(OP_RDX, requester[i], lines[i], i % 2);
        end
      end

      if (waiting < 0 && cycle >= 200 + 150 * trial) begin
        if (inv_credits >= 2) begin
          fail("fairness: the unicast stream did not keep the invalidation credits below two");
        end
        key = queue_request(OP_RDX, 60, wide[trial], trial % 2);
        waiting = cycle;
      end else if (waiting >= 0 && outcome(key).done && outcome(key).response == RSP_RTY) begin
        key = queue_request(OP_RDX, 60, wide[trial], trial % 2);
        waiting = cycle;
      end else if (waiting >= 0 && outcome(key).observed) begin
        if (outcome(key).latency > worst) begin
          worst = outcome(key).latency;
        end
        if (!outcome(key).round || popcount(outcome(key).targets) != 2) begin
          fail("fairness: the wide line's round was not a multicast");
        end
        if (outcome(key).latency > MULTICAST_BOUND) begin
          fail($sformatf("fairness: the multicast left %0d cycles after its request, more than %0d",
                         outcome(key).latency, MULTICAST_BOUND));
        end
        waiting = -1;
        trial++;
      end else if (waiting >= 0 && cycle - waiting > 1000) begin
        fail("fairness: the multicast round never left while unicast rounds kept the link busy");
        break;
      end
      cycles(1);
    end
    wait_quiet();
    sb.strict = 1'b1;
    inv_credit_gap = 1;
    sb.ack_delay = 12;
    $display("fairness: %0d unicast rounds, multicast header after at most %0d cycles", unicasts, worst);
    if (trial < 4) begin
      fail($sformatf("fairness: only %0d of 4 multicast rounds left", trial));
    end
  endtask

  // With four answers queued in every bank and one response credit a cycle on link 0 alone, the
  // round robin takes the banks in turn.
  task automatic arbitration_responses();
    int total;
    hold_responses();
    for (int i = 0; i < 4; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        void'(queue_request(OP_EVN, 1 + 4 * b + i, line_address(b, 120 + i, 26'h2b0_0000 + 26'(line_counter++)),
                            (b + i) % 2));
      end
    end
    cycles(150);
    total = 4 * BANKS;
    rsp_log_bank.delete();
    rsp_log_link.delete();
    rsp_log_cycle.delete();
    rsp_logging = 1'b1;
    rsp_hold[0] = 1'b0;
    for (int waited = 0; waited < 400 && rsp_log_bank.size() < total; waited++) begin
      cycles(1);
    end
    rsp_logging = 1'b0;
    rsp_hold[1] = 1'b0;
    wait_quiet();
    if (rsp_log_bank.size() != total) begin
      fail($sformatf("response round robin: %0d of %0d responses left on link 0", rsp_log_bank.size(), total));
      return;
    end
    for (int i = 1; i < total; i++) begin
      if (rsp_log_link[i] != 0 || rsp_log_cycle[i] != rsp_log_cycle[i - 1] + 1) begin
        fail($sformatf("response round robin: response %0d did not follow the last one on link 0", i));
      end else if (rsp_log_bank[i] != (rsp_log_bank[i - 1] + 1) % BANKS) begin
        fail($sformatf("response round robin: response %0d came from bank %0d after bank %0d", i, rsp_log_bank[i],
                       rsp_log_bank[i - 1]));
      end
    end
  endtask

  // Rounds in two banks whose last acks arrive together on both ack links complete together. The
  // select takes the lowest and the highest pending record in one cycle, so both grants leave at
  // one edge.
  task automatic arbitration_completions();
    for (int trial = 0; trial < BANKS; trial++) begin
      logic [ADDR_W-1:0] lines [2];
      int keys [2];
      int key;
      lines[0] = fresh_line(trial);
      lines[1] = fresh_line((trial + 1 + trial / 2) % BANKS);
      for (int i = 0; i < 2; i++) begin
        request(OP_RDX, HOLDER + i, lines[i], key);
        sb.hold_agent[HOLDER + i] = 1'b1;
      end
      for (int i = 0; i < 2; i++) begin
        keys[i] = queue_request(OP_RDX, 50 + i, lines[i], i);
      end
      for (int i = 0; i < 2; i++) begin
        wait_observed(keys[i]);
      end
      cycles(30);
      sb.hold_agent[HOLDER] = 1'b0;
      sb.hold_agent[HOLDER + 1] = 1'b0;
      wait_quiet();
      if (outcome(keys[0]).answered != outcome(keys[1]).answered) begin
        fail($sformatf("completions: grants of records %0d and %0d, completed together, left at edges %0d and %0d",
                       outcome(keys[0]).record, outcome(keys[1]).record, outcome(keys[0]).answered,
                       outcome(keys[1]).answered));
      end
    end
  endtask

  // Both links send a read of a fresh line of one bank in one cycle. The bank queue is empty, so
  // both requests enter and link 0's is decided, and answered, one cycle ahead.
  task automatic arbitration_first_conflict();
    int keys [2];
    while (req_credits[0] == 0 || req_credits[1] == 0) begin
      cycles(1);
    end
    keys[0] = queue_request(OP_RDS, 11, fresh_line(2), 0);
    keys[1] = queue_request(OP_RDS, 12, fresh_line(2), 1);
    wait_quiet();
    if (outcome(keys[0]).capture != outcome(keys[1]).capture) begin
      fail("first conflict after reset: the two requests were not captured together");
    end else if (outcome(keys[0]).answered >= outcome(keys[1]).answered) begin
      fail($sformatf("first conflict after reset: link 0's request answered at edge %0d, link 1's at %0d",
                     outcome(keys[0]).answered, outcome(keys[1]).answered));
    end
  endtask

  task automatic test_arbitration();
    sb.strict = 1'b1;
    arbitration_first_conflict();
    arbitration_completions();
    arbitration_responses();
    arbitration_invalidations();
    check_counters("arbitration");
    paired_banks();
    arbitration_queue_space();
  endtask

  //--------------------------------------------------------------------------------------------------
  // conflicts on a part-full bank queue
  // With no response credit a bank decides four requests into its response queue and then issues
  // nothing, so 8 - F reads sent to it on link 0 leave its request queue with F free entries. A pair
  // of reads then meets it, one on each link. The request credits show which of the two entered,
  // and the answer order which was decided first. A core reset comes first, because the paired
  // banks case may already have had conflicts with one free entry.
  //--------------------------------------------------------------------------------------------------
  localparam int CONFLICT_BANK = 3;
  localparam int RESPONSE_QUEUE = 4;
  localparam int REQUEST_QUEUE = 4;
  localparam int CONFLICT_FREE [6] = '{1, 2, 1, 3, 1, 1};

  task automatic queue_conflict(int trial, int free_entries, inout int favored, inout string order);
    int fillers [$];
    int keys [2];
    int first;
    int decided_first;
    string what;
    what = $sformatf("queue conflict %0d, %0d free", trial, free_entries);

    // with one free entry the favored link enters, and the other link is favored next
    first = 0;
    if (free_entries == 1) begin
      first = favored;
      favored = 1 - favored;
    end

    hold_responses();
    for (int i = 0; i < RESPONSE_QUEUE + REQUEST_QUEUE - free_entries; i++) begin
      fillers.push_back(queue_request(OP_RDS, 1 + i, fresh_line(CONFLICT_BANK), 0));
    end
    cycles(40);
    if (req_credits[0] != REQ_CREDITS || req_credits[1] != REQ_CREDITS) begin
      fail($sformatf("%s: %0d and %0d request credits before the pair, expected %0d", what, req_credits[0],
                     req_credits[1], REQ_CREDITS));
    end

    keys[0] = queue_request(OP_RDS, 20, fresh_line(CONFLICT_BANK), 0);
    keys[1] = queue_request(OP_RDS, 21, fresh_line(CONFLICT_BANK), 1);
    cycles(30);
    if (free_entries == 1) begin
      if (req_credits[first] != REQ_CREDITS || req_credits[1 - first] != REQ_CREDITS - 1) begin
        fail($sformatf("%s: link %0d should enter alone, the links hold %0d and %0d request credits", what, first,
                       req_credits[0], req_credits[1]));
      end
    end else if (req_credits[0] != REQ_CREDITS || req_credits[1] != REQ_CREDITS) begin
      fail($sformatf("%s: both should enter, the links hold %0d and %0d request credits", what, req_credits[0],
                     req_credits[1]));
    end
    release_responses();
    wait_quiet();

    // answers leave the bank in decision order
    foreach (keys[l]) begin
      if (!outcome(keys[l]).done || outcome(keys[l]).round) begin
        fail($sformatf("%s: link %0d's read was not answered at once", what, l));
        return;
      end
    end
    if (outcome(keys[0]).capture != outcome(keys[1]).capture) begin
      fail($sformatf("%s: the pair was captured at edges %0d and %0d", what, outcome(keys[0]).capture,
                     outcome(keys[1]).capture));
    end
    foreach (fillers[i]) begin
      if (!outcome(fillers[i]).done || outcome(fillers[i]).answered >= outcome(keys[0]).answered ||
          outcome(fillers[i]).answered >= outcome(keys[1]).answered) begin
        fail($sformatf("%s: filler %0d was not answered ahead of the pair", what, i));
      end
    end
    decided_first = (outcome(keys[0]).answered < outcome(keys[1]).answered) ? 0 : 1;
    order = {order, $sformatf(" %0d:%0d", free_entries, decided_first)};
    if (outcome(keys[first]).answered >= outcome(keys[1 - first]).answered) begin
      fail($sformatf("%s: link %0d's read should be decided first, link 0's was answered at edge %0d, link 1's at %0d",
                     what, first, outcome(keys[0]).answered, outcome(keys[1]).answered));
    end
  endtask

  task automatic arbitration_queue_space();
    int favored;
    string order;
    core_reset(6);
    bring_up(64'hffff_ffff_ffff_ffff);
    favored = 0;
    foreach (CONFLICT_FREE[i]) begin
      queue_conflict(i, CONFLICT_FREE[i], favored, order);
    end
    check_counters("queue conflicts");
    $display("queue conflicts in bank %0d, free entries and the link decided first:%s", CONFLICT_BANK, order);
  endtask

  //--------------------------------------------------------------------------------------------------
  // paired banks
  // Both links send reads of fresh lines to one bank in the same cycles, two pairs to a bank and then
  // two to the next. A bank takes four requests in two cycles and none for the next 2 x (BANKS - 1),
  // which is within its issue rate and its four queue entries. Both requests of a pair must enter
  // the queue together. A bank is given two pairs in a row because, with one, a link held back by
  // one cycle stays a bank behind the other and never meets it again. With two, the held link
  // meets the same bank at its head and the links carry about 1.33 requests a cycle.
  //--------------------------------------------------------------------------------------------------
  localparam int PAIRED_WARMUP = 200;
  localparam int PAIRED_WINDOW = 2000;
  localparam real PAIRED_RATE_MIN = 1.8;

  int paired_count [BANKS];

  // Each bank steps through its sets by 37, so the four requests of a visit take four sets. At most
  // three lines go to a set, which leaves a way for a line of the arbitration cases before.
  function automatic logic [ADDR_W-1:0] paired_line(int bank);
    int n;
    n = paired_count[bank]++;
    if (n >= 3 * SETS) begin
      fail($sformatf("paired_banks: more than %0d lines in bank %0d", 3 * SETS, bank));
    end
    return set_line(bank, (n * 37 + 5) % SETS, 0);
  endfunction

  task automatic paired_banks();
    int sent_before;
    int wrong;
    real rate;
    sb.strict = 1'b1;
    foreach (paired_count[b]) begin
      paired_count[b] = 0;
    end
    paired_pairs = 0;
    paired_keys.delete();

    paired_on = 1'b1;
    cycles(PAIRED_WARMUP);
    sent_before = requests_sent;
    cycles(PAIRED_WINDOW);
    rate = real'(requests_sent - sent_before) / real'(PAIRED_WINDOW);
    paired_on = 1'b0;
    wait_quiet();

    // every read answered GS without a round
    wrong = 0;
    foreach (paired_keys[i]) begin
      outcome_t o;
      o = outcome(paired_keys[i]);
      if (!o.done || o.response != RSP_GS || o.round) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("paired_banks: request %0d answered %s (done %0d, round %0d), expected GS", i,
                         rsp_name(o.response), o.done, o.round));
        end
      end
    end
    check_counters("paired_banks");

    $display("paired_banks: %0d pairs over %0d banks, %0d requests in the %0d-cycle window, %0d answered wrong",
             paired_pairs, BANKS, requests_sent - sent_before, PAIRED_WINDOW, wrong);
    $display("FIGURE paired_banks_requests_per_cycle %0.3f", rate);
    if (rate < PAIRED_RATE_MIN) begin
      fail($sformatf("paired_banks: %0.3f requests a cycle on the two links, below %0.1f", rate, PAIRED_RATE_MIN));
    end
  endtask

  //--------------------------------------------------------------------------------------------------
  // traffic runs
  //--------------------------------------------------------------------------------------------------
  task automatic drain(string what);
    traffic_on = 1'b0;
    wait_quiet(sb.settle_cycles + 20, 40000);
    check_counters(what);
  endtask

  task automatic test_random();
    logic [63:0] mask;
    int target;
    // Odd seeds enable most agents. Even seeds enable one, so that its broadcast rounds find no
    // target.
    if (seed % 2 == 1) begin
      mask = {sb.rng.next(), sb.rng.next()} | {sb.rng.next(), sb.rng.next()} | 64'h3;
    end else begin
      mask = '0;
      mask[sb.rng.below(64)] = 1'b1;
    end
    reg_write_word(REG_AGENT_MASK_LO, mask[31:0]);
    reg_write_word(REG_AGENT_MASK_HI, mask[63:32]);
    sb.strict = 1'b0;
    sb.traffic = TRAFFIC_RANDOM;
    sb.race_permille = 150;
    sb.ack_delay = 2;
    sb.ack_jitter = 90;
    target = requests_sent + 8000;
    traffic_on = 1'b1;

    // Phases of slow partners run the block out of response and invalidation credits.
    while (requests_sent < target) begin
      consume_max = (sb.rng.below(3) == 0) ? 40 : 4;
      cycles(300);
    end
    drain("random");
    $display("random: %0d requests, %0d back-invalidations, %0d eviction notices during rounds, %0d rounds without target, latency %0d to %0d",
             requests_sent, sb.stat_back_invalidations, sb.stat_races, sb.stat_zero_target, sb.latency_min, sb.latency_max);
  endtask

  // Workload: uniformly spread lines, four in every set of every bank, each with its own set of
  // agents drawn before the run (eight lines in ten 1 to 4 agents, two in ten 24 to 48). A request
  // takes any line and an agent of its set, and is judged by the agents' view of the line. Every
  // 500 cycles the share of RDX to lines held by others moves by 0.01, to keep between 0.10 and
  // 0.11 rounds per sustained lookup. The warm-up lets the wide lines turn B, so that the
  // broadcast share and the targets a round have settled by the window.
  // Each third of the window is judged against the two ack links: the acks a cycle that 0.225
  // lookups per bank and cycle would need at the third's own rounds per lookup and targets a
  // round must be at most 2, or the mix would measure the links and not the block.
  localparam int WORKLOAD_PARTS = 3;

  task automatic run_workload(int warmup, int window);
    int steps;
    int part_cycles;
    longint rounds_before;
    longint lookups_before;
    real step_share;
    real bank_rate;
    real broadcast_share;
    real invalidating_share;
    real ack_use;
    real retry_share;
    real ack_delay_mean;
    real targets_mean;
    real records_full_share;
    real demand;
    longint first_lookups;
    longint first_rounds;
    longint first_broadcasts;
    longint first_targets;
    longint first_acks;
    int parts_over_links;
    real part_rate_min;
    real part_demand_max;
    realtime window_start_ns;
    realtime window_end_ns;
    sb.strict = 1'b0;
    sb.traffic = TRAFFIC_UNIFORM;
    sb.lines_per_set = WAYS;
    sb.draw_line_agents();
    sb.held_rdx_permille = 40;
    sb.ack_delay = 20;
    sb.ack_jitter = 40;
    consume_max = 0;
    sb.window_start = edge_count + warmup;
    sb.window_end = sb.window_start + window;
    sb.clear_statistics();
    part_cycles = window / WORKLOAD_PARTS;
    parts_over_links = 0;
    part_rate_min = 1.0;
    part_demand_max = 0.0;
    traffic_on = 1'b1;

    steps = (warmup + window) / 500;
    for (int step = 0; step < steps; step++) begin
      if (step * 500 == warmup) begin
        window_start_ns = $realtime;
      end
      if (step * 500 >= warmup && (step * 500 - warmup) % part_cycles == 0) begin
        first_lookups = sb.stat_lookups;
        first_rounds = sb.stat_rounds;
        first_broadcasts = sb.stat_broadcasts;
        first_targets = sb.stat_round_targets;
        first_acks = sb.stat_acks;
      end
      rounds_before = sb.total_rounds;
      lookups_before = sb.total_lookups;
      cycles(500);
      step_share = real'(sb.total_rounds - rounds_before) / real'(sb.total_lookups > lookups_before ?
                                                                   sb.total_lookups - lookups_before : 1);
      if (step_share < 0.10) begin
        sb.held_rdx_permille += 10;
      end else if (step_share > 0.11 && sb.held_rdx_permille >= 10) begin
        sb.held_rdx_permille -= 10;
      end

      // A third of the window: its rate, and the acks a cycle that 0.225 would need there
      if ((step + 1) * 500 > warmup && ((step + 1) * 500 - warmup) % part_cycles == 0) begin
        longint lookups;
        longint rounds;
        real part_rate;
        real part_demand;
        lookups = sb.stat_lookups - first_lookups;
        rounds = sb.stat_rounds - first_rounds;
        part_rate = real'(lookups) / (real'(BANKS) * real'(part_cycles));
        part_demand = 0.225 * real'(BANKS) * real'(rounds) / real'(lookups > 0 ? lookups : 1) *
                      real'(sb.stat_round_targets - first_targets) / real'(rounds > 0 ? rounds : 1);
        $display("workload part to cycle %0d: %0.4f lookups per bank and cycle, %0.3f rounds per lookup, %0.3f broadcast, %0.2f targets a round, %0.2f acks a cycle needed at 0.225, ack-link use %0.3f",
                 sb.now, part_rate, real'(rounds) / real'(lookups > 0 ? lookups : 1),
                 real'(sb.stat_broadcasts - first_broadcasts) / real'(rounds > 0 ? rounds : 1),
                 real'(sb.stat_round_targets - first_targets) / real'(rounds > 0 ? rounds : 1), part_demand,
                 real'(sb.stat_acks - first_acks) / (2.0 * real'(part_cycles)));
        if (part_rate < part_rate_min) begin
          part_rate_min = part_rate;
        end
        if (part_demand > part_demand_max) begin
          part_demand_max = part_demand;
        end
        if (part_demand > 2.0) begin
          parts_over_links++;
        end
      end
    end
    window_end_ns = $realtime;
    drain("workload");

    bank_rate = real'(sb.stat_lookups) / (real'(BANKS) * real'(window));
    broadcast_share = real'(sb.stat_broadcasts) / real'(sb.stat_rounds > 0 ? sb.stat_rounds : 1);
    invalidating_share = real'(sb.stat_rounds) / real'(sb.stat_lookups > 0 ? sb.stat_lookups : 1);
    ack_use = real'(sb.stat_acks) / (2.0 * real'(window));
    retry_share = real'(sb.stat_retries) / real'(sb.stat_lookups + sb.stat_retries);
    ack_delay_mean = real'(sb.stat_ack_delay) / real'(sb.stat_acks > 0 ? sb.stat_acks : 1);
    targets_mean = real'(sb.stat_round_targets) / real'(sb.stat_rounds_seen > 0 ? sb.stat_rounds_seen : 1);
    records_full_share = real'(sb.stat_records_full) / real'(window);
    demand = 0.225 * real'(BANKS) * invalidating_share * targets_mean;
    $display("workload: %0d requests, %0d lookups, %0d retries, %0d rounds (%0d broadcast), %0d acks in %0d cycles",
             sb.stat_requests, sb.stat_lookups, sb.stat_retries, sb.stat_rounds, sb.stat_broadcasts, sb.stat_acks,
             window);
    $display("FIGURE sustained_lookups_per_bank_cycle %0.4f", bank_rate);
    $display("FIGURE workload_part_rate_min %0.4f", part_rate_min);
    $display("FIGURE workload_broadcast_round_share %0.4f", broadcast_share);
    $display("FIGURE workload_invalidating_share %0.4f", invalidating_share);
    $display("FIGURE workload_targets_per_round_mean %0.2f", targets_mean);
    $display("FIGURE workload_acks_needed_per_cycle %0.2f", demand);
    $display("FIGURE workload_part_acks_needed_max %0.2f", part_demand_max);
    $display("FIGURE workload_ack_link_use %0.4f", ack_use);
    $display("FIGURE workload_retry_share %0.4f", retry_share);
    $display("FIGURE workload_ack_delay_mean_cycles %0.1f", ack_delay_mean);
    $display("FIGURE workload_held_rdx_share_final %0.2f", real'(sb.held_rdx_permille) / 1000.0);
    $display("FIGURE workload_records_full_share %0.4f", records_full_share);
    $display("FIGURE workload_window_start_ns %0.1f", window_start_ns);
    $display("FIGURE workload_window_end_ns %0.1f", window_end_ns);
    if (bank_rate < 0.225) begin
      fail($sformatf("sustained %0.4f lookups per bank and cycle, below 0.225", bank_rate));
    end
    if (invalidating_share > 0.125) begin
      fail($sformatf("workload has %0.4f rounds per sustained lookup, above one in eight", invalidating_share));
    end
    if (parts_over_links > 0) begin
      fail($sformatf("%0d thirds of the workload window need more acks at 0.225 than the two ack links carry (at most %0.2f a cycle)",
                     parts_over_links, part_demand_max));
    end
  endtask

  // Broadcast-heavy: each request is drawn on its own as a round with a fixed share, and a round as
  // a broadcast with another
  task automatic run_broadcast_heavy(int invalidating_permille, int broadcast_permille, int lines_per_set,
                                     int warmup, int window);
    real bank_rate;
    real broadcast_share;
    real ack_use;
    real ack_delay_mean;
    sb.strict = 1'b0;
    sb.traffic = TRAFFIC_WORKLOAD;
    sb.invalidating_permille = invalidating_permille;
    sb.broadcast_permille = broadcast_permille;
    sb.lines_per_set = lines_per_set;
    sb.all_wide = lines_per_set == 1;
    sb.ack_delay = 20;
    sb.ack_jitter = 40;
    consume_max = 0;
    sb.window_start = edge_count + warmup;
    sb.window_end = sb.window_start + window;
    sb.clear_statistics();
    traffic_on = 1'b1;
    cycles(warmup);
    cycles(window);
    drain("broadcast_heavy");
    bank_rate = real'(sb.stat_lookups) / (real'(BANKS) * real'(window));
    broadcast_share = real'(sb.stat_broadcasts) / real'(sb.stat_rounds > 0 ? sb.stat_rounds : 1);
    ack_use = real'(sb.stat_acks) / (2.0 * real'(window));
    ack_delay_mean = real'(sb.stat_ack_delay) / real'(sb.stat_acks > 0 ? sb.stat_acks : 1);
    $display("broadcast_heavy: %0d requests, %0d lookups, %0d retries, %0d rounds (%0d broadcast), %0d acks in %0d cycles",
             sb.stat_requests, sb.stat_lookups, sb.stat_retries, sb.stat_rounds, sb.stat_broadcasts, sb.stat_acks,
             window);
    $display("FIGURE broadcast_heavy_lookups_per_bank_cycle %0.4f", bank_rate);
    $display("FIGURE broadcast_heavy_broadcast_round_share %0.4f", broadcast_share);
    $display("FIGURE broadcast_heavy_ack_link_use %0.4f", ack_use);
    $display("FIGURE broadcast_heavy_ack_delay_mean_cycles %0.1f", ack_delay_mean);
  endtask

  //--------------------------------------------------------------------------------------------------
  // resets
  //--------------------------------------------------------------------------------------------------
  task automatic random_traffic(int length);
    sb.strict = 1'b0;
    sb.traffic = TRAFFIC_RANDOM;
    sb.ack_delay = 20;
    sb.ack_jitter = 100;
    traffic_on = 1'b1;
    cycles(length);
  endtask

  // first request in the cycle after the first credit
  task automatic first_request_after_reset();
    int key;
    logic [ADDR_W-1:0] line;
    line = fresh_line(0);
    key = queue_request(OP_RDS, 1, line, 0);
    bring_up(64'hffff_ffff_ffff_ffff);
    wait_quiet();
    if (!outcome(key).done || outcome(key).response != RSP_GS) begin
      fail("first request after reset was not granted");
    end
    if (outcome(key).capture != first_credit_edge + 1) begin
      fail($sformatf("first request after reset captured at edge %0d, first credit at %0d", outcome(key).capture,
                     first_credit_edge));
    end
  endtask

  // no request credit while only one mask word has been written since the core reset
  task automatic credits_wait_for_mask();
    reg_write_word(REG_AGENT_MASK_LO, 32'hffff_ffff);
    reg_write_word(REG_CONTROL, 32'd1);
    cycles(100);
    if (first_credit_edge >= 0) begin
      fail("resets: a request credit was returned before both mask words were written");
    end
    reg_check(REG_STATUS, "status with one mask word written");
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int stale_before;
    int key;
    int old_epoch;
    logic [ADDR_W-1:0] line;

    // core reset alone in mid-traffic
    random_traffic(3000);
    if (sb.rounds.size() == 0) begin
      fail("resets: no round open at the core reset");
    end
    old_epoch = int'(sb.model.epoch);
    core_reset(12);
    if (sb.model.epoch != (old_epoch + 1) % 1024) begin
      fail("resets: the model's epoch did not advance");
    end
    fork
      begin
        // acks during the sweep are ignored and not counted
        cycles(60);
        for (int i = 0; i < 6; i++) begin
          raw_acks.push_back({10'(old_epoch), 6'(i)});
          raw_counted.push_back(1'b0);
        end
      end
      begin
        // a register access raised in the first reg_clk cycle after the release completes after the sweep
        reg_expect(REG_STATUS, {6'd0, 10'(sb.model.epoch), 16'h0001}, "status after core reset");
      end
    join
    credits_wait_for_mask();
    first_request_after_reset();
    cycles(200);
    $display("resets: epoch %0d after the core reset, %0d stale acks counted", sb.model.epoch, sb.model.cnt_stale);
    reg_check(REG_CNT_STALE_ACKS, "old-epoch acks after the sweep");
    if (sb.model.cnt_stale == 0) begin
      fail("resets: no old-epoch ack was sent after the sweep");
    end

    // a late old-epoch ack naming a new round's record is dropped
    line = fresh_line(3);
    request(OP_RDX, 5, line, key);
    sb.hold_agent[5] = 1'b1;
    key = queue_request(OP_RDX, 6, line, 0);
    wait_observed(key);
    raw_acks.push_back({10'(old_epoch), 6'(outcome(key).record)});
    raw_counted.push_back(1'b1);
    cycles(150);
    if (outcome(key).done) begin
      fail("resets: an old-epoch ack completed a new round");
    end
    sb.hold_agent[5] = 1'b0;
    wait_quiet();
    reg_check(REG_CNT_STALE_ACKS, "stale ack to an open record");
    reg_check(REG_STATUS, "status after the core reset");

    // With CNT_STALE_ACKS counting too, a write clears its own counter and no other.
    for (int addr = REG_CNT_LOOKUPS; addr <= REG_CNT_PARITY; addr++) begin
      reg_write_word(addr, 32'h0000_0001);
      check_counters($sformatf("counters after a write to counter %0d", addr));
    end

    // two core resets in quick succession: the epoch advances once
    // A register write open across both resets is performed after the sweep.
    random_traffic(1500);
    old_epoch = int'(sb.model.epoch);
    fork
      reg_write_word(REG_AGENT_MASK_HI, 32'h0f0f_0001);
      begin
        repeat (2) @(negedge reg_clk);
        core_reset(10);
        cycles(40);
        core_reset(10);
      end
    join
    if (sb.model.epoch != (old_epoch + 1) % 1024) begin
      fail("resets: the model's epoch did not advance exactly once");
    end
    reg_check(REG_STATUS, "status after two core resets");
    reg_check(REG_AGENT_MASK_HI, "register write held across two core resets");
    first_request_after_reset();
    cycles(300);
    reg_check(REG_CNT_STALE_ACKS, "old-epoch acks after two core resets");
    line = fresh_line(1);
    request(OP_RDX, 5, line, key);
    request(OP_RDS, 6, line, key);
    if (!outcome(key).round) begin
      fail("resets: no round after two core resets");
    end

    // register reset alone in mid-access; the core completes the write with its held values
    random_traffic(800);
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = 4'(REG_PARITY_INJECT);
    reg_wdata = 32'h0000_0070;
    reg_req = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_monitor = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_quiet = 1'b1;
    repeat (3) @(negedge reg_clk);
    reg_quiet = 1'b0;
    reg_rst_n = 1'b1;
    sb.model.reg_write(REG_PARITY_INJECT, 32'h0000_0070);
    fork
      begin
        repeat (4) @(negedge reg_clk);
        reg_monitor = 1'b1;
      end
    join_none
    reg_check(REG_PARITY_INJECT, "write held across a register reset");
    reg_check(REG_CONTROL, "control after a register reset");
    reg_check(REG_AGENT_MASK_LO, "mask after a register reset");
    reg_check(REG_STATUS, "status after a register reset");
    cycles(400);
    drain("resets");
  endtask

  //--------------------------------------------------------------------------------------------------
  // core resets in mid-traffic
  // Each reset falls while requests wait for their answers, rounds are open and the agents hold
  // acks. The third is followed by a second reset during its sweep, when no round can issue, so
  // the epoch advances once for the pair. The bring-up writes come in a different order each time.
  //--------------------------------------------------------------------------------------------------
  task automatic test_reset_traffic();
    int resets;
    int old_acks_total;
    resets = 0;
    old_acks_total = 0;
    for (int i = 0; i < 5; i++) begin
      int old_epoch;
      int old_acks;
      int waited;
      int key;
      random_traffic(150 + sb.rng.below(300));
      waited = 0;
      while ((sb.pending.size() == 0 || sb.rounds.size() == 0 || sb.acks.size() == 0) && waited < 400) begin
        cycles(1);
        waited++;
      end
      if (sb.pending.size() == 0 || sb.rounds.size() == 0 || sb.acks.size() == 0) begin
        fail("reset_traffic: no request, round and ack in flight at the reset");
      end
      $display("reset_traffic: reset %0d at cycle %0d with %0d requests, %0d rounds and %0d acks in flight", i,
               edge_count, sb.pending.size(), sb.rounds.size(), sb.acks.size());
      old_epoch = int'(sb.model.epoch);
      core_reset(4 + sb.rng.below(9));
      old_acks = sb.acks.size();
      resets++;

      // a second reset during the sweep
      if (i == 2) begin
        cycles(30 + sb.rng.below(150));
        core_reset(4 + sb.rng.below(9));
        resets++;
      end
      if (sb.model.epoch != (old_epoch + 1) % 1024) begin
        fail($sformatf("reset_traffic: the model's epoch went from %0d to %0d", old_epoch, sb.model.epoch));
      end

      // old-epoch acks during the sweep are ignored and not counted
      if (i == 1) begin
        cycles(60);
        for (int r = 0; r < 4; r++) begin
          raw_acks.push_back({10'(old_epoch), 6'(r)});
          raw_counted.push_back(1'b0);
        end
      end

      // the first request after the reset comes in the cycle after the first credit
      key = -1;
      if (i == 4) begin
        key = queue_request(OP_RDS, 1, fresh_line(2), 0);
      end
      bring_up(64'hffff_ffff_ffff_ffff, i % 3);
      reg_check(REG_STATUS, "reset_traffic: status after the core reset");
      if (key >= 0) begin
        wait_observed(key);
        if (outcome(key).response != RSP_GS || outcome(key).capture != first_credit_edge + 1) begin
          fail($sformatf("reset_traffic: first request captured at edge %0d and answered %s, first credit at %0d",
                         outcome(key).capture, rsp_name(outcome(key).response), first_credit_edge));
        end
      end

      // the acks that the agents held at the reset arrive with the old epoch and are counted
      waited = 0;
      while (sb.acks.size() > 0 && waited < 2000) begin
        cycles(1);
        waited++;
      end
      cycles(8);
      if (sb.model.cnt_stale < old_acks) begin
        fail($sformatf("reset_traffic: %0d stale acks counted after %0d old acks", sb.model.cnt_stale, old_acks));
      end
      old_acks_total += old_acks;
      reg_check(REG_CNT_STALE_ACKS, "reset_traffic: old-epoch acks");
    end

    // A lone round taken around the pin's fall, with none since the last advance. At offset 3 the
    // block takes it in the last cycle before its internal reset, where no port shows it.
    for (int offset = 3; offset <= 5; offset++) begin
      logic [ADDR_W-1:0] line;
      int key;
      line = fresh_line(offset);
      make_shared(line, '{1, 2});
      key = queue_request(OP_RDX, 3, line, 0);
      while (outcome(key).capture < 0) begin
        cycles(1);
      end
      while (edge_count < outcome(key).capture + offset) begin
        cycles(1);
      end
      core_reset(6);
      resets++;
      bring_up(64'hffff_ffff_ffff_ffff);
      reg_check(REG_STATUS, $sformatf("reset_traffic: status after a reset at offset %0d", offset));
    end
    drain("reset_traffic");
    $display("reset_traffic: %0d core resets, %0d old acks, epoch %0d, %0d resets where the epoch was read back",
             resets, old_acks_total, sb.model.epoch, epoch_unsure_count);
  endtask

  //--------------------------------------------------------------------------------------------------
  // register access open at a core reset alone
  // The request rises at a reg_clk edge and core_rst_n falls 20 to 40 ns later, in steps of 1.11 ns
  // so that the fall meets every phase of the two clocks. The access must be acknowledged only
  // after the sweep, and then performed with the held values against the reset registers.
  //--------------------------------------------------------------------------------------------------
  localparam int REGPORT_PHASES = 19;
  localparam logic [31:0] HELD_MASK_WORD = 32'h5a00_0001;

  task automatic reset_regport_phase(bit write, realtime delay_ns, inout int open_count, inout int wrong_count);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] mask_word;
    realtime request_ns;
    realtime sweep_end_ns;
    bit open_at_fall;
    string kind;
    string problems;
    kind = write ? "AGENT_MASK_LO write" : "STATUS read";
    reg_ack_rise_ns = -1.0;
    open_at_fall = 1'b0;
    fork
      reg_access(write, write ? REG_AGENT_MASK_LO : REG_STATUS, HELD_MASK_WORD, data);
      begin
        @(posedge reg_req);
        request_ns = $realtime;
        #(delay_ns);
        open_at_fall = !reg_ack;
        core_reset(6, $realtime);
      end
    join
    cycles(300);

    // the sweep ends 256 cycles after the internal reset, at least four edges after the release
    sweep_end_ns = release_ns + 260.0 * period_ns;
    problems = "";
    if (open_at_fall) begin
      open_count++;
      if (reg_ack_rise_ns < sweep_end_ns) begin
        problems = {problems, $sformatf(", acknowledged %0.1f ns after the request and %0.1f ns before the sweep ends",
                                        reg_ack_rise_ns - request_ns, sweep_end_ns - reg_ack_rise_ns)};
      end
      if (!write && data !== sb.model.reg_value(REG_STATUS)) begin
        problems = {problems, $sformatf(", returned %h, expected %h", data, sb.model.reg_value(REG_STATUS))};
      end
    end else begin
      // The bench saw the acknowledge only after the model's reset, so the write is undone there.
      $display("reset_regport: %s acknowledged before the reset %0.2f ns after the request", kind, delay_ns);
      if (write) begin
        sb.model.mask[31:0] = '0;
        sb.model.mask_lo_written = 1'b0;
      end
    end
    reg_read_word(REG_STATUS, status);
    reg_read_word(REG_AGENT_MASK_LO, mask_word);
    if (status !== sb.model.reg_value(REG_STATUS) || mask_word !== sb.model.reg_value(REG_AGENT_MASK_LO)) begin
      problems = {problems, $sformatf(", then STATUS %h and AGENT_MASK_LO %h, expected %h and %h", status, mask_word,
                                      sb.model.reg_value(REG_STATUS), sb.model.reg_value(REG_AGENT_MASK_LO))};
    end
    if (problems != "") begin
      wrong_count++;
      fail($sformatf("reset_regport: %s with the core reset %0.2f ns after the request%s", kind, delay_ns,
                     problems));
    end
    bring_up(64'hffff_ffff_ffff_ffff);
  endtask

  task automatic test_reset_regport();
    int open_count;
    int wrong_count;
    open_count = 0;
    wrong_count = 0;
    for (int phase = 0; phase < REGPORT_PHASES; phase++) begin
      realtime delay_ns;
      delay_ns = 20.0 + 20.0 * real'(phase) / real'(REGPORT_PHASES - 1);
      reset_regport_phase(1'b1, delay_ns, open_count, wrong_count);
      reset_regport_phase(1'b0, delay_ns, open_count, wrong_count);
    end
    $display("reset_regport: %0d of %0d accesses open at the core reset, %0d wrong", open_count,
             2 * REGPORT_PHASES, wrong_count);
    if (open_count < 24) begin
      fail($sformatf("reset_regport: only %0d accesses were open at the core reset", open_count));
    end
  endtask

  //--------------------------------------------------------------------------------------------------
  // register port
  //--------------------------------------------------------------------------------------------------
  task automatic test_regport();
    logic [31:0] patterns [4];
    int key;
    logic [ADDR_W-1:0] line;
    patterns = '{32'ha5a5_5a5a, 32'h5a5a_a5a5, 32'hffff_ffff, 32'h0000_0000};

    // reset values, read-only registers and unused addresses
    for (int addr = 0; addr < 16; addr++) begin
      reg_check(addr, "reset value");
    end
    for (int addr = 0; addr < 16; addr++) begin
      if (addr == REG_STATUS || addr >= 12) begin
        reg_write_word(addr, 32'hffff_ffff);
        reg_check(addr, "read-only register after a write");
      end
    end

    // read-write registers
    foreach (patterns[i]) begin
      reg_write_word(REG_CONTROL, patterns[i] & 32'hffff_fffe);
      reg_check(REG_CONTROL, "control");
      reg_write_word(REG_AGENT_MASK_LO, patterns[i]);
      reg_check(REG_AGENT_MASK_LO, "mask lo");
      reg_write_word(REG_AGENT_MASK_HI, ~patterns[i]);
      reg_check(REG_AGENT_MASK_HI, "mask hi");
      reg_check(REG_STATUS, "status with mask words written");
      reg_write_word(REG_PARITY_INJECT, patterns[i] & 32'hffff_fffe);
      reg_check(REG_PARITY_INJECT, "parity inject");
    end
    reg_write_word(REG_PARITY_INJECT, 0);

    // enable
    bring_up(64'hffff_ffff_ffff_ffff);
    reg_check(REG_STATUS, "status when accepting");
    reg_check(REG_CONTROL, "control when accepting");

    // counters count and clear on write
    for (int i = 0; i < BANKS; i++) begin
      line = fresh_line(i);
      request(OP_RDS, 1, line, key);
      request(OP_RDS, 2, line, key);
      request(OP_RDX, 3, line, key);
      request(OP_EVN, 3, line, key);
    end
    line = fresh_line(5);
    make_broadcast(line, 1);
    request(OP_RDX, 8, line, key);
    sb.hold_agent[8] = 1'b1;
    key = queue_request(OP_RDX, 9, line, 0);
    wait_observed(key);
    key = queue_request(OP_RDS, 10, line, 1);
    wait_observed(key);
    sb.hold_agent[8] = 1'b0;
    wait_quiet();
    check_counters("counters");

    // A write clears its own counter and leaves the others counting.
    for (int addr = REG_CNT_LOOKUPS; addr <= REG_CNT_PARITY; addr++) begin
      logic [31:0] data;
      reg_read_word(addr, data);
      if (addr != REG_CNT_STALE_ACKS && addr != REG_CNT_PARITY && data == 0) begin
        fail($sformatf("counter %0d did not count", addr));
      end
      reg_write_word(addr, 32'h1234_5678);
      check_counters($sformatf("counters after a write to counter %0d", addr));
    end

    // credits are held back while ENABLE is clear
    sb.strict = 1'b0;
    sb.traffic = TRAFFIC_WORKLOAD;
    sb.ack_delay = 30;
    traffic_on = 1'b1;
    cycles(300);
    reg_write_word(REG_CONTROL, 0);
    reg_check(REG_STATUS, "status with ENABLE clear");
    cycles(100);
    if (req_credits[0] != 0 || req_credits[1] != 0) begin
      fail("regport: credits returned while ENABLE is clear");
    end
    traffic_on = 1'b0;
    wait_quiet();
    if (req_credits[0] != 0 || req_credits[1] != 0) begin
      fail("regport: credits returned while ENABLE is clear");
    end
    reg_write_word(REG_CONTROL, 1);
    cycles(40);
    if (req_credits[0] != REQ_CREDITS || req_credits[1] != REQ_CREDITS) begin
      fail($sformatf("regport: %0d and %0d credits after ENABLE returned", req_credits[0], req_credits[1]));
    end

    // an access whose request stays high after the acknowledge
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = 4'(REG_AGENT_MASK_HI);
    reg_req = 1'b1;
    repeat (20) @(negedge reg_clk);
    if (!reg_ack || reg_rdata != sb.model.mask[63:32]) begin
      fail("regport: a held request lost its acknowledge or data");
    end
    reg_req = 1'b0;
    repeat (6) @(negedge reg_clk);
    drain("regport");
  endtask

  //--------------------------------------------------------------------------------------------------
  initial begin
    int limit_us;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    req_valid = 2'b00;
    req_flit[0] = '0;
    req_flit[1] = '0;
    rsp_credit = 2'b00;
    inv_credit = 1'b0;
    ack_valid = 2'b00;
    ack_flit[0] = '0;
    ack_flit[1] = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    errors = 0;
    links_up = 1'b0;
    outputs_quiet = 1'b0;
    core_swept = 1'b0;
    release_edge = 0;
    rsp_depth = 8;
    inv_depth = 8;
    consume_max = 0;
    mask_due = 1'b0;
    traffic_on = 1'b0;
    reset_watch = 1'b0;
    epoch_unsure = 1'b0;
    epoch_unsure_count = 0;
    acks_on = 1'b0;
    acks_counted = 1'b0;
    first_credit_edge = -1;
    same_record_pairs = 0;
    requests_sent = 0;
    paired_on = 1'b0;
    paired_pairs = 0;
    reg_monitor = 1'b0;
    reg_quiet = 1'b0;
    reg_req_seen = 1'b0;
    reg_ack_seen = 1'b0;
    reg_rdata_seen = '0;
    reg_ack_rise_ns = -1.0;
    release_ns = 0.0;
    line_counter = 0;
    foreach (fresh_count[b]) begin
      fresh_count[b] = 0;
    end
    next_link = 0;
    for (int l = 0; l < 2; l++) begin
      req_credits[l] = 0;
      rsp_credits[l] = 0;
      rsp_owed[l] = 0;
      rsp_credit_driven[l] = 1'b0;
    end
    inv_credits = 0;
    inv_owed = 0;
    inv_credit_driven = 1'b0;
    rsp_hold[0] = 1'b0;
    rsp_hold[1] = 1'b0;
    inv_credit_gap = 1;
    inv_credit_last = 0;
    rsp_logging = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    sb = new(longint'(seed) * 1000 + longint'(test_name.len()));
    noise = new(longint'(seed) + 77);
    sb.trace = $test$plusargs("trace");
    if (test_name == "random") begin
      rsp_depth = 1 + sb.rng.below(4);
      inv_depth = 2 + sb.rng.below(3);
    end else if (test_name == "workload" || test_name == "broadcast_heavy") begin
      rsp_depth = 15;
      inv_depth = 15;
    end

    limit_us = (test_name == "directed" || test_name == "reset_regport" || test_name == "workload") ? 150 : 80;
    fork
      begin
        #(longint'(limit_us) * 1000);
        $display("BENCH FAIL: watchdog after %0d us in test %s", limit_us, test_name);
        $finish;
      end
    join_none

    $display("test %s seed %0d, core period %0.3f ns, response depth %0d, invalidation depth %0d", test_name,
             seed, period_ns, rsp_depth, inv_depth);
    // cold reset, then the 256-cycle sweep
    cold_reset();
    cycles(300);
    core_swept = 1'b1;
    case (test_name)
      "regport": begin
        test_regport();
      end
      "resets": begin
        bring_up(64'hffff_ffff_ffff_ffff);
        test_resets();
      end
      default: begin
        bring_up((test_name == "directed") ? DIRECTED_MASK : 64'hffff_ffff_ffff_ffff);
        case (test_name)
          "latency": test_latency();
          "directed": test_directed();
          "arbitration": test_arbitration();
          "paired_banks": paired_banks();
          "random": test_random();
          "reset_traffic": test_reset_traffic();
          "reset_regport": test_reset_regport();
          "parity_exclusive": test_parity_exclusive();
          "workload": run_workload(40000, 30000);
          "broadcast_heavy": run_broadcast_heavy(115, 1000, 1, 6000, 4000);
          default: fail($sformatf("unknown test %s", test_name));
        endcase
      end
    endcase

    $display("FIGURE cycles %0d", edge_count);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total_errors());
    end
    $finish;
  end

endmodule
