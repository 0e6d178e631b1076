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

module NAND2xp33_ASAP7_75t_L (Y, A, B);
  output Y;
  input A;
  input B;

  assign Y = ~(A & B);
endmodule

module TIEHIx1_ASAP7_75t_L (H);
  output H;

  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_L (L);
  output L;

  assign L = 1'b0;
endmodule

module HB1xp67_ASAP7_75t_L (Y, A);
  output Y;
  input A;

  assign Y = A;
endmodule
