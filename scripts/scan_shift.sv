// Scan shift simulation

`timescale 1ns/10ps

module scan_shift;

  parameter int CHAINS = 8;
  parameter int CYCLES = 1100;
  parameter int MIN_COMPARED = 100;
  parameter real PERIOD_NS = 40.0;

  logic               test_clock = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  logic [CHAINS-1:0]  pattern [CYCLES];
  logic [CHAINS-1:0]  observed [CYCLES];
  logic [31:0]        lfsr [CHAINS];

  // Shift mode: both clock ports on one tester clock, resets held off
  elblag_trig dut (
    .clk(test_clock),
    .rst_n(1'b1),
    .s_iq_tvalid(1'b0),
    .s_iq_tdata(32'h0),
    .m_cap_tvalid(),
    .m_cap_tdata(),
    .m_cap_tuser(),
    .m_cap_tlast(),
    .m_cap_tready(1'b0),
    .trig_pulse(),
    .trig_index(),
    .pt_in_valid(1'b0),
    .pt_in_data(128'h0),
    .pt_out_valid(),
    .pt_out_data(),
    .ring_clk(test_clock),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(8'h0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) test_clock = !test_clock;

  // Measure one chain: the smallest delay at which every observed bit
  // repeats the bit shifted in that many cycles earlier
  function automatic int chain_delay(int chain);
    bit match;
    for (int delay = 0; delay <= CYCLES - MIN_COMPARED; delay++) begin
      match = 1'b1;
      for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
        match = observed[cycle][chain] === pattern[cycle - delay][chain];
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int delay;
    int unknown;
    int ones;

    // Fill each chain's pattern from its own LFSR
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'hA300_0001 : 32'h0);
      end
    end
    $display("scan_shift: shifting %0d cycles through %0d chains at %.1f ns", CYCLES, CHAINS, PERIOD_NS);
    $fflush();

    // Drive and sample on the falling edge, away from the shift edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge test_clock);
      observed[cycle] = scan_out;
      scan_in = pattern[cycle];
      if (cycle % 250 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
        $fflush();
      end
    end

    // Report each chain's measured length
    for (int chain = 0; chain < CHAINS; chain++) begin
      delay = chain_delay(chain);
      unknown = 0;
      ones = 0;
      for (int cycle = CYCLES / 2; cycle < CYCLES; cycle++) begin
        unknown += $isunknown(observed[cycle][chain]);
        ones += observed[cycle][chain] === 1'b1;
      end
      if (delay >= 0) begin
        $display("scan_shift: chain %0d length %0d", chain, delay);
      end else begin
        $display("scan_shift: chain %0d broken: no delay repeats the pattern, last %0d cycles show %0d unknown and %0d one bits",
                 chain, CYCLES - CYCLES / 2, unknown, ones);
      end
    end
    $display("scan_shift: simulation done");
    $finish;
  end

endmodule
