module rwe_landmark_source
  import rwe_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        enable,
  input  int          gap_percent,
  input  logic        scramble_class,     // random class on every beat but an ROI's first
  input  int          seed,
  input  int          hold_first,         // ROIs that stop after their first beat, none when -1
  input  int          hold_last,
  input  int          releases,           // held ROIs let go so far

  output logic        landmark_valid,
  input  logic        landmark_ready,
  output logic [31:0] landmark_data,
  output logic        landmark_last,
  output logic [1:0]  landmark_class,

  output int          beats_taken,
  output int          rois_taken,
  output logic        holding,
  output int          held_roi,
  output logic        first_beat_event,
  output logic        protocol_event
);

  logic [34:0] beats [MAX_BEATS];
  int          beat_count = 0;

  int          next_beat;
  int          beats_in_roi;
  logic [31:0] random_state;

  task automatic load(string folder, int count);
    if (count > 0)
      $readmemh({folder, "/beats.hex"}, beats, 0, count - 1);
    beat_count = count;
  endtask

  task automatic clear();
    beat_count = 0;
  endtask

  task automatic add(logic [34:0] beat);
    beats[beat_count] = beat;
    beat_count++;
  endtask

  // Beats that open an ROI and never close it.
  task automatic append_open_roi(int first, int count);
    for (int k = 0; k < count; k++)
      beats[beat_count + k] = {1'b0, beats[first + k][33:0]};
    beat_count += count;
  endtask

  function automatic int beats_left();
    return beat_count - beats_taken;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || restart) begin
      landmark_valid <= 1'b0;
      next_beat <= 0;
      beats_in_roi <= 0;
      beats_taken <= 0;
      rois_taken <= 0;
      holding <= 1'b0;
      held_roi <= -1;
      first_beat_event <= 1'b0;
      protocol_event <= 1'b0;
      random_state <= seed_random(seed, 1);
    end else begin
      automatic int          index = next_beat;
      automatic int          in_roi = beats_in_roi;
      automatic logic        hold = holding;
      automatic int          roi = held_roi;
      automatic logic [31:0] random = next_random(random_state);
      automatic logic [34:0] beat;

      // TRANSFER
      first_beat_event <= 1'b0;
      protocol_event <= 1'b0;
      if (landmark_valid && landmark_ready) begin
        beats_taken <= beats_taken + 1;
        index++;
        if (in_roi == 0) begin
          first_beat_event <= 1'b1;
          if (hold_first >= 0 && rois_taken >= hold_first && rois_taken <= hold_last) begin
            hold = 1'b1;
            roi = rois_taken;
          end
        end
        if (in_roi == 7 && !landmark_last)
          protocol_event <= 1'b1;
        if (landmark_last) begin
          rois_taken <= rois_taken + 1;
          in_roi = 0;
        end else begin
          in_roi++;
        end
      end
      if (hold && releases > roi - hold_first)
        hold = 1'b0;

      // NEXT BEAT
      if (!landmark_valid || landmark_ready) begin
        if (enable && !hold && index < beat_count && random % 100 >= gap_percent) begin
          beat = beats[index];
          landmark_valid <= 1'b1;
          landmark_last <= beat[34];
          landmark_class <= (scramble_class && in_roi != 0) ? random[21:20] : beat[33:32];
          landmark_data <= beat[31:0];
        end else begin
          landmark_valid <= 1'b0;
          landmark_data <= random;
          landmark_last <= random[9];
          landmark_class <= random[11:10];
        end
      end

      next_beat <= index;
      beats_in_roi <= in_roi;
      holding <= hold;
      held_roi <= roi;
      random_state <= random;
    end
  end

endmodule
