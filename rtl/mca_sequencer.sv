// Block sequencer for slices, search centres, block starts and DMA commands.
module mca_sequencer
  import mca_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,

  input  logic               slice_event,
  input  logic [3:0]         slice_bin,
  input  logic [11:0]        slice_g0,
  input  logic               slice_early,
  input  logic               sensor_reset_event,
  input  logic [11:0]        wr_row,
  input  logic [7:0]         wr_words,

  input  logic               enable,
  input  logic [15:0]        threshold,
  input  logic [9:0]         init,
  input  logic [209:0]       bin_config,
  output logic [4:0]         status_event,       // SENSOR_RESET, BIN_IGNORED, TRUNCATED, OVERRUN, SLICE_DONE
  output logic [9:0]         init_clear,
  output logic [7:0]         latency,
  output logic [10:0]        progress_tiles,
  output logic [10:0]        progress_overruns,

  input  logic [1:0]         frame_phase,
  input  logic               tile_ready,
  output logic               search_start,
  output logic               accumulate_start,
  input  logic               first_write,
  output logic               truncate,
  output logic               takeover,
  input  logic               stream_begun,
  output logic               void_end,
  input  logic               tile_written,

  output logic               dma_cmd_valid,
  input  logic               dma_cmd_ready,
  output logic               dma_cmd_end,
  output logic [3:0]         dma_cmd_bin,
  output logic [10:0]        dma_cmd_tiles,

  output logic               block_start,
  output logic [5:0]         block_bx,
  output logic [4:0]         block_by,
  output logic signed [7:0]  block_hx,
  output logic signed [4:0]  block_c,
  output logic [11:0]        block_g0,
  output logic [15:0]        block_threshold,
  input  logic               result_valid,
  input  logic signed [4:0]  result_dx,
  input  logic signed [2:0]  result_dy,
  input  logic               result_overrun,

  output logic               warp_start,
  output logic [5:0]         warp_bx,
  output logic [4:0]         warp_by,
  output logic signed [7:0]  warp_vx,
  output logic signed [4:0]  warp_vy,
  output logic signed [7:0]  warp_left_vx,
  output logic signed [4:0]  warp_left_vy,
  output logic signed [4:0]  warp_c,
  output logic [11:0]        warp_g0,
  output logic [7:0]         alpha,
  output logic               acc_init,
  output logic               acc_overrun
);

  // TIMING
  // The search result comes RESULT_DELAY cycles after the last candidate
  // sample, and the first tile word is written ACCUMULATE_DELAY cycles after
  // the first warped pixel, so the warp start delay sets the latency.
  localparam int RESULT_DELAY = 4;
  localparam int ACCUMULATE_DELAY = 5;
  localparam int WARP_START_DELAY = LATENCY - RESULT_DELAY - ACCUMULATE_DELAY - WARP_LATENCY;
  localparam int PIXEL_DELAY = WARP_START_DELAY + WARP_LATENCY;     // result to first warped pixel
  localparam int BLOCK_START_DELAY = 5;                             // search start to block start
  localparam int PRESENT_CYCLES = 64;                               // block ports ahead of block start
  localparam int BLOCK_CYCLES = 256;
  localparam int LAST_BX = BLOCKS_PER_BAND - 1;
  localparam int LAST_BLOCK = TILES_PER_SLICE - 1;
  localparam int CLAMP_BASE = ring_clamp(1);
  localparam logic signed [5:0] CLAMP_EMPTY = -6'sd32;

  localparam int SLICE_DONE = 0;
  localparam int OVERRUN = 1;
  localparam int TRUNCATED = 2;
  localparam int BIN_IGNORED = 3;
  localparam int SENSOR_RESET = 4;

  typedef enum logic [2:0] {
    IDLE,
    CENTRE,
    LIMITS,
    WORDS,
    ARMED
  } prepare_state_t;

  typedef struct packed {
    logic [3:0]         bin;
    logic [7:0]         alpha;
    logic signed [7:0]  start_vx;
    logic signed [4:0]  start_vy;
    logic               init;
    logic [11:0]        g0;
  } slice_settings_t;

  typedef struct packed {
    logic [5:0]         bx;
    logic [4:0]         by;
    logic signed [7:0]  hx;
    logic signed [4:0]  c;
    logic [11:0]        g0;
    logic [11:0]        late_row;     // g(T)
    logic [7:0]         late_limit;   // writer words from the start of row g(T) + 31
    logic               lapped;
    logic [7:0]         alpha;
    logic               init;
    logic               tag;
  } block_context_t;

  typedef struct packed {
    logic signed [7:0]  seed_x;
    logic signed [4:0]  c;
    logic signed [2:0]  dy;           // seed_y - c
  } store_entry_t;

  // SLICE STATE
  logic               latest_processed;
  logic               current_void;
  logic               ending_void;
  logic               command_void;
  logic               pending_valid;
  slice_settings_t    pending;
  logic               current_valid;
  logic               current_open;
  logic               current_tag;
  slice_settings_t    current;
  logic [10:0]        current_started;
  logic [10:0]        current_written;
  logic               ending_valid;
  logic [3:0]         ending_bin;
  logic [10:0]        ending_started;
  logic [10:0]        ending_written;
  logic               start_pending;
  logic               lapped;

  slice_settings_t    incoming;
  logic               incoming_processed;
  logic [11:0]        latest_offset;
  logic               latest_open;
  logic               latest_complete;
  logic               early_end;
  logic               reset_end;
  logic               cut_latest;
  logic               cut_pending;
  logic               replace_pending;
  logic               current_done;
  logic               ending_done;
  logic               promote;
  logic               command_free;
  logic               send_start;
  logic               send_end_ending;
  logic               send_end_current;
  logic               ending_tile;

  // BLOCK STATE
  prepare_state_t     state;
  logic [5:0]         bx;
  logic [4:0]         by;
  logic [1:0]         bx_residue;
  logic signed [5:0]  clamp_max [3];
  logic signed [5:0]  clamp_highest;
  store_entry_t       above;
  logic signed [6:0]  centre_y;
  logic signed [7:0]  hx;
  logic signed [4:0]  c;
  logic signed [9:0]  top_row;
  logic signed [10:0] x_sum;
  logic signed [10:0] left_sum;
  logic [9:0]         left_column;
  logic [7:0]         left_word;
  logic [8:0]         bottom_row;
  logic [8:0]         top_limited;
  logic [9:0]         x_max;
  logic [3:0]         clamped_rows;
  logic [4:0]         clamped_words;
  logic [6:0]         left_limited;
  logic [11:0]        late_row;
  logic [7:0]         late_limit;
  logic               present;
  logic               presented;
  logic [5:0]         presented_age;
  logic [11:0]        row_offset;
  logic [10:0]        words_reach;
  logic               reached;
  logic [8:0]         interval;
  logic               decide;
  logic [BLOCK_START_DELAY-1:0] start_delay;
  logic [1:0]         in_flight;

  block_context_t     context_store [2];
  logic               write_select;
  logic               read_select;
  block_context_t     result_context;

  logic [PIXEL_DELAY-2:0] result_age;
  logic signed [2:0]  result_dy_kept;
  logic signed [2:0]  warp_dy;
  logic               warp_clk;
  logic               ports_clk;
  logic               pending_clk;
  logic               current_clk;
  logic               finish;
  logic               keep_centre;
  logic signed [7:0]  result_vx;
  logic signed [4:0]  result_vy;
  logic signed [7:0]  warp_hx;
  logic [11:0]        warp_late_row;
  logic [7:0]         warp_late_limit;
  logic               late_overrun;
  logic [7:0]         warp_alpha;
  logic               warp_init;
  logic               warp_overrun;
  logic               warp_tag;
  logic [11:0]        late_delta;
  logic signed [7:0]  final_vx;
  logic signed [4:0]  final_vy;
  logic signed [7:0]  previous_vx;
  logic signed [4:0]  previous_vy;
  logic               acc_tag;
  logic [7:0]         latency_count;

  store_entry_t       store [BLOCKS_PER_BAND];
  logic               store_clk;

  logic [4:0]         events;
  logic [4:0]         events_q;
  logic [4:0]         events_qq;
  logic [9:0]         clears;
  logic [9:0]         clears_q;
  logic [9:0]         clears_qq;

  function automatic bit clamp_steps_of_three();
    for (int k = 1; k < BLOCKS_PER_BAND; k++) begin
      if (ring_clamp(k) != CLAMP_BASE - (k + 1) / 3) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic signed [7:0] clamp_x(input logic signed [7:0] value);
    if (value < -8'sd64) begin
      return -8'sd64;
    end
    if (value > 8'sd64) begin
      return 8'sd64;
    end
    return value;
  endfunction

  function automatic logic signed [4:0] clamp_y(input logic signed [4:0] value);
    if (value < -5'sd8) begin
      return -5'sd8;
    end
    if (value > 5'sd8) begin
      return 5'sd8;
    end
    return value;
  endfunction

  // SETTINGS OF AN INCOMING SLICE
  always_comb begin
    incoming = '0;
    incoming.bin = slice_bin;
    incoming.g0 = slice_g0;
    for (int b = 0; b < 10; b++) begin
      if (slice_bin == 4'(b)) begin
        incoming.alpha = bin_config[21 * b +: 8];
        incoming.start_vx = bin_config[21 * b + 8 +: 8];
        incoming.start_vy = bin_config[21 * b + 16 +: 5];
        incoming.init = init[b];
      end
    end
  end

  assign incoming_processed = slice_event && enable && slice_bin < 4'd10;

  // TRUNCATION
  // A slice ends early when the ring reports it short at the next slice
  // marker, or when the sensor resets before its last row is complete. Only
  // the slice that the ring wrote last can end early.
  assign latest_open = pending_valid || (current_valid && current_open);
  assign latest_offset = wr_row - (pending_valid ? pending.g0 : current.g0);
  assign latest_complete = latest_offset[11:9] != 3'd0 || (latest_offset == 12'd511 && wr_words == 8'd128);
  assign early_end = slice_event && slice_early && latest_processed;
  assign reset_end = sensor_reset_event && latest_processed && !latest_complete;
  assign cut_latest = (early_end || reset_end) && latest_open;
  assign cut_pending = cut_latest && pending_valid;
  assign truncate = cut_latest && !pending_valid;

  // SLICE HAND-OVER
  // A slice waits as pending until the current one has started all its
  // blocks; a closed slice with tiles still to write back moves to the ending
  // slot. A second slice marker while one is pending drops the pending one.
  assign current_done = current_valid && !current_open && current_written == current_started;
  assign ending_done = ending_valid && ending_written == ending_started;
  assign promote = pending_valid && !cut_pending && !tile_written && !start_pending
                && (!current_valid || (!current_open && !current_done && !ending_valid));
  assign replace_pending = incoming_processed && pending_valid && !cut_pending && !promote;
  assign ending_tile = tile_written && ending_valid && !ending_done;
  assign takeover = promote;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_processed <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (slice_event) begin
        latest_processed <= incoming_processed;
      end
      if (incoming_processed) begin
        pending_valid <= 1'b1;
      end else if (promote || cut_pending) begin
        pending_valid <= 1'b0;
      end
    end
  end

  mca_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (incoming_processed),
    .scan_mode (scan_mode),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= incoming;
    end
  end

  mca_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (promote),
    .scan_mode (scan_mode),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
    end else begin
      current <= pending;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_open <= 1'b0;
      current_tag <= 1'b0;
      current_started <= '0;
      current_written <= '0;
      ending_valid <= 1'b0;
      ending_void <= 1'b0;
      current_void <= 1'b0;
      ending_bin <= '0;
      ending_started <= '0;
      ending_written <= '0;
      start_pending <= 1'b0;
    end else begin
      if (promote) begin
        current_valid <= 1'b1;
        current_open <= 1'b1;
        current_tag <= !current_tag;
        current_started <= '0;
        current_written <= '0;
        current_void <= 1'b0;
        start_pending <= 1'b1;
      end else begin
        // A slice truncated before its first fetch beat was taken is void.
        if (truncate) begin
          current_void <= !stream_begun;
        end
        if (truncate || (decide && current_started == 11'(LAST_BLOCK))) begin
          current_open <= 1'b0;
        end
        if (decide) begin
          current_started <= current_started + 11'd1;
        end
        if (tile_written && !ending_tile) begin
          current_written <= current_written + 11'd1;
        end
        if (send_start) begin
          start_pending <= 1'b0;
        end
        if (send_end_current) begin
          current_valid <= 1'b0;
        end
      end

      if (promote && current_valid) begin
        ending_valid <= 1'b1;
        ending_void <= current_void;
        ending_bin <= current.bin;
        ending_started <= current_started;
        ending_written <= current_written;
      end else begin
        if (ending_tile) begin
          ending_written <= ending_written + 11'd1;
        end
        if (send_end_ending) begin
          ending_valid <= 1'b0;
        end
      end
    end
  end

  // DMA COMMANDS
  // Starts go first: an end that waits beside a start always belongs to a
  // slice whose last tile was written after that start was due. The current
  // slice's end waits for the ending slot's, so ends stay in slice order.
  assign command_free = !dma_cmd_valid || dma_cmd_ready;
  assign send_start = command_free && start_pending;
  assign send_end_ending = command_free && !start_pending && ending_done;
  assign send_end_current = command_free && !start_pending && !ending_valid && current_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_cmd_valid <= 1'b0;
      dma_cmd_end <= 1'b0;
      dma_cmd_bin <= '0;
      dma_cmd_tiles <= '0;
      command_void <= 1'b0;
    end else if (command_free) begin
      dma_cmd_valid <= send_start || send_end_ending || send_end_current;
      command_void <= !send_start && (send_end_ending ? ending_void : send_end_current && current_void);
      if (send_start) begin
        dma_cmd_end <= 1'b0;
        dma_cmd_bin <= current.bin;
        dma_cmd_tiles <= '0;
      end else if (send_end_ending) begin
        dma_cmd_end <= 1'b1;
        dma_cmd_bin <= ending_bin;
        dma_cmd_tiles <= ending_started;
      end else if (send_end_current) begin
        dma_cmd_end <= 1'b1;
        dma_cmd_bin <= current.bin;
        dma_cmd_tiles <= current_started;
      end
    end
  end

  // The end command of a void slice, taken by the DMA, ends the dropping of
  // that slice's stream.
  assign void_end = dma_cmd_valid && dma_cmd_ready && dma_cmd_end && command_void;

  // BLOCK PREPARATION
  // The next block's centre and rows are worked out while the previous block
  // runs: the centre from the block above, the window limits, then the rows
  // and words of the start rule and of the warp-start overrun test.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (truncate || decide) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    state <= current_valid && current_open && !promote ? CENTRE : IDLE;
        CENTRE:  state <= LIMITS;
        LIMITS:  state <= WORDS;
        default: state <= ARMED;
      endcase
    end
  end

  // The store is a delay line of one band. Block n reads the entry of block
  // n - 40, which is the 39th or 38th newest depending on whether block n - 2
  // has reached its warp.
  assign above = store[BLOCKS_PER_BAND - 1 - 32'(in_flight)];

  // c = max(clamp(seed_y), c_above - 1, floor_R), with neither extra term in
  // an INIT slice and no c_above in the first band.
  always_comb begin
    clamp_highest = clamp_max[0];
    for (int r = 1; r < 3; r++) begin
      if (clamp_max[r] > clamp_highest) begin
        clamp_highest = clamp_max[r];
      end
    end
    if (by == 5'd0 || current.init) begin
      centre_y = 7'(clamp_y(current.start_vy));
    end else begin
      centre_y = 7'(clamp_y(above.c + 5'(above.dy)));
      if (7'(above.c) - 7'sd1 > centre_y) begin
        centre_y = 7'(above.c) - 7'sd1;
      end
    end
    if (!current.init && 7'(clamp_highest) - 7'(CLAMP_BASE) > centre_y) begin
      centre_y = 7'(clamp_highest) - 7'(CLAMP_BASE);
    end
  end

  assign top_row = 10'({by, 4'd0}) + 10'(c) + 10'(DY_MIN);
  assign x_sum = 11'({bx, 4'd0}) + 11'(hx) + 11'sd22;
  assign left_sum = 11'({bx, 4'd0}) + 11'(hx) - 11'sd16;
  assign left_word = 8'((18'(left_column) * 18'd205) >> 10);
  assign left_limited = left_word > 8'd127 ? 7'd127 : 7'(left_word);

  // Window rows above the slice read row 0, so the warp keeps reading the top
  // row for one more block row per clamped row, and the writer can write
  // ceil(16 n / 5) more words meanwhile.
  assign clamped_rows = top_row < 10'sd0 ? 4'(-top_row) : 4'd0;

  always_comb begin
    case (clamped_rows)
      4'd0:    clamped_words = 5'd0;
      4'd1:    clamped_words = 5'd4;
      4'd2:    clamped_words = 5'd7;
      4'd3:    clamped_words = 5'd10;
      4'd4:    clamped_words = 5'd13;
      4'd5:    clamped_words = 5'd16;
      4'd6:    clamped_words = 5'd20;
      4'd7:    clamped_words = 5'd23;
      4'd8:    clamped_words = 5'd26;
      default: clamped_words = 5'd29;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hx <= '0;
      c <= '0;
      bottom_row <= '0;
      top_limited <= '0;
      x_max <= '0;
      left_column <= '0;
      late_row <= '0;
      late_limit <= '0;
    end else begin
      if (state == CENTRE) begin
        hx <= clamp_x(by == 5'd0 || current.init ? current.start_vx : above.seed_x);
        c <= 5'(centre_y);
      end
      if (state == LIMITS) begin
        bottom_row <= top_row > 10'sd511 - 10'(WINDOW_ROWS - 1) ? 9'd511 : 9'(top_row + 10'(WINDOW_ROWS - 1));
        top_limited <= top_row < 10'sd0 ? 9'd0 : 9'(top_row);
        x_max <= x_sum < 11'sd0 ? 10'd0 : (x_sum > 11'sd639 ? 10'd639 : 10'(x_sum));
        left_column <= left_sum < 11'sd0 ? 10'd0 : 10'(left_sum);
      end
      if (state == WORDS) begin
        late_row <= current.g0 + 12'(top_limited);
        late_limit <= 8'd128 + (left_limited < 7'd4 ? 8'd0 : 8'(left_limited - 7'd4)) - 8'(clamped_words);
      end
    end
  end

  // BLOCK PORTS
  // The search feed reads a block's first window rows before its start, so
  // the ports show the next block from at least PRESENT_CYCLES before
  // block_start, and change only after the previous block_start.
  assign present = state == ARMED && !presented && (start_delay == '0 || block_start) && !truncate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      presented <= 1'b0;
      presented_age <= '0;
    end else if (present) begin
      presented <= 1'b1;
      presented_age <= '0;
    end else begin
      if (decide || truncate) begin
        presented <= 1'b0;
      end
      if (presented_age != 6'(PRESENT_CYCLES - BLOCK_START_DELAY)) begin
        presented_age <= presented_age + 6'd1;
      end
    end
  end

  mca_clock_gate u_ports_gate (
    .clk       (clk),
    .enable    (present),
    .scan_mode (scan_mode),
    .gated_clk (ports_clk)
  );

  always_ff @(posedge ports_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_bx <= '0;
      block_by <= '0;
      block_hx <= '0;
      block_c <= '0;
      block_g0 <= '0;
      block_threshold <= '0;
    end else begin
      block_bx <= bx;
      block_by <= by;
      block_hx <= hx;
      block_c <= c;
      block_g0 <= current.g0;
      block_threshold <= threshold;
    end
  end

  // START RULE
  // The writer is far enough on the bottom row when word(x_max) - 40 words
  // are written, that is when 5 words + 204 reaches x_max.
  assign row_offset = wr_row - current.g0;
  assign words_reach = {1'b0, wr_words, 2'd0} + {3'd0, wr_words} + 11'd204;
  assign decide = state == ARMED && presented && presented_age == 6'(PRESENT_CYCLES - BLOCK_START_DELAY)
               && reached && tile_ready && interval[8] && frame_phase == 2'd3 && !truncate;
  assign search_start = decide;
  assign block_start = start_delay[BLOCK_START_DELAY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reached <= 1'b0;
      interval <= 9'(BLOCK_CYCLES);
      start_delay <= '0;
      in_flight <= '0;
    end else begin
      reached <= state == ARMED && (lapped || row_offset > 12'(bottom_row)
                                    || (row_offset == 12'(bottom_row) && words_reach >= {1'b0, x_max}));
      if (decide) begin
        interval <= 9'd1;
      end else if (!interval[8]) begin
        interval <= interval + 9'd1;
      end
      start_delay <= {start_delay[BLOCK_START_DELAY-2:0], decide};
      if (decide && !finish) begin
        in_flight <= in_flight + 2'd1;
      end else if (!decide && finish) begin
        in_flight <= in_flight - 2'd1;
      end
    end
  end

  // LAPPED SLICE
  // Row differences are taken modulo 4096, so once the writer is 2048 rows
  // past the slice's first row every later block of the slice has an overrun
  // and starts without waiting for the writer. Offsets just below zero, seen
  // before the slice's first row is written, do not count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lapped <= 1'b0;
    end else if (promote) begin
      lapped <= 1'b0;
    end else if (current_valid && row_offset[11] && row_offset[10:6] != 5'h1F) begin
      lapped <= 1'b1;
    end
  end

  // BLOCK ORDER AND RING CLAMP
  // R(k) drops by one every third block from R(1), so the clamp over all the
  // blocks to the left keeps one running maximum per residue of bx mod 3,
  // each counting c + R(1) - R(k).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bx <= '0;
      by <= '0;
      bx_residue <= '0;
      for (int r = 0; r < 3; r++) begin
        clamp_max[r] <= CLAMP_EMPTY;
      end
    end else if (promote) begin
      bx <= '0;
      by <= '0;
      bx_residue <= '0;
      for (int r = 0; r < 3; r++) begin
        clamp_max[r] <= CLAMP_EMPTY;
      end
    end else if (decide) begin
      if (bx == 6'(LAST_BX)) begin
        bx <= '0;
        by <= by + 5'd1;
        bx_residue <= '0;
        for (int r = 0; r < 3; r++) begin
          clamp_max[r] <= CLAMP_EMPTY;
        end
      end else begin
        bx <= bx + 6'd1;
        bx_residue <= bx_residue == 2'd2 ? 2'd0 : bx_residue + 2'd1;
        for (int r = 0; r < 3; r++) begin
          if (2'(r) == bx_residue) begin
            clamp_max[r] <= 6'(c) > clamp_max[r] ? 6'(c) : clamp_max[r];
          end else if (2'(r) == (bx_residue == 2'd0 ? 2'd2 : bx_residue - 2'd1)) begin
            clamp_max[r] <= clamp_max[r] + 6'sd1;
          end
        end
      end
    end
  end

  // SEARCH CONTEXTS
  // Two blocks overlap between the next search start and the search result.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= 1'b0;
      read_select <= 1'b0;
    end else begin
      if (decide) begin
        write_select <= !write_select;
      end
      if (result_valid) begin
        read_select <= !read_select;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_context
    logic           context_clk;
    block_context_t context_q;

    mca_clock_gate u_gate (
      .clk       (clk),
      .enable    (decide && write_select == 1'(i)),
      .scan_mode (scan_mode),
      .gated_clk (context_clk)
    );

    always_ff @(posedge context_clk or negedge rst_n) begin
      if (!rst_n) begin
        context_q <= '0;
      end else begin
        context_q <= '{
          bx:         bx,
          by:         by,
          hx:         hx,
          c:          c,
          g0:         current.g0,
          late_row:   late_row,
          late_limit: late_limit,
          lapped:     lapped,
          alpha:      current.alpha,
          init:       current.init,
          tag:        current_tag
        };
      end
    end

    assign context_store[i] = context_q;
  end

  assign result_context = context_store[read_select];

  // RESULT AND WARP START
  // The vector of a block with an overrun or in an INIT slice is its centre.
  assign keep_centre = result_context.init || result_overrun;
  assign result_vx = keep_centre ? result_context.hx : result_context.hx + 8'(result_dx);
  assign result_vy = keep_centre ? result_context.c : result_context.c + 5'(result_dy);
  assign result_dy_kept = keep_centre ? 3'sd0 : result_dy;
  assign warp_start = result_age[WARP_START_DELAY-1];
  assign finish = result_age[WARP_START_DELAY];
  assign accumulate_start = result_age[PIXEL_DELAY-4];
  // At the warp start the writer, counted in words from the start of row
  // g(T) + 31, must not have reached the block's late limit.
  assign late_delta = wr_row - warp_late_row;
  assign late_overrun = late_delta > 12'd32
                     || (late_delta == 12'd32 && 9'd128 + 9'(wr_words) >= 9'(warp_late_limit))
                     || (late_delta == 12'd31 && wr_words >= warp_late_limit);
  assign final_vx = warp_overrun || warp_init ? warp_hx : warp_vx;
  assign final_vy = warp_overrun || warp_init ? warp_c : warp_vy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_age <= '0;
      warp_overrun <= 1'b0;
      previous_vx <= '0;
      previous_vy <= '0;
    end else begin
      result_age <= {result_age[PIXEL_DELAY-3:0], result_valid};
      if (result_valid) begin
        warp_overrun <= result_overrun || result_context.lapped;
      end else if (warp_start && late_overrun) begin
        warp_overrun <= 1'b1;
      end
      if (finish) begin
        previous_vx <= final_vx;
        previous_vy <= final_vy;
      end
    end
  end

  mca_clock_gate u_warp_gate (
    .clk       (clk),
    .enable    (result_valid),
    .scan_mode (scan_mode),
    .gated_clk (warp_clk)
  );

  always_ff @(posedge warp_clk or negedge rst_n) begin
    if (!rst_n) begin
      warp_bx <= '0;
      warp_by <= '0;
      warp_vx <= '0;
      warp_vy <= '0;
      warp_dy <= '0;
      warp_left_vx <= '0;
      warp_left_vy <= '0;
      warp_c <= '0;
      warp_g0 <= '0;
      warp_hx <= '0;
      warp_late_row <= '0;
      warp_late_limit <= '0;
      warp_alpha <= '0;
      warp_init <= 1'b0;
      warp_tag <= 1'b0;
    end else begin
      warp_bx <= result_context.bx;
      warp_by <= result_context.by;
      warp_vx <= result_vx;
      warp_vy <= result_vy;
      warp_dy <= result_dy_kept;
      warp_left_vx <= result_context.bx == 6'd0 ? result_vx : previous_vx;
      warp_left_vy <= result_context.bx == 6'd0 ? result_vy : previous_vy;
      warp_c <= result_context.c;
      warp_g0 <= result_context.g0;
      warp_hx <= result_context.hx;
      warp_late_row <= result_context.late_row;
      warp_late_limit <= result_context.late_limit;
      warp_alpha <= result_context.alpha;
      warp_init <= result_context.init;
      warp_tag <= result_context.tag;
    end
  end

  // VECTOR STORE
  mca_clock_gate u_store_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_mode (scan_mode),
    .gated_clk (store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < BLOCKS_PER_BAND; e++) begin
        store[e] <= '0;
      end
    end else begin
      store[0] <= '{seed_x: clamp_x(final_vx), c: warp_c, dy: warp_overrun || warp_init ? 3'sd0 : warp_dy};
      for (int e = 1; e < BLOCKS_PER_BAND; e++) begin
        store[e] <= store[e - 1];
      end
    end
  end

  // ACCUMULATE CONTEXT
  // It changes in the cycle before the block's first warped pixel, when the
  // previous block's last pixel has gone into the accumulator.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha <= '0;
      acc_init <= 1'b0;
      acc_overrun <= 1'b0;
      acc_tag <= 1'b0;
    end else if (result_age[PIXEL_DELAY-2]) begin
      alpha <= warp_alpha;
      acc_init <= warp_init;
      acc_overrun <= warp_overrun;
      acc_tag <= warp_tag;
    end
  end

  // MEASURED LATENCY AND PROGRESS
  // The result comes RESULT_DELAY cycles after the last candidate sample, so
  // the count starts there and holds the latency in the cycle of the write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_count <= '0;
      latency <= '0;
      progress_overruns <= '0;
    end else begin
      if (result_valid) begin
        latency_count <= 8'(RESULT_DELAY + 1);
      end else if (latency_count != 8'hFF) begin
        latency_count <= latency_count + 8'd1;
      end
      if (promote) begin
        latency <= '0;
        progress_overruns <= '0;
      end else begin
        if (first_write && acc_tag == current_tag && latency_count > latency) begin
          latency <= latency_count;
        end
        if (finish && warp_overrun && warp_tag == current_tag) begin
          progress_overruns <= progress_overruns + 11'd1;
        end
      end
    end
  end

  assign progress_tiles = current_written;

  // STATUS EVENTS
  // Each event is held for two core cycles, so exactly one control clock
  // edge samples it.
  always_comb begin
    events = '0;
    events[SLICE_DONE] = dma_cmd_valid && dma_cmd_ready && dma_cmd_end;
    events[OVERRUN] = finish && warp_overrun;
    events[TRUNCATED] = cut_latest || replace_pending;
    events[BIN_IGNORED] = slice_event && slice_bin >= 4'd10;
    events[SENSOR_RESET] = sensor_reset_event;
    clears = '0;
    for (int b = 0; b < 10; b++) begin
      clears[b] = incoming_processed && incoming.init && slice_bin == 4'(b);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_q <= '0;
      events_qq <= '0;
      clears_q <= '0;
      clears_qq <= '0;
    end else begin
      events_q <= events;
      events_qq <= events_q;
      clears_q <= clears;
      clears_qq <= clears_q;
    end
  end

  assign status_event = events_q | events_qq;
  assign init_clear = clears_q | clears_qq;

  // CHECKS
  assert property (@(posedge clk) clamp_steps_of_three());
  assert property (@(posedge clk) !rst_n || !result_valid || frame_phase == 2'd3);
  assert property (@(posedge clk) !rst_n || !(tile_written && !current_valid && !ending_valid));
  assert property (@(posedge clk) !rst_n || !(decide && !current_open));

endmodule
