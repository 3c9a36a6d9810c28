// Running average acc + alpha (w - acc) of one pixel per cycle.
module mca_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        warp_valid,
  input  logic [11:0] warp_pixel,
  input  logic [15:0] acc_pixel,
  input  logic [7:0]  alpha,
  input  logic        init,
  input  logic        overrun,
  output logic        acc_valid,
  output logic [15:0] acc_result
);

  // An INIT block takes a gain of 256, which gives acc' = w16 exactly, and a
  // block with an overrun a gain of 0, which leaves acc unchanged.
  logic               stage_valid;
  logic [15:0]        stage_acc;
  logic signed [16:0] stage_difference;    // w16 - acc
  logic [8:0]         stage_gain;
  logic [15:0]        average;

  // DIFFERENCE AND GAIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_acc <= '0;
      stage_difference <= '0;
      stage_gain <= '0;
    end else begin
      stage_valid <= warp_valid;
      stage_acc <= acc_pixel;
      stage_difference <= signed'({1'b0, warp_pixel, 4'd0}) - signed'({1'b0, acc_pixel});
      if (overrun) begin
        stage_gain <= 9'd0;
      end else if (init) begin
        stage_gain <= 9'd256;
      end else begin
        stage_gain <= {1'b0, alpha};
      end
    end
  end

  // WEIGHTED SUM
  // 256 acc + gain (w16 - acc) + 128 lies in 0 .. 2^24 - 1, so it is formed
  // modulo 2^24 and its upper 16 bits are the rounded result.
  assign average = 16'(({stage_acc, 8'd128} + 24'(stage_difference * signed'({1'b0, stage_gain}))) >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_result <= '0;
    end else begin
      acc_valid <= stage_valid;
      acc_result <= average;
    end
  end

endmodule
