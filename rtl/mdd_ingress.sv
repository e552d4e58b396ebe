// Ingress buffer: the write side on clk_mac, the two buffer macros and the
// core-side packet queue head and read port.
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
  // Write side
  logic buffer_write;
  logic [WORD_ADDR_W-1:0] buffer_word;
  logic [63:0] buffer_data;
  logic [3:0] queue_write_gray;
  logic [7:0][WORD_ADDR_W-1:0] queue_word;
  logic [7:0][PACKET_BYTES_W-1:0] queue_bytes;
  logic [7:0][1:0] queue_status;
  logic start_toggle;
  logic [3:0] queue_read_gray;
  logic [WORD_ADDR_W:0] free_gray;
  logic [3:0] done_gray;

  mdd_ingress_write u_write (
    .clk(clk_mac),
    .mac_reset_n(mac_reset_n),
    .mac_core_reset_n(mac_core_reset_n),
    .rx_tvalid(rx_tvalid),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tlast(rx_tlast),
    .rx_tuser(rx_tuser),
    .rx_tready(rx_tready),
    .core_ready(core_ready),
    .free_gray(free_gray),
    .done_gray(done_gray),
    .queue_read_gray(queue_read_gray),
    .buffer_write(buffer_write),
    .buffer_word(buffer_word),
    .buffer_data(buffer_data),
    .queue_write_gray(queue_write_gray),
    .queue_word(queue_word),
    .queue_bytes(queue_bytes),
    .queue_status(queue_status),
    .start_toggle(start_toggle)
  );

  // Core side
  mdd_ingress_read u_read (
    .clk(clk_core),
    .core_reset_n(core_reset_n),
    .mac_core_reset_n(mac_core_reset_n),
    .core_clear(core_clear),
    .pkt_start(pkt_start),
    .queue_write_gray(queue_write_gray),
    .queue_word(queue_word),
    .queue_bytes(queue_bytes),
    .queue_status(queue_status),
    .start_toggle(start_toggle),
    .pkt_valid(pkt_valid),
    .pkt_word(pkt_word),
    .pkt_bytes(pkt_bytes),
    .pkt_status(pkt_status),
    .pkt_pop(pkt_pop),
    .queue_read_gray(queue_read_gray),
    .free_word_ptr(free_word_ptr),
    .free_gray(free_gray),
    .packet_done(packet_done),
    .done_gray(done_gray)
  );

  // Even and odd word macros
  logic [6:0] read_even;
  logic [6:0] read_odd;
  logic [63:0] data_even;
  logic [63:0] data_odd;
  logic read_swap;

  assign read_odd = rd_word[WORD_ADDR_W-1:1];
  assign read_even = rd_word[WORD_ADDR_W-1:1] + 7'(rd_word[0]);

  mdd_sram_ingress u_even (
    .write_clk(clk_mac),
    .write(buffer_write && !buffer_word[0]),
    .write_addr(buffer_word[WORD_ADDR_W-1:1]),
    .write_data(buffer_data),
    .read_clk(clk_core),
    .read(rd_en),
    .read_addr(read_even),
    .read_data(data_even)
  );

  mdd_sram_ingress u_odd (
    .write_clk(clk_mac),
    .write(buffer_write && buffer_word[0]),
    .write_addr(buffer_word[WORD_ADDR_W-1:1]),
    .write_data(buffer_data),
    .read_clk(clk_core),
    .read(rd_en),
    .read_addr(read_odd),
    .read_data(data_odd)
  );

  // Read data register, low half is word rd_word
  always_ff @(posedge clk_core) begin
    read_swap <= rd_word[0];
    rd_data <= read_swap ? {data_even, data_odd} : {data_odd, data_even};
  end

endmodule
