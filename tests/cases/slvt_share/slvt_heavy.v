// Netlist with too many SLVT cells

module slvt_heavy (clk, a, b, c, y, z);
 input clk;
 input a;
 input b;
 input c;
 output y;
 output z;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire q1;
 wire q2;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
 INVx2_ASAP7_75t_SL u_invert (.A(n1), .Y(n2));
 XOR2xp5_ASAP7_75t_SL u_xor (.A(n2), .B(c), .Y(n3));
 BUFx2_ASAP7_75t_SL u_buffer (.A(n3), .Y(n4));
 AND2x2_ASAP7_75t_R u_and (.A(n4), .B(a), .Y(n5));
 DFFHQNx1_ASAP7_75t_R u_flop_first (.CLK(clk), .D(n5), .QN(q1));
 DFFHQNx1_ASAP7_75t_L u_flop_second (.CLK(clk), .D(q1), .QN(q2));
 INVx1_ASAP7_75t_L u_output_y (.A(q1), .Y(y));
 BUFx4_ASAP7_75t_R u_output_z (.A(q2), .Y(z));
 OR2x2_ASAP7_75t_L u_spare (.A(a), .B(c), .Y());
 TAPCELL_ASAP7_75t_R u_tap_first ();
 TAPCELL_ASAP7_75t_R u_tap_second ();
 fakeregfile_64x64 u_macro ();
endmodule
