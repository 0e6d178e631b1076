// Unit testbench of the landmark solver against vectors from the reference model.
module landmark_solver_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import rwe_pkg::*;

  localparam time CLOCK_PERIOD = 714ps;
  localparam int MAX_ROIS = 20000;
  localparam int MAX_SENT = 11;
  localparam int TIMEOUT_CYCLES = 2000;

  logic clk;
  logic reset;

  initial begin
    clk = 1'b0;
    forever #(CLOCK_PERIOD / 2) clk = ~clk;
  end

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    $error("cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // DEVICE
  logic        landmark_valid;
  logic        landmark_ready;
  logic [31:0] landmark_data;
  logic        landmark_last;
  logic [1:0]  landmark_class;
  logic [4:0]  template_select;
  logic [31:0] template_point;
  logic        template_bind;
  constants_t  constants;
  logic        fit_valid;
  fit_t        fit;
  logic        fit_take;
  logic        event_fit;
  logic        event_scale;
  logic        event_degenerate;
  logic        event_protocol;

  landmark_solver dut (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .landmark_valid   (landmark_valid),
    .landmark_ready   (landmark_ready),
    .landmark_data    (landmark_data),
    .landmark_last    (landmark_last),
    .landmark_class   (landmark_class),
    .template_select  (template_select),
    .template_point   (template_point),
    .template_bind    (template_bind),
    .constants        (constants),
    .fit_valid        (fit_valid),
    .fit              (fit),
    .fit_take         (fit_take),
    .event_fit        (event_fit),
    .event_scale      (event_scale),
    .event_degenerate (event_degenerate),
    .event_protocol   (event_protocol)
  );

  // TEMPLATE REGISTERS
  // Pending and active sets as the register block keeps them: a commit binds
  // templates and constants at the edge that takes a first beat, and only the
  // commit flag is reset. Each ROI's fit must carry the constants bound at
  // its first beat.
  logic [31:0] pending [32];
  logic [31:0] active [32];
  constants_t  pending_constants;
  logic        commit_pending;
  logic        commit_request;
  constants_t  bound_constants [$];

  assign template_point = active[template_select];

  always @(posedge clk) begin
    if (reset)
      bound_constants.delete();
    else if (template_bind)
      bound_constants.push_back(commit_pending ? pending_constants : constants);
    if (template_bind && commit_pending) begin
      active <= pending;
      constants <= pending_constants;
    end
    if (reset)
      commit_pending <= 1'b0;
    else if (commit_request)
      commit_pending <= 1'b1;
    else if (template_bind)
      commit_pending <= 1'b0;
  end

  // VECTORS
  int          roi_count;
  logic [1:0]  roi_class [MAX_ROIS];
  int          roi_sent [MAX_ROIS];
  logic [31:0] roi_template [MAX_ROIS][8];
  logic [31:0] roi_beat [MAX_ROIS][MAX_SENT];
  logic [15:0] roi_last [MAX_ROIS];
  logic [31:0] expect_a [MAX_ROIS];
  logic [31:0] expect_b [MAX_ROIS];
  logic [32:0] expect_tx [MAX_ROIS];
  logic [32:0] expect_ty [MAX_ROIS];
  logic        expect_scale [MAX_ROIS];
  logic        expect_degenerate [MAX_ROIS];
  logic        expect_error [MAX_ROIS];
  int          expected_errors = 0;

  task automatic read_vectors(input string path);
    int    file;
    int    fields;
    int    class_value;
    int    scale_value;
    int    degenerate_value;
    int    error_value;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    roi_count = 0;
    while ($fgets(line, file) != 0 && roi_count < MAX_ROIS) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       class_value, roi_sent[roi_count],
                       roi_template[roi_count][0], roi_template[roi_count][1], roi_template[roi_count][2],
                       roi_template[roi_count][3], roi_template[roi_count][4], roi_template[roi_count][5],
                       roi_template[roi_count][6], roi_template[roi_count][7],
                       roi_beat[roi_count][0], roi_beat[roi_count][1], roi_beat[roi_count][2], roi_beat[roi_count][3],
                       roi_beat[roi_count][4], roi_beat[roi_count][5], roi_beat[roi_count][6], roi_beat[roi_count][7],
                       roi_beat[roi_count][8], roi_beat[roi_count][9], roi_beat[roi_count][10],
                       roi_last[roi_count], expect_a[roi_count], expect_b[roi_count], expect_tx[roi_count],
                       expect_ty[roi_count], scale_value, degenerate_value, error_value);
      if (fields != 29)
        $fatal(1, "malformed vector line %0d", roi_count + 1);
      roi_class[roi_count] = 2'(class_value);
      expect_scale[roi_count] = scale_value != 0;
      expect_degenerate[roi_count] = degenerate_value != 0;
      expect_error[roi_count] = error_value != 0;
      expected_errors += error_value;
      roi_count++;
    end
    $fclose(file);
  endtask

  // STIMULUS SETTINGS
  int seed = 1;
  int gap_percent = 30;
  int take_percent = 40;
  int reset_roi = -1;
  int slow_takes = 1;

  // FIT TAKER
  // Takes in phases: mostly prompt, sometimes slow enough that beats of the
  // next ROI queue behind a waiting fit.
  int slow_phase = 0;

  always @(negedge clk) begin
    if (slow_phase > 0)
      slow_phase <= slow_phase - 1;
    else if (slow_takes != 0 && $urandom_range(999) == 0)
      slow_phase <= 300 + $urandom_range(1500);
    fit_take <= !reset && $urandom_range(99) < (slow_phase > 0 ? 1 : take_percent);
  end

  // LANDMARK SOURCE
  int sent_rois = 0;
  longint close_cycle [$];
  logic   close_idle [$];                // the solver had nothing in hand

  task automatic idle_cycles();
    while ($urandom_range(99) < gap_percent)
      @(negedge clk);
  endtask

  task automatic send_beat(input logic [31:0] data, input logic last, input logic [1:0] roi_class);
    landmark_valid = 1'b1;
    landmark_data = data;
    landmark_last = last;
    landmark_class = roi_class;
    while (!landmark_ready)
      @(negedge clk);
    @(negedge clk);
    landmark_valid = 1'b0;
    landmark_data = $urandom;
    landmark_last = 1'($urandom);
    landmark_class = 2'($urandom);
  endtask

  task automatic load_templates(input int roi);
    for (int point = 0; point < 32; point++)
      pending[point] = $urandom;
    for (int point = 0; point < 8; point++)
      pending[roi_class[roi] * 8 + point] = roi_template[roi][point];
    pending_constants = 112'({$urandom, $urandom, $urandom, $urandom});
    commit_request = 1'b1;
    @(negedge clk);
    commit_request = 1'b0;
  endtask

  // Later beats carry a random class, which the solver must ignore.
  task automatic send_roi(input int roi, input int beats, input logic held = 1'b0);
    for (int beat = 0; beat < beats; beat++) begin
      if (beat > 0 || !held)
        idle_cycles();
      send_beat(roi_beat[roi][beat], roi_last[roi][beat], beat == 0 ? roi_class[roi] : 2'($urandom));
    end
  endtask

  // Track the framing, check that only a first beat binds the templates and
  // record when each ROI closes, at its last beat or its eighth.
  int open_beats = 0;
  logic discarding = 1'b0;

  always @(posedge clk) begin
    if (!reset && template_bind !== (landmark_valid && landmark_ready && open_beats == 0 && !discarding))
      fail("template_bind outside the first beat of an ROI");
    if (reset) begin
      open_beats = 0;
      discarding = 1'b0;
      close_cycle.delete();
      close_idle.delete();
    end else if (landmark_valid && landmark_ready) begin
      if (discarding) begin
        discarding = !landmark_last;
      end else begin
        open_beats++;
        if (landmark_last || open_beats == 8) begin
          close_idle.push_back(close_cycle.size() == 0 && !fit_valid);
          close_cycle.push_back(cycle);
          discarding = !landmark_last;
          open_beats = 0;
        end
      end
    end
  end

  // MONITOR
  int     taken = 0;
  int     mismatches = 0;
  int     loaded = 0;
  int     protocol_events = 0;
  longint latency_min [2] = '{0, 0};
  longint latency_max [2] = '{0, 0};
  int     latency_count [2] = '{0, 0};
  logic   fit_valid_last = 1'b0;
  logic   reset_last = 1'b0;

  always @(posedge clk) begin
    reset_last <= reset;
    if (reset) begin
      if (reset_last && (landmark_ready !== 1'b0 || fit_valid !== 1'b0))
        fail("ready or fit valid during reset");
    end else begin
      if ($isunknown({landmark_ready, fit_valid, event_fit, event_protocol, template_bind}))
        fail("unknown control output");
      if (event_protocol)
        protocol_events++;

      if (fit_valid && !fit_valid_last) begin
        longint latency;
        if (!event_fit)
          fail("fit loaded without event_fit");
        if (event_scale !== fit.scale_flag || event_degenerate !== fit.degenerate)
          fail("event flags differ from the fit");
        if (bound_constants.size() == 0)
          fail("fit without a bound ROI");
        else if (fit.constants !== bound_constants.pop_front())
          fail("fit constants are not those bound at the ROI's first beat");
        if (close_cycle.size() == 0) begin
          fail("fit without a closed ROI");
        end else begin
          latency = cycle - close_cycle.pop_front();
          if (close_idle.pop_front()) begin
            if (latency_count[fit.degenerate] == 0 || latency < latency_min[fit.degenerate])
              latency_min[fit.degenerate] = latency;
            if (latency > latency_max[fit.degenerate])
              latency_max[fit.degenerate] = latency;
            latency_count[fit.degenerate]++;
          end
        end
        loaded++;
      end else if (event_fit) begin
        fail("event_fit without a new fit");
      end

      if (fit_valid && fit_take) begin
        if (taken >= roi_count) begin
          fail("more fits than ROIs");
        end else if (fit.a !== expect_a[taken] || fit.b !== expect_b[taken] || fit.tx !== expect_tx[taken]
                     || fit.ty !== expect_ty[taken] || fit.scale_flag !== expect_scale[taken]
                     || fit.degenerate !== expect_degenerate[taken]) begin
          fail($sformatf("ROI %0d: a %h b %h tx %h ty %h scale %b degenerate %b, expected %h %h %h %h %b %b", taken,
                         fit.a, fit.b, fit.tx, fit.ty, fit.scale_flag, fit.degenerate, expect_a[taken],
                         expect_b[taken], expect_tx[taken], expect_ty[taken], expect_scale[taken],
                         expect_degenerate[taken]));
          mismatches++;
        end
        taken++;
      end
    end
    fit_valid_last <= fit_valid && !reset;
  end

  // RESET IN THE MIDDLE OF AN ROI
  // The solver is idle and the ROI half sent when reset rises. The source
  // holds the first beat valid through the release, and the whole ROI is
  // sent again.
  task automatic reset_inside(input int roi);
    int waited;
    waited = 0;
    while (taken < roi && waited < 100 * TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    load_templates(roi);
    send_roi(roi, roi_sent[roi] / 2);
    @(negedge clk);
    reset = 1'b1;
    landmark_valid = 1'b1;
    landmark_data = roi_beat[roi][0];
    landmark_last = roi_last[roi][0];
    landmark_class = roi_class[roi];
    repeat (4)
      @(negedge clk);
    reset = 1'b0;
    if (landmark_ready !== 1'b0)
      fail("ready in the first cycle after reset");
    send_roi(roi, roi_sent[roi], 1'b1);
  endtask

  // RUN
  initial begin
    string path;
    int stalled;
    int last_taken;

    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/landmark_solver_vectors.txt";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("take=%d", take_percent));
    void'($value$plusargs("slow=%d", slow_takes));
    void'($urandom(seed));
    read_vectors(path);
    if (roi_count == 0)
      $fatal(1, "no vectors in %s", path);
    reset_roi = roi_count / 2;
    while (reset_roi < roi_count - 1 && roi_sent[reset_roi] < 2)
      reset_roi++;

    reset = 1'b1;
    landmark_valid = 1'b0;
    landmark_data = '0;
    landmark_last = 1'b0;
    landmark_class = '0;
    commit_request = 1'b0;
    constants = '0;
    fit_take = 1'b0;
    repeat (5)
      @(negedge clk);
    reset = 1'b0;

    for (int roi = 0; roi < roi_count; roi++) begin
      if (roi == reset_roi) begin
        reset_inside(roi);
      end else begin
        load_templates(roi);
        send_roi(roi, roi_sent[roi]);
      end
      sent_rois++;
    end

    stalled = 0;
    last_taken = taken;
    while (taken < roi_count && stalled < TIMEOUT_CYCLES) begin
      @(negedge clk);
      stalled = (taken == last_taken) ? stalled + 1 : 0;
      last_taken = taken;
    end
    repeat (10)
      @(negedge clk);

    if (taken != roi_count)
      fail($sformatf("%0d of %0d fits taken", taken, roi_count));
    if (protocol_events != expected_errors)
      fail($sformatf("%0d framing events, expected %0d", protocol_events, expected_errors));
    $display("landmark solver: %0d ROIs compared, %0d framing errors", taken, protocol_events);
    $display("cycles from closing beat to fit, solver idle: %0d to %0d (%0d fits), degenerate %0d to %0d (%0d fits)",
             latency_min[0], latency_max[0], latency_count[0], latency_min[1], latency_max[1], latency_count[1]);
    $display("%0d passed, %0d failed", taken - mismatches, errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    longint quiet;
    int last;
    quiet = 0;
    last = 0;
    forever begin
      @(posedge clk);
      quiet = (taken == last && sent_rois < roi_count) ? quiet + 1 : 0;
      last = taken;
      if (quiet > 100 * TIMEOUT_CYCLES) begin
        fail("no progress");
        $finish;
      end
    end
  end

endmodule
