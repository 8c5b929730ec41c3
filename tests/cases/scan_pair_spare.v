// Two chains as in the good pair, and a spare flop with D on a tie cell and QN open
module scan_pair (clk, d, scan_en, scan_in, scan_out, q);
 input clk;
 input d;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output q;
 wire n1;
 wire n2;
 wire n2b;
 wire n3;
 wire n4;
 wire n4b;
 wire spare_00_lo;
 SDFHx1_ASAP7_75t_R \a0_reg  (.CLK(clk), .D(d), .QN(n1), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \a1_reg  (.CLK(clk), .D(n1), .QN(n2), .SE(scan_en), .SI(n1));
 BUFx2_ASAP7_75t_R buf0 (.A(n2), .Y(n2b));
 SDFHx2_ASAP7_75t_SL \a2_reg  (.CLK(clk), .D(n2), .QN(scan_out[0]), .SE(scan_en), .SI(n2b));
 SDFHx1_ASAP7_75t_R \b0_reg  (.CLK(clk), .D(d), .QN(n3), .SE(scan_en), .SI(scan_in[1]));
 INVx1_ASAP7_75t_R inv0 (.A(n3), .Y(n4));
 SDFHx1_ASAP7_75t_R \b1_reg  (.CLK(clk), .D(n3), .QN(n4b), .SE(scan_en), .SI(n4));
 BUFx2_ASAP7_75t_R buf1 (.A(n4b), .Y(scan_out[1]));
 AND2x2_ASAP7_75t_R and0 (.A(n2), .B(n4b), .Y(q));
 TIELOx1_ASAP7_75t_R spare_00_tielo (.L(spare_00_lo));
 DFFHQNx1_ASAP7_75t_R spare_00_dff (.CLK(clk), .D(spare_00_lo), .QN());
endmodule
