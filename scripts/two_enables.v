// =============================================================================
// two_enables.v    Gate netlist with two enables of one value into a register
// =============================================================================
//
// Register q loads register v when a and b are both high, and holds its
// value otherwise. The condition is formed twice, once by an AND2 and once
// by a NOR2 of the complements, and each copy selects one of the two
// multiplexers in front of q. Either net alone is a full enable of v into
// q, and neither is formed from the other, so the metal change's enable
// finder has no unique enable to take and must stop. Register r loads v on
// the AND2 alone, the control case that the finder must take.

module two_enables (
  input  wire clk,
  input  wire rst_n,
  input  wire in_a,
  input  wire in_b,
  input  wire in_v
);

  wire a_q, b_q, v_q, q_q, r_q;
  wire a_qn, b_qn, v_qn, q_qn, r_qn;
  wire a_n, b_n, both_and, both_nor, inner, next, r_next;

  sg13g2_dfrbp_1 a_reg (.CLK(clk), .RESET_B(rst_n), .D(in_a), .Q(a_q), .Q_N(a_qn));
  sg13g2_dfrbp_1 b_reg (.CLK(clk), .RESET_B(rst_n), .D(in_b), .Q(b_q), .Q_N(b_qn));
  sg13g2_dfrbp_1 v_reg (.CLK(clk), .RESET_B(rst_n), .D(in_v), .Q(v_q), .Q_N(v_qn));
  sg13g2_dfrbp_1 q_reg (.CLK(clk), .RESET_B(rst_n), .D(next), .Q(q_q), .Q_N(q_qn));
  sg13g2_dfrbp_1 r_reg (.CLK(clk), .RESET_B(rst_n), .D(r_next), .Q(r_q), .Q_N(r_qn));

  sg13g2_and2_1 u_and  (.A(a_q), .B(b_q), .X(both_and));
  sg13g2_inv_1  u_na   (.A(a_q), .Y(a_n));
  sg13g2_inv_1  u_nb   (.A(b_q), .Y(b_n));
  sg13g2_nor2_1 u_nor  (.A(a_n), .B(b_n), .Y(both_nor));

  sg13g2_mux2_1 u_inner (.A0(q_q), .A1(v_q), .S(both_nor), .X(inner));
  sg13g2_mux2_1 u_outer (.A0(q_q), .A1(inner), .S(both_and), .X(next));
  sg13g2_mux2_1 u_r     (.A0(r_q), .A1(v_q), .S(both_and), .X(r_next));

endmodule
