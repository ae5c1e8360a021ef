// Write channels of the AXI master: AW and W slices, and the B input register
module fbc_axi_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         aw_valid,
  output logic         aw_ready,
  input  logic [39:0]  aw_addr,
  input  logic [1:0]   aw_len,
  input  logic         w_valid,
  output logic         w_ready,
  input  logic [255:0] w_data,
  input  logic [31:0]  w_strb,
  input  logic         w_last,
  output logic         b_valid,
  output logic [1:0]   b_resp,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp
);

  logic [36:0] aw_out;

  // AW slice without address bits 4:0, which are always zero
  fbc_top_slice #(
    .WIDTH(37)
  ) u_aw_slice (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(aw_valid),
    .in_ready(aw_ready),
    .in_data({aw_len, aw_addr[39:5]}),
    .out_valid(axi_awvalid),
    .out_ready(axi_awready),
    .out_data(aw_out)
  );

  assign axi_awid = 4'd0;
  assign axi_awaddr = {aw_out[34:0], 5'd0};
  assign axi_awlen = {6'd0, aw_out[36:35]};

  // W slice
  fbc_top_slice #(
    .WIDTH(289)
  ) u_w_slice (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(w_valid),
    .in_ready(w_ready),
    .in_data({w_last, w_strb, w_data}),
    .out_valid(axi_wvalid),
    .out_ready(axi_wready),
    .out_data({axi_wlast, axi_wstrb, axi_wdata})
  );

  // B input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      b_valid <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_resp <= axi_bresp;
  end

endmodule
