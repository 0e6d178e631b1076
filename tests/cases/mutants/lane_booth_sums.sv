// A lane beside its mutant, related by the sums of their B1 rows.
module lane_booth_sums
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
  input  constants_t          constants
);

  localparam int TAPS = 4;
  localparam int DIGITS = 6;
  localparam int WIDTH = 29;
  localparam int LEVELS = 5;
  localparam int ROWS = TAPS * DIGITS + 1;
  localparam int SIDES = 2;                 // 0 original, 1 mutant

  typedef logic [WIDTH-1:0] word_t;

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic [31:0] pixel_original;
  logic [31:0] pixel_mutant;

  gather_lane original (
    .clk, .reset, .scan_en, .issue, .issue_first, .weight_x, .weight_y, .taps, .constants, .pixel(pixel_original)
  );

  gather_lane_mutant mutant (
    .clk, .reset, .scan_en, .issue, .issue_first, .weight_x, .weight_y, .taps, .constants, .pixel(pixel_mutant)
  );

  // TREE ROWS OF BOTH SIDES
  word_t tree [SIDES][CHANNELS][LEVELS+1][ROWS];
  word_t stored [SIDES][CHANNELS][4];
  logic  top_negative [SIDES][CHANNELS][TAPS];
  logic  enable_b1 [SIDES];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      for (genvar row = 0; row < rows_after(level); row++) begin : g_row
        assign tree[0][channel][level][row] = original.g_channel[channel].g_b1[level].row[row];
        assign tree[1][channel][level][row] = mutant.g_channel[channel].g_b1[level].row[row];
      end
    end
  end

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int row = 0; row < 4; row++) begin
        stored[0][channel][row] = original.rows_b1[channel][row];
        stored[1][channel][row] = mutant.rows_b1[channel][row];
      end
      for (int tap = 0; tap < TAPS; tap++) begin
        top_negative[0][channel][tap] = original.tap_negative[tap][channel][DIGITS-1];
        top_negative[1][channel][tap] = mutant.tap_negative[tap][channel][DIGITS-1];
      end
    end
    enable_b1[0] = original.valid_x | scan_en;
    enable_b1[1] = mutant.valid_x | scan_en;
  end

  // SUMS
  word_t tree_total [SIDES][CHANNELS];      // sum of the last level, modulo 2^29
  word_t stored_total [SIDES][CHANNELS];

  always_comb begin
    for (int side = 0; side < SIDES; side++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        tree_total[side][channel] = tree[side][channel][LEVELS][0] + tree[side][channel][LEVELS][1]
                                  + tree[side][channel][LEVELS][2] + tree[side][channel][LEVELS][3];
        stored_total[side][channel] = stored[side][channel][0] + stored[side][channel][1]
                                    + stored[side][channel][2] + stored[side][channel][3];
      end
    end
  end

  // ROW PARTS
  // Row 4*digit + tap, digit above 0, holds the negation carry of the digit
  // below at bit 2*digit - 2. The part is the row without it. The carry of
  // the top digit is the tap's top negative flag, counted in the constant row.
  word_t part [SIDES][CHANNELS][TAPS][DIGITS];
  logic  carry [SIDES][CHANNELS][TAPS][DIGITS];
  word_t base [SIDES][CHANNELS];            // constant row without its counted carries

  always_comb begin
    for (int side = 0; side < SIDES; side++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          for (int digit = 0; digit < DIGITS; digit++) begin
            part[side][channel][tap][digit] = tree[side][channel][0][TAPS * digit + tap];
            if (digit > 0) begin
              part[side][channel][tap][digit][2 * digit - 2] = 1'b0;
            end
            if (digit < DIGITS - 1) begin
              carry[side][channel][tap][digit] = tree[side][channel][0][TAPS * (digit + 1) + tap][2 * digit];
            end else begin
              carry[side][channel][tap][digit] = top_negative[side][channel][tap];
            end
          end
        end
        base[side][channel] = tree[side][channel][0][ROWS-1] & ~(word_t'(3'b111) << (2 * DIGITS - 2));
      end
    end
  end

  // LEMMAS OF ONE DESIGN
  // Each compressor keeps the sum of its three rows, the rows split into their
  // parts, the constant row holds the counted carries, and the stored rows
  // give the B2 difference. These hold in any state.
  localparam int GROUPS = 21;                 // compressors per channel over the five levels
  localparam int PASSED = 4;                  // rows passed down unchanged

  logic [GROUPS-1:0]          group_holds [SIDES][CHANNELS];
  logic [PASSED-1:0]          passed_holds [SIDES][CHANNELS];
  logic [TAPS*DIGITS-1:0]     split_holds [SIDES][CHANNELS];
  logic                       constant_holds [SIDES][CHANNELS];
  logic                       difference_holds [SIDES][CHANNELS];

  always_comb begin
    for (int side = 0; side < SIDES; side++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int group;
        int passed;
        word_t counted;
        group = 0;
        passed = 0;
        group_holds[side][channel] = '0;
        passed_holds[side][channel] = '0;
        for (int level = 1; level <= LEVELS; level++) begin
          for (int index = 0; index < rows_after(level - 1) / 3; index++) begin
            group_holds[side][channel][group] = tree[side][channel][level][2 * index] + tree[side][channel][level][2 * index + 1]
                == tree[side][channel][level-1][3 * index] + tree[side][channel][level-1][3 * index + 1]
                   + tree[side][channel][level-1][3 * index + 2];
            group++;
          end
          for (int rest = 0; rest < rows_after(level - 1) % 3; rest++) begin
            passed_holds[side][channel][passed] = tree[side][channel][level][2 * (rows_after(level - 1) / 3) + rest]
                == tree[side][channel][level-1][3 * (rows_after(level - 1) / 3) + rest];
            passed++;
          end
        end

        for (int tap = 0; tap < TAPS; tap++) begin
          for (int digit = 0; digit < DIGITS; digit++) begin
            if (digit == 0) begin
              split_holds[side][channel][tap] = tree[side][channel][0][tap] == part[side][channel][tap][0];
            end else begin
              split_holds[side][channel][TAPS * digit + tap] = tree[side][channel][0][TAPS * digit + tap]
                  == part[side][channel][tap][digit] + (word_t'(carry[side][channel][tap][digit-1]) << (2 * digit - 2));
            end
          end
        end

        counted = '0;
        for (int tap = 0; tap < TAPS; tap++) begin
          counted += word_t'(carry[side][channel][tap][DIGITS-1]) << (2 * DIGITS - 2);
        end
        constant_holds[side][channel] = tree[side][channel][0][ROWS-1] == base[side][channel] + counted;
        difference_holds[side][channel] = (side == 0 ? original.difference[channel] : mutant.difference[channel])
                                        == stored_total[side][channel][WIDTH-1:16];
      end
    end
  end

  // LEMMAS BETWEEN THE SIDES
  // Under the relation, each row part and its carry at the row's weight sum
  // to the same value in both, and so do the constant rows' bases.
  logic [TAPS*DIGITS-1:0] row_holds [CHANNELS];
  logic                   base_holds [CHANNELS];

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        for (int digit = 0; digit < DIGITS; digit++) begin
          row_holds[channel][TAPS * digit + tap] =
              part[0][channel][tap][digit] + (word_t'(carry[0][channel][tap][digit]) << (2 * digit))
              == part[1][channel][tap][digit] + (word_t'(carry[1][channel][tap][digit]) << (2 * digit));
        end
      end
      base_holds[channel] = base[0][channel] == base[1][channel];
    end
  end

  logic [CHANNELS-1:0] lemmas_hold;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      lemmas_hold[channel] = &row_holds[channel] && base_holds[channel];
      for (int side = 0; side < SIDES; side++) begin
        lemmas_hold[channel] &= &group_holds[side][channel] && &passed_holds[side][channel]
                              && &split_holds[side][channel] && constant_holds[side][channel]
                              && difference_holds[side][channel];
      end
    end
  end

  // STORE LEMMA
  // The stored rows drop the tree's dead bits and the lone bits of columns 0
  // to 2, which leaves the tree's sum with its three low bits cleared.
  word_t last_total [SIDES][CHANNELS];
  logic  last_enable [SIDES];
  logic  stores_hold;

  always_ff @(posedge clk) begin
    for (int side = 0; side < SIDES; side++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        last_total[side][channel] <= tree_total[side][channel] & ~word_t'(3'b111);
      end
      last_enable[side] <= enable_b1[side];
    end
  end

  always_comb begin
    stores_hold = 1'b1;
    for (int side = 0; side < SIDES; side++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        stores_hold &= !last_enable[side] || stored_total[side][channel] == last_total[side][channel];
      end
    end
  end

  // RELATION
  // Every register is alike, except that a zero digit of a tap may be marked
  // negative in the mutant, and the stored B1 rows may differ where their sum
  // does not.
  localparam int PARTS = 11;

  logic [PARTS-1:0] holds;

  always_comb begin
    holds = '1;

    holds[0] = original.valid_a == mutant.valid_a && original.valid_m == mutant.valid_m && original.valid_r == mutant.valid_r
            && original.valid_x == mutant.valid_x && original.valid_b1 == mutant.valid_b1
            && original.valid_b2 == mutant.valid_b2 && original.valid_n1 == mutant.valid_n1
            && original.first_a == mutant.first_a && original.first_m == mutant.first_m && original.first_r == mutant.first_r
            && original.first_x == mutant.first_x && original.first_b1 == mutant.first_b1;

    holds[1] = original.fx_a == mutant.fx_a && original.fy_a == mutant.fy_a && original.fx_m == mutant.fx_m
            && original.fy_m == mutant.fy_m && original.fx_r == mutant.fx_r && original.fy_r == mutant.fy_r
            && original.w11_r == mutant.w11_r;

    for (int tap = 0; tap < TAPS; tap++) begin
      holds[2] &= original.tap_weight[tap] == mutant.tap_weight[tap];
      for (int channel = 0; channel < CHANNELS; channel++) begin
        holds[2] &= original.tap_one[tap][channel] == mutant.tap_one[tap][channel];
        holds[2] &= original.tap_two[tap][channel] == mutant.tap_two[tap][channel];
        holds[2] &= &((original.tap_negative[tap][channel] ~^ mutant.tap_negative[tap][channel])
                      | (~original.tap_one[tap][channel] & ~original.tap_two[tap][channel] & ~original.tap_negative[tap][channel]));
      end
    end

    for (int channel = 0; channel < CHANNELS; channel++) begin
      holds[3 + channel] = stored_total[0][channel] == stored_total[1][channel];
      holds[7] &= original.mean_term[channel] == mutant.mean_term[channel] && original.scale_one[channel] == mutant.scale_one[channel]
               && original.scale_two[channel] == mutant.scale_two[channel]
               && original.scale_negative[channel] == mutant.scale_negative[channel];
      holds[8] &= original.difference_b2[channel] == mutant.difference_b2[channel];
      holds[9] &= original.rows_n1[channel][0] == mutant.rows_n1[channel][0] && original.rows_n1[channel][1] == mutant.rows_n1[channel][1];
    end

    holds[10] = pixel_original == pixel_mutant;
  end

  // CHECK
  // The designs start related. LEMMAS checks the lemmas of one channel in
  // the related start, STORES the store lemma a cycle later, and PART one
  // part of the relation a cycle later, from the whole relation, the lemmas,
  // the store lemma and equal tree sums. The tree sums are equal by the
  // lemmas, which the arithmetic check shows apart.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (&holds);
`ifdef LEMMAS
      assert (lemmas_hold[`LEMMAS]);
`elsif PART
      assume (&lemmas_hold);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        assume (tree_total[0][channel] == tree_total[1][channel]);
      end
`endif
    end else begin
`ifdef STORES
      assert (stores_hold);
`elsif PART
      assume (stores_hold);
      assert (holds[`PART]);
`endif
    end
  end

endmodule
