// Testbench of the fit and crop latency of an ROI that reaches an idle engine.
module fit_latency_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import rwe_pkg::*;

  // CLOCKS
  localparam int CORE_PERIOD_PS = 666;
  localparam int CFG_PERIOD_PS = 5000;
  localparam int HOLD_PS = 100;                 // drive delay after an edge
  localparam int RECORD_PS = 50;                // monitor delay after an edge, ahead of the drivers
  localparam int PHASE_EDGES = 2500;            // clk_core edges in which both clocks return to one phase

  // ADDRESS MAP
  localparam logic [7:0] ADDRESS_MEAN = 8'h20;
  localparam logic [7:0] ADDRESS_SCALE = 8'h24;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h30;
  localparam logic [7:0] ADDRESS_STATUS = 8'h31;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h32;
  localparam logic [7:0] ADDRESS_FIT_COUNT = 8'h34;

  // TRAFFIC
  localparam int LATENCY_MIN = 1;               // clk_core cycles from a request to its first block
  localparam int LATENCY_MAX = 40;
  localparam logic [31:0] MEMORY_SEED = 32'h2545_F491;
  localparam int QUADS_PER_ROI = 3136;
  localparam int TILES_PER_ROI = TILES_PER_SIDE * TILES_PER_SIDE;
  localparam int IDLE_EDGES = 20;               // wait after a last quad before the next ROI
  localparam int CROP_TIMEOUT = 60000;
  localparam int ACCESS_TIMEOUT = 100;

  // READ SWEEP
  // An ROI's last beat is placed READ_LEAD - offset edges after a phase
  // reference, and a FIT_COUNT read is raised at the first clk_cfg edge after
  // READ_LEAD edges, so the core takes the read at the same edge in every
  // trial. The smallest offset at which the read sees the new count is then
  // the fit latency less a constant, which the scale-flagged fit's irq edge
  // gives.
  localparam int READ_LEAD = 300;
  localparam int OFFSET_LIMIT = 256;

  // GOALS
  // The specification's target for the fit of an ROI on an idle engine
  // (section Targets) is about 60 cycles, so about 12,544 / LANES + 60 for
  // its crop.
  localparam int FIT_GOAL = 60;
  localparam int CROP_GOAL = 12544 / LANES + FIT_GOAL;

  // LISTED FIGURES
  // Each measured range must equal its listed range, so a design that gets
  // slower or faster fails here until the documents list the new figures.
  localparam int LISTED_FIT_MIN = 114;
  localparam int LISTED_FIT_MAX = 123;
  localparam int LISTED_DEGENERATE_MIN = 68;
  localparam int LISTED_DEGENERATE_MAX = 68;
  localparam int LISTED_FLAGGED_MIN = 119;
  localparam int LISTED_FLAGGED_MAX = 119;
  localparam int LISTED_FETCH_MIN = 125;
  localparam int LISTED_FETCH_MAX = 134;
  localparam int LISTED_CROP_MIN = (LANES == 4) ? 3295 : 6431;
  localparam int LISTED_CROP_MAX = (LANES == 4) ? 3360 : 6496;

  // CASES
  typedef enum int {
    PLAIN,                                      // scale below one
    SCALE,                                      // scale above one, flagged
    DEGENERATE                                  // flagged degenerate
  } fit_kind_t;

  // Cases from BIND on use the wide-span templates (section WIDE-SPAN
  // TEMPLATES), which the one-beat ROI BIND binds.
  localparam int CASES = 13;
  localparam int WARM_UP = 0;
  localparam int FLAGGED = 7;
  localparam int BIND = 10;

  string      case_name [CASES] = '{"warm8", "fit2a", "fit2b", "fit5a", "fit5b", "fit8a", "fit8b", "scale8", "single1",
                                    "spread8", "bind1", "span30", "span7"};
  int         case_beats [CASES] = '{8, 2, 2, 5, 5, 8, 8, 8, 1, 8, 1, 2, 2};
  int         case_class [CASES] = '{0, 1, 3, 0, 1, 3, 0, 0, 1, 2, 1, 1, 3};
  fit_kind_t  case_kind [CASES] = '{PLAIN, PLAIN, PLAIN, PLAIN, PLAIN, PLAIN, PLAIN, SCALE, DEGENERATE, DEGENERATE,
                                    DEGENERATE, PLAIN, PLAIN};
  int         case_a [CASES] = '{700, 560, 880, 610, 930, 480, 820, 1500, 700, 640, 700, 700, 700};  // rotation-scale, Q10
  int         case_b [CASES] = '{150, 204, -310, -90, 260, 330, -40, 400, 0, 120, 0, 300, 300};
  int         case_x [CASES] = '{620, 410, 905, 300, 1210, 760, 540, 640, 512, 700, 512, 600, 600};  // translation, pixels
  int         case_y [CASES] = '{410, 260, 515, 880, 640, 330, 1020, 420, 300, 600, 300, 500, 500};

  // TEMPLATES
  // Points in crop pixels. Class 2 puts every point on one spot, so any ROI of
  // that class has a zero template spread.
  int template_u [4][8] = '{
    '{30, 82, 56, 38, 74, 18, 94, 56},
    '{8, 104, 104, 8, 56, 56, 30, 82},
    '{56, 56, 56, 56, 56, 56, 56, 56},
    '{12, 100, 100, 12, 56, 92, 56, 20}
  };
  int template_v [4][8] = '{
    '{40, 40, 62, 84, 84, 20, 22, 104},
    '{34, 34, 78, 78, 34, 78, 56, 56},
    '{56, 56, 56, 56, 56, 56, 56, 56},
    '{12, 12, 100, 100, 20, 56, 92, 56}
  };

  function automatic logic [15:0] template_value(input int class_index, input int pixels, input int index);
    return 16'(16 * pixels + ((class_index == 2) ? 0 : 3 * index));
  endfunction

  // WIDE-SPAN TEMPLATES
  // The solver normalizes D, the template spread, which for two points is
  // (u0 - u1)^2 + (v0 - v1)^2: it shifts D left by eight bits, then by one,
  // one shift a cycle, until bit 37 is set, so the fit's length follows the
  // bit length of D. New first two points, in Q12.4, give class 1 a D of
  // 23171^2 (bit length 30, the shortest normalization) and class 3 a D of 64
  // (bit length 7, the longest).
  int wide_u [4][2] = '{'{0, 0}, '{-11585, 11586}, '{0, 0}, '{-4, 4}};
  int wide_v [4][2] = '{'{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}};

  // Keypoint k is template point k of the case's class under the case's
  // similarity transform, in Q12.4. Class 2 takes class 0's points instead,
  // so that its keypoints are spread although its template is not. Cases
  // from BIND on take the wide-span points.
  function automatic logic [31:0] keypoint(input int roi, input int beat);
    int u;
    int v;
    int x;
    int y;
    u = int'($signed(template_value(case_class[roi], template_u[case_class[roi]][beat], beat)));
    v = int'($signed(template_value(case_class[roi], template_v[case_class[roi]][beat], beat)));
    if (roi >= BIND) begin
      u = wide_u[case_class[roi]][beat];
      v = wide_v[case_class[roi]][beat];
    end
    else if (case_class[roi] == 2) begin
      u = int'($signed(template_value(0, template_u[0][beat], beat)));
      v = int'($signed(template_value(0, template_v[0][beat], beat)));
    end
    x = ((case_a[roi] * u - case_b[roi] * v) >>> 10) + 16 * case_x[roi];
    y = ((case_b[roi] * u + case_a[roi] * v) >>> 10) + 16 * case_y[roi];
    return {16'(y), 16'(x)};
  endfunction

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  int   edge_number = 0;                       // rising clk_core edges so far

  initial begin
    forever #(CORE_PERIOD_PS / 2) clk_core = ~clk_core;
  end

  initial begin
    forever #(CFG_PERIOD_PS / 2) clk_cfg = ~clk_cfg;
  end

  // DEVICE UNDER TEST
  logic          landmark_valid = 1'b0;
  logic          landmark_ready;
  logic [31:0]   landmark_data = '0;
  logic          landmark_last = 1'b0;
  logic [1:0]    landmark_class = '0;
  logic          fetch_valid;
  logic          fetch_ready = 1'b1;
  logic [63:0]   fetch_data;
  logic          pixel_valid = 1'b0;
  logic          pixel_ready;
  logic [1023:0] pixel_data = '0;
  logic          quad_valid;
  logic          quad_ready = 1'b1;
  logic [127:0]  quad_data;
  logic          quad_last;
  logic [1:0]    quad_flags;
  logic          cfg_req = 1'b0;
  logic          cfg_ack;
  logic          cfg_write = 1'b0;
  logic [7:0]    cfg_addr = '0;
  logic [31:0]   cfg_wdata = '0;
  logic [31:0]   cfg_rdata;
  logic          irq;
  logic [8:0]    scan_out;

  ostrich_rwe dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .landmark_valid (landmark_valid),
    .landmark_ready (landmark_ready),
    .landmark_data  (landmark_data),
    .landmark_last  (landmark_last),
    .landmark_class (landmark_class),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_data     (fetch_data),
    .pixel_valid    (pixel_valid),
    .pixel_ready    (pixel_ready),
    .pixel_data     (pixel_data),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .quad_data      (quad_data),
    .quad_last      (quad_last),
    .quad_flags     (quad_flags),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (9'h000),
    .scan_out       (scan_out)
  );

  // RESULTS
  int errors = 0;

  task automatic fail(input string message);
    $error("edge %0d: %s", edge_number, message);
    errors++;
  endtask

  // REGISTER HOST
  // Inputs change a hold time after a clk_cfg edge, and cfg_ack is looked at
  // after the edge that registers it.
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int cycles;
    @(posedge clk_cfg);
    #(HOLD_PS);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      #(HOLD_PS);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < ACCESS_TIMEOUT);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for address %h", address));
    end
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      #(HOLD_PS);
      cycles++;
    end while (cfg_ack !== 1'b0 && cycles < ACCESS_TIMEOUT);
    if (cfg_ack !== 1'b0) begin
      fail($sformatf("cfg_ack stuck high after address %h", address));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  // PIXEL MEMORY
  // Each request's first block is offered a random 1 to 40 cycles after the
  // edge that takes the request, and the rest follow as they are taken.
  logic [63:0] request_words [$];
  int          request_ready_edges [$];
  int          block_row = 0;
  int          block_column = 0;
  logic [31:0] random_state = MEMORY_SEED;

  function automatic int next_latency();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return LATENCY_MIN + int'(random_state % (LATENCY_MAX - LATENCY_MIN + 1));
  endfunction

  function automatic logic [1023:0] block_pixels(input int block_x, input int block_y);
    logic [1023:0] block;
    int x;
    int y;
    for (int field = 0; field < 16; field++) begin
      x = 4 * block_x + field % 4;
      y = 4 * block_y + field / 4;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        block[64 * field + 16 * channel +: 16] = {4'h0, 12'(x * 37 + y * 91 + channel * 1013 + ((x ^ y) << 3))};
      end
    end
    return block;
  endfunction

  // CORE MONITOR
  // Transfers are sampled at the falling edge before the rising edge that
  // makes them, and flop outputs shortly after the edge that sets them. The
  // monitor records an edge before any driver acts on it.
  logic        landmark_take;
  logic        landmark_take_last;
  logic        fetch_take;
  logic [63:0] fetch_take_data;
  logic        pixel_take;
  logic        quad_take;
  logic        quad_take_last;
  logic [1:0]  quad_take_flags;
  logic        irq_before;
  logic        fetch_valid_before;

  // ROI in flight
  int          beats_taken;
  int          first_beat_edge;
  int          last_beat_edge;
  int          fetch_valid_edge;
  int          irq_edge;
  int          last_quad_edge;
  int          requests_taken;
  int          quads_taken;
  int          flag_mismatches;
  logic [1:0]  expected_flags;

  task automatic clear_roi();
    beats_taken = 0;
    first_beat_edge = -1;
    last_beat_edge = -1;
    fetch_valid_edge = -1;
    irq_edge = -1;
    last_quad_edge = -1;
    requests_taken = 0;
    quads_taken = 0;
    flag_mismatches = 0;
  endtask

  task automatic record_edge();
    if (landmark_take) begin
      if (beats_taken == 0) begin
        first_beat_edge = edge_number;
      end
      beats_taken++;
      if (landmark_take_last) begin
        last_beat_edge = edge_number;
      end
    end
    if (last_beat_edge >= 0 && fetch_valid_edge < 0 && fetch_valid === 1'b1 && fetch_valid_before === 1'b0) begin
      fetch_valid_edge = edge_number;
    end
    if (last_beat_edge >= 0 && irq_edge < 0 && irq === 1'b1 && irq_before === 1'b0) begin
      irq_edge = edge_number;
    end
    if (fetch_take) begin
      requests_taken++;
      if (fetch_take_data[35:32] < 1 || fetch_take_data[35:32] > 8 || fetch_take_data[39:36] < 1
          || fetch_take_data[39:36] > 8 || fetch_take_data[63:40] != 0) begin
        fail($sformatf("request %h out of range", fetch_take_data));
      end
    end
    if (quad_take) begin
      quads_taken++;
      if (quad_take_flags !== expected_flags) begin
        flag_mismatches++;
      end
      if (quad_take_last === 1'b1) begin
        last_quad_edge = edge_number;
        if (quads_taken != QUADS_PER_ROI) begin
          fail($sformatf("quad_last on quad %0d", quads_taken));
        end
        if (requests_taken != TILES_PER_ROI) begin
          fail($sformatf("%0d requests for one ROI", requests_taken));
        end
      end
    end
  endtask

  task automatic memory_step();
    logic [63:0] word;
    if (fetch_take) begin
      request_words.push_back(fetch_take_data);
      request_ready_edges.push_back(edge_number + next_latency());
    end
    if (pixel_take) begin
      word = request_words[0];
      block_column++;
      if (block_column == int'(word[35:32])) begin
        block_column = 0;
        block_row++;
        if (block_row == int'(word[39:36])) begin
          block_row = 0;
          void'(request_words.pop_front());
          void'(request_ready_edges.pop_front());
        end
      end
    end
    if (pixel_valid !== 1'b1 || pixel_take) begin
      if (request_words.size() > 0 && edge_number >= request_ready_edges[0]) begin
        word = request_words[0];
        pixel_valid = 1'b1;
        pixel_data = block_pixels(int'($signed(word[15:0])) + block_column, int'($signed(word[31:16])) + block_row);
      end
      else begin
        pixel_valid = 1'b0;
      end
    end
  endtask

  initial begin
    clear_roi();
    forever begin
      @(negedge clk_core);
      landmark_take = landmark_valid && landmark_ready === 1'b1;
      landmark_take_last = landmark_last;
      fetch_take = fetch_valid === 1'b1 && fetch_ready;
      fetch_take_data = fetch_data;
      pixel_take = pixel_valid && pixel_ready === 1'b1;
      quad_take = quad_valid === 1'b1 && quad_ready;
      quad_take_last = quad_last;
      quad_take_flags = quad_flags;
      irq_before = irq;
      fetch_valid_before = fetch_valid;
      @(posedge clk_core);
      edge_number++;
      #(RECORD_PS);
      if (rst_core_n === 1'b1) begin
        record_edge();
        memory_step();
      end
    end
  end

  // Returns a hold time after edge number, or after the next edge if that
  // one has passed.
  task automatic wait_edge(input int number);
    do begin
      @(posedge clk_core);
      #(HOLD_PS);
    end while (edge_number < number);
  endtask

  // LANDMARK SOURCE
  // The engine is idle, so every beat must be taken at the edge after it is
  // offered.
  task automatic send_roi(input int roi);
    for (int beat = 0; beat < case_beats[roi]; beat++) begin
      landmark_valid = 1'b1;
      landmark_data = keypoint(roi, beat);
      landmark_last = (beat == case_beats[roi] - 1);
      landmark_class = 2'(case_class[roi]);
      @(posedge clk_core);
      #(HOLD_PS);
      if (!landmark_take) begin
        fail($sformatf("%s beat %0d not taken by an idle engine", case_name[roi], beat));
        while (!landmark_take) begin
          @(posedge clk_core);
          #(HOLD_PS);
        end
      end
    end
    landmark_valid = 1'b0;
    landmark_last = 1'b0;
  endtask

  // MEASUREMENTS
  // First requests count every fit but the degenerate ones, and crops only the
  // fits of scale below one.
  int fit_minimum = 1 << 30;
  int fit_maximum = -1;
  int degenerate_minimum = 1 << 30;
  int degenerate_maximum = -1;
  int flagged_minimum = 1 << 30;
  int flagged_maximum = -1;
  int fetch_minimum = 1 << 30;
  int fetch_maximum = -1;
  int crop_minimum = 1 << 30;
  int crop_maximum = -1;

  function automatic void widen(inout int minimum, inout int maximum, input int value);
    minimum = (value < minimum) ? value : minimum;
    maximum = (value > maximum) ? value : maximum;
  endfunction

  // TRIAL
  // One ROI from an idle engine, with one FIT_COUNT read when offset is not
  // negative, run until its last quad and IDLE_EDGES beyond. The sweep needs
  // each case's fit to take the same time in every trial, which its first
  // request and its irq show.
  int          case_fetch_cycles [CASES] = '{default: -1};
  int          case_irq_edges [CASES] = '{default: -1};
  int          fit_count;
  int          trial_irq_edges;
  int          trial_fetch_cycles;
  bit          trial_read_new;

  task automatic run_trial(input int roi, input int offset);
    int          phase_edge;
    logic [31:0] data;
    clear_roi();
    expected_flags = {case_kind[roi] == DEGENERATE, case_kind[roi] == SCALE};
    if (case_kind[roi] != PLAIN) begin
      write_register(ADDRESS_STATUS, 32'h0000_000F);
      if (irq !== 1'b0) begin
        fail("irq high after STATUS was cleared");
      end
    end

    phase_edge = PHASE_EDGES * (edge_number / PHASE_EDGES + 1);
    if (offset < 0) begin
      wait_edge(edge_number + 1);
      send_roi(roi);
    end
    else begin
      fork
        begin
          wait_edge(phase_edge + READ_LEAD - offset - case_beats[roi]);
          send_roi(roi);
        end
        begin
          wait_edge(phase_edge + READ_LEAD);
          read_register(ADDRESS_FIT_COUNT, data);
          if (data[15:0] == 16'(fit_count + 1)) begin
            trial_read_new = 1'b1;
          end
          else if (data[15:0] == 16'(fit_count)) begin
            trial_read_new = 1'b0;
          end
          else begin
            fail($sformatf("FIT_COUNT read %0d during the fit, expected %0d or %0d", data[15:0], fit_count,
                           fit_count + 1));
          end
        end
      join
      if (last_beat_edge != phase_edge + READ_LEAD - offset) begin
        fail($sformatf("last beat at edge %0d, planned at %0d", last_beat_edge, phase_edge + READ_LEAD - offset));
      end
    end

    while (last_quad_edge < 0 && edge_number < last_beat_edge + CROP_TIMEOUT) begin
      @(posedge clk_core);
      #(HOLD_PS);
    end
    if (last_quad_edge < 0) begin
      fail($sformatf("%s: no last quad within %0d edges", case_name[roi], CROP_TIMEOUT));
      $finish;
    end
    wait_edge(last_quad_edge + IDLE_EDGES);
    read_register(ADDRESS_FIT_COUNT, data);
    if (data[15:0] != 16'(fit_count + 1)) begin
      fail($sformatf("FIT_COUNT %0d after the crop, expected %0d", data[15:0], fit_count + 1));
    end
    fit_count = int'(data[15:0]);

    if (flag_mismatches != 0) begin
      fail($sformatf("%s: quad_flags other than %b on %0d quads", case_name[roi], expected_flags, flag_mismatches));
    end

    trial_fetch_cycles = fetch_valid_edge - last_beat_edge;
    trial_irq_edges = (irq_edge < 0) ? -1 : irq_edge - last_beat_edge;
    if (case_kind[roi] != DEGENERATE) begin
      widen(fetch_minimum, fetch_maximum, trial_fetch_cycles);
    end
    if (case_kind[roi] == PLAIN) begin
      widen(crop_minimum, crop_maximum, last_quad_edge - first_beat_edge);
    end
    if (case_kind[roi] == SCALE) begin
      widen(flagged_minimum, flagged_maximum, trial_irq_edges);
    end
    if (case_kind[roi] == DEGENERATE) begin
      widen(degenerate_minimum, degenerate_maximum, trial_irq_edges);
    end
    if (case_kind[roi] != PLAIN && irq_edge < 0) begin
      fail($sformatf("%s: irq did not rise", case_name[roi]));
    end
    if (case_fetch_cycles[roi] >= 0 && case_fetch_cycles[roi] != trial_fetch_cycles) begin
      fail($sformatf("%s: first request %0d cycles after the last beat, %0d in an earlier trial", case_name[roi],
                     trial_fetch_cycles, case_fetch_cycles[roi]));
    end
    if (case_irq_edges[roi] >= 0 && case_irq_edges[roi] != trial_irq_edges) begin
      fail($sformatf("%s: irq %0d edges after the last beat, %0d in an earlier trial", case_name[roi],
                     trial_irq_edges, case_irq_edges[roi]));
    end
    case_fetch_cycles[roi] = trial_fetch_cycles;
    case_irq_edges[roi] = trial_irq_edges;
    if (case_kind[roi] == PLAIN && irq_edge >= 0) begin
      fail($sformatf("%s: irq rose without a flagged fit", case_name[roi]));
    end
    $display("%s last beat at edge %0d, first fetch_valid %0d cycles after it, first beat to last quad %0d cycles%s%s",
             case_name[roi], last_beat_edge, trial_fetch_cycles, last_quad_edge - first_beat_edge,
             (irq_edge < 0) ? "" : $sformatf(", irq %0d edges after the last beat", trial_irq_edges),
             (offset < 0) ? "" : $sformatf(", FIT_COUNT read %0d edges after it reads %s", offset,
                                           trial_read_new ? "new" : "old"));
  endtask

  // Smallest offset at which the read sees the new count.
  task automatic sweep(input int roi, output int threshold);
    int low;
    int high;
    int middle;
    low = 0;
    high = OFFSET_LIMIT;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      run_trial(roi, middle);
      if (trial_read_new) begin
        high = middle;
      end
      else begin
        low = middle;
      end
    end
    if (low == 0 || high == OFFSET_LIMIT) begin
      fail($sformatf("%s: FIT_COUNT change outside the sweep", case_name[roi]));
    end
    threshold = high;
  endtask

  // Runs the read at the offsets just below and at the expected threshold.
  task automatic check_threshold(input int roi, input int threshold);
    run_trial(roi, threshold - 1);
    if (trial_read_new) begin
      fail($sformatf("%s: FIT_COUNT counted before irq rose", case_name[roi]));
    end
    run_trial(roi, threshold);
    if (!trial_read_new) begin
      fail($sformatf("%s: FIT_COUNT had not counted when irq rose", case_name[roi]));
    end
  endtask

  // Sweeps ROIs first to last, each a fit of scale below one, into the fit
  // figure; read_offset must be set.
  int read_offset;                              // edges from the reference edge to the edge that takes the read

  task automatic sweep_fits(input int first, input int last);
    int threshold;
    for (int roi = first; roi <= last; roi++) begin
      sweep(roi, threshold);
      widen(fit_minimum, fit_maximum, threshold + read_offset - 1);
      $display("%s fit counted %0d edges after the last beat (FIT_COUNT)", case_name[roi], threshold + read_offset - 1);
    end
  endtask

  // JUDGEMENT
  task automatic judge(input string name, input int minimum, input int maximum, input int listed_minimum,
                       input int listed_maximum, input int goal);
    if (maximum < 0) begin
      fail($sformatf("no measurement of %s", name));
    end
    else if (minimum != listed_minimum || maximum != listed_maximum) begin
      fail($sformatf("%s measured %0d..%0d, listed %0d..%0d", name, minimum, maximum, listed_minimum,
                     listed_maximum));
    end
    else if (maximum > goal) begin
      $display("MISS %s %0d..%0d > %0d (listed)", name, minimum, maximum, goal);
    end
  endtask

  // SEQUENCE
  int          irq_edges;
  int          threshold;
  logic [31:0] data;

  initial begin
    #(10 * CFG_PERIOD_PS);
    rst_cfg_n = 1'b1;
    #(2 * CFG_PERIOD_PS);
    rst_core_n = 1'b1;
    wait_edge(edge_number + 16);

    // CONFIGURATION
    for (int class_index = 0; class_index < 4; class_index++) begin
      for (int point = 0; point < 8; point++) begin
        write_register(8'(8 * class_index + point), {template_value(class_index, template_v[class_index][point], point),
                                                      template_value(class_index, template_u[class_index][point], point)});
      end
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      write_register(ADDRESS_MEAN + 8'(channel), 32'h0000_0200 + 32'(channel));
      write_register(ADDRESS_SCALE + 8'(channel), 32'h0000_0100);
    end
    write_register(ADDRESS_CONTROL, 32'h0000_0001);
    write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0000);
    read_register(ADDRESS_FIT_COUNT, data);
    fit_count = int'(data[15:0]);

    // WARM-UP
    // The first ROI binds the committed set.
    run_trial(WARM_UP, -1);

    // SCALE ABOVE ONE
    // irq gives the edge of this fit, and its sweep gives the read's place.
    write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0002);
    sweep(FLAGGED, threshold);
    irq_edges = trial_irq_edges;
    read_offset = irq_edges - threshold + 1;
    $display("%s fit counted %0d edges after the last beat (irq), FIT_COUNT read sampled %0d edges after the reference edge",
             case_name[FLAGGED], irq_edges, read_offset);

    // DEGENERATE
    // The read must see each degenerate fit at the edge that irq gives.
    write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0004);
    for (int roi = FLAGGED + 1; roi < BIND; roi++) begin
      run_trial(roi, -1);
      irq_edges = trial_irq_edges;
      check_threshold(roi, irq_edges - read_offset + 1);
      $display("%s fit counted %0d edges after the last beat (irq and FIT_COUNT)", case_name[roi], irq_edges);
    end

    // SCALE BELOW ONE
    write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0000);
    sweep_fits(WARM_UP + 1, FLAGGED - 1);

    // WIDE SPAN
    // The new points are committed and bound by a degenerate one-beat ROI,
    // and the two fits that use them are swept as above.
    for (int class_index = 1; class_index < 4; class_index += 2) begin
      for (int point = 0; point < 2; point++) begin
        write_register(8'(8 * class_index + point), {16'(wide_v[class_index][point]), 16'(wide_u[class_index][point])});
      end
    end
    write_register(ADDRESS_CONTROL, 32'h0000_0001);
    write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0004);
    run_trial(BIND, -1);
    read_register(ADDRESS_CONTROL, data);
    if (data[0] !== 1'b0) begin
      fail("COMMIT still pending after the binding ROI");
    end
    write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0000);
    sweep_fits(BIND + 1, CASES - 1);

    // SUMMARY
    $display("FIGURE fit_edges %0d %0d", fit_minimum, fit_maximum);
    $display("FIGURE degenerate_fit_edges %0d %0d", degenerate_minimum, degenerate_maximum);
    $display("FIGURE flagged_irq_edges %0d %0d", flagged_minimum, flagged_maximum);
    $display("FIGURE first_fetch_cycles %0d %0d", fetch_minimum, fetch_maximum);
    $display("FIGURE isolated_crop_cycles_lanes%0d %0d %0d", LANES, crop_minimum, crop_maximum);
    judge("fit_edges", fit_minimum, fit_maximum, LISTED_FIT_MIN, LISTED_FIT_MAX, FIT_GOAL);
    judge("degenerate_fit_edges", degenerate_minimum, degenerate_maximum, LISTED_DEGENERATE_MIN,
          LISTED_DEGENERATE_MAX, FIT_GOAL);
    judge("flagged_irq_edges", flagged_minimum, flagged_maximum, LISTED_FLAGGED_MIN, LISTED_FLAGGED_MAX, FIT_GOAL);
    judge("first_fetch_cycles", fetch_minimum, fetch_maximum, LISTED_FETCH_MIN, LISTED_FETCH_MAX, FIT_GOAL);
    judge($sformatf("isolated_crop_cycles_lanes%0d", LANES), crop_minimum, crop_maximum, LISTED_CROP_MIN,
          LISTED_CROP_MAX, CROP_GOAL);
    $display("fit_latency_tb: LANES %0d, %0d errors", LANES, errors);
    $finish;
  end

endmodule
