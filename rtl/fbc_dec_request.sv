// Read request port: payload before header requests, output register and skid
module fbc_dec_request (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        payload_valid,
  input  logic [34:0] payload_addr,
  input  logic [4:0]  payload_len,
  output logic        payload_taken,
  input  logic        header_valid,
  input  logic [34:0] header_addr,
  output logic        header_taken,
  output logic        rq_valid,
  input  logic        rq_ready,
  output logic [39:0] rq_addr,
  output logic [4:0]  rq_len,
  output logic        rq_hdr
);

  logic        skid_valid;
  logic [34:0] skid_addr;
  logic [4:0]  skid_len;
  logic        skid_hdr;
  logic [34:0] out_addr;

  logic        new_valid;
  logic [34:0] new_addr;
  logic [4:0]  new_len;
  logic        new_hdr;
  logic        out_load;
  logic        out_enable;
  logic        skid_enable;
  logic        out_clock;
  logic        skid_clock;

  // Sources see only the registered skid state
  assign payload_taken = payload_valid && !skid_valid;
  assign header_taken = header_valid && !payload_valid && !skid_valid;
  assign new_valid = payload_taken || header_taken;
  assign new_addr = payload_taken ? payload_addr : header_addr;
  assign new_len = payload_taken ? payload_len : 5'd0;
  assign new_hdr = !payload_taken;

  // rq_ready drives these load enables directly, because a registered ready
  // would be seen a cycle late
  assign out_load = !rq_valid || rq_ready;
  assign out_enable = !rst_n || (out_load && (skid_valid || new_valid));
  assign skid_enable = !skid_valid && new_valid && rq_valid && !rq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        rq_valid <= skid_valid || new_valid;
      end
      if (skid_valid) begin
        if (rq_ready) begin
          skid_valid <= 1'b0;
        end
      end else begin
        skid_valid <= skid_enable;
      end
    end
  end

  fbc_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_enable),
    .scan_en(scan_en),
    .gclk(out_clock)
  );

  fbc_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_enable),
    .scan_en(scan_en),
    .gclk(skid_clock)
  );

  always_ff @(posedge out_clock) begin
    out_addr <= skid_valid ? skid_addr : new_addr;
  end

  always_ff @(posedge out_clock) begin
    if (!rst_n) begin
      rq_len <= 5'd0;
      rq_hdr <= 1'b0;
    end else begin
      rq_len <= skid_valid ? skid_len : new_len;
      rq_hdr <= skid_valid ? skid_hdr : new_hdr;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_addr <= new_addr;
    skid_len <= new_len;
    skid_hdr <= new_hdr;
  end

  assign rq_addr = {out_addr, 5'd0};

endmodule
