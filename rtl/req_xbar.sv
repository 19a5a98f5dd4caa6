// Request crossbar: routes the two ingress heads into the bank request queues. When both heads
// want one bank in the same cycle, one is taken, and the other link wins the next such conflict.
module req_xbar
  import dir_pkg::*;
#(
  parameter int NUM_BANKS = 6
) (
  input  logic clk,
  input  logic rst,

  // ingress heads
  input  logic [1:0] head_valid,
  input  bank_req_t [1:0] head,
  input  logic [1:0][2:0] head_bank,
  output logic [1:0] head_pop,

  // bank request queues
  output logic [NUM_BANKS-1:0] bank_req_valid,
  output bank_req_t [NUM_BANKS-1:0] bank_req,
  input  logic [NUM_BANKS-1:0] bank_req_ready
);

  logic favored;
  logic conflict;
  logic [1:0] granted;
  logic [1:0] target_ready;

  // arbitration
  assign conflict = head_valid[0] & head_valid[1] & (head_bank[0] == head_bank[1]);
  assign granted[0] = head_valid[0] & ~(conflict & favored);
  assign granted[1] = head_valid[1] & ~(conflict & ~favored);
  assign target_ready[0] = bank_req_ready[head_bank[0]];
  assign target_ready[1] = bank_req_ready[head_bank[1]];
  assign head_pop = granted & target_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      favored <= 1'b0;
    end else if (conflict & target_ready[0]) begin
      favored <= ~favored;
    end
  end

  // routing
  for (genvar b = 0; b < NUM_BANKS; b++) begin : bank
    logic hit0;
    logic hit1;
    logic take1;

    assign hit0 = head_valid[0] & (head_bank[0] == 3'(b));
    assign hit1 = head_valid[1] & (head_bank[1] == 3'(b));
    assign take1 = hit1 & (~hit0 | favored);
    assign bank_req_valid[b] = (hit0 | hit1) & bank_req_ready[b];
    assign bank_req[b] = take1 ? head[1] : head[0];
  end

endmodule
