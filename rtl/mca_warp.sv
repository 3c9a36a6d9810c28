// Per-pixel warp vectors, ring reads and bilinear interpolation of one block.
module mca_warp
  import mca_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_mode,
  input  logic                      warp_start,
  input  logic [5:0]                warp_bx,
  input  logic [4:0]                warp_by,
  input  logic signed [7:0]         warp_vx,
  input  logic signed [4:0]         warp_vy,
  input  logic signed [7:0]         warp_left_vx,
  input  logic signed [4:0]         warp_left_vy,
  input  logic signed [4:0]         warp_c,
  // Ring positions repeat every 32 rows and g0 is a multiple of 32, so the
  // warp addresses a row by its slice row alone.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]               warp_g0,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [RING_MACROS-1:0]    warp_read,
  output logic [9*RING_MACROS-1:0]  warp_addr,
  input  logic [64*RING_MACROS-1:0] ring_data,
  output logic                      warp_valid,
  output logic [11:0]               warp_pixel
);

  // Candidate rows are held in four storages by row mod 4, so a storage is fed
  // by macro s or s + 4 only. This needs CANDIDATE_ROWS of at most 4.
  localparam int STORAGES = 4;
  localparam int ROW_SPAN = 32 * (CANDIDATE_ROWS - 1);

  // START, CYCLE W
  logic signed [8:0] vx_difference;
  logic signed [5:0] vy_difference;
  logic signed [4:0] blend_x_start;
  logic signed [4:0] blend_y_start;
  logic [8:0]        vx_shifted;       // vx + 1 + 130, so that it divides by 5 unsigned
  logic [5:0]        vx_quotient;
  logic [2:0]        vx_remainder;
  logic [6:0]        bx_quotient;      // 16 bx div 5
  logic [2:0]        bx_remainder;
  logic signed [8:0] column_quotient_start;
  logic [3:0]        column_remainder_start;
  logic signed [8:0] blend_x_offset;   // -15 d in 1/32 pixel
  logic signed [3:0] column_offset;
  logic [4:0]        offset_shifted;
  logic [2:0]        offset_quotient_start;
  logic [2:0]        offset_remainder_start;
  logic signed [10:0] row_base_start;
  logic signed [5:0] vy_offset_start;

  logic              start_b;
  logic signed [4:0] blend_x;          // d of the horizontal blend, -15..15
  logic signed [4:0] blend_y;
  logic signed [8:0] column_quotient_a;
  logic [3:0]        column_remainder_a;
  logic signed [2:0] offset_quotient_a;
  logic [2:0]        offset_remainder_a;
  logic [4:0]        fraction_offset_a;
  logic signed [10:0] row_base_a;
  logic signed [5:0] vy_offset_a;

  // BLOCK CONSTANTS, CYCLE W + 1
  logic [3:0]        lane_total;
  logic [1:0]        lane_carry;
  logic signed [8:0] quotient_begin;
  logic [2:0]        lane_begin;
  logic signed [11:0] rel_begin;

  logic signed [8:0] row_start_quotient;
  logic [2:0]        row_start_lane;
  logic [4:0]        row_start_fraction;
  logic signed [11:0] row_start_rel;

  // PIXEL STATE, ONE PIXEL A CYCLE
  logic              active;
  logic [3:0]        column;           // j
  logic [3:0]        block_row;        // i
  logic signed [8:0] quotient;         // (x0 + 1) div 5, before the edge clamp
  logic [2:0]        lane;             // (x0 + 1) mod 5
  logic [4:0]        fraction;         // fx
  logic signed [11:0] rel;             // V32y - 32 (c + DY_MIN), before the clamp
  logic              read_word;        // a new word is read for this pixel
  logic              read_straddle;    // the word left of pixel 0's is read
  logic [6:0]        straddle_word;
  logic signed [10:0] row_base;         // 16 by + i + c + DY_MIN, up to 517

  logic signed [5:0] step_x;
  logic signed [5:0] step_y;
  logic signed [6:0] fraction_sum;
  logic [1:0]        advance;
  logic [2:0]        lane_sum;
  logic              carry;
  logic              word_changes;
  logic              below;
  logic              above;
  logic              straddle;
  logic [6:0]        word;
  logic [2:0]        right_lane;
  logic [6:0]        rel_clamped;

  // ROW MAPPING
  logic              map_load;
  logic signed [10:0] map_base;
  logic [1:0]        map_slot_storage [CANDIDATE_ROWS];
  logic [STORAGES-1:0] map_valid;
  logic [2:0]        map_row [STORAGES];    // row bits 4:2 held by each storage
  logic [1:0]        slot_storage [CANDIDATE_ROWS];
  logic [STORAGES-1:0] storage_valid;
  logic [2:0]        storage_row [STORAGES];

  // REQUEST
  logic              read_now;
  logic [6:0]        read_address;

  // TOKEN, CYCLES a + 1 AND a + 2
  logic              issued_valid;
  logic              issued_new_word;
  logic              issued_straddle_data;
  logic              issued_straddle_pixel;
  logic [2:0]        issued_right_lane;
  logic              issued_same;
  logic [4:0]        issued_fraction_x;
  logic [6:0]        issued_rel_clamped;
  logic [1:0]        issued_slot_storage [CANDIDATE_ROWS];
  logic [STORAGES-1:0] issued_macro_upper;

  logic [1:0]        top_slot;
  logic [1:0]        bottom_slot;

  logic              arrival_valid;
  logic              arrival_new_word;
  logic              arrival_straddle_data;
  logic              arrival_straddle_pixel;
  logic [2:0]        arrival_right_lane;
  logic              arrival_same;
  logic [4:0]        arrival_fraction_x;
  logic [4:0]        arrival_fraction_y;
  logic [1:0]        arrival_top_storage;
  logic [1:0]        arrival_bottom_storage;
  logic [STORAGES-1:0] arrival_macro_upper;

  // TAPS
  logic              tap_valid;
  logic              tap_straddle;
  logic [11:0]       tap_top_left;
  logic [11:0]       tap_top_right;
  logic [11:0]       tap_bottom_left;
  logic [11:0]       tap_bottom_right;
  logic [4:0]        tap_fraction_x;
  logic [4:0]        tap_fraction_y;
  logic [11:0]       late_top_left;
  logic [11:0]       late_bottom_left;

  // START STAGE
  // The vectors enter a subtract and a divide by 5 in cycle W, straight from
  // the ports. Pixel 0 sits at x0 + 1 = 16 bx + vx + 1 + floor(-15 d / 32), and
  // each term is kept as a quotient and remainder by 5, so no divider follows
  // the adds.
  assign vx_difference = 9'(warp_vx) - 9'(warp_left_vx);
  assign vy_difference = 6'(warp_vy) - 6'(warp_left_vy);
  assign blend_x_start = (vx_difference > 9'sd15) ? 5'sd15 : (vx_difference < -9'sd15) ? -5'sd15 : vx_difference[4:0];
  assign blend_y_start = (vy_difference > 6'sd15) ? 5'sd15 : (vy_difference < -6'sd15) ? -5'sd15 : vy_difference[4:0];

  assign vx_shifted = 9'(10'(warp_vx) + 10'sd131);
  assign vx_quotient = 6'(vx_shifted / 9'd5);
  assign vx_remainder = 3'(vx_shifted % 9'd5);
  assign bx_quotient = 7'(3 * warp_bx) + 7'(warp_bx / 6'd5);
  assign bx_remainder = 3'(warp_bx % 6'd5);
  assign column_quotient_start = 9'(bx_quotient) + 9'(vx_quotient) - 9'sd26;
  assign column_remainder_start = 4'(bx_remainder) + 4'(vx_remainder);

  assign blend_x_offset = -9'sd15 * 9'(blend_x_start);
  assign column_offset = blend_x_offset[8:5];
  assign offset_shifted = 5'(column_offset) + 5'd10;
  assign offset_quotient_start = 3'(offset_shifted / 5'd5) - 3'd2;
  assign offset_remainder_start = 3'(offset_shifted % 5'd5);

  assign row_base_start = 11'({warp_by, 4'd0}) + 11'(warp_c) + 11'(DY_MIN);
  assign vy_offset_start = 6'(warp_vy) - 6'(warp_c);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_b <= 1'b0;
      blend_x <= '0;
      blend_y <= '0;
      column_quotient_a <= '0;
      column_remainder_a <= '0;
      offset_quotient_a <= '0;
      offset_remainder_a <= '0;
      fraction_offset_a <= '0;
      row_base_a <= '0;
      vy_offset_a <= '0;
    end else begin
      start_b <= warp_start;
      // blend_x and blend_y also serve the pixel steps of the block: the next
      // start comes at least 256 cycles later, after the block's last step.
      if (warp_start) begin
        blend_x <= blend_x_start;
        blend_y <= blend_y_start;
        column_quotient_a <= column_quotient_start;
        column_remainder_a <= column_remainder_start;
        offset_quotient_a <= offset_quotient_start;
        offset_remainder_a <= offset_remainder_start;
        fraction_offset_a <= blend_x_offset[4:0];
        row_base_a <= row_base_start;
        vy_offset_a <= vy_offset_start;
      end
    end
  end

  // BLOCK CONSTANTS
  assign lane_total = column_remainder_a + 4'(offset_remainder_a);
  assign lane_carry = (lane_total >= 4'd10) ? 2'd2 : (lane_total >= 4'd5) ? 2'd1 : 2'd0;
  assign lane_begin = 3'(lane_total - 4'd5 * 4'(lane_carry));
  assign quotient_begin = column_quotient_a + 9'(offset_quotient_a) + 9'(lane_carry);
  assign rel_begin = (12'(vy_offset_a) - 12'(DY_MIN)) * 12'sd32 - 12'sd15 * 12'(blend_y);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_start_quotient <= '0;
      row_start_lane <= '0;
      row_start_fraction <= '0;
      row_start_rel <= '0;
    end else if (start_b) begin
      row_start_quotient <= quotient_begin;
      row_start_lane <= lane_begin;
      row_start_fraction <= fraction_offset_a;
      row_start_rel <= rel_begin;
    end
  end

  // PIXEL STEP
  // V32(j + 1) - V32(j) is 2 d for j < 7, d for j = 7 and 0 after, so x0 moves
  // by 0, 1 or 2 columns and the word of x0 + 1 by at most one per pixel.
  assign step_x = (column < 4'd7) ? {blend_x, 1'b0} : (column == 4'd7) ? 6'(blend_x) : 6'sd0;
  assign step_y = (column < 4'd7) ? {blend_y, 1'b0} : (column == 4'd7) ? 6'(blend_y) : 6'sd0;
  assign fraction_sum = 7'(fraction) + 7'(step_x);
  assign advance = 2'(fraction_sum[6:5] + 2'd1);
  assign lane_sum = lane + 3'(advance);
  assign carry = lane_sum >= 3'd5;
  assign word_changes = carry && !quotient[8] && !quotient[7] && quotient[6:0] != 7'd127;

  // EDGE CLAMP
  // Left of column 0 both taps take column 0, right of column 639 both take 639.
  assign below = quotient[8] || (quotient == 9'sd0 && lane == 3'd0);
  assign above = !quotient[8] && quotient[7];
  assign word = quotient[8] ? 7'd0 : quotient[7] ? 7'd127 : quotient[6:0];
  assign right_lane = below ? 3'd0 : above ? 3'd4 : lane;
  assign straddle = active && column == 4'd0 && !below && !above && lane == 3'd0;
  assign rel_clamped = (rel < 12'sd0) ? 7'd0 : (rel > 12'(ROW_SPAN)) ? 7'(ROW_SPAN) : rel[6:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      column <= '0;
      block_row <= '0;
      quotient <= '0;
      lane <= '0;
      fraction <= '0;
      rel <= '0;
      read_word <= 1'b0;
      read_straddle <= 1'b0;
      straddle_word <= '0;
      row_base <= '0;
    end else begin
      read_straddle <= straddle;
      straddle_word <= word - 7'd1;
      if (start_b) begin
        active <= 1'b1;
        column <= '0;
        block_row <= '0;
        quotient <= quotient_begin;
        lane <= lane_begin;
        fraction <= fraction_offset_a;
        rel <= rel_begin;
        read_word <= 1'b1;
        row_base <= row_base_a;
      end else if (active && column == 4'd15) begin
        active <= block_row != 4'd15;
        column <= '0;
        block_row <= block_row + 4'd1;
        quotient <= row_start_quotient;
        lane <= row_start_lane;
        fraction <= row_start_fraction;
        rel <= row_start_rel;
        read_word <= block_row != 4'd15;
        row_base <= row_base + 11'sd1;
      end else if (active) begin
        column <= column + 4'd1;
        quotient <= quotient + 9'(carry);
        lane <= carry ? lane_sum - 3'd5 : lane_sum;
        fraction <= fraction_sum[4:0];
        rel <= rel + 12'(step_y);
        read_word <= word_changes;
      end else begin
        read_word <= 1'b0;
      end

      // A straddle read follows pixel 0 only, and the word of x0 + 1 cannot
      // change in the next two pixels, so the two reads never meet.
      assert (!(read_word && read_straddle));
    end
  end

  // ROW MAPPING
  // Rows clamped to the slice edge fall together into one storage.
  assign map_load = start_b || (active && column == 4'd15 && block_row != 4'd15);
  assign map_base = start_b ? row_base_a : row_base + 11'sd1;

  always_comb begin
    map_valid = '0;
    for (int s = 0; s < STORAGES; s++) begin
      map_row[s] = '0;
    end
    for (int k = 0; k < CANDIDATE_ROWS; k++) begin
      logic signed [10:0] row;
      logic [4:0]         position;
      row = map_base + 11'(k);
      position = (row < 11'sd0) ? 5'd0 : (row > 11'sd511) ? 5'd31 : row[4:0];
      map_slot_storage[k] = position[1:0];
      map_valid[position[1:0]] = 1'b1;
      map_row[position[1:0]] = position[4:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      storage_valid <= '0;
      for (int s = 0; s < STORAGES; s++) begin
        storage_row[s] <= '0;
      end
      for (int k = 0; k < CANDIDATE_ROWS; k++) begin
        slot_storage[k] <= '0;
      end
    end else if (map_load) begin
      storage_valid <= map_valid;
      storage_row <= map_row;
      slot_storage <= map_slot_storage;
    end
  end

  // RING REQUEST
  // Every storage reads the same word index of its own row, from macro
  // {row[2], s}, so the requests of one cycle never share a macro.
  assign read_now = read_word || read_straddle;
  assign read_address = read_straddle ? straddle_word : word;

  always_comb begin
    for (int m = 0; m < RING_MACROS; m++) begin
      warp_read[m] = read_now && storage_valid[m % STORAGES] && storage_row[m % STORAGES][0] == 1'(m / STORAGES);
      warp_addr[9*m +: 9] = {storage_row[m % STORAGES][2:1], read_address};
    end
  end

  // TOKEN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_new_word <= 1'b0;
      issued_straddle_data <= 1'b0;
      issued_straddle_pixel <= 1'b0;
      issued_right_lane <= '0;
      issued_same <= 1'b0;
      issued_fraction_x <= '0;
      issued_rel_clamped <= '0;
      for (int k = 0; k < CANDIDATE_ROWS; k++) begin
        issued_slot_storage[k] <= '0;
      end
      issued_macro_upper <= '0;
    end else begin
      issued_valid <= active;
      issued_new_word <= read_word;
      issued_straddle_data <= read_straddle;
      issued_straddle_pixel <= straddle;
      issued_right_lane <= right_lane;
      issued_same <= below || above;
      issued_fraction_x <= fraction;
      issued_rel_clamped <= rel_clamped;
      issued_slot_storage <= slot_storage;
      for (int s = 0; s < STORAGES; s++) begin
        issued_macro_upper[s] <= storage_row[s][0];
      end
    end
  end

  // Where fy = 0 the lower taps repeat the upper row, which keeps them in the window.
  assign top_slot = issued_rel_clamped[6:5];
  assign bottom_slot = top_slot + 2'(issued_rel_clamped[4:0] != 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      arrival_new_word <= 1'b0;
      arrival_straddle_data <= 1'b0;
      arrival_straddle_pixel <= 1'b0;
      arrival_right_lane <= '0;
      arrival_same <= 1'b0;
      arrival_fraction_x <= '0;
      arrival_fraction_y <= '0;
      arrival_top_storage <= '0;
      arrival_bottom_storage <= '0;
      arrival_macro_upper <= '0;
    end else begin
      arrival_valid <= issued_valid;
      arrival_new_word <= issued_new_word;
      arrival_straddle_data <= issued_straddle_data;
      arrival_straddle_pixel <= issued_straddle_pixel;
      arrival_right_lane <= issued_right_lane;
      arrival_same <= issued_same;
      arrival_fraction_x <= issued_fraction_x;
      arrival_fraction_y <= issued_rel_clamped[4:0];
      arrival_top_storage <= issued_slot_storage[top_slot];
      arrival_bottom_storage <= issued_slot_storage[bottom_slot];
      arrival_macro_upper <= issued_macro_upper;
    end
  end

  // TAP SELECTION
  mca_warp_window u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .ring_data        (ring_data),
    .pixel_valid      (arrival_valid),
    .word_arrives     (arrival_new_word),
    .straddle_arrives (arrival_straddle_data),
    .straddle_pixel   (arrival_straddle_pixel),
    .right_lane       (arrival_right_lane),
    .left_same        (arrival_same),
    .fraction_x       (arrival_fraction_x),
    .fraction_y       (arrival_fraction_y),
    .top_storage      (arrival_top_storage),
    .bottom_storage   (arrival_bottom_storage),
    .macro_upper      (arrival_macro_upper),
    .tap_valid        (tap_valid),
    .tap_straddle     (tap_straddle),
    .tap_top_left     (tap_top_left),
    .tap_top_right    (tap_top_right),
    .tap_bottom_left  (tap_bottom_left),
    .tap_bottom_right (tap_bottom_right),
    .tap_fraction_x   (tap_fraction_x),
    .tap_fraction_y   (tap_fraction_y),
    .late_top_left    (late_top_left),
    .late_bottom_left (late_bottom_left)
  );

  // INTERPOLATION
  mca_warp_interp u_interp (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .tap_valid        (tap_valid),
    .tap_straddle     (tap_straddle),
    .tap_top_left     (tap_top_left),
    .tap_top_right    (tap_top_right),
    .tap_bottom_left  (tap_bottom_left),
    .tap_bottom_right (tap_bottom_right),
    .tap_fraction_x   (tap_fraction_x),
    .tap_fraction_y   (tap_fraction_y),
    .late_top_left    (late_top_left),
    .late_bottom_left (late_bottom_left),
    .warp_valid       (warp_valid),
    .warp_pixel       (warp_pixel)
  );

endmodule
