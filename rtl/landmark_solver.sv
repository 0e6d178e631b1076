// Keypoint moments and fixed-point similarity fit, one ROI at a time.
module landmark_solver
  import rwe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // LANDMARKS
  input  logic        landmark_valid,
  output logic        landmark_ready,
  input  logic [31:0] landmark_data,
  input  logic        landmark_last,
  input  logic [1:0]  landmark_class,

  // TEMPLATES
  output logic [4:0]  template_select,
  input  logic [31:0] template_point,
  output logic        template_bind,
  input  constants_t  constants,

  // FIT
  output logic        fit_valid,
  output fit_t        fit,
  input  logic        fit_take,

  // EVENTS
  output logic        event_fit,
  output logic        event_scale,
  output logic        event_degenerate,
  output logic        event_protocol
);

  localparam int MAX_BEATS = 8;

  // SOLVER STATE
  typedef enum logic [2:0] {
    IDLE,
    MOMENTS,
    CHECK,
    NORMALIZE,
    RECIPROCAL,
    SCALE,
    TRANSLATE,
    DIVIDE
  } state_e;

  state_e state;

  // FRAMING
  logic       accept;
  logic       first_beat;
  logic       closing;
  logic       overflow;
  logic       discard_next;
  logic       closed_next;
  logic [2:0] beat_count;              // beats taken of the open ROI
  logic       discarding;
  logic       roi_closed;              // closed, fit not yet loaded
  logic       copy_moments;
  logic       finish;

  assign accept = landmark_valid & landmark_ready;
  assign first_beat = (beat_count == 3'd0) & ~discarding;
  assign closing = accept & ~discarding & (landmark_last | beat_count == 3'(MAX_BEATS - 1));
  assign overflow = closing & ~landmark_last;
  assign template_bind = accept & first_beat;
  assign discard_next = overflow | (discarding & ~(accept & landmark_last));
  assign closed_next = closing | (roi_closed & ~finish);

  // A closed ROI holds off the next first beat until its fit is loaded, since
  // that beat may bind new constants and the fit takes them at the load.
  // Beats that are discarded bind nothing and never reach the moments, so
  // they are taken meanwhile.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= '0;
      discarding <= 1'b0;
      roi_closed <= 1'b0;
      landmark_ready <= 1'b0;
      event_protocol <= 1'b0;
    end else begin
      if (accept & ~discarding)
        beat_count <= closing ? 3'd0 : beat_count + 3'd1;
      discarding <= discard_next;
      roi_closed <= closed_next;
      landmark_ready <= discard_next | ~closed_next;
      event_protocol <= overflow;
    end
  end

  // INPUT REGISTER
  logic        beat_valid;
  logic        beat_first;
  logic        beat_close;
  logic [31:0] beat_data;
  logic [1:0]  select_class;
  logic [2:0]  select_index;

  always_ff @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept & ~discarding;
  end

  always_ff @(posedge clk) begin
    beat_first <= first_beat;
    beat_close <= closing;
    beat_data <= landmark_data;
    if (template_bind)
      select_class <= landmark_class;
    if (accept & ~discarding)
      select_index <= beat_count;
  end

  // The active templates may change at the edge that takes a first beat, so
  // the point is read from the select registers in the cycle after.
  assign template_select = {select_class, select_index};

  // POINT REGISTER
  logic signed [15:0] template_u;
  logic signed [15:0] template_v;
  logic signed [15:0] beat_x;
  logic signed [15:0] beat_y;
  logic               point_clk;
  logic               point_valid;
  logic               point_first;
  logic               point_close;
  logic signed [15:0] point_u;
  logic signed [15:0] point_v;
  logic signed [15:0] point_x;
  logic signed [16:0] point_u_minus_v;
  logic signed [16:0] point_x_plus_y;
  logic signed [16:0] point_y_minus_x;
  logic signed [18:0] sum_x;
  logic signed [18:0] sum_y;

  assign template_u = template_point[15:0];
  assign template_v = template_point[31:16];
  assign beat_x = beat_data[15:0];
  assign beat_y = beat_data[31:16];

  clock_gate u_point_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      point_valid <= 1'b0;
    else
      point_valid <= beat_valid;
  end

  always_ff @(posedge point_clk) begin
    point_first <= beat_first;
    point_close <= beat_close;
    point_u <= template_u;
    point_v <= template_v;
    point_x <= beat_x;
    point_u_minus_v <= template_u - template_v;
    point_x_plus_y <= beat_x + beat_y;
    point_y_minus_x <= beat_y - beat_x;
    sum_x <= beat_first ? 19'(beat_x) : sum_x + 19'(beat_x);
    sum_y <= beat_first ? 19'(beat_y) : sum_y + 19'(beat_y);
  end

  // PARTIAL PRODUCTS
  // P and R share x(u - v), so three products give both:
  // P = x(u - v) + v(x + y) and R = x(u - v) + u(y - x).
  // Each product is split at bit 8 of its 16-bit factor, and the two halves of
  // a square pack side by side without an adder.
  logic signed [7:0]  u_high;
  logic signed [8:0]  u_low;
  logic signed [7:0]  v_high;
  logic signed [8:0]  v_low;
  logic signed [7:0]  x_high;
  logic signed [8:0]  x_low;
  logic               part_clk;
  logic               part_valid;
  logic               part_first;
  logic               part_close;
  logic [15:0]        part_u_square_high;
  logic [15:0]        part_u_square_low;
  logic [15:0]        part_v_square_high;
  logic [15:0]        part_v_square_low;
  logic signed [15:0] part_u_cross;
  logic signed [15:0] part_v_cross;
  logic signed [24:0] part_x_uv_high;
  logic signed [24:0] part_x_uv_low;
  logic signed [24:0] part_u_yx_high;
  logic signed [24:0] part_u_yx_low;
  logic signed [24:0] part_v_xy_high;
  logic signed [24:0] part_v_xy_low;

  assign u_high = point_u[15:8];
  assign u_low = {1'b0, point_u[7:0]};
  assign v_high = point_v[15:8];
  assign v_low = {1'b0, point_v[7:0]};
  assign x_high = point_x[15:8];
  assign x_low = {1'b0, point_x[7:0]};

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (point_valid),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      part_valid <= 1'b0;
    else
      part_valid <= point_valid;
  end

  always_ff @(posedge part_clk) begin
    part_first <= point_first;
    part_close <= point_close;
    part_u_square_high <= u_high * u_high;
    part_u_square_low <= u_low * u_low;
    part_v_square_high <= v_high * v_high;
    part_v_square_low <= v_low * v_low;
    part_u_cross <= u_high * u_low;
    part_v_cross <= v_high * v_low;
    part_x_uv_high <= x_high * point_u_minus_v;
    part_x_uv_low <= x_low * point_u_minus_v;
    part_u_yx_high <= u_high * point_y_minus_x;
    part_u_yx_low <= u_low * point_y_minus_x;
    part_v_xy_high <= v_high * point_x_plus_y;
    part_v_xy_low <= v_low * point_x_plus_y;
  end

  // FIRST-ORDER SUMS
  logic [3:0]         sum_n;
  logic signed [18:0] sum_u;
  logic signed [18:0] sum_v;

  always_ff @(posedge part_clk) begin
    sum_n <= point_first ? 4'd1 : sum_n + 4'd1;
    sum_u <= point_first ? 19'(point_u) : sum_u + 19'(point_u);
    sum_v <= point_first ? 19'(point_v) : sum_v + 19'(point_v);
  end

  // BEAT TERMS
  logic signed [32:0] u_square;
  logic signed [32:0] v_square;
  logic signed [32:0] cross_sum;
  logic               term_clk;
  logic               term_valid;
  logic               term_first;
  logic               term_close;
  logic signed [32:0] term_q;
  logic signed [32:0] term_p;
  logic signed [32:0] term_r;

  assign u_square = {1'b0, part_u_square_high, part_u_square_low};
  assign v_square = {1'b0, part_v_square_high, part_v_square_low};
  assign cross_sum = 33'(part_u_cross) + 33'(part_v_cross);

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (part_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      term_valid <= 1'b0;
    else
      term_valid <= part_valid;
  end

  always_ff @(posedge term_clk) begin
    term_first <= part_first;
    term_close <= part_close;
    term_q <= u_square + v_square + (cross_sum <<< 9);
    term_p <= (33'(part_x_uv_high) <<< 8) + 33'(part_x_uv_low) + (33'(part_v_xy_high) <<< 8) + 33'(part_v_xy_low);
    term_r <= (33'(part_x_uv_high) <<< 8) + 33'(part_x_uv_low) + (33'(part_u_yx_high) <<< 8) + 33'(part_u_yx_low);
  end

  // SECOND-ORDER SUMS
  logic               sum_clk;
  logic signed [35:0] sum_q;
  logic signed [35:0] sum_p;
  logic signed [35:0] sum_r;
  logic               moments_full;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= term_first ? 36'(term_q) : sum_q + 36'(term_q);
    sum_p <= term_first ? 36'(term_p) : sum_p + 36'(term_p);
    sum_r <= term_first ? 36'(term_r) : sum_r + 36'(term_r);
  end

  always_ff @(posedge clk) begin
    if (reset)
      moments_full <= 1'b0;
    else
      moments_full <= (term_valid & term_close) | (moments_full & ~copy_moments);
  end

  // MOMENT COPIES
  logic               copy_clk;
  logic [3:0]         moment_n;
  logic signed [18:0] moment_u;
  logic signed [18:0] moment_v;
  logic signed [18:0] moment_x;
  logic signed [18:0] moment_y;
  logic signed [35:0] moment_q;
  logic signed [35:0] moment_p;
  logic signed [35:0] moment_r;

  assign copy_moments = moments_full & (state == IDLE) & (~fit_valid | fit_take);

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_moments),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    moment_n <= sum_n;
    moment_u <= sum_u;
    moment_v <= sum_v;
    moment_x <= sum_x;
    moment_y <= sum_y;
    moment_q <= sum_q;
    moment_p <= sum_p;
    moment_r <= sum_r;
  end

  // MICROCODE
  typedef enum logic [4:0] {
    A_ZERO,
    A_Q_HIGH,
    A_Q_LOW,
    A_P_HIGH,
    A_P_LOW,
    A_R_HIGH,
    A_R_LOW,
    A_SUM_U,
    A_SUM_V,
    A_SUM_X,
    A_SUM_Y,
    A_NA_0,
    A_NA_1,
    A_NA_2_SHIFTED,
    A_NB_0,
    A_NB_1,
    A_NB_2_SHIFTED,
    A_RC_LOW,
    A_A_CLAMP,
    A_B_CLAMP,
    A_UNIT,
    A_EIGHT,
    A_A_LOW,
    A_B_LOW
  } operand_a_e;

  typedef enum logic [3:0] {
    B_ZERO,
    B_N,
    B_SUM_U,
    B_SUM_V,
    B_RC_LOW,
    B_RC_HIGH,
    B_NA_2,
    B_NB_2,
    B_A_CLAMP,
    B_B_CLAMP,
    B_UNIT,
    B_ONE,
    B_A_HIGH,
    B_B_HIGH
  } operand_b_e;

  // The multiplier takes 12 bits of B. A wide B goes in two steps, its low
  // 11 bits and then its high 10 bits, which enter the accumulator 11 bits up.
  typedef enum logic [1:0] {
    SLICE_WHOLE,
    SLICE_LOW,
    SLICE_HIGH,
    SLICE_WHOLE_SHIFTED
  } slice_e;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_LOAD,                           // p
    OP_ADD,                            // acc + p
    OP_SUB,                            // acc - p
    OP_ROUND,                          // acc + p + 1
    OP_HORNER,                         // acc * 2^20 + p
    OP_SHIFT                           // floor(acc / 2^20) + p
  } operation_e;

  typedef enum logic [3:0] {
    STORE_NONE,
    STORE_D,
    STORE_NA,
    STORE_NB,
    STORE_A,
    STORE_B,
    STORE_SCALE,
    STORE_LOW,
    STORE_DIVIDEND
  } store_e;

  typedef struct packed {
    operand_a_e a;
    operand_b_e b;
    slice_e     slice;
    operation_e operation;
    store_e     store;
  } micro_t;

  localparam micro_t NOP = '{A_ZERO, B_ZERO, SLICE_WHOLE, OP_NONE, STORE_NONE};

  // A store takes the accumulator as it stands before its own step's
  // operation, so it rides on the step that starts the next sum.
  logic [4:0] step;
  micro_t     micro;

  always_comb begin
    micro = NOP;
    unique case (state)
      MOMENTS:
        unique case (step)
          5'd0: micro = '{A_Q_HIGH, B_N, SLICE_WHOLE, OP_LOAD, STORE_NONE};
          5'd1: micro = '{A_Q_LOW, B_N, SLICE_WHOLE, OP_HORNER, STORE_NONE};
          5'd2: micro = '{A_SUM_U, B_SUM_U, SLICE_LOW, OP_SUB, STORE_NONE};
          5'd3: micro = '{A_SUM_U, B_SUM_U, SLICE_HIGH, OP_SUB, STORE_NONE};
          5'd4: micro = '{A_SUM_V, B_SUM_V, SLICE_LOW, OP_SUB, STORE_NONE};
          5'd5: micro = '{A_SUM_V, B_SUM_V, SLICE_HIGH, OP_SUB, STORE_NONE};
          5'd6: micro = '{A_P_HIGH, B_N, SLICE_WHOLE, OP_LOAD, STORE_D};
          5'd7: micro = '{A_P_LOW, B_N, SLICE_WHOLE, OP_HORNER, STORE_NONE};
          5'd8: micro = '{A_SUM_X, B_SUM_U, SLICE_LOW, OP_SUB, STORE_NONE};
          5'd9: micro = '{A_SUM_X, B_SUM_U, SLICE_HIGH, OP_SUB, STORE_NONE};
          5'd10: micro = '{A_SUM_Y, B_SUM_V, SLICE_LOW, OP_SUB, STORE_NONE};
          5'd11: micro = '{A_SUM_Y, B_SUM_V, SLICE_HIGH, OP_SUB, STORE_NONE};
          5'd12: micro = '{A_R_HIGH, B_N, SLICE_WHOLE, OP_LOAD, STORE_NA};
          5'd13: micro = '{A_R_LOW, B_N, SLICE_WHOLE, OP_HORNER, STORE_NONE};
          5'd14: micro = '{A_SUM_Y, B_SUM_U, SLICE_LOW, OP_SUB, STORE_NONE};
          5'd15: micro = '{A_SUM_Y, B_SUM_U, SLICE_HIGH, OP_SUB, STORE_NONE};
          5'd16: micro = '{A_SUM_X, B_SUM_V, SLICE_LOW, OP_ADD, STORE_NONE};
          5'd17: micro = '{A_SUM_X, B_SUM_V, SLICE_HIGH, OP_ADD, STORE_NONE};
          5'd18: micro = '{A_ZERO, B_ZERO, SLICE_WHOLE, OP_NONE, STORE_NB};
          default: micro = NOP;
        endcase
      SCALE:
        unique case (step)
          5'd0: micro = '{A_NA_0, B_RC_LOW, SLICE_LOW, OP_LOAD, STORE_NONE};
          5'd1: micro = '{A_NA_0, B_RC_LOW, SLICE_HIGH, OP_ADD, STORE_NONE};
          5'd2: micro = '{A_NA_0, B_RC_HIGH, SLICE_WHOLE, OP_SHIFT, STORE_NONE};
          5'd3: micro = '{A_NA_1, B_RC_LOW, SLICE_LOW, OP_ADD, STORE_NONE};
          5'd4: micro = '{A_NA_1, B_RC_LOW, SLICE_HIGH, OP_ADD, STORE_NONE};
          5'd5: micro = '{A_NA_1, B_RC_HIGH, SLICE_WHOLE, OP_SHIFT, STORE_NONE};
          5'd6: micro = '{A_RC_LOW, B_NA_2, SLICE_WHOLE, OP_ADD, STORE_NONE};
          5'd7: micro = '{A_NA_2_SHIFTED, B_RC_HIGH, SLICE_WHOLE_SHIFTED, OP_ROUND, STORE_NONE};
          5'd8: micro = '{A_NB_0, B_RC_LOW, SLICE_LOW, OP_LOAD, STORE_A};
          5'd9: micro = '{A_NB_0, B_RC_LOW, SLICE_HIGH, OP_ADD, STORE_NONE};
          5'd10: micro = '{A_NB_0, B_RC_HIGH, SLICE_WHOLE, OP_SHIFT, STORE_NONE};
          5'd11: micro = '{A_NB_1, B_RC_LOW, SLICE_LOW, OP_ADD, STORE_NONE};
          5'd12: micro = '{A_NB_1, B_RC_LOW, SLICE_HIGH, OP_ADD, STORE_NONE};
          5'd13: micro = '{A_NB_1, B_RC_HIGH, SLICE_WHOLE, OP_SHIFT, STORE_NONE};
          5'd14: micro = '{A_RC_LOW, B_NB_2, SLICE_WHOLE, OP_ADD, STORE_NONE};
          5'd15: micro = '{A_NB_2_SHIFTED, B_RC_HIGH, SLICE_WHOLE_SHIFTED, OP_ROUND, STORE_NONE};
          5'd16: micro = '{A_ZERO, B_ZERO, SLICE_WHOLE, OP_NONE, STORE_B};
          default: micro = NOP;
        endcase
      TRANSLATE:
        unique case (step)
          5'd0: micro = '{A_A_CLAMP, B_A_CLAMP, SLICE_LOW, OP_LOAD, STORE_NONE};
          5'd1: micro = '{A_A_CLAMP, B_A_CLAMP, SLICE_HIGH, OP_ADD, STORE_NONE};
          5'd2: micro = '{A_UNIT, B_UNIT, SLICE_HIGH, OP_SUB, STORE_NONE};
          5'd3: micro = '{A_B_CLAMP, B_B_CLAMP, SLICE_LOW, OP_ADD, STORE_NONE};
          5'd4: micro = '{A_B_CLAMP, B_B_CLAMP, SLICE_HIGH, OP_ADD, STORE_NONE};
          5'd5: micro = '{A_EIGHT, B_N, SLICE_WHOLE, OP_LOAD, STORE_SCALE};
          5'd6: micro = '{A_A_LOW, B_SUM_U, SLICE_LOW, OP_SUB, STORE_NONE};
          5'd7: micro = '{A_A_LOW, B_SUM_U, SLICE_HIGH, OP_SUB, STORE_NONE};
          5'd8: micro = '{A_B_LOW, B_SUM_V, SLICE_LOW, OP_ADD, STORE_NONE};
          5'd9: micro = '{A_B_LOW, B_SUM_V, SLICE_HIGH, OP_ADD, STORE_NONE};
          5'd10: micro = '{A_SUM_X, B_ONE, SLICE_WHOLE, OP_SHIFT, STORE_LOW};
          5'd11: micro = '{A_SUM_U, B_A_HIGH, SLICE_WHOLE, OP_SUB, STORE_NONE};
          5'd12: micro = '{A_SUM_V, B_B_HIGH, SLICE_WHOLE, OP_ADD, STORE_NONE};
          5'd13: micro = '{A_EIGHT, B_N, SLICE_WHOLE, OP_LOAD, STORE_DIVIDEND};
          5'd14: micro = '{A_B_LOW, B_SUM_U, SLICE_LOW, OP_SUB, STORE_NONE};
          5'd15: micro = '{A_B_LOW, B_SUM_U, SLICE_HIGH, OP_SUB, STORE_NONE};
          5'd16: micro = '{A_A_LOW, B_SUM_V, SLICE_LOW, OP_SUB, STORE_NONE};
          5'd17: micro = '{A_A_LOW, B_SUM_V, SLICE_HIGH, OP_SUB, STORE_NONE};
          5'd18: micro = '{A_SUM_Y, B_ONE, SLICE_WHOLE, OP_SHIFT, STORE_LOW};
          5'd19: micro = '{A_SUM_U, B_B_HIGH, SLICE_WHOLE, OP_SUB, STORE_NONE};
          5'd20: micro = '{A_SUM_V, B_A_HIGH, SLICE_WHOLE, OP_SUB, STORE_NONE};
          default: micro = NOP;
        endcase
      default: micro = NOP;
    endcase
  end

  // SEQUENCE
  localparam logic [4:0] LAST_MOMENT_STEP = 5'd20;     // two steps drain the multiplier
  localparam logic [4:0] LAST_RECIPROCAL_STEP = 5'd24;
  localparam logic [4:0] LAST_SCALE_STEP = 5'd18;
  localparam logic [4:0] LAST_TRANSLATE_STEP = 5'd20;

  logic        [37:0] spread;                         // D, then its normalized form
  logic               degenerate;
  state_e             state_next;
  logic [4:0]         step_next;

  assign degenerate = (moment_n < 4'd2) | (spread == '0);

  always_comb begin
    state_next = state;
    step_next = step + 5'd1;
    unique case (state)
      IDLE: begin
        step_next = '0;
        if (copy_moments)
          state_next = MOMENTS;
      end
      MOMENTS:
        if (step == LAST_MOMENT_STEP) begin
          step_next = '0;
          state_next = CHECK;
        end
      CHECK: begin
        step_next = '0;
        state_next = degenerate ? TRANSLATE : NORMALIZE;
      end
      NORMALIZE: begin
        step_next = '0;
        if (spread[37])
          state_next = RECIPROCAL;
      end
      RECIPROCAL:
        if (step == LAST_RECIPROCAL_STEP) begin
          step_next = '0;
          state_next = SCALE;
        end
      SCALE:
        if (step == LAST_SCALE_STEP) begin
          step_next = '0;
          state_next = TRANSLATE;
        end
      TRANSLATE:
        if (step == LAST_TRANSLATE_STEP) begin
          step_next = '0;
          state_next = DIVIDE;
        end
      DIVIDE: begin
        step_next = '0;
        if (finish)
          state_next = IDLE;
      end
      default:
        state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      step <= '0;
    end else begin
      state <= state_next;
      step <= step_next;
    end
  end

  // OPERANDS
  logic signed [49:0] numerator_a;
  logic signed [49:0] numerator_b;
  logic        [24:0] reciprocal;
  logic signed [31:0] result_a;
  logic signed [31:0] result_b;
  logic               a_in_range;
  logic               b_in_range;
  logic               a_big;
  logic               b_big;
  logic signed [20:0] a_clamped;
  logic signed [20:0] b_clamped;
  logic signed [20:0] operand_a_next;
  logic signed [20:0] factor_b;
  logic signed [11:0] operand_b_next;

  // The squares for the scale flag use a and b clamped to [-2^20, 2^20 - 1].
  // A magnitude above 2^20 sets the flag by itself, and +2^20 is squared as
  // -2^20.
  assign a_in_range = result_a[31:20] == {12{result_a[20]}};
  assign b_in_range = result_b[31:20] == {12{result_b[20]}};
  assign a_big = ~a_in_range & (result_a != 32'sh0010_0000);
  assign b_big = ~b_in_range & (result_b != 32'sh0010_0000);
  assign a_clamped = a_in_range ? result_a[20:0] : 21'h10_0000;
  assign b_clamped = b_in_range ? result_b[20:0] : 21'h10_0000;

  always_comb begin
    unique case (micro.a)
      A_Q_HIGH: operand_a_next = 21'(signed'(moment_q[35:20]));
      A_Q_LOW: operand_a_next = {1'b0, moment_q[19:0]};
      A_P_HIGH: operand_a_next = 21'(signed'(moment_p[35:20]));
      A_P_LOW: operand_a_next = {1'b0, moment_p[19:0]};
      A_R_HIGH: operand_a_next = 21'(signed'(moment_r[35:20]));
      A_R_LOW: operand_a_next = {1'b0, moment_r[19:0]};
      A_SUM_U: operand_a_next = 21'(moment_u);
      A_SUM_V: operand_a_next = 21'(moment_v);
      A_SUM_X: operand_a_next = 21'(moment_x);
      A_SUM_Y: operand_a_next = 21'(moment_y);
      A_NA_0: operand_a_next = {1'b0, numerator_a[19:0]};
      A_NA_1: operand_a_next = {1'b0, numerator_a[39:20]};
      A_NA_2_SHIFTED: operand_a_next = 21'(signed'({numerator_a[49:40], 9'd0}));
      A_NB_0: operand_a_next = {1'b0, numerator_b[19:0]};
      A_NB_1: operand_a_next = {1'b0, numerator_b[39:20]};
      A_NB_2_SHIFTED: operand_a_next = 21'(signed'({numerator_b[49:40], 9'd0}));
      A_RC_LOW: operand_a_next = {1'b0, reciprocal[19:0]};
      A_A_CLAMP: operand_a_next = a_clamped;
      A_B_CLAMP: operand_a_next = b_clamped;
      A_UNIT: operand_a_next = 21'h10_0000;
      A_EIGHT: operand_a_next = 21'sd8;
      A_A_LOW: operand_a_next = {1'b0, result_a[19:0]};
      A_B_LOW: operand_a_next = {1'b0, result_b[19:0]};
      default: operand_a_next = '0;
    endcase
  end

  always_comb begin
    unique case (micro.b)
      B_N: factor_b = {17'd0, moment_n};
      B_SUM_U: factor_b = 21'(moment_u);
      B_SUM_V: factor_b = 21'(moment_v);
      B_RC_LOW: factor_b = {1'b0, reciprocal[19:0]};
      B_RC_HIGH: factor_b = {16'd0, reciprocal[24:20]};
      B_NA_2: factor_b = 21'(signed'(numerator_a[49:40]));
      B_NB_2: factor_b = 21'(signed'(numerator_b[49:40]));
      B_A_CLAMP: factor_b = a_clamped;
      B_B_CLAMP: factor_b = b_clamped;
      B_UNIT: factor_b = 21'h10_0000;
      B_ONE: factor_b = 21'sd1;
      B_A_HIGH: factor_b = 21'(signed'(result_a[31:20]));
      B_B_HIGH: factor_b = 21'(signed'(result_b[31:20]));
      default: factor_b = '0;
    endcase
  end

  always_comb begin
    unique case (micro.slice)
      SLICE_LOW: operand_b_next = {1'b0, factor_b[10:0]};
      SLICE_HIGH: operand_b_next = 12'(signed'(factor_b[20:11]));
      default: operand_b_next = factor_b[11:0];
    endcase
  end

  // MULTIPLIER
  logic               multiply_clk;
  logic signed [20:0] operand_a;
  logic signed [11:0] operand_b;
  logic signed [32:0] product;
  operation_e         operand_operation;
  operation_e         product_operation;
  logic               operand_shifted;
  logic               product_shifted;
  store_e             operand_store;
  store_e             product_store;

  clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (state != IDLE),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    operand_a <= operand_a_next;
    operand_b <= operand_b_next;
    product <= operand_a * operand_b;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_operation <= OP_NONE;
      product_operation <= OP_NONE;
      operand_shifted <= 1'b0;
      product_shifted <= 1'b0;
      operand_store <= STORE_NONE;
      product_store <= STORE_NONE;
    end else begin
      operand_operation <= micro.operation;
      product_operation <= operand_operation;
      operand_shifted <= (micro.slice == SLICE_HIGH) | (micro.slice == SLICE_WHOLE_SHIFTED);
      product_shifted <= operand_shifted;
      operand_store <= micro.store;
      product_store <= operand_store;
    end
  end

  // ACCUMULATOR
  logic               accumulate_clk;
  logic signed [41:0] accumulator;
  logic signed [41:0] accumulate_base;
  logic signed [41:0] accumulate_product;
  logic signed [41:0] accumulate_addend;
  logic signed [41:0] accumulate_carry;

  always_comb begin
    unique case (product_operation)
      OP_LOAD: accumulate_base = '0;
      OP_HORNER: accumulate_base = accumulator <<< 20;
      OP_SHIFT: accumulate_base = accumulator >>> 20;
      default: accumulate_base = accumulator;
    endcase
  end

  assign accumulate_product = product_shifted ? 42'(product) <<< 11 : 42'(product);
  assign accumulate_addend = (product_operation == OP_SUB) ? ~accumulate_product : accumulate_product;
  assign accumulate_carry = {41'd0, (product_operation == OP_SUB) | (product_operation == OP_ROUND)};

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (product_operation != OP_NONE),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    accumulator <= accumulate_base + accumulate_addend + accumulate_carry;
  end

  // NORMALIZATION AND RECIPROCAL
  // Na and Nb move left with D, so a and b take a fixed shift of 41 bits. A
  // numerator that leaves 50 bits is held at its limit, which still
  // saturates a or b after the product.
  function automatic logic signed [49:0] shift_saturated(input logic signed [49:0] value, input logic coarse);
    logic fits;
    fits = coarse ? (value[49:41] == {9{value[49]}}) : (value[49] == value[48]);
    if (!fits)
      return value[49] ? {1'b1, 49'd0} : {1'b0, {49{1'b1}}};
    return coarse ? value <<< 8 : value <<< 1;
  endfunction

  logic        normalize_clk;
  logic        normalize_enable;
  logic        shift_coarse;
  logic        shift_fine;
  logic        reciprocal_start;
  logic [23:0] remainder;
  logic [23:0] remainder_difference;
  logic        remainder_borrow;
  logic        reciprocal_bit;

  assign shift_coarse = (state == NORMALIZE) & (spread[37:30] == '0);
  assign shift_fine = (state == NORMALIZE) & ~spread[37] & (spread[37:30] != '0);
  assign reciprocal_start = (state == NORMALIZE) & spread[37];
  assign {remainder_borrow, remainder_difference} = {1'b0, remainder[22:0], 1'b0} - {1'b0, spread[37:14]};
  assign reciprocal_bit = remainder[23] | ~remainder_borrow;
  assign normalize_enable = (product_store == STORE_D) | (product_store == STORE_NA) | (product_store == STORE_NB)
                          | (state == NORMALIZE) | (state == RECIPROCAL);

  clock_gate u_normalize_gate (
    .clk         (clk),
    .enable      (normalize_enable),
    .test_enable (scan_en),
    .gated_clk   (normalize_clk)
  );

  always_ff @(posedge normalize_clk) begin
    if (product_store == STORE_D)
      spread <= accumulator[37:0];
    else if (shift_coarse)
      spread <= spread << 8;
    else if (shift_fine)
      spread <= spread << 1;

    if (product_store == STORE_NA)
      numerator_a <= 50'(accumulator);
    else if (shift_coarse | shift_fine)
      numerator_a <= shift_saturated(numerator_a, shift_coarse);

    if (product_store == STORE_NB)
      numerator_b <= 50'(accumulator);
    else if (shift_coarse | shift_fine)
      numerator_b <= shift_saturated(numerator_b, shift_coarse);

    if (reciprocal_start)
      remainder <= 24'h40_0000;
    else if (state == RECIPROCAL)
      remainder <= reciprocal_bit ? remainder_difference : {remainder[22:0], 1'b0};

    if (state == RECIPROCAL)
      reciprocal <= {reciprocal[23:0], reciprocal_bit};
  end

  // DIVISION BY N
  // Four quotient bits a cycle. A negative dividend starts with remainder
  // n - 1, which gives the floor quotient in two's complement.
  logic               divide_clk;
  logic               divide_enable;
  logic               division_start;
  logic               division_busy;
  logic               division_second;
  logic [3:0]         division_count;
  logic               division_last;
  logic               dividend_load;
  logic [15:0]        low_bits;
  logic [47:0]        quotient;
  logic               quotient_sign;
  logic [2:0]         division_remainder;
  logic [47:0]        quotient_next;
  logic [2:0]         remainder_next;
  logic               quotient_overflow;
  logic signed [32:0] position_next;

  assign division_start = product_store == STORE_DIVIDEND;
  assign division_last = division_busy & (division_count == 4'd11);
  assign dividend_load = division_start | (division_last & ~division_second);
  assign finish = division_last & division_second;
  assign divide_enable = (product_store == STORE_LOW) | dividend_load | division_busy;

  always_comb begin
    logic [3:0] trial;
    quotient_next = quotient;
    remainder_next = division_remainder;
    for (int index = 0; index < 4; index++) begin
      trial = {remainder_next, quotient_next[47]};
      quotient_next = {quotient_next[46:0], trial >= moment_n};
      remainder_next = (trial >= moment_n) ? 3'(trial - moment_n) : trial[2:0];
    end
  end

  assign quotient_overflow = quotient_next[47:32] != {16{quotient_sign}};
  assign position_next = quotient_overflow ? {quotient_sign, {32{~quotient_sign}}} : {quotient_sign, quotient_next[31:0]};

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_enable),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (product_store == STORE_LOW)
      low_bits <= accumulator[19:4];

    if (dividend_load) begin
      quotient <= {accumulator[31:0], low_bits};
      quotient_sign <= accumulator[32];
      division_remainder <= accumulator[32] ? 3'(moment_n - 4'd1) : 3'd0;
    end else if (division_busy) begin
      quotient <= quotient_next;
      division_remainder <= remainder_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      division_busy <= 1'b0;
      division_second <= 1'b0;
      division_count <= '0;
    end else begin
      if (dividend_load)
        division_count <= '0;
      else if (division_busy)
        division_count <= division_count + 4'd1;
      if (division_start)
        division_second <= 1'b0;
      else if (division_last)
        division_second <= 1'b1;
      division_busy <= dividend_load | (division_busy & ~division_last);
    end
  end

  // RESULT
  logic               result_clk;
  logic               result_enable;
  logic               constants_clk;
  logic signed [31:0] coefficient_saturated;
  logic signed [32:0] result_tx;
  logic signed [32:0] result_ty;
  logic               result_scale;
  logic               result_degenerate;
  constants_t         result_constants;

  assign coefficient_saturated = (accumulator[41:32] == {10{accumulator[41]}}) ? accumulator[32:1]
                                                                             : {accumulator[41], {31{~accumulator[41]}}};
  assign result_enable = (product_store == STORE_A) | (product_store == STORE_B) | (product_store == STORE_SCALE)
                       | (state == CHECK) | division_last;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (state == CHECK) begin
      result_degenerate <= degenerate;
      if (degenerate) begin
        result_a <= '0;
        result_b <= '0;
      end
    end
    if (product_store == STORE_A)
      result_a <= coefficient_saturated;
    if (product_store == STORE_B)
      result_b <= coefficient_saturated;
    if (product_store == STORE_SCALE)
      result_scale <= a_big | b_big | (~accumulator[41] & (accumulator != '0));
    if (division_last & ~division_second)
      result_tx <= position_next;
    if (division_last & division_second)
      result_ty <= position_next;
  end

  clock_gate u_constants_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (constants_clk)
  );

  always_ff @(posedge constants_clk) begin
    result_constants <= constants;
  end

  assign fit = '{
    a:          result_a,
    b:          result_b,
    tx:         result_tx,
    ty:         result_ty,
    scale_flag: result_scale,
    degenerate: result_degenerate,
    constants:  result_constants
  };

  always_ff @(posedge clk) begin
    if (reset) begin
      fit_valid <= 1'b0;
      event_fit <= 1'b0;
      event_scale <= 1'b0;
      event_degenerate <= 1'b0;
    end else begin
      fit_valid <= finish | (fit_valid & ~fit_take);
      event_fit <= finish;
      event_scale <= finish & result_scale;
      event_degenerate <= finish & result_degenerate;
    end
  end

  // CHECKS
  no_overwrite: assert property (@(posedge clk) disable iff (reset) finish |-> ~fit_valid)
    else $error("landmark_solver: fit loaded over a waiting fit");
  fit_stable: assert property (@(posedge clk) disable iff (reset) fit_valid & ~fit_take |=> fit_valid & $stable(fit))
    else $error("landmark_solver: waiting fit changed");
  division_free: assert property (@(posedge clk) disable iff (reset) division_start |-> ~division_busy)
    else $error("landmark_solver: division started while busy");

endmodule
