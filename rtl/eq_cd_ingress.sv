// Corrected-data ingress

module eq_cd_ingress #(
  parameter int LANES = 24
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_n_early,
  input  logic                 scan_en,
  input  logic                 ctrl_ready,

  // port
  input  logic [127:0]         cd_data,
  input  logic                 cd_valid,
  output logic                 cd_ready,
  input  logic                 cd_first,
  input  logic                 cd_drop,
  input  logic [7:0]           cd_tag,

  // first beat seen at the port register, and the claim one cycle later
  output logic                 pend_first,
  output logic                 pend_drop,
  output logic [7:0]           pend_tag,
  output logic                 claim_req,
  output logic                 claim_drop,
  output logic [7:0]           claim_tag,
  input  logic                 claim_grant,
  input  logic [1:0]           claim_slot,

  // last corrected beat of a claimed section
  output logic                 complete_valid,
  output logic [1:0]           complete_slot,

  // corrected states, one offset per cycle
  output logic                 st_valid,
  input  logic                 st_ready,
  output logic [3*LANES-1:0]   st_word,
  output logic [7:0]           st_offset,
  output logic                 st_first,
  output logic                 st_last,

  output logic [15:0]          stale_count
);

  localparam int SECTION_BEATS = 6 * LANES;
  localparam int DEPTH = 8;

  // local reset copy for the ready output
  logic reset_local_n;

  always_ff @(posedge clk) begin
    reset_local_n <= rst_n_early;
  end

  // port registers
  logic         ready_q;
  logic         p_valid;
  logic [127:0] p_data;
  logic         p_first_pin;
  logic         p_drop;
  logic [7:0]   p_tag;

  assign cd_ready = ready_q && reset_local_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= cd_valid && cd_ready;
    end
  end

  always_ff @(posedge clk) begin
    p_data <= cd_data;
    p_first_pin <= cd_first;
    p_drop <= cd_drop;
    p_tag <= cd_tag;
  end

  // position in the corrected section
  logic       expect_first;
  logic [7:0] beat_count;
  logic       expect_first_next;
  logic [7:0] beat_count_next;
  logic       p_first;
  logic       p_last;

  assign p_first = p_valid && expect_first;
  assign p_last = p_valid && (expect_first ? p_drop : beat_count == 8'(SECTION_BEATS - 1));

  always_comb begin
    expect_first_next = expect_first;
    beat_count_next = beat_count;
    if (p_valid) begin
      if (expect_first) begin
        if (!p_drop) begin
          expect_first_next = 1'b0;
          beat_count_next = 8'd1;
        end
      end else begin
        beat_count_next = beat_count + 8'd1;
        if (beat_count == 8'(SECTION_BEATS - 1)) begin
          expect_first_next = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first <= 1'b1;
      beat_count <= 8'd0;
    end else begin
      expect_first <= expect_first_next;
      beat_count <= beat_count_next;
    end
  end

  assign pend_first = p_first;
  assign pend_drop = p_drop;
  assign pend_tag = p_tag;

  // decide stage
  logic         d_valid;
  logic         d_first;
  logic         d_last;
  logic         d_drop;
  logic [7:0]   d_tag;
  logic [127:0] d_data;
  logic         claimed;
  logic [1:0]   claimed_slot;
  logic         push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_first <= p_first;
    d_last <= p_last;
    d_drop <= p_drop;
    d_tag <= p_tag;
    d_data <= p_data;
  end

  assign claim_req = d_valid && d_first;
  assign claim_drop = d_drop;
  assign claim_tag = d_tag;

  assign push = d_valid && (d_first ? claim_grant && !d_drop : claimed);
  assign complete_valid = d_valid && d_last && !d_first && claimed;
  assign complete_slot = claimed_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= 1'b0;
      stale_count <= 16'h0000;
    end else begin
      if (claim_req) begin
        claimed <= claim_grant && !d_drop;
        if (!claim_grant && stale_count != 16'hffff) begin
          stale_count <= stale_count + 16'h0001;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim_req) begin
      claimed_slot <= claim_slot;
    end
  end

  // beat buffer in front of the transposer
  logic [127:0] fifo_data [DEPTH];
  logic         fifo_first [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   fifo_count;
  logic         pop;
  logic         tr_ready;

  assign pop = fifo_count != 4'd0 && tr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[write_pointer] <= d_data;
      fifo_first[write_pointer] <= d_first;
    end
  end

  // registered ready; a beat may arrive in every cycle that ready_q is high
  logic section_room;
  logic buffer_room;
  logic first_room;

  assign section_room = 9'(beat_count_next) + 9'(ready_q) < 9'(SECTION_BEATS);
  assign buffer_room = 4'(p_valid) + 4'(d_valid) + 4'(ready_q) + fifo_count < 4'(DEPTH);
  assign first_room = !ready_q && !p_valid && !d_valid && fifo_count == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ctrl_ready && (expect_first_next ? first_room : section_room && buffer_room);
    end
  end

  // page bits to level positions
  logic [3*LANES-1:0] page_word;

  eq_transpose #(
    .LANES  (LANES),
    .PLANES (3)
  ) u_transpose (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (fifo_count != 4'd0),
    .in_ready   (tr_ready),
    .in_data    (fifo_data[read_pointer]),
    .in_first   (fifo_first[read_pointer]),
    .out_valid  (st_valid),
    .out_ready  (st_ready),
    .out_word   (page_word),
    .out_offset (st_offset),
    .out_first  (st_first),
    .out_last   (st_last)
  );

  // inverse Gray code, page bits {upper, middle, lower} to the state
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      st_word[3*l+2] = page_word[3*l+2];
      st_word[3*l+1] = page_word[3*l+2] ^ page_word[3*l+1];
      st_word[3*l] = page_word[3*l+2] ^ page_word[3*l+1] ^ page_word[3*l];
    end
  end

  // checks
  a_first_flag_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    p_valid |-> p_first_pin == expect_first);

  a_buffer_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push |-> fifo_count < 4'(DEPTH) || pop);

endmodule
