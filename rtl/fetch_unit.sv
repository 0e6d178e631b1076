// Tile footprints and fetch requests, up to three tiles ahead of the walker.
module fetch_unit
  import rwe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        fit_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  fit_t        fit,                    // flags and constants go to the walker
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        fit_take,
  input  logic        walker_next_free,
  output logic        fetch_valid,
  input  logic        fetch_ready,
  output logic [63:0] fetch_data,
  output logic        fill_valid,
  output logic [3:0]  fill_width,
  output logic [3:0]  fill_height,
  input  logic        fill_pop,
  output logic        tile_valid,
  output logic [2:0]  tile_origin_x,
  output logic [2:0]  tile_origin_y,
  input  logic        tile_pop,
  input  logic        tile_release
);

  localparam int TILES_AHEAD = 3;
  localparam int QUEUE_DEPTH = 3;
  localparam int INTEGER_BITS = POSITION_BITS - FRACTION_BITS;

  // SEQUENCE
  // One 33-bit adder per axis does the ROI set-up and then, for each tile, the
  // three far corners and the step to the next tile. The corners' integer parts
  // are folded into the bounding box one cycle behind the adder. A tile waits in
  // SPAN while the previous request still occupies the pending register.
  typedef enum logic [3:0] {
    IDLE,
    SCALE,                                    // 15a and 15b
    CROSS,                                    // 15a - 15b and 15a + 15b
    CORNER_RIGHT,                             // (i + 15, j)
    CORNER_DOWN,                              // (i, j + 15)
    CORNER_FAR,                               // (i + 15, j + 15)
    ADVANCE,                                  // next tile's (i, j)
    SPAN,
    CLAMP,
    HOLD
  } phase_t;

  phase_t     phase;
  logic [2:0] tile_column;
  logic [2:0] tile_row;
  logic       column_last;
  logic       roi_last;
  logic       pending_valid;
  logic       queue;
  logic       load;

  assign column_last = tile_column == 3'(TILES_PER_SIDE - 1);
  assign roi_last = column_last & (tile_row == 3'(TILES_PER_SIDE - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      tile_column <= '0;
      tile_row <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (fit_take) begin
            phase <= SCALE;
          end
        end
        SCALE: phase <= CROSS;
        CROSS: phase <= CORNER_RIGHT;
        CORNER_RIGHT: phase <= CORNER_DOWN;
        CORNER_DOWN: phase <= CORNER_FAR;
        CORNER_FAR: phase <= ADVANCE;
        ADVANCE: phase <= SPAN;
        SPAN: begin
          if (~pending_valid) begin
            phase <= CLAMP;
          end
        end
        CLAMP: phase <= HOLD;
        HOLD: begin
          if (queue) begin
            phase <= roi_last ? IDLE : CORNER_RIGHT;
            tile_column <= column_last ? 3'd0 : tile_column + 3'd1;
            if (column_last) begin
              tile_row <= roi_last ? 3'd0 : tile_row + 3'd1;
            end
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

  // FIT TAKE
  always_ff @(posedge clk) begin
    if (reset) begin
      fit_take <= 1'b0;
    end else begin
      fit_take <= fit_valid & walker_next_free & (phase == IDLE) & ~fit_take;
    end
  end

  // FIT STEPS
  logic                            fit_clk;
  logic signed [POSITION_BITS-1:0] step_a;
  logic signed [POSITION_BITS-1:0] step_b;

  clock_gate u_fit_gate (
    .clk         (clk),
    .enable      (fit_take),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  always_ff @(posedge fit_clk) begin
    step_a <= POSITION_BITS'(fit.a);
    step_b <= POSITION_BITS'(fit.b);
  end

  // AXES
  // Axis 0 is x = tx + i*a - j*b and axis 1 is y = ty + i*b + j*a. Each axis
  // keeps 15 times its own column step (scale) and the corner offset
  // (i + 15, j + 15) from its tile origin (diagonal).
  logic signed [POSITION_BITS-1:0] scale [2];
  logic signed [POSITION_BITS-1:0] diagonal [2];
  logic signed [INTEGER_BITS-1:0]  lo [2];
  logic signed [INTEGER_BITS-1:0]  hi [2];
  logic [15:0]                     request_origin [2];
  logic [3:0]                      request_size [2];

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    localparam logic SUBTRACT_ROW = axis == 0;  // x steps by -b along j

    logic signed [POSITION_BITS-1:0] own_step;
    logic signed [POSITION_BITS-1:0] row_step;
    logic signed [POSITION_BITS-1:0] tile_start;
    logic signed [POSITION_BITS-1:0] band_start;
    logic signed [POSITION_BITS-1:0] base;
    logic signed [POSITION_BITS-1:0] addend;
    logic                            subtract;
    logic signed [POSITION_BITS-1:0] total;

    assign own_step = (axis == 0) ? step_a : step_b;
    assign row_step = (axis == 0) ? step_b : step_a;

    // ADDER
    always_comb begin
      base = tile_start;
      addend = scale[axis];
      subtract = 1'b0;
      case (phase)
        SCALE: begin
          base = own_step <<< 4;
          addend = own_step;
          subtract = 1'b1;
        end
        CROSS: begin
          base = scale[0];
          addend = scale[1];
          subtract = SUBTRACT_ROW;
        end
        CORNER_DOWN: begin
          addend = scale[1 - axis];
          subtract = SUBTRACT_ROW;
        end
        CORNER_FAR: begin
          addend = diagonal[axis];
        end
        ADVANCE: begin
          if (column_last) begin
            base = band_start;
            addend = row_step <<< 4;
            subtract = SUBTRACT_ROW;
          end else begin
            addend = own_step <<< 4;
          end
        end
        default: begin
        end
      endcase
    end

    assign total = base + (addend ^ {POSITION_BITS{subtract}}) + POSITION_BITS'(subtract);

    // STEP REGISTERS
    always_ff @(posedge clk) begin
      if (phase == SCALE) begin
        scale[axis] <= total;
      end
      if (phase == CROSS) begin
        diagonal[axis] <= total;
      end
    end

    // TILE ORIGINS
    always_ff @(posedge clk) begin
      if (fit_take) begin
        tile_start <= (axis == 0) ? fit.tx : fit.ty;
        band_start <= (axis == 0) ? fit.tx : fit.ty;
      end else if (phase == ADVANCE) begin
        tile_start <= total;
        if (column_last) begin
          band_start <= total;
        end
      end
    end

    // BOUNDING BOX
    logic signed [INTEGER_BITS-1:0] corner;
    logic signed [INTEGER_BITS-1:0] origin_integer;

    assign origin_integer = tile_start[POSITION_BITS-1:FRACTION_BITS];

    always_ff @(posedge clk) begin
      corner <= total[POSITION_BITS-1:FRACTION_BITS];
      case (phase)
        CORNER_RIGHT: begin
          lo[axis] <= origin_integer;
          hi[axis] <= origin_integer;
        end
        CORNER_DOWN, CORNER_FAR, ADVANCE: begin
          if (corner < lo[axis]) begin
            lo[axis] <= corner;
          end
          if (corner > hi[axis]) begin
            hi[axis] <= corner;
          end
        end
        default: begin
        end
      endcase
    end

    // SPAN
    // hi + 1 takes in the bilinear neighbour. A span of more than eight blocks
    // is replaced by eight blocks starting three left of the center's block.
    logic signed [INTEGER_BITS:0]   hi_next;
    logic signed [INTEGER_BITS-3:0] block_lo;
    logic signed [INTEGER_BITS-2:0] block_hi;
    logic signed [INTEGER_BITS-1:0] extent;
    logic signed [INTEGER_BITS+1:0] centre_sum;
    logic signed [INTEGER_BITS-3:0] span_origin;
    logic [2:0]                     span_size;
    logic                           span_wide;
    logic signed [INTEGER_BITS-3:0] centre_block;
    logic signed [INTEGER_BITS-2:0] clamp_origin;

    assign hi_next = (INTEGER_BITS+1)'(hi[axis]) + (INTEGER_BITS+1)'(1);
    assign block_lo = (INTEGER_BITS-2)'(lo[axis] >>> 2);
    assign block_hi = (INTEGER_BITS-1)'(hi_next >>> 2);
    assign extent = INTEGER_BITS'(block_hi) - INTEGER_BITS'(block_lo);
    assign centre_sum = (INTEGER_BITS+2)'(lo[axis]) + (INTEGER_BITS+2)'(hi_next);

    always_ff @(posedge clk) begin
      if (phase == SPAN) begin
        span_origin <= block_lo;
        span_size <= extent[2:0];
        span_wide <= extent > (INTEGER_BITS)'(7);
        centre_block <= (INTEGER_BITS-2)'(centre_sum >>> 3);
      end
    end

    // CLAMP
    assign clamp_origin = (INTEGER_BITS-1)'(centre_block) - (INTEGER_BITS-1)'(3);

    always_ff @(posedge clk) begin
      if (phase == CLAMP) begin
        request_origin[axis] <= 16'(span_wide ? clamp_origin : (INTEGER_BITS-1)'(span_origin));
        request_size[axis] <= span_wide ? 4'd8 : {1'b0, span_size} + 4'd1;
      end
    end
  end

  // REQUEST HEAD
  // A request is queued into the pending register, which counts it against
  // the three tiles ahead and pushes the fill and tile queues. The head takes
  // it from there. fetch_ready reaches only the head and the pending valid,
  // because a registered ready would repeat a transfer.
  logic [1:0]  outstanding;
  logic [39:0] request;

  assign queue = (phase == HOLD) & (outstanding < 2'(TILES_AHEAD));
  assign load = pending_valid & (~fetch_valid | fetch_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      fetch_valid <= 1'b0;
      outstanding <= '0;
    end else begin
      pending_valid <= queue | (pending_valid & ~load);
      fetch_valid <= load | (fetch_valid & ~fetch_ready);
      outstanding <= outstanding + 2'(queue) - 2'(tile_release);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      request <= {request_size[1], request_size[0], request_origin[1], request_origin[0]};
    end
  end

  assign fetch_data = {24'h000000, request};

  // FILL QUEUE
  // Both queues shift toward entry 0, which is the head. A request is queued
  // only while fewer than three tiles are outstanding, so neither queue can
  // overflow.
  logic [QUEUE_DEPTH-1:0] fill_held;
  logic [7:0]             fill_entry [QUEUE_DEPTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_held <= '0;
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        fill_held[entry] <= shift_in(fill_held, entry, fill_pop, queue);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (take_entry(fill_held, entry, fill_pop, queue)) begin
        fill_entry[entry] <= {request_size[0], request_size[1]};
      end else if (fill_pop && entry < QUEUE_DEPTH - 1) begin
        fill_entry[entry] <= fill_entry[entry+1];
      end
    end
  end

  assign fill_valid = fill_held[0];
  assign fill_width = fill_entry[0][7:4];
  assign fill_height = fill_entry[0][3:0];

  // TILE QUEUE
  logic [QUEUE_DEPTH-1:0] tile_held;
  logic [5:0]             tile_entry [QUEUE_DEPTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_held <= '0;
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        tile_held[entry] <= shift_in(tile_held, entry, tile_pop, queue);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (take_entry(tile_held, entry, tile_pop, queue)) begin
        tile_entry[entry] <= {request_origin[0][2:0], request_origin[1][2:0]};
      end else if (tile_pop && entry < QUEUE_DEPTH - 1) begin
        tile_entry[entry] <= tile_entry[entry+1];
      end
    end
  end

  assign tile_valid = tile_held[0];
  assign tile_origin_x = tile_entry[0][5:3];
  assign tile_origin_y = tile_entry[0][2:0];

  // QUEUE HELPERS
  // An entry is held after the edge if the entry above it moves down into it,
  // if it stays, or if a push lands in it.
  function automatic logic shift_in(logic [QUEUE_DEPTH-1:0] held, int entry, logic pop, logic push);
    logic above;
    above = (entry < QUEUE_DEPTH - 1) ? held[entry+1] : 1'b0;
    return (pop ? above : held[entry]) | take_entry(held, entry, pop, push);
  endfunction

  // A push lands in the lowest entry left empty after the pop.
  function automatic logic take_entry(logic [QUEUE_DEPTH-1:0] held, int entry, logic pop, logic push);
    logic below;
    logic above;
    logic here;
    below = (entry == 0) ? 1'b1 : (pop ? held[entry] : held[entry-1]);
    above = (entry < QUEUE_DEPTH - 1) ? held[entry+1] : 1'b0;
    here = pop ? above : held[entry];
    return push & below & ~here;
  endfunction

endmodule
