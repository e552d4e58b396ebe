// Engine byte window: a shift register of DEPTH bytes, each marked with its
// message slot, with the head byte at position 0. Incoming chunks are placed
// behind the held bytes first, and the advance then picks the next window
// from that span, so the parse loop only closes through the final select.
module mdd_engine_bytes
  import mdd_pkg::*;
#(
  parameter int DEPTH = 18
)
(
  input  logic clk,
  input  logic reset_n,

  input  logic in_valid,
  input  logic [63:0] in_data,
  input  logic [3:0] in_count,
  input  logic in_slot,
  output logic in_ready,

  input  logic [10:0] advance_take,
  input  logic [1:0] drop,

  output logic [9:0][7:0] window_data,
  output logic [10:0] window_valid,
  output logic [10:0] window_slot
);

  localparam int WINDOW = 11;

  logic [7:0] data [DEPTH];
  logic [DEPTH-1:0] slot;
  logic [DEPTH-1:0] valid;

  // A field of ten bytes and the byte behind it must always fit, or the
  // parse could wait for a chunk that is never taken.
  assign in_ready = !valid[DEPTH-8];

  // Fill level, one-hot
  logic [DEPTH-1:0] level;

  always_comb begin
    level[0] = !valid[0];
    for (int c = 1; c < DEPTH; c++) begin
      level[c] = valid[c-1] && !valid[c];
    end
  end

  // Incoming bytes
  logic [7:0] in_valid_byte;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      in_valid_byte[b] = in_valid && (4'(b) < in_count);
    end
  end

  // Span of held bytes with this cycle's chunk behind them
  logic [7:0] span_data [DEPTH];
  logic [DEPTH-1:0] span_slot;
  logic [DEPTH-1:0] span_valid;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      span_data[k] = data[k];
      span_slot[k] = slot[k];
      span_valid[k] = valid[k];
      if (!valid[k]) begin
        span_data[k] = '0;
        span_slot[k] = 1'b0;
        for (int c = 0; c <= k; c++) begin
          if (k - c < 8 && level[c]) begin
            span_data[k] = span_data[k] | in_data[8 * (k - c) +: 8];
            span_slot[k] = span_slot[k] | in_slot;
            span_valid[k] = span_valid[k] | in_valid_byte[k - c];
          end
        end
      end
    end
  end

  // Bytes left after a flush. Dropped bytes are always the tail, because a
  // younger message's bytes follow every byte of the older one.
  logic [DEPTH-1:0] kept;
  logic dropping;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      kept[k] = valid[k] && !drop[slot[k]];
    end
  end

  assign dropping = (kept != valid);

  // Shift by the advance
  logic [7:0] next_data [DEPTH];
  logic [DEPTH-1:0] next_slot;
  logic [DEPTH-1:0] next_valid;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      next_data[j] = '0;
      next_slot[j] = 1'b0;
      next_valid[j] = 1'b0;
      for (int a = 0; a < WINDOW; a++) begin
        if (j + a < DEPTH) begin
          next_data[j] = next_data[j] | (advance_take[a] ? span_data[j + a] : 8'd0);
          next_slot[j] = next_slot[j] | (advance_take[a] && span_slot[j + a]);
          next_valid[j] = next_valid[j] | (advance_take[a] && span_valid[j + a]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else if (dropping) begin
      valid <= kept;
    end else begin
      valid <= next_valid;
    end
  end

  // No chunk is taken and nothing advances while bytes are dropped, so the
  // shift holds the data then without an enable.
  always_ff @(posedge clk) begin
    data <= next_data;
    slot <= next_slot;
  end

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      window_data[j] = data[j];
    end
    window_valid = valid[WINDOW-1:0];
    window_slot = slot[WINDOW-1:0];
  end

endmodule
