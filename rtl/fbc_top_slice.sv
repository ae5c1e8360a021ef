// Full valid/ready register slice with a one-entry skid register.
// in_ready comes from the skid flag and out_ready only drives load enables,
// so no combinational path runs through the slice in either direction.
module fbc_top_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             main_clock;
  logic             skid_clock;

  assign in_ready = !skid_valid;
  assign main_free = !out_valid || out_ready;
  assign main_load = main_free && (skid_valid || in_valid);
  assign skid_load = !main_free && in_valid && !skid_valid;

  // Valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      out_valid <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end
  end

  // Output register
  fbc_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .scan_en(scan_en),
    .gclk(main_clock)
  );

  always_ff @(posedge main_clock) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  // Skid register
  fbc_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gclk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
  end

endmodule
