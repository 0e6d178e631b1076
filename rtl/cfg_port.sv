// Register port on clk_cfg: pin registers and the requesting side of the four-phase crossing.
module cfg_port (
  input  logic        clk,
  input  logic        reset,

  // PINS
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  // CROSSING TO CLK_CORE
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [7:0]  xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  // PIN REGISTERS
  logic        request;
  logic        write;
  logic [7:0]  address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end
    else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    write <= cfg_write;
    address <= cfg_addr;
    write_data <= cfg_wdata;
  end

  // HANDSHAKE
  logic acknowledge;
  logic start;
  logic finish;

  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (xfer_ack),
    .q   (acknowledge)
  );

  // A new access also waits for the core's acknowledge to be low, so that one
  // left over from an access abandoned by a port reset is never taken for it.
  assign start = request & ~cfg_ack & ~acknowledge & ~xfer_req;
  assign finish = xfer_req & acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      xfer_req <= 1'b0;
      cfg_ack <= 1'b0;
    end
    else begin
      xfer_req <= start | (xfer_req & ~acknowledge);
      cfg_ack <= finish | (cfg_ack & (request | acknowledge));
    end
  end

  // CROSSING DATA
  // These flops have no reset. They hold still from the request until the core
  // has acknowledged, whatever either domain's reset does meanwhile.
  always_ff @(posedge clk) begin
    if (start) begin
      xfer_write <= write;
      xfer_addr <= address;
      xfer_wdata <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      cfg_rdata <= xfer_rdata;
    end
  end

endmodule
