// Prefix pass. Packets are popped into a table that keeps them until their
// last record retires. A header job reads the message start, the parser
// returns the next start three cycles later, and a parsed message waits in a
// small slot queue until its tag's engine takes it. Its field bytes are then
// read and streamed in chunks of up to eight, while the next header is parsed.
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

  localparam int MESSAGE_SLOTS = 4;

  // Packet table
  logic [7:0][WORD_ADDR_W-1:0] table_word;
  logic [7:0][PACKET_BYTES_W-1:0] table_bytes;
  logic [7:0][1:0] table_status;
  logic [3:0] table_head;
  logic [3:0] table_tail;
  logic [3:0] table_held;

  assign table_held = table_tail - table_head;
  assign pkt_pop = run && pkt_valid && (table_held < 4'(PACKETS_IN_FLIGHT));

  always_ff @(posedge clk) begin
    if (pkt_pop) begin
      table_word[table_tail[2:0]] <= pkt_word;
      table_bytes[table_tail[2:0]] <= pkt_bytes;
      table_status[table_tail[2:0]] <= pkt_status;
    end
  end

  // Tags in flight
  // Tags count modulo TAGS, which need not be a power of two.
  function automatic logic [TAG_W-1:0] next_tag(input logic [TAG_W-1:0] value);
    next_tag = (value == TAG_W'(TAGS - 1)) ? '0 : value + TAG_W'(1);
  endfunction

  function automatic logic [TAG_W-1:0] tag_age(input logic [TAG_W-1:0] value, input logic [TAG_W-1:0] head);
    tag_age = (value >= head) ? value - head : value + TAG_W'(TAGS) - head;
  endfunction

  logic [TAG_W-1:0] tag_head;
  logic [TAG_W-1:0] tag_tail;
  logic [TAG_W:0] tags_used;
  logic fire;
  logic [TAG_W-1:0] flush_age;

  assign flush_age = tag_age(flush_tag, tag_head);

  // Buffer words are freed as messages retire. A rewind never reaches back
  // past the oldest message in flight, so a retire frees the words before its
  // own message's start word, which is known from its snapshot where the next
  // message's may not be yet. The packet's last retire frees the rest.
  logic [PACKET_BYTES_W-1:0] head_bytes;
  logic [WORD_ADDR_W:0] head_word_ptr;
  logic [WORD_ADDR_W:0] head_end_ptr;
  logic [WORD_ADDR_W-1:0] retire_word;

  assign head_bytes = table_bytes[table_head[2:0]];
  assign head_end_ptr = head_word_ptr + 9'((head_bytes + 12'd7) >> 3);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_head <= '0;
      table_tail <= '0;
      tag_head <= '0;
      tag_tail <= '0;
      tags_used <= '0;
      head_word_ptr <= '0;
      free_word_ptr <= '0;
    end else begin
      if (pkt_pop) begin
        table_tail <= table_tail + 4'd1;
      end
      if (retire_valid) begin
        tag_head <= next_tag(tag_head);
      end
      if (retire_valid && retire_last) begin
        table_head <= table_head + 4'd1;
        head_word_ptr <= head_end_ptr;
        free_word_ptr <= head_end_ptr;
      end else if (retire_valid) begin
        free_word_ptr <= head_word_ptr + 9'(retire_word);
      end
      if (flush_valid) begin
        tag_tail <= flush_tag;
        tags_used <= (TAG_W + 1)'(flush_age) - (TAG_W + 1)'(retire_valid);
      end else if (fire && !retire_valid) begin
        tag_tail <= next_tag(tag_tail);
        tags_used <= tags_used + 1'b1;
      end else if (fire) begin
        tag_tail <= next_tag(tag_tail);
      end else if (retire_valid) begin
        tags_used <= tags_used - 1'b1;
      end
    end
  end

  // Per-tag rewind snapshot
  logic [TAGS-1:0][3:0] snap_packet;
  logic [TAGS-1:0][PACKET_BYTES_W-1:0] snap_offset;
  logic [TAGS-1:0][8:0] snap_index;

  assign retire_word = snap_offset[retire_tag][BYTE_ADDR_W-1:3];

  // Read position of the next message
  logic [3:0] read_packet;
  logic [PACKET_BYTES_W-1:0] read_offset;
  logic [8:0] read_index;
  logic read_wait;

  // Message slots between parser and dispatch
  message_t [MESSAGE_SLOTS-1:0] slot_msg;
  logic [MESSAGE_SLOTS-1:0][3:0] slot_packet;
  logic [MESSAGE_SLOTS-1:0][PACKET_BYTES_W-1:0] slot_offset;
  logic [MESSAGE_SLOTS-1:0][PACKET_BYTES_W-1:0] slot_field_offset;
  logic [1:0] slot_read;
  logic [1:0] slot_write;
  logic [2:0] slot_count;

  // Header job issue
  logic [2:0] parse_busy;
  logic packet_ready;
  logic [1:0] packet_status;
  logic [PACKET_BYTES_W-1:0] packet_bytes;
  logic pseudo;
  logic header_issue;
  logic header_read;
  logic step_valid;
  logic step_last;
  logic [PACKET_BYTES_W-1:0] step_offset;

  always_comb begin
    packet_ready = read_packet != table_tail;
    packet_status = table_status[read_packet[2:0]];
    packet_bytes = table_bytes[read_packet[2:0]];
    pseudo = (packet_status != 2'd0) || (packet_bytes == '0);
    header_issue = run && packet_ready && !read_wait && !flush_valid
                   && (3'(slot_count) + parse_busy < 3'(MESSAGE_SLOTS));
    header_read = header_issue && !pseudo;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_packet <= '0;
      read_offset <= '0;
      read_index <= '0;
      read_wait <= 1'b0;
    end else if (flush_valid) begin
      read_packet <= snap_packet[flush_tag];
      read_offset <= snap_offset[flush_tag];
      read_index <= snap_index[flush_tag];
      read_wait <= 1'b0;
    end else if (header_issue && pseudo) begin
      read_packet <= read_packet + 4'd1;
      read_offset <= '0;
      read_index <= '0;
    end else if (header_issue) begin
      read_wait <= 1'b1;
    end else if (step_valid) begin
      read_wait <= 1'b0;
      read_index <= read_index + 9'd1;
      read_offset <= step_offset;
      if (step_last) begin
        read_packet <= read_packet + 4'd1;
        read_offset <= '0;
        read_index <= '0;
      end
    end
  end

  logic header_valid;
  message_t header_msg;
  logic [3:0] header_packet;
  logic [PACKET_BYTES_W-1:0] header_offset;
  logic [PACKET_BYTES_W-1:0] header_field_offset;

  mdd_prefix_header u_header (
    .clk(clk),
    .reset_n(reset_n),
    .kill(flush_valid),
    .job_valid(header_issue),
    .job_pseudo(pseudo),
    .job_code((packet_status != 2'd0) ? packet_status : ERR_EMPTY),
    .job_lane(read_offset[2:0]),
    .job_avail(packet_bytes - read_offset),
    .job_offset(read_offset),
    .job_index(read_index),
    .job_packet(read_packet),
    .rd_data(rd_data),
    .step_valid(step_valid),
    .step_last(step_last),
    .step_offset(step_offset),
    .busy_count(parse_busy),
    .result_valid(header_valid),
    .result_msg(header_msg),
    .result_packet(header_packet),
    .result_offset(header_offset),
    .result_field_offset(header_field_offset)
  );

  // Dispatch
  message_t head_msg;
  logic head_pseudo;
  logic stream_busy;
  logic dispatch_able;
  logic [ENGINE_W-1:0] tail_engine;

  always_comb begin
    head_msg = slot_msg[slot_read];
    head_msg.tag = tag_tail;
    head_pseudo = head_msg.packet_error;
    tail_engine = ENGINE_W'(tag_tail % ENGINES);
    dispatch_able = run && (slot_count != '0) && !flush_valid
                    && (tags_used < (TAG_W + 1)'(TAGS)) && (head_pseudo || !stream_busy);
    msg = head_msg;
    msg_valid = '0;
    if (dispatch_able) begin
      msg_valid[tail_engine] = 1'b1;
    end
    fire = dispatch_able && msg_ready[tail_engine];
    dispatch_valid = fire;
    dispatch_tag = tag_tail;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || flush_valid) begin
      slot_read <= '0;
      slot_write <= '0;
      slot_count <= '0;
    end else begin
      if (header_valid) begin
        slot_write <= slot_write + 2'd1;
      end
      if (fire) begin
        slot_read <= slot_read + 2'd1;
      end
      slot_count <= slot_count + 3'(header_valid) - 3'(fire);
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      slot_msg[slot_write] <= header_msg;
      slot_packet[slot_write] <= header_packet;
      slot_offset[slot_write] <= header_offset;
      slot_field_offset[slot_write] <= header_field_offset;
    end
    if (fire) begin
      snap_packet[tag_tail] <= slot_packet[slot_read];
      snap_offset[tag_tail] <= slot_offset[slot_read];
      snap_index[tag_tail] <= head_msg.index;
    end
  end

  // Field byte stream of the last dispatched message
  logic [TAG_W-1:0] stream_tag;
  logic [2:0] stream_packet;
  logic [PACKET_BYTES_W-1:0] stream_offset;
  logic [PACKET_BYTES_W-1:0] stream_left;
  logic [2:0] bytes_used;
  logic chunk_issue;
  logic chunk_end;
  logic [3:0] chunk_count;
  logic stream_dropped;

  always_comb begin
    chunk_end = stream_left <= 12'd8;
    chunk_count = chunk_end ? stream_left[3:0] : 4'd8;
    stream_dropped = flush_valid && (tag_age(stream_tag, tag_head) >= flush_age);
    chunk_issue = stream_busy && !header_read && !stream_dropped && (bytes_used < 3'd4);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stream_busy <= 1'b0;
    end else if (stream_dropped) begin
      stream_busy <= 1'b0;
    end else if (fire && !head_pseudo) begin
      stream_busy <= 1'b1;
    end else if (chunk_issue && chunk_end) begin
      stream_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire && !head_pseudo) begin
      stream_tag <= tag_tail[TAG_W-1:0];
      stream_packet <= slot_packet[slot_read][2:0];
      stream_offset <= slot_field_offset[slot_read];
      stream_left <= head_msg.field_bytes[PACKET_BYTES_W-1:0];
    end else if (chunk_issue) begin
      stream_offset <= stream_offset + 12'(chunk_count);
      stream_left <= stream_left - 12'(chunk_count);
    end
  end

  mdd_prefix_bytes u_bytes (
    .clk(clk),
    .reset_n(reset_n),
    .chunk_valid(chunk_issue),
    .chunk_lane(stream_offset[2:0]),
    .chunk_count(chunk_count),
    .chunk_end(chunk_end),
    .chunk_tag(stream_tag),
    .rd_data(rd_data),
    .used(bytes_used),
    .flush_valid(flush_valid),
    .flush_tag(flush_tag),
    .head_tag(tag_head[TAG_W-1:0]),
    .byte_data(byte_data),
    .byte_count(byte_count),
    .byte_end(byte_end),
    .byte_tag(byte_tag),
    .byte_valid(byte_valid),
    .byte_ready(byte_ready)
  );

  // Buffer read port, shared by header and chunk reads
  always_comb begin
    rd_en = header_read;
    rd_word = table_word[read_packet[2:0]] + read_offset[10:3];
    if (!header_read) begin
      rd_en = chunk_issue && (stream_left != '0);
      rd_word = table_word[stream_packet] + stream_offset[10:3];
    end
  end

endmodule
