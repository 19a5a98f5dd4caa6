// Request link ingress. A flit is captured in the input flop and, while the buffer is empty, offered
// to the request crossbar in the next cycle, so an idle request is written into its bank queue at E1.
// Otherwise it waits in an eight-entry FIFO. While accepting, credits go back one per cycle: the
// initial eight, then one for each entry that leaves, and a flit that arrives without a credit is dropped.
module ingress
  import dir_pkg::*;
#(
  parameter int NUM_BANKS = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // request link
  input  logic link_valid,
  input  logic [63:0] link_flit,
  output logic link_credit,
  input  logic accepting,

  // buffer head
  output logic head_valid,
  output bank_req_t head,
  output logic [2:0] head_bank,
  input  logic head_pop
);

  typedef struct packed {
    bank_req_t request;
    logic [BANK_FIELD_W-1:0] bank;
  } slot_t;

  // the reserved bits of the flit are not read
  /* verilator lint_off UNUSEDSIGNAL */
  req_flit_t link_fields;
  /* verilator lint_on UNUSEDSIGNAL */
  slot_t link_slot;
  logic in_valid;
  slot_t in_slot;
  logic in_accepted;

  logic [3:0] partner_credits;
  logic [3:0] partner_credits_next;
  logic credit_held;
  logic [3:0] credits_owed;
  logic credit_return;

  slot_t [REQ_CREDITS-1:0] slot_data;
  logic [2:0] write_ptr;
  logic [REQ_CREDITS-1:0] read_select;
  logic [3:0] count;
  logic [3:0] count_next;
  logic stored;
  logic push;
  logic pop;
  slot_t stored_head;
  slot_t head_slot;

  // input flops
  assign link_fields = req_flit_t'(link_flit);
  assign link_slot.request.opcode = link_fields.opcode;
  assign link_slot.request.agent = link_fields.agent;
  assign link_slot.request.txn = link_fields.txn;
  assign link_slot.request.set = addr_set(link_fields.addr);
  assign link_slot.request.tag = addr_tag(link_fields.addr);
  assign link_slot.bank = addr_bank(link_fields.addr);

  // The valid flop has no reset, since a flit seen during reset finds no credit held and is dropped.
  always_ff @(posedge clk) begin
    in_valid <= link_valid;
    in_slot <= link_slot;
  end

  assign in_accepted = in_valid & credit_held;

  // credit return
  assign credit_return = accepting & (credits_owed != 4'd0);
  assign partner_credits_next = partner_credits + {3'd0, credit_return} - {3'd0, in_accepted};

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_owed <= 4'(REQ_CREDITS);
      partner_credits <= 4'd0;
      credit_held <= 1'b0;
      link_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + {3'd0, head_pop} - {3'd0, credit_return};
      partner_credits <= partner_credits_next;
      credit_held <= partner_credits_next != 4'd0;
      link_credit <= credit_return;
    end
  end

  // FIFO with bypass
  assign pop = head_pop & stored;
  assign push = in_accepted & (stored | ~head_pop);
  assign count_next = count + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 3'd0;
      read_select <= REQ_CREDITS'(1);
      count <= 4'd0;
      stored <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {2'd0, push};
      if (pop) begin
        read_select <= {read_select[REQ_CREDITS-2:0], read_select[REQ_CREDITS-1]};
      end
      count <= count_next;
      stored <= count_next != 4'd0;
    end
  end

  // Every accepted flit is written at the tail, where the credit count guarantees a free entry.
  // Only the pointer waits for the crossbar's pop, which keeps the pop out of the clock-gate enables.
  for (genvar i = 0; i < REQ_CREDITS; i++) begin : entry
    logic entry_clk;
    slot_t entry_data;

    clock_gate gate (
      .clk(clk),
      .enable(in_accepted && write_ptr == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= in_slot;
    end

    assign slot_data[i] = entry_data;
  end

  // head, read through a one-hot pointer with no decode
  always_comb begin
    stored_head = '0;
    for (int i = 0; i < REQ_CREDITS; i++) begin
      if (read_select[i]) begin
        stored_head = stored_head | slot_data[i];
      end
    end
  end

  assign head_slot = stored ? stored_head : in_slot;
  assign head_valid = stored | in_accepted;
  assign head = head_slot.request;

  if (NUM_BANKS < 8) begin : fold
    assign head_bank = (head_slot.bank >= 3'(NUM_BANKS)) ? {1'b0, head_slot.bank[1:0]} : head_slot.bank;
  end else begin : direct
    assign head_bank = head_slot.bank;
  end

endmodule
