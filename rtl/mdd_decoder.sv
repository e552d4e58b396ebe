// Decoder partition for one feed. Packets are written on clk_mac into the
// ingress buffer, then parsed by the prefix pass, decoded by the template
// engines against the dictionary banks, checked and put back in order by the
// ordering unit, and sent as 190-bit records against credits.
module mdd_decoder
  import mdd_pkg::*;
(
  input  logic clk_core,
  input  logic clk_mac,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_mac_n,
  input  logic rst_ring_n,

  input  logic rx_tvalid,
  input  logic [63:0] rx_tdata,
  input  logic [7:0] rx_tkeep,
  input  logic rx_tlast,
  input  logic rx_tuser,
  output logic rx_tready,

  output logic pkt_start,
  output logic rec_valid,
  output logic [RECORD_W-1:0] rec_data,
  input  logic rec_credit,

  input  logic [7:0] ring_in_data,
  input  logic ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic ring_out_frame,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Reset synchronizers
  logic core_reset_n;
  logic mac_reset_n;
  logic mac_core_reset_n;
  logic ring_reset_n;

  mdd_reset_sync u_core_reset (
    .clk(clk_core),
    .reset_in_n(rst_core_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n)
  );

  mdd_reset_sync u_mac_reset (
    .clk(clk_mac),
    .reset_in_n(rst_mac_n),
    .test_mode(test_mode),
    .reset_out_n(mac_reset_n)
  );

  mdd_reset_sync u_mac_core_reset (
    .clk(clk_mac),
    .reset_in_n(rst_core_n),
    .test_mode(test_mode),
    .reset_out_n(mac_core_reset_n)
  );

  mdd_reset_sync u_ring_reset (
    .clk(clk_ring),
    .reset_in_n(rst_ring_n),
    .test_mode(test_mode),
    .reset_out_n(ring_reset_n)
  );

  // Ingress buffer
  logic core_ready;
  logic core_clear;
  logic pkt_valid;
  logic [WORD_ADDR_W-1:0] pkt_word;
  logic [PACKET_BYTES_W-1:0] pkt_bytes;
  logic [1:0] pkt_status;
  logic pkt_pop;
  logic rd_en;
  logic [WORD_ADDR_W-1:0] rd_word;
  logic [127:0] rd_data;
  logic [WORD_ADDR_W:0] free_word_ptr;
  logic packet_done;

  mdd_ingress u_ingress (
    .clk_mac(clk_mac),
    .clk_core(clk_core),
    .scan_en(scan_en),
    .mac_reset_n(mac_reset_n),
    .mac_core_reset_n(mac_core_reset_n),
    .core_reset_n(core_reset_n),
    .rx_tvalid(rx_tvalid),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tlast(rx_tlast),
    .rx_tuser(rx_tuser),
    .rx_tready(rx_tready),
    .core_ready(core_ready),
    .core_clear(core_clear),
    .pkt_start(pkt_start),
    .pkt_valid(pkt_valid),
    .pkt_word(pkt_word),
    .pkt_bytes(pkt_bytes),
    .pkt_status(pkt_status),
    .pkt_pop(pkt_pop),
    .rd_en(rd_en),
    .rd_word(rd_word),
    .rd_data(rd_data),
    .free_word_ptr(free_word_ptr),
    .packet_done(packet_done)
  );

  // Prefix pass
  message_t msg;
  logic [ENGINES-1:0] msg_valid;
  logic [ENGINES-1:0] msg_ready;
  logic [63:0] byte_data;
  logic [3:0] byte_count;
  logic byte_end;
  logic [TAG_W-1:0] byte_tag;
  logic [ENGINES-1:0] byte_valid;
  logic [ENGINES-1:0] byte_ready;
  logic dispatch_valid;
  logic [TAG_W-1:0] dispatch_tag;
  logic flush_valid;
  logic [TAG_W-1:0] flush_tag;
  logic [TAGS-1:0] flush_mask;
  logic [TAG_W-1:0] head_tag;
  logic retire_valid;
  logic [TAG_W-1:0] retire_tag;
  logic retire_last;
  logic sweep_done;

  mdd_prefix u_prefix (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .run(core_ready),
    .pkt_valid(pkt_valid),
    .pkt_word(pkt_word),
    .pkt_bytes(pkt_bytes),
    .pkt_status(pkt_status),
    .pkt_pop(pkt_pop),
    .rd_en(rd_en),
    .rd_word(rd_word),
    .rd_data(rd_data),
    .free_word_ptr(free_word_ptr),
    .msg(msg),
    .msg_valid(msg_valid),
    .msg_ready(msg_ready),
    .byte_data(byte_data),
    .byte_count(byte_count),
    .byte_end(byte_end),
    .byte_tag(byte_tag),
    .byte_valid(byte_valid),
    .byte_ready(byte_ready),
    .dispatch_valid(dispatch_valid),
    .dispatch_tag(dispatch_tag),
    .flush_valid(flush_valid),
    .flush_tag(flush_tag),
    .retire_valid(retire_valid),
    .retire_tag(retire_tag),
    .retire_last(retire_last)
  );

  // Template engines
  logic [ENGINES-1:0] rq_valid;
  logic [ENGINES-1:0][KEY_W-1:0] rq_key;
  logic [ENGINES-1:0][TAG_W-1:0] rq_tag;
  logic [ENGINES-1:0][OPERAND_W-1:0] rq_slot;
  logic [ENGINES-1:0] rq_grant;
  logic [ENGINES-1:0] op_valid;
  logic [ENGINES-1:0][OPERAND_W-1:0] op_slot;
  logic [ENGINES-1:0][VALUE_W-1:0] op_bank_value;
  logic [ENGINES-1:0][VALUE_W-1:0] op_fwd_value;
  logic [ENGINES-1:0] op_fwd_hit;
  logic [ENGINES-1:0] wr_valid;
  logic [ENGINES-1:0][KEY_W-1:0] wr_key;
  logic [ENGINES-1:0][VALUE_W-1:0] wr_value;
  logic [ENGINES-1:0][TAG_W-1:0] wr_tag;
  logic [ENGINES-1:0] wr_ready;
  logic [ENGINES-1:0] done_valid;
  logic [ENGINES-1:0][TAG_W-1:0] done_tag;
  record_t [ENGINES-1:0] done_record;
  logic [TAGS-1:0] access_left;
  logic desc_we;
  logic desc_re;
  logic [DESC_ADDR_W-1:0] desc_addr;
  logic [DESC_W-1:0] desc_wdata;
  logic [ENGINES-1:0][DESC_W-1:0] desc_rdata;
  logic [ENGINES-1:0] desc_rvalid;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    mdd_engine #(
      .ENGINE_ID(e)
    ) u_engine (
      .clk(clk_core),
      .reset_n(core_reset_n),
      .scan_en(scan_en),
      .msg(msg),
      .msg_valid(msg_valid[e]),
      .msg_ready(msg_ready[e]),
      .byte_data(byte_data),
      .byte_count(byte_count),
      .byte_end(byte_end),
      .byte_tag(byte_tag),
      .byte_valid(byte_valid[e]),
      .byte_ready(byte_ready[e]),
      .rq_valid(rq_valid[e]),
      .rq_key(rq_key[e]),
      .rq_tag(rq_tag[e]),
      .rq_slot(rq_slot[e]),
      .rq_grant(rq_grant[e]),
      .op_valid(op_valid[e]),
      .op_slot(op_slot[e]),
      .op_bank_value(op_bank_value[e]),
      .op_fwd_value(op_fwd_value[e]),
      .op_fwd_hit(op_fwd_hit[e]),
      .wr_valid(wr_valid[e]),
      .wr_key(wr_key[e]),
      .wr_value(wr_value[e]),
      .wr_tag(wr_tag[e]),
      .wr_ready(wr_ready[e]),
      .done_valid(done_valid[e]),
      .done_tag(done_tag[e]),
      .done_record(done_record[e]),
      .access_left({access_left[e + ENGINES], access_left[e]}),
      .flush_mask(flush_mask),
      .desc_we(desc_we),
      .desc_re(desc_re && (e == 0)),
      .desc_addr(desc_addr),
      .desc_wdata(desc_wdata),
      .desc_rdata(desc_rdata[e]),
      .desc_rvalid(desc_rvalid[e])
    );
  end

  // Dictionary crossbar and banks
  logic [ENGINES-1:0] match_valid;
  logic [ENGINES-1:0][KEY_W-1:0] match_key;
  logic [ENGINES-1:0][TAG_W-1:0] match_tag;
  logic [ENGINES-1:0][VALUE_W-1:0] fwd_value;
  logic [ENGINES-1:0] fwd_hit;
  logic [BANKS-1:0] drain_valid;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] drain_addr;
  logic [BANKS-1:0][VALUE_W-1:0] drain_value;
  logic [BANKS-1:0] drain_grant;

  mdd_xbar u_xbar (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .rq_valid(rq_valid),
    .rq_key(rq_key),
    .rq_tag(rq_tag),
    .rq_slot(rq_slot),
    .rq_grant(rq_grant),
    .match_valid(match_valid),
    .match_key(match_key),
    .match_tag(match_tag),
    .fwd_value(fwd_value),
    .fwd_hit(fwd_hit),
    .op_valid(op_valid),
    .op_slot(op_slot),
    .op_bank_value(op_bank_value),
    .op_fwd_value(op_fwd_value),
    .op_fwd_hit(op_fwd_hit),
    .drain_valid(drain_valid),
    .drain_addr(drain_addr),
    .drain_value(drain_value),
    .drain_grant(drain_grant),
    .flush_mask(flush_mask),
    .head_tag(head_tag),
    .sweep_done(sweep_done)
  );

  // Ordering unit
  logic [31:0] count_packets;
  logic [31:0] count_records;
  logic [31:0] count_errors;
  logic [31:0] count_replays;

  mdd_order u_order (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .run(core_ready),
    .dispatch_valid(dispatch_valid),
    .dispatch_tag(dispatch_tag),
    .match_valid(match_valid),
    .match_key(match_key),
    .match_tag(match_tag),
    .fwd_value(fwd_value),
    .fwd_hit(fwd_hit),
    .wr_valid(wr_valid),
    .wr_key(wr_key),
    .wr_value(wr_value),
    .wr_tag(wr_tag),
    .wr_ready(wr_ready),
    .done_valid(done_valid),
    .done_tag(done_tag),
    .done_record(done_record),
    .access_left(access_left),
    .drain_valid(drain_valid),
    .drain_addr(drain_addr),
    .drain_value(drain_value),
    .drain_grant(drain_grant),
    .flush_valid(flush_valid),
    .flush_tag(flush_tag),
    .flush_mask(flush_mask),
    .head_tag(head_tag),
    .retire_valid(retire_valid),
    .retire_tag(retire_tag),
    .retire_last(retire_last),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_credit(rec_credit),
    .packet_done(packet_done),
    .count_packets(count_packets),
    .count_records(count_records),
    .count_errors(count_errors),
    .count_replays(count_replays)
  );

  // The core side runs once the sweep has ended and the write side has
  // confirmed that its crossing state is clear.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= sweep_done && core_clear;
    end
  end

  // Ring node and registers
  logic access_valid;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;

  mdd_ring_node #(
    .TAKE_BROADCAST(1'b1)
  ) u_ring_node (
    .clk_ring(clk_ring),
    .ring_reset_n(ring_reset_n),
    .clk_core(clk_core),
    .core_reset_n(core_reset_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .core_able(core_ready),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  mdd_decoder_regs u_regs (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .desc_we(desc_we),
    .desc_re(desc_re),
    .desc_addr(desc_addr),
    .desc_wdata(desc_wdata),
    .desc_rdata(desc_rdata[0]),
    .desc_rvalid(desc_rvalid[0]),
    .count_packets(count_packets),
    .count_records(count_records),
    .count_errors(count_errors),
    .count_replays(count_replays)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
