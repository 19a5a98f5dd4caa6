// Directory bank: four-way directory sets in two single-port macros. Requests and completions
// wait in their queues and issue one per cycle at most, a completion first, when the set has no
// write in flight and the output queues have room. An op reads its set at RD, checks it at LK,
// decides at DC and writes the changed words back at WR, where its message enters an output
// queue. After reset the bank writes zeros to every set before it issues anything.
module dir_bank
  import dir_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // request and completion inputs
  input  logic [1:0] req_push,
  input  bank_req_t req_first,
  input  bank_req_t req_second,
  output logic req_ready,
  output logic req_room2,
  input  logic cpl_valid,
  input  cpl_t cpl,
  output logic cpl_ready,

  // spare record
  output logic spare_need,
  input  logic spare_give,
  input  logic [REC_W-1:0] spare_record,

  // output queues
  output logic rsp_valid,
  output rsp_msg_t rsp,
  input  logic rsp_pop,
  output logic inv_valid,
  output inv_msg_t inv,
  input  logic inv_pop,

  output logic sweep_done,

  // parity injection and report
  input  logic inject_arm,
  input  logic [1:0] inject_half,
  output logic inject_taken,
  output logic parity_event,
  output parity_info_t parity_info,

  // events
  output logic ev_lookup,
  output logic ev_retry,
  output logic ev_round,
  output logic ev_broadcast,
  output logic ev_parity
);

  typedef struct packed {
    logic completion;
    logic back_inv;
    logic granted;
    grant_t grant;
    opcode_t opcode;
    logic [AGENT_W-1:0] agent;
    logic [TXN_W-1:0] txn;
    logic [SET_W-1:0] set;
    logic [TAG_W-1:0] tag;
  } op_t;

  // input queues
  logic req_head_valid;
  bank_req_t req_head;
  logic [2:0] req_free;
  logic cpl_head_valid;
  cpl_t cpl_head;
  logic [2:0] cpl_free;
  logic issue_req;
  logic issue_cpl;

  dir_bank_fifo #(
    .T(bank_req_t),
    .PTR_W(2)
  ) request_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(req_push),
    .push_data({req_second, req_first}),
    .pop(issue_req),
    .head_valid(req_head_valid),
    .head_data(req_head),
    .free(req_free)
  );

  assign req_ready = req_free != '0;
  assign req_room2 = req_free >= 3'd2;

  dir_bank_fifo #(
    .T(cpl_t),
    .PTR_W(2)
  ) completion_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push({1'b0, cpl_valid}),
    .push_data({cpl, cpl}),
    .pop(issue_cpl),
    .head_valid(cpl_head_valid),
    .head_data(cpl_head),
    .free(cpl_free)
  );

  // The table selects a completion one cycle before it delivers it, so one more may be on
  // its way when it looks at cpl_ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_ready <= 1'b0;
    end else begin
      cpl_ready <= cpl_free + 3'(issue_cpl) - 3'(cpl_valid) >= 3'd2;
    end
  end

  // sweep
  logic [SET_W:0] sweep_count;
  logic sweeping;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_count <= '0;
      sweep_done <= 1'b0;
    end else begin
      if (sweeping) begin
        sweep_count <= sweep_count + 1'b1;
      end
      sweep_done <= !sweeping;
    end
  end

  assign sweeping = !sweep_count[SET_W];

  // pipeline valid bits
  logic rd_valid;
  logic lk_valid;
  logic dc_valid;
  op_t rd_op;
  logic [WAY_W-1:0] rd_way;
  op_t lk_op;

  // issue
  logic [2:0] rsp_free;
  logic [1:0] inv_free;
  logic [1:0] in_flight;
  logic [1:0] requests_in_flight;
  logic rsp_room;
  logic inv_room;
  logic issue_open;
  logic cpl_clear;
  logic req_clear;
  logic cpl_pick;
  logic issue;
  logic [SET_W-1:0] read_set;
  op_t issue_op;
  logic [WAY_W-1:0] issue_way;

  // The op in DC blocks issue through its write slot, so only RD and LK count here.
  assign in_flight = 2'(rd_valid) + 2'(lk_valid);
  assign requests_in_flight = 2'(rd_valid && !rd_op.completion) + 2'(lk_valid && !lk_op.completion);
  assign rsp_room = rsp_free > 3'(in_flight);
  assign inv_room = inv_free > requests_in_flight;

  assign cpl_clear = !(rd_valid && rd_op.set == cpl_head.set) && !(lk_valid && lk_op.set == cpl_head.set);
  assign req_clear = !(rd_valid && rd_op.set == req_head.set) && !(lk_valid && lk_op.set == req_head.set);
  assign issue_open = sweep_done && !dc_valid && rsp_room;
  assign cpl_pick = cpl_head_valid && cpl_clear;
  assign issue_cpl = issue_open && cpl_pick;
  assign issue_req = issue_open && !cpl_pick && req_head_valid && req_clear && inv_room;
  assign issue = issue_cpl || issue_req;
  assign read_set = cpl_pick ? cpl_head.set : req_head.set;
  assign issue_way = cpl_head.way;

  always_comb begin
    issue_op = '0;
    if (cpl_pick) begin
      issue_op.completion = 1'b1;
      issue_op.back_inv = cpl_head.back_inv;
      issue_op.granted = cpl_head.granted;
      issue_op.grant = cpl_head.grant;
      issue_op.agent = cpl_head.agent;
      issue_op.txn = cpl_head.txn;
      issue_op.set = cpl_head.set;
      issue_op.tag = cpl_head.tag;
    end else begin
      issue_op.opcode = req_head.opcode;
      issue_op.agent = req_head.agent;
      issue_op.txn = req_head.txn;
      issue_op.set = req_head.set;
      issue_op.tag = req_head.tag;
    end
  end

  // RD stage
  logic rd_clk;

  clock_gate rd_gate (
    .clk(clk),
    .enable(issue || rst),
    .test_enable(scan_en),
    .gated_clk(rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_op <= issue_op;
    rd_way <= issue_way;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      lk_valid <= 1'b0;
      dc_valid <= 1'b0;
    end else begin
      rd_valid <= issue;
      lk_valid <= rd_valid;
      dc_valid <= lk_valid;
    end
  end

  // macros
  logic [1:0] write_enable;
  logic [SET_W-1:0] write_set;
  logic [1:0][127:0] write_word;
  logic [1:0][127:0] read_word;
  logic [SET_W-1:0] macro_addr;

  assign macro_addr = |write_enable ? write_set : read_set;

  dir_sram sram_west (
    .clk(clk),
    .ce_in(write_enable[0] || issue),
    .we_in(write_enable[0]),
    .addr_in(macro_addr),
    .wd_in(write_word[0]),
    .rd_out(read_word[0])
  );

  dir_sram sram_east (
    .clk(clk),
    .ce_in(write_enable[1] || issue),
    .we_in(write_enable[1]),
    .addr_in(macro_addr),
    .wd_in(write_word[1]),
    .rd_out(read_word[1])
  );

  // LK stage
  entry_t [WAYS-1:0] look_entry;
  logic [WAYS-1:0] look_repair;
  logic [WAYS-1:0] look_target;
  logic look_hit;
  logic look_free_any;
  logic look_busy_any;
  logic [WAYS-1:0][PTRS-1:0] look_live;
  logic [WAYS-1:0][PTRS-1:0] look_requester;
  logic look_error;
  logic [WAY_W-1:0] look_error_way;
  logic [1:0] look_error_half;

  dir_bank_lookup lookup (
    .word(read_word),
    .completion(rd_op.completion),
    .way(rd_way),
    .tag(rd_op.tag),
    .agent(rd_op.agent),
    .entry(look_entry),
    .repair(look_repair),
    .target(look_target),
    .hit(look_hit),
    .free_any(look_free_any),
    .busy_any(look_busy_any),
    .live(look_live),
    .requester(look_requester),
    .error(look_error),
    .error_way(look_error_way),
    .error_half(look_error_half)
  );

  entry_t [WAYS-1:0] lk_entry;
  logic [WAYS-1:0] lk_repair;
  logic [WAYS-1:0] lk_target;
  logic lk_hit;
  logic lk_free_any;
  logic lk_busy_any;
  logic [WAYS-1:0][PTRS-1:0] lk_live;
  logic [WAYS-1:0][PTRS-1:0] lk_requester;
  logic lk_error;
  logic [WAY_W-1:0] lk_error_way;
  logic [1:0] lk_error_half;
  logic lk_clk;

  clock_gate lk_gate (
    .clk(clk),
    .enable(rd_valid || rst),
    .test_enable(scan_en),
    .gated_clk(lk_clk)
  );

  always_ff @(posedge lk_clk) begin
    lk_op <= rd_op;
    lk_entry <= look_entry;
    lk_repair <= look_repair;
    lk_target <= look_target;
    lk_hit <= look_hit;
    lk_free_any <= look_free_any;
    lk_busy_any <= look_busy_any;
    lk_live <= look_live;
    lk_requester <= look_requester;
    lk_error <= look_error;
    lk_error_way <= look_error_way;
    lk_error_half <= look_error_half;
  end

  // DC stage
  logic spare_held;
  logic [REC_W-1:0] spare_record_held;
  logic inject_enable;
  logic decide_respond;
  rsp_type_t decide_rsp_kind;
  logic decide_round;
  logic decide_back_inv;
  logic decide_broadcast;
  grant_t decide_grant;
  logic [WAY_W-1:0] decide_way;
  logic [TAG_W-1:0] decide_tag;
  logic [PTRS-1:0] decide_targets;
  logic [PTRS-1:0][AGENT_W-1:0] decide_ptr;
  logic [1:0] decide_write;
  logic [1:0][127:0] decide_word;
  logic decide_inject;

  // The register file drops the arm at the edge that ends inject_taken, so the op right
  // behind the injecting one must not see it.
  assign inject_enable = inject_arm && !inject_taken;

  dir_bank_decide decide (
    .completion(lk_op.completion),
    .back_inv(lk_op.back_inv),
    .granted(lk_op.granted),
    .grant(lk_op.grant),
    .opcode(lk_op.opcode),
    .agent(lk_op.agent),
    .tag(lk_op.tag),
    .entry(lk_entry),
    .repair(lk_repair),
    .target(lk_target),
    .hit(lk_hit),
    .free_any(lk_free_any),
    .busy_any(lk_busy_any),
    .live(lk_live),
    .requester(lk_requester),
    .spare_held(spare_held),
    .inject_enable(inject_enable),
    .inject_half(inject_half),
    .respond(decide_respond),
    .rsp_kind(decide_rsp_kind),
    .round(decide_round),
    .round_back_inv(decide_back_inv),
    .round_broadcast(decide_broadcast),
    .round_grant(decide_grant),
    .round_way(decide_way),
    .round_tag(decide_tag),
    .round_targets(decide_targets),
    .round_ptr(decide_ptr),
    .write(decide_write),
    .word(decide_word),
    .inject_taken(decide_inject)
  );

  // decision registers
  logic dc_respond;
  logic dc_round;
  rsp_type_t dc_rsp_kind;
  logic dc_back_inv;
  logic dc_broadcast;
  grant_t dc_grant;
  logic [WAY_W-1:0] dc_way;
  logic [TAG_W-1:0] dc_round_tag;
  logic [PTRS-1:0] dc_targets;
  logic [PTRS-1:0][AGENT_W-1:0] dc_ptr;
  logic [AGENT_W-1:0] dc_agent;
  logic [TXN_W-1:0] dc_txn;
  logic [TAG_W-1:0] dc_tag;
  logic dc_clk;

  clock_gate dc_gate (
    .clk(clk),
    .enable(lk_valid || rst),
    .test_enable(scan_en),
    .gated_clk(dc_clk)
  );

  always_ff @(posedge dc_clk) begin
    dc_rsp_kind <= decide_rsp_kind;
    dc_back_inv <= decide_back_inv;
    dc_broadcast <= decide_broadcast;
    dc_grant <= decide_grant;
    dc_way <= decide_way;
    dc_round_tag <= decide_tag;
    dc_targets <= decide_targets;
    dc_ptr <= decide_ptr;
    dc_agent <= lk_op.agent;
    dc_txn <= lk_op.txn;
    dc_tag <= lk_op.tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dc_respond <= 1'b0;
      dc_round <= 1'b0;
      inject_taken <= 1'b0;
      parity_event <= 1'b0;
      ev_lookup <= 1'b0;
      ev_retry <= 1'b0;
      ev_broadcast <= 1'b0;
    end else begin
      dc_respond <= lk_valid && decide_respond;
      dc_round <= lk_valid && decide_round;
      inject_taken <= lk_valid && decide_inject;
      parity_event <= lk_valid && lk_error;
      ev_lookup <= lk_valid && !lk_op.completion;
      ev_retry <= lk_valid && !lk_op.completion && decide_respond && decide_rsp_kind == RSP_RTY;
      ev_broadcast <= lk_valid && decide_round && decide_broadcast;
    end
  end

  assign ev_round = dc_round;
  assign ev_parity = parity_event;

  always_ff @(posedge dc_clk) begin
    parity_info.half <= lk_error_half;
    parity_info.set <= lk_op.set;
    parity_info.way <= lk_error_way;
  end

  // write port registers, loaded by the sweep after reset and by DC afterwards
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= '0;
    end else if (sweeping) begin
      write_enable <= '1;
    end else begin
      write_enable <= decide_write & {2{lk_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      write_set <= sweep_count[SET_W-1:0];
    end else if (lk_valid) begin
      write_set <= lk_op.set;
    end
  end

  // The word registers reset to zero and hold it through the sweep, which writes them as is.
  for (genvar m = 0; m < 2; m++) begin : g_word
    logic word_clk;

    clock_gate word_gate (
      .clk(clk),
      .enable((lk_valid && decide_write[m]) || rst),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        write_word[m] <= '0;
      end else begin
        write_word[m] <= decide_word[m];
      end
    end
  end

  // spare record
  always_ff @(posedge clk) begin
    if (rst) begin
      spare_held <= 1'b0;
    end else if (spare_give) begin
      spare_held <= 1'b1;
    end else if (lk_valid && decide_round) begin
      spare_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_give) begin
      spare_record_held <= spare_record;
    end
  end

  assign spare_need = !spare_held && !spare_give;

  // output queues
  rsp_msg_t rsp_push;
  inv_msg_t inv_push;
  logic [COUNT_W-1:0] push_target_count;
  logic [AGENT_W-1:0] push_target;

  assign rsp_push.kind = dc_rsp_kind;
  assign rsp_push.agent = dc_agent;
  assign rsp_push.txn = dc_txn;
  assign rsp_push.set = write_set;
  assign rsp_push.tag = dc_tag;

  // The record is read from the spare register at WR: a new spare given after the take
  // lands on this same edge, so the queue still captures the taken one.
  assign inv_push.record = spare_record_held;
  assign inv_push.back_inv = dc_back_inv;
  assign inv_push.grant = dc_grant;
  assign inv_push.agent = dc_agent;
  assign inv_push.txn = dc_txn;
  assign inv_push.set = write_set;
  assign inv_push.tag = dc_round_tag;
  assign inv_push.way = dc_way;
  assign inv_push.broadcast = dc_broadcast;
  assign inv_push.target_count = push_target_count;
  assign inv_push.target = push_target;
  assign inv_push.ptr_valid = dc_targets;
  assign inv_push.ptr = dc_ptr;

  // Target count and single target of a pointer round are formed here rather than at XR,
  // which keeps them off the crossbar's select path.
  always_comb begin
    push_target_count = '0;
    push_target = '0;
    for (int j = 0; j < PTRS; j++) begin
      push_target_count = push_target_count + COUNT_W'(dc_targets[j]);
      if (dc_targets[j]) begin
        push_target = push_target | dc_ptr[j];
      end
    end
  end

  dir_bank_fifo #(
    .T(rsp_msg_t),
    .PTR_W(2)
  ) response_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push({1'b0, dc_respond}),
    .push_data({rsp_push, rsp_push}),
    .pop(rsp_pop),
    .head_valid(rsp_valid),
    .head_data(rsp),
    .free(rsp_free)
  );

  dir_bank_fifo #(
    .T(inv_msg_t),
    .PTR_W(1)
  ) invalidation_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push({1'b0, dc_round}),
    .push_data({inv_push, inv_push}),
    .pop(inv_pop),
    .head_valid(inv_valid),
    .head_data(inv),
    .free(inv_free)
  );

  // macro port use
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(issue && |write_enable));
      assert (!(issue && dc_valid));
      assert (!(issue && rd_valid && rd_op.set == read_set));
      assert (!(issue && lk_valid && lk_op.set == read_set));
    end
  end

endmodule
