// Header fetch: pair reads of the header table into HDR_SLOTS slots
module fbc_dec_header #(
  parameter int HDR_SLOTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [34:0]  header_base,
  input  logic [19:0]  count,
  output logic         request_valid,
  output logic [34:0]  request_addr,
  input  logic         request_taken,
  input  logic         return_valid,
  input  logic [255:0] return_data,
  input  logic         return_err,
  output logic         head_valid,
  output logic [127:0] head_header,
  output logic         head_err,
  input  logic         head_pop
);

  localparam int PAIRS = HDR_SLOTS / 2;
  localparam logic [4:0] SLOTS = 5'(HDR_SLOTS);
  localparam logic [3:0] LAST_PAIR = 4'(PAIRS - 1);

  logic [127:0] slot_header [HDR_SLOTS];
  logic         slot_err [HDR_SLOTS];

  logic [19:0] words_left;
  logic [4:0]  reserved;
  logic [4:0]  filled;
  logic [3:0]  write_pair;
  logic [HDR_SLOTS-1:0] read_select;
  logic [4:0]  reserved_next;
  logic [4:0]  filled_next;

  // Read requests, one header word (two slots) at a time
  assign request_valid = words_left != 20'd0 && reserved <= SLOTS - 5'd2;

  always_comb begin
    reserved_next = reserved;
    if (request_taken) begin
      reserved_next = reserved_next + 5'd2;
    end
    if (head_pop) begin
      reserved_next = reserved_next - 5'd1;
    end
  end

  always_comb begin
    filled_next = filled;
    if (return_valid) begin
      filled_next = filled_next + 5'd2;
    end
    if (head_pop) begin
      filled_next = filled_next - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_left <= 20'd0;
      reserved <= 5'd0;
      filled <= 5'd0;
      write_pair <= 4'd0;
      read_select <= HDR_SLOTS'(1);
    end else if (start) begin
      words_left <= 20'((21'(count) + 21'd1) >> 1);
      reserved <= 5'd0;
      filled <= 5'd0;
      write_pair <= 4'd0;
      read_select <= HDR_SLOTS'(1);
    end else begin
      reserved <= reserved_next;
      filled <= filled_next;
      if (request_taken) begin
        words_left <= words_left - 20'd1;
      end
      if (return_valid) begin
        write_pair <= (write_pair == LAST_PAIR) ? 4'd0 : write_pair + 4'd1;
      end
      if (head_pop) begin
        read_select <= {read_select[HDR_SLOTS-2:0], read_select[HDR_SLOTS-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      request_addr <= header_base;
    end else if (request_taken) begin
      request_addr <= request_addr + 35'd1;
    end
  end

  // Slot pairs, each behind its own clock gate
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic         pair_enable;
    logic         pair_clock;
    logic [127:0] low_header;
    logic [127:0] high_header;
    logic         err;

    assign pair_enable = return_valid && write_pair == 4'(pair);

    fbc_clock_gate u_gate (
      .clk(clk),
      .enable(pair_enable),
      .scan_en(scan_en),
      .gclk(pair_clock)
    );

    always_ff @(posedge pair_clock) begin
      low_header <= return_data[127:0];
      high_header <= return_data[255:128];
      err <= return_err;
    end

    assign slot_header[2 * pair] = low_header;
    assign slot_header[2 * pair + 1] = high_header;
    assign slot_err[2 * pair] = err;
    assign slot_err[2 * pair + 1] = err;
  end

  // Oldest header, through a one-hot select
  assign head_valid = filled != 5'd0;

  always_comb begin
    head_header = 128'd0;
    head_err = 1'b0;
    for (int slot = 0; slot < HDR_SLOTS; slot++) begin
      if (read_select[slot]) begin
        head_header = head_header | slot_header[slot];
        head_err = head_err | slot_err[slot];
      end
    end
  end

endmodule
