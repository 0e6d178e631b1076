// Sizes and shared types of the warp engine.
package rwe_pkg;

  // SIZING
  parameter int LANES = 4;                     // gather lanes, 2 or 4

  // PIXELS
  parameter int CHANNELS = 4;
  parameter int PIXEL_BITS = 12;
  parameter int TAP_BITS = CHANNELS * PIXEL_BITS;
  parameter int BANKS = 16;

  // FIXED POINT
  parameter int FRACTION_BITS = 20;
  parameter int STEP_BITS = 32;                // Q12.20 rotation-scale terms
  parameter int POSITION_BITS = 33;            // Q13.20 source positions
  parameter int WEIGHT_BITS = 8;

  // PIPELINE
  parameter int WALK_DEPTH = (LANES == 4) ? 9 : 10;   // walker register to tensor output register
  parameter int CREDITS = WALK_DEPTH + 3;

  // FRAME
  parameter int TILES_PER_SIDE = 7;
  parameter int QUADS_PER_SIDE = 8;

  typedef struct packed {
    logic [CHANNELS*PIXEL_BITS-1:0] mean;      // channel c at [12c+11:12c]
    logic [CHANNELS*16-1:0]         scale;     // channel c at [16c+15:16c], Q8.8
  } constants_t;

  typedef struct packed {
    logic signed [STEP_BITS-1:0]     a;
    logic signed [STEP_BITS-1:0]     b;
    logic signed [POSITION_BITS-1:0] tx;
    logic signed [POSITION_BITS-1:0] ty;
    logic                            scale_flag;
    logic                            degenerate;
    constants_t                      constants;
  } fit_t;

  typedef struct packed {
    logic signed [POSITION_BITS-1:0] x;
    logic signed [POSITION_BITS-1:0] y;
  } position_t;

endpackage
