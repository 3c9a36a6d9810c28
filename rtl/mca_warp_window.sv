// Word window of each candidate row and the selection of the four taps of a pixel.
module mca_warp_window
  import mca_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_mode,
  input  logic [64*RING_MACROS-1:0] ring_data,
  input  logic                      pixel_valid,
  input  logic                      word_arrives,       // the word of x0 + 1 is in ring_data now
  input  logic                      straddle_arrives,   // the word left of pixel 0's is in ring_data now
  input  logic                      straddle_pixel,     // pixel 0 with x0 in the word to the left
  input  logic [2:0]                right_lane,
  input  logic                      left_same,          // both taps on one column at the slice edge
  input  logic [4:0]                fraction_x,
  input  logic [4:0]                fraction_y,
  input  logic [1:0]                top_storage,
  input  logic [1:0]                bottom_storage,
  input  logic [3:0]                macro_upper,
  output logic                      tap_valid,
  output logic                      tap_straddle,
  output logic [11:0]               tap_top_left,
  output logic [11:0]               tap_top_right,
  output logic [11:0]               tap_bottom_left,
  output logic [11:0]               tap_bottom_right,
  output logic [4:0]                tap_fraction_x,
  output logic [4:0]                tap_fraction_y,
  output logic [11:0]               late_top_left,
  output logic [11:0]               late_bottom_left
);

  localparam int STORAGES = 4;

  logic [59:0] arriving [STORAGES];
  logic [59:0] current_word [STORAGES];     // word of x0 + 1
  logic [11:0] previous_pixel [STORAGES];   // last pixel of the word before
  logic [59:0] word_view [STORAGES];
  logic [11:0] previous_view [STORAGES];
  logic [11:0] top_left;
  logic [11:0] top_right;
  logic [11:0] bottom_left;
  logic [11:0] bottom_right;
  logic [1:0]  tap_top_storage;
  logic [1:0]  tap_bottom_storage;
  logic        word_clk;
  logic        previous_clk;
  logic        tap_clk;

  function automatic logic [11:0] right_pixel(input logic [59:0] value, input logic [2:0] index);
    case (index)
      3'd1: right_pixel = value[23:12];
      3'd2: right_pixel = value[35:24];
      3'd3: right_pixel = value[47:36];
      3'd4: right_pixel = value[59:48];
      default: right_pixel = value[11:0];
    endcase
  endfunction

  function automatic logic [11:0] left_pixel(input logic [47:0] value, input logic [11:0] earlier, input logic [2:0] index);
    case (index)
      3'd1: left_pixel = value[11:0];
      3'd2: left_pixel = value[23:12];
      3'd3: left_pixel = value[35:24];
      3'd4: left_pixel = value[47:36];
      default: left_pixel = earlier;
    endcase
  endfunction

  // ARRIVING WORDS
  // A word is used in the cycle it reaches ring_data, since ring_data may be
  // replaced by a search read from the next cycle on.
  always_comb begin
    for (int s = 0; s < STORAGES; s++) begin
      arriving[s] = macro_upper[s] ? ring_data[64*(s+STORAGES) +: 60] : ring_data[64*s +: 60];
      word_view[s] = word_arrives ? arriving[s] : current_word[s];
      if (straddle_arrives) begin
        previous_view[s] = arriving[s][59:48];
      end else if (word_arrives) begin
        previous_view[s] = current_word[s][59:48];
      end else begin
        previous_view[s] = previous_pixel[s];
      end
    end
  end

  // ROW WINDOWS
  mca_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (pixel_valid && word_arrives),
    .scan_mode (scan_mode),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STORAGES; s++) begin
        current_word[s] <= '0;
      end
    end else begin
      current_word <= arriving;
    end
  end

  mca_clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (pixel_valid && (word_arrives || straddle_arrives)),
    .scan_mode (scan_mode),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STORAGES; s++) begin
        previous_pixel[s] <= '0;
      end
    end else begin
      previous_pixel <= previous_view;
    end
  end

  // TAPS
  assign top_right = right_pixel(word_view[top_storage], right_lane);
  assign bottom_right = right_pixel(word_view[bottom_storage], right_lane);
  assign top_left = left_same ? top_right : left_pixel(word_view[top_storage][47:0], previous_view[top_storage], right_lane);
  assign bottom_left = left_same ? bottom_right : left_pixel(word_view[bottom_storage][47:0], previous_view[bottom_storage], right_lane);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= pixel_valid;
    end
  end

  mca_clock_gate u_tap_gate (
    .clk       (clk),
    .enable    (pixel_valid),
    .scan_mode (scan_mode),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_straddle <= 1'b0;
      tap_top_left <= '0;
      tap_top_right <= '0;
      tap_bottom_left <= '0;
      tap_bottom_right <= '0;
      tap_fraction_x <= '0;
      tap_fraction_y <= '0;
      tap_top_storage <= '0;
      tap_bottom_storage <= '0;
    end else begin
      tap_straddle <= straddle_pixel;
      tap_top_left <= top_left;
      tap_top_right <= top_right;
      tap_bottom_left <= bottom_left;
      tap_bottom_right <= bottom_right;
      tap_fraction_x <= fraction_x;
      tap_fraction_y <= fraction_y;
      tap_top_storage <= top_storage;
      tap_bottom_storage <= bottom_storage;
    end
  end

  // LATE LEFT TAPS
  // When pixel 0 straddles two words, its left taps come from a read one cycle
  // after its right taps' and join the pipeline here, one stage later.
  assign late_top_left = arriving[tap_top_storage][59:48];
  assign late_bottom_left = arriving[tap_bottom_storage][59:48];

endmodule
