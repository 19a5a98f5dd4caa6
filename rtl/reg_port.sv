// Register port on reg_clk. A request is accepted into held address and data flops and passed to the
// core as a level; the core's acknowledge level comes back through a synchronizer and loads the read
// data. The held flops have no reset, so that a register-port reset cannot change an access that the
// core has already seen, and a new request waits until the core's acknowledge has dropped. An
// acknowledge that may stem from before a core reset is discarded, so the request stays up and the
// core performs it again after its sweep.
module reg_port (
  input  logic reg_clk,
  input  logic reg_rst,
  input  logic core_rst_n,
  input  logic test_mode,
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
  logic core_first_n;
  logic core_second_n;
  logic core_reset_flag;
  logic core_reset_seen;
  logic accept;
  logic done;
  logic load;
  logic held_clk;
  logic rdata_clk;

  sync2 ack_synchronizer (
    .clk(reg_clk),
    .d(core_ack_level),
    .q(ack_sync)
  );

  // core reset seen
  // core_rst_n sets the flag at once, and it clears only once the pin has been seen high and
  // ack_sync is low, when every acknowledge sample still in the synchronizer was taken after the
  // internal reset had cleared the level. The core cannot acknowledge again until its sweep ends,
  // about 30 reg_clk cycles later, so no legal acknowledge meets the flag.
  always_ff @(posedge reg_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_first_n <= 1'b0;
      core_second_n <= 1'b0;
      core_reset_flag <= 1'b1;
    end else begin
      core_first_n <= 1'b1;
      core_second_n <= core_first_n;
      if (core_second_n & ~ack_sync) begin
        core_reset_flag <= 1'b0;
      end
    end
  end

  // In test mode the pin stands in for the flag, as in the reset synchronizers.
  assign core_reset_seen = test_mode ? ~core_rst_n : core_reset_flag;

  // handshake
  // Only reg_ack takes the acknowledge, and req_level drops one cycle after it, so that a core
  // reset falling at the edge cannot raise reg_ack and also keep the request up.
  assign accept = reg_req & ~req_level & ~reg_ack & ~ack_sync & ~reg_rst;
  assign done = req_level & ack_sync & ~reg_ack & ~core_reset_seen;
  assign load = req_level & ack_sync & ~reg_ack;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (accept) begin
        req_level <= 1'b1;
      end else if (reg_ack) begin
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
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= core_rdata;
  end

endmodule
