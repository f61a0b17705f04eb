module mqr_case (clk, a, b, c, q1, q2);
  input clk, a, b, c;
  output q1, q2;
  wire ia, ib, ic, nb, t, d1, d2, s1, s2;
  BUFx2_ASAP7_75t_R input1 (.A(a), .Y(ia));
  BUFx2_ASAP7_75t_R input2 (.A(b), .Y(ib));
  BUFx2_ASAP7_75t_R input3 (.A(c), .Y(ic));
  INVx2_ASAP7_75t_R g1 (.A(ib), .Y(nb));
  NAND2x1_ASAP7_75t_R g4 (.A(ia), .B(ib), .Y(t));
  INVx2_ASAP7_75t_R g5 (.A(t), .Y(d1));
  OR2x2_ASAP7_75t_R g3 (.A(nb), .B(ic), .Y(d2));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(d1), .QN(s1));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(d2), .QN(s2));
  BUFx2_ASAP7_75t_R output1 (.A(s1), .Y(q1));
  BUFx2_ASAP7_75t_R output2 (.A(s2), .Y(q2));
endmodule
