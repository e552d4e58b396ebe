// Scan shift bench for a stitched netlist. Every chain shifts a pseudo-random
// pattern at once, each on its own clock, and scan_out is compared with the
// pattern delayed by the chain's length and turned by its polarity. The chain
// table and the wrapper of the netlist come from scan_shift.py.
`timescale 1ns/1ps

module scan_shift_tb;
  import scan_shift_chains_pkg::*;

  // Shift clocks
  // All are within the 10 ns shift limit. They differ so that a flop on the
  // wrong clock breaks the pattern of its chain.
  localparam realtime PERIOD [3] = '{10.0, 12.0, 14.0};

  // Shifts past twice the chain length
  localparam int MARGIN = 64;

  logic clk_core = 1'b0;
  logic clk_mac = 1'b0;
  logic clk_ring = 1'b0;

  always #(PERIOD[CLOCK_CORE] / 2) clk_core = ~clk_core;
  always #(PERIOD[CLOCK_MAC] / 2) clk_mac = ~clk_mac;
  always #(PERIOD[CLOCK_RING] / 2) clk_ring = ~clk_ring;

  logic rst_core_n = 1'b0;
  logic rst_mac_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;

  // scan_in stays x until the pattern starts, so the first known bit at
  // scan_out counts the flops of the chain exactly.
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .clk_core(clk_core),
    .clk_mac(clk_mac),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_mac_n(rst_mac_n),
    .rst_ring_n(rst_ring_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int mismatches [CHAINS];
  int compared [CHAINS];
  int first_known [CHAINS] = '{default: -1};
  logic observed_inverting [CHAINS];
  bit [CHAINS-1:0] done;
  bit shifting = 1'b0;

  // Pattern: xorshift32, one state word a chain
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [31:0] chain_seed(int chain);
    return 32'h5ca11ed5 ^ (32'h9e3779b9 * (chain + 1));
  endfunction

  function automatic string polarity(logic inverting);
    if ($isunknown(inverting)) begin
      return "unknown";
    end
    return inverting ? "inverting" : "true";
  endfunction

  function automatic int last_step(int chain);
    return 2 * LENGTH[chain] + MARGIN;
  endfunction

  task automatic falling_edge(int clock);
    case (clock)
      CLOCK_CORE: @(negedge clk_core);
      CLOCK_MAC: @(negedge clk_mac);
      default: @(negedge clk_ring);
    endcase
  endtask

  // Shift of the chains on one clock
  // The pattern changes on the falling edge, and scan_out is read there too,
  // half a period after the rising edge that moved it.
  task automatic shift_chains(int clock);
    logic [31:0] drive_state [CHAINS];
    logic [31:0] expect_state [CHAINS];
    logic expected;
    int steps;

    steps = -1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      drive_state[chain] = chain_seed(chain);
      expect_state[chain] = chain_seed(chain);
      if (CLOCK[chain] == clock && last_step(chain) > steps) begin
        steps = last_step(chain);
      end
    end
    wait (shifting);

    for (int step = 0; step <= steps; step++) begin
      falling_edge(clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CLOCK[chain] != clock || step > last_step(chain)) begin
          continue;
        end
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = step;
        end
        if (step >= LENGTH[chain]) begin
          expected = expect_state[chain][0] ^ INVERTING[chain];
          if (step == LENGTH[chain]) begin
            observed_inverting[chain] = scan_out[chain] ^ expect_state[chain][0];
          end
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 5) begin
              $display("scan shift: chain %0d shift %0d: scan_out %b, expected %b at %0t",
                chain, step, scan_out[chain], expected, $time);
            end
          end
          expect_state[chain] = next_state(expect_state[chain]);
        end
        scan_in[chain] = drive_state[chain][0];
        drive_state[chain] = next_state(drive_state[chain]);
        if (step == last_step(chain)) begin
          done[chain] = 1'b1;
        end
      end
    end
  endtask

  initial shift_chains(CLOCK_CORE);
  initial shift_chains(CLOCK_MAC);
  initial shift_chains(CLOCK_RING);

  // Reset with the shift controls held, then shift
  initial begin
    #30ns;
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_ring_n = 1'b1;
    #30ns;
    shifting = 1'b1;
  end

  // Verdict
  initial begin : verdict
    int passed;
    int failed;
    bit pass;

    wait (&done);
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pass = mismatches[chain] == 0 && first_known[chain] == LENGTH[chain]
        && observed_inverting[chain] === INVERTING[chain] && compared[chain] > LENGTH[chain];
      if (pass) begin
        passed++;
      end else begin
        failed++;
      end
      $display("chain %0d: length %0d, first known bit after %0d shifts, polarity %s (observed %s), %0d bits compared, %0d mismatches: %s",
        chain, LENGTH[chain], first_known[chain], polarity(INVERTING[chain]),
        polarity(observed_inverting[chain]), compared[chain], mismatches[chain],
        pass ? "PASS" : "FAIL");
    end
    $display("Chains: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift: FAIL");
    end
    $display("scan shift: PASS");
    $finish;
  end

  // Time-out at one and a half times the longest shift
  initial begin : watchdog
    int longest;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (last_step(chain) > longest) begin
        longest = last_step(chain);
      end
    end
    #((longest + 40) * PERIOD[CLOCK_RING] * 1.5 + 1000ns);
    $fatal(1, "scan shift: FAIL, time-out before every chain was shifted");
  end

endmodule
