// One component of a subblock: plane transpose and minimum add, or raw bytes
module fbc_dec_component (
  input  logic [135:0] field,
  input  logic         raw,
  input  logic [3:0]   planes,
  output logic [127:0] bytes
);

  logic [7:0]   minimum;
  logic [7:0]   residual [16];
  logic [7:0]   value [16];

  // The shifter has already stepped over a subblock's prefix
  assign minimum = field[7:0];

  // Bit i of plane k is bit k of pixel i's residual; planes past the count
  // belong to the next field and are masked
  always_comb begin
    for (int pixel = 0; pixel < 16; pixel++) begin
      for (int plane = 0; plane < 8; plane++) begin
        residual[pixel][plane] = field[8 + 16 * plane + pixel] && planes > 4'(plane);
      end
      value[pixel] = minimum + residual[pixel];
    end
  end

  always_comb begin
    for (int pixel = 0; pixel < 16; pixel++) begin
      bytes[8 * pixel +: 8] = raw ? field[8 * pixel +: 8] : value[pixel];
    end
  end

endmodule
