// Read data registers and the steering of bank words to the lanes' taps.
module tap_crossbar
  import rwe_pkg::*;
(
  input  logic                clk,
  input  logic [TAP_BITS-1:0] read_data [BANKS],
  input  logic [9:0]          tap_x [LANES],
  input  logic [9:0]          tap_y [LANES],
  output logic [TAP_BITS-1:0] taps [LANES][4]
);

  // TAP PHASES
  logic [1:0] column_a [LANES];               // x0 mod 4
  logic [1:0] row_a [LANES];                  // y0 mod 4
  logic [1:0] column_m [LANES];
  logic [1:0] row_m [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      column_a[lane] <= tap_x[lane][9:8];
      row_a[lane] <= tap_y[lane][9:8];
      column_m[lane] <= column_a[lane];
      row_m[lane] <= row_a[lane];
    end
  end

  // R REGISTERS
  // The phases are decoded to one-hot here, so the steering below is only AND-OR.
  logic [3:0]          column_select [LANES];
  logic [3:0]          row_select [LANES];
  logic [TAP_BITS-1:0] read_word [BANKS];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      column_select[lane] <= 4'b0001 << column_m[lane];
      row_select[lane] <= 4'b0001 << row_m[lane];
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      read_word[bank] <= read_data[bank];
    end
  end

  // COLUMN SELECTION
  // Bank column i serves tap offset dx when (x0 + dx) mod 4 = i.
  logic [TAP_BITS-1:0] row_word [LANES][2][4];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int dx = 0; dx < 2; dx++) begin
        for (int row = 0; row < 4; row++) begin
          row_word[lane][dx][row] = '0;
          for (int column = 0; column < 4; column++) begin
            row_word[lane][dx][row] |= {TAP_BITS{column_select[lane][(column + 4 - dx) % 4]}} & read_word[column + 4 * row];
          end
        end
      end
    end
  end

  // ROW SELECTION
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tap = 0; tap < 4; tap++) begin
        taps[lane][tap] = '0;
        for (int row = 0; row < 4; row++) begin
          taps[lane][tap] |= {TAP_BITS{row_select[lane][(row + 4 - tap / 2) % 4]}} & row_word[lane][tap % 2][row];
        end
      end
    end
  end

endmodule
