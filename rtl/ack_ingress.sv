// Acknowledge input flops at the south edge and their second register beside the counters
module ack_ingress
  import dir_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // ack links
  input  logic ack0_valid,
  input  logic [15:0] ack0_flit,
  input  logic ack1_valid,
  input  logic [15:0] ack1_flit,

  input  logic [EPOCH_W-1:0] epoch,

  output logic [1:0] ack_valid,
  output ack_flit_t [1:0] ack,
  output logic [1:0][RECORDS-1:0] ack_hit
);

  // input flops
  logic [1:0] edge_valid;
  ack_flit_t [1:0] edge_flit;

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_valid <= '0;
    end else begin
      edge_valid <= {ack1_valid, ack0_valid};
    end
  end

  always_ff @(posedge clk) begin
    edge_flit <= {ack1_flit, ack0_flit};
  end

  // second register
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid <= '0;
    end else begin
      ack_valid <= edge_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack <= edge_flit;
  end

  // record decode of current-epoch acks
  // The epoch only changes in the first cycle of a core reset, while acks are ignored, so the
  // compare is made here a cycle ahead and takes it off the counters' one-cycle update loop.
  logic [1:0][RECORDS-1:0] edge_hit;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [RECORDS-1:0] hit;
      for (int i = 0; i < RECORDS; i++) begin
        hit[i] = edge_valid[k] && edge_flit[k].epoch == epoch && edge_flit[k].record == REC_W'(i);
      end
      edge_hit[k] = hit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_hit <= '0;
    end else begin
      ack_hit <= edge_hit;
    end
  end

endmodule
