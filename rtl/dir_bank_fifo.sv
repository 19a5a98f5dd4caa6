// Bank queue: circular buffer of 2**PTR_W entries, one clock gate per entry
module dir_bank_fifo #(
  parameter type T = logic,
  parameter int PTR_W = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic push,
  input  T push_data,
  input  logic pop,
  output logic head_valid,
  output T head_data,
  output logic [PTR_W:0] free
);

  localparam int DEPTH = 1 << PTR_W;

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  T [DEPTH-1:0] entry;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate gate (
      .clk(clk),
      .enable((push && write_ptr == PTR_W'(i)) || rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    T stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // pointers and free count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      free <= (PTR_W + 1)'(DEPTH);
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      free <= free - (PTR_W + 1)'(push) + (PTR_W + 1)'(pop);
    end
  end

  assign head_valid = free != (PTR_W + 1)'(DEPTH);
  assign head_data = entry[read_ptr];

  // overflow and underflow
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && free == '0));
      assert (!(pop && !head_valid));
    end
  end

endmodule
