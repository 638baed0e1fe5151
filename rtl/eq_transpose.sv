// Plane-to-code transposer

module eq_transpose #(
  parameter int LANES = 24,
  parameter int PLANES = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [127:0]             in_data,
  input  logic                     in_first,
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [PLANES*LANES-1:0]  out_word,
  output logic [7:0]               out_offset,
  output logic                     out_first,
  output logic                     out_last
);

  localparam int GROUPS = 3;
  localparam int RING = 128 * GROUPS;
  localparam int WORDS = RING / LANES;
  localparam int SECTION_GROUPS = 2 * LANES;
  localparam int WIDTH = PLANES * LANES;
  localparam int LEAD = PLANES + 2;

  logic [127:0]       ring [GROUPS][PLANES];
  logic [RING-1:0]    ring_plane [PLANES];
  logic [WIDTH-1:0]   candidate [WORDS];
  logic [WORDS-1:0]   word_complete;
  logic [GROUPS-1:0]  release_inside [WORDS];
  logic [GROUPS-1:0]  release_at_end [WORDS];
  logic [GROUPS-1:0]  group_full;
  logic [GROUPS-1:0]  group_filled;
  logic [GROUPS-1:0]  group_released;
  logic [1:0]         write_group;
  logic [2:0]         write_plane;
  logic [7:0]         section_group;
  logic               write;
  logic               group_done;
  logic [WORDS-1:0]   word_select;
  logic [WORDS-1:0]   next_word_select;
  logic [WORDS-1:0]   word_pick;
  logic [WIDTH-1:0]   selected_word;
  logic [7:0]         offset;
  logic               section_end;
  logic               word_ready;
  logic               advance;
  logic               output_clock;
  logic               output_enable;
  logic [GROUPS-1:0]  write_select;
  logic [GROUPS-1:0]  fill_permit;

  // first ring word that needs a group
  function automatic int need_word(input int group);
    int word;
    word = 0;
    while (word < WORDS - 1 && (LANES * word + LANES - 1) / 128 < group) begin
      word = word + 1;
    end
    return word;
  endfunction

  // ring words from which a group may be filled: its beats take PLANES
  // cycles, and the registered ready in front of the ring two more
  function automatic logic [WORDS-1:0] permit_mask(input int group);
    logic [WORDS-1:0] mask;
    for (int word = 0; word < WORDS; word++) begin
      mask[word] = (need_word(group) - word + WORDS) % WORDS <= LEAD;
    end
    return mask;
  endfunction

  // write one plane beat into its group
  for (genvar group = 0; group < GROUPS; group++) begin : g_write_select
    assign write_select[group] = write_group == 2'(group);
  end

  assign in_ready = !(|(group_full & write_select)) & |(fill_permit & write_select);
  assign write    = in_valid & in_ready;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane
      logic         plane_clock;
      logic         plane_enable;
      logic [127:0] plane_bits;

      assign plane_enable = (write & write_select[group] & (write_plane == 3'(plane))) | !rst_n;

      eq_clock_gate u_gate (
        .clk     (clk),
        .en      (plane_enable),
        .test_en (scan_en),
        .gclk    (plane_clock)
      );

      always_ff @(posedge plane_clock) begin
        plane_bits <= in_data;
      end

      assign ring[group][plane] = plane_bits;
    end
  end

  // step through planes and groups
  assign group_done = write & (write_plane == 3'(PLANES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_group   <= 2'd0;
      write_plane   <= 3'd0;
      section_group <= 8'd0;
    end else if (write) begin
      if (write_plane == 3'(PLANES - 1)) begin
        write_plane <= 3'd0;
        if (section_group == 8'(SECTION_GROUPS - 1)) begin
          section_group <= 8'd0;
          write_group   <= 2'd0;
        end else begin
          section_group <= section_group + 8'd1;
          write_group   <= (write_group == 2'(GROUPS - 1)) ? 2'd0 : write_group + 2'd1;
        end
      end else begin
        write_plane <= write_plane + 3'd1;
      end
    end
  end

  // Fill a group only shortly before the reader needs it. A group holds more
  // words than it takes beats to write, so a free-running input would run
  // far ahead of the output and delay the end of the section.
  for (genvar group = 0; group < GROUPS; group++) begin : g_permit
    localparam logic [WORDS-1:0] PERMIT = permit_mask(group);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_permit[group] <= 1'b0;
      end else begin
        fill_permit[group] <= |(word_select & PERMIT);
      end
    end
  end

  // track which groups hold unread codes
  assign group_filled = write_select & {GROUPS{group_done}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_full <= '0;
    end else begin
      group_full <= (group_full | group_filled) & ~group_released;
    end
  end

  // place every ring word
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    localparam int FIRST_GROUP = (LANES * word) / 128;
    localparam int LAST_GROUP = (LANES * word + LANES - 1) / 128;
    localparam int NEXT_GROUP = (word == WORDS - 1) ? 0 : (LANES * (word + 1)) / 128;

    assign word_complete[word] = group_full[FIRST_GROUP] & group_full[LAST_GROUP];

    // free the groups that the following word no longer touches
    always_comb begin
      release_inside[word] = '0;
      release_at_end[word] = '0;
      release_at_end[word][FIRST_GROUP] = 1'b1;
      release_at_end[word][LAST_GROUP]  = 1'b1;
      if (NEXT_GROUP != FIRST_GROUP) begin
        release_inside[word][FIRST_GROUP] = 1'b1;
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      for (genvar plane = 0; plane < PLANES; plane++) begin : g_bit
        assign candidate[word][PLANES*lane+plane] = ring_plane[plane][LANES*word+lane];
      end
    end
  end

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_ring_plane
    assign ring_plane[plane] = {ring[2][plane], ring[1][plane], ring[0][plane]};
  end

  // read words in order
  assign section_end      = offset == 8'd255;
  assign next_word_select = (section_end || word_select[WORDS-1]) ? WORDS'(1) : word_select << 1;
  assign word_ready       = |(word_complete & word_select);
  assign advance          = word_ready & (!out_valid | out_ready);

  always_comb begin
    group_released = '0;
    selected_word  = '0;
    for (int word = 0; word < WORDS; word++) begin
      if (section_end) begin
        group_released = group_released | (release_at_end[word] & {GROUPS{word_select[word] & advance}});
      end else begin
        group_released = group_released | (release_inside[word] & {GROUPS{word_select[word] & advance}});
      end
      selected_word = selected_word | (candidate[word] & {WIDTH{word_pick[word]}});
    end
  end

  // Drive the wide word multiplexer from its own copy of the select, so the
  // flow control path sees a light load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_select <= WORDS'(1);
      word_pick   <= WORDS'(1);
      offset      <= 8'd0;
    end else if (advance) begin
      word_select <= next_word_select;
      word_pick   <= next_word_select;
      offset      <= offset + 8'd1;
    end
  end

  // register the word
  assign output_enable = advance | !rst_n;

  eq_clock_gate u_output_gate (
    .clk     (clk),
    .en      (output_enable),
    .test_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_word   <= selected_word;
    out_offset <= offset;
    out_first  <= offset == 8'd0;
    out_last   <= section_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

endmodule
