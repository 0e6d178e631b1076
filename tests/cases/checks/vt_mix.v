module vt_mix (clk_core, data_in, data_out);
  input clk_core;
  input data_in;
  output data_out;
  wire first;
  wire second;
  wire third;
  wire fourth;
  wire [63:0] word;

  BUFx2_ASAP7_75t_L u_buffer (.A(data_in), .Y(first));
  INVx1_ASAP7_75t_L u_inverter (.A(first), .Y(second));
  NAND2xp5_ASAP7_75t_L u_nand (.A(second), .B(word[0]), .Y(third));
  INVx2_ASAP7_75t_SL u_fast_inverter (.A(third), .Y(fourth));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk_core), .D(fourth), .QN(data_out));
  TAPCELL_ASAP7_75t_L TAP_0 ();
  fakeregfile_128x64 u_macro (.rclk(clk_core), .ren_in(1'b1), .raddr_in(7'd0), .rdata_out(word));
endmodule
