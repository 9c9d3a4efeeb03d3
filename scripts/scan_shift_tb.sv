// Scan shift testbench
module scan_shift_tb;
  `include "scan_shift_chains.svh"

  localparam int CYCLES = MAX_LENGTH + 256;

  logic clock = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;
  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];
  logic [31:0] state = 32'h1d2c_3b4a;
  int failures = 0;

  `include "scan_shift_dut.svh"

  // Advance the pattern generator (xorshift32)
  function automatic logic [31:0] next_state(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Count mismatches for a given length and polarity
  function automatic int mismatches(int chain, int length, bit invert);
    int count;
    count = 0;
    for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] != (sent[chain][cycle - length + 1] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    $display("scan_shift_tb: %0d chains, longest %0d, %0d shift cycles", CHAINS, MAX_LENGTH, CYCLES);

    // Shift the pattern, sampling each output after the edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = next_state(state);
        sent[chain][cycle] = state[7];
        scan_in[CHAIN_BIT[chain]] = state[7];
      end
      #20 clock = 1'b1;
      #20;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[CHAIN_BIT[chain]];
      end
      clock = 1'b0;
      #10;
      if (cycle % 1000 == 999) begin
        $display("scan_shift_tb: %0d cycles shifted", cycle + 1);
      end
    end

    // Compare each chain, and measure it when it fails
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int count;
      length = CHAIN_LENGTH[chain];
      count = mismatches(chain, length, length % 2 == 1);
      if (count == 0) begin
        $display("scan_shift_tb: chain %0d PASS: length %0d, %0d bits compared", CHAIN_BIT[chain], length, CYCLES - length + 1);
      end else begin
        int measured;
        bit polarity;
        measured = -1;
        polarity = 1'b0;
        failures++;
        for (int candidate = 1; candidate < CYCLES - 64 && measured < 0; candidate++) begin
          for (int invert = 0; invert < 2; invert++) begin
            if (measured < 0 && mismatches(chain, candidate, invert[0]) == 0) begin
              measured = candidate;
              polarity = invert[0];
            end
          end
        end
        $display("scan_shift_tb: chain %0d FAIL: length %0d expected, %0d of %0d bits wrong", CHAIN_BIT[chain], length, count, CYCLES - length + 1);
        if (measured > 0 && polarity) begin
          $display("scan_shift_tb: chain %0d shifts as an inverting chain of %0d stages", CHAIN_BIT[chain], measured);
        end else if (measured > 0) begin
          $display("scan_shift_tb: chain %0d shifts as a non-inverting chain of %0d stages", CHAIN_BIT[chain], measured);
        end else begin
          $display("scan_shift_tb: chain %0d does not shift as any chain up to %0d stages", CHAIN_BIT[chain], CYCLES - 65);
        end
      end
    end

    if (failures == 0) begin
      $display("scan_shift_tb: RESULT PASS");
    end else begin
      $display("scan_shift_tb: RESULT FAIL %0d chains", failures);
    end
    $finish;
  end
endmodule
