// Candidate rows of SAD engines fed from the block sample delay line and the two search chains.
module mca_sad_array
  import mca_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_mode,
  input  logic [7:0]                            cur_sample,
  input  logic [CANDIDATE_ROWS-1:0]             row_valid,
  input  logic [CANDIDATE_ROWS-1:0]             row_first,
  input  logic [CANDIDATE_ROWS-1:0][15:0]      row_select,     // one copy for each engine
  input  logic [CANDIDATE_ROWS-1:0][15:0]      engine_valid,   // row_valid, one copy for each engine
  input  logic [1:0][15:0][7:0]                 chain_samples,
  output logic [CANDIDATE_ROWS-1:0][15:0][15:0] sad
);

  // BLOCK SAMPLE DELAY LINE
  // Stage 16 ky is candidate row ky's own copy of the block sample, so no flop drives all engines.
  localparam int STAGES = 16 * (CANDIDATE_ROWS - 1) + 1;

  logic [7:0] delay_q [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < STAGES; k++) begin
        delay_q[k] <= '0;
      end
    end else begin
      delay_q[0] <= cur_sample;
      for (int k = 1; k < STAGES; k++) begin
        delay_q[k] <= delay_q[k - 1];
      end
    end
  end

  // ENGINES
  for (genvar ky = 0; ky < CANDIDATE_ROWS; ky++) begin : g_row
    logic row_clk;

    mca_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_valid[ky]),
      .scan_mode (scan_mode),
      .gated_clk (row_clk)
    );

    for (genvar kx = 0; kx < 16; kx++) begin : g_column
      mca_sad_engine u_engine (
        .clk       (row_clk),
        .rst_n     (rst_n),
        .valid     (engine_valid[ky][kx]),
        .first     (row_first[ky]),
        .current   (delay_q[16 * ky]),
        .candidate (chain_samples[row_select[ky][kx]][kx]),
        .sad       (sad[ky][kx])
      );
    end
  end

endmodule
