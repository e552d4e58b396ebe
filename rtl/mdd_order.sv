module mdd_order
  import mdd_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic run,

  input  logic dispatch_valid,
  input  logic [TAG_W-1:0] dispatch_tag,

  input  logic [ENGINES-1:0] match_valid,
  input  logic [ENGINES-1:0][KEY_W-1:0] match_key,
  input  logic [ENGINES-1:0][TAG_W-1:0] match_tag,
  output logic [ENGINES-1:0][VALUE_W-1:0] fwd_value,
  output logic [ENGINES-1:0] fwd_hit,

  input  logic [ENGINES-1:0] wr_valid,
  input  logic [ENGINES-1:0][KEY_W-1:0] wr_key,
  input  logic [ENGINES-1:0][VALUE_W-1:0] wr_value,
  input  logic [ENGINES-1:0][TAG_W-1:0] wr_tag,
  output logic [ENGINES-1:0] wr_ready,

  input  logic [ENGINES-1:0] done_valid,
  input  logic [ENGINES-1:0][TAG_W-1:0] done_tag,
  input  record_t [ENGINES-1:0] done_record,

  output logic [BANKS-1:0] drain_valid,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0] drain_addr,
  output logic [BANKS-1:0][VALUE_W-1:0] drain_value,
  input  logic [BANKS-1:0] drain_grant,

  output logic flush_valid,
  output logic [TAG_W-1:0] flush_tag,
  output logic [TAGS-1:0] flush_mask,
  output logic [TAG_W-1:0] head_tag,

  output logic retire_valid,
  output logic [TAG_W-1:0] retire_tag,
  output logic retire_last,

  output logic rec_valid,
  output logic [RECORD_W-1:0] rec_data,
  input  logic rec_credit,
  output logic packet_done,

  output logic [31:0] count_packets,
  output logic [31:0] count_records,
  output logic [31:0] count_errors,
  output logic [31:0] count_replays
);
endmodule
