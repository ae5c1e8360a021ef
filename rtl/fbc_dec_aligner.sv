// Field aligner: window queue, byte pointer loop and prefix lookahead
//
// Payload beats of consecutive superblocks pass as one stream through a
// five-beat queue whose first two beats form the 512-bit window, while header
// beats wait in a next-header register. Each cycle one field starts at the byte
// pointer, and the pointer moves on by that field's length, which was decoded
// from the subblock's prefix in the cycle before. A superblock always starts on
// a beat, so at its last field the window moves on by zero to two beats and the
// pointer returns to zero.
module fbc_dec_aligner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [19:0]  count,
  input  logic         stall,
  input  logic         beat_valid,
  input  logic         beat_header,
  input  logic [255:0] beat_data,
  input  logic         beat_err,
  input  logic [7:0]   beat_addr,
  output logic [2:0]   queue_space,
  output logic         header_free,
  output logic         oldest_valid,
  output logic [7:0]   oldest_addr,
  output logic         field_valid,
  output logic [135:0] field_data,
  output logic [1:0]   field_component,
  output logic         field_raw,
  output logic         field_zero,
  output logic         field_malformed,
  output logic         field_err,
  output logic [3:0]   field_planes,
  output logic         field_last,
  output logic         field_final
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PRIME = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam int DEPTH = 5;

  // Beats to move on when a superblock ends this far into the window
  function automatic logic [1:0] advance_of(input logic [6:0] position);
    if (position == 7'd0) begin
      return 2'd0;
    end else if (position <= 7'd32) begin
      return 2'd1;
    end else begin
      return 2'd2;
    end
  endfunction

  // Window queue
  logic [255:0]     queue_data [DEPTH];
  logic [7:0]       queue_addr [DEPTH];
  logic [DEPTH-1:0] queue_err;
  logic [2:0]       queue_fill;
  logic [DEPTH-1:0] queue_valid;
  logic [DEPTH-1:0] queue_select;
  logic [2:0]   queue_fill_next;

  // Next header
  logic        next_valid;
  logic [95:0] next_lengths;
  logic        next_bad;
  logic [5:0]  next_beats;

  // Superblock and subblock
  logic [1:0]  state;
  logic [19:0] superblocks_left;
  logic        final_superblock;
  logic        superblock_bad;
  logic [89:0] lengths_left;
  logic [3:0]  subblock;
  logic [1:0]  component;
  logic [15:0] planes;
  logic        subblock_raw;
  logic        subblock_malformed;

  // Pointer loop, all positions in bytes
  logic [4:0]  pointer;
  logic [2:0]  word_low;
  logic [2:0]  word_middle;
  logic [2:0]  word_high;
  logic [4:0]  field_length;
  logic [4:0]  length_queue [3];
  logic [6:0]  subblock_end;
  logic [6:0]  subblock_end_next;
  logic [6:0]  subblock_grown;
  logic [6:0]  subblock_less;
  logic [1:0]  end_advance_next;
  logic [1:0]  end_advance;
  logic [5:0]  beats_left;
  logic        last_beat;
  logic        near_start;

  // Field tokens, stage 1 and stage 2 of the shifter
  logic        token1_valid;
  logic [1:0]  token1_component;
  logic        token1_raw;
  logic        token1_zero;
  logic        token1_malformed;
  logic        token1_err_low;
  logic        token1_err_high;
  logic        token1_spans;
  logic [3:0]  token1_planes;
  logic        token1_last;
  logic        token1_final;

  logic [5:0]   field_end;
  logic         crosses;
  logic         last_field;
  logic         data_ready;
  logic         first_ready;
  logic         chain;
  logic         step;
  logic         prime;
  logic         begin_next;
  logic [1:0]   shift;
  logic         use_first;
  logic [1:0]   decode_select;
  logic [3:0][15:0] decoded_planes;
  logic [3:0]       decoded_raw;
  logic [3:0]       decoded_malformed;
  logic [3:0][4:0]  decoded_r;
  logic [3:0][4:0]  decoded_g;
  logic [3:0][4:0]  decoded_b;
  logic [3:0][4:0]  decoded_a;
  logic [15:0]  next_prefix;
  logic [5:0]   prefix_word;
  logic [15:0]  prefix_words [48];
  logic         prefix_ready;
  logic [15:0]  lookahead_planes;
  logic         lookahead_raw;
  logic         lookahead_malformed;
  logic [4:0]   lookahead_r;
  logic [4:0]   lookahead_g;
  logic [4:0]   lookahead_b;
  logic [4:0]   lookahead_a;
  logic [5:0]   next_subblock_length;
  logic [4:0]   pointer_next;
  logic         arrive;
  logic         queue_enable;
  logic         queue_clock;
  logic         header_clock;
  logic         lengths_enable;
  logic         lengths_clock;
  logic [511:0] window;
  logic         cross_shift;
  logic [255:0] early_data [DEPTH];
  logic [7:0]   early_addr [DEPTH];
  logic         early_err [DEPTH];
  logic [255:0] candidate_data [DEPTH][3];
  logic [7:0]   candidate_addr [DEPTH][3];
  logic         candidate_err [DEPTH][3];

  assign window = {queue_data[1], queue_data[0]};

  // Pointer step
  assign field_end = {1'b0, pointer} + {1'b0, field_length};
  assign crosses = field_end[5];
  assign last_field = subblock == 4'd15 && component == 2'd3;

  // End of the current subblock, from the header lengths alone. Both values
  // for a crossing and a non-crossing step are ready before the pointer add
  // settles, which then only selects.
  assign subblock_grown = (component == 2'd3) ? subblock_end + {next_subblock_length, 1'b0} : subblock_end;
  assign subblock_less = subblock_grown - 7'd32;

  always_comb begin
    subblock_end_next = subblock_end;
    if (start) begin
      subblock_end_next = 7'd0;
    end else if (begin_next) begin
      subblock_end_next = next_bad ? 7'd0 : {next_lengths[5:0], 1'b0};
    end else if (step && last_field) begin
      subblock_end_next = 7'd0;
    end else if (step) begin
      subblock_end_next = crosses ? subblock_less : subblock_grown;
    end
  end

  always_comb begin
    end_advance_next = end_advance;
    if (start) begin
      end_advance_next = 2'd0;
    end else if (begin_next) begin
      end_advance_next = advance_of(next_bad ? 7'd0 : {next_lengths[5:0], 1'b0});
    end else if (step && last_field) begin
      end_advance_next = 2'd0;
    end else if (step) begin
      end_advance_next = crosses ? advance_of(subblock_less) : advance_of(subblock_grown);
    end
  end

  // At a superblock's end the next one starts on the following beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subblock_end <= 7'd0;
      end_advance <= 2'd0;
    end else begin
      subblock_end <= subblock_end_next;
      end_advance <= end_advance_next;
    end
  end

  // Step conditions; near_start means that any field ends inside beat 0
  assign prefix_ready = component != 2'd2 || subblock == 4'd15 || queue_valid[3'(subblock_end[6:5])];
  assign data_ready = superblock_bad || (queue_valid[0] && (queue_valid[1] || last_beat || near_start) && prefix_ready);
  assign first_ready = next_bad || queue_valid[3'(end_advance)];
  assign chain = !final_superblock && next_valid && first_ready;
  assign step = state == RUN && !stall && data_ready;
  assign prime = state == PRIME && !stall && next_valid && (next_bad || queue_valid[0]);
  assign begin_next = prime || (step && last_field && chain);

  always_comb begin
    if (!step) begin
      shift = 2'd0;
    end else if (last_field) begin
      shift = end_advance;
    end else begin
      shift = {1'b0, crosses};
    end
  end

  // The next subblock's prefix is taken at its B field from the first three
  // beats, so that only the decode is left for the A field's cycle
  always_comb begin
    for (int index = 0; index < 48; index++) begin
      prefix_words[index] = queue_data[index / 16][16 * (index % 16) +: 16];
    end
  end

  // A copy of the subblock end drives only this select
  (* keep *)
  always_ff @(posedge clk) begin
    prefix_word <= subblock_end_next[6:1];
  end

  always_ff @(posedge clk) begin
    if (step && component == 2'd2) begin
      next_prefix <= prefix_words[prefix_word];
    end
  end

  // A superblock's first prefix is in the low word of one of the first three
  // beats. All four candidates are decoded at once and the result is selected
  // late, because end_advance also steers the queue.
  assign use_first = state != RUN || last_field;

  for (genvar source = 0; source < 4; source++) begin : g_decode
    logic [15:0] prefix;
    logic [5:0]  length;
    logic        bad;
    logic [15:0] counts;
    logic        raw;
    logic        malformed;
    logic [4:0]  length_r;
    logic [4:0]  length_g;
    logic [4:0]  length_b;
    logic [4:0]  length_a;

    if (source < 3) begin : g_first
      assign prefix = queue_data[source][15:0];
      assign length = next_lengths[5:0];
      assign bad = next_bad;
    end else begin : g_next
      assign prefix = next_prefix;
      assign length = lengths_left[5:0];
      assign bad = superblock_bad;
    end

    fbc_dec_prefix u_prefix (
      .prefix(prefix),
      .length(length),
      .superblock_bad(bad),
      .planes(counts),
      .raw(raw),
      .malformed(malformed),
      .length_r(length_r),
      .length_g(length_g),
      .length_b(length_b),
      .length_a(length_a)
    );

    assign decoded_planes[source] = counts;
    assign decoded_raw[source] = raw;
    assign decoded_malformed[source] = malformed;
    assign decoded_r[source] = length_r;
    assign decoded_g[source] = length_g;
    assign decoded_b[source] = length_b;
    assign decoded_a[source] = length_a;
  end

  assign decode_select = use_first ? end_advance : 2'd3;
  assign lookahead_planes = decoded_planes[decode_select];
  assign lookahead_raw = decoded_raw[decode_select];
  assign lookahead_malformed = decoded_malformed[decode_select];
  assign lookahead_r = decoded_r[decode_select];
  assign lookahead_g = decoded_g[decode_select];
  assign lookahead_b = decoded_b[decode_select];
  assign lookahead_a = decoded_a[decode_select];

  assign next_subblock_length = superblock_bad ? 6'd0 : lengths_left[5:0];

  // Pointer and its copies for the shifter slices
  always_comb begin
    pointer_next = pointer;
    if (start) begin
      pointer_next = 5'd0;
    end else if (step) begin
      pointer_next = last_field ? 5'd0 : field_end[4:0];
    end
  end

  // Keep the pointer and its select copies apart, or synthesis merges them
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 5'd0;
    end else begin
      pointer <= pointer_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_low <= 3'd0;
    end else begin
      word_low <= pointer_next[4:2];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_middle <= 3'd0;
    end else begin
      word_middle <= pointer_next[4:2];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_high <= 3'd0;
    end else begin
      word_high <= pointer_next[4:2];
    end
  end

  // Loop state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      superblocks_left <= 20'd0;
      final_superblock <= 1'b0;
      superblock_bad <= 1'b0;
      subblock <= 4'd0;
      component <= 2'd0;
      beats_left <= 6'd0;
      last_beat <= 1'b0;
      near_start <= 1'b1;
      field_length <= 5'd0;
      length_queue[0] <= 5'd0;
      length_queue[1] <= 5'd0;
      length_queue[2] <= 5'd0;
      planes <= 16'd0;
      subblock_raw <= 1'b0;
      subblock_malformed <= 1'b0;
    end else if (start) begin
      state <= PRIME;
      superblocks_left <= count;
      final_superblock <= 1'b0;
      superblock_bad <= 1'b0;
      subblock <= 4'd0;
      component <= 2'd0;
      beats_left <= 6'd0;
      last_beat <= 1'b0;
      near_start <= 1'b1;
    end else begin
      if (step) begin
        component <= component + 2'd1;
        if (component == 2'd3) begin
          subblock <= subblock + 4'd1;
        end
        if (last_field) begin
          near_start <= 1'b1;
          if (!chain) begin
            state <= final_superblock ? IDLE : PRIME;
          end
        end else begin
          near_start <= field_end[4:0] <= 5'd13;
          beats_left <= beats_left - 6'(crosses);
          last_beat <= crosses ? beats_left == 6'd2 : beats_left == 6'd1;
        end
        if (component == 2'd3) begin
          field_length <= lookahead_r;
          length_queue[0] <= lookahead_g;
          length_queue[1] <= lookahead_b;
          length_queue[2] <= lookahead_a;
          planes <= lookahead_planes;
          subblock_raw <= lookahead_raw;
          subblock_malformed <= lookahead_malformed;
        end else begin
          field_length <= length_queue[0];
          length_queue[0] <= length_queue[1];
          length_queue[1] <= length_queue[2];
        end
      end

      if (begin_next) begin
        state <= RUN;
        superblocks_left <= superblocks_left - 20'd1;
        final_superblock <= superblocks_left == 20'd1;
        superblock_bad <= next_bad;
        subblock <= 4'd0;
        component <= 2'd0;
        beats_left <= next_beats;
        last_beat <= next_beats == 6'd1;
        field_length <= lookahead_r;
        length_queue[0] <= lookahead_g;
        length_queue[1] <= lookahead_b;
        length_queue[2] <= lookahead_a;
        planes <= lookahead_planes;
        subblock_raw <= lookahead_raw;
        subblock_malformed <= lookahead_malformed;
      end
    end
  end

  // Remaining length codes of the superblock, shifted once per subblock
  assign lengths_enable = begin_next || (step && component == 2'd3);

  fbc_clock_gate u_lengths_gate (
    .clk(clk),
    .enable(lengths_enable),
    .scan_en(scan_en),
    .gclk(lengths_clock)
  );

  always_ff @(posedge lengths_clock) begin
    if (begin_next) begin
      lengths_left <= next_lengths[95:6];
    end else begin
      lengths_left <= {6'd0, lengths_left[89:6]};
    end
  end

  // Next header, with the check results that the payload fetch stored beside it
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      next_valid <= 1'b0;
    end else if (beat_valid && beat_header) begin
      next_valid <= 1'b1;
    end else if (begin_next) begin
      next_valid <= 1'b0;
    end
  end

  fbc_clock_gate u_header_gate (
    .clk(clk),
    .enable(beat_valid && beat_header),
    .scan_en(scan_en),
    .gclk(header_clock)
  );

  always_ff @(posedge header_clock) begin
    next_lengths <= beat_data[127:32];
    next_bad <= beat_data[128];
    next_beats <= beat_data[134:129];
  end

  // Queue: shift by zero to two beats, and append an arriving payload beat. It
  // holds three beats beyond the window, so that reads delayed by writes to
  // their bank still keep up with raw subblocks after a two-beat advance.
  assign arrive = beat_valid && !beat_header;
  assign queue_fill_next = queue_fill - 3'(shift) + 3'(arrive);

  assign queue_enable = step || arrive;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      queue_fill <= 3'd0;
    end else begin
      queue_fill <= queue_fill_next;
    end
  end

  // Two copies of the valid bits: one for the step logic and one to steer the
  // queue muxes, kept apart so that the muxes do not load the step logic
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      queue_valid <= '0;
    end else begin
      for (int position = 0; position < DEPTH; position++) begin
        queue_valid[position] <= queue_fill_next > 3'(position);
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      queue_select <= '0;
    end else begin
      for (int position = 0; position < DEPTH; position++) begin
        queue_select[position] <= queue_fill_next > 3'(position);
      end
    end
  end

  fbc_clock_gate u_queue_gate (
    .clk(clk),
    .enable(queue_enable),
    .scan_en(scan_en),
    .gclk(queue_clock)
  );

  // The shift amount comes late from the pointer add, so it selects last
  assign cross_shift = step && !last_field && crosses;

  always_comb begin
    for (int position = 0; position < DEPTH; position++) begin
      for (int amount = 0; amount < 3; amount++) begin
        if (position + amount < DEPTH && queue_select[(position + amount) % DEPTH]) begin
          candidate_data[position][amount] = queue_data[(position + amount) % DEPTH];
          candidate_addr[position][amount] = queue_addr[(position + amount) % DEPTH];
          candidate_err[position][amount] = queue_err[(position + amount) % DEPTH];
        end else begin
          candidate_data[position][amount] = beat_data;
          candidate_addr[position][amount] = beat_addr;
          candidate_err[position][amount] = beat_err;
        end
      end
    end
  end

  always_comb begin
    for (int position = 0; position < DEPTH; position++) begin
      if (step && last_field && end_advance == 2'd2) begin
        early_data[position] = candidate_data[position][2];
        early_addr[position] = candidate_addr[position][2];
        early_err[position] = candidate_err[position][2];
      end else if (step && last_field && end_advance == 2'd1) begin
        early_data[position] = candidate_data[position][1];
        early_addr[position] = candidate_addr[position][1];
        early_err[position] = candidate_err[position][1];
      end else begin
        early_data[position] = candidate_data[position][0];
        early_addr[position] = candidate_addr[position][0];
        early_err[position] = candidate_err[position][0];
      end
    end
  end

  always_ff @(posedge queue_clock) begin
    for (int position = 0; position < DEPTH; position++) begin
      if (cross_shift) begin
        queue_data[position] <= candidate_data[position][1];
        queue_addr[position] <= candidate_addr[position][1];
        queue_err[position] <= candidate_err[position][1];
      end else begin
        queue_data[position] <= early_data[position];
        queue_addr[position] <= early_addr[position];
        queue_err[position] <= early_err[position];
      end
    end
  end

  // The reader may count on the two beats that a superblock's last field drops,
  // because a read issued now lands only after that step; the one-beat shift of
  // an ordinary field is known too late for the SRAM pins and is left out
  assign queue_space = 3'(DEPTH) - queue_fill + ((step && last_field) ? {1'b0, end_advance} : 3'd0);
  assign header_free = !next_valid;
  assign oldest_valid = queue_valid[0];
  assign oldest_addr = queue_addr[0];

  // Shifter
  fbc_dec_shifter u_shifter (
    .clk(clk),
    .scan_en(scan_en),
    .load_word(step),
    .load_byte(token1_valid && !stall),
    .window(window),
    .word_low(word_low),
    .word_middle(word_middle),
    .word_high(word_high),
    .byte_offset({1'b0, pointer[1:0]} + ((component == 2'd0 && !subblock_raw) ? 3'd2 : 3'd0)),
    .field(field_data)
  );

  // Field tokens beside the shifter stages
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      token1_valid <= 1'b0;
      field_valid <= 1'b0;
    end else if (!stall) begin
      token1_valid <= step;
      field_valid <= token1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      token1_component <= component;
      token1_raw <= subblock_raw;
      token1_zero <= superblock_bad || subblock_malformed;
      token1_malformed <= subblock_malformed && !superblock_bad;
      token1_err_low <= queue_err[0] && !superblock_bad;
      token1_err_high <= queue_err[1] && !superblock_bad;
      token1_spans <= field_end > 6'd32;
      token1_planes <= planes[{component, 2'b00} +: 4];
      token1_last <= last_field;
      token1_final <= final_superblock;

      field_component <= token1_component;
      field_raw <= token1_raw;
      field_zero <= token1_zero;
      field_malformed <= token1_malformed;
      field_err <= token1_err_low || (token1_err_high && token1_spans);
      field_planes <= token1_planes;
      field_last <= token1_last;
      field_final <= token1_final;
    end
  end

  // Every subblock must end where the header lengths put the next one
  always_ff @(posedge clk) begin
    if (rst_n && step && component == 2'd3) begin
      assert ({1'b0, field_end} == subblock_end)
      else $error("field pointer %0d off the header-derived subblock start %0d", field_end, subblock_end);
    end
  end

  // The reader only sends a beat that the queue has room for
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (3'(shift) <= queue_fill && 4'(queue_fill) - 4'(shift) + 4'(arrive) <= 4'(DEPTH))
      else $error("queue of %0d beats shifted by %0d with arrival %0d", queue_fill, shift, arrive);
    end
  end

endmodule
