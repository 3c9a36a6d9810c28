`timescale 1ns/1ps

module scan_tb;

`include "scan_chains.vh"

  localparam real PERIOD = 40.0;

  reg clock = 1'b0;
  reg [7:0] scan_in = 8'b0;
  wire [7:0] scan_out;
  reg [7:0] shifted [0:CYCLES-1];
  reg [7:0] seen [0:CYCLES-1];
  integer length [0:7];
  reg [7:0] inverts;
  integer chain;
  integer cycle;
  integer seed;
  integer wrong;
  integer first;
  integer delay;
  integer found;

`include "scan_dut.vh"

  initial begin
`include "scan_lengths.vh"
`include "scan_flops.vh"

    seed = SEED;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
      shifted[cycle] = $random(seed);

    // SHIFT
    // New scan data goes in half a period ahead of each rising edge, and
    // scan_out is read just before it.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = shifted[cycle];
      #(PERIOD / 2);
      seen[cycle] = scan_out;
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;
    end

    // CHECK
    for (chain = 0; chain < 8; chain = chain + 1) begin
      wrong = 0;
      first = -1;
      for (cycle = length[chain]; cycle < CYCLES; cycle = cycle + 1) begin
        if (seen[cycle][chain] !== (shifted[cycle - length[chain]][chain] ^ inverts[chain])) begin
          wrong = wrong + 1;
          if (first < 0)
            first = cycle;
        end
      end
      if (wrong == 0) begin
        $display("chain %0d: %0d bits intact on scan_out[%0d] after %0d cycles", chain, CYCLES - length[chain], chain,
                 length[chain]);
      end else begin
        found = -1;
        for (delay = length[chain] - 16; delay <= length[chain] + 16 && found < 0; delay = delay + 1) begin
          found = delay;
          for (cycle = delay > 0 ? delay : 0; cycle < CYCLES && found >= 0; cycle = cycle + 1)
            if (seen[cycle][chain] !== (shifted[cycle - delay][chain] ^ inverts[chain]))
              found = -1;
        end
        $write("chain %0d: %0d of %0d bits wrong on scan_out[%0d], the first at cycle %0d; ", chain, wrong,
               CYCLES - length[chain], chain, first);
        if (found >= 0)
          $display("the data arrives after %0d cycles, not %0d", found, length[chain]);
        else
          $display("no delay near the chain's length fits");
      end
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
