// SEC-DED decoder

module rsq_secded_dec
  import rsq_pkg::*;
#(
  parameter int DATA_W = 64,
  localparam int CHECK_W = (DATA_W == 64) ? ECC64_W : ECC32_W,
  localparam int SYND_W = CHECK_W - 1,
  localparam int LAST_POS = DATA_W + SYND_W
) (
  input  logic [DATA_W-1:0]  data,
  input  logic [CHECK_W-1:0] check,
  output logic [DATA_W-1:0]  data_out,
  output logic               corrected,
  output logic               uncorrectable
);

  logic [SYND_W-1:0] syndrome;
  logic              parity;
  logic              position_ok;
  logic [DATA_W-1:0] flip;

  // recompute the check bits and compare
  for (genvar i = 0; i < SYND_W; i++) begin : g_syndrome
    if (DATA_W == 64) begin : g_payload
      assign syndrome[i] = ^(data & ECC64_MASK[i*64 +: 64]) ^ check[i];
    end else begin : g_header
      assign syndrome[i] = ^(data & ECC32_MASK[i*32 +: 32]) ^ check[i];
    end
  end

  // overall parity of the stored codeword
  assign parity = ^data ^ ^check;

  // flip the data bit that the syndrome points at
  for (genvar j = 0; j < DATA_W; j++) begin : g_flip
    if (DATA_W == 64) begin : g_payload
      assign flip[j] = parity & (syndrome == ECC64_POS[j*7 +: 7]);
    end else begin : g_header
      assign flip[j] = parity & (syndrome == ECC32_POS[j*6 +: 6]);
    end
  end

  assign data_out = data ^ flip;

  // classify the error
  assign position_ok = (syndrome <= SYND_W'(LAST_POS));
  assign corrected = parity & position_ok;
  assign uncorrectable = (parity & ~position_ok) | (~parity & (syndrome != '0));

endmodule
