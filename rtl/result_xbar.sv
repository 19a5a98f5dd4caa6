// Result crossbar: one invalidation and up to two responses a cycle into the link registers
//
// Each cycle we pick, round robin, one bank with an invalidation and take it if its credits are
// in hand. It goes out as a unicast flit or a multicast header and mask, and its record is issued
// to the transaction table. A round without targets sends nothing on the invalidation link, and
// for a request round its grant takes the first response slot. Up to two responses from different
// banks fill the response links that have credit. Broadcast rounds take both their targets and
// their ack count from one registered copy of the enabled-agent mask.
module result_xbar
  import dir_pkg::*;
#(
  parameter int NUM_BANKS = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // bank queue heads
  input  logic [NUM_BANKS-1:0] rsp_valid,
  input  rsp_msg_t [NUM_BANKS-1:0] rsp,
  output logic [NUM_BANKS-1:0] rsp_pop,
  input  logic [NUM_BANKS-1:0] inv_valid,
  input  inv_msg_t [NUM_BANKS-1:0] inv,
  output logic [NUM_BANKS-1:0] inv_pop,

  input  logic [AGENTS-1:0] agent_mask,
  input  logic [EPOCH_W-1:0] epoch,

  // link credits
  input  logic [1:0] rsp_credit_ok,
  input  logic [1:0] inv_credit_ok,

  // link registers
  output logic [1:0] rsp_send,
  output logic [1:0][63:0] rsp_flit,
  output logic inv_send,
  output logic inv_multicast,
  output logic [63:0] inv_flit,
  output logic [63:0] inv_mask,

  // round issue
  output logic issue_valid,
  output logic [REC_W-1:0] issue_record,
  output record_t issue_data,
  output logic [ACK_COUNT_W-1:0] issue_count
);

  // round robin from the bank after the last one served
  function automatic logic [NUM_BANKS-1:0] round_robin(
    input logic [NUM_BANKS-1:0] request,
    input logic [NUM_BANKS-1:0] after
  );
    logic [NUM_BANKS-1:0] upper;
    logic [NUM_BANKS-1:0] pool;
    logic [NUM_BANKS-1:0] pick;
    logic seen;
    upper = request & after;
    pool = upper != '0 ? upper : request;
    seen = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      pick[b] = pool[b] && !seen;
      seen = seen || pool[b];
    end
    return pick;
  endfunction

  function automatic logic [NUM_BANKS-1:0] banks_above(input logic [NUM_BANKS-1:0] pick);
    logic [NUM_BANKS-1:0] above;
    logic seen;
    seen = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      above[b] = seen;
      seen = seen || pick[b];
    end
    return above;
  endfunction

  function automatic logic [BANK_FIELD_W-1:0] bank_index(input logic [NUM_BANKS-1:0] pick);
    logic [BANK_FIELD_W-1:0] index;
    index = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (pick[b]) begin
        index = index | BANK_FIELD_W'(b);
      end
    end
    return index;
  endfunction

  function automatic logic [ACK_COUNT_W-1:0] count_ones(input logic [AGENTS-1:0] bits);
    logic [ACK_COUNT_W-1:0] sum [AGENTS];
    for (int i = 0; i < AGENTS; i++) begin
      sum[i] = ACK_COUNT_W'(bits[i]);
    end
    for (int width = AGENTS / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        sum[i] = sum[2*i] + sum[2*i+1];
      end
    end
    return sum[0];
  endfunction

  function automatic logic [AGENT_W-1:0] end_agent(input logic [AGENTS-1:0] bits, input logic highest);
    logic [2*AGENTS-1:0] found;
    logic [AGENT_W-1:0] index [2*AGENTS];
    for (int i = 0; i < AGENTS; i++) begin
      found[AGENTS+i] = bits[i];
      index[AGENTS+i] = AGENT_W'(i);
    end
    for (int n = AGENTS - 1; n >= 1; n--) begin
      found[n] = found[2*n] || found[2*n+1];
      if (highest) begin
        index[n] = found[2*n+1] ? index[2*n+1] : index[2*n];
      end else begin
        index[n] = found[2*n] ? index[2*n] : index[2*n+1];
      end
    end
    return index[1];
  endfunction

  // enabled-agent copy
  // The register file's mask is first copied into a local register, because the popcount does
  // not fit in the cycle that also crosses the middle strip. Count, ends and mask are then all
  // taken from that copy on one edge, so the ack count of a broadcast round always matches the
  // targets in its mask flit.
  logic [AGENTS-1:0] staged_mask;
  logic [AGENTS-1:0] enabled;
  logic [ACK_COUNT_W-1:0] enabled_count;
  logic [ACK_COUNT_W-1:0] enabled_count_less;
  logic enabled_none;
  logic enabled_one;
  logic enabled_two;
  logic [AGENT_W-1:0] enabled_lowest;
  logic [AGENT_W-1:0] enabled_highest;
  logic [AGENT_W-1:0] enabled_ends;
  logic [ACK_COUNT_W-1:0] mask_count;

  always_ff @(posedge clk) begin
    staged_mask <= agent_mask;
  end

  assign mask_count = count_ones(staged_mask);

  always_ff @(posedge clk) begin
    enabled <= staged_mask;
    enabled_count <= mask_count;
    enabled_count_less <= mask_count - 1'b1;
    enabled_none <= mask_count == ACK_COUNT_W'(0);
    enabled_one <= mask_count == ACK_COUNT_W'(1);
    enabled_two <= mask_count == ACK_COUNT_W'(2);
    enabled_lowest <= end_agent(staged_mask, 1'b0);
    enabled_highest <= end_agent(staged_mask, 1'b1);
  end

  // With two agents enabled and the requester one of them, the requester XOR both ends is the
  // other one, so the broadcast unicast target needs no compare.
  assign enabled_ends = enabled_lowest ^ enabled_highest;

  // candidate of each bank
  // Class, header target and ack count are formed per bank before the select, so the select
  // itself stays a one-hot AND-OR. The class compares the requester with the ends of the mask
  // rather than indexing the mask, which is shorter and equal whenever one or two agents are
  // enabled. Only the ack count uses the requester's mask bit.
  logic mask_flit_cycle;
  logic rsp_link_any;
  logic [NUM_BANKS-1:0] requester_enabled;
  logic [NUM_BANKS-1:0] requester_lowest;
  logic [NUM_BANKS-1:0] requester_highest;
  logic [NUM_BANKS-1:0] class_none;
  logic [NUM_BANKS-1:0] class_single;
  logic [NUM_BANKS-1:0] class_multi;
  logic [NUM_BANKS-1:0] link_go;
  logic [NUM_BANKS-1:0] can_go;
  logic [NUM_BANKS-1:0] grant_ready;
  logic [NUM_BANKS-1:0][AGENT_W-1:0] candidate_target;
  logic [NUM_BANKS-1:0][ACK_COUNT_W-1:0] candidate_count;

  assign mask_flit_cycle = inv_send && inv_multicast;
  assign rsp_link_any = rsp_credit_ok != 2'b00;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [AGENT_W-1:0] broadcast_target;
      requester_enabled[b] = !inv[b].back_inv && enabled[inv[b].agent];
      requester_lowest[b] = !inv[b].back_inv && inv[b].agent == enabled_lowest;
      requester_highest[b] = !inv[b].back_inv && inv[b].agent == enabled_highest;
      broadcast_target = enabled_two ? inv[b].agent ^ enabled_ends : enabled_lowest;

      if (inv[b].broadcast) begin
        class_none[b] = enabled_none || (enabled_one && requester_lowest[b]);
        class_single[b] = enabled_one ? !requester_lowest[b]
                        : enabled_two && (requester_lowest[b] || requester_highest[b]);
        candidate_count[b] = requester_enabled[b] ? enabled_count_less : enabled_count;
      end else begin
        class_none[b] = inv[b].target_count == COUNT_W'(0);
        class_single[b] = inv[b].target_count == COUNT_W'(1);
        candidate_count[b] = ACK_COUNT_W'(inv[b].target_count);
      end
      class_multi[b] = !class_none[b] && !class_single[b];

      if (class_multi[b]) begin
        candidate_target[b] = '0;
      end else if (inv[b].broadcast) begin
        candidate_target[b] = broadcast_target;
      end else begin
        candidate_target[b] = inv[b].target;
      end

      link_go[b] = !mask_flit_cycle && (class_single[b] ? inv_credit_ok[0] : inv_credit_ok[1]);
      can_go[b] = class_none[b] ? inv[b].back_inv || rsp_link_any : link_go[b];
      grant_ready[b] = inv_valid[b] && class_none[b] && !inv[b].back_inv && rsp_link_any;
    end
  end

  // invalidation select
  // The round robin runs over every bank with an invalidation, whether or not its credits are in
  // hand. A winner that cannot go holds the link until they are, so that a multicast, which
  // needs two, is never passed over for ever by unicasts.
  // Rounds without targets that carry a grant are served first, so that whether a grant takes a
  // response slot is known early, which keeps the response flit selects short. Such rounds are
  // rare (a broadcast line whose only enabled agent is the requester).
  logic [NUM_BANKS-1:0] inv_after;
  logic [NUM_BANKS-1:0] grant_pick;
  logic [NUM_BANKS-1:0] valid_pick;
  logic [NUM_BANKS-1:0] inv_pick;
  logic zero_grant;
  logic inv_take;
  logic inv_send_next;
  logic multicast;

  assign zero_grant = grant_ready != '0;
  assign grant_pick = round_robin(grant_ready, inv_after);
  assign valid_pick = round_robin(inv_valid, inv_after);
  assign inv_pick = zero_grant ? grant_pick : valid_pick;

  assign inv_take = zero_grant || (valid_pick & can_go) != '0;
  assign inv_send_next = !zero_grant && (valid_pick & link_go & ~class_none) != '0;
  assign multicast = (valid_pick & class_multi) != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_after <= '1;
    end else if (inv_take) begin
      inv_after <= banks_above(inv_pick);
    end
  end

  assign inv_pop = inv_take ? inv_pick : '0;

  // chosen invalidation
  inv_msg_t chosen;
  logic [AGENT_W-1:0] chosen_target;
  logic [BANK_FIELD_W-1:0] chosen_bank;
  logic [ADDR_W-1:0] chosen_addr;
  inv_flit_t header;

  always_comb begin
    chosen = '0;
    chosen_target = '0;
    issue_count = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      chosen = chosen | (inv_pick[b] ? inv[b] : '0);
      chosen_target = chosen_target | (inv_pick[b] ? candidate_target[b] : '0);
      issue_count = issue_count | (inv_pick[b] ? candidate_count[b] : '0);
    end
  end

  assign chosen_bank = bank_index(inv_pick);
  assign chosen_addr = {chosen.tag, chosen.set, chosen_bank};

  always_comb begin
    header.zero = '0;
    header.back_inv = chosen.back_inv;
    header.addr = chosen_addr;
    header.epoch = epoch;
    header.record = chosen.record;
    header.target = chosen_target;
  end

  // round issue
  assign issue_valid = inv_take;
  assign issue_record = chosen.record;

  always_comb begin
    issue_data.unused = '0;
    issue_data.way = chosen.way;
    issue_data.tag = chosen.tag;
    issue_data.set = chosen.set;
    issue_data.bank = chosen_bank;
    issue_data.txn = chosen.txn;
    issue_data.agent = chosen.agent;
    issue_data.grant = chosen.grant;
    issue_data.granted = zero_grant;
    issue_data.back_inv = chosen.back_inv;
  end

  // response select
  logic [NUM_BANKS-1:0] rsp_after;
  logic [NUM_BANKS-1:0] rsp_first;
  logic [NUM_BANKS-1:0] rsp_second;
  logic first_valid;
  logic second_valid;

  assign rsp_first = round_robin(rsp_valid, rsp_after);
  assign rsp_second = round_robin(rsp_valid & ~rsp_first, rsp_after);
  assign first_valid = rsp_first != '0;
  assign second_valid = rsp_second != '0;

  // response candidates
  rsp_flit_t [NUM_BANKS-1:0] bank_flit;
  rsp_flit_t [NUM_BANKS-1:0] grant_flit;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      rsp_flit_t from_bank;
      rsp_flit_t from_grant;
      from_bank.zero = '0;
      from_bank.addr = {rsp[b].tag, rsp[b].set, BANK_FIELD_W'(b)};
      from_bank.txn = rsp[b].txn;
      from_bank.agent = rsp[b].agent;
      from_bank.kind = rsp[b].kind;
      bank_flit[b] = from_bank;

      from_grant.zero = '0;
      from_grant.addr = {inv[b].tag, inv[b].set, BANK_FIELD_W'(b)};
      from_grant.txn = inv[b].txn;
      from_grant.agent = inv[b].agent;
      from_grant.kind = rsp_type_t'({1'b0, inv[b].grant});
      grant_flit[b] = from_grant;
    end
  end

  // response link assignment
  // The zero-target grant goes first. The first message takes link 0 if it has credit, else
  // link 1, and the second message takes link 1 only when both links have credit. Each link
  // register loads a one-hot AND-OR of the candidates, and its clock gate decides whether it
  // loads at all.
  logic both_links;
  logic any_link;
  logic first_taken;
  logic second_taken;
  logic slot_a_valid;
  logic slot_b_valid;
  logic [1:0] send_next;
  logic [1:0][NUM_BANKS-1:0] link_bank;
  logic [1:0][NUM_BANKS-1:0] link_grant;
  rsp_flit_t [1:0] link_next;

  assign both_links = rsp_credit_ok[0] && rsp_credit_ok[1];
  assign any_link = rsp_credit_ok[0] || rsp_credit_ok[1];

  assign slot_a_valid = zero_grant || first_valid;
  assign slot_b_valid = zero_grant ? first_valid : second_valid;

  assign send_next[0] = rsp_credit_ok[0] && slot_a_valid;
  assign send_next[1] = rsp_credit_ok[0] ? rsp_credit_ok[1] && slot_b_valid
                                         : rsp_credit_ok[1] && slot_a_valid;

  assign link_bank[0] = zero_grant ? '0 : rsp_first;
  assign link_grant[0] = grant_pick;
  assign link_bank[1] = !rsp_credit_ok[0] ? link_bank[0] : zero_grant ? rsp_first : rsp_second;
  assign link_grant[1] = rsp_credit_ok[0] ? '0 : grant_pick;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [NUM_BANKS-1:0] bank_select;
      logic [NUM_BANKS-1:0] grant_select;
      bank_select = link_bank[k];
      grant_select = link_grant[k];
      link_next[k] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        link_next[k] = link_next[k] | (bank_select[b] ? bank_flit[b] : '0);
        link_next[k] = link_next[k] | (grant_select[b] ? grant_flit[b] : '0);
      end
    end
  end

  assign first_taken = first_valid && (zero_grant ? both_links : any_link);
  assign second_taken = second_valid && !zero_grant && both_links;

  assign rsp_pop = (first_taken ? rsp_first : '0) | (second_taken ? rsp_second : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_after <= '1;
    end else if (second_taken) begin
      rsp_after <= banks_above(rsp_second);
    end else if (first_taken) begin
      rsp_after <= banks_above(rsp_first);
    end
  end

  // link registers
  logic [1:0] rsp_clk;
  rsp_flit_t link0_flit;
  rsp_flit_t link1_flit;
  logic inv_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_send <= '0;
      inv_send <= 1'b0;
      inv_multicast <= 1'b0;
    end else begin
      rsp_send <= send_next;
      inv_send <= inv_send_next;
      inv_multicast <= inv_send_next && multicast;
    end
  end

  clock_gate rsp0_gate (
    .clk(clk),
    .enable(send_next[0] | rst),
    .test_enable(scan_en),
    .gated_clk(rsp_clk[0])
  );

  clock_gate rsp1_gate (
    .clk(clk),
    .enable(send_next[1] | rst),
    .test_enable(scan_en),
    .gated_clk(rsp_clk[1])
  );

  always_ff @(posedge rsp_clk[0]) begin
    link0_flit <= link_next[0];
  end

  always_ff @(posedge rsp_clk[1]) begin
    link1_flit <= link_next[1];
  end

  assign rsp_flit = {link1_flit, link0_flit};

  clock_gate inv_gate (
    .clk(clk),
    .enable(inv_send_next | rst),
    .test_enable(scan_en),
    .gated_clk(inv_clk)
  );

  always_ff @(posedge inv_clk) begin
    inv_flit <= header;
  end

  // multicast mask
  // The mask is formed in the cycle after the header is registered, from the chosen message
  // and from the enabled copy of the decision cycle, and is ready for the mask flit at E8.
  logic [AGENTS-1:0] decided_enabled;
  logic mask_source_clk;
  logic mask_clk;
  logic masked_broadcast;
  logic masked_back_inv;
  logic [AGENT_W-1:0] masked_agent;
  logic [PTRS-1:0] masked_ptr_valid;
  logic [PTRS-1:0][AGENT_W-1:0] masked_ptr;
  logic [AGENTS-1:0] target_mask;

  always_ff @(posedge clk) begin
    decided_enabled <= enabled;
  end

  clock_gate mask_source_gate (
    .clk(clk),
    .enable((inv_send_next && multicast) | rst),
    .test_enable(scan_en),
    .gated_clk(mask_source_clk)
  );

  always_ff @(posedge mask_source_clk) begin
    masked_broadcast <= chosen.broadcast;
    masked_back_inv <= chosen.back_inv;
    masked_agent <= chosen.agent;
    masked_ptr_valid <= chosen.ptr_valid;
    masked_ptr <= chosen.ptr;
  end

  always_comb begin
    if (masked_broadcast) begin
      target_mask = decided_enabled;
      if (!masked_back_inv) begin
        target_mask[masked_agent] = 1'b0;
      end
    end else begin
      target_mask = '0;
      for (int j = 0; j < PTRS; j++) begin
        if (masked_ptr_valid[j]) begin
          target_mask[masked_ptr[j]] = 1'b1;
        end
      end
    end
  end

  clock_gate mask_gate (
    .clk(clk),
    .enable(mask_flit_cycle | rst),
    .test_enable(scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    inv_mask <= target_mask;
  end

endmodule
