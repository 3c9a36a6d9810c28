// Search window rows from the ring into the two alternating search chains.
module mca_search_feed
  import mca_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  input  logic                  block_start,
  input  logic                  start_context,
  input  logic [5:0]            block_bx,
  input  logic [4:0]            block_by,
  input  logic signed [7:0]     block_hx,
  input  logic signed [4:0]     block_c,
  input  logic [11:0]           block_g0,
  input  logic [11:0]           wr_row,
  input  logic [7:0]            wr_words,
  output logic [7:0]            search_read,
  output logic [71:0]           search_addr,
  input  logic [7:0]            search_grant,
  input  logic [511:0]          ring_data,
  input  logic [1:0]            chain_load,
  input  logic [1:0]            chain_enable,
  input  logic [1:0][3:0]       context_phase,
  output logic [1:0][15:0][7:0] chain_samples,
  output logic [1:0]            block_overrun
);

  // Each context has two row buffers (slots). Window row w goes to slot w mod 2 once row w - 2
  // is on the chain, and each row is read as seven words, virtual word k covering columns
  // 5 (floor(x0 / 5) + k) to + 4 with x0 the window's first column. Virtual words left of the
  // slice read word 0 and repeat its pixel 0, those right of it read word 127 and repeat pixel 4.
  // Rows 0 and 1 of a block are read before its block_start from the parameters on the block
  // ports, and the block_start keeps them when the ports have not changed since.
  // Window rows that clamp to the slice's first or last row repeat the row two above them, so
  // their slot keeps its samples and reads nothing. This keeps the clamped macro free for the
  // warp and the writer.
  localparam int LAST_ROW  = WINDOW_ROWS - 1;
  localparam int WORDS     = 7;
  localparam int SAMPLES   = WINDOW_COLUMNS;
  localparam int SLOTS     = 4;
  localparam logic [1:0] EDGE_NONE  = 2'd0;
  localparam logic [1:0] EDGE_LEFT  = 2'd1;
  localparam logic [1:0] EDGE_RIGHT = 2'd2;

  // WRITER POSITION
  logic [7:0] words_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_q <= '0;
    end else begin
      words_q <= wr_words;
    end
  end

  // CONTEXT PARAMETERS
  logic [35:0] ports;
  logic [35:0] params_q [2];
  logic [1:0]  loaded_q;
  logic [1:0]  started_q;
  logic [1:0]  settle_q [2];
  logic [9:0]  column_q [2];            // x0 + 80
  logic signed [10:0] row_base_q [2];   // slice row of window row 0, unclamped
  logic signed [9:0]  word_base_q [2];  // floor(x0 / 5)
  logic [2:0]  offset_q [2];            // x0 mod 5
  logic [4:0]  rows_loaded_q [2];
  logic [4:0]  next_row_q [2];
  logic [1:0]  fault_q;
  logic [1:0]  block_overrun_q;

  assign ports = {block_bx, block_by, block_hx, block_c, block_g0};
  assign block_overrun = block_overrun_q;

  // SLOT STATE
  logic [SLOTS-1:0]     slot_valid_q;
  logic [SLOTS-1:0]     slot_ready_q;
  logic [11:0]          slot_row_q [SLOTS];
  logic [WORDS-1:0]     slot_granted_q [SLOTS];  // words whose read was granted
  logic [WORDS-1:0]     slot_received_q [SLOTS]; // words written into the buffer
  logic [SLOTS-1:0]     slot_request_q;
  logic [2:0]           slot_request_word_q [SLOTS];
  logic [1:0]           slot_request_edge_q [SLOTS];
  logic [SLOTS-1:0]     slot_done_q;
  logic [SLOTS-1:0]     slot_current_q;
  logic [SLOTS-1:0]     tag1_valid_q;
  logic [2:0]           tag1_word_q [SLOTS];
  logic [1:0]           tag1_edge_q [SLOTS];
  logic [SLOTS-1:0]     tag2_valid_q;
  logic [2:0]           tag2_word_q [SLOTS];
  logic [1:0]           tag2_edge_q [SLOTS];
  logic [SAMPLES-1:0][7:0] buffer_q [SLOTS];

  // CONTEXT CONTROL
  logic [1:0]  start_here;
  logic [1:0]  match;
  logic [1:0]  clear;
  logic [1:0]  load_complete;
  logic [1:0]  assign_row;
  logic [1:0]  assign_repeat;
  logic [1:0]  read_overrun;
  logic [11:0] assign_global_row [2];
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_overrun;

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic               load_slot;
    logic               free_q;
    logic               free_slot_q;
    logic signed [10:0] window_row;
    logic [8:0]         slice_row;
    logic [7:0]         column_quotient;

    assign start_here[c] = block_start && start_context == 1'(c);
    assign match[c]      = loaded_q[c] && params_q[c] == ports;
    assign clear[c]      = start_context == 1'(c) && !started_q[c] && !match[c];
    assign load_slot     = rows_loaded_q[c][0];
    assign load_complete[c] = slot_valid_q[2 * c + 32'(load_slot)]
                           && slot_received_q[2 * c + 32'(load_slot)] == '1;
    assign read_overrun[c]  = slot_overrun[2 * c] || slot_overrun[2 * c + 1];

    // The slot is released a cycle after its row went onto the chain, which keeps the chain
    // load decode off the slot logic.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        free_q      <= 1'b0;
        free_slot_q <= 1'b0;
      end else begin
        free_q      <= chain_load[c] && !clear[c];
        free_slot_q <= load_slot;
      end
    end

    for (genvar b = 0; b < 2; b++) begin : g_free
      assign slot_free[2 * c + b] = free_q && free_slot_q == 1'(b);
    end

    // Row assignment
    assign window_row = row_base_q[c] + 11'(next_row_q[c]);
    assign slice_row  = window_row < 0 ? 9'd0 : (window_row > 11'sd511 ? 9'd511 : 9'(window_row));
    assign assign_global_row[c] = params_q[c][11:0] + 12'(slice_row);
    assign assign_row[c] = loaded_q[c] && settle_q[c] == 2'd0 && !clear[c]
                        && next_row_q[c] <= 5'(LAST_ROW)
                        && next_row_q[c] <= rows_loaded_q[c] + 5'd1
                        && !slot_valid_q[2 * c + 32'(next_row_q[c][0])];
    assign assign_repeat[c] = next_row_q[c] >= 5'd2
                           && slot_row_q[2 * c + 32'(next_row_q[c][0])] == assign_global_row[c];

    // Derived column and row positions, two cycles behind the parameters
    // The product with 205 / 1024 divides by 5 exactly below 1024.
    assign column_quotient = 8'((18'(column_q[c]) * 18'd205) >> 10);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        column_q[c]    <= '0;
        row_base_q[c]  <= '0;
        word_base_q[c] <= '0;
        offset_q[c]    <= '0;
      end else begin
        column_q[c]    <= 10'({params_q[c][35:30], 4'd0}) + 10'($signed(params_q[c][24:17])) + 10'd72;
        row_base_q[c]  <= $signed(11'({params_q[c][29:25], 4'd0})) + 11'($signed(params_q[c][16:12]))
                          + 11'(DY_MIN);
        word_base_q[c] <= $signed(10'(column_quotient)) - 10'sd16;
        offset_q[c]    <= 3'(column_q[c] - 10'(column_quotient) * 10'd5);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        params_q[c]        <= '0;
        loaded_q[c]        <= 1'b0;
        started_q[c]       <= 1'b0;
        settle_q[c]        <= '0;
        rows_loaded_q[c]   <= '0;
        next_row_q[c]      <= '0;
        fault_q[c]         <= 1'b0;
        block_overrun_q[c] <= 1'b0;
      end else if (clear[c]) begin
        // New parameters: a block that starts with them cannot have row 0 on the chain in time.
        params_q[c]      <= ports;
        loaded_q[c]      <= 1'b1;
        started_q[c]     <= start_here[c];
        settle_q[c]      <= 2'd2;
        rows_loaded_q[c] <= 5'(start_here[c]);
        next_row_q[c]    <= 5'(start_here[c]);
        fault_q[c]       <= start_here[c];
      end else begin
        if (settle_q[c] != 2'd0) begin
          settle_q[c] <= settle_q[c] - 2'd1;
        end
        if (assign_row[c]) begin
          next_row_q[c] <= next_row_q[c] + 5'd1;
        end
        if (start_here[c]) begin
          started_q[c] <= 1'b1;
          assert (!started_q[c]);
        end
        if (chain_load[c]) begin
          rows_loaded_q[c] <= rows_loaded_q[c] + 5'd1;
          assert (started_q[c] || start_here[c]);
          if (rows_loaded_q[c] == 5'(LAST_ROW)) begin
            started_q[c]       <= 1'b0;
            block_overrun_q[c] <= fault_q[c] || read_overrun[c] || !load_complete[c];
          end
        end
        fault_q[c] <= fault_q[c] || read_overrun[c] || (chain_load[c] && !load_complete[c]);
      end
    end
  end

  // SLOT REQUESTS
  // A row's word may be read once the writer is on a later row, or on that row past that word.
  // The writer position is taken one cycle late, which only delays a read. A slot asks for the
  // lowest word neither granted nor asked for in this cycle, so the next request never waits
  // for this cycle's grant. Its last word is asked for again at once, and a second read of a
  // word only writes the same data twice.
  logic [SLOTS-1:0] slot_granted;
  logic [SLOTS-1:0] slot_want;
  logic [SLOTS-1:0] slot_issue;
  logic [2:0]       slot_macro [SLOTS];
  logic [2:0]       slot_word_next [SLOTS];
  logic [6:0]       slot_physical_next [SLOTS];
  logic [1:0]       slot_edge_next [SLOTS];
  logic [8:0]       slot_priority [SLOTS];
  logic [11:0]      writer_distance [SLOTS];
  logic             first_context;

  // Rows due first read first, the next block's prefetch last, and the older block on a tie.
  assign first_context = started_q[start_context] ? start_context : ~start_context;

  for (genvar s = 0; s < SLOTS; s++) begin : g_request
    localparam int C = s / 2;
    localparam int B = s % 2;
    logic [WORDS-1:0]  missing;
    logic [WORDS-1:0]  pending;
    logic [WORDS-1:0]  choice;
    logic signed [9:0] virtual_word;
    logic              readable;
    logic              head;
    logic [5:0]        due;

    assign slot_macro[s]   = slot_row_q[s][2:0];
    assign slot_granted[s] = slot_request_q[s] && search_grant[slot_macro[s]];

    assign missing = ~slot_granted_q[s];
    assign pending = missing & ~(WORDS'(slot_request_q[s]) << slot_request_word_q[s]);
    assign choice  = pending != '0 ? pending : missing;

    always_comb begin
      slot_word_next[s] = '0;
      for (int k = WORDS - 1; k >= 0; k--) begin
        if (choice[k]) begin
          slot_word_next[s] = 3'(k);
        end
      end
    end

    assign virtual_word = word_base_q[C] + 10'(slot_word_next[s]);
    assign slot_physical_next[s] = virtual_word < 0 ? 7'd0
                                 : (virtual_word > 10'sd127 ? 7'd127 : 7'(virtual_word));
    assign slot_edge_next[s] = virtual_word < 0 ? EDGE_LEFT
                             : (virtual_word > 10'sd127 ? EDGE_RIGHT : EDGE_NONE);
    assign readable = slot_done_q[s] || (slot_current_q[s] && words_q > {1'b0, slot_physical_next[s]});

    // A request issued as the slot is freed or cleared still goes out, but its grant is not
    // taken and its data is dropped; this keeps block_start off the request path.
    assign slot_want[s] = slot_valid_q[s] && slot_ready_q[s] && missing != '0 && readable;

    // Cycles until the row is loaded onto the chain
    assign head = 1'(B) == rows_loaded_q[C][0];
    assign due  = (head ? 6'd0 : 6'd16) + 6'd16 - 6'(context_phase[C]);
    assign slot_priority[s] = {!started_q[C], due, 1'(C) != first_context, !head};

    // A read of word q is an overrun once the writer has written word q of row g + 32.
    logic signed [9:0] request_virtual;
    logic [6:0]        request_word;

    assign request_virtual = word_base_q[C] + 10'(slot_request_word_q[s]);
    assign request_word    = request_virtual < 0 ? 7'd0
                           : (request_virtual > 10'sd127 ? 7'd127 : 7'(request_virtual));

    assign writer_distance[s] = wr_row - slot_row_q[s];
    assign slot_overrun[s] = slot_granted[s] && !writer_distance[s][11]
                          && (writer_distance[s] > 12'd32
                              || (writer_distance[s] == 12'd32 && wr_words > {1'b0, request_word}));
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_issue[s] = slot_want[s];
      for (int t = 0; t < SLOTS; t++) begin
        if (t != s && slot_want[t] && slot_macro[t] == slot_macro[s]
            && slot_priority[t] < slot_priority[s]) begin
          slot_issue[s] = 1'b0;
        end
      end
    end
  end

  // RING REQUESTS
  logic [7:0]      read_q;
  logic [7:0][8:0] address_q;
  logic [7:0]      read_next;
  logic [7:0][8:0] address_next;

  always_comb begin
    read_next    = '0;
    address_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int m = 0; m < 8; m++) begin
        if (slot_issue[s] && slot_macro[s] == 3'(m)) begin
          read_next[m]    = 1'b1;
          address_next[m] = {slot_row_q[s][4:3], slot_physical_next[s]};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q    <= '0;
      address_q <= '0;
    end else begin
      read_q    <= read_next;
      address_q <= address_next;
      for (int m = 0; m < 8; m++) begin
        assert ($countones(slot_issue & {slot_macro[3] == 3'(m), slot_macro[2] == 3'(m),
                                         slot_macro[1] == 3'(m), slot_macro[0] == 3'(m)}) <= 1);
      end
    end
  end

  assign search_read = read_q;
  assign search_addr = address_q;

  // SLOTS
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    localparam int C = s / 2;
    localparam int B = s % 2;
    logic [63:0] word;
    logic [4:0][7:0] lanes;
    logic [4:0][7:0] edge_lanes;
    logic [4:0][7:0] rotated;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid_q[s]   <= 1'b0;
        slot_ready_q[s]   <= 1'b0;
        slot_row_q[s]     <= '0;
        slot_granted_q[s] <= '0;
        slot_received_q[s] <= '0;
        slot_request_q[s] <= 1'b0;
        slot_request_word_q[s] <= '0;
        slot_request_edge_q[s] <= '0;
        tag1_valid_q[s]   <= 1'b0;
        tag1_word_q[s]    <= '0;
        tag1_edge_q[s]    <= '0;
        tag2_valid_q[s]   <= 1'b0;
        tag2_word_q[s]    <= '0;
        tag2_edge_q[s]    <= '0;
        slot_done_q[s]    <= 1'b0;
        slot_current_q[s] <= 1'b0;
      end else begin
        slot_done_q[s]    <= writer_distance[s] != 12'd0 && !writer_distance[s][11];
        slot_current_q[s] <= writer_distance[s] == 12'd0;
        if (clear[C] || slot_free[s]) begin
          slot_valid_q[s]   <= 1'b0;
          slot_ready_q[s]   <= 1'b0;
          slot_request_q[s] <= 1'b0;
          tag1_valid_q[s]   <= 1'b0;
          tag2_valid_q[s]   <= 1'b0;
        end else if (assign_row[C] && next_row_q[C][0] == 1'(B)) begin
          slot_valid_q[s]   <= 1'b1;
          slot_ready_q[s]   <= 1'b0;
          slot_row_q[s]     <= assign_global_row[C];
          slot_granted_q[s] <= {WORDS{assign_repeat[C]}};
          slot_received_q[s] <= {WORDS{assign_repeat[C]}};
          slot_request_q[s] <= 1'b0;
          tag1_valid_q[s]   <= 1'b0;
          tag2_valid_q[s]   <= 1'b0;
        end else begin
          slot_ready_q[s]   <= slot_valid_q[s];
          slot_request_q[s] <= slot_issue[s];
          slot_request_word_q[s] <= slot_word_next[s];
          slot_request_edge_q[s] <= slot_edge_next[s];
          if (slot_granted[s]) begin
            slot_granted_q[s][slot_request_word_q[s]] <= 1'b1;
          end
          tag1_valid_q[s]   <= slot_granted[s];
          tag1_word_q[s]    <= slot_request_word_q[s];
          tag1_edge_q[s]    <= slot_request_edge_q[s];
          tag2_valid_q[s]   <= tag1_valid_q[s];
          tag2_word_q[s]    <= tag1_word_q[s];
          tag2_edge_q[s]    <= tag1_edge_q[s];
          if (tag2_valid_q[s]) begin
            slot_received_q[s][tag2_word_q[s]] <= 1'b1;
          end
        end
      end
    end

    // Returned word: lane k holds pixel 5 word + k, and sample t takes lane (t + x0) mod 5.
    // An AND-OR select is smaller here than a mux tree on the macro number.
    always_comb begin
      word = '0;
      for (int m = 0; m < 8; m++) begin
        word = word | (ring_data[64 * m +: 64] & {64{slot_macro[s] == 3'(m)}});
      end
    end

    always_comb begin
      for (int k = 0; k < 5; k++) begin
        lanes[k] = word[12 * k + 4 +: 8];
      end
      for (int k = 0; k < 5; k++) begin
        case (tag2_edge_q[s])
          EDGE_LEFT:  edge_lanes[k] = lanes[0];
          EDGE_RIGHT: edge_lanes[k] = lanes[4];
          default:    edge_lanes[k] = lanes[k];
        endcase
      end
      for (int k = 0; k < 5; k++) begin
        case (offset_q[C])
          3'd1:    rotated[k] = edge_lanes[(k + 1) % 5];
          3'd2:    rotated[k] = edge_lanes[(k + 2) % 5];
          3'd3:    rotated[k] = edge_lanes[(k + 3) % 5];
          3'd4:    rotated[k] = edge_lanes[(k + 4) % 5];
          default: rotated[k] = edge_lanes[k];
        endcase
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_q[s] <= '0;
      end else begin
        for (int t = 0; t < SAMPLES; t++) begin
          if (tag2_valid_q[s]
              && tag2_word_q[s] == 3'(t / 5) + 3'(32'(t % 5) + 32'(offset_q[C]) >= 5)) begin
            buffer_q[s][t] <= rotated[t % 5];
          end
        end
      end
    end
  end

  // SEARCH CHAINS
  // Loaded with window row w at p = 16 w and shifted down one sample a cycle; engine column
  // kx reads position kx.
  for (genvar c = 0; c < 2; c++) begin : g_chain
    logic                    chain_clk;
    logic [SAMPLES-1:0][7:0] chain_q;

    mca_clock_gate u_gate (
      .clk       (clk),
      .enable    (chain_enable[c]),
      .scan_mode (scan_mode),
      .gated_clk (chain_clk)
    );

    always_ff @(posedge chain_clk or negedge rst_n) begin
      if (!rst_n) begin
        chain_q <= '0;
      end else if (chain_load[c]) begin
        chain_q <= buffer_q[2 * c + 32'(rows_loaded_q[c][0])];
      end else if (chain_enable[c]) begin
        chain_q <= {chain_q[SAMPLES-1], chain_q[SAMPLES-1:1]};
      end
    end

    assign chain_samples[c] = chain_q[15:0];
  end

endmodule
