// Four-phase register master on clk_reg
`timescale 1ns/1ps

module tapir_fbc_tb_reg_master (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_core_n,

  output logic        reg_req,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_irq
);

  // The specification's bound from reg_req to reg_ack, in clk_reg cycles
  localparam int ACK_CYCLES = 12;

  int errors;
  int accesses;
  int max_cycles;
  int reg_cycle;
  int core_low_cycle;
  int reset_edges;
  real ack_time;
  logic ack_before;
  logic req_before;
  logic [31:0] random_state;

  initial begin
    errors = 0;
    accesses = 0;
    max_cycles = 0;
    reg_cycle = 0;
    core_low_cycle = -100;
    reset_edges = 0;
    ack_time = 0.0;
    ack_before = 0;
    req_before = 0;
    random_state = 32'h3c6ef372;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= 12) $display("ERROR register port at %0.3f ns: %s", $realtime, text);
  endtask

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [11:2] random_address();
    logic [31:0] word = random_word();
    return word[9:0];
  endfunction

  // Drive and sample a little after each clk_reg edge
  task automatic step();
    @(posedge clk_reg);
    #0.3;
  endtask

  // One access; completed is 0 when rst_reg_n cut it short
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic completed);
    int start;
    int waited;
    int took;
    completed = 0;
    rdata = '0;

    step();
    waited = 0;
    while (!rst_reg_n || reg_ack) begin
      step();
      waited++;
      if (waited > 400) begin
        report("port busy or in reset for 400 cycles");
        return;
      end
    end
    reg_write = write;
    reg_addr = addr[11:2];
    reg_wdata = wdata;
    reg_req = 1;
    start = reg_cycle;

    // Acknowledge
    waited = 0;
    forever begin
      step();
      if (!rst_reg_n) return;
      if (reg_ack) break;
      waited++;
      if (waited > 2000) begin
        report($sformatf("no acknowledge for the access to %h", addr));
        return;
      end
    end
    accesses++;
    ack_time = $realtime;
    took = core_low_cycle >= start ? reg_cycle - core_low_cycle - 1 : reg_cycle - start;
    if (core_low_cycle < start && took > max_cycles) max_cycles = took;
    if (took > ACK_CYCLES)
      report($sformatf("access to %h took %0d cycles%s", addr, took,
                       core_low_cycle >= start ? " after the core left reset" : ""));
    rdata = reg_rdata;
    reg_req = 0;
    completed = 1;

    // Acknowledge falls; read data holds until then
    waited = 0;
    forever begin
      step();
      if (!rst_reg_n) return;
      if (!reg_ack) break;
      if (!write && reg_rdata != rdata)
        report($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata, reg_rdata));
      waited++;
      if (waited > 400) begin
        report("reg_ack did not fall");
        return;
      end
    end
  endtask

  // Requests from the bench are served here one at a time, so that the access
  // sequence is built once rather than at every call.
  logic        command_write;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;
  int          command_count;
  int          served_count;
  logic [31:0] result_data;
  logic        result_completed;

  initial begin
    command_count = 0;
    served_count = 0;
    forever begin
      wait (command_count != served_count);
      access(command_write, command_addr, command_wdata, result_data, result_completed);
      served_count++;
    end
  end

  task automatic request(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                         output logic [31:0] rdata, output logic completed);
    command_write = write;
    command_addr = addr;
    command_wdata = wdata;
    command_count++;
    wait (served_count == command_count);
    rdata = result_data;
    completed = result_completed;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic completed;
    request(1, addr, data, unused, completed);
    if (!completed) report($sformatf("write to %h cut short", addr));
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    logic completed;
    request(0, addr, 0, data, completed);
    if (!completed) report($sformatf("read of %h cut short", addr));
  endtask

  // Port checks. In reset the master lowers req and drives noise on the fields, so that a
  // port which samples them after the request could see a mix.
  always @(posedge clk_reg) begin
    reg_cycle = reg_cycle + 1;
    if (!rst_core_n) core_low_cycle = reg_cycle;
    ack_before <= reg_ack;
    req_before <= reg_req;
    if (!rst_reg_n) begin
      if (reset_edges >= 2 && reg_ack) report("reg_ack high in reset");
      if (reset_edges >= 2 && reg_irq) report("reg_irq high in reset");
      reset_edges <= reset_edges + 1;
    end else begin
      reset_edges <= 0;
      if (reg_ack && !ack_before && !req_before) report("reg_ack rose without a request");
    end
  end

  always @(negedge rst_reg_n) begin
    reg_req = 0;
    reg_write = random_word() % 2 == 1;
    reg_addr = random_address();
    reg_wdata = random_word();
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      #0.3;
      reg_req = 0;
      reg_write = random_word() % 2 == 1;
      reg_addr = random_address();
      reg_wdata = random_word();
    end
  end

endmodule
