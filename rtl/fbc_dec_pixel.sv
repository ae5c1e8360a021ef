// Pixel link output: output register and one-entry skid
module fbc_dec_pixel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         row_valid,
  input  logic [127:0] row_data,
  input  logic         row_last,
  input  logic         row_eof,
  output logic         stall,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [127:0] pix_data,
  output logic         pix_last,
  output logic         pix_eof,
  output logic         superblock_sent,
  output logic         surface_sent
);

  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         skid_eof;
  logic         ready_seen;
  logic         valid_seen;
  logic         last_seen;
  logic         eof_seen;

  logic         out_load;
  logic         out_enable;
  logic         skid_enable;
  logic         out_clock;
  logic         skid_clock;

  // The whole decode pipeline holds while the skid register is occupied
  assign stall = skid_valid;

  // pix_ready drives these load enables directly, because a registered ready
  // would be seen a cycle late
  assign out_load = !pix_valid || pix_ready;
  assign out_enable = !rst_n || (out_load && (skid_valid || row_valid));
  assign skid_enable = !skid_valid && row_valid && pix_valid && !pix_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        pix_valid <= skid_valid || row_valid;
      end
      if (skid_valid) begin
        if (pix_ready) begin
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
    pix_data <= skid_valid ? skid_data : row_data;
  end

  always_ff @(posedge out_clock) begin
    if (!rst_n) begin
      pix_last <= 1'b0;
      pix_eof <= 1'b0;
    end else begin
      pix_last <= skid_valid ? skid_last : row_last;
      pix_eof <= skid_valid ? skid_eof : row_eof;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= row_data;
    skid_last <= row_last;
    skid_eof <= row_eof;
  end

  // Beats that moved, seen a cycle later from registered copies
  always_ff @(posedge clk) begin
    ready_seen <= pix_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_seen <= 1'b0;
      last_seen <= 1'b0;
      eof_seen <= 1'b0;
    end else begin
      valid_seen <= pix_valid;
      last_seen <= pix_last;
      eof_seen <= pix_eof;
    end
  end

  assign superblock_sent = ready_seen && valid_seen && last_seen;
  assign surface_sent = superblock_sent && eof_seen;

endmodule
