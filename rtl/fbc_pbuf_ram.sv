// Payload buffer bank: one 64 x 256 single-port SRAM
module fbc_pbuf_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic array_enable;

  // Chip enable stays low in shift and capture so that test never touches the array
  assign array_enable = ce && !scan_en && !test_mode;

  fakeram7_64x256 u_ram (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(array_enable)
  );

endmodule
