// Registered control outputs behind the engine's ports, for the reset check's tests.
module ostrich_rwe (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_cfg,
  input  logic          rst_cfg_n,
  input  logic          landmark_valid,
  output logic          landmark_ready,
  input  logic [31:0]   landmark_data,
  input  logic          landmark_last,
  input  logic [1:0]    landmark_class,
  output logic          fetch_valid,
  input  logic          fetch_ready,
  output logic [63:0]   fetch_data,
  input  logic          pixel_valid,
  output logic          pixel_ready,
  input  logic [1023:0] pixel_data,
  output logic          quad_valid,
  input  logic          quad_ready,
  output logic [127:0]  quad_data,
  output logic          quad_last,
  output logic [1:0]    quad_flags,
  input  logic          cfg_req,
  output logic          cfg_ack,
  input  logic          cfg_write,
  input  logic [7:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic [31:0]   cfg_rdata,
  output logic          irq,
  input  logic          scan_en,
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out
);

  // CORE DOMAIN
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      landmark_ready <= 1'b0;
      fetch_valid <= 1'b0;
      pixel_ready <= 1'b0;
      quad_valid <= 1'b0;
      quad_last <= 1'b0;
      quad_flags <= 2'b00;
      irq <= 1'b0;
    end else begin
      landmark_ready <= 1'b1;
      fetch_valid <= landmark_valid & landmark_last;
      pixel_ready <= fetch_ready;
      quad_valid <= pixel_valid;
      quad_last <= pixel_valid & quad_ready;
      quad_flags <= landmark_class;
      irq <= irq | (quad_valid & quad_last);
    end
  end

  // REGISTER PORT
  // The acknowledge waits for the core, as the register port does.
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req & rst_core_n;
    end
  end

  always_ff @(posedge clk_cfg) begin
    cfg_rdata <= cfg_addr == 8'h3f ? 32'h52574501 : '0;
  end

  // DATA
  assign fetch_data = '0;
  assign quad_data = '0;
  assign scan_out = scan_in;

endmodule
