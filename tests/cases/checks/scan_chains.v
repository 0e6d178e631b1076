module scan_chains (clk_core, clk_cfg, rst_core_n, scan_en, scan_in, scan_out);
  input clk_core;
  input clk_cfg;
  input rst_core_n;
  input scan_en;
  input [8:0] scan_in;
  output [8:0] scan_out;
  wire core_clock;
  wire [7:0] link;
  wire inverted;
  wire tail;

  // CLOCK
  BUFx4_ASAP7_75t_L u_clock_buffer (.A(clk_core), .Y(core_clock));

  // CHAINS 0 TO 7 ON CLK_CORE
  SDFHx1_ASAP7_75t_L c0_first (.CLK(core_clock), .D(rst_core_n), .SE(scan_en), .SI(scan_in[0]), .QN(link[0]));
  SDFHx1_ASAP7_75t_L c0_second (.CLK(core_clock), .D(rst_core_n), .SE(scan_en), .SI(link[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L c1_first (.CLK(core_clock), .D(rst_core_n), .SE(scan_en), .SI(scan_in[1]), .QN(link[1]));
  SDFHx1_ASAP7_75t_L c1_second (.CLK(core_clock), .D(rst_core_n), .SE(scan_en), .SI(link[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_L c2_first (.CLK(core_clock), .D(rst_core_n), .SE(scan_en), .SI(scan_in[2]), .QN(link[2]));
  SDFHx1_ASAP7_75t_L c2_second (.CLK(core_clock), .D(rst_core_n), .SE(scan_en), .SI(link[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_L c3_first (.CLK(core_clock), .D(rst_core_n), .SE(scan_en), .SI(scan_in[3]), .QN(link[3]));
  INVx1_ASAP7_75t_L c3_inverter (.A(link[3]), .Y(inverted));
  SDFHx1_ASAP7_75t_L c3_second (.CLK(core_clock), .D(rst_core_n), .SE(scan_en), .SI(inverted), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_L c4_first (.CLK(core_clock), .D(rst_core_n), .SE(scan_en), .SI(scan_in[4]), .QN(link[4]));
  SDFHx1_ASAP7_75t_L c4_second (.CLK(core_clock), .D(rst_core_n), .SE(scan_en), .SI(link[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L c5_first (.CLK(core_clock), .D(rst_core_n), .SE(scan_en), .SI(scan_in[5]), .QN(link[5]));
  SDFHx1_ASAP7_75t_L c5_second (.CLK(core_clock), .D(rst_core_n), .SE(scan_en), .SI(link[5]), .QN(tail));
  BUFx2_ASAP7_75t_L c5_buffer (.A(tail), .Y(scan_out[5]));
  SDFHx1_ASAP7_75t_L c6_first (.CLK(core_clock), .D(rst_core_n), .SE(scan_en), .SI(scan_in[6]), .QN(link[6]));
  SDFHx1_ASAP7_75t_L c6_second (.CLK(core_clock), .D(rst_core_n), .SE(scan_en), .SI(link[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_L c7_first (.CLK(core_clock), .D(rst_core_n), .SE(scan_en), .SI(scan_in[7]), .QN(link[7]));
  SDFHx1_ASAP7_75t_L c7_second (.CLK(core_clock), .D(rst_core_n), .SE(scan_en), .SI(link[7]), .QN(scan_out[7]));

  // CHAIN 8 ON CLK_CFG
  SDFHx1_ASAP7_75t_L c8_only (.CLK(clk_cfg), .D(rst_core_n), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
endmodule
