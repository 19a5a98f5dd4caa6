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

  output logic [1:0] ack_valid,
  output ack_flit_t [1:0] ack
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

endmodule
