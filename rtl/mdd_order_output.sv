// Record queue, credits and record counters of the ordering unit.
module mdd_order_output
  import mdd_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic push,
  input  logic [RECORD_W-1:0] push_record,
  output logic room,

  output logic rec_valid,
  output logic [RECORD_W-1:0] rec_data,
  input  logic rec_credit,
  output logic packet_done,

  output logic [31:0] count_packets,
  output logic [31:0] count_records,
  output logic [31:0] count_errors
);

  localparam int DEPTH = RECORD_QUEUE_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0] used;
  logic [DEPTH-1:0][RECORD_W-1:0] queue;
  logic credit_in;
  logic [3:0] credits;
  logic send;
  logic [RECORD_W-1:0] head_record;

  always_comb begin
    room = (used != (POINTER_W + 1)'(DEPTH));
    send = (credits != 4'd0) && (used != '0);
    head_record = queue[read_pointer];
  end

  // Queue storage
  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic gated_clk;

    mdd_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_pointer == POINTER_W'(s))),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    logic [RECORD_W-1:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= push_record;
    end

    assign queue[s] = stored;
  end

  // Pointers and credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= rec_credit;
      if (push) begin
        write_pointer <= write_pointer + POINTER_W'(1);
      end
      if (send) begin
        read_pointer <= read_pointer + POINTER_W'(1);
      end
      used <= used + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(send);
      credits <= credits + 4'(credit_in) - 4'(send);
    end
  end

  // Port registers, counted a cycle later
  logic rec_gated_clk;

  mdd_clock_gate u_rec_gate (
    .clk(clk),
    .enable(send),
    .scan_en(scan_en),
    .gated_clk(rec_gated_clk)
  );

  always_ff @(posedge rec_gated_clk) begin
    rec_data <= head_record;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rec_valid <= 1'b0;
      packet_done <= 1'b0;
      count_packets <= '0;
      count_records <= '0;
      count_errors <= '0;
    end else begin
      rec_valid <= send;
      packet_done <= send && head_record[RECORD_W-1];
      if (rec_valid) begin
        count_records <= count_records + 32'd1;
      end
      if (packet_done) begin
        count_packets <= count_packets + 32'd1;
      end
      if (rec_valid && rec_data[RECORD_W-2]) begin
        count_errors <= count_errors + 32'd1;
      end
    end
  end

endmodule
