// Register stage each way on one partition's cfg_ bus.
// The register block's flops are clocked some 400 ps after the partitions'
// clock pins and lie up to the die's height from them, so we retime the bus
// next to each partition. The access is a handshake, so only its latency grows.
module fbc_top_cfg_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // Register block side
  input  logic        in_valid,
  input  logic        in_write,
  input  logic [3:0]  in_addr,
  input  logic [31:0] in_wdata,
  output logic        in_rvalid,
  output logic [31:0] in_rdata,
  // Partition side
  output logic        out_valid,
  output logic        out_write,
  output logic [3:0]  out_addr,
  output logic [31:0] out_wdata,
  input  logic        out_rvalid,
  input  logic [31:0] out_rdata
);

  logic command_clock;
  logic answer_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_rvalid <= 1'b0;
    end else begin
      out_valid <= in_valid;
      in_rvalid <= out_rvalid;
    end
  end

  // The command fields load only with an access to this layer, so the
  // stage toggles only for its own partition.
  fbc_clock_gate u_command_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gclk(command_clock)
  );

  always_ff @(posedge command_clock) begin
    out_write <= in_write;
    out_addr <= in_addr;
    out_wdata <= in_wdata;
  end

  // Read data loads with its rvalid; the register block reads it only
  // with that flag.
  fbc_clock_gate u_answer_gate (
    .clk(clk),
    .enable(out_rvalid),
    .scan_en(scan_en),
    .gclk(answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    in_rdata <= out_rdata;
  end

endmodule
