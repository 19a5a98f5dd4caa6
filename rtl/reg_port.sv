// Register port on reg_clk. A request is accepted into held address and data flops and passed to the
// core as a level; the core's acknowledge level comes back through a synchronizer and loads the read
// data. The held flops have no reset, so that a register-port reset cannot change an access that the
// core has already seen, and a new request waits until the core's acknowledge has dropped.
module reg_port (
  input  logic reg_clk,
  input  logic reg_rst,
  input  logic scan_en,

  // register port
  input  logic reg_req,
  input  logic reg_write,
  input  logic [3:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // crossing into the core
  output logic req_level,
  output logic held_write,
  output logic [3:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic core_ack_level,
  input  logic [31:0] core_rdata
);

  logic ack_sync;
  logic accept;
  logic done;
  logic held_clk;
  logic rdata_clk;

  sync2 ack_synchronizer (
    .clk(reg_clk),
    .d(core_ack_level),
    .q(ack_sync)
  );

  // handshake
  assign accept = reg_req & ~req_level & ~reg_ack & ~ack_sync & ~reg_rst;
  assign done = req_level & ack_sync;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (accept) begin
        req_level <= 1'b1;
      end else if (done) begin
        req_level <= 1'b0;
      end

      if (done) begin
        reg_ack <= 1'b1;
      end else if (~reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // held request
  clock_gate held_gate (
    .clk(reg_clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= reg_write;
    held_addr <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // read data
  clock_gate rdata_gate (
    .clk(reg_clk),
    .enable(done),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= core_rdata;
  end

endmodule
