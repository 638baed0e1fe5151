// Decision egress

module eq_egress #(
  parameter int LANES = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_n_early,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [7:0]         in_tag,
  input  logic [7*LANES-1:0] in_data,
  output logic [255:0]       dec_data,
  output logic               dec_valid,
  input  logic               dec_ready,
  output logic               dec_first,
  output logic               dec_last,
  output logic [7:0]         dec_tag,
  output logic               beat_sent,
  output logic               last_sent
);

  localparam int WIDTH = 7 * LANES + 10;
  localparam int STORE = 15;

  logic             reset_local_n;
  logic             transport_valid;
  logic [WIDTH-1:0] transport_beat;
  logic             transport_clock;
  logic             transport_enable;
  logic [WIDTH-1:0] store_beat [STORE];
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [3:0]       store_count;
  logic             store_empty;
  logic             head_valid;
  logic             port_valid;
  logic [WIDTH-1:0] head_beat;
  logic [WIDTH-1:0] head_next;
  logic             head_clock;
  logic             head_enable;
  logic             head_open;
  logic             pop;
  logic             to_head;
  logic             store_write;
  logic             store_read;
  logic [3:0]       read_pointer_next;
  logic [3:0]       store_count_next;
  logic [STORE:0]   pick;
  logic [STORE:0]   pick_next;

  // keep a local copy of the reset next to the port
  always_ff @(posedge clk) begin
    reset_local_n <= rst_n_early;
  end

  // register the beat next to the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= in_valid;
    end
  end

  assign transport_enable = in_valid | !rst_n;

  eq_clock_gate u_transport_gate (
    .clk     (clk),
    .en      (transport_enable),
    .test_en (scan_en),
    .gclk    (transport_clock)
  );

  always_ff @(posedge transport_clock) begin
    transport_beat <= {in_first, in_last, in_tag, in_data};
  end

  // decide where the beat goes
  assign pop         = head_valid & reset_local_n & dec_ready;
  assign head_open   = !head_valid | pop;
  assign store_empty = store_count == 4'd0;
  assign to_head     = head_open & store_empty;
  assign store_write = transport_valid & !to_head;
  assign store_read  = head_open & !store_empty;

  // store beats behind the port register
  for (genvar entry = 0; entry < STORE; entry++) begin : g_entry
    logic entry_clock;
    logic entry_enable;
    logic [WIDTH-1:0] entry_beat;

    // Write every arriving beat at the write pointer, also one that goes
    // straight to the head, to keep the ready pin off these enables.
    assign entry_enable = (transport_valid & (write_pointer == 4'(entry))) | !rst_n;

    eq_clock_gate u_gate (
      .clk     (clk),
      .en      (entry_enable),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_beat <= transport_beat;
    end

    assign store_beat[entry] = entry_beat;
  end

  always_comb begin
    read_pointer_next = read_pointer;
    if (store_read) begin
      read_pointer_next = (read_pointer == 4'(STORE - 1)) ? 4'd0 : read_pointer + 4'd1;
    end
  end

  assign store_count_next = store_count + 4'(store_write) - 4'(store_read);

  always_comb begin
    pick_next = '0;
    if (store_count_next == 4'd0) begin
      pick_next[STORE] = 1'b1;
    end else begin
      pick_next[read_pointer_next] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      store_count   <= 4'd0;
      pick          <= (STORE+1)'(1) << STORE;
    end else begin
      if (store_write) begin
        write_pointer <= (write_pointer == 4'(STORE - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      read_pointer <= read_pointer_next;
      store_count  <= store_count_next;
      pick         <= pick_next;
    end
  end

  // select the head from a one-hot copy of the read pointer
  always_comb begin
    head_next = transport_beat & {WIDTH{pick[STORE]}};
    for (int entry = 0; entry < STORE; entry++) begin
      head_next = head_next | (store_beat[entry] & {WIDTH{pick[entry]}});
    end
  end

  assign head_enable = head_open | !rst_n;

  eq_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_enable),
    .test_en (scan_en),
    .gclk    (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_beat <= head_next;
  end

  // Keep a second copy of the head valid for the pin alone, so the port
  // path carries no fanout.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      port_valid <= 1'b0;
    end else if (head_open) begin
      head_valid <= !store_empty | transport_valid;
      port_valid <= !store_empty | transport_valid;
    end
  end

  assign dec_valid = port_valid & reset_local_n;
  assign dec_data  = {{(256 - 7 * LANES){1'b0}}, head_beat[7*LANES-1:0]};
  assign dec_tag   = head_beat[7*LANES+7:7*LANES];
  // framing bits are held low between beats, since the head is loaded in reset
  assign dec_last  = head_beat[7*LANES+8] & port_valid;
  assign dec_first = head_beat[7*LANES+9] & port_valid;

  // check that the credits keep the FIFO from overflowing
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(store_write && !store_read && store_count == 4'(STORE)));

  // return the credit a cycle after the beat leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_sent <= 1'b0;
      last_sent <= 1'b0;
    end else begin
      beat_sent <= pop;
      last_sent <= pop & head_beat[7*LANES+8];
    end
  end

endmodule
