// Transaction table: round records, ack counters, completion select and free list
//
// The result crossbar issues a round with its record and expected ack count, which we register
// and then write into both record macros while the record's counter is set. Acks decrement the
// counters, two per cycle, and a counter that reaches zero marks its record pending. Each cycle
// the lowest and the highest pending record of ready banks are selected, read one from each
// macro copy, delivered to their banks and returned to the free list.
module txn_table
  import dir_pkg::*;
#(
  parameter int NUM_BANKS = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic reg_rst_core,
  input  logic scan_en,
  input  logic sweep_done,

  // spare records
  input  logic [NUM_BANKS-1:0] spare_need,
  output logic [NUM_BANKS-1:0] spare_give,
  output logic [REC_W-1:0] spare_record,

  // round issue
  input  logic issue_valid,
  input  logic [REC_W-1:0] issue_record,
  input  record_t issue_data,
  input  logic [ACK_COUNT_W-1:0] issue_count,

  // acks
  input  logic [1:0] ack_valid,
  input  ack_flit_t [1:0] ack,
  input  logic [1:0][RECORDS-1:0] ack_current_hit,

  // completions
  output logic [NUM_BANKS-1:0] cpl_valid,
  output cpl_t [NUM_BANKS-1:0] cpl,
  input  logic [NUM_BANKS-1:0] cpl_ready,

  output logic [EPOCH_W-1:0] epoch,
  output logic [1:0] ev_stale_ack
);

  // record of the lowest or highest candidate in a search tree
  typedef struct packed {
    logic valid;
    logic [REC_W-1:0] record;
    logic [BANK_FIELD_W-1:0] bank;
  } pick_t;

  // issue register
  logic round_valid;
  logic [REC_W-1:0] round_record;
  record_t round_data;
  logic [ACK_COUNT_W-1:0] round_count;
  logic round_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= issue_valid;
    end
  end

  clock_gate round_gate (
    .clk(clk),
    .enable(issue_valid | rst),
    .test_enable(scan_en),
    .gated_clk(round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_record <= issue_record;
    round_data <= issue_data;
    round_count <= issue_count;
  end

  logic [RECORDS-1:0] round_select;

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      round_select[i] = round_valid && round_record == REC_W'(i);
    end
  end

  // epoch
  // Epoch and its round flag survive a core reset on purpose: the reset itself advances the
  // epoch so that acks of rounds from before the reset are recognised as stale.
  logic rst_delayed;
  logic round_since_advance;

  always_ff @(posedge clk) begin
    rst_delayed <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst && reg_rst_core) begin
      epoch <= '0;
      round_since_advance <= 1'b0;
    end else if (rst && !rst_delayed) begin
      if (round_since_advance) begin
        epoch <= epoch + 1'b1;
        round_since_advance <= 1'b0;
      end
    end else if (issue_valid && !rst) begin
      round_since_advance <= 1'b1;
    end
  end

  // ack decode
  logic running;
  logic [1:0] ack_current;
  logic [1:0][RECORDS-1:0] ack_hit;

  assign running = !rst && sweep_done;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      ack_current[k] = running && |ack_current_hit[k];
      ack_hit[k] = running ? ack_current_hit[k] : '0;
    end
  end

  // ack counters
  // A counter never goes below zero: an ack to a zero counter, or the second of two acks to a
  // counter of one, is stale and leaves the counter at zero.
  logic [RECORDS-1:0][ACK_COUNT_W-1:0] counter;
  logic [RECORDS-1:0][ACK_COUNT_W-1:0] counter_next;
  logic [RECORDS-1:0] counter_zero;
  logic [RECORDS-1:0] counter_one;
  logic [RECORDS-1:0] reached_zero;

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      logic [1:0] taken;
      logic [ACK_COUNT_W:0] difference;
      taken = 2'(ack_hit[0][i]) + 2'(ack_hit[1][i]);
      difference = {1'b0, counter[i]} - {{(ACK_COUNT_W - 1){1'b0}}, taken};
      counter_next[i] = difference[ACK_COUNT_W] ? '0 : difference[ACK_COUNT_W-1:0];
      counter_zero[i] = counter[i] == '0;
      counter_one[i] = counter[i] == ACK_COUNT_W'(1);
      reached_zero[i] = !counter_zero[i] && counter_next[i] == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < RECORDS; i++) begin
        if (round_select[i]) begin
          counter[i] <= round_count;
        end else begin
          counter[i] <= counter_next[i];
        end
      end
    end
  end

  // stale acks
  logic [1:0] stale;
  logic same_record;

  assign same_record = ack[0].record == ack[1].record;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      stale[k] = ack_valid[k] && running && (!ack_current[k] || counter_zero[ack[k].record]);
    end
    if (ack_current[0] && ack_current[1] && same_record && counter_one[ack[0].record]) begin
      stale[1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_stale_ack <= '0;
    end else begin
      ev_stale_ack <= stale;
    end
  end

  // bank of each record
  logic [RECORDS-1:0][BANK_FIELD_W-1:0] record_bank;

  always_ff @(posedge clk) begin
    for (int i = 0; i < RECORDS; i++) begin
      if (round_select[i]) begin
        record_bank[i] <= round_data.bank;
      end
    end
  end

  // completion select
  // Selection is registered and checked against cpl_ready in the next cycle, one cycle before
  // delivery, which keeps the search trees off the macro address and pending-bit paths.
  logic [RECORDS-1:0] pending;
  logic [RECORDS-1:0] selected;
  logic [RECORDS-1:0] eligible;
  pick_t lowest;
  pick_t highest;
  logic [1:0] select_valid;
  logic [1:0][REC_W-1:0] select_record;
  logic [1:0][BANK_FIELD_W-1:0] select_bank;

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      selected[i] = (select_valid[0] && select_record[0] == REC_W'(i))
                 || (select_valid[1] && select_record[1] == REC_W'(i));
      eligible[i] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (record_bank[i] == BANK_FIELD_W'(b) && cpl_ready[b]) begin
          eligible[i] = pending[i] && !selected[i];
        end
      end
    end
  end

  always_comb begin
    pick_t [2*RECORDS-1:0] low_node;
    pick_t [2*RECORDS-1:0] high_node;
    for (int i = 0; i < RECORDS; i++) begin
      low_node[RECORDS+i] = {eligible[i], REC_W'(i), record_bank[i]};
      high_node[RECORDS+i] = low_node[RECORDS+i];
    end
    for (int n = RECORDS - 1; n >= 1; n--) begin
      low_node[n] = low_node[2*n].valid ? low_node[2*n] : low_node[2*n+1];
      high_node[n] = high_node[2*n+1].valid ? high_node[2*n+1] : high_node[2*n];
    end
    low_node[0] = '0;
    high_node[0] = '0;
    lowest = low_node[1];
    highest = high_node[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= '0;
    end else begin
      select_valid[0] <= lowest.valid;
      select_valid[1] <= highest.valid && highest.bank != lowest.bank;
    end
  end

  always_ff @(posedge clk) begin
    select_record <= {highest.record, lowest.record};
    select_bank <= {highest.bank, lowest.bank};
  end

  // final check and read
  logic [1:0] take;
  logic [RECORDS-1:0] taken_select;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      take[k] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (select_bank[k] == BANK_FIELD_W'(b) && cpl_ready[b]) begin
          take[k] = select_valid[k];
        end
      end
    end
    for (int i = 0; i < RECORDS; i++) begin
      taken_select[i] = (take[0] && select_record[0] == REC_W'(i))
                     || (take[1] && select_record[1] == REC_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      for (int i = 0; i < RECORDS; i++) begin
        pending[i] <= (pending[i] && !taken_select[i])
                   || reached_zero[i]
                   || (round_select[i] && round_count == '0);
      end
    end
  end

  logic [63:0] read_data_low;
  logic [63:0] read_data_high;

  rec_sram record_copy0 (
    .clk(clk),
    .read_enable(take[0]),
    .read_addr(select_record[0]),
    .read_data(read_data_low),
    .write_enable(round_valid),
    .write_addr(round_record),
    .write_data(round_data)
  );

  rec_sram record_copy1 (
    .clk(clk),
    .read_enable(take[1]),
    .read_addr(select_record[1]),
    .read_data(read_data_high),
    .write_enable(round_valid),
    .write_addr(round_record),
    .write_data(round_data)
  );

  // delivery
  logic [1:0] deliver_valid;
  logic [1:0][REC_W-1:0] deliver_record;
  logic [NUM_BANKS-1:0] deliver_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      deliver_valid <= '0;
      cpl_valid <= '0;
    end else begin
      deliver_valid <= take;
      for (int b = 0; b < NUM_BANKS; b++) begin
        cpl_valid[b] <= (take[0] && select_bank[0] == BANK_FIELD_W'(b))
                     || (take[1] && select_bank[1] == BANK_FIELD_W'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    deliver_record <= select_record;
    for (int b = 0; b < NUM_BANKS; b++) begin
      deliver_high[b] <= take[1] && select_bank[1] == BANK_FIELD_W'(b);
    end
  end

  record_t record_low;
  record_t record_high;

  assign record_low = read_data_low;
  assign record_high = read_data_high;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      record_t delivered;
      cpl_t completion;
      delivered = deliver_high[b] ? record_high : record_low;
      completion.back_inv = delivered.back_inv;
      completion.granted = delivered.granted;
      completion.grant = delivered.grant;
      completion.agent = delivered.agent;
      completion.txn = delivered.txn;
      completion.set = delivered.set;
      completion.tag = delivered.tag;
      completion.way = delivered.way;
      cpl[b] = completion;
    end
  end

  // free list
  logic [RECORDS-1:0] free;
  logic [RECORDS-1:0] released;
  logic free_found;
  logic [REC_W-1:0] free_index;
  logic [NUM_BANKS-1:0] spare_after;
  logic [NUM_BANKS-1:0] spare_pick;
  logic give;

  always_comb begin
    logic [2*RECORDS-1:0] found;
    logic [REC_W-1:0] index [2*RECORDS];
    for (int i = 0; i < RECORDS; i++) begin
      found[RECORDS+i] = free[i];
      index[RECORDS+i] = REC_W'(i);
    end
    for (int n = RECORDS - 1; n >= 1; n--) begin
      found[n] = found[2*n] || found[2*n+1];
      index[n] = found[2*n] ? index[2*n] : index[2*n+1];
    end
    found[0] = 1'b0;
    index[0] = '0;
    free_found = found[1];
    free_index = index[1];
  end

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      released[i] = (deliver_valid[0] && deliver_record[0] == REC_W'(i))
                 || (deliver_valid[1] && deliver_record[1] == REC_W'(i));
    end
  end

  // Round robin over the banks that need a spare. A bank drops spare_need while spare_give is
  // high, so a bank is never handed two records.
  always_comb begin
    logic [NUM_BANKS-1:0] upper;
    logic [NUM_BANKS-1:0] pool;
    logic seen;
    upper = spare_need & spare_after;
    pool = upper != '0 ? upper : spare_need;
    seen = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      spare_pick[b] = pool[b] && !seen;
      seen = seen || pool[b];
    end
  end

  assign give = free_found && spare_need != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '1;
      spare_give <= '0;
      spare_after <= '1;
    end else begin
      for (int i = 0; i < RECORDS; i++) begin
        free[i] <= (free[i] && !(give && free_index == REC_W'(i))) || released[i];
      end
      spare_give <= give ? spare_pick : '0;
      if (give) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          spare_after[b] <= 1'b0;
          for (int j = 0; j < b; j++) begin
            if (spare_pick[j]) begin
              spare_after[b] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (give) begin
      spare_record <= free_index;
    end
  end

endmodule
