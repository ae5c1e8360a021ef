// Compositor end of one pixel link
`timescale 1ns/1ps

module fbc_dec_tb_pix_sink #(
  parameter int LAYER = 0,
  parameter int RESET_EDGES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  int           cycle,

  input  logic         valid,
  output logic         ready,
  input  logic [127:0] data,
  input  logic         last,
  input  logic         eof,

  input  logic [127:0] expected,
  output int           index,
  input  int           total,
  input  int           restarts,
  input  int           mode,
  input  int           percent,
  input  int           stall_at,
  input  int           stall_length,

  output int           errors,
  output int           superblocks,
  output int           cycle_sb7,
  output int           cycle_final
);

  localparam int MAX_SB = 256;

  int seed;
  logic [31:0] random_state;

  // Results
  int first_valid_cycle [MAX_SB];
  int waits;

  logic         ready_q;
  int           stall_left;
  logic         stalled;
  int           reset_edges;
  logic         hold_valid;
  logic [127:0] hold_data;
  logic         hold_last;
  logic         hold_eof;
  int           restart_seen;

  assign ready = rst_n && ready_q;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h7f4a7c15 ^ 32'(seed * 977 + LAYER * 7919);
    errors = 0;
    waits = 0;
    index = 0;
    superblocks = 0;
    cycle_sb7 = 0;
    cycle_final = 0;
    ready_q = 0;
    stall_left = 0;
    stalled = 0;
    reset_edges = 0;
    hold_valid = 0;
    restart_seen = 0;
    for (int sb = 0; sb < MAX_SB; sb++) first_valid_cycle[sb] = -1;
  end

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(limit));
  endfunction

  task automatic report(input string text);
    errors++;
    if (errors <= 8) $display("ERROR pix link %0d at %0.3f ns (cycle %0d): %s", LAYER, $realtime, cycle, text);
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges >= RESET_EDGES && valid) report("pix_valid high in reset");
      reset_edges <= reset_edges + 1;
      index <= 0;
      superblocks <= 0;
      stalled <= 0;
      restart_seen <= restarts;
      for (int sb = 0; sb < MAX_SB; sb++) first_valid_cycle[sb] <= -1;
      hold_valid <= 0;
      stall_left <= 0;
      ready_q <= mode == 0;
    end else begin
      int moved;
      reset_edges <= 0;

      // Beat held while not ready
      if (hold_valid && (!valid || data != hold_data || last != hold_last || eof != hold_eof))
        report($sformatf("beat %0d changed or withdrawn before it moved", index));
      hold_valid <= valid && !ready;
      hold_data <= data;
      hold_last <= last;
      hold_eof <= eof;
      if (valid && !ready) waits++;

      if (valid && index % 64 == 0 && index / 64 < MAX_SB && first_valid_cycle[index / 64] < 0)
        first_valid_cycle[index / 64] <= cycle;

      // Compare
      moved = 0;
      if (valid && ready) begin
        moved = 1;
        if (index >= total) begin
          report($sformatf("beat beyond the surface (%0d beats expected)", total));
        end else begin
          if (data !== expected)
            report($sformatf("superblock %0d beat %0d: got %h, expected %h", index / 64, index % 64, data, expected));
          if (last !== (index % 64 == 63))
            report($sformatf("superblock %0d beat %0d: pix_last %b", index / 64, index % 64, last));
          if (eof !== (index == total - 1))
            report($sformatf("superblock %0d beat %0d: pix_eof %b", index / 64, index % 64, eof));
          if (index % 64 == 63) begin
            superblocks <= superblocks + 1;
            if (index / 64 == 7) cycle_sb7 <= cycle;
            cycle_final <= cycle;
          end
          index <= index + 1;
        end
      end

      // A new surface on a running link starts again at beat 0
      if (restart_seen != restarts) begin
        restart_seen <= restarts;
        index <= 0;
        superblocks <= 0;
        stalled <= 0;
        for (int sb = 0; sb < MAX_SB; sb++) first_valid_cycle[sb] <= -1;
      end

      // Ready for the next cycle
      if (stall_left > 0) begin
        stall_left <= stall_left - 1;
        ready_q <= 0;
      end else if (!stalled && stall_at >= 0 && index + moved == stall_at) begin
        stalled <= 1;
        stall_left <= stall_length - 1;
        ready_q <= 0;
      end else begin
        case (mode)
          0: ready_q <= 1;
          1: ready_q <= random_below(100) < percent;
          default: ready_q <= cycle % 3 != 0;
        endcase
      end
    end
  end

endmodule
