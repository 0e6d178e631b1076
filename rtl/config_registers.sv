// Register map on clk_core, with templates and constants in clock-gated flops.
module config_registers
  import rwe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // CROSSING FROM CLK_CFG
  input  logic        xfer_req,
  input  logic        xfer_write,
  input  logic [7:0]  xfer_addr,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_ack,
  output logic [31:0] xfer_rdata,

  // SOLVER
  input  logic [4:0]  template_select,
  output logic [31:0] template_point,
  input  logic        template_bind,
  output constants_t  constants,

  // EVENTS
  input  logic        event_fit,
  input  logic        event_scale,
  input  logic        event_degenerate,
  input  logic        event_protocol,
  input  logic        event_done,
  output logic        irq
);

  // ADDRESS MAP
  localparam int POINTS = 32;
  localparam logic [7:0] ADDRESS_MEAN = 8'h20;
  localparam logic [7:0] ADDRESS_SCALE = 8'h24;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h30;
  localparam logic [7:0] ADDRESS_STATUS = 8'h31;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h32;
  localparam logic [7:0] ADDRESS_CROP_COUNT = 8'h33;
  localparam logic [7:0] ADDRESS_FIT_COUNT = 8'h34;
  localparam logic [7:0] ADDRESS_ID = 8'h3F;
  localparam logic [31:0] ID = 32'h52574501;

  // HANDSHAKE
  logic request;
  logic access;
  logic write_access;
  logic read_access;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (xfer_req),
    .q   (request)
  );

  assign access = request & ~xfer_ack & ~reset;
  assign write_access = access & xfer_write;
  assign read_access = access & ~xfer_write;

  // The reset stops a new acknowledge but lets a raised one stay until the port
  // drops its request. Clearing it at once would repeat the access after the
  // reset and could reload xfer_rdata while the port samples it.
  always_ff @(posedge clk) begin
    xfer_ack <= request & (xfer_ack | ~reset);
  end

  // PENDING TEMPLATES
  logic [31:0] pending_template [POINTS];

  for (genvar point = 0; point < POINTS; point++) begin : g_pending_template
    logic        load;
    logic        gated_clk;
    logic [31:0] value;

    assign load = write_access & (xfer_addr == 8'(point));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= xfer_wdata;
    end

    assign pending_template[point] = value;
  end

  // PENDING CONSTANTS
  logic [PIXEL_BITS-1:0] pending_mean [CHANNELS];
  logic [15:0]           pending_scale [CHANNELS];
  constants_t            pending_constants;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_pending_channel
    logic                  mean_load;
    logic                  scale_load;
    logic                  mean_clk;
    logic                  scale_clk;
    logic [PIXEL_BITS-1:0] mean;
    logic [15:0]           scale;

    assign mean_load = write_access & (xfer_addr == ADDRESS_MEAN + 8'(channel));
    assign scale_load = write_access & (xfer_addr == ADDRESS_SCALE + 8'(channel));

    clock_gate u_mean_gate (
      .clk         (clk),
      .enable      (mean_load),
      .test_enable (scan_en),
      .gated_clk   (mean_clk)
    );

    clock_gate u_scale_gate (
      .clk         (clk),
      .enable      (scale_load),
      .test_enable (scan_en),
      .gated_clk   (scale_clk)
    );

    always_ff @(posedge mean_clk) begin
      mean <= xfer_wdata[PIXEL_BITS-1:0];
    end

    always_ff @(posedge scale_clk) begin
      scale <= xfer_wdata[15:0];
    end

    assign pending_mean[channel] = mean;
    assign pending_scale[channel] = scale;
    assign pending_constants.mean[PIXEL_BITS*channel +: PIXEL_BITS] = mean;
    assign pending_constants.scale[16*channel +: 16] = scale;
  end

  // COMMIT
  logic commit_pending;
  logic commit_write;
  logic load_active;

  assign commit_write = write_access & (xfer_addr == ADDRESS_CONTROL) & xfer_wdata[0];
  assign load_active = template_bind & commit_pending;

  // A commit written in the cycle of a bind is absorbed by that bind when one is
  // already pending, because the set it copies holds every earlier write.
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_pending <= 1'b0;
    end
    else if (commit_pending) begin
      commit_pending <= ~template_bind;
    end
    else begin
      commit_pending <= commit_write;
    end
  end

  // ACTIVE SET
  logic        active_clk;
  logic [31:0] active_template [POINTS];
  constants_t  active_constants;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load_active),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_template <= pending_template;
    active_constants <= pending_constants;
  end

  assign template_point = active_template[template_select];
  assign constants = active_constants;

  // STATUS AND INTERRUPT
  logic [3:0] status;
  logic [3:0] status_set;
  logic [3:0] status_clear;
  logic [3:0] status_next;
  logic [3:0] irq_enable;
  logic [3:0] irq_enable_next;

  assign status_set = {event_protocol, event_fit & event_degenerate, event_fit & event_scale, event_done};
  assign status_clear = (write_access && xfer_addr == ADDRESS_STATUS) ? xfer_wdata[3:0] : 4'h0;
  assign status_next = (status & ~status_clear) | status_set;
  assign irq_enable_next = (write_access && xfer_addr == ADDRESS_IRQ_ENABLE) ? xfer_wdata[3:0] : irq_enable;

  // irq is taken from the next state so that it matches the registers in every cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      status <= 4'h0;
      irq_enable <= 4'h0;
      irq <= 1'b0;
    end
    else begin
      status <= status_next;
      irq_enable <= irq_enable_next;
      irq <= |(status_next & irq_enable_next);
    end
  end

  // COUNTERS
  logic [15:0] crop_count;
  logic [15:0] fit_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      crop_count <= 16'h0000;
      fit_count <= 16'h0000;
    end
    else begin
      crop_count <= crop_count + 16'(event_done);
      fit_count <= fit_count + 16'(event_fit);
    end
  end

  // READ DATA
  logic        read_clk;
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'h0000_0000;
    if (xfer_addr < ADDRESS_MEAN) begin
      read_value = pending_template[xfer_addr[4:0]];
    end
    else if (xfer_addr < ADDRESS_SCALE) begin
      read_value[PIXEL_BITS-1:0] = pending_mean[xfer_addr[1:0]];
    end
    else if (xfer_addr < ADDRESS_SCALE + 8'd4) begin
      read_value[15:0] = pending_scale[xfer_addr[1:0]];
    end
    else begin
      case (xfer_addr)
        ADDRESS_CONTROL:    read_value[0] = commit_pending;
        ADDRESS_STATUS:     read_value[3:0] = status;
        ADDRESS_IRQ_ENABLE: read_value[3:0] = irq_enable;
        ADDRESS_CROP_COUNT: read_value[15:0] = crop_count;
        ADDRESS_FIT_COUNT:  read_value[15:0] = fit_count;
        ADDRESS_ID:         read_value = ID;
        default:            read_value = 32'h0000_0000;
      endcase
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    xfer_rdata <= read_value;
  end

endmodule
