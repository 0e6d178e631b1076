package rwe_tb_pkg;

  // SIZES
  localparam int QUADS_PER_ROI = 3136;
  localparam int TILES_PER_ROI = 49;
  localparam int MAX_BEATS = 256;
  localparam int MAX_QUADS = 8 * QUADS_PER_ROI;
  localparam int MAX_REQUESTS = 8 * TILES_PER_ROI;
  localparam int MAX_WRITES = 256;

  // REGISTER MAP
  localparam logic [7:0] ADDR_TEMPLATE = 8'h00;
  localparam logic [7:0] ADDR_MEAN = 8'h20;
  localparam logic [7:0] ADDR_SCALE = 8'h24;
  localparam logic [7:0] ADDR_CONTROL = 8'h30;
  localparam logic [7:0] ADDR_STATUS = 8'h31;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h32;
  localparam logic [7:0] ADDR_CROP_COUNT = 8'h33;
  localparam logic [7:0] ADDR_FIT_COUNT = 8'h34;
  localparam logic [7:0] ADDR_ID = 8'h3F;
  localparam logic [31:0] ID_VALUE = 32'h5257_4501;

  localparam logic [3:0] STATUS_DONE = 4'b0001;
  localparam logic [3:0] STATUS_SCALE = 4'b0010;
  localparam logic [3:0] STATUS_DEGENERATE = 4'b0100;
  localparam logic [3:0] STATUS_PROTOCOL = 4'b1000;

  // Bits a register keeps; zero for read-only and unmapped addresses.
  function automatic logic [31:0] writable_mask(logic [7:0] address);
    if (address < 8'h20) return 32'hFFFF_FFFF;
    if (address >= ADDR_MEAN && address < ADDR_MEAN + 4) return 32'h0000_0FFF;
    if (address >= ADDR_SCALE && address < ADDR_SCALE + 4) return 32'h0000_FFFF;
    if (address == ADDR_IRQ_ENABLE) return 32'h0000_000F;
    return 32'h0;
  endfunction

  function automatic bit is_mapped(logic [7:0] address);
    return address < 8'h28 || (address >= ADDR_CONTROL && address <= ADDR_FIT_COUNT) || address == ADDR_ID;
  endfunction

  // RANDOM
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value = (state == 0) ? 32'h1234_5679 : state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic logic [31:0] seed_random(int seed, int stream);
    return next_random(32'(seed) * 32'h9E37_79B9 ^ 32'(stream) * 32'h85EB_CA6B);
  endfunction

  // PIXEL SOURCE
  function automatic logic [15:0] pixel_field(int x, int y, int channel);
    logic [31:0] column = 32'(x);
    logic [31:0] row = 32'(y);
    logic [31:0] hash;
    hash = column * 32'd40503 + row * 32'd32587 + 32'(channel) * 32'd15470 + ((column ^ row) << 5);
    return {hash[27:24], hash[14:3]};
  endfunction

  function automatic logic [1023:0] pixel_block(int block_x, int block_y);
    logic [1023:0] block;
    for (int py = 0; py < 4; py++)
      for (int px = 0; px < 4; px++)
        for (int channel = 0; channel < 4; channel++)
          block[64 * (4 * py + px) + 16 * channel +: 16] = pixel_field(4 * block_x + px, 4 * block_y + py, channel);
    return block;
  endfunction

endpackage
