// Prefix decode: a subblock's plane counts and field lengths in bytes
module fbc_dec_prefix (
  input  logic [15:0]  prefix,
  input  logic [5:0]   length,
  input  logic         superblock_bad,
  output logic [15:0]  planes,
  output logic         raw,
  output logic         malformed,
  output logic [4:0]   length_r,
  output logic [4:0]   length_g,
  output logic [4:0]   length_b,
  output logic [4:0]   length_a
);

  logic [3:0]  count [4];
  logic        too_many;
  logic [5:0]  units;
  logic [4:0]  half_up;
  logic [4:0]  half_down;

  assign planes = prefix;

  always_comb begin
    too_many = 1'b0;
    for (int component = 0; component < 4; component++) begin
      count[component] = planes[4 * component +: 4];
      if (count[component] > 4'd8) begin
        too_many = 1'b1;
      end
    end
  end

  assign units = 6'd3 + 6'(count[0]) + 6'(count[1]) + 6'(count[2]) + 6'(count[3]);
  assign raw = length == 6'd32;
  assign malformed = !superblock_bad && !raw && (too_many || units != length);

  // A malformed subblock still moves the pointer by 16 * length bits, in four
  // byte-aligned steps, so that every later field stays on a byte boundary
  assign half_up = 5'((7'(length) + 7'd1) >> 1);
  assign half_down = length[5:1];

  always_comb begin
    if (superblock_bad) begin
      length_r = 5'd0;
      length_g = 5'd0;
      length_b = 5'd0;
      length_a = 5'd0;
    end else if (malformed) begin
      length_r = half_up;
      length_g = half_up;
      length_b = half_down;
      length_a = half_down;
    end else if (raw) begin
      length_r = 5'd16;
      length_g = 5'd16;
      length_b = 5'd16;
      length_a = 5'd16;
    end else begin
      length_r = 5'd3 + {count[0], 1'b0};
      length_g = 5'd1 + {count[1], 1'b0};
      length_b = 5'd1 + {count[2], 1'b0};
      length_a = 5'd1 + {count[3], 1'b0};
    end
  end

endmodule
