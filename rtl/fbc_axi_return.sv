// Read return: R input register at the north edge, then one copy per column.
// Read data is never refused, so axi_rready only reports that the core is out
// of reset. The RID picks the layer, and the column registers (partition L is in
// column L mod 2) load only for their own layers, each with one valid per layer.
module fbc_axi_return (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              axi_rvalid,
  output logic              axi_rready,
  input  logic [3:0]        axi_rid,
  input  logic [255:0]      axi_rdata,
  input  logic [1:0]        axi_rresp,
  input  logic              axi_rlast,
  output logic [7:0]        rt_valid,
  output logic [1:0][255:0] column_data,
  output logic [1:0]        column_hdr,
  output logic [1:0]        column_last,
  output logic [1:0]        column_err
);

  logic         beat_valid;
  logic [3:0]   beat_id;
  logic [255:0] beat_data;
  logic         beat_err;
  logic         beat_last;
  logic         beat_clock;

  // Port stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      beat_valid <= axi_rvalid && axi_rready;
    end
  end

  fbc_clock_gate u_beat_gate (
    .clk(clk),
    .enable(axi_rvalid),
    .scan_en(scan_en),
    .gclk(beat_clock)
  );

  // SLVERR and DECERR both have bit 1 set
  always_ff @(posedge beat_clock) begin
    beat_id <= axi_rid;
    beat_data <= axi_rdata;
    beat_err <= axi_rresp[1];
    beat_last <= axi_rlast;
  end

  // Layer valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rt_valid <= 8'd0;
    end else begin
      for (int layer = 0; layer < 8; layer++) begin
        rt_valid[layer] <= beat_valid && (beat_id[2:0] == 3'(layer));
      end
    end
  end

  // Column copies
  for (genvar column = 0; column < 2; column++) begin : g_column
    logic         column_clock;
    logic [255:0] data;
    logic         hdr;
    logic         last;
    logic         err;

    fbc_clock_gate u_gate (
      .clk(clk),
      .enable(beat_valid && (beat_id[0] == 1'(column))),
      .scan_en(scan_en),
      .gclk(column_clock)
    );

    always_ff @(posedge column_clock) begin
      data <= beat_data;
      hdr <= beat_id[3];
      last <= beat_last;
      err <= beat_err;
    end

    assign column_data[column] = data;
    assign column_hdr[column] = hdr;
    assign column_last[column] = last;
    assign column_err[column] = err;
  end

endmodule
