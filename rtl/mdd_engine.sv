module mdd_engine
  import mdd_pkg::*;
#(
  parameter int ENGINE_ID = 0
)
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  message_t msg,
  input  logic msg_valid,
  output logic msg_ready,

  input  logic [63:0] byte_data,
  input  logic [3:0] byte_count,
  input  logic byte_end,
  input  logic [TAG_W-1:0] byte_tag,
  input  logic byte_valid,
  output logic byte_ready,

  output logic rq_valid,
  output logic [KEY_W-1:0] rq_key,
  output logic [TAG_W-1:0] rq_tag,
  output logic [OPERAND_W-1:0] rq_slot,
  input  logic rq_grant,

  input  logic op_valid,
  input  logic [OPERAND_W-1:0] op_slot,
  input  logic [VALUE_W-1:0] op_bank_value,
  input  logic [VALUE_W-1:0] op_fwd_value,
  input  logic op_fwd_hit,

  output logic wr_valid,
  output logic [KEY_W-1:0] wr_key,
  output logic [VALUE_W-1:0] wr_value,
  output logic [TAG_W-1:0] wr_tag,
  input  logic wr_ready,

  output logic done_valid,
  output logic [TAG_W-1:0] done_tag,
  output record_t done_record,

  input  logic [TAGS-1:0] flush_mask,

  input  logic desc_we,
  input  logic desc_re,
  input  logic [DESC_ADDR_W-1:0] desc_addr,
  input  logic [DESC_W-1:0] desc_wdata,
  output logic [DESC_W-1:0] desc_rdata,
  output logic desc_rvalid
);
endmodule
