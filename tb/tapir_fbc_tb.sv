// Tapir-FBC top-level testbench
`timescale 1ns/1ps

module tapir_fbc_tb;

  localparam int LAYERS = 8;
  localparam int LINK_BEATS = 16384;
  localparam logic [31:0] ID_VALUE = 32'h54464243;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] IRQ_STATUS = 12'h004;
  localparam logic [11:0] IRQ_ENABLE = 12'h008;
  localparam logic [11:0] LAYER_BUSY = 12'h00c;
  localparam logic [11:0] WB_CTRL = 12'h040;
  localparam logic [11:0] WB_STATUS = 12'h044;
  localparam logic [11:0] WB_HDR_LO = 12'h048;
  localparam logic [11:0] WB_HDR_HI = 12'h04c;
  localparam logic [11:0] WB_PAY_LO = 12'h050;
  localparam logic [11:0] WB_PAY_HI = 12'h054;
  localparam logic [11:0] WB_COUNT = 12'h058;
  localparam logic [11:0] WB_DONE_COUNT = 12'h05c;
  localparam logic [11:0] WB_BEATS = 12'h060;
  localparam int CTRL = 0;
  localparam int STATUS = 1;
  localparam int HDR_LO = 2;
  localparam int HDR_HI = 3;
  localparam int PAY_LO = 4;
  localparam int PAY_HI = 5;
  localparam int COUNT = 6;
  localparam int SENT = 7;

  // Status bits
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] ERROR_BITS = 32'h1c;
  localparam logic [31:0] RESP_ERR = 32'h4;
  localparam logic [31:0] FRAME_ERR = 32'h8;

  // Clocks
  real period_ns;
  logic clk_core;
  logic clk_reg;
  int cycle;

  initial begin
    clk_core = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9375;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // clk_reg starts off the core's edges and drifts against them
  initial begin
    clk_reg = 0;
    #1.3;
    forever #2.0 clk_reg = ~clk_reg;
  end

  initial cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  // Partition checks wait for the reset to reach them. From a random start a
  // partition's reset flop reads high at the first edges, and its assertions
  // would judge state that no reset has set. Every test holds rst_core_n low
  // for at least 32 ns from the start.
  initial begin
    $assertoff(0, dut);
    repeat (8) @(posedge clk_core);
    if (rst_core_n) $fatal(1, "rst_core_n released before the partitions' checks were enabled");
    $asserton(0, dut);
  end

  // Design
  logic          rst_core_n;
  logic          rst_reg_n;
  logic          scan_en;
  logic          test_mode;
  logic [35:0]   scan_in;
  logic [35:0]   scan_out;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [3:0]    axi_arid;
  logic [39:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [3:0]    axi_rid;
  logic [255:0]  axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rlast;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [3:0]    axi_awid;
  logic [39:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [255:0]  axi_wdata;
  logic [31:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [3:0]    axi_bid;
  logic [1:0]    axi_bresp;
  logic [7:0]    pix_valid;
  logic [7:0]    pix_ready;
  logic [1023:0] pix_data;
  logic [7:0]    pix_last;
  logic [7:0]    pix_eof;
  logic          wb_valid;
  logic          wb_ready;
  logic [127:0]  wb_data;
  logic          wb_last;
  logic          reg_req;
  logic          reg_ack;
  logic          reg_write;
  logic [11:2]   reg_addr;
  logic [31:0]   reg_wdata;
  logic [31:0]   reg_rdata;
  logic          reg_irq;

  initial begin
    rst_core_n = 0;
    rst_reg_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
  end

  tapir_fbc dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_last    (pix_last),
    .pix_eof     (pix_eof),
    .wb_valid    (wb_valid),
    .wb_ready    (wb_ready),
    .wb_data     (wb_data),
    .wb_last     (wb_last),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq)
  );

  // Memory and interconnect, reset with the core
  tapir_fbc_tb_axi u_axi (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .cycle       (cycle),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp)
  );

  // Compositor links, reset with the core
  logic [127:0] expected_pix [LAYERS * LINK_BEATS];
  logic [127:0] link_expected [LAYERS];
  int link_index [LAYERS];
  int link_total [LAYERS];
  int link_restarts [LAYERS];
  int link_mode [LAYERS];
  int link_percent [LAYERS];
  int link_stall_at [LAYERS];
  int link_stall_length [LAYERS];
  int link_errors [LAYERS];
  int link_superblocks [LAYERS];
  int link_cycle_sb7 [LAYERS];
  int link_cycle_final [LAYERS];

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_link
    assign link_expected[layer] = expected_pix[layer * LINK_BEATS + link_index[layer] % LINK_BEATS];

    // The core logic enters reset up to four edges after rst_core_n falls.
    fbc_dec_tb_pix_sink #(.LAYER(layer), .RESET_EDGES(4)) u_sink (
      .clk          (clk_core),
      .rst_n        (rst_core_n),
      .cycle        (cycle),
      .valid        (pix_valid[layer]),
      .ready        (pix_ready[layer]),
      .data         (pix_data[128 * layer +: 128]),
      .last         (pix_last[layer]),
      .eof          (pix_eof[layer]),
      .expected     (link_expected[layer]),
      .index        (link_index[layer]),
      .total        (link_total[layer]),
      .restarts     (link_restarts[layer]),
      .mode         (link_mode[layer]),
      .percent      (link_percent[layer]),
      .stall_at     (link_stall_at[layer]),
      .stall_length (link_stall_length[layer]),
      .errors       (link_errors[layer]),
      .superblocks  (link_superblocks[layer]),
      .cycle_sb7    (link_cycle_sb7[layer]),
      .cycle_final  (link_cycle_final[layer])
    );
  end

  // Writeback source, reset with the core
  logic [127:0] wb_in [LINK_BEATS];
  logic [127:0] wb_beat;
  int wb_index;
  int wb_total;
  int wb_errors;
  int wb_cycle_sb7;
  int wb_cycle_final;

  assign wb_beat = wb_in[wb_index % LINK_BEATS];

  tapir_fbc_tb_wb_source u_wb (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .cycle       (cycle),
    .wb_valid    (wb_valid),
    .wb_ready    (wb_ready),
    .wb_data     (wb_data),
    .wb_last     (wb_last),
    .beat        (wb_beat),
    .index       (wb_index),
    .total       (wb_total),
    .errors      (wb_errors),
    .cycle_sb7   (wb_cycle_sb7),
    .cycle_final (wb_cycle_final)
  );

  // Register master, reset with the register domain
  tapir_fbc_tb_reg_master u_reg (
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .rst_core_n (rst_core_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq)
  );

  // Case data
  logic [63:0] case_word [128];
  logic [39:0] case_hdr [LAYERS];
  logic [39:0] case_pay [LAYERS];
  int          case_count [LAYERS];
  logic [39:0] case_wb_hdr;
  logic [39:0] case_wb_pay;
  int          case_wb_count;

  // Surfaces as started
  logic [39:0] run_hdr [LAYERS];
  logic [39:0] run_pay [LAYERS];
  int          run_count [LAYERS];
  logic [39:0] run_wb_hdr;
  logic [39:0] run_wb_pay;
  int          run_wb_count;

  int errors;
  int group_start;
  real watchdog_ns;

  initial begin
    errors = 0;
    group_start = 0;
    watchdog_ns = 100000.0;
    wb_total = 0;
    case_wb_count = 0;
    run_wb_count = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      link_total[layer] = 0;
      link_restarts[layer] = 0;
      link_mode[layer] = 0;
      link_percent[layer] = 100;
      link_stall_at[layer] = -1;
      link_stall_length[layer] = 0;
      case_count[layer] = 0;
      run_count[layer] = 0;
    end
  end

  // Reporting
  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  function automatic int total_errors();
    int sum = errors + u_axi.errors + u_axi.u_memory.errors + u_reg.errors + wb_errors;
    for (int layer = 0; layer < LAYERS; layer++) sum += link_errors[layer];
    return sum;
  endfunction

  task automatic group(input string name);
    int now = total_errors();
    if (now == group_start) $display("%s: ok", name);
    else $display("%s: %0d errors", name, now - group_start);
    group_start = now;
  endtask

  task automatic finish_run();
    $display("%0d reads (%0d beats, at most %0d in flight), %0d write bursts (%0d beats, %0d responses)",
             u_axi.u_memory.requests, u_axi.u_memory.beats, u_axi.u_memory.max_outstanding, u_axi.bursts,
             u_axi.write_beats, u_axi.responses);
    $display("%0d register accesses, the longest %0d clk_reg cycles", u_reg.accesses, u_reg.max_cycles);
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

  // Loading a case
  function automatic string case_file(input string name, input string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  task automatic read_hex_128(input string path, input int start);
    int handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(handle);
    $readmemh(path, expected_pix, start);
  endtask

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

    for (int layer = 0; layer < LAYERS; layer++) begin
      case_hdr[layer] = case_word[3 * layer][39:0];
      case_pay[layer] = case_word[3 * layer + 1][39:0];
      case_count[layer] = int'(case_word[3 * layer + 2]);
      if (case_count[layer] * 64 > LINK_BEATS) fail($sformatf("layer %0d of %s is too long", layer, name));
    end
    case_wb_hdr = case_word[24][39:0];
    case_wb_pay = case_word[25][39:0];
    case_wb_count = int'(case_word[26]);
    error_count = int'(case_word[27]);
    if (error_count > 64) fail("more than 64 error beats");
    for (int i = 0; i < 64; i++) error_list[i] = i < error_count ? case_word[28 + i][39:0] : '0;
    u_axi.u_memory.set_errors(error_count, error_list);
    u_axi.u_memory.load(case_file(name, "mem.hex"));

    for (int layer = 0; layer < LAYERS; layer++) begin
      if (case_count[layer] > 0)
        read_hex_128(case_file(name, $sformatf("pix_%0d.hex", layer)), layer * LINK_BEATS);
    end
    if (case_wb_count > 0) begin
      handle = $fopen(case_file(name, "wb_in.hex"), "r");
      if (handle == 0) begin
        fail($sformatf("cannot open %s", case_file(name, "wb_in.hex")));
      end else begin
        $fclose(handle);
        $readmemh(case_file(name, "wb_in.hex"), wb_in);
      end
      u_axi.load_expected(case_file(name, "wb_mem.hex"), case_file(name, "wb_strb.hex"));
    end
    $display("case %s: layers %0d %0d %0d %0d %0d %0d %0d %0d superblocks, writeback %0d, %0d error beats",
             name, case_count[0], case_count[1], case_count[2], case_count[3], case_count[4],
             case_count[5], case_count[6], case_count[7], case_wb_count, error_count);
  endtask

  // Resets
  task automatic power_up(input real length_ns);
    rst_core_n = 0;
    rst_reg_n = 0;
    #(length_ns);
    rst_reg_n = 1;
    rst_core_n = 1;
    repeat (8) @(posedge clk_core);
  endtask

  // Register access
  function automatic logic [11:0] layer_addr(input int layer, input int r);
    return 12'(256 + 64 * layer + 4 * r);
  endfunction

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    u_reg.write(addr, data);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    u_reg.read(addr, data);
    if (data !== want) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, want));
  endtask

  task automatic expect_irq(input logic level, input string what);
    repeat (4) @(posedge clk_reg);
    if (reg_irq !== level) fail($sformatf("%s: reg_irq is %b", what, reg_irq));
  endtask

  // Layers and writeback
  task automatic setup_layer(input int layer, input logic [39:0] header_base, input logic [39:0] payload_base,
                             input int count);
    write(layer_addr(layer, HDR_LO), header_base[31:0]);
    write(layer_addr(layer, HDR_HI), {24'b0, header_base[39:32]});
    write(layer_addr(layer, PAY_LO), payload_base[31:0]);
    write(layer_addr(layer, PAY_HI), {24'b0, payload_base[39:32]});
    write(layer_addr(layer, COUNT), 32'(count));
    run_hdr[layer] = header_base;
    run_pay[layer] = payload_base;
    run_count[layer] = count;
  endtask

  task automatic start_layer(input int layer);
    u_axi.u_memory.arm(layer, run_hdr[layer], run_pay[layer], run_count[layer]);
    link_total[layer] = 64 * run_count[layer];
    link_restarts[layer]++;
    write(layer_addr(layer, CTRL), 32'h1);
  endtask

  task automatic start_case_layers(input logic [7:0] mask);
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (mask[layer]) setup_layer(layer, case_hdr[layer], case_pay[layer], case_count[layer]);
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (mask[layer]) start_layer(layer);
    end
  endtask

  task automatic setup_wb(input logic [39:0] header_base, input logic [39:0] payload_base, input int count);
    write(WB_HDR_LO, header_base[31:0]);
    write(WB_HDR_HI, {24'b0, header_base[39:32]});
    write(WB_PAY_LO, payload_base[31:0]);
    write(WB_PAY_HI, {24'b0, payload_base[39:32]});
    write(WB_COUNT, 32'(count));
    run_wb_hdr = header_base;
    run_wb_pay = payload_base;
    run_wb_count = count;
  endtask

  task automatic start_wb();
    u_axi.arm(run_wb_hdr, run_wb_pay, run_wb_count);
    wb_total = 64 * run_wb_count;
    u_wb.restart();
    u_wb.armed = 1;
    write(WB_CTRL, 32'h1);
  endtask

  task automatic start_case_wb();
    setup_wb(case_wb_hdr, case_wb_pay, case_wb_count);
    start_wb();
  endtask

  // Waiting
  function automatic bit links_done(input logic [7:0] mask);
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (mask[layer] && link_index[layer] < link_total[layer]) return 0;
    end
    return 1;
  endfunction

  function automatic bit wb_done();
    return wb_index >= wb_total && u_axi.written_bytes >= u_axi.expected_bytes && u_axi.pending_responses() == 0;
  endfunction

  task automatic wait_links(input logic [7:0] mask, input int limit);
    int waited = 0;
    while (!links_done(mask)) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        for (int layer = 0; layer < LAYERS; layer++) begin
          if (mask[layer] && link_index[layer] < link_total[layer])
            fail($sformatf("layer %0d sent %0d of %0d beats in %0d cycles", layer, link_index[layer],
                           link_total[layer], limit));
        end
        return;
      end
    end
  endtask

  task automatic wait_wb(input int limit);
    int waited = 0;
    while (!wb_done()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("writeback took %0d of %0d beats and wrote %0d of %0d bytes in %0d cycles", wb_index,
                       wb_total, u_axi.written_bytes, u_axi.expected_bytes, limit));
        return;
      end
    end
  endtask

  // End-of-surface checks
  task automatic check_layer(input int layer, input logic [2:0] must, input logic [2:0] may);
    logic [31:0] status;
    u_reg.read(layer_addr(layer, STATUS), status);
    if (status[1:0] !== 2'b10) fail($sformatf("layer %0d STATUS %h after its surface, expected DONE", layer, status));
    if ((status[4:2] & ~may) != 0 || (must & ~status[4:2]) != 0)
      fail($sformatf("layer %0d STATUS %h, error bits %b expected (%b allowed)", layer, status, must, may));
    if (status[31:5] != 0) fail($sformatf("layer %0d STATUS %h has unlisted bits", layer, status));
    expect_read(layer_addr(layer, SENT), 32'(run_count[layer]), $sformatf("layer %0d SENT", layer));
  endtask

  task automatic check_layer_flags(input int layer);
    logic [2:0] must;
    logic [2:0] may;
    u_axi.u_memory.expected_flags(layer, must, may);
    check_layer(layer, must, may);
  endtask

  task automatic check_wb(input logic [31:0] error_bits);
    expect_read(WB_STATUS, DONE | error_bits, "WB_STATUS after the surface");
    expect_read(WB_DONE_COUNT, 32'(run_wb_count), "WB_DONE_COUNT");
    expect_read(WB_BEATS, 32'(u_axi.payload_beats_total()), "WB_BEATS");
    if (u_axi.missing_bytes() != 0) fail($sformatf("writeback left %0d bytes unwritten", u_axi.missing_bytes()));
  endtask

  function automatic real rate(input int first, input int final_cycle, input int superblocks);
    if (superblocks <= 8) return 0.0;
    return real'(final_cycle - first) / real'(superblocks - 8);
  endfunction


  // Throughput workload
  task automatic run_workload();
    real worst;
    real layer_rate;
    real wb_rate;
    watchdog_ns = 40000.0;
    power_up(40.0);
    load_case("workload");
    write(IRQ_ENABLE, 32'h3ffff);
    start_case_layers(8'hff);
    start_case_wb();
    wait_links(8'hff, 20000);
    wait_wb(20000);
    group("workload: pixels of eight layers and the writeback image");

    worst = 0.0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      layer_rate = rate(link_cycle_sb7[layer], link_cycle_final[layer], link_superblocks[layer]);
      $display("layer %0d: %0.2f cycles per superblock from superblock 8 to %0d", layer, layer_rate,
               link_superblocks[layer] - 1);
      if (link_superblocks[layer] != case_count[layer]) fail($sformatf("layer %0d rate not measured", layer));
      if (layer_rate > worst) worst = layer_rate;
    end
    wb_rate = rate(wb_cycle_sb7, wb_cycle_final, wb_index / 64);
    $display("FIGURE sb_cycles %0.2f", worst);
    $display("FIGURE wb_sb_cycles %0.2f", wb_rate);
    if (worst > 64.0) fail($sformatf("decode rate %0.2f cycles per superblock, limit 64", worst));
    if (wb_rate > 64.0 || wb_index / 64 != case_wb_count)
      fail($sformatf("writeback rate %0.2f cycles per superblock, limit 64", wb_rate));
    group("workload: rates");

    for (int layer = 0; layer < LAYERS; layer++) check_layer(layer, 3'b000, 3'b000);
    check_wb(0);
    expect_read(LAYER_BUSY, 32'h0, "LAYER_BUSY after the workload");
    expect_read(IRQ_STATUS, 32'h100ff, "IRQ_STATUS after the workload");
    expect_irq(1, "every surface done");
    for (int layer = 0; layer < LAYERS; layer++) write(layer_addr(layer, STATUS), DONE);
    write(WB_STATUS, DONE);
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing DONE");
    expect_irq(0, "DONE bits cleared");
    group("workload: status, counts and interrupt");
  endtask

  // Raw content on one layer
  task automatic run_raw();
    real raw_rate;
    watchdog_ns = 20000.0;
    power_up(40.0);
    load_case("raw");
    start_case_layers(8'h01);
    wait_links(8'h01, 10000);
    group("raw: pixels");

    raw_rate = rate(link_cycle_sb7[0], link_cycle_final[0], link_superblocks[0]);
    $display("FIGURE raw_sb_cycles %0.2f", raw_rate);
    if (raw_rate > 112.0 || link_superblocks[0] != case_count[0])
      fail($sformatf("raw rate %0.2f cycles per superblock, the specification allows 112", raw_rate));
    check_layer(0, 3'b000, 3'b000);
    group("raw: rate and status");
  endtask

  // Format errors and error responses
  int irq_cycles;
  initial irq_cycles = 0;
  always @(posedge clk_reg) if (reg_irq) irq_cycles <= irq_cycles + 1;

  task automatic run_errors();
    logic [2:0] must [3];
    logic [2:0] may [3];
    logic [31:0] want;
    logic [31:0] known;
    watchdog_ns = 50000.0;
    power_up(40.0);
    load_case("errors");
    write(IRQ_ENABLE, 32'h00700);
    start_case_layers(8'h07);
    wait_links(8'h07, 12000);
    group("errors: pixels of layers 0 to 2");

    for (int layer = 0; layer < 3; layer++) begin
      u_axi.u_memory.expected_flags(layer, must[layer], may[layer]);
      $display("layer %0d: error bits {PAY, HDR, FMT} %b expected", layer, must[layer]);
      check_layer(layer, must[layer], may[layer]);
    end
    want = 32'h7;
    known = 32'hffffffff;
    for (int layer = 0; layer < 3; layer++) begin
      if (must[layer] != 0) want[8 + layer] = 1;
      if (must[layer] != may[layer]) known[8 + layer] = 0;
    end
    begin
      logic [31:0] status;
      u_reg.read(IRQ_STATUS, status);
      if ((status & known) != want) fail($sformatf("IRQ_STATUS %h, expected %h", status, want));
    end
    if (irq_cycles == 0) fail("reg_irq never rose for layer 0's errors");
    expect_irq(1, "layer 0 error bit enabled");

    write(layer_addr(0, STATUS), 32'h0);
    check_layer(0, must[0], may[0]);
    write(layer_addr(0, STATUS), ERROR_BITS);
    expect_read(layer_addr(0, STATUS), DONE, "layer 0 STATUS after clearing its error bits");
    expect_read(IRQ_STATUS, 32'h7, "IRQ_STATUS after clearing layer 0's error bits");
    expect_irq(0, "layer 0 error bits cleared");
    group("errors: sticky bits, interrupt and SENT");

    // One-beat records only, on every layer at once: their headers land on every buffer
    // address in both laps and are read well after they were written. Each link stalls early
    // until its buffer is full, so that headers of the second lap are written while the first
    // lap is still unread.
    load_case("edges");
    for (int layer = 0; layer < LAYERS; layer++) begin
      read_hex_128(case_file("edges", "pix_7.hex"), layer * LINK_BEATS);
      setup_layer(layer, case_hdr[7], case_pay[7], case_count[7]);
      link_stall_at[layer] = 2 * 64 + 5 + layer;
      link_stall_length[layer] = 3000;
    end
    for (int layer = 0; layer < LAYERS; layer++) start_layer(layer);
    wait_links(8'hff, 24000);
    for (int layer = 0; layer < LAYERS; layer++) check_layer_flags(layer);
    group("errors: 256 superblocks with bad length codes on every layer");
  endtask

  // Payloads across 4 KB boundaries
  task automatic run_cross4k();
    watchdog_ns = 60000.0;
    power_up(40.0);
    load_case("cross4k");

    // Bits 39:32 of both bases in use
    setup_layer(0, case_hdr[0] | 40'h5a00000000, case_pay[0] | 40'h5b00000000, case_count[0]);
    start_layer(0);
    wait_links(8'h01, 6000);
    check_layer(0, 3'b000, 3'b000);
    group("cross4k: split reads and pixels, bases above 4 GB");

    // Every layer at once: an odd count, a header table across a 4 KB boundary, error
    // responses on three header words and on payload beats on both sides of 4 KB boundaries.
    // Layer 7 decodes layer 0's surface. Links stall at random or for long stretches, and the
    // read returns are shuffled with gaps.
    load_case("edges");
    read_hex_128(case_file("edges", "pix_0.hex"), 7 * LINK_BEATS);
    for (int layer = 0; layer < LAYERS; layer++) begin
      int source = layer < 7 ? layer : 0;
      setup_layer(layer, case_hdr[source], case_pay[source], case_count[source]);
    end
    link_mode = '{1, 0, 1, 2, 1, 0, 1, 2};
    link_percent = '{40, 100, 70, 100, 55, 100, 85, 100};
    link_stall_at[1] = 16 * 64 + 10;
    link_stall_length[1] = 1500;
    link_stall_at[5] = 7 * 64 + 33;
    link_stall_length[5] = 900;
    u_axi.u_memory.return_mode = 1;
    u_axi.u_memory.bubble_percent = 15;
    for (int layer = 0; layer < LAYERS; layer++) start_layer(layer);
    wait_links(8'hff, 20000);
    for (int layer = 0; layer < LAYERS; layer++) check_layer_flags(layer);
    group("cross4k: odd counts, header tables across 4 KB, errors in split reads on every layer");
  endtask

  // Stalls on every channel
  task automatic run_stalls();
    logic [31:0] data;
    int waited;
    watchdog_ns = 60000.0;
    power_up(40.0);
    load_case("reset");

    u_axi.u_memory.ready_mode = 4;
    u_axi.u_memory.ready_percent = 70;
    u_axi.u_memory.gap_period = 700;
    u_axi.u_memory.gap_length = 150;
    u_axi.u_memory.return_mode = 1;
    u_axi.u_memory.bubble_percent = 20;
    u_axi.aw_mode = 1;
    u_axi.w_mode = 2;
    u_axi.ready_percent = 50;
    u_axi.b_random = 40;
    u_wb.mode = 1;
    u_wb.percent = 70;
    link_mode = '{1, 1, 2, 1, 0, 1, 0, 1};
    link_percent = '{50, 90, 100, 80, 100, 30, 100, 60};
    link_stall_at[3] = 2 * 64 + 29;
    link_stall_length[3] = 900;
    link_stall_at[4] = 5 * 64 + 63;
    link_stall_length[4] = 300;
    start_case_layers(8'hff);
    start_case_wb();

    // SENT while layer 3 holds beat 29 of superblock 2
    waited = 0;
    while (link_index[3] < 2 * 64 + 29 && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (60) @(posedge clk_core);
    expect_read(layer_addr(3, SENT), 32'd2, "layer 3 SENT while beat 29 of superblock 2 waits");
    u_reg.read(LAYER_BUSY, data);
    if (!data[3]) fail($sformatf("LAYER_BUSY %h while layer 3 is stalled", data));
    u_reg.read(layer_addr(3, STATUS), data);
    if (data[1:0] != 2'b01) fail($sformatf("layer 3 STATUS %h while it is stalled", data));

    wait_links(8'hff, 40000);
    wait_wb(40000);
    group("stalls: pixels, reads and writes under random and long stalls");

    if (g_link[3].u_sink.waits == 0 || g_link[4].u_sink.waits == 0)
      fail("pix_valid never stayed high through a stall");
    for (int layer = 0; layer < LAYERS; layer++) check_layer(layer, 3'b000, 3'b000);
    check_wb(0);
    group("stalls: status and SENT");

    // One layer alone, every channel ready, an odd count
    u_axi.u_memory.ready_mode = 0;
    u_axi.u_memory.return_mode = 0;
    link_mode = '{0, 0, 0, 0, 0, 0, 0, 0};
    setup_layer(6, case_hdr[6], case_pay[6], case_count[6] - 1);
    start_layer(6);
    wait_links(8'h40, 4000);
    check_layer(6, 3'b000, 3'b000);

    // One layer alone, AR ready every other cycle, returns shuffled
    u_axi.u_memory.ready_mode = 2;
    u_axi.u_memory.return_mode = 1;
    u_axi.u_memory.bubble_percent = 0;
    start_layer(2);
    wait_links(8'h04, 4000);
    check_layer(2, 3'b000, 3'b000);
    group("stalls: single layer restarted, back-to-back and alternating grants");

    // ARREADY rises only after the interconnect has seen ARVALID, which AXI allows
    u_axi.u_memory.ready_mode = 5;
    u_axi.u_memory.return_mode = 0;
    start_layer(5);
    start_layer(6);
    wait_links(8'h60, 6000);
    check_layer(5, 3'b000, 3'b000);
    check_layer(6, 3'b000, 3'b000);
    group("stalls: read address ready waits for valid");
  endtask

  // Writeback under stalls and errors
  task automatic run_wb_stall();
    watchdog_ns = 40000.0;
    power_up(40.0);
    load_case("wb_stall");
    write(IRQ_ENABLE, 32'h20000);
    u_wb.mode = 1;
    u_wb.percent = 60;
    u_wb.bad_last[0] = 10;
    u_wb.bad_last[1] = 3 * 64 + 63;
    u_axi.aw_mode = 2;
    u_axi.w_mode = 1;
    u_axi.ready_percent = 40;
    u_axi.b_random = 60;
    u_axi.b_error[0] = 2;
    u_axi.b_error[1] = 7;
    setup_wb(case_wb_hdr | 40'h3c00000000, case_wb_pay | 40'h3d00000000, case_wb_count);
    start_wb();
    begin
      logic [31:0] status;
      u_reg.read(WB_STATUS, status);
      if (status[1:0] !== 2'b01) fail($sformatf("WB_STATUS %h while running", status));
    end
    wait_wb(30000);
    group("wb_stall: writeback image under stalls");

    check_wb(RESP_ERR | FRAME_ERR);
    expect_read(IRQ_STATUS, 32'h30000, "IRQ_STATUS after writeback errors");
    expect_irq(1, "writeback error bit enabled");
    write(WB_STATUS, RESP_ERR | FRAME_ERR);
    expect_read(WB_STATUS, DONE, "WB_STATUS after clearing its error bits");
    expect_read(IRQ_STATUS, 32'h10000, "IRQ_STATUS after clearing writeback errors");
    expect_irq(0, "writeback error bits cleared");
    group("wb_stall: RESP_ERR, FRAME_ERR, counts and interrupt");

    // Restart at full rate; DONE waits for the last response
    u_wb.mode = 0;
    u_wb.bad_last[0] = -1;
    u_wb.bad_last[1] = -1;
    u_axi.aw_mode = 0;
    u_axi.w_mode = 0;
    u_axi.b_error[0] = -1;
    u_axi.b_error[1] = -1;
    u_axi.b_random = 0;
    u_axi.b_latency = 250;
    start_wb();
    while (u_axi.written_bytes < u_axi.expected_bytes) @(posedge clk_core);
    expect_read(WB_STATUS, BUSY, "WB_STATUS before the last write response");
    wait_wb(3000);
    check_wb(0);
    group("wb_stall: restart, and DONE after the last response");

    // AWREADY and WREADY rise only after the interconnect has seen the valid, which AXI allows
    u_axi.aw_mode = 3;
    u_axi.w_mode = 3;
    u_axi.b_latency = 12;
    start_wb();
    wait_wb(8000);
    check_wb(0);
    group("wb_stall: write address and data ready wait for valid");
  endtask

  // Core reset alone
  task automatic run_reset_core();
    logic [31:0] data;
    logic completed;
    real release_time;
    int waited;
    watchdog_ns = 60000.0;
    power_up(40.0);
    load_case("reset");
    start_case_layers(8'hff);
    start_case_wb();

    // Mid-superblock on layer 0 and on the writeback link
    waited = 0;
    while (!(link_index[0] >= 5 * 64 + 29 && link_index[0] % 64 == 29 && wb_index % 64 != 0) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    $display("core reset at layer 0 beat %0d, writeback beat %0d", link_index[0], wb_index);
    release_time = 1.0e9;
    #0.31;
    rst_core_n = 0;
    fork
      begin
        #9.7;
        u_reg.request(1, layer_addr(2, HDR_LO), 32'h00012340, data, completed);
        if (!completed) fail("write during the core reset cut short");
        if (u_reg.ack_time < release_time) fail("write acknowledged while the core was in reset");
      end
      begin
        #40.2;
        rst_core_n = 1;
        release_time = $realtime;
      end
    join
    expect_read(layer_addr(2, HDR_LO), 32'h00012340, "write issued during the core reset");
    expect_read(ID, ID_VALUE, "ID after the core reset");
    expect_read(layer_addr(0, HDR_LO), 32'h0, "layer 0 HDR_LO after the core reset");
    expect_read(layer_addr(0, STATUS), 32'h0, "layer 0 STATUS after the core reset");
    expect_read(LAYER_BUSY, 32'h0, "LAYER_BUSY after the core reset");
    expect_read(WB_STATUS, 32'h0, "WB_STATUS after the core reset");
    expect_read(WB_COUNT, 32'h0, "WB_COUNT after the core reset");
    if (wb_index != 0 || link_index[0] != 0) fail("a link moved after the core reset");
    group("reset_core: reset in mid-superblock, register write waiting through it");

    start_case_layers(8'hff);
    start_case_wb();
    wait_links(8'hff, 20000);
    wait_wb(20000);
    for (int layer = 0; layer < LAYERS; layer++) check_layer(layer, 3'b000, 3'b000);
    check_wb(0);
    group("reset_core: surfaces restarted after the reset");

    // Core reset of the minimum length, swept over a read of ID
    for (int step = 0; step < 24; step++) begin
      fork
        u_reg.request(0, ID, 0, data, completed);
        begin
          @(posedge reg_req);
          repeat (2 * step) @(posedge clk_core);
          #0.17;
          rst_core_n = 0;
          #32.0;
          rst_core_n = 1;
        end
      join
      if (!completed || data !== ID_VALUE)
        fail($sformatf("read of ID with a core reset %0d cycles in returned %h", 2 * step, data));
    end
    expect_read(ID, ID_VALUE, "ID after the sweep");
    group("reset_core: core reset swept over a register read");
  endtask

  // Register reset alone
  task automatic run_reset_reg();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value [4];
    logic completed;
    logic [11:0] targets [4];
    logic [31:0] masks [4];
    watchdog_ns = 60000.0;
    power_up(40.0);
    load_case("reset");
    targets[0] = layer_addr(7, HDR_LO);
    targets[1] = layer_addr(7, PAY_LO);
    targets[2] = layer_addr(7, COUNT);
    targets[3] = layer_addr(7, HDR_HI);
    masks[0] = 32'hffffffe0;
    masks[1] = 32'hffffffe0;
    masks[2] = 32'h000fffff;
    masks[3] = 32'h000000ff;
    for (int i = 0; i < 4; i++) old_value[i] = 32'h0;

    // Layer 7 is done at once, so reg_irq stays high
    write(IRQ_ENABLE, 32'h00080);
    write(layer_addr(7, CTRL), 32'h1);
    for (int layer = 0; layer < 7; layer++) link_percent[layer] = 35;
    link_mode = '{1, 1, 1, 1, 1, 1, 1, 0};
    u_wb.mode = 1;
    u_wb.percent = 35;
    start_case_layers(8'h7f);
    start_case_wb();
    expect_irq(1, "layer 7 DONE enabled");

    for (int step = 0; step < 16; step++) begin
      int target = step % 4;
      value = (32'h5a5a5a5a ^ 32'(step * 32'h01010101 * 7)) & masks[target];
      fork
        u_reg.request(1, targets[target], value, data, completed);
        begin
          @(posedge reg_req);
          repeat (step) @(posedge clk_reg);
          #(0.7 + 0.6 * (step % 5));
          rst_reg_n = 0;
          #32.0;
          rst_reg_n = 1;
        end
      join
      u_reg.read(targets[target], data);
      if (completed && data !== value)
        fail($sformatf("write of %h to %h acknowledged before the reset, reads %h", value, targets[target], data));
      if (data !== value && data !== old_value[target])
        fail($sformatf("write of %h to %h cut %0d cycles in reads %h, old value %h", value, targets[target],
                       step, data, old_value[target]));
      old_value[target] = data;
      if (reg_irq !== 1) fail($sformatf("reg_irq low after the register reset at step %0d", step));
    end
    group("reset_reg: register reset swept over a write, next access in the first cycle");

    wait_links(8'h7f, 30000);
    wait_wb(30000);
    for (int layer = 0; layer < 7; layer++) check_layer(layer, 3'b000, 3'b000);
    check_wb(0);
    group("reset_reg: the core kept decoding");
  endtask

  // Both resets at their minimum length
  task automatic run_reset_min();
    logic [31:0] data;
    logic [31:0] value;
    logic completed;
    int waited;
    watchdog_ns = 80000.0;
    power_up(32.0);
    load_case("reset");

    // Core alone, in traffic
    for (int layer = 0; layer < 4; layer++) link_mode[layer] = 1;
    link_percent = '{60, 70, 80, 90, 100, 100, 100, 100};
    start_case_layers(8'h0f);
    start_case_wb();
    waited = 0;
    while (link_index[0] < 300 && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    #0.43;
    rst_core_n = 0;
    #32.0;
    rst_core_n = 1;
    expect_read(layer_addr(0, COUNT), 32'h0, "layer 0 COUNT after a minimum core reset");
    expect_read(WB_COUNT, 32'h0, "WB_COUNT after a minimum core reset");
    group("reset_min: core reset alone");

    // Register domain alone, in an access, while layers 4 to 7 decode
    start_case_layers(8'hf0);
    value = 32'h00abcde0;
    fork
      u_reg.request(1, layer_addr(0, HDR_LO), value, data, completed);
      begin
        @(posedge reg_req);
        repeat (3) @(posedge clk_reg);
        #1.9;
        rst_reg_n = 0;
        #32.0;
        rst_reg_n = 1;
      end
    join
    u_reg.read(layer_addr(0, HDR_LO), data);
    if (data !== value && data !== 32'h0) fail($sformatf("write cut by a minimum register reset reads %h", data));
    wait_links(8'hf0, 10000);
    for (int layer = 4; layer < LAYERS; layer++) check_layer(layer, 3'b000, 3'b000);
    group("reset_min: register reset alone, the core kept decoding");

    // Both together, swept over a write, the first in traffic
    start_case_layers(8'h0f);
    for (int step = 0; step < 12; step++) begin
      value = 32'h00001000 * 32'(step + 1);
      fork
        u_reg.request(1, layer_addr(1, PAY_LO), value, data, completed);
        begin
          @(posedge reg_req);
          repeat (step) @(posedge clk_reg);
          #(1.1 + 0.5 * (step % 4));
          rst_reg_n = 0;
          rst_core_n = 0;
          #32.0;
          rst_reg_n = 1;
          rst_core_n = 1;
        end
      join
      u_reg.read(layer_addr(1, PAY_LO), data);
      if (data !== value && data !== 32'h0)
        fail($sformatf("write of %h cut by both resets %0d cycles in reads %h", value, step, data));
    end
    group("reset_min: both resets together, swept over a write");

    // Full function
    for (int layer = 0; layer < LAYERS; layer++) link_mode[layer] = 0;
    start_case_layers(8'hff);
    start_case_wb();
    wait_links(8'hff, 20000);
    wait_wb(20000);
    for (int layer = 0; layer < LAYERS; layer++) check_layer(layer, 3'b000, 3'b000);
    check_wb(0);
    group("reset_min: full function after the resets");
  endtask

  // Register map
  task automatic check_rw(input logic [11:0] addr, input logic [31:0] mask, input string name);
    write(addr, 32'hffffffff);
    expect_read(addr, mask, {name, " after writing ones"});
    write(addr, 32'ha5a5a5a5);
    expect_read(addr, 32'ha5a5a5a5 & mask, {name, " after writing a5a5a5a5"});
    write(addr, 32'h0);
    expect_read(addr, 32'h0, {name, " after writing zero"});
  endtask

  task automatic check_ro(input logic [11:0] addr, input logic [31:0] value, input string name);
    write(addr, 32'hffffffff);
    expect_read(addr, value, {name, " after writing ones"});
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [11:0] unlisted [12];
    watchdog_ns = 80000.0;
    power_up(40.0);
    load_case("reset");

    // Top registers
    expect_read(ID, ID_VALUE, "ID");
    check_ro(ID, ID_VALUE, "ID");
    check_ro(IRQ_STATUS, 32'h0, "IRQ_STATUS");
    check_ro(LAYER_BUSY, 32'h0, "LAYER_BUSY");
    check_ro(WB_DONE_COUNT, 32'h0, "WB_DONE_COUNT");
    check_ro(WB_BEATS, 32'h0, "WB_BEATS");
    check_rw(IRQ_ENABLE, 32'h0003ffff, "IRQ_ENABLE");
    check_rw(WB_HDR_LO, 32'hffffffe0, "WB_HDR_LO");
    check_rw(WB_HDR_HI, 32'h000000ff, "WB_HDR_HI");
    check_rw(WB_PAY_LO, 32'hffffffe0, "WB_PAY_LO");
    check_rw(WB_PAY_HI, 32'h000000ff, "WB_PAY_HI");
    check_rw(WB_COUNT, 32'h000fffff, "WB_COUNT");
    expect_read(WB_STATUS, 32'h0, "WB_STATUS");
    group("regs: top registers");

    // Layer registers
    for (int layer = 0; layer < LAYERS; layer += 7) begin
      check_rw(layer_addr(layer, HDR_LO), 32'hffffffe0, $sformatf("layer %0d HDR_LO", layer));
      check_rw(layer_addr(layer, HDR_HI), 32'h000000ff, $sformatf("layer %0d HDR_HI", layer));
      check_rw(layer_addr(layer, PAY_LO), 32'hffffffe0, $sformatf("layer %0d PAY_LO", layer));
      check_rw(layer_addr(layer, PAY_HI), 32'h000000ff, $sformatf("layer %0d PAY_HI", layer));
      check_rw(layer_addr(layer, COUNT), 32'h000fffff, $sformatf("layer %0d COUNT", layer));
      check_ro(layer_addr(layer, SENT), 32'h0, $sformatf("layer %0d SENT", layer));
      check_ro(layer_addr(layer, STATUS), 32'h0, $sformatf("layer %0d STATUS", layer));
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      write(layer_addr(layer, HDR_LO), 32'h00001000 * 32'(layer + 1));
      write(layer_addr(layer, COUNT), 32'(layer + 1));
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      expect_read(layer_addr(layer, HDR_LO), 32'h00001000 * 32'(layer + 1), $sformatf("layer %0d HDR_LO", layer));
      expect_read(layer_addr(layer, COUNT), 32'(layer + 1), $sformatf("layer %0d COUNT", layer));
    end
    group("regs: layer registers");

    // Unlisted addresses read 0 and ignore writes
    unlisted = '{12'h010, 12'h03c, 12'h064, 12'h0fc, 12'h120, 12'h13c, 12'h2e0, 12'h2fc,
                 12'h300, 12'h304, 12'h7fc, 12'hffc};
    for (int i = 0; i < 12; i++) begin
      write(unlisted[i], 32'hffffffff);
      expect_read(unlisted[i], 32'h0, "unlisted address");
    end
    expect_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writes to unlisted addresses");
    expect_read(WB_COUNT, 32'h0, "WB_COUNT after writes to unlisted addresses");
    expect_read(layer_addr(0, COUNT), 32'h1, "layer 0 COUNT after writes to unlisted addresses");
    expect_read(layer_addr(7, COUNT), 32'h8, "layer 7 COUNT after writes to unlisted addresses");
    group("regs: unlisted addresses");

    // COUNT 0: DONE at once, nothing read or sent
    write(IRQ_ENABLE, 32'h00002);
    setup_layer(1, case_hdr[1], case_pay[1], 0);
    start_layer(1);
    expect_read(layer_addr(1, STATUS), DONE, "layer 1 STATUS after START with COUNT 0");
    expect_read(IRQ_STATUS, 32'h00002, "IRQ_STATUS after START with COUNT 0");
    expect_irq(1, "layer 1 DONE enabled");
    write(layer_addr(1, STATUS), 32'h0);
    expect_read(layer_addr(1, STATUS), DONE, "layer 1 STATUS after writing 0");
    write(layer_addr(1, STATUS), DONE);
    expect_read(layer_addr(1, STATUS), 32'h0, "layer 1 STATUS after clearing DONE");
    expect_irq(0, "layer 1 DONE cleared");
    setup_wb(case_wb_hdr, case_wb_pay, 0);
    start_wb();
    expect_read(WB_STATUS, DONE, "WB_STATUS after START with COUNT 0");
    write(WB_STATUS, DONE);
    expect_read(WB_STATUS, 32'h0, "WB_STATUS after clearing DONE");
    write(IRQ_ENABLE, 32'h0);
    group("regs: COUNT 0, W1C and interrupt");

    // Busy layer and encoder ignore configuration and START
    link_stall_at[0] = 64 + 10;
    link_stall_length[0] = 1500;
    u_wb.mode = 1;
    u_wb.percent = 3;
    start_case_layers(8'h01);
    start_case_wb();
    while (link_index[0] < 64 + 10) @(posedge clk_core);
    expect_read(LAYER_BUSY, 32'h1, "LAYER_BUSY with layer 0 running");
    expect_read(layer_addr(0, STATUS), BUSY, "layer 0 STATUS while running");
    expect_read(layer_addr(0, SENT), 32'h1, "layer 0 SENT while beat 10 of superblock 1 waits");
    write(layer_addr(0, HDR_LO), 32'h00055540);
    write(layer_addr(0, PAY_LO), 32'h00066660);
    write(layer_addr(0, COUNT), 32'h3);
    write(layer_addr(0, CTRL), 32'h1);
    expect_read(layer_addr(0, HDR_LO), case_hdr[0][31:0], "layer 0 HDR_LO written while busy");
    expect_read(layer_addr(0, PAY_LO), case_pay[0][31:0], "layer 0 PAY_LO written while busy");
    expect_read(layer_addr(0, COUNT), 32'(case_count[0]), "layer 0 COUNT written while busy");
    expect_read(layer_addr(0, SENT), 32'h1, "layer 0 SENT after START while busy");
    expect_read(WB_STATUS, BUSY, "WB_STATUS while running");
    write(WB_HDR_LO, 32'h00055540);
    write(WB_PAY_LO, 32'h00066660);
    write(WB_COUNT, 32'h3);
    write(WB_CTRL, 32'h1);
    expect_read(WB_HDR_LO, case_wb_hdr[31:0], "WB_HDR_LO written while busy");
    expect_read(WB_PAY_LO, case_wb_pay[31:0], "WB_PAY_LO written while busy");
    expect_read(WB_COUNT, 32'(case_wb_count), "WB_COUNT written while busy");
    u_wb.mode = 0;
    wait_links(8'h01, 6000);
    wait_wb(6000);
    check_layer(0, 3'b000, 3'b000);
    check_wb(0);
    expect_read(LAYER_BUSY, 32'h0, "LAYER_BUSY at the end");
    group("regs: busy layer and encoder ignore configuration and START");
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    $display("test %s, clk_core %0.4f ns", test, period_ns);
    case (test)
      "workload":   run_workload();
      "raw":        run_raw();
      "errors":     run_errors();
      "cross4k":    run_cross4k();
      "stalls":     run_stalls();
      "wb_stall":   run_wb_stall();
      "reset_core": run_reset_core();
      "reset_reg":  run_reset_reg();
      "reset_min":  run_reset_min();
      "regs":       run_regs();
      default:      fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
