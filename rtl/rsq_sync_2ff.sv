// Two-flop synchroniser

module rsq_sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic sync_q1;
  logic sync_q2;

  // sample the foreign signal twice
  always_ff @(posedge clk) begin
    sync_q1 <= d;
    sync_q2 <= sync_q1;
  end

  assign q = sync_q2;

endmodule
