// Equalizer lane

module eq_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         eq_valid,
  input  logic         eq_first,
  input  logic         eq_last,
  input  logic         eq_parity,
  input  logic [4:0]   eq_code,
  input  logic [4:0]   eq_right_code,
  input  logic [4:0]   eq_left_code254,
  input  logic [4:0]   eq_left_code255,
  input  logic [319:0] tab_a_coef,
  input  logic [319:0] tab_b_coef,
  input  logic [83:0]  tab_a_thr,
  input  logic [83:0]  tab_b_thr,
  input  logic [2:0]   tab_a_rel_shift,
  input  logic [2:0]   tab_b_rel_shift,
  output logic         dec_wr_valid,
  output logic [2:0]   dec_wr_dec,
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic         out_parity,
  output logic [2:0]   out_dec,
  output logic [3:0]   out_rel,

  input  logic         up_valid,
  input  logic         up_first,
  input  logic         up_last,
  input  logic [4:0]   up_code,
  input  logic [4:0]   up_right_code,
  input  logic [4:0]   up_left_code254,
  input  logic [4:0]   up_left_code255,
  input  logic [2:0]   up_dec,
  input  logic [2:0]   up_state,
  input  logic [319:0] tab_u_coef,
  input  logic [83:0]  tab_u_thr,
  input  logic [95:0]  tab_u_mean,
  output logic         r_valid,
  output logic         r_first,
  output logic         r_last,
  output logic         r_nz,
  output logic         r_sign,
  output logic [1:0]   r_exp,
  output logic [3:0]   r_exist,
  output logic [11:0]  r_nstate,
  output logic [2:0]   r_cs
);

  localparam int UP_LAT = 6;

  localparam bit HAS_LEFT  = LANE != 0;
  localparam bit HAS_RIGHT = LANE != LANES - 1;

  // neighbor positions in the coefficient table
  localparam int POS_MINUS2 = 0;
  localparam int POS_MINUS1 = 1;
  localparam int POS_PLUS1  = 2;
  localparam int POS_PLUS2  = 3;

  // boundary code slots
  localparam int LEFT254 = 0;
  localparam int LEFT255 = 1;
  localparam int RIGHT0  = 2;
  localparam int RIGHT1  = 3;

  // count seven bits with two full adders and a final one
  function automatic logic [2:0] count_seven(input logic [6:0] bits);
    logic [1:0] first_sum;
    logic [1:0] second_sum;
    logic [2:0] total;
    first_sum = bits[0] + bits[1] + bits[2];
    second_sum = bits[3] + bits[4] + bits[5];
    total = first_sum + second_sum + bits[6];
    return total;
  endfunction

  function automatic logic [2:0] slice_value(input logic signed [12:0] value, input logic [83:0] thresholds);
    logic signed [11:0] threshold;
    logic [6:0] reached;
    for (int j = 0; j < 7; j++) begin
      threshold = thresholds[12*j +: 12];
      reached[j] = value >= threshold;
    end
    return count_seven(reached);
  endfunction

  // subtract every threshold from a value, seven 14-bit results
  function automatic logic [97:0] threshold_differences(input logic signed [12:0] value, input logic [83:0] thresholds);
    logic signed [11:0] threshold;
    logic signed [13:0] difference;
    logic [97:0] differences;
    for (int j = 0; j < 7; j++) begin
      threshold = thresholds[12*j +: 12];
      difference = value - threshold;
      differences[14*j +: 14] = difference;
    end
    return differences;
  endfunction

  function automatic logic [2:0] slice_code(input logic [4:0] code, input logic [83:0] thresholds);
    return slice_value({3'b000, code, 5'b00000}, thresholds);
  endfunction

  function automatic logic signed [9:0] coefficient(input logic [319:0] coefs, input int position, input logic [2:0] state);
    return coefs[10*(8*position + state) +: 10];
  endfunction

  function automatic logic signed [11:0] state_mean(input logic [95:0] means, input logic [2:0] state);
    return means[12*state +: 12];
  endfunction

  // scale a distance given as a signed difference, saturating at 15
  // A negative difference is inverted and its +1 added after the shift, which
  // keeps a 13-bit negation out of the reliability path. The +1 reaches the
  // scaled value only when every bit shifted out is 1. Differences of -8192
  // would differ from a true negation but cannot occur.
  function automatic logic [3:0] scaled_distance(input logic signed [13:0] difference, input logic [2:0] shift);
    logic [12:0] inverted;
    logic [12:0] scaled;
    logic [6:0] dropped;
    logic carry;
    inverted = difference[13] ? ~difference[12:0] : difference[12:0];
    scaled = inverted >> shift;
    dropped = ~(7'h7f << shift);
    carry = difference[13] && ((inverted[6:0] & dropped) == dropped);
    if (scaled >= 13'd15) begin
      return 4'd15;
    end
    return scaled[3:0] + {3'b000, carry};
  endfunction

  function automatic logic [3:0] reliability(input logic [97:0] differences, input logic [2:0] decision, input logic [2:0] shift);
    logic [111:0] padded;
    logic [2:0] lower_index;
    logic signed [13:0] lower_difference;
    logic signed [13:0] upper_difference;
    logic [3:0] lower_rel;
    logic [3:0] upper_rel;
    padded = {14'd0, differences};
    lower_index = decision - 3'd1;
    lower_difference = padded[14*lower_index +: 14];
    upper_difference = padded[14*decision +: 14];
    lower_rel = scaled_distance(lower_difference, shift);
    upper_rel = scaled_distance(upper_difference, shift);
    // a missing bounding threshold counts as distance 4095, which always saturates
    if (decision == 3'd0) begin
      lower_rel = 4'd15;
    end
    if (decision == 3'd7) begin
      upper_rel = 4'd15;
    end
    return (lower_rel < upper_rel) ? lower_rel : upper_rel;
  endfunction

  // equalize stream

  logic eq_clk;
  logic eq_busy;

  logic eq_after_first;
  logic s1_valid;
  logic s1_first;
  logic s1_second;
  logic s1_last;
  logic s1_parity;
  logic [4:0] s1_code;

  logic [4:0] eq_boundary_code [4];
  logic [3:0] eq_pending;
  logic eq_boundary_parity;
  logic [1:0] eq_slice_index;
  logic [2:0] eq_boundary_t;
  logic [2:0] eq_t_left254;
  logic [2:0] eq_t_left255;
  logic [2:0] eq_t_right0 [2];
  logic [2:0] eq_t_right1 [2];

  logic [83:0] s1_thr;
  logic s2_valid;
  logic s2_first;
  logic s2_second;
  logic s2_last;
  logic s2_parity;
  logic [4:0] s2_code;
  logic [2:0] s2_t;
  logic [4:0] w1_code;
  logic [2:0] w1_t;
  logic w1_first;
  logic w1_second;
  logic signed [12:0] w2_partial;
  logic w2_first;
  logic w2_second;

  logic [1:0] eq_tail;
  logic [4:0] eq_tail_next_code;
  logic eq_tail_parity;
  logic signed [12:0] eq_tail_partial;

  logic [4:0] plus1_code;
  logic plus1_parity;
  logic [2:0] plus1_state;
  logic plus1_exists;
  logic [319:0] plus1_coef;
  logic signed [12:0] plus1_partial;

  logic fire_normal;
  logic fire_valid;
  logic fire_first;
  logic fire_second;
  logic fire_last;
  logic fire_parity;
  logic signed [12:0] fire_plus1_partial;
  logic [2:0] fire_t_plus2;
  logic fire_has_plus2;
  logic [319:0] fire_coef;
  logic signed [12:0] fire_partial;

  logic s3_valid;
  logic s3_first;
  logic s3_second;
  logic s3_last;
  logic s3_parity;
  logic signed [12:0] s3_partial;
  logic [79:0] s3_minus2_column;

  logic [2:0] s3_state_minus2;
  logic signed [9:0] s3_minus2;
  logic s3_has_minus2;
  logic signed [12:0] s3_partial_next;

  logic s4_valid;
  logic s4_first;
  logic s4_last;
  logic s4_parity;
  logic signed [12:0] s4_partial;

  logic [319:0] s4_coef;
  logic [83:0] s4_thr;
  logic [2:0] s4_state_minus1;
  logic signed [9:0] s4_minus1;
  logic [97:0] s4_difference;
  logic [6:0] s4_reached;
  logic [2:0] s4_decision;
  logic signed [12:0] s4_value;

  logic s5_valid;
  logic s5_first;
  logic s5_last;
  logic s5_parity;
  logic signed [12:0] s5_value;
  logic [2:0] decision;
  logic [2:0] decision_prev;

  logic [83:0] s5_thr;
  logic [2:0] s5_rel_shift;
  logic [97:0] s5_difference;

  // open the gate while any cell is in flight
  assign eq_busy = eq_valid | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | out_valid | (eq_tail != 2'd0) | (eq_pending != 4'd0);

  eq_clock_gate u_eq_gate (
    .clk     (clk),
    .en      (eq_busy),
    .test_en (scan_en | ~rst_n),
    .gclk    (eq_clk)
  );

  // input stage
  always_ff @(posedge eq_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= eq_valid;
    end
  end

  always_ff @(posedge eq_clk) begin
    if (!rst_n) begin
      eq_after_first <= 1'b0;
    end else if (eq_valid) begin
      eq_after_first <= eq_first;
    end
  end

  always_ff @(posedge eq_clk) begin
    s1_first <= eq_first;
    s1_second <= eq_after_first;
    s1_last <= eq_last;
    s1_code <= eq_code;
  end

  // hold the parity across gaps for the boundary slices
  always_ff @(posedge eq_clk) begin
    if (eq_valid) begin
      s1_parity <= eq_parity;
    end
  end

  // capture boundary codes
  always_ff @(posedge eq_clk) begin
    if (eq_valid && eq_first) begin
      eq_boundary_code[LEFT254] <= eq_left_code254;
      eq_boundary_code[LEFT255] <= eq_left_code255;
      eq_boundary_code[RIGHT0] <= eq_right_code;
      eq_boundary_parity <= eq_parity;
    end
    if (eq_valid && eq_after_first) begin
      eq_boundary_code[RIGHT1] <= eq_right_code;
    end
  end

  // pick the oldest boundary code still to be sliced
  always_comb begin
    eq_slice_index = 2'd3;
    for (int i = 3; i >= 0; i--) begin
      if (eq_pending[i]) begin
        eq_slice_index = 2'(i);
      end
    end
  end

  always_ff @(posedge eq_clk) begin
    if (!rst_n) begin
      eq_pending <= 4'd0;
    end else begin
      if (eq_pending != 4'd0) begin
        eq_pending[eq_slice_index] <= 1'b0;
      end
      if (eq_valid && eq_first) begin
        eq_pending[LEFT254] <= HAS_LEFT;
        eq_pending[LEFT255] <= HAS_LEFT;
        eq_pending[RIGHT0] <= HAS_RIGHT;
      end
      if (eq_valid && eq_after_first) begin
        eq_pending[RIGHT1] <= HAS_RIGHT;
      end
    end
  end

  // slice boundary codes one per cycle
  // The input stage holds a cell of the same section while any slice is
  // pending, so its thresholds serve the boundary codes as well.
  assign s1_thr = s1_parity ? tab_b_thr : tab_a_thr;
  assign eq_boundary_t = slice_code(eq_boundary_code[eq_slice_index], s1_thr);

  always_ff @(posedge eq_clk) begin
    if (eq_pending[eq_slice_index]) begin
      case (eq_slice_index)
        2'd0: eq_t_left254 <= eq_boundary_t;
        2'd1: eq_t_left255 <= eq_boundary_t;
        2'd2: eq_t_right0[eq_boundary_parity] <= eq_boundary_t;
        default: eq_t_right1[eq_boundary_parity] <= eq_boundary_t;
      endcase
    end
  end

  // tentative decisions and the neighbor window
  always_ff @(posedge eq_clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge eq_clk) begin
    if (s1_valid) begin
      s2_first <= s1_first;
      s2_second <= s1_second;
      s2_last <= s1_last;
      s2_parity <= s1_parity;
      s2_code <= s1_code;
      s2_t <= slice_code(s1_code, s1_thr);
      w1_code <= s2_code;
      w1_t <= s2_t;
      w1_first <= s2_first;
      w1_second <= s2_second;
      w2_partial <= plus1_partial;
      w2_first <= w1_first;
      w2_second <= w1_second;
    end
  end

  // cell k fires when t(k+2) arrives, cells 254 and 255 in the two cycles after the last
  assign fire_normal = s2_valid & ~s2_first & ~s2_second;

  always_ff @(posedge eq_clk) begin
    if (!rst_n) begin
      eq_tail <= 2'd0;
    end else if (fire_normal && s2_last) begin
      eq_tail <= 2'd1;
    end else if (eq_tail == 2'd1) begin
      eq_tail <= 2'd2;
    end else begin
      eq_tail <= 2'd0;
    end
  end

  // choose the cell that takes its +1 term
  // A tail cell takes its +1 term in the cycle before it fires, with the
  // tail's own parity, because s2 may already hold the next section.
  always_comb begin
    plus1_code = w1_code;
    plus1_parity = s2_parity;
    plus1_state = s2_t;
    plus1_exists = 1'b1;
    if (eq_tail == 2'd1) begin
      plus1_code = eq_tail_next_code;
      plus1_parity = eq_tail_parity;
      plus1_state = eq_t_right0[eq_tail_parity];
      plus1_exists = HAS_RIGHT;
    end
  end

  // subtract the +1 term
  assign plus1_coef = plus1_parity ? tab_b_coef : tab_a_coef;

  always_comb begin
    plus1_partial = {3'b000, plus1_code, 5'b00000};
    if (plus1_exists) begin
      plus1_partial = plus1_partial - coefficient(plus1_coef, POS_PLUS1, plus1_state);
    end
  end

  // hold the tail cells
  always_ff @(posedge eq_clk) begin
    if (fire_normal && s2_last) begin
      eq_tail_next_code <= s2_code;
      eq_tail_parity <= s2_parity;
      eq_tail_partial <= plus1_partial;
    end else if (eq_tail == 2'd1) begin
      eq_tail_partial <= plus1_partial;
    end
  end

  always_comb begin
    fire_valid = fire_normal;
    fire_first = w2_first;
    fire_second = w2_second;
    fire_last = 1'b0;
    fire_parity = s2_parity;
    fire_plus1_partial = w2_partial;
    fire_t_plus2 = s2_t;
    fire_has_plus2 = 1'b1;
    if (eq_tail != 2'd0) begin
      fire_valid = 1'b1;
      fire_first = 1'b0;
      fire_second = 1'b0;
      fire_last = eq_tail == 2'd2;
      fire_parity = eq_tail_parity;
      fire_plus1_partial = eq_tail_partial;
      fire_t_plus2 = (eq_tail == 2'd1) ? eq_t_right0[eq_tail_parity] : eq_t_right1[eq_tail_parity];
      fire_has_plus2 = HAS_RIGHT;
    end
  end

  // subtract the +2 term
  assign fire_coef = fire_parity ? tab_b_coef : tab_a_coef;

  always_comb begin
    fire_partial = fire_plus1_partial;
    if (fire_has_plus2) begin
      fire_partial = fire_partial - coefficient(fire_coef, POS_PLUS2, fire_t_plus2);
    end
  end

  always_ff @(posedge eq_clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= fire_valid;
    end
  end

  always_ff @(posedge eq_clk) begin
    s3_first <= fire_first;
    s3_second <= fire_second;
    s3_last <= fire_last;
    s3_parity <= fire_parity;
    s3_partial <= fire_partial;
    s3_minus2_column <= fire_coef[80*POS_MINUS2 +: 80];
  end

  // subtract the -2 term
  // d(k-2) is still the newest decision when cell k-1 is being sliced in the
  // same cycle, and the one before it otherwise.
  always_comb begin
    if (s3_first) begin
      s3_state_minus2 = eq_t_left254;
    end else if (s3_second) begin
      s3_state_minus2 = eq_t_left255;
    end else if (s4_valid) begin
      s3_state_minus2 = decision;
    end else begin
      s3_state_minus2 = decision_prev;
    end
    s3_minus2 = s3_minus2_column[10*s3_state_minus2 +: 10];
    s3_has_minus2 = HAS_LEFT || !(s3_first || s3_second);
    s3_partial_next = s3_partial;
    if (s3_has_minus2) begin
      s3_partial_next = s3_partial - s3_minus2;
    end
  end

  always_ff @(posedge eq_clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge eq_clk) begin
    s4_first <= s3_first;
    s4_last <= s3_last;
    s4_parity <= s3_parity;
    s4_partial <= s3_partial_next;
  end

  // subtract the thresholds from the partial value beside the loop
  assign s4_thr = s4_parity ? tab_b_thr : tab_a_thr;

  assign s4_difference = threshold_differences(s4_partial, s4_thr);

  // decision loop: select c[-1] by d(k-1)
  // Lane 0's cell 0 forces the term to 0 after the select, so that its
  // unwritten left neighbor never reaches the decision as an unknown.
  assign s4_coef = s4_parity ? tab_b_coef : tab_a_coef;
  assign s4_state_minus1 = s4_first ? eq_t_left255 : decision;

  always_comb begin
    s4_minus1 = coefficient(s4_coef, POS_MINUS1, s4_state_minus1);
    if (!HAS_LEFT && s4_first) begin
      s4_minus1 = 10'sd0;
    end
  end

  // count the thresholds that v reaches
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      s4_reached[j] = $signed(s4_difference[14*j +: 14]) >= s4_minus1;
    end
  end

  assign s4_decision = count_seven(s4_reached);

  // form v for the reliability
  assign s4_value = s4_partial - s4_minus1;

  always_ff @(posedge eq_clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge eq_clk) begin
    if (s4_valid) begin
      decision <= s4_decision;
      decision_prev <= decision;
    end
  end

  always_ff @(posedge eq_clk) begin
    s5_value <= s4_value;
    s5_first <= s4_first;
    s5_last <= s4_last;
    s5_parity <= s4_parity;
  end

  // take the reliability's table along
  // The parity select ahead of the subtraction cost the reliability stage about 135 ps. A table is never
  // loaded again while a cell of its section is in the lane, so reading it one cycle earlier is the same.
  always_ff @(posedge eq_clk) begin
    s5_thr <= s4_thr;
    s5_rel_shift <= s4_parity ? tab_b_rel_shift : tab_a_rel_shift;
  end

  assign dec_wr_valid = s5_valid;
  assign dec_wr_dec = decision;

  // reliability and output registers
  // subtract every threshold from v
  assign s5_difference = threshold_differences(s5_value, s5_thr);

  always_ff @(posedge eq_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s5_valid;
    end
  end

  always_ff @(posedge eq_clk) begin
    out_first <= s5_first;
    out_last <= s5_last;
    out_parity <= s5_parity;
    out_dec <= decision;
    out_rel <= reliability(s5_difference, decision, s5_rel_shift);
  end

  // update stream

  logic up_clk;
  logic up_busy;

  logic up_after_first;
  logic up_pass;
  logic u1_valid;
  logic u1_first;
  logic u1_second;
  logic u1_last;
  logic u1_pass;
  logic [4:0] u1_code;
  logic [2:0] u1_dec;
  logic [2:0] u1_cs;

  logic [4:0] up_boundary_code [4];
  logic [3:0] up_pending;
  logic up_boundary_pass;
  logic [1:0] up_slice_index;
  logic [2:0] up_boundary_t;
  logic [2:0] up_t_left254;
  logic [2:0] up_t_left255;
  logic [2:0] up_t_right0 [2];
  logic [2:0] up_t_right1 [2];

  logic u2_valid;
  logic u2_first;
  logic u2_second;
  logic u2_last;
  logic u2_pass;
  logic [4:0] u2_code;
  logic [2:0] u2_t;
  logic [2:0] u2_dec;
  logic [2:0] u2_cs;
  logic [4:0] v1_code;
  logic [2:0] v1_t;
  logic [2:0] v1_dec;
  logic [2:0] v1_cs;
  logic v1_first;
  logic v1_second;
  logic [4:0] v2_code;
  logic [2:0] v2_dec;
  logic [2:0] v2_cs;
  logic v2_first;
  logic v2_second;
  logic [2:0] v3_dec;
  logic [2:0] v4_dec;

  logic [1:0] up_tail;
  logic up_tail_pass;
  logic [4:0] up_tail_code;
  logic [4:0] up_tail_next_code;
  logic [2:0] up_tail_cs;
  logic [2:0] up_tail_next_cs;
  logic [2:0] up_tail_t;
  logic [2:0] up_tail_dec_minus2;
  logic [2:0] up_tail_dec_minus1;
  logic [2:0] up_tail_dec_last;

  logic up_fire_normal;
  logic up_fire_valid;
  logic up_fire_first;
  logic up_fire_last;
  logic [4:0] up_fire_code;
  logic [2:0] up_fire_cs;
  logic [11:0] up_fire_state;
  logic [3:0] up_fire_exist;
  logic signed [13:0] up_fire_left_sum;
  logic signed [10:0] up_fire_right_sum;

  logic u3_valid;
  logic u3_first;
  logic u3_last;
  logic signed [13:0] u3_left_sum;
  logic signed [10:0] u3_right_sum;
  logic [3:0] u3_exist;
  logic [11:0] u3_state;
  logic [2:0] u3_cs;
  logic signed [13:0] u3_error;
  logic [12:0] u3_magnitude;

  // open the gate while any cell is in flight
  assign up_busy = up_valid | u1_valid | u2_valid | u3_valid | r_valid | (up_tail != 2'd0) | (up_pending != 4'd0);

  eq_clock_gate u_up_gate (
    .clk     (clk),
    .en      (up_busy),
    .test_en (scan_en | ~rst_n),
    .gclk    (up_clk)
  );

  // input stage
  always_ff @(posedge up_clk) begin
    if (!rst_n) begin
      u1_valid <= 1'b0;
    end else begin
      u1_valid <= up_valid;
    end
  end

  always_ff @(posedge up_clk) begin
    if (!rst_n) begin
      up_after_first <= 1'b0;
      up_pass <= 1'b0;
    end else if (up_valid) begin
      up_after_first <= up_first;
      up_pass <= up_pass ^ up_first;
    end
  end

  always_ff @(posedge up_clk) begin
    u1_first <= up_first;
    u1_second <= up_after_first;
    u1_last <= up_last;
    u1_pass <= up_pass ^ up_first;
    u1_code <= up_code;
    u1_dec <= up_dec;
    u1_cs <= up_state;
  end

  // capture boundary codes
  always_ff @(posedge up_clk) begin
    if (up_valid && up_first) begin
      up_boundary_code[LEFT254] <= up_left_code254;
      up_boundary_code[LEFT255] <= up_left_code255;
      up_boundary_code[RIGHT0] <= up_right_code;
      up_boundary_pass <= up_pass ^ 1'b1;
    end
    if (up_valid && up_after_first) begin
      up_boundary_code[RIGHT1] <= up_right_code;
    end
  end

  // pick the oldest boundary code still to be sliced
  always_comb begin
    up_slice_index = 2'd3;
    for (int i = 3; i >= 0; i--) begin
      if (up_pending[i]) begin
        up_slice_index = 2'(i);
      end
    end
  end

  always_ff @(posedge up_clk) begin
    if (!rst_n) begin
      up_pending <= 4'd0;
    end else begin
      if (up_pending != 4'd0) begin
        up_pending[up_slice_index] <= 1'b0;
      end
      if (up_valid && up_first) begin
        up_pending[LEFT254] <= HAS_LEFT;
        up_pending[LEFT255] <= HAS_LEFT;
        up_pending[RIGHT0] <= HAS_RIGHT;
      end
      if (up_valid && up_after_first) begin
        up_pending[RIGHT1] <= HAS_RIGHT;
      end
    end
  end

  // slice boundary codes one per cycle
  assign up_boundary_t = slice_code(up_boundary_code[up_slice_index], tab_u_thr);

  always_ff @(posedge up_clk) begin
    if (up_pending[up_slice_index]) begin
      case (up_slice_index)
        2'd0: up_t_left254 <= up_boundary_t;
        2'd1: up_t_left255 <= up_boundary_t;
        2'd2: up_t_right0[up_boundary_pass] <= up_boundary_t;
        default: up_t_right1[up_boundary_pass] <= up_boundary_t;
      endcase
    end
  end

  // tentative decisions and the neighbor window
  always_ff @(posedge up_clk) begin
    if (!rst_n) begin
      u2_valid <= 1'b0;
    end else begin
      u2_valid <= u1_valid;
    end
  end

  always_ff @(posedge up_clk) begin
    if (u1_valid) begin
      u2_first <= u1_first;
      u2_second <= u1_second;
      u2_last <= u1_last;
      u2_pass <= u1_pass;
      u2_code <= u1_code;
      u2_t <= slice_code(u1_code, tab_u_thr);
      u2_dec <= u1_dec;
      u2_cs <= u1_cs;
      v1_code <= u2_code;
      v1_t <= u2_t;
      v1_dec <= u2_dec;
      v1_cs <= u2_cs;
      v1_first <= u2_first;
      v1_second <= u2_second;
      v2_code <= v1_code;
      v2_dec <= v1_dec;
      v2_cs <= v1_cs;
      v2_first <= v1_first;
      v2_second <= v1_second;
      v3_dec <= v2_dec;
      v4_dec <= v3_dec;
    end
  end

  // cell k fires when t(k+2) arrives, cells 254 and 255 in the two cycles after the last
  assign up_fire_normal = u2_valid & ~u2_first & ~u2_second;

  always_ff @(posedge up_clk) begin
    if (!rst_n) begin
      up_tail <= 2'd0;
    end else if (up_fire_normal && u2_last) begin
      up_tail <= 2'd1;
    end else if (up_tail == 2'd1) begin
      up_tail <= 2'd2;
    end else begin
      up_tail <= 2'd0;
    end
  end

  always_ff @(posedge up_clk) begin
    if (up_fire_normal && u2_last) begin
      up_tail_pass <= u2_pass;
      up_tail_code <= v1_code;
      up_tail_next_code <= u2_code;
      up_tail_cs <= v1_cs;
      up_tail_next_cs <= u2_cs;
      up_tail_t <= u2_t;
      up_tail_dec_minus2 <= v3_dec;
      up_tail_dec_minus1 <= v2_dec;
      up_tail_dec_last <= v1_dec;
    end else if (up_tail == 2'd1) begin
      up_tail_code <= up_tail_next_code;
      up_tail_cs <= up_tail_next_cs;
      up_tail_t <= up_t_right0[up_tail_pass];
      up_tail_dec_minus2 <= up_tail_dec_minus1;
      up_tail_dec_minus1 <= up_tail_dec_last;
    end
  end

  // neighbor states of the firing cell (p = -2, -1, +1, +2)
  always_comb begin
    up_fire_valid = up_fire_normal;
    up_fire_first = v2_first;
    up_fire_last = 1'b0;
    up_fire_code = v2_code;
    up_fire_cs = v2_cs;
    up_fire_state[2:0] = v4_dec;
    up_fire_state[5:3] = v3_dec;
    up_fire_state[8:6] = v1_t;
    up_fire_state[11:9] = u2_t;
    up_fire_exist = 4'b1111;
    if (v2_first) begin
      up_fire_state[2:0] = up_t_left254;
      up_fire_state[5:3] = up_t_left255;
      up_fire_exist[0] = HAS_LEFT;
      up_fire_exist[1] = HAS_LEFT;
    end
    if (v2_second) begin
      up_fire_state[2:0] = up_t_left255;
      up_fire_exist[0] = HAS_LEFT;
    end
    if (up_tail != 2'd0) begin
      up_fire_valid = 1'b1;
      up_fire_first = 1'b0;
      up_fire_last = up_tail == 2'd2;
      up_fire_code = up_tail_code;
      up_fire_cs = up_tail_cs;
      up_fire_state[2:0] = up_tail_dec_minus2;
      up_fire_state[5:3] = up_tail_dec_minus1;
      up_fire_state[8:6] = up_tail_t;
      up_fire_state[11:9] = (up_tail == 2'd1) ? up_t_right0[up_tail_pass] : up_t_right1[up_tail_pass];
      up_fire_exist[0] = 1'b1;
      up_fire_exist[1] = 1'b1;
      up_fire_exist[2] = HAS_RIGHT || (up_tail == 2'd1);
      up_fire_exist[3] = HAS_RIGHT;
    end
  end

  // subtract the mean and the left terms from the code
  always_comb begin
    up_fire_left_sum = {4'b0000, up_fire_code, 5'b00000};
    up_fire_left_sum = up_fire_left_sum - state_mean(tab_u_mean, up_fire_cs);
    for (int p = POS_MINUS2; p <= POS_MINUS1; p++) begin
      if (up_fire_exist[p]) begin
        up_fire_left_sum = up_fire_left_sum - coefficient(tab_u_coef, p, up_fire_state[3*p +: 3]);
      end
    end
  end

  // add the right terms apart
  always_comb begin
    up_fire_right_sum = 11'sd0;
    for (int p = POS_PLUS1; p <= POS_PLUS2; p++) begin
      if (up_fire_exist[p]) begin
        up_fire_right_sum = up_fire_right_sum + coefficient(tab_u_coef, p, up_fire_state[3*p +: 3]);
      end
    end
  end

  always_ff @(posedge up_clk) begin
    if (!rst_n) begin
      u3_valid <= 1'b0;
    end else begin
      u3_valid <= up_fire_valid;
    end
  end

  always_ff @(posedge up_clk) begin
    u3_first <= up_fire_first;
    u3_last <= up_fire_last;
    u3_left_sum <= up_fire_left_sum;
    u3_right_sum <= up_fire_right_sum;
    u3_exist <= up_fire_exist;
    u3_state <= up_fire_state;
    u3_cs <= up_fire_cs;
  end

  // quantize the error to a signed power of two
  assign u3_error = u3_left_sum - u3_right_sum;
  assign u3_magnitude = u3_error[13] ? 13'(-u3_error) : u3_error[12:0];

  always_ff @(posedge up_clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= u3_valid;
    end
  end

  always_ff @(posedge up_clk) begin
    r_first <= u3_first;
    r_last <= u3_last;
    r_nz <= u3_magnitude >= 13'd16;
    r_sign <= u3_error[13];
    if (u3_magnitude >= 13'd128) begin
      r_exp <= 2'd3;
    end else if (u3_magnitude >= 13'd64) begin
      r_exp <= 2'd2;
    end else if (u3_magnitude >= 13'd32) begin
      r_exp <= 2'd1;
    end else begin
      r_exp <= 2'd0;
    end
    r_exist <= u3_exist;
    r_nstate <= u3_state;
    r_cs <= u3_cs;
  end

endmodule
