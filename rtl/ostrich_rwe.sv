// Keypoint-guided ROI warp engine.
module ostrich_rwe
  import rwe_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_cfg,
  input  logic          rst_cfg_n,

  // LANDMARKS
  input  logic          landmark_valid,
  output logic          landmark_ready,
  input  logic [31:0]   landmark_data,
  input  logic          landmark_last,
  input  logic [1:0]    landmark_class,

  // FETCH REQUESTS
  output logic          fetch_valid,
  input  logic          fetch_ready,
  output logic [63:0]   fetch_data,

  // PIXEL BLOCKS
  input  logic          pixel_valid,
  output logic          pixel_ready,
  input  logic [1023:0] pixel_data,

  // QUADS
  output logic          quad_valid,
  input  logic          quad_ready,
  output logic [127:0]  quad_data,
  output logic          quad_last,
  output logic [1:0]    quad_flags,

  // REGISTER PORT
  input  logic          cfg_req,
  output logic          cfg_ack,
  input  logic          cfg_write,
  input  logic [7:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic [31:0]   cfg_rdata,

  output logic          irq,

  // TEST
  input  logic          scan_en,
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out
);

  // RESETS
  logic core_reset;
  logic cfg_reset;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .reset     (core_reset)
  );

  reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_n     (rst_cfg_n),
    .reset     (cfg_reset)
  );

  // REGISTER PORT
  logic        xfer_req;
  logic        xfer_write;
  logic [7:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;

  cfg_port u_cfg_port (
    .clk        (clk_cfg),
    .reset      (cfg_reset),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .xfer_req   (xfer_req),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata)
  );

  logic [4:0]  template_select;
  logic [31:0] template_point;
  logic        template_bind;
  constants_t  bound_constants;
  logic        event_fit;
  logic        event_scale;
  logic        event_degenerate;
  logic        event_protocol;
  logic        event_done;

  config_registers u_config (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .xfer_req         (xfer_req),
    .xfer_write       (xfer_write),
    .xfer_addr        (xfer_addr),
    .xfer_wdata       (xfer_wdata),
    .xfer_ack         (xfer_ack),
    .xfer_rdata       (xfer_rdata),
    .template_select  (template_select),
    .template_point   (template_point),
    .template_bind    (template_bind),
    .constants        (bound_constants),
    .event_fit        (event_fit),
    .event_scale      (event_scale),
    .event_degenerate (event_degenerate),
    .event_protocol   (event_protocol),
    .event_done       (event_done),
    .irq              (irq)
  );

  // LANDMARK SOLVER
  logic fit_valid;
  fit_t fit;
  logic fit_take;

  landmark_solver u_solver (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .landmark_valid   (landmark_valid),
    .landmark_ready   (landmark_ready),
    .landmark_data    (landmark_data),
    .landmark_last    (landmark_last),
    .landmark_class   (landmark_class),
    .template_select  (template_select),
    .template_point   (template_point),
    .template_bind    (template_bind),
    .constants        (bound_constants),
    .fit_valid        (fit_valid),
    .fit              (fit),
    .fit_take         (fit_take),
    .event_fit        (event_fit),
    .event_scale      (event_scale),
    .event_degenerate (event_degenerate),
    .event_protocol   (event_protocol)
  );

  // FETCH
  logic       walker_next_free;
  logic       fill_valid;
  logic [3:0] fill_width;
  logic [3:0] fill_height;
  logic       fill_pop;
  logic       tile_valid;
  logic [2:0] tile_origin_x;
  logic [2:0] tile_origin_y;
  logic       tile_pop;
  logic       tile_release;

  fetch_unit u_fetch (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .fit_valid        (fit_valid),
    .fit              (fit),
    .fit_take         (fit_take),
    .walker_next_free (walker_next_free),
    .fetch_valid      (fetch_valid),
    .fetch_ready      (fetch_ready),
    .fetch_data       (fetch_data),
    .fill_valid       (fill_valid),
    .fill_width       (fill_width),
    .fill_height      (fill_height),
    .fill_pop         (fill_pop),
    .tile_valid       (tile_valid),
    .tile_origin_x    (tile_origin_x),
    .tile_origin_y    (tile_origin_y),
    .tile_pop         (tile_pop),
    .tile_release     (tile_release)
  );

  // WINDOW BUFFER
  logic [1:0]          slot_full;
  logic [1:0]          slot_release;
  logic [BANKS-1:0]    read_enable;
  logic [6:0]          read_address [BANKS];
  logic [TAP_BITS-1:0] read_data [BANKS];

  window_buffer u_window (
    .clk          (clk_core),
    .reset        (core_reset),
    .pixel_valid  (pixel_valid),
    .pixel_ready  (pixel_ready),
    .pixel_data   (pixel_data),
    .fill_valid   (fill_valid),
    .fill_width   (fill_width),
    .fill_height  (fill_height),
    .fill_pop     (fill_pop),
    .slot_full    (slot_full),
    .slot_release (slot_release),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // WALKER
  logic                    issue;
  logic                    issue_first;
  logic                    issue_last;
  logic [1:0]              issue_flags;
  logic                    issue_half;
  logic [9:0]              tap_x [LANES];
  logic [9:0]              tap_y [LANES];
  logic [4:0]              window_x;
  logic [4:0]              window_y;
  logic                    read_slot;
  logic [2:0]              read_origin_x;
  logic [2:0]              read_origin_y;
  constants_t              roi_constants;
  logic                    credit_return;

  coordinate_walker u_walker (
    .clk           (clk_core),
    .reset         (core_reset),
    .fit           (fit),
    .fit_take      (fit_take),
    .next_free     (walker_next_free),
    .tile_valid    (tile_valid),
    .tile_origin_x (tile_origin_x),
    .tile_origin_y (tile_origin_y),
    .tile_pop      (tile_pop),
    .tile_release  (tile_release),
    .slot_full     (slot_full),
    .slot_release  (slot_release),
    .credit_return (credit_return),
    .issue         (issue),
    .issue_first   (issue_first),
    .issue_last    (issue_last),
    .issue_flags   (issue_flags),
    .issue_half    (issue_half),
    .tap_x         (tap_x),
    .tap_y         (tap_y),
    .window_x      (window_x),
    .window_y      (window_y),
    .read_slot     (read_slot),
    .read_origin_x (read_origin_x),
    .read_origin_y (read_origin_y),
    .constants     (roi_constants)
  );

  // BANK ADDRESSES
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    bank_address #(
      .BANK_X (bank % 4),
      .BANK_Y (bank / 4)
    ) u_address (
      .clk          (clk_core),
      .reset        (core_reset),
      .issue        (issue),
      .window_x     (window_x),
      .window_y     (window_y),
      .slot         (read_slot),
      .origin_x     (read_origin_x),
      .origin_y     (read_origin_y),
      .read_enable  (read_enable[bank]),
      .read_address (read_address[bank])
    );
  end

  // CROSSBAR
  logic [TAP_BITS-1:0] taps [LANES][4];

  tap_crossbar u_crossbar (
    .clk       (clk_core),
    .read_data (read_data),
    .tap_x     (tap_x),
    .tap_y     (tap_y),
    .taps      (taps)
  );

  // LANES
  logic [31:0] lane_pixel [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    gather_lane u_lane (
      .clk         (clk_core),
      .reset       (core_reset),
      .scan_en     (scan_en),
      .issue       (issue),
      .issue_first (issue_first),
      .weight_x    (tap_x[lane][7:0]),
      .weight_y    (tap_y[lane][7:0]),
      .taps        (taps[lane]),
      .constants   (roi_constants),
      .pixel       (lane_pixel[lane])
    );
  end

  // OUTPUT
  output_queue u_output (
    .clk           (clk_core),
    .reset         (core_reset),
    .issue         (issue),
    .issue_last    (issue_last),
    .issue_flags   (issue_flags),
    .issue_half    (issue_half),
    .lane_pixel    (lane_pixel),
    .quad_valid    (quad_valid),
    .quad_ready    (quad_ready),
    .quad_data     (quad_data),
    .quad_last     (quad_last),
    .quad_flags    (quad_flags),
    .credit_return (credit_return),
    .event_done    (event_done)
  );

  // Scan chains are stitched after placement. Until then the outputs are held low.
  assign scan_out = '0;

endmodule
