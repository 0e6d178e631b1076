module rwe_memory_model
  import rwe_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          restart,
  input  logic          enable,
  input  int            ready_percent,      // chance of fetch_ready in a cycle
  input  int            gap_percent,        // chance of a cycle without a block
  input  int            latency_max,        // cycles from a request to its first block
  input  int            seed,

  input  logic          fetch_valid,
  output logic          fetch_ready,
  input  logic [63:0]   fetch_data,

  output logic          pixel_valid,
  input  logic          pixel_ready,
  output logic [1023:0] pixel_data,

  output int            requests_taken,
  output int            blocks_taken,
  output int            outstanding,
  output int            errors
);

  localparam int QUEUE_DEPTH = 16;

  logic [63:0] expected [MAX_REQUESTS];
  int          request_count = 0;

  // REQUEST QUEUE
  logic [63:0] queue_word [QUEUE_DEPTH];
  longint      queue_time [QUEUE_DEPTH];
  int          queue_head;
  int          queue_used;
  int          block_row;
  int          block_column;

  longint      cycle;
  logic [31:0] random_state;
  logic        fetch_waiting;
  logic [63:0] fetch_held;

  task automatic load(string folder, int count);
    if (count > 0)
      $readmemh({folder, "/requests.hex"}, expected, 0, count - 1);
    request_count = count;
  endtask

  task automatic clear();
    request_count = 0;
  endtask

  task automatic add(logic [63:0] word);
    expected[request_count] = word;
    request_count++;
  endtask

  task automatic fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t memory: %s", $time, message);
  endtask

  function automatic string describe(logic [63:0] word);
    return $sformatf("%016h (origin %0d,%0d size %0dx%0d)", word, $signed(word[15:0]), $signed(word[31:16]),
                     word[35:32], word[39:36]);
  endfunction

  initial errors = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || restart) begin
      fetch_ready <= 1'b0;
      pixel_valid <= 1'b0;
      pixel_data <= '0;
      requests_taken <= 0;
      blocks_taken <= 0;
      outstanding <= 0;
      queue_head = 0;
      queue_used = 0;
      block_row = 0;
      block_column = 0;
      cycle = 0;
      fetch_waiting = 1'b0;
      random_state = seed_random(seed, 2);
    end else begin
      automatic logic [63:0] word;
      automatic int          slot;
      automatic int          taken = requests_taken;
      automatic logic        present;
      cycle++;

      // VALID HELD UNTIL TAKEN
      if (fetch_waiting && (!fetch_valid || fetch_data !== fetch_held))
        fail($sformatf("fetch request %s dropped or changed before it was taken", describe(fetch_held)));
      fetch_waiting = fetch_valid && !fetch_ready;
      fetch_held = fetch_data;

      // REQUEST
      if (fetch_valid && fetch_ready) begin
        if (taken >= request_count)
          fail($sformatf("unexpected request %0d %s", taken, describe(fetch_data)));
        else if (fetch_data !== expected[taken])
          fail($sformatf("request %0d mismatch: got %s, expected %s", taken, describe(fetch_data),
                         describe(expected[taken])));
        if (fetch_data[35:32] < 1 || fetch_data[35:32] > 8 || fetch_data[39:36] < 1 || fetch_data[39:36] > 8
            || fetch_data[63:40] != 0)
          fail($sformatf("request %0d out of range: %s", taken, describe(fetch_data)));
        if (queue_used == QUEUE_DEPTH) begin
          fail("request queue overflow");
        end else begin
          random_state = next_random(random_state);
          slot = (queue_head + queue_used) % QUEUE_DEPTH;
          queue_word[slot] = fetch_data;
          queue_time[slot] = cycle + (latency_max > 0 ? longint'(random_state % (latency_max + 1)) : 0);
          queue_used++;
        end
        taken++;
        requests_taken <= taken;
      end

      // BLOCK
      if (pixel_valid && pixel_ready) begin
        blocks_taken <= blocks_taken + 1;
        word = queue_word[queue_head];
        block_column++;
        if (block_column == int'(word[35:32])) begin
          block_column = 0;
          block_row++;
          if (block_row == int'(word[39:36])) begin
            block_row = 0;
            queue_head = (queue_head + 1) % QUEUE_DEPTH;
            queue_used--;
          end
        end
      end
      if (!pixel_valid || pixel_ready) begin
        random_state = next_random(random_state);
        present = enable && queue_used > 0 && queue_time[queue_head] <= cycle && random_state % 100 >= gap_percent;
        if (present) begin
          word = queue_word[queue_head];
          pixel_valid <= 1'b1;
          pixel_data <= pixel_block($signed(word[15:0]) + block_column, $signed(word[31:16]) + block_row);
        end else begin
          pixel_valid <= 1'b0;
          pixel_data <= ~pixel_data;
        end
      end
      outstanding <= queue_used;

      // READY
      random_state = next_random(random_state);
      fetch_ready <= enable && queue_used < QUEUE_DEPTH - 1 && random_state % 100 < ready_percent;
    end
  end

endmodule
