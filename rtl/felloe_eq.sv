// Felloe-EQ top level

module felloe_eq #(
  parameter int LANES = 12,
  parameter int SCAN_CHAINS = 16
) (
  input  logic                   clk,
  input  logic                   pclk,
  input  logic                   rst_n,
  input  logic                   presetn,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic [127:0]           bp_data,
  input  logic                   bp_valid,
  output logic                   bp_ready,
  input  logic                   bp_first,
  input  logic [7:0]             bp_block,

  input  logic [255:0]           pt_in_data,
  input  logic                   pt_in_valid,
  input  logic [14:0]            pt_in_tag,
  output logic [255:0]           pt_out_data,
  output logic                   pt_out_valid,
  output logic [14:0]            pt_out_tag,

  output logic [255:0]           dec_data,
  output logic                   dec_valid,
  input  logic                   dec_ready,
  output logic                   dec_first,
  output logic                   dec_last,
  output logic [7:0]             dec_tag,

  input  logic [127:0]           cd_data,
  input  logic                   cd_valid,
  output logic                   cd_ready,
  input  logic                   cd_first,
  input  logic                   cd_drop,
  input  logic [7:0]             cd_tag,

  input  logic                   apb_sel,
  input  logic                   apb_enable,
  input  logic                   apb_write,
  input  logic [11:0]            apb_addr,
  input  logic [31:0]            apb_wdata,
  output logic [31:0]            apb_rdata,
  output logic                   apb_ready,
  output logic                   apb_slverr
);

  localparam int CODE_BITS = 5 * LANES;

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic core_rst_n_early;
  logic apb_rst_n;
  logic apb_rst_n_early;

  eq_reset_sync u_core_reset (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n),
    .rst_n_early (core_rst_n_early)
  );

  eq_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_in_n    (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n),
    .rst_n_early (apb_rst_n_early)
  );

  // pass-through bus
  eq_passthru u_passthru (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_data   (pt_in_data),
    .in_valid  (pt_in_valid),
    .in_tag    (pt_in_tag),
    .out_data  (pt_out_data),
    .out_valid (pt_out_valid),
    .out_tag   (pt_out_tag)
  );

  // registers
  logic [15:0] dropped_count;
  logic [15:0] stale_count;
  logic        ctx_req;
  logic        ctx_req_write;
  logic [7:0]  ctx_req_block;
  logic [3:0]  ctx_req_word;
  logic [31:0] ctx_req_wdata;
  logic        ctx_rsp;
  logic [31:0] ctx_rsp_rdata;
  logic        lossless;
  logic        freeze;
  logic        updates_pending;
  logic        ctrl_ready;

  eq_apb #(
    .LANES (LANES)
  ) u_apb (
    .pclk            (pclk),
    .presetn_sync    (apb_rst_n),
    .presetn_early   (apb_rst_n_early),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .dropped_count   (dropped_count),
    .stale_count     (stale_count),
    .ctx_req         (ctx_req),
    .ctx_req_write   (ctx_req_write),
    .ctx_req_block   (ctx_req_block),
    .ctx_req_word    (ctx_req_word),
    .ctx_req_wdata   (ctx_req_wdata),
    .ctx_rsp         (ctx_rsp),
    .ctx_rsp_rdata   (ctx_rsp_rdata),
    .core_lossless   (lossless),
    .core_freeze     (freeze),
    .core_updates_pending (updates_pending),
    .core_ctrl_ready (ctrl_ready)
  );

  // bit-plane input
  logic         first_allowed;
  logic         bp_out_valid;
  logic         bp_out_ready;
  logic [127:0] bp_out_data;
  logic         bp_out_first;
  logic         first_accepted;
  logic [7:0]   first_block;

  eq_bp_ingress #(
    .LANES (LANES)
  ) u_bp_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_n_early    (core_rst_n_early),
    .bp_data        (bp_data),
    .bp_valid       (bp_valid),
    .bp_ready       (bp_ready),
    .bp_first       (bp_first),
    .bp_block       (bp_block),
    .first_allowed  (first_allowed),
    .ctrl_ready     (ctrl_ready),
    .out_valid      (bp_out_valid),
    .out_ready      (bp_out_ready),
    .out_data       (bp_out_data),
    .out_first      (bp_out_first),
    .first_accepted (first_accepted),
    .first_block    (first_block)
  );

  // level codes
  logic                 fill_valid;
  logic                 fill_ready;
  logic [CODE_BITS-1:0] fill_word;
  logic [7:0]           fill_offset;
  logic                 fill_last;

  eq_transpose #(
    .LANES  (LANES),
    .PLANES (5)
  ) u_transpose (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (bp_out_valid),
    .in_ready   (bp_out_ready),
    .in_data    (bp_out_data),
    .in_first   (bp_out_first),
    .out_valid  (fill_valid),
    .out_ready  (fill_ready),
    .out_word   (fill_word),
    .out_offset (fill_offset),
    .out_first  (),
    .out_last   (fill_last)
  );

  // corrected data
  logic               pend_first;
  logic               pend_drop;
  logic [7:0]         pend_tag;
  logic               claim_req;
  logic               claim_drop;
  logic [7:0]         claim_tag;
  logic               claim_grant;
  logic [1:0]         claim_slot;
  logic [3:0]         update_mask;
  logic               complete_valid;
  logic [1:0]         complete_slot;
  logic               st_valid;
  logic               st_ready;
  logic [3*LANES-1:0] st_word;
  logic [7:0]         st_offset;
  logic               st_first;
  logic               st_last;

  eq_cd_ingress #(
    .LANES (LANES)
  ) u_cd_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_n_early    (core_rst_n_early),
    .scan_en        (scan_en),
    .ctrl_ready     (ctrl_ready),
    .cd_data        (cd_data),
    .cd_valid       (cd_valid),
    .cd_ready       (cd_ready),
    .cd_first       (cd_first),
    .cd_drop        (cd_drop),
    .cd_tag         (cd_tag),
    .pend_first     (pend_first),
    .pend_drop      (pend_drop),
    .pend_tag       (pend_tag),
    .claim_req      (claim_req),
    .claim_drop     (claim_drop),
    .claim_tag      (claim_tag),
    .claim_grant    (claim_grant),
    .claim_slot     (claim_slot),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_word        (st_word),
    .st_offset      (st_offset),
    .st_first       (st_first),
    .st_last        (st_last),
    .stale_count    (stale_count)
  );

  // slot control
  logic                 alloc_valid;
  logic [1:0]           alloc_slot;
  logic [7:0]           alloc_block;
  logic [3:0]           ctx_valid;
  logic                 eq_load;
  logic [1:0]           eq_load_slot;
  logic                 eq_load_parity;
  logic                 up_load;
  logic [1:0]           up_load_slot;
  logic                 wb_done;
  logic [1:0]           wb_slot;
  logic                 eq_valid;
  logic                 eq_first;
  logic                 eq_last;
  logic                 eq_parity;
  logic [CODE_BITS-1:0] eq_word;
  logic [CODE_BITS-1:0] eq_word254;
  logic [CODE_BITS-1:0] eq_word255;
  logic [LANES-1:0]     lane_dec_wr_valid;
  logic [3*LANES-1:0]   dec_wr_word;
  logic                 up_valid;
  logic                 up_first;
  logic                 up_last;
  logic [CODE_BITS-1:0] up_word;
  logic [CODE_BITS-1:0] up_word254;
  logic [CODE_BITS-1:0] up_word255;
  logic [3*LANES-1:0]   up_dec;
  logic [3*LANES-1:0]   up_state;
  logic [LANES-1:0]     lane_out_valid;
  logic [LANES-1:0]     lane_out_first;
  logic [LANES-1:0]     lane_out_last;
  logic [LANES-1:0]     lane_out_parity;
  logic [7:0]           out_tag;
  logic                 beat_sent;
  logic                 last_sent;
  logic [3:0]           raw_ce;
  logic [3:0]           raw_we;
  logic [31:0]          raw_addr;
  logic [127:0]         raw_wdata;
  logic [511:0]         raw_rdata;
  logic [7:0]           dec_ce;
  logic [7:0]           dec_we;
  logic [63:0]          dec_addr;
  logic [127:0]         dec_wdata;
  logic [511:0]         dec_rdata;

  eq_slot_ctrl #(
    .LANES (LANES)
  ) u_slot_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lossless        (lossless),
    .first_accepted  (first_accepted),
    .first_block     (first_block),
    .first_allowed   (first_allowed),
    .alloc_valid     (alloc_valid),
    .alloc_slot      (alloc_slot),
    .alloc_block     (alloc_block),
    .dropped_count   (dropped_count),
    .pend_first      (pend_first),
    .pend_drop       (pend_drop),
    .pend_tag        (pend_tag),
    .claim_req       (claim_req),
    .claim_drop      (claim_drop),
    .claim_tag       (claim_tag),
    .claim_grant     (claim_grant),
    .claim_slot      (claim_slot),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_word       (fill_word),
    .fill_offset     (fill_offset),
    .fill_last       (fill_last),
    .ctx_valid       (ctx_valid),
    .eq_load         (eq_load),
    .eq_load_slot    (eq_load_slot),
    .eq_load_parity  (eq_load_parity),
    .up_load         (up_load),
    .up_load_slot    (up_load_slot),
    .wb_done         (wb_done),
    .wb_slot         (wb_slot),
    .update_mask     (update_mask),
    .eq_valid        (eq_valid),
    .eq_first        (eq_first),
    .eq_last         (eq_last),
    .eq_parity       (eq_parity),
    .eq_word         (eq_word),
    .eq_word254      (eq_word254),
    .eq_word255      (eq_word255),
    .dec_wr_valid    (lane_dec_wr_valid[LANES-1]),
    .dec_wr_word     (dec_wr_word),
    .st_valid        (st_valid),
    .st_ready        (st_ready),
    .st_word         (st_word),
    .st_offset       (st_offset),
    .st_first        (st_first),
    .st_last         (st_last),
    .up_valid        (up_valid),
    .up_first        (up_first),
    .up_last         (up_last),
    .up_word         (up_word),
    .up_word254      (up_word254),
    .up_word255      (up_word255),
    .up_dec          (up_dec),
    .up_state        (up_state),
    .out_parity      (lane_out_parity[LANES-1]),
    .out_tag         (out_tag),
    .beat_sent       (beat_sent),
    .last_sent       (last_sent),
    .first_beat_sent (dec_valid && dec_ready && dec_first),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .raw_ce          (raw_ce),
    .raw_we          (raw_we),
    .raw_addr        (raw_addr),
    .raw_wdata       (raw_wdata),
    .raw_rdata       (raw_rdata),
    .dec_ce          (dec_ce),
    .dec_we          (dec_we),
    .dec_addr        (dec_addr),
    .dec_wdata       (dec_wdata),
    .dec_rdata       (dec_rdata)
  );

  // contexts
  logic [319:0] tab_a_coef;
  logic [83:0]  tab_a_thr;
  logic [2:0]   tab_a_rel_shift;
  logic [319:0] tab_b_coef;
  logic [83:0]  tab_b_thr;
  logic [2:0]   tab_b_rel_shift;
  logic [319:0] tab_u_coef;
  logic [83:0]  tab_u_thr;
  logic [95:0]  tab_u_mean;
  logic         sums_valid;
  logic [575:0] sum_c;
  logic [143:0] sum_m;
  logic [3:0]   ctx_ce;
  logic [3:0]   ctx_we;
  logic [7:0]   ctx_addr;
  logic [511:0] ctx_wdata;
  logic [511:0] ctx_rdata;

  eq_ctx u_ctx (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .alloc_valid     (alloc_valid),
    .alloc_slot      (alloc_slot),
    .alloc_block     (alloc_block),
    .ctx_valid       (ctx_valid),
    .claim_valid     (claim_grant),
    .claim_slot      (claim_slot),
    .freeze          (freeze),
    .update_mask     (update_mask),
    .updates_pending (updates_pending),
    .complete_valid  (complete_valid),
    .complete_slot   (complete_slot),
    .eq_load         (eq_load),
    .eq_load_slot    (eq_load_slot),
    .eq_load_parity  (eq_load_parity),
    .up_load         (up_load),
    .up_load_slot    (up_load_slot),
    .sums_valid      (sums_valid),
    .sum_c           (sum_c),
    .sum_m           (sum_m),
    .wb_done         (wb_done),
    .wb_slot         (wb_slot),
    .apb_req         (ctx_req),
    .apb_req_write   (ctx_req_write),
    .apb_req_block   (ctx_req_block),
    .apb_req_word    (ctx_req_word),
    .apb_req_wdata   (ctx_req_wdata),
    .apb_rsp         (ctx_rsp),
    .apb_rsp_rdata   (ctx_rsp_rdata),
    .tab_a_coef      (tab_a_coef),
    .tab_a_thr       (tab_a_thr),
    .tab_a_rel_shift (tab_a_rel_shift),
    .tab_b_coef      (tab_b_coef),
    .tab_b_thr       (tab_b_thr),
    .tab_b_rel_shift (tab_b_rel_shift),
    .tab_u_coef      (tab_u_coef),
    .tab_u_thr       (tab_u_thr),
    .tab_u_mean      (tab_u_mean),
    .mem_ce          (ctx_ce),
    .mem_we          (ctx_we),
    .mem_addr        (ctx_addr),
    .mem_wdata       (ctx_wdata),
    .mem_rdata       (ctx_rdata)
  );

  // lanes
  logic [7*LANES-1:0]  lane_out_data;
  logic [LANES-1:0]    lane_r_valid;
  logic [LANES-1:0]    lane_r_first;
  logic [LANES-1:0]    lane_r_last;
  logic [LANES-1:0]    r_nz;
  logic [LANES-1:0]    r_sign;
  logic [2*LANES-1:0]  r_exp;
  logic [4*LANES-1:0]  r_exist;
  logic [12*LANES-1:0] r_nstate;
  logic [3*LANES-1:0]  r_cs;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [4:0] eq_right_code;
    logic [4:0] eq_left_code254;
    logic [4:0] eq_left_code255;
    logic [4:0] up_right_code;
    logic [4:0] up_left_code254;
    logic [4:0] up_left_code255;

    // neighbor codes across the segment edges
    if (l < LANES - 1) begin : g_right
      assign eq_right_code = eq_word[5*(l+1) +: 5];
      assign up_right_code = up_word[5*(l+1) +: 5];
    end else begin : g_right_edge
      assign eq_right_code = 5'd0;
      assign up_right_code = 5'd0;
    end

    if (l > 0) begin : g_left
      assign eq_left_code254 = eq_word254[5*(l-1) +: 5];
      assign eq_left_code255 = eq_word255[5*(l-1) +: 5];
      assign up_left_code254 = up_word254[5*(l-1) +: 5];
      assign up_left_code255 = up_word255[5*(l-1) +: 5];
    end else begin : g_left_edge
      assign eq_left_code254 = 5'd0;
      assign eq_left_code255 = 5'd0;
      assign up_left_code254 = 5'd0;
      assign up_left_code255 = 5'd0;
    end

    eq_lane #(
      .LANE  (l),
      .LANES (LANES)
    ) u_lane (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .eq_valid        (eq_valid),
      .eq_first        (eq_first),
      .eq_last         (eq_last),
      .eq_parity       (eq_parity),
      .eq_code         (eq_word[5*l +: 5]),
      .eq_right_code   (eq_right_code),
      .eq_left_code254 (eq_left_code254),
      .eq_left_code255 (eq_left_code255),
      .tab_a_coef      (tab_a_coef),
      .tab_b_coef      (tab_b_coef),
      .tab_a_thr       (tab_a_thr),
      .tab_b_thr       (tab_b_thr),
      .tab_a_rel_shift (tab_a_rel_shift),
      .tab_b_rel_shift (tab_b_rel_shift),
      .dec_wr_valid    (lane_dec_wr_valid[l]),
      .dec_wr_dec      (dec_wr_word[3*l +: 3]),
      .out_valid       (lane_out_valid[l]),
      .out_first       (lane_out_first[l]),
      .out_last        (lane_out_last[l]),
      .out_parity      (lane_out_parity[l]),
      .out_dec         (lane_out_data[7*l +: 3]),
      .out_rel         (lane_out_data[7*l+3 +: 4]),
      .up_valid        (up_valid),
      .up_first        (up_first),
      .up_last         (up_last),
      .up_code         (up_word[5*l +: 5]),
      .up_right_code   (up_right_code),
      .up_left_code254 (up_left_code254),
      .up_left_code255 (up_left_code255),
      .up_dec          (up_dec[3*l +: 3]),
      .up_state        (up_state[3*l +: 3]),
      .tab_u_coef      (tab_u_coef),
      .tab_u_thr       (tab_u_thr),
      .tab_u_mean      (tab_u_mean),
      .r_valid         (lane_r_valid[l]),
      .r_first         (lane_r_first[l]),
      .r_last          (lane_r_last[l]),
      .r_nz            (r_nz[l]),
      .r_sign          (r_sign[l]),
      .r_exp           (r_exp[2*l +: 2]),
      .r_exist         (r_exist[4*l +: 4]),
      .r_nstate        (r_nstate[12*l +: 12]),
      .r_cs            (r_cs[3*l +: 3])
    );
  end

  // update sums
  eq_reduce #(
    .LANES (LANES)
  ) u_reduce (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .r_valid    (lane_r_valid[0]),
    .r_first    (lane_r_first[0]),
    .r_last     (lane_r_last[0]),
    .r_nz       (r_nz),
    .r_sign     (r_sign),
    .r_exp      (r_exp),
    .r_exist    (r_exist),
    .r_nstate   (r_nstate),
    .r_cs       (r_cs),
    .sums_valid (sums_valid),
    .sum_c      (sum_c),
    .sum_m      (sum_m)
  );

  // decision output, control from the east lane
  eq_egress #(
    .LANES (LANES)
  ) u_egress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rst_n_early (core_rst_n_early),
    .scan_en     (scan_en),
    .in_valid    (lane_out_valid[LANES-1]),
    .in_first    (lane_out_first[LANES-1]),
    .in_last     (lane_out_last[LANES-1]),
    .in_tag      (out_tag),
    .in_data     (lane_out_data),
    .dec_data    (dec_data),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_first   (dec_first),
    .dec_last    (dec_last),
    .dec_tag     (dec_tag),
    .beat_sent   (beat_sent),
    .last_sent   (last_sent)
  );

  // raw code macros, one per slot
  eq_sram_256x128 u_raw0 (
    .clk   (clk),
    .ce    (raw_ce[0]),
    .we    (raw_we[0]),
    .addr  (raw_addr[7:0]),
    .wdata (raw_wdata),
    .rdata (raw_rdata[127:0])
  );

  eq_sram_256x128 u_raw1 (
    .clk   (clk),
    .ce    (raw_ce[1]),
    .we    (raw_we[1]),
    .addr  (raw_addr[15:8]),
    .wdata (raw_wdata),
    .rdata (raw_rdata[255:128])
  );

  eq_sram_256x128 u_raw2 (
    .clk   (clk),
    .ce    (raw_ce[2]),
    .we    (raw_we[2]),
    .addr  (raw_addr[23:16]),
    .wdata (raw_wdata),
    .rdata (raw_rdata[383:256])
  );

  eq_sram_256x128 u_raw3 (
    .clk   (clk),
    .ce    (raw_ce[3]),
    .we    (raw_we[3]),
    .addr  (raw_addr[31:24]),
    .wdata (raw_wdata),
    .rdata (raw_rdata[511:384])
  );

  // context macros, a quarter of every context each
  eq_sram_256x128 u_ctx0 (
    .clk   (clk),
    .ce    (ctx_ce[0]),
    .we    (ctx_we[0]),
    .addr  (ctx_addr),
    .wdata (ctx_wdata[127:0]),
    .rdata (ctx_rdata[127:0])
  );

  eq_sram_256x128 u_ctx1 (
    .clk   (clk),
    .ce    (ctx_ce[1]),
    .we    (ctx_we[1]),
    .addr  (ctx_addr),
    .wdata (ctx_wdata[255:128]),
    .rdata (ctx_rdata[255:128])
  );

  eq_sram_256x128 u_ctx2 (
    .clk   (clk),
    .ce    (ctx_ce[2]),
    .we    (ctx_we[2]),
    .addr  (ctx_addr),
    .wdata (ctx_wdata[383:256]),
    .rdata (ctx_rdata[383:256])
  );

  eq_sram_256x128 u_ctx3 (
    .clk   (clk),
    .ce    (ctx_ce[3]),
    .we    (ctx_we[3]),
    .addr  (ctx_addr),
    .wdata (ctx_wdata[511:384]),
    .rdata (ctx_rdata[511:384])
  );

  // decision macros, low lanes then high lanes of each slot
  eq_sram_256x64 u_dec0 (
    .clk   (clk),
    .ce    (dec_ce[0]),
    .we    (dec_we[0]),
    .addr  (dec_addr[7:0]),
    .wdata (dec_wdata[63:0]),
    .rdata (dec_rdata[63:0])
  );

  eq_sram_256x64 u_dec1 (
    .clk   (clk),
    .ce    (dec_ce[1]),
    .we    (dec_we[1]),
    .addr  (dec_addr[15:8]),
    .wdata (dec_wdata[127:64]),
    .rdata (dec_rdata[127:64])
  );

  eq_sram_256x64 u_dec2 (
    .clk   (clk),
    .ce    (dec_ce[2]),
    .we    (dec_we[2]),
    .addr  (dec_addr[23:16]),
    .wdata (dec_wdata[63:0]),
    .rdata (dec_rdata[191:128])
  );

  eq_sram_256x64 u_dec3 (
    .clk   (clk),
    .ce    (dec_ce[3]),
    .we    (dec_we[3]),
    .addr  (dec_addr[31:24]),
    .wdata (dec_wdata[127:64]),
    .rdata (dec_rdata[255:192])
  );

  eq_sram_256x64 u_dec4 (
    .clk   (clk),
    .ce    (dec_ce[4]),
    .we    (dec_we[4]),
    .addr  (dec_addr[39:32]),
    .wdata (dec_wdata[63:0]),
    .rdata (dec_rdata[319:256])
  );

  eq_sram_256x64 u_dec5 (
    .clk   (clk),
    .ce    (dec_ce[5]),
    .we    (dec_we[5]),
    .addr  (dec_addr[47:40]),
    .wdata (dec_wdata[127:64]),
    .rdata (dec_rdata[383:320])
  );

  eq_sram_256x64 u_dec6 (
    .clk   (clk),
    .ce    (dec_ce[6]),
    .we    (dec_we[6]),
    .addr  (dec_addr[55:48]),
    .wdata (dec_wdata[63:0]),
    .rdata (dec_rdata[447:384])
  );

  eq_sram_256x64 u_dec7 (
    .clk   (clk),
    .ce    (dec_ce[7]),
    .we    (dec_we[7]),
    .addr  (dec_addr[63:56]),
    .wdata (dec_wdata[127:64]),
    .rdata (dec_rdata[511:448])
  );

endmodule
