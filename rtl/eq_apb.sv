// APB registers and core handshakes

module eq_apb #(
  parameter int LANES = 24
) (
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        presetn_early,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] dropped_count,
  input  logic [15:0] stale_count,
  output logic        ctx_req,
  output logic        ctx_req_write,
  output logic [7:0]  ctx_req_block,
  output logic [3:0]  ctx_req_word,
  output logic [31:0] ctx_req_wdata,
  input  logic        ctx_rsp,
  input  logic [31:0] ctx_rsp_rdata,
  output logic        core_lossless,
  output logic        core_freeze,
  input  logic        core_updates_pending,
  output logic        core_ctrl_ready
);

  typedef enum logic [1:0] {
    KIND_DROPPED,
    KIND_STALE,
    KIND_CONTEXT
  } kind_t;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_CORE,
    APB_REPLY
  } apb_state_t;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_REQUEST,
    SEND_RELEASE
  } send_state_t;

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_ACT,
    SERVE_CONTEXT,
    SERVE_DONE
  } serve_state_t;

  logic        reset_local_n;
  logic        in_sel;
  logic        in_enable;
  logic        in_write;
  logic [9:0]  in_word;
  logic [31:0] in_wdata;
  logic        setup;
  logic        start;
  logic        access_taken;
  apb_state_t  apb_state;
  logic        response_ready;
  logic [31:0] response_rdata;
  logic        response_slverr;
  logic        ctrl_lossless;
  logic        ctrl_freeze;
  logic [7:0]  ctx_block;
  logic        ctrl_pending;
  send_state_t send_state;
  logic        ctrl_req;
  logic        ctrl_data;
  logic        ctrl_data_freeze;
  logic        ctrl_ack_seen;
  logic        reg_req;
  kind_t       reg_kind;
  logic        reg_write;
  logic [3:0]  reg_word;
  logic [7:0]  reg_block;
  logic [31:0] reg_wdata;
  logic        reg_ack_seen;
  logic [31:0] core_rdata;
  logic        core_alive_seen;
  logic        core_known_seen;
  logic        core_usable;
  logic        alive_echo;
  logic        core_ready_seen;
  logic        core_ready_status;
  logic        updates_pending_seen;
  logic        ctrl_needed;

  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_config;
  logic        hit_dropped;
  logic        hit_stale;
  logic        hit_block;
  logic        hit_context;
  logic        hit_core;
  logic        hit_local;
  logic [31:0] local_rdata;

  logic         ctrl_req_synced;
  logic         ctrl_req_last;
  logic         ctrl_ack;
  logic         reg_req_synced;
  logic         reg_req_last;
  logic         reg_ack;
  logic         core_alive;
  logic         core_known;
  logic         echo_synced;
  serve_state_t serve_state;
  kind_t        serve_kind;
  logic [31:0]  serve_rdata;

  // keep a local copy of the reset next to the port
  always_ff @(posedge pclk) begin
    reset_local_n <= presetn_early;
  end

  // register the port next to the pins
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      in_sel    <= 1'b0;
      in_enable <= 1'b0;
    end else begin
      in_sel    <= apb_sel;
      in_enable <= apb_enable;
    end
  end

  always_ff @(posedge pclk) begin
    in_write <= apb_write;
    in_word  <= apb_addr[11:2];
    in_wdata <= apb_wdata;
  end

  // The setup phase is seen one cycle late, so the reply lands in the
  // second access cycle. An access phase whose setup phase fell in reset is
  // taken as it stands, so a transfer begun during reset is still answered.
  assign setup = in_sel & !in_enable;
  assign start = (apb_state == APB_IDLE) & (setup | (in_sel & in_enable & !access_taken));

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      access_taken <= 1'b0;
    end else if (start) begin
      access_taken <= 1'b1;
    end else if (!in_sel || !in_enable) begin
      access_taken <= 1'b0;
    end
  end

  // decode the register
  assign hit_ctrl    = in_word == 10'h000;
  assign hit_status  = in_word == 10'h001;
  assign hit_config  = in_word == 10'h002;
  assign hit_dropped = in_word == 10'h004;
  assign hit_stale   = in_word == 10'h005;
  assign hit_block   = in_word == 10'h008;
  assign hit_context = in_word[9:4] == 6'h01;
  assign hit_core    = hit_context | ((hit_dropped | hit_stale) & !in_write);
  assign hit_local   = hit_ctrl | hit_status | hit_config | hit_block | hit_dropped | hit_stale;

  always_comb begin
    local_rdata = 32'd0;
    if (!in_write) begin
      if (hit_ctrl) begin
        local_rdata[0] = ctrl_lossless;
        local_rdata[1] = ctrl_freeze;
      end
      if (hit_status) begin
        local_rdata[0] = core_ready_status;
        local_rdata[1] = updates_pending_seen;
      end
      if (hit_config) begin
        local_rdata[7:0]  = 8'(LANES);
        local_rdata[11:8] = 4'd4;
      end
      if (hit_block) begin
        local_rdata[7:0] = ctx_block;
      end
    end
  end

  // answer the transfer
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      apb_state       <= APB_IDLE;
      response_ready  <= 1'b0;
      response_rdata  <= 32'd0;
      response_slverr <= 1'b0;
      reg_req         <= 1'b0;
      ctrl_lossless   <= 1'b0;
      ctrl_freeze     <= 1'b0;
      ctx_block       <= 8'd0;
    end else begin
      response_ready  <= 1'b0;
      response_rdata  <= 32'd0;
      response_slverr <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (start) begin
            if (hit_core) begin
              if (core_usable) begin
                apb_state <= APB_CORE;
              end else begin
                response_ready  <= 1'b1;
                response_slverr <= 1'b1;
              end
            end else begin
              response_ready  <= 1'b1;
              response_rdata  <= local_rdata;
              response_slverr <= !hit_local;
              if (in_write && hit_ctrl) begin
                ctrl_lossless <= in_wdata[0];
                ctrl_freeze   <= in_wdata[1];
              end
              if (in_write && hit_block) begin
                ctx_block <= in_wdata[7:0];
              end
            end
          end
        end
        APB_CORE: begin
          if (!core_usable) begin
            reg_req         <= 1'b0;
            apb_state       <= APB_IDLE;
            response_ready  <= 1'b1;
            response_slverr <= 1'b1;
          end else if (reg_req && reg_ack_seen) begin
            reg_req   <= 1'b0;
            apb_state <= APB_REPLY;
          end else if (!reg_req && !reg_ack_seen) begin
            reg_req <= 1'b1;
          end
        end
        APB_REPLY: begin
          apb_state      <= APB_IDLE;
          response_ready <= 1'b1;
          response_rdata <= reg_write ? 32'd0 : core_rdata;
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // hold the request fields for the core
  always_ff @(posedge pclk) begin
    if (start) begin
      reg_kind  <= hit_context ? KIND_CONTEXT : (hit_stale ? KIND_STALE : KIND_DROPPED);
      reg_write <= in_write;
      reg_word  <= in_word[3:0];
      reg_block <= ctx_block;
      reg_wdata <= in_wdata;
    end
  end

  // take the core's answer once its acknowledge is seen
  always_ff @(posedge pclk) begin
    if (apb_state == APB_CORE && reg_req && reg_ack_seen) begin
      core_rdata <= serve_rdata;
    end
  end

  assign apb_ready  = response_ready & reset_local_n;
  assign apb_rdata  = response_rdata & {32{reset_local_n}};
  assign apb_slverr = response_slverr & reset_local_n;

  // send CTRL to the core
  assign ctrl_needed = core_usable & !core_ready_seen;

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      send_state   <= SEND_IDLE;
      ctrl_req     <= 1'b0;
      ctrl_pending <= 1'b1;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if ((ctrl_pending || ctrl_needed) && core_usable && !ctrl_ack_seen) begin
            ctrl_req     <= 1'b1;
            ctrl_pending <= 1'b0;
            send_state   <= SEND_REQUEST;
          end
        end
        SEND_REQUEST: begin
          if (ctrl_ack_seen) begin
            ctrl_req   <= 1'b0;
            send_state <= SEND_RELEASE;
          end else if (!core_usable) begin
            ctrl_req     <= 1'b0;
            ctrl_pending <= 1'b1;
            send_state   <= SEND_RELEASE;
          end
        end
        SEND_RELEASE: begin
          if (!ctrl_ack_seen) begin
            send_state <= SEND_IDLE;
          end
        end
        default: begin
          send_state <= SEND_IDLE;
        end
      endcase
      if (start && in_write && hit_ctrl) begin
        ctrl_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (send_state == SEND_IDLE) begin
      ctrl_data <= ctrl_lossless;
      ctrl_data_freeze <= ctrl_freeze;
    end
  end

  assign core_ready_status = core_ready_seen & !ctrl_pending & (send_state != SEND_REQUEST);

  // synchronize the core's flags into pclk
  eq_sync u_ctrl_ack_sync (
    .clk (pclk),
    .d   (ctrl_ack),
    .q   (ctrl_ack_seen)
  );

  eq_sync u_reg_ack_sync (
    .clk (pclk),
    .d   (reg_ack),
    .q   (reg_ack_seen)
  );

  eq_sync u_alive_sync (
    .clk (pclk),
    .d   (core_alive),
    .q   (core_alive_seen)
  );

  eq_sync u_known_sync (
    .clk (pclk),
    .d   (core_known),
    .q   (core_known_seen)
  );

  // A core reset shorter than a pclk period can fall between two edges, so
  // the core stays dead until this side returns that it has seen it dead.
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      alive_echo <= 1'b0;
    end else begin
      alive_echo <= core_alive_seen;
    end
  end

  assign core_usable = core_alive_seen & core_known_seen;

  eq_sync u_ready_sync (
    .clk (pclk),
    .d   (core_ctrl_ready),
    .q   (core_ready_seen)
  );

  eq_sync u_pending_sync (
    .clk (pclk),
    .d   (core_updates_pending),
    .q   (updates_pending_seen)
  );

  // synchronize the requests into clk
  eq_sync u_ctrl_req_sync (
    .clk (clk),
    .d   (ctrl_req),
    .q   (ctrl_req_synced)
  );

  eq_sync u_reg_req_sync (
    .clk (clk),
    .d   (reg_req),
    .q   (reg_req_synced)
  );

  eq_sync u_echo_sync (
    .clk (clk),
    .d   (alive_echo),
    .q   (echo_synced)
  );

  // The core calls itself alive only once both requests are low and the APB
  // side has seen it dead, so a request raised before or during its reset is
  // dropped and sent again. It is known once the APB side has also seen it
  // alive, so that a second reset cannot hide behind a stale echo.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
      core_known <= 1'b0;
    end else begin
      if (!ctrl_req_synced && !reg_req_synced && !echo_synced) begin
        core_alive <= 1'b1;
      end
      if (core_alive && echo_synced) begin
        core_known <= 1'b1;
      end
    end
  end

  // take CTRL on the rising edge of its request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_req_last   <= 1'b1;
      ctrl_ack        <= 1'b0;
      core_ctrl_ready <= 1'b0;
      core_lossless   <= 1'b0;
      core_freeze     <= 1'b0;
    end else begin
      ctrl_req_last <= ctrl_req_synced;
      if (ctrl_req_synced && !ctrl_req_last) begin
        ctrl_ack        <= 1'b1;
        core_ctrl_ready <= 1'b1;
        core_lossless   <= ctrl_data;
        core_freeze     <= ctrl_data_freeze;
      end else if (!ctrl_req_synced) begin
        ctrl_ack <= 1'b0;
      end
    end
  end

  // serve register and context requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_req_last <= 1'b1;
      reg_ack      <= 1'b0;
      ctx_req      <= 1'b0;
      serve_state  <= SERVE_IDLE;
    end else begin
      reg_req_last <= reg_req_synced;
      ctx_req      <= 1'b0;
      case (serve_state)
        SERVE_IDLE: begin
          if (reg_req_synced && !reg_req_last && core_alive) begin
            serve_state <= SERVE_ACT;
          end
        end
        SERVE_ACT: begin
          if (serve_kind == KIND_CONTEXT) begin
            ctx_req     <= 1'b1;
            serve_state <= SERVE_CONTEXT;
          end else begin
            reg_ack     <= 1'b1;
            serve_state <= SERVE_DONE;
          end
        end
        SERVE_CONTEXT: begin
          if (ctx_rsp) begin
            reg_ack     <= 1'b1;
            serve_state <= SERVE_DONE;
          end
        end
        SERVE_DONE: begin
          if (!reg_req_synced) begin
            reg_ack     <= 1'b0;
            serve_state <= SERVE_IDLE;
          end
        end
        default: begin
          serve_state <= SERVE_IDLE;
        end
      endcase
    end
  end

  // capture the held request fields
  always_ff @(posedge clk) begin
    if (serve_state == SERVE_IDLE && reg_req_synced && !reg_req_last && core_alive) begin
      serve_kind    <= reg_kind;
      ctx_req_write <= reg_write;
      ctx_req_word  <= reg_word;
      ctx_req_block <= reg_block;
      ctx_req_wdata <= reg_wdata;
    end
  end

  // hold the answer for pclk
  always_ff @(posedge clk) begin
    if (serve_state == SERVE_ACT && serve_kind == KIND_DROPPED) begin
      serve_rdata <= {16'd0, dropped_count};
    end else if (serve_state == SERVE_ACT && serve_kind == KIND_STALE) begin
      serve_rdata <= {16'd0, stale_count};
    end else if (serve_state == SERVE_CONTEXT && ctx_rsp) begin
      serve_rdata <= ctx_rsp_rdata;
    end
  end

endmodule
