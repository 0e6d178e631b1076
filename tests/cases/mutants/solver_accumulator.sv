// The solver reads its accumulator only where an always-enabled one would hold the same value.
module solver_accumulator
  import rwe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        landmark_valid,
  input  logic [31:0] landmark_data,
  input  logic        landmark_last,
  input  logic [1:0]  landmark_class,
  input  logic [31:0] template_point,
  input  constants_t  constants,
  input  logic        fit_take
);

  landmark_solver u_solver (
    .clk, .reset, .scan_en, .landmark_valid, .landmark_ready(), .landmark_data, .landmark_last, .landmark_class,
    .template_select(), .template_point, .template_bind(), .constants, .fit_valid(), .fit(), .fit_take,
    .event_fit(), .event_scale(), .event_degenerate(), .event_protocol()
  );

  // SHADOW OF THE MUTANT
  // Where the gate is closed, an always-enabled accumulator still takes the
  // adder's sum. From then on it may differ from this one, until an enabled
  // load, whose sum does not read the accumulator.
  logic        gate_open;
  logic        load;
  logic        read;
  logic        changes;
  logic [41:0] sum;
  logic        differs = 1'b0;
  logic        started = 1'b0;

  // The front end takes no enum names by hierarchical reference, so the
  // codes are given (OP_NONE 0, OP_LOAD 1, STORE_NONE 0).
  assign gate_open = (u_solver.product_operation != 3'd0) | scan_en;
  assign load = u_solver.product_operation == 3'd1;
  assign read = (u_solver.product_store != 4'd0) | u_solver.dividend_load;
  assign sum = u_solver.accumulate_base + u_solver.accumulate_addend + u_solver.accumulate_carry;
  assign changes = ~gate_open & (sum != u_solver.accumulator);

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (gate_open) begin
      differs <= differs & ~load;
    end else begin
      differs <= differs | changes;
    end
  end

  // The first cycle is a reset, from any start state.
  always_comb begin
    if (!started) begin
      assume (reset);
    end else begin
      assert (!(differs && read));
      assert (!load || u_solver.accumulate_base == '0);
    end
  end

endmodule
