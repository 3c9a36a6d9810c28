// One ring SRAM with its read capture register.
module mca_ring_macro
  import mca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [59:0] write_data,
  output logic [59:0] read_data
);

  logic        read;
  logic        read_q;
  logic        capture_clk;
  logic [59:0] macro_data;

  // Bits 63:60 are written as zero and never read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read = select & ~write;

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       ({4'd0, write_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  assign macro_data = macro_dout[59:0];

  // CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read;
    end
  end

  mca_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_q),
    .scan_mode (scan_mode),
    .gated_clk (capture_clk)
  );

  // The macro output goes straight into this register, which is placed at the pin row.
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
