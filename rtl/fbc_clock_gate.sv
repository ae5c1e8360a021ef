// Integrated clock gate, test enable on scan_en
module fbc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // The kit cell is instantiated because a behavioural latch simulates differently in Verilator
  ICGx1_ASAP7_75t_L u_icg (
    .GCLK(gclk),
    .ENA(enable),
    .SE(scan_en),
    .CLK(clk)
  );

endmodule
