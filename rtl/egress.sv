// Link output registers and the response and invalidation credit counters
//
// The result crossbar's registers load the output flops directly. A multicast header is followed
// in the next cycle by its mask flit, which the crossbar holds for that cycle. Each link's
// counter already subtracts what the crossbar has registered to send, so the credit_ok flags
// are exact for the crossbar's next choice.
module egress (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // from the result crossbar
  input  logic [1:0] rsp_send,
  input  logic [1:0][63:0] rsp_flit,
  input  logic inv_send,
  input  logic inv_multicast,
  input  logic [63:0] inv_flit,
  input  logic [63:0] inv_mask,

  // credit returns
  input  logic rsp0_credit_in,
  input  logic rsp1_credit_in,
  input  logic inv_credit_in,

  // links
  output logic rsp0_valid,
  output logic [63:0] rsp0_flit,
  output logic rsp1_valid,
  output logic [63:0] rsp1_flit,
  output logic inv_valid,
  output logic inv_multicast_out,
  output logic [63:0] inv_flit_out,

  output logic [1:0] rsp_credit_ok,
  output logic [1:0] inv_credit_ok
);

  // credit input flops
  logic [1:0] rsp_credit_returned;
  logic inv_credit_returned;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_credit_returned <= '0;
      inv_credit_returned <= 1'b0;
    end else begin
      rsp_credit_returned <= {rsp1_credit_in, rsp0_credit_in};
      inv_credit_returned <= inv_credit_in;
    end
  end

  // credit counters
  logic [1:0][3:0] rsp_credits;
  logic [3:0] inv_credits;
  logic [3:0] inv_used;

  assign inv_used = !inv_send ? 4'd0 : inv_multicast ? 4'd2 : 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_credits <= '0;
      inv_credits <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        rsp_credits[k] <= rsp_credits[k] + 4'(rsp_credit_returned[k]) - 4'(rsp_send[k]);
      end
      inv_credits <= inv_credits + 4'(inv_credit_returned) - inv_used;
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      rsp_credit_ok[k] = rsp_credits[k] > 4'(rsp_send[k]);
    end
    inv_credit_ok[0] = inv_credits > inv_used;
    inv_credit_ok[1] = inv_credits > inv_used + 4'd1;
  end

  // response outputs
  logic rsp0_clk;
  logic rsp1_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp0_valid <= 1'b0;
      rsp1_valid <= 1'b0;
    end else begin
      rsp0_valid <= rsp_send[0];
      rsp1_valid <= rsp_send[1];
    end
  end

  clock_gate rsp0_gate (
    .clk(clk),
    .enable(rsp_send[0] | rst),
    .test_enable(scan_en),
    .gated_clk(rsp0_clk)
  );

  clock_gate rsp1_gate (
    .clk(clk),
    .enable(rsp_send[1] | rst),
    .test_enable(scan_en),
    .gated_clk(rsp1_clk)
  );

  always_ff @(posedge rsp0_clk) begin
    rsp0_flit <= rsp_flit[0];
  end

  always_ff @(posedge rsp1_clk) begin
    rsp1_flit <= rsp_flit[1];
  end

  // invalidation output
  logic mask_next;
  logic inv_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_next <= 1'b0;
      inv_valid <= 1'b0;
      inv_multicast_out <= 1'b0;
    end else begin
      mask_next <= inv_send && inv_multicast;
      inv_valid <= inv_send || mask_next;
      inv_multicast_out <= (inv_send && inv_multicast) || mask_next;
    end
  end

  clock_gate inv_gate (
    .clk(clk),
    .enable(inv_send | mask_next | rst),
    .test_enable(scan_en),
    .gated_clk(inv_clk)
  );

  // The mask flit is the one place with logic in front of an output flop: a 2:1 select
  // whose control is local.
  always_ff @(posedge inv_clk) begin
    inv_flit_out <= mask_next ? inv_mask : inv_flit;
  end

endmodule
