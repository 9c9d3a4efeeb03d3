// CRC-32 over link beats

module rsq_crc32 (
  input  logic        clk,
  input  logic        first,
  input  logic [63:0] data,
  output logic        match
);

  // Reflected IEEE 802.3 polynomial 0xEDB88320, one row per state bit.
  // STATE*_MASK selects the old state bits, DATA*_MASK the data bits
  // (data bit 0 enters first), so each bit is a single balanced XOR tree.
  localparam logic [1023:0] STATE64_MASK = {
    32'ha40da72d,
    32'h760b74bb,
    32'h9f081d70,
    32'hcf840eb8,
    32'h43cfa071,
    32'h05ea7715,
    32'h02f53b8a,
    32'ha5773ae8,
    32'hf6b63a59,
    32'hfb5b1d2c,
    32'hd9a029bb,
    32'h48ddb3f0,
    32'h00637ed5,
    32'h8031bf6a,
    32'hc018dfb5,
    32'h600c6fda,
    32'h940b90c0,
    32'h4a05c860,
    32'ha502e430,
    32'hd2817218,
    32'h6940b90c,
    32'h34a05c86,
    32'h3e5d896e,
    32'h3b23639a,
    32'h9d91b1cd,
    32'h4ec8d8e6,
    32'h0369cb5e,
    32'h81b4e5af,
    32'h40da72d7,
    32'h206d396b,
    32'h90369cb5,
    32'h481b4e5a
  };
  localparam logic [2047:0] DATA64_MASK = {
    64'h826880efa40da72d,
    64'hc35cc098760b74bb,
    64'he3c6e0a39f081d70,
    64'h71e37051cf840eb8,
    64'hba9938c743cfa071,
    64'hdf241c8c05ea7715,
    64'h6f920e4602f53b8a,
    64'hb5a187cca5773ae8,
    64'hd8b84309f6b63a59,
    64'h6c5c2184fb5b1d2c,
    64'hb446902dd9a029bb,
    64'hd84bc8f948ddb3f0,
    64'hee4d649300637ed5,
    64'h7726b2498031bf6a,
    64'h3b935924c018dfb5,
    64'h1dc9ac92600c6fda,
    64'h8c8c56a6940b90c0,
    64'h46462b534a05c860,
    64'h232315a9a502e430,
    64'h11918ad4d2817218,
    64'h08c8c56a6940b90c,
    64'h046462b534a05c86,
    64'h805ab1b53e5d896e,
    64'hc245d8353b23639a,
    64'h6122ec1a9d91b1cd,
    64'h3091760d4ec8d8e6,
    64'h9a203be90369cb5e,
    64'h4d101df481b4e5af,
    64'h26880efa40da72d7,
    64'h1344077d206d396b,
    64'h09a203be90369cb5,
    64'h04d101df481b4e5a
  };
  localparam logic [1023:0] STATE32_MASK = {
    32'h826880ef,
    32'hc35cc098,
    32'he3c6e0a3,
    32'h71e37051,
    32'hba9938c7,
    32'hdf241c8c,
    32'h6f920e46,
    32'hb5a187cc,
    32'hd8b84309,
    32'h6c5c2184,
    32'hb446902d,
    32'hd84bc8f9,
    32'hee4d6493,
    32'h7726b249,
    32'h3b935924,
    32'h1dc9ac92,
    32'h8c8c56a6,
    32'h46462b53,
    32'h232315a9,
    32'h11918ad4,
    32'h08c8c56a,
    32'h046462b5,
    32'h805ab1b5,
    32'hc245d835,
    32'h6122ec1a,
    32'h3091760d,
    32'h9a203be9,
    32'h4d101df4,
    32'h26880efa,
    32'h1344077d,
    32'h09a203be,
    32'h04d101df
  };
  localparam logic [1023:0] DATA32_MASK = {
    32'h826880ef,
    32'hc35cc098,
    32'he3c6e0a3,
    32'h71e37051,
    32'hba9938c7,
    32'hdf241c8c,
    32'h6f920e46,
    32'hb5a187cc,
    32'hd8b84309,
    32'h6c5c2184,
    32'hb446902d,
    32'hd84bc8f9,
    32'hee4d6493,
    32'h7726b249,
    32'h3b935924,
    32'h1dc9ac92,
    32'h8c8c56a6,
    32'h46462b53,
    32'h232315a9,
    32'h11918ad4,
    32'h08c8c56a,
    32'h046462b5,
    32'h805ab1b5,
    32'hc245d835,
    32'h6122ec1a,
    32'h3091760d,
    32'h9a203be9,
    32'h4d101df4,
    32'h26880efa,
    32'h1344077d,
    32'h09a203be,
    32'h04d101df
  };

  localparam logic [31:0] CRC_INIT = 32'hffffffff;

  logic [31:0] state;
  logic [31:0] state_in;
  logic [31:0] state_next;
  logic [31:0] state_last;

  // restart at beat 0
  assign state_in = first ? CRC_INIT : state;

  // advance by a whole beat
  for (genvar i = 0; i < 32; i++) begin : g_beat
    assign state_next[i] = ^(state_in & STATE64_MASK[i*32 +: 32]) ^ ^(data & DATA64_MASK[i*64 +: 64]);
  end

  // advance by the low half of the last beat
  for (genvar i = 0; i < 32; i++) begin : g_last
    assign state_last[i] = ^(state & STATE32_MASK[i*32 +: 32]) ^ ^(data[31:0] & DATA32_MASK[i*32 +: 32]);
  end

  // compare the final value with the CRC field in the upper half
  assign match = (~state_last == data[63:32]);

  // clk is gated, so the state loads on every valid beat
  always_ff @(posedge clk) begin
    state <= state_next;
  end

endmodule
