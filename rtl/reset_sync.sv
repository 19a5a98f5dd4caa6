// Reset synchronizer: asserted asynchronously, released on clk, then aligned to clk
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic first_stage_n;
  logic second_stage_n;
  logic selected_n;
  logic delay_stage;
  logic aligned_stage;

  // asynchronous stages
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage_n <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  // In test mode the pin drives the aligned stages directly, so that scan controls the reset.
  assign selected_n = test_mode ? rst_n_in : second_stage_n;

  // aligned stages
  always_ff @(posedge clk) begin
    delay_stage <= ~selected_n;
    aligned_stage <= delay_stage;
  end

  assign rst = aligned_stage;

endmodule
