// A full adder's sum into a flop, its carry output loaded
module adder (clk, a, b, c, q, carry);
  input clk, a, b, c;
  output q, carry;
  wire carry_n, sum_n, d;

  FAx1_ASAP7_75t_R add (.A(a), .B(b), .CI(c), .CON(carry_n), .SN(sum_n));
  BUFx2_ASAP7_75t_R sum_buffer (.A(sum_n), .Y(d));
  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(d), .QN(q));
  BUFx24_ASAP7_75t_R carry_buffer (.A(carry_n), .Y(carry));
endmodule
