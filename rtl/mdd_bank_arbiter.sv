module mdd_bank_arbiter
  import mdd_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic [ENGINES-1:0] request,
  input  logic [ENGINES-1:0][TAG_W-1:0] request_tag,
  input  logic [TAG_W-1:0] head_tag,
  input  logic blocked,
  output logic [ENGINES-1:0] grant
);
endmodule
