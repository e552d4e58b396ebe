// Cluster top: eight decoder partitions, receive-time stamping, two record
// links merged in receive-time order, and hop 0 of the register ring.
module mdd_cluster
  import mdd_pkg::*;
(
  input  logic clk_core,
  input  logic clk_mac,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_mac_n,
  input  logic rst_ring_n,

  input  logic [7:0] rx_tvalid,
  input  logic [511:0] rx_tdata,
  input  logic [63:0] rx_tkeep,
  input  logic [7:0] rx_tlast,
  input  logic [7:0] rx_tuser,
  output logic [7:0] rx_tready,

  input  logic [63:0] time_now,

  output logic rec0_valid,
  output logic [LINK_RECORD_W-1:0] rec0_data,
  input  logic rec0_credit,
  output logic rec1_valid,
  output logic [LINK_RECORD_W-1:0] rec1_data,
  input  logic rec1_credit,

  input  logic [7:0] ring_in_data,
  input  logic ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic ring_out_frame,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in,
  output logic [CLUSTER_SCAN_CHAINS-1:0] scan_out
);

  localparam int FEEDS = 8;
  localparam int RECORD_FIFO_DEPTH = 2;
  localparam int STAMP_DEPTH = PACKETS_IN_FLIGHT + RECORD_FIFO_DEPTH;

  // Reset synchronizers
  logic core_reset_n;
  logic ring_reset_n;

  mdd_reset_sync u_core_reset (
    .clk(clk_core),
    .reset_in_n(rst_core_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n)
  );

  mdd_reset_sync u_ring_reset (
    .clk(clk_ring),
    .reset_in_n(rst_ring_n),
    .test_mode(test_mode),
    .reset_out_n(ring_reset_n)
  );

  // Pin registers
  logic [63:0] time_reg;
  logic link0_credit;
  logic link1_credit;

  always_ff @(posedge clk_core) begin
    time_reg <= time_now;
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      link0_credit <= 1'b0;
      link1_credit <= 1'b0;
    end else begin
      link0_credit <= rec0_credit;
      link1_credit <= rec1_credit;
    end
  end

  // First grants
  // A partition's core reset synchronizer can release up to six edges after
  // ours, and a credit pulse that reaches it still in reset is lost. core_able
  // starts the record FIFOs' grants, so it rises only at our eighth edge out
  // of reset, in time for a partition released up to nine edges after us.
  localparam int CORE_ABLE_DELAY = 8;
  localparam int ABLE_COUNT_W = $clog2(CORE_ABLE_DELAY);

  logic [ABLE_COUNT_W-1:0] able_count;
  logic core_able;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      able_count <= '0;
      core_able <= 1'b0;
    end else if (!core_able) begin
      able_count <= able_count + 1'b1;
      core_able <= (able_count == ABLE_COUNT_W'(CORE_ABLE_DELAY - 1));
    end
  end

  // Ring node and cluster registers
  logic [FEEDS:0][7:0] ring_data;
  logic [FEEDS:0] ring_frame;
  logic access_valid;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;

  mdd_ring_node #(
    .TAKE_BROADCAST(1'b0)
  ) u_ring_node (
    .clk_ring(clk_ring),
    .ring_reset_n(ring_reset_n),
    .clk_core(clk_core),
    .core_reset_n(core_reset_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_data[0]),
    .ring_out_frame(ring_frame[0]),
    .core_able(core_able),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  mdd_cluster_regs u_regs (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .link0_sent(rec0_valid),
    .link1_sent(rec1_valid)
  );

  assign ring_out_data = ring_data[FEEDS];
  assign ring_out_frame = ring_frame[FEEDS];

  // Partitions
  logic [FEEDS-1:0] pkt_start;
  logic [FEEDS-1:0] rec_valid;
  logic [FEEDS-1:0][RECORD_W-1:0] rec_data;
  logic [FEEDS-1:0] rec_credit;
  logic [FEEDS:0][SCAN_CHAINS-1:0] scan_chain;

  assign scan_chain[0] = scan_in[SCAN_CHAINS-1:0];

  mdd_decoder u_feed0 (
    .clk_core(clk_core),
    .clk_mac(clk_mac),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_mac_n(rst_mac_n),
    .rst_ring_n(rst_ring_n),
    .rx_tvalid(rx_tvalid[0]),
    .rx_tdata(rx_tdata[63:0]),
    .rx_tkeep(rx_tkeep[7:0]),
    .rx_tlast(rx_tlast[0]),
    .rx_tuser(rx_tuser[0]),
    .rx_tready(rx_tready[0]),
    .pkt_start(pkt_start[0]),
    .rec_valid(rec_valid[0]),
    .rec_data(rec_data[0]),
    .rec_credit(rec_credit[0]),
    .ring_in_data(ring_data[0]),
    .ring_in_frame(ring_frame[0]),
    .ring_out_data(ring_data[1]),
    .ring_out_frame(ring_frame[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1])
  );

  mdd_decoder u_feed1 (
    .clk_core(clk_core),
    .clk_mac(clk_mac),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_mac_n(rst_mac_n),
    .rst_ring_n(rst_ring_n),
    .rx_tvalid(rx_tvalid[1]),
    .rx_tdata(rx_tdata[127:64]),
    .rx_tkeep(rx_tkeep[15:8]),
    .rx_tlast(rx_tlast[1]),
    .rx_tuser(rx_tuser[1]),
    .rx_tready(rx_tready[1]),
    .pkt_start(pkt_start[1]),
    .rec_valid(rec_valid[1]),
    .rec_data(rec_data[1]),
    .rec_credit(rec_credit[1]),
    .ring_in_data(ring_data[1]),
    .ring_in_frame(ring_frame[1]),
    .ring_out_data(ring_data[2]),
    .ring_out_frame(ring_frame[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2])
  );

  mdd_decoder u_feed2 (
    .clk_core(clk_core),
    .clk_mac(clk_mac),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_mac_n(rst_mac_n),
    .rst_ring_n(rst_ring_n),
    .rx_tvalid(rx_tvalid[2]),
    .rx_tdata(rx_tdata[191:128]),
    .rx_tkeep(rx_tkeep[23:16]),
    .rx_tlast(rx_tlast[2]),
    .rx_tuser(rx_tuser[2]),
    .rx_tready(rx_tready[2]),
    .pkt_start(pkt_start[2]),
    .rec_valid(rec_valid[2]),
    .rec_data(rec_data[2]),
    .rec_credit(rec_credit[2]),
    .ring_in_data(ring_data[2]),
    .ring_in_frame(ring_frame[2]),
    .ring_out_data(ring_data[3]),
    .ring_out_frame(ring_frame[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3])
  );

  mdd_decoder u_feed3 (
    .clk_core(clk_core),
    .clk_mac(clk_mac),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_mac_n(rst_mac_n),
    .rst_ring_n(rst_ring_n),
    .rx_tvalid(rx_tvalid[3]),
    .rx_tdata(rx_tdata[255:192]),
    .rx_tkeep(rx_tkeep[31:24]),
    .rx_tlast(rx_tlast[3]),
    .rx_tuser(rx_tuser[3]),
    .rx_tready(rx_tready[3]),
    .pkt_start(pkt_start[3]),
    .rec_valid(rec_valid[3]),
    .rec_data(rec_data[3]),
    .rec_credit(rec_credit[3]),
    .ring_in_data(ring_data[3]),
    .ring_in_frame(ring_frame[3]),
    .ring_out_data(ring_data[4]),
    .ring_out_frame(ring_frame[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4])
  );

  mdd_decoder u_feed4 (
    .clk_core(clk_core),
    .clk_mac(clk_mac),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_mac_n(rst_mac_n),
    .rst_ring_n(rst_ring_n),
    .rx_tvalid(rx_tvalid[4]),
    .rx_tdata(rx_tdata[319:256]),
    .rx_tkeep(rx_tkeep[39:32]),
    .rx_tlast(rx_tlast[4]),
    .rx_tuser(rx_tuser[4]),
    .rx_tready(rx_tready[4]),
    .pkt_start(pkt_start[4]),
    .rec_valid(rec_valid[4]),
    .rec_data(rec_data[4]),
    .rec_credit(rec_credit[4]),
    .ring_in_data(ring_data[4]),
    .ring_in_frame(ring_frame[4]),
    .ring_out_data(ring_data[5]),
    .ring_out_frame(ring_frame[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[4]),
    .scan_out(scan_chain[5])
  );

  mdd_decoder u_feed5 (
    .clk_core(clk_core),
    .clk_mac(clk_mac),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_mac_n(rst_mac_n),
    .rst_ring_n(rst_ring_n),
    .rx_tvalid(rx_tvalid[5]),
    .rx_tdata(rx_tdata[383:320]),
    .rx_tkeep(rx_tkeep[47:40]),
    .rx_tlast(rx_tlast[5]),
    .rx_tuser(rx_tuser[5]),
    .rx_tready(rx_tready[5]),
    .pkt_start(pkt_start[5]),
    .rec_valid(rec_valid[5]),
    .rec_data(rec_data[5]),
    .rec_credit(rec_credit[5]),
    .ring_in_data(ring_data[5]),
    .ring_in_frame(ring_frame[5]),
    .ring_out_data(ring_data[6]),
    .ring_out_frame(ring_frame[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[5]),
    .scan_out(scan_chain[6])
  );

  mdd_decoder u_feed6 (
    .clk_core(clk_core),
    .clk_mac(clk_mac),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_mac_n(rst_mac_n),
    .rst_ring_n(rst_ring_n),
    .rx_tvalid(rx_tvalid[6]),
    .rx_tdata(rx_tdata[447:384]),
    .rx_tkeep(rx_tkeep[55:48]),
    .rx_tlast(rx_tlast[6]),
    .rx_tuser(rx_tuser[6]),
    .rx_tready(rx_tready[6]),
    .pkt_start(pkt_start[6]),
    .rec_valid(rec_valid[6]),
    .rec_data(rec_data[6]),
    .rec_credit(rec_credit[6]),
    .ring_in_data(ring_data[6]),
    .ring_in_frame(ring_frame[6]),
    .ring_out_data(ring_data[7]),
    .ring_out_frame(ring_frame[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[6]),
    .scan_out(scan_chain[7])
  );

  mdd_decoder u_feed7 (
    .clk_core(clk_core),
    .clk_mac(clk_mac),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_mac_n(rst_mac_n),
    .rst_ring_n(rst_ring_n),
    .rx_tvalid(rx_tvalid[7]),
    .rx_tdata(rx_tdata[511:448]),
    .rx_tkeep(rx_tkeep[63:56]),
    .rx_tlast(rx_tlast[7]),
    .rx_tuser(rx_tuser[7]),
    .rx_tready(rx_tready[7]),
    .pkt_start(pkt_start[7]),
    .rec_valid(rec_valid[7]),
    .rec_data(rec_data[7]),
    .rec_credit(rec_credit[7]),
    .ring_in_data(ring_data[7]),
    .ring_in_frame(ring_frame[7]),
    .ring_out_data(ring_data[8]),
    .ring_out_frame(ring_frame[8]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[7]),
    .scan_out(scan_chain[8])
  );

  // Stamp queues and record FIFOs
  logic [FEEDS-1:0] stamp_valid;
  logic [FEEDS-1:0][63:0] stamp;
  logic [FEEDS-1:0] stamp_change;
  logic [FEEDS-1:0] stamp_pop;
  logic [FEEDS-1:0] record_valid;
  logic [FEEDS-1:0][RECORD_W-1:0] record;
  logic [FEEDS-1:0] record_pop;

  for (genvar f = 0; f < FEEDS; f++) begin : g_feed
    mdd_stamp_queue #(
      .DEPTH(STAMP_DEPTH)
    ) u_stamp_queue (
      .clk(clk_core),
      .reset_n(core_reset_n),
      .scan_en(scan_en),
      .push(pkt_start[f]),
      .push_stamp(time_reg),
      .pop(stamp_pop[f]),
      .head_valid(stamp_valid[f]),
      .head_stamp(stamp[f]),
      .head_change(stamp_change[f])
    );

    mdd_record_fifo #(
      .DEPTH(RECORD_FIFO_DEPTH)
    ) u_record_fifo (
      .clk(clk_core),
      .reset_n(core_reset_n),
      .scan_en(scan_en),
      .start(core_able),
      .rec_valid(rec_valid[f]),
      .rec_data(rec_data[f]),
      .rec_credit(rec_credit[f]),
      .head_valid(record_valid[f]),
      .head_record(record[f]),
      .pop(record_pop[f])
    );
  end

  // Link merges
  mdd_merge u_merge0 (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .stamp_valid(stamp_valid[3:0]),
    .stamp(stamp[3:0]),
    .stamp_change(stamp_change[3:0]),
    .stamp_pop(stamp_pop[3:0]),
    .record_valid(record_valid[3:0]),
    .record(record[3:0]),
    .record_pop(record_pop[3:0]),
    .link_credit(link0_credit),
    .link_valid(rec0_valid),
    .link_data(rec0_data)
  );

  mdd_merge u_merge1 (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .stamp_valid(stamp_valid[7:4]),
    .stamp(stamp[7:4]),
    .stamp_change(stamp_change[7:4]),
    .stamp_pop(stamp_pop[7:4]),
    .record_valid(record_valid[7:4]),
    .record(record[7:4]),
    .record_pop(record_pop[7:4]),
    .link_credit(link1_credit),
    .link_valid(rec1_valid),
    .link_data(rec1_data)
  );

  // Scan chains 0 to 9 run through the partitions; the top's own chains are
  // stitched after placement.
  assign scan_out[SCAN_CHAINS-1:0] = scan_chain[FEEDS];
  assign scan_out[CLUSTER_SCAN_CHAINS-1:SCAN_CHAINS] = '0;

endmodule
