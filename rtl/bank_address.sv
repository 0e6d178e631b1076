// Read address of one window-buffer bank for the quad at the walker register.
module bank_address #(
  parameter int BANK_X = 0,                   // x mod 4 of the bank's pixels
  parameter int BANK_Y = 0                    // y mod 4 of the bank's pixels
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       issue,
  input  logic [4:0] window_x,
  input  logic [4:0] window_y,
  input  logic       slot,
  input  logic [2:0] origin_x,
  input  logic [2:0] origin_y,
  output logic       read_enable,
  output logic [6:0] read_address
);

  // WINDOW PIXEL BLOCK
  // The bank's window pixel falls in the window origin's block, or in the next
  // one when the origin lies right of (below) the bank inside its block. The
  // masks list the origin phases that carry.
  localparam logic [3:0] CARRY_X = 4'(4'b1110 << BANK_X);
  localparam logic [3:0] CARRY_Y = 4'(4'b1110 << BANK_Y);

  logic [2:0] column;
  logic [2:0] row;

  assign column = window_x[4:2] + {2'b00, CARRY_X[window_x[1:0]]} - origin_x;
  assign row = window_y[4:2] + {2'b00, CARRY_Y[window_y[1:0]]} - origin_y;

  // A REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {slot, row, column};
  end

endmodule
