// Reset synchronizer, synchronous in assertion and release, bypassed in scan mode.
module mca_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // Both edges are taken through the flops, so the domain's registers that
  // other domains read never change between two of their clock edges.
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  assign rst_n_out = scan_mode ? rst_n_in : stage2_q;

endmodule
