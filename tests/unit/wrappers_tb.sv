// Unit testbench of the reset synchronizer and the window-buffer bank.
module wrappers_tb;

  localparam time CLOCK_PERIOD = 714ps;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #(CLOCK_PERIOD / 2) clk = ~clk;
  end

  int errors = 0;

  // RESET SYNCHRONIZER
  logic rst_n = 1'b0;
  logic reset;

  reset_sync u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  // Count rising edges from a change of rst_n until reset follows it.
  task automatic check_reset_edges(input logic level, input int expected, input time offset);
    int edges;
    @(posedge clk);
    #(offset);
    rst_n = level;
    edges = 0;
    while (reset == level && edges < 10) begin
      @(posedge clk);
      edges++;
      #10ps;
    end
    if (edges != expected) begin
      $error("reset followed rst_n = %0b after %0d edges, expected %0d", level, edges, expected);
      errors++;
    end
  endtask

  // BANK
  logic        write_enable = 1'b0;
  logic [6:0]  write_address = '0;
  logic [47:0] write_data = '0;
  logic        read_enable = 1'b0;
  logic [6:0]  read_address = '0;
  logic [47:0] read_data;

  sram_2p_128x64 u_bank (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  function automatic logic [47:0] pattern(input int address);
    return {address[7:0], 8'hA5, address[7:0] ^ 8'h3C, 8'h5A, ~address[7:0], address[7:0] + 8'd17};
  endfunction

  // Inputs change 50 ps after the edge, as they would behind a flop.
  task automatic next_cycle();
    @(posedge clk);
    #50ps;
  endtask

  task automatic write_word(input int address);
    write_enable = 1'b1;
    write_address = address[6:0];
    write_data = pattern(address);
    next_cycle();
    write_enable = 1'b0;
  endtask

  task automatic read_word(input int address);
    read_enable = 1'b1;
    read_address = address[6:0];
    next_cycle();
    read_enable = 1'b0;
    if (read_data !== pattern(address)) begin
      $error("bank word %0d read %h, expected %h", address, read_data, pattern(address));
      errors++;
    end
  endtask

  initial begin
    // RESET TIMING
    repeat (3) @(posedge clk);
    #10ps;
    if (reset !== 1'b1) begin
      $error("reset is not asserted while rst_n is low");
      errors++;
    end
    check_reset_edges(1'b1, 4, 100ps);
    check_reset_edges(1'b0, 3, 100ps);
    check_reset_edges(1'b1, 4, 600ps);
    check_reset_edges(1'b0, 3, 600ps);
    check_reset_edges(1'b1, 4, 300ps);

    // WRITE THEN READ
    next_cycle();
    for (int address = 0; address < 128; address++) begin
      write_word(address);
    end
    for (int address = 127; address >= 0; address--) begin
      read_word(address);
    end

    // READ HOLD
    read_word(5);
    write_enable = 1'b1;
    write_address = 7'd5;
    write_data = '1;
    repeat (4) next_cycle();
    write_enable = 1'b0;
    if (read_data !== pattern(5)) begin
      $error("read data changed without a read: %h", read_data);
      errors++;
    end

    // WRITE AND READ OF DIFFERENT WORDS IN ONE CYCLE
    write_enable = 1'b1;
    write_address = 7'd9;
    write_data = pattern(9);
    read_enable = 1'b1;
    read_address = 7'd10;
    next_cycle();
    write_enable = 1'b0;
    read_enable = 1'b0;
    if (read_data !== pattern(10)) begin
      $error("read beside a write gave %h", read_data);
      errors++;
    end
    read_word(9);

    // DELIBERATE COLLISION
    // Run with +collide to see the wrapper's assertion fire.
    if ($test$plusargs("collide")) begin
      write_enable = 1'b1;
      write_address = 7'd20;
      read_enable = 1'b1;
      read_address = 7'd20;
      next_cycle();
      write_enable = 1'b0;
      read_enable = 1'b0;
      next_cycle();
    end

    if (errors == 0) begin
      $display("wrappers_tb: 1 passed, 0 failed");
    end
    else begin
      $display("wrappers_tb: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
