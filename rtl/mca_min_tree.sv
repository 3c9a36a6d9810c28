// Minimum over the candidate keys with the centre threshold decision.
module mca_min_tree
  import mca_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [CANDIDATE_ROWS-1:0][15:0][15:0] sad,
  input  logic                                  tree_valid,
  input  logic [2:0]                            tree_row,
  input  logic [15:0][2:0]                      tree_select,    // tree_row, one copy a column
  input  logic [15:0]                           threshold,
  input  logic                                  block_overrun,
  output logic                                  result_valid,
  output logic signed [4:0]                     result_dx,
  output logic signed [2:0]                     result_dy,
  output logic [15:0]                           result_sad,
  output logic                                  result_centre,
  output logic                                  result_overrun
);

  // The key is {SAD, dist, ky, kx}. Keys of one row differ in kx only, so within a row each
  // comparison has a fixed winner on equal SAD, and a later row wins over the running best
  // only with a strictly smaller {SAD, dist}.
  localparam int CENTRE_ROW = -DY_MIN;
  localparam int LAST_ROW   = CANDIDATE_ROWS - 1;

  function automatic logic [3:0] column_distance(input int kx);
    return 4'(kx < 8 ? 8 - kx : kx - 8);
  endfunction

  // FIRST STAGE: ROW SELECT AND FOUR-WAY MINIMA
  logic [15:0][15:0] row_sad;
  logic [3:0][15:0]  group_sad;
  logic [3:0][1:0]   group_index;

  for (genvar kx = 0; kx < 16; kx++) begin : g_row_sad
    assign row_sad[kx] = sad[tree_select[kx]][kx];
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [3:0] wins;
      wins = '1;
      for (int e = 0; e < 4; e++) begin
        for (int f = e + 1; f < 4; f++) begin
          logic first_wins;
          if (column_distance(4 * g + e) <= column_distance(4 * g + f)) begin
            first_wins = row_sad[4 * g + e] <= row_sad[4 * g + f];
          end else begin
            first_wins = row_sad[4 * g + e] < row_sad[4 * g + f];
          end
          wins[e] = wins[e] & first_wins;
          wins[f] = wins[f] & ~first_wins;
        end
      end
      group_sad[g]   = '0;
      group_index[g] = '0;
      for (int e = 0; e < 4; e++) begin
        group_sad[g]   = group_sad[g] | (row_sad[4 * g + e] & {16{wins[e]}});
        group_index[g] = group_index[g] | (2'(e) & {2{wins[e]}});
      end
    end
  end

  logic [3:0][15:0] group_sad_q;
  logic [3:0][1:0]  group_index_q;
  logic             merge_valid_q;
  logic [2:0]       merge_row_q;
  logic [15:0]      centre_sad_q;
  logic signed [16:0] limit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_sad_q   <= '0;
      group_index_q <= '0;
      merge_valid_q <= 1'b0;
      merge_row_q   <= '0;
      centre_sad_q  <= '0;
      limit_q       <= '0;
    end else begin
      merge_valid_q <= tree_valid;
      if (tree_valid) begin
        group_sad_q   <= group_sad;
        group_index_q <= group_index;
        merge_row_q   <= tree_row;
        assert (32'(tree_row) < CANDIDATE_ROWS);
        assert (tree_select == {16{tree_row}});
      end
      if (tree_valid && tree_row == 3'(CENTRE_ROW)) begin
        centre_sad_q <= row_sad[8];
      end
      limit_q <= $signed({1'b0, centre_sad_q}) - $signed({1'b0, threshold});
    end
  end

  // SECOND STAGE: ROW MINIMUM, RUNNING BEST AND DECISION
  // Every comparison is made in parallel and the selects follow, so the stage has one compare depth.
  logic [3:0]       row_distance;
  logic [3:0][3:0]  group_column;
  logic [3:0][3:0]  group_distance;
  logic [3:0]       group_wins;
  logic [3:0]       group_beats_best;
  logic [3:0]       group_below;
  logic [15:0]      best_sad_q;
  logic [3:0]       best_distance_q;
  logic [2:0]       best_row_q;
  logic [3:0]       best_column_q;
  logic             first_row;
  logic             last_row;

  assign first_row    = merge_row_q == 3'd0;
  assign last_row     = merge_row_q == 3'(LAST_ROW);
  assign row_distance = 4'(merge_row_q < 3'(CENTRE_ROW) ? 3'(CENTRE_ROW) - merge_row_q
                                                         : merge_row_q - 3'(CENTRE_ROW));

  always_comb begin
    group_wins = '1;
    for (int g = 0; g < 4; g++) begin
      group_column[g]     = {2'(g), group_index_q[g]};
      group_distance[g]   = (group_column[g][3] ? {1'b0, group_column[g][2:0]}
                                                : 4'd8 - group_column[g]) + row_distance;
      group_beats_best[g] = first_row
                         || {group_sad_q[g], group_distance[g]} < {best_sad_q, best_distance_q};
      group_below[g]      = $signed({1'b0, group_sad_q[g]}) < limit_q;
    end
    for (int g = 0; g < 4; g++) begin
      for (int h = g + 1; h < 4; h++) begin
        logic first_wins;
        first_wins    = {group_sad_q[g], group_distance[g]} <= {group_sad_q[h], group_distance[h]};
        group_wins[g] = group_wins[g] & first_wins;
        group_wins[h] = group_wins[h] & ~first_wins;
      end
    end
  end

  logic        row_beats_best;
  logic        row_below;
  logic [15:0] row_best_sad;
  logic [3:0]  row_best_distance;
  logic [3:0]  row_best_column;
  logic        best_below;
  logic [15:0] winner_sad;
  logic [2:0]  winner_row;
  logic [3:0]  winner_column;
  logic        winner_below;

  always_comb begin
    row_beats_best    = 1'b0;
    row_below         = 1'b0;
    row_best_sad      = '0;
    row_best_distance = '0;
    row_best_column   = '0;
    for (int g = 0; g < 4; g++) begin
      row_beats_best    = row_beats_best | (group_wins[g] & group_beats_best[g]);
      row_below         = row_below | (group_wins[g] & group_below[g]);
      row_best_sad      = row_best_sad | (group_sad_q[g] & {16{group_wins[g]}});
      row_best_distance = row_best_distance | (group_distance[g] & {4{group_wins[g]}});
      row_best_column   = row_best_column | (group_column[g] & {4{group_wins[g]}});
    end
    best_below    = $signed({1'b0, best_sad_q}) < limit_q;
    winner_sad    = row_beats_best ? row_best_sad : best_sad_q;
    winner_row    = row_beats_best ? merge_row_q : best_row_q;
    winner_column = row_beats_best ? row_best_column : best_column_q;
    winner_below  = row_beats_best ? row_below : best_below;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_sad_q      <= '0;
      best_distance_q <= '0;
      best_row_q      <= '0;
      best_column_q   <= '0;
    end else if (merge_valid_q && row_beats_best) begin
      best_sad_q      <= row_best_sad;
      best_distance_q <= row_best_distance;
      best_row_q      <= merge_row_q;
      best_column_q   <= row_best_column;
    end
  end

  // RESULT
  // The centre is kept unless SAD(centre) - SAD(winner) > threshold, that is SAD(winner) < limit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid   <= 1'b0;
      result_dx      <= '0;
      result_dy      <= '0;
      result_sad     <= '0;
      result_centre  <= 1'b0;
      result_overrun <= 1'b0;
    end else begin
      result_valid <= merge_valid_q && last_row;
      if (merge_valid_q && last_row) begin
        result_dx      <= winner_below ? $signed({1'b0, winner_column}) - 5'sd8 : 5'sd0;
        result_dy      <= winner_below ? $signed(winner_row) + 3'(DY_MIN) : 3'sd0;
        result_sad     <= winner_below ? winner_sad : centre_sad_q;
        result_centre  <= !winner_below;
        result_overrun <= block_overrun;
      end
    end
  end

endmodule
