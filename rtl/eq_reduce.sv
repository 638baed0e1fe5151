// Update sum reduction

module eq_reduce #(
  parameter int LANES = 24
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 r_valid,
  input  logic                 r_first,
  input  logic                 r_last,
  input  logic [LANES-1:0]     r_nz,
  input  logic [LANES-1:0]     r_sign,
  input  logic [2*LANES-1:0]   r_exp,
  input  logic [4*LANES-1:0]   r_exist,
  input  logic [12*LANES-1:0]  r_nstate,
  input  logic [3*LANES-1:0]   r_cs,

  output logic                 sums_valid,
  output logic [32*18-1:0]     sum_c,
  output logic [8*18-1:0]      sum_m
);

  localparam int BINS = 40;
  localparam int GROUPS = 2;
  localparam int GROUP_LANES = LANES / GROUPS;

  function automatic int nodes_at(input int depth);
    int count;
    count = GROUP_LANES;
    for (int i = 0; i < depth; i++) begin
      count = (count + 1) / 2;
    end
    return count;
  endfunction

  function automatic int depth_for(input int count);
    int depth;
    depth = 0;
    while ((1 << depth) < count) begin
      depth = depth + 1;
    end
    return depth;
  endfunction

  localparam int DEPTHS = depth_for(GROUP_LANES);
  localparam int PART_WIDTH = 5 + DEPTHS;

  logic gclk;
  logic busy;

  logic signed [4:0] contribution [BINS][LANES];
  // partial sums indexed by bin and group as bin * GROUPS + group
  // A one-dimensional array, loaded word by word, keeps the registers' names alike in every synthesis that the
  // checks compare. Loaded as a whole, the RTL reader names its bits over the whole array (part[638]).
  logic signed [PART_WIDTH-1:0] part_next [BINS*GROUPS];
  logic signed [PART_WIDTH-1:0] part [BINS*GROUPS];
  logic part_valid;
  logic part_first;
  logic part_last;
  logic signed [17:0] total [BINS];
  logic signed [17:0] accumulator [BINS];

  assign busy = r_valid | part_valid | sums_valid;

  eq_clock_gate u_gate (
    .clk     (clk),
    .en      (busy),
    .test_en (scan_en | ~rst_n),
    .gclk    (gclk)
  );

  // quantized error of each lane in each bin
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [4:0] magnitude;
      logic signed [4:0] value;
      magnitude = 5'd0;
      if (r_nz[lane]) begin
        magnitude = 5'd1 << r_exp[2*lane +: 2];
      end
      value = r_sign[lane] ? -magnitude : magnitude;
      for (int bin = 0; bin < 32; bin++) begin
        contribution[bin][lane] = 5'sd0;
        if (r_exist[4*lane + bin/8] && (r_nstate[12*lane + 3*(bin/8) +: 3] == 3'(bin % 8))) begin
          contribution[bin][lane] = value;
        end
      end
      for (int state = 0; state < 8; state++) begin
        contribution[32 + state][lane] = 5'sd0;
        if (r_cs[3*lane +: 3] == 3'(state)) begin
          contribution[32 + state][lane] = value;
        end
      end
    end
  end

  // sum each group of lanes in a balanced tree, one bit wider per level
  for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      for (genvar depth = 0; depth <= DEPTHS; depth++) begin : g_level
        localparam int COUNT = nodes_at(depth);
        logic signed [4+depth:0] node [COUNT];
        for (genvar i = 0; i < COUNT; i++) begin : g_node
          if (depth == 0) begin : g_leaf
            assign node[i] = contribution[bin][group * GROUP_LANES + i];
          end else if (2 * i + 1 < nodes_at(depth - 1)) begin : g_add
            assign node[i] = g_level[depth-1].node[2*i] + g_level[depth-1].node[2*i+1];
          end else begin : g_pass
            assign node[i] = g_level[depth-1].node[2*i];
          end
        end
      end
      assign part_next[bin*GROUPS+group] = g_level[DEPTHS].node[0];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= r_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (r_valid) begin
      part_first <= r_first;
      part_last <= r_last;
      for (int index = 0; index < BINS * GROUPS; index++) begin
        part[index] <= part_next[index];
      end
    end
  end

  // add the groups and accumulate over the section
  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      total[bin] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        total[bin] = total[bin] + 18'(part[bin*GROUPS+group]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (part_valid) begin
      for (int bin = 0; bin < BINS; bin++) begin
        if (part_first) begin
          accumulator[bin] <= total[bin];
        end else begin
          accumulator[bin] <= accumulator[bin] + total[bin];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= part_valid & part_last;
    end
  end

  always_comb begin
    for (int bin = 0; bin < 32; bin++) begin
      sum_c[18*bin +: 18] = accumulator[bin];
    end
    for (int state = 0; state < 8; state++) begin
      sum_m[18*state +: 18] = accumulator[32 + state];
    end
  end

endmodule
