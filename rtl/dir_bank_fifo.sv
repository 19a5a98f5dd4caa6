// Bank queue: circular buffer of 2**PTR_W entries, one clock gate per entry. It takes up to two
// entries a cycle, push_data[0] ahead of push_data[1], and push[1] only with push[0].
module dir_bank_fifo #(
  parameter type T = logic,
  parameter int PTR_W = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [1:0] push,
  input  T [1:0] push_data,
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
    logic first_here;
    logic second_here;
    logic entry_clk;

    assign first_here = push[0] && write_ptr == PTR_W'(i);
    assign second_here = push[1] && write_ptr + 1'b1 == PTR_W'(i);

    clock_gate gate (
      .clk(clk),
      .enable(first_here || second_here || rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    T stored;

    always_ff @(posedge entry_clk) begin
      stored <= first_here ? push_data[0] : push_data[1];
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
      write_ptr <= write_ptr + PTR_W'(push[0]) + PTR_W'(push[1]);
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      free <= free - (PTR_W + 1)'(push[0]) - (PTR_W + 1)'(push[1]) + (PTR_W + 1)'(pop);
    end
  end

  assign head_valid = free != (PTR_W + 1)'(DEPTH);
  assign head_data = entry[read_ptr];

  // overflow and underflow
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push[0] && free == '0));
      assert (!(push[1] && free < (PTR_W + 1)'(2)));
      assert (!(push[1] && !push[0]));
      assert (!(pop && !head_valid));
    end
  end

endmodule
