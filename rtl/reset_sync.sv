// Reset synchronizer with asynchronous entry and release on the domain clock.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  // ASYNCHRONOUS STAGES
  // The cells have only QN, so stage 1 holds QN = 1 while the raw reset is low
  // and stage 2 takes that directly, which makes its QN low during reset.
  logic stage1_active;                 // QN of stage 1, high in reset
  logic stage2_released;               // QN of stage 2, low in reset

  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage1_active)
  );

  // Stage 2 has its clear and set tied off and samples stage 1. Assertion then
  // takes three edges and release four, and rst_n reaches only the first stage.
  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_active),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (stage2_released)
  );

  // RETIMING STAGES
  logic stage3;
  logic stage4;

  always_ff @(posedge clk) begin
    stage3 <= ~stage2_released;
    stage4 <= stage3;
  end

  assign reset = stage4;

endmodule
