module ostrich_rwe (clk_core, clk_cfg, rst_core_n, rst_cfg_n, scan_en, scan_in, scan_out, landmark_valid, landmark_data,
                    landmark_last, landmark_class, landmark_ready, fetch_valid, fetch_ready, fetch_data, pixel_valid,
                    pixel_ready, pixel_data, quad_valid, quad_ready, quad_data, quad_last, quad_flags, irq, cfg_req,
                    cfg_ack, cfg_write, cfg_addr, cfg_wdata, cfg_rdata);
  input clk_core;
  input clk_cfg;
  input rst_core_n;
  input rst_cfg_n;
  input scan_en;
  input [8:0] scan_in;
  output [8:0] scan_out;
  input landmark_valid;
  input [1:0] landmark_data;
  input landmark_last;
  input [1:0] landmark_class;
  output landmark_ready;
  output fetch_valid;
  input fetch_ready;
  output [1:0] fetch_data;
  input pixel_valid;
  output pixel_ready;
  input [1:0] pixel_data;
  output quad_valid;
  input quad_ready;
  output [1:0] quad_data;
  output quad_last;
  output [1:0] quad_flags;
  output irq;
  input cfg_req;
  output cfg_ack;
  input cfg_write;
  input [1:0] cfg_addr;
  input [1:0] cfg_wdata;
  output [1:0] cfg_rdata;
  wire core_clock;
  wire [8:0] held_in;
  wire held_enable;
  wire enable;
  wire link;
  wire spare_high;
  wire spare_low;

  // CLOCK
  BUFx4_ASAP7_75t_L u_clock_buffer (.A(clk_core), .Y(core_clock));

  // HOLD BUFFERS
  HB1xp67_ASAP7_75t_L u_hold_0 (.A(scan_in[0]), .Y(held_in[0]));
  HB1xp67_ASAP7_75t_L u_hold_1 (.A(scan_in[1]), .Y(held_in[1]));
  HB1xp67_ASAP7_75t_L u_hold_2 (.A(scan_in[2]), .Y(held_in[2]));
  HB1xp67_ASAP7_75t_L u_hold_3 (.A(scan_in[3]), .Y(held_in[3]));
  HB1xp67_ASAP7_75t_L u_hold_4 (.A(scan_in[4]), .Y(held_in[4]));
  HB1xp67_ASAP7_75t_L u_hold_5 (.A(scan_in[5]), .Y(held_in[5]));
  HB1xp67_ASAP7_75t_L u_hold_6 (.A(scan_in[6]), .Y(held_in[6]));
  HB1xp67_ASAP7_75t_L u_hold_7 (.A(scan_in[7]), .Y(held_in[7]));
  HB1xp67_ASAP7_75t_L u_hold_8 (.A(scan_in[8]), .Y(held_in[8]));
  HB1xp67_ASAP7_75t_L u_hold_enable (.A(scan_en), .Y(held_enable));
  BUFx4_ASAP7_75t_L u_enable_buffer (.A(held_enable), .Y(enable));

  // CHAINS 0 TO 7 ON CLK_CORE
  SDFHx1_ASAP7_75t_L c0_first (.CLK(core_clock), .D(rst_core_n), .SE(enable), .SI(held_in[0]), .QN(link));
  SDFHx1_ASAP7_75t_L c0_second (.CLK(core_clock), .D(rst_core_n), .SE(enable), .SI(link), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L c1_only (.CLK(core_clock), .D(rst_core_n), .SE(enable), .SI(held_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_L c2_only (.CLK(core_clock), .D(rst_core_n), .SE(enable), .SI(held_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_L c3_only (.CLK(core_clock), .D(rst_core_n), .SE(enable), .SI(held_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_L c4_only (.CLK(core_clock), .D(rst_core_n), .SE(enable), .SI(held_in[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L c5_only (.CLK(core_clock), .D(rst_core_n), .SE(enable), .SI(held_in[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_L c6_only (.CLK(core_clock), .D(rst_core_n), .SE(enable), .SI(held_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_L c7_only (.CLK(core_clock), .D(rst_core_n), .SE(enable), .SI(held_in[7]), .QN(scan_out[7]));

  // CHAIN 8 ON CLK_CFG
  SDFHx1_ASAP7_75t_L c8_only (.CLK(clk_cfg), .D(rst_core_n), .SE(enable), .SI(held_in[8]), .QN(scan_out[8]));

  // SPARE CELLS
  TIELOx1_ASAP7_75t_L spare_tie_low (.L(spare_low));
  TIEHIx1_ASAP7_75t_L spare_tie_high (.H(spare_high));
  SDFHx1_ASAP7_75t_L spare_flop (.CLK(spare_low), .D(spare_low), .SE(spare_low), .SI(spare_low), .QN());
  NAND2xp33_ASAP7_75t_L spare_nand (.A(spare_high), .B(spare_high), .Y());
endmodule
