// Scan shift testbench
module scan_shift_tb;
  `include "scan_shift_chains.svh"

  localparam int MARKER_WIDTH = 4;
  localparam int MARGIN = 16;
  localparam int TAIL = 128 + MARKER_WIDTH * WIDTH;
  localparam int CYCLES = MAX_LENGTH + TAIL;

  logic clock = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;
  bit seen [CHAINS][CYCLES];
  int failures = 0;

  `include "scan_shift_dut.svh"

  // Give each chain its own marker position, so that crossed chains differ
  function automatic int marker_start(int chain);
    return MARKER_WIDTH * (CHAIN_BIT[chain] + 1);
  endfunction

  // Send alternating bits with one 0011 marker
  function automatic bit pattern(int chain, int cycle);
    int offset;
    offset = cycle - marker_start(chain);
    if (offset >= 0 && offset < MARKER_WIDTH) begin
      return offset >= MARKER_WIDTH / 2;
    end
    return cycle % 2 == 1;
  endfunction

  // Count the bits that differ from a chain of this length and polarity
  function automatic int mismatches(int chain, int length, bit invert, bit first_only);
    int count;
    count = 0;
    for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] != (pattern(chain, cycle - length + 1) ^ invert)) begin
        count++;
        if (first_only) begin
          return count;
        end
      end
    end
    return count;
  endfunction

  initial begin
    $display("scan_shift_tb: %0d chains, longest %0d, %0d shift cycles", CHAINS, MAX_LENGTH, CYCLES);

    // Shift, sampling every output after the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[CHAIN_BIT[chain]] = pattern(chain, cycle);
      end
      #5 clock = 1'b1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[CHAIN_BIT[chain]];
      end
      #1 clock = 1'b0;
      if (cycle % 1000 == 999) begin
        $display("scan_shift_tb: %0d cycles shifted", cycle + 1);
      end
    end

    // Measure each chain and check every bit that left it
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;
      int compared;
      int measured;
      int ones;
      bit measured_invert;
      string polarity;
      length = CHAIN_LENGTH[chain];
      compared = CYCLES - length + 1;
      wrong = mismatches(chain, length, CHAIN_INVERT[chain], 1'b0);
      polarity = CHAIN_INVERT[chain] ? "inverting" : "non-inverting";

      // The marker must leave the chain with a margin, or a length is not measurable
      measured = -1;
      measured_invert = 1'b0;
      for (int candidate = 1; candidate <= CYCLES - marker_start(chain) - MARKER_WIDTH - MARGIN && measured < 0; candidate++) begin
        for (int invert = 0; invert < 2 && measured < 0; invert++) begin
          if (mismatches(chain, candidate, invert[0], 1'b1) == 0) begin
            measured = candidate;
            measured_invert = invert[0];
          end
        end
      end

      if (wrong == 0 && measured == length && measured_invert == CHAIN_INVERT[chain]) begin
        $display("scan_shift_tb: chain %0d PASS: %0d stages measured, %s, %0d of %0d bits right",
                 CHAIN_BIT[chain], measured, polarity, compared, compared);
      end else begin
        failures++;
        $display("scan_shift_tb: chain %0d FAIL: %0d stages %s expected, %0d of %0d bits wrong",
                 CHAIN_BIT[chain], length, polarity, wrong, compared);
        ones = 0;
        for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
          ones += int'(seen[chain][cycle]);
        end
        if (measured > 0) begin
          polarity = measured_invert ? "inverting" : "non-inverting";
          $display("scan_shift_tb: chain %0d shifts through %0d stages, %s", CHAIN_BIT[chain], measured, polarity);
        end else if (ones == 0 || ones == compared) begin
          $display("scan_shift_tb: chain %0d is stuck at %0d", CHAIN_BIT[chain], ones == 0 ? 0 : 1);
        end else begin
          $display("scan_shift_tb: chain %0d does not shift as any chain of up to %0d stages",
                   CHAIN_BIT[chain], CYCLES - marker_start(chain) - MARKER_WIDTH - MARGIN);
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
