// Reset synchronizer: asynchronous assertion, release after two clock edges
module fbc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // These two flops keep their asynchronous clear and stay out of the scan chains
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test mode hands the pin straight to the synchronous resets
  assign rst_out_n = test_mode ? rst_in_n : second_stage;

endmodule
