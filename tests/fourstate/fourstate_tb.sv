`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real SENSOR_PERIOD = 17.39;
  localparam real DIVIDER_DELAY = 0.4;
  localparam integer RESET_CYCLES = 16;
  localparam integer CHECK_CYCLES = 64;

  reg core_clk = 1'b0;
  reg ctrl_clk = 1'b0;
  reg sensor_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ctrl_rst_n = 1'b0;
  reg sensor_rst_n = 1'b0;

  wire dma_cmd_valid;
  wire dma_rd_ready;
  wire dma_wr_valid;
  wire dma_wr_last;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire axi_arready;
  wire axi_rvalid;
  wire irq;
  wire [7:0] scan_out;

`include "fourstate_dut.vh"

  // CLOCKS
  // ctrl_clk is core_clk divided by two, a little late; sensor_clk runs apart.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always @(posedge core_clk) ctrl_clk <= #(DIVIDER_DELAY) ~ctrl_clk;
  initial begin
    #(3.1);
    forever #(SENSOR_PERIOD / 2) sensor_clk = ~sensor_clk;
  end

  // CONTROL OUTPUTS
  localparam integer OUTPUTS = 11;
  wire [OUTPUTS-1:0] known;
  assign known[0] = (^dma_cmd_valid) !== 1'bx;
  assign known[1] = (^dma_rd_ready) !== 1'bx;
  assign known[2] = (^dma_wr_valid) !== 1'bx;
  assign known[3] = (^dma_wr_last) !== 1'bx;
  assign known[4] = (^axi_awready) !== 1'bx;
  assign known[5] = (^axi_wready) !== 1'bx;
  assign known[6] = (^axi_bvalid) !== 1'bx;
  assign known[7] = (^axi_arready) !== 1'bx;
  assign known[8] = (^axi_rvalid) !== 1'bx;
  assign known[9] = (^irq) !== 1'bx;
  assign known[10] = (^scan_out) !== 1'bx;

  reg [8*16-1:0] names [0:OUTPUTS-1];
  real first_unknown [0:OUTPUTS-1];
  integer output_index;
  integer failed;
  integer cycle;
  reg checking = 1'b0;
  real released;

  initial begin
    names[0] = "dma_cmd_valid";
    names[1] = "dma_rd_ready";
    names[2] = "dma_wr_valid";
    names[3] = "dma_wr_last";
    names[4] = "axi_awready";
    names[5] = "axi_wready";
    names[6] = "axi_bvalid";
    names[7] = "axi_arready";
    names[8] = "axi_rvalid";
    names[9] = "irq";
    names[10] = "scan_out";
    for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1)
      first_unknown[output_index] = -1.0;
  end

  // Any change to X or Z after the release counts, between clock edges too.
  integer watched;
  always @(known or checking) begin
    if (checking) begin
      for (watched = 0; watched < OUTPUTS; watched = watched + 1)
        if (!known[watched] && first_unknown[watched] < 0.0)
          first_unknown[watched] = $realtime;
    end
  end

  // RESET
  // All three resets for the minimum length, with every clock running, then
  // released together between core clock edges.
  initial begin
`include "fourstate_flops.vh"
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    sensor_rst_n = 1'b1;
    released = $realtime;
    $display("FOURSTATE resets released at %0.3f ns", released);
    checking = 1'b1;
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1)
      @(negedge core_clk);

    failed = 0;
    for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1) begin
      if (first_unknown[output_index] < 0.0) begin
        $display("output %0s: known from the release on", names[output_index]);
      end else begin
        failed = failed + 1;
        $display("output %0s: unknown at %0.3f ns, %0.1f core cycles after the release", names[output_index],
                 first_unknown[output_index], (first_unknown[output_index] - released) / CORE_PERIOD);
      end
    end
    $display("FOURSTATE checked %0d core cycles after the release", CHECK_CYCLES);
    $display("%0d passed, %0d failed", OUTPUTS - failed, failed);
    $finish;
  end

endmodule
