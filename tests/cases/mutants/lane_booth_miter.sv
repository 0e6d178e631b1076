// A lane beside its mutant, with the relation that holds between them.
module lane_booth_miter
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

  logic [31:0] pixel_original;
  logic [31:0] pixel_mutant;

  gather_lane original (
    .clk, .reset, .scan_en, .issue, .issue_first, .weight_x, .weight_y, .taps, .constants, .pixel(pixel_original)
  );

  gather_lane_mutant mutant (
    .clk, .reset, .scan_en, .issue, .issue_first, .weight_x, .weight_y, .taps, .constants, .pixel(pixel_mutant)
  );

  // RELATION
  // Every register is alike, except that a zero digit of a tap may be marked
  // negative in the mutant, and the B1 rows may differ where their sum does not.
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

    for (int tap = 0; tap < 4; tap++) begin
      holds[2] &= original.tap_weight[tap] == mutant.tap_weight[tap];
      for (int channel = 0; channel < CHANNELS; channel++) begin
        holds[2] &= original.tap_one[tap][channel] == mutant.tap_one[tap][channel];
        holds[2] &= original.tap_two[tap][channel] == mutant.tap_two[tap][channel];
        holds[2] &= &((original.tap_negative[tap][channel] ~^ mutant.tap_negative[tap][channel])
                      | (~original.tap_one[tap][channel] & ~original.tap_two[tap][channel] & ~original.tap_negative[tap][channel]));
      end
    end

    for (int channel = 0; channel < CHANNELS; channel++) begin
      holds[3 + channel] = original.difference[channel] == mutant.difference[channel];
      holds[7] &= original.mean_term[channel] == mutant.mean_term[channel] && original.scale_one[channel] == mutant.scale_one[channel]
               && original.scale_two[channel] == mutant.scale_two[channel]
               && original.scale_negative[channel] == mutant.scale_negative[channel];
      holds[8] &= original.difference_b2[channel] == mutant.difference_b2[channel];
      holds[9] &= original.rows_n1[channel][0] == mutant.rows_n1[channel][0] && original.rows_n1[channel][1] == mutant.rows_n1[channel][1];
    end

    holds[10] = pixel_original == pixel_mutant;
  end

  // CHECK
  // The designs start related. With PART defined, one part of the relation is
  // shown to follow, one cycle later, from the whole relation.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (&holds);
    end else begin
`ifdef PART
      assert (holds[`PART]);
`else
      assert (&holds);
`endif
    end
  end

endmodule
