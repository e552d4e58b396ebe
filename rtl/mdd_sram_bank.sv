module mdd_sram_bank
  import mdd_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [BANK_ADDR_W-1:0] addr,
  input  logic [VALUE_W-1:0] wdata,
  output logic [VALUE_W-1:0] rdata
);

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
