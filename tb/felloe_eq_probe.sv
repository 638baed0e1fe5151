// Clock-gate and lane probe

module felloe_eq_probe;

  localparam int LANES = 12;
  localparam int EAST = LANES - 1;
  localparam int OP_READ = 1;
  localparam int OP_WRITE_BACK = 2;
  localparam int OP_REGISTER = 3;

  logic core_rst_n;
  int   checked = 0;
  int   held = 0;
  int   bubbles [1:5];
  int   bubble_open = 0;
  bit   in_section = 1'b0;
  bit   in_bubble = 1'b0;
  int   early [0:1];
  int   eq_offset = 0;
  bit   eq_in_section = 1'b0;
  bit   eq_in_bubble = 1'b0;

  assign core_rst_n = felloe_eq_tb.dut.core_rst_n;

  // lane gates and the lanes' control, packed per lane
  logic        eq_open [LANES];
  logic        eq_any [LANES];
  logic        up_open [LANES];
  logic        up_any [LANES];
  logic [15:0] flow [LANES];
  logic [7:0]  pending [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign eq_open[l] = felloe_eq_tb.dut.g_lane[l].u_lane.u_eq_gate.en;
    assign eq_any[l] = felloe_eq_tb.dut.g_lane[l].u_lane.eq_valid |
                       felloe_eq_tb.dut.g_lane[l].u_lane.s1_valid |
                       felloe_eq_tb.dut.g_lane[l].u_lane.s2_valid |
                       felloe_eq_tb.dut.g_lane[l].u_lane.s3_valid |
                       felloe_eq_tb.dut.g_lane[l].u_lane.s4_valid |
                       felloe_eq_tb.dut.g_lane[l].u_lane.s5_valid |
                       felloe_eq_tb.dut.g_lane[l].u_lane.out_valid |
                       (felloe_eq_tb.dut.g_lane[l].u_lane.eq_tail != 2'd0) |
                       (felloe_eq_tb.dut.g_lane[l].u_lane.eq_pending != 4'd0);
    assign up_open[l] = felloe_eq_tb.dut.g_lane[l].u_lane.u_up_gate.en;
    assign up_any[l] = felloe_eq_tb.dut.g_lane[l].u_lane.up_valid |
                       felloe_eq_tb.dut.g_lane[l].u_lane.u1_valid |
                       felloe_eq_tb.dut.g_lane[l].u_lane.u2_valid |
                       felloe_eq_tb.dut.g_lane[l].u_lane.u3_valid |
                       felloe_eq_tb.dut.g_lane[l].u_lane.r_valid |
                       (felloe_eq_tb.dut.g_lane[l].u_lane.up_tail != 2'd0) |
                       (felloe_eq_tb.dut.g_lane[l].u_lane.up_pending != 4'd0);
    assign flow[l] = {felloe_eq_tb.dut.g_lane[l].u_lane.s1_valid,
                      felloe_eq_tb.dut.g_lane[l].u_lane.s2_valid,
                      felloe_eq_tb.dut.g_lane[l].u_lane.s3_valid,
                      felloe_eq_tb.dut.g_lane[l].u_lane.s4_valid,
                      felloe_eq_tb.dut.g_lane[l].u_lane.s5_valid,
                      felloe_eq_tb.dut.g_lane[l].u_lane.out_valid,
                      felloe_eq_tb.dut.g_lane[l].u_lane.eq_tail,
                      felloe_eq_tb.dut.g_lane[l].u_lane.eq_after_first,
                      felloe_eq_tb.dut.g_lane[l].u_lane.u1_valid,
                      felloe_eq_tb.dut.g_lane[l].u_lane.u2_valid,
                      felloe_eq_tb.dut.g_lane[l].u_lane.u3_valid,
                      felloe_eq_tb.dut.g_lane[l].u_lane.r_valid,
                      felloe_eq_tb.dut.g_lane[l].u_lane.up_tail,
                      felloe_eq_tb.dut.g_lane[l].u_lane.up_after_first};
    assign pending[l] = {felloe_eq_tb.dut.g_lane[l].u_lane.eq_pending,
                         felloe_eq_tb.dut.g_lane[l].u_lane.up_pending};
  end

  // transposer plane gates
  int bp_planes_open;
  int cd_planes_open;
  logic [14:0] bp_plane_open;
  logic [8:0]  cd_plane_open;

  for (genvar g = 0; g < 3; g++) begin : g_group
    for (genvar p = 0; p < 5; p++) begin : g_bp
      assign bp_plane_open[5*g+p] = felloe_eq_tb.dut.u_transpose.g_group[g].g_plane[p].u_gate.en;
    end
    for (genvar p = 0; p < 3; p++) begin : g_cd
      assign cd_plane_open[3*g+p] = felloe_eq_tb.dut.u_cd_ingress.u_transpose.g_group[g].g_plane[p].u_gate.en;
    end
  end

  // held-word, egress entry, context copy and add gates
  logic [7:0]  held_open;
  logic [14:0] entry_open;
  logic [3:0]  copy_open;
  logic [4:0]  add_open;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign held_open[2*s] = felloe_eq_tb.dut.u_slot_ctrl.g_held[s].u_gate254.en;
    assign held_open[2*s+1] = felloe_eq_tb.dut.u_slot_ctrl.g_held[s].u_gate255.en;
    assign copy_open[s] = felloe_eq_tb.dut.u_ctx.g_copy[s].u_gate.en;
  end

  for (genvar e = 0; e < 15; e++) begin : g_entry
    assign entry_open[e] = felloe_eq_tb.dut.u_egress.g_entry[e].u_gate.en;
  end

  for (genvar g = 0; g < 5; g++) begin : g_add
    assign add_open[g] = felloe_eq_tb.dut.u_ctx.g_add[g].u_gate_add.en;
  end

  task automatic fail(string message);
    felloe_eq_tb.fail({"probe: ", message});
  endtask

  // report the checks
  initial begin
    $display("probe: checking 93 clock gates against their stages and the lanes against lane %0d", EAST);
  end

  // sample before every rising edge takes effect
  always @(posedge felloe_eq_tb.clk) begin
    if (felloe_eq_tb.running && core_rst_n !== 1'bx) begin
      checked++;
      check_lanes();
      check_streams();
      check_rest();
      count_bubbles();
    end
  end

  // lane gates open exactly while their stage holds a valid bit, and every lane moves with the east lane
  task automatic check_lanes();
    for (int l = 0; l < LANES; l++) begin
      if (eq_open[l] !== eq_any[l])
        fail($sformatf("lane %0d equalize gate enable %b while its stage valids say %b", l, eq_open[l], eq_any[l]));
      if (up_open[l] !== up_any[l])
        fail($sformatf("lane %0d update gate enable %b while its stage valids say %b", l, up_open[l], up_any[l]));
      if (flow[l] !== flow[EAST])
        fail($sformatf("lane %0d control %04h differs from lane %0d's %04h", l, flow[l], EAST, flow[EAST]));
      if (l >= 2 && l < EAST && pending[l] !== pending[1])
        fail($sformatf("lane %0d boundary slices %02h differ from lane 1's %02h", l, pending[l], pending[1]));
    end
  endtask

  // transposers, held words and the reduction
  task automatic check_streams();
    logic bp_write;
    logic cd_write;
    bp_write = felloe_eq_tb.dut.u_transpose.write;
    cd_write = felloe_eq_tb.dut.u_cd_ingress.u_transpose.write;
    if (core_rst_n === 1'b1) begin
      if ($countones(bp_plane_open) != int'(bp_write))
        fail($sformatf("bit-plane transposer: %0d plane gates open with write %b", $countones(bp_plane_open), bp_write));
      if ($countones(cd_plane_open) != int'(cd_write))
        fail($sformatf("corrected-data transposer: %0d plane gates open with write %b", $countones(cd_plane_open), cd_write));
      check_output("bit-plane", felloe_eq_tb.dut.u_transpose.u_output_gate.en, felloe_eq_tb.dut.u_transpose.word_ready,
                   felloe_eq_tb.dut.u_transpose.out_valid, felloe_eq_tb.dut.u_transpose.out_ready);
      check_output("corrected-data", felloe_eq_tb.dut.u_cd_ingress.u_transpose.u_output_gate.en,
                   felloe_eq_tb.dut.u_cd_ingress.u_transpose.word_ready, felloe_eq_tb.dut.u_cd_ingress.u_transpose.out_valid,
                   felloe_eq_tb.dut.u_cd_ingress.u_transpose.out_ready);
      if (held_open != 8'd0 && (!felloe_eq_tb.dut.u_slot_ctrl.fw_valid || $countones(held_open) != 1 ||
          held_open[2*felloe_eq_tb.dut.u_slot_ctrl.fw_slot +: 2] == 2'b00))
        fail($sformatf("held-word gates %08b open with the raw write stage valid %b for slot %0d", held_open,
                       felloe_eq_tb.dut.u_slot_ctrl.fw_valid, felloe_eq_tb.dut.u_slot_ctrl.fw_slot));
    end
    if (felloe_eq_tb.dut.u_reduce.u_gate.en !== (felloe_eq_tb.dut.u_reduce.r_valid | felloe_eq_tb.dut.u_reduce.part_valid |
                                                 felloe_eq_tb.dut.u_reduce.sums_valid))
      fail("reduction gate enable differs from its stage valids");
    if (felloe_eq_tb.dut.u_cd_ingress.u_transpose.out_valid && !felloe_eq_tb.dut.u_cd_ingress.u_transpose.out_ready)
      held++;
  endtask

  // an output register loads a complete word and keeps one that waits
  task automatic check_output(string name, logic open, logic word_ready, logic out_valid, logic out_ready);
    if (open && !word_ready)
      fail($sformatf("%s transposer output gate open with no complete word", name));
    if (open && out_valid && !out_ready)
      fail($sformatf("%s transposer output gate open while its word waits", name));
  endtask

  // egress and contexts
  task automatic check_rest();
    int op;
    op = int'(felloe_eq_tb.dut.u_ctx.op);
    if (core_rst_n !== 1'b1)
      return;
    if (felloe_eq_tb.dut.u_egress.u_transport_gate.en !== felloe_eq_tb.dut.u_egress.in_valid)
      fail("egress transport gate enable differs from the lane output valid");
    if ($countones(entry_open) != int'(felloe_eq_tb.dut.u_egress.transport_valid))
      fail($sformatf("egress: %0d entry gates open with the transport valid %b", $countones(entry_open),
                     felloe_eq_tb.dut.u_egress.transport_valid));
    if (felloe_eq_tb.dut.u_egress.u_head_gate.en && felloe_eq_tb.dut.u_egress.head_valid && !felloe_eq_tb.dut.u_egress.pop)
      fail("egress head gate open while the head beat waits");
    if (felloe_eq_tb.dut.u_ctx.u_gate_sums.en !== felloe_eq_tb.dut.u_ctx.sums_valid)
      fail("context sums gate enable differs from the sums valid");
    if (copy_open != 4'd0 && (op != OP_READ || copy_open != 4'(1) << felloe_eq_tb.dut.u_ctx.op_slot))
      fail($sformatf("context copy gates %04b open in operation %0d of slot %0d", copy_open, op, felloe_eq_tb.dut.u_ctx.op_slot));
    if ((felloe_eq_tb.dut.u_ctx.u_gate_old.en || felloe_eq_tb.dut.u_ctx.u_gate_shift.en || add_open != 5'd0) && op != OP_WRITE_BACK)
      fail($sformatf("write-back gates open in operation %0d", op));
    if ($countones(add_open) > 1)
      fail($sformatf("write-back add gates %05b open together", add_open));
    if (felloe_eq_tb.dut.u_ctx.u_gate_quarter.en && op != OP_REGISTER)
      fail($sformatf("register word gate open in operation %0d", op));
    if ((felloe_eq_tb.dut.u_ctx.u_gate_a.en || felloe_eq_tb.dut.u_ctx.u_gate_b.en) &&
        (!felloe_eq_tb.dut.u_ctx.eq_load || felloe_eq_tb.dut.u_ctx.u_gate_a.en === felloe_eq_tb.dut.u_ctx.u_gate_b.en ||
         felloe_eq_tb.dut.u_ctx.u_gate_b.en !== felloe_eq_tb.dut.u_ctx.eq_load_parity))
      fail("equalizer table gates open without a table load of their parity");
    if ((felloe_eq_tb.dut.u_ctx.u_gate_u_thr.en || felloe_eq_tb.dut.u_ctx.u_gate_u_fire.en) &&
        felloe_eq_tb.dut.u_ctx.up_load_delay == 5'd0)
      fail("update table gates open with no update pass starting");
  endtask

  // bubbles in the east lane's inputs: after offsets 0 and 1 of the equalize input, and in the update
  // input by the cycles its gate stayed open
  task automatic count_bubbles();
    if (core_rst_n !== 1'b1) begin
      in_section = 1'b0;
      in_bubble = 1'b0;
      eq_in_section = 1'b0;
      eq_in_bubble = 1'b0;
      return;
    end
    if (felloe_eq_tb.dut.g_lane[EAST].u_lane.eq_valid) begin
      if (eq_in_bubble && eq_offset < 2)
        early[eq_offset]++;
      eq_offset = felloe_eq_tb.dut.g_lane[EAST].u_lane.eq_first ? 0 : eq_offset + 1;
      eq_in_section = !felloe_eq_tb.dut.g_lane[EAST].u_lane.eq_last;
      eq_in_bubble = 1'b0;
    end else if (eq_in_section) begin
      eq_in_bubble = 1'b1;
    end
    if (felloe_eq_tb.dut.g_lane[EAST].u_lane.up_valid) begin
      if (in_bubble && bubble_open > 0)
        bubbles[bubble_open > 5 ? 5 : bubble_open]++;
      in_section = !felloe_eq_tb.dut.g_lane[EAST].u_lane.up_last;
      in_bubble = 1'b0;
      bubble_open = 0;
    end else if (in_section) begin
      in_bubble = 1'b1;
      if (up_open[EAST])
        bubble_open++;
    end
  endtask

  final begin
    $display("probe: %0d cycles checked, update input bubbles by open gate cycles 1:%0d 2:%0d 3:%0d 4:%0d 5+:%0d",
             checked, bubbles[1], bubbles[2], bubbles[3], bubbles[4], bubbles[5]);
    $display("probe: equalize input bubbles after offset 0: %0d, after offset 1: %0d", early[0], early[1]);
    $display("probe: corrected-data transposer held its word for %0d cycles", held);
  end

endmodule

bind felloe_eq_tb felloe_eq_probe u_probe ();
