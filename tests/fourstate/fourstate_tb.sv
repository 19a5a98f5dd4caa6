// Four-state run: no control output unknown once reset has acted
`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real REG_PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic req0_valid = 1'b0;
  logic [63:0] req0_flit = '0;
  logic req0_credit;
  logic req1_valid = 1'b0;
  logic [63:0] req1_flit = '0;
  logic req1_credit;
  logic rsp0_valid;
  logic [63:0] rsp0_flit;
  logic rsp0_credit = 1'b0;
  logic rsp1_valid;
  logic [63:0] rsp1_flit;
  logic rsp1_credit = 1'b0;
  logic inv_valid;
  logic inv_multicast;
  logic [63:0] inv_flit;
  logic inv_credit = 1'b0;
  logic ack0_valid = 1'b0;
  logic [15:0] ack0_flit = '0;
  logic ack1_valid = 1'b0;
  logic [15:0] ack1_flit = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  dir_slice dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  // unknown control outputs
  logic checking = 1'b0;
  int core_samples = 0;
  int reg_samples = 0;
  int unknown_count = 0;

  task automatic report_unknown(input string name, input string value);
    unknown_count++;
    if (unknown_count <= 20) begin
      $display("fourstate: unknown %s = %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      if (^req0_credit === 1'bx) report_unknown("req0_credit", $sformatf("%b", req0_credit));
      if (^req1_credit === 1'bx) report_unknown("req1_credit", $sformatf("%b", req1_credit));
      if (^rsp0_valid === 1'bx) report_unknown("rsp0_valid", $sformatf("%b", rsp0_valid));
      if (^rsp1_valid === 1'bx) report_unknown("rsp1_valid", $sformatf("%b", rsp1_valid));
      if (^inv_valid === 1'bx) report_unknown("inv_valid", $sformatf("%b", inv_valid));
      if (^inv_multicast === 1'bx) report_unknown("inv_multicast", $sformatf("%b", inv_multicast));
      if (^scan_out === 1'bx) report_unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      reg_samples++;
      if (^reg_ack === 1'bx) report_unknown("reg_ack", $sformatf("%b", reg_ack));
    end
  end

  // functional errors
  int error_count = 0;

  task automatic error(input string text);
    error_count++;
    $display("fourstate: error: %s at %0.3f ns", text, $realtime);
  endtask

  // credits returned by the block
  int req0_credits = 0;
  int req1_credits = 0;

  always @(posedge core_clk) begin
    if (req0_credit === 1'b1) req0_credits++;
    if (req1_credit === 1'b1) req1_credits++;
  end

  // register port, four-phase
  task automatic register_access(input logic write, input logic [3:0] addr, input logic [31:0] data,
                                 output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) error($sformatf("no acknowledge for address %0d", addr));
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 20) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) error($sformatf("acknowledge for address %0d does not drop", addr));
  endtask

  // partner credits, one a cycle on each link
  task automatic return_partner_credits(input int count);
    repeat (count) begin
      @(negedge core_clk);
      rsp0_credit = 1'b1;
      rsp1_credit = 1'b1;
      inv_credit = 1'b1;
    end
    @(negedge core_clk);
    rsp0_credit = 1'b0;
    rsp1_credit = 1'b0;
    inv_credit = 1'b0;
  endtask

  // request and its response
  localparam logic [1:0] OP_RDS = 2'd0;
  localparam logic [5:0] AGENT = 6'd5;
  localparam logic [7:0] TXN = 8'h21;
  localparam logic [36:0] LINE = {26'h2a5_5a5, 8'h10, 3'd2};

  logic [63:0] expected_response;
  int response_count = 0;
  int sent_cycle = 0;
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle++;
  end

  always @(negedge core_clk) begin
    if (rsp0_valid === 1'b1 || rsp1_valid === 1'b1) begin
      response_count++;
      if (rsp0_valid === 1'b1 && rsp1_valid === 1'b1) error("two responses for one request");
      if ((rsp0_valid === 1'b1 ? rsp0_flit : rsp1_flit) !== expected_response) begin
        error($sformatf("response %h, expected %h", rsp0_valid === 1'b1 ? rsp0_flit : rsp1_flit,
                        expected_response));
      end
      $display("fourstate: response on link %0d, %0d cycles after the input flop",
               rsp0_valid === 1'b1 ? 0 : 1, cycle - sent_cycle);
    end
  end

  // sequence
  logic [31:0] rdata;

  initial begin
    int waited;

    // cold reset: both resets low together
    repeat (6) @(posedge reg_clk);
    checking = 1'b1;
    repeat (6) @(posedge reg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // sweep, checked all along
    return_partner_credits(8);
    repeat (300) @(posedge core_clk);

    // enable through the register port
    register_access(1'b1, 4'd2, 32'hffff_ffff, rdata);
    register_access(1'b1, 4'd3, 32'hffff_ffff, rdata);
    register_access(1'b1, 4'd0, 32'h1, rdata);
    register_access(1'b0, 4'd1, 32'h0, rdata);
    if (rdata !== 32'h0000_000f) error($sformatf("STATUS reads %h, expected 0000000f", rdata));
    repeat (20) @(posedge core_clk);
    if (req0_credits != 8 || req1_credits != 8) begin
      error($sformatf("request credits %0d and %0d, expected 8 and 8", req0_credits, req1_credits));
    end

    // one read-shared request on link 0
    expected_response = {10'd0, LINE, TXN, AGENT, 3'd0};
    @(negedge core_clk);
    req0_flit = {11'd0, LINE, TXN, AGENT, OP_RDS};
    req0_valid = 1'b1;
    @(negedge core_clk);
    sent_cycle = cycle;
    req0_valid = 1'b0;
    req0_flit = '0;
    waited = 0;
    while (response_count == 0 && waited < 40) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (40) @(posedge core_clk);
    if (response_count != 1) error($sformatf("%0d responses, expected 1", response_count));

    // result
    $display("fourstate: %0d core and %0d register samples checked, %0d unknown, %0d errors",
             core_samples, reg_samples, unknown_count, error_count);
    if (unknown_count == 0 && error_count == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("fourstate: watchdog at %0.3f ns", $realtime);
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
