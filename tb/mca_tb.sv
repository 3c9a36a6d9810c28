// Top-level testbench of the motion-compensated slice accumulator.
module mca_tb;
  import mca_tb_pkg::*;

  // CLOCKS AND RESETS
  real period_ns = 8.695;
  real sensor_period_ns = 17.37;
  real sensor_phase_ns = 0.0;
  real ctrl_delay_ns = 0.3;              // ctrl_clk rises this long after every other core_clk rise

  logic core_clk = 0;
  logic ctrl_clk = 0;
  logic sensor_clk = 0;
  logic core_rst_n = 1;
  logic ctrl_rst_n = 1;
  logic sensor_rst_n = 1;

  // PORTS
  logic        sensor_valid;
  logic [11:0] sensor_pixel0;
  logic [11:0] sensor_pixel1;
  logic        sensor_line_start;
  logic        sensor_slice_start;
  logic [3:0]  sensor_bin;
  logic        dma_cmd_valid;
  logic        dma_cmd_ready;
  logic        dma_cmd_end;
  logic [3:0]  dma_cmd_bin;
  logic [10:0] dma_cmd_tiles;
  logic        dma_rd_valid;
  logic        dma_rd_ready;
  logic [63:0] dma_rd_data;
  logic        dma_rd_first;
  logic        dma_wr_valid;
  logic        dma_wr_ready;
  logic [63:0] dma_wr_data;
  logic        dma_wr_last;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        irq;
  logic        scan_en = 0;
  logic        scan_mode = 1;               // power-up only
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  mca dut (.*);

  mca_tb_sensor u_sensor (.*);

  mca_tb_dma u_dma (.*);

  mca_tb_axi u_axi (.*);

  // RUN SETTINGS
  string  test = "workload";
  string  case_name = "";
  int     seed = 1;
  int     check_blocks = 0;
  int     extra_pairs_row = 3;
  longint timeout_cycles = 0;
  longint core_cycle = 0;
  string  then_test = "";           // second test of the run
  string  then_case = "";
  string  then_next = "";
  bit     chained = 0;
  case_params_t params [2];
  int     case_hx [2][MAX_CHECKED_TILES];  // centre of each block by the model, from vectors.txt
  int     case_c [2][MAX_CHECKED_TILES];

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s at cycle %0d", message, core_cycle);
    $error("%s", message);
    $finish;
  endtask

  // CLOCK GENERATORS
  // Edges are placed at absolute times so that rounding to the time precision does not accumulate.
  task automatic run_core_clock();
    longint half;
    half = 0;
    forever begin
      half++;
      #(half * period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_ctrl_clock();
    longint half;
    half = 0;
    forever begin
      #((half + 0.5) * period_ns + ctrl_delay_ns - $realtime);
      ctrl_clk = (half % 2 == 0);
      half++;
    end
  endtask

  task automatic run_sensor_clock();
    longint half;
    half = 0;
    forever begin
      #(sensor_phase_ns + half * sensor_period_ns / 2.0 - $realtime);
      sensor_clk = (half % 2 == 0);
      half++;
    end
  endtask

  // WATCHDOG
  initial begin
    wait (timeout_cycles > 0);
    wait (core_cycle >= timeout_cycles);
    fail($sformatf("watchdog, run %s exceeded %0d core cycles", test, timeout_cycles));
  end

  // PORTS IN RESET
  // A reset port is taken through two flops, so the ports behind it are judged from the fourth edge
  // after it falls until the third edge after it rises.
  int core_low_edges = 0;
  int core_high_edges = 100;
  int core_last_low_run = 0;
  int ctrl_low_edges = 0;
  int ctrl_high_edges = 100;
  int ctrl_last_low_run = 0;

  function automatic bit judged_in_reset(int low_edges, int high_edges, int last_low_run);
    return low_edges >= 4 || (high_edges >= 1 && high_edges <= 3 && last_low_run >= 4);
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      if (core_high_edges == 0)
        core_last_low_run = core_low_edges;
      core_high_edges = core_high_edges + 1;
      core_low_edges = 0;
    end
    if (judged_in_reset(core_low_edges, core_high_edges, core_last_low_run) &&
        (dma_rd_ready !== 0 || dma_wr_valid !== 0 || dma_cmd_valid !== 0))
      fail($sformatf("DMA port active during core reset: dma_rd_ready %b dma_wr_valid %b dma_cmd_valid %b",
                     dma_rd_ready, dma_wr_valid, dma_cmd_valid));
    if (judged_in_reset(core_low_edges, core_high_edges, core_last_low_run) &&
        (dma_cmd_end !== 0 || dma_cmd_bin !== 0 || dma_cmd_tiles !== 0 || dma_wr_last !== 0))
      fail($sformatf("DMA interface not cleared during core reset: dma_cmd_end %b dma_cmd_bin %h dma_cmd_tiles %h dma_wr_last %b",
                     dma_cmd_end, dma_cmd_bin, dma_cmd_tiles, dma_wr_last));
  end

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      ctrl_low_edges = ctrl_low_edges + 1;
      ctrl_high_edges = 0;
    end else begin
      if (ctrl_high_edges == 0)
        ctrl_last_low_run = ctrl_low_edges;
      ctrl_high_edges = ctrl_high_edges + 1;
      ctrl_low_edges = 0;
    end
    if (judged_in_reset(ctrl_low_edges, ctrl_high_edges, ctrl_last_low_run) &&
        (axi_awready !== 0 || axi_wready !== 0 || axi_arready !== 0 || axi_bvalid !== 0 || axi_rvalid !== 0 ||
         irq !== 0))
      fail($sformatf("AXI port or irq active during control reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, irq));
    if (judged_in_reset(ctrl_low_edges, ctrl_high_edges, ctrl_last_low_run) &&
        (axi_bresp !== 0 || axi_rresp !== 0 || axi_rdata !== 0))
      fail($sformatf("AXI slave not cleared during control reset: bresp %b rresp %b rdata %h", axi_bresp, axi_rresp,
                     axi_rdata));
  end

  // INTERRUPT WITH NOTHING ENABLED
  logic [4:0] irq_enable_shadow = '0;
  int         irq_enable_quiet = 0;

  always @(negedge ctrl_rst_n)
    irq_enable_shadow = '0;

  always @(posedge ctrl_clk) begin
    irq_enable_quiet <= (irq_enable_shadow == 0) ? irq_enable_quiet + 1 : 0;
    if (ctrl_rst_n && ctrl_high_edges > 4 && irq_enable_quiet > 4 && irq !== 0)
      fail("irq high while IRQ_ENABLE is zero");
  end

  // CASES
  // reference texture values
  task automatic check_texture();
    if (texture(1, 0, 0) != 'h7EB || texture(1, -1, -1) != 'h9C4 || texture(2, 511, 639) != 'h5F4 ||
        texture(7, -20, 700) != 'h1BB)
      fail("texture function disagrees with the values given with the cases");
  endtask

  // One line a block: n, bx, by, hx, c, vx, vy and SAD, in decimal.
  task automatic load_vectors(input int index, input string path, input int blocks);
    int file;
    int fields [8];
    file = $fopen(path, "r");
    if (file == 0)
      fail({"cannot read ", path});
    for (int n = 0; n < blocks; n++) begin
      if ($fscanf(file, "%d %d %d %d %d %d %d %d", fields[0], fields[1], fields[2], fields[3], fields[4], fields[5],
                  fields[6], fields[7]) != 8 || fields[0] != n)
        fail($sformatf("%s: line of block %0d unreadable", path, n));
      case_hx[index][n] = fields[3];
      case_c[index][n] = fields[4];
    end
    $fclose(file);
  endtask

  task automatic load_case(input int index, input string name);
    logic [31:0] words [18];
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (words[k])
      words[k] = 'x;
    $readmemh({folder, "params.hex"}, words);
    if ($isunknown(words[16]))
      fail({"cannot read ", folder, "params.hex"});
    params[index].seed = words[0];
    params[index].kind = $signed(words[1]);
    params[index].level = $signed(words[2]);
    params[index].mx = $signed(words[3]);
    params[index].my = $signed(words[4]);
    params[index].sx = $signed(words[5]);
    params[index].sy = $signed(words[6]);
    params[index].altx = $signed(words[7]);
    params[index].bin = $signed(words[8]);
    params[index].alpha = $signed(words[9]);
    params[index].start_vx = $signed(words[10]);
    params[index].start_vy = $signed(words[11]);
    params[index].threshold = $signed(words[12]);
    params[index].init = $signed(words[13]);
    params[index].line_clocks = $signed(words[14]);
    params[index].blank_lines = $signed(words[15]);
    params[index].blocks = $signed(words[16]);
    if (params[index].blocks > MAX_CHECKED_TILES)
      fail($sformatf("case %s has more blocks than the bench holds", name));
    u_dma.cases[index] = params[index];
    u_dma.load_expected(index, {folder, "expected.hex"});
    load_vectors(index, {folder, "vectors.txt"}, params[index].blocks);
    $display("case %s: seed %0d kind %0d level %0d motion (%0d, %0d) scale (%0d, %0d) alternate %0d bin %0d alpha %0d start (%0d, %0d) threshold %0d init %0d line %0d clocks, %0d blank lines, %0d blocks",
             name, params[index].seed, params[index].kind, params[index].level, params[index].mx, params[index].my,
             params[index].sx, params[index].sy, params[index].altx, params[index].bin, params[index].alpha,
             params[index].start_vx, params[index].start_vy, params[index].threshold, params[index].init,
             params[index].line_clocks, params[index].blank_lines, params[index].blocks);
  endtask

  function automatic int blocks_to_check(int index);
    return (check_blocks > 0 && check_blocks < params[index].blocks) ? check_blocks : params[index].blocks;
  endfunction

  // REGISTER ACCESS
  function automatic int register_index(logic [11:0] address);
    return int'(address[11:2]);
  endfunction

  // The shadow of IRQ_ENABLE takes the union of the old and new values while a write is under way.
  task automatic write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    bit enable_write;
    enable_write = register_index(address) == register_index(REG_IRQ_ENABLE) && strobe[0];
    if (enable_write)
      irq_enable_shadow = irq_enable_shadow | data[4:0];
    u_axi.write(address, data, strobe, response);
    if (enable_write && response === RESP_OKAY)
      irq_enable_shadow = data[4:0];
    if (response !== RESP_OKAY)
      fail($sformatf("write to 0x%03h answered %b", address, response));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    write_strobe(address, data, 4'hF);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response !== RESP_OKAY)
      fail($sformatf("read of 0x%03h answered %b", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%03h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  task automatic read_status(output logic [4:0] status);
    logic [31:0] data;
    read_register(REG_STATUS, data);
    status = data[4:0];
  endtask

  task automatic clear_status();
    write_register(REG_STATUS, 32'h1F);
  endtask

  task automatic expect_status_bit(input int bit_index, input bit value, input string what);
    logic [4:0] status;
    read_status(status);
    if (status[bit_index] !== value)
      fail($sformatf("%s: STATUS %05b, bit %0d should be %0d", what, status, bit_index, value));
  endtask

  task automatic expect_no_overrun(input string what);
    expect_status_bit(STATUS_OVERRUN, 0, {what, ", OVERRUN must stay clear"});
  endtask

  task automatic program_bin(input case_params_t p, input int bin, input int alpha);
    case_params_t copy;
    copy = p;
    copy.alpha = alpha;
    write_register(REG_BIN_CFG + 12'(4 * bin), bin_config_word(copy));
  endtask

  task automatic program_case(input case_params_t p, input int bin);
    logic [31:0] init;
    program_bin(p, bin, p.alpha);
    write_register(REG_THRESHOLD, 32'(p.threshold));
    read_register(REG_INIT, init);
    init[bin] = (p.init != 0);
    write_register(REG_INIT, init);
    write_register(REG_CTRL, 32'h1);
    expect_register(REG_BIN_CFG + 12'(4 * bin), 32'h1F_FFFF, bin_config_word(p), "BIN_CFG as programmed");
    expect_register(REG_THRESHOLD, 32'hFFFF, 32'(p.threshold), "THRESHOLD as programmed");
    expect_register(REG_INIT, 32'h3FF, init, "INIT as programmed");
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL as programmed");
  endtask

  // RESETS
  realtime reset_asserted_at = 0;

  task automatic assert_resets(input bit core, input bit ctrl, input bit sensor);
    if (core)
      core_rst_n = 0;
    if (ctrl)
      ctrl_rst_n = 0;
    if (sensor)
      sensor_rst_n = 0;
    reset_asserted_at = $realtime;
  endtask

  task automatic release_resets(input bit core, input bit ctrl, input bit sensor);
    if (reset_asserted_at + 16.0 * period_ns > $realtime)
      #(reset_asserted_at + 16.0 * period_ns - $realtime);
    if (core)
      core_rst_n = 1;
    if (ctrl)
      ctrl_rst_n = 1;
    if (sensor)
      sensor_rst_n = 1;
  endtask

  task automatic hold_resets(input bit core, input bit ctrl, input bit sensor);
    assert_resets(core, ctrl, sensor);
    release_resets(core, ctrl, sensor);
  endtask

  // first access after a reset
  bit stray_pair_sent = 0;

  task automatic access_after_reset(input bit sensor_pair);
    logic [31:0] data;
    logic [1:0] response;
    u_dma.offer_stray();
    stray_pair_sent = !sensor_pair;
    if (sensor_pair)
      fork
        begin
          u_sensor.send_stray(1, 0, 0);
          stray_pair_sent = 1;
        end
      join_none
    @(posedge ctrl_clk);
    u_axi.read(REG_ID, data, response);
    if (response !== RESP_OKAY || data !== ID_VALUE)
      fail($sformatf("read of ID in the first cycle after a reset gives %08h, %b", data, response));
    wait (stray_pair_sent);
  endtask

  // A reset synchronizer that starts low gives its domain no falling reset edge in simulation, and
  // a flop behind a closed clock gate then keeps its random start. The reset ports therefore fall in
  // scan mode, which takes them straight to the domains, before the first core and control edges.
  // Scan mode ends after three edges of every clock, once the synchronizers hold the reset as well.
  task automatic power_up();
    int offset_ps;
    offset_ps = $urandom_range(0, int'(period_ns * 1000.0));
    #(period_ns / 4.0);
    assert_resets(1, 1, 1);
    u_dma.offer_stray();
    fork
      u_sensor.send_stray(4, 1, 0);
    join_none

    fork
      repeat (3) @(posedge core_clk);
      repeat (3) @(posedge ctrl_clk);
      repeat (3) @(posedge sensor_clk);
    join
    scan_mode = 0;

    if (reset_asserted_at + 16.0 * period_ns > $realtime)
      #(reset_asserted_at + 16.0 * period_ns - $realtime);
    $asserton;
    #(offset_ps / 1000.0);
    release_resets(1, 1, 1);
    access_after_reset(1);
    repeat (8)
      @(posedge core_clk);
    if (u_dma.stray_taken == 0)
      fail("the fetch beat offered during power-up reset was not taken");
  endtask

  // SENSOR
  // A short row carries 8 pairs in a line of short_clocks clocks, so the lines after it come early.
  // A long row carries 8 pairs beyond the 320th, which the block drops. The sensor pauses for
  // pause_lines line periods before row pause_row.
  int short_clocks = 40;
  int pause_row = -1;
  int pause_lines = 0;

  // A first test can leave its slice's rows streaming in the background. A second test that needs a
  // quiet sensor stops them at the next row with stop_rows.
  int rows_epoch = 0;
  int rows_senders = 0;

  task automatic send_rows(input case_params_t p, input int bin, input int first_row, input int last_row,
                           input bit marker, input int short_row, input int long_row = -1, input int short_count = 1);
    int epoch;
    epoch = rows_epoch;
    rows_senders++;
    for (int row = first_row; row <= last_row && epoch == rows_epoch; row++) begin
      if (row == pause_row && pause_lines > 0) begin
        $display("cycle %0d: sensor pauses for %0d line periods before row %0d", core_cycle, pause_lines, row);
        u_sensor.idle(pause_lines * p.line_clocks);
      end
      if (row >= short_row && row < short_row + short_count)
        u_sensor.send_line(p, row, marker && row == 0, bin, 8, short_clocks);
      else if (row == long_row)
        u_sensor.send_line(p, row, marker && row == 0, bin, PAIRS_PER_LINE + 8, p.line_clocks);
      else
        u_sensor.send_line(p, row, marker && row == 0, bin, PAIRS_PER_LINE, p.line_clocks);
    end
    rows_senders--;
  endtask

  task automatic stop_rows();
    rows_epoch++;
    wait (rows_senders == 0);
  endtask

  task automatic send_blank(input case_params_t p);
    u_sensor.idle(p.blank_lines * p.line_clocks);
  endtask

  // SENSOR SAMPLES
  // Core cycle of the sensor edge that took each pair of the latest slice, -1 until it is taken.
  // The writer cannot count a word before its last pixel has been taken at the pins.
  longint pair_cycle [SLICE_ROWS][PAIRS_PER_LINE];

  initial
    foreach (pair_cycle[r, k])
      pair_cycle[r][k] = -1;

  always @(posedge sensor_clk) begin
    if (sensor_valid === 1 && u_sensor.pair_row >= 0 && u_sensor.pair_row < SLICE_ROWS &&
        u_sensor.pair_index < PAIRS_PER_LINE) begin
      if (u_sensor.pair_row == 0 && u_sensor.pair_index == 0)
        foreach (pair_cycle[r, k])
          pair_cycle[r][k] = -1;
      pair_cycle[u_sensor.pair_row][u_sensor.pair_index] = core_cycle;
    end
  end

  // First cycle in which the writer can be on slice row `row` with `words` words written, or past
  // it; -1 while the pins have not delivered that far.
  function automatic longint writer_reach(int row, int words);
    int pair;
    if (row < 0 || row >= SLICE_ROWS)
      return -1;
    pair = (words <= 0) ? 0 : (5 * words - 1) / 2;
    if (pair < PAIRS_PER_LINE && pair_cycle[row][pair] >= 0)
      return pair_cycle[row][pair];
    if (row + 1 < SLICE_ROWS && pair_cycle[row + 1][0] >= 0)
      return pair_cycle[row + 1][0];
    return -1;
  endfunction

  // Time of the sensor_clk rise that takes a pair in core cycle `target`, or -1 where no rise
  // falls in that cycle. Core rise m comes at (m - 0.5) period_ns and a pair counts the core rises
  // before its own edge.
  function automatic realtime sensor_edge_in(longint target);
    realtime edge_time;
    longint count;
    count = longint'($ceil(((target - 0.5) * period_ns - sensor_phase_ns) / sensor_period_ns));
    edge_time = sensor_phase_ns + count * sensor_period_ns;
    return (edge_time < (target + 0.5) * period_ns) ? edge_time : -1;
  endfunction

  // START RULE
  // Block n starts once the writer is past its bottom window row B, or on B with word(x_max) - 40
  // words, and writes its first tile word FIRST_WRITE_CYCLES later; the write-back follows.
  task automatic check_start_rule(input int index, input int blocks);
    int bx;
    int by;
    int bottom;
    int words;
    longint reach;
    int checked;
    checked = 0;
    for (int n = 0; n < blocks; n++) begin
      if (u_dma.tile_first_beat[n] < 0)
        continue;
      bx = n % BLOCKS_PER_BAND;
      by = n / BLOCKS_PER_BAND;
      bottom = clamp(16 * by + case_c[index][n] + DY_MIN + CANDIDATE_ROWS + 14, 0, SLICE_ROWS - 1);
      words = clamp(clamp(16 * bx + case_hx[index][n] + 22, 0, 639) / 5 - 40, 0, 128);
      reach = writer_reach(bottom, words);
      if (reach < 0 || u_dma.tile_first_beat[n] < reach + FIRST_WRITE_CYCLES)
        fail($sformatf("block %0d first written back in cycle %0d, but the pins delivered word %0d of its bottom row %0d only in cycle %0d",
                       n, u_dma.tile_first_beat[n], words, bottom, reach));
      checked++;
    end
    $display("start rule: %0d blocks written back after the writer reached their bottom rows", checked);
  endtask

  // OVERRUNS FROM THE PINS' TIMING
  // Block n is prepared no earlier than block n - 1's start. With the DMA always ready, the first
  // write-back beat comes at most BEAT_SLACK cycles after the tile write, and the writer counts a
  // word at most WRITER_LAG cycles after its last pixel reached the pins. Writer positions are
  // counted in words, 128 to a slice row.
  localparam int BEAT_SLACK = 8;
  localparam int WRITER_LAG = 16;
  localparam int OUTCOME_EXACT = 0;
  localparam int OUTCOME_UNCHANGED = 1;

  // Position that the pins had delivered by a cycle; the writer is never further on.
  function automatic int pins_position(longint cycle);
    int row;
    int pairs;
    row = 0;
    while (row + 1 < SLICE_ROWS && pair_cycle[row + 1][0] >= 0 && pair_cycle[row + 1][0] <= cycle)
      row++;
    pairs = 0;
    while (pairs < PAIRS_PER_LINE && pair_cycle[row][pairs] >= 0 && pair_cycle[row][pairs] <= cycle)
      pairs++;
    return 128 * row + 2 * pairs / 5;
  endfunction

  // Words from the start of row g(T) + 31 at which the warp start test fires.
  function automatic int warp_limit(int n, int c, int hx);
    int top;
    int low_word;
    top = 16 * (n / BLOCKS_PER_BAND) + c + DY_MIN;
    low_word = clamp(16 * (n % BLOCKS_PER_BAND) + hx - 16, 0, 639) / 5;
    return 128 + ((low_word > 4) ? low_word - 4 : 0) - ((top < 0) ? (16 * -top + 4) / 5 : 0);
  endfunction

  // What block n can come back as: bit OUTCOME_EXACT for the block accumulated on its own grid and
  // bit OUTCOME_UNCHANGED for an overrun. `warp_fires` means that the warp start test certainly
  // fires, `top_overrun` that the search reads of the top row are certainly overruns, and
  // `top_clean` rules out any such overrun.
  task automatic predict_block(input int index, input int n, output int outcomes, output bit warp_fires,
                               output bit top_overrun, output bit top_clean);
    int c;
    int hx;
    int top;
    int first_word;
    int fire;
    longint prepared;
    longint start;
    longint warp_early;
    longint warp_late;
    c = case_c[index][n];
    hx = case_hx[index][n];
    top = clamp(16 * (n / BLOCKS_PER_BAND) + c + DY_MIN, 0, SLICE_ROWS - 1);
    first_word = clamp(16 * (n % BLOCKS_PER_BAND) + hx - 8, 0, 639) / 5;
    prepared = u_dma.tile_first_beat[n - 1] - FIRST_WRITE_CYCLES;
    start = u_dma.tile_first_beat[n] - FIRST_WRITE_CYCLES;

    // warp start from t0 + 4 to t0 + 16
    warp_early = start - BEAT_SLACK + FIRST_WRITE_CYCLES - SPECIFIED_LATENCY + 4;
    warp_late = start + FIRST_WRITE_CYCLES - SPECIFIED_LATENCY + 16;

    fire = 128 * (top + 31) + warp_limit(n, c, hx);
    outcomes = 0;
    if (pins_position(warp_late) >= fire)
      outcomes |= 1 << OUTCOME_UNCHANGED;
    if (pins_position(warp_early - WRITER_LAG) < fire)
      outcomes |= 1 << OUTCOME_EXACT;
    warp_fires = !outcomes[OUTCOME_EXACT];
    top_overrun = pins_position(prepared - BEAT_SLACK - WRITER_LAG) > 128 * (top + 32) + first_word;
    top_clean = pins_position(start) <= 128 * (top + 32) + first_word;
  endtask

  function automatic string outcome_text(int outcomes);
    if (outcomes[OUTCOME_EXACT] && outcomes[OUTCOME_UNCHANGED])
      return "exact or unchanged";
    if (outcomes[OUTCOME_EXACT])
      return "exact";
    if (outcomes[OUTCOME_UNCHANGED])
      return "unchanged";
    return "neither";
  endfunction

  // Band 1 of a timed slice against what the overrun rules allow from the pins' timing, and band 0
  // with no tile unchanged.
  task automatic check_outcomes(input int index);
    int outcomes;
    bit warp_fires;
    bit top_overrun;
    bit top_clean;
    int outcome;
    for (int n = 0; n < BLOCKS_PER_BAND; n++)
      if (u_dma.tile_unchanged[n])
        fail($sformatf("tile %0d of band 0 came back unchanged", n));
    for (int n = BLOCKS_PER_BAND; n < 2 * BLOCKS_PER_BAND; n++) begin
      predict_block(index, n, outcomes, warp_fires, top_overrun, top_clean);
      outcome = u_dma.tile_unchanged[n] ? OUTCOME_UNCHANGED : OUTCOME_EXACT;
      if (!outcomes[outcome])
        fail($sformatf("block %0d came back %s, but the overrun rules allow only %s", n, outcome_text(1 << outcome),
                       outcome_text(outcomes)));
    end
  endtask

  // WAITING FOR TILES
  task automatic wait_tiles(input int plan, input int tiles, input longint limit, input string what);
    longint start;
    start = core_cycle;
    while (u_dma.written_tiles(u_dma.slice_of_plan(plan)) < tiles) begin
      @(posedge core_clk);
      if (core_cycle - start > limit)
        fail($sformatf("%s: %0d of %0d tiles written back after %0d cycles", what,
                       u_dma.written_tiles(u_dma.slice_of_plan(plan)), tiles, limit));
    end
  endtask

  task automatic wait_end(input int plan, input longint limit, input string what);
    longint start;
    int s;
    start = core_cycle;
    forever begin
      s = u_dma.slice_of_plan(plan);
      if (s >= 0 && u_dma.ended[s])
        break;
      @(posedge core_clk);
      if (core_cycle - start > limit)
        fail($sformatf("%s: no end command after %0d cycles", what, limit));
    end
  endtask

  task automatic wait_start(input int plan, input longint limit, input string what);
    longint start;
    start = core_cycle;
    while (u_dma.slice_of_plan(plan) < 0) begin
      @(posedge core_clk);
      if (core_cycle - start > limit)
        fail($sformatf("%s: no start command after %0d cycles", what, limit));
    end
  endtask

  function automatic longint slice_cycles(case_params_t p, int blocks);
    return longint'(2 * p.line_clocks) * (24 + 16 * ((blocks + BLOCKS_PER_BAND - 1) / BLOCKS_PER_BAND)) + 20000;
  endfunction

  // FIGURES AND CLOSING CHECKS
  task automatic report_latency();
    logic [31:0] data;
    read_register(REG_LATENCY, data);
    $display("FIGURE latency_cycles %0d", data[7:0]);
    if (data[7:0] > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles is over the limit of %0d", data[7:0], LATENCY_LIMIT));
    if (data[7:0] != SPECIFIED_LATENCY)
      fail($sformatf("latency %0d cycles, the specification gives exactly %0d", data[7:0], SPECIFIED_LATENCY));
  endtask

  task automatic check_progress(input int plan, input int overrun_blocks);
    logic [31:0] data;
    int tiles_before;
    int tiles_after;
    int s;
    s = u_dma.slice_of_plan(plan);
    tiles_before = u_dma.written_tiles(s);
    read_register(REG_PROGRESS, data);
    tiles_after = u_dma.written_tiles(s);
    if (int'(data[10:0]) < tiles_before - 1 || int'(data[10:0]) > tiles_after)
      fail($sformatf("PROGRESS gives %0d tiles written back, the DMA saw %0d to %0d", data[10:0], tiles_before, tiles_after));
    if (overrun_blocks >= 0 && int'(data[26:16]) != overrun_blocks)
      fail($sformatf("PROGRESS gives %0d overrun blocks, %0d tiles came back unchanged", data[26:16], overrun_blocks));
    $display("PROGRESS: %0d tiles written back, %0d overrun blocks", data[10:0], data[26:16]);
  endtask

  task automatic report_intervals(input int blocks, input bit figure);
    longint total;
    longint count;
    longint band_lag;
    longint worst_lag;
    longint interval;
    longint whole;
    real mean;
    real per_block;
    total = 0;
    count = 0;
    worst_lag = 0;
    for (int band = 0; band * BLOCKS_PER_BAND < blocks; band++) begin
      band_lag = 0;
      for (int bx = 0; bx + 1 < BLOCKS_PER_BAND && band * BLOCKS_PER_BAND + bx + 1 < blocks; bx++) begin
        interval = u_dma.tile_first_beat[band * BLOCKS_PER_BAND + bx + 1] - u_dma.tile_first_beat[band * BLOCKS_PER_BAND + bx];
        total += interval;
        count++;
        band_lag += interval - BLOCK_CYCLES_LIMIT;
      end
      $display("band %0d: first write-back at cycle %0d, %0d cycles behind a block every 256 cycles", band,
               u_dma.tile_first_beat[band * BLOCKS_PER_BAND], band_lag);
      if (band_lag > worst_lag)
        worst_lag = band_lag;
    end
    mean = (count > 0) ? real'(total) / real'(count) : 0.0;
    if (figure) begin
      $display("FIGURE block_cycles %0.2f", mean);
      whole = u_dma.tile_first_beat[blocks - 1] - u_dma.tile_first_beat[0] + BLOCK_CYCLES_LIMIT;
      per_block = real'(whole) / real'(blocks);
      $display("whole run: %0d cycles for %0d blocks from the first write-back of block 0, %0.1f cycles a block, %0.3f pixels a cycle",
               whole, blocks, per_block, 256.0 / per_block);
      $display("slice rate at this pace: %0.1f slices/s (1,280 blocks at %0.3f ns)",
               1.0e9 / (per_block * 1280.0 * period_ns), period_ns);
      if (mean > BLOCK_CYCLES_LIMIT)
        fail($sformatf("mean block interval inside bands %0.2f cycles is over %0d", mean, BLOCK_CYCLES_LIMIT));
    end else begin
      $display("mean block interval inside bands %0.2f cycles, largest band lag %0d cycles", mean, worst_lag);
    end
  endtask

  task automatic finish_pass();
    $display("run %s: %0d slices, %0d commands, %0d fetch beats dropped, %0d stray beats taken", test, u_dma.slices,
             u_dma.commands, u_dma.beats_dropped, u_dma.stray_taken);
    if (u_dma.plan.size() > 0)
      fail($sformatf("%0d slice markers never got a start command", u_dma.plan.size()));
    if (then_test != "")
      run_then();
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // SECOND TEST
  // The bench is held to twelve runs, so a run can go on with a second test after all three
  // domains have been reset and the first test's DMA and sensor settings cleared.
  task automatic run_then();
    string name;
    name = then_test;
    then_test = "";
    $display("cycle %0d: run %s passed, run %s follows, case %s", core_cycle, test, name, then_case);
    repeat (64)
      @(posedge core_clk);
    hold_resets(1, 1, 1);
    u_dma.command_hold = 0;
    u_dma.command_stall_percent = 0;
    u_dma.fetch_stall_percent = 0;
    u_dma.write_stall_percent = 0;
    u_dma.last_beat_delay = 0;
    u_dma.first_beat_delay = 0;
    u_dma.command_block = 0;
    u_dma.write_block = 0;
    pause_row = -1;
    pause_lines = 0;
    extra_pairs_row = 3;
    short_clocks = 40;
    check_blocks = 0;
    void'($value$plusargs("then_blocks=%d", check_blocks));
    access_after_reset(1);
    repeat (8)
      @(posedge core_clk);
    test = name;
    case_name = then_case;
    chained = 1;
    timeout_cycles = core_cycle + run_timeout(name);
    run_test(name);
  endtask

  // Name of the second case, from +next or, in a second test, from +then_next.
  function automatic bit next_arg(output string name);
    if (chained) begin
      name = then_next;
      return then_next != "";
    end
    return $value$plusargs("next=%s", name);
  endfunction

  // TEST: ONE CASE
  task automatic test_case(input bit stalls);
    case_params_t p;
    int plan;
    int blocks;
    load_case(0, case_name);
    p = params[0];
    blocks = blocks_to_check(0);
    if (stalls) begin
      u_dma.fetch_stall_percent = 20;
      u_dma.write_stall_percent = 20;
      u_dma.command_stall_percent = 30;
      u_dma.command_hold = 3;
      u_dma.last_beat_delay = 40;
      u_dma.write_hold_slice = 0;
      u_dma.write_hold_tile = 36;
      u_dma.write_hold_beat = 10;
      u_dma.write_hold_cycles = 320;
    end
    program_case(p, p.bin);
    write_register(REG_IRQ_ENABLE, 32'h1F);
    plan = u_dma.expect_slice(p.bin, 0, CHECK_EXACT, blocks);
    u_dma.timed_plan = plan;
    fork
      send_rows(p, p.bin, 0, 511, 1, -1, extra_pairs_row);
    join_none
    for (int band = 0; band * BLOCKS_PER_BAND < blocks; band++) begin
      wait_tiles(plan, (band + 1) * BLOCKS_PER_BAND < blocks ? (band + 1) * BLOCKS_PER_BAND : blocks,
                 slice_cycles(p, (band + 1) * BLOCKS_PER_BAND), "case slice");
      $display("cycle %0d: %0d tiles written back and checked", core_cycle, u_dma.written_tiles(u_dma.slice_of_plan(plan)));
      expect_no_overrun("case slice");
    end
    if (stalls && u_dma.write_hold_start < 0)
      fail("the long write-back stall never started");
    if (stalls && blocks > 40 && u_dma.tile_first_beat[40] >= 0 && u_dma.tile_fetched[40] >= 0)
      $display("tile 40 fetched at cycle %0d, written back from cycle %0d", u_dma.tile_fetched[40], u_dma.tile_first_beat[40]);
    report_intervals(blocks, test == "workload");
    check_start_rule(0, blocks);
    report_latency();
    check_progress(plan, 0);
    finish_pass();
  endtask

  // TEST: CONTROL RESET AND ALPHA WRITE IN MID-SLICE
  task automatic test_control_reset();
    case_params_t p;
    case_params_t changed;
    int plan;
    int blocks;
    int s;
    load_case(0, case_name);
    p = params[0];
    blocks = blocks_to_check(0);
    program_case(p, p.bin);
    write_register(REG_IRQ_ENABLE, 32'h1F);
    plan = u_dma.expect_slice(p.bin, 0, CHECK_EXACT, blocks);
    u_dma.timed_plan = plan;
    fork
      send_rows(p, p.bin, 0, 511, 1, -1);
    join_none

    // new alpha and start vector while the slice runs
    wait_tiles(plan, 10, slice_cycles(p, 10), "alpha write");
    changed = p;
    changed.alpha = p.alpha ^ 8'h55;
    changed.start_vx = p.start_vx + 7;
    changed.start_vy = p.start_vy - 3;
    write_register(REG_BIN_CFG + 12'(4 * p.bin), bin_config_word(changed));
    $display("cycle %0d: BIN_CFG[%0d] rewritten in mid-slice", core_cycle, p.bin);

    // Control reset just after a write-back begins, about 180 cycles ahead of the next block
    // start, so that THRESHOLD is written again before any block samples it.
    s = u_dma.slice_of_plan(plan);
    wait_tiles(plan, 45, slice_cycles(p, 46), "control reset");
    while (u_dma.written_beats[s] < 45 * BEATS_PER_TILE + 1)
      @(posedge core_clk);
    $display("cycle %0d: control reset in mid-slice", core_cycle);
    hold_resets(0, 1, 0);
    access_after_reset(0);
    expect_register(REG_THRESHOLD, 32'hFFFF, 32'h0, "THRESHOLD after control reset");
    write_register(REG_THRESHOLD, 32'(p.threshold));
    expect_register(REG_CTRL, 32'h1, 32'h0, "CTRL after control reset");
    expect_register(REG_STATUS, 32'h1F, 32'h0, "STATUS after control reset");
    expect_register(REG_IRQ_ENABLE, 32'h1F, 32'h0, "IRQ_ENABLE after control reset");
    expect_register(REG_INIT, 32'h3FF, 32'h0, "INIT after control reset");
    expect_register(REG_BIN_CFG + 12'(4 * p.bin), 32'h1F_FFFF, 32'h0, "BIN_CFG after control reset");
    write_register(REG_CTRL, 32'h1);
    write_register(REG_IRQ_ENABLE, 32'h1F);
    program_bin(changed, p.bin, changed.alpha);

    wait_tiles(plan, blocks, slice_cycles(p, blocks), "slice after control reset");
    $display("cycle %0d: %0d tiles checked across the alpha write and the control reset", core_cycle, blocks);
    expect_no_overrun("control reset");
    report_intervals(blocks, 0);
    check_start_rule(0, blocks);
    report_latency();
    check_progress(plan, 0);
    finish_pass();
  endtask

  // TEST: SLICE MARKER EARLY
  // Slice A, an INIT slice of another bin at the start vector (-64, -8), ends after 32 rows and
  // the next marker comes at line period 40. Its tiles show the warp at the top and left edges.
  task automatic test_truncate();
    case_params_t p;
    case_params_t corner;
    int bin_a;
    int plan_a;
    int plan_b;
    int blocks;
    int s;
    load_case(0, case_name);
    p = params[0];
    blocks = blocks_to_check(0);
    bin_a = (p.bin + 3) % 10;
    corner = p;
    corner.start_vx = -64;
    corner.start_vy = -8;
    corner.init = 1;
    params[1] = corner;
    u_dma.cases[1] = corner;
    program_case(p, p.bin);
    program_case(corner, bin_a);
    write_register(REG_IRQ_ENABLE, 32'h1F);
    plan_a = u_dma.expect_slice(bin_a, 1, CHECK_INIT, TILES_PER_SLICE);
    plan_b = u_dma.expect_slice(p.bin, 0, CHECK_EXACT, blocks);
    u_dma.timed_plan = plan_b;
    fork
      begin
        send_rows(p, bin_a, 0, 31, 1, -1);
        send_blank(p);
        send_rows(p, p.bin, 0, 511, 1, -1);
      end
    join_none

    wait_end(plan_a, slice_cycles(p, 80), "truncated slice");
    s = u_dma.slice_of_plan(plan_a);
    $display("cycle %0d: truncated slice ended with %0d tiles", core_cycle, u_dma.end_tiles[s]);
    if (u_dma.end_tiles[s] < BLOCKS_PER_BAND)
      fail($sformatf("truncated slice wrote back %0d tiles, band 0 had all its rows", u_dma.end_tiles[s]));
    expect_status_bit(STATUS_TRUNCATED, 1, "slice marker at line period 40");
    expect_status_bit(STATUS_SLICE_DONE, 1, "end command of a truncated slice");
    expect_no_overrun("truncated slice");
    clear_status();

    wait_tiles(plan_b, blocks, slice_cycles(p, blocks) + 40 * 720, "slice after the truncated one");
    $display("cycle %0d: %0d tiles of the next slice checked, %0d beats of the truncated slice dropped after its end",
             core_cycle, blocks, u_dma.dropped_after_end[s]);
    if (u_dma.dropped_after_end[s] == 0)
      fail("the fetch beat on offer at the end command of the truncated slice was not taken");
    expect_status_bit(STATUS_TRUNCATED, 0, "slice after the truncated one");
    expect_no_overrun("slice after the truncated one");
    report_intervals(blocks, 0);
    check_start_rule(0, blocks);
    report_latency();
    check_progress(plan_b, 0);
    finish_pass();
  endtask

  // TEST: WHOLE SLICE
  // A whole INIT slice at the start vector (64, 8): row 510 long, row 511 one pair short, so the
  // row ends in a partial word whose two missing pixels stay stale, and a short and a long row
  // beyond the 512th, which end the slice; then the next slice of the same bin after the blank
  // lines. The bin's settings are written in mid-slice, so
  // the last band, which runs while the next slice's rows arrive, must keep the copied ones and
  // the next slice must take the new ones.
  task automatic test_whole_slice();
    case_params_t p;
    case_params_t corner;
    int plan_a;
    int plan_b;
    int blocks;
    int s;
    load_case(0, case_name);
    p = params[0];
    blocks = blocks_to_check(0);
    corner = p;
    corner.start_vx = 64;
    corner.start_vy = 8;
    corner.init = 1;
    params[1] = corner;
    u_dma.cases[1] = corner;
    program_case(corner, p.bin);
    write_register(REG_IRQ_ENABLE, 32'h1F);
    plan_a = u_dma.expect_slice(p.bin, 1, CHECK_INIT, TILES_PER_SLICE);
    plan_b = u_dma.expect_slice(p.bin, 0, CHECK_EXACT, blocks);
    u_dma.timed_plan = plan_b;
    u_dma.init_last_pairs = PAIRS_PER_LINE - 1;
    fork
      begin
        send_rows(p, p.bin, 0, 510, 1, -1, 510);
        u_sensor.send_line(p, 511, 0, p.bin, PAIRS_PER_LINE - 1, p.line_clocks);
        send_rows(p, p.bin, 512, 513, 0, 512, 513);
        send_blank(p);
        send_rows(p, p.bin, 0, 511, 1, -1);
      end
    join_none
    wait_start(plan_a, 4 * p.line_clocks, "whole slice");
    repeat (16)
      @(posedge core_clk);
    expect_register(REG_INIT, 32'h3FF, 32'h0, "INIT after the whole slice started");
    wait_tiles(plan_a, 600, slice_cycles(p, 600), "whole slice");
    program_bin(p, p.bin, p.alpha);
    $display("cycle %0d: BIN_CFG[%0d] written in mid-slice", core_cycle, p.bin);
    wait_tiles(plan_a, TILES_PER_SLICE - 40, slice_cycles(p, TILES_PER_SLICE), "whole slice");
    expect_no_overrun("whole slice");
    wait_end(plan_a, 40 * 720, "whole slice");
    s = u_dma.slice_of_plan(plan_a);
    $display("cycle %0d: whole slice ended with %0d tiles, next slice started at cycle %0d", core_cycle,
             u_dma.end_tiles[s], u_dma.slice_of_plan(plan_b) >= 0 ? u_dma.start_cycle[u_dma.slice_of_plan(plan_b)] : -1);
    if (u_dma.end_tiles[s] != TILES_PER_SLICE)
      fail($sformatf("whole slice ended with %0d tiles", u_dma.end_tiles[s]));
    expect_status_bit(STATUS_SLICE_DONE, 1, "end of a whole slice");
    expect_status_bit(STATUS_TRUNCATED, 0, "end of a whole slice");
    expect_no_overrun("end of a whole slice");
    wait_tiles(plan_b, blocks, slice_cycles(p, blocks), "slice after a whole slice");
    $display("cycle %0d: %0d tiles of the next slice checked", core_cycle, blocks);
    expect_no_overrun("slice after a whole slice");
    report_intervals(blocks, 0);
    check_start_rule(0, blocks);
    report_latency();
    check_progress(plan_b, 0);
    finish_pass();
  endtask

  // TEST: INIT
  task automatic test_init();
    case_params_t p;
    int plan;
    int blocks;
    int other;
    load_case(0, case_name);
    p = params[0];
    blocks = blocks_to_check(0);
    other = (p.bin + 5) % 10;
    write_register(REG_INIT, 32'(1 << other));
    program_case(p, p.bin);
    expect_register(REG_INIT, 32'h3FF, 32'((1 << other) | (int'(p.init != 0) << p.bin)), "INIT before the slice");
    plan = u_dma.expect_slice(p.bin, 0, CHECK_EXACT, blocks);
    u_dma.timed_plan = plan;
    fork
      send_rows(p, p.bin, 0, 511, 1, -1);
    join_none
    wait_start(plan, 4 * p.line_clocks, "init slice");
    repeat (16)
      @(posedge core_clk);
    expect_register(REG_INIT, 32'h3FF, 32'(1 << other), "INIT after the slice started");
    wait_tiles(plan, blocks, slice_cycles(p, blocks), "init slice");
    $display("cycle %0d: %0d tiles checked", core_cycle, blocks);
    expect_no_overrun("init slice");
    report_intervals(blocks, 0);
    check_start_rule(0, blocks);
    report_latency();
    check_progress(plan, 0);
    finish_pass();
  endtask

  // TEST: OVERRUN
  // Each part sends the first rows of a slice with some rows short, so that the later rows come
  // early, and then stops the sensor, so that band 2 never gets its bottom window row. Band 0 must
  // be exact with OVERRUN clear, each tile of band 1 exact or unchanged as the pins' timing allows,
  // and PROGRESS must count exactly the unchanged tiles.
  // Part 1: the workload with rows 42 and 43 short and rows up to 48 = g(T) + 32 of band 1. At
  // least one of the last blocks of band 1 must certainly have met the warp start test.
  // Between the parts, a slice whose row 16, the bottom window row of band 0, carries 8 pairs:
  // 3 words are enough for blocks 0 to 12 and not for block 13, which needs 6, so exactly 13
  // blocks start before the next marker truncates the slice.
  // Part 2: an INIT slice of the next case at the start vector (0, 7). Rows 41 to 47 and 53 are
  // short and the rows end at 54 = g(T) + 32 of band 1. A block prepared while the writer is on
  // row 53 has its search reads of row 22 done before row 54 begins, so the warp start test alone
  // can give its overrun. Blocks prepared later on row 54 have search reads of row 22 that are
  // overruns. Each tile must be the INIT result or unchanged, and OVERRUN is set with irq for its
  // enable bit alone.
  // Part 3, with +last: a case whose start vector points one row down, compared over band 0 after
  // 173 blocks, so its block 0 runs on the second chain copy. That block is prepared while the
  // writer is on row 0, and its window row 1 is slice row 1, whose ring storage still holds row 33
  // of part 2. The case's THRESHOLD lies between block 0's centre SAD with the slice's row 1 and
  // with the stale row, so a window row read before the writer reaches it moves block 0's vector.

  // The pause, in sensor clocks, before row 53 of part 2 puts the start of row 54 about 60 core
  // cycles after a block's preparation.
  localparam int ROW_PAUSE = 15;

  task automatic overrun_bands(input int index, input int plan);
    int s;
    wait_tiles(plan, BLOCKS_PER_BAND, slice_cycles(params[index], BLOCKS_PER_BAND), "band 0");
    expect_no_overrun("band 0, before the early lines");
    wait_tiles(plan, 2 * BLOCKS_PER_BAND, slice_cycles(params[index], 2 * BLOCKS_PER_BAND), "band 1");
    $display("cycle %0d: bands 0 and 1 written back", core_cycle);

    // band 2 waits for a row that never comes
    repeat (4 * BLOCK_CYCLES_LIMIT)
      @(posedge core_clk);
    s = u_dma.slice_of_plan(plan);
    if (u_dma.written_beats[s] != 2 * BLOCKS_PER_BAND * BEATS_PER_TILE)
      fail("a block of band 2 was written back without its bottom window row");
    check_start_rule(index, 2 * BLOCKS_PER_BAND);
  endtask

  task automatic early_lines_part(output int plan);
    int outcomes;
    bit warp_fires;
    bit top_overrun;
    bit top_clean;
    int certain;
    int s;
    plan = u_dma.expect_slice(params[0].bin, 0, CHECK_EXACT_OR_UNCHANGED, 2 * BLOCKS_PER_BAND);
    u_dma.time_plan(plan);
    short_clocks = 40;
    fork
      send_rows(params[0], params[0].bin, 0, 48, 1, 42, -1, 2);
    join_none
    overrun_bands(0, plan);
    check_outcomes(0);

    certain = -1;
    for (int n = BLOCKS_PER_BAND; n < 2 * BLOCKS_PER_BAND && certain < 0; n++) begin
      predict_block(0, n, outcomes, warp_fires, top_overrun, top_clean);
      if (warp_fires)
        certain = n;
    end
    if (certain < 0)
      fail("no block of band 1 certainly met the warp start test after the early lines");
    s = u_dma.slice_of_plan(plan);
    $display("cycle %0d: %0d tiles of band 1 unchanged, from block %0d on the warp start test certainly fires",
             core_cycle, u_dma.unchanged_tiles[s], certain);
    expect_status_bit(STATUS_OVERRUN, 1, "early lines of part 1");
    check_progress(plan, u_dma.unchanged_tiles[s]);
    report_latency();
  endtask

  task automatic warp_start_part(input int bin, output int plan);
    int outcomes;
    bit warp_fires;
    bit top_overrun;
    bit top_clean;
    int warp_alone;
    int top_read;
    int s;
    logic [4:0] status;
    plan = u_dma.expect_slice(bin, 1, CHECK_INIT_OR_UNCHANGED, 2 * BLOCKS_PER_BAND);
    u_dma.time_plan(plan);
    short_clocks = 40;
    fork
      begin
        send_rows(params[1], bin, 0, 40, 1, -1);
        send_rows(params[1], bin, 41, 47, 0, 41, -1, 7);
        send_rows(params[1], bin, 48, 52, 0, -1);
        u_sensor.idle(ROW_PAUSE);
        send_rows(params[1], bin, 53, 54, 0, 53);
      end
    join_none
    overrun_bands(1, plan);

    // Certain search-read overruns are checked first. The warp start test fires on these blocks
    // too, so they single out a missing search-read rule only where the warp start test is
    // missing as well.
    for (int n = BLOCKS_PER_BAND; n < 2 * BLOCKS_PER_BAND; n++) begin
      predict_block(1, n, outcomes, warp_fires, top_overrun, top_clean);
      if (top_overrun && !u_dma.tile_unchanged[n])
        fail($sformatf("the search reads of row %0d by block %0d certainly overran, but it came back accumulated",
                       16 * (n / BLOCKS_PER_BAND) + case_c[1][n] + DY_MIN, n));
    end
    check_outcomes(1);

    warp_alone = -1;
    top_read = -1;
    for (int n = BLOCKS_PER_BAND; n < 2 * BLOCKS_PER_BAND; n++) begin
      predict_block(1, n, outcomes, warp_fires, top_overrun, top_clean);
      if (warp_fires && top_clean && warp_alone < 0)
        warp_alone = n;
      if (top_overrun && top_read < 0)
        top_read = n;
    end
    s = u_dma.slice_of_plan(plan);
    $display("cycle %0d: %0d tiles of band 1 unchanged, warp start test alone at block %0d, search reads of the top row at block %0d",
             core_cycle, u_dma.unchanged_tiles[s], warp_alone, top_read);
    if (warp_alone < 0)
      fail("no block of band 1 certainly overran on the warp start test alone");
    if (top_read < 0)
      fail("no block of band 1 certainly overran in its search reads of the top row");
    expect_status_bit(STATUS_OVERRUN, 1, "early lines");
    read_status(status);
    check_irq_each_enable(status, "OVERRUN");
    check_progress(plan, u_dma.unchanged_tiles[s]);
    report_latency();
  endtask

  task automatic test_overrun();
    int plan_a;
    int plan_m;
    int plan_b;
    int bin_b;
    int plan_c;
    int s;
    string next_case;
    string last_case;
    load_case(0, case_name);
    if (!$value$plusargs("next=%s", next_case))
      next_case = "roll_up";
    load_case(1, next_case);

    // part 2: an INIT slice of the next case
    params[1].start_vy = 7;
    params[1].init = 1;
    u_dma.cases[1] = params[1];
    for (int n = 0; n < 2 * BLOCKS_PER_BAND; n++) begin
      case_hx[1][n] = clamp(params[1].start_vx, -64, 64);
      case_c[1][n] = params[1].start_vy;
    end
    bin_b = (params[0].bin + 4) % 10;
    program_case(params[0], params[0].bin);
    program_case(params[1], bin_b);
    write_register(REG_IRQ_ENABLE, 32'h1F);

    early_lines_part(plan_a);
    clear_status();
    send_blank(params[0]);

    // partial band 0, truncating part 1
    plan_m = u_dma.expect_slice(params[0].bin, 0, CHECK_NONE, 0);
    short_clocks = params[0].line_clocks;
    fork
      send_rows(params[0], params[0].bin, 0, 16, 1, 16);
    join_none
    wait_tiles(plan_m, 13, slice_cycles(params[0], BLOCKS_PER_BAND), "blocks with 3 words of their bottom row");
    repeat (8 * BLOCK_CYCLES_LIMIT)
      @(posedge core_clk);
    s = u_dma.slice_of_plan(plan_m);
    if (u_dma.written_tiles(s) != 13)
      fail($sformatf("%0d tiles written back with 3 words of row 16, blocks 0 to 12 need up to 2 and block 13 needs 6",
                     u_dma.written_tiles(s)));
    s = u_dma.slice_of_plan(plan_a);
    if (!u_dma.ended[s] || u_dma.end_tiles[s] != 2 * BLOCKS_PER_BAND)
      fail($sformatf("slice of part 1 ended %0d with %0d tiles, 80 were written back", u_dma.ended[s], u_dma.end_tiles[s]));
    expect_status_bit(STATUS_TRUNCATED, 1, "slice of part 1 cut by the next marker");
    clear_status();
    send_blank(params[0]);

    warp_start_part(bin_b, plan_b);
    s = u_dma.slice_of_plan(plan_m);
    if (!u_dma.ended[s] || u_dma.end_tiles[s] != 13)
      fail($sformatf("slice of 13 blocks ended %0d with %0d tiles", u_dma.ended[s], u_dma.end_tiles[s]));
    expect_status_bit(STATUS_TRUNCATED, 1, "slice of 13 blocks cut by the next marker");

    // part 3
    // Part 1 no longer fetches, so its case slot takes the last case.
    if ($value$plusargs("last=%s", last_case)) begin
      load_case(0, last_case);
      program_case(params[0], params[0].bin);
      clear_status();
      plan_c = u_dma.expect_slice(params[0].bin, 0, CHECK_EXACT, blocks_to_check(0));
      u_dma.time_plan(plan_c);
      send_blank(params[1]);
      fork
        send_rows(params[0], params[0].bin, 0, RING_ROWS - 1, 1, -1);
      join_none

      wait_end(plan_b, 2 * params[0].line_clocks * (params[0].blank_lines + 4), "slice of part 2");
      s = u_dma.slice_of_plan(plan_b);
      if (u_dma.end_tiles[s] != 2 * BLOCKS_PER_BAND)
        fail($sformatf("slice of part 2 ended with %0d tiles, 80 were written back", u_dma.end_tiles[s]));
      expect_status_bit(STATUS_TRUNCATED, 1, "slice of part 2 cut by the next marker");

      wait_tiles(plan_c, blocks_to_check(0), slice_cycles(params[0], BLOCKS_PER_BAND), "slice after part 2");
      $display("cycle %0d: %0d tiles of the slice after part 2 checked", core_cycle, blocks_to_check(0));
      expect_no_overrun("slice after part 2");
      check_start_rule(0, blocks_to_check(0));
      check_progress(plan_c, 0);
      report_latency();
    end
    finish_pass();
  endtask

  // TEST: REGISTERS
  task automatic check_reset_values(input string what);
    expect_register(REG_CTRL, 32'h1, 32'h0, what);
    expect_register(REG_STATUS, 32'h1F, 32'h0, what);
    expect_register(REG_IRQ_ENABLE, 32'h1F, 32'h0, what);
    expect_register(REG_THRESHOLD, 32'hFFFF, 32'h0, what);
    expect_register(REG_INIT, 32'h3FF, 32'h0, what);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, what);
    for (int b = 0; b < 10; b++)
      expect_register(REG_BIN_CFG + 12'(4 * b), 32'h1F_FFFF, 32'h0, what);
  endtask

  task automatic check_irq(input string what);
    logic [31:0] status;
    logic [31:0] enable;
    read_register(REG_STATUS, status);
    read_register(REG_IRQ_ENABLE, enable);
    repeat (4)
      @(negedge ctrl_clk);
    if (irq !== ((status[4:0] & enable[4:0]) != 0))
      fail($sformatf("%s: irq %b with STATUS %05b and IRQ_ENABLE %05b", what, irq, status[4:0], enable[4:0]));
  endtask

  task automatic check_irq_each_enable(input logic [4:0] status, input string what);
    for (int b = 0; b < 5; b++) begin
      write_register(REG_IRQ_ENABLE, 32'(1 << b));
      repeat (4)
        @(negedge ctrl_clk);
      if (irq !== status[b])
        fail($sformatf("%s: irq %b with STATUS %05b and IRQ_ENABLE bit %0d alone", what, irq, status, b));
    end
    write_register(REG_IRQ_ENABLE, 32'h0);
    repeat (4)
      @(negedge ctrl_clk);
    if (irq !== 0)
      fail({what, ": irq high with IRQ_ENABLE zero"});
  endtask

  task automatic wait_status_bit(input int bit_index, input int limit, input string what);
    logic [4:0] status;
    for (int k = 0; k < limit; k++) begin
      read_status(status);
      if (status[bit_index])
        return;
      repeat (8)
        @(posedge ctrl_clk);
    end
    fail($sformatf("%s: STATUS bit %0d never set", what, bit_index));
  endtask

  task automatic register_patterns();
    logic [31:0] patterns [4];
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'hA5A5_5A5A;
    patterns[2] = 32'h5A5A_A5A5;
    patterns[3] = 32'h0000_0000;
    foreach (patterns[k]) begin
      write_register(REG_IRQ_ENABLE, patterns[k]);
      expect_register(REG_IRQ_ENABLE, 32'h1F, patterns[k], "IRQ_ENABLE pattern");
      write_register(REG_THRESHOLD, patterns[k]);
      expect_register(REG_THRESHOLD, 32'hFFFF, patterns[k], "THRESHOLD pattern");
      write_register(REG_INIT, patterns[k]);
      expect_register(REG_INIT, 32'h3FF, patterns[k], "INIT pattern");
      for (int b = 0; b < 10; b++) begin
        write_register(REG_BIN_CFG + 12'(4 * b), patterns[k] ^ 32'(b * 32'h0001_0203));
        expect_register(REG_BIN_CFG + 12'(4 * b), 32'h1F_FFFF, patterns[k] ^ 32'(b * 32'h0001_0203), "BIN_CFG pattern");
      end
    end
    for (int b = 0; b < 10; b++)
      expect_register(REG_BIN_CFG + 12'(4 * b), 32'h1F_FFFF, 32'(b * 32'h0001_0203), "BIN_CFG kept apart");

    // CTRL.ENABLE stays low here so that no slice starts
    write_register(REG_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_CTRL, 32'h1, 32'h0, "CTRL bit 0 written low");
  endtask

  task automatic register_strobes();
    write_register(REG_THRESHOLD, 32'h0000_1234);
    write_strobe(REG_THRESHOLD, 32'hFFFF_AB00, 4'b0010);
    expect_register(REG_THRESHOLD, 32'hFFFF, 32'hAB34, "THRESHOLD byte 1 alone");
    write_strobe(REG_THRESHOLD, 32'hFFFF_FFCD, 4'b0001);
    expect_register(REG_THRESHOLD, 32'hFFFF, 32'hABCD, "THRESHOLD byte 0 alone");
    write_strobe(REG_THRESHOLD, 32'h0000_0000, 4'b0000);
    expect_register(REG_THRESHOLD, 32'hFFFF, 32'hABCD, "THRESHOLD with no byte strobed");
    write_strobe(REG_THRESHOLD, 32'h0000_0000, 4'b1100);
    expect_register(REG_THRESHOLD, 32'hFFFF, 32'hABCD, "THRESHOLD upper bytes strobed");
    write_register(REG_BIN_CFG + 12'h00C, 32'h0000_0000);
    write_strobe(REG_BIN_CFG + 12'h00C, 32'hFF1F_3C5A, 4'b0100);
    expect_register(REG_BIN_CFG + 12'h00C, 32'h1F_FFFF, 32'h001F_0000, "BIN_CFG START_VY byte alone");
    write_strobe(REG_BIN_CFG + 12'h00C, 32'hFF00_3C5A, 4'b1010);
    expect_register(REG_BIN_CFG + 12'h00C, 32'h1F_FFFF, 32'h001F_3C00, "BIN_CFG bytes 1 and 3");
    write_register(REG_INIT, 32'h0);
    write_strobe(REG_INIT, 32'h0000_0355, 4'b0010);
    expect_register(REG_INIT, 32'h3FF, 32'h300, "INIT byte 1 alone");
    write_strobe(REG_INIT, 32'h0000_0055, 4'b0001);
    expect_register(REG_INIT, 32'h3FF, 32'h355, "INIT byte 0 alone");
    write_register(REG_INIT, 32'h0);
    write_register(REG_THRESHOLD, 32'h0);
    write_register(REG_BIN_CFG + 12'h00C, 32'h0);
  endtask

  task automatic register_addresses();
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] unmapped [6];

    // low address bits
    for (int k = 1; k < 4; k++)
      expect_register(REG_ID + 12'(k), 32'hFFFF_FFFF, ID_VALUE, "ID with low address bits set");
    write_register(REG_THRESHOLD + 12'h3, 32'h0000_0777);
    expect_register(REG_THRESHOLD + 12'h1, 32'hFFFF, 32'h0777, "THRESHOLD written and read with low address bits");

    // read-only registers ignore writes
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    write_register(REG_LATENCY, 32'hFF);
    expect_register(REG_LATENCY, 32'hFF, 32'h0, "LATENCY after a write");
    write_register(REG_PROGRESS, 32'h07FF_07FF);
    expect_register(REG_PROGRESS, 32'h07FF_07FF, 32'h0, "PROGRESS after a write");

    // unmapped addresses
    unmapped[0] = 12'h020;
    unmapped[1] = 12'h03C;
    unmapped[2] = 12'h068;
    unmapped[3] = 12'h0FC;
    unmapped[4] = 12'h400;
    unmapped[5] = 12'hFFC;
    foreach (unmapped[k]) begin
      u_axi.read(unmapped[k], data, response);
      if (response !== RESP_SLVERR || data !== 32'h0)
        fail($sformatf("read of unmapped 0x%03h gives %08h, response %b", unmapped[k], data, response));
      u_axi.write(unmapped[k], 32'hFFFF_FFFF, 4'hF, response);
      if (response !== RESP_SLVERR)
        fail($sformatf("write to unmapped 0x%03h answered %b", unmapped[k], response));
    end
    expect_register(REG_CTRL, 32'h1, 32'h0, "CTRL after unmapped writes");
    expect_register(REG_STATUS, 32'h1F, 32'h0, "STATUS after unmapped writes");
    expect_register(REG_IRQ_ENABLE, 32'h1F, 32'h0, "IRQ_ENABLE after unmapped writes");
    expect_register(REG_THRESHOLD, 32'hFFFF, 32'h0777, "THRESHOLD after unmapped writes");
    expect_register(REG_INIT, 32'h3FF, 32'h0, "INIT after unmapped writes");
    expect_register(REG_BIN_CFG + 12'h024, 32'h1F_FFFF, 32'(9 * 32'h0001_0203), "BIN_CFG[9] after unmapped writes");
  endtask

  task automatic register_handshakes();
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    int read_cycle;
    int write_cycle;

    // address before data and data before address
    u_axi.write_split(REG_THRESHOLD, 32'h0000_1111, 4'hF, 0, 3, write_response);
    if (write_response !== RESP_OKAY)
      fail("write with the address first");
    expect_register(REG_THRESHOLD, 32'hFFFF, 32'h1111, "write with the address three cycles first");
    u_axi.write_split(REG_THRESHOLD, 32'h0000_2222, 4'hF, 4, 0, write_response);
    if (write_response !== RESP_OKAY)
      fail("write with the data first");
    expect_register(REG_THRESHOLD, 32'hFFFF, 32'h2222, "write with the data four cycles first");
    u_axi.write_split(REG_THRESHOLD, 32'h0000_3333, 4'hF, 1, 0, write_response);
    expect_register(REG_THRESHOLD, 32'hFFFF, 32'h3333, "write with the data one cycle first");

    // slow responses
    u_axi.response_delay = 3;
    write_register(REG_THRESHOLD, 32'h0000_4444);
    expect_register(REG_THRESHOLD, 32'hFFFF, 32'h4444, "write and read with late ready");
    u_axi.response_delay = 0;

    // read while a write waits for its response
    u_axi.response_delay = 6;
    u_axi.read_during_write(REG_THRESHOLD, 32'h0000_5555, REG_ID, data, read_response, write_response);
    u_axi.response_delay = 0;
    if (read_response !== RESP_OKAY || data !== ID_VALUE || write_response !== RESP_OKAY)
      fail($sformatf("read during an unanswered write gives %08h, %b, write %b", data, read_response, write_response));
    expect_register(REG_THRESHOLD, 32'hFFFF, 32'h5555, "write answered after a read");

    // read and write of one register offered in one cycle
    for (int k = 0; k < 3; k++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = 32'h0000_5555 + 32'(k);
      new_value = 32'h0000_6000 + 32'(k);
      write_register(REG_THRESHOLD, old_value);
      u_axi.read_and_write(REG_THRESHOLD, REG_THRESHOLD, new_value, data, read_response, write_response, read_cycle, write_cycle);
      if (read_response !== RESP_OKAY || write_response !== RESP_OKAY)
        fail("read and write in one cycle answered with an error");
      if (read_cycle == write_cycle && data[15:0] !== old_value[15:0])
        fail($sformatf("read in the write's cycle returns %04h, the value before the write is %04h", data[15:0], old_value[15:0]));
      if (read_cycle < write_cycle && data[15:0] !== old_value[15:0])
        fail("read accepted before the write returns the new value");
      if (read_cycle > write_cycle && data[15:0] !== new_value[15:0])
        fail("read accepted after the write returns the old value");
      $display("read and write offered together: read taken in cycle %0d, write in cycle %0d, read %04h",
               read_cycle, write_cycle, data[15:0]);
      expect_register(REG_THRESHOLD, 32'hFFFF, new_value, "write offered with a read");
    end
    write_register(REG_THRESHOLD, 32'h0);
  endtask

  // W1C against the event: the write is aimed at the edge on which BIN_IGNORED is set, in
  // steps of one ctrl cycle around it. irq rises in every step unless the write wins.
  task automatic register_clear_against_event();
    realtime rise_time;
    realtime write_time;
    realtime fall_time;
    realtime start_time;
    realtime aim;
    real event_delay;
    real clear_delay;
    real control_period;
    logic [1:0] response;
    bit rose;
    control_period = 2.0 * period_ns;
    write_register(REG_CTRL, 32'h1);
    clear_status();
    write_register(REG_IRQ_ENABLE, 32'h1 << STATUS_BIN_IGNORED);

    // event latency
    u_sensor.send_marker(12, 0);
    wait (irq === 1);
    rise_time = $realtime;
    event_delay = rise_time - u_sensor.last_marker_time;

    // clear latency
    @(posedge ctrl_clk);
    write_time = $realtime;
    fork
      u_axi.write(REG_STATUS, 32'h1 << STATUS_BIN_IGNORED, 4'hF, response);
      begin
        wait (irq === 0);
        fall_time = $realtime;
      end
    join
    clear_delay = fall_time - write_time;
    if (response !== RESP_OKAY)
      fail("W1C of BIN_IGNORED answered with an error");
    $display("BIN_IGNORED reaches irq %0.1f ns after its marker is driven, a W1C clears irq %0.1f ns after it is offered",
             event_delay, clear_delay);

    // The marker is driven on the falling sensor edge after the eighth rising edge from start_time.
    for (int step = -4; step <= 4; step++) begin
      repeat (20)
        @(posedge ctrl_clk);
      rose = 0;
      @(posedge sensor_clk);
      start_time = $realtime;
      aim = start_time + 8.5 * sensor_period_ns + event_delay - clear_delay + step * control_period - control_period;
      fork
        begin
          repeat (8)
            @(posedge sensor_clk);
          u_sensor.send_marker(13, 0);
        end
        begin
          #(aim - $realtime);
          @(posedge ctrl_clk);
          u_axi.write(REG_STATUS, 32'h1 << STATUS_BIN_IGNORED, 4'hF, response);
          if (response !== RESP_OKAY)
            fail("W1C of BIN_IGNORED answered with an error");
        end
        begin
          for (int k = 0; k < 80 && !rose; k++) begin
            @(negedge ctrl_clk);
            if (irq === 1)
              rose = 1;
          end
        end
      join
      if (!rose)
        fail($sformatf("BIN_IGNORED lost when a W1C met its event (step %0d)", step));
      repeat (8)
        @(posedge ctrl_clk);
      check_irq($sformatf("after the W1C of step %0d", step));
      clear_status();
    end
    write_register(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic register_events();
    logic [4:0] status;
    int plan;

    // slices while ENABLE is low: no command, BIN_IGNORED for bins 10 to 15 only
    write_register(REG_CTRL, 32'h0);
    u_sensor.send_marker(1, 40);
    repeat (200)
      @(posedge core_clk);
    if (u_dma.commands != 0)
      fail("a command for a slice that started while ENABLE was low");
    expect_register(REG_STATUS, 32'h1F, 32'h0, "slice of bin 1 while ENABLE is low");
    u_sensor.send_marker(11, 40);
    wait_status_bit(STATUS_BIN_IGNORED, 20, "slice of bin 11 while ENABLE is low");
    expect_register(REG_STATUS, 32'h1F, 32'h1 << STATUS_BIN_IGNORED, "slice of bin 11 while ENABLE is low");
    clear_status();

    // BIN_IGNORED
    write_register(REG_CTRL, 32'h1);
    u_sensor.send_marker(14, 40);
    wait_status_bit(STATUS_BIN_IGNORED, 20, "slice of bin 14");
    read_status(status);
    if (status !== 5'b01000)
      fail($sformatf("STATUS %05b after a slice of bin 14", status));
    check_irq_each_enable(status, "BIN_IGNORED");
    write_register(REG_STATUS, 32'h17);
    expect_status_bit(STATUS_BIN_IGNORED, 1, "W1C of the other bits");
    write_register(REG_STATUS, 32'h0);
    expect_status_bit(STATUS_BIN_IGNORED, 1, "write of zero");
    write_register(REG_IRQ_ENABLE, 32'h1F);
    write_register(REG_STATUS, 32'h1 << STATUS_BIN_IGNORED);
    expect_status_bit(STATUS_BIN_IGNORED, 0, "W1C of BIN_IGNORED");
    check_irq("after W1C of BIN_IGNORED");
    write_register(REG_IRQ_ENABLE, 32'h0);

    // SENSOR_RESET with no slice running
    hold_resets(0, 0, 1);
    access_after_reset(1);
    wait_status_bit(STATUS_SENSOR_RESET, 20, "sensor reset");
    read_status(status);
    if (status !== 5'b10000)
      fail($sformatf("STATUS %05b after a sensor reset between slices", status));
    check_irq_each_enable(status, "SENSOR_RESET");
    clear_status();

    // SLICE_DONE and TRUNCATED: a slice cut short by a sensor reset after its first pair
    plan = u_dma.expect_slice(1, 0, CHECK_NONE, 0);
    u_sensor.send_marker(1, 0);
    wait_start(plan, 2000, "slice of one pair");
    u_sensor.send_stray(40, 0, 0);
    hold_resets(0, 0, 1);
    access_after_reset(1);
    wait_end(plan, 5000, "slice of one pair");
    if (u_dma.end_tiles[u_dma.slice_of_plan(plan)] != 0)
      fail("slice of one pair wrote tiles back");
    wait_status_bit(STATUS_SLICE_DONE, 20, "slice of one pair");
    read_status(status);
    if (status !== 5'b10101)
      fail($sformatf("STATUS %05b after a slice cut short by a sensor reset", status));
    check_irq_each_enable(status, "SLICE_DONE, TRUNCATED and SENSOR_RESET");
    for (int b = 0; b < 5; b++) begin
      if (status[b]) begin
        write_register(REG_STATUS, 32'h1 << b);
        status[b] = 0;
        expect_register(REG_STATUS, 32'h1F, 32'(status), $sformatf("W1C of bit %0d alone", b));
      end
    end
    u_sensor.idle(8 * 360);
  endtask

  task automatic test_registers();
    case_params_t p;
    int plan;
    int blocks;
    check_reset_values("reset value");
    expect_register(REG_LATENCY, 32'hFF, 32'h0, "LATENCY reset value");
    expect_register(REG_PROGRESS, 32'h07FF_07FF, 32'h0, "PROGRESS reset value");
    register_patterns();
    register_strobes();
    register_addresses();
    register_handshakes();
    load_case(0, case_name);
    register_events();
    register_clear_against_event();
    $display("cycle %0d: register checks done", core_cycle);

    p = params[0];
    blocks = blocks_to_check(0);
    program_case(p, p.bin);
    plan = u_dma.expect_slice(p.bin, 0, CHECK_EXACT, blocks);
    u_dma.timed_plan = plan;
    fork
      send_rows(p, p.bin, 0, 511, 1, -1);
    join_none
    wait_tiles(plan, blocks, slice_cycles(p, blocks), "slice after the register checks");
    $display("cycle %0d: %0d tiles checked", core_cycle, blocks);
    expect_no_overrun("slice after the register checks");
    report_intervals(blocks, 0);
    check_start_rule(0, blocks);
    report_latency();
    check_progress(plan, 0);
    finish_pass();
  endtask

  // RESET LOOP
  // Each step leaves a marker of an ignored bin in the sensor FIFO's storage, then resets while
  // a few pairs cross, at a phase that moves by a fraction of a core cycle from step to step.
  // A marker of an enabled bin is sent in the middle of the reset and must be dropped.
  // Stale FIFO entries after the reset would show as BIN_IGNORED again or as a start command.
  task automatic reset_loop(input bit core, input int steps);
    logic [4:0] status;
    logic [31:0] data;
    int pairs;
    int lead;
    real phase;
    for (int step = 0; step < steps; step++) begin
      pairs = 3 + step % 6;
      lead = step % pairs;
      phase = (step % 8) * 0.55 * period_ns;
      u_sensor.send_marker(10 + step % 6, 30);
      repeat (20)
        @(posedge core_clk);
      clear_status();
      expect_register(REG_STATUS, 32'h1F, 32'h0, "STATUS cleared before the reset");
      fork
        u_sensor.send_stray(pairs, step % 2, 0);
        begin
          repeat (lead + 1)
            @(posedge sensor_clk);
          #(phase);
          assert_resets(core, 0, !core);
        end
      join
      fork
        release_resets(core, 0, !core);
        begin
          if (reset_asserted_at + 8.0 * period_ns > $realtime)
            #(reset_asserted_at + 8.0 * period_ns - $realtime);
          u_sensor.send_marker(1, 0);
        end
        if (core) begin
          u_dma.offer_stray();
          expect_register(REG_THRESHOLD, 32'hFFFF, 32'h0000_0123, "THRESHOLD read during core reset");
        end
      join
      access_after_reset(1);
      u_sensor.send_stray(20, 1, 0);
      repeat (100)
        @(posedge core_clk);
      read_status(status);
      if (!core && status !== 5'b10000)
        fail($sformatf("STATUS %05b after sensor reset step %0d, SENSOR_RESET alone expected", status, step));
      if (core && (status & 5'b01111) !== 0)
        fail($sformatf("STATUS %05b after core reset step %0d", status, step));
      if (u_dma.stray_taken == 0)
        fail("stray fetch beat never taken");
      clear_status();
      repeat (100)
        @(posedge core_clk);
      expect_register(REG_STATUS, 32'h1F, 32'h0, $sformatf("STATUS after the pairs that follow reset step %0d", step));
    end
    read_register(REG_CTRL, data);
    if (data[0] !== 1)
      fail("CTRL.ENABLE lost in the reset loop");
    expect_register(REG_THRESHOLD, 32'hFFFF, 32'h0000_0123, "THRESHOLD after the reset loop");
    $display("cycle %0d: %0d %0s resets in the transfer loop", core_cycle, steps, core ? "core" : "sensor");
  endtask

  // TEST: SENSOR RESET
  task automatic test_sensor_reset();
    case_params_t p;
    int plan_a;
    int plan_b;
    int bin_b;
    int blocks;
    int s;
    load_case(0, case_name);
    p = params[0];
    blocks = blocks_to_check(0);
    write_register(REG_CTRL, 32'h1);
    write_register(REG_THRESHOLD, 32'h0000_0123);
    reset_loop(0, 16);

    // slice A, sensor reset in mid-line 40 while band 1 runs
    bin_b = (p.bin + 5) % 10;
    program_case(p, p.bin);
    program_bin(p, bin_b, p.alpha);
    write_register(REG_IRQ_ENABLE, 32'h1F);
    plan_a = u_dma.expect_slice(p.bin, 0, CHECK_EXACT, blocks);
    plan_b = u_dma.expect_slice(bin_b, 0, CHECK_EXACT, blocks);
    u_dma.timed_plan = plan_b;
    fork
      begin
        send_rows(p, p.bin, 0, 44, 1, -1);
        send_blank(p);
        send_rows(p, bin_b, 0, 511, 1, -1);
      end
      begin
        wait (u_sensor.current_row == 40 && u_sensor.current_pair == 100);
        #(seed * 1.3);
        $display("cycle %0d: sensor reset in mid-line 40", core_cycle);
        hold_resets(0, 0, 1);
        access_after_reset(0);
      end
    join_none
    wait_end(plan_a, slice_cycles(p, 80), "slice cut by a sensor reset");
    s = u_dma.slice_of_plan(plan_a);
    $display("cycle %0d: slice cut by the sensor reset ended with %0d tiles", core_cycle, u_dma.end_tiles[s]);
    if (u_dma.end_tiles[s] < BLOCKS_PER_BAND)
      fail("band 0 had all its rows before the sensor reset but was not written back");
    expect_status_bit(STATUS_TRUNCATED, 1, "sensor reset in mid-slice");
    expect_status_bit(STATUS_SENSOR_RESET, 1, "sensor reset in mid-slice");
    expect_status_bit(STATUS_SLICE_DONE, 1, "sensor reset in mid-slice");
    expect_no_overrun("sensor reset in mid-slice");
    clear_status();

    wait_tiles(plan_b, blocks, slice_cycles(p, blocks) + 20 * 720, "slice after the sensor reset");
    $display("cycle %0d: %0d tiles of the slice after the sensor reset checked", core_cycle, blocks);
    expect_register(REG_STATUS, 32'h1F & ~(32'h1 << STATUS_SLICE_DONE), 32'h0, "slice after the sensor reset");
    report_intervals(blocks, 0);
    check_start_rule(0, blocks);
    report_latency();
    check_progress(plan_b, 0);
    finish_pass();
  endtask

  // TEST: CORE, CONTROL AND ALL RESETS
  task automatic test_core_reset();
    case_params_t p;
    int plan_a;
    int plan_b;
    int plan_c;
    int blocks;
    logic [1:0] response;
    load_case(0, case_name);
    p = params[0];
    blocks = blocks_to_check(0);
    write_register(REG_CTRL, 32'h1);
    write_register(REG_THRESHOLD, 32'h0000_0123);
    program_bin(p, p.bin, p.alpha);
    reset_loop(1, 8);

    // control reset in mid-transfer
    // An unmapped write and an unmapped read or an ID read leave responses and read data in the slave.
    for (int step = 0; step < 4; step++) begin
      logic [31:0] data;
      write_register(REG_IRQ_ENABLE, 32'h1F);
      u_axi.write(12'h020, 32'h0, 4'hF, response);
      if (response !== RESP_SLVERR)
        fail("write to an unmapped address before control reset");
      if (step % 2 == 0) begin
        u_axi.read(12'h020, data, response);
        if (response !== RESP_SLVERR || data !== 32'h0)
          fail("read of an unmapped address before control reset");
      end else
        expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID before control reset");
      fork
        begin
          u_axi.response_delay = step;
          u_axi.write(REG_THRESHOLD, 32'h0000_0456, 4'hF, response);
          u_axi.response_delay = 0;
        end
        begin
          repeat (step + 1)
            @(posedge ctrl_clk);
          #(step * 0.7 * period_ns);
          hold_resets(0, 1, 0);
        end
      join
      access_after_reset(1);
      check_reset_values($sformatf("after control reset step %0d", step));
      write_register(REG_CTRL, 32'h1);
    end
    $display("cycle %0d: 4 control resets in mid-transfer", core_cycle);

    // slice A, core reset in mid-line 36 while band 1 runs
    program_case(p, p.bin);
    write_register(REG_IRQ_ENABLE, 32'h1F);
    plan_a = u_dma.expect_slice(p.bin, 0, CHECK_EXACT, blocks);
    plan_b = u_dma.expect_slice(p.bin, 0, CHECK_EXACT, blocks);
    plan_c = u_dma.expect_slice(p.bin, 0, CHECK_EXACT, blocks);
    u_dma.timed_plan = plan_c;
    fork
      begin
        send_rows(p, p.bin, 0, 40, 1, -1);
        send_blank(p);
        send_rows(p, p.bin, 0, 40, 1, -1);
        send_blank(p);
        send_rows(p, p.bin, 0, 511, 1, -1);
      end
    join_none
    wait (u_sensor.current_row == 36 && u_sensor.current_pair == 150);
    #(seed * 2.1);
    if (u_dma.offered && dma_rd_first)
      fail("stimulus: the DMA holds the first beat of a slice at the core reset");
    $display("cycle %0d: core reset in mid-line 36, %0d tiles written back", core_cycle,
             u_dma.written_tiles(u_dma.slice_of_plan(plan_a)));
    if (u_dma.written_tiles(u_dma.slice_of_plan(plan_a)) < BLOCKS_PER_BAND)
      fail("band 0 not written back before the core reset");
    fork
      hold_resets(1, 0, 0);
      begin
        #(4.0 * period_ns);
        expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL read during core reset");
      end
    join
    access_after_reset(0);
    expect_register(REG_BIN_CFG + 12'(4 * p.bin), 32'h1F_FFFF, bin_config_word(p), "BIN_CFG after core reset");
    expect_register(REG_THRESHOLD, 32'hFFFF, 32'(p.threshold), "THRESHOLD after core reset");
    clear_status();

    wait_tiles(plan_b, blocks, slice_cycles(p, blocks) + 20 * 720, "slice after the core reset");
    $display("cycle %0d: %0d tiles of the slice after the core reset checked", core_cycle, blocks);
    expect_no_overrun("slice after the core reset");
    report_latency();
    check_progress(plan_b, 0);

    // all three resets together in mid-line 36 of slice B
    wait (u_sensor.current_row == 36 && u_sensor.current_pair == 60);
    #(seed * 0.9);
    $display("cycle %0d: all resets together in mid-line 36", core_cycle);
    hold_resets(1, 1, 1);
    access_after_reset(0);
    check_reset_values("after all resets together");
    program_case(p, p.bin);
    write_register(REG_IRQ_ENABLE, 32'h1F);

    wait_tiles(plan_c, blocks, slice_cycles(p, blocks) + 20 * 720, "slice after all resets together");
    $display("cycle %0d: %0d tiles of the slice after all resets together checked", core_cycle, blocks);
    expect_register(REG_STATUS, 32'h0E, 32'h0, "slice after all resets together");
    report_intervals(blocks, 0);
    check_start_rule(0, blocks);
    report_latency();
    check_progress(plan_c, 0);
    finish_pass();
  endtask

  // SLICE SEQUENCES
  // With dma_wr_ready high, a block's first write-back beat follows its first tile write by five
  // cycles of write-back pipeline.
  localparam int FIRST_BEAT_CYCLES = FIRST_WRITE_CYCLES + 5;
  localparam int CUT_SLICES = 9;
  localparam int CUT_LEAD = 3;
  localparam int TOP_SLICES = 10;
  localparam int STALL_SLICES = 4;
  localparam int STALL_ROW = 30;
  localparam int STALL_STEP = 30;

  // The held fetch resumes once the sensor drives pair fetch_release_pair of row fetch_release_row.
  int fetch_release_row = -1;
  int fetch_release_pair = 0;

  always @(posedge sensor_clk)
    if (fetch_release_row >= 0 && u_sensor.current_row == fetch_release_row &&
        u_sensor.current_pair == fetch_release_pair && !u_dma.fetch_hold_release) begin
      $display("cycle %0d: fetch stream resumes at row %0d, pair %0d", core_cycle, fetch_release_row, fetch_release_pair);
      u_dma.fetch_hold_release = 1;
    end

  // TEST: END COMMANDS IN SLICE ORDER
  // Slice A is whole, and its fetch stops before band 30 until slice B, 60 rows of another bin,
  // has come in behind it. B's rows replace the rows of A's last two bands, so those blocks come
  // back unchanged. B takes over once A has started block 1279, and the next marker follows B's
  // start command at once, so B is cut before any of its blocks starts. B's end command, with no
  // tiles, must still wait for A's. Slice C, cut after 40 rows by a marker of an ignored bin,
  // has no overrun, and PROGRESS read after its end command must show C alone.
  task automatic test_end_order();
    case_params_t p;
    int bin_b;
    int bin_c;
    int plan_a;
    int plan_b;
    int plan_c;
    int s;
    load_case(0, case_name);
    p = params[0];
    bin_b = (p.bin + 3) % 10;
    bin_c = (p.bin + 6) % 10;
    program_case(p, p.bin);
    program_bin(p, bin_b, p.alpha);
    program_bin(p, bin_c, p.alpha);
    write_register(REG_IRQ_ENABLE, 32'h1F);
    plan_a = u_dma.expect_slice(p.bin, 0, CHECK_EXACT, blocks_to_check(0), 30 * BLOCKS_PER_BAND);
    plan_b = u_dma.expect_slice(bin_b, 0, CHECK_NONE, 0);
    plan_c = u_dma.expect_slice(bin_c, 0, CHECK_EXACT, 2 * BLOCKS_PER_BAND);
    u_dma.fetch_hold_plan = plan_a;
    u_dma.fetch_hold_tile = 30 * BLOCKS_PER_BAND;

    send_rows(p, p.bin, 0, SLICE_ROWS - 1, 1, -1);
    send_blank(p);
    if (u_dma.fetch_hold_cycle < 0)
      fail("stimulus: the fetch of slice A never reached band 30");
    send_rows(p, bin_b, 0, 59, 1, -1);
    send_blank(p);
    $display("cycle %0d: fetch stream resumes", core_cycle);
    u_dma.fetch_hold_release = 1;

    // slice C right after B's start command
    wait_start(plan_b, 120 * p.line_clocks, "slice B");
    u_dma.time_plan(plan_c);
    send_rows(p, bin_c, 0, 39, 1, -1);
    send_blank(p);
    u_sensor.send_marker(12, 0);

    wait_end(plan_c, slice_cycles(p, 2 * BLOCKS_PER_BAND), "slice C");
    s = u_dma.slice_of_plan(plan_a);
    if (u_dma.end_tiles[s] != TILES_PER_SLICE || u_dma.unchanged_tiles[s] != 2 * BLOCKS_PER_BAND)
      fail($sformatf("slice A ended with %0d tiles, %0d of them unchanged", u_dma.end_tiles[s], u_dma.unchanged_tiles[s]));
    s = u_dma.slice_of_plan(plan_c);
    $display("cycle %0d: slice C ended with %0d tiles", core_cycle, u_dma.end_tiles[s]);
    if (u_dma.end_tiles[s] != 2 * BLOCKS_PER_BAND)
      fail($sformatf("slice C ended with %0d tiles, bands 0 and 1 had all their rows", u_dma.end_tiles[s]));
    check_progress(plan_c, 0);
    expect_status_bit(STATUS_OVERRUN, 1, "bands 30 and 31 of slice A");
    expect_status_bit(STATUS_TRUNCATED, 1, "slices B and C");
    check_start_rule(0, 2 * BLOCKS_PER_BAND);
    report_latency();
    finish_pass();
  endtask

  // TEST: STREAM OF AN ENDED SLICE
  // Every beat of a slice that was cut before its first beat must be dropped, whether the cut
  // comes before its start command or after it. Each slice X, two rows of another bin and case,
  // is cut by the marker of the next slice, which is compared with the model.
  // Part 1: dma_cmd_ready stays low from before X until ten rows into slice Y, so the start and
  // end commands of X go out together, and the DMA offers X's first beat in the cycle after its
  // start command and holds it until it is taken. Y is a whole slice.
  // Part 2: the next X arrives while Y's last band runs. Its start command is held until slice
  // Z's marker has been taken at the pins, so X is cut a few cycles after its start command, and
  // its first beat follows the start command after first_beat_delay cycles. dma_wr_ready is held
  // low over the last two tiles of Y, so X's end command waits behind Y's for several hundred
  // cycles while the DMA streams X's tiles.
  // The forked wait reads the first slice index from here, since Verilator fails on an automatic
  // variable of the task inside it.
  int stream_first = 0;

  task automatic test_ended_stream();
    case_params_t p;
    case_params_t q;
    string next_case;
    int bin_x;
    int plan_x;
    int plan_y;
    int plan_z;
    int blocks;
    int s;
    stream_first = u_dma.slices;
    load_case(0, case_name);
    if (!next_arg(next_case))
      next_case = "neighbours";
    load_case(1, next_case);
    p = params[0];
    q = params[1];
    blocks = blocks_to_check(0);
    bin_x = (p.bin + 5) % 10;
    program_case(p, p.bin);
    program_bin(q, bin_x, q.alpha);
    write_register(REG_IRQ_ENABLE, 32'h1F);

    // part 1
    plan_x = u_dma.expect_slice(bin_x, 1, CHECK_NONE, 0);
    plan_y = u_dma.expect_slice(p.bin, 0, CHECK_EXACT, blocks);
    u_dma.time_plan(plan_y);
    u_dma.command_block = 1;
    send_rows(q, bin_x, 0, 1, 1, -1);
    send_blank(p);
    fork
      begin
        wait (u_sensor.current_row == 10);
        $display("cycle %0d: dma_cmd_ready released ten rows into slice Y", core_cycle);
        u_dma.command_block = 0;
      end
      begin
        wait (u_dma.slices == stream_first + 2
              && u_dma.written_beats[stream_first + 1] == (TILES_PER_SLICE - 2) * BEATS_PER_TILE);
        $display("cycle %0d: dma_wr_ready held low before the last two tiles of slice Y", core_cycle);
        u_dma.write_block = 1;
      end
    join_none
    send_rows(p, p.bin, 0, SLICE_ROWS - 1, 1, -1);
    s = u_dma.slice_of_plan(plan_x);
    if (s != stream_first || !u_dma.ended[s] || u_dma.end_tiles[s] != 0)
      fail("slice X cut before its start command has not ended with 0 tiles");
    $display("cycle %0d: slice Y sent, %0d beats of slice X dropped after its end", core_cycle,
             u_dma.dropped_after_end[s]);
    check_start_rule(0, blocks);

    // part 2
    u_dma.command_block = 1;
    u_dma.first_beat_delay = 100000;
    send_blank(p);
    plan_x = u_dma.expect_slice(bin_x, 1, CHECK_NONE, 0);
    plan_z = u_dma.expect_slice(p.bin, 0, CHECK_EXACT, blocks);
    send_rows(q, bin_x, 0, 1, 1, -1);
    send_blank(p);
    u_dma.time_plan(plan_z);
    if (!u_dma.write_block)
      fail("stimulus: slice Y has not reached its last two tiles when slice Z starts");
    fork
      send_rows(p, p.bin, 0, 16 * ((blocks + BLOCKS_PER_BAND - 1) / BLOCKS_PER_BAND) + 8, 1, -1);
    join_none
    wait (u_sensor.pair_row == 0 && u_sensor.pair_index == 0);
    @(posedge sensor_clk);
    u_dma.command_block = 0;
    wait_start(plan_x, 100, "slice X cut after its start command");
    s = u_dma.slice_of_plan(plan_x);
    $display("cycle %0d: start command of slice X taken, the next marker taken at the pins in cycle %0d",
             u_dma.start_cycle[s], pair_cycle[0][0]);
    repeat (400)
      @(posedge core_clk);
    $display("cycle %0d: dma_wr_ready released", core_cycle);
    u_dma.write_block = 0;

    // X's end command waits 600 cycles after Y's, and X's first beat comes between the two.
    u_dma.command_hold = 600;
    wait_end(plan_y, 2000, "whole slice Y");
    u_dma.first_beat_delay = 0;
    wait_end(plan_x, 2000, "slice X cut after its start command");
    u_dma.command_hold = 0;
    if (u_dma.end_tiles[s] != 0)
      fail($sformatf("slice X cut after two rows ended with %0d tiles", u_dma.end_tiles[s]));
    if (u_dma.first_offer[s] < 0)
      fail("stimulus: the first beat of slice X was not offered before its end command");
    $display("first beat of slice X offered in cycle %0d", u_dma.first_offer[s]);
    s = u_dma.slice_of_plan(plan_y);
    if (u_dma.end_tiles[s] != TILES_PER_SLICE)
      fail($sformatf("whole slice Y ended with %0d tiles", u_dma.end_tiles[s]));
    wait_tiles(plan_z, blocks, slice_cycles(p, blocks), "slice after X");
    $display("cycle %0d: %0d tiles of slice Z checked, %0d beats of slice X taken before its end command",
             core_cycle, blocks, u_dma.fetched_beats[u_dma.slice_of_plan(plan_x)]);
    expect_no_overrun("slice after X");
    check_start_rule(0, blocks);
    report_latency();
    check_progress(plan_z, 0);
    finish_pass();
  endtask

  // TEST: CUT AT A BLOCK START
  // Slices of 29 and 30 rows with start vectors 6 and 5 rows up alternate, each cut by the
  // marker of the next. Band 1 of a slice starts while its last rows arrive, so its blocks are
  // still starting, one every 256 cycles, when the next marker is due. The marker is held back
  // until the sensor edge that is taken in the core cycle CUT_LEAD + k - 1 cycles before a block
  // start of band 1, for slice k, so one cut reaches the sequencer in the cycle of a block start
  // whatever its latency within the sweep. The block starts are predicted from a first
  // write-back beat. Every slice is compared with the model, which shows a block 0 searched with
  // the ports of the cut slice's next block.
  task automatic test_cut_timing();
    string next_case;
    int slice_bins [2];
    int plan;
    int previous;
    int index;
    int rows;
    int s;
    int n;
    int lead;
    longint start;
    realtime edge_time;
    load_case(0, case_name);
    if (!next_arg(next_case))
      next_case = case_name;
    load_case(1, next_case);
    slice_bins[0] = params[0].bin;
    slice_bins[1] = (params[0].bin + 1) % 10;
    program_case(params[0], slice_bins[0]);
    program_case(params[1], slice_bins[1]);
    write_register(REG_IRQ_ENABLE, 32'h1F);
    previous = -1;
    for (int k = 0; k < CUT_SLICES; k++) begin
      index = k % 2;
      rows = 29 + (k / 2) % 2;

      // marker aimed at a block start of the slice before
      if (previous >= 0) begin
        s = u_dma.slice_of_plan(previous);
        n = u_dma.written_tiles(s);
        if (n >= 2 * BLOCKS_PER_BAND - 1)
          fail("stimulus: band 1 has started all its blocks before the marker is due");
        while (u_dma.tile_first_beat[n] < 0)
          @(posedge core_clk);
        lead = CUT_LEAD + k - 1;
        start = u_dma.tile_first_beat[n] - FIRST_BEAT_CYCLES;
        edge_time = -1;
        while (edge_time < 0 || edge_time - sensor_period_ns < $realtime + period_ns) begin
          start += BLOCK_CYCLES_LIMIT;
          n++;
          edge_time = sensor_edge_in(start - lead);
        end
        if (n >= 2 * BLOCKS_PER_BAND)
          fail("stimulus: band 1 has started all its blocks before the marker is due");
        #(edge_time - sensor_period_ns - $realtime);
      end

      plan = u_dma.expect_slice(slice_bins[index], index, CHECK_EXACT, 2 * BLOCKS_PER_BAND);
      send_rows(params[index], slice_bins[index], 0, 0, 1, -1);
      u_dma.time_plan(plan);
      send_rows(params[index], slice_bins[index], 1, rows - 1, 1, -1);
      if (previous >= 0)
        $display("cycle %0d: marker taken %0d cycles before block %0d of slice %0d is due to start", pair_cycle[0][0],
                 start - pair_cycle[0][0], n, s);
      send_blank(params[index]);
      if (previous >= 0) begin
        s = u_dma.slice_of_plan(previous);
        if (!u_dma.ended[s] || u_dma.end_tiles[s] < BLOCKS_PER_BAND)
          fail($sformatf("slice %0d, cut after band 0, ended %0d with %0d tiles", s, u_dma.ended[s], u_dma.end_tiles[s]));
      end
      previous = plan;
    end
    wait_tiles(previous, BLOCKS_PER_BAND, slice_cycles(params[index], BLOCKS_PER_BAND), "last slice");
    expect_no_overrun("slices cut at block starts");
    expect_status_bit(STATUS_TRUNCATED, 1, "slices cut at block starts");
    report_latency();
    finish_pass();
  endtask

  // TEST: WINDOWS ABOVE THE SLICE
  // Slices of 20 rows with the start vector 8 rows up, so window rows 0 to 9 of band 0 all read
  // slice row 0, in the ring macro that the writer fills with rows 8 and 16 while band 0 runs.
  // Only band 0 runs before the next marker, and the sensor's drift moves the line phase against
  // the block starts from slice to slice. Every band-0 block must be accumulated, with OVERRUN
  // clear.
  task automatic test_top_clamp();
    case_params_t p;
    int plan;
    load_case(0, case_name);
    p = params[0];
    program_case(p, p.bin);
    write_register(REG_IRQ_ENABLE, 32'h1F);
    for (int k = 0; k < TOP_SLICES; k++) begin
      plan = u_dma.expect_slice(p.bin, 0, CHECK_EXACT, BLOCKS_PER_BAND);
      u_dma.time_plan(plan);
      send_rows(p, p.bin, 0, 19, 1, -1);
      wait_tiles(plan, BLOCKS_PER_BAND, slice_cycles(p, BLOCKS_PER_BAND), "band 0");
      check_start_rule(0, BLOCKS_PER_BAND);
      expect_no_overrun($sformatf("band 0 of slice %0d", u_dma.slice_of_plan(plan)));
      send_blank(p);
    end
    report_latency();
    finish_pass();
  endtask

  // A tile may come back unchanged only once the pins have delivered the position from which the
  // warp start test of its block fires, since the warp starts before the first write-back beat.
  task automatic check_warp_rule(input int index, input int first, input int last);
    int top;
    int limit;
    for (int n = first; n < last; n++) begin
      if (!u_dma.tile_unchanged[n])
        continue;
      top = clamp(16 * (n / BLOCKS_PER_BAND) + case_c[index][n] + DY_MIN, 0, SLICE_ROWS - 1);
      limit = 128 * (top + RING_ROWS - 1) + warp_limit(n, case_c[index][n], case_hx[index][n]);
      if (pins_position(u_dma.tile_first_beat[n]) < limit)
        fail($sformatf("block %0d came back unchanged from cycle %0d, before the pins reached word %0d of row %0d",
                       n, u_dma.tile_first_beat[n], limit % 128, limit / 128));
    end
  endtask

  // TEST: FETCH STALL OVER BAND 0
  // Start vector (0, -8), so window rows 0 to 9 of band 0 read slice row 0. The DMA withholds
  // tile 4 until the sensor reaches row 30, which holds block 4 and the rest of band 0 until row
  // 32 replaces row 0; the release point moves by STALL_STEP pairs from slice to slice. A band-0
  // block whose warp reads row 0 after row 32 has replaced it must come back unchanged with
  // OVERRUN, or be exact. Each slice of 48 rows is cut by the next marker.
  task automatic test_stall_top();
    case_params_t p;
    int plan;
    int s;
    load_case(0, case_name);
    p = params[0];
    program_case(p, p.bin);
    write_register(REG_IRQ_ENABLE, 32'h1F);
    for (int k = 0; k < STALL_SLICES; k++) begin
      plan = u_dma.expect_slice(p.bin, 0, CHECK_EXACT_OR_UNCHANGED, BLOCKS_PER_BAND);
      u_dma.time_plan(plan);
      u_dma.fetch_hold_plan = plan;
      u_dma.fetch_hold_tile = 4;
      u_dma.fetch_hold_release = 0;
      u_dma.fetch_hold_cycle = -1;
      fetch_release_row = STALL_ROW + (k * STALL_STEP) / PAIRS_PER_LINE;
      fetch_release_pair = (k * STALL_STEP) % PAIRS_PER_LINE;
      send_rows(p, p.bin, 0, 47, 1, -1);
      s = u_dma.slice_of_plan(plan);
      if (u_dma.written_tiles(s) < BLOCKS_PER_BAND)
        fail($sformatf("band 0 of slice %0d not written back after 48 rows", s));
      check_start_rule(0, BLOCKS_PER_BAND);
      check_warp_rule(0, 0, BLOCKS_PER_BAND);
      if (u_dma.unchanged_tiles[s] > 0)
        expect_status_bit(STATUS_OVERRUN, 1, "band-0 tiles unchanged after the fetch stall");
      $display("cycle %0d: band 0 of slice %0d checked, %0d tiles unchanged", core_cycle, s, u_dma.unchanged_tiles[s]);
      send_blank(p);
      clear_status();
    end
    finish_pass();
  endtask

  // TEST: FETCH STALL OVER 4,096 ROWS
  // A whole slice A whose fetch stops before band 20. While it waits, 123 slices of one row and
  // then a slice D of 30 rows come in, each of another bin and each replacing the one waiting
  // before it, so the writer ends 4,096 + 29 rows past the top window row of band 22 and the
  // ring's 12-bit row number shows 29. A's fetch then resumes, and every block from band 20 on
  // must come back unchanged. D follows and is compared with the model.
  task automatic test_long_stall();
    case_params_t p;
    int bin_d;
    int plan_a;
    int plan_d;
    int s;
    load_case(0, case_name);
    p = params[0];
    bin_d = (p.bin + 2) % 10;
    program_case(p, p.bin);
    program_bin(p, bin_d, p.alpha);
    write_register(REG_IRQ_ENABLE, 32'h1F);
    plan_a = u_dma.expect_slice(p.bin, 0, CHECK_EXACT, blocks_to_check(0), 20 * BLOCKS_PER_BAND);
    u_dma.fetch_hold_plan = plan_a;
    u_dma.fetch_hold_tile = 20 * BLOCKS_PER_BAND;
    send_rows(p, p.bin, 0, SLICE_ROWS - 1, 1, -1);
    send_blank(p);
    if (u_dma.fetch_hold_cycle < 0)
      fail("stimulus: the fetch of slice A never reached band 20");
    for (int k = 0; k < 123; k++) begin
      send_rows(p, bin_d, 0, 0, 1, -1);
      send_blank(p);
    end
    plan_d = u_dma.expect_slice(bin_d, 0, CHECK_EXACT, BLOCKS_PER_BAND);
    send_rows(p, bin_d, 0, 29, 1, -1);
    send_blank(p);
    $display("cycle %0d: fetch stream resumes", core_cycle);
    u_dma.fetch_hold_release = 1;
    u_dma.time_plan(plan_d);
    // A's 480 blocks left and D's band 0 take 13 bands of block starts, and the fetch has to
    // refill the tile slots first.
    wait_tiles(plan_d, BLOCKS_PER_BAND, 14 * BLOCKS_PER_BAND * BLOCK_CYCLES_LIMIT, "slice D");
    s = u_dma.slice_of_plan(plan_a);
    if (u_dma.end_tiles[s] != TILES_PER_SLICE || u_dma.unchanged_tiles[s] != 12 * BLOCKS_PER_BAND)
      fail($sformatf("slice A ended with %0d tiles, %0d of them unchanged", u_dma.end_tiles[s], u_dma.unchanged_tiles[s]));
    expect_status_bit(STATUS_OVERRUN, 1, "bands 20 to 31 of slice A");
    check_start_rule(0, BLOCKS_PER_BAND);
    check_progress(plan_d, 0);
    report_latency();
    finish_pass();
  endtask

  // TEST: SLICE AFTER A LATE ONE
  // Slice 0 is whole with every centre 8 rows down, so its last band waits for row 511 and runs
  // into the next slice's rows. Slice 1, of another bin, has every centre 8 rows up and starts
  // late behind it, so blocks of its band 1 can overrun at this legal timing. Each tile of bands 0
  // and 1 must be exact or unchanged, OVERRUN set exactly when one came back unchanged, and the
  // blocks that overran are listed.
  task automatic test_late_slice();
    string next_case;
    string overran;
    string which;
    int bin_b;
    int plan_a;
    int plan_b;
    int blocks;
    int count;
    int bands;
    int s;
    load_case(0, case_name);
    if (!next_arg(next_case))
      next_case = case_name;
    load_case(1, next_case);
    bin_b = (params[0].bin + 7) % 10;
    program_case(params[0], params[0].bin);
    program_case(params[1], bin_b);
    write_register(REG_IRQ_ENABLE, 32'h1F);
    blocks = blocks_to_check(1);
    plan_a = u_dma.expect_slice(params[0].bin, 0, CHECK_EXACT, blocks_to_check(0));
    plan_b = u_dma.expect_slice(bin_b, 1, CHECK_EXACT_OR_UNCHANGED, blocks);
    u_dma.time_plan(plan_b);
    send_rows(params[0], params[0].bin, 0, SLICE_ROWS - 1, 1, -1);
    send_blank(params[0]);
    fork
      send_rows(params[1], bin_b, 0, 16 * (blocks / BLOCKS_PER_BAND) + 16, 1, -1);
    join_none

    // Slice 1's band 1 starts after slice 0 has ended, so OVERRUN is clear here unless slice 0
    // overran.
    wait_end(plan_a, 40 * params[0].line_clocks, "slice 0");
    expect_no_overrun("end of slice 0");
    wait_tiles(plan_b, blocks, slice_cycles(params[1], blocks) + 20 * 720, "slice after the late one");
    s = u_dma.slice_of_plan(plan_b);
    $display("cycle %0d: %0d tiles of slice 1 checked, %0d unchanged", core_cycle, blocks, u_dma.unchanged_tiles[s]);

    overran = "";
    count = 0;
    bands = 0;
    for (int n = 0; n < blocks; n++)
      if (u_dma.tile_unchanged[n]) begin
        overran = {overran, $sformatf(" %0d", n)};
        count++;
        bands |= 1 << (n / BLOCKS_PER_BAND);
      end
    if (count != u_dma.unchanged_tiles[s])
      fail($sformatf("%0d tiles of slice 1 marked unchanged, %0d counted", count, u_dma.unchanged_tiles[s]));
    if (bands == 1)
      which = "band 0";
    else if (bands == 2)
      which = "band 1";
    else
      which = "bands 0 and 1";
    if (count == 0)
      $display("late_slice: no block of slice 1 overran");
    else
      $display("late_slice: %0d block%s of %s overran:%s", count, (count > 1) ? "s" : "", which, overran);
    expect_status_bit(STATUS_OVERRUN, count > 0, "slice after the late one");
    check_start_rule(1, blocks);
    check_warp_rule(1, 0, blocks);
    report_latency();
    check_progress(plan_b, count);
    finish_pass();
  endtask

  // COMMANDS AND FIRST BEATS AT THE PINS
  typedef struct {
    longint cycle;
    bit     is_end;
    int     bin;
    int     tiles;
  } pin_command_t;

  bit           pin_log = 0;
  pin_command_t pin_commands [$];
  longint       pin_first_beats [$];    // cycles in which a first beat was taken

  always @(posedge core_clk)
    if (pin_log && u_dma.powered_up) begin
      if (dma_cmd_valid === 1 && dma_cmd_ready === 1)
        pin_commands.push_back('{core_cycle, dma_cmd_end, int'(dma_cmd_bin), int'(dma_cmd_tiles)});
      if (dma_rd_valid === 1 && dma_rd_first === 1 && dma_rd_ready === 1)
        pin_first_beats.push_back(core_cycle);
    end

  function automatic bit pin_command_is(int index, longint cycle, bit is_end, int bin);
    return index < pin_commands.size() && pin_commands[index].cycle == cycle && pin_commands[index].is_end == is_end &&
           pin_commands[index].bin == bin && pin_commands[index].tiles == 0;
  endfunction

  function automatic string pin_command_text(int index);
    string kind;
    if (index >= pin_commands.size())
      return "none";
    kind = "start";
    if (pin_commands[index].is_end)
      kind = "end";
    return $sformatf("%s bin %0d, %0d tiles in cycle %0d", kind, pin_commands[index].bin, pin_commands[index].tiles,
                     pin_commands[index].cycle);
  endfunction

  // TEST: COMMAND CHANNEL HELD BEFORE A SLICE
  // dma_cmd_ready stays low for HELD_COMMAND_CYCLES from the marker of a slice whose texture moved
  // by the start vector, so band 0 starts about 21 line periods late and the last blocks of band 1
  // find the writer near their top window rows. Every tile of bands 0 to 2 must be exact or
  // unchanged, and the slice stops after band 2.
  localparam int HELD_COMMAND_CYCLES = 15508;

  task automatic test_held_command();
    case_params_t p;
    int plan;
    int s;
    longint marker;
    stop_rows();
    load_case(0, case_name);
    p = params[0];
    program_case(p, p.bin);
    write_register(REG_IRQ_ENABLE, 32'h1F);
    plan = u_dma.expect_slice(p.bin, 0, CHECK_EXACT_OR_UNCHANGED, 3 * BLOCKS_PER_BAND);
    u_dma.time_plan(plan);
    u_dma.command_block = 1;
    marker = -1;
    fork
      begin
        wait (u_sensor.current_row == 0);
        marker = core_cycle;
        repeat (HELD_COMMAND_CYCLES)
          @(posedge core_clk);
        $display("cycle %0d: dma_cmd_ready released, %0d cycles after the marker", core_cycle, core_cycle - marker);
        u_dma.command_block = 0;
      end
    join_none
    fork
      send_rows(p, p.bin, 0, 49, 1, -1);
    join_none
    wait_start(plan, HELD_COMMAND_CYCLES + 4 * p.line_clocks, "slice behind the held commands");
    s = u_dma.slice_of_plan(plan);
    if (marker < 0 || u_dma.start_cycle[s] < marker + HELD_COMMAND_CYCLES)
      fail($sformatf("stimulus: start command taken in cycle %0d, the marker came in cycle %0d", u_dma.start_cycle[s],
                     marker));
    wait_tiles(plan, 3 * BLOCKS_PER_BAND, slice_cycles(p, 3 * BLOCKS_PER_BAND), "slice behind the held commands");

    // band 3 waits for a row that never comes
    repeat (4 * BLOCK_CYCLES_LIMIT)
      @(posedge core_clk);
    if (u_dma.written_tiles(s) != 3 * BLOCKS_PER_BAND)
      fail("a block of band 3 was written back without its bottom window row");
    $display("cycle %0d: bands 0 to 2 checked, %0d tiles unchanged", core_cycle, u_dma.unchanged_tiles[s]);
    expect_status_bit(STATUS_OVERRUN, u_dma.unchanged_tiles[s] > 0, "slice behind the held commands");
    check_start_rule(0, 3 * BLOCKS_PER_BAND);
    check_warp_rule(0, 0, 3 * BLOCKS_PER_BAND);
    check_progress(plan, u_dma.unchanged_tiles[s]);
    report_latency();
    finish_pass();
  endtask

  // TEST: FETCH HELD BEFORE BAND 2 OF AN INIT SLICE
  // An INIT slice at the start vector (13, 2) whose fetch stream stops before tile 80 for
  // HELD_FETCH_CYCLES, so bands 2 and 3 run late behind the writer. Every tile of bands 0 to 3 must
  // be the INIT result or unchanged. The rows end at 81, one short of band 4's bottom window row.
  localparam int HELD_FETCH_CYCLES = 15227;

  task automatic test_held_fetch();
    case_params_t p;
    int plan;
    int s;
    stop_rows();
    load_case(0, case_name);
    p = params[0];
    p.mx = 0;
    p.my = 0;
    p.start_vx = 13;
    p.start_vy = 2;
    p.init = 1;
    params[0] = p;
    u_dma.cases[0] = p;
    for (int n = 0; n < 4 * BLOCKS_PER_BAND; n++) begin
      case_hx[0][n] = p.start_vx;
      case_c[0][n] = p.start_vy;
    end
    program_case(p, p.bin);
    write_register(REG_IRQ_ENABLE, 32'h1F);
    plan = u_dma.expect_slice(p.bin, 0, CHECK_INIT_OR_UNCHANGED, 4 * BLOCKS_PER_BAND);
    u_dma.time_plan(plan);
    u_dma.fetch_hold_plan = plan;
    u_dma.fetch_hold_tile = 2 * BLOCKS_PER_BAND;
    u_dma.fetch_hold_release = 0;
    u_dma.fetch_hold_cycle = -1;
    fork
      begin
        wait (u_dma.fetch_hold_cycle >= 0);
        repeat (HELD_FETCH_CYCLES)
          @(posedge core_clk);
        $display("cycle %0d: fetch stream resumes", core_cycle);
        u_dma.fetch_hold_release = 1;
      end
    join_none
    fork
      send_rows(p, p.bin, 0, 81, 1, -1);
    join_none
    wait_tiles(plan, 4 * BLOCKS_PER_BAND, HELD_FETCH_CYCLES + slice_cycles(p, 4 * BLOCKS_PER_BAND),
               "INIT slice behind the held fetch");
    s = u_dma.slice_of_plan(plan);
    if (u_dma.fetch_hold_cycle < 0 || !u_dma.fetch_hold_release)
      fail("stimulus: the fetch stream was not held before band 2");

    // band 4 waits for a row that never comes
    repeat (4 * BLOCK_CYCLES_LIMIT)
      @(posedge core_clk);
    if (u_dma.written_tiles(s) != 4 * BLOCKS_PER_BAND)
      fail("a block of band 4 was written back without its bottom window row");
    $display("cycle %0d: bands 0 to 3 checked, %0d tiles unchanged", core_cycle, u_dma.unchanged_tiles[s]);
    expect_status_bit(STATUS_OVERRUN, u_dma.unchanged_tiles[s] > 0, "INIT slice behind the held fetch");
    check_start_rule(0, 4 * BLOCKS_PER_BAND);
    check_warp_rule(0, 0, 4 * BLOCKS_PER_BAND);
    check_progress(plan, u_dma.unchanged_tiles[s]);
    report_latency();
    finish_pass();
  endtask

  // TEST: VOID SLICE BEHIND A CUT ONE
  // Slice A takes its first fetch beat, and B's marker cuts it before any block starts. B takes
  // over while dma_cmd_ready is low, and C's marker cuts B before its start command, so B is void.
  // Once dma_cmd_ready rises, A's end, B's start, B's end and C's start are taken in cycles t to
  // t + 4, and the DMA presents B's first beat in cycle t + 2, together with B's end command. That
  // beat must be dropped. A's end command, with no tiles, must not end the drop, and C's band 0 is
  // compared with the model.
  task automatic test_void_behind_cut();
    case_params_t p;
    int bin_a;
    int bin_b;
    int plan_a;
    int plan_b;
    int plan_c;
    int s;
    int first;
    longint a_first;
    longint released;
    longint t;
    stop_rows();
    load_case(0, case_name);
    p = params[0];
    bin_a = (p.bin + 3) % 10;
    bin_b = (p.bin + 6) % 10;
    program_case(p, p.bin);
    program_bin(p, bin_a, p.alpha);
    program_bin(p, bin_b, p.alpha);
    write_register(REG_IRQ_ENABLE, 32'h1F);
    plan_a = u_dma.expect_slice(bin_a, 0, CHECK_NONE, 0);
    plan_b = u_dma.expect_slice(bin_b, 0, CHECK_NONE, 0);
    plan_c = u_dma.expect_slice(p.bin, 0, CHECK_EXACT, BLOCKS_PER_BAND);
    pin_commands.delete();
    pin_first_beats.delete();
    pin_log = 1;

    // A, with dma_cmd_ready low from its start command on
    fork
      begin
        wait_start(plan_a, 4 * p.line_clocks, "slice A");
        u_dma.command_block = 1;
      end
    join_none
    send_rows(p, bin_a, 0, 1, 1, -1);
    send_blank(p);
    s = u_dma.slice_of_plan(plan_a);
    if (s < 0 || !u_dma.command_block || pin_first_beats.size() != 1 || pin_first_beats[0] <= u_dma.start_cycle[s])
      fail("stimulus: slice A's first beat was not taken after its start command");
    a_first = pin_first_beats[0];

    // B, cut by C's marker
    send_rows(p, bin_b, 0, 1, 1, -1);
    send_blank(p);
    u_dma.time_plan(plan_c);
    fork
      send_rows(p, p.bin, 0, 20, 1, -1);
    join_none
    wait (u_sensor.pair_row == 0 && u_sensor.pair_index == 0);
    @(posedge sensor_clk);
    repeat (40)
      @(posedge core_clk);
    released = core_cycle;
    u_dma.command_block = 0;
    repeat (40)
      @(posedge core_clk);

    first = 0;
    while (first < pin_commands.size() && pin_commands[first].cycle < released)
      first++;
    t = (first < pin_commands.size()) ? pin_commands[first].cycle : -1;
    for (int k = 0; k < 4; k++)
      $display("command %0d after dma_cmd_ready rose: %s", k, pin_command_text(first + k));
    if (first != 1 || !pin_command_is(first, t, 1, bin_a) || !pin_command_is(first + 1, t + 1, 0, bin_b) ||
        !pin_command_is(first + 2, t + 2, 1, bin_b) || !pin_command_is(first + 3, t + 4, 0, p.bin))
      fail("stimulus: the commands of A, B and C did not come in cycles t, t + 1, t + 2 and t + 4");
    if (pin_first_beats.size() < 2 || pin_first_beats[1] != t + 2)
      fail($sformatf("stimulus: B's first beat was not taken in cycle %0d with its end command (first beats after A's: %0d, the next in cycle %0d)",
                     t + 2, pin_first_beats.size() - 1, (pin_first_beats.size() > 1) ? pin_first_beats[1] : -1));
    $display("cycle %0d: A's first beat taken in cycle %0d, the commands from cycle %0d, B's first beat taken in cycle %0d",
             core_cycle, a_first, t, pin_first_beats[1]);
    pin_log = 0;

    wait_tiles(plan_c, BLOCKS_PER_BAND, slice_cycles(p, BLOCKS_PER_BAND), "slice C");
    $display("cycle %0d: band 0 of slice C checked", core_cycle);
    expect_no_overrun("slice C");
    expect_status_bit(STATUS_TRUNCATED, 1, "slices A and B");
    check_start_rule(0, BLOCKS_PER_BAND);
    check_progress(plan_c, 0);
    report_latency();
    finish_pass();
  endtask

  // MAIN
  // Design assertions stay off until every reset has been held for its minimum, since the reset
  // synchronizers start from random states in some runs.
  initial begin
    $assertoff;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("sensor_period_ns=%f", sensor_period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("blocks=%d", check_blocks));
    void'($value$plusargs("long_row=%d", extra_pairs_row));
    if ($value$plusargs("pause_row=%d", pause_row)) begin
      pause_lines = 6;
      void'($value$plusargs("pause_lines=%d", pause_lines));
    end
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    void'($urandom(seed));
    u_dma.random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    sensor_phase_ns = $urandom_range(0, 17000) / 1000.0;
    if ($value$plusargs("then=%s", then_test)) begin
      if (!$value$plusargs("then_case=%s", then_case))
        then_case = "workload";
      void'($value$plusargs("then_next=%s", then_next));
    end
    timeout_cycles = run_timeout(test);
    void'($value$plusargs("timeout=%d", timeout_cycles));
    $display("run %s, case %s, seed %0d, core period %0.3f ns, sensor period %0.3f ns, sensor phase %0.3f ns",
             test, case_name, seed, period_ns, sensor_period_ns, sensor_phase_ns);
    check_texture();
    fork
      run_core_clock();
      run_ctrl_clock();
      run_sensor_clock();
    join_none
    power_up();
    run_test(test);
  end

  // WATCHDOG LIMITS
  function automatic longint run_timeout(string name);
    case (name)
      "whole_slice", "late_slice", "ended_stream": return 600000;
      "stall_top", "top_clamp": return 300000;
      "end_order": return 700000;
      "cut_timing": return 400000;
      "long_stall": return 1600000;
      default: return 200000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_case(0);
      "roll": test_case(0);
      "stalls": test_case(1);
      "control": test_control_reset();
      "truncate": test_truncate();
      "init": test_init();
      "whole_slice": test_whole_slice();
      "overrun": test_overrun();
      "registers": test_registers();
      "sensor_reset": test_sensor_reset();
      "core_reset": test_core_reset();
      "end_order": test_end_order();
      "ended_stream": test_ended_stream();
      "cut_timing": test_cut_timing();
      "top_clamp": test_top_clamp();
      "stall_top": test_stall_top();
      "long_stall": test_long_stall();
      "late_slice": test_late_slice();
      "held_command": test_held_command();
      "held_fetch": test_held_fetch();
      "void_behind_cut": test_void_behind_cut();
      default: fail({"unknown test ", name});
    endcase
  endtask

endmodule
