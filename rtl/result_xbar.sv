// Result crossbar: one invalidation and up to two responses a cycle into the link registers
//
// Each cycle we pick, round robin, one bank whose invalidation can go with the credits in hand,
// form its unicast flit or its multicast header and mask, and issue its record to the
// transaction table. A round without targets sends nothing on the invalidation link, and for a
// request round its grant takes the first response slot. Up to two responses from different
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
  // Count, ends and mask are all taken from agent_mask on one edge, so the ack count of a
  // broadcast round always matches the targets in its mask flit.
  logic [AGENTS-1:0] enabled;
  logic [ACK_COUNT_W-1:0] enabled_count;
  logic [ACK_COUNT_W-1:0] enabled_count_less;
  logic enabled_none;
  logic enabled_one;
  logic enabled_two;
  logic [AGENT_W-1:0] enabled_lowest;
  logic [AGENT_W-1:0] enabled_highest;
  logic [ACK_COUNT_W-1:0] mask_count;

  assign mask_count = count_ones(agent_mask);

  always_ff @(posedge clk) begin
    enabled <= agent_mask;
    enabled_count <= mask_count;
    enabled_count_less <= mask_count - 1'b1;
    enabled_none <= mask_count == ACK_COUNT_W'(0);
    enabled_one <= mask_count == ACK_COUNT_W'(1);
    enabled_two <= mask_count == ACK_COUNT_W'(2);
    enabled_lowest <= end_agent(agent_mask, 1'b0);
    enabled_highest <= end_agent(agent_mask, 1'b1);
  end

  // target class of each bank's invalidation
  logic mask_flit_cycle;
  logic [NUM_BANKS-1:0] targets_none;
  logic [NUM_BANKS-1:0] targets_single;
  logic [NUM_BANKS-1:0] requester_lowest;
  logic [NUM_BANKS-1:0] requester_enabled;
  logic [NUM_BANKS-1:0] inv_ready;
  logic [NUM_BANKS-1:0] inv_back_inv;
  logic [NUM_BANKS-1:0][2:0] pointer_count;

  assign mask_flit_cycle = inv_send && inv_multicast;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic requester_highest;
      pointer_count[b] = '0;
      for (int j = 0; j < PTRS; j++) begin
        pointer_count[b] = pointer_count[b] + 3'(inv[b].ptr_valid[j]);
      end
      inv_back_inv[b] = inv[b].back_inv;
      requester_lowest[b] = !inv[b].back_inv && inv[b].agent == enabled_lowest;
      requester_highest = !inv[b].back_inv && inv[b].agent == enabled_highest;
      requester_enabled[b] = !inv[b].back_inv && enabled[inv[b].agent];

      if (inv[b].broadcast) begin
        targets_none[b] = enabled_none || (enabled_one && requester_lowest[b]);
        targets_single[b] = (enabled_one && !requester_lowest[b])
                         || (enabled_two && (requester_lowest[b] || requester_highest));
      end else begin
        targets_none[b] = pointer_count[b] == 3'd0;
        targets_single[b] = pointer_count[b] == 3'd1;
      end

      if (targets_none[b]) begin
        inv_ready[b] = inv[b].back_inv || rsp_credit_ok != 2'b00;
      end else if (targets_single[b]) begin
        inv_ready[b] = inv_credit_ok[0] && !mask_flit_cycle;
      end else begin
        inv_ready[b] = inv_credit_ok[1] && !mask_flit_cycle;
      end
      inv_ready[b] = inv_ready[b] && inv_valid[b];
    end
  end

  // invalidation select
  logic [NUM_BANKS-1:0] inv_after;
  logic [NUM_BANKS-1:0] inv_pick;
  logic inv_take;
  inv_msg_t chosen;
  logic chosen_none;
  logic chosen_single;
  logic chosen_lowest;
  logic chosen_requester_enabled;
  logic [2:0] chosen_pointer_count;
  logic [BANK_FIELD_W-1:0] chosen_bank;

  // Rounds without targets that carry a grant are served first, so that whether a grant takes a
  // response slot is known before the round-robin result, which keeps the response flit selects
  // short. Such rounds are rare (a broadcast line whose only enabled agent is the requester).
  logic [NUM_BANKS-1:0] grant_ready;
  logic [NUM_BANKS-1:0] inv_pool;
  logic zero_grant;

  assign grant_ready = inv_ready & targets_none & ~inv_back_inv;
  assign zero_grant = grant_ready != '0;
  assign inv_pool = zero_grant ? grant_ready : inv_ready;
  assign inv_pick = round_robin(inv_pool, inv_after);
  assign inv_take = inv_pick != '0;
  assign chosen_bank = bank_index(inv_pick);

  always_comb begin
    chosen = '0;
    chosen_none = 1'b0;
    chosen_single = 1'b0;
    chosen_lowest = 1'b0;
    chosen_requester_enabled = 1'b0;
    chosen_pointer_count = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      chosen = chosen | (inv_pick[b] ? inv[b] : '0);
      chosen_none = chosen_none || (inv_pick[b] && targets_none[b]);
      chosen_single = chosen_single || (inv_pick[b] && targets_single[b]);
      chosen_lowest = chosen_lowest || (inv_pick[b] && requester_lowest[b]);
      chosen_requester_enabled = chosen_requester_enabled || (inv_pick[b] && requester_enabled[b]);
      chosen_pointer_count = chosen_pointer_count | (inv_pick[b] ? pointer_count[b] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_after <= '1;
    end else if (inv_take) begin
      inv_after <= banks_above(inv_pick);
    end
  end

  assign inv_pop = inv_pick;

  // invalidation flit and mask
  logic multicast;
  logic inv_send_next;
  logic [AGENT_W-1:0] pointer_target;
  logic [AGENT_W-1:0] unicast_target;
  logic [ADDR_W-1:0] chosen_addr;
  inv_flit_t header;

  assign multicast = !chosen_none && !chosen_single;
  assign inv_send_next = inv_take && !chosen_none;
  assign chosen_addr = {chosen.tag, chosen.set, chosen_bank};

  always_comb begin
    pointer_target = '0;
    for (int j = 0; j < PTRS; j++) begin
      if (chosen.ptr_valid[j]) begin
        pointer_target = pointer_target | chosen.ptr[j];
      end
    end
  end

  always_comb begin
    if (chosen.broadcast) begin
      unicast_target = enabled_two && chosen_lowest ? enabled_highest : enabled_lowest;
      issue_count = chosen_requester_enabled ? enabled_count_less : enabled_count;
    end else begin
      unicast_target = pointer_target;
      issue_count = ACK_COUNT_W'(chosen_pointer_count);
    end
  end

  always_comb begin
    header.zero = '0;
    header.back_inv = chosen.back_inv;
    header.addr = chosen_addr;
    header.epoch = epoch;
    header.record = chosen.record;
    header.target = multicast ? '0 : unicast_target;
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
  rsp_msg_t first_msg;
  rsp_msg_t second_msg;
  rsp_flit_t first_flit;
  rsp_flit_t second_flit;
  rsp_flit_t grant_flit;

  assign rsp_first = round_robin(rsp_valid, rsp_after);
  assign rsp_second = round_robin(rsp_valid & ~rsp_first, rsp_after);
  assign first_valid = rsp_first != '0;
  assign second_valid = rsp_second != '0;

  always_comb begin
    first_msg = '0;
    second_msg = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      first_msg = first_msg | (rsp_first[b] ? rsp[b] : '0);
      second_msg = second_msg | (rsp_second[b] ? rsp[b] : '0);
    end
  end

  always_comb begin
    first_flit.zero = '0;
    first_flit.addr = {first_msg.tag, first_msg.set, bank_index(rsp_first)};
    first_flit.txn = first_msg.txn;
    first_flit.agent = first_msg.agent;
    first_flit.kind = first_msg.kind;

    second_flit.zero = '0;
    second_flit.addr = {second_msg.tag, second_msg.set, bank_index(rsp_second)};
    second_flit.txn = second_msg.txn;
    second_flit.agent = second_msg.agent;
    second_flit.kind = second_msg.kind;

    grant_flit.zero = '0;
    grant_flit.addr = chosen_addr;
    grant_flit.txn = chosen.txn;
    grant_flit.agent = chosen.agent;
    grant_flit.kind = rsp_type_t'({1'b0, chosen.grant});
  end

  // response link assignment
  // The zero-target grant goes first. The first message takes link 0 if it has credit, else
  // link 1, and the second message takes link 1 only when both links have credit.
  logic both_links;
  logic any_link;
  logic first_taken;
  logic second_taken;
  logic [1:0] send_next;
  rsp_flit_t slot_a;
  rsp_flit_t slot_b;
  logic slot_a_valid;
  logic slot_b_valid;

  assign both_links = rsp_credit_ok[0] && rsp_credit_ok[1];
  assign any_link = rsp_credit_ok[0] || rsp_credit_ok[1];

  assign slot_a = zero_grant ? grant_flit : first_flit;
  assign slot_b = zero_grant ? first_flit : second_flit;
  assign slot_a_valid = zero_grant || first_valid;
  assign slot_b_valid = zero_grant ? first_valid : second_valid;

  assign send_next[0] = rsp_credit_ok[0] && slot_a_valid;
  assign send_next[1] = rsp_credit_ok[0] ? rsp_credit_ok[1] && slot_b_valid
                                         : rsp_credit_ok[1] && slot_a_valid;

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
    link0_flit <= slot_a;
  end

  always_ff @(posedge rsp_clk[1]) begin
    link1_flit <= rsp_credit_ok[0] ? slot_b : slot_a;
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
