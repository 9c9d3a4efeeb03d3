// Reset synchroniser

module rsq_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic sync_q1;
  logic sync_q2;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      sync_q1 <= 1'b0;
      sync_q2 <= 1'b0;
    end else begin
      sync_q1 <= 1'b1;
      sync_q2 <= sync_q1;
    end
  end

  // pass the reset pin straight through in test mode so that scan controls it
  assign rst_n = test_mode ? arst_n : sync_q2;

endmodule
