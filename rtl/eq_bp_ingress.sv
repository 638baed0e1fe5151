// Bit-plane ingress

module eq_bp_ingress #(
  parameter int LANES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_early,
  input  logic [127:0] bp_data,
  input  logic         bp_valid,
  output logic         bp_ready,
  input  logic         bp_first,
  input  logic [7:0]   bp_block,
  input  logic         first_allowed,
  input  logic         ctrl_ready,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_first,
  output logic         first_accepted,
  output logic [7:0]   first_block
);

  localparam int SECTION_BEATS = 10 * LANES;
  localparam int DEPTH = 3;

  logic         reset_local_n;
  logic         ready_register;
  logic         ready_shown;
  logic         pin_valid;
  logic [127:0] pin_data;
  logic [7:0]   pin_block;
  logic         taken;
  logic         taken_first;
  logic [7:0]   beat_count;
  logic [7:0]   beat_count_next;
  logic         last_taken;
  logic         maybe_first;
  logic         push;
  logic         pop;
  logic [1:0]   fill_count;
  logic [2:0]   worst_fill;
  logic         ready_next;
  logic [127:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_first;

  // keep a local copy of the reset next to the port
  always_ff @(posedge clk) begin
    reset_local_n <= rst_n_early;
  end

  assign bp_ready = ready_register & reset_local_n;

  // register the port next to the pins
  always_ff @(posedge clk) begin
    pin_valid <= bp_valid;
    pin_data  <= bp_data;
    pin_block <= bp_block;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_shown <= 1'b0;
    end else begin
      ready_shown <= bp_ready;
    end
  end

  assign taken = pin_valid & ready_shown;

  // count beats of the section
  assign taken_first = taken & (beat_count == 8'd0);

  always_comb begin
    beat_count_next = beat_count;
    if (taken) begin
      if (beat_count == 8'(SECTION_BEATS - 1)) begin
        beat_count_next = 8'd0;
      end else begin
        beat_count_next = beat_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 8'd0;
    end else begin
      beat_count <= beat_count_next;
    end
  end

  assign first_accepted = taken_first;
  assign first_block    = pin_block;

  // The beat now on the pins may be accepted unseen, so assume it is,
  // both for the section boundary and for the room in the buffer.
  assign last_taken  = beat_count_next == 8'(SECTION_BEATS - 1);
  assign maybe_first = (beat_count_next == 8'd0) | (ready_register & last_taken);

  // queue beats with the head in entry 0
  assign push = taken;
  assign pop  = out_valid & out_ready;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         shift_in;
    logic         load_new;
    logic [127:0] behind_data;
    logic         behind_first;
    logic [127:0] held_data;
    logic         held_first;

    if (entry < DEPTH - 1) begin : g_shift
      assign shift_in     = pop & (2'(entry + 1) < fill_count);
      assign behind_data  = entry_data[entry+1];
      assign behind_first = entry_first[entry+1];
    end else begin : g_last
      assign shift_in     = 1'b0;
      assign behind_data  = entry_data[entry];
      assign behind_first = entry_first[entry];
    end

    assign load_new = push & (fill_count - 2'(pop) == 2'(entry));

    always_ff @(posedge clk) begin
      if (load_new) begin
        held_data  <= pin_data;
        held_first <= taken_first;
      end else if (shift_in) begin
        held_data  <= behind_data;
        held_first <= behind_first;
      end
    end

    assign entry_data[entry]  = held_data;
    assign entry_first[entry] = held_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= 2'd0;
    end else begin
      fill_count <= fill_count + 2'(push) - 2'(pop);
    end
  end

  // check that the registered ready leaves room for every beat
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(push && !pop && fill_count == 2'(DEPTH)));

  assign out_valid = fill_count != 2'd0;
  assign out_data  = entry_data[0];
  assign out_first = entry_first[0];

  // register the ready
  assign worst_fill = 3'(fill_count) + 3'(push) - 3'(pop) + 3'(ready_register);
  assign ready_next = ctrl_ready & (worst_fill < 3'(DEPTH)) & !(maybe_first & !first_allowed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= ready_next;
    end
  end

endmodule
