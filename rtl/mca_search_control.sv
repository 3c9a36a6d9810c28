// Block timing of the search in two alternating contexts.
module mca_search_control
  import mca_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      block_start,
  input  logic [15:0]               threshold,
  output logic                      start_context,   // context that the next block_start opens
  output logic [1:0]                chain_load,
  output logic [1:0]                chain_enable,
  output logic [1:0][3:0]           context_phase,   // p mod 16 of each context
  output logic [CANDIDATE_ROWS-1:0] row_valid,
  output logic [CANDIDATE_ROWS-1:0] row_first,
  output logic [CANDIDATE_ROWS-1:0][15:0] row_select,  // one copy for each engine of a row
  output logic [CANDIDATE_ROWS-1:0][15:0] engine_valid, // row_valid, one copy for each engine
  output logic                      tree_valid,
  output logic [2:0]                tree_row,
  output logic [15:0][2:0]          tree_select,     // one copy of tree_row for each column
  output logic                      tree_context,
  output logic [15:0]               tree_threshold
);

  // Phase p of a block is the cycle count from its block_start (p = 0).
  localparam int LAST_LOAD_ROW = WINDOW_ROWS - 1;
  localparam int CHAIN_END     = 16 * WINDOW_ROWS;
  localparam int BLOCK_END     = 258 + 16 * (CANDIDATE_ROWS - 1);

  // CONTEXTS
  logic        last_context_q;
  logic [1:0]  busy_q;
  logic [8:0]  count_q [2];
  logic [15:0] threshold_q [2];
  logic [1:0]  start_here;

  assign start_context = ~last_context_q;

  for (genvar c = 0; c < 2; c++) begin : g_context
    assign start_here[c] = block_start && (start_context == 1'(c));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_q[c]      <= 1'b0;
        count_q[c]     <= '0;
        threshold_q[c] <= '0;
      end else if (start_here[c]) begin
        busy_q[c]      <= 1'b1;
        count_q[c]     <= 9'd1;
        threshold_q[c] <= threshold;
        assert (!busy_q[c]);
        assert (!busy_q[1 - c] || count_q[1 - c] >= 9'd256);
      end else if (busy_q[c]) begin
        busy_q[c]  <= count_q[c] != 9'(BLOCK_END);
        count_q[c] <= count_q[c] + 9'd1;
      end
    end

    // CHAIN LOADS AND SHIFTS
    // Window row w is loaded at p = 16 w and shifted one sample a cycle after that. Both
    // controls drive a whole chain, so they are decoded a cycle ahead, except at p = 0.
    logic load_q;
    logic enable_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load_q   <= 1'b0;
        enable_q <= 1'b0;
      end else begin
        load_q   <= busy_q[c] && count_q[c][3:0] == 4'd15 && count_q[c][8:4] < 5'(LAST_LOAD_ROW);
        enable_q <= start_here[c] || (busy_q[c] && count_q[c] < 9'(CHAIN_END - 1));
      end
    end

    assign chain_load[c]    = start_here[c] || load_q;
    assign chain_enable[c]  = start_here[c] || enable_q;
    assign context_phase[c] = count_q[c][3:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_context_q <= 1'b1;
    end else if (block_start) begin
      last_context_q <= start_context;
    end
  end

  // CANDIDATE ROW CONTROLS
  // Row ky takes block sample t in p = t + 1 + 16 ky, so the flags for the next cycle are set in p.
  logic [CANDIDATE_ROWS-1:0] row_valid_next;
  logic [CANDIDATE_ROWS-1:0] row_first_next;
  logic [CANDIDATE_ROWS-1:0] row_select_next;

  always_comb begin
    row_valid_next  = '0;
    row_first_next  = '0;
    row_select_next = '0;
    for (int ky = 0; ky < CANDIDATE_ROWS; ky++) begin
      for (int c = 0; c < 2; c++) begin
        if (ky == 0) begin
          if (start_here[c] || (busy_q[c] && count_q[c] <= 9'd255)) begin
            row_valid_next[ky]  = 1'b1;
            row_first_next[ky]  = start_here[c];
            row_select_next[ky] = 1'(c);
          end
        end else begin
          if (busy_q[c] && count_q[c] >= 9'(16 * ky) && count_q[c] <= 9'(255 + 16 * ky)) begin
            row_valid_next[ky]  = 1'b1;
            row_first_next[ky]  = count_q[c] == 9'(16 * ky);
            row_select_next[ky] = 1'(c);
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid  <= '0;
      row_first  <= '0;
    end else begin
      row_valid  <= row_valid_next;
      row_first  <= row_first_next;
    end
  end

  // Each engine takes its chain select from a register of its own, beside it. One register
  // a row drove 128 multiplexer selects through a buffer tree, at the head of the engines'
  // absolute difference and sum, the longest path of the block. The copies are kept apart
  // in synthesis, which would merge them back into one.
  for (genvar ky = 0; ky < CANDIDATE_ROWS; ky++) begin : g_select_row
    for (genvar kx = 0; kx < 16; kx++) begin : g_select
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          row_select[ky][kx] <= 1'b0;
        end else begin
          row_select[ky][kx] <= row_select_next[ky];
        end
      end
    end
  end

  // The engines take row_valid from copies of their own in the same way. One register a row
  // gated 144 inputs of the absolute difference through a buffer tree, the head of the
  // longest path after routing. row_valid itself now drives only the row's clock gate.
  for (genvar ky = 0; ky < CANDIDATE_ROWS; ky++) begin : g_valid_row
    for (genvar kx = 0; kx < 16; kx++) begin : g_valid
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          engine_valid[ky][kx] <= 1'b0;
        end else begin
          engine_valid[ky][kx] <= row_valid_next[ky];
        end
      end
    end
  end

  // MINIMUM CONTROLS
  // Row ky holds its final sums in p = 257 + 16 ky, the cycle of the tree's first stage.
  logic       tree_valid_next;
  logic [2:0] tree_row_next;
  logic       tree_context_next;

  always_comb begin
    tree_valid_next   = 1'b0;
    tree_row_next     = tree_row;
    tree_context_next = tree_context;
    for (int c = 0; c < 2; c++) begin
      for (int ky = 0; ky < CANDIDATE_ROWS; ky++) begin
        if (busy_q[c] && count_q[c] == 9'(256 + 16 * ky)) begin
          tree_valid_next   = 1'b1;
          tree_row_next     = 3'(ky);
          tree_context_next = 1'(c);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid   <= 1'b0;
      tree_row     <= '0;
      tree_context <= 1'b0;
    end else begin
      tree_valid   <= tree_valid_next;
      tree_row     <= tree_row_next;
      tree_context <= tree_context_next;
    end
  end

  // The minimum's first stage selects row tree_row of the sums of all 16 columns, 256 three-way
  // selects. One register drove them through a buffer tree eight deep (2.9 ns from its clock
  // pin to the last buffer at the slow corner), the head of a path within 0.3 ns of the period.
  // Each column takes its select from a copy of its own, kept apart in synthesis as above.
  for (genvar kx = 0; kx < 16; kx++) begin : g_tree_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tree_select[kx] <= '0;
      end else begin
        tree_select[kx] <= tree_row_next;
      end
    end
  end

  assign tree_threshold = threshold_q[tree_context];

endmodule
