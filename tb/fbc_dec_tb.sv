// Layer decoder partition testbench
`timescale 1ns/1ps

module fbc_dec_tb;

  localparam int LINK_BEATS = 16384;

  // Layer registers
  localparam logic [3:0] CTRL = 4'd0;
  localparam logic [3:0] STATUS = 4'd1;
  localparam logic [3:0] HDR_LO = 4'd2;
  localparam logic [3:0] HDR_HI = 4'd3;
  localparam logic [3:0] PAY_LO = 4'd4;
  localparam logic [3:0] PAY_HI = 4'd5;
  localparam logic [3:0] COUNT = 4'd6;
  localparam logic [3:0] SENT = 4'd7;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] FMT_ERR = 32'h4;
  localparam logic [31:0] HDR_ERR = 32'h8;
  localparam logic [31:0] PAY_ERR = 32'h10;
  localparam logic [31:0] ERROR_BITS = 32'h1c;

  // Clock
  real period_ns;
  logic clk_core;
  int cycle;

  initial begin
    clk_core = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9375;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  // Design
  logic         rst_n;
  logic         rq_valid;
  logic         rq_ready;
  logic [39:0]  rq_addr;
  logic [4:0]   rq_len;
  logic         rq_hdr;
  logic         rt_valid;
  logic [255:0] rt_data;
  logic         rt_hdr;
  logic         rt_last;
  logic         rt_err;
  logic         pix_valid;
  logic         pix_ready;
  logic [127:0] pix_data;
  logic         pix_last;
  logic         pix_eof;
  logic         cfg_valid;
  logic         cfg_write;
  logic [3:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [31:0]  cfg_rdata;
  logic         cfg_rvalid;
  logic         st_busy;
  logic         st_done;
  logic         st_err;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  initial begin
    rst_n = 0;
    cfg_valid = 0;
    cfg_write = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
  end

  fbc_dec dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .rq_valid   (rq_valid),
    .rq_ready   (rq_ready),
    .rq_addr    (rq_addr),
    .rq_len     (rq_len),
    .rq_hdr     (rq_hdr),
    .rt_valid   (rt_valid),
    .rt_data    (rt_data),
    .rt_hdr     (rt_hdr),
    .rt_last    (rt_last),
    .rt_err     (rt_err),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_data   (pix_data),
    .pix_last   (pix_last),
    .pix_eof    (pix_eof),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_rvalid (cfg_rvalid),
    .st_busy    (st_busy),
    .st_done    (st_done),
    .st_err     (st_err),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Arbiter and memory, reset with the partition
  logic [3:0]   return_id;
  logic [1:0]   return_resp;

  fbc_dec_tb_memory #(.CHECK_HOLD(0), .NAME("rq/rt")) u_memory (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .cycle     (cycle),
    .req_valid (rq_valid),
    .req_ready (rq_ready),
    .req_id    ({rq_hdr, 3'd0}),
    .req_addr  (rq_addr),
    .req_len   ({3'b0, rq_len}),
    .ret_valid (rt_valid),
    .ret_take  (1'b1),
    .ret_id    (return_id),
    .ret_data  (rt_data),
    .ret_resp  (return_resp),
    .ret_last  (rt_last)
  );

  assign rt_hdr = return_id[3];
  assign rt_err = return_resp[1];

  // Compositor, reset with the partition
  logic [127:0] expected_pix [LINK_BEATS];
  logic [127:0] link_expected;
  int link_index;
  int link_total;
  int link_restarts;
  int link_mode;
  int link_percent;
  int link_stall_at;
  int link_stall_length;
  int link_errors;
  int link_superblocks;
  int link_cycle_sb7;
  int link_cycle_final;

  assign link_expected = expected_pix[link_index % LINK_BEATS];

  fbc_dec_tb_pix_sink #(.LAYER(0)) u_sink (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .valid        (pix_valid),
    .ready        (pix_ready),
    .data         (pix_data),
    .last         (pix_last),
    .eof          (pix_eof),
    .expected     (link_expected),
    .index        (link_index),
    .total        (link_total),
    .restarts     (link_restarts),
    .mode         (link_mode),
    .percent      (link_percent),
    .stall_at     (link_stall_at),
    .stall_length (link_stall_length),
    .errors       (link_errors),
    .superblocks  (link_superblocks),
    .cycle_sb7    (link_cycle_sb7),
    .cycle_final  (link_cycle_final)
  );

  // Case data
  logic [63:0] case_word [128];
  logic [39:0] case_hdr [8];
  logic [39:0] case_pay [8];
  int          case_count [8];
  logic [39:0] run_hdr;
  logic [39:0] run_pay;
  int          run_count;

  int errors;
  int group_start;
  real watchdog_ns;

  initial begin
    errors = 0;
    group_start = 0;
    watchdog_ns = 100000.0;
    link_total = 0;
    link_restarts = 0;
    link_mode = 0;
    link_percent = 100;
    link_stall_at = -1;
    link_stall_length = 0;
    run_count = 0;
    for (int layer = 0; layer < 8; layer++) case_count[layer] = 0;
  end

  // Reporting
  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
  endtask

  function automatic int total_errors();
    return errors + u_memory.errors + link_errors;
  endfunction

  task automatic group(input string name);
    int now = total_errors();
    if (now == group_start) $display("%s: ok", name);
    else $display("%s: %0d errors", name, now - group_start);
    group_start = now;
  endtask

  task automatic finish_run();
    $display("%0d reads (%0d beats, at most %0d in flight)", u_memory.requests, u_memory.beats,
             u_memory.max_outstanding);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  // Loading a case; the partition decodes one of its layers
  function automatic string case_file(input string name, input string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  task automatic load_case(input string name);
    int handle;
    int error_count;
    logic [39:0] error_list [64];
    for (int i = 0; i < 128; i++) case_word[i] = '0;
    handle = $fopen(case_file(name, "cfg.hex"), "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", case_file(name, "cfg.hex")));
      return;
    end
    $fclose(handle);
    $readmemh(case_file(name, "cfg.hex"), case_word);
    for (int layer = 0; layer < 8; layer++) begin
      case_hdr[layer] = case_word[3 * layer][39:0];
      case_pay[layer] = case_word[3 * layer + 1][39:0];
      case_count[layer] = int'(case_word[3 * layer + 2]);
    end
    error_count = int'(case_word[27]);
    for (int i = 0; i < 64; i++) error_list[i] = i < error_count ? case_word[28 + i][39:0] : '0;
    u_memory.set_errors(error_count, error_list);
    u_memory.load(case_file(name, "mem.hex"));
    $display("case %s: %0d error beats", name, error_count);
  endtask

  task automatic load_pixels(input string name, input int layer);
    string path = case_file(name, $sformatf("pix_%0d.hex", layer));
    int handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(handle);
    $readmemh(path, expected_pix);
  endtask

  // Register block side of cfg_: a pulse, and the answer two cycles later
  int cfg_answer_cycle;
  logic cfg_checking;

  initial begin
    cfg_answer_cycle = -10;
    cfg_checking = 0;
  end

  always @(posedge clk_core) begin
    if (!rst_n) begin
      cfg_checking <= 0;
    end else begin
      cfg_checking <= 1;
      if (cfg_valid) cfg_answer_cycle <= cycle + 2;
      if (cfg_checking && cfg_rvalid !== (cycle == cfg_answer_cycle))
        fail($sformatf("cfg_rvalid %b, the access was answered due in cycle %0d", cfg_rvalid, cfg_answer_cycle));
    end
  end

  // Drive and sample a little after each edge, where cycle numbers the cycle under way
  task automatic step();
    @(posedge clk_core);
    #0.05;
  endtask

  task automatic cfg_serve(input logic write, input logic [3:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata);
    step();
    cfg_valid = 1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    step();
    cfg_valid = 0;
    cfg_write = 1'($urandom);
    cfg_addr = 4'($urandom);
    cfg_wdata = $urandom;
    step();
    rdata = cfg_rdata;
    if (cfg_rvalid !== 1) fail($sformatf("no cfg_rvalid two cycles after the access to register %0d", addr));
    if (write && rdata !== 0) fail($sformatf("cfg_rdata %h after a write", rdata));
  endtask

  // Accesses are served by one process, so that the sequence is built once
  logic        command_write;
  logic [3:0]  command_addr;
  logic [31:0] command_wdata;
  int          command_count;
  int          served_count;
  logic [31:0] result_data;

  initial begin
    command_count = 0;
    served_count = 0;
    forever begin
      wait (command_count != served_count);
      cfg_serve(command_write, command_addr, command_wdata, result_data);
      served_count++;
    end
  end

  task automatic cfg_access(input logic write, input logic [3:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    command_write = write;
    command_addr = addr;
    command_wdata = wdata;
    command_count++;
    wait (served_count == command_count);
    rdata = result_data;
  endtask

  task automatic write(input logic [3:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1, addr, data, unused);
  endtask

  task automatic expect_read(input logic [3:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    cfg_access(0, addr, 0, data);
    if (data !== want) fail($sformatf("%s: register %0d reads %h, expected %h", what, addr, data, want));
  endtask

  // Status outputs follow STATUS one cycle late, so they agree once it is steady
  task automatic expect_status(input logic [31:0] want, input string what);
    expect_read(STATUS, want, what);
    if ({st_err, st_done, st_busy} !== {|want[4:2], want[1], want[0]})
      fail($sformatf("%s: st_busy %b st_done %b st_err %b with STATUS %h", what, st_busy, st_done, st_err, want));
  endtask

  // Resets
  task automatic reset(input int cycles);
    step();
    rst_n = 0;
    repeat (cycles) step();
    rst_n = 1;
  endtask

  // Surfaces
  task automatic setup(input logic [39:0] header_base, input logic [39:0] payload_base, input int count);
    write(HDR_LO, header_base[31:0]);
    write(HDR_HI, {24'b0, header_base[39:32]});
    write(PAY_LO, payload_base[31:0]);
    write(PAY_HI, {24'b0, payload_base[39:32]});
    write(COUNT, 32'(count));
    run_hdr = header_base;
    run_pay = payload_base;
    run_count = count;
  endtask

  task automatic start();
    u_memory.arm(0, run_hdr, run_pay, run_count);
    link_total = 64 * run_count;
    link_restarts++;
    write(CTRL, 32'h1);
  endtask

  task automatic start_case_layer(input string name, input int layer);
    load_pixels(name, layer);
    setup(case_hdr[layer], case_pay[layer], case_count[layer]);
    start();
  endtask

  task automatic wait_link(input int limit);
    int waited = 0;
    while (link_index < link_total) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("sent %0d of %0d beats in %0d cycles", link_index, link_total, limit));
        return;
      end
    end
  endtask

  task automatic check_end(input logic [2:0] must, input logic [2:0] may);
    logic [31:0] status;
    repeat (4) step();
    cfg_access(0, STATUS, 0, status);
    if (status[1:0] !== 2'b10) fail($sformatf("STATUS %h after the surface, expected DONE", status));
    if ((status[4:2] & ~may) != 0 || (must & ~status[4:2]) != 0)
      fail($sformatf("STATUS %h, error bits %b expected (%b allowed)", status, must, may));
    if (status[31:5] != 0) fail($sformatf("STATUS %h has unlisted bits", status));
    if ({st_err, st_done, st_busy} !== {|status[4:2], status[1], status[0]})
      fail($sformatf("st_busy %b st_done %b st_err %b with STATUS %h", st_busy, st_done, st_err, status));
    expect_read(SENT, 32'(run_count), "SENT");
  endtask

  task automatic check_flags();
    logic [2:0] must;
    logic [2:0] may;
    u_memory.expected_flags(0, must, may);
    check_end(must, may);
  endtask

  function automatic real rate(input int first, input int final_cycle, input int superblocks);
    if (superblocks <= 8) return 0.0;
    return real'(final_cycle - first) / real'(superblocks - 8);
  endfunction

  // One layer of the throughput workload
  task automatic run_stream();
    real sb_rate;
    watchdog_ns = 20000.0;
    reset(4);
    load_case("workload");
    start_case_layer("workload", 0);
    wait_link(12000);
    group("stream: pixels of one workload layer");
    sb_rate = rate(link_cycle_sb7, link_cycle_final, link_superblocks);
    $display("FIGURE sb_cycles %0.2f", sb_rate);
    if (sb_rate > 64.0 || link_superblocks != run_count)
      fail($sformatf("decode rate %0.2f cycles per superblock, limit 64", sb_rate));
    check_end(3'b000, 3'b000);
    group("stream: rate and status");
  endtask

  // Superblocks whose last field ends in the last payload beat, with the
  // data already buffered: the next first prefix lies outside the window
  task automatic run_boundary();
    real sb_rate;
    watchdog_ns = 20000.0;
    reset(4);
    load_case("boundary");
    u_memory.latency = 24;
    start_case_layer("boundary", 0);
    wait_link(12000);
    group("boundary: pixels of superblocks ending on a beat edge");
    sb_rate = rate(link_cycle_sb7, link_cycle_final, link_superblocks);
    $display("FIGURE boundary_sb_cycles %0.2f", sb_rate);
    if (sb_rate > 64.0 || link_superblocks != run_count)
      fail($sformatf("decode rate %0.2f cycles per superblock at superblock ends, limit 64", sb_rate));
    check_end(3'b000, 3'b000);
    group("boundary: rate and status");
  endtask

  // Decode latency with the link idle and ready
  task automatic run_latency();
    int worst;
    int latency;
    watchdog_ns = 20000.0;
    reset(4);
    load_case("latency");
    u_memory.latency = 24;
    u_memory.payload_limit[0] = 1;
    start_case_layer("latency", 0);
    worst = 0;
    for (int sb = 0; sb < run_count; sb++) begin
      int waited = 0;
      while (link_index < 64 * (sb + 1) && waited < 3000) begin
        step();
        waited++;
      end
      latency = u_sink.first_valid_cycle[sb] - u_memory.first_beat_cycle[0][sb];
      $display("superblock %0d: first payload beat in cycle %0d, first pixel beat in cycle %0d, %0d cycles", sb,
               u_memory.first_beat_cycle[0][sb], u_sink.first_valid_cycle[sb], latency);
      if (u_memory.first_beat_cycle[0][sb] < 0 || u_sink.first_valid_cycle[sb] < 0)
        fail($sformatf("superblock %0d not seen", sb));
      if (latency > worst) worst = latency;

      // Let the pipeline drain before the next payload is returned
      repeat (20) step();
      u_memory.payload_limit[0] = sb + 2;
    end
    wait_link(1000);
    group("latency: pixels");
    check_end(3'b000, 3'b000);
    group("latency: status");

    // The next header word returns from 0 to 13 cycles before the payload of a raw superblock,
    // so that in one of these cycles the partition writes the next record's header into the
    // bank that holds the first payload beat. Superblock 1 of the edges case is raw and split at
    // a 4 KB boundary, and superblock 2 is in the second header word.
    load_case("edges");
    for (int offset = 0; offset < 14; offset++) begin
      int waited;
      reset(2);
      u_memory.latency = 24;
      u_memory.header_limit[0] = 1;
      u_memory.payload_limit[0] = 1;
      load_pixels("edges", 0);
      setup(case_hdr[0], case_pay[0], 3);
      start();
      waited = 0;
      while (link_index < 64 && waited < 2000) begin
        step();
        waited++;
      end
      repeat (20) step();
      u_memory.header_limit[0] = 2;
      repeat (offset) step();
      u_memory.payload_limit[0] = 2;
      waited = 0;
      while (u_memory.first_beat_cycle[0][1] < 0 && waited < 2000) begin
        step();
        waited++;
      end
      u_memory.payload_limit[0] = 3;
      wait_link(2000);
      latency = u_sink.first_valid_cycle[1] - u_memory.first_beat_cycle[0][1];
      $display("header word 1 returned %0d cycles before the payload: superblock 1 takes %0d cycles", offset,
               latency);
      if (u_memory.first_beat_cycle[0][1] < 0 || u_sink.first_valid_cycle[1] < 0)
        fail($sformatf("superblock 1 not seen with the header %0d cycles ahead", offset));
      if (latency > worst) worst = latency;
      check_flags();
    end
    u_memory.header_limit[0] = 1 << 30;
    u_memory.payload_limit[0] = 1 << 30;
    group("latency: next header written as the first payload beat arrives");

    $display("FIGURE decode_latency %0d", worst);
    if (worst > 12) fail($sformatf("decode latency %0d cycles, limit 12", worst));
    group("latency: bound");
  endtask

  // Errors, then a clean surface on the same partition
  task automatic run_errors();
    logic [2:0] must;
    logic [2:0] may;
    watchdog_ns = 40000.0;
    reset(4);
    load_case("errors");
    u_memory.latency = 100;
    start_case_layer("errors", 0);
    wait_link(12000);
    group("errors: pixels");

    u_memory.expected_flags(0, must, may);
    $display("error bits {PAY, HDR, FMT} %b expected", must);
    check_end(must, may);
    write(STATUS, 32'h0);
    check_end(must, may);
    write(STATUS, ERROR_BITS);
    expect_status(DONE, "STATUS after clearing the error bits");
    write(STATUS, DONE);
    expect_status(32'h0, "STATUS after clearing DONE");
    group("errors: sticky bits, st_err and SENT");

    for (int layer = 1; layer < 3; layer++) begin
      start_case_layer("errors", layer);
      wait_link(6000);
      check_end(3'b000, 3'b000);
    end
    group("errors: clean surfaces afterwards");

    // One-beat records only, whose headers land on every buffer address in both laps and are
    // read well after they were written. The link stalls early until the buffer is full, so
    // that headers of the second lap are written while the first lap is still unread.
    load_case("edges");
    link_stall_at = 2 * 64 + 5;
    link_stall_length = 3000;
    start_case_layer("edges", 7);
    wait_link(24000);
    check_flags();
    link_stall_at = -1;
    group("errors: 256 superblocks with bad length codes");
  endtask

  // Payloads across 4 KB boundaries
  task automatic run_cross4k();
    watchdog_ns = 50000.0;
    reset(4);
    load_case("cross4k");
    u_memory.latency = 60;
    load_pixels("cross4k", 0);
    setup(case_hdr[0] | 40'h5a00000000, case_pay[0] | 40'h5b00000000, case_count[0]);
    start();
    wait_link(6000);
    check_end(3'b000, 3'b000);
    group("cross4k: split reads and pixels, bases above 4 GB");

    // Odd counts, header tables across a 4 KB boundary and error responses in split reads.
    // The link stalls in superblock 16 until every later record has returned, so the buffer
    // is full of unread beats when the surface's last beat, an error beat, is written.
    load_case("edges");
    for (int layer = 0; layer < 7; layer++) begin
      link_mode = layer % 2;
      link_percent = 60;
      link_stall_at = 16 * 64 + 4 + 6 * layer;
      link_stall_length = 1000;
      u_memory.return_mode = layer % 3 == 2 ? 1 : 0;
      u_memory.bubble_percent = 25;
      start_case_layer("edges", layer);
      wait_link(8000);
      check_flags();
    end
    link_mode = 0;
    link_stall_at = -1;
    u_memory.return_mode = 0;
    group("cross4k: odd counts, header tables across 4 KB, errors after the boundary, full buffer");
  endtask

  // Raw content
  task automatic run_raw();
    real raw_rate;
    watchdog_ns = 20000.0;
    reset(4);
    load_case("raw");
    start_case_layer("raw", 0);
    wait_link(10000);
    group("raw: pixels");
    raw_rate = rate(link_cycle_sb7, link_cycle_final, link_superblocks);
    $display("FIGURE raw_sb_cycles %0.2f", raw_rate);
    if (raw_rate > 112.0 || link_superblocks != run_count)
      fail($sformatf("raw rate %0.2f cycles per superblock, the specification allows 112", raw_rate));
    check_end(3'b000, 3'b000);
    group("raw: rate and status");
  endtask

  // Ready patterns on both links
  task automatic run_stalls();
    int waits;
    watchdog_ns = 60000.0;
    reset(4);
    load_case("reset");

    // Random pix_ready, random rq_ready, shuffled returns with gaps
    link_mode = 1;
    link_percent = 45;
    u_memory.latency = 300;
    u_memory.ready_mode = 1;
    u_memory.ready_percent = 40;
    u_memory.return_mode = 1;
    u_memory.bubble_percent = 30;
    start_case_layer("reset", 0);
    wait_link(20000);
    check_end(3'b000, 3'b000);
    group("stalls: random pix_ready and rq_ready");

    // rq_ready every other cycle, a long pix_ready stall in mid-superblock
    link_mode = 0;
    link_stall_at = 3 * 64 + 29;
    link_stall_length = 700;
    u_memory.ready_mode = 2;
    u_memory.return_mode = 0;
    start_case_layer("reset", 1);
    repeat (400) step();
    while (link_index < 3 * 64 + 29) step();
    waits = u_sink.waits;
    repeat (100) step();
    expect_read(SENT, 32'd3, "SENT while beat 29 of superblock 3 waits");
    expect_status(BUSY, "STATUS while the link stalls");
    if (u_sink.waits == waits) fail("pix_valid did not stay high through the stall");
    wait_link(8000);
    check_end(3'b000, 3'b000);
    group("stalls: alternating rq_ready, long pix_ready stall");

    // Long rq_ready gaps, pix_ready one cycle in three low
    link_mode = 2;
    link_stall_at = -1;
    u_memory.ready_mode = 3;
    u_memory.gap_period = 500;
    u_memory.gap_length = 220;
    start_case_layer("reset", 2);
    wait_link(12000);
    check_end(3'b000, 3'b000);
    group("stalls: long rq_ready gaps");

    // Short latency: returns keep arriving while the aligner reads
    link_mode = 1;
    link_percent = 85;
    u_memory.latency = 6;
    u_memory.ready_mode = 0;
    u_memory.return_mode = 1;
    u_memory.bubble_percent = 10;
    start_case_layer("reset", 3);
    wait_link(8000);
    check_end(3'b000, 3'b000);
    link_mode = 0;
    u_memory.return_mode = 0;
    load_pixels("reset", 4);
    setup(case_hdr[4], case_pay[4], case_count[4] - 1);
    start();
    wait_link(8000);
    check_end(3'b000, 3'b000);
    group("stalls: back-to-back requests, returns during decode, an odd count");
  endtask

  // Partition reset in flight
  task automatic run_reset();
    int waited;
    watchdog_ns = 40000.0;
    reset(1);
    load_case("reset");
    u_memory.latency = 120;

    // During the header fetch, one cycle long, and a read in the first cycle after it
    start_case_layer("reset", 0);
    repeat (12) step();
    rst_n = 0;
    step();
    rst_n = 1;
    cfg_valid = 1;
    cfg_write = 0;
    cfg_addr = HDR_LO;
    step();
    cfg_valid = 0;
    step();
    if (cfg_rvalid !== 1 || cfg_rdata !== 0)
      fail($sformatf("read in the first cycle after reset: cfg_rvalid %b, cfg_rdata %h", cfg_rvalid, cfg_rdata));
    expect_status(32'h0, "STATUS after a reset in the header fetch");

    // Mid-superblock on pix_, with returns in flight
    link_mode = 1;
    link_percent = 60;
    start_case_layer("reset", 0);
    waited = 0;
    while (!(link_index >= 3 * 64 + 29 && link_index % 64 == 29) && waited < 20000) begin
      step();
      waited++;
    end
    reset(8);
    expect_status(32'h0, "STATUS after a reset in mid-superblock");
    expect_read(SENT, 32'h0, "SENT after a reset");
    expect_read(COUNT, 32'h0, "COUNT after a reset");

    // Restarted surface, then a reset of the specification's core length with a full buffer
    link_mode = 0;
    link_stall_at = 5 * 64 + 2;
    link_stall_length = 600;
    start_case_layer("reset", 0);
    while (link_index < 5 * 64 + 2) step();
    repeat (300) step();
    reset(34);
    group("reset: resets in the header fetch, in mid-superblock and with a full buffer");

    link_stall_at = -1;
    start_case_layer("reset", 0);
    wait_link(8000);
    check_end(3'b000, 3'b000);
    start_case_layer("reset", 5);
    wait_link(8000);
    check_end(3'b000, 3'b000);
    group("reset: restarted surfaces");
  endtask

  // Register map, busy layer, status outputs and set-wins
  task automatic check_rw(input logic [3:0] addr, input logic [31:0] mask, input string name);
    write(addr, 32'hffffffff);
    expect_read(addr, mask, {name, " after writing ones"});
    write(addr, 32'h5a5a5a5a);
    expect_read(addr, 32'h5a5a5a5a & mask, {name, " after writing 5a5a5a5a"});
    write(addr, 32'h0);
    expect_read(addr, 32'h0, {name, " after writing zero"});
  endtask

  task automatic run_regs();
    int rise;
    int outcome_rise [16];
    logic outcome_dip [16];
    logic [31:0] outcome_status [16];
    bit set_wins_seen;
    watchdog_ns = 60000.0;
    reset(4);
    load_case("reset");

    // Map
    check_rw(HDR_LO, 32'hffffffe0, "HDR_LO");
    check_rw(HDR_HI, 32'h000000ff, "HDR_HI");
    check_rw(PAY_LO, 32'hffffffe0, "PAY_LO");
    check_rw(PAY_HI, 32'h000000ff, "PAY_HI");
    check_rw(COUNT, 32'h000fffff, "COUNT");
    write(SENT, 32'hffffffff);
    expect_read(SENT, 32'h0, "SENT after writing ones");
    write(STATUS, 32'hffffffff);
    expect_status(32'h0, "STATUS after writing ones");
    for (int r = 8; r < 16; r++) begin
      write(4'(r), 32'hffffffff);
      expect_read(4'(r), 32'h0, $sformatf("unlisted register %0d", r));
    end
    expect_read(COUNT, 32'h0, "COUNT after writes to unlisted registers");
    group("regs: register map");

    // COUNT 0
    setup(case_hdr[0], case_pay[0], 0);
    start();
    expect_status(DONE, "STATUS after START with COUNT 0");
    write(STATUS, 32'h0);
    expect_status(DONE, "STATUS after writing 0");
    write(STATUS, DONE);
    expect_status(32'h0, "STATUS after clearing DONE");
    group("regs: COUNT 0 and W1C");

    // Busy layer ignores configuration and START
    link_stall_at = 2 * 64 + 5;
    link_stall_length = 800;
    start_case_layer("reset", 0);
    while (link_index < 2 * 64 + 5) step();
    repeat (30) step();
    expect_status(BUSY, "STATUS while running");
    expect_read(SENT, 32'd2, "SENT while beat 5 of superblock 2 waits");
    write(HDR_LO, 32'h00055540);
    write(HDR_HI, 32'h00000012);
    write(PAY_LO, 32'h00066660);
    write(COUNT, 32'h3);
    write(CTRL, 32'h1);
    write(STATUS, ERROR_BITS | DONE);
    expect_read(HDR_LO, case_hdr[0][31:0], "HDR_LO written while busy");
    expect_read(HDR_HI, 32'h0, "HDR_HI written while busy");
    expect_read(PAY_LO, case_pay[0][31:0], "PAY_LO written while busy");
    expect_read(COUNT, 32'(case_count[0]), "COUNT written while busy");
    expect_read(SENT, 32'd2, "SENT after START while busy");
    expect_status(BUSY, "STATUS after START while busy");
    wait_link(8000);
    check_end(3'b000, 3'b000);
    link_stall_at = -1;
    group("regs: busy layer ignores configuration and START");

    // Set-wins: a second header error meets a W1C of HDR_ERR. HDR_ERR is already set by the
    // first error, so st_err stays high through the W1C only when the set wins in that cycle.
    load_case("latency");
    for (int i = 0; i < LINK_BEATS; i++) expected_pix[i] = '0;
    begin
      logic [39:0] error_list [64];
      for (int i = 0; i < 64; i++) error_list[i] = '0;
      error_list[0] = case_hdr[0];
      error_list[1] = case_hdr[0] + 40'd32;
      u_memory.set_errors(2, error_list);
    end
    u_memory.latency = 10;
    set_wins_seen = 0;
    for (int trial = -1; trial < 12; trial++) begin
      int start_cycle;
      int clear_cycle;
      logic dip;
      logic [31:0] status;
      reset(2);
      u_memory.header_limit[0] = 1;
      setup(case_hdr[0], case_pay[0], case_count[0]);
      start_cycle = cycle;
      start();
      if (trial < 0) begin
        // Calibration: clear early and see when the second error sets the bit
        while (cycle < start_cycle + 60) step();
        write(STATUS, HDR_ERR);
      end
      while (cycle < start_cycle + 80) step();
      u_memory.header_limit[0] = 2;
      if (trial < 0) begin
        while (!st_err && cycle < start_cycle + 200) step();
        rise = cycle - start_cycle;
        $display("set-wins: second header error shows on st_err in cycle %0d after START", rise);
        wait_link(2000);
        continue;
      end
      clear_cycle = start_cycle + rise - 9 + trial;
      while (cycle < clear_cycle) step();
      cfg_valid = 1;
      cfg_write = 1;
      cfg_addr = STATUS;
      cfg_wdata = HDR_ERR;
      step();
      cfg_valid = 0;
      dip = 0;
      repeat (12) begin
        step();
        if (!st_err) dip = 1;
      end
      wait_link(2000);
      cfg_access(0, STATUS, 0, status);
      outcome_dip[trial] = dip;
      outcome_status[trial] = status;
      if (!dip && status[3]) set_wins_seen = 1;
    end
    for (int trial = 0; trial < 12; trial++)
      $display("set-wins: clear %0d cycles before the st_err rise: dip %b, STATUS %h", 9 - trial,
               outcome_dip[trial], outcome_status[trial]);
    if (!set_wins_seen) fail("no W1C of HDR_ERR met its second setting without clearing it (set must win)");
    group("regs: a set meeting a W1C wins");
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "stream";
    $display("test %s, clk_core %0.4f ns", test, period_ns);
    case (test)
      "stream":  run_stream();
      "latency": run_latency();
      "errors":  run_errors();
      "cross4k": run_cross4k();
      "stalls":  run_stalls();
      "reset":   run_reset();
      "regs":    run_regs();
      "raw":     run_raw();
      "boundary": run_boundary();
      default:   fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
