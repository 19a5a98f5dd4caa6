`timescale 1ns / 1ps

// Clock-gating bench: every gated clock is still while the block is idle
package gate_activity;
  int judging;
  string names [$];
  int edges [string];

  function automatic void enroll(string name);
    names.push_back(name);
    edges[name] = 0;
  endfunction

  function automatic void edge_seen(string name);
    if (judging != 0) begin
      edges[name]++;
    end
  endfunction

  function automatic void clear();
    foreach (names[i]) begin
      edges[names[i]] = 0;
    end
  endfunction
endpackage

// The watch is bound into the kit's clock-gating cell, so that every gate of the block is found
// without a list of paths. It reports the gate by its wrapper's instance (bank[2].directory.lk_gate).
module gate_watch (
  input logic gated_clk
);
  string path;
  string name;

  initial begin
    path = $sformatf("%m");
    name = path;
    for (int i = 0; i + 11 <= path.len(); i++) begin
      if (path.substr(i, i + 10) == ".gate.watch") begin
        name = path.substr(0, i - 1);
        break;
      end
    end
    if (name.len() > 20 && name.substr(0, 19) == "clock_gating_tb.dut.") begin
      name = name.substr(20, name.len() - 1);
    end
    gate_activity::enroll(name);
  end

  always @(posedge gated_clk) begin
    if ($realtime > 0) begin
      gate_activity::edge_seen(name);
    end
  end
endmodule

bind ICGx1_ASAP7_75t_R gate_watch watch (.gated_clk(GCLK));

module clock_gating_tb;

  // clocks
  real period_ns;
  logic core_clk;
  logic reg_clk;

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

  dir_slice dut (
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

  localparam int BANKS = 6;
  localparam int PARTNER_DEPTH = 4;
  localparam int IDLE_CYCLES = 200;
  localparam logic [1:0] OP_RDS = 2'd0;
  localparam logic [1:0] OP_RDX = 2'd1;

  int errors;

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR at %0t: %s", $time, text);
  endfunction

  // link partners
  bit links_up;
  int req_credits [2];
  int rsp_owed [2];
  int inv_owed;
  logic [63:0] request_queue [2][$];
  logic [15:0] ack_queue [$];
  bit mask_due;
  logic [63:0] held_header;
  int requests_sent;
  int responses_seen;
  int invalidations_seen;
  logic [1:0] expected_op [int];
  logic [36:0] expected_addr [int];
  int expected_agent [int];

  function automatic void check_response(logic [63:0] flit);
    int txn;
    int kind;
    txn = int'(flit[16:9]);
    kind = int'(flit[2:0]);
    if (!expected_op.exists(txn)) begin
      fail($sformatf("response for unknown txn %0d", txn));
      return;
    end
    if (int'(flit[8:3]) != expected_agent[txn] || flit[53:17] != expected_addr[txn]) begin
      fail($sformatf("response for txn %0d carries agent %0d address %h", txn, flit[8:3], flit[53:17]));
    end
    if (expected_op[txn] == OP_RDS && kind != 0 && kind != 1) begin
      fail($sformatf("read-shared txn %0d answered with type %0d, expected GS or GE", txn, kind));
    end
    if (expected_op[txn] == OP_RDX && kind != 1) begin
      fail($sformatf("read-exclusive txn %0d answered with type %0d, expected GE", txn, kind));
    end
    expected_op.delete(txn);
  endfunction

  // Outputs of the last rising edge are judged at the falling edge, and the inputs for the next
  // rising edge are driven there too.
  always @(negedge core_clk) begin
    if ($realtime > 0) begin
      partner_cycle();
    end
  end

  function automatic void partner_cycle();
    if (links_up) begin
      for (int l = 0; l < 2; l++) begin
        if (req_credit[l]) begin
          req_credits[l]++;
        end
        if (rsp_valid[l]) begin
          responses_seen++;
          rsp_owed[l]++;
          check_response(rsp_flit[l]);
        end
      end

      if (inv_valid) begin
        inv_owed++;
        if (mask_due) begin
          for (int a = 0; a < 64; a++) begin
            if (inv_flit[a]) begin
              ack_queue.push_back({held_header[21:12], held_header[11:6]});
            end
          end
          mask_due = 1'b0;
        end else if (inv_multicast) begin
          held_header = inv_flit;
          mask_due = 1'b1;
          invalidations_seen++;
        end else begin
          ack_queue.push_back({inv_flit[21:12], inv_flit[11:6]});
          invalidations_seen++;
        end
      end
    end

    // acks
    ack_valid = 2'b00;
    ack_flit[0] = '0;
    ack_flit[1] = '0;
    if (links_up && ack_queue.size() > 0) begin
      ack_valid[0] = 1'b1;
      ack_flit[0] = ack_queue.pop_front();
    end

    // requests
    for (int l = 0; l < 2; l++) begin
      req_valid[l] = 1'b0;
      req_flit[l] = '0;
      if (links_up && req_credits[l] > 0 && request_queue[l].size() > 0) begin
        req_valid[l] = 1'b1;
        req_flit[l] = request_queue[l].pop_front();
        req_credits[l]--;
        requests_sent++;
      end
    end

    // credits back to the block
    for (int l = 0; l < 2; l++) begin
      rsp_credit[l] = links_up && rsp_owed[l] > 0;
      if (rsp_credit[l]) begin
        rsp_owed[l]--;
      end
    end
    inv_credit = links_up && inv_owed > 0;
    if (inv_credit) begin
      inv_owed--;
    end
  endfunction

  function automatic bit drained();
    return request_queue[0].size() == 0 && request_queue[1].size() == 0 && ack_queue.size() == 0 && !mask_due &&
           responses_seen == requests_sent && rsp_owed[0] == 0 && rsp_owed[1] == 0 && inv_owed == 0;
  endfunction

  task automatic cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  // register port
  task automatic reg_access(bit write, int addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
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
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack && waited < 20);
  endtask

  // requests
  int next_txn;

  task automatic send(logic [1:0] op, int agent, int bank, int set, logic [25:0] tag, int link);
    logic [36:0] addr;
    logic [63:0] flit;
    addr = {tag, 8'(set), 3'(bank)};
    flit = '0;
    flit[1:0] = op;
    flit[7:2] = 6'(agent);
    flit[15:8] = 8'(next_txn);
    flit[52:16] = addr;
    expected_op[next_txn] = op;
    expected_agent[next_txn] = agent;
    expected_addr[next_txn] = addr;
    request_queue[link].push_back(flit);
    next_txn++;
  endtask

  task automatic wait_drained(string what);
    int waited;
    waited = 0;
    while (!drained() && waited < 3000) begin
      cycles(1);
      waited++;
    end
    if (!drained()) begin
      fail($sformatf("%s: traffic not drained after %0d cycles (%0d of %0d responses)", what, waited, responses_seen,
                     requests_sent));
    end
  endtask

  // gate activity
  function automatic bit has_text(string name, string text);
    for (int i = 0; i + text.len() <= name.len(); i++) begin
      if (name.substr(i, i + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic judge_idle(string what);
    int moving;
    gate_activity::clear();
    gate_activity::judging = 1;
    cycles(IDLE_CYCLES);
    gate_activity::judging = 0;
    moving = 0;
    foreach (gate_activity::names[i]) begin
      string name;
      name = gate_activity::names[i];
      if (gate_activity::edges[name] != 0) begin
        fail($sformatf("%s: clock gate %s toggled %0d times in %0d idle cycles", what, name, gate_activity::edges[name],
                       IDLE_CYCLES));
        moving++;
      end
    end
    $display("gating: %s, %0d of %0d clock gates toggled in %0d idle cycles", what, moving,
             gate_activity::names.size(), IDLE_CYCLES);
  endtask

  // The stages that a read and an invalidation round pass through in every bank, and the shared
  // units behind them. Each needs at least one edge of a matching gate.
  task automatic expect_used(string text);
    bit found;
    int total;
    found = 1'b0;
    total = 0;
    foreach (gate_activity::names[i]) begin
      if (has_text(gate_activity::names[i], text)) begin
        found = 1'b1;
        total += gate_activity::edges[gate_activity::names[i]];
      end
    end
    if (!found) begin
      fail($sformatf("no clock gate matches %s", text));
    end else if (total == 0) begin
      fail($sformatf("traffic: clock gate %s never toggled while its stage was used", text));
    end
  endtask

  // test
  initial begin
    logic [31:0] status;

    links_up = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    req_valid = 2'b00;
    rsp_credit = 2'b00;
    inv_credit = 1'b0;
    ack_valid = 2'b00;
    errors = 0;
    next_txn = 0;

    // cold reset
    repeat (8) @(negedge reg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    cycles(8);
    rsp_owed[0] = PARTNER_DEPTH;
    rsp_owed[1] = PARTNER_DEPTH;
    inv_owed = PARTNER_DEPTH;
    links_up = 1'b1;

    if (gate_activity::names.size() == 0) begin
      $display("BENCH FAIL: no clock-gating cell found in the design");
      $finish;
    end

    // mask and enable, after the sweep
    reg_access(1'b1, 2, 32'hffff_ffff, status);
    reg_access(1'b1, 3, 32'hffff_ffff, status);
    reg_access(1'b1, 0, 32'd1, status);
    reg_access(1'b0, 1, '0, status);
    if (status[1:0] != 2'b11) begin
      fail($sformatf("STATUS reads %h after setup, expected sweep done and accepting", status));
    end
    wait_drained("setup");
    cycles(40);
    if (req_credits[0] != 8 || req_credits[1] != 8) begin
      fail($sformatf("request credits %0d and %0d after setup, expected 8 each", req_credits[0], req_credits[1]));
    end

    judge_idle("idle after setup");

    // traffic: a read in every bank, then a read-exclusive by another agent that invalidates it
    gate_activity::clear();
    gate_activity::judging = 1;
    for (int b = 0; b < BANKS; b++) begin
      send(OP_RDS, 1, b, 16 + 7 * b, 26'h12_3400 + 26'(b), b % 2);
    end
    wait_drained("reads");
    for (int b = 0; b < BANKS; b++) begin
      send(OP_RDX, 2, b, 16 + 7 * b, 26'h12_3400 + 26'(b), 1 - b % 2);
    end
    wait_drained("read-exclusives");
    cycles(16);
    gate_activity::judging = 0;

    if (invalidations_seen < BANKS) begin
      fail($sformatf("traffic: %0d invalidation rounds seen, expected %0d", invalidations_seen, BANKS));
    end
    for (int b = 0; b < BANKS; b++) begin
      expect_used($sformatf("bank[%0d].directory.request_queue", b));
      expect_used($sformatf("bank[%0d].directory.rd_gate", b));
      expect_used($sformatf("bank[%0d].directory.lk_gate", b));
      expect_used($sformatf("bank[%0d].directory.dc_gate", b));
      expect_used($sformatf("bank[%0d].directory.g_word", b));
      expect_used($sformatf("bank[%0d].directory.response_queue", b));
      expect_used($sformatf("bank[%0d].directory.invalidation_queue", b));
      expect_used($sformatf("bank[%0d].directory.completion_queue", b));
    end
    expect_used("ingress0.");
    expect_used("ingress1.");
    expect_used("result_crossbar.rsp0_gate");
    expect_used("result_crossbar.inv_gate");
    expect_used("link_egress.rsp0_gate");
    expect_used("link_egress.inv_gate");
    expect_used("transaction_table.round_gate");
    $display("gating: traffic, %0d requests, %0d responses, %0d invalidation rounds", requests_sent, responses_seen,
             invalidations_seen);

    // quiet again once the traffic has drained
    cycles(24);
    judge_idle("idle after traffic");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $display("BENCH FAIL: watchdog expired at %0t", $time);
    $finish;
  end

endmodule
