// Sixteen-entry asynchronous FIFO with Gray-coded pointers.
module mca_async_fifo
  import mca_pkg::*;
#(
  parameter int WIDTH = 30
) (
  input  logic             scan_mode,
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop
);

  localparam int DEPTH = 16;

  logic [4:0]       write_binary;
  logic [4:0]       write_gray;
  logic [4:0]       write_gray_synced;     // read pointer seen on the write side
  logic [4:0]       read_binary;
  logic [4:0]       read_gray;
  logic [4:0]       read_gray_synced;      // write pointer seen on the read side
  logic             full;
  logic             push;
  logic [4:0]       write_binary_next;
  logic [4:0]       read_binary_next;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] memory [DEPTH];

  // WRITE SIDE
  assign full = write_gray == {~write_gray_synced[4:3], write_gray_synced[2:0]};
  assign push = write_enable && !full;
  assign write_binary_next = write_binary + 5'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  mca_sync2 #(.WIDTH(5)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (write_gray_synced)
  );

  // STORAGE
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    mca_clock_gate u_entry_gate (
      .clk       (write_clk),
      .enable    (push && write_binary[3:0] == 4'(e)),
      .scan_mode (scan_mode),
      .gated_clk (entry_clk[e])
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk[e] or negedge write_rst_n) begin
      if (!write_rst_n) begin
        entry <= '0;
      end else begin
        entry <= write_data;
      end
    end

    assign memory[e] = entry;
  end

  // READ SIDE
  mca_sync2 #(.WIDTH(5)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (read_gray_synced)
  );

  assign read_valid = read_gray != read_gray_synced;
  assign read_data = memory[read_binary[3:0]];
  assign read_binary_next = read_binary + 5'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_pop && read_valid) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
