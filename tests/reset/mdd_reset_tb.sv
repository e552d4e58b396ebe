// Four-state reset bench: the cluster's control outputs are never unknown
// once the resets have acted, through a full reset and one reset of each
// domain alone. Every input is held at a known value and no traffic is sent,
// so records and ring frames do not appear. A record or ring byte may be X
// only while its valid or frame is low.
`timescale 1ns/1ps

module mdd_reset_tb;

  localparam real CORE_PERIOD = 0.853333;
  localparam real MAC_PERIOD = 2.56;
  localparam real RING_PERIOD = 10.0;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_mac = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    #0.11;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.37;
    forever #(MAC_PERIOD / 2.0) clk_mac = ~clk_mac;
  end

  initial begin
    #1.93;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // Design
  logic rst_core_n = 1'b1;
  logic rst_mac_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic [7:0] rx_tready;
  logic rec0_valid;
  logic [255:0] rec0_data;
  logic rec1_valid;
  logic [255:0] rec1_data;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [12:0] scan_out;

  mdd_cluster dut (
    .clk_core(clk_core),
    .clk_mac(clk_mac),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_mac_n(rst_mac_n),
    .rst_ring_n(rst_ring_n),
    .rx_tvalid(8'h00),
    .rx_tdata({8{64'h0123_4567_89AB_CDEF}}),
    .rx_tkeep({8{8'hFF}}),
    .rx_tlast(8'h00),
    .rx_tuser(8'h00),
    .rx_tready(rx_tready),
    .time_now(64'h0000_0100_0000_0000),
    .rec0_valid(rec0_valid),
    .rec0_data(rec0_data),
    .rec0_credit(1'b0),
    .rec1_valid(rec1_valid),
    .rec1_data(rec1_data),
    .rec1_credit(1'b0),
    .ring_in_data(8'h00),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(13'h0000),
    .scan_out(scan_out)
  );

  // Checks
  // They start once every reset has been held for a few edges of its clock.
  bit checking = 1'b0;
  int errors = 0;
  int samples = 0;
  int ready_samples = 0;
  string phase = "power-up";

  task automatic check_outputs(input string when);
    if ($isunknown(rx_tready)) begin
      errors++;
      $error("%s, %s: rx_tready = %b", phase, when, rx_tready);
    end
    if ($isunknown(rec0_valid) || $isunknown(rec1_valid)) begin
      errors++;
      $error("%s, %s: rec0_valid = %b, rec1_valid = %b", phase, when, rec0_valid, rec1_valid);
    end
    if ($isunknown(ring_out_frame)) begin
      errors++;
      $error("%s, %s: ring_out_frame = %b", phase, when, ring_out_frame);
    end
    if ($isunknown(scan_out)) begin
      errors++;
      $error("%s, %s: scan_out = %b", phase, when, scan_out);
    end
    if (rec0_valid === 1'b1 && $isunknown(rec0_data)) begin
      errors++;
      $error("%s, %s: rec0_data has unknown bits while rec0_valid is high", phase, when);
    end
    if (rec1_valid === 1'b1 && $isunknown(rec1_data)) begin
      errors++;
      $error("%s, %s: rec1_data has unknown bits while rec1_valid is high", phase, when);
    end
    if (ring_out_frame === 1'b1 && $isunknown(ring_out_data)) begin
      errors++;
      $error("%s, %s: ring_out_data = %b while ring_out_frame is high", phase, when, ring_out_data);
    end
    if ((!rst_core_n || !rst_mac_n) && rx_tready !== 8'h00) begin
      errors++;
      $error("%s, %s: rx_tready = %b while a core or MAC reset is asserted", phase, when, rx_tready);
    end
  endtask

  // Sampled on each clock's falling edge, and on every change in between
  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      check_outputs("clk_core");
      if (rx_tready === 8'hFF) begin
        ready_samples++;
      end
    end
  end

  always @(negedge clk_mac) begin
    if (checking) begin
      check_outputs("clk_mac");
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      check_outputs("clk_ring");
    end
  end

  always @(rx_tready or rec0_valid or rec1_valid or ring_out_frame or scan_out) begin
    if (checking) begin
      #0 check_outputs("change");
    end
  end

  // Stimulus
  // Resets move 50 ps after a falling edge, so that no check samples them in
  // the same time step as the outputs that they drive.
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic assert_core_reset(input int cycles);
    @(negedge clk_core);
    #0.05;
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);
    #0.05;
    rst_core_n = 1'b1;
  endtask

  task automatic assert_mac_reset(input int cycles);
    @(negedge clk_mac);
    #0.05;
    rst_mac_n = 1'b0;
    repeat (cycles) @(posedge clk_mac);
    @(negedge clk_mac);
    #0.05;
    rst_mac_n = 1'b1;
  endtask

  task automatic assert_ring_reset(input int cycles);
    @(negedge clk_ring);
    #0.05;
    rst_ring_n = 1'b0;
    repeat (cycles) @(posedge clk_ring);
    @(negedge clk_ring);
    #0.05;
    rst_ring_n = 1'b1;
  endtask

  int ready_before;

  initial begin
    // Full reset
    // The resets start high, so that the synchronizers see a falling edge.
    #2.5;
    phase = "full reset";
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (4) @(posedge clk_ring);
    checking = 1'b1;
    check_outputs("held");
    @(negedge clk_ring);
    #0.05;
    rst_ring_n = 1'b1;
    @(negedge clk_mac);
    #0.05;
    rst_mac_n = 1'b1;
    @(negedge clk_core);
    #0.05;
    rst_core_n = 1'b1;

    // Sweep and idle
    phase = "after full reset";
    core_cycles(320);
    if (ready_samples == 0) begin
      errors++;
      $error("rx_tready never rose after the full reset");
    end

    // Each domain alone
    phase = "core reset alone";
    assert_core_reset(8);
    ready_before = ready_samples;
    core_cycles(320);
    if (ready_samples == ready_before) begin
      errors++;
      $error("rx_tready never rose after the core reset");
    end

    phase = "MAC reset alone";
    assert_mac_reset(4);
    ready_before = ready_samples;
    core_cycles(100);
    if (ready_samples == ready_before) begin
      errors++;
      $error("rx_tready never rose after the MAC reset");
    end

    phase = "ring reset alone";
    assert_ring_reset(4);
    core_cycles(100);

    phase = "end";
    if (samples < 800) begin
      errors++;
      $error("only %0d core samples were checked", samples);
    end
    $display("reset check: %0d core samples, %0d errors", samples, errors);
    if (errors != 0) begin
      $fatal(1, "reset check failed");
    end
    $finish;
  end

endmodule
