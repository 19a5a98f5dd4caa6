// Lookup: parity check and repair of the four ways, tag compare and way choice
module dir_bank_lookup
  import dir_pkg::*;
(
  input  logic [1:0][127:0] word,
  input  logic completion,
  input  logic [WAY_W-1:0] way,
  input  logic [TAG_W-1:0] tag,
  input  logic [AGENT_W-1:0] agent,
  output entry_t [WAYS-1:0] entry,
  output logic [WAYS-1:0] repair,
  output logic [WAYS-1:0] target,
  output logic hit,
  output logic free_any,
  output logic busy_any,
  output logic [WAYS-1:0][PTRS-1:0] live,
  output logic [WAYS-1:0][PTRS-1:0] requester,
  output logic error,
  output logic [WAY_W-1:0] error_way,
  output logic [1:0] error_half
);

  entry_t [WAYS-1:0] raw;
  logic [WAYS-1:0] tag_error;
  logic [WAYS-1:0] pointer_error;
  logic [WAYS-1:0] valid;
  logic [WAYS-1:0] match;
  logic [WAYS-1:0] busy;
  logic [WAYS-1:0] first_free;
  logic [WAYS-1:0] victim;
  logic [WAYS-1:0][COUNT_W-1:0] stored_weight;
  logic [WAYS-1:0][COUNT_W-1:0] weight;

  // macro 0 holds ways 1 and 0, macro 1 ways 3 and 2
  assign raw = word;

  // per way check and repair
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign tag_error[w] = ^{raw[w].par0, raw[w][31:0]};
    assign pointer_error[w] = ^{raw[w].par1, raw[w][61:32]};

    // A bad pointer half clears pointers and count. S becomes B, and E stays E with count 0,
    // which marks an exclusive line whose owner is lost, so that no reader is granted it before
    // a broadcast round. par0 is patched for the cleared count and the S to B change, so the
    // repaired entry leaves LK with correct parity.
    always_comb begin
      entry[w] = raw[w];
      if (tag_error[w]) begin
        entry[w] = '0;
      end else if (pointer_error[w]) begin
        entry[w].ptr = '0;
        entry[w].count = '0;
        entry[w].par1 = 1'b0;
        entry[w].par0 = ^{raw[w].par0, raw[w].count, raw[w].state == ST_S};
        if (raw[w].state == ST_S) begin
          entry[w].state = ST_B;
        end
      end
    end

    assign repair[w] = tag_error[w] | pointer_error[w];
    assign valid[w] = entry[w].state != ST_I;
    assign match[w] = valid[w] && raw[w].tag == tag;
    assign busy[w] = valid[w] && entry[w].busy;
    // The victim weight is taken from the raw entry, and the late pointer-half check only ORs into
    // it, which keeps the victim choice within LK. A repaired way weighs as a broadcast line, and a
    // way with a tag-half error is free, so its weight is never used.
    assign stored_weight[w] = raw[w].state == ST_B || raw[w].state == ST_E && raw[w].count == '0 ? '1 : raw[w].count;
    assign weight[w] = stored_weight[w] | {COUNT_W{pointer_error[w]}};

    for (genvar i = 0; i < PTRS; i++) begin : g_ptr
      assign live[w][i] = entry[w].count > COUNT_W'(i);
      assign requester[w][i] = live[w][i] && raw[w].ptr[i] == agent;
    end
  end

  // lowest free way
  always_comb begin
    first_free = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!valid[w]) begin
        first_free = '0;
        first_free[w] = 1'b1;
      end
    end
  end

  // victim: fewest targets, ties to the lowest way
  always_comb begin
    victim = '1;
    for (int w = 0; w < WAYS; w++) begin
      for (int u = 0; u < WAYS; u++) begin
        if (u < w && weight[u] <= weight[w]) begin
          victim[w] = 1'b0;
        end
        if (u > w && weight[u] < weight[w]) begin
          victim[w] = 1'b0;
        end
      end
    end
  end

  assign free_any = !(&valid);
  assign busy_any = |busy;

  // way of the op
  always_comb begin
    if (completion) begin
      hit = match[way];
      target = '0;
      target[way] = 1'b1;
    end else begin
      hit = |match;
      if (hit) begin
        target = match;
      end else if (free_any) begin
        target = first_free;
      end else begin
        target = victim;
      end
    end
  end

  // first parity error
  always_comb begin
    error_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (repair[w]) begin
        error_way = WAY_W'(w);
      end
    end
  end

  assign error = |repair;
  assign error_half = {pointer_error[error_way], tag_error[error_way]};

endmodule
