// Motion-compensated slice accumulator.
module mca (
  input  logic        core_clk,
  input  logic        ctrl_clk,
  input  logic        sensor_clk,
  input  logic        core_rst_n,
  input  logic        ctrl_rst_n,
  input  logic        sensor_rst_n,

  input  logic        sensor_valid,
  input  logic [11:0] sensor_pixel0,
  input  logic [11:0] sensor_pixel1,
  input  logic        sensor_line_start,
  input  logic        sensor_slice_start,
  input  logic [3:0]  sensor_bin,

  output logic        dma_cmd_valid,
  input  logic        dma_cmd_ready,
  output logic        dma_cmd_end,
  output logic [3:0]  dma_cmd_bin,
  output logic [10:0] dma_cmd_tiles,
  input  logic        dma_rd_valid,
  output logic        dma_rd_ready,
  input  logic [63:0] dma_rd_data,
  input  logic        dma_rd_first,
  output logic        dma_wr_valid,
  input  logic        dma_wr_ready,
  output logic [63:0] dma_wr_data,
  output logic        dma_wr_last,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        irq,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,          // used by the scan chains that the flow inserts
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_mode,
  output logic [7:0]  scan_out
);

  // RESETS
  // The unit assertions sample the core reset on clock edges.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic ctrl_rst_sync_n;
  logic sensor_rst_sync_n;

  mca_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  mca_reset_sync u_ctrl_reset (
    .clk       (ctrl_clk),
    .rst_n_in  (ctrl_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ctrl_rst_sync_n)
  );

  mca_reset_sync u_sensor_reset (
    .clk       (sensor_clk),
    .rst_n_in  (sensor_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (sensor_rst_sync_n)
  );

  assign scan_out = '0;

  // SENSOR AND RING
  logic         fifo_valid;
  logic [29:0]  fifo_data;
  logic         fifo_pop;
  logic         sensor_reset_event;
  logic [11:0]  wr_row;
  logic [7:0]   wr_words;
  logic         slice_event;
  logic [3:0]   slice_bin;
  logic [11:0]  slice_g0;
  logic         slice_early;
  logic [7:0]   warp_read;
  logic [71:0]  warp_addr;
  logic [7:0]   search_read;
  logic [71:0]  search_addr;
  logic [7:0]   search_grant;
  logic [511:0] ring_data;

  mca_sensor_frontend u_frontend (
    .sensor_clk         (sensor_clk),
    .sensor_rst_n       (sensor_rst_sync_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .scan_mode          (scan_mode),
    .sensor_valid       (sensor_valid),
    .sensor_pixel0      (sensor_pixel0),
    .sensor_pixel1      (sensor_pixel1),
    .sensor_line_start  (sensor_line_start),
    .sensor_slice_start (sensor_slice_start),
    .sensor_bin         (sensor_bin),
    .fifo_valid         (fifo_valid),
    .fifo_data          (fifo_data),
    .fifo_pop           (fifo_pop),
    .sensor_reset_event (sensor_reset_event)
  );

  mca_ring u_ring (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_mode          (scan_mode),
    .fifo_valid         (fifo_valid),
    .fifo_data          (fifo_data),
    .fifo_pop           (fifo_pop),
    .sensor_reset_event (sensor_reset_event),
    .wr_row             (wr_row),
    .wr_words           (wr_words),
    .slice_event        (slice_event),
    .slice_bin          (slice_bin),
    .slice_g0           (slice_g0),
    .slice_early        (slice_early),
    .warp_read          (warp_read),
    .warp_addr          (warp_addr),
    .search_read        (search_read),
    .search_addr        (search_addr),
    .search_grant       (search_grant),
    .ring_data          (ring_data)
  );

  // SEARCH
  logic               block_start;
  logic [5:0]         block_bx;
  logic [4:0]         block_by;
  logic signed [7:0]  block_hx;
  logic signed [4:0]  block_c;
  logic [11:0]        block_g0;
  logic [15:0]        block_threshold;
  logic [7:0]         cur_sample;
  logic               result_valid;
  logic signed [4:0]  result_dx;
  logic signed [2:0]  result_dy;
  logic               result_overrun;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]        result_sad;       // no user inside the block
  logic               result_centre;
  /* verilator lint_on UNUSEDSIGNAL */

  mca_search u_search (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_mode      (scan_mode),
    .block_start    (block_start),
    .block_bx       (block_bx),
    .block_by       (block_by),
    .block_hx       (block_hx),
    .block_c        (block_c),
    .block_g0       (block_g0),
    .threshold      (block_threshold),
    .cur_sample     (cur_sample),
    .wr_row         (wr_row),
    .wr_words       (wr_words),
    .search_read    (search_read),
    .search_addr    (search_addr),
    .search_grant   (search_grant),
    .ring_data      (ring_data),
    .result_valid   (result_valid),
    .result_dx      (result_dx),
    .result_dy      (result_dy),
    .result_sad     (result_sad),
    .result_centre  (result_centre),
    .result_overrun (result_overrun)
  );

  // WARP AND ACCUMULATE
  logic               warp_start;
  logic [5:0]         warp_bx;
  logic [4:0]         warp_by;
  logic signed [7:0]  warp_vx;
  logic signed [4:0]  warp_vy;
  logic signed [7:0]  warp_left_vx;
  logic signed [4:0]  warp_left_vy;
  logic signed [4:0]  warp_c;
  logic [11:0]        warp_g0;
  logic               warp_valid;
  logic [11:0]        warp_pixel;
  logic [15:0]        acc_pixel;
  logic [7:0]         alpha;
  logic               acc_init;
  logic               acc_overrun;
  logic               acc_valid;
  logic [15:0]        acc_result;

  mca_warp u_warp (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_mode    (scan_mode),
    .warp_start   (warp_start),
    .warp_bx      (warp_bx),
    .warp_by      (warp_by),
    .warp_vx      (warp_vx),
    .warp_vy      (warp_vy),
    .warp_left_vx (warp_left_vx),
    .warp_left_vy (warp_left_vy),
    .warp_c       (warp_c),
    .warp_g0      (warp_g0),
    .warp_read    (warp_read),
    .warp_addr    (warp_addr),
    .ring_data    (ring_data),
    .warp_valid   (warp_valid),
    .warp_pixel   (warp_pixel)
  );

  mca_accumulator u_accumulator (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .warp_valid (warp_valid),
    .warp_pixel (warp_pixel),
    .acc_pixel  (acc_pixel),
    .alpha      (alpha),
    .init       (acc_init),
    .overrun    (acc_overrun),
    .acc_valid  (acc_valid),
    .acc_result (acc_result)
  );

  // TILES AND DMA
  logic [1:0]  frame_phase;
  logic        search_start;
  logic        tile_ready;
  logic        accumulate_start;
  logic        first_write;
  logic        truncate;
  logic        takeover;
  logic        void_end;
  logic        stream_begun;
  logic        fetch_valid;
  logic [63:0] fetch_data;
  logic        fetch_pop;
  logic        writeback_space;
  logic        writeback_issue;
  logic        writeback_load;
  logic [63:0] writeback_data;
  logic        writeback_last;
  logic        tile_written;

  mca_tile_buffer u_tile (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_mode        (scan_mode),
    .frame_phase      (frame_phase),
    .search_start     (search_start),
    .tile_ready       (tile_ready),
    .cur_sample       (cur_sample),
    .accumulate_start (accumulate_start),
    .acc_pixel        (acc_pixel),
    .acc_valid        (acc_valid),
    .acc_result       (acc_result),
    .first_write      (first_write),
    .fetch_valid      (fetch_valid),
    .fetch_data       (fetch_data),
    .fetch_pop        (fetch_pop),
    .truncate         (truncate),
    .writeback_space  (writeback_space),
    .writeback_issue  (writeback_issue),
    .writeback_load   (writeback_load),
    .writeback_data   (writeback_data),
    .writeback_last   (writeback_last)
  );

  mca_dma_fetch u_fetch (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_mode    (scan_mode),
    .dma_rd_valid (dma_rd_valid),
    .dma_rd_ready (dma_rd_ready),
    .dma_rd_data  (dma_rd_data),
    .dma_rd_first (dma_rd_first),
    .flush        (truncate),
    .takeover     (takeover),
    .void_end     (void_end),
    .begun        (stream_begun),
    .fetch_valid  (fetch_valid),
    .fetch_data   (fetch_data),
    .fetch_pop    (fetch_pop)
  );

  mca_dma_writeback u_writeback (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_mode    (scan_mode),
    .read_issue   (writeback_issue),
    .capture_load (writeback_load),
    .capture_data (writeback_data),
    .capture_last (writeback_last),
    .read_space   (writeback_space),
    .dma_wr_valid (dma_wr_valid),
    .dma_wr_ready (dma_wr_ready),
    .dma_wr_data  (dma_wr_data),
    .dma_wr_last  (dma_wr_last),
    .tile_written (tile_written)
  );

  // CONTROL
  logic         enable;
  logic [15:0]  threshold;
  logic [9:0]   init;
  logic [209:0] bin_config;
  logic [4:0]   status_event;
  logic [9:0]   init_clear;
  logic [7:0]   latency;
  logic [10:0]  progress_tiles;
  logic [10:0]  progress_overruns;

  mca_control u_control (
    .clk               (ctrl_clk),
    .rst_n             (ctrl_rst_sync_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .irq               (irq),
    .enable            (enable),
    .threshold         (threshold),
    .init              (init),
    .bin_config        (bin_config),
    .status_event      (status_event),
    .init_clear        (init_clear),
    .latency           (latency),
    .progress_tiles    (progress_tiles),
    .progress_overruns (progress_overruns)
  );

  // SEQUENCER
  mca_sequencer u_sequencer (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_mode          (scan_mode),
    .slice_event        (slice_event),
    .slice_bin          (slice_bin),
    .slice_g0           (slice_g0),
    .slice_early        (slice_early),
    .sensor_reset_event (sensor_reset_event),
    .wr_row             (wr_row),
    .wr_words           (wr_words),
    .enable             (enable),
    .threshold          (threshold),
    .init               (init),
    .bin_config         (bin_config),
    .status_event       (status_event),
    .init_clear         (init_clear),
    .latency            (latency),
    .progress_tiles     (progress_tiles),
    .progress_overruns  (progress_overruns),
    .frame_phase        (frame_phase),
    .tile_ready         (tile_ready),
    .search_start       (search_start),
    .accumulate_start   (accumulate_start),
    .first_write        (first_write),
    .truncate           (truncate),
    .takeover           (takeover),
    .stream_begun       (stream_begun),
    .void_end           (void_end),
    .tile_written       (tile_written),
    .dma_cmd_valid      (dma_cmd_valid),
    .dma_cmd_ready      (dma_cmd_ready),
    .dma_cmd_end        (dma_cmd_end),
    .dma_cmd_bin        (dma_cmd_bin),
    .dma_cmd_tiles      (dma_cmd_tiles),
    .block_start        (block_start),
    .block_bx           (block_bx),
    .block_by           (block_by),
    .block_hx           (block_hx),
    .block_c            (block_c),
    .block_g0           (block_g0),
    .block_threshold    (block_threshold),
    .result_valid       (result_valid),
    .result_dx          (result_dx),
    .result_dy          (result_dy),
    .result_overrun     (result_overrun),
    .warp_start         (warp_start),
    .warp_bx            (warp_bx),
    .warp_by            (warp_by),
    .warp_vx            (warp_vx),
    .warp_vy            (warp_vy),
    .warp_left_vx       (warp_left_vx),
    .warp_left_vy       (warp_left_vy),
    .warp_c             (warp_c),
    .warp_g0            (warp_g0),
    .alpha              (alpha),
    .acc_init           (acc_init),
    .acc_overrun        (acc_overrun)
  );

endmodule
