// Tapir-FBC top level: eight layer decoder partitions, the writeback encoder,
// the AXI master with its read arbiter and return distribution, the compositor
// link slices and the register port.
module tapir_fbc (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_reg,
  input  logic          rst_reg_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out,

  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [3:0]    axi_arid,
  output logic [39:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [3:0]    axi_rid,
  input  logic [255:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [3:0]    axi_awid,
  output logic [39:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [255:0]  axi_wdata,
  output logic [31:0]   axi_wstrb,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [3:0]    axi_bid,
  input  logic [1:0]    axi_bresp,

  output logic [7:0]    pix_valid,
  input  logic [7:0]    pix_ready,
  output logic [1023:0] pix_data,
  output logic [7:0]    pix_last,
  output logic [7:0]    pix_eof,
  input  logic          wb_valid,
  output logic          wb_ready,
  input  logic [127:0]  wb_data,
  input  logic          wb_last,

  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_write,
  input  logic [11:2]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,
  output logic          reg_irq
);

  // Resets
  logic [7:0] partition_rst_n;
  logic       north_rst_n;
  logic       east_rst_n;
  logic       south_rst_n;
  logic       reg_rst_n;

  fbc_top_reset u_reset (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .test_mode(test_mode),
    .partition_rst_n(partition_rst_n),
    .north_rst_n(north_rst_n),
    .east_rst_n(east_rst_n),
    .south_rst_n(south_rst_n),
    .reg_rst_n(reg_rst_n)
  );

  // Partition buses
  logic [7:0]        rq_valid;
  logic [7:0]        rq_ready;
  logic [7:0][39:0]  rq_addr;
  logic [7:0][39:5]  rq_line;
  logic [7:0][4:0]   rq_len;
  logic [7:0]        rq_hdr;
  logic [7:0]        rt_valid;
  logic [1:0][255:0] column_data;
  logic [1:0]        column_hdr;
  logic [1:0]        column_last;
  logic [1:0]        column_err;
  logic [7:0]        link_valid;
  logic [7:0]        link_ready;
  logic [7:0][127:0] link_data;
  logic [7:0]        link_last;
  logic [7:0]        link_eof;
  logic [7:0]        cfg_valid;
  logic              cfg_write;
  logic [3:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [7:0][31:0]  cfg_rdata;
  logic [7:0]        cfg_rvalid;
  logic [1:0]        column_cfg_valid;
  logic [1:0][3:0]   column_cfg_select;
  logic [7:0]        chain_valid;
  logic [7:0][3:0]   chain_select;
  logic [7:0]        chain_write;
  logic [7:0][3:0]   chain_addr;
  logic [7:0][31:0]  chain_wdata;
  logic [7:0]        answer_valid;
  logic [7:0]        stage_valid;
  logic [7:0][3:0]   stage_select;
  logic [7:0]        stage_write;
  logic [7:0][3:0]   stage_addr;
  logic [7:0][31:0]  stage_wdata;
  logic [7:0]        stage_rvalid;
  logic [7:0][31:0]  stage_rdata;
  logic [7:0][31:0]  answer_data;
  logic [7:0]        dec_cfg_valid;
  logic [7:0][31:0]  dec_cfg_rdata;
  logic [7:0]        dec_cfg_rvalid;
  logic [7:0]        st_busy;
  logic [7:0]        st_done;
  logic [7:0]        st_err;

  // Requests are 32-byte aligned, so address bits 4:0 are dropped here
  for (genvar layer = 0; layer < 8; layer++) begin : g_line
    assign rq_line[layer] = rq_addr[layer][39:5];
  end

  // Read arbiter and AR slice
  fbc_axi_arbiter u_arbiter (
    .clk(clk_core),
    .rst_n(north_rst_n),
    .scan_en(scan_en),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rq_addr(rq_line),
    .rq_len(rq_len),
    .rq_hdr(rq_hdr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen)
  );

  // Return distribution
  fbc_axi_return u_return (
    .clk(clk_core),
    .rst_n(north_rst_n),
    .scan_en(scan_en),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .rt_valid(rt_valid),
    .column_data(column_data),
    .column_hdr(column_hdr),
    .column_last(column_last),
    .column_err(column_err)
  );

  // Writeback encoder and its AXI channels
  logic         enc_valid;
  logic         enc_ready;
  logic [127:0] enc_data;
  logic         enc_last;
  logic         wb_start;
  logic [39:5]  wb_hdr_base;
  logic [39:5]  wb_pay_base;
  logic [19:0]  wb_sb_count;
  logic         wb_busy;
  logic [19:0]  wb_done_count;
  logic [24:0]  wb_beats;
  logic         ev_done;
  logic         ev_resp_err;
  logic         ev_frame_err;
  logic         aw_valid;
  logic         aw_ready;
  logic [39:0]  aw_addr;
  logic [1:0]   aw_len;
  logic         w_valid;
  logic         w_ready;
  logic [255:0] w_data;
  logic [31:0]  w_strb;
  logic         w_last;
  logic         b_valid;
  logic [1:0]   b_resp;

  fbc_top_wb_slice u_wb_slice (
    .clk(clk_core),
    .rst_n(east_rst_n),
    .scan_en(scan_en),
    .start(wb_start),
    .sb_count(wb_sb_count),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_data(wb_data),
    .wb_last(wb_last),
    .enc_valid(enc_valid),
    .enc_ready(enc_ready),
    .enc_data(enc_data),
    .enc_last(enc_last)
  );

  fbc_wb_encoder u_wb_encoder (
    .clk_core(clk_core),
    .rst_n(east_rst_n),
    .scan_en(scan_en),
    .wb_valid(enc_valid),
    .wb_ready(enc_ready),
    .wb_data(enc_data),
    .wb_last(enc_last),
    .start(wb_start),
    .hdr_base(wb_hdr_base),
    .pay_base(wb_pay_base),
    .sb_count(wb_sb_count),
    .busy(wb_busy),
    .done_count(wb_done_count),
    .beats(wb_beats),
    .ev_done(ev_done),
    .ev_resp_err(ev_resp_err),
    .ev_frame_err(ev_frame_err),
    .aw_valid(aw_valid),
    .aw_ready(aw_ready),
    .aw_addr(aw_addr),
    .aw_len(aw_len),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_data(w_data),
    .w_strb(w_strb),
    .w_last(w_last),
    .b_valid(b_valid),
    .b_resp(b_resp)
  );

  fbc_axi_write u_write (
    .clk(clk_core),
    .rst_n(north_rst_n),
    .scan_en(scan_en),
    .aw_valid(aw_valid),
    .aw_ready(aw_ready),
    .aw_addr(aw_addr),
    .aw_len(aw_len),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_data(w_data),
    .w_strb(w_strb),
    .w_last(w_last),
    .b_valid(b_valid),
    .b_resp(b_resp),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp)
  );

  // Compositor link slices
  for (genvar layer = 0; layer < 8; layer++) begin : g_link
    fbc_top_slice #(
      .WIDTH(130)
    ) u_slice (
      .clk(clk_core),
      .rst_n(east_rst_n),
      .scan_en(scan_en),
      .in_valid(link_valid[layer]),
      .in_ready(link_ready[layer]),
      .in_data({link_eof[layer], link_last[layer], link_data[layer]}),
      .out_valid(pix_valid[layer]),
      .out_ready(pix_ready[layer]),
      .out_data({pix_eof[layer], pix_last[layer], pix_data[128*layer+:128]})
    );
  end

  // Register port
  logic        request;
  logic        request_write;
  logic [11:2] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        interrupt;

  fbc_reg_front u_reg_front (
    .clk_reg(clk_reg),
    .rst_n(reg_rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .request(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .interrupt(interrupt)
  );

  fbc_reg_block u_reg_block (
    .clk(clk_core),
    .rst_n(south_rst_n),
    .scan_en(scan_en),
    .request(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .interrupt(interrupt),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .st_busy(st_busy),
    .st_done(st_done),
    .st_err(st_err),
    .wb_start(wb_start),
    .wb_hdr_base(wb_hdr_base),
    .wb_pay_base(wb_pay_base),
    .wb_sb_count(wb_sb_count),
    .wb_busy(wb_busy),
    .wb_done_count(wb_done_count),
    .wb_beats(wb_beats),
    .ev_done(ev_done),
    .ev_resp_err(ev_resp_err),
    .ev_frame_err(ev_frame_err)
  );

  // cfg_ chains, one a column: the stage of layer L sits at row L div 2, and
  // commands enter each column at its south row
  for (genvar column = 0; column < 2; column++) begin : g_cfg_column
    for (genvar row = 0; row < 4; row++) begin : g_select
      assign column_cfg_select[column][row] = cfg_valid[2 * row + column];
    end
    assign column_cfg_valid[column] = |column_cfg_select[column];
  end

  for (genvar layer = 0; layer < 8; layer++) begin : g_cfg
    localparam int ROW = layer / 2;
    localparam int COLUMN = layer % 2;

    if (ROW == 3) begin : g_south_feed
      assign stage_valid[layer] = column_cfg_valid[COLUMN];
      assign stage_select[layer] = column_cfg_select[COLUMN];
      assign stage_write[layer] = cfg_write;
      assign stage_addr[layer] = cfg_addr;
      assign stage_wdata[layer] = cfg_wdata;
    end else begin : g_chain_feed
      assign stage_valid[layer] = chain_valid[layer + 2];
      assign stage_select[layer] = chain_select[layer + 2];
      assign stage_write[layer] = chain_write[layer + 2];
      assign stage_addr[layer] = chain_addr[layer + 2];
      assign stage_wdata[layer] = chain_wdata[layer + 2];
    end

    if (ROW == 0) begin : g_north_end
      assign stage_rvalid[layer] = 1'b0;
      assign stage_rdata[layer] = 32'd0;
    end else begin : g_chain_answer
      assign stage_rvalid[layer] = answer_valid[layer - 2];
      assign stage_rdata[layer] = answer_data[layer - 2];
    end

    fbc_top_cfg_slice #(
      .ROW(ROW)
    ) u_cfg_slice (
      .clk(clk_core),
      .rst_n(partition_rst_n[layer]),
      .scan_en(scan_en),
      .south_valid(stage_valid[layer]),
      .south_select(stage_select[layer]),
      .south_write(stage_write[layer]),
      .south_addr(stage_addr[layer]),
      .south_wdata(stage_wdata[layer]),
      .north_valid(chain_valid[layer]),
      .north_select(chain_select[layer]),
      .north_write(chain_write[layer]),
      .north_addr(chain_addr[layer]),
      .north_wdata(chain_wdata[layer]),
      .cfg_valid(dec_cfg_valid[layer]),
      .cfg_rvalid(dec_cfg_rvalid[layer]),
      .cfg_rdata(dec_cfg_rdata[layer]),
      .north_rvalid(stage_rvalid[layer]),
      .north_rdata(stage_rdata[layer]),
      .south_rvalid(answer_valid[layer]),
      .south_rdata(answer_data[layer])
    );

    // Every layer of a column answers through its south stage
    assign cfg_rvalid[layer] = answer_valid[6 + COLUMN];
    assign cfg_rdata[layer] = answer_data[6 + COLUMN];
  end

  // Layer decoder partitions, layer L in column L mod 2
  fbc_dec u_dec0 (
    .clk_core(clk_core),
    .rst_n(partition_rst_n[0]),
    .rq_valid(rq_valid[0]),
    .rq_ready(rq_ready[0]),
    .rq_addr(rq_addr[0]),
    .rq_len(rq_len[0]),
    .rq_hdr(rq_hdr[0]),
    .rt_valid(rt_valid[0]),
    .rt_data(column_data[0]),
    .rt_hdr(column_hdr[0]),
    .rt_last(column_last[0]),
    .rt_err(column_err[0]),
    .pix_valid(link_valid[0]),
    .pix_ready(link_ready[0]),
    .pix_data(link_data[0]),
    .pix_last(link_last[0]),
    .pix_eof(link_eof[0]),
    .cfg_valid(dec_cfg_valid[0]),
    .cfg_write(chain_write[0]),
    .cfg_addr(chain_addr[0]),
    .cfg_wdata(chain_wdata[0]),
    .cfg_rdata(dec_cfg_rdata[0]),
    .cfg_rvalid(dec_cfg_rvalid[0]),
    .st_busy(st_busy[0]),
    .st_done(st_done[0]),
    .st_err(st_err[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  fbc_dec u_dec1 (
    .clk_core(clk_core),
    .rst_n(partition_rst_n[1]),
    .rq_valid(rq_valid[1]),
    .rq_ready(rq_ready[1]),
    .rq_addr(rq_addr[1]),
    .rq_len(rq_len[1]),
    .rq_hdr(rq_hdr[1]),
    .rt_valid(rt_valid[1]),
    .rt_data(column_data[1]),
    .rt_hdr(column_hdr[1]),
    .rt_last(column_last[1]),
    .rt_err(column_err[1]),
    .pix_valid(link_valid[1]),
    .pix_ready(link_ready[1]),
    .pix_data(link_data[1]),
    .pix_last(link_last[1]),
    .pix_eof(link_eof[1]),
    .cfg_valid(dec_cfg_valid[1]),
    .cfg_write(chain_write[1]),
    .cfg_addr(chain_addr[1]),
    .cfg_wdata(chain_wdata[1]),
    .cfg_rdata(dec_cfg_rdata[1]),
    .cfg_rvalid(dec_cfg_rvalid[1]),
    .st_busy(st_busy[1]),
    .st_done(st_done[1]),
    .st_err(st_err[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  fbc_dec u_dec2 (
    .clk_core(clk_core),
    .rst_n(partition_rst_n[2]),
    .rq_valid(rq_valid[2]),
    .rq_ready(rq_ready[2]),
    .rq_addr(rq_addr[2]),
    .rq_len(rq_len[2]),
    .rq_hdr(rq_hdr[2]),
    .rt_valid(rt_valid[2]),
    .rt_data(column_data[0]),
    .rt_hdr(column_hdr[0]),
    .rt_last(column_last[0]),
    .rt_err(column_err[0]),
    .pix_valid(link_valid[2]),
    .pix_ready(link_ready[2]),
    .pix_data(link_data[2]),
    .pix_last(link_last[2]),
    .pix_eof(link_eof[2]),
    .cfg_valid(dec_cfg_valid[2]),
    .cfg_write(chain_write[2]),
    .cfg_addr(chain_addr[2]),
    .cfg_wdata(chain_wdata[2]),
    .cfg_rdata(dec_cfg_rdata[2]),
    .cfg_rvalid(dec_cfg_rvalid[2]),
    .st_busy(st_busy[2]),
    .st_done(st_done[2]),
    .st_err(st_err[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  fbc_dec u_dec3 (
    .clk_core(clk_core),
    .rst_n(partition_rst_n[3]),
    .rq_valid(rq_valid[3]),
    .rq_ready(rq_ready[3]),
    .rq_addr(rq_addr[3]),
    .rq_len(rq_len[3]),
    .rq_hdr(rq_hdr[3]),
    .rt_valid(rt_valid[3]),
    .rt_data(column_data[1]),
    .rt_hdr(column_hdr[1]),
    .rt_last(column_last[1]),
    .rt_err(column_err[1]),
    .pix_valid(link_valid[3]),
    .pix_ready(link_ready[3]),
    .pix_data(link_data[3]),
    .pix_last(link_last[3]),
    .pix_eof(link_eof[3]),
    .cfg_valid(dec_cfg_valid[3]),
    .cfg_write(chain_write[3]),
    .cfg_addr(chain_addr[3]),
    .cfg_wdata(chain_wdata[3]),
    .cfg_rdata(dec_cfg_rdata[3]),
    .cfg_rvalid(dec_cfg_rvalid[3]),
    .st_busy(st_busy[3]),
    .st_done(st_done[3]),
    .st_err(st_err[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  fbc_dec u_dec4 (
    .clk_core(clk_core),
    .rst_n(partition_rst_n[4]),
    .rq_valid(rq_valid[4]),
    .rq_ready(rq_ready[4]),
    .rq_addr(rq_addr[4]),
    .rq_len(rq_len[4]),
    .rq_hdr(rq_hdr[4]),
    .rt_valid(rt_valid[4]),
    .rt_data(column_data[0]),
    .rt_hdr(column_hdr[0]),
    .rt_last(column_last[0]),
    .rt_err(column_err[0]),
    .pix_valid(link_valid[4]),
    .pix_ready(link_ready[4]),
    .pix_data(link_data[4]),
    .pix_last(link_last[4]),
    .pix_eof(link_eof[4]),
    .cfg_valid(dec_cfg_valid[4]),
    .cfg_write(chain_write[4]),
    .cfg_addr(chain_addr[4]),
    .cfg_wdata(chain_wdata[4]),
    .cfg_rdata(dec_cfg_rdata[4]),
    .cfg_rvalid(dec_cfg_rvalid[4]),
    .st_busy(st_busy[4]),
    .st_done(st_done[4]),
    .st_err(st_err[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  fbc_dec u_dec5 (
    .clk_core(clk_core),
    .rst_n(partition_rst_n[5]),
    .rq_valid(rq_valid[5]),
    .rq_ready(rq_ready[5]),
    .rq_addr(rq_addr[5]),
    .rq_len(rq_len[5]),
    .rq_hdr(rq_hdr[5]),
    .rt_valid(rt_valid[5]),
    .rt_data(column_data[1]),
    .rt_hdr(column_hdr[1]),
    .rt_last(column_last[1]),
    .rt_err(column_err[1]),
    .pix_valid(link_valid[5]),
    .pix_ready(link_ready[5]),
    .pix_data(link_data[5]),
    .pix_last(link_last[5]),
    .pix_eof(link_eof[5]),
    .cfg_valid(dec_cfg_valid[5]),
    .cfg_write(chain_write[5]),
    .cfg_addr(chain_addr[5]),
    .cfg_wdata(chain_wdata[5]),
    .cfg_rdata(dec_cfg_rdata[5]),
    .cfg_rvalid(dec_cfg_rvalid[5]),
    .st_busy(st_busy[5]),
    .st_done(st_done[5]),
    .st_err(st_err[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  fbc_dec u_dec6 (
    .clk_core(clk_core),
    .rst_n(partition_rst_n[6]),
    .rq_valid(rq_valid[6]),
    .rq_ready(rq_ready[6]),
    .rq_addr(rq_addr[6]),
    .rq_len(rq_len[6]),
    .rq_hdr(rq_hdr[6]),
    .rt_valid(rt_valid[6]),
    .rt_data(column_data[0]),
    .rt_hdr(column_hdr[0]),
    .rt_last(column_last[0]),
    .rt_err(column_err[0]),
    .pix_valid(link_valid[6]),
    .pix_ready(link_ready[6]),
    .pix_data(link_data[6]),
    .pix_last(link_last[6]),
    .pix_eof(link_eof[6]),
    .cfg_valid(dec_cfg_valid[6]),
    .cfg_write(chain_write[6]),
    .cfg_addr(chain_addr[6]),
    .cfg_wdata(chain_wdata[6]),
    .cfg_rdata(dec_cfg_rdata[6]),
    .cfg_rvalid(dec_cfg_rvalid[6]),
    .st_busy(st_busy[6]),
    .st_done(st_done[6]),
    .st_err(st_err[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  fbc_dec u_dec7 (
    .clk_core(clk_core),
    .rst_n(partition_rst_n[7]),
    .rq_valid(rq_valid[7]),
    .rq_ready(rq_ready[7]),
    .rq_addr(rq_addr[7]),
    .rq_len(rq_len[7]),
    .rq_hdr(rq_hdr[7]),
    .rt_valid(rt_valid[7]),
    .rt_data(column_data[1]),
    .rt_hdr(column_hdr[1]),
    .rt_last(column_last[1]),
    .rt_err(column_err[1]),
    .pix_valid(link_valid[7]),
    .pix_ready(link_ready[7]),
    .pix_data(link_data[7]),
    .pix_last(link_last[7]),
    .pix_eof(link_eof[7]),
    .cfg_valid(dec_cfg_valid[7]),
    .cfg_write(chain_write[7]),
    .cfg_addr(chain_addr[7]),
    .cfg_wdata(chain_wdata[7]),
    .cfg_rdata(dec_cfg_rdata[7]),
    .cfg_rvalid(dec_cfg_rvalid[7]),
    .st_busy(st_busy[7]),
    .st_done(st_done[7]),
    .st_err(st_err[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  // The top's own four chains are stitched by the flow
  assign scan_out[35:32] = 4'd0;

endmodule
