module mdd_sram_descriptor
  import mdd_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [DESC_ADDR_W-1:0] addr,
  input  logic [DESC_W-1:0] wdata,
  output logic [DESC_W-1:0] rdata
);

  fakeram7_256x32 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
