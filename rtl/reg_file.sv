// Core side of the register port and the register map. The request level from reg_port is
// synchronized, and each rising request performs one access with the held address and data, loads the
// held read data and raises the acknowledge level. No access is performed in reset or before the
// sweep is done. Bank and acknowledge events are registered on entry and counted in the same step.
module reg_file
  import dir_pkg::*;
#(
  parameter int NUM_BANKS = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // crossing from the register port
  input  logic req_level,
  input  logic held_write,
  input  logic [3:0] held_addr,
  input  logic [31:0] held_wdata,
  output logic ack_level,
  output logic [31:0] rdata_held,

  // control and status
  input  logic sweep_done,
  output logic accepting,
  output logic [63:0] agent_mask,
  input  logic [EPOCH_W-1:0] epoch,

  // parity
  output logic [NUM_BANKS-1:0] inject_arm,
  output logic [1:0] inject_half,
  input  logic [NUM_BANKS-1:0] inject_taken,
  input  logic [NUM_BANKS-1:0] parity_event,
  input  parity_info_t [NUM_BANKS-1:0] parity_info,

  // events
  input  logic [NUM_BANKS-1:0] ev_lookup,
  input  logic [NUM_BANKS-1:0] ev_retry,
  input  logic [NUM_BANKS-1:0] ev_round,
  input  logic [NUM_BANKS-1:0] ev_broadcast,
  input  logic [NUM_BANKS-1:0] ev_parity,
  input  logic [1:0] ev_stale_ack
);

  localparam logic [3:0] ADDR_CONTROL = 4'd0;
  localparam logic [3:0] ADDR_STATUS = 4'd1;
  localparam logic [3:0] ADDR_MASK_LO = 4'd2;
  localparam logic [3:0] ADDR_MASK_HI = 4'd3;
  localparam logic [3:0] ADDR_PARITY_LOG = 4'd4;
  localparam logic [3:0] ADDR_PARITY_INJECT = 4'd5;
  localparam logic [3:0] ADDR_COUNTER = 4'd6;
  localparam int COUNTERS = 6;

  function automatic logic [3:0] ones(input logic [NUM_BANKS-1:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      total = total + {3'd0, bits[i]};
    end
    return total;
  endfunction

  logic req_sync;
  logic perform;
  logic write_access;
  logic [31:0] read_data;
  logic rdata_clk;

  logic sweep_seen;
  logic enable;
  logic mask_lo_written;
  logic mask_hi_written;
  logic mask_lo_clk;
  logic mask_hi_clk;
  logic [31:0] mask_lo;
  logic [31:0] mask_hi;

  logic inject_armed;
  logic [BANK_FIELD_W-1:0] inject_bank;

  logic [NUM_BANKS-1:0] parity_event_q;
  parity_info_t [NUM_BANKS-1:0] parity_info_q;
  logic [BANK_FIELD_W-1:0] first_bank;
  logic parity_any;
  logic parity_several;
  logic log_clear;
  logic log_load;
  logic log_valid;
  logic log_overflow;
  logic log_clk;
  logic [BANK_FIELD_W-1:0] log_bank;
  parity_info_t log_info;

  logic [NUM_BANKS-1:0] lookup_q;
  logic [NUM_BANKS-1:0] retry_q;
  logic [NUM_BANKS-1:0] round_q;
  logic [NUM_BANKS-1:0] broadcast_q;
  logic [NUM_BANKS-1:0] parity_q;
  logic [1:0] stale_q;
  logic [COUNTERS-1:0][NUM_BANKS-1:0] event_bits;
  logic [COUNTERS-1:0][31:0] counter;

  // access
  sync2 req_synchronizer (
    .clk(clk),
    .d(req_level),
    .q(req_sync)
  );

  assign perform = req_sync & ~ack_level & sweep_seen & ~rst;
  assign write_access = perform & held_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_level <= 1'b0;
    end else if (perform) begin
      ack_level <= 1'b1;
    end else if (~req_sync) begin
      ack_level <= 1'b0;
    end
  end

  // The held read data has no reset, so that a reset cannot change data that the port may be loading.
  clock_gate rdata_gate (
    .clk(clk),
    .enable(perform),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_held <= read_data;
  end

  // control and status
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_seen <= 1'b0;
      enable <= 1'b0;
      mask_lo_written <= 1'b0;
      mask_hi_written <= 1'b0;
    end else begin
      sweep_seen <= sweep_done;
      if (write_access & (held_addr == ADDR_CONTROL)) begin
        enable <= held_wdata[0];
      end
      if (write_access & (held_addr == ADDR_MASK_LO)) begin
        mask_lo_written <= 1'b1;
      end
      if (write_access & (held_addr == ADDR_MASK_HI)) begin
        mask_hi_written <= 1'b1;
      end
    end
  end

  assign accepting = sweep_seen & enable & mask_lo_written & mask_hi_written;

  // enabled-agent mask
  clock_gate mask_lo_gate (
    .clk(clk),
    .enable(write_access & (held_addr == ADDR_MASK_LO) | rst),
    .test_enable(scan_en),
    .gated_clk(mask_lo_clk)
  );

  always_ff @(posedge mask_lo_clk) begin
    if (rst) begin
      mask_lo <= 32'd0;
    end else begin
      mask_lo <= held_wdata;
    end
  end

  clock_gate mask_hi_gate (
    .clk(clk),
    .enable(write_access & (held_addr == ADDR_MASK_HI) | rst),
    .test_enable(scan_en),
    .gated_clk(mask_hi_clk)
  );

  always_ff @(posedge mask_hi_clk) begin
    if (rst) begin
      mask_hi <= 32'd0;
    end else begin
      mask_hi <= held_wdata;
    end
  end

  assign agent_mask = {mask_hi, mask_lo};

  // parity injection
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_armed <= 1'b0;
      inject_half <= 2'd0;
      inject_bank <= 3'd0;
    end else if (write_access & (held_addr == ADDR_PARITY_INJECT)) begin
      inject_armed <= held_wdata[0];
      inject_half <= held_wdata[2:1];
      inject_bank <= held_wdata[6:4];
    end else if (|(inject_taken & inject_arm)) begin
      inject_armed <= 1'b0;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : inject
    assign inject_arm[b] = inject_armed & (inject_bank == 3'(b));
  end

  // parity log
  always_ff @(posedge clk) begin
    if (rst) begin
      parity_event_q <= '0;
    end else begin
      parity_event_q <= parity_event;
    end
  end

  always_ff @(posedge clk) begin
    parity_info_q <= parity_info;
  end

  always_comb begin
    first_bank = 3'd0;
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (parity_event_q[b]) begin
        first_bank = 3'(b);
      end
    end
  end

  assign parity_any = |parity_event_q;
  assign parity_several = |(parity_event_q & (parity_event_q - 1'b1));
  assign log_clear = write_access & (held_addr == ADDR_PARITY_LOG);
  assign log_load = parity_any & (~log_valid | log_clear);

  always_ff @(posedge clk) begin
    if (rst) begin
      log_valid <= 1'b0;
      log_overflow <= 1'b0;
    end else if (log_load) begin
      log_valid <= 1'b1;
      log_overflow <= parity_several;
    end else if (log_clear) begin
      log_valid <= 1'b0;
      log_overflow <= 1'b0;
    end else if (parity_any) begin
      log_overflow <= 1'b1;
    end
  end

  clock_gate log_gate (
    .clk(clk),
    .enable(log_load | log_clear | rst),
    .test_enable(scan_en),
    .gated_clk(log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (rst | ~log_load) begin
      log_bank <= 3'd0;
      log_info <= '0;
    end else begin
      log_bank <= first_bank;
      log_info <= parity_info_q[first_bank];
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_q <= '0;
      retry_q <= '0;
      round_q <= '0;
      broadcast_q <= '0;
      parity_q <= '0;
      stale_q <= '0;
    end else begin
      lookup_q <= ev_lookup;
      retry_q <= ev_retry;
      round_q <= ev_round;
      broadcast_q <= ev_broadcast;
      parity_q <= ev_parity;
      stale_q <= ev_stale_ack;
    end
  end

  assign event_bits[0] = lookup_q;
  assign event_bits[1] = retry_q;
  assign event_bits[2] = round_q;
  assign event_bits[3] = broadcast_q;
  assign event_bits[4] = {{(NUM_BANKS - 2){1'b0}}, stale_q};
  assign event_bits[5] = parity_q;

  for (genvar c = 0; c < COUNTERS; c++) begin : count
    logic clear;
    logic counter_clk;
    logic [31:0] value;

    assign clear = write_access & (held_addr == ADDR_COUNTER + 4'(c));

    clock_gate gate (
      .clk(clk),
      .enable(clear | (|event_bits[c]) | rst),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    // A clear and an event in one cycle leave the event counted.
    always_ff @(posedge counter_clk) begin
      if (rst) begin
        value <= 32'd0;
      end else if (clear) begin
        value <= {28'd0, ones(event_bits[c])};
      end else begin
        value <= value + {28'd0, ones(event_bits[c])};
      end
    end

    assign counter[c] = value;
  end

  // read data
  always_comb begin
    case (held_addr)
      ADDR_CONTROL: read_data = {31'd0, enable};
      ADDR_STATUS: read_data = {6'd0, epoch, 12'd0, mask_hi_written, mask_lo_written, accepting, sweep_seen};
      ADDR_MASK_LO: read_data = mask_lo;
      ADDR_MASK_HI: read_data = mask_hi;
      ADDR_PARITY_LOG: read_data = {log_valid, log_overflow, log_info.half, 15'd0, log_bank, log_info.set, log_info.way};
      ADDR_PARITY_INJECT: read_data = {25'd0, inject_bank, 1'b0, inject_half, inject_armed};
      4'd6: read_data = counter[0];
      4'd7: read_data = counter[1];
      4'd8: read_data = counter[2];
      4'd9: read_data = counter[3];
      4'd10: read_data = counter[4];
      4'd11: read_data = counter[5];
      default: read_data = 32'd0;
    endcase
  end

endmodule
