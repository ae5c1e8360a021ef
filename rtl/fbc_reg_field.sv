// Configuration register at one top index, clock-gated, reset to 0
module fbc_reg_field #(
  parameter int         WIDTH = 32,
  parameter logic [4:0] INDEX = 5'd0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [4:0]       index,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] value
);

  logic field_clock;

  // The gate opens in reset too, or the synchronous clear would never arrive
  fbc_clock_gate u_gate (
    .clk(clk),
    .enable((write && (index == INDEX)) || !rst_n),
    .scan_en(scan_en),
    .gclk(field_clock)
  );

  always_ff @(posedge field_clock) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= wdata;
    end
  end

endmodule
