// the RTL's LVT cells on the kit's RVT simulation models
module INVx1_ASAP7_75t_L (output Y, input A);
  INVx1_ASAP7_75t_R u_cell (.Y(Y), .A(A));
endmodule

module AO22x2_ASAP7_75t_L (output Y, input A1, input A2, input B1, input B2);
  AO22x2_ASAP7_75t_R u_cell (.Y(Y), .A1(A1), .A2(A2), .B1(B1), .B2(B2));
endmodule

module BUFx4_ASAP7_75t_L (output Y, input A);
  BUFx4_ASAP7_75t_R u_cell (.Y(Y), .A(A));
endmodule
