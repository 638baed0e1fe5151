// Integrated clock gate

module eq_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // Place the kit's gate cell by hand, because synthesis builds a plain latch
  // and an AND from the behavioural form and never merges them into one cell.
  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
