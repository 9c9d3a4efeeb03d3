// Head bus AND-OR stage of one row

module rsq_head_mux #(
  parameter int WIDTH = 548
) (
  input  logic [WIDTH-1:0] chain_in,
  input  logic             west_sel,
  input  logic [WIDTH-1:0] west_head,
  input  logic             east_sel,
  input  logic [WIDTH-1:0] east_head,
  output logic [WIDTH-1:0] chain_out
);

  // add this row's selected head to the chain from the rows south of it
  assign chain_out = chain_in | (west_head & {WIDTH{west_sel}}) | (east_head & {WIDTH{east_sel}});

endmodule
