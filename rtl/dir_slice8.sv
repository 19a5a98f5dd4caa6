// Eight-bank derivative of the coherence directory slice
module dir_slice8 (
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

  dir_slice #(.NUM_BANKS(8)) slice (.*);

endmodule
