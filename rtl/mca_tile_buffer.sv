// Four accumulator tiles in two macros on a fixed four-cycle port schedule.
module mca_tile_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  output logic [1:0]  frame_phase,

  input  logic        search_start,      // phase 3, one cycle before the first search read
  output logic        tile_ready,
  output logic [7:0]  cur_sample,

  input  logic        accumulate_start,  // phase 0, one cycle before the first accumulate read
  output logic [15:0] acc_pixel,
  input  logic        acc_valid,
  input  logic [15:0] acc_result,
  output logic        first_write,

  input  logic        fetch_valid,
  input  logic [63:0] fetch_data,
  output logic        fetch_pop,
  input  logic        truncate,          // drop every fetched tile that no block has started

  input  logic        writeback_space,
  output logic        writeback_issue,
  output logic        writeback_load,
  output logic [63:0] writeback_data,
  output logic        writeback_last
);

  logic [1:0]  phase;

  // Tiles are numbered modulo 8 so that a pointer four tiles ahead of another
  // on the same slot can be told from one on the same tile.
  logic [2:0]  search_tile;
  logic [1:0]  search_slot;
  logic [5:0]  search_word;
  logic        search_active;
  logic        search_read;
  logic        search_read_q;

  logic [1:0]  acc_read_slot;
  logic [5:0]  acc_read_word;
  logic        acc_read_active;
  logic        acc_read;
  logic        acc_read_q;

  logic [2:0]  acc_tile;
  logic [7:0]  acc_count;
  logic        acc_write;
  logic [47:0] pack;

  logic [2:0]  fetch_tile;
  logic [5:0]  fetch_word;
  logic [2:0]  fetch_distance;
  logic        fetch_allowed;

  logic [2:0]  writeback_tile;
  logic [5:0]  writeback_word;
  logic        writeback_allowed;
  logic        writeback_issue_q;
  logic        writeback_last_q;

  logic        port_a_write;
  logic [7:0]  port_a_address;
  logic [31:0] port_a_data [2];
  logic        port_b_read;
  logic [7:0]  port_b_address;
  logic [31:0] port_b_data [2];

  logic [15:0] search_capture [2];
  logic [7:0]  search_hold;
  logic [31:0] acc_capture [2];

  logic        search_clk;
  logic        acc_clk;
  logic        writeback_clk;
  logic        pack_clk;

  logic [8:0]  fetch_position;           // tile and word, for the checks
  logic [8:0]  acc_position;
  logic [8:0]  writeback_position;
  logic [8:0]  search_position;

  // FRAME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign frame_phase = phase;

  // SEARCH READS
  assign search_read = search_active && phase == 2'd0;
  assign tile_ready = fetch_tile != search_tile;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_tile <= '0;
      search_slot <= '0;
      search_word <= '0;
      search_active <= 1'b0;
    end else begin
      if (search_start) begin
        search_tile <= search_tile + 3'd1;
        search_slot <= search_tile[1:0];
        search_word <= '0;
        search_active <= 1'b1;
      end else if (search_read) begin
        search_word <= search_word + 6'd1;
        if (search_word == 6'd63) begin
          search_active <= 1'b0;
        end
      end
    end
  end

  // ACCUMULATE READS
  assign acc_read = acc_read_active && phase == 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_read_slot <= '0;
      acc_read_word <= '0;
      acc_read_active <= 1'b0;
    end else begin
      if (accumulate_start) begin
        acc_read_word <= '0;
        acc_read_active <= 1'b1;
      end else if (acc_read) begin
        acc_read_word <= acc_read_word + 6'd1;
        if (acc_read_word == 6'd63) begin
          acc_read_active <= 1'b0;
          acc_read_slot <= acc_read_slot + 2'd1;
        end
      end
    end
  end

  // ACCUMULATE WRITES
  // Pixel 3 of a word arrives in phase 0 and goes into the macro in that
  // cycle, beside pixels 0 to 2 from the packing register.
  assign acc_write = acc_valid && acc_count[1:0] == 2'd3;
  assign first_write = acc_write && acc_count[7:2] == 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_tile <= '0;
      acc_count <= '0;
    end else if (acc_valid) begin
      acc_count <= acc_count + 8'd1;
      if (acc_count == 8'd255) begin
        acc_tile <= acc_tile + 3'd1;
      end
    end
  end

  mca_clock_gate u_pack_gate (
    .clk       (clk),
    .enable    (acc_valid),
    .scan_mode (scan_mode),
    .gated_clk (pack_clk)
  );

  always_ff @(posedge pack_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack <= '0;
    end else begin
      pack <= {acc_result, pack[47:16]};
    end
  end

  // FETCH WRITES
  // Word w of a slot is written only after the write-back of the slot's
  // previous tile has read it.
  assign fetch_distance = fetch_tile - writeback_tile;
  assign fetch_allowed = fetch_distance != 3'd4 || writeback_word > fetch_word;
  assign fetch_pop = fetch_valid && phase != 2'd0 && fetch_allowed && !truncate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_tile <= '0;
      fetch_word <= '0;
    end else begin
      if (truncate) begin
        fetch_tile <= search_tile;
        fetch_word <= '0;
      end else if (fetch_pop) begin
        fetch_word <= fetch_word + 6'd1;
        if (fetch_word == 6'd63) begin
          fetch_tile <= fetch_tile + 3'd1;
        end
      end
    end
  end

  // WRITE-BACK READS
  // Word w is read only after the accumulator wrote it in an earlier cycle.
  assign writeback_allowed = writeback_tile != acc_tile || writeback_word < acc_count[7:2];
  assign writeback_issue = phase[1] && writeback_space && writeback_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_tile <= '0;
      writeback_word <= '0;
    end else if (writeback_issue) begin
      writeback_word <= writeback_word + 6'd1;
      if (writeback_word == 6'd63) begin
        writeback_tile <= writeback_tile + 3'd1;
      end
    end
  end

  // PORT A
  assign port_a_write = acc_write || fetch_pop;
  assign port_a_address = phase == 2'd0 ? {acc_tile[1:0], acc_count[7:2]} : {fetch_tile[1:0], fetch_word};
  assign port_a_data[0] = phase == 2'd0 ? pack[31:0] : fetch_data[31:0];
  assign port_a_data[1] = phase == 2'd0 ? {acc_result, pack[47:32]} : fetch_data[63:32];

  // PORT B
  assign port_b_read = search_read || acc_read || writeback_issue;

  always_comb begin
    case (phase)
      2'd0: port_b_address = {search_slot, search_word};
      2'd1: port_b_address = {acc_read_slot, acc_read_word};
      default: port_b_address = {writeback_tile[1:0], writeback_word};
    endcase
  end

  // MACROS
  for (genvar t = 0; t < 2; t++) begin : g_macro
    mca_tile_macro u_ram (
      .clk           (clk),
      .write_enable  (port_a_write),
      .write_address (port_a_address),
      .write_data    (port_a_data[t]),
      .read_enable   (port_b_read),
      .read_address  (port_b_address),
      .read_data     (port_b_data[t])
    );
  end

  // CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_read_q <= 1'b0;
      acc_read_q <= 1'b0;
      writeback_issue_q <= 1'b0;
      writeback_last_q <= 1'b0;
    end else begin
      search_read_q <= search_read;
      acc_read_q <= acc_read;
      writeback_issue_q <= writeback_issue;
      writeback_last_q <= writeback_word == 6'd63;
    end
  end

  mca_clock_gate u_search_gate (
    .clk       (clk),
    .enable    (search_read_q),
    .scan_mode (scan_mode),
    .gated_clk (search_clk)
  );

  mca_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (acc_read_q),
    .scan_mode (scan_mode),
    .gated_clk (acc_clk)
  );

  mca_clock_gate u_writeback_gate (
    .clk       (clk),
    .enable    (writeback_issue_q),
    .scan_mode (scan_mode),
    .gated_clk (writeback_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_capture[0] <= '0;
      search_capture[1] <= '0;
    end else begin
      search_capture[0] <= {port_b_data[0][31:24], port_b_data[0][15:8]};
      search_capture[1] <= {port_b_data[1][31:24], port_b_data[1][15:8]};
    end
  end

  // Pixel 3 of a search word is still needed in the cycle after the capture
  // register takes the next word, so its sample is held for one more frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_hold <= '0;
    end else if (phase == 2'd1) begin
      search_hold <= search_capture[1][15:8];
    end
  end

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_capture[0] <= '0;
      acc_capture[1] <= '0;
    end else begin
      acc_capture[0] <= port_b_data[0];
      acc_capture[1] <= port_b_data[1];
    end
  end

  always_ff @(posedge writeback_clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_data <= '0;
      writeback_last <= 1'b0;
    end else begin
      writeback_data <= {port_b_data[1], port_b_data[0]};
      writeback_last <= writeback_last_q;
    end
  end

  assign writeback_load = writeback_issue_q;

  // CURRENT SAMPLES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_sample <= '0;
    end else begin
      case (phase)
        2'd3: cur_sample <= search_capture[0][7:0];
        2'd0: cur_sample <= search_capture[0][15:8];
        2'd1: cur_sample <= search_capture[1][7:0];
        default: cur_sample <= search_hold;
      endcase
    end
  end

  // ACCUMULATOR PIXELS
  always_comb begin
    case (phase)
      2'd3: acc_pixel = acc_capture[0][15:0];
      2'd0: acc_pixel = acc_capture[0][31:16];
      2'd1: acc_pixel = acc_capture[1][15:0];
      default: acc_pixel = acc_capture[1][31:16];
    endcase
  end

  // ORDERING RULES
  assign fetch_position = {fetch_tile, fetch_word};
  assign acc_position = {acc_tile, acc_count[7:2]};
  assign writeback_position = {writeback_tile, writeback_word};
  assign search_position = {search_tile, 6'd0};

  assert property (@(posedge clk) !rst_n || !search_start || 9'(fetch_position - search_position) >= 9'd64);
  assert property (@(posedge clk) !rst_n || !writeback_issue || 9'(acc_position - writeback_position) - 9'd1 < 9'd256);
  assert property (@(posedge clk) !rst_n || !fetch_pop || 9'(fetch_position - writeback_position) < 9'd256);
  assert property (@(posedge clk) !rst_n || !(port_a_write && port_b_read && port_a_address == port_b_address));
  assert property (@(posedge clk) !rst_n || !acc_write || phase == 2'd0);
  assert property (@(posedge clk) !rst_n || !search_start || phase == 2'd3);
  assert property (@(posedge clk) !rst_n || !accumulate_start || phase == 2'd0);

endmodule
