// Write side of the ingress buffer on clk_mac. Beats are registered at the
// pin, written at the write pointer and closed into the packet queue on
// rx_tlast; dropped and oversize packets roll the pointer back to their first
// word. The ready register looks two beats ahead, because a beat can already
// sit in the pin register when it is computed. Both reset synchronizer
// outputs fall at any instant in the cycle, so the packet state reads them
// only through one registered copy of each.
module mdd_ingress_write
  import mdd_pkg::*;
(
  input  logic clk,
  input  logic mac_reset_n,
  input  logic mac_core_reset_n,

  input  logic rx_tvalid,
  input  logic [63:0] rx_tdata,
  input  logic [7:0] rx_tkeep,
  input  logic rx_tlast,
  input  logic rx_tuser,
  output logic rx_tready,

  input  logic core_ready,
  input  logic [WORD_ADDR_W:0] free_gray,
  input  logic [3:0] done_gray,
  input  logic [3:0] queue_read_gray,

  output logic buffer_write,
  output logic [WORD_ADDR_W-1:0] buffer_word,
  output logic [63:0] buffer_data,

  output logic [3:0] queue_write_gray,
  output logic [7:0][WORD_ADDR_W-1:0] queue_word,
  output logic [7:0][PACKET_BYTES_W-1:0] queue_bytes,
  output logic [7:0][1:0] queue_status,
  output logic start_toggle
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_DROPPED = 2'd1;
  localparam logic [1:0] STATUS_OVERSIZE = 2'd2;

  // Core-domain state seen in clk_mac
  logic core_ready_sync;
  logic [WORD_ADDR_W:0] free_gray_sync;
  logic [3:0] done_gray_sync;
  logic [3:0] queue_read_gray_sync;

  mdd_sync #(.WIDTH(1)) u_sync_ready (
    .clk(clk),
    .reset_n(mac_core_reset_n),
    .d(core_ready),
    .q(core_ready_sync)
  );

  mdd_sync #(.WIDTH(WORD_ADDR_W + 1)) u_sync_free (
    .clk(clk),
    .reset_n(mac_core_reset_n),
    .d(free_gray),
    .q(free_gray_sync)
  );

  mdd_sync #(.WIDTH(4)) u_sync_done (
    .clk(clk),
    .reset_n(mac_core_reset_n),
    .d(done_gray),
    .q(done_gray_sync)
  );

  mdd_sync #(.WIDTH(4)) u_sync_queue (
    .clk(clk),
    .reset_n(mac_core_reset_n),
    .d(queue_read_gray),
    .q(queue_read_gray_sync)
  );

  logic [WORD_ADDR_W:0] free_ptr;
  logic [3:0] done_count;
  logic [3:0] queue_read_ptr;

  always_comb begin
    for (int i = 0; i <= WORD_ADDR_W; i++) begin
      free_ptr[i] = ^(free_gray_sync >> i);
    end
    for (int i = 0; i < 4; i++) begin
      done_count[i] = ^(done_gray_sync >> i);
      queue_read_ptr[i] = ^(queue_read_gray_sync >> i);
    end
  end

  // Registered copies of the resets
  // Two registers that sample a synchronizer output as data can see its
  // assertion one edge apart. Every register that takes part in closing,
  // dropping or discarding a packet reads these copies instead, so that
  // they all see the reset at the same edge.
  logic mac_reset_copy_n;
  logic mac_core_reset_copy_n;

  always_ff @(posedge clk) begin
    mac_reset_copy_n <= mac_reset_n;
    mac_core_reset_copy_n <= mac_core_reset_n;
  end

  // Pin registers
  logic ready_q;
  logic beat_valid;
  logic [63:0] beat_data;
  logic [7:0] beat_keep;
  logic beat_last;
  logic beat_user;

  // The reset synchronizer outputs gate the register directly, so that
  // rx_tready falls at the instant either reset asserts.
  assign rx_tready = ready_q && mac_reset_n && mac_core_reset_n;

  always_ff @(posedge clk) begin
    if (!mac_reset_n || !mac_core_reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= rx_tvalid && rx_tready;
    end
  end

  // Loaded without the resets, so that a beat that is taken always has its data
  always_ff @(posedge clk) begin
    if (rx_tvalid && ready_q) begin
      beat_data <= rx_tdata;
      beat_keep <= rx_tkeep;
      beat_last <= rx_tlast;
      beat_user <= rx_tuser;
    end
  end

  // Packet state
  logic packet_open;
  logic discard;
  logic [WORD_ADDR_W:0] start_ptr;
  logic [WORD_ADDR_W:0] beat_count;
  logic [WORD_ADDR_W:0] write_ptr;
  logic [3:0] first_count;
  logic [3:0] queue_write_ptr;

  // Valid bytes of a last beat: the run of ones from bit 0
  logic [3:0] last_bytes;

  always_comb begin
    last_bytes = 4'd8;
    for (int i = 7; i >= 0; i--) begin
      if (!beat_keep[i]) begin
        last_bytes = 4'(i);
      end
    end
  end

  // Beat decode
  logic first_beat;
  logic over_beat;
  logic close_packet;
  logic mac_drop;
  logic push;
  logic rollback;
  logic [WORD_ADDR_W:0] packet_start;
  logic [1:0] push_status;
  logic [PACKET_BYTES_W-1:0] push_bytes;
  logic open_next;
  logic discard_next;
  logic [WORD_ADDR_W:0] beat_count_next;
  logic [WORD_ADDR_W:0] write_ptr_next;
  logic [3:0] first_count_next;
  logic [3:0] queue_write_ptr_next;

  always_comb begin
    first_beat = beat_valid && !packet_open;
    over_beat = beat_valid && packet_open && beat_count[WORD_ADDR_W];
    close_packet = beat_valid && beat_last && !discard;
    buffer_write = beat_valid && !discard && !over_beat && mac_core_reset_copy_n
                   && !(beat_last && (last_bytes == 4'd0));
    packet_start = first_beat ? write_ptr : start_ptr;

    open_next = packet_open;
    discard_next = discard;
    beat_count_next = beat_count;
    if (beat_valid) begin
      open_next = !beat_last;
      if (beat_last) begin
        discard_next = 1'b0;
      end
      // Count saturates at 256, and later beats are discarded
      if (first_beat) begin
        beat_count_next = 9'd1;
      end else if (!beat_count[WORD_ADDR_W]) begin
        beat_count_next = beat_count + 9'd1;
      end
    end

    // A MAC reset ends the open packet as dropped, in the copy's first cycle
    mac_drop = !mac_reset_copy_n && open_next && !discard_next;

    push_status = STATUS_OK;
    if (mac_drop) begin
      push_status = STATUS_DROPPED;
    end else if (over_beat) begin
      push_status = STATUS_OVERSIZE;
    end else if (beat_user) begin
      push_status = STATUS_DROPPED;
    end
    push = close_packet || mac_drop;
    rollback = push && (push_status != STATUS_OK);
    push_bytes = '0;
    if (push_status == STATUS_OK) begin
      push_bytes = {beat_count_next[WORD_ADDR_W-1:0] - 8'd1, 3'd0} + 12'(last_bytes);
    end

    write_ptr_next = write_ptr;
    if (rollback) begin
      write_ptr_next = packet_start;
    end else if (buffer_write) begin
      write_ptr_next = write_ptr + 9'd1;
    end
    first_count_next = first_count + 4'(first_beat);
    queue_write_ptr_next = queue_write_ptr + 4'(push);
  end

  assign buffer_word = write_ptr[WORD_ADDR_W-1:0];
  assign buffer_data = beat_data;

  // Only the MAC reset clears the open packet. A core reset turns it into
  // a packet that is discarded through its last beat.
  always_ff @(posedge clk) begin
    if (!mac_reset_copy_n) begin
      packet_open <= 1'b0;
      discard <= 1'b0;
    end else if (!mac_core_reset_copy_n) begin
      packet_open <= open_next;
      discard <= open_next;
    end else begin
      packet_open <= open_next;
      discard <= discard_next;
    end
    beat_count <= beat_count_next;
    if (first_beat) begin
      start_ptr <= write_ptr;
    end
  end

  // Crossing state, cleared by the core reset
  always_ff @(posedge clk) begin
    if (!mac_core_reset_n) begin
      write_ptr <= '0;
      first_count <= '0;
      queue_write_ptr <= '0;
      queue_write_gray <= '0;
      start_toggle <= 1'b0;
    end else begin
      write_ptr <= write_ptr_next;
      first_count <= first_count_next;
      queue_write_ptr <= queue_write_ptr_next;
      queue_write_gray <= queue_write_ptr_next ^ (queue_write_ptr_next >> 1);
      if (first_beat) begin
        start_toggle <= !start_toggle;
      end
    end
  end

  // Packet queue entries
  always_ff @(posedge clk) begin
    if (push) begin
      queue_word[queue_write_ptr[2:0]] <= packet_start[WORD_ADDR_W-1:0];
      queue_bytes[queue_write_ptr[2:0]] <= push_bytes;
      queue_status[queue_write_ptr[2:0]] <= push_status;
    end
  end

  // Ready for two more beats: one possibly in flight, one more
  logic quiet_next;
  logic [1:0] words_needed;
  logic [1:0] firsts_needed;
  logic [1:0] pushes_needed;
  logic [WORD_ADDR_W:0] words_used;
  logic [3:0] in_flight;
  logic [3:0] queue_used;
  logic ready_next;

  always_comb begin
    quiet_next = open_next && (discard_next || beat_count_next[WORD_ADDR_W]);
    words_needed = 2'(ready_q && !quiet_next) + 2'(ready_q || !quiet_next);
    firsts_needed = 2'(ready_q && !open_next) + 2'(ready_q || !open_next);
    pushes_needed = 2'(ready_q) + 2'd1;
    words_used = write_ptr_next - free_ptr;
    in_flight = first_count_next - done_count;
    queue_used = queue_write_ptr_next - queue_read_ptr;
    ready_next = core_ready_sync
                 && ({1'b0, words_used} + 10'(words_needed) <= 10'(BUFFER_WORDS))
                 && (in_flight + 4'(firsts_needed) <= 4'(PACKETS_IN_FLIGHT))
                 && (queue_used + 4'(pushes_needed) <= 4'd8);
  end

  always_ff @(posedge clk) begin
    if (!mac_reset_n || !mac_core_reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

endmodule
