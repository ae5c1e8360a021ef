// Pixel rebuild: collects a subblock's four components and sends its four rows
//
// Fields arrive one per cycle in R, G, B, A order. R, G and B are held until A
// arrives, and the whole subblock then moves into the row register, zeroed if
// the subblock is malformed, if one of its fields touched a beat with an error
// response, or if an earlier subblock of the superblock did. The rows leave one
// per cycle, so the row register is free again when the next subblock's A field
// is ready.
module fbc_dec_rebuild (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         stall,
  input  logic         field_valid,
  input  logic [135:0] field_data,
  input  logic [1:0]   field_component,
  input  logic         field_raw,
  input  logic         field_zero,
  input  logic         field_malformed,
  input  logic         field_err,
  input  logic [3:0]   field_planes,
  input  logic         field_last,
  input  logic         field_final,
  output logic         row_valid,
  output logic [127:0] row_data,
  output logic         row_last,
  output logic         row_eof,
  output logic         format_error
);

  logic [127:0] component_bytes;
  logic [127:0] red;
  logic [127:0] green;
  logic [127:0] blue;
  logic [511:0] pixels;
  logic         pixels_last;
  logic         pixels_final;
  logic [2:0]   rows_left;
  logic [1:0]   row;
  logic         subblock_err;
  logic         superblock_err;

  logic         take;
  logic         take_alpha;
  logic         any_err;
  logic         zeroed;
  logic [511:0] interleaved;
  logic         red_clock;
  logic         green_clock;
  logic         blue_clock;
  logic         pixels_clock;

  fbc_dec_component u_component (
    .field(field_data),
    .raw(field_raw),
    .planes(field_planes),
    .bytes(component_bytes)
  );

  assign take = field_valid && !stall;
  assign take_alpha = take && field_component == 2'd3;
  assign any_err = subblock_err || field_err;
  assign zeroed = field_zero || superblock_err || any_err;

  // Error state: a payload error zeroes the rest of its superblock
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      subblock_err <= 1'b0;
      superblock_err <= 1'b0;
      format_error <= 1'b0;
    end else begin
      format_error <= take_alpha && field_malformed && !superblock_err && !any_err;
      if (take) begin
        if (field_component == 2'd3) begin
          subblock_err <= 1'b0;
          superblock_err <= !field_last && (superblock_err || any_err);
        end else begin
          subblock_err <= any_err;
        end
      end
    end
  end

  // Component registers
  fbc_clock_gate u_red_gate (
    .clk(clk),
    .enable(take && field_component == 2'd0),
    .scan_en(scan_en),
    .gclk(red_clock)
  );

  fbc_clock_gate u_green_gate (
    .clk(clk),
    .enable(take && field_component == 2'd1),
    .scan_en(scan_en),
    .gclk(green_clock)
  );

  fbc_clock_gate u_blue_gate (
    .clk(clk),
    .enable(take && field_component == 2'd2),
    .scan_en(scan_en),
    .gclk(blue_clock)
  );

  always_ff @(posedge red_clock) begin
    red <= component_bytes;
  end

  always_ff @(posedge green_clock) begin
    green <= component_bytes;
  end

  always_ff @(posedge blue_clock) begin
    blue <= component_bytes;
  end

  // Pixel i of the subblock is word i, R in its low byte
  always_comb begin
    for (int pixel = 0; pixel < 16; pixel++) begin
      interleaved[32 * pixel +: 32] = {component_bytes[8 * pixel +: 8], blue[8 * pixel +: 8], green[8 * pixel +: 8], red[8 * pixel +: 8]};
    end
  end

  fbc_clock_gate u_pixels_gate (
    .clk(clk),
    .enable(take_alpha),
    .scan_en(scan_en),
    .gclk(pixels_clock)
  );

  always_ff @(posedge pixels_clock) begin
    pixels <= zeroed ? 512'd0 : interleaved;
    pixels_last <= field_last;
    pixels_final <= field_final;
  end

  // Rows
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      rows_left <= 3'd0;
      row <= 2'd0;
    end else if (take_alpha) begin
      rows_left <= 3'd4;
      row <= 2'd0;
    end else if (row_valid) begin
      rows_left <= rows_left - 3'd1;
      row <= row + 2'd1;
    end
  end

  assign row_valid = rows_left != 3'd0 && !stall;
  assign row_data = pixels[128 * row +: 128];
  assign row_last = pixels_last && row == 2'd3;
  assign row_eof = row_last && pixels_final;

  // A new subblock may only replace the last row of the one before
  always_ff @(posedge clk) begin
    if (rst_n && take_alpha) begin
      assert (rows_left <= 3'd1 && (rows_left == 3'd0 || !stall))
      else $error("row register overwritten with %0d rows left", rows_left);
    end
  end

endmodule
