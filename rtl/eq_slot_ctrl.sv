// Section slot control

module eq_slot_ctrl #(
  parameter int LANES = 24
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 lossless,

  // section allocation
  input  logic                 first_accepted,
  input  logic [7:0]           first_block,
  output logic                 first_allowed,
  output logic                 alloc_valid,
  output logic [1:0]           alloc_slot,
  output logic [7:0]           alloc_block,
  output logic [15:0]          dropped_count,

  // corrected data claims
  input  logic                 pend_first,
  input  logic                 pend_drop,
  input  logic [7:0]           pend_tag,
  input  logic                 claim_req,
  input  logic                 claim_drop,
  input  logic [7:0]           claim_tag,
  output logic                 claim_grant,
  output logic [1:0]           claim_slot,

  // raw words from the transposer
  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [5*LANES-1:0]   fill_word,
  input  logic [7:0]           fill_offset,
  input  logic                 fill_last,

  // context status and table loads
  input  logic [3:0]           ctx_valid,
  output logic                 eq_load,
  output logic [1:0]           eq_load_slot,
  output logic                 eq_load_parity,
  output logic                 up_load,
  output logic [1:0]           up_load_slot,
  input  logic                 wb_done,
  input  logic [1:0]           wb_slot,
  output logic [3:0]           update_mask,

  // equalize stream
  output logic                 eq_valid,
  output logic                 eq_first,
  output logic                 eq_last,
  output logic                 eq_parity,
  output logic [5*LANES-1:0]   eq_word,
  output logic [5*LANES-1:0]   eq_word254,
  output logic [5*LANES-1:0]   eq_word255,

  // final decisions from the lanes
  input  logic                 dec_wr_valid,
  input  logic [3*LANES-1:0]   dec_wr_word,

  // corrected states
  input  logic                 st_valid,
  output logic                 st_ready,
  input  logic [3*LANES-1:0]   st_word,
  input  logic [7:0]           st_offset,
  input  logic                 st_first,
  input  logic                 st_last,

  // update stream
  output logic                 up_valid,
  output logic                 up_first,
  output logic                 up_last,
  output logic [5*LANES-1:0]   up_word,
  output logic [5*LANES-1:0]   up_word254,
  output logic [5*LANES-1:0]   up_word255,
  output logic [3*LANES-1:0]   up_dec,
  output logic [3*LANES-1:0]   up_state,

  // output side
  input  logic                 out_parity,
  output logic [7:0]           out_tag,
  input  logic                 beat_sent,
  input  logic                 last_sent,
  input  logic                 first_beat_sent,
  input  logic                 dec_valid,
  input  logic                 dec_ready,

  // raw code macros
  output logic [3:0]           raw_ce,
  output logic [3:0]           raw_we,
  output logic [31:0]          raw_addr,
  output logic [127:0]         raw_wdata,
  input  logic [511:0]         raw_rdata,

  // decision macros, low-lane word in 63:0 and high-lane word in 127:64 of dec_wdata
  output logic [7:0]           dec_ce,
  output logic [7:0]           dec_we,
  output logic [63:0]          dec_addr,
  output logic [127:0]         dec_wdata,
  input  logic [511:0]         dec_rdata
);

  localparam int HALF = LANES / 2;
  localparam int CODE_BITS = 5 * LANES;
  localparam int DEC_BITS = 3 * HALF;
  localparam int CREDITS = 16;
  localparam logic [7:0] WAIT_GUARD = 8'd216;

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] FILL = 3'd1;
  localparam logic [2:0] READY = 3'd2;
  localparam logic [2:0] EQUALIZE = 3'd3;
  localparam logic [2:0] WAIT = 3'd4;
  localparam logic [2:0] UPDATE = 3'd5;


  // lowest set bit as a one-hot mask
  function automatic logic [3:0] lowest_of(input logic [3:0] mask);
    logic [3:0] result;
    result = 4'b0000;
    if (mask[0]) begin
      result = 4'b0001;
    end else if (mask[1]) begin
      result = 4'b0010;
    end else if (mask[2]) begin
      result = 4'b0100;
    end else if (mask[3]) begin
      result = 4'b1000;
    end
    return result;
  endfunction

  // index of a one-hot mask
  function automatic logic [1:0] index_of(input logic [3:0] onehot);
    logic [1:0] result;
    result[0] = onehot[1] | onehot[3];
    result[1] = onehot[2] | onehot[3];
    return result;
  endfunction

  // slot of a mask that entered the wait state first
  function automatic logic [3:0] oldest_of(input logic [3:0] mask, input logic [15:0] age);
    logic [3:0] result;
    for (int i = 0; i < 4; i++) begin
      result[i] = mask[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && mask[j] && !age[4*i+j]) begin
          result[i] = 1'b0;
        end
      end
    end
    return lowest_of(result);
  endfunction

  logic [2:0]  slot_state [4];
  logic [7:0]  slot_tag [4];
  logic [2:0]  slot_seq [4];
  logic [15:0] older;

  logic [3:0]  free_mask;
  logic [3:0]  wait_mask;
  logic [3:0]  fill_mask;
  logic [3:0]  ready_mask;
  logic [3:0]  head_mask;
  logic [3:0]  decw_mask;
  logic [3:0]  pend_match;
  logic [3:0]  claim_match;
  logic [3:0]  drop_match;
  logic [7:0]  wait_age [4];
  logic [3:0]  aged_mask;

  logic [2:0]  alloc_seq;
  logic [2:0]  fill_seq;
  logic [2:0]  eq_seq;
  logic [2:0]  decw_seq;
  logic [2:0]  sent_seq;

  // slot masks
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      free_mask[s] = slot_state[s] == FREE;
      wait_mask[s] = slot_state[s] == WAIT;
      fill_mask[s] = slot_state[s] == FILL && slot_seq[s] == fill_seq;
      ready_mask[s] = slot_state[s] == READY;
      head_mask[s] = slot_state[s] == READY && slot_seq[s] == eq_seq && ctx_valid[s];
      decw_mask[s] = slot_state[s] == EQUALIZE && slot_seq[s] == decw_seq;
      update_mask[s] = slot_state[s] == UPDATE;
      pend_match[s] = pend_first && wait_mask[s] && slot_tag[s] == pend_tag;
      claim_match[s] = claim_req && wait_mask[s] && slot_tag[s] == claim_tag;
      drop_match[s] = (pend_match[s] && pend_drop) || (claim_match[s] && claim_drop);
      aged_mask[s] = wait_mask[s] && wait_age[s] == WAIT_GUARD;
    end
  end

  // allocation and give-up
  logic [3:0] keep_mask;
  logic [3:0] giveup_pick;
  logic [3:0] alloc_mask;
  logic [3:0] giveup_mask;
  logic       giveup;

  // Only a slot that has waited WAIT_GUARD cycles can be given up, so a
  // decoder within the turnaround bound never loses an update. A first beat
  // in the window of a cd_drop beat takes the dropped slot, so that no other
  // waiting section loses its update.
  always_comb begin
    keep_mask = aged_mask & ~pend_match & ~claim_match;
    if (drop_match != 4'b0000) begin
      giveup_pick = lowest_of(drop_match);
    end else if (keep_mask != 4'b0000) begin
      giveup_pick = oldest_of(keep_mask, older);
    end else begin
      giveup_pick = oldest_of(wait_mask, older);
    end
    if (free_mask != 4'b0000) begin
      alloc_mask = lowest_of(free_mask);
    end else begin
      alloc_mask = giveup_pick;
    end
    giveup = first_accepted && free_mask == 4'b0000;
    giveup_mask = giveup ? alloc_mask : 4'b0000;
  end

  assign alloc_valid = first_accepted;
  assign alloc_slot = index_of(alloc_mask);
  assign alloc_block = first_block;

  // Guarantee a slot for a first beat accepted in the next cycle. A waiting
  // slot counts only while no filled section waits for the equalizer, since
  // a section admitted in its place could not start any sooner.
  logic [3:0] avail_mask;

  always_comb begin
    avail_mask = free_mask;
    if (!lossless && ready_mask == 4'b0000) begin
      avail_mask = avail_mask | keep_mask;
    end
    if (first_accepted) begin
      avail_mask = avail_mask & ~alloc_mask;
    end
  end

  assign first_allowed = avail_mask != 4'b0000;

  // claims, the allocation wins a contested slot
  logic [3:0] grant_mask;

  assign grant_mask = lowest_of(claim_match & ~giveup_mask);
  assign claim_grant = grant_mask != 4'b0000;
  assign claim_slot = index_of(grant_mask);

  // raw word write stage
  logic                 fw_valid;
  logic                 fw_last;
  logic [1:0]           fw_slot;
  logic [7:0]           fw_offset;
  logic [CODE_BITS-1:0] fw_word;
  logic                 fill_take;

  assign fill_ready = fill_mask != 4'b0000;
  assign fill_take = fill_valid && fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fw_valid <= 1'b0;
      fw_last <= 1'b0;
    end else begin
      fw_valid <= fill_take;
      fw_last <= fill_take && fill_last;
    end
  end

  always_ff @(posedge clk) begin
    fw_slot <= index_of(fill_mask);
    fw_offset <= fill_offset;
    fw_word <= fill_word;
  end

  // offsets 254 and 255 of every filled slot
  logic [CODE_BITS-1:0] held254 [4];
  logic [CODE_BITS-1:0] held255 [4];

  for (genvar s = 0; s < 4; s++) begin : g_held
    logic gclk254;
    logic gclk255;

    eq_clock_gate u_gate254 (
      .clk     (clk),
      .en      (fw_valid && fw_slot == 2'(s) && fw_offset == 8'd254),
      .test_en (scan_en | ~rst_n),
      .gclk    (gclk254)
    );

    eq_clock_gate u_gate255 (
      .clk     (clk),
      .en      (fw_valid && fw_slot == 2'(s) && fw_offset == 8'd255),
      .test_en (scan_en | ~rst_n),
      .gclk    (gclk255)
    );

    logic [CODE_BITS-1:0] word254;
    logic [CODE_BITS-1:0] word255;

    always_ff @(posedge gclk254) begin
      word254 <= fw_word;
    end

    always_ff @(posedge gclk255) begin
      word255 <= fw_word;
    end

    assign held254[s] = word254;
    assign held255[s] = word255;
  end

  // equalize reader
  logic       rd_active;
  logic [1:0] rd_slot;
  logic [7:0] rd_offset;
  logic       rd_parity;
  logic       next_parity;
  logic [4:0] credits;
  logic [7:0] tag_count;
  logic [7:0] parity_tag [2];
  logic       read_now;
  logic       read_end;
  logic       first_read;
  logic       take_head;

  assign read_now = rd_active && credits != 5'd0;
  assign read_end = read_now && rd_offset == 8'd255;
  assign first_read = read_now && rd_offset == 8'd0;
  assign take_head = head_mask != 4'b0000 && (!rd_active || read_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_active <= 1'b0;
      eq_seq <= 3'd0;
      next_parity <= 1'b0;
    end else begin
      if (take_head) begin
        rd_active <= 1'b1;
        eq_seq <= eq_seq + 3'd1;
        next_parity <= ~next_parity;
      end else if (read_end) begin
        rd_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_head) begin
      rd_slot <= index_of(head_mask);
      rd_offset <= 8'd0;
      rd_parity <= next_parity;
    end else if (read_now) begin
      rd_offset <= rd_offset + 8'd1;
    end
  end

  // output credits and section tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'(CREDITS);
      tag_count <= 8'd0;
    end else begin
      credits <= credits - 5'(read_now) + 5'(beat_sent);
      if (first_read) begin
        tag_count <= tag_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_read) begin
      parity_tag[rd_parity] <= tag_count;
    end
  end

  assign out_tag = parity_tag[out_parity];

  assign eq_load = first_read;
  assign eq_load_slot = rd_slot;
  assign eq_load_parity = rd_parity;

  // slot multiplexer register
  logic       r1_valid;
  logic [1:0] r1_slot;
  logic       r1_first;
  logic       r1_last;
  logic       r1_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      eq_valid <= 1'b0;
    end else begin
      r1_valid <= read_now;
      eq_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_slot <= rd_slot;
    r1_first <= rd_offset == 8'd0;
    r1_last <= rd_offset == 8'd255;
    r1_parity <= rd_parity;
    eq_first <= r1_first;
    eq_last <= r1_last;
    eq_parity <= r1_parity;
    eq_word <= raw_rdata[128*r1_slot +: CODE_BITS];
    eq_word254 <= held254[r1_slot];
    eq_word255 <= held255[r1_slot];
  end

  // decision write stage
  logic                 dw_valid;
  logic [7:0]           dw_offset;
  logic [3*LANES-1:0]   dw_word;
  logic [1:0]           decw_slot;
  logic                 decw_end;

  assign decw_slot = index_of(decw_mask);
  assign decw_end = dw_valid && dw_offset == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dw_valid <= 1'b0;
      dw_offset <= 8'd0;
      decw_seq <= 3'd0;
    end else begin
      dw_valid <= dec_wr_valid;
      if (dw_valid) begin
        dw_offset <= dw_offset + 8'd1;
      end
      if (decw_end) begin
        decw_seq <= decw_seq + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    dw_word <= dec_wr_word;
  end

  // update pass, one claimed slot after the other
  logic       pass_running;
  logic       cur_valid;
  logic [1:0] cur_slot;
  logic       next_valid;
  logic [1:0] next_slot;
  logic       st_take;
  logic       pass_done;
  logic       push;

  assign st_ready = cur_valid;
  assign st_take = st_valid && st_ready;
  assign pass_done = st_take && st_last;
  assign push = claim_grant && !claim_drop;
  assign up_load = st_take && !pass_running;
  assign up_load_slot = cur_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_running <= 1'b0;
    end else if (pass_done) begin
      pass_running <= 1'b0;
    end else if (st_take) begin
      pass_running <= 1'b1;
    end
  end

  // claimed slots in claim order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (pass_done) begin
        cur_valid <= next_valid;
        cur_slot <= next_slot;
        next_valid <= 1'b0;
      end
      if (push) begin
        if (pass_done ? next_valid : cur_valid) begin
          next_valid <= 1'b1;
          next_slot <= claim_slot;
        end else begin
          cur_valid <= 1'b1;
          cur_slot <= claim_slot;
        end
      end
    end
  end

  // update read stage
  logic                 u1_valid;
  logic                 u1_first;
  logic                 u1_last;
  logic [1:0]           u1_slot;
  logic [3*LANES-1:0]   u1_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u1_valid <= 1'b0;
      up_valid <= 1'b0;
    end else begin
      u1_valid <= st_take;
      up_valid <= u1_valid;
    end
  end

  always_ff @(posedge clk) begin
    u1_first <= st_first;
    u1_last <= st_last;
    u1_slot <= cur_slot;
    u1_state <= st_word;
    up_first <= u1_first;
    up_last <= u1_last;
    up_word <= raw_rdata[128*u1_slot +: CODE_BITS];
    up_dec[DEC_BITS-1:0] <= dec_rdata[128*u1_slot +: DEC_BITS];
    up_dec[2*DEC_BITS-1:DEC_BITS] <= dec_rdata[128*u1_slot+64 +: DEC_BITS];
    up_state <= u1_state;
    up_word254 <= held254[u1_slot];
    up_word255 <= held255[u1_slot];
  end

  // slot states
  logic [3:0] fill_done;
  logic [3:0] eq_start;
  logic [3:0] eq_done;
  logic [3:0] out_done;
  logic [3:0] decided;
  logic [3:0] sent;
  logic [3:0] wait_start;
  logic [3:0] up_done;

  // A slot waits for its corrected data once the last decision is written
  // and the section's last beat has left the port, the later of the two.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      fill_done[s] = fw_valid && fw_last && fw_slot == 2'(s);
      eq_start[s] = first_read && rd_slot == 2'(s);
      eq_done[s] = decw_end && decw_slot == 2'(s);
      out_done[s] = last_sent && slot_state[s] == EQUALIZE && slot_seq[s] == sent_seq;
      wait_start[s] = slot_state[s] == EQUALIZE && (decided[s] || eq_done[s]) && (sent[s] || out_done[s]);
      up_done[s] = wb_done && wb_slot == 2'(s);
    end
  end

  // cycles in the wait state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        wait_age[s] <= 8'd0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (wait_start[s]) begin
          wait_age[s] <= 8'd0;
        end else if (wait_mask[s] && wait_age[s] != WAIT_GUARD) begin
          wait_age[s] <= wait_age[s] + 8'd1;
        end
      end
    end
  end

  // section ends at the decision macros and at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided <= 4'b0000;
      sent <= 4'b0000;
      sent_seq <= 3'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (eq_start[s]) begin
          decided[s] <= 1'b0;
          sent[s] <= 1'b0;
        end else begin
          if (eq_done[s]) begin
            decided[s] <= 1'b1;
          end
          if (out_done[s]) begin
            sent[s] <= 1'b1;
          end
        end
      end
      if (last_sent) begin
        sent_seq <= sent_seq + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        slot_state[s] <= FREE;
      end
      older <= 16'h0000;
      alloc_seq <= 3'd0;
      fill_seq <= 3'd0;
      dropped_count <= 16'h0000;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (first_accepted && alloc_mask[s]) begin
          slot_state[s] <= FILL;
        end else if (fill_done[s]) begin
          slot_state[s] <= READY;
        end else if (eq_start[s]) begin
          slot_state[s] <= EQUALIZE;
        end else if (wait_start[s]) begin
          slot_state[s] <= WAIT;
        end else if (grant_mask[s]) begin
          slot_state[s] <= claim_drop ? FREE : UPDATE;
        end else if (up_done[s]) begin
          slot_state[s] <= FREE;
        end
      end

      for (int s = 0; s < 4; s++) begin
        if (wait_start[s]) begin
          for (int j = 0; j < 4; j++) begin
            older[4*s+j] <= 1'b0;
            if (j != s) begin
              older[4*j+s] <= 1'b1;
            end
          end
        end
      end

      if (first_accepted) begin
        alloc_seq <= alloc_seq + 3'd1;
      end
      if (fill_take && fill_last) begin
        fill_seq <= fill_seq + 3'd1;
      end
      if (giveup && dropped_count != 16'hffff) begin
        dropped_count <= dropped_count + 16'h0001;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (first_accepted && alloc_mask[s]) begin
        slot_seq[s] <= alloc_seq;
      end
      if (eq_start[s]) begin
        slot_tag[s] <= tag_count;
      end
    end
  end

  // raw and decision macro ports
  logic [3:0] fill_hit;
  logic [3:0] eq_hit;
  logic [3:0] up_hit;
  logic [3:0] decw_hit;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      fill_hit[s] = fw_valid && fw_slot == 2'(s);
      eq_hit[s] = read_now && rd_slot == 2'(s);
      up_hit[s] = st_take && cur_slot == 2'(s);
      decw_hit[s] = dw_valid && decw_slot == 2'(s);

      raw_ce[s] = fill_hit[s] || eq_hit[s] || up_hit[s];
      raw_we[s] = fill_hit[s];
      if (fill_hit[s]) begin
        raw_addr[8*s +: 8] = fw_offset;
      end else if (eq_hit[s]) begin
        raw_addr[8*s +: 8] = rd_offset;
      end else begin
        raw_addr[8*s +: 8] = st_offset;
      end

      dec_ce[2*s] = decw_hit[s] || up_hit[s];
      dec_ce[2*s+1] = decw_hit[s] || up_hit[s];
      dec_we[2*s] = decw_hit[s];
      dec_we[2*s+1] = decw_hit[s];
      dec_addr[16*s +: 8] = decw_hit[s] ? dw_offset : st_offset;
      dec_addr[16*s+8 +: 8] = decw_hit[s] ? dw_offset : st_offset;
    end
  end

  assign raw_wdata = {{(128-CODE_BITS){1'b0}}, fw_word};
  assign dec_wdata[63:0] = {{(64-DEC_BITS){1'b0}}, dw_word[DEC_BITS-1:0]};
  assign dec_wdata[127:64] = {{(64-DEC_BITS){1'b0}}, dw_word[2*DEC_BITS-1:DEC_BITS]};

  // checks
  for (genvar s = 0; s < 4; s++) begin : g_check
    a_raw_one_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(fill_hit[s] && eq_hit[s]) && !(fill_hit[s] && up_hit[s]) && !(eq_hit[s] && up_hit[s]));

    a_dec_one_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(decw_hit[s] && up_hit[s]));
  end

  a_alloc_has_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    first_accepted |-> alloc_mask != 4'b0000);

  a_claimed_never_given_up: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    giveup |-> slot_state[alloc_slot] == WAIT);

  a_given_up_after_guard: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    giveup |-> (aged_mask[alloc_slot] || drop_match[alloc_slot]));

  // The first beat of a section read with at most 12 beats ahead of it leaves
  // within 12 cycles of its first raw read, unless the port holds a beat back
  // (dec_valid high, dec_ready low) in a cycle from the read until it leaves.
  // The beats ahead are those read before the first read that have not left
  // the port; beat_sent returns a beat's credit one cycle after it leaves, so
  // the beat that left in the cycle before the read is taken off here.
  logic       beat_held;
  logic [4:0] beats_ahead;
  logic       output_waiting;
  logic       clear_read;

  assign beat_held = dec_valid && !dec_ready;
  assign beats_ahead = 5'(CREDITS) - credits - 5'(beat_sent);
  assign output_waiting = !beat_held && !first_beat_sent;
  assign clear_read = first_read && beats_ahead <= 5'd12 && !beat_held;

  a_first_beat_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !($past(clear_read, 12) === 1'b1 &&
      $past(output_waiting, 11) &&
      $past(output_waiting, 10) &&
      $past(output_waiting, 9) &&
      $past(output_waiting, 8) &&
      $past(output_waiting, 7) &&
      $past(output_waiting, 6) &&
      $past(output_waiting, 5) &&
      $past(output_waiting, 4) &&
      $past(output_waiting, 3) &&
      $past(output_waiting, 2) &&
      $past(output_waiting, 1) &&
      output_waiting));

  a_fill_has_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fill_valid |-> fill_ready);

  a_last_beat_has_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    last_sent |-> out_done != 4'b0000);

  a_decision_has_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    dw_valid |-> decw_mask != 4'b0000);

  a_pass_starts_first: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    st_take |-> st_first == !pass_running);

  a_write_back_in_update: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    wb_done |-> slot_state[wb_slot] == UPDATE);

  a_claim_order_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push |-> !(cur_valid && next_valid && !pass_done));

  a_credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    credits <= 5'(CREDITS));

endmodule
