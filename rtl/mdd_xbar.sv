module mdd_xbar
  import mdd_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic [ENGINES-1:0] rq_valid,
  input  logic [ENGINES-1:0][KEY_W-1:0] rq_key,
  input  logic [ENGINES-1:0][TAG_W-1:0] rq_tag,
  input  logic [ENGINES-1:0][OPERAND_W-1:0] rq_slot,
  output logic [ENGINES-1:0] rq_grant,

  output logic [ENGINES-1:0] match_valid,
  output logic [ENGINES-1:0][KEY_W-1:0] match_key,
  output logic [ENGINES-1:0][TAG_W-1:0] match_tag,
  input  logic [ENGINES-1:0][VALUE_W-1:0] fwd_value,
  input  logic [ENGINES-1:0] fwd_hit,

  output logic [ENGINES-1:0] op_valid,
  output logic [ENGINES-1:0][OPERAND_W-1:0] op_slot,
  output logic [ENGINES-1:0][VALUE_W-1:0] op_bank_value,
  output logic [ENGINES-1:0][VALUE_W-1:0] op_fwd_value,
  output logic [ENGINES-1:0] op_fwd_hit,

  input  logic [BANKS-1:0] drain_valid,
  input  logic [BANKS-1:0][BANK_ADDR_W-1:0] drain_addr,
  input  logic [BANKS-1:0][VALUE_W-1:0] drain_value,
  output logic [BANKS-1:0] drain_grant,

  input  logic [TAGS-1:0] flush_mask,
  input  logic [TAG_W-1:0] head_tag,

  output logic sweep_done
);
endmodule
