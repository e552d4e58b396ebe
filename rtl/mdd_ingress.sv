module mdd_ingress
  import mdd_pkg::*;
(
  input  logic clk_mac,
  input  logic clk_core,
  input  logic scan_en,
  input  logic mac_reset_n,
  input  logic mac_core_reset_n,
  input  logic core_reset_n,

  input  logic rx_tvalid,
  input  logic [63:0] rx_tdata,
  input  logic [7:0] rx_tkeep,
  input  logic rx_tlast,
  input  logic rx_tuser,
  output logic rx_tready,

  input  logic core_ready,
  output logic core_clear,
  output logic pkt_start,

  output logic pkt_valid,
  output logic [WORD_ADDR_W-1:0] pkt_word,
  output logic [PACKET_BYTES_W-1:0] pkt_bytes,
  output logic [1:0] pkt_status,
  input  logic pkt_pop,

  input  logic rd_en,
  input  logic [WORD_ADDR_W-1:0] rd_word,
  output logic [127:0] rd_data,

  input  logic [WORD_ADDR_W:0] free_word_ptr,
  input  logic packet_done
);
endmodule
