// Payload fetch: checks the oldest header, reserves its record and issues the reads
//
// For each superblock in turn we check the length codes of the oldest header,
// add them up to the payload's beat count, and wait until the buffer has room
// for the whole record (the header beat and the payload beats). The header goes
// into the record's first beat, with the check results beside it, which frees
// the header slot. The payload read follows, split in two where it crosses a
// 4 KB boundary.
module fbc_dec_payload (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [34:0]  payload_base,
  input  logic [19:0]  count,
  input  logic         head_valid,
  input  logic [127:0] head_header,
  input  logic         head_err,
  output logic         head_pop,
  input  logic [7:0]   free_addr,
  output logic         write_valid,
  output logic [7:0]   write_addr,
  output logic [255:0] write_data,
  input  logic         write_done,
  output logic         request_valid,
  output logic [34:0]  request_addr,
  output logic [4:0]   request_len,
  input  logic         request_taken,
  input  logic         fifo_full,
  output logic [7:0]   fifo_addr,
  output logic         format_error
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LOAD = 3'd1;
  localparam logic [2:0] CHECK = 3'd2;
  localparam logic [2:0] SUM = 3'd3;
  localparam logic [2:0] SPACE = 3'd4;
  localparam logic [2:0] WRITE = 3'd5;
  localparam logic [2:0] FIRST = 3'd6;
  localparam logic [2:0] SECOND = 3'd7;

  logic [2:0]  state;
  logic [19:0] superblocks_left;
  logic [7:0]  alloc_addr;

  logic [127:0] header;
  logic         header_clock;
  logic        codes_ok;
  logic        header_err;
  logic [7:0]  partial [4];
  logic        bad;
  logic [5:0]  beats;
  logic [34:0] first_addr;
  logic [19:0] pointer_high;
  logic        carry_low;
  logic        carry_middle;
  logic [27:0] second_high;
  logic [7:0]  record_addr;
  logic [5:0]  first_beats;
  logic        split;

  logic [5:0]  code [16];
  logic        codes_ok_next;
  logic [7:0]  partial_next [4];
  logic [9:0]  total;
  logic [5:0]  record_beats;
  logic [7:0]  used;
  logic        room;
  logic [7:0]  boundary_room;

  // Length codes of the oldest header
  always_comb begin
    codes_ok_next = 1'b1;
    for (int subblock = 0; subblock < 16; subblock++) begin
      code[subblock] = header[32 + 6 * subblock +: 6];
      if (code[subblock] < 6'd3 || code[subblock] > 6'd32) begin
        codes_ok_next = 1'b0;
      end
    end
    for (int group = 0; group < 4; group++) begin
      partial_next[group] = 8'(code[4 * group]) + 8'(code[4 * group + 1]) + 8'(code[4 * group + 2]) + 8'(code[4 * group + 3]);
    end
  end

  // Record size and buffer room
  assign total = 10'(partial[0]) + 10'(partial[1]) + 10'(partial[2]) + 10'(partial[3]);
  assign record_beats = bad ? 6'd1 : beats + 6'd1;
  assign used = alloc_addr - free_addr;
  assign room = 9'(used) + 9'(record_beats) <= 9'd128;
  assign boundary_room = 8'd128 - {1'b0, first_addr[6:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      superblocks_left <= 20'd0;
      alloc_addr <= 8'd0;
    end else if (start) begin
      state <= IDLE;
      superblocks_left <= count;
      alloc_addr <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (head_valid && superblocks_left != 20'd0) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= CHECK;
        end
        CHECK: begin
          state <= SUM;
        end
        SUM: begin
          state <= SPACE;
        end
        SPACE: begin
          if (room) begin
            alloc_addr <= alloc_addr + 8'(record_beats);
            state <= WRITE;
          end
        end
        WRITE: begin
          if (write_done) begin
            superblocks_left <= superblocks_left - 20'd1;
            state <= bad ? IDLE : FIRST;
          end
        end
        FIRST: begin
          if (request_taken) begin
            state <= split ? SECOND : IDLE;
          end
        end
        SECOND: begin
          if (request_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // A copy of the oldest header, so that the slot select is off the check logic
  fbc_clock_gate u_header_gate (
    .clk(clk),
    .enable(state == LOAD),
    .scan_en(scan_en),
    .gclk(header_clock)
  );

  always_ff @(posedge header_clock) begin
    header <= head_header;
    header_err <= head_err;
  end

  // The payload address is added in three 12-bit steps, one per state
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      codes_ok <= codes_ok_next;
      for (int group = 0; group < 4; group++) begin
        partial[group] <= partial_next[group];
      end
      {carry_low, first_addr[11:0]} <= 13'(payload_base[11:0]) + 13'(header[11:0]);
      pointer_high <= header[31:12];
    end
    if (state == SUM) begin
      bad <= header_err || !codes_ok;
      beats <= 6'((total + 10'd15) >> 4);
      {carry_middle, first_addr[23:12]} <= 13'(payload_base[23:12]) + 13'(pointer_high[11:0]) + 13'(carry_low);
    end
    if (state == SPACE) begin
      first_addr[34:24] <= payload_base[34:24] + 11'(pointer_high[19:12]) + 11'(carry_middle);
      record_addr <= alloc_addr;
      split <= 8'(beats) > boundary_room;
      first_beats <= (8'(beats) > boundary_room) ? boundary_room[5:0] : beats;
    end
    if (state == WRITE) begin
      second_high <= first_addr[34:7] + 28'd1;
    end
  end

  // A bad code is a format error unless the header read itself failed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_error <= 1'b0;
    end else begin
      format_error <= state == SUM && !codes_ok && !header_err;
    end
  end

  // Header beat of the record
  assign write_valid = state == WRITE;
  assign write_addr = record_addr;
  assign write_data = {121'd0, beats & {6{!bad}}, bad, header};
  assign head_pop = write_valid && write_done;

  // Payload requests
  assign request_valid = (state == FIRST || state == SECOND) && !fifo_full;
  assign request_addr = (state == FIRST) ? first_addr : {second_high, 7'd0};
  assign request_len = (state == FIRST) ? 5'(first_beats - 6'd1) : 5'(beats - first_beats - 6'd1);
  assign fifo_addr = (state == FIRST) ? record_addr + 8'd1 : record_addr + 8'd1 + 8'(first_beats);

endmodule
