// Context port, copies and tables

module eq_ctx (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // section context reads
  input  logic           alloc_valid,
  input  logic [1:0]     alloc_slot,
  input  logic [7:0]     alloc_block,
  output logic [3:0]     ctx_valid,

  // claims and the adaptation switch
  input  logic           claim_valid,
  input  logic [1:0]     claim_slot,
  input  logic           freeze,
  input  logic [3:0]     update_mask,
  output logic           updates_pending,

  // corrected data of a claimed section complete
  input  logic           complete_valid,
  input  logic [1:0]     complete_slot,

  // table loads
  input  logic           eq_load,
  input  logic [1:0]     eq_load_slot,
  input  logic           eq_load_parity,
  input  logic           up_load,
  input  logic [1:0]     up_load_slot,

  // update sums and write-back
  input  logic           sums_valid,
  input  logic [575:0]   sum_c,
  input  logic [143:0]   sum_m,
  output logic           wb_done,
  output logic [1:0]     wb_slot,

  // register access
  input  logic           apb_req,
  input  logic           apb_req_write,
  input  logic [7:0]     apb_req_block,
  input  logic [3:0]     apb_req_word,
  input  logic [31:0]    apb_req_wdata,
  output logic           apb_rsp,
  output logic [31:0]    apb_rsp_rdata,

  // tables to the lanes
  output logic [319:0]   tab_a_coef,
  output logic [83:0]    tab_a_thr,
  output logic [2:0]     tab_a_rel_shift,
  output logic [319:0]   tab_b_coef,
  output logic [83:0]    tab_b_thr,
  output logic [2:0]     tab_b_rel_shift,
  output logic [319:0]   tab_u_coef,
  output logic [83:0]    tab_u_thr,
  output logic [95:0]    tab_u_mean,

  // context macros, macro m at bits 128m+127..128m
  output logic [3:0]     mem_ce,
  output logic [3:0]     mem_we,
  output logic [7:0]     mem_addr,
  output logic [511:0]   mem_wdata,
  input  logic [511:0]   mem_rdata
);

  localparam logic [1:0] OP_IDLE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE_BACK = 2'd2;
  localparam logic [1:0] OP_REGISTER = 2'd3;

  // signed saturation to 10 and 12 bits
  function automatic logic [9:0] sat10(input logic signed [18:0] value);
    logic [9:0] result;
    if (value > 19'sd511) begin
      result = 10'h1ff;
    end else if (value < -19'sd512) begin
      result = 10'h200;
    end else begin
      result = value[9:0];
    end
    return result;
  endfunction

  function automatic logic [11:0] sat12(input logic signed [18:0] value);
    logic [11:0] result;
    if (value > 19'sd2047) begin
      result = 12'h7ff;
    end else if (value < -19'sd2048) begin
      result = 12'h800;
    end else begin
      result = value[11:0];
    end
    return result;
  endfunction

  logic [1:0] op;
  logic [3:0] step;
  logic [1:0] op_slot;
  logic [7:0] op_block;

  logic [3:0] rd_pending;
  logic [3:0] rd_wait [4];
  logic [7:0] slot_block [4];
  logic [3:0] complete;
  logic [3:0] complete_now;
  logic [3:0] block_match;
  logic [3:0] eligible;

  logic       wb_pending;
  logic [1:0] update_slot;
  logic [1:0] summed_slot [2];
  logic [1:0] summed_count;

  logic       reg_pending;
  logic       reg_write;
  logic [7:0] reg_block;
  logic [3:0] reg_word;
  logic [31:0] reg_wdata;

  // pending section reads and the write-backs they wait for
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      complete_now[s] = complete_valid && complete_slot == 2'(s);
      block_match[s] = slot_block[s] == alloc_block && alloc_slot != 2'(s);
      eligible[s] = rd_pending[s] && (rd_wait[s] & complete) == 4'b0000;
    end
  end

  logic [1:0] read_pick;

  always_comb begin
    read_pick = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (eligible[s]) begin
        read_pick = 2'(s);
      end
    end
  end

  // arbiter and its operation steps
  logic       op_last;
  logic       start_read;
  logic       start_write_back;
  logic       start_register;

  always_comb begin
    case (op)
      OP_READ: op_last = step == 4'd1;
      OP_WRITE_BACK: op_last = step == 4'd8;
      OP_REGISTER: op_last = step == 4'd2;
      default: op_last = 1'b0;
    endcase
    start_read = op == OP_IDLE && eligible != 4'b0000;
    start_write_back = op == OP_IDLE && eligible == 4'b0000 && wb_pending;
    start_register = op == OP_IDLE && eligible == 4'b0000 && !wb_pending && reg_pending;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op <= OP_IDLE;
      step <= 4'd0;
    end else begin
      if (start_read) begin
        op <= OP_READ;
      end else if (start_write_back) begin
        op <= OP_WRITE_BACK;
      end else if (start_register) begin
        op <= OP_REGISTER;
      end else if (op_last) begin
        op <= OP_IDLE;
      end
      if (op == OP_IDLE || op_last) begin
        step <= 4'd0;
      end else begin
        step <= step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      op_slot <= read_pick;
      op_block <= slot_block[read_pick];
    end else if (start_write_back) begin
      op_slot <= update_slot;
      op_block <= slot_block[update_slot];
    end else if (start_register) begin
      op_block <= reg_block;
    end
  end

  // request flags
  logic read_done;
  logic write_back_done;

  assign read_done = op == OP_READ && step == 4'd1;
  assign write_back_done = op == OP_WRITE_BACK && step == 4'd8;
  assign wb_done = write_back_done;
  assign wb_slot = op_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_pending <= 4'b0000;
      complete <= 4'b0000;
      ctx_valid <= 4'b0000;
      wb_pending <= 1'b0;
      reg_pending <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (alloc_valid && alloc_slot == 2'(s)) begin
          rd_pending[s] <= 1'b1;
          ctx_valid[s] <= 1'b0;
        end else if (start_read && read_pick == 2'(s)) begin
          rd_pending[s] <= 1'b0;
        end else if (read_done && op_slot == 2'(s)) begin
          ctx_valid[s] <= 1'b1;
        end
        if (complete_now[s]) begin
          complete[s] <= 1'b1;
        end else if (write_back_done && op_slot == 2'(s)) begin
          complete[s] <= 1'b0;
        end
      end
      if (sums_valid) begin
        wb_pending <= 1'b1;
      end else if (start_write_back) begin
        wb_pending <= 1'b0;
      end
      if (apb_req) begin
        reg_pending <= 1'b1;
      end else if (start_register) begin
        reg_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      slot_block[alloc_slot] <= alloc_block;
      rd_wait[alloc_slot] <= block_match & (complete | complete_now);
    end
    if (sums_valid) begin
      update_slot <= summed_slot[0];
    end
    if (apb_req) begin
      reg_write <= apb_req_write;
      reg_block <= apb_req_block;
      reg_word <= apb_req_word;
      reg_wdata <= apb_req_wdata;
    end
  end

  // Passes follow each other closely, so the slot of the sums is the oldest
  // pass that has not yet delivered them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summed_count <= 2'd0;
    end else begin
      summed_count <= summed_count + 2'(up_load) - 2'(sums_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (sums_valid) begin
      summed_slot[0] <= summed_slot[1];
    end
    if (up_load) begin
      if (sums_valid ? summed_count == 2'd2 : summed_count == 2'd1) begin
        summed_slot[1] <= up_load_slot;
      end else begin
        summed_slot[0] <= up_load_slot;
      end
    end
  end

  // hold the sums, the next pass restarts them soon after
  logic [575:0] held_c;
  logic [143:0] held_m;
  logic         gclk_sums;

  eq_clock_gate u_gate_sums (
    .clk     (clk),
    .en      (sums_valid),
    .test_en (scan_en | ~rst_n),
    .gclk    (gclk_sums)
  );

  always_ff @(posedge gclk_sums) begin
    held_c <= sum_c;
    held_m <= sum_m;
  end

  // per-slot context copies
  logic [511:0] copy [4];

  for (genvar s = 0; s < 4; s++) begin : g_copy
    logic gclk;

    eq_clock_gate u_gate (
      .clk     (clk),
      .en      (read_done && op_slot == 2'(s)),
      .test_en (scan_en | ~rst_n),
      .gclk    (gclk)
    );

    logic [511:0] context_word;

    always_ff @(posedge gclk) begin
      context_word <= mem_rdata;
    end

    assign copy[s] = context_word;
  end

  // write-back pipeline, eight fields per cycle
  logic [511:0]       wb_old;
  logic [415:0]       wb_new;
  logic               gclk_old;
  logic               gclk_shift;
  logic               shift_enable;
  logic [2:0]         shift_group;
  logic [2:0]         add_group;
  logic signed [17:0] shifted [8];
  logic [11:0]        old_field [8];

  assign shift_enable = op == OP_WRITE_BACK && step >= 4'd2 && step <= 4'd6;
  assign shift_group = 3'(step - 4'd2);
  assign add_group = 3'(step - 4'd3);

  eq_clock_gate u_gate_old (
    .clk     (clk),
    .en      (op == OP_WRITE_BACK && step == 4'd1),
    .test_en (scan_en | ~rst_n),
    .gclk    (gclk_old)
  );

  eq_clock_gate u_gate_shift (
    .clk     (clk),
    .en      (shift_enable),
    .test_en (scan_en | ~rst_n),
    .gclk    (gclk_shift)
  );

  // capture the context as it stands
  always_ff @(posedge gclk_old) begin
    wb_old <= mem_rdata;
  end

  // Groups 0 to 3 hold coefficients 8g to 8g+7, group 4 the state means.
  always_ff @(posedge gclk_shift) begin
    for (int k = 0; k < 8; k++) begin
      if (shift_group == 3'd4) begin
        shifted[k] <= signed'(held_m[18*k +: 18]) >>> wb_old[507:504];
        old_field[k] <= wb_old[320+12*k +: 12];
      end else begin
        shifted[k] <= signed'(held_c[18*(8*shift_group[1:0]+k) +: 18]) >>> wb_old[503:500];
        old_field[k] <= 12'(signed'(wb_old[10*(8*shift_group[1:0]+k) +: 10]));
      end
    end
  end

  // add and saturate, one group per cycle
  for (genvar g = 0; g < 5; g++) begin : g_add
    logic gclk_add;

    eq_clock_gate u_gate_add (
      .clk     (clk),
      .en      (op == OP_WRITE_BACK && step >= 4'd3 && step <= 4'd7 && add_group == 3'(g)),
      .test_en (scan_en | ~rst_n),
      .gclk    (gclk_add)
    );

    if (g < 4) begin : g_coef
      logic [79:0] coefficients;

      always_ff @(posedge gclk_add) begin
        for (int k = 0; k < 8; k++) begin
          coefficients[10*k +: 10] <= sat10(19'(signed'(old_field[k])) + 19'(shifted[k]));
        end
      end

      assign wb_new[80*g +: 80] = coefficients;
    end else begin : g_mean
      logic [95:0] means;

      always_ff @(posedge gclk_add) begin
        for (int k = 0; k < 8; k++) begin
          means[12*k +: 12] <= sat12(19'(signed'(old_field[k])) + 19'(shifted[k]));
        end
      end

      assign wb_new[415:320] = means;
    end
  end

  // register access word
  logic [127:0] reg_read_quarter;
  logic [127:0] reg_merged;
  logic [127:0] reg_quarter;
  logic         gclk_quarter;

  eq_clock_gate u_gate_quarter (
    .clk     (clk),
    .en      (op == OP_REGISTER && step == 4'd1),
    .test_en (scan_en | ~rst_n),
    .gclk    (gclk_quarter)
  );

  // merge the written word as the quarter is loaded
  // A read loads the quarter unchanged, because its data is returned from here. Each word is chosen by a
  // constant slice, because a variable part-select on the left side is turned by some readers into a shift
  // of a 32-bit value.
  assign reg_read_quarter = mem_rdata[128*reg_word[3:2] +: 128];

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      if (reg_write && reg_word[1:0] == 2'(word)) begin
        reg_merged[32*word +: 32] = reg_wdata;
      end else begin
        reg_merged[32*word +: 32] = reg_read_quarter[32*word +: 32];
      end
    end
  end

  always_ff @(posedge gclk_quarter) begin
    reg_quarter <= reg_merged;
  end

  assign apb_rsp = op == OP_REGISTER && step == 4'd2;
  assign apb_rsp_rdata = reg_quarter[32*reg_word[1:0] +: 32];

  // FREEZE as each pass took it at its claim
  // The flag needs no reset, because a slot's claim always writes it before
  // the slot's write-back can start.
  logic [3:0] pass_frozen;

  always_ff @(posedge clk) begin
    if (claim_valid) begin
      pass_frozen[claim_slot] <= freeze;
    end
  end

  // passes that will still write back, for STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      updates_pending <= 1'b0;
    end else begin
      updates_pending <= (update_mask & ~pass_frozen) != 4'b0000;
    end
  end

  // context macro port
  logic read_issue;
  logic write_back_issue;
  logic register_issue;

  assign read_issue = op != OP_IDLE && step == 4'd0;
  assign write_back_issue = write_back_done;
  assign register_issue = op == OP_REGISTER && step == 4'd2 && reg_write;

  always_comb begin
    mem_ce = 4'b0000;
    mem_we = 4'b0000;
    if (read_issue || write_back_issue) begin
      mem_ce = 4'b1111;
    end
    if (write_back_issue && !pass_frozen[op_slot]) begin
      mem_we = 4'b1111;
    end
    if (register_issue) begin
      mem_ce[reg_word[3:2]] = 1'b1;
      mem_we[reg_word[3:2]] = 1'b1;
    end
  end

  // choose each macro's write data by a register of its own
  // The choice reaches 512 data pins, so it is made when the operation starts, one copy for each macro.
  logic [3:0] wdata_from_write_back;

  always_ff @(posedge clk) begin
    if (start_read || start_write_back || start_register) begin
      wdata_from_write_back <= {4{start_write_back}};
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (wdata_from_write_back[m]) begin
        mem_wdata[128*m +: 128] = m == 3 ? {wb_old[511:416], wb_new[415:384]} : wb_new[128*m +: 128];
      end else begin
        mem_wdata[128*m +: 128] = reg_quarter;
      end
    end
  end

  assign mem_addr = op_block;

  // equalizer tables, current and next by section parity
  logic [511:0] eq_source;

  assign eq_source = copy[eq_load_slot];
  // The update table changes in two steps so that a pass can follow the
  // previous one directly: thresholds three cycles after the first read, when
  // the new pass slices its first code, and coefficients and means six cycles
  // after it, when its first cell fires and the last cell of the previous
  // pass has fired.
  logic [4:0] up_load_delay;
  logic [1:0] up_slot_delay [5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_load_delay <= 5'd0;
    end else begin
      up_load_delay <= {up_load_delay[3:0], up_load};
    end
  end

  always_ff @(posedge clk) begin
    up_slot_delay[0] <= up_load_slot;
    for (int i = 1; i < 5; i++) begin
      up_slot_delay[i] <= up_slot_delay[i-1];
    end
  end

  logic [511:0] up_thr_source;
  logic [511:0] up_fire_source;

  assign up_thr_source = copy[up_slot_delay[1]];
  assign up_fire_source = copy[up_slot_delay[4]];

  logic load_a;
  logic load_b;

  assign load_a = eq_load && !eq_load_parity;
  assign load_b = eq_load && eq_load_parity;

  logic gclk_a;
  logic gclk_b;

  eq_clock_gate u_gate_a (
    .clk     (clk),
    .en      (load_a),
    .test_en (scan_en | ~rst_n),
    .gclk    (gclk_a)
  );

  eq_clock_gate u_gate_b (
    .clk     (clk),
    .en      (load_b),
    .test_en (scan_en | ~rst_n),
    .gclk    (gclk_b)
  );

  logic gclk_u_thr;
  logic gclk_u_fire;

  eq_clock_gate u_gate_u_thr (
    .clk     (clk),
    .en      (up_load_delay[1]),
    .test_en (scan_en | ~rst_n),
    .gclk    (gclk_u_thr)
  );

  eq_clock_gate u_gate_u_fire (
    .clk     (clk),
    .en      (up_load_delay[4]),
    .test_en (scan_en | ~rst_n),
    .gclk    (gclk_u_fire)
  );

  // These registers drive every lane, so nothing but wire follows them.
  always_ff @(posedge gclk_a) begin
    tab_a_rel_shift <= eq_source[510:508];
    tab_a_thr <= eq_source[499:416];
    tab_a_coef <= eq_source[319:0];
  end

  always_ff @(posedge gclk_b) begin
    tab_b_rel_shift <= eq_source[510:508];
    tab_b_thr <= eq_source[499:416];
    tab_b_coef <= eq_source[319:0];
  end

  always_ff @(posedge gclk_u_thr) begin
    tab_u_thr <= up_thr_source[499:416];
  end

  always_ff @(posedge gclk_u_fire) begin
    tab_u_mean <= up_fire_source[415:320];
    tab_u_coef <= up_fire_source[319:0];
  end

  // checks
  a_table_source_loaded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    eq_load |-> ctx_valid[eq_load_slot]);

  a_update_source_loaded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    up_load |-> ctx_valid[up_load_slot]);

  a_one_write_back: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    sums_valid |-> !wb_pending && op != OP_WRITE_BACK);

endmodule
