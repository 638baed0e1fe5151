// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count from the chain list, window of compared bits and a bound on the run
  parameter int CHAINS = 16;
  parameter int WINDOW = 48;
  parameter int MAX_CYCLES = 100000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int parity [CHAINS];
  int matched [CHAINS];
  int first_error [CHAINS];
  int longest = 0;

  // Both clocks at 10 ns
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // Every input but the clocks and scan held idle
  felloe_eq dut (
    .clk        (clk),
    .pclk       (pclk),
    .rst_n      (1'b1),
    .presetn    (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bp_valid   (1'b0),
    .bp_first   (1'b0),
    .bp_block   ('0),
    .bp_data    ('0),
    .bp_ready   (),
    .cd_valid   (1'b0),
    .cd_first   (1'b0),
    .cd_drop    (1'b0),
    .cd_tag     ('0),
    .cd_data    ('0),
    .cd_ready   (),
    .dec_ready  (1'b0),
    .dec_valid  (),
    .dec_first  (),
    .dec_last   (),
    .dec_tag    (),
    .dec_data   (),
    .pt_in_valid(1'b0),
    .pt_in_tag  ('0),
    .pt_in_data ('0),
    .pt_out_valid(),
    .pt_out_tag (),
    .pt_out_data(),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_addr   ('0),
    .apb_wdata  ('0),
    .apb_rdata  (),
    .apb_ready  (),
    .apb_slverr ()
  );

  // Marker first, then 0011 repeated
  localparam logic [7:0] MARKER = 8'b1110_1000;

  function automatic logic stream(int position);
    if (position < 8)
      return MARKER[7 - position];
    return ((position - 8) % 4) >= 2;
  endfunction

  initial begin
    string chain_file;
    int file;
    int chain;
    int count;
    int fails;
    int position;

    // Read the length and parity of each chain
    fails = 0;
    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "SCAN FAIL no +chains=FILE");
    file = $fopen(chain_file, "r");
    if (file == 0)
      $fatal(1, "SCAN FAIL cannot open %s", chain_file);
    for (chain = 0; chain < CHAINS; chain++) begin
      count = $fscanf(file, "%d %d\n", length[chain], parity[chain]);
      if (count != 2)
        $fatal(1, "SCAN FAIL %s holds fewer than %0d chains", chain_file, CHAINS);
      if (length[chain] > longest)
        longest = length[chain];
      matched[chain] = 0;
      first_error[chain] = -1;
    end
    $fclose(file);
    if (longest + WINDOW > MAX_CYCLES)
      $fatal(1, "SCAN FAIL longest chain %0d over the cycle limit", longest);
    $display("scan: shifting %0d chains, longest %0d, for %0d cycles", CHAINS, longest, longest + WINDOW);

    // Shift, one bit a cycle, and compare once the first bit is due
    for (int cycle = 0; cycle < longest + WINDOW; cycle++) begin
      for (chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream(cycle);
      @(posedge clk);
      #5;
      for (chain = 0; chain < CHAINS; chain++) begin
        position = cycle + 1 - length[chain];
        if (position >= 0 && position < WINDOW) begin
          if (scan_out[chain] === (stream(position) ^ parity[chain][0]))
            matched[chain]++;
          else if (first_error[chain] < 0)
            first_error[chain] = cycle + 1;
        end
      end
      if ((cycle + 1) % 500 == 0)
        $display("scan: %0d cycles shifted", cycle + 1);
    end

    // Report each chain
    for (chain = 0; chain < CHAINS; chain++) begin
      if (matched[chain] == WINDOW) begin
        $display("scan: chain %0d length %0d parity %0d PASS", chain, length[chain], parity[chain]);
      end else begin
        $display("scan: chain %0d length %0d parity %0d FAIL %0d of %0d bits, first wrong after edge %0d",
                 chain, length[chain], parity[chain], matched[chain], WINDOW, first_error[chain]);
        fails++;
      end
    end
    if (fails == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d chains", fails);
    $finish;
  end

endmodule
