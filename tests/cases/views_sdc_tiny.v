// Small design for the port budget tests

module views_sdc_tiny (clk, scan_en, din, dout);
  input clk;
  input scan_en;
  input [1:0] din;
  output [1:0] dout;
  wire c1, c2, c3, q0, q1, q2, q3, d2, d3, x0;

  // clock tree, three levels
  sg13g2_buf_4 u_root (.A(clk), .X(c1));
  sg13g2_buf_2 u_branch (.A(c1), .X(c2));
  sg13g2_buf_1 u_leaf (.A(c2), .X(c3));

  // input registers
  sg13g2_dfrbp_1 u_in0 (.CLK(c1), .D(din[0]), .RESET_B(1'b1), .Q(q0), .Q_N());
  sg13g2_dfrbp_1 u_in1 (.CLK(c2), .D(din[1]), .RESET_B(1'b1), .Q(q1), .Q_N());

  // logic and scan mux
  sg13g2_xor2_1 u_mix (.A(q0), .B(q1), .X(x0));
  sg13g2_mux2_1 u_scan (.A0(x0), .A1(q0), .S(scan_en), .X(d2));
  sg13g2_inv_1 u_not (.A(q1), .Y(d3));

  // output registers and drivers
  sg13g2_dfrbp_1 u_out0 (.CLK(c3), .D(d2), .RESET_B(1'b1), .Q(q2), .Q_N());
  sg13g2_dfrbp_1 u_out1 (.CLK(c2), .D(d3), .RESET_B(1'b1), .Q(q3), .Q_N());
  sg13g2_buf_2 u_drive0 (.A(q2), .X(dout[0]));
  sg13g2_buf_2 u_drive1 (.A(q3), .X(dout[1]));
endmodule
