// Shared sizes of the slice accumulator.
package mca_pkg;

  // SLICE AND BLOCKS
  localparam int SLICE_ROWS    = 512;
  localparam int SLICE_COLUMNS = 640;
  localparam int BLOCKS_PER_BAND = 40;
  localparam int BANDS          = 32;
  localparam int TILES_PER_SLICE = BLOCKS_PER_BAND * BANDS;

  // SEARCH
  localparam int CANDIDATE_ROWS = 3;                     // V, so N_ENGINES = 16 V
  localparam int DY_MIN         = -(CANDIDATE_ROWS / 2);
  localparam int WINDOW_ROWS    = 15 + CANDIDATE_ROWS;
  localparam int WINDOW_COLUMNS = 31;
  localparam int SEARCH_DONE_DELAY = 255 + 16 * (CANDIDATE_ROWS - 1) + 4;  // block start to search result

  // RING
  localparam int RING_MACROS     = 8;
  localparam int RING_WORDS_PER_ROW = 128;
  localparam int RING_READ_LATENCY  = 2;                 // request cycle to capture register

  // PIPELINE
  localparam int LATENCY = 21;                           // last candidate sample to first tile write
  localparam int WARP_LATENCY = 11;                      // warp start to first warped pixel

  // Ring clamp: a window may lie at most ring_clamp(k) rows above the window k blocks to its left.
  function automatic int ring_clamp(input int k);
    return (14 * 720 - 240 * k - 300) / 720;
  endfunction

endpackage
