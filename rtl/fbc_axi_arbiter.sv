// Read arbiter and AR channel slice.
// Each layer's request is taken into a one-entry register, so rq_ready is the
// inverse of that register's full flag and nothing combinational reaches back
// into a partition. A round-robin pick among the full registers, starting after
// the layer granted last, feeds one request a cycle into the AR slice.
module fbc_axi_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       rq_valid,
  output logic [7:0]       rq_ready,
  input  logic [7:0][39:5] rq_addr,
  input  logic [7:0][4:0]  rq_len,
  input  logic [7:0]       rq_hdr,
  output logic             axi_arvalid,
  input  logic             axi_arready,
  output logic [3:0]       axi_arid,
  output logic [39:0]      axi_araddr,
  output logic [7:0]       axi_arlen
);

  // {hdr, len, addr[39:5]}
  localparam int REQUEST_BITS = 41;

  logic [7:0]                   pending;
  logic [7:0][REQUEST_BITS-1:0] request;
  logic [7:0]                   after_last;
  logic [7:0]                   eligible;
  logic [7:0]                   grant;
  logic [2:0]                   grant_layer;
  logic [REQUEST_BITS-1:0]      granted;
  logic                         slice_ready;
  logic                         issue;
  logic [REQUEST_BITS+2:0]      slice_out;

  assign rq_ready = ~pending;

  // Request registers
  for (genvar layer = 0; layer < 8; layer++) begin : g_request
    logic                    request_clock;
    logic [REQUEST_BITS-1:0] held;

    fbc_clock_gate u_gate (
      .clk(clk),
      .enable(rq_valid[layer] && !pending[layer]),
      .scan_en(scan_en),
      .gclk(request_clock)
    );

    always_ff @(posedge request_clock) begin
      held <= {rq_hdr[layer], rq_len[layer], rq_addr[layer]};
    end

    assign request[layer] = held;
  end

  // Round-robin pick
  always_comb begin
    eligible = ((pending & after_last) != 8'd0) ? (pending & after_last) : pending;
    grant = eligible & (~eligible + 8'd1);
    grant_layer = 3'd0;
    granted = '0;
    for (int layer = 0; layer < 8; layer++) begin
      grant_layer = grant_layer | (grant[layer] ? 3'(layer) : 3'd0);
      granted = granted | ({REQUEST_BITS{grant[layer]}} & request[layer]);
    end
  end

  assign issue = (pending != 8'd0) && slice_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 8'd0;
      after_last <= 8'd0;
    end else begin
      pending <= (pending & ~(issue ? grant : 8'd0)) | (rq_valid & ~pending);
      if (issue) begin
        after_last <= ~(grant | (grant - 8'd1));
      end
    end
  end

  // AR slice
  fbc_top_slice #(
    .WIDTH(REQUEST_BITS + 3)
  ) u_ar_slice (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(pending != 8'd0),
    .in_ready(slice_ready),
    .in_data({grant_layer, granted}),
    .out_valid(axi_arvalid),
    .out_ready(axi_arready),
    .out_data(slice_out)
  );

  assign axi_arid = {slice_out[40], slice_out[43:41]};
  assign axi_arlen = {3'd0, slice_out[39:35]};
  assign axi_araddr = {slice_out[34:0], 5'd0};

endmodule
