// =============================================================================
// joint_inputs.v : two input-to-register paths through an AO32, one with A2
// and A3 on one net (as synthesis maps s_axil_wstrb[2]) and one with them
// apart, for comparing how two timers take joined inputs
// =============================================================================

module joint_inputs (clk, a, a2, b, c, d, e, q1, q2);
  input clk, a, a2, b, c, d, e;
  output q1, q2;
  wire n1, n2, m1, m2, ck;
  BUFx4_ASAP7_75t_L cb (.A(clk), .Y(ck));
  BUFx2_ASAP7_75t_L ib1 (.A(a), .Y(n1));
  AO32x1_ASAP7_75t_L g1 (.A1(b), .A2(n1), .A3(n1), .B1(c), .B2(d), .Y(n2));
  DFFHQNx1_ASAP7_75t_L f1 (.CLK(ck), .D(n2), .QN(q1));
  BUFx2_ASAP7_75t_L ib2 (.A(a2), .Y(m1));
  AO32x1_ASAP7_75t_L g2 (.A1(b), .A2(m1), .A3(e), .B1(c), .B2(d), .Y(m2));
  DFFHQNx1_ASAP7_75t_L f2 (.CLK(ck), .D(m2), .QN(q2));
endmodule
