// Quad assembly and the credit-bounded queue behind the tensor output register.
module output_queue
  import rwe_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         issue,
  input  logic         issue_last,
  input  logic [1:0]   issue_flags,
  input  logic         issue_half,
  input  logic [31:0]  lane_pixel [LANES],
  output logic         quad_valid,
  input  logic         quad_ready,
  output logic [127:0] quad_data,
  output logic         quad_last,
  output logic [1:0]   quad_flags,
  output logic         credit_return,
  output logic         event_done
);

  localparam int STAGES = 8;                  // issue to the lanes' N2 register
  localparam int DEPTH = CREDITS - 1;         // entries behind the head
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // ISSUE PIPELINE
  logic [STAGES:1] issued;
  logic [STAGES:1] last;
  logic [1:0]      flags [STAGES:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= '0;
    end else begin
      issued <= {issued[STAGES-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    last <= {last[STAGES-1:1], issue_last};
    flags[1] <= issue_flags;
    for (int stage = 2; stage <= STAGES; stage++) begin
      flags[stage] <= flags[stage-1];
    end
  end

  // QUAD ASSEMBLY
  logic         assembled_valid;
  logic [127:0] assembled_quad;

  if (LANES == 4) begin : g_whole
    assign assembled_valid = issued[STAGES];
    assign assembled_quad = {lane_pixel[3], lane_pixel[2], lane_pixel[1], lane_pixel[0]};

    no_half: assert property (@(posedge clk) disable iff (reset) issue |-> !issue_half);
  end else begin : g_halves
    logic [STAGES:1] half;
    logic [63:0]     first_half;              // pixels 0 and 1

    always_ff @(posedge clk) begin
      half <= {half[STAGES-1:1], issue_half};
    end

    always_ff @(posedge clk) begin
      if (issued[STAGES] & ~half[STAGES]) begin
        first_half <= {lane_pixel[1], lane_pixel[0]};
      end
    end

    assign assembled_valid = issued[STAGES] & half[STAGES];
    assign assembled_quad = {lane_pixel[1], lane_pixel[0], first_half};
  end

  // QUEUE
  // Every arriving quad is written at the write pointer, whether or not it
  // also goes straight to the head, so that quad_ready reaches only the head,
  // the pointers and the count.
  localparam int ENTRY_BITS = 128 + 1 + 2;

  logic [ENTRY_BITS-1:0]   arriving;
  logic [ENTRY_BITS-1:0]   entry [DEPTH];
  logic [ENTRY_BITS-1:0]   oldest;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    transfer;
  logic                    head_open;
  logic                    buffered;
  logic                    bypass;
  logic                    pop;
  logic                    push;

  assign arriving = {last[STAGES], flags[STAGES], assembled_quad};
  assign transfer = quad_valid & quad_ready;
  assign head_open = ~quad_valid | quad_ready;
  assign buffered = count != '0;
  assign bypass = head_open & ~buffered;
  assign pop = head_open & buffered;
  assign push = assembled_valid & ~bypass;

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (assembled_valid && write_pointer == POINTER_BITS'(index)) begin
        entry[index] <= arriving;
      end
    end
  end

  // The select is an AND-OR over the entries, so a pointer past the last
  // entry reads zero rather than an undefined word.
  always_comb begin
    oldest = '0;
    for (int index = 0; index < DEPTH; index++) begin
      oldest |= {ENTRY_BITS{read_pointer == POINTER_BITS'(index)}} & entry[index];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // HEAD
  logic                  head_load;
  logic [ENTRY_BITS-1:0] next_head;

  assign head_load = head_open & (buffered | assembled_valid);
  assign next_head = buffered ? oldest : arriving;

  always_ff @(posedge clk) begin
    if (reset) begin
      quad_valid <= 1'b0;
    end else if (head_open) begin
      quad_valid <= buffered | assembled_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      quad_last <= 1'b0;
      quad_flags <= '0;
    end else if (head_load) begin
      quad_last <= next_head[ENTRY_BITS-1];
      quad_flags <= next_head[ENTRY_BITS-2:ENTRY_BITS-3];
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      quad_data <= next_head[127:0];
    end
  end

  // CREDITS AND EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
      event_done <= 1'b0;
    end else begin
      credit_return <= transfer;
      event_done <= transfer & quad_last;
    end
  end

  // The walker's credits bound the quads in flight, so the queue never fills.
  queue_space: assert property (@(posedge clk) disable iff (reset) assembled_valid |-> count < COUNT_BITS'(DEPTH));

endmodule
