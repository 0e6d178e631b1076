module SDFHx1_ASAP7_75t_L (QN, CLK, D, SE, SI);
  output reg QN;
  input CLK;
  input D;
  input SE;
  input SI;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module BUFx2_ASAP7_75t_L (Y, A);
  output Y;
  input A;

  assign Y = A;
endmodule

module BUFx4_ASAP7_75t_L (Y, A);
  output Y;
  input A;

  assign Y = A;
endmodule

module INVx1_ASAP7_75t_L (Y, A);
  output Y;
  input A;

  assign Y = ~A;
endmodule
