// Coherence directory slice: ingress, eight directory banks, result crossbar and transaction table
module dir_slice #(
  parameter int NUM_BANKS = 6
) (
  // clocks and resets
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  // fabric request links
  input  logic req0_valid,
  input  logic [63:0] req0_flit,
  output logic req0_credit,
  input  logic req1_valid,
  input  logic [63:0] req1_flit,
  output logic req1_credit,

  // fabric response links
  output logic rsp0_valid,
  output logic [63:0] rsp0_flit,
  input  logic rsp0_credit,
  output logic rsp1_valid,
  output logic [63:0] rsp1_flit,
  input  logic rsp1_credit,

  // invalidation link
  output logic inv_valid,
  output logic inv_multicast,
  output logic [63:0] inv_flit,
  input  logic inv_credit,

  // acknowledge links
  input  logic ack0_valid,
  input  logic [15:0] ack0_flit,
  input  logic ack1_valid,
  input  logic [15:0] ack1_flit,

  // register port
  input  logic reg_req,
  input  logic reg_write,
  input  logic [3:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // scan
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic scan_en,
  input  logic test_mode
);

  import dir_pkg::*;

  logic rst;
  logic reg_rst;
  logic reg_rst_core;

  logic accepting;
  logic [1:0] head_valid;
  bank_req_t [1:0] head;
  logic [1:0][2:0] head_bank;
  logic [1:0] head_pop;

  logic [NUM_BANKS-1:0][1:0] bank_req_push;
  bank_req_t [NUM_BANKS-1:0] bank_req_first;
  bank_req_t bank_req_second;
  logic [NUM_BANKS-1:0] bank_req_ready;
  logic [NUM_BANKS-1:0] bank_req_room2;
  logic [NUM_BANKS-1:0] cpl_valid;
  cpl_t [NUM_BANKS-1:0] cpl;
  logic [NUM_BANKS-1:0] cpl_ready;
  logic [NUM_BANKS-1:0] spare_need;
  logic [NUM_BANKS-1:0] spare_give;
  logic [REC_W-1:0] spare_record;
  logic [NUM_BANKS-1:0] bank_rsp_valid;
  rsp_msg_t [NUM_BANKS-1:0] bank_rsp;
  logic [NUM_BANKS-1:0] bank_rsp_pop;
  logic [NUM_BANKS-1:0] bank_inv_valid;
  inv_msg_t [NUM_BANKS-1:0] bank_inv;
  logic [NUM_BANKS-1:0] bank_inv_pop;
  logic [NUM_BANKS-1:0] bank_sweep_done;
  logic sweep_done;

  logic [NUM_BANKS-1:0] inject_arm;
  logic [1:0] inject_half;
  logic [NUM_BANKS-1:0] inject_taken;
  logic [NUM_BANKS-1:0] parity_event;
  parity_info_t [NUM_BANKS-1:0] parity_info;
  logic [NUM_BANKS-1:0] ev_lookup;
  logic [NUM_BANKS-1:0] ev_retry;
  logic [NUM_BANKS-1:0] ev_round;
  logic [NUM_BANKS-1:0] ev_broadcast;
  logic [NUM_BANKS-1:0] ev_parity;
  logic [1:0] ev_stale_ack;

  logic [63:0] agent_mask;
  logic [EPOCH_W-1:0] epoch;
  logic [1:0] rsp_credit_ok;
  logic [1:0] inv_credit_ok;
  logic [1:0] rsp_send;
  logic [1:0][63:0] rsp_flit;
  logic inv_send;
  logic inv_send_multicast;
  logic [63:0] inv_send_flit;
  logic [63:0] inv_send_mask;
  logic issue_valid;
  logic [REC_W-1:0] issue_record;
  record_t issue_data;
  logic [ACK_COUNT_W-1:0] issue_count;

  logic [1:0] ack_valid;
  logic [1:0][RECORDS-1:0] ack_current_hit;
  ack_flit_t [1:0] ack;

  logic req_level;
  logic held_write;
  logic [3:0] held_addr;
  logic [31:0] held_wdata;
  logic ack_level;
  logic [31:0] rdata_held;

  // resets
  reset_sync core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  reset_sync reg_reset (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(test_mode),
    .rst(reg_rst)
  );

  reset_sync reg_reset_core (
    .clk(core_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(test_mode),
    .rst(reg_rst_core)
  );

  // request ingress
  ingress #(
    .NUM_BANKS(NUM_BANKS)
  ) ingress0 (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .link_valid(req0_valid),
    .link_flit(req0_flit),
    .link_credit(req0_credit),
    .accepting(accepting),
    .head_valid(head_valid[0]),
    .head(head[0]),
    .head_bank(head_bank[0]),
    .head_pop(head_pop[0])
  );

  ingress #(
    .NUM_BANKS(NUM_BANKS)
  ) ingress1 (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .link_valid(req1_valid),
    .link_flit(req1_flit),
    .link_credit(req1_credit),
    .accepting(accepting),
    .head_valid(head_valid[1]),
    .head(head[1]),
    .head_bank(head_bank[1]),
    .head_pop(head_pop[1])
  );

  req_xbar #(
    .NUM_BANKS(NUM_BANKS)
  ) request_crossbar (
    .clk(core_clk),
    .rst(rst),
    .head_valid(head_valid),
    .head(head),
    .head_bank(head_bank),
    .head_pop(head_pop),
    .bank_req_push(bank_req_push),
    .bank_req_first(bank_req_first),
    .bank_req_second(bank_req_second),
    .bank_req_ready(bank_req_ready),
    .bank_req_room2(bank_req_room2)
  );

  // directory banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : bank
    dir_bank directory (
      .clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .req_push(bank_req_push[b]),
      .req_first(bank_req_first[b]),
      .req_second(bank_req_second),
      .req_ready(bank_req_ready[b]),
      .req_room2(bank_req_room2[b]),
      .cpl_valid(cpl_valid[b]),
      .cpl(cpl[b]),
      .cpl_ready(cpl_ready[b]),
      .spare_need(spare_need[b]),
      .spare_give(spare_give[b]),
      .spare_record(spare_record),
      .rsp_valid(bank_rsp_valid[b]),
      .rsp(bank_rsp[b]),
      .rsp_pop(bank_rsp_pop[b]),
      .inv_valid(bank_inv_valid[b]),
      .inv(bank_inv[b]),
      .inv_pop(bank_inv_pop[b]),
      .sweep_done(bank_sweep_done[b]),
      .inject_arm(inject_arm[b]),
      .inject_half(inject_half),
      .inject_taken(inject_taken[b]),
      .parity_event(parity_event[b]),
      .parity_info(parity_info[b]),
      .ev_lookup(ev_lookup[b]),
      .ev_retry(ev_retry[b]),
      .ev_round(ev_round[b]),
      .ev_broadcast(ev_broadcast[b]),
      .ev_parity(ev_parity[b])
    );
  end

  assign sweep_done = &bank_sweep_done;

  // results
  result_xbar #(
    .NUM_BANKS(NUM_BANKS)
  ) result_crossbar (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .rsp_valid(bank_rsp_valid),
    .rsp(bank_rsp),
    .rsp_pop(bank_rsp_pop),
    .inv_valid(bank_inv_valid),
    .inv(bank_inv),
    .inv_pop(bank_inv_pop),
    .agent_mask(agent_mask),
    .epoch(epoch),
    .rsp_credit_ok(rsp_credit_ok),
    .inv_credit_ok(inv_credit_ok),
    .rsp_send(rsp_send),
    .rsp_flit(rsp_flit),
    .inv_send(inv_send),
    .inv_multicast(inv_send_multicast),
    .inv_flit(inv_send_flit),
    .inv_mask(inv_send_mask),
    .issue_valid(issue_valid),
    .issue_record(issue_record),
    .issue_data(issue_data),
    .issue_count(issue_count)
  );

  egress link_egress (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .rsp_send(rsp_send),
    .rsp_flit(rsp_flit),
    .inv_send(inv_send),
    .inv_multicast(inv_send_multicast),
    .inv_flit(inv_send_flit),
    .inv_mask(inv_send_mask),
    .rsp0_credit_in(rsp0_credit),
    .rsp1_credit_in(rsp1_credit),
    .inv_credit_in(inv_credit),
    .rsp0_valid(rsp0_valid),
    .rsp0_flit(rsp0_flit),
    .rsp1_valid(rsp1_valid),
    .rsp1_flit(rsp1_flit),
    .inv_valid(inv_valid),
    .inv_multicast_out(inv_multicast),
    .inv_flit_out(inv_flit),
    .rsp_credit_ok(rsp_credit_ok),
    .inv_credit_ok(inv_credit_ok)
  );

  // acknowledges and transaction table
  ack_ingress acknowledge_ingress (
    .clk(core_clk),
    .rst(rst),
    .ack0_valid(ack0_valid),
    .ack0_flit(ack0_flit),
    .ack1_valid(ack1_valid),
    .ack1_flit(ack1_flit),
    .epoch(epoch),
    .ack_valid(ack_valid),
    .ack(ack),
    .ack_hit(ack_current_hit)
  );

  txn_table #(
    .NUM_BANKS(NUM_BANKS)
  ) transaction_table (
    .clk(core_clk),
    .rst(rst),
    .reg_rst_core(reg_rst_core),
    .scan_en(scan_en),
    .sweep_done(sweep_done),
    .spare_need(spare_need),
    .spare_give(spare_give),
    .spare_record(spare_record),
    .issue_valid(issue_valid),
    .issue_record(issue_record),
    .issue_data(issue_data),
    .issue_count(issue_count),
    .ack_valid(ack_valid),
    .ack(ack),
    .ack_current_hit(ack_current_hit),
    .cpl_valid(cpl_valid),
    .cpl(cpl),
    .cpl_ready(cpl_ready),
    .epoch(epoch),
    .ev_stale_ack(ev_stale_ack)
  );

  // register port
  reg_port register_port (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .req_level(req_level),
    .held_write(held_write),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .core_ack_level(ack_level),
    .core_rdata(rdata_held)
  );

  reg_file #(
    .NUM_BANKS(NUM_BANKS)
  ) register_file (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .req_level(req_level),
    .held_write(held_write),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .ack_level(ack_level),
    .rdata_held(rdata_held),
    .sweep_done(sweep_done),
    .accepting(accepting),
    .agent_mask(agent_mask),
    .epoch(epoch),
    .inject_arm(inject_arm),
    .inject_half(inject_half),
    .inject_taken(inject_taken),
    .parity_event(parity_event),
    .parity_info(parity_info),
    .ev_lookup(ev_lookup),
    .ev_retry(ev_retry),
    .ev_round(ev_round),
    .ev_broadcast(ev_broadcast),
    .ev_parity(ev_parity),
    .ev_stale_ack(ev_stale_ack)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = 16'd0;

endmodule
