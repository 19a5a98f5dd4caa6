// Scan shift through every chain of the netlist at once
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int PERIOD = 10;

  // walking one, walking zero, alternating bits and pairs
  localparam int WINDOW = 96;
  localparam logic [WINDOW-1:0] PATTERN = {
    16'b0000_0001_0000_0000,
    16'b1111_1110_1111_1111,
    32'b1010_1010_1010_1010_1010_1010_1010_1010,
    32'b1100_1100_1100_1100_0011_0011_0011_0011
  };

  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  `SCAN_TOP dut (
    .core_clk(clk),
    .core_rst_n(1'b1),
    .reg_clk(clk),
    .reg_rst_n(1'b1),
    .req0_valid(1'b0),
    .req0_flit(64'd0),
    .req0_credit(),
    .req1_valid(1'b0),
    .req1_flit(64'd0),
    .req1_credit(),
    .rsp0_valid(),
    .rsp0_flit(),
    .rsp0_credit(1'b0),
    .rsp1_valid(),
    .rsp1_flit(),
    .rsp1_credit(1'b0),
    .inv_valid(),
    .inv_multicast(),
    .inv_flit(),
    .inv_credit(1'b0),
    .ack0_valid(1'b0),
    .ack0_flit(16'd0),
    .ack1_valid(1'b0),
    .ack1_flit(16'd0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(4'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(1'b1),
    .test_mode(1'b1)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Each chain takes the pattern rotated by its own number of bits, so two chains swapped at
  // the outputs do not match.
  function automatic logic pattern_bit(input int chain, input int index);
    if (index < 0 || index >= WINDOW) begin
      return 1'b0;
    end
    return PATTERN[WINDOW - 1 - (index + 5 * chain) % WINDOW];
  endfunction

  int length [CHAINS];
  int longest;
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    logic [31:0] hex_length [CHAINS];
    string lengths_file;
    int total_wrong;
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan: no +lengths file");
      $display("SCAN FAIL");
      $finish;
    end
    $readmemh(lengths_file, hex_length);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = hex_length[i];
      if (length[i] <= 0) begin
        $display("scan: no length for chain %0d", i);
        $display("SCAN FAIL");
        $finish;
      end
      wrong[i] = 0;
      first_wrong[i] = -1;
      longest = length[i] > longest ? length[i] : longest;
    end

    // The bit driven in cycle t is on scan_out in cycle t + length, inverted once by every flop.
    for (int cycle = 0; cycle < longest + WINDOW; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        int index;
        logic expected;
        index = cycle - length[i];
        expected = pattern_bit(i, index) ^ 1'(length[i] % 2);
        if (index >= 0 && index < WINDOW && scan_out[i] !== expected) begin
          wrong[i]++;
          if (first_wrong[i] < 0) begin
            first_wrong[i] = index;
          end
        end
      end
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = pattern_bit(i, cycle);
      end
    end

    total_wrong = 0;
    for (int i = 0; i < CHAINS; i++) begin
      total_wrong += wrong[i];
      if (wrong[i] == 0) begin
        $display("scan: chain %2d, %4d flops: %0d bits back as shifted in", i, length[i], WINDOW);
      end else begin
        $display("scan: chain %2d, %4d flops: %0d of %0d bits wrong, first at bit %0d", i, length[i],
                 wrong[i], WINDOW, first_wrong[i]);
      end
    end
    if (total_wrong == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
