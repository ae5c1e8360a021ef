// Layer decoder partition
module fbc_dec #(
  parameter int HDR_SLOTS = 6
) (
  input  logic         clk_core,
  input  logic         rst_n,
  output logic         rq_valid,
  input  logic         rq_ready,
  output logic [39:0]  rq_addr,
  output logic [4:0]   rq_len,
  output logic         rq_hdr,
  input  logic         rt_valid,
  input  logic [255:0] rt_data,
  input  logic         rt_hdr,
  input  logic         rt_last,
  input  logic         rt_err,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [127:0] pix_data,
  output logic         pix_last,
  output logic         pix_eof,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_rvalid,
  output logic         st_busy,
  output logic         st_done,
  output logic         st_err,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // The chains are stitched by the flow after placement
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Registered reset
  logic        reset_n;

  // Layer registers
  logic        start;
  logic [34:0] header_base;
  logic [34:0] payload_base;
  logic [19:0] count;
  logic        superblock_sent;
  logic        surface_sent;
  logic        header_format_error;
  logic        prefix_format_error;
  logic        header_error;
  logic        payload_error;

  // Header fetch
  logic         header_request_valid;
  logic [34:0]  header_request_addr;
  logic         header_request_taken;
  logic         header_return_valid;
  logic [255:0] header_return_data;
  logic         header_return_err;
  logic         head_valid;
  logic [127:0] head_header;
  logic         head_err;
  logic         head_pop;

  // Payload fetch
  logic         payload_request_valid;
  logic [34:0]  payload_request_addr;
  logic [4:0]   payload_request_len;
  logic         payload_request_taken;
  logic [7:0]   free_addr;
  logic         write_valid;
  logic [7:0]   write_addr;
  logic [255:0] write_data;
  logic         write_done;
  logic         fifo_full;
  logic [7:0]   fifo_addr;

  // Buffer to aligner
  logic [2:0]   queue_space;
  logic         header_free;
  logic         oldest_valid;
  logic [7:0]   oldest_addr;
  logic         beat_valid;
  logic         beat_header;
  logic [255:0] beat_data;
  logic         beat_err;
  logic [7:0]   beat_addr;

  // Aligner to rebuild
  logic         stall;
  logic         field_valid;
  logic [135:0] field_data;
  logic [1:0]   field_component;
  logic         field_raw;
  logic         field_zero;
  logic         field_malformed;
  logic         field_err;
  logic [3:0]   field_planes;
  logic         field_last;
  logic         field_final;

  // Rebuild to link
  logic         row_valid;
  logic [127:0] row_data;
  logic         row_last;
  logic         row_eof;

  // Tied low until the flow stitches the chains
  assign scan_out = 4'd0;

  // The reset reaches every unit from this flop, so that its fanout has a whole cycle
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  assign header_error = header_return_valid && header_return_err;

  fbc_dec_regs u_regs (
    .clk(clk_core),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_rvalid(cfg_rvalid),
    .st_busy(st_busy),
    .st_done(st_done),
    .st_err(st_err),
    .superblock_sent(superblock_sent),
    .surface_sent(surface_sent),
    .format_error(header_format_error || prefix_format_error),
    .header_error(header_error),
    .payload_error(payload_error),
    .start(start),
    .header_base(header_base),
    .payload_base(payload_base),
    .count(count)
  );

  fbc_dec_header #(
    .HDR_SLOTS(HDR_SLOTS)
  ) u_header (
    .clk(clk_core),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .start(start),
    .header_base(header_base),
    .count(count),
    .request_valid(header_request_valid),
    .request_addr(header_request_addr),
    .request_taken(header_request_taken),
    .return_valid(header_return_valid),
    .return_data(header_return_data),
    .return_err(header_return_err),
    .head_valid(head_valid),
    .head_header(head_header),
    .head_err(head_err),
    .head_pop(head_pop)
  );

  fbc_dec_payload u_payload (
    .clk(clk_core),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .start(start),
    .payload_base(payload_base),
    .count(count),
    .head_valid(head_valid),
    .head_header(head_header),
    .head_err(head_err),
    .head_pop(head_pop),
    .free_addr(free_addr),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_done(write_done),
    .request_valid(payload_request_valid),
    .request_addr(payload_request_addr),
    .request_len(payload_request_len),
    .request_taken(payload_request_taken),
    .fifo_full(fifo_full),
    .fifo_addr(fifo_addr),
    .format_error(header_format_error)
  );

  fbc_dec_request u_request (
    .clk(clk_core),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .payload_valid(payload_request_valid),
    .payload_addr(payload_request_addr),
    .payload_len(payload_request_len),
    .payload_taken(payload_request_taken),
    .header_valid(header_request_valid),
    .header_addr(header_request_addr),
    .header_taken(header_request_taken),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rq_addr(rq_addr),
    .rq_len(rq_len),
    .rq_hdr(rq_hdr)
  );

  fbc_dec_buffer u_buffer (
    .clk(clk_core),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .start(start),
    .rt_valid(rt_valid),
    .rt_data(rt_data),
    .rt_hdr(rt_hdr),
    .rt_last(rt_last),
    .rt_err(rt_err),
    .header_valid(header_return_valid),
    .header_data(header_return_data),
    .header_err(header_return_err),
    .payload_error(payload_error),
    .fifo_push(payload_request_taken),
    .fifo_addr(fifo_addr),
    .fifo_full(fifo_full),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_done(write_done),
    .queue_space(queue_space),
    .header_free(header_free),
    .oldest_valid(oldest_valid),
    .oldest_addr(oldest_addr),
    .beat_valid(beat_valid),
    .beat_header(beat_header),
    .beat_data(beat_data),
    .beat_err(beat_err),
    .beat_addr(beat_addr),
    .free_addr(free_addr)
  );

  fbc_dec_aligner u_aligner (
    .clk(clk_core),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .start(start),
    .count(count),
    .stall(stall),
    .beat_valid(beat_valid),
    .beat_header(beat_header),
    .beat_data(beat_data),
    .beat_err(beat_err),
    .beat_addr(beat_addr),
    .queue_space(queue_space),
    .header_free(header_free),
    .oldest_valid(oldest_valid),
    .oldest_addr(oldest_addr),
    .field_valid(field_valid),
    .field_data(field_data),
    .field_component(field_component),
    .field_raw(field_raw),
    .field_zero(field_zero),
    .field_malformed(field_malformed),
    .field_err(field_err),
    .field_planes(field_planes),
    .field_last(field_last),
    .field_final(field_final)
  );

  fbc_dec_rebuild u_rebuild (
    .clk(clk_core),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .start(start),
    .stall(stall),
    .field_valid(field_valid),
    .field_data(field_data),
    .field_component(field_component),
    .field_raw(field_raw),
    .field_zero(field_zero),
    .field_malformed(field_malformed),
    .field_err(field_err),
    .field_planes(field_planes),
    .field_last(field_last),
    .field_final(field_final),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_last(row_last),
    .row_eof(row_eof),
    .format_error(prefix_format_error)
  );

  fbc_dec_pixel u_pixel (
    .clk(clk_core),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_last(row_last),
    .row_eof(row_eof),
    .stall(stall),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_last(pix_last),
    .pix_eof(pix_eof),
    .superblock_sent(superblock_sent),
    .surface_sent(surface_sent)
  );

endmodule
