// The walker never holds a used fit as valid while no ROI is open.
module walker_roi_load
  import rwe_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  fit_t       fit,
  input  logic       fit_take,
  input  logic       tile_valid,
  input  logic [2:0] tile_origin_x,
  input  logic [2:0] tile_origin_y,
  input  logic [1:0] slot_full,
  input  logic       credit_return
);

  coordinate_walker u_walker (
    .clk, .reset, .fit, .fit_take, .next_free(), .tile_valid, .tile_origin_x, .tile_origin_y, .tile_pop(),
    .tile_release(), .slot_full, .slot_release(), .credit_return, .issue(), .issue_first(), .issue_last(),
    .issue_flags(), .issue_half(), .tap_x(), .tap_y(), .window_x(), .window_y(), .read_slot(), .read_origin_x(),
    .read_origin_y(), .constants()
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The first cycle is a reset, from any start state.
  always_comb begin
    if (!started) begin
      assume (reset);
    end else begin
      assert (!(!u_walker.roi_open && u_walker.next_valid && u_walker.next_used));
    end
  end

endmodule
