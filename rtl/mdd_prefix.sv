module mdd_prefix
  import mdd_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic run,

  input  logic pkt_valid,
  input  logic [WORD_ADDR_W-1:0] pkt_word,
  input  logic [PACKET_BYTES_W-1:0] pkt_bytes,
  input  logic [1:0] pkt_status,
  output logic pkt_pop,

  output logic rd_en,
  output logic [WORD_ADDR_W-1:0] rd_word,
  input  logic [127:0] rd_data,
  output logic [WORD_ADDR_W:0] free_word_ptr,

  output message_t msg,
  output logic [ENGINES-1:0] msg_valid,
  input  logic [ENGINES-1:0] msg_ready,

  output logic [63:0] byte_data,
  output logic [3:0] byte_count,
  output logic byte_end,
  output logic [TAG_W-1:0] byte_tag,
  output logic [ENGINES-1:0] byte_valid,
  input  logic [ENGINES-1:0] byte_ready,

  output logic dispatch_valid,
  output logic [TAG_W-1:0] dispatch_tag,

  input  logic flush_valid,
  input  logic [TAG_W-1:0] flush_tag,
  input  logic retire_valid,
  input  logic [TAG_W-1:0] retire_tag,
  input  logic retire_last
);
endmodule
