// AXI4 slave memory for the top-level testbench
`timescale 1ns/1ps

module tapir_fbc_tb_axi (
  input  logic         clk,
  input  logic         rst_n,
  input  int           cycle,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [3:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [3:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [3:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp
);

  localparam int WORDS = 32768;
  localparam int AW_DEPTH = 4;
  localparam int W_DEPTH = 8;
  localparam int B_DEPTH = 64;

  // Reads
  fbc_dec_tb_memory #(.CHECK_HOLD(1), .NAME("axi read")) u_memory (
    .clk       (clk),
    .rst_n     (rst_n),
    .cycle     (cycle),
    .req_valid (axi_arvalid),
    .req_ready (axi_arready),
    .req_id    (axi_arid),
    .req_addr  (axi_araddr),
    .req_len   (axi_arlen),
    .ret_valid (axi_rvalid),
    .ret_take  (axi_rready),
    .ret_id    (axi_rid),
    .ret_data  (axi_rdata),
    .ret_resp  (axi_rresp),
    .ret_last  (axi_rlast)
  );

  // Expected writeback image and what has been written
  logic [255:0] expected_data [WORDS];
  logic [31:0]  expected_strobe [WORDS];
  logic [31:0]  written [WORDS];
  logic         armed;
  logic [39:0]  wb_hdr_base;
  logic [39:0]  wb_pay_base;
  int           wb_count;

  // Controls, set by the bench
  int aw_mode;
  int w_mode;
  int ready_percent;
  int b_latency;
  int b_random;
  int b_error [4];
  int seed;
  logic [31:0] random_state;

  // Results
  int errors;
  int bursts;
  int write_beats;
  int responses;
  int expected_bytes;
  int written_bytes;
  int reset_edges;
  int run_edges;
  int b_presented;

  // Channel queues
  logic [39:0]  aw_addr [AW_DEPTH];
  int           aw_len [AW_DEPTH];
  int           aw_count;
  logic [255:0] w_data [W_DEPTH];
  logic [31:0]  w_strobe [W_DEPTH];
  logic         w_last [W_DEPTH];
  int           w_count;
  int           w_beat;
  int           b_due [B_DEPTH];
  int           b_head;
  int           b_tail;

  logic         aw_ready_q;
  logic         w_ready_q;
  logic         aw_hold;
  logic [39:0]  aw_hold_addr;
  logic [7:0]   aw_hold_len;
  logic [3:0]   aw_hold_id;
  logic         w_hold;
  logic [255:0] w_hold_data;
  logic [31:0]  w_hold_strobe;
  logic         w_hold_last;

  assign axi_awready = rst_n && aw_ready_q && aw_count < AW_DEPTH;
  assign axi_wready = rst_n && w_ready_q && w_count < W_DEPTH;
  assign axi_bid = 4'd0;

  initial begin
    armed = 0;
    wb_count = 0;
    aw_mode = 0;
    w_mode = 0;
    ready_percent = 100;
    b_latency = 12;
    b_random = 0;
    for (int i = 0; i < 4; i++) b_error[i] = -1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h68e31da4 ^ (32'(seed) * 32'h9e3779b1);
    errors = 0;
    bursts = 0;
    write_beats = 0;
    responses = 0;
    expected_bytes = 0;
    written_bytes = 0;
    reset_edges = 0;
    run_edges = 0;
    b_presented = 0;
    aw_count = 0;
    w_count = 0;
    w_beat = 0;
    b_head = 0;
    b_tail = 0;
    aw_ready_q = 0;
    w_ready_q = 0;
    aw_hold = 0;
    w_hold = 0;
    axi_bvalid = 0;
    axi_bresp = '0;
    for (int i = 0; i < WORDS; i++) begin
      expected_data[i] = '0;
      expected_strobe[i] = '0;
      written[i] = '0;
    end
  end

  task automatic load_expected(input string data_path, input string strobe_path);
    int handle;
    for (int i = 0; i < WORDS; i++) begin
      expected_data[i] = '0;
      expected_strobe[i] = '0;
    end
    handle = $fopen(data_path, "r");
    if (handle == 0) begin
      report($sformatf("cannot open %s", data_path));
      return;
    end
    $fclose(handle);
    handle = $fopen(strobe_path, "r");
    if (handle == 0) begin
      report($sformatf("cannot open %s", strobe_path));
      return;
    end
    $fclose(handle);
    $readmemh(data_path, expected_data);
    $readmemh(strobe_path, expected_strobe);
    expected_bytes = 0;
    for (int i = 0; i < WORDS; i++) expected_bytes += $countones(expected_strobe[i]);
  endtask

  // Called with START, since a restarted surface must write every byte again
  task automatic arm(input logic [39:0] header_base, input logic [39:0] payload_base, input int count);
    armed = 1;
    wb_hdr_base = header_base;
    wb_pay_base = payload_base;
    wb_count = count;
    b_presented = 0;
    written_bytes = 0;
    for (int i = 0; i < WORDS; i++) written[i] = '0;
  endtask

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(limit));
  endfunction

  task automatic report(input string text);
    errors++;
    if (errors <= 12) $display("ERROR axi write at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
  endtask

  function automatic logic next_ready(int mode);
    case (mode)
      0: return 1;
      1: return random_below(100) < ready_percent;
      default: return cycle % 512 >= 160;
    endcase
  endfunction

  // Expected header of superblock k, from the expected image
  function automatic logic [127:0] expected_header(int k);
    logic [39:0] addr = wb_hdr_base + 40'(16 * k);
    logic [255:0] word = expected_data[addr[19:5]];
    return addr[4] ? word[255:128] : word[127:0];
  endfunction

  // Bytes still missing from superblock k's payload
  function automatic bit payload_complete(int k);
    logic [127:0] header = expected_header(k);
    logic [39:0] start = wb_pay_base + {3'b0, header[31:0], 5'b0};
    int units = 0;
    for (int s = 0; s < 16; s++) units += int'(header[32 + 6 * s +: 6]);
    for (int beat = 0; beat < (2 * units + 31) / 32; beat++) begin
      logic [39:0] addr = start + 40'(32 * beat);
      if (written[addr[19:5]] != expected_strobe[addr[19:5]]) return 0;
    end
    return 1;
  endfunction

  // Every expected byte written, and nothing else
  function automatic int missing_bytes();
    int count = 0;
    for (int i = 0; i < WORDS; i++) begin
      if (written[i] != expected_strobe[i]) count += $countones(expected_strobe[i] & ~written[i]);
    end
    return count;
  endfunction

  // Payload beats of the whole surface, the final WB_BEATS
  function automatic int payload_beats_total();
    logic [127:0] header;
    int units = 0;
    if (wb_count == 0) return 0;
    header = expected_header(wb_count - 1);
    for (int s = 0; s < 16; s++) units += int'(header[32 + 6 * s +: 6]);
    return int'(header[31:0]) + (2 * units + 31) / 32;
  endfunction

  function automatic int pending_responses();
    return b_tail - b_head + (axi_bvalid ? 1 : 0);
  endfunction

  task automatic write_beat(input logic [39:0] addr, input logic [255:0] data, input logic [31:0] strobe);
    int word = int'(addr[19:5]);
    write_beats++;
    if (!armed) begin
      report($sformatf("write at %h while the encoder was not started", addr));
      return;
    end
    if (addr[31:20] != 0) begin
      report($sformatf("write at %h outside the image", addr));
      return;
    end
    if ((strobe & ~expected_strobe[word]) != 0)
      report($sformatf("write at %h to bytes %h outside the expected %h", addr, strobe, expected_strobe[word]));
    if ((strobe & written[word]) != 0)
      report($sformatf("write at %h repeats bytes %h", addr, strobe & written[word]));
    for (int b = 0; b < 32; b++) begin
      if (strobe[b] && expected_strobe[word][b] && data[8 * b +: 8] != expected_data[word][8 * b +: 8]) begin
        report($sformatf("write at %h: byte %0d is %h, expected %h", addr, b, data[8 * b +: 8],
                         expected_data[word][8 * b +: 8]));
        break;
      end
    end

    // Header writes: one half of a beat, after the whole payload
    if (addr[31:0] >= wb_hdr_base[31:0] && addr[31:0] < wb_hdr_base[31:0] + 32'(32 * ((wb_count + 1) / 2))) begin
      if (addr[39:32] != wb_hdr_base[39:32]) report($sformatf("header write at %h, outside the header table", addr));
    end else if (addr[39:32] != wb_pay_base[39:32]) begin
      report($sformatf("payload write at %h, outside the payload area", addr));
    end
    if (addr >= wb_hdr_base && addr < wb_hdr_base + 40'(32 * ((wb_count + 1) / 2))) begin
      int first = int'((addr - wb_hdr_base) / 16);
      if (strobe != 32'h0000ffff && strobe != 32'hffff0000)
        report($sformatf("header write at %h with strobes %h", addr, strobe));
      for (int half = 0; half < 2; half++) begin
        int k = first + half;
        if (strobe[16 * half] && k < wb_count && !payload_complete(k))
          report($sformatf("header of superblock %0d written before its payload", k));
      end
    end
    written_bytes += $countones(strobe & expected_strobe[word] & ~written[word]);
    written[word] = written[word] | strobe;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      // The core logic enters reset up to four edges after rst_core_n falls.
      if (reset_edges >= 4 && (axi_awvalid || axi_wvalid || axi_arvalid))
        report("AXI valid high in reset");
      if (reset_edges >= 4 && (axi_rready || axi_bready)) report("axi_rready or axi_bready high in reset");
      reset_edges <= reset_edges + 1;
      run_edges <= 0;
      b_presented = 0;
      armed = 0;
      aw_count = 0;
      w_count = 0;
      w_beat = 0;
      b_head = 0;
      b_tail = 0;
      axi_bvalid <= 0;
      aw_hold <= 0;
      w_hold <= 0;
      aw_ready_q <= aw_mode == 0;
      w_ready_q <= w_mode == 0;
    end else begin
      // The core leaves reset a few cycles after rst_core_n rises
      reset_edges <= 0;
      run_edges <= run_edges + 1;
      if (run_edges >= 8 && (!axi_rready || !axi_bready))
        report("axi_rready or axi_bready low outside reset");

      // Payload held until accepted
      if (aw_hold && (!axi_awvalid || axi_awaddr != aw_hold_addr || axi_awlen != aw_hold_len
                      || axi_awid != aw_hold_id))
        report("write address changed or withdrawn before it was accepted");
      if (w_hold && (!axi_wvalid || axi_wdata != w_hold_data || axi_wstrb != w_hold_strobe
                     || axi_wlast != w_hold_last))
        report("write data changed or withdrawn before it was accepted");
      aw_hold <= axi_awvalid && !axi_awready;
      aw_hold_addr <= axi_awaddr;
      aw_hold_len <= axi_awlen;
      aw_hold_id <= axi_awid;
      w_hold <= axi_wvalid && !axi_wready;
      w_hold_data <= axi_wdata;
      w_hold_strobe <= axi_wstrb;
      w_hold_last <= axi_wlast;

      // Address channel
      if (axi_awvalid && axi_awready) begin
        bursts++;
        if (axi_awid != 0) report($sformatf("AWID %h", axi_awid));
        if (axi_awaddr[4:0] != 0) report($sformatf("write address %h not 32-byte aligned", axi_awaddr));
        if (axi_awlen > 3) report($sformatf("write burst of %0d beats", axi_awlen + 1));
        if (int'(axi_awaddr[11:0]) + 32 * (int'(axi_awlen) + 1) > 4096)
          report($sformatf("write at %h of %0d beats crosses a 4 KB boundary", axi_awaddr, axi_awlen + 1));
        aw_addr[aw_count] = axi_awaddr;
        aw_len[aw_count] = int'(axi_awlen);
        aw_count++;
      end

      // Data channel
      if (axi_wvalid && axi_wready) begin
        w_data[w_count] = axi_wdata;
        w_strobe[w_count] = axi_wstrb;
        w_last[w_count] = axi_wlast;
        w_count++;
      end

      // One beat a cycle into memory
      if (aw_count > 0 && w_count > 0) begin
        write_beat(aw_addr[0] + 40'(32 * w_beat), w_data[0], w_strobe[0]);
        if (w_last[0] != (w_beat == aw_len[0]))
          report($sformatf("wlast %b on beat %0d of a %0d-beat burst", w_last[0], w_beat, aw_len[0] + 1));
        for (int i = 1; i < W_DEPTH; i++) begin
          w_data[i - 1] = w_data[i];
          w_strobe[i - 1] = w_strobe[i];
          w_last[i - 1] = w_last[i];
        end
        w_count--;
        if (w_beat == aw_len[0]) begin
          w_beat = 0;
          for (int i = 1; i < AW_DEPTH; i++) begin
            aw_addr[i - 1] = aw_addr[i];
            aw_len[i - 1] = aw_len[i];
          end
          aw_count--;
          if (b_tail - b_head >= B_DEPTH) report("too many write responses pending");
          b_due[b_tail % B_DEPTH] = cycle + b_latency + (b_random > 0 ? random_below(b_random) : 0);
          b_tail++;
        end else begin
          w_beat++;
        end
      end

      // Responses, in order
      if (axi_bvalid && axi_bready) begin
        axi_bvalid <= 0;
        responses++;
      end
      if ((!axi_bvalid || axi_bready) && b_tail != b_head && b_due[b_head % B_DEPTH] <= cycle) begin
        axi_bvalid <= 1;
        axi_bresp <= 2'b00;
        for (int i = 0; i < 4; i++) begin
          if (b_error[i] == b_presented) axi_bresp <= i % 2 == 0 ? 2'b10 : 2'b11;
        end
        b_presented++;
        b_head++;
      end

      // Mode 3 raises ready only in answer to a valid
      aw_ready_q <= aw_mode == 3 ? axi_awvalid && !axi_awready : next_ready(aw_mode);
      w_ready_q <= w_mode == 3 ? axi_wvalid && !axi_wready : next_ready(w_mode);
    end
  end

endmodule
