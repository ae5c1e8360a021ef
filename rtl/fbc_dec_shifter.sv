// Field shifter: 32-bit word select, then byte select, each stage registered
module fbc_dec_shifter (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load_word,
  input  logic         load_byte,
  input  logic [511:0] window,
  input  logic [2:0]   word_low,
  input  logic [2:0]   word_middle,
  input  logic [2:0]   word_high,
  input  logic [2:0]   byte_offset,
  output logic [135:0] field
);

  logic [175:0] aligned;
  logic [2:0]   byte_low;
  logic [2:0]   byte_middle;
  logic [2:0]   byte_high;
  logic [175:0] aligned_next;
  logic [447:0] window_middle;
  logic [383:0] window_high;
  logic [111:0] aligned_middle;
  logic [47:0]  aligned_high;
  logic [135:0] field_next;
  logic         word_clock;
  logic         byte_clock;

  // Stage 1: each 64-bit slice has its own copy of the word select
  assign window_middle = window[511:64];
  assign window_high = window[511:128];
  assign aligned_next[63:0] = window[{1'b0, word_low, 5'd0} +: 64];
  assign aligned_next[127:64] = window_middle[{1'b0, word_middle, 5'd0} +: 64];
  assign aligned_next[175:128] = window_high[{1'b0, word_high, 5'd0} +: 48];

  fbc_clock_gate u_word_gate (
    .clk(clk),
    .enable(load_word),
    .scan_en(scan_en),
    .gclk(word_clock)
  );

  always_ff @(posedge word_clock) begin
    aligned <= aligned_next;
  end

  // Keep the select copies apart, or synthesis merges them back into one
  (* keep *)
  always_ff @(posedge word_clock) begin
    byte_low <= byte_offset;
  end

  (* keep *)
  always_ff @(posedge word_clock) begin
    byte_middle <= byte_offset;
  end

  (* keep *)
  always_ff @(posedge word_clock) begin
    byte_high <= byte_offset;
  end

  // Stage 2, byte offsets 0 to 5; the upper two skip a subblock's prefix
  assign aligned_middle = aligned[175:64];
  assign aligned_high = aligned[175:128];
  assign field_next[63:0] = aligned[{2'd0, byte_low, 3'd0} +: 64];
  assign field_next[127:64] = aligned_middle[{1'b0, byte_middle, 3'd0} +: 64];
  assign field_next[135:128] = aligned_high[{byte_high, 3'd0} +: 8];

  fbc_clock_gate u_byte_gate (
    .clk(clk),
    .enable(load_byte),
    .scan_en(scan_en),
    .gclk(byte_clock)
  );

  always_ff @(posedge byte_clock) begin
    field <= field_next;
  end

endmodule
