// Felloe-EQ top-level testbench

`timescale 1ns / 1ps

module felloe_eq_tb;

  localparam int LANES = 12;
  localparam int BP_BEATS = 10 * LANES;
  localparam int CD_BEATS = 6 * LANES;
  localparam int CELLS = 256;
  localparam int MAX_BP = 32;
  localparam int MAX_CD = 32;
  localparam int MAX_OUT = 32;
  localparam int MAX_APB = 320;
  localparam int MAX_RST = 8;
  localparam int MAX_WIN = 32;
  localparam int MAX_ORD = 256;
  localparam int ITEM_BP = 8;
  localparam int ITEM_CD = 11;
  localparam int ITEM_OUT = 4;
  localparam int ITEM_APB = 16;
  localparam int ITEM_RST = 8;
  localparam int ITEM_WIN = 4;
  localparam int ITEM_ORD = 4;
  localparam int MAX_REPORTS = 20;

  // gate kinds
  localparam int G_NONE = 0;
  localparam int G_BPF = 1;
  localparam int G_BPL = 2;
  localparam int G_DECF = 3;
  localparam int G_DECL = 4;
  localparam int G_CDF = 5;
  localparam int G_CDL = 6;
  localparam int G_APBS = 7;
  localparam int G_APB = 8;
  localparam int G_RSTA = 9;
  localparam int G_RSTR = 10;
  localparam int G_APBUP = 11;
  localparam int G_LEN = 12;
  localparam int G_DECN = 13;
  localparam int G_DECR = 14;

  // The equalizer can start a section once the previous output has sent beat READ_BEAT.
  localparam int READ_BEAT = CELLS - 16;

  // ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [127:0] bp_data = '0;
  logic         bp_valid = 1'b0;
  logic         bp_ready;
  logic         bp_first = 1'b0;
  logic [7:0]   bp_block = '0;
  logic [255:0] pt_in_data = '0;
  logic         pt_in_valid = 1'b0;
  logic [14:0]  pt_in_tag = '0;
  logic [255:0] pt_out_data;
  logic         pt_out_valid;
  logic [14:0]  pt_out_tag;
  logic [255:0] dec_data;
  logic         dec_valid;
  logic         dec_ready = 1'b0;
  logic         dec_first;
  logic         dec_last;
  logic [7:0]   dec_tag;
  logic [127:0] cd_data = '0;
  logic         cd_valid = 1'b0;
  logic         cd_ready;
  logic         cd_first = 1'b0;
  logic         cd_drop = 1'b0;
  logic [7:0]   cd_tag = '0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  felloe_eq dut (.*);

  // vectors
  logic [31:0]  hdr  [0:15];
  logic [31:0]  bpi  [0:MAX_BP*ITEM_BP-1];
  logic [127:0] bpd  [0:MAX_BP*BP_BEATS-1];
  logic [31:0]  cdi  [0:MAX_CD*ITEM_CD-1];
  logic [127:0] cdd  [0:MAX_CD*CD_BEATS-1];
  logic [31:0]  outi [0:MAX_OUT*ITEM_OUT-1];
  logic [167:0] decd [0:MAX_OUT*CELLS-1];
  logic [31:0]  apbi [0:MAX_APB*ITEM_APB-1];
  logic [31:0]  rsti [0:MAX_RST*ITEM_RST-1];
  logic [31:0]  wini [0:MAX_WIN*ITEM_WIN-1];
  logic [31:0]  ordi [0:MAX_ORD*ITEM_ORD-1];

  int n_bp, n_cd, n_apb, n_out, n_rst, n_win, n_ord;
  int dec_pct, dec_every, bp_bubble, cd_bubble, latency_limit;
  longint watchdog;
  bit workload_figures;
  string test = "workload";
  string tests [$];
  int seed = 1;
  real period_ns = 0.7407;
  real half_clk;

  // event times in clk cycles, -1 until seen
  longint t_bpf  [0:MAX_BP-1];
  longint t_bpl  [0:MAX_BP-1];
  longint t_decf [0:MAX_OUT-1];
  longint t_decl [0:MAX_OUT-1];
  longint t_decr [0:MAX_OUT-1];
  longint t_cdf  [0:MAX_CD-1];
  longint t_cdl  [0:MAX_CD-1];
  longint t_apbs [0:MAX_APB-1];
  longint t_apb  [0:MAX_APB-1];
  longint t_rsta [0:MAX_RST-1];
  longint t_rstr [0:MAX_RST-1];
  longint p_rstr [0:MAX_RST-1];

  longint cycle = 0;
  longint pcycle = 0;
  bit running = 1'b0;
  bit test_over = 1'b0;
  longint test_start = 0;
  int errors = 0;
  string first_error = "";

  // verdicts of the finished tests
  int failed_tests = 0;
  int total_errors = 0;
  string failed_names = "";
  string failed_first = "";

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pcycle <= pcycle + 1;

  // failure reporting
  task automatic fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("[%0d] MISMATCH %s: %s", cycle, test, message);
    if (first_error == "")
      first_error = message;
  endtask

  // A run may list several tests, and it passes only if every one of them passes.
  task automatic finish_test();
    if (errors == 0) begin
      $display("test %s passed", test);
    end else begin
      $display("test %s failed with %0d errors, first: %s", test, errors, first_error);
      if (failed_tests == 0)
        failed_first = first_error;
      failed_names = failed_tests == 0 ? test : {failed_names, ",", test};
      failed_tests++;
      total_errors += errors;
    end
    running = 1'b0;
    test_over = 1'b1;
  endtask

  task automatic finish_run();
    if (failed_tests == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors in run %s, first: %s", total_errors, failed_names, failed_first);
      $error("bench failed");
      $finish;
    end
  endtask

  // split the test list at commas
  task automatic parse_tests(string list);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > from)
          tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endtask

  task automatic abort_run(string message);
    $display("BENCH FAIL %s in run %s", message, test);
    $fatal(1, "bench aborted");
  endtask

  // gates
  function automatic longint event_time(int kind, int index);
    case (kind)
      G_BPF:  return index < MAX_BP  ? t_bpf[index]  : -1;
      G_BPL:  return index < MAX_BP  ? t_bpl[index]  : -1;
      G_DECF: return index < MAX_OUT ? t_decf[index] : -1;
      G_DECL: return index < MAX_OUT ? t_decl[index] : -1;
      G_DECR: return index < MAX_OUT ? t_decr[index] : -1;
      G_CDF:  return index < MAX_CD  ? t_cdf[index]  : -1;
      G_CDL:  return index < MAX_CD  ? t_cdl[index]  : -1;
      G_APBS: return index < MAX_APB ? t_apbs[index] : -1;
      G_APB:  return index < MAX_APB ? t_apb[index]  : -1;
      G_RSTA: return index < MAX_RST ? t_rsta[index] : -1;
      G_RSTR: return index < MAX_RST ? t_rstr[index] : -1;
      default: return -1;
    endcase
  endfunction

  function automatic string event_name(logic [31:0] word);
    int index;
    index = int'(word[23:0]);
    case (int'(word[31:24]))
      G_BPF:  return $sformatf("first beat of section %0d", index);
      G_BPL:  return $sformatf("last beat of section %0d", index);
      G_DECF: return $sformatf("first beat of output %0d", index);
      G_DECL: return $sformatf("last beat of output %0d", index);
      G_DECR: return $sformatf("beat %0d of output %0d", READ_BEAT, index);
      G_CDF:  return $sformatf("first beat of corrected %0d", index);
      G_CDL:  return $sformatf("last beat of corrected %0d", index);
      G_APBS: return $sformatf("start of APB op %0d", index);
      G_APB:  return $sformatf("end of APB op %0d", index);
      G_RSTA: return $sformatf("assertion of reset %0d", index);
      G_RSTR: return $sformatf("release of reset %0d", index);
      default: return $sformatf("event %08h", word);
    endcase
  endfunction

  function automatic bit gate_open(logic [31:0] word, logic [31:0] delay, longint now);
    int kind;
    int index;
    longint seen;
    kind = int'(word[31:24]);
    index = int'(word[23:0]);
    if (kind == G_NONE)
      return 1'b1;
    if (kind == G_APBUP)
      return index < MAX_RST && p_rstr[index] >= 0 && pcycle >= p_rstr[index] + 3 + longint'(delay);
    seen = event_time(kind, index);
    if (seen < 0)
      return 1'b0;
    return now >= seen + 1 + longint'(delay);
  endfunction

  // vector loading
  task automatic load(string kind, output bit found);
    string path;
    int handle;
    path = $sformatf("tests/cases/%s.%s.hex", test, kind);
    handle = $fopen(path, "r");
    found = handle != 0;
    if (handle != 0)
      $fclose(handle);
    if (!found)
      return;
    case (kind)
      "hdr": $readmemh(path, hdr);
      "bpi": $readmemh(path, bpi);
      "bpd": $readmemh(path, bpd);
      "cdi": $readmemh(path, cdi);
      "cdd": $readmemh(path, cdd);
      "out": $readmemh(path, outi);
      "dec": $readmemh(path, decd);
      "apb": $readmemh(path, apbi);
      "rst": $readmemh(path, rsti);
      "win": $readmemh(path, wini);
      "ord": $readmemh(path, ordi);
      default: found = 1'b0;
    endcase
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_clk = period_ns / 2.0;
    forever #(half_clk) clk = ~clk;
  end

  initial begin
    #1.234;
    forever #5 pclk = ~pclk;
  end

  // bit-plane source state
  int bp_idx = 0;
  bit bp_active = 1'b0;
  int bp_beat = 0;
  bit bp_holding = 1'b0;
  bit bp_abort = 1'b0;

  // corrected-data source state
  int cd_idx = 0;
  bit cd_active = 1'b0;
  int cd_beat = 0;
  bit cd_holding = 1'b0;
  bit cd_abort = 1'b0;
  bit cd_forced = 1'b0;
  int cd_stall = 0;

  // paired starts
  bit pair_pending = 1'b0;
  longint pair_bp_at = 0;

  // decision checker state
  int out_idx = 0;
  int out_beat = 0;
  bit dec_abort = 1'b0;
  longint first_beat_at = -1;
  longint last_beat_at = -1;
  longint beats_seen = 0;
  longint ready_low_at = -1;
  int latency_max = -1;
  int latency_count = 0;

  // end of the test
  longint done_at = -1;

  // dec_ready windows
  int win_idx = 0;
  bit win_active = 1'b0;
  longint win_start = 0;

  // resets
  int rst_idx = 0;
  bit rst_active = 1'b0;
  bit prst_active = 1'b0;
  int core_epoch = 0;
  int apb_epoch = 0;
  longint core_up_at = 0;

  // edges at which the logic of each domain is in reset
  longint core_held_from = 0;
  longint core_held_to = 64'h7fff_ffff_ffff_ffff;
  longint apb_held_from = 0;
  longint apb_held_to = 64'h7fff_ffff_ffff_ffff;

  // APB master state
  int apb_idx = 0;
  int apb_state = 0;
  int apb_wait = 0;
  int apb_tries = 0;
  bit apb_abort = 1'b0;
  longint apb_up_at = -1;
  longint apb_abort_at = 0;
  int alt_choice [0:7];
  int ctx_block = 0;

  // pass-through history
  logic [255:0] pt_data_q [0:1];
  logic         pt_valid_q [0:1];
  logic [14:0]  pt_tag_q [0:1];

  function automatic int bp_field(int item, int field);
    return int'(bpi[item * ITEM_BP + field]);
  endfunction

  function automatic int cd_field(int item, int field);
    return int'(cdi[item * ITEM_CD + field]);
  endfunction

  function automatic int apb_field(int item, int field);
    return int'(apbi[item * ITEM_APB + field]);
  endfunction

  // update passes of the block before a section or a context read, in runs that freeze some
  function automatic string passes_note(logic [31:0] word, int block);
    if (word[23:8] == '0)
      return "";
    return $sformatf("; earlier update passes of block %0d: %0d written back, %0d frozen (FREEZE)",
                     block, word[23:16], word[15:8]);
  endfunction

  // CTRL bits that read back wrong
  function automatic string ctrl_note(logic [31:0] got, logic [31:0] expected);
    string note;
    note = "";
    if (got[0] !== expected[0])
      note = {note, $sformatf("; CTRL.LOSSLESS reads %b, expected %b", got[0], expected[0])};
    if (got[1] !== expected[1])
      note = {note, $sformatf("; CTRL.FREEZE reads %b, expected %b", got[1], expected[1])};
    if (got[31:2] !== '0)
      note = {note, "; CTRL bits 31:2 are not 0"};
    return note;
  endfunction

  // STATUS bits that read back wrong, among those the vectors fix
  function automatic string status_note(logic [31:0] got, logic [31:0] expected, logic [31:0] mask);
    string note;
    note = "";
    if (mask[0] && got[0] !== expected[0])
      note = {note, $sformatf("; STATUS.CORE_READY reads %b, expected %b", got[0], expected[0])};
    if (mask[1] && got[1] !== expected[1])
      note = {note, $sformatf("; STATUS.UPDATES_PENDING reads %b, expected %b", got[1], expected[1])};
    if ((got[31:2] & mask[31:2]) !== '0)
      note = {note, "; STATUS bits 31:2 are not 0"};
    return note;
  endfunction

  function automatic bit bp_gates(int item, longint now);
    return gate_open(bpi[item * ITEM_BP + 2], bpi[item * ITEM_BP + 3], now) &&
           gate_open(bpi[item * ITEM_BP + 4], bpi[item * ITEM_BP + 5], now);
  endfunction

  function automatic bit cd_gates(int item, longint now);
    return gate_open(cdi[item * ITEM_CD + 3], cdi[item * ITEM_CD + 4], now) &&
           gate_open(cdi[item * ITEM_CD + 5], cdi[item * ITEM_CD + 6], now);
  endfunction

  // cycles to hold cd_valid low before a beat: a first beat, a beat step, a length and its growth
  function automatic int cd_stall_before(int item, int beat);
    logic [31:0] pattern;
    int first;
    int step;
    pattern = cdi[item * ITEM_CD + 10];
    first = int'(pattern[31:24]);
    step = int'(pattern[23:16]);
    if (first == 0 || step == 0 || beat < first || (beat - first) % step != 0)
      return 0;
    return int'(pattern[15:8]) + int'(pattern[7:0]) * ((beat - first) / step);
  endfunction

  function automatic bit apb_gates(int item, longint now);
    return gate_open(apbi[item * ITEM_APB + 8], apbi[item * ITEM_APB + 9], now) &&
           gate_open(apbi[item * ITEM_APB + 10], apbi[item * ITEM_APB + 11], now);
  endfunction

  // the seed moves a reset by up to its jitter in cycles
  function automatic bit rst_gates(int item, longint now);
    logic [31:0] jitter;
    jitter = rsti[item * ITEM_RST + 7] == 0 ? 32'd0 : 32'(seed) % rsti[item * ITEM_RST + 7];
    return gate_open(rsti[item * ITEM_RST + 1], rsti[item * ITEM_RST + 2] + jitter, now) &&
           gate_open(rsti[item * ITEM_RST + 3], rsti[item * ITEM_RST + 4], now);
  endfunction

  // return every source, checker and event time to its state before a test
  task automatic clear_test();
    for (int i = 0; i < MAX_BP; i++) begin
      t_bpf[i] = -1;
      t_bpl[i] = -1;
    end
    for (int i = 0; i < MAX_OUT; i++) begin
      t_decf[i] = -1;
      t_decl[i] = -1;
      t_decr[i] = -1;
    end
    for (int i = 0; i < MAX_CD; i++) begin
      t_cdf[i] = -1;
      t_cdl[i] = -1;
    end
    for (int i = 0; i < MAX_APB; i++) begin
      t_apbs[i] = -1;
      t_apb[i] = -1;
    end
    for (int i = 0; i < MAX_RST; i++) begin
      t_rsta[i] = -1;
      t_rstr[i] = -1;
      p_rstr[i] = -1;
    end
    for (int i = 0; i < 8; i++)
      alt_choice[i] = -1;
    errors = 0;
    first_error = "";
    test_over = 1'b0;
    bp_idx = 0;
    bp_active = 1'b0;
    bp_beat = 0;
    bp_holding = 1'b0;
    bp_abort = 1'b0;
    cd_idx = 0;
    cd_active = 1'b0;
    cd_beat = 0;
    cd_holding = 1'b0;
    cd_abort = 1'b0;
    cd_forced = 1'b0;
    cd_stall = 0;
    pair_pending = 1'b0;
    pair_bp_at = 0;
    out_idx = 0;
    out_beat = 0;
    dec_abort = 1'b0;
    first_beat_at = -1;
    last_beat_at = -1;
    beats_seen = 0;
    ready_low_at = -1;
    latency_max = -1;
    latency_count = 0;
    win_idx = 0;
    win_active = 1'b0;
    win_start = 0;
    rst_idx = 0;
    rst_active = 1'b0;
    prst_active = 1'b0;
    core_epoch = 0;
    apb_epoch = 0;
    core_up_at = 0;
    core_held_from = 0;
    core_held_to = 64'h7fff_ffff_ffff_ffff;
    apb_held_from = 0;
    apb_held_to = 64'h7fff_ffff_ffff_ffff;
    apb_idx = 0;
    apb_state = 0;
    apb_wait = 0;
    apb_tries = 0;
    apb_abort = 1'b0;
    apb_up_at = -1;
    apb_abort_at = 0;
    ctx_block = 0;
    done_at = -1;
  endtask

  // start-up
  initial begin
    bit found;
    string kinds [11];
    string list;
    kinds = '{"hdr", "bpi", "bpd", "cdi", "cdd", "out", "dec", "apb", "rst", "win", "ord"};
    list = test;
    void'($value$plusargs("test=%s", list));
    void'($value$plusargs("seed=%d", seed));
    parse_tests(list);
    if (tests.size() == 0)
      abort_run("no test named in +test");

    foreach (tests[t]) begin
      test = tests[t];

      // stop the sources and reset both domains between tests
      if (t > 0) begin
        @(negedge clk);
        bp_valid = 1'b0;
        bp_first = 1'b0;
        cd_valid = 1'b0;
        cd_first = 1'b0;
        cd_drop = 1'b0;
        dec_ready = 1'b0;
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        rst_n = 1'b0;
        presetn = 1'b0;
      end
      clear_test();
      void'($urandom(seed));

      // load the test's vectors
      foreach (kinds[i]) begin
        load(kinds[i], found);
        if (!found)
          abort_run($sformatf("missing vectors tests/cases/%s.%s.hex", test, kinds[i]));
      end
      n_bp = int'(hdr[0]);
      n_cd = int'(hdr[1]);
      n_apb = int'(hdr[2]);
      n_out = int'(hdr[3]);
      n_rst = int'(hdr[4]);
      n_win = int'(hdr[5]);
      dec_pct = int'(hdr[6]);
      bp_bubble = int'(hdr[7]);
      cd_bubble = int'(hdr[8]);
      watchdog = longint'(hdr[9]);
      workload_figures = hdr[10][0];
      latency_limit = int'(hdr[11]);
      dec_every = int'(hdr[12]);
      n_ord = int'(hdr[13]);
      if (n_bp > MAX_BP || n_cd > MAX_CD || n_apb > MAX_APB || n_out > MAX_OUT || n_rst > MAX_RST || n_win > MAX_WIN ||
          n_ord > MAX_ORD)
        abort_run("vector tables exceed the bench limits");
      $display("run %s: %0d sections, %0d outputs, %0d corrected, %0d APB, %0d resets, period %0.4f ns",
               test, n_bp, n_out, n_cd, n_apb, n_rst, period_ns);

      // hold both resets, then release them between edges
      // After the first test the APB reset must span several pclk cycles, so it is held longer.
      test_start = cycle;
      repeat (t == 0 ? 20 : 200) @(posedge clk);
      @(negedge pclk);
      presetn = 1'b1;
      apb_up_at = pcycle + 4;
      apb_held_to = pcycle + 4;
      @(negedge clk);
      rst_n = 1'b1;
      core_up_at = cycle + 4;
      core_held_to = cycle + 4;
      running = 1'b1;
      $display("[%0d] resets released", cycle);
      wait (test_over);
    end
    finish_run();
  end

  // watchdog
  always @(posedge clk) begin
    if (running && cycle - test_start > watchdog)
      abort_run($sformatf("watchdog at cycle %0d (section %0d, output %0d, corrected %0d, APB %0d)",
                          cycle, bp_idx, out_idx, cd_idx, apb_idx));
  end

  // core reset pin
  task automatic drive_rst_n(logic level, int before_ps);
    fork
      begin
        #(half_clk - before_ps / 1000.0);
        rst_n = level;
      end
    join_none
  endtask

  task automatic drive_presetn(logic level, int before_ps);
    fork
      begin
        #(5.0 - before_ps / 1000.0);
        presetn = level;
      end
    join_none
  endtask

  // clk domain sources and checks
  always @(negedge clk) begin
    if (running)
      clk_step();
  end

  task automatic clk_step();
    longint now;
    now = cycle + 1;

    // core reset items
    if (rst_idx < n_rst && int'(rsti[rst_idx * ITEM_RST]) == 1) begin
      if (!rst_active && rst_gates(rst_idx, now)) begin
        drive_rst_n(1'b0, int'(rsti[rst_idx * ITEM_RST + 6]));
        t_rsta[rst_idx] = now;
        core_held_from = now + 2;
        core_held_to = 64'h7fff_ffff_ffff_ffff;
        rst_active = 1'b1;
        core_epoch++;
        bp_abort = 1'b1;
        cd_abort = 1'b1;
        dec_abort = 1'b1;
        $display("[%0d] core reset %0d asserted", now, rst_idx);
      end else if (rst_active && now >= t_rsta[rst_idx] + longint'(rsti[rst_idx * ITEM_RST + 5])) begin
        drive_rst_n(1'b1, int'(rsti[rst_idx * ITEM_RST + 6]));
        t_rstr[rst_idx] = now;
        core_up_at = now + 4;
        core_held_to = now + 3;
        rst_active = 1'b0;
        $display("[%0d] core reset %0d released", now, rst_idx);
        rst_idx++;
      end
    end

    // give up what the reset took
    if (bp_abort && rst_active && now >= t_rsta[rst_idx] + 3) begin
      if (bp_active && bp_field(bp_idx, 1) < core_epoch) begin
        $display("[%0d] section %0d cut by the reset after %0d beats", now, bp_idx, bp_beat);
        bp_active = 1'b0;
        bp_holding = 1'b0;
        bp_idx++;
      end
      while (bp_idx < n_bp && bp_field(bp_idx, 1) < core_epoch)
        bp_idx++;
      bp_abort = 1'b0;
    end
    if (cd_abort && rst_active && now >= t_rsta[rst_idx] + 3) begin
      if (cd_active) begin
        cd_active = 1'b0;
        cd_holding = 1'b0;
        cd_idx++;
      end
      while (cd_idx < n_cd && cd_field(cd_idx, 2) < core_epoch)
        cd_idx++;
      cd_abort = 1'b0;
    end
    if (dec_abort && rst_active && now >= t_rsta[rst_idx] + 3) begin
      if (out_beat != 0) begin
        if (!outi[out_idx * ITEM_OUT + 2][0])
          fail($sformatf("output %0d was cut by the reset after %0d beats", out_idx, out_beat));
        $display("[%0d] output %0d cut by the reset after %0d beats", now, out_idx, out_beat);
        out_idx++;
        out_beat = 0;
      end
      while (out_idx < n_out && int'(outi[out_idx * ITEM_OUT + 1]) < core_epoch) begin
        if (!outi[out_idx * ITEM_OUT + 2][0])
          fail($sformatf("output %0d (tag %0d) never came before the reset", out_idx, outi[out_idx * ITEM_OUT]));
        out_idx++;
      end
      dec_abort = 1'b0;
    end

    drive_windows(now);
    drive_pairs(now);
    drive_bp(now);
    drive_cd(now);

    // Check the handshakes at every edge from the third after rst_n falls to the fourth after it rises.
    // The edge at which the logic enters reset is the one a handshake register alone still lets through.
    if (now >= core_held_from && now <= core_held_to) begin
      if (bp_ready !== 1'b0)
        fail($sformatf("bp_ready is high at edge %0d, inside the core reset from edge %0d%s", now, core_held_from,
                       bp_valid ? string'(" with bp_valid high") : string'("")));
      if (cd_ready !== 1'b0)
        fail($sformatf("cd_ready is high at edge %0d, inside the core reset from edge %0d%s", now, core_held_from,
                       cd_valid ? string'(" with cd_valid high") : string'("")));
      if (dec_valid !== 1'b0)
        fail($sformatf("dec_valid is high at edge %0d, inside the core reset from edge %0d", now, core_held_from));
    end

    check_dec(now);
    check_passthru();
    check_done(now);
  endtask

  // a window may start once an output section has sent a number of beats
  function automatic bit window_starts(logic [31:0] word, logic [31:0] count, longint now);
    int index;
    if (int'(word[31:24]) != G_DECN)
      return gate_open(word, count, now);
    index = int'(word[23:0]);
    return out_idx > index || (out_idx == index && out_beat >= int'(count));
  endfunction

  task automatic drive_windows(longint now);
    if (!win_active && win_idx < n_win && window_starts(wini[win_idx * ITEM_WIN], wini[win_idx * ITEM_WIN + 1], now)) begin
      win_active = 1'b1;
      win_start = now;
      $display("[%0d] dec_ready held low (window %0d)", now, win_idx);
    end
    if (win_active) begin
      if (int'(wini[win_idx * ITEM_WIN + 2][31:24]) == G_LEN ? now >= win_start + longint'(wini[win_idx * ITEM_WIN + 3])
          : gate_open(wini[win_idx * ITEM_WIN + 2], wini[win_idx * ITEM_WIN + 3], now)) begin
        win_active = 1'b0;
        $display("[%0d] dec_ready window %0d ends", now, win_idx);
        win_idx++;
      end
    end
  endtask

  // start a cd_first and a first bit-plane beat at a fixed distance
  task automatic drive_pairs(longint now);
    int partner;
    int offset;
    if (pair_pending) begin
      if (now >= pair_bp_at) begin
        bp_active = 1'b1;
        bp_beat = 0;
        bp_holding = 1'b0;
        pair_pending = 1'b0;
      end
      return;
    end
    if (bp_active || bp_abort || bp_idx >= n_bp || bp_field(bp_idx, 6) == 0)
      return;
    partner = bp_field(bp_idx, 6) - 1;
    offset = bp_field(bp_idx, 7);
    if (cd_active || cd_idx != partner || !bp_gates(bp_idx, now) || !cd_gates(partner, now))
      return;
    if (bp_ready !== 1'b1 || cd_ready !== 1'b1)
      return;
    cd_active = 1'b1;
    cd_beat = 0;
    cd_holding = 1'b0;
    cd_forced = 1'b1;
    cd_stall = 0;
    if (offset == 0) begin
      bp_active = 1'b1;
      bp_beat = 0;
      bp_holding = 1'b0;
    end else begin
      pair_pending = 1'b1;
      pair_bp_at = now + offset;
    end
    $display("[%0d] corrected %0d and section %0d start %0d cycles apart", now, partner, bp_idx, offset);
  endtask

  task automatic drive_bp(longint now);
    int base;
    // A section of the new epoch may be offered before the old one is given up.
    if (!bp_active && !pair_pending) begin
      while (bp_idx < n_bp && bp_field(bp_idx, 1) < core_epoch)
        bp_idx++;
      if (bp_idx < n_bp && bp_field(bp_idx, 6) == 0 && bp_field(bp_idx, 1) == core_epoch && bp_gates(bp_idx, now)) begin
        bp_active = 1'b1;
        bp_beat = 0;
        bp_holding = 1'b0;
      end
    end
    if (!bp_active) begin
      bp_valid = 1'b0;
      bp_first = 1'b0;
      bp_data = {4{$urandom}};
      bp_block = 8'($urandom);
      return;
    end
    base = bp_idx * BP_BEATS;

    // offer the next beat, with random bubbles after the first
    if (!bp_holding) begin
      if (bp_beat == 0 || $urandom_range(99) >= bp_bubble) begin
        bp_valid = 1'b1;
        bp_data = bpd[base + bp_beat];
        bp_first = bp_beat == 0;
        bp_block = bp_beat == 0 ? 8'(bp_field(bp_idx, 0)) : 8'($urandom);
        bp_holding = 1'b1;
      end else begin
        bp_valid = 1'b0;
        bp_first = 1'b0;
        bp_data = {4{$urandom}};
      end
    end
    if (bp_ready === 1'bx)
      fail("bp_ready is unknown");
    if (bp_holding && bp_ready === 1'b1) begin
      if (bp_beat == 0) begin
        t_bpf[bp_idx] = now;
        $display("[%0d] section %0d (block %0d) first beat accepted", now, bp_idx, bp_field(bp_idx, 0));
      end
      if (bp_beat == BP_BEATS - 1) begin
        t_bpl[bp_idx] = now;
        bp_active = 1'b0;
        bp_idx++;
      end
      bp_beat++;
      bp_holding = 1'b0;
    end
  endtask

  task automatic drive_cd(longint now);
    int base;
    bit drop;
    if (!cd_active && !cd_abort) begin
      while (cd_idx < n_cd && cd_field(cd_idx, 2) < core_epoch)
        cd_idx++;
      if (cd_idx < n_cd && (cd_field(cd_idx, 1) & 2) == 0 && cd_field(cd_idx, 2) == core_epoch && cd_gates(cd_idx, now)) begin
        cd_active = 1'b1;
        cd_beat = 0;
        cd_holding = 1'b0;
        cd_forced = 1'b0;
        cd_stall = 0;
      end
    end
    if (!cd_active) begin
      cd_valid = 1'b0;
      cd_first = 1'b0;
      cd_drop = 1'b0;
      cd_data = {4{$urandom}};
      cd_tag = 8'($urandom);
      return;
    end
    drop = (cd_field(cd_idx, 1) & 1) != 0;
    base = cd_field(cd_idx, 9) * CD_BEATS;

    // the last beat may wait for its own gate, and a stall holds a beat back
    if (!cd_holding && cd_stall > 0) begin
      cd_stall--;
      cd_valid = 1'b0;
      cd_first = 1'b0;
      cd_drop = 1'b0;
      cd_data = {4{$urandom}};
    end else if (!cd_holding) begin
      if ((cd_beat == 0 && (cd_forced || $urandom_range(99) >= cd_bubble)) ||
          (cd_beat > 0 && $urandom_range(99) >= cd_bubble &&
           (cd_beat != CD_BEATS - 1 || gate_open(cdi[cd_idx * ITEM_CD + 7], cdi[cd_idx * ITEM_CD + 8], now)))) begin
        cd_valid = 1'b1;
        cd_first = cd_beat == 0;
        cd_drop = drop;
        cd_tag = cd_beat == 0 ? 8'(cd_field(cd_idx, 0)) : 8'($urandom);
        cd_data = drop ? {4{$urandom}} : cdd[base + cd_beat];
        cd_holding = 1'b1;
      end else begin
        cd_valid = 1'b0;
        cd_first = 1'b0;
        cd_drop = 1'b0;
        cd_data = {4{$urandom}};
      end
    end
    if (cd_ready === 1'bx)
      fail("cd_ready is unknown");
    if (cd_holding && cd_ready === 1'b1) begin
      if (cd_beat == 0) begin
        t_cdf[cd_idx] = now;
        if (drop)
          $display("[%0d] corrected %0d (tag %0d, drop) first beat accepted", now, cd_idx, cd_field(cd_idx, 0));
        else
          $display("[%0d] corrected %0d (tag %0d) first beat accepted", now, cd_idx, cd_field(cd_idx, 0));
      end
      if (drop || cd_beat == CD_BEATS - 1) begin
        t_cdl[cd_idx] = now;
        cd_active = 1'b0;
        cd_idx++;
      end else begin
        cd_stall = cd_stall_before(cd_idx, cd_beat + 1);
      end
      cd_beat++;
      cd_holding = 1'b0;
    end
  endtask

  // decision beats
  task automatic check_dec(longint now);
    logic ready;
    logic [167:0] expected;
    int section;
    int latency;
    int shown;
    // drive dec_ready at random, or high in one cycle of every dec_every
    if (dec_every != 0)
      ready = !win_active && (now % dec_every == 0);
    else
      ready = !win_active && ($urandom_range(99) < dec_pct);
    dec_ready = ready;
    if (!ready)
      ready_low_at = now;
    if (dec_valid === 1'bx) begin
      fail("dec_valid is unknown");
      return;
    end
    if (!(dec_valid && ready))
      return;
    if (out_idx >= n_out) begin
      fail($sformatf("unexpected decision beat (tag %0d)", dec_tag));
      return;
    end

    // first beat of a section
    if (out_beat == 0) begin
      t_decf[out_idx] = now;
      if (first_beat_at < 0)
        first_beat_at = now;
      section = int'(outi[out_idx * ITEM_OUT + 3]);
      if (section < MAX_BP && t_bpl[section] >= 0) begin
        latency = int'(now - t_bpl[section]);
        if ((out_idx == 0 || t_decl[out_idx - 1] < t_bpl[section] ||
             int'(outi[(out_idx - 1) * ITEM_OUT + 1]) != int'(outi[out_idx * ITEM_OUT + 1])) &&
            ready_low_at < t_bpl[section]) begin
          latency_count++;
          if (latency > latency_max)
            latency_max = latency;
          if (latency > latency_limit)
            fail($sformatf("section %0d: %0d cycles from its last bit-plane beat to its first decision beat, limit %0d",
                           section, latency, latency_limit));
        end
      end
    end

    // compare the beat
    expected = decd[out_idx * CELLS + out_beat];
    if (dec_first !== (out_beat == 0) || dec_last !== (out_beat == CELLS - 1))
      fail($sformatf("output %0d offset %0d: dec_first %b dec_last %b", out_idx, out_beat, dec_first, dec_last));
    if (dec_tag !== 8'(outi[out_idx * ITEM_OUT]))
      fail($sformatf("output %0d offset %0d: tag expected %0d got %0d", out_idx, out_beat, outi[out_idx * ITEM_OUT], dec_tag));
    if (dec_data[255:168] !== '0)
      fail($sformatf("output %0d offset %0d: bits 255:168 are not zero", out_idx, out_beat));
    if (dec_data[167:0] !== expected) begin
      shown = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (dec_data[7 * lane +: 7] !== expected[7 * lane +: 7] && shown < 3) begin
          fail($sformatf("section %0d (output %0d, tag %0d) lane %0d offset %0d: expected d=%0d rel=%0d, got d=%0d rel=%0d%s",
                         outi[out_idx * ITEM_OUT + 3], out_idx, outi[out_idx * ITEM_OUT], lane, out_beat,
                         expected[7 * lane +: 3], expected[7 * lane + 3 +: 4],
                         dec_data[7 * lane +: 3], dec_data[7 * lane + 3 +: 4],
                         passes_note(outi[out_idx * ITEM_OUT + 2], bp_field(outi[out_idx * ITEM_OUT + 3], 0))));
          shown++;
        end
      end
    end
    if (out_beat == READ_BEAT)
      t_decr[out_idx] = now;
    beats_seen++;
    last_beat_at = now;
    if (out_beat == CELLS - 1) begin
      t_decl[out_idx] = now;
      $display("[%0d] output %0d (tag %0d, section %0d) complete", now, out_idx, outi[out_idx * ITEM_OUT],
               outi[out_idx * ITEM_OUT + 3]);
      out_idx++;
      out_beat = 0;
    end else begin
      out_beat++;
    end
  endtask

  // pass-through bus, two cycles
  task automatic check_passthru();
    if (rst_n && cycle >= core_up_at + 4) begin
      if (pt_out_valid !== pt_valid_q[1] || pt_out_tag !== pt_tag_q[1] || pt_out_data !== pt_data_q[1])
        fail("pass-through output differs from its input two cycles earlier");
    end
    pt_data_q[1] = pt_data_q[0];
    pt_valid_q[1] = pt_valid_q[0];
    pt_tag_q[1] = pt_tag_q[0];
    pt_in_data = {8{$urandom}};
    pt_in_valid = 1'($urandom);
    pt_in_tag = 15'($urandom);
    pt_data_q[0] = pt_in_data;
    pt_valid_q[0] = pt_in_valid;
    pt_tag_q[0] = pt_in_tag;
  endtask

  // A group of orders holds if every order of one of its alternatives holds.
  task automatic check_orders();
    bit broken [0:MAX_ORD-1][0:3];
    bit listed [0:MAX_ORD-1][0:3];
    bit met [0:MAX_ORD-1];
    longint first [0:MAX_ORD-1];
    longint second [0:MAX_ORD-1];
    bit held;
    int group;
    int alternative;
    for (int g = 0; g < MAX_ORD; g++) begin
      for (int a = 0; a < 4; a++) begin
        broken[g][a] = 1'b0;
        listed[g][a] = 1'b0;
      end
    end

    // mark the alternatives with an order that failed
    for (int k = 0; k < n_ord; k++) begin
      first[k] = event_time(int'(ordi[k * ITEM_ORD][31:24]), int'(ordi[k * ITEM_ORD][23:0]));
      second[k] = event_time(int'(ordi[k * ITEM_ORD + 1][31:24]), int'(ordi[k * ITEM_ORD + 1][23:0]));
      met[k] = first[k] >= 0 && second[k] >= 0 && second[k] - first[k] >= longint'($signed(ordi[k * ITEM_ORD + 2]));
      group = int'(ordi[k * ITEM_ORD + 3][31:8]);
      alternative = int'(ordi[k * ITEM_ORD + 3][1:0]);
      listed[group][alternative] = 1'b1;
      if (!met[k])
        broken[group][alternative] = 1'b1;
    end

    // report the failed orders of each group that no alternative satisfies
    for (int k = 0; k < n_ord; k++) begin
      group = int'(ordi[k * ITEM_ORD + 3][31:8]);
      held = 1'b0;
      for (int a = 0; a < 4; a++)
        held |= listed[group][a] && !broken[group][a];
      if (!held && !met[k])
        fail($sformatf("scenario order group %0d does not hold: %s at cycle %0d, %s at cycle %0d, %0d cycles apart needed",
                       group, event_name(ordi[k * ITEM_ORD]), first[k], event_name(ordi[k * ITEM_ORD + 1]), second[k],
                       $signed(ordi[k * ITEM_ORD + 2])));
    end
  endtask

  // end of the run
  task automatic check_done(longint now);
    real rate;
    bit done;
    done = bp_idx >= n_bp && !bp_active && cd_idx >= n_cd && !cd_active && apb_idx >= n_apb &&
           apb_state == 0 && out_idx >= n_out && rst_idx >= n_rst && !rst_active && !prst_active;
    if (!done)
      return;
    if (done_at < 0) begin
      done_at = now;
      return;
    end
    if (now < done_at + 200)
      return;

    // paired starts kept their distance
    for (int i = 0; i < n_bp; i++) begin
      int partner;
      int offset;
      partner = bp_field(i, 6) - 1;
      offset = bp_field(i, 7);
      if (partner >= 0 && t_bpf[i] >= 0 && t_cdf[partner] >= 0) begin
        if ((offset < 2 && t_bpf[i] - t_cdf[partner] != offset) || (offset >= 2 && t_bpf[i] - t_cdf[partner] < offset))
          fail($sformatf("section %0d started %0d cycles after corrected %0d, planned %0d",
                         i, t_bpf[i] - t_cdf[partner], partner, offset));
      end
    end

    // check the orders that the scenario needs and no gate fixes
    check_orders();

    // figures
    if (latency_count > 0)
      $display("FIGURE idle_latency %0d", latency_max);
    if (workload_figures) begin
      rate = real'(beats_seen) / real'(last_beat_at - first_beat_at + 1);
      $display("FIGURE cell_rate %0.4f", rate);
      if (rate < 0.99)
        fail($sformatf("cell rate %0.4f is under 0.99", rate));
    end
    $display("run %s: %0d decision beats, %0d cycles, %0d errors", test, beats_seen, now - test_start, errors);
    finish_test();
  endtask

  // APB master and APB reset
  always @(negedge pclk) begin
    if (running)
      apb_step();
  end

  task automatic apb_step();
    longint now;
    now = cycle + 1;

    // APB reset items
    if (rst_idx < n_rst && int'(rsti[rst_idx * ITEM_RST]) == 2) begin
      if (!prst_active && rst_gates(rst_idx, now)) begin
        drive_presetn(1'b0, int'(rsti[rst_idx * ITEM_RST + 6]));
        t_rsta[rst_idx] = now;
        prst_active = 1'b1;
        apb_up_at = -1;
        apb_epoch++;
        apb_abort = 1'b1;
        apb_abort_at = pcycle + 1;
        ctx_block = 0;
        apb_held_from = pcycle + 3;
        apb_held_to = 64'h7fff_ffff_ffff_ffff;
        $display("[%0d] APB reset %0d asserted", now, rst_idx);
      end else if (prst_active && pcycle >= apb_abort_at + longint'(rsti[rst_idx * ITEM_RST + 5])) begin
        drive_presetn(1'b1, int'(rsti[rst_idx * ITEM_RST + 6]));
        t_rstr[rst_idx] = now;
        p_rstr[rst_idx] = pcycle + 1;
        apb_up_at = pcycle + 4;
        apb_held_to = pcycle + 4;
        prst_active = 1'b0;
        $display("[%0d] APB reset %0d released", now, rst_idx);
        rst_idx++;
      end
    end

    // drop a transfer once the APB logic is in reset
    if (apb_abort && pcycle >= apb_abort_at + 2) begin
      if (apb_state == 1 || apb_state == 2) begin
        if (!apbi[apb_idx * ITEM_APB + 5][1])
          fail($sformatf("APB op %0d was cut by the APB reset", apb_idx));
        $display("[%0d] APB op %0d cut by the reset", now, apb_idx);
        apb_idx++;
      end
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_state = 0;
      apb_abort = 1'b0;
    end
    if (apb_ready === 1'bx)
      fail("apb_ready is unknown");

    // check apb_ready at the next pclk edge against the APB reset
    if (pcycle + 1 >= apb_held_from && pcycle + 1 <= apb_held_to && apb_ready !== 1'b0)
      fail($sformatf("apb_ready is high at pclk edge %0d, inside the APB reset from pclk edge %0d%s", pcycle + 1,
                     apb_held_from, apb_sel && apb_enable ? string'(" in an access phase") : string'("")));

    case (apb_state)
      1: begin
        apb_enable = 1'b1;
        apb_state = 2;
        apb_wait = 0;
      end
      2: begin
        apb_wait++;
        if (apb_ready === 1'b1) begin
          apb_complete(now);
          apb_state = 3;
        end else if (apb_wait > 3000) begin
          abort_run($sformatf("APB op %0d (address %03h) never completed", apb_idx, apb_field(apb_idx, 1)));
        end
      end
      3: begin
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_state = 0;
      end
      default: ;
    endcase

    // start the next transfer
    if (apb_state == 0 && !apb_abort) begin
      while (apb_idx < n_apb && apb_field(apb_idx, 12) < apb_epoch)
        apb_idx++;
      // the APB logic leaves reset at the fourth rising edge after presetn rises
      if (apb_idx < n_apb && apb_gates(apb_idx, now) && presetn && apb_up_at >= 0 && pcycle >= apb_up_at) begin
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = apb_field(apb_idx, 0) == 0;
        apb_addr = 12'(apb_field(apb_idx, 1));
        apb_wdata = apbi[apb_idx * ITEM_APB + 2];
        if (t_apbs[apb_idx] < 0)
          t_apbs[apb_idx] = now;
        apb_state = 1;
      end
    end
  endtask

  function automatic string counter_name(int addr);
    return addr == 'h010 ? "DROPPED" : "STALE";
  endfunction

  task automatic apb_complete(longint now);
    int op;
    int group;
    logic [31:0] mask;
    logic [31:0] expected;
    logic [31:0] alternate;
    logic err;
    op = apb_field(apb_idx, 0);
    mask = apbi[apb_idx * ITEM_APB + 4];
    expected = apbi[apb_idx * ITEM_APB + 3];
    err = apbi[apb_idx * ITEM_APB + 5][0];
    group = apb_field(apb_idx, 6);
    alternate = apbi[apb_idx * ITEM_APB + 7];

    // poll until the value shows
    if (op == 2) begin
      if ((apb_rdata & mask) !== (expected & mask) || apb_slverr !== 1'b0) begin
        apb_tries++;
        if (apb_tries > 400)
          abort_run($sformatf("APB poll %0d of address %03h never read %08h", apb_idx, apb_field(apb_idx, 1), expected));
        return;
      end
      $display("[%0d] APB poll %0d of %03h done after %0d reads", now, apb_idx, apb_field(apb_idx, 1), apb_tries + 1);
      apb_tries = 0;
      t_apb[apb_idx] = now;
      apb_idx++;
      return;
    end

    if (apb_slverr !== err)
      fail($sformatf("APB op %0d address %03h: apb_slverr expected %0b got %b", apb_idx, apb_field(apb_idx, 1), err, apb_slverr));
    if (op == 1) begin
      if (err && apb_rdata !== '0)
        fail($sformatf("APB op %0d address %03h: read data %08h with an error", apb_idx, apb_field(apb_idx, 1), apb_rdata));
      if (!err && (apb_rdata & mask) !== (expected & mask)) begin
        if (group != 0 && (apb_rdata & mask) === (alternate & mask) && alt_choice[group] != 0) begin
          if (alt_choice[group] < 0)
            $display("[%0d] APB op %0d: context read back without the update that raced the reset", now, apb_idx);
          alt_choice[group] = 1;
        end else begin
          fail($sformatf("APB op %0d address %03h: read %08h, expected %08h%s", apb_idx, apb_field(apb_idx, 1),
                         apb_rdata, expected, apb_field(apb_idx, 1) == 0 ? ctrl_note(apb_rdata, expected)
                         : apb_field(apb_idx, 1) == 4 ? status_note(apb_rdata, expected, mask)
                         : passes_note(apbi[apb_idx * ITEM_APB + 13], ctx_block)));
        end
      end else if (!err && group != 0 && expected !== alternate) begin
        if (alt_choice[group] == 1)
          fail($sformatf("APB op %0d: context mixes the values before and after the update", apb_idx));
        alt_choice[group] = 0;
      end
      if (apb_field(apb_idx, 1) == 'h004)
        $display("[%0d] APB STATUS = %08h", now, apb_rdata);
      if (apb_field(apb_idx, 1) == 'h010 || apb_field(apb_idx, 1) == 'h014)
        $display("[%0d] APB %s = %0d%s", now, counter_name(apb_field(apb_idx, 1)), apb_rdata,
                 err ? string'(" with apb_slverr") : string'(""));
    end else if (apb_field(apb_idx, 1) == 'h020) begin
      ctx_block = int'(apb_wdata[7:0]);
      $display("[%0d] APB CTX_BLOCK = %0d", now, apb_wdata);
    end
    t_apb[apb_idx] = now;
    apb_idx++;
  endtask

endmodule
