// Reset synchronizer

module eq_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n,
  output logic rst_n_early
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  // clear the first two stages asynchronously
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // carry the reset on as a synchronous signal
  always_ff @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3;
  end

  // let scan drive the reset directly
  assign rst_n_early = test_mode ? rst_in_n : stage3;
  assign rst_n       = test_mode ? rst_in_n : stage4;

endmodule
