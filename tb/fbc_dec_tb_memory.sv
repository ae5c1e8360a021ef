// Testbench memory: surface image, read returns and read-order checks
`timescale 1ns/1ps

module fbc_dec_tb_memory #(
  parameter bit CHECK_HOLD = 1,
  parameter string NAME = "memory"
) (
  input  logic         clk,
  input  logic         rst_n,
  input  int           cycle,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [3:0]   req_id,
  input  logic [39:0]  req_addr,
  input  logic [7:0]   req_len,

  output logic         ret_valid,
  input  logic         ret_take,
  output logic [3:0]   ret_id,
  output logic [255:0] ret_data,
  output logic [1:0]   ret_resp,
  output logic         ret_last
);

  localparam int WORDS = 32768;
  localparam int DEPTH = 128;
  localparam int MAX_ERRORS = 64;
  localparam int MAX_SB = 256;

  // Image and error beats
  logic [255:0] mem [WORDS];
  logic [39:0] error_addr [MAX_ERRORS];
  int error_count;

  // Controls, set by the bench
  int latency;
  int ready_mode;
  int ready_percent;
  int gap_period;
  int gap_length;
  int return_mode;
  int bubble_percent;
  int payload_limit [8];
  int header_limit [8];
  int seed;
  logic [31:0] random_state;

  // Results
  int errors;
  int requests;
  int beats;
  int first_beat_cycle [8][MAX_SB];
  int max_outstanding;

  // Surfaces armed by START
  logic        armed [8];
  logic [39:0] hdr_base [8];
  logic [39:0] pay_base [8];
  int          sb_count [8];
  int          hdr_next [8];
  int          sb_next [8];
  logic        split_pending [8];
  logic [39:0] split_addr [8];
  int          split_len [8];
  int          split_sb [8];

  // Bursts in flight, one queue per ID
  logic [39:0] queue_addr [16][DEPTH];
  int          queue_len [16][DEPTH];
  int          queue_time [16][DEPTH];
  int          queue_sb [16][DEPTH];
  int          queue_head [16];
  int          queue_tail [16];
  int          beat_index [16];
  int          last_id;

  logic ready_q;
  int   gap_phase;

  logic        hold_valid;
  logic [3:0]  hold_id;
  logic [39:0] hold_addr;
  logic [7:0]  hold_len;
  logic        was_reset;

  assign req_ready = rst_n && ready_q;

  initial begin
    error_count = 0;
    for (int i = 0; i < MAX_ERRORS; i++) error_addr[i] = '0;
    latency = 300;
    ready_mode = 0;
    ready_percent = 100;
    gap_period = 600;
    gap_length = 200;
    return_mode = 0;
    bubble_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b1);
    errors = 0;
    requests = 0;
    beats = 0;
    max_outstanding = 0;
    for (int layer = 0; layer < 8; layer++) begin
      payload_limit[layer] = 1 << 30;
      header_limit[layer] = 1 << 30;
      armed[layer] = 0;
      for (int sb = 0; sb < MAX_SB; sb++) first_beat_cycle[layer][sb] = -1;
    end
    clear_queues();
    ready_q = 0;
    gap_phase = 0;
    hold_valid = 0;
    was_reset = 1;
    ret_valid = 0;
    ret_id = '0;
    ret_data = '0;
    ret_resp = '0;
    ret_last = 0;
  end

  // Loading
  task automatic load(input string path);
    int handle;
    for (int i = 0; i < WORDS; i++) mem[i] = '0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      report($sformatf("cannot open %s", path));
      return;
    end
    $fclose(handle);
    $readmemh(path, mem);
  endtask

  task automatic set_errors(input int count, input logic [39:0] addresses [MAX_ERRORS]);
    error_count = count;
    for (int i = 0; i < MAX_ERRORS; i++) error_addr[i] = addresses[i];
  endtask

  task automatic arm(input int layer, input logic [39:0] header_base, input logic [39:0] payload_base,
                     input int count);
    armed[layer] = 1;
    hdr_base[layer] = header_base;
    pay_base[layer] = payload_base;
    sb_count[layer] = count;
    hdr_next[layer] = 0;
    sb_next[layer] = 0;
    split_pending[layer] = 0;
    for (int sb = 0; sb < MAX_SB; sb++) first_beat_cycle[layer][sb] = -1;
  endtask

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(limit));
  endfunction

  task automatic report(input string text);
    errors++;
    if (errors <= 12) $display("ERROR %s at %0.3f ns (cycle %0d): %s", NAME, $realtime, cycle, text);
  endtask

  // Format helpers
  function automatic logic [127:0] header_of(int layer, int sb);
    logic [39:0] addr = hdr_base[layer] + 40'(16 * sb);
    logic [255:0] word = mem[addr[19:5]];
    return addr[4] ? word[255:128] : word[127:0];
  endfunction

  function automatic int code_of(logic [127:0] header, int subblock);
    return int'(header[32 + 6 * subblock +: 6]);
  endfunction

  function automatic bit codes_valid(logic [127:0] header);
    for (int s = 0; s < 16; s++) begin
      if (code_of(header, s) < 3 || code_of(header, s) > 32) return 0;
    end
    return 1;
  endfunction

  function automatic int payload_beats(logic [127:0] header);
    int units = 0;
    for (int s = 0; s < 16; s++) units += code_of(header, s);
    return (2 * units + 31) / 32;
  endfunction

  function automatic logic [39:0] payload_start(int layer, logic [127:0] header);
    return pay_base[layer] + {3'b0, header[31:0], 5'b0};
  endfunction

  function automatic int error_index(logic [39:0] addr);
    for (int i = 0; i < error_count; i++) begin
      if (error_addr[i][39:5] == addr[39:5]) return i;
    end
    return -1;
  endfunction

  function automatic bit header_error(int layer, int sb);
    logic [39:0] addr = hdr_base[layer] + 40'(16 * sb);
    return error_index(addr) >= 0;
  endfunction

  function automatic bit has_payload(int layer, int sb);
    return !header_error(layer, sb) && codes_valid(header_of(layer, sb));
  endfunction

  // Sticky error bits a surface must set (must) and may set (may), as {PAY, HDR, FMT}
  task automatic expected_flags(input int layer, output logic [2:0] must, output logic [2:0] may);
    must = '0;
    may = '0;
    for (int sb = 0; sb < sb_count[layer]; sb++) begin
      logic [127:0] header;
      logic [39:0] start;
      int beats_used;
      int zero_from;
      int position;
      header = header_of(layer, sb);
      zero_from = 16;
      if (header_error(layer, sb)) begin
        must[1] = 1;
        if (!codes_valid(header)) may[0] = 1;
        continue;
      end
      if (!codes_valid(header)) begin
        must[0] = 1;
        continue;
      end
      start = payload_start(layer, header);
      beats_used = payload_beats(header);
      for (int beat = 0; beat < beats_used; beat++) begin
        if (error_index(start + 40'(32 * beat)) >= 0) begin
          must[2] = 1;
          position = 0;
          for (int s = 0; s < 16; s++) begin
            int low;
            int high;
            low = position;
            high = position + 16 * code_of(header, s);
            if (low < 256 * (beat + 1) && high > 256 * beat && s < zero_from) zero_from = s;
            position = high;
          end
        end
      end
      position = 0;
      for (int s = 0; s < 16; s++) begin
        int code;
        code = code_of(header, s);
        if (code < 32) begin
          logic [39:0] addr;
          logic [15:0] prefix;
          int planes;
          bit bad;
          addr = start + 40'(32 * (position / 256));
          prefix = mem[addr[19:5]][position % 256 +: 16];
          planes = 0;
          bad = 0;
          for (int c = 0; c < 4; c++) begin
            if (prefix[4 * c +: 4] > 8) bad = 1;
            planes += int'(prefix[4 * c +: 4]);
          end
          if (3 + planes != code) bad = 1;
          if (bad && s < zero_from) must[0] = 1;
          if (bad) may[0] = 1;
        end
        position += 16 * code;
      end
    end
    may = may | must;
  endtask

  // Read order of one layer
  task automatic check_request(input logic [3:0] id, input logic [39:0] addr, input int len, output int sb);
    int layer = int'(id[2:0]);
    logic [39:0] want_addr;
    int want_len;
    sb = -1;

    if (addr[4:0] != 0) report($sformatf("read address %h not 32-byte aligned", addr));
    if (len > 31) report($sformatf("read length %0d beats over 32", len + 1));
    if (int'(addr[11:0]) + 32 * (len + 1) > 4096)
      report($sformatf("read at %h of %0d beats crosses a 4 KB boundary", addr, len + 1));
    // The image repeats every 4 GB, so that bases above 4 GB can be tested. Bits 39:32 are
    // compared with the layer's bases below.
    if (addr[31:20] != 0) report($sformatf("read address %h outside the image", addr));
    if (!armed[layer]) begin
      report($sformatf("read from layer %0d, which is not decoding (id %h addr %h)", layer, id, addr));
      return;
    end

    if (id[3]) begin
      want_addr = hdr_base[layer] + 40'(32 * hdr_next[layer]);
      if (len != 0) report($sformatf("layer %0d header read of %0d beats", layer, len + 1));
      sb = hdr_next[layer];
      if (hdr_next[layer] >= (sb_count[layer] + 1) / 2)
        report($sformatf("layer %0d header read at %h past the surface", layer, addr));
      else if (addr != want_addr)
        report($sformatf("layer %0d header read at %h, expected %h", layer, addr, want_addr));
      hdr_next[layer]++;
      return;
    end

    if (split_pending[layer]) begin
      want_addr = split_addr[layer];
      want_len = split_len[layer];
      sb = split_sb[layer];
      split_pending[layer] = 0;
    end else begin
      logic [127:0] header;
      logic [39:0] start;
      int total;
      int room;
      while (sb_next[layer] < sb_count[layer] && !has_payload(layer, sb_next[layer])) sb_next[layer]++;
      if (sb_next[layer] >= sb_count[layer]) begin
        report($sformatf("layer %0d payload read at %h past the surface", layer, addr));
        return;
      end
      sb = sb_next[layer];
      sb_next[layer]++;
      header = header_of(layer, sb);
      start = payload_start(layer, header);
      total = payload_beats(header);
      room = (4096 - int'(start[11:0])) / 32;
      want_addr = start;
      want_len = total - 1;
      if (total > room) begin
        want_len = room - 1;
        split_pending[layer] = 1;
        split_addr[layer] = start + 40'(32 * room);
        split_len[layer] = total - room - 1;
        split_sb[layer] = sb;
      end
    end
    if (sb / 2 >= hdr_next[layer])
      report($sformatf("layer %0d payload of superblock %0d read before its header", layer, sb));
    if (addr != want_addr || len != want_len)
      report($sformatf("layer %0d superblock %0d payload read %h+%0d, expected %h+%0d",
                       layer, sb, addr, len + 1, want_addr, want_len + 1));
  endtask

  // Queues
  task automatic clear_queues();
    for (int id = 0; id < 16; id++) begin
      queue_head[id] = 0;
      queue_tail[id] = 0;
      beat_index[id] = 0;
    end
    last_id = 15;
  endtask

  function automatic bit eligible(int id);
    int slot;
    if (queue_head[id] == queue_tail[id]) return 0;
    slot = queue_head[id] % DEPTH;
    if (cycle + 1 - queue_time[id][slot] < latency) return 0;
    if (id < 8 && queue_sb[id][slot] >= payload_limit[id]) return 0;
    if (id >= 8 && queue_sb[id][slot] >= header_limit[id - 8]) return 0;
    return 1;
  endfunction

  function automatic int choose_id();
    int candidates [16];
    int count = 0;
    for (int step = 1; step <= 16; step++) begin
      int id = (last_id + step) % 16;
      if (eligible(id)) begin
        candidates[count] = id;
        count++;
      end
    end
    if (count == 0) return -1;
    if (return_mode == 0) return candidates[0];
    if (random_below(100) < bubble_percent) return -1;
    return candidates[random_below(count)];
  endfunction

  function automatic logic next_ready();
    case (ready_mode)
      0: return 1;
      1: return random_below(100) < ready_percent;
      2: return cycle % 2 == 0;
      3: return gap_phase >= gap_length;
      5: return req_valid && !req_ready;
      default: return gap_phase >= gap_length && random_below(100) < ready_percent;
    endcase
  endfunction

  // Requests and returns
  always @(posedge clk) begin
    if (!rst_n) begin
      clear_queues();
      for (int layer = 0; layer < 8; layer++) armed[layer] = 0;
      ret_valid <= 0;
      hold_valid <= 0;
      was_reset <= 1;
      ready_q <= ready_mode == 0;
      gap_phase <= 0;
    end else begin
      int id;
      int sb;
      int slot;
      int outstanding;

      if (CHECK_HOLD && hold_valid && !was_reset) begin
        if (!req_valid || req_id != hold_id || req_addr != hold_addr || req_len != hold_len)
          report("read request changed or withdrawn before it was accepted");
      end
      hold_valid <= req_valid && !req_ready;
      hold_id <= req_id;
      hold_addr <= req_addr;
      hold_len <= req_len;
      was_reset <= 0;

      if (req_valid && req_ready) begin
        requests++;
        check_request(req_id, req_addr, int'(req_len), sb);
        id = int'(req_id);
        if (queue_tail[id] - queue_head[id] >= DEPTH) begin
          report($sformatf("more than %0d reads in flight on id %0d", DEPTH, id));
        end else begin
          slot = queue_tail[id] % DEPTH;
          queue_addr[id][slot] = req_addr;
          queue_len[id][slot] = int'(req_len);
          queue_time[id][slot] = cycle;
          queue_sb[id][slot] = sb < 0 ? 0 : sb;
          queue_tail[id]++;
        end
      end
      outstanding = 0;
      for (int i = 0; i < 16; i++) outstanding += queue_tail[i] - queue_head[i];
      if (outstanding > max_outstanding) max_outstanding = outstanding;

      if (ret_valid && ret_take) begin
        id = int'(ret_id);
        beats++;
        beat_index[id]++;
        if (beat_index[id] > queue_len[id][queue_head[id] % DEPTH]) begin
          beat_index[id] = 0;
          queue_head[id]++;
        end
      end

      if (!ret_valid || ret_take) begin
        id = choose_id();
        if (id < 0) begin
          ret_valid <= 0;
        end else begin
          logic [39:0] addr;
          int index;
          slot = queue_head[id] % DEPTH;
          addr = queue_addr[id][slot] + 40'(32 * beat_index[id]);
          index = error_index(addr);
          last_id = id;
          ret_valid <= 1;
          ret_id <= 4'(id);
          ret_data <= mem[addr[19:5]];
          ret_resp <= index < 0 ? 2'b00 : index % 2 == 0 ? 2'b10 : 2'b11;
          ret_last <= beat_index[id] == queue_len[id][slot];
          if (id < 8 && beat_index[id] == 0 && queue_sb[id][slot] < MAX_SB
              && first_beat_cycle[id][queue_sb[id][slot]] < 0)
            first_beat_cycle[id][queue_sb[id][slot]] = cycle + 1;
        end
      end

      gap_phase <= gap_phase + 1 >= gap_period ? 0 : gap_phase + 1;
      ready_q <= next_ready();
    end
  end

endmodule
