// Unit testbench of the fetch unit, window buffer, walker and bank address generators.
module walker_fetch_tb;
  import rwe_pkg::*;

  localparam time CLOCK_PERIOD = 714ps;
  localparam int TILES_PER_ROI = TILES_PER_SIDE * TILES_PER_SIDE;
  localparam int QUADS_PER_TILE = QUADS_PER_SIDE * QUADS_PER_SIDE;
  localparam int ISSUES_PER_QUAD = 4 / LANES;

  // SEGMENTS
  // A run is a list of segments, each a few ROIs with its own traffic. The
  // default runs them all in order, and +scenario=NAME runs one of them.
  // +seed=N seeds the random delays and constants.
  typedef enum int {
    STEADY,                                   // full-rate memory and credits, crop cycles counted
    MIXED,                                    // flagged, rotated and wrapping fits under random delays
    STRESS,                                   // heavy backpressure on every stream
    RESET_RUN                                 // core reset in the middle of the second ROI
  } segment_t;

  typedef struct {
    int fetch_ready_percent;
    int pixel_percent;
    int latency_min;
    int latency_max;
    int credit_extra_max;
    int fit_gap_max;
  } traffic_t;

  string    scenario;
  int       seed;
  traffic_t traffic [4];
  traffic_t active;
  int       reset_roi;                        // fit whose ROI is cut by a reset, or -1

  // +dump=FILE lists the fits, requests, W outputs and bank addresses for
  // comparison with the reference model.
  int     dump;
  string  dump_name;

  // CLOCK AND RESET
  logic   clk;
  logic   reset;
  logic   reset_request = 1'b0;
  logic   reset_fired = 1'b0;
  int     reset_edges = 4;
  longint cycle;                              // number of the next rising edge

  initial begin
    clk = 1'b0;
    forever #(CLOCK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DESIGN
  logic                fit_valid;
  fit_t                fit;
  logic                fit_take;
  logic                walker_next_free;
  logic                fetch_valid;
  logic                fetch_ready;
  logic [63:0]         fetch_data;
  logic                fill_valid;
  logic [3:0]          fill_width;
  logic [3:0]          fill_height;
  logic                fill_pop;
  logic                tile_valid;
  logic [2:0]          tile_origin_x;
  logic [2:0]          tile_origin_y;
  logic                tile_pop;
  logic                tile_release;
  logic                pixel_valid;
  logic                pixel_ready;
  logic [1023:0]       pixel_data;
  logic [1:0]          slot_full;
  logic [1:0]          slot_release;
  logic [BANKS-1:0]    read_enable;
  logic [6:0]          read_address [BANKS];
  logic [TAP_BITS-1:0] read_data [BANKS];
  logic                issue;
  logic                issue_first;
  logic                issue_last;
  logic [1:0]          issue_flags;
  logic                issue_half;
  logic [9:0]          tap_x [LANES];
  logic [9:0]          tap_y [LANES];
  logic [4:0]          window_x;
  logic [4:0]          window_y;
  logic                read_slot;
  logic [2:0]          read_origin_x;
  logic [2:0]          read_origin_y;
  constants_t          roi_constants;
  logic                credit_return;
  logic                scan_en;

  assign scan_en = 1'b0;

  fetch_unit u_fetch (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .fit_valid        (fit_valid),
    .fit              (fit),
    .fit_take         (fit_take),
    .walker_next_free (walker_next_free),
    .fetch_valid      (fetch_valid),
    .fetch_ready      (fetch_ready),
    .fetch_data       (fetch_data),
    .fill_valid       (fill_valid),
    .fill_width       (fill_width),
    .fill_height      (fill_height),
    .fill_pop         (fill_pop),
    .tile_valid       (tile_valid),
    .tile_origin_x    (tile_origin_x),
    .tile_origin_y    (tile_origin_y),
    .tile_pop         (tile_pop),
    .tile_release     (tile_release)
  );

  window_buffer u_window (
    .clk          (clk),
    .reset        (reset),
    .pixel_valid  (pixel_valid),
    .pixel_ready  (pixel_ready),
    .pixel_data   (pixel_data),
    .fill_valid   (fill_valid),
    .fill_width   (fill_width),
    .fill_height  (fill_height),
    .fill_pop     (fill_pop),
    .slot_full    (slot_full),
    .slot_release (slot_release),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  coordinate_walker u_walker (
    .clk           (clk),
    .reset         (reset),
    .fit           (fit),
    .fit_take      (fit_take),
    .next_free     (walker_next_free),
    .tile_valid    (tile_valid),
    .tile_origin_x (tile_origin_x),
    .tile_origin_y (tile_origin_y),
    .tile_pop      (tile_pop),
    .tile_release  (tile_release),
    .slot_full     (slot_full),
    .slot_release  (slot_release),
    .credit_return (credit_return),
    .issue         (issue),
    .issue_first   (issue_first),
    .issue_last    (issue_last),
    .issue_flags   (issue_flags),
    .issue_half    (issue_half),
    .tap_x         (tap_x),
    .tap_y         (tap_y),
    .window_x      (window_x),
    .window_y      (window_y),
    .read_slot     (read_slot),
    .read_origin_x (read_origin_x),
    .read_origin_y (read_origin_y),
    .constants     (roi_constants)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    bank_address #(
      .BANK_X (bank % 4),
      .BANK_Y (bank / 4)
    ) u_address (
      .clk          (clk),
      .reset        (reset),
      .issue        (issue),
      .window_x     (window_x),
      .window_y     (window_y),
      .slot         (read_slot),
      .origin_x     (read_origin_x),
      .origin_y     (read_origin_y),
      .read_enable  (read_enable[bank]),
      .read_address (read_address[bank])
    );
  end

  // REFERENCE
  typedef struct {
    longint     a;
    longint     b;
    longint     tx;
    longint     ty;
    bit         scale;
    bit         degenerate;
    constants_t constants;
  } case_fit_t;

  typedef struct {
    longint bx0;
    longint by0;
    int     width;
    int     height;
  } footprint_t;

  function automatic longint wrap(longint value, int bits);
    longint field;
    field = value & ((64'sd1 <<< bits) - 1);
    if (field >= (64'sd1 <<< (bits - 1))) begin
      field -= 64'sd1 <<< bits;
    end
    return field;
  endfunction

  function automatic longint position(case_fit_t roi, longint i, longint j, int axis);
    if (axis == 0) begin
      return wrap(roi.tx + i * roi.a - j * roi.b, POSITION_BITS);
    end
    return wrap(roi.ty + i * roi.b + j * roi.a, POSITION_BITS);
  endfunction

  function automatic void axis_span(longint corner [4], output longint b0, output int span);
    longint lo;
    longint hi;
    longint centre;
    lo = corner[0];
    hi = corner[0];
    for (int k = 1; k < 4; k++) begin
      lo = (corner[k] < lo) ? corner[k] : lo;
      hi = (corner[k] > hi) ? corner[k] : hi;
    end
    hi = hi + 1;
    b0 = lo >>> 2;
    span = int'((hi >>> 2) - b0 + 1);
    if (span > 8) begin
      centre = (lo + hi) >>> 1;
      b0 = (centre >>> 2) - 3;
      span = 8;
    end
  endfunction

  function automatic footprint_t footprint(case_fit_t roi, int tile);
    footprint_t result;
    longint     corner [4];
    longint     i0;
    longint     j0;
    i0 = 16 * (tile % TILES_PER_SIDE);
    j0 = 16 * (tile / TILES_PER_SIDE);
    for (int axis = 0; axis < 2; axis++) begin
      corner[0] = position(roi, i0, j0, axis) >>> FRACTION_BITS;
      corner[1] = position(roi, i0 + 15, j0, axis) >>> FRACTION_BITS;
      corner[2] = position(roi, i0, j0 + 15, axis) >>> FRACTION_BITS;
      corner[3] = position(roi, i0 + 15, j0 + 15, axis) >>> FRACTION_BITS;
      if (axis == 0) begin
        axis_span(corner, result.bx0, result.width);
      end else begin
        axis_span(corner, result.by0, result.height);
      end
    end
    return result;
  endfunction

  function automatic logic [63:0] request_word(footprint_t area);
    return {24'h000000, 4'(area.height), 4'(area.width), 16'(area.by0), 16'(area.bx0)};
  endfunction

  // Pixel source: h = X*40503 + Y*32587 + c*15470 + ((X ^ Y) << 5) modulo 2^32.
  function automatic logic [15:0] pixel_field(longint x, longint y, int channel);
    int unsigned column;
    int unsigned row;
    int unsigned h;
    column = 32'(x);
    row = 32'(y);
    h = column * 32'd40503 + row * 32'd32587 + 32'(channel) * 32'd15470 + ((column ^ row) << 5);
    return {h[27:24], h[14:3]};
  endfunction

  function automatic logic [1023:0] block_data(longint bx, longint by);
    logic [1023:0] block;
    for (int py = 0; py < 4; py++) begin
      for (int px = 0; px < 4; px++) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          block[64 * (4 * py + px) + 16 * channel +: 16] = pixel_field(4 * bx + px, 4 * by + py, channel);
        end
      end
    end
    return block;
  endfunction

  function automatic logic [TAP_BITS-1:0] pixel_word(longint x, longint y);
    logic [TAP_BITS-1:0] word;
    logic [15:0]         field;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      field = pixel_field(x, y, channel);
      word[PIXEL_BITS * channel +: PIXEL_BITS] = field[11:0];
    end
    return word;
  endfunction

  function automatic case_fit_t make_fit(real scale, real degrees, real x, real y);
    case_fit_t roi;
    real       angle;
    angle = degrees * 3.14159265358979 / 180.0;
    roi.a = longint'(scale * $cos(angle) * 1048576.0);
    roi.b = longint'(scale * $sin(angle) * 1048576.0);
    roi.tx = longint'(x * 1048576.0);
    roi.ty = longint'(y * 1048576.0);
    roi.scale = roi.a * roi.a + roi.b * roi.b > (64'sd1 <<< 40);
    roi.degenerate = 1'b0;
    for (int word = 0; word < $bits(constants_t) / 16; word++) begin
      roi.constants[16 * word +: 16] = 16'($urandom);
    end
    return roi;
  endfunction

  // CASES
  case_fit_t fits [$];
  segment_t  fit_segment [$];

  task automatic add_fit(segment_t segment, real scale, real degrees, real x, real y);
    fits.push_back(make_fit(scale, degrees, x, y));
    fit_segment.push_back(segment);
  endtask

  task automatic add_degenerate(segment_t segment, real x, real y);
    case_fit_t roi;
    roi = make_fit(0.0, 0.0, x, y);
    roi.degenerate = 1'b1;
    fits.push_back(roi);
    fit_segment.push_back(segment);
  endtask

  task automatic add_segment(segment_t segment);
    case (segment)
      STEADY: begin
        add_fit(STEADY, 1.0, 0.0, 300.25, 200.5);
        add_fit(STEADY, 0.95, 30.0, 1980.3, 700.7);
        add_fit(STEADY, 0.99, 45.0, 2100.6, 40.1);
        add_fit(STEADY, 0.8, -120.0, 900.9, 1500.2);
        add_fit(STEADY, 0.6, 170.0, 3000.5, 2500.5);
        add_fit(STEADY, 0.999, 89.0, 10.3, 3900.8);
      end
      MIXED: begin
        add_fit(MIXED, 0.75, 20.0, 100.3, 50.7);
        add_fit(MIXED, 1.0, 0.0, 2040.5, 120.25);     // tiles cross x = 2048
        add_fit(MIXED, 0.9, -135.0, 2100.0, 300.0);   // crosses x = 2048 going left
        add_fit(MIXED, 1.6, 30.0, 500.5, 600.5);      // scale above one, clamped
        add_degenerate(MIXED, -7.3, 10.2);
        add_fit(MIXED, 0.5, 90.0, 10.0, -20.0);       // negative source coordinates
        add_fit(MIXED, 3.0, 45.0, 1000.0, 1000.0);    // clamped on both axes
        add_fit(MIXED, 0.99, 45.0, 2020.0, 2030.0);   // largest footprints, 7x7 blocks
        add_fit(MIXED, 1.2, -60.0, 4050.0, -4080.0);  // positions wrap at 2^12
      end
      STRESS: begin
        add_fit(STRESS, 0.97, 10.0, 2010.1, 2040.9);
        add_fit(STRESS, 2.2, -20.0, 300.0, 400.0);
        add_fit(STRESS, 0.7, 200.0, -50.0, 60.0);
      end
      default: begin
        reset_roi = fits.size() + 1;
        add_fit(RESET_RUN, 0.9, 15.0, 400.0, 500.0);
        add_fit(RESET_RUN, 1.3, 60.0, 2047.5, 100.0);
        add_fit(RESET_RUN, 0.85, -30.0, 2049.0, 900.0);
        add_fit(RESET_RUN, 0.6, 100.0, 1200.0, 80.0);
        add_fit(RESET_RUN, 1.9, 250.0, 700.0, 3000.0);
        add_fit(RESET_RUN, 0.95, -5.0, 2000.0, 2000.0);
      end
    endcase
  endtask

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "all";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    traffic[STEADY] = '{100, 100, 20, 20, 0, 0};
    traffic[MIXED] = '{70, 80, 2, 40, 3, 500};
    traffic[STRESS] = '{30, 35, 1, 120, 30, 4000};
    traffic[RESET_RUN] = '{80, 85, 2, 30, 4, 100};
    reset_roi = -1;
    case (scenario)
      "all": begin
        add_segment(STEADY);
        add_segment(MIXED);
        add_segment(STRESS);
        add_segment(RESET_RUN);
      end
      "steady": add_segment(STEADY);
      "mixed": add_segment(MIXED);
      "stress": add_segment(STRESS);
      "reset": add_segment(RESET_RUN);
      default: $fatal(1, "unknown scenario %s", scenario);
    endcase
    active = traffic[fit_segment[0]];
    dump = 0;
    if ($value$plusargs("dump=%s", dump_name)) begin
      dump = $fopen(dump_name, "w");
      foreach (fits[k]) begin
        $fwrite(dump, "fit %0d %0d %0d %0d %0d\n", k, fits[k].a, fits[k].b, fits[k].tx, fits[k].ty);
      end
    end
  end

  // CHECK BOOKKEEPING
  int errors = 0;
  int checks = 0;
  int total_quads;
  int total_requests;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("Error: edge %0d: %s", cycle, message);
    end
  endtask

  task automatic expect_equal(string what, longint seen, longint wanted);
    checks++;
    if (seen != wanted) begin
      fail($sformatf("%s is %0h, expected %0h", what, seen, wanted));
    end
  endtask

  // FIT SOURCE
  int fit_next;
  int fit_wait;
  int taken [$];                              // fit index of each ROI taken since reset

  always @(posedge clk) begin
    if (reset) begin
      fit_valid <= 1'b0;
      taken.delete();
      if (fit_valid) begin
        fit_next++;
      end
      fit_wait <= 0;
    end else if (fit_valid & fit_take) begin
      taken.push_back(fit_next);
      fit_valid <= 1'b0;
      fit_next++;
      fit_wait <= (fit_next < fits.size()) ? $urandom_range(traffic[fit_segment[fit_next]].fit_gap_max) : 0;
    end else if (!fit_valid && fit_next < fits.size()) begin
      if (fit_wait > 0) begin
        fit_wait <= fit_wait - 1;
      end else begin
        fit_valid <= 1'b1;
        fit.a <= 32'(fits[fit_next].a);
        fit.b <= 32'(fits[fit_next].b);
        fit.tx <= 33'(fits[fit_next].tx);
        fit.ty <= 33'(fits[fit_next].ty);
        fit.scale_flag <= fits[fit_next].scale;
        fit.degenerate <= fits[fit_next].degenerate;
        fit.constants <= fits[fit_next].constants;
      end
    end
  end

  initial begin
    fit_next = 0;
  end

  // FETCH REQUESTS AND PIXEL MEMORY
  typedef struct {
    footprint_t area;
    longint     due;
  } request_t;

  request_t requests [$];
  int       request_count;                    // requests taken since reset
  int       release_count;                    // tiles released since reset
  int       block_index;
  int       next_block;
  logic     attempt;                          // transfer offered while in reset
  logic     fetch_waiting;
  logic [63:0] fetch_held;

  always @(posedge clk) begin
    if (reset) begin
      // Both streams offer a transfer throughout the reset.
      fetch_ready <= 1'b1;
      requests.delete();
      request_count <= 0;
      block_index <= 0;
      fetch_waiting <= 1'b0;
      pixel_valid <= 1'b1;
      pixel_data <= '0;
      attempt <= 1'b1;
    end else begin
      // request stream
      fetch_ready <= ($urandom_range(99) < active.fetch_ready_percent);
      if (fetch_waiting) begin
        if (!fetch_valid || fetch_data != fetch_held) begin
          fail("fetch request changed or dropped before it was taken");
        end
      end
      fetch_waiting <= fetch_valid & ~fetch_ready;
      fetch_held <= fetch_data;
      if (fetch_valid & fetch_ready) begin
        request_t   taken_request;
        footprint_t wanted;
        int         roi;
        roi = request_count / TILES_PER_ROI;
        if (roi >= taken.size()) begin
          fail("fetch request without a fit");
        end else begin
          wanted = footprint(fits[taken[roi]], request_count % TILES_PER_ROI);
          if (dump != 0) begin
            $fwrite(dump, "request %0d %0d %0h\n", taken[roi], request_count % TILES_PER_ROI, fetch_data);
          end
          expect_equal($sformatf("request %0d", request_count), fetch_data, request_word(wanted));
        end
        taken_request.area.bx0 = longint'($signed(fetch_data[15:0]));
        taken_request.area.by0 = longint'($signed(fetch_data[31:16]));
        taken_request.area.width = int'(fetch_data[35:32]);
        taken_request.area.height = int'(fetch_data[39:36]);
        taken_request.due = cycle + longint'($urandom_range(active.latency_max - active.latency_min) + active.latency_min);
        requests.push_back(taken_request);
        request_count <= request_count + 1;
        total_requests++;
        if (request_count + 1 - release_count > 3) begin
          fail("more than three tiles requested ahead of the walker");
        end
      end

      // block stream, held until taken
      next_block = block_index;
      if (pixel_valid & pixel_ready) begin
        if (attempt) begin
          fail("pixel block taken in the first cycle after reset");
        end else begin
          next_block = block_index + 1;
          if (next_block == requests[0].area.width * requests[0].area.height) begin
            void'(requests.pop_front());
            next_block = 0;
          end
        end
      end
      block_index <= next_block;
      attempt <= 1'b0;
      if (!pixel_valid || pixel_ready || attempt) begin
        pixel_valid <= 1'b0;
        if (requests.size() > 0 && requests[0].due <= cycle && $urandom_range(99) < active.pixel_percent) begin
          pixel_valid <= 1'b1;
          pixel_data <= block_data(requests[0].area.bx0 + next_block % requests[0].area.width,
                                   requests[0].area.by0 + next_block / requests[0].area.width);
        end
      end
    end
  end

  // CREDITS
  // The loop from a quad's W edge to the spending of its returned credit is
  // CREDITS edges, plus a random extra delay, and at most one credit returns
  // per cycle. The bench sees the W output one edge after the W edge, and the
  // walker's own credit register takes the loop's last edge, so the pulse
  // leaves the bench CREDITS - 3 edges after it sees the quad.
  longint credit_due [$];
  longint credit_last;
  int     credits_out;

  always @(posedge clk) begin
    if (reset) begin
      credit_due.delete();
      credit_last = 0;
      credit_return <= 1'b0;
      credits_out <= 0;
    end else begin
      int change;
      change = 0;
      credit_return <= 1'b0;
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        credit_return <= 1'b1;
        change--;
      end
      if (issue & ~issue_half) begin
        longint due;
        due = cycle + CREDITS - 3 + longint'($urandom_range(active.credit_extra_max));
        due = (due > credit_last) ? due : credit_last + 1;
        credit_last = due;
        credit_due.push_back(due);
        change++;
      end
      credits_out <= credits_out + change;
      if (credits_out > CREDITS) begin
        fail($sformatf("%0d quads in flight against %0d credits", credits_out, CREDITS));
      end
    end
  end

  // WALKER OUTPUTS
  // Every issue is matched against the next quad of the taken fits. Its bank
  // addresses are checked one edge later (A) and the bank words two edges
  // later (R), against the slot contents that the fills must have left.
  typedef struct {
    longint     edge_seen;
    logic [6:0] address [BANKS];
    logic [TAP_BITS-1:0] word [BANKS];
    bit         known [BANKS];
  } read_check_t;

  typedef struct {
    longint bx;
    longint by;
    bit     written;
  } slot_word_t;

  slot_word_t  slot_words [2][8][8];
  read_check_t read_checks [$];
  int          quad_count;                    // quads issued since reset
  int          issue_index;                   // issue within the quad
  int          tile_count;                    // tiles started since reset
  longint      tile_last_edge [$];
  footprint_t  tile_area;
  longint      crop_edge [$];                 // first issue of each ROI
  int          crop_fit [$];
  int          crop_epoch [$];                // resets before it
  int          epoch;
  int          roi_flagged;
  int          read_words_checked;
  int          window_words_checked;
  logic        issue_seen;

  initial begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int row = 0; row < 8; row++) begin
        for (int column = 0; column < 8; column++) begin
          slot_words[slot][row][column].written = 1'b0;
        end
      end
    end
    read_words_checked = 0;
    window_words_checked = 0;
    epoch = 0;
    total_quads = 0;
    total_requests = 0;
  end

  always @(posedge clk) begin
    if (reset) begin
      quad_count <= 0;
      issue_index <= 0;
      tile_count <= 0;
      release_count <= 0;
      tile_last_edge.delete();
      read_checks.delete();
      issue_seen <= 1'b0;
      // Words of a fill cut off by the reset are not known.
      for (int slot = 0; slot < 2; slot++) begin
        for (int row = 0; row < 8; row++) begin
          for (int column = 0; column < 8; column++) begin
            slot_words[slot][row][column].written = 1'b0;
          end
        end
      end
    end else begin
      issue_seen <= issue;

      // A stage
      expect_equal("read_enable", read_enable, issue_seen ? {BANKS{1'b1}} : '0);
      if (issue_seen && read_checks.size() > 0) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          expect_equal($sformatf("bank %0d read address", bank), read_address[bank], read_checks[$].address[bank]);
        end
        if (dump != 0) begin
          $fwrite(dump, "address");
          for (int bank = 0; bank < BANKS; bank++) begin
            $fwrite(dump, " %0d", read_address[bank]);
          end
          $fwrite(dump, "\n");
        end
      end

      // R stage
      if (read_checks.size() > 0 && read_checks[0].edge_seen + 2 == cycle) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (read_checks[0].known[bank]) begin
            read_words_checked++;
            expect_equal($sformatf("bank %0d read word", bank), read_data[bank], read_checks[0].word[bank]);
          end
        end
        void'(read_checks.pop_front());
      end

      // W stage
      if (issue) begin
        check_issue();
      end else begin
        expect_equal("issue_first", issue_first, 0);
        expect_equal("issue_last", issue_last, 0);
      end

      // releases
      if (tile_release) begin
        if (release_count >= tile_last_edge.size()) begin
          fail("tile released before its last quad");
        end else begin
          checks++;
          if (cycle - 1 - tile_last_edge[release_count] < 2) begin
            fail($sformatf("tile %0d released %0d edges after its last quad", release_count, cycle - 1 - tile_last_edge[release_count]));
          end
          expect_equal("slot_release", slot_release, (release_count % 2) ? 2'b10 : 2'b01);
        end
        release_count <= release_count + 1;
      end else begin
        expect_equal("slot_release", slot_release, 0);
      end
    end
  end

  task automatic check_issue();
    int          roi;
    int          tile;
    int          quad;
    int          half;
    case_fit_t   current;
    longint      i0;
    longint      j0;
    longint      pixel_x [4];
    longint      pixel_y [4];
    longint      origin_x;
    longint      origin_y;
    read_check_t reads;
    roi = quad_count / (TILES_PER_ROI * QUADS_PER_TILE);
    tile = (quad_count / QUADS_PER_TILE) % TILES_PER_ROI;
    quad = quad_count % QUADS_PER_TILE;
    half = issue_index;
    if (roi >= taken.size()) begin
      fail("quad issued without a fit");
      return;
    end
    current = fits[taken[roi]];

    // new tile and ROI
    if (quad == 0 && half == 0) begin
      tile_area = footprint(current, tile);
      for (int row = 0; row < tile_area.height; row++) begin
        for (int column = 0; column < tile_area.width; column++) begin
          slot_words[tile_count % 2][row][column].bx = tile_area.bx0 + column;
          slot_words[tile_count % 2][row][column].by = tile_area.by0 + row;
          slot_words[tile_count % 2][row][column].written = 1'b1;
        end
      end
      if (tile == 0) begin
        crop_edge.push_back(cycle);
        crop_fit.push_back(taken[roi]);
        crop_epoch.push_back(epoch);
        roi_flagged = current.scale | current.degenerate;
        active = traffic[fit_segment[taken[roi]]];
      end
    end
    if (taken[roi] == reset_roi && tile * QUADS_PER_TILE + quad == 1500) begin
      reset_request <= 1'b1;
    end

    // positions of the quad's pixels
    i0 = 16 * (tile % TILES_PER_SIDE) + 2 * (quad % QUADS_PER_SIDE);
    j0 = 16 * (tile / TILES_PER_SIDE) + 2 * (quad / QUADS_PER_SIDE);
    for (int pixel = 0; pixel < 4; pixel++) begin
      pixel_x[pixel] = position(current, i0 + pixel % 2, j0 + pixel / 2, 0);
      pixel_y[pixel] = position(current, i0 + pixel % 2, j0 + pixel / 2, 1);
    end
    origin_x = ((pixel_x[0] + pixel_x[3]) >>> 21) - 1;
    origin_y = ((pixel_y[0] + pixel_y[3]) >>> 21) - 1;

    expect_equal("issue_first", issue_first, tile == 0 && quad == 0);
    expect_equal("issue_last", issue_last, tile == TILES_PER_ROI - 1 && quad == QUADS_PER_TILE - 1 && half == ISSUES_PER_QUAD - 1);
    expect_equal("issue_half", issue_half, half);
    expect_equal("issue_flags", issue_flags, {current.degenerate, current.scale});
    expect_equal("constants", (roi_constants == current.constants) ? 1 : 0, 1);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_equal($sformatf("tap_x[%0d]", lane), tap_x[lane], (pixel_x[lane + 2 * half] >>> 12) & 1023);
      expect_equal($sformatf("tap_y[%0d]", lane), tap_y[lane], (pixel_y[lane + 2 * half] >>> 12) & 1023);
    end
    expect_equal("window_x", window_x, origin_x & 31);
    expect_equal("window_y", window_y, origin_y & 31);
    expect_equal("read_slot", read_slot, tile_count % 2);
    expect_equal("read_origin_x", read_origin_x, tile_area.bx0 & 7);
    expect_equal("read_origin_y", read_origin_y, tile_area.by0 & 7);

    // bank reads of the window
    reads.edge_seen = cycle;
    for (int bank = 0; bank < BANKS; bank++) begin
      longint     xb;
      longint     yb;
      int         row;
      int         column;
      slot_word_t stored;
      xb = origin_x + ((bank % 4 - origin_x) & 3);
      yb = origin_y + ((bank / 4 - origin_y) & 3);
      row = int'(((yb >>> 2) - tile_area.by0) & 7);
      column = int'(((xb >>> 2) - tile_area.bx0) & 7);
      reads.address[bank] = 7'({tile_count % 2, 3'(row), 3'(column)});
      stored = slot_words[tile_count % 2][row][column];
      reads.known[bank] = stored.written;
      reads.word[bank] = pixel_word(4 * stored.bx + bank % 4, 4 * stored.by + bank / 4);
    end

    // The taps of an unflagged fit find their own pixels in the window's words.
    if (!roi_flagged && tile_area.width < 8 && tile_area.height < 8) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        for (int tap = 0; tap < 4; tap++) begin
          longint     x;
          longint     y;
          int         bank;
          slot_word_t stored;
          x = (pixel_x[pixel] >>> FRACTION_BITS) + tap % 2;
          y = (pixel_y[pixel] >>> FRACTION_BITS) + tap / 2;
          bank = int'(x & 3) + 4 * int'(y & 3);
          stored = slot_words[tile_count % 2][reads.address[bank][5:3]][reads.address[bank][2:0]];
          window_words_checked++;
          expect_equal($sformatf("pixel %0d tap %0d word written", pixel, tap), stored.written, 1);
          expect_equal($sformatf("pixel %0d tap %0d x", pixel, tap), 4 * stored.bx + bank % 4, x);
          expect_equal($sformatf("pixel %0d tap %0d y", pixel, tap), 4 * stored.by + bank / 4, y);
        end
      end
    end
    read_checks.push_back(reads);
    if (dump != 0) begin
      $fwrite(dump, "quad %0d %0d %0d %0d %0d %0d", taken[roi], tile, quad, half, window_x, window_y);
      for (int lane = 0; lane < LANES; lane++) begin
        $fwrite(dump, " %0d %0d", tap_x[lane], tap_y[lane]);
      end
      $fwrite(dump, "\n");
    end

    // bookkeeping
    if (half == ISSUES_PER_QUAD - 1) begin
      issue_index <= 0;
      quad_count <= quad_count + 1;
      total_quads++;
      if (quad == QUADS_PER_TILE - 1) begin
        tile_last_edge.push_back(cycle - 1);
        tile_count <= tile_count + 1;
      end
    end else begin
      issue_index <= half + 1;
    end
  endtask

  // RESET
  // The bench's models are part of the reset domain and restart with the design.
  initial begin
    reset = 1'b1;
  end

  always @(posedge clk) begin
    if (reset_request && !reset_fired) begin
      $display("core reset at edge %0d, quad %0d of fit %0d, %0d requests taken", cycle, quad_count % (TILES_PER_ROI * QUADS_PER_TILE), reset_roi, request_count);
      reset_fired <= 1'b1;
      reset <= 1'b1;
      reset_edges <= 3;
      epoch <= epoch + 1;
    end else if (reset_edges > 0) begin
      reset_edges <= reset_edges - 1;
    end else begin
      reset <= 1'b0;
    end
  end

  // RESET PORTS
  // No port takes a transfer while the logic behind it is in reset or in the
  // first cycle after.
  logic reset_seen;

  always @(posedge clk) begin
    reset_seen <= reset;
    if (reset | reset_seen) begin
      expect_equal("pixel_ready after reset", pixel_ready, reset_seen ? 0 : pixel_ready);
      expect_equal("fetch_valid after reset", fetch_valid, reset_seen ? 0 : fetch_valid);
      expect_equal("issue after reset", issue, reset_seen ? 0 : issue);
    end
  end

  // UNKNOWN VALUES
  // Control outputs are known from the first edge of reset on, and data
  // outputs whenever their valid is high.
  logic reset_once = 1'b0;

  always @(posedge clk) begin
    reset_once <= reset_once | reset;
    if (reset_once) begin
      checks++;
      if ($isunknown({fit_take, walker_next_free, fetch_valid, fill_valid, fill_pop, tile_valid, tile_pop, tile_release,
                      pixel_ready, slot_full, slot_release, read_enable, issue, issue_first, issue_last, issue_half})) begin
        fail("control output unknown");
      end
      if (fetch_valid && $isunknown(fetch_data)) begin
        fail("fetch_data unknown");
      end
      if (issue && $isunknown({window_x, window_y, read_slot, read_origin_x, read_origin_y, issue_flags, roi_constants})) begin
        fail("W output unknown");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (issue && $isunknown({tap_x[lane], tap_y[lane]})) begin
          fail("tap output unknown");
        end
      end
    end
  end

  // END OF RUN
  longint last_progress;
  int     quads_wanted;

  always @(posedge clk) begin
    if (reset | issue | fetch_valid & fetch_ready | pixel_valid & pixel_ready) begin
      last_progress <= cycle;
    end
    if (cycle - last_progress > 20000) begin
      fail("no progress for 20,000 cycles");
      finish_run();
    end
    quads_wanted = (fits.size() - fit_next + taken.size()) * TILES_PER_ROI * QUADS_PER_TILE;
    if (fit_next == fits.size() && !fit_valid && quad_count == quads_wanted && read_checks.size() == 0 && release_count == tile_count && cycle > 10) begin
      finish_run();
    end
  end

  initial begin
    last_progress = 0;
  end

  task automatic finish_run();
    longint gap;
    longint steady;
    steady = 0;
    for (int roi = 1; roi < crop_edge.size(); roi++) begin
      if (crop_epoch[roi] == crop_epoch[roi - 1] && crop_fit[roi] == crop_fit[roi - 1] + 1) begin
        gap = crop_edge[roi] - crop_edge[roi - 1];
        $display("crop of fit %0d: %0d cycles", crop_fit[roi - 1], gap);
        // The first steady ROI starts from an empty engine and is not counted.
        if (fit_segment[crop_fit[roi]] == STEADY && roi >= 2 && fit_segment[crop_fit[roi - 2]] == STEADY && gap > steady) begin
          steady = gap;
        end
      end
    end
    if (steady > 0) begin
      $display("steady-state crop: %0d cycles at %0d lanes", steady, LANES);
      if (steady != ISSUES_PER_QUAD * TILES_PER_ROI * QUADS_PER_TILE) begin
        fail($sformatf("steady-state crop takes %0d cycles, expected %0d", steady, ISSUES_PER_QUAD * TILES_PER_ROI * QUADS_PER_TILE));
      end
    end
    $display("%s: %0d ROIs, %0d quads, %0d requests, %0d bank words, %0d taps against source pixels, %0d checks, %0d errors",
             scenario, crop_edge.size(), total_quads, total_requests, read_words_checked, window_words_checked, checks, errors);
    if (errors > 0) begin
      $fatal(1, "walker_fetch_tb %s failed", scenario);
    end
    $finish;
  endtask

endmodule
