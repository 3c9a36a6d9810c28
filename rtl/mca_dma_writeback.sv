// Write-back stream output behind the tile buffer's capture register.
module mca_dma_writeback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        read_issue,        // tile read in this cycle
  input  logic        capture_load,      // capture register loads at the end of this cycle
  input  logic [63:0] capture_data,
  input  logic        capture_last,
  output logic        read_space,

  output logic        dma_wr_valid,
  input  logic        dma_wr_ready,
  output logic [63:0] dma_wr_data,
  output logic        dma_wr_last,

  output logic        tile_written       // beat 63 of a tile was taken in the cycle before
);

  // At most two beats are between the tile read and the port, one in the
  // capture register and one in the output register, so a read is issued only
  // while fewer than two are outstanding.
  logic       transfer;
  logic       capture_valid;
  logic       move;
  logic [1:0] outstanding;
  logic       output_clk;

  assign transfer = dma_wr_valid && dma_wr_ready;
  assign move = capture_valid && (!dma_wr_valid || dma_wr_ready);
  assign read_space = outstanding != 2'd2;

  // COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      capture_valid <= 1'b0;
      dma_wr_valid <= 1'b0;
      tile_written <= 1'b0;
    end else begin
      if (read_issue && !transfer) begin
        outstanding <= outstanding + 2'd1;
      end else if (!read_issue && transfer) begin
        outstanding <= outstanding - 2'd1;
      end
      if (capture_load) begin
        capture_valid <= 1'b1;
      end else if (move) begin
        capture_valid <= 1'b0;
      end
      if (move) begin
        dma_wr_valid <= 1'b1;
      end else if (transfer) begin
        dma_wr_valid <= 1'b0;
      end
      tile_written <= transfer && dma_wr_last;
    end
  end

  // OUTPUT REGISTER
  mca_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (move),
    .scan_mode (scan_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_wr_data <= '0;
      dma_wr_last <= 1'b0;
    end else begin
      dma_wr_data <= capture_data;
      dma_wr_last <= capture_last;
    end
  end

  // CHECKS
  assert property (@(posedge clk) !rst_n || !(read_issue && !read_space));
  assert property (@(posedge clk) !rst_n || !(capture_load && capture_valid && !move));

endmodule
