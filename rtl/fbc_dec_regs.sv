// Layer registers behind the cfg_ bus
module fbc_dec_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_rvalid,
  output logic        st_busy,
  output logic        st_done,
  output logic        st_err,
  input  logic        superblock_sent,
  input  logic        surface_sent,
  input  logic        format_error,
  input  logic        header_error,
  input  logic        payload_error,
  output logic        start,
  output logic [34:0] header_base,
  output logic [34:0] payload_base,
  output logic [19:0] count
);

  localparam logic [3:0] CTRL = 4'd0;
  localparam logic [3:0] STATUS = 4'd1;
  localparam logic [3:0] HDR_LO = 4'd2;
  localparam logic [3:0] HDR_HI = 4'd3;
  localparam logic [3:0] PAY_LO = 4'd4;
  localparam logic [3:0] PAY_HI = 4'd5;
  localparam logic [3:0] COUNT = 4'd6;
  localparam logic [3:0] SENT = 4'd7;

  logic        access_valid;
  logic        access_write;
  logic [3:0]  access_addr;
  logic [31:0] access_data;

  logic        busy;
  logic        done;
  logic        format_sticky;
  logic        header_sticky;
  logic        payload_sticky;
  logic [19:0] sent;

  logic [26:0] header_low;
  logic [7:0]  header_high;
  logic [26:0] payload_low;
  logic [7:0]  payload_high;

  logic        write;
  logic        start_request;
  logic        start_empty;
  logic        status_write;
  logic        config_write;
  logic        header_low_enable;
  logic        header_high_enable;
  logic        payload_low_enable;
  logic        payload_high_enable;
  logic        count_enable;
  logic        header_low_clock;
  logic        header_high_clock;
  logic        payload_low_clock;
  logic        payload_high_clock;
  logic        count_clock;
  logic [31:0] read_value;

  // Access capture, without reset so that an access in the first cycle after
  // reset is kept until the registered reset has ended
  always_ff @(posedge clk) begin
    access_valid <= cfg_valid;
    access_write <= cfg_write;
    access_addr <= cfg_addr;
    access_data <= cfg_wdata;
  end

  // Write decode
  assign write = access_valid && access_write;
  assign start_request = write && access_addr == CTRL && access_data[0] && !busy;
  assign start_empty = start_request && count == 20'd0;
  assign status_write = write && access_addr == STATUS;
  assign config_write = write && !busy;

  // Start and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      format_sticky <= 1'b0;
      header_sticky <= 1'b0;
      payload_sticky <= 1'b0;
      sent <= 20'd0;
    end else begin
      start <= start_request && !start_empty;

      if (start_request && !start_empty) begin
        busy <= 1'b1;
      end else if (surface_sent) begin
        busy <= 1'b0;
      end

      // A status bit set by the hardware wins over a clear in the same cycle
      if (surface_sent || start_empty) begin
        done <= 1'b1;
      end else if (start_request || (status_write && access_data[1])) begin
        done <= 1'b0;
      end

      if (format_error) begin
        format_sticky <= 1'b1;
      end else if (status_write && access_data[2]) begin
        format_sticky <= 1'b0;
      end

      if (header_error) begin
        header_sticky <= 1'b1;
      end else if (status_write && access_data[3]) begin
        header_sticky <= 1'b0;
      end

      if (payload_error) begin
        payload_sticky <= 1'b1;
      end else if (status_write && access_data[4]) begin
        payload_sticky <= 1'b0;
      end

      if (start_request) begin
        sent <= 20'd0;
      end else if (superblock_sent) begin
        sent <= sent + 20'd1;
      end
    end
  end

  // Configuration registers, written only while the layer is idle
  assign header_low_enable = !rst_n || (config_write && access_addr == HDR_LO);
  assign header_high_enable = !rst_n || (config_write && access_addr == HDR_HI);
  assign payload_low_enable = !rst_n || (config_write && access_addr == PAY_LO);
  assign payload_high_enable = !rst_n || (config_write && access_addr == PAY_HI);
  assign count_enable = !rst_n || (config_write && access_addr == COUNT);

  fbc_clock_gate u_header_low_gate (
    .clk(clk),
    .enable(header_low_enable),
    .scan_en(scan_en),
    .gclk(header_low_clock)
  );

  fbc_clock_gate u_header_high_gate (
    .clk(clk),
    .enable(header_high_enable),
    .scan_en(scan_en),
    .gclk(header_high_clock)
  );

  fbc_clock_gate u_payload_low_gate (
    .clk(clk),
    .enable(payload_low_enable),
    .scan_en(scan_en),
    .gclk(payload_low_clock)
  );

  fbc_clock_gate u_payload_high_gate (
    .clk(clk),
    .enable(payload_high_enable),
    .scan_en(scan_en),
    .gclk(payload_high_clock)
  );

  fbc_clock_gate u_count_gate (
    .clk(clk),
    .enable(count_enable),
    .scan_en(scan_en),
    .gclk(count_clock)
  );

  always_ff @(posedge header_low_clock) begin
    if (!rst_n) begin
      header_low <= 27'd0;
    end else begin
      header_low <= access_data[31:5];
    end
  end

  always_ff @(posedge header_high_clock) begin
    if (!rst_n) begin
      header_high <= 8'd0;
    end else begin
      header_high <= access_data[7:0];
    end
  end

  always_ff @(posedge payload_low_clock) begin
    if (!rst_n) begin
      payload_low <= 27'd0;
    end else begin
      payload_low <= access_data[31:5];
    end
  end

  always_ff @(posedge payload_high_clock) begin
    if (!rst_n) begin
      payload_high <= 8'd0;
    end else begin
      payload_high <= access_data[7:0];
    end
  end

  always_ff @(posedge count_clock) begin
    if (!rst_n) begin
      count <= 20'd0;
    end else begin
      count <= access_data[19:0];
    end
  end

  assign header_base = {header_high, header_low};
  assign payload_base = {payload_high, payload_low};

  // Read data, two cycles after cfg_valid
  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      STATUS: read_value = {27'd0, payload_sticky, header_sticky, format_sticky, done, busy};
      HDR_LO: read_value = {header_low, 5'd0};
      HDR_HI: read_value = {24'd0, header_high};
      PAY_LO: read_value = {payload_low, 5'd0};
      PAY_HI: read_value = {24'd0, payload_high};
      COUNT: read_value = {12'd0, count};
      SENT: read_value = {12'd0, sent};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rvalid <= access_valid;
      cfg_rdata <= (access_valid && !access_write) ? read_value : 32'd0;
    end
  end

  // Status outputs, one cycle behind the register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_busy <= 1'b0;
      st_done <= 1'b0;
      st_err <= 1'b0;
    end else begin
      st_busy <= busy;
      st_done <= done;
      st_err <= format_sticky || header_sticky || payload_sticky;
    end
  end

endmodule
