// Frame-buffer DMA model: answers start commands with tiles and checks every write-back beat.
module mca_tb_dma
  import mca_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dma_cmd_valid,
  output logic        dma_cmd_ready,
  input  logic        dma_cmd_end,
  input  logic [3:0]  dma_cmd_bin,
  input  logic [10:0] dma_cmd_tiles,
  output logic        dma_rd_valid,
  input  logic        dma_rd_ready,
  output logic [63:0] dma_rd_data,
  output logic        dma_rd_first,
  input  logic        dma_wr_valid,
  output logic        dma_wr_ready,
  input  logic [63:0] dma_wr_data,
  input  logic        dma_wr_last
);

  localparam int MAX_SLICES = 64;
  localparam int EXPECTED_BEATS = MAX_CHECKED_TILES * BEATS_PER_TILE;

  // CASES
  case_params_t cases [2];
  logic [63:0]  expected_first [EXPECTED_BEATS];
  logic [63:0]  expected_second [EXPECTED_BEATS];

  task automatic load_expected(input int index, input string path);
    if (index == 0)
      $readmemh(path, expected_first);
    else
      $readmemh(path, expected_second);
  endtask

  function automatic logic [63:0] expected_beat(int index, int beat);
    return (index == 0) ? expected_first[beat] : expected_second[beat];
  endfunction

  // SLICE PLAN
  // Every slice marker that the bench sends to an enabled bin is planned here before it is sent.
  typedef struct {
    int          id;
    int          bin;
    int          case_index;
    check_mode_t mode;
    int          check_tiles;
    int          unchanged_from;
  } plan_t;

  plan_t plan [$];
  int    plans_made = 0;

  // Tiles from unchanged_from on must come back as they were fetched.
  function automatic int expect_slice(int bin, int case_index, check_mode_t mode, int check_tiles,
                                      int unchanged_from = TILES_PER_SLICE);
    plan_t entry;
    entry.id = plans_made;
    entry.bin = bin;
    entry.case_index = case_index;
    entry.mode = mode;
    entry.check_tiles = check_tiles;
    entry.unchanged_from = unchanged_from;
    plan.push_back(entry);
    plans_made++;
    return entry.id;
  endfunction

  // SLICES SEEN
  int          slices = 0;
  int          slice_plan [MAX_SLICES];
  int          slice_bin [MAX_SLICES];
  int          slice_case [MAX_SLICES];
  check_mode_t slice_mode [MAX_SLICES];
  int          slice_check_tiles [MAX_SLICES];
  int          slice_unchanged_from [MAX_SLICES];
  int          fetched_beats [MAX_SLICES];
  int          written_beats [MAX_SLICES];
  int          unchanged_tiles [MAX_SLICES];
  bit          ended [MAX_SLICES];
  bit          abandoned [MAX_SLICES];
  int          end_tiles [MAX_SLICES];
  int          dropped_after_end [MAX_SLICES];
  longint      start_cycle [MAX_SLICES];
  longint      first_offer [MAX_SLICES];

  // timing of one slice
  int          timed_plan = 0;
  longint      tile_first_beat [TILES_PER_SLICE];
  longint      tile_fetched [TILES_PER_SLICE];
  bit          tile_unchanged [TILES_PER_SLICE];

  longint      cycle = 0;
  int          commands = 0;
  int          stray_taken = 0;
  int          beats_dropped = 0;

  function automatic int slice_of_plan(int id);
    for (int s = 0; s < slices; s++)
      if (slice_plan[s] == id)
        return s;
    return -1;
  endfunction

  // A new timed slice forgets the timing of the one before.
  function automatic void time_plan(int id);
    timed_plan = id;
    foreach (tile_first_beat[t])
      tile_first_beat[t] = -1;
    foreach (tile_fetched[t])
      tile_fetched[t] = -1;
    foreach (tile_unchanged[t])
      tile_unchanged[t] = 0;
  endfunction

  function automatic int written_tiles(int s);
    return (s < 0) ? 0 : written_beats[s] / BEATS_PER_TILE;
  endfunction

  function automatic int open_slice();
    for (int s = 0; s < slices; s++)
      if (!ended[s] && !abandoned[s])
        return s;
    return -1;
  endfunction

  function automatic int open_slices();
    int count;
    count = 0;
    for (int s = 0; s < slices; s++)
      if (!ended[s] && !abandoned[s])
        count++;
    return count;
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL: DMA %s at cycle %0d", message, cycle);
    $error("DMA %s", message);
    $finish;
  endtask

  // STREAM CONTROL
  int     init_last_pairs = PAIRS_PER_LINE;  // pairs sent on row 511 of an INIT slice
  int     fetch_stall_percent = 0;
  int     write_stall_percent = 0;
  int     command_stall_percent = 0;
  int     command_hold = 0;                // cycles that every command waits for dma_cmd_ready
  int     command_waited = 0;
  int     last_beat_delay = 0;             // cycles before the last beat of every fourth tile
  int     write_hold_slice = -1;           // hold dma_wr_ready low for write_hold_cycles
  int     write_hold_tile = -1;            // when this tile's beat write_hold_beat is presented
  int     write_hold_beat = 0;
  int     write_hold_cycles = 0;
  longint write_hold_start = -1;
  longint write_hold_end = -1;
  bit     command_block = 0;               // dma_cmd_ready low while set
  bit     write_block = 0;                 // dma_wr_ready low while set
  int     first_beat_delay = 0;            // cycles from a start command to the slice's first beat
  int     fetch_hold_plan = -1;            // the fetch stops before this slice's tile fetch_hold_tile
  int     fetch_hold_tile = 0;
  bit     fetch_hold_release = 0;
  longint fetch_hold_cycle = -1;           // cycle in which the fetch reached the held tile

  initial begin
    dma_cmd_ready = 0;
    dma_rd_valid = 0;
    dma_rd_data = '0;
    dma_rd_first = 0;
    dma_wr_ready = 0;
    foreach (tile_first_beat[t])
      tile_first_beat[t] = -1;
    foreach (tile_fetched[t])
      tile_fetched[t] = -1;
    foreach (tile_unchanged[t])
      tile_unchanged[t] = 0;
  end

  // The stalls come from a generator of their own, so that +seed alone sets them.
  int unsigned random_state = 32'h1234_5678;

  function automatic bit chance(int percent);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (random_state % 100) < percent;
  endfunction

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // CORE RESET
  // The DMA keeps a beat that it has offered but forgets every slice of the reset core. Beats up
  // to the third edge after the reset port falls still belong to the slice, because the reset is
  // taken through two flops.
  // No handshake counts before the first core reset has acted, since a random start state can
  // show any output until then.
  int reset_edges = 0;
  bit powered_up = 0;

  always @(posedge core_clk) begin
    reset_edges <= core_rst_n ? 0 : reset_edges + 1;
    if (!core_rst_n && reset_edges == 3)
      powered_up = 1;
    if (!core_rst_n && reset_edges == 3)
      for (int s = 0; s < slices; s++)
        if (!ended[s])
          abandoned[s] = 1;
  end

  // COMMANDS
  logic        last_cmd_valid = 0;
  logic        last_cmd_ready = 0;
  logic        last_cmd_end = 0;
  logic [3:0]  last_cmd_bin = '0;
  logic [10:0] last_cmd_tiles = '0;

  task automatic take_start(input int bin);
    plan_t entry;
    if (plan.size() == 0)
      fail($sformatf("start command for bin %0d without a slice marker for it", bin));
    if (open_slices() > 1)
      fail($sformatf("start command for bin %0d while %0d slices from slice %0d have not ended", bin, open_slices(),
                     open_slice()));
    entry = plan.pop_front();
    if (entry.bin != bin)
      fail($sformatf("start command for bin %0d, expected bin %0d", bin, entry.bin));
    if (slices == MAX_SLICES)
      fail("too many slices");
    slice_plan[slices] = entry.id;
    slice_bin[slices] = bin;
    slice_case[slices] = entry.case_index;
    slice_mode[slices] = entry.mode;
    slice_check_tiles[slices] = entry.check_tiles;
    slice_unchanged_from[slices] = entry.unchanged_from;
    fetched_beats[slices] = 0;
    written_beats[slices] = 0;
    unchanged_tiles[slices] = 0;
    ended[slices] = 0;
    abandoned[slices] = 0;
    end_tiles[slices] = -1;
    dropped_after_end[slices] = 0;
    start_cycle[slices] = cycle;
    first_offer[slices] = -1;
    $display("cycle %0d: start command, bin %0d, slice %0d", cycle, bin, slices);
    slices++;
  endtask

  task automatic take_end(input int bin, input int tiles);
    int s;
    s = open_slice();
    if (s < 0)
      fail($sformatf("end command for bin %0d without an open slice", bin));
    if (bin != slice_bin[s])
      fail($sformatf("end command for bin %0d, open slice %0d has bin %0d", bin, s, slice_bin[s]));
    if (written_beats[s] % BEATS_PER_TILE != 0)
      fail($sformatf("end command inside tile %0d of slice %0d", written_beats[s] / BEATS_PER_TILE, s));
    if (tiles != written_tiles(s))
      fail($sformatf("end command of slice %0d gives %0d tiles, %0d were written back", s, tiles, written_tiles(s)));
    ended[s] = 1;
    end_tiles[s] = tiles;
    $display("cycle %0d: end command, bin %0d, slice %0d, %0d tiles", cycle, bin, s, tiles);
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n && reset_edges == 0 && last_cmd_valid && !last_cmd_ready &&
        (!dma_cmd_valid || dma_cmd_end !== last_cmd_end || dma_cmd_bin !== last_cmd_bin ||
         (last_cmd_end && dma_cmd_tiles !== last_cmd_tiles)))
      fail("command changed before it was taken");
    if (powered_up && dma_cmd_valid && dma_cmd_ready) begin
      commands++;
      if (dma_cmd_end)
        take_end(int'(dma_cmd_bin), int'(dma_cmd_tiles));
      else
        take_start(int'(dma_cmd_bin));
    end
    last_cmd_valid <= dma_cmd_valid;
    last_cmd_ready <= dma_cmd_ready;
    last_cmd_end <= dma_cmd_end;
    last_cmd_bin <= dma_cmd_bin;
    last_cmd_tiles <= dma_cmd_tiles;
    if (dma_cmd_valid && dma_cmd_ready)
      command_waited = 0;
    else if (dma_cmd_valid)
      command_waited++;
    dma_cmd_ready <= !command_block && command_waited >= command_hold && !chance(command_stall_percent);
  end

  // FETCH STREAM
  int  fetch_slice = 0;
  int  fetch_tile = 0;
  int  fetch_beat = 0;
  bit  offered = 0;
  bit  offered_stray = 0;
  int  offered_slice = -1;
  int  delay_left = 0;
  int  delayed_tile = -1;
  bit  stray_request = 0;

  // A beat of no slice, offered only while no slice is fetched, so it never splits a tile.
  task automatic offer_stray();
    stray_request = 1;
  endtask

  function automatic bit fetch_pending();
    while (fetch_slice < slices && (ended[fetch_slice] || abandoned[fetch_slice] || fetch_tile == TILES_PER_SLICE)) begin
      fetch_slice++;
      fetch_tile = 0;
      fetch_beat = 0;
    end
    return fetch_slice < slices;
  endfunction

  function automatic bit write_hold_active();
    return write_hold_start >= 0 && cycle < write_hold_end;
  endfunction

  // The first beat of a slice waits first_beat_delay cycles after its start command, and the
  // held tile waits for its release.
  function automatic bit fetch_waits();
    if (fetch_tile == 0 && fetch_beat == 0 && cycle < start_cycle[fetch_slice] + first_beat_delay)
      return 1;
    if (slice_plan[fetch_slice] == fetch_hold_plan && fetch_tile == fetch_hold_tile && fetch_beat == 0 &&
        !fetch_hold_release) begin
      if (fetch_hold_cycle < 0) begin
        fetch_hold_cycle = cycle;
        $display("cycle %0d: fetch stream held before tile %0d of slice %0d", cycle, fetch_tile, fetch_slice);
      end
      return 1;
    end
    return 0;
  endfunction

  always @(posedge core_clk) begin
    if (powered_up && dma_rd_valid && dma_rd_ready) begin
      if (offered_stray) begin
        stray_taken++;
        offered_stray = 0;
      end else if (ended[offered_slice] || abandoned[offered_slice]) begin
        beats_dropped++;
        dropped_after_end[offered_slice]++;
      end else begin
        fetched_beats[offered_slice]++;
        if (slice_plan[offered_slice] == timed_plan && fetched_beats[offered_slice] % BEATS_PER_TILE == 0)
          tile_fetched[fetched_beats[offered_slice] / BEATS_PER_TILE - 1] = cycle;
        fetch_beat++;
        if (fetch_beat == BEATS_PER_TILE) begin
          fetch_beat = 0;
          fetch_tile++;
        end
      end
      offered = 0;
    end

    if (!offered) begin
      if (stray_request && !fetch_pending()) begin
        stray_request = 0;
        offered = 1;
        offered_stray = 1;
        dma_rd_data <= {$urandom, $urandom};
        dma_rd_first <= 0;
      end else if (fetch_pending() && !fetch_waits() && (write_hold_active() || !chance(fetch_stall_percent))) begin
        if (last_beat_delay > 0 && fetch_beat == BEATS_PER_TILE - 1 && fetch_tile % 4 == 3 &&
            delayed_tile != fetch_slice * TILES_PER_SLICE + fetch_tile) begin
          delayed_tile = fetch_slice * TILES_PER_SLICE + fetch_tile;
          delay_left = last_beat_delay;
        end
        if (delay_left > 0) begin
          delay_left--;
        end else begin
          offered = 1;
          offered_slice = fetch_slice;
          if (fetch_tile == 0 && fetch_beat == 0 && first_offer[fetch_slice] < 0)
            first_offer[fetch_slice] = cycle;
          dma_rd_data <= start_beat(cases[slice_case[fetch_slice]], fetch_tile, fetch_beat);
          dma_rd_first <= (fetch_tile == 0 && fetch_beat == 0);
        end
      end
    end
    dma_rd_valid <= offered;
  end

  // WRITE-BACK STREAM
  logic        last_wr_valid = 0;
  logic        last_wr_ready = 0;
  logic [63:0] last_wr_data = '0;
  logic        last_wr_last = 0;
  bit          tile_matches_expected = 0;
  bit          tile_matches_start = 0;
  int          first_expected_miss = -1;
  logic [63:0] first_expected_miss_got = '0;
  logic [63:0] first_expected_miss_want = '0;
  int          first_start_miss = -1;
  logic [63:0] first_start_miss_want = '0;

  task automatic report_mismatch(input int s, input int tile, input int beat, input logic [63:0] want,
                                 input logic [63:0] got, input string against);
    if (got === start_beat(cases[slice_case[s]], tile, beat))
      $display("tile %0d of slice %0d comes back as it was fetched", tile, s);
    $display("MISMATCH slice %0d bin %0d tile %0d (bx %0d, by %0d) beat %0d (row %0d, columns %0d..%0d): %s %016h, got %016h",
             s, slice_bin[s], tile, tile % BLOCKS_PER_BAND, tile / BLOCKS_PER_BAND, beat, beat / 4,
             4 * (beat % 4), 4 * (beat % 4) + 3, against, want, got);
    fail($sformatf("write-back data of tile %0d beat %0d", tile, beat));
  endtask

  task automatic check_beat(input int s, input logic [63:0] data, input logic last);
    int tile;
    int beat;
    logic [63:0] start_value;
    logic [63:0] expected_value;
    logic [63:0] expected_mask;
    tile = written_beats[s] / BEATS_PER_TILE;
    beat = written_beats[s] % BEATS_PER_TILE;
    if (tile >= TILES_PER_SLICE)
      fail($sformatf("write-back beyond the last tile of slice %0d", s));
    if (last !== (beat == BEATS_PER_TILE - 1))
      fail($sformatf("dma_wr_last is %b on beat %0d of tile %0d", last, beat, tile));
    if (beat == 0) begin
      if (fetched_beats[s] < (tile + 1) * BEATS_PER_TILE)
        fail($sformatf("tile %0d of slice %0d written back before its fetch was complete", tile, s));
      if (slice_plan[s] == timed_plan)
        tile_first_beat[tile] = cycle;
      tile_matches_expected = 1;
      tile_matches_start = 1;
      first_expected_miss = -1;
      first_start_miss = -1;
    end
    start_value = start_beat(cases[slice_case[s]], tile, beat);
    expected_value = (tile < slice_check_tiles[s]) ? expected_beat(slice_case[s], tile * BEATS_PER_TILE + beat) : '0;
    expected_mask = '1;
    if (tile >= slice_unchanged_from[s]) begin
      if (data !== start_value)
        report_mismatch(s, tile, beat, start_value, data, "expected unchanged");
      if (beat == BEATS_PER_TILE - 1)
        unchanged_tiles[s]++;
    end else case (slice_mode[s])
      CHECK_EXACT:
        if (tile < slice_check_tiles[s] && data !== expected_value)
          report_mismatch(s, tile, beat, expected_value, data, "expected");
      CHECK_UNCHANGED:
        if (data !== start_value)
          report_mismatch(s, tile, beat, start_value, data, "expected unchanged");
      CHECK_INIT:
        if ((data & init_mask(cases[slice_case[s]], tile, beat, init_last_pairs)) !==
            (init_beat(cases[slice_case[s]], tile, beat) & init_mask(cases[slice_case[s]], tile, beat, init_last_pairs)))
          report_mismatch(s, tile, beat, init_beat(cases[slice_case[s]], tile, beat), data, "expected at the start vector");
      CHECK_EXACT_OR_UNCHANGED, CHECK_INIT_OR_UNCHANGED:
        if (tile < slice_check_tiles[s]) begin
          if (slice_mode[s] == CHECK_INIT_OR_UNCHANGED) begin
            expected_mask = init_mask(cases[slice_case[s]], tile, beat, init_last_pairs);
            expected_value = init_beat(cases[slice_case[s]], tile, beat);
          end
          if ((data & expected_mask) !== (expected_value & expected_mask) && first_expected_miss < 0) begin
            first_expected_miss = beat;
            first_expected_miss_got = data;
            first_expected_miss_want = expected_value;
          end
          if (data !== start_value && first_start_miss < 0) begin
            first_start_miss = beat;
            first_start_miss_want = start_value;
          end
          tile_matches_expected &= ((data & expected_mask) === (expected_value & expected_mask));
          tile_matches_start &= (data === start_value);
        end
      default: ;
    endcase
    if (beat == BEATS_PER_TILE - 1 && slice_mode[s] inside {CHECK_EXACT_OR_UNCHANGED, CHECK_INIT_OR_UNCHANGED} &&
        tile < slice_check_tiles[s] && tile < slice_unchanged_from[s]) begin
      if (!tile_matches_expected && !tile_matches_start) begin
        $display("tile %0d is neither the expected result nor unchanged: unchanged differs first at beat %0d (start %016h)",
                 tile, first_start_miss, first_start_miss_want);
        report_mismatch(s, tile, first_expected_miss, first_expected_miss_want, first_expected_miss_got, "expected");
      end
      if (!tile_matches_expected) begin
        unchanged_tiles[s]++;
        if (slice_plan[s] == timed_plan)
          tile_unchanged[tile] = 1;
        $display("cycle %0d: tile %0d (bx %0d, by %0d) written back unchanged", cycle, tile,
                 tile % BLOCKS_PER_BAND, tile / BLOCKS_PER_BAND);
      end
    end
    written_beats[s]++;
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n && reset_edges == 0 && last_wr_valid && !last_wr_ready &&
        (!dma_wr_valid || dma_wr_data !== last_wr_data || dma_wr_last !== last_wr_last))
      fail("write-back beat changed before it was taken");
    if (powered_up && dma_wr_valid && dma_wr_ready) begin
      int s;
      s = open_slice();
      if (s < 0)
        fail("write-back beat with no open slice");
      check_beat(s, dma_wr_data, dma_wr_last);
    end
    last_wr_valid <= dma_wr_valid;
    last_wr_ready <= dma_wr_ready;
    last_wr_data <= dma_wr_data;
    last_wr_last <= dma_wr_last;

    if (write_hold_start < 0 && write_hold_slice >= 0 && write_hold_slice < slices &&
        written_beats[write_hold_slice] == write_hold_tile * BEATS_PER_TILE + write_hold_beat && dma_wr_valid) begin
      write_hold_start = cycle;
      write_hold_end = cycle + write_hold_cycles;
      $display("cycle %0d: dma_wr_ready held low for %0d cycles at tile %0d beat %0d", cycle, write_hold_cycles,
               write_hold_tile, write_hold_beat);
    end
    dma_wr_ready <= !write_block && !write_hold_active() && !chance(write_stall_percent);
  end

endmodule
