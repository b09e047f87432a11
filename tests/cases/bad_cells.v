// ==============================================================================
// bad_cells.v : netlist with cells outside the approved list
// ==============================================================================

module bad_cells (clk, rst_n, enable, d, q, bus);
  input clk;
  input rst_n;
  input enable;
  input d;
  output q;
  output bus;

  wire d_n;
  wire d_buf;
  wire held;
  wire [7:0] ram_dout;

  // approved
  sg13g2_inv_2 u_inv_ok (.A(d), .Y(d_n));
  sg13g2_dfrbpq_1 u_flop (.CLK(clk), .RESET_B(rst_n), .D(held), .Q(q));
  sg13g2_tiehi u_tie (.L_HI());

  // removed from the library
  sg13g2_buf_1 u_buf_small (.A(d_n), .X(d_buf));
  sg13g2_dlhq_1 u_latch (.GATE(enable), .D(d_buf), .Q(held));
  sg13g2_ebufn_2 u_tristate (.A(d_buf), .TE_B(enable), .Z(bus));
  sg13g2_mux4_1 u_mux (.A0(d), .A1(d_n), .A2(d_buf), .A3(held), .S0(enable), .S1(rst_n), .X());

  // hierarchy and a macro
  bad_leaf u_leaf (.a(d), .y());
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (.A_CLK(clk));
endmodule

module bad_leaf (a, y);
  input a;
  output y;

  sg13g2_inv_1 u_inv_small (.A(a), .Y(y));
endmodule
