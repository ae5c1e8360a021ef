// Writeback encoder packer: component fields into 256-bit payload beats.
// Each cycle one field (prefix, minimum and planes, or 16 raw bytes) is built, placed at
// the running byte offset by a two-stage shifter and merged into the beat assembler.
// The offset stage also plans the AXI bursts and the header, two cycles ahead of the data.

module fbc_wb_packer (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,
  input  logic         launch,
  input  logic [6:0]   page_start,
  input  logic         field_valid,
  input  logic [1:0]   field_component,
  input  logic [3:0]   field_subblock,
  input  logic [127:0] field_values,
  input  logic [7:0]   field_minimum,
  input  logic [15:0]  plane_counts,
  input  logic         raw,
  input  logic [95:0]  length_codes,
  output logic         beat_push,
  output logic [255:0] beat_data,
  output logic         beat_burst_last,
  output logic         beat_sb_end,
  output logic         burst_push,
  output logic [1:0]   burst_len,
  output logic         burst_sb_end,
  output logic         header_push,
  output logic [127:0] header_data
);

  // Field build
  logic [3:0]   count;
  logic [7:0]   residual [16];
  logic [127:0] planes;
  logic [151:0] field;
  logic [4:0]   length;

  always_comb begin
    count = plane_counts[4*field_component +: 4];
    for (int i = 0; i < 16; i++) begin
      residual[i] = field_values[8*i +: 8] - field_minimum;
    end
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 16; i++) begin
        planes[16*p + i] = residual[i][p];
      end
    end
    if (raw) begin
      field  = {24'd0, field_values};
      length = 5'd16;
    end else if (field_component == 2'd0) begin
      field  = {planes, field_minimum, plane_counts};
      length = {count, 1'b0} + 5'd3;
    end else begin
      field  = {16'd0, planes, field_minimum};
      length = {count, 1'b0} + 5'd1;
    end
  end

  // Byte offset and beat events
  logic [4:0]  offset;
  logic        flush_pending;
  logic [1:0]  burst_count;
  logic [6:0]  page_low;
  logic [24:0] pointer;
  logic [24:0] sb_pointer;
  logic [5:0]  total;
  logic        complete;
  logic        first;
  logic        last;
  logic        beat_event;
  logic        sb_end;
  logic        close;

  always_comb begin
    total      = {1'b0, offset} + {1'b0, length};
    complete   = field_valid && total[5];
    first      = field_valid && field_subblock == 4'd0 && field_component == 2'd0;
    last       = field_valid && field_subblock == 4'd15 && field_component == 2'd3;
    beat_event = complete || flush_pending;
    sb_end     = flush_pending || (last && total[4:0] == 5'd0);
    close      = burst_count == 2'd3 || page_low == 7'h7f || sb_end;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      offset        <= 5'd0;
      flush_pending <= 1'b0;
      burst_count   <= 2'd0;
      page_low      <= 7'd0;
      pointer       <= 25'd0;
      sb_pointer    <= 25'd0;
    end else if (launch) begin
      offset        <= 5'd0;
      flush_pending <= 1'b0;
      burst_count   <= 2'd0;
      page_low      <= page_start;
      pointer       <= 25'd0;
      sb_pointer    <= 25'd0;
    end else if (run) begin
      if (field_valid) begin
        offset <= last ? 5'd0 : total[4:0];
      end
      flush_pending <= last && total[4:0] != 5'd0;
      if (beat_event) begin
        page_low    <= page_low + 7'd1;
        burst_count <= close ? 2'd0 : burst_count + 2'd1;
        pointer     <= pointer + 25'd1;
      end
      // The previous superblock's flush beat can share a cycle with this first field
      if (first) begin
        sb_pointer <= flush_pending ? pointer + 25'd1 : pointer;
      end
    end
  end

  assign burst_push   = run && beat_event && close;
  assign burst_len    = burst_count;
  assign burst_sb_end = sb_end;
  assign header_push  = run && last;
  assign header_data  = {length_codes, 7'd0, sb_pointer};

  // Offset stage register
  logic         placed_valid;
  logic         placed_complete;
  logic         placed_flush;
  logic         placed_burst_last;
  logic         placed_sb_end;
  logic         placed_clk;
  logic [151:0] placed_field;
  logic [4:0]   placed_offset;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      placed_valid      <= 1'b0;
      placed_complete   <= 1'b0;
      placed_flush      <= 1'b0;
      placed_burst_last <= 1'b0;
      placed_sb_end     <= 1'b0;
    end else if (run) begin
      placed_valid      <= field_valid;
      placed_complete   <= complete;
      placed_flush      <= flush_pending;
      placed_burst_last <= close;
      placed_sb_end     <= sb_end;
    end
  end

  fbc_clock_gate u_placed_gate (
    .clk     (clk_core),
    .enable  (run && field_valid),
    .scan_en (scan_en),
    .gclk    (placed_clk)
  );

  always_ff @(posedge placed_clk) begin
    placed_field  <= field;
    placed_offset <= offset;
  end

  // Byte shift within a 64-bit lane
  logic         fine_valid;
  logic         fine_complete;
  logic         fine_flush;
  logic         fine_burst_last;
  logic         fine_sb_end;
  logic         fine_clk;
  logic [207:0] fine_field;
  logic [1:0]   fine_lane;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fine_valid      <= 1'b0;
      fine_complete   <= 1'b0;
      fine_flush      <= 1'b0;
      fine_burst_last <= 1'b0;
      fine_sb_end     <= 1'b0;
    end else if (run) begin
      fine_valid      <= placed_valid;
      fine_complete   <= placed_complete;
      fine_flush      <= placed_flush;
      fine_burst_last <= placed_burst_last;
      fine_sb_end     <= placed_sb_end;
    end
  end

  fbc_clock_gate u_fine_gate (
    .clk     (clk_core),
    .enable  (run && placed_valid),
    .scan_en (scan_en),
    .gclk    (fine_clk)
  );

  always_ff @(posedge fine_clk) begin
    fine_field <= {56'd0, placed_field} << {placed_offset[2:0], 3'd0};
    fine_lane  <= placed_offset[4:3];
  end

  // Lane shift and beat assembler
  logic [399:0] shifted;
  logic [255:0] low;
  logic [143:0] high;
  logic [255:0] assembly;
  logic         assembly_empty;
  logic         assembly_clk;
  logic [255:0] merged;

  always_comb begin
    shifted = {192'd0, fine_field} << {fine_lane, 6'd0};
    low     = shifted[255:0];
    high    = shifted[399:256];
    if (assembly_empty || fine_flush) begin
      merged = low;
    end else begin
      merged = assembly | low;
    end
  end

  // A flush beat never meets a completing field, because a superblock's first field is at most 19 bytes
  assign beat_push       = run && ((fine_valid && fine_complete) || fine_flush);
  assign beat_data       = fine_flush ? assembly : merged;
  assign beat_burst_last = fine_burst_last;
  assign beat_sb_end     = fine_sb_end;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      assembly_empty <= 1'b1;
    end else if (run) begin
      if (fine_valid) begin
        assembly_empty <= 1'b0;
      end else if (fine_flush) begin
        assembly_empty <= 1'b1;
      end
    end
  end

  fbc_clock_gate u_assembly_gate (
    .clk     (clk_core),
    .enable  (run && (fine_valid || fine_flush)),
    .scan_en (scan_en),
    .gclk    (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    if (fine_valid && fine_complete) begin
      assembly <= {112'd0, high};
    end else begin
      assembly <= merged;
    end
  end

endmodule
