// SRAM error injection controls

package rsq_sram_inject_pkg;
  // a write whose (wdata_in & match_mask) == match_value, on any macro, is stored with flip XORed in
  logic [63:0] match_mask  = '0;   // all zero = injection off
  logic [63:0] match_value = '0;
  logic [63:0] flip        = '0;
  int unsigned hits        = 0;    // incremented by the model on every injected write
endpackage
