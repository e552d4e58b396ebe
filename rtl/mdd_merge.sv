// Merges the records of four feeds onto one link in order of receive time.
// Among the feeds whose FIFO holds a record, the one with the oldest stamp
// (the lower feed on a tie) sends when the link holds a credit. The stamp
// queues register their heads and the six pairwise stamp comparisons are
// registered too, so sending pauses for two cycles after a head changes.
module mdd_merge
  import mdd_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic [3:0] stamp_valid,
  input  logic [3:0][63:0] stamp,
  input  logic [3:0] stamp_change,
  output logic [3:0] stamp_pop,

  input  logic [3:0] record_valid,
  input  logic [3:0][RECORD_W-1:0] record,
  output logic [3:0] record_pop,

  input  logic link_credit,
  output logic link_valid,
  output logic [LINK_RECORD_W-1:0] link_data
);

  localparam int FEEDS = 4;
  localparam int CREDIT_W = 4;

  // Feed a goes ahead of feed b, with a numbered below b
  function automatic logic ahead(
    input logic valid_a,
    input logic [63:0] stamp_a,
    input logic valid_b,
    input logic [63:0] stamp_b
  );
    return valid_a && (!valid_b || (stamp_a <= stamp_b));
  endfunction

  // Pairwise order
  logic [FEEDS-1:0] valid_q;
  logic ahead_01;
  logic ahead_02;
  logic ahead_03;
  logic ahead_12;
  logic ahead_13;
  logic ahead_23;
  logic [1:0] settling;

  always_ff @(posedge clk) begin
    ahead_01 <= ahead(stamp_valid[0], stamp[0], stamp_valid[1], stamp[1]);
    ahead_02 <= ahead(stamp_valid[0], stamp[0], stamp_valid[2], stamp[2]);
    ahead_03 <= ahead(stamp_valid[0], stamp[0], stamp_valid[3], stamp[3]);
    ahead_12 <= ahead(stamp_valid[1], stamp[1], stamp_valid[2], stamp[2]);
    ahead_13 <= ahead(stamp_valid[1], stamp[1], stamp_valid[3], stamp[3]);
    ahead_23 <= ahead(stamp_valid[2], stamp[2], stamp_valid[3], stamp[3]);
  end

  // A head change reaches the queue's outputs two edges later and the order
  // registers one edge after that, so it blocks the next two cycles, in which
  // they still describe the old heads.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
      settling <= '0;
    end else begin
      valid_q <= stamp_valid;
      settling <= {settling[0], |stamp_change};
    end
  end

  // Oldest feed with a record, one-hot
  // A feed takes part only while its FIFO holds a record, because waiting for
  // an older packet that is still being received or decoded on another feed
  // would hold the link's other feeds to one feed's rate.
  logic [FEEDS-1:0] ready;
  logic [FEEDS-1:0] oldest;

  assign ready = valid_q & record_valid;
  assign oldest[0] = ready[0] && (ahead_01 || !ready[1]) && (ahead_02 || !ready[2]) && (ahead_03 || !ready[3]);
  assign oldest[1] = ready[1] && (!ahead_01 || !ready[0]) && (ahead_12 || !ready[2]) && (ahead_13 || !ready[3]);
  assign oldest[2] = ready[2] && (!ahead_02 || !ready[0]) && (!ahead_12 || !ready[1]) && (ahead_23 || !ready[3]);
  assign oldest[3] = ready[3] && (!ahead_03 || !ready[0]) && (!ahead_13 || !ready[1]) && (!ahead_23 || !ready[2]);

  // Send decision
  logic [CREDIT_W-1:0] credits;
  logic send;

  assign send = |oldest && (credits != '0) && (settling == '0);

  always_comb begin
    for (int f = 0; f < FEEDS; f++) begin
      record_pop[f] = send && oldest[f];
      stamp_pop[f] = send && oldest[f] && record[f][RECORD_W-1];
    end
  end

  // Link credits, saturating at 15
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= '0;
    end else if (link_credit && !send && (credits != '1)) begin
      credits <= credits + 1'b1;
    end else if (send && !link_credit) begin
      credits <= credits - 1'b1;
    end
  end

  // Link record
  logic [63:0] send_stamp;
  logic [1:0] send_feed;
  logic [RECORD_W-1:0] send_record;

  always_comb begin
    send_stamp = '0;
    send_feed = '0;
    send_record = '0;
    for (int f = 0; f < FEEDS; f++) begin
      send_stamp |= {64{oldest[f]}} & stamp[f];
      send_feed |= {2{oldest[f]}} & 2'(f);
      send_record |= {RECORD_W{oldest[f]}} & record[f];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    link_data <= {send_stamp, send_feed, send_record};
  end

endmodule
