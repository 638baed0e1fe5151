// Pass-through bus

module eq_passthru (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  input  logic [14:0]  in_tag,
  output logic [255:0] out_data,
  output logic         out_valid,
  output logic [14:0]  out_tag
);

  logic [255:0] west_data;
  logic         west_valid;
  logic [14:0]  west_tag;
  logic [255:0] east_data;
  logic         east_valid;
  logic [14:0]  east_tag;

  // register at the west edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_data <= in_data;
    west_tag  <= in_tag;
  end

  // register again at the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    east_data <= west_data;
    east_tag  <= west_tag;
  end

  assign out_data  = east_data;
  assign out_valid = east_valid;
  assign out_tag   = east_tag;

endmodule
