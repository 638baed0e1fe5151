// Control outputs after reset, in four states

`timescale 1ns/1ps

module xcheck_tb;

  parameter int RESET_CYCLES = 8;
  parameter int CHECK_CYCLES = 40;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  wire         bp_ready;
  wire         cd_ready;
  wire [255:0] dec_data;
  wire         dec_valid;
  wire         dec_first;
  wire         dec_last;
  wire [7:0]   dec_tag;
  wire [255:0] pt_out_data;
  wire         pt_out_valid;
  wire [14:0]  pt_out_tag;
  wire [31:0]  apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire [15:0]  scan_out;

  int errors = 0;
  int checks = 0;
  logic checking = 1'b0;

  // Clocks at their functional periods
  always #0.37035 clk = ~clk;
  always #5 pclk = ~pclk;

  // Every input idle
  felloe_eq dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .bp_data     ('0),
    .bp_valid    (1'b0),
    .bp_ready    (bp_ready),
    .bp_first    (1'b0),
    .bp_block    ('0),
    .pt_in_data  ('0),
    .pt_in_valid (1'b0),
    .pt_in_tag   ('0),
    .pt_out_data (pt_out_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_tag  (pt_out_tag),
    .dec_data    (dec_data),
    .dec_valid   (dec_valid),
    .dec_ready   (1'b0),
    .dec_first   (dec_first),
    .dec_last    (dec_last),
    .dec_tag     (dec_tag),
    .cd_data     ('0),
    .cd_valid    (1'b0),
    .cd_ready    (cd_ready),
    .cd_first    (1'b0),
    .cd_drop     (1'b0),
    .cd_tag      ('0),
    .apb_sel     (1'b0),
    .apb_enable  (1'b0),
    .apb_write   (1'b0),
    .apb_addr    ('0),
    .apb_wdata   ('0),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr)
  );

  // Report one unknown control output
  task automatic report(string name, string value);
    if (errors < 20)
      $display("xcheck: %s is %s at %0.3f ns", name, value, $realtime);
    errors++;
  endtask

  // Sample every control output halfway through each clock's cycle
  task automatic sample();
    checks++;
    if ($isunknown(bp_ready))
      report("bp_ready", $sformatf("%b", bp_ready));
    if ($isunknown(cd_ready))
      report("cd_ready", $sformatf("%b", cd_ready));
    if ($isunknown(dec_valid))
      report("dec_valid", $sformatf("%b", dec_valid));
    if ($isunknown(dec_first))
      report("dec_first", $sformatf("%b", dec_first));
    if ($isunknown(dec_last))
      report("dec_last", $sformatf("%b", dec_last));
    if ($isunknown(apb_ready))
      report("apb_ready", $sformatf("%b", apb_ready));
    if ($isunknown(apb_slverr))
      report("apb_slverr", $sformatf("%b", apb_slverr));
    if ($isunknown(pt_out_valid))
      report("pt_out_valid", $sformatf("%b", pt_out_valid));
    if (dec_valid === 1'b1 && $isunknown(dec_data))
      report("dec_data", $sformatf("%h", dec_data));
    if (dec_valid === 1'b1 && $isunknown(dec_tag))
      report("dec_tag", $sformatf("%h", dec_tag));
  endtask

  always @(negedge clk)
    if (checking)
      sample();

  always @(negedge pclk)
    if (checking)
      sample();

  initial begin
    // Hold both resets, then release them
    $display("xcheck: both resets held for %0d pclk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    $display("xcheck: resets released at %0.3f ns, checking for %0d pclk cycles", $realtime, CHECK_CYCLES);

    // Watch the idle block
    repeat (CHECK_CYCLES) @(negedge pclk);
    checking = 1'b0;
    $display("xcheck: %0d samples, %0d unknown values", checks, errors);
    $display("xcheck: bp_ready %b cd_ready %b dec_valid %b apb_ready %b apb_slverr %b pt_out_valid %b",
             bp_ready, cd_ready, dec_valid, apb_ready, apb_slverr, pt_out_valid);
    if (errors == 0 && checks > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
