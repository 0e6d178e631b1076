// Unit testbench of the crossbar, the gather lanes and the output queue.
module lanes_tb;
  import rwe_pkg::*;

  localparam time CLOCK_PERIOD = 714ps;
  localparam int HALVES = 4 / LANES;          // issue cycles per quad
  localparam longint QUEUE_DELAY = 9;         // issue of the last half to the head
  localparam int CYCLES = 24000;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #(CLOCK_PERIOD / 2) clk = ~clk;
  end

  // DESIGN UNDER TEST
  logic                reset;
  logic                scan_en;
  logic                issue;
  logic                issue_first;
  logic                issue_last;
  logic [1:0]          issue_flags;
  logic                issue_half;
  logic [9:0]          tap_x [LANES];
  logic [9:0]          tap_y [LANES];
  constants_t          constants;
  logic [TAP_BITS-1:0] read_data [BANKS];
  logic [TAP_BITS-1:0] taps [LANES][4];
  logic [31:0]         lane_pixel [LANES];
  logic                quad_valid;
  logic                quad_ready;
  logic [127:0]        quad_data;
  logic                quad_last;
  logic [1:0]          quad_flags;
  logic                credit_return;
  logic                event_done;

  tap_crossbar u_crossbar (
    .clk       (clk),
    .read_data (read_data),
    .tap_x     (tap_x),
    .tap_y     (tap_y),
    .taps      (taps)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    gather_lane u_lane (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .issue       (issue),
      .issue_first (issue_first),
      .weight_x    (tap_x[lane][7:0]),
      .weight_y    (tap_y[lane][7:0]),
      .taps        (taps[lane]),
      .constants   (constants),
      .pixel       (lane_pixel[lane])
    );
  end

  output_queue u_output (
    .clk           (clk),
    .reset         (reset),
    .issue         (issue),
    .issue_last    (issue_last),
    .issue_flags   (issue_flags),
    .issue_half    (issue_half),
    .lane_pixel    (lane_pixel),
    .quad_valid    (quad_valid),
    .quad_ready    (quad_ready),
    .quad_data     (quad_data),
    .quad_last     (quad_last),
    .quad_flags    (quad_flags),
    .credit_return (credit_return),
    .event_done    (event_done)
  );

  // REFERENCE ARITHMETIC
  function automatic longint interpolate(longint t00, longint t10, longint t01, longint t11, longint fx, longint fy);
    longint total;
    total = (256 - fx) * (256 - fy) * t00 + fx * (256 - fy) * t10 + (256 - fx) * fy * t01 + fx * fy * t11;
    return (total + 32768) >>> 16;
  endfunction

  function automatic longint normalize(longint value, longint mean, longint scale);
    longint scaled;
    scaled = ((value - mean) * scale + 128) >>> 8;
    if (scaled > 127) begin
      return 127;
    end
    if (scaled < -128) begin
      return -128;
    end
    return scaled;
  endfunction

  // RANDOM VALUES
  function automatic logic [11:0] random_sample();
    case ($urandom_range(7))
      0: return 12'h000;
      1: return 12'hfff;
      default: return 12'($urandom);
    endcase
  endfunction

  function automatic logic [7:0] random_weight();
    case ($urandom_range(5))
      0: return 8'h00;
      1: return 8'hff;
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] random_scale();
    case ($urandom_range(9))
      0: return 16'h7fff;
      1: return 16'h8000;
      2: return 16'h0100;
      3: return 16'hff00;
      4, 5: return 16'(int'($urandom_range(32)) - 16);
      6, 7: return 16'(int'($urandom_range(600)) - 300);
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic constants_t random_constants();
    constants_t value;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      case ($urandom_range(3))
        0: value.mean[12 * channel +: 12] = 12'h000;
        1: value.mean[12 * channel +: 12] = 12'hfff;
        default: value.mean[12 * channel +: 12] = 12'($urandom);
      endcase
      value.scale[16 * channel +: 16] = random_scale();
    end
    return value;
  endfunction

  // EXPECTED QUADS
  typedef struct {
    logic [127:0] data;
    logic         last;
    logic [1:0]   flags;
    longint       first_edge;               // issue of pixels 0 and 1
    longint       last_edge;                // issue of the last half
  } quad_t;

  typedef struct {
    longint              edge_number;
    logic [TAP_BITS-1:0] words [BANKS];
  } read_t;

  quad_t  expected [$];
  read_t  reads [$];
  quad_t  building;

  // COVERAGE
  int checked = 0;
  int errors = 0;
  int exact_latency = 0;
  int saturated_high = 0;
  int saturated_low = 0;
  int in_range = 0;
  int weight_zero = 0;
  int weight_full = 0;
  int roi_overlaps = 0;
  int queue_full = 0;
  int resets = 0;

  // Pixel of one lane from the words that the banks return for its issue.
  function automatic logic [31:0] reference_pixel(logic [TAP_BITS-1:0] words [BANKS], logic [9:0] x, logic [9:0] y, constants_t roi);
    logic [31:0] result;
    int          column;
    int          row;
    longint      sample [4];
    longint      value;
    longint      output_value;
    column = int'(x[9:8]);
    row = int'(y[9:8]);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int tap = 0; tap < 4; tap++) begin
        sample[tap] = longint'(words[((column + tap % 2) % 4) + 4 * ((row + tap / 2) % 4)][12 * channel +: 12]);
      end
      value = interpolate(sample[0], sample[1], sample[2], sample[3], longint'(x[7:0]), longint'(y[7:0]));
      output_value = normalize(value, longint'(roi.mean[12 * channel +: 12]), longint'($signed(roi.scale[16 * channel +: 16])));
      if (output_value == 127) begin
        saturated_high++;
      end else if (output_value == -128) begin
        saturated_low++;
      end else begin
        in_range++;
      end
      result[8 * channel +: 8] = 8'(output_value);
    end
    return result;
  endfunction

  // TRAFFIC MODES
  typedef enum {FREE_FLOW, RANDOM_READY, BURSTS, RESETS, DRAIN} mode_t;

  mode_t mode;

  initial begin
    mode = FREE_FLOW;
    repeat (CYCLES / 6) @(posedge clk);
    mode = RANDOM_READY;
    repeat (CYCLES / 3) @(posedge clk);
    mode = BURSTS;
    repeat (CYCLES / 6) @(posedge clk);
    mode = RESETS;
    repeat (CYCLES / 3) @(posedge clk);
    mode = DRAIN;
  end

  // WALKER, MACROS AND SINK
  // One process samples the outputs at each edge and then drives the next
  // inputs with nonblocking assignments, as the walker's registers would.
  longint     edge_number = 0;
  int         credits = CREDITS;
  int         roi_left = 0;
  int         half_next = 0;
  int         burst_left = 0;
  int         reset_left = 4;
  int         since_last_issue = 1000;
  logic [1:0] roi_flags;
  constants_t roi_constants;
  logic       roi_first;
  longint     last_transfer = -1000;
  logic       head_seen = 1'b0;
  logic       transfer_seen = 1'b0;
  logic       last_seen = 1'b0;
  logic       reset_seen = 1'b1;
  logic       started = 1'b0;

  initial begin
    reset = 1'b1;
    scan_en = 1'b0;
    issue = 1'b0;
    issue_first = 1'b0;
    issue_last = 1'b0;
    issue_flags = '0;
    issue_half = 1'b0;
    quad_ready = 1'b0;
    constants = random_constants();
    roi_constants = constants;
    for (int lane = 0; lane < LANES; lane++) begin
      tap_x[lane] = '0;
      tap_y[lane] = '0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      read_data[bank] = '0;
    end
  end

  always @(posedge clk) begin
    logic         transfer;
    logic         start;
    logic [9:0]   next_x [LANES];
    logic [9:0]   next_y [LANES];
    read_t        read;
    longint       due;

    edge_number++;
    transfer = quad_valid & quad_ready;

    // Outputs registered at the previous edge
    if (started && !reset_seen && (credit_return !== transfer_seen || event_done !== (transfer_seen & last_seen))) begin
      $error("credit_return %b event_done %b after a transfer %b with last %b", credit_return, event_done, transfer_seen, last_seen);
      errors++;
    end
    if (started && reset_seen && (quad_valid !== 1'b0 || credit_return !== 1'b0 || event_done !== 1'b0)) begin
      $error("outputs active in the cycle after a reset edge");
      errors++;
    end

    if (!started) begin
      started = 1'b1;
    end else if (quad_valid === 1'b1) begin
      if (expected.size() == 0) begin
        $error("quad presented with none expected");
        errors++;
      end else begin
        if (quad_data !== expected[0].data || quad_last !== expected[0].last || quad_flags !== expected[0].flags) begin
          $error("quad %0d: got %h last %b flags %b, expected %h last %b flags %b", checked, quad_data, quad_last, quad_flags, expected[0].data, expected[0].last, expected[0].flags);
          errors++;
        end
        if (!head_seen) begin
          due = expected[0].last_edge + QUEUE_DELAY;
          if (last_transfer > due) begin
            due = last_transfer;
          end
          if (edge_number - 1 != due) begin
            $error("quad %0d presented at edge %0d, expected %0d", checked, edge_number - 1, due);
            errors++;
          end
          if (edge_number - 1 - expected[0].first_edge == longint'(WALK_DEPTH)) begin
            exact_latency++;
          end else if (mode == FREE_FLOW) begin
            $error("quad %0d took %0d edges without backpressure", checked, edge_number - 1 - expected[0].first_edge);
            errors++;
          end
        end
      end
    end else if (quad_valid === 1'b0) begin
      if (expected.size() != 0 && !reset_seen && expected[0].last_edge + QUEUE_DELAY < edge_number) begin
        $error("quad %0d issued at edge %0d missing at the head", checked, expected[0].first_edge);
        errors++;
      end
    end else begin
      $error("quad_valid unknown");
      errors++;
    end

    if (transfer === 1'b1) begin
      if (expected.size() != 0) begin
        void'(expected.pop_front());
      end
      checked++;
      last_transfer = edge_number;
    end
    head_seen = quad_valid & ~quad_ready;
    transfer_seen = transfer;
    last_seen = quad_last;
    if (credit_return === 1'b1) begin
      credits++;
    end
    if (expected.size() + (half_next != 0 ? 1 : 0) >= CREDITS) begin
      queue_full++;
    end

    // Reset at this edge
    reset_seen = reset;
    if (reset) begin
      expected.delete();
      credits = CREDITS;
      roi_left = 0;
      half_next = 0;
      last_transfer = -1000;
      head_seen = 1'b0;
    end

    // Next inputs
    if (reset_left > 0) begin
      reset_left--;
      reset <= 1'b1;
    end else begin
      reset <= 1'b0;
    end
    if (mode == RESETS && reset_left == 0 && !reset && $urandom_range(400) == 0) begin
      reset_left = $urandom_range(3);
      reset <= 1'b1;
      resets++;
    end

    start = 1'b0;
    if (reset || reset_left > 0) begin
      start = 1'b0;
    end else if (half_next != 0) begin
      start = (mode == FREE_FLOW) || ($urandom_range(7) != 0);
    end else if (credits > 0 && mode != DRAIN) begin
      case (mode)
        FREE_FLOW: start = 1'b1;
        BURSTS: start = $urandom_range(9) != 0;
        default: start = $urandom_range(3) != 0;
      endcase
    end

    if (start && half_next == 0) begin
      credits--;
      if (roi_left == 0) begin
        roi_left = ($urandom_range(4) == 0) ? int'($urandom_range(300, 100)) : int'($urandom_range(40, 8));
        roi_constants = random_constants();
        roi_flags = 2'($urandom);
        roi_first = 1'b1;
        if (since_last_issue < 8) begin
          roi_overlaps++;
        end
      end else begin
        roi_first = 1'b0;
      end
      roi_left--;
      building.data = '0;
      building.first_edge = edge_number;
      building.flags = roi_flags;
      building.last = roi_left == 0;
    end

    if (start) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read.words[bank] = {random_sample(), random_sample(), random_sample(), random_sample()};
      end
      read.edge_number = edge_number + 2;
      reads.push_back(read);
      for (int lane = 0; lane < LANES; lane++) begin
        next_x[lane] = {2'($urandom), random_weight()};
        next_y[lane] = {2'($urandom), random_weight()};
        if (next_x[lane][7:0] == 8'h00 && next_y[lane][7:0] == 8'h00) begin
          weight_zero++;
        end
        if (next_x[lane][7:0] == 8'hff && next_y[lane][7:0] == 8'hff) begin
          weight_full++;
        end
        building.data[32 * (LANES * half_next + lane) +: 32] = reference_pixel(read.words, next_x[lane], next_y[lane], roi_constants);
      end
      issue <= 1'b1;
      issue_first <= roi_first;
      issue_last <= building.last && half_next == HALVES - 1;
      issue_flags <= roi_flags;
      issue_half <= (LANES == 2) && half_next == 1;
      constants <= roi_constants;
      tap_x <= next_x;
      tap_y <= next_y;
      since_last_issue = 0;
      if (half_next == HALVES - 1) begin
        building.last_edge = edge_number;
        expected.push_back(building);
        half_next = 0;
      end else begin
        half_next++;
      end
    end else begin
      // Idle cycles carry random values on everything but issue and the constants.
      for (int lane = 0; lane < LANES; lane++) begin
        next_x[lane] = 10'($urandom);
        next_y[lane] = 10'($urandom);
      end
      issue <= 1'b0;
      issue_first <= 1'($urandom);
      issue_last <= 1'($urandom);
      issue_flags <= 2'($urandom);
      issue_half <= (LANES == 2) && 1'($urandom);
      tap_x <= next_x;
      tap_y <= next_y;
      since_last_issue++;
    end

    // Bank words appear after edge 2 of their issue and hold until the next read.
    if (reads.size() != 0 && reads[0].edge_number == edge_number) begin
      read = reads.pop_front();
      read_data <= read.words;
    end

    case (mode)
      FREE_FLOW: quad_ready <= 1'b1;
      RANDOM_READY: quad_ready <= $urandom_range(3) != 0;
      BURSTS: begin
        if (burst_left == 0) begin
          burst_left = $urandom_range(60, 5);
          quad_ready <= ~quad_ready;
        end else begin
          burst_left--;
        end
      end
      RESETS: quad_ready <= $urandom_range(2) != 0;
      DRAIN: quad_ready <= 1'b1;
      default: quad_ready <= 1'b1;
    endcase
  end

  // END OF RUN
  initial begin
    wait (mode == DRAIN);
    repeat (200) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d quads never left the queue", expected.size());
      errors++;
    end
    $display("lanes_tb: LANES %0d, %0d quads checked, %0d at latency %0d, %0d resets", LANES, checked, exact_latency, WALK_DEPTH, resets);
    $display("lanes_tb: outputs %0d in range, %0d at 127, %0d at -128", in_range, saturated_high, saturated_low);
    $display("lanes_tb: pixels with fx = fy = 0: %0d, with fx = fy = 255: %0d, ROIs overlapping in the pipeline %0d, cycles with every credit spent %0d", weight_zero, weight_full, roi_overlaps, queue_full);
    if (exact_latency == 0 || in_range == 0 || saturated_high == 0 || saturated_low == 0 || weight_zero == 0 || weight_full == 0 || roi_overlaps == 0 || queue_full == 0 || resets == 0) begin
      $error("a stimulus class was never reached");
      errors++;
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "lanes_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
