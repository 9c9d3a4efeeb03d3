// SEC-DED encoder

module rsq_secded_enc
  import rsq_pkg::*;
#(
  parameter int DATA_W = 64,
  localparam int CHECK_W = (DATA_W == 64) ? ECC64_W : ECC32_W
) (
  input  logic [DATA_W-1:0]  data,
  output logic [CHECK_W-1:0] check
);

  // compute each check bit, overall parity included, straight from the data
  for (genvar i = 0; i < CHECK_W; i++) begin : g_check
    if (DATA_W == 64) begin : g_payload
      assign check[i] = ^(data & ECC64_MASK[i*64 +: 64]);
    end else begin : g_header
      assign check[i] = ^(data & ECC32_MASK[i*32 +: 32]);
    end
  end

endmodule
