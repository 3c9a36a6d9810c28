// One candidate's sum of absolute differences over a block.
module mca_sad_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        first,
  input  logic [7:0]  current,
  input  logic [7:0]  candidate,
  output logic [15:0] sad
);

  // ABSOLUTE DIFFERENCE
  // A negative difference is inverted here and its +1 goes in as the adder's carry.
  logic [8:0]  difference;
  logic        negative;
  logic [7:0]  magnitude;
  logic        carry;

  assign difference = {1'b0, current} - {1'b0, candidate};
  assign negative   = difference[8];
  assign magnitude  = valid ? (difference[7:0] ^ {8{negative}}) : 8'd0;
  assign carry      = valid && negative;

  // ACCUMULATE
  // The sum holds while valid is low, which keeps the row's clock gate exact.
  logic [15:0] base;
  logic [15:0] sum;

  assign base = first ? 16'd0 : sad;
  assign sum  = base + {8'd0, magnitude} + {15'd0, carry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sad <= '0;
    end else begin
      sad <= sum;
    end
  end

endmodule
