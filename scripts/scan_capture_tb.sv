// Scan capture testbench
`timescale 1ns/1ps

module scan_capture_tb;
  `include "scan_capture_chains.svh"

  // Load zero is a flush that is unloaded without a capture, and the last
  // load only unloads the last capture.
  localparam int LOADS = PATTERNS + 2;
  localparam int CYCLES = LOADS * MAX_LENGTH + PATTERNS;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;

  logic [31:0] random_state [CHAINS];
  bit flush_level [CHAINS];
  bit flush_bits [CHAINS][MAX_LENGTH];
  logic sample [CHAINS];
  int unknown_count [PATTERNS + 1][CHAINS];
  int flush_unknown [CHAINS];
  int flush_wrong [CHAINS];
  int cycles = 0;
  int total_unknown = 0;
  int failures = 0;

  `include "scan_capture_dut.svh"

  // Seed each chain's generator from the load and the chain
  function automatic logic [31:0] seed(int load, int chain);
    logic [31:0] value;
    value = 32'h2545_F491 ^ (32'h9E37_79B9 * (load + 1)) ^ (32'h85EB_CA6B * (chain_bit[chain] + 1));
    return (value == 0) ? 32'h1 : value;
  endfunction

  // Step a xorshift generator and return one bit
  // Icarus's time grows with the toggles in the shift, so the flush changes
  // its bit once in 16 cycles on average and the last load shifts in zeros.
  function automatic bit next_bit(int load, int chain);
    logic [31:0] value;
    value = random_state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[chain] = value;
    if (load == LOADS - 1) begin
      return 1'b0;
    end
    if (load == 0 && value[31:28] == 0) begin
      flush_level[chain] = !flush_level[chain];
    end
    return (load == 0) ? flush_level[chain] : value[31];
  endfunction

  // Clock every chain once and sample the scan outputs after the edge
  task automatic pulse;
    #5 clock = 1'b1;
    #4;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sample[chain] = scan_out[chain_bit[chain]];
    end
    #1 clock = 1'b0;
    cycles++;
    if (cycles % 1000 == 0) begin
      $display("scan_capture_tb: %0d of %0d cycles", cycles, CYCLES);
    end
    $fflush();
  endtask

  // Judge unload bit k of a chain, which comes from chain position length - 1 - k
  task automatic observe(int load, int chain, int k);
    int length;
    int position;
    bit expected;
    length = chain_length[chain];
    position = length - 1 - k;
    if (load == 0) begin
      expected = flush_bits[chain][MAX_LENGTH - length + k] ^ chain_invert[chain];
      if ($isunknown(sample[chain])) begin
        flush_unknown[chain]++;
      end else if (sample[chain] !== expected) begin
        flush_wrong[chain]++;
      end
    end else if ($isunknown(sample[chain])) begin
      unknown_count[load][chain]++;
      total_unknown++;
      $display("scan_capture_tb: unknown %0d %0d %0d %b", load, chain_bit[chain], position, sample[chain]);
    end
  endtask

  initial begin
    $display("scan_capture_tb: %0d chains, longest %0d, %0d patterns, %0d cycles",
             CHAINS, MAX_LENGTH, PATTERNS, CYCLES);

    for (int load = 0; load < LOADS; load++) begin
      if (load == 0) begin
        $display("scan_capture_tb: flush: loading");
      end else if (load <= PATTERNS) begin
        $display("scan_capture_tb: pattern %0d: loading", load);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        random_state[chain] = seed(load, chain);
      end

      // Shift in this load, shifting out the one before it
      for (int step = 0; step < MAX_LENGTH; step++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          bit value;
          value = next_bit(load, chain);
          scan_in[chain_bit[chain]] = value;
          if (load == 0) begin
            flush_bits[chain][step] = value;
          end
          if (load > 0 && step < chain_length[chain]) begin
            observe(load - 1, chain, step);
          end
        end
        pulse();
      end

      // Report the unload that this load finished
      if (load == 1) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (flush_unknown[chain] == 0 && flush_wrong[chain] == 0) begin
            $display("scan_capture_tb: flush: chain %0d unloaded all %0d bits as loaded",
                     chain_bit[chain], chain_length[chain]);
          end else begin
            failures++;
            $display("scan_capture_tb: flush: chain %0d FAIL: %0d unknown and %0d wrong of %0d bits",
                     chain_bit[chain], flush_unknown[chain], flush_wrong[chain], chain_length[chain]);
          end
        end
      end else if (load > 1) begin
        int count;
        count = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          count += unknown_count[load - 1][chain];
        end
        $display("scan_capture_tb: pattern %0d: %0d unknown bits unloaded", load - 1, count);
      end

      // Capture once on every chain's clock with scan_en low
      if (load >= 1 && load <= PATTERNS) begin
        $display("scan_capture_tb: pattern %0d: capturing", load);
        scan_en = 1'b0;
        pulse();
        scan_en = 1'b1;
      end
    end

    // Sum per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int count;
      count = 0;
      for (int pattern = 1; pattern <= PATTERNS; pattern++) begin
        count += unknown_count[pattern][chain];
      end
      $display("scan_capture_tb: chain %0d: %0d unknown bits in %0d patterns of %0d bits",
               chain_bit[chain], count, PATTERNS, chain_length[chain]);
    end

    if (failures > 0) begin
      $display("scan_capture_tb: RESULT FAIL %0d chains did not flush", failures);
    end else if (total_unknown > 0) begin
      $display("scan_capture_tb: RESULT FAIL %0d unknown bits", total_unknown);
    end else begin
      $display("scan_capture_tb: RESULT PASS");
    end
    $finish;
  end
endmodule
