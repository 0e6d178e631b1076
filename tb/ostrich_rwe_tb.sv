module ostrich_rwe_tb;
  import rwe_tb_pkg::*;

  localparam int STALL_LIMIT = 20000;          // clk_core cycles without any transfer
  localparam int SETTLE = 8;                   // clk_core cycles for irq to follow STATUS
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // RUN OPTIONS
  string test_name;
  string case_root;
  int    seed;
  real   period_ns;

  // CLOCKS AND RESETS
  logic   clk_core = 1'b0;
  logic   clk_cfg = 1'b0;
  logic   rst_core_n = 1'b1;                   // falls at power-up, so that the synchronizers see an edge
  logic   rst_cfg_n = 1'b1;
  longint core_cycle = 0;                      // clk_core edges so far
  longint cfg_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_cfg) cfg_cycle <= cfg_cycle + 1;

  // DUT PORTS
  logic          landmark_valid;
  logic          landmark_ready;
  logic [31:0]   landmark_data;
  logic          landmark_last;
  logic [1:0]    landmark_class;
  logic          fetch_valid;
  logic          fetch_ready;
  logic [63:0]   fetch_data;
  logic          pixel_valid;
  logic          pixel_ready;
  logic [1023:0] pixel_data;
  logic          quad_valid;
  logic          quad_ready;
  logic [127:0]  quad_data;
  logic          quad_last;
  logic [1:0]    quad_flags;
  logic          cfg_req;
  logic          cfg_ack;
  logic          cfg_write;
  logic [7:0]    cfg_addr;
  logic [31:0]   cfg_wdata;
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
    .scan_in        (9'b0),
    .scan_out       (scan_out)
  );

  // MODEL CONTROLS
  logic restart = 1'b0;
  logic source_enable = 1'b0;
  int   source_gap = 0;
  logic scramble_class = 1'b0;
  int   hold_first = -1;
  int   hold_last = -1;
  int   releases = 0;
  logic memory_enable = 1'b1;
  int   memory_ready = 100;
  int   memory_gap = 0;
  int   memory_latency = 0;
  logic sink_enable = 1'b1;
  int   sink_ready = 100;
  int   sink_stall = 0;
  int   sink_stall_max = 1;
  int   host_linger = 0;

  int     beats_taken;
  int     rois_taken;
  logic   holding;
  int     held_roi;
  logic   first_beat_event;
  logic   protocol_event;
  int     requests_taken;
  int     blocks_taken;
  int     outstanding;
  int     memory_errors;
  int     quads_taken;
  int     rois_done;
  logic   done_event;
  int     sink_errors;
  int     host_errors;

  rwe_landmark_source source (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .restart          (restart),
    .enable           (source_enable),
    .gap_percent      (source_gap),
    .scramble_class   (scramble_class),
    .seed             (seed),
    .hold_first       (hold_first),
    .hold_last        (hold_last),
    .releases         (releases),
    .landmark_valid   (landmark_valid),
    .landmark_ready   (landmark_ready),
    .landmark_data    (landmark_data),
    .landmark_last    (landmark_last),
    .landmark_class   (landmark_class),
    .beats_taken      (beats_taken),
    .rois_taken       (rois_taken),
    .holding          (holding),
    .held_roi         (held_roi),
    .first_beat_event (first_beat_event),
    .protocol_event   (protocol_event)
  );

  rwe_memory_model memory (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .restart        (restart),
    .enable         (memory_enable),
    .ready_percent  (memory_ready),
    .gap_percent    (memory_gap),
    .latency_max    (memory_latency),
    .seed           (seed),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_data     (fetch_data),
    .pixel_valid    (pixel_valid),
    .pixel_ready    (pixel_ready),
    .pixel_data     (pixel_data),
    .requests_taken (requests_taken),
    .blocks_taken   (blocks_taken),
    .outstanding    (outstanding),
    .errors         (memory_errors)
  );

  rwe_tensor_sink sink (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .restart         (restart),
    .enable          (sink_enable),
    .ready_percent   (sink_ready),
    .stall_per_mille (sink_stall),
    .stall_max       (sink_stall_max),
    .seed            (seed),
    .cycle           (core_cycle),
    .quad_valid      (quad_valid),
    .quad_ready      (quad_ready),
    .quad_data       (quad_data),
    .quad_last       (quad_last),
    .quad_flags      (quad_flags),
    .quads_taken     (quads_taken),
    .rois_done       (rois_done),
    .done_event      (done_event),
    .errors          (sink_errors)
  );

  rwe_register_host host (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .seed       (seed),
    .linger_max (host_linger),
    .errors     (host_errors)
  );

  // TRAFFIC TOTALS
  int quads_seen = 0;
  int requests_seen = 0;
  int beats_seen = 0;

  always @(posedge clk_core) begin
    if (quad_valid && quad_ready)
      quads_seen <= quads_seen + 1;
    if (fetch_valid && fetch_ready)
      requests_seen <= requests_seen + 1;
    if (landmark_valid && landmark_ready)
      beats_seen <= beats_seen + 1;
  end

  // ERRORS
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t %s: %s", $time, test_name, message);
  endtask

  function automatic int total_errors();
    return errors + memory_errors + sink_errors + host_errors;
  endfunction

  task automatic end_run();
    if (total_errors() == 0) begin
      $display("%s: %0d quads, %0d requests and %0d beats checked, %0d clk_core cycles", test_name, quads_seen,
               requests_seen, beats_seen, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total_errors());
    end
    $finish;
  endtask

  // RESET WINDOWS
  // Edge numbers of the first clock edge after each reset edge. The engine's valid and ready outputs must be 0
  // from the fifth edge after a fall up to the fifth edge after the rise, since its reset asserts on the third
  // edge and releases on the fourth.
  longint core_fall_edge = 1;
  longint core_rise_edge = 0;
  longint cfg_fall_edge = 1;
  longint cfg_rise_edge = 0;
  logic   core_checks = 1'b0;
  logic   cfg_checks = 1'b0;

  always @(negedge rst_core_n) core_fall_edge = core_cycle + 1;
  always @(posedge rst_core_n) core_rise_edge = core_cycle + 1;
  always @(negedge rst_cfg_n) cfg_fall_edge = cfg_cycle + 1;
  always @(posedge rst_cfg_n) cfg_rise_edge = cfg_cycle + 1;

  function automatic bit in_window(longint edge_number, longint fall_edge, longint rise_edge, int first);
    return edge_number >= fall_edge + first && (rise_edge < fall_edge || edge_number <= rise_edge + 4);
  endfunction

  function automatic bit core_quiet(longint edge_number);
    return !rst_core_n || in_window(edge_number, core_fall_edge, core_rise_edge, 0);
  endfunction

  always @(posedge clk_core) begin
    automatic longint edge_number = core_cycle + 1;
    if (edge_number == core_fall_edge + 4)
      core_checks <= 1'b1;
    if (in_window(edge_number, core_fall_edge, core_rise_edge, 4)
        && (landmark_ready !== 1'b0 || fetch_valid !== 1'b0 || pixel_ready !== 1'b0 || quad_valid !== 1'b0))
      fail($sformatf("port active in core reset: landmark_ready %b fetch_valid %b pixel_ready %b quad_valid %b",
                     landmark_ready, fetch_valid, pixel_ready, quad_valid));
    if (in_window(edge_number, core_fall_edge, core_rise_edge, 5) && irq !== 1'b0)
      fail("irq high in core reset");
  end

  always @(posedge clk_cfg) begin
    automatic longint edge_number = cfg_cycle + 1;
    if (edge_number == cfg_fall_edge + 4)
      cfg_checks <= 1'b1;
    if (in_window(edge_number, cfg_fall_edge, cfg_rise_edge, 4) && cfg_ack !== 1'b0)
      fail("cfg_ack high in register port reset");
  end

  // OUTPUTS KNOWN AFTER RESET
  always @(posedge clk_core) begin
    if (core_checks) begin
      if ($isunknown({landmark_ready, fetch_valid, pixel_ready, quad_valid, irq, scan_out}))
        fail($sformatf("unknown control output: landmark_ready %b fetch_valid %b pixel_ready %b quad_valid %b irq %b",
                       landmark_ready, fetch_valid, pixel_ready, quad_valid, irq));
      if (fetch_valid === 1'b1 && $isunknown(fetch_data))
        fail($sformatf("unknown fetch_data %h", fetch_data));
      if (quad_valid === 1'b1 && $isunknown({quad_data, quad_last, quad_flags}))
        fail($sformatf("unknown quad %h last %b flags %b", quad_data, quad_last, quad_flags));
    end
  end

  // REGISTER PORT HANDSHAKE
  logic        last_req = 1'b0;
  logic        last_ack = 1'b0;
  logic        last_write = 1'b0;
  logic [31:0] last_rdata;

  always @(posedge clk_cfg) begin
    automatic longint edge_number = cfg_cycle + 1;
    automatic bit     calm = rst_cfg_n && cfg_checks && !in_window(edge_number, cfg_fall_edge, cfg_rise_edge, 0)
                             && edge_number > cfg_rise_edge + 6;
    if (calm) begin
      if ($isunknown(cfg_ack))
        fail("unknown cfg_ack");
      else if (cfg_ack && !last_write && $isunknown(cfg_rdata))
        fail($sformatf("unknown cfg_rdata %h", cfg_rdata));
      if (cfg_ack && !last_ack && !last_req)
        fail("cfg_ack rose without a request");
      if (!cfg_ack && last_ack && last_req)
        fail("cfg_ack fell while cfg_req was high");
      if (cfg_ack && last_ack && !last_write && cfg_rdata !== last_rdata)
        fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack was high", last_rdata, cfg_rdata));
    end
    last_req <= cfg_req;
    last_ack <= cfg_ack;
    last_rdata <= cfg_rdata;
    last_write <= cfg_write;
  end

  // REGISTER MODEL
  // Pending configuration as written, and the state the engine must show at quiet moments.
  logic [31:0] pending [40];
  logic        pending_known [40];
  logic [3:0]  status_model = 4'b0;
  logic [3:0]  irq_enable_model = 4'b0;
  logic        commit_model = 1'b0;
  int          crops_since_reset = 0;
  longint      irq_settle_edge = 0;

  initial
    for (int n = 0; n < 40; n++)
      pending_known[n] = 1'b0;

  always @(posedge clk_core) begin
    automatic logic [3:0] events = 4'b0;
    if (rst_core_n) begin
      if (done_event) begin
        events |= STATUS_DONE;
        crops_since_reset++;
      end
      if (protocol_event)
        events |= STATUS_PROTOCOL;
      if (quad_valid && quad_ready) begin
        if (quad_flags[0])
          events |= STATUS_SCALE;
        if (quad_flags[1])
          events |= STATUS_DEGENERATE;
      end
      if ((events & ~status_model) != 0 && irq_settle_edge != NEVER)
        irq_settle_edge = core_cycle + 1 + SETTLE;
      status_model = status_model | events;
      if (first_beat_event)
        commit_model = 1'b0;
    end
  end

  // IRQ
  always @(posedge clk_core) begin
    automatic longint edge_number = core_cycle + 1;
    if (core_checks && !core_quiet(edge_number) && edge_number > core_rise_edge + 6 && edge_number >= irq_settle_edge)
    begin
      if (irq_enable_model == 0 && irq !== 1'b0)
        fail("irq high while every enable is clear");
      if ((status_model & irq_enable_model) != 0 && irq !== 1'b1)
        fail($sformatf("irq low with STATUS %b and IRQ_ENABLE %b", status_model, irq_enable_model));
    end
  end

  // REGISTER ACCESS
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output logic done);
    if (write && (address == ADDR_STATUS || address == ADDR_IRQ_ENABLE))
      irq_settle_edge = NEVER;
    host.access(write, address, data, read_data, done);
    if (done && write)
      note_write(address, data);
    if (irq_settle_edge == NEVER)
      irq_settle_edge = core_cycle + SETTLE;
  endtask

  task automatic note_write(logic [7:0] address, logic [31:0] data);
    if (address < 8'h28) begin
      pending[address] = data & writable_mask(address);
      pending_known[address] = 1'b1;
    end else if (address == ADDR_CONTROL && data[0]) begin
      commit_model = 1'b1;
    end else if (address == ADDR_STATUS) begin
      status_model = status_model & ~data[3:0];
    end else if (address == ADDR_IRQ_ENABLE) begin
      irq_enable_model = data[3:0];
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic        done;
    register_access(1'b1, address, data, unused, done);
    if (!done)
      fail($sformatf("write of %h to %02h not completed", data, address));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic done;
    register_access(1'b0, address, '0, data, done);
    if (!done)
      fail($sformatf("read of %02h not completed", address));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what = "");
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("register %02h %s read %h, expected %h", address, what, data, expected));
  endtask

  task automatic expect_pending_set();
    for (int n = 0; n < 8'h28; n++)
      if (pending_known[n])
        expect_register(8'(n), pending[n], "(pending set)");
  endtask

  // Registers that follow from the traffic, checked while nothing is in flight.
  task automatic expect_quiet_registers();
    expect_register(ADDR_CONTROL, {31'b0, commit_model}, "CONTROL");
    expect_register(ADDR_STATUS, {28'b0, status_model}, "STATUS");
    expect_register(ADDR_IRQ_ENABLE, {28'b0, irq_enable_model}, "IRQ_ENABLE");
    expect_register(ADDR_CROP_COUNT, 32'(crops_since_reset[15:0]), "CROP_COUNT");
    expect_register(ADDR_FIT_COUNT, 32'(crops_since_reset[15:0]), "FIT_COUNT");
    expect_register(ADDR_ID, ID_VALUE, "ID");
    repeat (SETTLE) @(posedge clk_core);
    if (irq !== |(status_model & irq_enable_model))
      fail($sformatf("irq %b with STATUS %b and IRQ_ENABLE %b", irq, status_model, irq_enable_model));
  endtask

  // CASES
  int          counts [8];
  logic [39:0] setup_writes [MAX_WRITES];
  logic [39:0] mid_writes [MAX_WRITES];
  logic [34:0] case_beats [MAX_BEATS];
  logic [3:0]  case_status;
  int          roi_first_beat [9];
  string       case_folder;

  task automatic load_case(string name);
    logic [130:0] quad;
    int           roi;
    int           in_roi;

    case_folder = {case_root, "/", name};
    $readmemh({case_folder, "/counts.hex"}, counts);
    if (counts[0] > 0)
      $readmemh({case_folder, "/setup.hex"}, setup_writes, 0, counts[0] - 1);
    if (counts[4] > 0)
      $readmemh({case_folder, "/midwrites.hex"}, mid_writes, 0, counts[4] - 1);
    if (counts[1] > 0)
      $readmemh({case_folder, "/beats.hex"}, case_beats, 0, counts[1] - 1);
    source.load(case_folder, counts[1]);
    memory.load(case_folder, counts[3]);
    sink.load(case_folder, counts[2]);

    // expected STATUS and ROI boundaries
    case_status = counts[5] > 0 ? STATUS_DONE : 4'b0;
    for (int n = 0; n < counts[2]; n++) begin
      quad = sink.expected[n];
      if (quad[129])
        case_status |= STATUS_SCALE;
      if (quad[130])
        case_status |= STATUS_DEGENERATE;
    end
    roi = 0;
    in_roi = 0;
    roi_first_beat[0] = 0;
    for (int n = 0; n < counts[1]; n++) begin
      if (in_roi == 7 && !case_beats[n][34])
        case_status |= STATUS_PROTOCOL;
      if (case_beats[n][34]) begin
        roi++;
        in_roi = 0;
        if (roi < 9)
          roi_first_beat[roi] = n + 1;
      end else begin
        in_roi++;
      end
    end
    if (counts[2] != counts[5] * QUADS_PER_ROI || counts[3] != counts[5] * TILES_PER_ROI || roi != counts[5])
      fail($sformatf("case %s is inconsistent: %0d ROIs, %0d quads, %0d requests, %0d closed by beats", name,
                     counts[5], counts[2], counts[3], roi));
    $display("case %s: %0d ROIs, %0d beats, %0d setup writes, %0d mid writes", name, counts[5], counts[1], counts[0],
             counts[4]);
  endtask

  task automatic apply_setup();
    for (int n = 0; n < counts[0]; n++)
      write_register(setup_writes[n][39:32], setup_writes[n][31:0]);
  endtask

  task automatic apply_mid_writes();
    for (int n = 0; n < counts[4]; n++)
      write_register(mid_writes[n][39:32], mid_writes[n][31:0]);
  endtask

  task automatic restart_models();
    @(posedge clk_core);
    #0.05 restart = 1'b1;
    @(posedge clk_core);
    #0.05 restart = 1'b0;
  endtask

  // WAITING
  longint progress_edge = 0;
  int     progress_total = 0;

  always @(posedge clk_core) begin
    automatic int total = quads_seen + requests_seen + beats_seen + blocks_taken + int'(cfg_ack);
    if (total != progress_total) begin
      progress_total <= total;
      progress_edge <= core_cycle;
    end
  end

  task automatic check_progress(string what);
    if (core_cycle - progress_edge > STALL_LIMIT) begin
      fail($sformatf("time-out: no transfer for %0d clk_core cycles while waiting for %s (quads %0d, requests %0d, beats %0d)",
                     STALL_LIMIT, what, quads_taken, requests_taken, beats_taken));
      end_run();
    end
  endtask

  task automatic wait_quads(int count);
    while (quads_taken < count) begin
      @(posedge clk_core);
      check_progress($sformatf("%0d quads", count));
    end
  endtask

  task automatic wait_beats(int count);
    while (beats_taken < count) begin
      @(posedge clk_core);
      check_progress($sformatf("%0d beats", count));
    end
  endtask

  // Waits for the whole case, then for a while longer, so that an extra quad or request is seen.
  task automatic wait_case_done();
    wait_quads(counts[2]);
    while (requests_taken < counts[3] || beats_taken < counts[1]) begin
      @(posedge clk_core);
      check_progress("the last requests and beats");
    end
    repeat (200) @(posedge clk_core);
  endtask

  task automatic check_case_done();
    if (quads_taken != counts[2] || rois_done != counts[5])
      fail($sformatf("%0d quads in %0d ROIs, expected %0d in %0d", quads_taken, rois_done, counts[2], counts[5]));
    if (requests_taken != counts[3])
      fail($sformatf("%0d requests, expected %0d", requests_taken, counts[3]));
    if (beats_taken != counts[1])
      fail($sformatf("%0d beats taken, expected %0d", beats_taken, counts[1]));
    if (outstanding != 0)
      fail($sformatf("%0d requests not fully served", outstanding));
    if (status_model != case_status)
      fail($sformatf("traffic gives STATUS %b, the case gives %b", status_model, case_status));
    expect_quiet_registers();
  endtask

  // RESETS
  task automatic power_up();
    #0.1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (6) @(posedge clk_cfg);
    #1.3 rst_cfg_n = 1'b1;
    #1.1 rst_core_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
  endtask

  task automatic assert_core_reset();
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    irq_settle_edge = NEVER;
    status_model = 4'b0;
    irq_enable_model = 4'b0;
    commit_model = 1'b0;
    crops_since_reset = 0;
  endtask

  task automatic release_core_reset();
    #(period_ns * 0.6);
    rst_core_n = 1'b1;
    irq_settle_edge = core_cycle + SETTLE;
  endtask

  task automatic pulse_core_reset(int cycles);
    assert_core_reset();
    repeat (cycles) @(posedge clk_core);
    release_core_reset();
  endtask

  task automatic pulse_cfg_reset(int cycles);
    #1.1 rst_cfg_n = 1'b0;
    repeat (cycles) @(posedge clk_cfg);
    #1.3 rst_cfg_n = 1'b1;
  endtask

  // TESTS
  task automatic run_plain(string name);
    load_case(name);
    apply_setup();
    source_enable = 1'b1;
    wait_case_done();
    check_case_done();
  endtask

  task automatic test_workload();
    longint interval;
    longint worst = 0;
    power_up();
    load_case("workload");
    apply_setup();
    write_register(ADDR_IRQ_ENABLE, {28'b0, STATUS_DONE});
    source_enable = 1'b1;
    wait_case_done();
    check_case_done();

    // THROUGHPUT
    for (int roi = 1; roi < counts[5] && roi < 8; roi++) begin
      interval = sink.last_cycle[roi] - sink.last_cycle[roi - 1];
      $display("ROI %0d: %0d cycles from the previous ROI's last quad", roi, interval);
      if (interval > worst)
        worst = interval;
    end
    if (counts[5] < 2)
      fail("the workload needs two ROIs or more to measure a crop");
    $display("FIGURE crop_cycles %0d", worst);
    $display("FIGURE lanes %0d", worst < 4704 ? 4 : 2);
  endtask

  task automatic test_backpressure();
    logic [31:0] random = seed_random(seed, 7);
    power_up();
    load_case("backpressure");
    apply_setup();
    random = next_random(random);
    source_gap = 20 + random % 50;
    scramble_class = 1'b1;
    random = next_random(random);
    memory_ready = 30 + random % 50;
    random = next_random(random);
    memory_gap = 10 + random % 40;
    memory_latency = 40;
    random = next_random(random);
    sink_ready = 40 + random % 50;
    sink_stall = 3;
    sink_stall_max = 300;
    host_linger = 8;
    $display("landmark gaps %0d%%, fetch_ready %0d%%, pixel gaps %0d%%, quad_ready %0d%%", source_gap, memory_ready,
             memory_gap, sink_ready);
    source_enable = 1'b1;
    wait_case_done();
    check_case_done();
  endtask

  task automatic test_core_reset();
    int            beats_a;
    int            open_beats;
    logic [31:0]   data;
    logic          done;
    power_up();
    load_case("core_reset_a");
    apply_setup();
    memory_latency = 40;

    // An ROI left open when the reset comes must not pair its beats with the next ROI's.
    beats_a = counts[1];
    open_beats = roi_first_beat[1] - 1 < 3 ? roi_first_beat[1] - 1 : 3;
    source.append_open_roi(0, open_beats);
    source_enable = 1'b1;

    // RESET IN THE SECOND CROP
    wait_quads(QUADS_PER_ROI + 1200);
    while (outstanding < 2) begin
      @(posedge clk_core);
      check_progress("requests in flight");
    end
    $display("core reset at quad %0d with %0d requests in flight, %0d of %0d open-ROI beats taken", quads_taken,
             outstanding, beats_taken - beats_a, open_beats);
    if (quads_taken >= counts[2])
      fail("the core reset came after the last crop");
    assert_core_reset();
    repeat (3) @(posedge clk_core);
    load_case("core_reset_b");
    repeat (5) @(posedge clk_core);
    release_core_reset();

    // ACCESS IN THE FIRST CYCLE AFTER
    // Beat, fetch_ready and quad_ready are presented by the models from the first clk_core edge after release.
    @(posedge clk_cfg);
    host.start(1'b0, ADDR_CROP_COUNT, '0);
    host.finish(data, done);
    if (!done || data !== 32'h0)
      fail($sformatf("CROP_COUNT read right after the core reset gave %h (done %b), expected 0", data, done));

    // CONFIGURATION KEPT
    expect_pending_set();
    wait_case_done();
    check_case_done();
  endtask

  task automatic test_cfg_reset();
    logic [7:0]  address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic        write_done;
    logic        read_done;
    power_up();
    load_case("short");
    apply_setup();
    source_enable = 1'b1;
    wait_quads(200);

    // WRITE CUT BY THE RESET
    for (int delay = 0; delay < 10; delay++) begin
      address = 8'h1F - 8'(delay % 3);
      old_value = pending[address];
      new_value = old_value ^ (32'h1357_9BDF << delay);
      @(posedge clk_cfg);
      host.start(1'b1, address, new_value);
      fork
        host.finish(data, write_done);
        begin
          repeat (delay) @(posedge clk_cfg);
          pulse_cfg_reset(3);
        end
      join

      // access in the first cycle after the reset
      @(posedge clk_cfg);
      host.start(1'b0, address, '0);
      host.finish(data, read_done);
      if (!read_done)
        fail($sformatf("read after register port reset %0d not completed", delay));
      else if (data !== new_value && (write_done || data !== old_value))
        fail($sformatf("write cut %0d cycles in: read %h, expected %h%s", delay, data, new_value,
                       write_done ? "" : $sformatf(" or %h", old_value)));
      pending[address] = data;
    end

    // REQUEST WHILE IN RESET
    // The port's reset asserts on the third clk_cfg edge, so the request is raised after the fourth.
    address = 8'h1E;
    old_value = pending[address];
    #1.1 rst_cfg_n = 1'b0;
    repeat (4) @(posedge clk_cfg);
    host.start(1'b1, address, ~old_value);
    repeat (4) @(posedge clk_cfg);
    host.cancel();
    @(posedge clk_cfg);
    #1.3 rst_cfg_n = 1'b1;
    @(posedge clk_cfg);
    host.start(1'b0, address, '0);
    host.finish(data, read_done);
    if (data !== old_value)
      fail($sformatf("write requested in register port reset was done: read %h, expected %h", data, old_value));

    // NORMAL ACCESS AFTER
    write_register(address, ~old_value);
    expect_register(address, ~old_value);
    wait_case_done();
    check_case_done();
    expect_pending_set();
  endtask

  task automatic test_read_in_core_reset();
    logic [7:0]  addresses [6] = '{8'h18, 8'h19, 8'h1A, 8'h1B, ADDR_ID, ADDR_CROP_COUNT};
    logic [7:0]  address;
    logic [31:0] previous;
    logic [31:0] data;
    logic        done;
    longint      ack_edge;
    int          length;
    power_up();
    load_case("short");
    apply_setup();
    source_enable = 1'b1;
    wait_case_done();
    check_case_done();
    source_enable = 1'b0;

    // full words, so that a partly cleared read stands out
    write_register(8'h18, 32'hFFFF_FFFF);
    write_register(8'h19, 32'hA5A5_5A5A);
    write_register(8'h1A, 32'h8000_0001);
    write_register(8'h1B, 32'h7FFE_FFFE);

    // RESET AT EVERY POINT OF A READ
    for (int step = 0; step < 18; step++) begin
      address = addresses[step % 6];
      previous = address == ADDR_ID ? ID_VALUE : address == ADDR_CROP_COUNT ? 32'(crops_since_reset) : pending[address];
      length = step % 4 == 3 ? 40 : 6;
      @(posedge clk_cfg);
      host.start(1'b0, address, '0);
      fork
        host.finish(data, done);
        begin
          repeat (3 * step) @(posedge clk_core);
          pulse_core_reset(length);
        end
      join
      if (!done)
        fail($sformatf("read of %02h with a core reset %0d cycles in not completed", address, 3 * step));
      else if (data !== previous && !(address == ADDR_CROP_COUNT && data === 32'h0))
        fail($sformatf("read of %02h with a core reset %0d cycles in gave %h, expected %h", address, 3 * step, data,
                       previous));
    end

    // READ WHILE THE CORE IS HELD IN RESET
    assert_core_reset();
    repeat (10) @(posedge clk_core);
    @(posedge clk_cfg);
    host.start(1'b0, 8'h19, '0);
    ack_edge = -1;
    fork
      host.finish(data, done);
      begin
        repeat (30) begin
          @(posedge clk_cfg);
          if (cfg_ack && ack_edge < 0)
            ack_edge = cfg_cycle;
        end
        release_core_reset();
      end
    join
    if (ack_edge >= 0)
      fail("cfg_ack rose while rst_core_n was low");
    if (!done || data !== 32'hA5A5_5A5A)
      fail($sformatf("read held over a core reset gave %h (done %b), expected a5a55a5a", data, done));

    // CONFIGURATION KEPT
    expect_pending_set();
    expect_quiet_registers();
    restart_models();
    source_enable = 1'b1;
    wait_case_done();
    check_case_done();
  endtask

  task automatic test_config_change();
    logic commit;
    power_up();
    load_case("config_change");
    apply_setup();
    hold_first = counts[6];
    hold_last = counts[6];
    source_enable = 1'b1;
    while (!holding) begin
      @(posedge clk_core);
      check_progress($sformatf("ROI %0d's first beat", hold_first));
    end

    // WRITES AFTER THE FIRST BEAT
    commit = 1'b0;
    for (int n = 0; n < counts[4]; n++)
      if (mid_writes[n][39:32] == ADDR_CONTROL && mid_writes[n][0])
        commit = 1'b1;
    apply_mid_writes();
    expect_register(ADDR_CONTROL, {31'b0, commit}, "(commit before the next ROI)");
    expect_pending_set();
    releases = 1;

    if (hold_first + 1 < counts[5]) begin
      wait_beats(roi_first_beat[hold_first + 1] + 1);
      expect_register(ADDR_CONTROL, 32'h0, "(commit after the next ROI's first beat)");

      // WRITES DURING A CROP
      // Once the commit is bound, pending writes without a commit must change no later quad.
      wait_quads(quads_taken + 300);
      for (int channel = 0; channel < 4; channel++) begin
        write_register(ADDR_MEAN + 8'(channel), ~pending[ADDR_MEAN + channel]);
        write_register(ADDR_SCALE + 8'(channel), ~pending[ADDR_SCALE + channel]);
      end
      for (int n = 0; n < 32; n += 5)
        write_register(8'(n), ~pending[n]);
      if (quads_taken >= counts[2])
        fail("the writes during a crop came after the last quad");
    end
    wait_case_done();
    check_case_done();
  endtask

  task automatic test_flagged();
    longint start;
    longint length;
    longint fastest = NEVER;
    longint limit;
    power_up();
    load_case("flagged");
    apply_setup();
    write_register(ADDR_IRQ_ENABLE, {28'b0, STATUS_SCALE | STATUS_DEGENERATE});
    source_enable = 1'b1;
    wait_case_done();
    check_case_done();
    if (irq !== 1'b1)
      fail("irq low after flagged fits with SCALE and DEGENERATE enabled");

    // CROP LENGTH
    // A flagged tile fetches at most 8x8 blocks, one per cycle, so each tile costs at most 64 fill cycles or
    // its read time. A slot is refilled only after its last read, so 8 cycles per tile are allowed for that
    // hand-over, and 128 for the fit and the first fill.
    for (int roi = 0; roi < counts[5] && roi < 8; roi++) begin
      start = roi == 0 ? sink.first_cycle[0] : sink.last_cycle[roi - 1];
      length = sink.last_cycle[roi] - start;
      if (length < fastest)
        fastest = length;
    end
    limit = TILES_PER_ROI * ((fastest < 4704 ? 64 : 128) + 8) + 128;
    for (int roi = 0; roi < counts[5] && roi < 8; roi++) begin
      start = roi == 0 ? sink.first_cycle[0] : sink.last_cycle[roi - 1];
      length = sink.last_cycle[roi] - start;
      $display("flagged ROI %0d: %0d cycles, limit %0d", roi, length, limit);
      if (length > limit)
        fail($sformatf("flagged ROI %0d took %0d cycles, limit %0d", roi, length, limit));
    end

    // CLEAR
    write_register(ADDR_STATUS, {28'b0, STATUS_SCALE | STATUS_DEGENERATE});
    expect_quiet_registers();
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_quiet_registers();
  endtask

  task automatic test_protocol();
    power_up();
    load_case("protocol");
    apply_setup();
    write_register(ADDR_IRQ_ENABLE, {28'b0, STATUS_PROTOCOL});
    source_enable = 1'b1;
    wait_case_done();
    check_case_done();
    if (!case_status[3])
      fail("the protocol case has no ROI longer than eight beats");
    write_register(ADDR_STATUS, {28'b0, STATUS_PROTOCOL});
    expect_quiet_registers();
  endtask

  task automatic test_wrap2048();
    power_up();
    run_plain("wrap2048");
  endtask

  task automatic test_registers();
    logic [7:0]  unmapped [] = '{8'h28, 8'h2B, 8'h2F, 8'h35, 8'h3A, 8'h3E, 8'h40, 8'h5F, 8'h60, 8'h70, 8'h71, 8'h72,
                                 8'h7F, 8'h80, 8'hB0, 8'hB1, 8'hB2, 8'hBF, 8'hC0, 8'hF0, 8'hFF};
    logic [31:0] pattern;
    power_up();
    host_linger = 8;

    // RESET VALUES
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL");
    expect_register(ADDR_STATUS, 32'h0, "STATUS");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    expect_register(ADDR_CROP_COUNT, 32'h0, "CROP_COUNT");
    expect_register(ADDR_FIT_COUNT, 32'h0, "FIT_COUNT");
    expect_register(ADDR_ID, ID_VALUE, "ID");
    if (irq !== 1'b0)
      fail("irq high after reset");
    foreach (unmapped[n])
      expect_register(unmapped[n], 32'h0, "(unmapped)");

    // READ AND WRITE
    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < 8'h28; n++) begin
        pattern = 32'h9E37_79B9 * (n + 1) ^ 32'hC35A_0FF0;
        write_register(8'(n), pass == 0 ? pattern : ~pattern);
      end
      expect_pending_set();
    end
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    write_register(ADDR_CONTROL, 32'hFFFF_FFFE);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_CROP_COUNT, 32'hFFFF_FFFF);
    write_register(ADDR_FIT_COUNT, 32'hFFFF_FFFF);
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    foreach (unmapped[n])
      write_register(unmapped[n], 32'hFFFF_FFFF);
    expect_quiet_registers();
    expect_pending_set();
    foreach (unmapped[n])
      expect_register(unmapped[n], 32'h0, "(unmapped)");

    // COMMIT
    load_case("short");
    apply_setup();
    expect_register(ADDR_CONTROL, 32'h1, "(commit before any beat)");
    write_register(ADDR_CONTROL, 32'h1);
    write_register(ADDR_IRQ_ENABLE, {28'b0, STATUS_DONE});
    source_enable = 1'b1;
    wait_beats(1);
    expect_register(ADDR_CONTROL, 32'h0, "(commit after the first beat)");

    // WRITES DURING A CROP
    // New pending values without a commit must not reach the crop in progress.
    wait_quads(400);
    for (int n = 0; n < 8'h28; n++)
      write_register(8'(n), ~pending[n]);
    expect_pending_set();
    wait_case_done();
    check_case_done();

    // CLEAR
    write_register(ADDR_STATUS, 32'h0);
    expect_quiet_registers();
    write_register(ADDR_STATUS, {28'b0, STATUS_DONE});
    expect_quiet_registers();

    // SECOND CROP ON THE BOUND SET
    restart_models();
    wait_case_done();
    check_case_done();
  endtask

  // EXACT FITS
  // Template points turned by a multiple of 90 degrees and shifted give a fit of scale one with no rounding,
  // so the bench computes these crops itself, for any constants and position.
  function automatic logic [47:0] source_pixel(longint x, longint y);
    logic [47:0] word;
    logic [15:0] field;
    for (int channel = 0; channel < 4; channel++) begin
      field = pixel_field(int'(x), int'(y), channel);
      word[12 * channel +: 12] = field[11:0];
    end
    return word;
  endfunction

  function automatic logic [7:0] normalize(int value, int mean, int scale);
    int result = ((value - mean) * scale + 128) >>> 8;
    return result > 127 ? 8'h7F : result < -128 ? 8'h80 : 8'(result);
  endfunction

  function automatic logic [31:0] crop_pixel(longint x, longint y, logic [47:0] means, logic [63:0] scales);
    longint      column = x >>> 20;
    longint      row = y >>> 20;
    int          fx = int'((x & 64'hF_FFFF) >> 12);
    int          fy = int'((y & 64'hF_FFFF) >> 12);
    logic [47:0] taps [4];
    int          weights [4];
    int          sum;
    logic [31:0] pixel;
    taps[0] = source_pixel(column, row);
    taps[1] = source_pixel(column + 1, row);
    taps[2] = source_pixel(column, row + 1);
    taps[3] = source_pixel(column + 1, row + 1);
    weights[0] = (256 - fx) * (256 - fy);
    weights[1] = fx * (256 - fy);
    weights[2] = (256 - fx) * fy;
    weights[3] = fx * fy;
    for (int channel = 0; channel < 4; channel++) begin
      sum = 32768;
      for (int tap = 0; tap < 4; tap++)
        sum += weights[tap] * int'(taps[tap][12 * channel +: 12]);
      pixel[8 * channel +: 8] = normalize(sum >>> 16, int'(means[12 * channel +: 12]),
                                          int'($signed(scales[16 * channel +: 16])));
    end
    return pixel;
  endfunction

  task automatic test_rotations();
    localparam int ROIS = 6;
    int          template_u [32] = '{12, 95, 50, 20, 88, 40, 70, 30,   20, 85, 55, 25, 90, 45, 75, 15,
                                     62, 108, 85, 65, 104, 75, 95, 70,  10, 100, 55, 30, 80, 50, 20, 95};
    int          template_v [32] = '{15, 20, 60, 90, 85, 30, 45, 70,   25, 30, 75, 95, 90, 15, 55, 60,
                                     55, 58, 80, 105, 100, 65, 70, 90,  50, 52, 12, 100, 105, 50, 20, 90};
    int          quarter [ROIS] = '{0, 1, 2, 3, 0, 2};
    int          points [ROIS] = '{5, 2, 8, 3, 4, 6};
    longint      origin_x [ROIS];      // Q12.4
    longint      origin_y [ROIS];
    logic [47:0] means [ROIS];
    logic [63:0] scales [ROIS];
    logic [31:0] random = seed_random(seed, 9);
    logic [15:0] special [8] = '{16'h7FFF, 16'h8000, 16'h0100, 16'h0000, 16'hFFFF, 16'h00FF, 16'h5555, 16'hAAAA};
    longint      u;
    longint      v;
    longint      x;
    longint      y;
    longint      a;
    longint      b;
    longint      position_x [4];
    longint      position_y [4];
    longint      low_x;
    longint      high_x;
    longint      low_y;
    longint      high_y;
    logic [127:0] data;
    int          class_index;
    int          tile_column;
    int          tile_row;
    int          quad_column;
    int          quad_row;

    // POSITIONS AND CONSTANTS
    // The second and third ROIs cross x = 2048 and y = 2048 or lie below zero, the last two are drawn.
    origin_x = '{700 * 16, 1500 * 16 + 5, 2100 * 16 + 8, -300 * 16 - 14, 0, 0};
    origin_y = '{400 * 16, -20 * 16 - 11, 2090 * 16 + 4, 1990 * 16 + 1, 0, 0};
    for (int roi = 4; roi < ROIS; roi++) begin
      random = next_random(random);
      origin_x[roi] = longint'(random % 60800) - 30400;
      random = next_random(random);
      origin_y[roi] = longint'(random % 60800) - 30400;
    end
    for (int roi = 0; roi < ROIS; roi++) begin
      for (int channel = 0; channel < 4; channel++) begin
        random = next_random(random);
        means[roi][12 * channel +: 12] = random[27:16];
        case (random[1:0])
          2'd0: scales[roi][16 * channel +: 16] = random[31:16];
          2'd1: scales[roi][16 * channel +: 16] = 16'(random[31:16] % 16'h0300);
          2'd2: scales[roi][16 * channel +: 16] = -16'(random[31:16] % 16'h0300);
          2'd3: scales[roi][16 * channel +: 16] = special[random[4:2]];
        endcase
      end
    end

    // EXPECTED TRAFFIC
    source.clear();
    memory.clear();
    sink.clear();
    counts[1] = 0;
    for (int roi = 0; roi < ROIS; roi++) begin
      class_index = roi % 4;
      a = quarter[roi] == 0 ? 1 : quarter[roi] == 2 ? -1 : 0;
      b = quarter[roi] == 1 ? 1 : quarter[roi] == 3 ? -1 : 0;
      for (int k = 0; k < points[roi]; k++) begin
        u = 16 * template_u[8 * class_index + k] + (7 * k) % 16;
        v = 16 * template_v[8 * class_index + k] + (11 * k) % 16;
        x = a * u - b * v + origin_x[roi];
        y = b * u + a * v + origin_y[roi];
        if (x < -32768 || x > 32767 || y < -32768 || y > 32767)
          fail($sformatf("keypoint %0d of ROI %0d is out of range: %0d, %0d", k, roi, x, y));
        source.add({k == points[roi] - 1, 2'(class_index), 16'(y), 16'(x)});
        counts[1]++;
      end

      a = a <<< 20;
      b = b <<< 20;
      for (int index = 0; index < QUADS_PER_ROI; index++) begin
        tile_column = index / 64 % 7;
        tile_row = index / 448;
        quad_column = index % 8;
        quad_row = index / 8 % 8;
        if (index % 64 == 0) begin
          for (int corner = 0; corner < 4; corner++) begin
            position_x[corner] = (origin_x[roi] <<< 16) + (16 * tile_column + 15 * (corner % 2)) * a
                                 - (16 * tile_row + 15 * (corner / 2)) * b;
            position_y[corner] = (origin_y[roi] <<< 16) + (16 * tile_column + 15 * (corner % 2)) * b
                                 + (16 * tile_row + 15 * (corner / 2)) * a;
          end
          low_x = position_x[0];
          high_x = position_x[0];
          low_y = position_y[0];
          high_y = position_y[0];
          for (int corner = 1; corner < 4; corner++) begin
            low_x = position_x[corner] < low_x ? position_x[corner] : low_x;
            high_x = position_x[corner] > high_x ? position_x[corner] : high_x;
            low_y = position_y[corner] < low_y ? position_y[corner] : low_y;
            high_y = position_y[corner] > high_y ? position_y[corner] : high_y;
          end
          low_x = (low_x >>> 20) >>> 2;
          high_x = ((high_x >>> 20) + 1) >>> 2;
          low_y = (low_y >>> 20) >>> 2;
          high_y = ((high_y >>> 20) + 1) >>> 2;
          memory.add({24'b0, 4'(high_y - low_y + 1), 4'(high_x - low_x + 1), 16'(low_y), 16'(low_x)});
        end

        for (int k = 0; k < 4; k++) begin
          x = 16 * tile_column + 2 * quad_column + k % 2;
          y = 16 * tile_row + 2 * quad_row + k / 2;
          data[32 * k +: 32] = crop_pixel((origin_x[roi] <<< 16) + x * a - y * b,
                                          (origin_y[roi] <<< 16) + x * b + y * a, means[roi], scales[roi]);
        end
        sink.add({2'b00, index == QUADS_PER_ROI - 1, data});
      end
    end
    counts[2] = ROIS * QUADS_PER_ROI;
    counts[3] = ROIS * TILES_PER_ROI;
    counts[5] = ROIS;
    case_status = STATUS_DONE;

    // TEMPLATES AND FIRST CONSTANTS
    power_up();
    host_linger = 4;
    for (int n = 0; n < 32; n++)
      write_register(8'(n), {16'(16 * template_v[n] + (11 * (n % 8)) % 16), 16'(16 * template_u[n] + (7 * (n % 8)) % 16)});
    write_constants(means[0], scales[0]);

    // NEW CONSTANTS FOR EVERY ROI
    // Each set is committed while the ROI before it is held after its first beat, so it binds at the next ROI.
    hold_first = 0;
    hold_last = ROIS - 2;
    source_enable = 1'b1;
    for (int roi = 0; roi < ROIS - 1; roi++) begin
      while (!(holding && held_roi == roi)) begin
        @(posedge clk_core);
        check_progress($sformatf("ROI %0d's first beat", roi));
      end
      write_constants(means[roi + 1], scales[roi + 1]);
      releases = roi + 1;
    end
    wait_case_done();
    check_case_done();
  endtask

  task automatic write_constants(logic [47:0] means, logic [63:0] scales);
    for (int channel = 0; channel < 4; channel++) begin
      write_register(ADDR_MEAN + 8'(channel), 32'(means[12 * channel +: 12]));
      write_register(ADDR_SCALE + 8'(channel), 32'(scales[16 * channel +: 16]));
    end
    write_register(ADDR_CONTROL, 32'h1);
  endtask

  // MAIN
  logic started = 1'b0;

  initial begin
    wait (started);
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.7;
    forever #2.5 clk_cfg = ~clk_cfg;
  end

  initial begin
    #200us;
    fail("watchdog: the run did not finish in 200 us");
    end_run();
  end

  initial begin
    test_name = "workload";
    case_root = "tests/cases";
    seed = 1;
    period_ns = 0.714;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

    started = 1'b1;

    case (test_name)
      "workload":           test_workload();
      "backpressure":       test_backpressure();
      "core_reset":         test_core_reset();
      "cfg_reset":          test_cfg_reset();
      "read_in_core_reset": test_read_in_core_reset();
      "config_change":      test_config_change();
      "flagged":            test_flagged();
      "protocol":           test_protocol();
      "wrap2048":           test_wrap2048();
      "registers":          test_registers();
      "rotations":          test_rotations();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
