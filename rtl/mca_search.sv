// Block matching search: window feed, SAD array, minimum and decision.
module mca_search
  import mca_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  input  logic               block_start,
  input  logic [5:0]         block_bx,
  input  logic [4:0]         block_by,
  input  logic signed [7:0]  block_hx,
  input  logic signed [4:0]  block_c,
  input  logic [11:0]        block_g0,
  input  logic [15:0]        threshold,
  input  logic [7:0]         cur_sample,
  input  logic [11:0]        wr_row,
  input  logic [7:0]         wr_words,
  output logic [7:0]         search_read,
  output logic [71:0]        search_addr,
  input  logic [7:0]         search_grant,
  input  logic [511:0]       ring_data,
  output logic               result_valid,
  output logic signed [4:0]  result_dx,
  output logic signed [2:0]  result_dy,
  output logic [15:0]        result_sad,
  output logic               result_centre,
  output logic               result_overrun
);

  logic                                  start_context;
  logic [1:0]                            chain_load;
  logic [1:0]                            chain_enable;
  logic [1:0][3:0]                       context_phase;
  logic [CANDIDATE_ROWS-1:0]             row_valid;
  logic [CANDIDATE_ROWS-1:0]             row_first;
  logic [CANDIDATE_ROWS-1:0][15:0]       row_select;
  logic [CANDIDATE_ROWS-1:0][15:0]       engine_valid;
  logic                                  tree_valid;
  logic [2:0]                            tree_row;
  logic [15:0][2:0]                      tree_select;
  logic                                  tree_context;
  logic [15:0]                           tree_threshold;
  logic [1:0][15:0][7:0]                 chain_samples;
  logic [1:0]                            block_overrun;
  logic [CANDIDATE_ROWS-1:0][15:0][15:0] sad;

  mca_search_control u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .block_start    (block_start),
    .threshold      (threshold),
    .start_context  (start_context),
    .chain_load     (chain_load),
    .chain_enable   (chain_enable),
    .context_phase  (context_phase),
    .row_valid      (row_valid),
    .row_first      (row_first),
    .row_select     (row_select),
    .engine_valid   (engine_valid),
    .tree_valid     (tree_valid),
    .tree_row       (tree_row),
    .tree_select    (tree_select),
    .tree_context   (tree_context),
    .tree_threshold (tree_threshold)
  );

  mca_search_feed u_feed (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .block_start   (block_start),
    .start_context (start_context),
    .block_bx      (block_bx),
    .block_by      (block_by),
    .block_hx      (block_hx),
    .block_c       (block_c),
    .block_g0      (block_g0),
    .wr_row        (wr_row),
    .wr_words      (wr_words),
    .search_read   (search_read),
    .search_addr   (search_addr),
    .search_grant  (search_grant),
    .ring_data     (ring_data),
    .chain_load    (chain_load),
    .chain_enable  (chain_enable),
    .context_phase (context_phase),
    .chain_samples (chain_samples),
    .block_overrun (block_overrun)
  );

  mca_sad_array u_array (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .cur_sample    (cur_sample),
    .row_valid     (row_valid),
    .row_first     (row_first),
    .row_select    (row_select),
    .engine_valid  (engine_valid),
    .chain_samples (chain_samples),
    .sad           (sad)
  );

  mca_min_tree u_tree (
    .clk            (clk),
    .rst_n          (rst_n),
    .sad            (sad),
    .tree_valid     (tree_valid),
    .tree_row       (tree_row),
    .tree_select    (tree_select),
    .threshold      (tree_threshold),
    .block_overrun  (block_overrun[tree_context]),
    .result_valid   (result_valid),
    .result_dx      (result_dx),
    .result_dy      (result_dy),
    .result_sad     (result_sad),
    .result_centre  (result_centre),
    .result_overrun (result_overrun)
  );

endmodule
