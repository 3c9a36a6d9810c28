// Fetch stream input with a registered ready and a two-beat skid buffer.
module mca_dma_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        dma_rd_valid,
  output logic        dma_rd_ready,
  input  logic [63:0] dma_rd_data,
  input  logic        dma_rd_first,

  input  logic        flush,            // truncated slice: drop held beats until the next first beat
  input  logic        takeover,         // a new slice becomes the current one
  input  logic        void_end,         // end command of a void slice taken
  output logic        begun,            // the current slice's first beat was taken
  output logic        fetch_valid,
  output logic [63:0] fetch_data,
  input  logic        fetch_pop
);

  logic        transfer;
  logic        push;
  logic        dropping;
  logic [1:0]  voids;
  logic        stale;
  logic        taking;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        write_pointer;
  logic        read_pointer;
  logic [63:0] entry [2];
  logic [1:0]  entry_enable;
  logic [1:0]  entry_clk;

  // ACCEPT
  // A slice truncated before its first beat was taken is void: its stream,
  // if the DMA started one, holds only beats presented before its end
  // command, so every beat is dropped until that end command has gone and a
  // first beat presented after it arrives.
  assign transfer = dma_rd_valid && dma_rd_ready;
  assign taking = voids == 2'd0 && !stale;
  assign push = transfer && !flush && taking && (!dropping || dma_rd_first);

  always_comb begin
    count_next = count;
    if (flush) begin
      count_next = 2'd0;
    end else if (push && !fetch_pop) begin
      count_next = count + 2'd1;
    end else if (!push && fetch_pop) begin
      count_next = count - 2'd1;
    end
  end

  // Ready goes high only when a beat taken in the next cycle still finds an entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_rd_ready <= 1'b0;
      dropping <= 1'b1;
      begun <= 1'b0;
      voids <= '0;
      stale <= 1'b0;
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      dma_rd_ready <= count_next != 2'd2;
      count <= count_next;
      if (flush) begin
        dropping <= 1'b1;
      end else if (push) begin
        dropping <= 1'b0;
      end

      if (takeover) begin
        begun <= 1'b0;
      end else if (push && dma_rd_first) begin
        begun <= 1'b1;
      end

      if (flush && !begun && !void_end) begin
        voids <= voids + 2'd1;
      end else if (void_end && !(flush && !begun) && voids != 2'd0) begin
        voids <= voids - 2'd1;
      end

      if (void_end && voids == 2'd1 && !(flush && !begun)) begin
        stale <= dma_rd_valid && !dma_rd_ready;
      end else if (transfer) begin
        stale <= 1'b0;
      end
      if (flush) begin
        write_pointer <= read_pointer;
      end else if (push) begin
        write_pointer <= !write_pointer;
      end
      if (fetch_pop && !flush) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // ENTRIES
  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign entry_enable[e] = push && (write_pointer == 1'(e));

    mca_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable[e]),
      .scan_mode (scan_mode),
      .gated_clk (entry_clk[e])
    );

    logic [63:0] data;

    always_ff @(posedge entry_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= dma_rd_data;
      end
    end

    assign entry[e] = data;
  end

  // HEAD
  assign fetch_valid = count != 2'd0;
  assign fetch_data = entry[read_pointer];

  // CHECKS
  assert property (@(posedge clk) !rst_n || !(fetch_pop && !fetch_valid));
  assert property (@(posedge clk) !rst_n || !(push && count == 2'd2 && !fetch_pop));

endmodule
