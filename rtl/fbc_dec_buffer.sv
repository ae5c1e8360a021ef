// Payload buffer: return path, two SRAM banks as one 128-beat ring, and its reader
//
// Returned payload beats are written where the payload fetch placed their
// request and header beats where it reserved their record. A returned beat
// always wins its bank, a header write retries and a read waits a cycle. An
// entry is valid while its stored lap bit matches the lap bit of the 8-bit
// address that points at it, and the reader walks the ring in order, taking a
// returned beat straight from the input register when it is the one it waits for.
module fbc_dec_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         start,
  input  logic         rt_valid,
  input  logic [255:0] rt_data,
  input  logic         rt_hdr,
  input  logic         rt_last,
  input  logic         rt_err,
  output logic         header_valid,
  output logic [255:0] header_data,
  output logic         header_err,
  output logic         payload_error,
  input  logic         fifo_push,
  input  logic [7:0]   fifo_addr,
  output logic         fifo_full,
  input  logic         write_valid,
  input  logic [7:0]   write_addr,
  input  logic [255:0] write_data,
  output logic         write_done,
  input  logic [2:0]   queue_space,
  input  logic         header_free,
  input  logic         oldest_valid,
  input  logic [7:0]   oldest_addr,
  output logic         beat_valid,
  output logic         beat_header,
  output logic [255:0] beat_data,
  output logic         beat_err,
  output logic [7:0]   beat_addr,
  output logic [7:0]   free_addr
);

  // Return input register
  logic         return_valid;
  logic         return_header;
  logic         return_last;
  logic         return_err;
  logic [255:0] return_data;

  // Request start addresses
  logic [7:0] fifo_entry [8];
  logic [2:0] fifo_write;
  logic [2:0] fifo_read;
  logic [3:0] fifo_count;
  logic       fifo_pop;

  // Payload write pointer
  logic [7:0] payload_addr;
  logic       payload_loaded;
  logic       payload_write;

  // Entry flags
  logic [127:0] entry_lap;
  logic [127:0] entry_header;
  logic [127:0] entry_err;

  // Reader
  logic [7:0] read_addr;
  logic [7:0] read_next;
  logic [6:0] flag_addr;
  logic [6:0] flag_next;
  logic       advance;
  logic       current_valid;
  logic       current_header;
  logic       current_err;
  logic       following_valid;
  logic       following_header;
  logic       following_err;
  logic       inflight;
  logic       inflight_header;
  logic       inflight_err;
  logic       inflight_bank;
  logic [7:0] inflight_addr;
  logic       entry_valid;
  logic       entry_is_header;
  logic       entry_is_err;
  logic       room;
  logic       read_issue;
  logic       bypass;

  // Banks
  logic [1:0]   bank_payload;
  logic [1:0]   bank_header;
  logic [1:0]   bank_read;
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [5:0]   bank_addr [2];
  logic [255:0] bank_wdata [2];
  logic [255:0] bank_rdata [2];

  // No read is outstanding across a reset, so the input register needs none
  always_ff @(posedge clk) begin
    return_valid <= rt_valid;
    return_header <= rt_hdr;
    return_last <= rt_last;
    return_err <= rt_err;
    return_data <= rt_data;
  end

  assign header_valid = return_valid && return_header;
  assign header_data = return_data;
  assign header_err = return_err;
  assign payload_write = return_valid && !return_header;
  assign payload_error = payload_write && return_err;

  // Request start addresses, popped at the last beat of each request
  assign fifo_full = fifo_count == 4'd8;
  assign fifo_pop = fifo_count != 4'd0 && (!payload_loaded || (payload_write && return_last));

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fifo_write <= 3'd0;
      fifo_read <= 3'd0;
      fifo_count <= 4'd0;
      payload_loaded <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
      if (fifo_pop) begin
        payload_loaded <= 1'b1;
      end else if (payload_write && return_last) begin
        payload_loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_write] <= fifo_addr;
    end
    if (fifo_pop) begin
      payload_addr <= fifo_entry[fifo_read];
    end else if (payload_write) begin
      payload_addr <= payload_addr + 8'd1;
    end
  end

  // Bank access: returned beat, then header write, then read
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_payload[bank] = payload_write && payload_addr[0] == 1'(bank);
    assign bank_header[bank] = write_valid && write_addr[0] == 1'(bank) && !bank_payload[bank];
    assign bank_read[bank] = read_issue && read_addr[0] == 1'(bank);
    assign bank_ce[bank] = bank_payload[bank] || bank_header[bank] || bank_read[bank];
    assign bank_we[bank] = bank_payload[bank] || bank_header[bank];
    assign bank_addr[bank] = bank_payload[bank] ? payload_addr[6:1] : bank_header[bank] ? write_addr[6:1] : read_addr[6:1];
    assign bank_wdata[bank] = bank_payload[bank] ? return_data : write_data;

    fbc_pbuf_ram u_ram (
      .clk(clk),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .ce(bank_ce[bank]),
      .we(bank_we[bank]),
      .addr(bank_addr[bank]),
      .wdata(bank_wdata[bank]),
      .rdata(bank_rdata[bank])
    );
  end

  assign write_done = bank_header[write_addr[0]];

  // Entry flags; the lap bits start at 1 so that no entry of lap 0 is valid
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      entry_lap <= '1;
    end else begin
      for (int entry = 0; entry < 128; entry++) begin
        if (payload_write && payload_addr[6:0] == 7'(entry)) begin
          entry_lap[entry] <= payload_addr[7];
        end else if (write_done && write_addr[6:0] == 7'(entry)) begin
          entry_lap[entry] <= write_addr[7];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 128; entry++) begin
      if (payload_write && payload_addr[6:0] == 7'(entry)) begin
        entry_header[entry] <= 1'b0;
        entry_err[entry] <= return_err;
      end else if (write_done && write_addr[6:0] == 7'(entry)) begin
        entry_header[entry] <= 1'b1;
        entry_err[entry] <= 1'b0;
      end
    end
  end

  // Reader. The flags of the entry it points at are registered, and found a
  // cycle ahead for both the current and the following entry, with this
  // cycle's writes applied, so that the 128-entry select is off the issue path.
  always_comb begin
    current_valid = entry_lap[flag_addr] == read_addr[7];
    current_header = entry_header[flag_addr];
    current_err = entry_err[flag_addr];
    if (payload_write && payload_addr[6:0] == read_addr[6:0]) begin
      current_valid = payload_addr[7] == read_addr[7];
      current_header = 1'b0;
      current_err = return_err;
    end else if (write_done && write_addr[6:0] == read_addr[6:0]) begin
      current_valid = write_addr[7] == read_addr[7];
      current_header = 1'b1;
      current_err = 1'b0;
    end
  end

  always_comb begin
    following_valid = entry_lap[flag_next] == read_next[7];
    following_header = entry_header[flag_next];
    following_err = entry_err[flag_next];
    if (payload_write && payload_addr[6:0] == read_next[6:0]) begin
      following_valid = payload_addr[7] == read_next[7];
      following_header = 1'b0;
      following_err = return_err;
    end else if (write_done && write_addr[6:0] == read_next[6:0]) begin
      following_valid = write_addr[7] == read_next[7];
      following_header = 1'b1;
      following_err = 1'b0;
    end
  end

  always_comb begin
    if (entry_is_header) begin
      room = header_free && !(inflight && inflight_header);
    end else begin
      room = queue_space > 3'(inflight && !inflight_header);
    end
  end

  assign read_issue = entry_valid && room && !bank_payload[read_addr[0]] && !bank_header[read_addr[0]];
  assign bypass = !entry_valid && payload_write && payload_addr == read_addr && !inflight && queue_space != 3'd0;
  assign advance = read_issue || bypass;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_addr <= 8'd0;
      read_next <= 8'd1;
      inflight <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      if (advance) begin
        read_addr <= read_next;
        read_next <= read_next + 8'd1;
      end
      inflight <= read_issue;
      entry_valid <= advance ? following_valid : current_valid;
    end
  end

  // Copies of the read addresses drive only the flag selects
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      flag_addr <= 7'd0;
      flag_next <= 7'd1;
    end else if (advance) begin
      flag_addr <= read_next[6:0];
      flag_next <= read_next[6:0] + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    entry_is_header <= advance ? following_header : current_header;
    entry_is_err <= advance ? following_err : current_err;
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      inflight_header <= entry_is_header;
      inflight_err <= entry_is_err;
      inflight_bank <= read_addr[0];
      inflight_addr <= read_addr;
    end
  end

  assign beat_valid = inflight || bypass;
  assign beat_header = inflight && inflight_header;
  assign beat_data = inflight ? bank_rdata[inflight_bank] : return_data;
  assign beat_err = inflight ? inflight_err : return_err;
  assign beat_addr = inflight ? inflight_addr : read_addr;

  // The oldest beat still held by the aligner, or the next one to be read
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      free_addr <= 8'd0;
    end else if (oldest_valid) begin
      free_addr <= oldest_addr;
    end else if (inflight) begin
      free_addr <= inflight_addr;
    end else begin
      free_addr <= read_addr;
    end
  end

endmodule
