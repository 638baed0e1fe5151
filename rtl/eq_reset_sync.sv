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
  logic test_mode_n;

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
  // The bypass is built from kit cells so that the raw reset has no path
  // around the synchronizer while test_mode is 0; a synthesized mux can carry
  // it through a consensus term.
  INVx1_ASAP7_75t_R u_test_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass_early (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (stage3),
    .Y  (rst_n_early)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (stage4),
    .Y  (rst_n)
  );

endmodule
