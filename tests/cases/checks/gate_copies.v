// A gate with one copy, for scripts/gate_copies.py: the copy's enable passes
// two inverters and its clock another buffer, so both carry the gate's signals.
module top (clk, en, se, d, q0, q1);
  input clk;
  input en;
  input se;
  input d;
  output q0;
  output q1;
  wire clk_b;
  wire clk_b2;
  wire en_n;
  wire en_p;
  wire gclk0;
  wire \g.u_icg_copy1_gclk ;
  BUFx4_ASAP7_75t_L cb (.A(clk), .Y(clk_b));
  BUFx4_ASAP7_75t_L cb2 (.A(clk), .Y(clk_b2));
  INVx2_ASAP7_75t_SL ei1 (.A(en), .Y(en_n));
  INVx2_ASAP7_75t_SL ei2 (.A(en_n), .Y(en_p));
  ICGx1_ASAP7_75t_L \g.u_icg  (.ENA(en), .GCLK(gclk0), .SE(se), .CLK(clk_b));
  ICGx4_ASAP7_75t_SL \g.u_icg_copy1  (.ENA(en_p), .GCLK(\g.u_icg_copy1_gclk ), .SE(se), .CLK(clk_b2));
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(gclk0), .D(d), .QN(q0));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(\g.u_icg_copy1_gclk ), .D(d), .QN(q1));
endmodule
