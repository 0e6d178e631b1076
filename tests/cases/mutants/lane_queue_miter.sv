// Lane 0 and the output queue beside their mutant, with the relation that holds between them.
module lane_queue_miter
  import rwe_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                issue,
  input  logic                issue_first,
  input  logic                issue_last,
  input  logic [1:0]          issue_flags,
  input  logic                issue_half,
  input  logic [7:0]          weight_x,
  input  logic [7:0]          weight_y,
  input  logic [TAP_BITS-1:0] taps [4],
  input  constants_t          constants,
  input  logic [31:0]         other_pixel [1:LANES-1],
  input  logic                quad_ready
);

  logic [31:0]  pixel_original [LANES];
  logic [31:0]  pixel_mutant [LANES];
  logic [1:0]   quad_valid;
  logic [127:0] quad_data [2];
  logic [1:0]   quad_last;
  logic [1:0]   quad_flags [2];
  logic [1:0]   credit_return;
  logic [1:0]   event_done;

  gather_lane lane_original (
    .clk, .reset, .scan_en, .issue, .issue_first, .weight_x, .weight_y, .taps, .constants, .pixel(pixel_original[0])
  );

  gather_lane_mutant lane_mutant (
    .clk, .reset, .scan_en, .issue, .issue_first, .weight_x, .weight_y, .taps, .constants, .pixel(pixel_mutant[0])
  );

  for (genvar lane = 1; lane < LANES; lane++) begin : g_other
    assign pixel_original[lane] = other_pixel[lane];
    assign pixel_mutant[lane] = other_pixel[lane];
  end

  output_queue queue_original (
    .clk, .reset, .issue, .issue_last, .issue_flags, .issue_half, .lane_pixel(pixel_original),
    .quad_valid(quad_valid[0]), .quad_ready, .quad_data(quad_data[0]), .quad_last(quad_last[0]),
    .quad_flags(quad_flags[0]), .credit_return(credit_return[0]), .event_done(event_done[0])
  );

  output_queue queue_mutant (
    .clk, .reset, .issue, .issue_last, .issue_flags, .issue_half, .lane_pixel(pixel_mutant),
    .quad_valid(quad_valid[1]), .quad_ready, .quad_data(quad_data[1]), .quad_last(quad_last[1]),
    .quad_flags(quad_flags[1]), .credit_return(credit_return[1]), .event_done(event_done[1])
  );

  // RELATION
  // The queues are alike. The mutant's lane holds a quad in every stage where
  // the original's does, and a stage register is alike wherever the
  // original holds a quad in that stage. The queue's issue pipeline tells
  // where those quads are.
  localparam int PARTS = 16;

  logic [PARTS-1:0] holds;

  always_comb begin
    holds = '1;

    holds[0] = queue_original.issued == queue_mutant.issued && queue_original.last == queue_mutant.last
            && queue_original.write_pointer == queue_mutant.write_pointer
            && queue_original.read_pointer == queue_mutant.read_pointer && queue_original.count == queue_mutant.count
            && quad_valid[0] == quad_valid[1] && quad_data[0] == quad_data[1] && quad_last[0] == quad_last[1]
            && quad_flags[0] == quad_flags[1] && credit_return[0] == credit_return[1] && event_done[0] == event_done[1];
    for (int stage = 1; stage <= 8; stage++) begin
      holds[0] &= queue_original.flags[stage] == queue_mutant.flags[stage];
    end
    for (int index = 0; index < CREDITS - 1; index++) begin
      holds[0] &= queue_original.entry[index] == queue_mutant.entry[index];
    end

    holds[1] = queue_original.issued[7:1] == {lane_original.valid_n1, lane_original.valid_b2, lane_original.valid_b1,
                                              lane_original.valid_x, lane_original.valid_r, lane_original.valid_m,
                                              lane_original.valid_a}
            && (lane_mutant.valid_a | ~lane_original.valid_a) && (lane_mutant.valid_m | ~lane_original.valid_m)
            && (lane_mutant.valid_r | ~lane_original.valid_r) && (lane_mutant.valid_x | ~lane_original.valid_x)
            && (lane_mutant.valid_b1 | ~lane_original.valid_b1) && (lane_mutant.valid_b2 | ~lane_original.valid_b2)
            && (lane_mutant.valid_n1 | ~lane_original.valid_n1)
            && lane_original.first_a == lane_mutant.first_a && lane_original.first_m == lane_mutant.first_m
            && lane_original.first_r == lane_mutant.first_r && lane_original.first_x == lane_mutant.first_x
            && lane_original.first_b1 == lane_mutant.first_b1
            && (lane_original.valid_a | ~lane_original.first_a) && (lane_original.valid_m | ~lane_original.first_m)
            && (lane_original.valid_r | ~lane_original.first_r) && (lane_original.valid_x | ~lane_original.first_x)
            && (lane_original.valid_b1 | ~lane_original.first_b1);

    holds[2] = lane_original.fx_a == lane_mutant.fx_a && lane_original.fy_a == lane_mutant.fy_a;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      holds[2] &= lane_original.mean_term[channel] == lane_mutant.mean_term[channel]
               && lane_original.scale_one[channel] == lane_mutant.scale_one[channel]
               && lane_original.scale_two[channel] == lane_mutant.scale_two[channel]
               && lane_original.scale_negative[channel] == lane_mutant.scale_negative[channel];
    end

    if (lane_original.valid_m) begin
      holds[3] = lane_original.fx_m == lane_mutant.fx_m && lane_original.fy_m == lane_mutant.fy_m;
    end

    if (lane_original.valid_r) begin
      holds[4] = lane_original.fx_r == lane_mutant.fx_r && lane_original.fy_r == lane_mutant.fy_r
              && lane_original.w11_r == lane_mutant.w11_r;
    end

    if (lane_original.valid_x) begin
      for (int tap = 0; tap < 4; tap++) begin
        holds[5] &= lane_original.tap_weight[tap] == lane_mutant.tap_weight[tap];
        for (int channel = 0; channel < CHANNELS; channel++) begin
          holds[5] &= lane_original.tap_one[tap][channel] == lane_mutant.tap_one[tap][channel]
                   && lane_original.tap_two[tap][channel] == lane_mutant.tap_two[tap][channel]
                   && lane_original.tap_negative[tap][channel] == lane_mutant.tap_negative[tap][channel];
        end
      end
    end

    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (lane_original.valid_b1) begin
        for (int row = 0; row < 4; row++) begin
          holds[6 + channel] &= lane_original.rows_b1[channel][row] == lane_mutant.rows_b1[channel][row];
        end
      end
      if (lane_original.valid_b2) begin
        holds[10] &= lane_original.difference_b2[channel] == lane_mutant.difference_b2[channel];
      end
      if (lane_original.valid_n1) begin
        holds[11 + channel] = lane_original.rows_n1[channel][0] == lane_mutant.rows_n1[channel][0]
                           && lane_original.rows_n1[channel][1] == lane_mutant.rows_n1[channel][1];
      end
    end

    if (queue_original.issued[8]) begin
      holds[15] = pixel_original[0] == pixel_mutant[0];
    end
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
