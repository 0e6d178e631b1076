// Pixel block input, slot fill and the sixteen window-buffer banks.
module window_buffer
  import rwe_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                pixel_valid,
  output logic                pixel_ready,
  input  logic [1023:0]       pixel_data,
  input  logic                fill_valid,
  input  logic [3:0]          fill_width,
  input  logic [3:0]          fill_height,
  output logic                fill_pop,
  output logic [1:0]          slot_full,
  input  logic [1:0]          slot_release,
  input  logic [BANKS-1:0]    read_enable,
  input  logic [6:0]          read_address [BANKS],
  output logic [TAP_BITS-1:0] read_data [BANKS]
);

  // FILL POSITION
  logic       fill_slot;
  logic [2:0] fill_row;
  logic [2:0] fill_column;
  logic       accept;
  logic       column_end;
  logic       row_end;
  logic       block_last;
  logic       slot_busy;

  assign accept = pixel_valid & pixel_ready;
  assign column_end = {1'b0, fill_column} + 4'd1 == fill_width;
  assign row_end = {1'b0, fill_row} + 4'd1 == fill_height;
  assign block_last = column_end & row_end;
  assign slot_busy = slot_full[fill_slot] & ~slot_release[fill_slot];

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_slot <= 1'b0;
      fill_row <= '0;
      fill_column <= '0;
    end else if (accept) begin
      fill_column <= column_end ? 3'd0 : fill_column + 3'd1;
      if (column_end) begin
        fill_row <= row_end ? 3'd0 : fill_row + 3'd1;
      end
      if (block_last) begin
        fill_slot <= ~fill_slot;
      end
    end
  end

  // PIXEL PORT
  // pixel_ready is a flop, so it is raised only when a block taken at the next
  // edge has its footprint position in a free slot. It drops after a footprint's
  // last block until the fill queue shows the next footprint.
  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_ready <= 1'b0;
      fill_pop <= 1'b0;
    end else begin
      pixel_ready <= fill_valid & ~fill_pop & ~(accept & block_last) & ~slot_busy;
      fill_pop <= accept & block_last;
    end
  end

  // INPUT REGISTER
  // Only the twelve low bits of each 16-bit field are kept.
  logic                input_valid;
  logic                input_last;
  logic [6:0]          input_address;
  logic [TAP_BITS-1:0] input_word [BANKS];

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_last <= 1'b0;
    end else begin
      input_valid <= accept;
      input_last <= accept & block_last;
    end
  end

  always_ff @(posedge clk) begin
    input_address <= {fill_slot, fill_row, fill_column};
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        input_word[bank][PIXEL_BITS*channel +: PIXEL_BITS] <= pixel_data[64*bank + 16*channel +: PIXEL_BITS];
      end
    end
  end

  // SLOT STATE
  // A slot is full from the edge that writes its last block until its release.
  logic write_last;
  logic write_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_last <= 1'b0;
    end else begin
      write_last <= input_last;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= input_address[6];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_full <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_full[slot] <= (slot_full[slot] & ~slot_release[slot]) | (write_last & (write_slot == 1'(slot)));
      end
    end
  end

  // BANKS
  // Each bank has its own write registers, placed in its pin channel.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                write_enable;
    logic [6:0]          write_address;
    logic [TAP_BITS-1:0] write_data;

    always_ff @(posedge clk) begin
      if (reset) begin
        write_enable <= 1'b0;
      end else begin
        write_enable <= input_valid;
      end
    end

    always_ff @(posedge clk) begin
      write_address <= input_address;
      write_data <= input_word[bank];
    end

    sram_2p_128x64 u_sram (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address[bank]),
      .read_data     (read_data[bank])
    );
  end

endmodule
