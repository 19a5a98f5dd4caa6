// Request crossbar: routes the two ingress heads into the bank request queues. A queue with two
// free entries takes both heads in one cycle, link 0's first. A queue with one free entry takes one
// of two heads that want it, and the other link wins the next such conflict.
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
  output logic [NUM_BANKS-1:0][1:0] bank_req_push,
  output bank_req_t [NUM_BANKS-1:0] bank_req_first,
  output bank_req_t bank_req_second,
  input  logic [NUM_BANKS-1:0] bank_req_ready,
  input  logic [NUM_BANKS-1:0] bank_req_room2
);

  logic favored;
  logic conflict;
  logic [1:0] target_ready;
  logic target_room2;

  // arbitration
  // Only a conflict at a queue with one free entry leaves a head behind and moves the priority.
  assign conflict = head_valid[0] & head_valid[1] & (head_bank[0] == head_bank[1]);
  assign target_ready[0] = bank_req_ready[head_bank[0]];
  assign target_ready[1] = bank_req_ready[head_bank[1]];
  assign target_room2 = bank_req_room2[head_bank[0]];
  assign head_pop[0] = head_valid[0] & target_ready[0] & (~conflict | target_room2 | ~favored);
  assign head_pop[1] = head_valid[1] & target_ready[1] & (~conflict | target_room2 | favored);

  always_ff @(posedge clk) begin
    if (rst) begin
      favored <= 1'b0;
    end else if (conflict & target_ready[0] & ~target_room2) begin
      favored <= ~favored;
    end
  end

  // routing
  assign bank_req_second = head[1];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : bank
    logic take0;
    logic take1;

    assign take0 = head_pop[0] & (head_bank[0] == 3'(b));
    assign take1 = head_pop[1] & (head_bank[1] == 3'(b));
    assign bank_req_push[b] = {take0 & take1, take0 | take1};
    assign bank_req_first[b] = take0 ? head[0] : head[1];
  end

endmodule
