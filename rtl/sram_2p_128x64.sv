// One window-buffer bank: 128 words of 48 bits on a two-port register file macro.
module sram_2p_128x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [47:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [47:0] read_data
);

  // MACRO
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  ({16'h0000, write_data}),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_word)
  );

  assign read_data = read_word[47:0];

  // COLLISION CHECK
  // The macro gives no defined result for a read and a write of one word at one
  // edge. The fill never writes a slot that is being read, so a hit is a design fault.
  always_ff @(posedge clk) begin
    if (read_enable && write_enable) begin
      read_write_collision : assert (read_address != write_address);
    end
  end

endmodule
