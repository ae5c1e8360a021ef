// Two-flop synchronizer for one bit
module fbc_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      q <= 1'b0;
    end else begin
      first_stage <= d;
      q <= first_stage;
    end
  end

endmodule
