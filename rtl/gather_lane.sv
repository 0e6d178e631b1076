// Gather lane: bilinear interpolation and normalization of one pixel per cycle.
module gather_lane
  import rwe_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                issue,
  input  logic                issue_first,
  input  logic [7:0]          weight_x,
  input  logic [7:0]          weight_y,
  input  logic [TAP_BITS-1:0] taps [4],
  input  constants_t          constants,
  output logic [31:0]         pixel
);

  localparam int TAPS = 4;
  localparam int DIGITS = 6;                  // radix-4 digits of a tap offset to a signed 12-bit value
  localparam int TAP_WEIGHT_BITS = 17;        // a 2-D weight is at most 2^16
  localparam int ROW_BITS = TAP_WEIGHT_BITS + 2;  // a chosen multiple of a weight (18 bits) and its inverted sign
  localparam int SCALE_DIGITS = 8;            // radix-4 digits of the Q8.8 scale
  localparam int B1_BITS = 29;               // (I - mean) * 2^16 plus rounding, signed
  localparam int DIFFERENCE_BITS = B1_BITS - 16;
  localparam int B1_ROWS = TAPS * DIGITS + 1;
  localparam int N1_BITS = 28;               // (I - mean) * scale + 128, signed
  localparam int N1_ROWS = SCALE_DIGITS + 1;

  // REDUCTION SIZES
  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to(int rows, int target);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > target) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int B1_LEVELS = levels_to(B1_ROWS, 4);
  localparam int N1_LEVELS = levels_to(N1_ROWS, 2);

  // TREE CONSTANTS
  // A Booth row holds its sign bit inverted, which adds 2^(width - 1) at the
  // row's weight. The constants take those offsets back out and add the
  // rounding terms. A tap enters B1 as the signed value I - 2048, so the B1
  // constant also adds 2048 * 2^16 back, since the four weights sum to 2^16.
  function automatic longint sign_offsets(int rows, int sign_bit);
    longint total;
    total = 0;
    for (int row = 0; row < rows; row++) begin
      total += longint'(1) << (sign_bit + 2 * row);
    end
    return total;
  endfunction

  localparam logic [B1_BITS-1:0] B1_CONSTANT = B1_BITS'((longint'(2048) << 16) + (longint'(1) << 15) - TAPS * sign_offsets(DIGITS, ROW_BITS - 1));
  localparam logic [N1_BITS-1:0] N1_CONSTANT = N1_BITS'(longint'(128) - sign_offsets(SCALE_DIGITS, 13));
  localparam int COUNT_BIT = 2 * DIGITS - 2;  // the top digits' negation carries, counted

  // LIVE BITS
  // The trees are run once on masks of the bits that can be non-zero, and the
  // B1 and N1 registers keep only those bits.
  typedef logic [B1_ROWS-1:0][B1_BITS-1:0] masks_t;

  function automatic masks_t compress_masks(input masks_t masks, input int rows, input int target);
    masks_t next;
    int     count;
    count = rows;
    while (count > target) begin
      next = '0;
      for (int group = 0; group < count / 3; group++) begin
        next[2 * group] = masks[3 * group] | masks[3 * group + 1] | masks[3 * group + 2];
        next[2 * group + 1] = ((masks[3 * group] & masks[3 * group + 1]) | (masks[3 * group] & masks[3 * group + 2]) | (masks[3 * group + 1] & masks[3 * group + 2])) << 1;
      end
      for (int rest = 0; rest < count % 3; rest++) begin
        next[2 * (count / 3) + rest] = masks[3 * (count / 3) + rest];
      end
      masks = next;
      count = 2 * (count / 3) + count % 3;
    end
    return masks;
  endfunction

  function automatic masks_t b1_masks();
    masks_t masks;
    masks = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        masks[TAPS * digit + tap] = B1_BITS'({ROW_BITS{1'b1}}) << (2 * digit);
        if (digit > 0) begin
          masks[TAPS * digit + tap] |= B1_BITS'(1) << (2 * digit - 2);
        end
      end
    end
    masks[B1_ROWS-1] = {{DIFFERENCE_BITS{1'b1}}, B1_CONSTANT[15:0]} | (B1_BITS'(3'b111) << COUNT_BIT);
    return masks;
  endfunction

  function automatic masks_t n1_masks();
    masks_t             masks;
    logic [N1_BITS-1:0] moved;
    logic [N1_BITS-1:0] varying;
    masks = '0;
    for (int digit = 0; digit < SCALE_DIGITS; digit++) begin
      masks[digit] = B1_BITS'(14'h3fff) << (2 * digit);
      if (digit > 0) begin
        masks[digit] |= B1_BITS'(1) << (2 * digit - 2);
      end
    end
    moved = N1_CONSTANT + (N1_BITS'(1) << (2 * SCALE_DIGITS - 2));
    varying = N1_CONSTANT | (N1_CONSTANT ^ moved);
    masks[N1_ROWS-1] = B1_BITS'(varying);
    return masks;
  endfunction

  // Columns below the first one with two live bits never carry, so their bits are dropped.
  function automatic masks_t drop_lone_bits(input masks_t masks, input int rows);
    int count;
    for (int column = 0; column < B1_BITS; column++) begin
      count = 0;
      for (int row = 0; row < rows; row++) begin
        count += int'(masks[row][column]);
      end
      if (count > 1) begin
        break;
      end
      for (int row = 0; row < rows; row++) begin
        masks[row][column] = 1'b0;
      end
    end
    return masks;
  endfunction

  localparam masks_t B1_LIVE = drop_lone_bits(compress_masks(b1_masks(), B1_ROWS, 4), 4);
  localparam masks_t N1_LIVE = drop_lone_bits(compress_masks(n1_masks(), N1_ROWS, 2), 2);

  // RADIX-4 BOOTH DIGIT
  function automatic logic [2:0] booth(input logic [2:0] bits);   // {negative, two, one}
    booth[0] = bits[1] ^ bits[0];
    booth[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    booth[2] = bits[2] & ~(bits[1] & bits[0]);
  endfunction

  // VALID PIPELINE
  logic valid_a;
  logic valid_m;
  logic valid_r;
  logic valid_x;
  logic valid_b1;
  logic valid_b2;
  logic valid_n1;
  logic first_a;
  logic first_m;
  logic first_r;
  logic first_x;
  logic first_b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_a <= 1'b0;
      valid_m <= 1'b0;
      valid_r <= 1'b0;
      valid_x <= 1'b0;
      valid_b1 <= 1'b0;
      valid_b2 <= 1'b0;
      valid_n1 <= 1'b0;
      first_a <= 1'b0;
      first_m <= 1'b0;
      first_r <= 1'b0;
      first_x <= 1'b0;
      first_b1 <= 1'b0;
    end else begin
      valid_a <= issue;
      valid_m <= valid_a;
      valid_r <= valid_m;
      valid_x <= valid_r;
      valid_b1 <= valid_x;
      valid_b2 <= valid_b1;
      valid_n1 <= valid_b2;
      first_a <= issue & issue_first;
      first_m <= first_a;
      first_r <= first_m;
      first_x <= first_r;
      first_b1 <= first_x;
    end
  end

  // CLOCK GATES
  logic clock_a;
  logic clock_m;
  logic clock_r;
  logic clock_x;
  logic clock_b1;
  logic clock_b2;
  logic clock_n1;
  logic clock_n2;
  logic clock_mean;
  logic clock_scale;

  clock_gate u_gate_a (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (clock_a)
  );

  clock_gate u_gate_m (
    .clk         (clk),
    .enable      (valid_a),
    .test_enable (scan_en),
    .gated_clk   (clock_m)
  );

  clock_gate u_gate_r (
    .clk         (clk),
    .enable      (valid_m),
    .test_enable (scan_en),
    .gated_clk   (clock_r)
  );

  clock_gate u_gate_x (
    .clk         (clk),
    .enable      (valid_r),
    .test_enable (scan_en),
    .gated_clk   (clock_x)
  );

  clock_gate u_gate_b1 (
    .clk         (clk),
    .enable      (valid_x),
    .test_enable (scan_en),
    .gated_clk   (clock_b1)
  );

  clock_gate u_gate_b2 (
    .clk         (clk),
    .enable      (valid_b1),
    .test_enable (scan_en),
    .gated_clk   (clock_b2)
  );

  clock_gate u_gate_n1 (
    .clk         (clk),
    .enable      (valid_b2),
    .test_enable (scan_en),
    .gated_clk   (clock_n1)
  );

  clock_gate u_gate_n2 (
    .clk         (clk),
    .enable      (valid_n1),
    .test_enable (scan_en),
    .gated_clk   (clock_n2)
  );

  // The mean is loaded as the ROI's first quad enters X and the scale as it
  // enters B2, so quads of the previous ROI still ahead of it keep their own.
  clock_gate u_gate_mean (
    .clk         (clk),
    .enable      (valid_r & first_r),
    .test_enable (scan_en),
    .gated_clk   (clock_mean)
  );

  clock_gate u_gate_scale (
    .clk         (clk),
    .enable      (valid_b1 & first_b1),
    .test_enable (scan_en),
    .gated_clk   (clock_scale)
  );

  // ACTIVE CONSTANTS
  // The mean is held as the upper bits of the B1 constant row minus the mean,
  // so that both enter the tree as one row.
  logic [DIFFERENCE_BITS-1:0] mean_term [CHANNELS];
  logic [SCALE_DIGITS-1:0]    scale_one [CHANNELS];
  logic [SCALE_DIGITS-1:0]    scale_two [CHANNELS];
  logic [SCALE_DIGITS-1:0]    scale_negative [CHANNELS];
  logic [16:0]                scale_bits [CHANNELS];

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      scale_bits[channel] = {constants.scale[16 * channel +: 16], 1'b0};
    end
  end

  always_ff @(posedge clock_mean) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      mean_term[channel] <= B1_CONSTANT[B1_BITS-1:16] - DIFFERENCE_BITS'(constants.mean[PIXEL_BITS * channel +: PIXEL_BITS]);
    end
  end

  always_ff @(posedge clock_scale) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int digit = 0; digit < SCALE_DIGITS; digit++) begin
        {scale_negative[channel][digit], scale_two[channel][digit], scale_one[channel][digit]} <= booth(scale_bits[channel][2 * digit +: 3]);
      end
    end
  end

  // A: WEIGHTS
  logic [7:0] fx_a;
  logic [7:0] fy_a;

  always_ff @(posedge clock_a) begin
    fx_a <= weight_x;
    fy_a <= weight_y;
  end

  // M: WEIGHTS
  logic [7:0] fx_m;
  logic [7:0] fy_m;

  always_ff @(posedge clock_m) begin
    fx_m <= fx_a;
    fy_m <= fy_a;
  end

  // R: PRODUCT OF THE WEIGHTS
  logic [7:0]  fx_r;
  logic [7:0]  fy_r;
  logic [15:0] w11_r;

  always_ff @(posedge clock_r) begin
    fx_r <= fx_m;
    fy_r <= fy_m;
    w11_r <= fx_m * fy_m;
  end

  // X: 2-D WEIGHTS AND THE TAPS' DIGITS
  // Each tap enters as I - 2048, a signed 12-bit value (its top bit inverted),
  // Booth-coded in six radix-4 digits before the X register.
  logic [TAP_WEIGHT_BITS-1:0] weight [TAPS];
  logic [TAP_WEIGHT_BITS-1:0] tap_weight [TAPS];
  logic [DIGITS-1:0]      tap_one [TAPS][CHANNELS];
  logic [DIGITS-1:0]      tap_two [TAPS][CHANNELS];
  logic [DIGITS-1:0]      tap_negative [TAPS][CHANNELS];

  assign weight[0] = 17'h10000 - {1'b0, fx_r, 8'h00} - {1'b0, fy_r, 8'h00} + {1'b0, w11_r};
  assign weight[1] = {1'b0, {fx_r, 8'h00} - w11_r};
  assign weight[2] = {1'b0, {fy_r, 8'h00} - w11_r};
  assign weight[3] = {1'b0, w11_r};

  always_ff @(posedge clock_x) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      tap_weight[tap] <= weight[tap];
      for (int channel = 0; channel < CHANNELS; channel++) begin
        logic [PIXEL_BITS:0] signed_bits;   // I - 2048 with a zero below its least significant bit
        signed_bits = {~taps[tap][PIXEL_BITS * channel + PIXEL_BITS - 1], taps[tap][PIXEL_BITS * channel +: PIXEL_BITS - 1], 1'b0};
        for (int digit = 0; digit < DIGITS; digit++) begin
          {tap_negative[tap][channel][digit], tap_two[tap][channel][digit], tap_one[tap][channel][digit]} <= booth(signed_bits[2 * digit +: 3]);
        end
      end
    end
  end

  // CHANNEL DATAPATH
  logic [DIFFERENCE_BITS-1:0] difference [CHANNELS];
  logic [7:0]                 normalized [CHANNELS];
  logic [B1_BITS-1:0]         rows_b1 [CHANNELS][4];
  logic [DIFFERENCE_BITS-1:0] difference_b2 [CHANNELS];
  logic [N1_BITS-1:0]         rows_n1 [CHANNELS][2];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel

    // B1 PARTIAL PRODUCTS
    // Row 4*digit + tap is that digit of the tap times the tap's weight, at 4^digit.
    // The negation carry of each row sits in the free low bits of the next one,
    // and those of the top digits are counted into the constant row.
    logic [B1_ROWS-1:0][B1_BITS-1:0] partial_b1;
    logic [2:0]                      top_carries;

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic [TAP_WEIGHT_BITS:0] chosen;
        logic [TAP_WEIGHT_BITS:0] flipped;
        logic [B1_BITS-1:0]   carry_in;

        if (digit == 0) begin : g_lowest
          assign carry_in = '0;
        end else begin : g_carry
          assign carry_in = B1_BITS'(tap_negative[tap][channel][digit-1]) << (2 * digit - 2);
        end

        assign chosen = ({(TAP_WEIGHT_BITS + 1){tap_one[tap][channel][digit]}} & {1'b0, tap_weight[tap]}) | ({(TAP_WEIGHT_BITS + 1){tap_two[tap][channel][digit]}} & {tap_weight[tap], 1'b0});
        assign flipped = chosen ^ {(TAP_WEIGHT_BITS + 1){tap_negative[tap][channel][digit]}};
        assign partial_b1[TAPS * digit + tap] = (B1_BITS'({~tap_negative[tap][channel][digit], flipped}) << (2 * digit)) | carry_in;
      end
    end

    assign top_carries = 3'(tap_negative[0][channel][DIGITS-1]) + 3'(tap_negative[1][channel][DIGITS-1]) + 3'(tap_negative[2][channel][DIGITS-1]) + 3'(tap_negative[3][channel][DIGITS-1]);
    assign partial_b1[B1_ROWS-1] = {mean_term[channel], B1_CONSTANT[15:0]} | (B1_BITS'(top_carries) << COUNT_BIT);

    // B1 REDUCTION
    for (genvar level = 0; level <= B1_LEVELS; level++) begin : g_b1
      localparam int COUNT = rows_after(B1_ROWS, level);
      logic [COUNT-1:0][B1_BITS-1:0] row;

      if (level == 0) begin : g_input
        assign row = partial_b1;
      end else begin : g_compress
        localparam int ABOVE = rows_after(B1_ROWS, level - 1);
        for (genvar group = 0; group < ABOVE / 3; group++) begin : g_group
          logic [B1_BITS-1:0] a;
          logic [B1_BITS-1:0] b;
          logic [B1_BITS-1:0] c;

          assign a = g_b1[level-1].row[3 * group];
          assign b = g_b1[level-1].row[3 * group + 1];
          assign c = g_b1[level-1].row[3 * group + 2];
          assign row[2 * group] = a ^ b ^ c;
          assign row[2 * group + 1] = {(a[B1_BITS-2:0] & b[B1_BITS-2:0]) | (a[B1_BITS-2:0] & c[B1_BITS-2:0]) | (b[B1_BITS-2:0] & c[B1_BITS-2:0]), 1'b0};
        end
        for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_rest
          assign row[2 * (ABOVE / 3) + rest] = g_b1[level-1].row[3 * (ABOVE / 3) + rest];
        end
      end
    end

    for (genvar row = 0; row < 4; row++) begin : g_b1_row
      for (genvar bit_index = 0; bit_index < B1_BITS; bit_index++) begin : g_bit
        if (B1_LIVE[row][bit_index]) begin : g_live
          always_ff @(posedge clock_b1) begin
            rows_b1[channel][row][bit_index] <= g_b1[B1_LEVELS].row[row][bit_index];
          end
        end else begin : g_zero
          assign rows_b1[channel][row][bit_index] = 1'b0;
        end
      end
    end

    // B2 FINAL ADD
    // The total is (I - mean) * 2^16 plus the rounding term, so its upper bits are I - mean.
    logic [B1_BITS-1:0] sum_b2;
    logic [B1_BITS-1:0] carry_b2;
    logic [B1_BITS-1:0] last_sum_b2;
    logic [B1_BITS-1:0] last_carry_b2;

    always_comb begin
      sum_b2 = rows_b1[channel][0] ^ rows_b1[channel][1] ^ rows_b1[channel][2];
      carry_b2 = ((rows_b1[channel][0] & rows_b1[channel][1]) | (rows_b1[channel][0] & rows_b1[channel][2]) | (rows_b1[channel][1] & rows_b1[channel][2])) << 1;
      last_sum_b2 = sum_b2 ^ carry_b2 ^ rows_b1[channel][3];
      last_carry_b2 = ((sum_b2 & carry_b2) | (sum_b2 & rows_b1[channel][3]) | (carry_b2 & rows_b1[channel][3])) << 1;
      difference[channel] = DIFFERENCE_BITS'((last_sum_b2 + last_carry_b2) >> 16);
    end

    // N1 PARTIAL PRODUCTS
    logic [N1_ROWS-1:0][N1_BITS-1:0] partial_n1;
    logic [13:0]                     multiplicand;

    assign multiplicand = {difference_b2[channel][DIFFERENCE_BITS-1], difference_b2[channel]};

    for (genvar digit = 0; digit < SCALE_DIGITS; digit++) begin : g_scale_digit
      logic [13:0]        chosen;
      logic [13:0]        flipped;
      logic [N1_BITS-1:0] carry_in;

      assign chosen = ({14{scale_one[channel][digit]}} & multiplicand) | ({14{scale_two[channel][digit]}} & {multiplicand[12:0], 1'b0});
      assign flipped = chosen ^ {14{scale_negative[channel][digit]}};

      if (digit == 0) begin : g_lowest
        assign carry_in = '0;
      end else begin : g_carry
        assign carry_in = N1_BITS'(scale_negative[channel][digit-1]) << (2 * digit - 2);
      end

      assign partial_n1[digit] = (N1_BITS'({~flipped[13], flipped[12:0]}) << (2 * digit)) | carry_in;
    end

    assign partial_n1[N1_ROWS-1] = N1_CONSTANT + (N1_BITS'(scale_negative[channel][SCALE_DIGITS-1]) << (2 * SCALE_DIGITS - 2));

    // N1 REDUCTION
    for (genvar level = 0; level <= N1_LEVELS; level++) begin : g_n1
      localparam int COUNT = rows_after(N1_ROWS, level);
      logic [COUNT-1:0][N1_BITS-1:0] row;

      if (level == 0) begin : g_input
        assign row = partial_n1;
      end else begin : g_compress
        localparam int ABOVE = rows_after(N1_ROWS, level - 1);
        for (genvar group = 0; group < ABOVE / 3; group++) begin : g_group
          logic [N1_BITS-1:0] a;
          logic [N1_BITS-1:0] b;
          logic [N1_BITS-1:0] c;

          assign a = g_n1[level-1].row[3 * group];
          assign b = g_n1[level-1].row[3 * group + 1];
          assign c = g_n1[level-1].row[3 * group + 2];
          assign row[2 * group] = a ^ b ^ c;
          assign row[2 * group + 1] = {(a[N1_BITS-2:0] & b[N1_BITS-2:0]) | (a[N1_BITS-2:0] & c[N1_BITS-2:0]) | (b[N1_BITS-2:0] & c[N1_BITS-2:0]), 1'b0};
        end
        for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_rest
          assign row[2 * (ABOVE / 3) + rest] = g_n1[level-1].row[3 * (ABOVE / 3) + rest];
        end
      end
    end

    for (genvar row = 0; row < 2; row++) begin : g_n1_row
      for (genvar bit_index = 0; bit_index < N1_BITS; bit_index++) begin : g_bit
        if (N1_LIVE[row][bit_index]) begin : g_live
          always_ff @(posedge clock_n1) begin
            rows_n1[channel][row][bit_index] <= g_n1[N1_LEVELS].row[row][bit_index];
          end
        end else begin : g_zero
          assign rows_n1[channel][row][bit_index] = 1'b0;
        end
      end
    end

    // N2 ROUNDING AND SATURATION
    logic [N1_BITS-9:0] shifted;                // floor of the rounded product over 256

    always_comb begin
      shifted = (N1_BITS - 8)'((rows_n1[channel][0] + rows_n1[channel][1]) >> 8);
      if (shifted[N1_BITS-9:7] == '0 || shifted[N1_BITS-9:7] == '1) begin
        normalized[channel] = shifted[7:0];
      end else begin
        normalized[channel] = {shifted[N1_BITS-9], {7{~shifted[N1_BITS-9]}}};
      end
    end
  end

  // STAGE REGISTERS
  always_ff @(posedge clock_b2) begin
    difference_b2 <= difference;
  end

  always_ff @(posedge clock_n2) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      pixel[8 * channel +: 8] <= normalized[channel];
    end
  end

endmodule
