module rwe_tensor_sink
  import rwe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic         enable,
  input  int           ready_percent,      // chance of quad_ready in a cycle
  input  int           stall_per_mille,    // chance of starting a long stall
  input  int           stall_max,
  input  int           seed,
  input  longint       cycle,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [127:0] quad_data,
  input  logic         quad_last,
  input  logic [1:0]   quad_flags,

  output int           quads_taken,
  output int           rois_done,
  output logic         done_event,
  output int           errors
);

  logic [130:0] expected [MAX_QUADS];
  int           quad_count = 0;

  longint       first_cycle [8];
  longint       last_cycle [8];

  int           quads_in_roi;
  int           stall_left;
  logic [31:0]  random_state;
  logic         quad_waiting;
  logic [130:0] quad_held;

  task automatic load(string folder, int count);
    if (count > 0)
      $readmemh({folder, "/quads.hex"}, expected, 0, count - 1);
    quad_count = count;
  endtask

  task automatic clear();
    quad_count = 0;
  endtask

  task automatic add(logic [130:0] quad);
    expected[quad_count] = quad;
    quad_count++;
  endtask

  task automatic fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t sink: %s", $time, message);
  endtask

  function automatic string position(int index);
    automatic int in_roi = index % QUADS_PER_ROI;
    return $sformatf("quad %0d (ROI %0d tile %0d quad %0d)", index, index / QUADS_PER_ROI, in_roi / 64, in_roi % 64);
  endfunction

  function automatic string difference(logic [130:0] got, logic [130:0] want);
    string text = "";
    if (got[130:129] !== want[130:129])
      text = {text, $sformatf(" flags %0d, expected %0d;", got[130:129], want[130:129])};
    if (got[128] !== want[128])
      text = {text, $sformatf(" last %0d, expected %0d;", got[128], want[128])};
    for (int k = 0; k < 16; k++)
      if (got[8 * k +: 8] !== want[8 * k +: 8])
        text = {text, $sformatf(" pixel %0d channel %0d %02h, expected %02h;", k / 4, k % 4, got[8 * k +: 8],
                                want[8 * k +: 8])};
    return text;
  endfunction

  initial errors = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || restart) begin
      quad_ready <= 1'b0;
      quads_taken <= 0;
      rois_done <= 0;
      done_event <= 1'b0;
      quads_in_roi = 0;
      stall_left = 0;
      quad_waiting = 1'b0;
      random_state = seed_random(seed, 3);
    end else begin
      automatic logic [130:0] got = {quad_flags, quad_last, quad_data};
      automatic int           index = quads_taken;

      // VALID HELD UNTIL TAKEN
      if (quad_waiting && (!quad_valid || got !== quad_held))
        fail($sformatf("quad dropped or changed before it was taken, was %h now %h valid %b", quad_held, got,
                       quad_valid));
      quad_waiting = quad_valid && !quad_ready;
      quad_held = got;

      // TRANSFER
      done_event <= 1'b0;
      if (quad_valid && quad_ready) begin
        if (index >= quad_count)
          fail($sformatf("unexpected %s: %h", position(index), got));
        else if (got !== expected[index])
          fail($sformatf("%s mismatch:%s", position(index), difference(got, expected[index])));
        if (quad_last !== (quads_in_roi == QUADS_PER_ROI - 1))
          fail($sformatf("quad_last %b on quad %0d of an ROI", quad_last, quads_in_roi));
        if (quads_in_roi == 0 && rois_done < 8)
          first_cycle[rois_done] = cycle;
        quads_in_roi++;
        if (quad_last || quads_in_roi == QUADS_PER_ROI) begin
          if (rois_done < 8)
            last_cycle[rois_done] = cycle;
          rois_done <= rois_done + 1;
          quads_in_roi = 0;
          done_event <= quad_last;
        end
        quads_taken <= index + 1;
      end

      // READY
      random_state = next_random(random_state);
      if (stall_left > 0) begin
        stall_left--;
      end else if (stall_per_mille > 0 && random_state[31:16] % 1000 < stall_per_mille) begin
        random_state = next_random(random_state);
        stall_left = 1 + random_state % stall_max;
      end
      quad_ready <= enable && stall_left == 0 && random_state[15:0] % 100 < ready_percent;
    end
  end

endmodule
