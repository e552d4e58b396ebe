// Read logs of the messages in flight. Every key matched in c2 is appended to
// its reader's log, and each registered write is compared with all logs in
// the next cycle. A log that would take more than READ_LOG_DEPTH keys is
// marked overflowed and then hits every key.
module mdd_order_readlog
  import mdd_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic [TAGS-1:0] log_clear,
  input  logic [TAGS-1:0] log_enable,

  input  logic [ENGINES-1:0] match_valid,
  input  logic [ENGINES-1:0][KEY_W-1:0] match_key,
  input  logic [ENGINES-1:0][TAG_W-1:0] match_tag,

  input  logic [ENGINES-1:0][KEY_W-1:0] check_key,
  output logic [ENGINES-1:0][TAGS-1:0] check_hit
);

  localparam int DEPTH = READ_LOG_DEPTH;

  logic [TAGS-1:0] append;
  logic [TAGS-1:0][KEY_W-1:0] append_key;
  logic [TAGS-1:0][DEPTH-1:0] filled;
  logic [TAGS-1:0] overflow;
  logic [TAGS-1:0][DEPTH-1:0][KEY_W-1:0] logged;

  // Tag t is read only by engine t mod ENGINES
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      append[t] = match_valid[t % ENGINES] && (match_tag[t % ENGINES] == TAG_W'(t))
                  && log_enable[t] && !log_clear[t];
      append_key[t] = match_key[t % ENGINES];
    end
  end

  // Filled slots form a thermometer, so the next free slot is its edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filled <= '0;
      overflow <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (log_clear[t]) begin
          filled[t] <= '0;
          overflow[t] <= 1'b0;
        end else if (append[t]) begin
          filled[t] <= {filled[t][DEPTH-2:0], 1'b1};
          overflow[t] <= overflow[t] || filled[t][DEPTH-1];
        end
      end
    end
  end

  // Gated key storage, one gate per slot
  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    for (genvar s = 0; s < DEPTH; s++) begin : g_slot
      logic gated_clk;
      logic slot_free;

      if (s == 0) begin : g_first
        assign slot_free = !filled[t][0];
      end else begin : g_next
        assign slot_free = filled[t][s-1] && !filled[t][s];
      end

      mdd_clock_gate u_gate (
        .clk(clk),
        .enable(append[t] && slot_free),
        .scan_en(scan_en),
        .gated_clk(gated_clk)
      );

      logic [KEY_W-1:0] stored;

      always_ff @(posedge gated_clk) begin
        stored <= append_key[t];
      end

      assign logged[t][s] = stored;
    end
  end

  // Key compare against every log
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int t = 0; t < TAGS; t++) begin
        check_hit[e][t] = overflow[t];
        for (int s = 0; s < DEPTH; s++) begin
          check_hit[e][t] |= filled[t][s] && (logged[t][s] == check_key[e]);
        end
      end
    end
  end

endmodule
