// Bilinear interpolation of four taps at 1/32-pixel fractions.
module mca_warp_interp
  import mca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        tap_valid,
  input  logic        tap_straddle,
  input  logic [11:0] tap_top_left,
  input  logic [11:0] tap_top_right,
  input  logic [11:0] tap_bottom_left,
  input  logic [11:0] tap_bottom_right,
  input  logic [4:0]  tap_fraction_x,
  input  logic [4:0]  tap_fraction_y,
  input  logic [11:0] late_top_left,
  input  logic [11:0] late_bottom_left,
  output logic        warp_valid,
  output logic [11:0] warp_pixel
);

  // The products fraction x difference use radix-4 Booth digits, so each
  // stage holds one add behind a select. Sums are kept modulo 2^17 and 2^22,
  // which hold the final row and pixel sums exactly.
  logic [11:0]        top_left;
  logic [11:0]        bottom_left;

  logic               difference_valid;
  logic signed [12:0] top_difference;
  logic signed [12:0] bottom_difference;
  logic [11:0]        difference_top_left;
  logic [11:0]        difference_bottom_left;
  logic [4:0]         difference_fraction_x;
  logic [4:0]         difference_fraction_y;

  logic               partial_valid;
  logic [16:0]        top_low;
  logic [16:0]        top_high;
  logic [16:0]        bottom_low;
  logic [16:0]        bottom_high;
  logic [4:0]         partial_fraction_y;

  logic               row_valid;
  logic [16:0]        top;
  logic [16:0]        bottom;
  logic [4:0]         row_fraction_y;

  logic               vertical_valid;
  logic signed [17:0] vertical_difference;
  logic [16:0]        rounded_top;        // top + 16, the rounding term over 32
  logic [4:0]         vertical_fraction_y;

  logic               blend_valid;
  logic [21:0]        blend_low;
  logic [21:0]        blend_high;

  logic               difference_clk;
  logic               partial_clk;
  logic               row_clk;
  logic               vertical_clk;
  logic               blend_clk;
  logic               pixel_clk;

  function automatic logic signed [18:0] booth_term(input logic signed [17:0] value, input logic [2:0] digit);
    case (digit)
      3'b001, 3'b010: booth_term = 19'(value);
      3'b011: booth_term = 19'(value) <<< 1;
      3'b100: booth_term = -(19'(value) <<< 1);
      3'b101, 3'b110: booth_term = -19'(value);
      default: booth_term = '0;
    endcase
  endfunction

  // DIFFERENCES
  assign top_left = tap_straddle ? late_top_left : tap_top_left;
  assign bottom_left = tap_straddle ? late_bottom_left : tap_bottom_left;

  mca_clock_gate u_difference_gate (
    .clk       (clk),
    .enable    (tap_valid),
    .scan_mode (scan_mode),
    .gated_clk (difference_clk)
  );

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      top_difference <= '0;
      bottom_difference <= '0;
      difference_top_left <= '0;
      difference_bottom_left <= '0;
      difference_fraction_x <= '0;
      difference_fraction_y <= '0;
    end else begin
      top_difference <= 13'(tap_top_right) - 13'(top_left);
      bottom_difference <= 13'(tap_bottom_right) - 13'(bottom_left);
      difference_top_left <= top_left;
      difference_bottom_left <= bottom_left;
      difference_fraction_x <= tap_fraction_x;
      difference_fraction_y <= tap_fraction_y;
    end
  end

  // HORIZONTAL PRODUCTS
  mca_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (difference_valid),
    .scan_mode (scan_mode),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      top_low <= '0;
      top_high <= '0;
      bottom_low <= '0;
      bottom_high <= '0;
      partial_fraction_y <= '0;
    end else begin
      top_low <= 17'(booth_term(18'(top_difference), {difference_fraction_x[1:0], 1'b0}))
               + 17'(booth_term(18'(top_difference), difference_fraction_x[3:1]) <<< 2);
      top_high <= (17'(booth_term(18'(top_difference), {1'b0, difference_fraction_x[4:3]})) <<< 4)
                + {difference_top_left, 5'd0};
      bottom_low <= 17'(booth_term(18'(bottom_difference), {difference_fraction_x[1:0], 1'b0}))
                  + 17'(booth_term(18'(bottom_difference), difference_fraction_x[3:1]) <<< 2);
      bottom_high <= (17'(booth_term(18'(bottom_difference), {1'b0, difference_fraction_x[4:3]})) <<< 4)
                   + {difference_bottom_left, 5'd0};
      partial_fraction_y <= difference_fraction_y;
    end
  end

  // ROWS
  mca_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (partial_valid),
    .scan_mode (scan_mode),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      top <= '0;
      bottom <= '0;
      row_fraction_y <= '0;
    end else begin
      top <= top_low + top_high;
      bottom <= bottom_low + bottom_high;
      row_fraction_y <= partial_fraction_y;
    end
  end

  // VERTICAL DIFFERENCE
  mca_clock_gate u_vertical_gate (
    .clk       (clk),
    .enable    (row_valid),
    .scan_mode (scan_mode),
    .gated_clk (vertical_clk)
  );

  always_ff @(posedge vertical_clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_difference <= '0;
      rounded_top <= '0;
      vertical_fraction_y <= '0;
    end else begin
      vertical_difference <= 18'(bottom) - 18'(top);
      rounded_top <= top + 17'd16;
      vertical_fraction_y <= row_fraction_y;
    end
  end

  // VERTICAL PRODUCTS
  mca_clock_gate u_blend_gate (
    .clk       (clk),
    .enable    (vertical_valid),
    .scan_mode (scan_mode),
    .gated_clk (blend_clk)
  );

  always_ff @(posedge blend_clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_low <= '0;
      blend_high <= '0;
    end else begin
      blend_low <= 22'(booth_term(vertical_difference, {vertical_fraction_y[1:0], 1'b0}))
                 + (22'(booth_term(vertical_difference, vertical_fraction_y[3:1])) <<< 2);
      blend_high <= (22'(booth_term(vertical_difference, {1'b0, vertical_fraction_y[4:3]})) <<< 4)
                  + {rounded_top, 5'd0};
    end
  end

  // PIXEL
  mca_clock_gate u_pixel_gate (
    .clk       (clk),
    .enable    (blend_valid),
    .scan_mode (scan_mode),
    .gated_clk (pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      warp_pixel <= '0;
    end else begin
      warp_pixel <= 12'((blend_low + blend_high) >> 10);
    end
  end

  // VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      partial_valid <= 1'b0;
      row_valid <= 1'b0;
      vertical_valid <= 1'b0;
      blend_valid <= 1'b0;
      warp_valid <= 1'b0;
    end else begin
      difference_valid <= tap_valid;
      partial_valid <= difference_valid;
      row_valid <= partial_valid;
      vertical_valid <= row_valid;
      blend_valid <= vertical_valid;
      warp_valid <= blend_valid;
    end
  end

endmodule
