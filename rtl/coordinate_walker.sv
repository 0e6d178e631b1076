// Quad walker: source positions by add-and-reload, tile order and issue credits.
module coordinate_walker
  import rwe_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  fit_t       fit,
  input  logic       fit_take,
  output logic       next_free,
  input  logic       tile_valid,
  input  logic [2:0] tile_origin_x,
  input  logic [2:0] tile_origin_y,
  output logic       tile_pop,
  output logic       tile_release,
  input  logic [1:0] slot_full,
  output logic [1:0] slot_release,
  input  logic       credit_return,
  output logic       issue,
  output logic       issue_first,
  output logic       issue_last,
  output logic [1:0] issue_flags,
  output logic       issue_half,
  output logic [9:0] tap_x [LANES],
  output logic [9:0] tap_y [LANES],
  output logic [4:0] window_x,
  output logic [4:0] window_y,
  output logic       read_slot,
  output logic [2:0] read_origin_x,
  output logic [2:0] read_origin_y,
  output constants_t constants
);

  // Every W output is a low bit field of a position or of a position sum, and
  // the walk is modular, so positions are kept modulo 2^22 (tap fields, bits
  // 21:12) and the window sum modulo 2^26 (window origin, bits 25:21).
  localparam int TAP_WIDTH = 22;
  localparam int SUM_WIDTH = 26;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam logic [2:0] LAST_QUAD = 3'(QUADS_PER_SIDE - 1);
  localparam logic [2:0] LAST_TILE = 3'(TILES_PER_SIDE - 1);

  // NEXT FIT
  logic                 next_valid;
  logic                 next_used;            // its rows have been started
  logic [SUM_WIDTH-1:0] next_a;
  logic [SUM_WIDTH-1:0] next_b;
  logic [SUM_WIDTH-1:0] next_tx;
  logic [SUM_WIDTH-1:0] next_ty;
  logic [1:0]           next_flags;
  constants_t           next_constants;

  always_ff @(posedge clk) begin
    if (fit_take) begin
      next_a <= fit.a[SUM_WIDTH-1:0];
      next_b <= fit.b[SUM_WIDTH-1:0];
      next_tx <= fit.tx[SUM_WIDTH-1:0];
      next_ty <= fit.ty[SUM_WIDTH-1:0];
      next_flags <= {fit.degenerate, fit.scale_flag};
      next_constants <= fit.constants;
    end
  end

  assign next_free = ~next_valid;

  // ROW GENERATOR
  // The generator keeps the start of the next quad row (row register) ready for
  // the quad loop, one row ahead. It takes a row in two cycles: a ladder step
  // for pixel 0 (next row, next tile or next tile row, or the next ROI's origin),
  // then the other pixels and the window sum from it.
  logic       roi_open;
  logic       row_valid;
  logic       row_pending;                    // pixel 0 ready, others not
  logic [2:0] row_index;
  logic [2:0] row_column;                     // tile column of the row
  logic [2:0] row_band;                       // tile row of the row
  logic       row_last;
  logic       column_last;
  logic       roi_end;
  logic       roi_load;
  logic       row_step;
  logic       row_take;

  assign row_last = row_index == LAST_QUAD;
  assign column_last = row_column == LAST_TILE;
  assign roi_end = row_last & column_last & (row_band == LAST_TILE);
  assign roi_load = ~roi_open & next_valid & ~next_used;
  assign row_step = roi_open & ~row_valid & ~row_pending & ~roi_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      roi_open <= 1'b0;
      row_valid <= 1'b0;
      row_pending <= 1'b0;
      row_index <= '0;
      row_column <= '0;
      row_band <= '0;
    end else begin
      if (roi_load) begin
        roi_open <= 1'b1;
      end else if (roi_open & ~row_valid & ~row_pending & roi_end) begin
        roi_open <= 1'b0;
      end

      row_pending <= roi_load | row_step;
      row_valid <= row_pending | (row_valid & ~row_take);

      if (roi_load) begin
        row_index <= '0;
        row_column <= '0;
        row_band <= '0;
      end else if (row_step) begin
        row_index <= row_index + 3'd1;
        if (row_last) begin
          row_column <= column_last ? 3'd0 : row_column + 3'd1;
        end
        if (row_last & column_last) begin
          row_band <= row_band + 3'd1;
        end
      end
    end
  end

  // QUAD LOOP CONTROL
  // The quad loop holds the next quad to issue. It reloads from the row
  // register after the last quad of a row, or whenever it is empty.
  logic       quad_valid;
  logic [2:0] quad_column;
  logic       quad_column_first;
  logic       quad_column_last;
  logic       quad_row_first;
  logic       quad_row_last;
  logic       quad_tile_first;                // first tile of its ROI
  logic       quad_tile_last;                 // last tile of its ROI
  logic       quad_roi_first;
  logic       quad_roi_last;
  logic       quad_tile_end;
  logic       half;
  logic       last_half;
  logic       go;
  logic       advance;
  logic       reload;

  assign quad_roi_first = quad_tile_first & quad_row_first & quad_column_first;
  assign quad_roi_last = quad_tile_last & quad_row_last & quad_column_last;
  assign quad_tile_end = quad_row_last & quad_column_last;
  assign last_half = (LANES == 4) | half;
  assign advance = (go & last_half) | ~quad_valid;
  assign reload = ~quad_valid | quad_column_last;
  assign row_take = advance & reload & row_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      quad_valid <= 1'b0;
      quad_column <= '0;
      quad_column_first <= 1'b0;
      quad_column_last <= 1'b0;
      quad_row_first <= 1'b0;
      quad_row_last <= 1'b0;
      quad_tile_first <= 1'b0;
      quad_tile_last <= 1'b0;
    end else if (advance) begin
      quad_valid <= ~reload | row_valid;
      quad_column <= reload ? 3'd0 : quad_column + 3'd1;
      quad_column_first <= reload;
      quad_column_last <= ~reload & (quad_column == LAST_QUAD - 3'd1);
      if (reload) begin
        quad_row_first <= row_index == 3'd0;
        quad_row_last <= row_last;
        quad_tile_first <= (row_column == 3'd0) & (row_band == 3'd0);
        quad_tile_last <= column_last & (row_band == LAST_TILE);
      end
    end
  end

  // POSITION LOOPS
  // Axis 0 is x = tx + i*a - j*b, axis 1 is y = ty + i*b + j*a. Along a row both
  // step by the column term A (a for x, b for y), between rows by the row term
  // B (-b for x, a for y). Each quad register is one adder and the reload mux.
  logic [TAP_WIDTH-1:0] quad_position [2][4];
  logic [SUM_WIDTH-1:0] quad_sum [2];

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    // ROI TERMS
    logic [SUM_WIDTH-1:0] load_a;
    logic [SUM_WIDTH-1:0] load_b;
    logic [SUM_WIDTH-1:0] load_c;
    logic [SUM_WIDTH-1:0] load_origin;

    if (axis == 0) begin : g_x
      assign load_a = next_a;
      assign load_b = SUM_WIDTH'(0) - next_b;
      assign load_c = next_a - next_b;
      assign load_origin = next_tx;
    end else begin : g_y
      assign load_a = next_b;
      assign load_b = next_a;
      assign load_c = next_a + next_b;
      assign load_origin = next_ty;
    end

    logic [SUM_WIDTH-1:0] walk_a;
    logic [SUM_WIDTH-1:0] walk_b;
    logic [TAP_WIDTH-1:0] walk_c;             // A + B, pixel 3 from pixel 0
    logic [SUM_WIDTH-1:0] walk_sum_offset;    // A + B - 2^21, window sum from pixel 0

    always_ff @(posedge clk) begin
      if (roi_load) begin
        walk_a <= load_a;
        walk_b <= load_b;
        walk_c <= load_c[TAP_WIDTH-1:0];
        walk_sum_offset <= load_c - SUM_WIDTH'(1 << 21);
      end
    end

    // LADDER
    logic [SUM_WIDTH-1:0] tile_start;
    logic [SUM_WIDTH-1:0] band_start;
    logic [SUM_WIDTH-1:0] row_start;
    logic [SUM_WIDTH-1:0] ladder_base;
    logic [SUM_WIDTH-1:0] ladder_step;
    logic [SUM_WIDTH-1:0] ladder_next;

    always_comb begin
      if (~row_last) begin
        ladder_base = row_start;
        ladder_step = walk_b << 1;
      end else if (~column_last) begin
        ladder_base = tile_start;
        ladder_step = walk_a << 4;
      end else begin
        ladder_base = band_start;
        ladder_step = walk_b << 4;
      end
    end

    assign ladder_next = ladder_base + ladder_step;

    always_ff @(posedge clk) begin
      if (roi_load) begin
        tile_start <= load_origin;
        band_start <= load_origin;
        row_start <= load_origin;
      end else if (row_step) begin
        row_start <= ladder_next;
        if (row_last) begin
          tile_start <= ladder_next;
        end
        if (row_last & column_last) begin
          band_start <= ladder_next;
        end
      end
    end

    // ROW REGISTER
    logic [TAP_WIDTH-1:0] row_position [1:3];
    logic [SUM_WIDTH-1:0] row_sum;
    logic [TAP_WIDTH-1:0] reload_position [4];

    always_ff @(posedge clk) begin
      if (row_pending) begin
        row_position[1] <= row_start[TAP_WIDTH-1:0] + walk_a[TAP_WIDTH-1:0];
        row_position[2] <= row_start[TAP_WIDTH-1:0] + walk_b[TAP_WIDTH-1:0];
        row_position[3] <= row_start[TAP_WIDTH-1:0] + walk_c;
        row_sum <= (row_start << 1) + walk_sum_offset;
      end
    end

    assign reload_position[0] = row_start[TAP_WIDTH-1:0];
    assign reload_position[1] = row_position[1];
    assign reload_position[2] = row_position[2];
    assign reload_position[3] = row_position[3];

    // QUAD REGISTERS
    logic [SUM_WIDTH-1:0] quad_step;

    always_ff @(posedge clk) begin
      if (advance & reload) begin
        quad_step <= walk_a;
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        for (int pixel = 0; pixel < 4; pixel++) begin
          quad_position[axis][pixel] <= reload ? reload_position[pixel] : quad_position[axis][pixel] + (quad_step[TAP_WIDTH-1:0] << 1);
        end
        quad_sum[axis] <= reload ? row_sum : quad_sum[axis] + (quad_step << 2);
      end
    end
  end

  // CREDITS
  // A returned credit crosses the block in one register, so the loop is the
  // walker-to-output depth plus 3 cycles and equals the credit count. With a
  // shorter loop a one-quad backlog would stay in the queue after a stall.
  logic                   credit_arrive;
  logic [CREDIT_BITS-1:0] credit_count;
  logic                   credit_held;
  logic                   spend;
  logic [CREDIT_BITS-1:0] credit_next;

  assign spend = go & ~half;
  assign credit_next = credit_count + CREDIT_BITS'(credit_arrive) - CREDIT_BITS'(spend);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_arrive <= 1'b0;
      credit_count <= CREDIT_BITS'(CREDITS);
      credit_held <= 1'b1;
    end else begin
      credit_arrive <= credit_return;
      credit_count <= credit_next;
      credit_held <= credit_next != '0;
    end
  end

  // TILE START
  // A tile opens when its footprint is queued, its slot is full and, for an
  // ROI's first tile, the fit is held. The next tile is opened at the edge that
  // issues the last quad of the current one, so tiles follow without a gap.
  logic       tile_open;
  logic       tile_slot;                      // slot of the most recently opened tile
  logic [2:0] tile_x;
  logic [2:0] tile_y;
  logic       tile_ready;
  logic       tile_done;
  logic       open_next;
  logic       open_waiting;
  logic       tile_start;

  assign tile_ready = tile_valid & ~tile_pop & slot_full[~tile_slot];
  assign tile_done = go & last_half & quad_tile_end;
  assign open_next = tile_done & row_valid & tile_ready & (~((row_column == 3'd0) & (row_band == 3'd0)) | next_valid);
  assign open_waiting = ~tile_open & quad_valid & tile_ready & (~quad_tile_first | next_valid);
  assign tile_start = open_next | open_waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_open <= 1'b0;
      tile_slot <= 1'b1;
      tile_pop <= 1'b0;
    end else begin
      tile_open <= tile_start | (tile_open & ~tile_done);
      tile_pop <= tile_start;
      if (tile_start) begin
        tile_slot <= ~tile_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_start) begin
      tile_x <= tile_origin_x;
      tile_y <= tile_origin_y;
    end
  end

  // ISSUE
  assign go = quad_valid & tile_open & (half | credit_held | credit_arrive);

  if (LANES == 4) begin : g_whole
    assign half = 1'b0;
  end else begin : g_halves
    always_ff @(posedge clk) begin
      if (reset) begin
        half <= 1'b0;
      end else if (go) begin
        half <= ~half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
      next_used <= 1'b0;
    end else begin
      if (fit_take) begin
        next_valid <= 1'b1;
      end else if (go & ~half & quad_roi_first) begin
        next_valid <= 1'b0;
      end
      if (fit_take) begin
        next_used <= 1'b0;
      end else if (roi_load) begin
        next_used <= 1'b1;
      end
    end
  end

  // W REGISTERS
  logic issue_tile_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_half <= 1'b0;
      issue_tile_end <= 1'b0;
    end else begin
      issue <= go;
      issue_first <= go & quad_roi_first;
      issue_last <= tile_done & quad_roi_last;
      issue_half <= go & half;
      issue_tile_end <= tile_done;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      window_x <= quad_sum[0][SUM_WIDTH-1:SUM_WIDTH-5];
      window_y <= quad_sum[1][SUM_WIDTH-1:SUM_WIDTH-5];
      read_slot <= tile_slot;
      read_origin_x <= tile_x;
      read_origin_y <= tile_y;
    end
    if (go & ~half & quad_roi_first) begin
      issue_flags <= next_flags;
      constants <= next_constants;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tap
    always_ff @(posedge clk) begin
      if (go) begin
        tap_x[lane] <= quad_position[0][lane + 2*half][TAP_WIDTH-1:TAP_WIDTH-10];
        tap_y[lane] <= quad_position[1][lane + 2*half][TAP_WIDTH-1:TAP_WIDTH-10];
      end
    end
  end

  // RELEASE
  // The slot is released at edge 2 after the tile's last quad, once the macros
  // have sampled its last read address.
  logic release_pending;
  logic release_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_pending <= 1'b0;
      tile_release <= 1'b0;
      slot_release <= '0;
    end else begin
      release_pending <= issue_tile_end;
      tile_release <= release_pending;
      slot_release <= {release_pending & release_slot, release_pending & ~release_slot};
    end
  end

  always_ff @(posedge clk) begin
    release_slot <= read_slot;
  end

endmodule
