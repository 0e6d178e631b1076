// Unit testbench of the register port and the configuration registers.
module config_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import rwe_pkg::*;

  // ADDRESS MAP
  localparam logic [7:0] ADDRESS_MEAN = 8'h20;
  localparam logic [7:0] ADDRESS_SCALE = 8'h24;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h30;
  localparam logic [7:0] ADDRESS_STATUS = 8'h31;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h32;
  localparam logic [7:0] ADDRESS_CROP_COUNT = 8'h33;
  localparam logic [7:0] ADDRESS_FIT_COUNT = 8'h34;
  localparam logic [7:0] ADDRESS_ID = 8'h3F;
  localparam logic [31:0] ID = 32'h52574501;
  localparam int TIMEOUT_CYCLES = 100;

  // CLOCKS
  int core_ps;
  int cfg_ps;
  int cfg_phase_ps;
  int host_delay_ps;
  int seed;
  logic clk_core;
  logic clk_cfg;

  // DEVICE UNDER TEST
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        core_reset;
  logic        cfg_reset;
  logic        cfg_req;
  logic        cfg_ack;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic        xfer_req;
  logic        xfer_write;
  logic [7:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic [4:0]  template_select;
  logic [31:0] template_point;
  logic        template_bind;
  constants_t  constants;
  logic        event_fit;
  logic        event_scale;
  logic        event_degenerate;
  logic        event_protocol;
  logic        event_done;
  logic        irq;

  reset_sync u_core_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .reset (core_reset)
  );

  reset_sync u_cfg_reset (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .reset (cfg_reset)
  );

  cfg_port u_cfg_port (
    .clk        (clk_cfg),
    .reset      (cfg_reset),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .xfer_req   (xfer_req),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata)
  );

  config_registers u_config (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (1'b0),
    .xfer_req         (xfer_req),
    .xfer_write       (xfer_write),
    .xfer_addr        (xfer_addr),
    .xfer_wdata       (xfer_wdata),
    .xfer_ack         (xfer_ack),
    .xfer_rdata       (xfer_rdata),
    .template_select  (template_select),
    .template_point   (template_point),
    .template_bind    (template_bind),
    .constants        (constants),
    .event_fit        (event_fit),
    .event_scale      (event_scale),
    .event_degenerate (event_degenerate),
    .event_protocol   (event_protocol),
    .event_done       (event_done),
    .irq              (irq)
  );

  // RESULTS
  int errors;
  int tests_passed;
  int tests_failed;
  int errors_at_test_start;
  string test_name;

  function automatic void fail(input string message);
    $display("FAIL [%s] at %0t ps: %s", test_name, $time, message);
    errors++;
  endfunction

  task automatic begin_test(input string name);
    test_name = name;
    errors_at_test_start = errors;
  endtask

  task automatic end_test();
    if (errors == errors_at_test_start) begin
      tests_passed++;
      $display("pass %s", test_name);
    end
    else begin
      tests_failed++;
    end
  endtask

  // REGISTER MODEL
  logic [31:0]           model_pending [32];
  logic [PIXEL_BITS-1:0] model_mean [CHANNELS];
  logic [15:0]           model_scale [CHANNELS];
  logic [31:0]           model_active [32];
  constants_t            model_active_constants;
  logic                  model_commit;
  logic [3:0]            model_status;
  logic [3:0]            model_irq_enable;
  logic [15:0]           model_crop_count;
  logic [15:0]           model_fit_count;

  function automatic constants_t model_pending_constants();
    constants_t value;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      value.mean[PIXEL_BITS*channel +: PIXEL_BITS] = model_mean[channel];
      value.scale[16*channel +: 16] = model_scale[channel];
    end
    return value;
  endfunction

  function automatic void model_control_reset();
    model_commit = 1'b0;
    model_status = 4'h0;
    model_irq_enable = 4'h0;
    model_crop_count = 16'h0000;
    model_fit_count = 16'h0000;
  endfunction

  function automatic void model_write(input logic [7:0] address, input logic [31:0] data);
    if (address < ADDRESS_MEAN) begin
      model_pending[address[4:0]] = data;
    end
    else if (address < ADDRESS_SCALE) begin
      model_mean[address[1:0]] = data[PIXEL_BITS-1:0];
    end
    else if (address < ADDRESS_SCALE + 8'd4) begin
      model_scale[address[1:0]] = data[15:0];
    end
    else if (address == ADDRESS_CONTROL) begin
      model_commit = model_commit | data[0];
    end
    else if (address == ADDRESS_STATUS) begin
      model_status = model_status & ~data[3:0];
    end
    else if (address == ADDRESS_IRQ_ENABLE) begin
      model_irq_enable = data[3:0];
    end
  endfunction

  function automatic logic [31:0] model_read(input logic [7:0] address);
    logic [31:0] value;
    value = 32'h0000_0000;
    if (address < ADDRESS_MEAN) begin
      value = model_pending[address[4:0]];
    end
    else if (address < ADDRESS_SCALE) begin
      value[PIXEL_BITS-1:0] = model_mean[address[1:0]];
    end
    else if (address < ADDRESS_SCALE + 8'd4) begin
      value[15:0] = model_scale[address[1:0]];
    end
    else if (address == ADDRESS_CONTROL) begin
      value[0] = model_commit;
    end
    else if (address == ADDRESS_STATUS) begin
      value[3:0] = model_status;
    end
    else if (address == ADDRESS_IRQ_ENABLE) begin
      value[3:0] = model_irq_enable;
    end
    else if (address == ADDRESS_CROP_COUNT) begin
      value[15:0] = model_crop_count;
    end
    else if (address == ADDRESS_FIT_COUNT) begin
      value[15:0] = model_fit_count;
    end
    else if (address == ADDRESS_ID) begin
      value = ID;
    end
    return value;
  endfunction

  // HOST
  // The host drives host_delay_ps after a clk_cfg edge and reacts to cfg_ack in
  // the cycle in which it sees it, which is the fastest legal host.
  int  request_to_ack_min;
  int  request_to_ack_max;
  int  release_to_ack_low_min;
  int  release_to_ack_low_max;
  bit  measure;

  task automatic host_cycle();
    @(posedge clk_cfg);
    #(host_delay_ps);
  endtask

  task automatic host_access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int cycles;
    cycles = 0;
    while (cfg_ack !== 1'b0 && cycles < TIMEOUT_CYCLES) begin
      host_cycle();
      cycles++;
    end
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cycles = 0;
    do begin
      host_cycle();
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < TIMEOUT_CYCLES);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for address %h", address));
    end
    else if (measure) begin
      request_to_ack_min = (cycles < request_to_ack_min) ? cycles : request_to_ack_min;
      request_to_ack_max = (cycles > request_to_ack_max) ? cycles : request_to_ack_max;
    end
    read_data = cfg_rdata;

    // Scramble the pins once the request is down, since they are don't-care then.
    cfg_req = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 8'($urandom);
    cfg_wdata = $urandom;
    cycles = 0;
    do begin
      host_cycle();
      cycles++;
    end while (cfg_ack !== 1'b0 && cycles < TIMEOUT_CYCLES);
    if (cfg_ack !== 1'b0) begin
      fail($sformatf("cfg_ack stuck high after address %h", address));
    end
    else if (measure) begin
      release_to_ack_low_min = (cycles < release_to_ack_low_min) ? cycles : release_to_ack_low_min;
      release_to_ack_low_max = (cycles > release_to_ack_low_max) ? cycles : release_to_ack_low_max;
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    host_access(1'b1, address, data, ignored);
    model_write(address, data);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    host_access(1'b0, address, 32'h0, data);
  endtask

  task automatic check_register(input logic [7:0] address);
    logic [31:0] data;
    read_register(address, data);
    if (data !== model_read(address)) begin
      fail($sformatf("address %h read %h, expected %h", address, data, model_read(address)));
    end
  endtask

  task automatic check_register_map();
    for (int address = 0; address < 'h40; address++) begin
      check_register(8'(address));
    end
  endtask

  // CORE SIDE
  // Solver and event inputs change on the falling edge of clk_core.
  task automatic core_cycle();
    @(negedge clk_core);
  endtask

  task automatic pulse_events(input logic done, input logic fit, input logic scale, input logic degenerate, input logic protocol);
    core_cycle();
    event_done = done;
    event_fit = fit;
    event_scale = scale;
    event_degenerate = degenerate;
    event_protocol = protocol;
    core_cycle();
    event_done = 1'b0;
    event_fit = 1'b0;
    event_scale = 1'b0;
    event_degenerate = 1'b0;
    event_protocol = 1'b0;
    model_status = model_status | {protocol, fit & degenerate, fit & scale, done};
    model_crop_count = model_crop_count + 16'(done);
    model_fit_count = model_fit_count + 16'(fit);
  endtask

  task automatic pulse_bind();
    core_cycle();
    template_bind = 1'b1;
    core_cycle();
    template_bind = 1'b0;
    if (model_commit) begin
      model_active = model_pending;
      model_active_constants = model_pending_constants();
      model_commit = 1'b0;
    end
  endtask

  task automatic check_active_set();
    for (int point = 0; point < 32; point++) begin
      core_cycle();
      template_select = 5'(point);
      #1ps;
      if (template_point !== model_active[point]) begin
        fail($sformatf("active point %0d is %h, expected %h", point, template_point, model_active[point]));
      end
    end
    if (constants !== model_active_constants) begin
      fail($sformatf("active constants %h, expected %h", constants, model_active_constants));
    end
  endtask

  task automatic check_irq();
    core_cycle();
    if (irq !== |(model_status & model_irq_enable)) begin
      fail($sformatf("irq %b with status %h and enable %h", irq, model_status, model_irq_enable));
    end
  endtask

  task automatic write_random_sets();
    for (int address = 0; address < 'h28; address++) begin
      write_register(8'(address), $urandom);
    end
  endtask

  // RESETS
  task automatic wait_core_reset_done();
    wait (rst_core_n === 1'b1);
    repeat (6) @(posedge clk_core);
    if (core_reset !== 1'b0) begin
      fail("core reset still asserted six edges after rst_core_n rose");
    end
  endtask

  task automatic wait_cfg_reset_done();
    wait (rst_cfg_n === 1'b1);
    repeat (6) @(posedge clk_cfg);
    #(host_delay_ps);
    if (cfg_reset !== 1'b0) begin
      fail("port reset still asserted six edges after rst_cfg_n rose");
    end
  endtask

  task automatic pulse_core_reset(input int width_ps);
    rst_core_n = 1'b0;
    #(width_ps);
    rst_core_n = 1'b1;
  endtask

  // CROSSING MONITORS
  // Crossing data may change only while the other side cannot be sampling it.
  // For the read data that means the port's acknowledge is not yet through
  // its second stage, which leaves a full clk_cfg cycle before the capture.
  logic        previous_xfer_req;
  logic        previous_xfer_ack_cfg;
  logic        previous_request_stage1;
  logic        previous_request_stage2;
  logic        previous_xfer_write;
  logic [7:0]  previous_xfer_addr;
  logic [31:0] previous_xfer_wdata;
  logic        previous_cfg_reset;
  int          requests;
  int          accesses;
  bit          request_served;
  bit          monitors_on;
  logic        cut_read;

  initial begin
    forever begin
      @(posedge clk_cfg);
      #10ps;
      if (monitors_on && {xfer_write, xfer_addr, xfer_wdata} !== {previous_xfer_write, previous_xfer_addr, previous_xfer_wdata}) begin
        if (previous_xfer_req !== 1'b0 || previous_xfer_ack_cfg !== 1'b0 || previous_request_stage1 !== 1'b0 || previous_request_stage2 !== 1'b0) begin
          fail("xfer_write, xfer_addr or xfer_wdata changed while the core could sample them");
        end
      end
      if (xfer_req === 1'b1 && previous_xfer_req === 1'b0) begin
        requests++;
        request_served = 1'b0;
      end
      if (monitors_on && previous_cfg_reset === 1'b1 && (cfg_ack !== 1'b0 || xfer_req !== 1'b0)) begin
        fail("cfg_ack or xfer_req high after an edge in port reset");
      end
      if (previous_cfg_reset === 1'b1 && previous_xfer_req === 1'b1 && xfer_ack === 1'b1) begin
        cut_read = 1'b1;
      end
      previous_xfer_req = xfer_req;
      previous_xfer_ack_cfg = xfer_ack;
      previous_request_stage1 = u_config.u_req_sync.stage1;
      previous_request_stage2 = u_config.u_req_sync.stage2;
      previous_xfer_write = xfer_write;
      previous_xfer_addr = xfer_addr;
      previous_xfer_wdata = xfer_wdata;
      previous_cfg_reset = cfg_reset;
    end
  end

  logic        previous_xfer_ack;
  logic [31:0] previous_xfer_rdata;
  logic        previous_core_reset;
  logic [31:0] rdata_at_ack;
  int          core_edges;
  int          request_edge;
  int          release_edge;
  int          req_to_ack_min;
  int          req_to_ack_max;
  int          req_low_to_ack_low_min;
  int          req_low_to_ack_low_max;

  always @(posedge xfer_req) begin
    request_edge = core_edges;
  end

  always @(negedge xfer_req) begin
    release_edge = core_edges;
  end

  initial begin
    forever begin
      @(negedge clk_core);
      if (u_config.access === 1'b1) begin
        accesses++;
        if (request_served) begin
          fail("second access for one request");
        end
        if (accesses > requests) begin
          fail("access without a request");
        end
        request_served = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk_core);
      core_edges++;
      #10ps;
      if (monitors_on && xfer_rdata !== previous_xfer_rdata) begin
        if (previous_xfer_ack !== 1'b0 || u_cfg_port.u_ack_sync.stage2 !== 1'b0) begin
          fail("xfer_rdata changed while the port could sample it");
        end
      end
      if (xfer_ack === 1'b1 && previous_xfer_ack === 1'b0) begin
        rdata_at_ack = xfer_rdata;
        if (previous_core_reset !== 1'b0) begin
          fail("xfer_ack rose at an edge in core reset");
        end
        if (measure) begin
          req_to_ack_min = (core_edges - request_edge < req_to_ack_min) ? core_edges - request_edge : req_to_ack_min;
          req_to_ack_max = (core_edges - request_edge > req_to_ack_max) ? core_edges - request_edge : req_to_ack_max;
        end
      end
      if (xfer_ack === 1'b0 && previous_xfer_ack === 1'b1 && measure) begin
        req_low_to_ack_low_min = (core_edges - release_edge < req_low_to_ack_low_min) ? core_edges - release_edge : req_low_to_ack_low_min;
        req_low_to_ack_low_max = (core_edges - release_edge > req_low_to_ack_low_max) ? core_edges - release_edge : req_low_to_ack_low_max;
      end
      if (monitors_on && core_reset === 1'b0 && irq !== |(u_config.status & u_config.irq_enable)) begin
        fail("irq differs from STATUS and IRQ_ENABLE");
      end
      previous_xfer_ack = xfer_ack;
      previous_xfer_rdata = xfer_rdata;
      previous_core_reset = core_reset;
    end
  end

  // WATCHDOG
  initial begin
    #20ms;
    $error("config_tb: watchdog expired in %s", test_name);
    $finish;
  end

  // TESTS
  logic [31:0] data;
  logic [31:0] old_value;
  logic [31:0] new_value;

  initial begin
    core_ps = 714;
    cfg_ps = 5000;
    cfg_phase_ps = 1300;
    seed = 1;
    void'($value$plusargs("core_ps=%d", core_ps));
    void'($value$plusargs("cfg_ps=%d", cfg_ps));
    void'($value$plusargs("cfg_phase_ps=%d", cfg_phase_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    host_delay_ps = cfg_ps / 4;
    $display("config_tb: clk_core %0d ps, clk_cfg %0d ps, seed %0d", core_ps, cfg_ps, seed);

    request_to_ack_min = 1000;
    request_to_ack_max = 0;
    release_to_ack_low_min = 1000;
    release_to_ack_low_max = 0;
    req_to_ack_min = 1000;
    req_to_ack_max = 0;
    req_low_to_ack_low_min = 1000;
    req_low_to_ack_low_max = 0;
    measure = 1'b0;

    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'h00;
    cfg_wdata = 32'h0;
    template_select = 5'd0;
    template_bind = 1'b0;
    event_fit = 1'b0;
    event_scale = 1'b0;
    event_degenerate = 1'b0;
    event_protocol = 1'b0;
    event_done = 1'b0;
    model_control_reset();

    fork
      begin
        clk_core = 1'b0;
        forever begin
          #(core_ps - core_ps / 2);
          clk_core = 1'b1;
          #(core_ps / 2);
          clk_core = 1'b0;
        end
      end
      begin
        clk_cfg = 1'b0;
        #(cfg_phase_ps);
        forever begin
          clk_cfg = 1'b1;
          #(cfg_ps / 2);
          clk_cfg = 1'b0;
          #(cfg_ps - cfg_ps / 2);
        end
      end
    join_none

    // RESET VALUES
    begin_test("reset values");
    #(10 * cfg_ps);
    rst_cfg_n = 1'b1;
    #(3 * core_ps + 100);
    rst_core_n = 1'b1;
    wait_core_reset_done();
    wait_cfg_reset_done();
    monitors_on = 1'b1;
    if (cfg_ack !== 1'b0 || irq !== 1'b0) begin
      fail("cfg_ack or irq not low after reset");
    end
    measure = 1'b1;
    for (int address = 'h28; address < 'h40; address++) begin
      check_register(8'(address));
    end
    end_test();

    // READ AND WRITE
    begin_test("read and write of every register");
    write_random_sets();
    check_register_map();
    write_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFF0);
    check_register(ADDRESS_IRQ_ENABLE);
    write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0005);
    check_register(ADDRESS_IRQ_ENABLE);
    write_register(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    check_register(ADDRESS_CONTROL);
    write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0000);
    end_test();

    begin_test("read-only and unmapped addresses");
    write_register(ADDRESS_CROP_COUNT, 32'hFFFF_FFFF);
    write_register(ADDRESS_FIT_COUNT, 32'hFFFF_FFFF);
    write_register(ADDRESS_ID, 32'h0000_0000);
    for (int address = 'h28; address < 'h30; address++) begin
      write_register(8'(address), $urandom);
    end
    for (int address = 'h35; address < 'h3F; address++) begin
      write_register(8'(address), $urandom);
    end
    for (int address = 'h40; address < 'h100; address = address + 7) begin
      write_register(8'(address), $urandom);
    end
    write_register(8'hFF, $urandom);
    check_register_map();
    for (int address = 'h40; address < 'h100; address++) begin
      check_register(8'(address));
    end
    end_test();

    // STATUS, COUNTERS AND INTERRUPT
    begin_test("status events, counters and irq");
    pulse_events(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    check_register(ADDRESS_STATUS);
    pulse_events(1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
    check_register(ADDRESS_STATUS);
    pulse_events(1'b0, 1'b0, 1'b1, 1'b1, 1'b0);
    check_register(ADDRESS_STATUS);
    pulse_events(1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
    pulse_events(1'b0, 1'b1, 1'b0, 1'b1, 1'b0);
    pulse_events(1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
    pulse_events(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_CROP_COUNT);
    check_register(ADDRESS_FIT_COUNT);
    check_irq();
    for (int enable = 0; enable < 16; enable++) begin
      write_register(ADDRESS_IRQ_ENABLE, 32'(enable));
      check_irq();
    end
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      write_register(ADDRESS_IRQ_ENABLE, 32'h1 << bit_index);
      check_irq();
      write_register(ADDRESS_STATUS, 32'h1 << bit_index);
      check_register(ADDRESS_STATUS);
      check_irq();
      if (irq !== 1'b0) begin
        fail("irq stays high after its status bit is cleared");
      end
    end
    write_register(ADDRESS_IRQ_ENABLE, 32'h7);
    pulse_events(1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
    check_irq();
    if (irq !== 1'b0) begin
      fail("irq high with its enable clear");
    end
    write_register(ADDRESS_IRQ_ENABLE, 32'h8);
    check_irq();
    if (irq !== 1'b1) begin
      fail("irq low with PROTOCOL and its enable set");
    end
    write_register(ADDRESS_STATUS, 32'hFFFF_FFF7);
    check_register(ADDRESS_STATUS);
    write_register(ADDRESS_STATUS, 32'h0000_0008);
    check_register(ADDRESS_STATUS);
    check_irq();
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    end_test();

    begin_test("counter wrap");
    core_cycle();
    event_done = 1'b1;
    event_fit = 1'b1;
    repeat (65539) core_cycle();
    event_done = 1'b0;
    event_fit = 1'b0;
    model_crop_count = model_crop_count + 16'd3;
    model_fit_count = model_fit_count + 16'd3;
    model_status = model_status | 4'b0001;
    check_register(ADDRESS_CROP_COUNT);
    check_register(ADDRESS_FIT_COUNT);
    write_register(ADDRESS_STATUS, 32'hF);
    end_test();

    // An event is raised in the very cycle in which the clear is performed.
    begin_test("event beats W1C clear in the same cycle");
    pulse_events(1'b1, 1'b1, 1'b1, 1'b1, 1'b1);
    check_register(ADDRESS_STATUS);
    fork
      write_register(ADDRESS_STATUS, 32'hF);
      begin
        do begin
          core_cycle();
        end while (u_config.write_access !== 1'b1);
        event_done = 1'b1;
        event_protocol = 1'b1;
        core_cycle();
        event_done = 1'b0;
        event_protocol = 1'b0;
      end
    join
    model_status = 4'b1001;
    model_crop_count = model_crop_count + 16'd1;
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_CROP_COUNT);
    write_register(ADDRESS_STATUS, 32'hF);
    check_register(ADDRESS_STATUS);
    end_test();

    // COMMIT
    begin_test("commit binds at template_bind");
    write_random_sets();
    write_register(ADDRESS_CONTROL, 32'h1);
    check_register(ADDRESS_CONTROL);
    pulse_bind();
    check_register(ADDRESS_CONTROL);
    check_active_set();
    write_random_sets();
    pulse_bind();
    check_active_set();
    write_register(ADDRESS_CONTROL, 32'h0);
    check_register(ADDRESS_CONTROL);
    pulse_bind();
    check_active_set();
    write_register(ADDRESS_CONTROL, 32'h1);
    write_register(ADDRESS_CONTROL, 32'h1);
    check_register(ADDRESS_CONTROL);
    pulse_bind();
    check_register(ADDRESS_CONTROL);
    check_active_set();
    pulse_bind();
    check_active_set();
    end_test();

    begin_test("commit written in the cycle of a bind");
    write_random_sets();
    fork
      write_register(ADDRESS_CONTROL, 32'h1);
      begin
        do begin
          core_cycle();
        end while (u_config.write_access !== 1'b1);
        template_bind = 1'b1;
        core_cycle();
        template_bind = 1'b0;
      end
    join
    check_active_set();
    check_register(ADDRESS_CONTROL);
    pulse_bind();
    check_active_set();

    write_random_sets();
    write_register(ADDRESS_CONTROL, 32'h1);
    fork
      write_register(ADDRESS_CONTROL, 32'h1);
      begin
        do begin
          core_cycle();
        end while (u_config.write_access !== 1'b1);
        template_bind = 1'b1;
        core_cycle();
        template_bind = 1'b0;
      end
    join
    model_active = model_pending;
    model_active_constants = model_pending_constants();
    model_commit = 1'b0;
    check_register(ADDRESS_CONTROL);
    check_active_set();
    end_test();

    begin_test("pending write in the cycle of a bind");
    write_register(ADDRESS_CONTROL, 32'h1);
    old_value = model_pending[5];
    new_value = ~old_value;
    fork
      write_register(8'd5, new_value);
      begin
        do begin
          core_cycle();
        end while (u_config.write_access !== 1'b1);
        template_bind = 1'b1;
        core_cycle();
        template_bind = 1'b0;
      end
    join
    model_active = model_pending;
    model_active[5] = old_value;
    model_active_constants = model_pending_constants();
    model_commit = 1'b0;
    check_active_set();
    check_register(8'd5);
    check_register(ADDRESS_CONTROL);
    end_test();

    // CORE RESET
    measure = 1'b0;
    begin_test("sets survive a core reset");
    write_random_sets();
    write_register(ADDRESS_CONTROL, 32'h1);
    pulse_bind();
    write_random_sets();
    write_register(ADDRESS_CONTROL, 32'h1);
    write_register(ADDRESS_IRQ_ENABLE, 32'hF);
    pulse_events(1'b1, 1'b1, 1'b1, 1'b1, 1'b1);
    check_irq();
    pulse_core_reset(7 * core_ps);
    wait_core_reset_done();
    model_control_reset();
    if (irq !== 1'b0) begin
      fail("irq high after core reset");
    end
    check_active_set();
    check_register_map();
    pulse_bind();
    check_active_set();
    end_test();

    // Either the read was acknowledged before the reset and returns 0xF, or it
    // waited for the reset to end and returns 0. Never anything else.
    begin_test("core reset with a read in flight");
    for (int step = 0; step < 48; step++) begin
      pulse_events(1'b1, 1'b1, 1'b1, 1'b1, 1'b1);
      fork
        read_register(ADDRESS_STATUS, data);
        begin
          #(step * cfg_ps / 4 + core_ps / 3);
          pulse_core_reset((step % 3 == 0) ? core_ps / 2 : (step % 3 == 1) ? 3 * core_ps : 4 * cfg_ps);
        end
      join
      wait_core_reset_done();
      model_control_reset();
      if (data !== rdata_at_ack) begin
        fail($sformatf("read returned %h, but xfer_rdata was %h when the core acknowledged", data, rdata_at_ack));
      end
      if (data !== 32'hF && data !== 32'h0) begin
        fail($sformatf("read across core reset returned %h", data));
      end
      check_register(ADDRESS_STATUS);
    end
    check_active_set();
    check_register_map();
    end_test();

    begin_test("core reset with a write in flight");
    for (int step = 0; step < 24; step++) begin
      new_value = $urandom;
      fork
        write_register(8'(step), new_value);
        begin
          #(step * cfg_ps / 3 + core_ps / 3);
          pulse_core_reset((step % 2 == 0) ? 2 * core_ps : 3 * cfg_ps);
        end
      join
      wait_core_reset_done();
      check_register(8'(step));
    end
    end_test();

    begin_test("access held through core reset and done in the first cycle after");
    write_register(ADDRESS_IRQ_ENABLE, 32'h3);
    pulse_events(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_core);
    fork
      write_register(ADDRESS_IRQ_ENABLE, 32'h6);
      begin
        while (u_config.request !== 1'b1) begin
          @(negedge clk_core);
        end
        repeat (4) @(negedge clk_core);
        if (core_reset !== 1'b1 || xfer_ack !== 1'b0) begin
          fail("request not held at the core during reset");
        end
        @(negedge clk_core);
        rst_core_n = 1'b1;
        while (core_reset !== 1'b0) begin
          @(negedge clk_core);
        end
        if (u_config.access !== 1'b1) begin
          fail("held access not performed in the first cycle after core reset");
        end
      end
    join
    model_control_reset();
    model_irq_enable = 4'h6;
    check_register(ADDRESS_IRQ_ENABLE);
    check_register(ADDRESS_STATUS);
    pulse_events(1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
    check_irq();
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    write_register(ADDRESS_STATUS, 32'hF);
    end_test();

    // PORT RESET
    // The host is reset with the port, so it drops cfg_req with rst_cfg_n.
    begin_test("port reset in the middle of an access");
    for (int step = 0; step < 40; step++) begin
      old_value = model_pending[step % 32];
      new_value = $urandom;
      host_cycle();
      cfg_write = 1'b1;
      cfg_addr = 8'(step % 32);
      cfg_wdata = new_value;
      cfg_req = 1'b1;
      #(step * cfg_ps / 4);
      rst_cfg_n = 1'b0;
      cfg_req = 1'b0;
      #((step % 2 == 0) ? cfg_ps / 3 : 5 * cfg_ps);
      rst_cfg_n = 1'b1;
      wait_cfg_reset_done();
      if (cfg_ack !== 1'b0) begin
        fail("cfg_ack high after port reset");
      end
      read_register(8'(step % 32), data);
      if (data !== old_value && data !== new_value) begin
        fail($sformatf("abandoned write left %h, expected %h or %h", data, old_value, new_value));
      end
      model_pending[step % 32] = data;
    end
    check_register_map();
    end_test();

    begin_test("access in the first cycle after port reset");
    rst_cfg_n = 1'b0;
    while (cfg_reset !== 1'b1) begin
      host_cycle();
    end
    cfg_write = 1'b1;
    cfg_addr = 8'd7;
    cfg_wdata = 32'hA5A5_5A5A;
    cfg_req = 1'b1;
    repeat (3) host_cycle();
    if (xfer_req !== 1'b0 || cfg_ack !== 1'b0 || u_cfg_port.request !== 1'b0) begin
      fail("request seen during port reset");
    end
    rst_cfg_n = 1'b1;
    while (cfg_reset !== 1'b0) begin
      host_cycle();
    end
    host_cycle();
    if (u_cfg_port.request !== 1'b1) begin
      fail("request held through port reset not registered in the first cycle after");
    end
    while (cfg_ack !== 1'b1) begin
      host_cycle();
    end
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0) begin
      host_cycle();
    end
    model_pending[7] = 32'hA5A5_5A5A;
    check_register(8'd7);

    rst_cfg_n = 1'b0;
    repeat (4) host_cycle();
    rst_cfg_n = 1'b1;
    while (cfg_reset !== 1'b0) begin
      host_cycle();
    end
    write_register(8'd8, 32'h1234_5678);
    check_register(8'd8);
    end_test();

    // A port reset pulsed with the request reaches the port's flops four edges
    // later, after the core has acknowledged but before the port completes. The
    // host keeps cfg_req up, so the port must wait for the old acknowledge to
    // fall and read afresh, or it returns the stale word.
    begin_test("request held through a port reset that cut an acknowledged read");
    write_register(ADDRESS_STATUS, 32'hF);
    host_cycle();
    cfg_write = 1'b0;
    cfg_addr = ADDRESS_STATUS;
    cfg_req = 1'b1;
    cut_read = 1'b0;
    rst_cfg_n = 1'b0;
    fork
      begin
        #(cfg_ps / 2);
        rst_cfg_n = 1'b1;
      end
      begin
        for (int cycle = 0; cycle < 64 && xfer_ack !== 1'b1; cycle++) begin
          core_cycle();
        end
        if (xfer_ack === 1'b1) begin
          pulse_events(1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
        end
      end
    join
    for (int cycle = 0; cycle < TIMEOUT_CYCLES && cfg_ack !== 1'b1; cycle++) begin
      host_cycle();
    end
    if (cfg_ack !== 1'b1) begin
      fail("no cfg_ack for a request held through a port reset");
    end
    else if (!cut_read) begin
      $display("note: at this clock ratio the port reset did not cut an acknowledged read");
    end
    else if (cfg_rdata !== model_read(ADDRESS_STATUS)) begin
      fail($sformatf("read after the cut returned %h, expected %h", cfg_rdata, model_read(ADDRESS_STATUS)));
    end
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0) begin
      host_cycle();
    end
    write_register(ADDRESS_STATUS, 32'hF);
    end_test();

    // CLOSING
    if (accesses != requests) begin
      $display("note: %0d requests and %0d accesses, the difference being requests abandoned before the core saw them", requests, accesses);
    end
    $display("LATENCY cfg_req sampled to cfg_ack high: %0d to %0d clk_cfg edges", request_to_ack_min, request_to_ack_max);
    $display("LATENCY cfg_req low sampled to cfg_ack low: %0d to %0d clk_cfg edges", release_to_ack_low_min, release_to_ack_low_max);
    $display("LATENCY xfer_req high to xfer_ack high: %0d to %0d clk_core edges", req_to_ack_min, req_to_ack_max);
    $display("LATENCY xfer_req low to xfer_ack low: %0d to %0d clk_core edges", req_low_to_ack_low_min, req_low_to_ack_low_max);
    $display("config_tb: %0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0) begin
      $error("config_tb failed");
    end
    $finish;
  end

endmodule
