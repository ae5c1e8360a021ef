// Compositor end of the writeback link
`timescale 1ns/1ps

module tapir_fbc_tb_wb_source (
  input  logic         clk,
  input  logic         rst_n,
  input  int           cycle,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [127:0] wb_data,
  output logic         wb_last,

  input  logic [127:0] beat,
  output int           index,
  input  int           total,

  output int           errors,
  output int           cycle_sb7,
  output int           cycle_final
);

  // Controls, set by the bench
  int mode;
  int percent;
  logic armed;
  int bad_last [2];
  int seed;
  logic [31:0] random_state;

  logic valid_q;
  int   reset_edges;
  int   restart_count;
  int   restart_seen;

  assign wb_valid = rst_n && valid_q;
  assign wb_data = index < total ? beat : {4{32'hdead0000 | 32'(index)}};
  assign wb_last = (index % 64 == 63) ^ (index == bad_last[0] || index == bad_last[1]);

  initial begin
    mode = 0;
    percent = 100;
    armed = 0;
    bad_last[0] = -1;
    bad_last[1] = -1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h1b873593 ^ (32'(seed) * 32'h9e3779b1);
    errors = 0;
    index = 0;
    cycle_sb7 = 0;
    cycle_final = 0;
    valid_q = 0;
    reset_edges = 0;
    restart_count = 0;
    restart_seen = 0;
  end

  task automatic restart();
    restart_count++;
  endtask

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(limit));
  endfunction

  task automatic report(input string text);
    errors++;
    if (errors <= 8) $display("ERROR wb link at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      // The core logic enters reset up to four edges after rst_core_n falls.
      if (reset_edges >= 4 && wb_ready) report("wb_ready high in reset");
      reset_edges <= reset_edges + 1;
      index <= 0;
      armed <= 0;
      valid_q <= mode == 0;
    end else begin
      reset_edges <= 0;
      if (wb_valid && wb_ready) begin
        if (!armed) report($sformatf("beat %0d taken while the encoder was not started", index));
        else if (index >= total) report($sformatf("beat %0d taken past the surface of %0d beats", index, total));
        if (index % 64 == 63) begin
          if (index / 64 == 7) cycle_sb7 <= cycle;
          cycle_final <= cycle;
        end
        index <= index + 1;
      end
      if (restart_seen != restart_count) begin
        restart_seen <= restart_count;
        index <= 0;
      end

      // A beat that is offered stays until it moves
      if (!wb_valid || wb_ready) begin
        case (mode)
          0: valid_q <= 1;
          default: valid_q <= random_below(100) < percent;
        endcase
      end
    end
  end

endmodule
