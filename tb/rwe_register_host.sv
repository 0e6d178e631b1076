module rwe_register_host
  import rwe_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  output logic        cfg_req,
  input  logic        cfg_ack,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata,

  input  int          seed,
  input  int          linger_max,      // clk_cfg cycles the host may keep cfg_req high after cfg_ack
  output int          errors
);

  localparam int TIMEOUT = 2000;       // clk_cfg cycles for either half of an access
  localparam real HOLD_NS = 0.1;       // drive delay after the sampling edge

  logic [31:0] random_state;

  initial begin
    random_state = 32'h0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    errors = 0;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t register host: %s", $time, message);
  endtask

  // Call right after a clk_cfg edge. Inputs change a short hold time after the edge, because a nonblocking
  // assignment in a task is not delayed past the edge by every simulator.
  task automatic start(input logic write, input logic [7:0] address, input logic [31:0] data);
    automatic int waited = 0;
    while (cfg_ack && rst_n) begin
      @(posedge clk);
      if (++waited > TIMEOUT) begin
        fail("cfg_ack stuck high before an access");
        break;
      end
    end
    #HOLD_NS;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
  endtask

  // An access cut by rst_cfg_n ends with done = 0, because the host is reset with the port.
  task automatic finish(output logic [31:0] data, output logic done);
    automatic int waited = 0;
    done = 1'b0;
    data = 'x;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        #HOLD_NS cfg_req = 1'b0;
        return;
      end
      if (cfg_ack)
        break;
      if (++waited > TIMEOUT) begin
        fail($sformatf("no cfg_ack for address %02h", cfg_addr));
        #HOLD_NS cfg_req = 1'b0;
        return;
      end
    end
    data = cfg_rdata;
    done = 1'b1;
    random_state = next_random(random_state == 0 ? seed_random(seed, 4) : random_state);
    repeat (random_state % (linger_max + 1)) begin
      @(posedge clk);
      if (!rst_n)
        break;
    end
    #HOLD_NS cfg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk);
      if (!rst_n || !cfg_ack)
        break;
      if (++waited > TIMEOUT) begin
        fail("cfg_ack stays high after cfg_req fell");
        break;
      end
    end
  endtask

  task automatic cancel();
    #HOLD_NS cfg_req = 1'b0;
  endtask

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output logic done);
    @(posedge clk);
    start(write, address, write_data);
    finish(read_data, done);
  endtask

endmodule
