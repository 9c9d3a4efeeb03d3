// Test-mode bypass multiplexer map

// Y = S ? B : A on one AO22, so that the read data passes one gate
module \$_MUX_ (A, B, S, Y);
  input A, B, S;
  output Y;
  wire S_n;

  INVx1_ASAP7_75t_L u_select_n (.A(S), .Y(S_n));
  AO22x1_ASAP7_75t_L u_mux (.A1(B), .A2(S), .B1(A), .B2(S_n), .Y(Y));
endmodule
