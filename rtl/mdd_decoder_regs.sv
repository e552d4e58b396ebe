module mdd_decoder_regs
  import mdd_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic access_valid,
  input  logic access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [31:0] access_rdata,

  output logic desc_we,
  output logic desc_re,
  output logic [DESC_ADDR_W-1:0] desc_addr,
  output logic [DESC_W-1:0] desc_wdata,
  input  logic [DESC_W-1:0] desc_rdata,
  input  logic desc_rvalid,

  input  logic [31:0] count_packets,
  input  logic [31:0] count_records,
  input  logic [31:0] count_errors,
  input  logic [31:0] count_replays
);
endmodule
