// Core side of the ingress buffer: packet queue head, packet-start pulse and
// the pointers that go back to the write side.
module mdd_ingress_read
  import mdd_pkg::*;
(
  input  logic clk,
  input  logic core_reset_n,
  input  logic mac_core_reset_n,

  output logic core_clear,
  output logic pkt_start,

  input  logic [3:0] queue_write_gray,
  input  logic [7:0][WORD_ADDR_W-1:0] queue_word,
  input  logic [7:0][PACKET_BYTES_W-1:0] queue_bytes,
  input  logic [7:0][1:0] queue_status,
  input  logic start_toggle,

  output logic pkt_valid,
  output logic [WORD_ADDR_W-1:0] pkt_word,
  output logic [PACKET_BYTES_W-1:0] pkt_bytes,
  output logic [1:0] pkt_status,
  input  logic pkt_pop,

  output logic [3:0] queue_read_gray,
  input  logic [WORD_ADDR_W:0] free_word_ptr,
  output logic [WORD_ADDR_W:0] free_gray,
  input  logic packet_done,
  output logic [3:0] done_gray
);

  mdd_sync #(.WIDTH(1)) u_sync_clear (
    .clk(clk),
    .reset_n(core_reset_n),
    .d(mac_core_reset_n),
    .q(core_clear)
  );

  // The write side may still hold pre-reset pointers while the core side
  // leaves reset, so everything read across the crossing is held clear
  // until core_clear.
  logic live_n;

  assign live_n = core_reset_n && core_clear;

  logic [3:0] queue_write_sync;
  logic toggle_sync;

  mdd_sync #(.WIDTH(4)) u_sync_queue (
    .clk(clk),
    .reset_n(live_n),
    .d(queue_write_gray),
    .q(queue_write_sync)
  );

  mdd_sync #(.WIDTH(1)) u_sync_toggle (
    .clk(clk),
    .reset_n(live_n),
    .d(start_toggle),
    .q(toggle_sync)
  );

  // Packet start pulse
  logic toggle_seen;

  always_ff @(posedge clk) begin
    if (!live_n) begin
      toggle_seen <= 1'b0;
      pkt_start <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      pkt_start <= toggle_sync ^ toggle_seen;
    end
  end

  // Queue head register
  logic [3:0] queue_write_ptr;
  logic [3:0] queue_read_ptr;
  logic load;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      queue_write_ptr[i] = ^(queue_write_sync >> i);
    end
    load = (queue_write_ptr != queue_read_ptr) && (!pkt_valid || pkt_pop);
  end

  always_ff @(posedge clk) begin
    if (!live_n) begin
      queue_read_ptr <= '0;
      queue_read_gray <= '0;
      pkt_valid <= 1'b0;
    end else begin
      if (load) begin
        queue_read_ptr <= queue_read_ptr + 4'd1;
        queue_read_gray <= (queue_read_ptr + 4'd1) ^ ((queue_read_ptr + 4'd1) >> 1);
      end
      if (load) begin
        pkt_valid <= 1'b1;
      end else if (pkt_pop) begin
        pkt_valid <= 1'b0;
      end
    end
  end

  // Entries are stable once the write pointer that covers them has crossed
  always_ff @(posedge clk) begin
    if (load) begin
      pkt_word <= queue_word[queue_read_ptr[2:0]];
      pkt_bytes <= queue_bytes[queue_read_ptr[2:0]];
      pkt_status <= queue_status[queue_read_ptr[2:0]];
    end
  end

  // Pointers back to the write side. The free pointer jumps by several words
  // at a retire, so a copy of it counts up one word a cycle to keep every
  // Gray step to a single bit.
  logic [3:0] done_count;
  logic [WORD_ADDR_W:0] free_count;
  logic [WORD_ADDR_W:0] free_count_next;

  assign free_count_next = free_count + 9'd1;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      done_count <= '0;
      done_gray <= '0;
      free_count <= '0;
      free_gray <= '0;
    end else begin
      if (packet_done) begin
        done_count <= done_count + 4'd1;
        done_gray <= (done_count + 4'd1) ^ ((done_count + 4'd1) >> 1);
      end
      if (free_count != free_word_ptr) begin
        free_count <= free_count_next;
        free_gray <= free_count_next ^ (free_count_next >> 1);
      end
    end
  end

endmodule
