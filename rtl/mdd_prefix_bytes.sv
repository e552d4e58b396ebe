// Field byte chunks of the prefix pass: a chunk enters with its buffer
// read, is cut out of the 16-byte window two cycles later and waits in a
// four-entry queue for its engine. Flushed chunks are marked and skipped.
module mdd_prefix_bytes
  import mdd_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic chunk_valid,
  input  logic [2:0] chunk_lane,
  input  logic [3:0] chunk_count,
  input  logic chunk_end,
  input  logic [TAG_W-1:0] chunk_tag,
  input  logic [127:0] rd_data,
  output logic [2:0] used,

  input  logic flush_valid,
  input  logic [TAG_W-1:0] flush_tag,
  input  logic [TAG_W-1:0] head_tag,

  output logic [63:0] byte_data,
  output logic [3:0] byte_count,
  output logic byte_end,
  output logic [TAG_W-1:0] byte_tag,
  output logic [ENGINES-1:0] byte_valid,
  input  logic [ENGINES-1:0] byte_ready
);

  typedef struct packed {
    logic [2:0] lane;
    logic [3:0] count;
    logic last;
    logic [TAG_W-1:0] tag;
  } chunk_t;

  // Tags count modulo TAGS, which need not be a power of two
  function automatic logic [TAG_W-1:0] tag_age(input logic [TAG_W-1:0] value, input logic [TAG_W-1:0] head);
    tag_age = (value >= head) ? value - head : value + TAG_W'(TAGS) - head;
  endfunction

  function automatic logic dropped(input logic [TAG_W-1:0] tag, input logic [TAG_W-1:0] flushed,
                                   input logic [TAG_W-1:0] head);
    return tag_age(tag, head) >= tag_age(flushed, head);
  endfunction

  // Read latency
  logic [1:0] wait_valid;
  chunk_t [1:0] wait_chunk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_valid <= '0;
    end else begin
      wait_valid[0] <= chunk_valid && !(flush_valid && dropped(chunk_tag, flush_tag, head_tag));
      wait_valid[1] <= wait_valid[0] && !(flush_valid && dropped(wait_chunk[0].tag, flush_tag, head_tag));
    end
  end

  always_ff @(posedge clk) begin
    wait_chunk[0] <= '{chunk_lane, chunk_count, chunk_end, chunk_tag};
    wait_chunk[1] <= wait_chunk[0];
  end

  // Chunk queue
  logic [3:0] entry_valid;
  logic [3:0] entry_killed;
  logic [3:0][63:0] entry_data;
  chunk_t [3:0] entry;
  logic [1:0] read_ptr;
  logic [1:0] write_ptr;
  logic push;
  logic pop;
  logic head_valid;
  logic head_killed;
  logic [ENGINE_W-1:0] head_engine;

  assign push = wait_valid[1] && !(flush_valid && dropped(wait_chunk[1].tag, flush_tag, head_tag));

  always_comb begin
    head_valid = entry_valid[read_ptr];
    head_killed = entry_killed[read_ptr]
                  || (flush_valid && dropped(entry[read_ptr].tag, flush_tag, head_tag));
    head_engine = ENGINE_W'(entry[read_ptr].tag % ENGINES);
    byte_data = entry_data[read_ptr];
    byte_count = entry[read_ptr].count;
    byte_end = entry[read_ptr].last;
    byte_tag = entry[read_ptr].tag;
    byte_valid = '0;
    if (head_valid && !head_killed) begin
      byte_valid[head_engine] = 1'b1;
    end
    pop = head_valid && (head_killed || byte_ready[head_engine]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_killed <= '0;
      read_ptr <= '0;
      write_ptr <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (flush_valid && dropped(entry[i].tag, flush_tag, head_tag)) begin
          entry_killed[i] <= 1'b1;
        end
      end
      if (pop) begin
        entry_valid[read_ptr] <= 1'b0;
        read_ptr <= read_ptr + 2'd1;
      end
      if (push) begin
        entry_valid[write_ptr] <= 1'b1;
        entry_killed[write_ptr] <= 1'b0;
        write_ptr <= write_ptr + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= wait_chunk[1];
      entry_data[write_ptr] <= 64'(rd_data >> {wait_chunk[1].lane, 3'd0});
    end
  end

  assign used = 3'(wait_valid[0]) + 3'(wait_valid[1]) + 3'(entry_valid[0]) + 3'(entry_valid[1])
                + 3'(entry_valid[2]) + 3'(entry_valid[3]);

endmodule
