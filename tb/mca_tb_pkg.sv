// Test stimulus shared by the testbench modules.
package mca_tb_pkg;

  localparam int BLOCKS_PER_BAND = 40;
  localparam int TILES_PER_SLICE = 1280;
  localparam int BEATS_PER_TILE = 64;
  localparam int MAX_CHECKED_TILES = 160;
  localparam int PAIRS_PER_LINE = 320;

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] REG_THRESHOLD = 12'h00C;
  localparam logic [11:0] REG_INIT = 12'h010;
  localparam logic [11:0] REG_LATENCY = 12'h014;
  localparam logic [11:0] REG_PROGRESS = 12'h018;
  localparam logic [11:0] REG_ID = 12'h01C;
  localparam logic [11:0] REG_BIN_CFG = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4D43_4101;

  localparam int STATUS_SLICE_DONE = 0;
  localparam int STATUS_OVERRUN = 1;
  localparam int STATUS_TRUNCATED = 2;
  localparam int STATUS_BIN_IGNORED = 3;
  localparam int STATUS_SENSOR_RESET = 4;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // SEARCH GEOMETRY
  // The sizing chose three candidate rows, vertical offsets -1 to +1.
  localparam int CANDIDATE_ROWS = 3;
  localparam int DY_MIN = -(CANDIDATE_ROWS / 2);
  localparam int SLICE_ROWS = 512;
  localparam int RING_ROWS = 32;

  // Latency from the last candidate sample to the first tile write, exact by the specification.
  localparam int SPECIFIED_LATENCY = 21;

  // Block start to the first tile write: last sample in S + 255 + 16 (V - 1), then the latency.
  localparam int FIRST_WRITE_CYCLES = 255 + 16 * (CANDIDATE_ROWS - 1) + SPECIFIED_LATENCY;
  localparam int LATENCY_LIMIT = 24;
  localparam int BLOCK_CYCLES_LIMIT = 256;

  // WRITE-BACK CHECK MODES
  typedef enum int {
    CHECK_EXACT,
    CHECK_UNCHANGED,
    CHECK_EXACT_OR_UNCHANGED,
    CHECK_INIT,
    CHECK_INIT_OR_UNCHANGED,
    CHECK_NONE
  } check_mode_t;

  typedef struct {
    int unsigned seed;
    int kind;
    int level;
    int mx;
    int my;
    int sx;
    int sy;
    int altx;
    int bin;
    int alpha;
    int start_vx;
    int start_vy;
    int threshold;
    int init;
    int line_clocks;
    int blank_lines;
    int blocks;
  } case_params_t;

  // TEXTURE AND SLICE
  function automatic int texture(int unsigned seed, int row, int column);
    int unsigned u;
    u = (int'(row) & 32'hFFFF) * 32'd40503 + (int'(column) & 32'hFFFF) * 32'd30011 + seed * 32'd12345;
    u = u ^ (u >> 13);
    u = u * 32'h5BD1E995;
    u = u ^ (u >> 15);
    return int'((u >> 8) & 32'hFFF);
  endfunction

  function automatic int slice_pixel(case_params_t params, int row, int column);
    if (params.kind == 1)
      return params.level & 12'hFFF;
    return texture(params.seed, row, column);
  endfunction

  // START ACCUMULATOR
  function automatic int motion_x(case_params_t params, int bx);
    return params.mx + ((params.sx * (bx - 20)) >>> 4) + params.altx * (bx & 1);
  endfunction

  function automatic int motion_y(case_params_t params, int bx);
    return params.my + ((params.sy * (bx - 20)) >>> 4);
  endfunction

  // The low byte is scrambled so that every pixel changes on write-back, while acc[15:8] still
  // matches the slice at the true motion.
  function automatic logic [63:0] start_beat(case_params_t params, int tile, int beat);
    logic [63:0] word;
    int bx;
    int by;
    int row;
    int upper;
    int noise;
    bx = tile % BLOCKS_PER_BAND;
    by = tile / BLOCKS_PER_BAND;
    row = 16 * by + beat / 4 + motion_y(params, bx);
    word = '0;
    for (int k = 0; k < 4; k++) begin
      int column;
      column = 16 * bx + 4 * (beat % 4) + k + motion_x(params, bx);
      if (params.kind == 1)
        upper = params.level & 12'hFFF;
      else
        upper = texture(params.seed, row, column);
      noise = texture(params.seed + 1, row, column) & 8'hFF;
      word[16 * k +: 16] = 16'((upper << 4) ^ noise);
    end
    return word;
  endfunction

  // INIT SLICE
  // Every block takes the start vector, clamped as a centre, so the blend is flat, both fractions
  // are zero and w is the slice pixel at the whole vector, with the slice edges clamped.
  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : ((value > high) ? high : value);
  endfunction

  function automatic logic [63:0] init_beat(case_params_t params, int tile, int beat);
    logic [63:0] word;
    int bx;
    int by;
    int row;
    bx = tile % BLOCKS_PER_BAND;
    by = tile / BLOCKS_PER_BAND;
    row = clamp(16 * by + beat / 4 + clamp(params.start_vy, -8, 8), 0, 511);
    word = '0;
    for (int k = 0; k < 4; k++) begin
      int column;
      column = clamp(16 * bx + 4 * (beat % 4) + k + clamp(params.start_vx, -64, 64), 0, 639);
      word[16 * k +: 16] = 16'(slice_pixel(params, row, column) << 4);
    end
    return word;
  endfunction

  // Pixels taken from the last row beyond its first last_pairs pairs are stale and not compared.
  function automatic logic [63:0] init_mask(case_params_t params, int tile, int beat, int last_pairs);
    logic [63:0] mask;
    int row;
    mask = '1;
    row = clamp(16 * (tile / BLOCKS_PER_BAND) + beat / 4 + clamp(params.start_vy, -8, 8), 0, 511);
    for (int k = 0; k < 4; k++) begin
      int column;
      column = clamp(16 * (tile % BLOCKS_PER_BAND) + 4 * (beat % 4) + k + clamp(params.start_vx, -64, 64), 0, 639);
      if (row == 511 && column >= 2 * last_pairs)
        mask[16 * k +: 16] = '0;
    end
    return mask;
  endfunction

  function automatic logic [31:0] bin_config_word(case_params_t params);
    return {11'd0, 5'(params.start_vy), 8'(params.start_vx), 8'(params.alpha)};
  endfunction

endpackage
