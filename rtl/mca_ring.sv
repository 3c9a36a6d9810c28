// Ring of eight slice-row macros with the sensor writer and the access arbiter.
module mca_ring
  import mca_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_mode,
  input  logic                      fifo_valid,
  input  logic [29:0]               fifo_data,
  output logic                      fifo_pop,
  input  logic                      sensor_reset_event,
  output logic [11:0]               wr_row,
  output logic [7:0]                wr_words,
  output logic                      slice_event,
  output logic [3:0]                slice_bin,
  output logic [11:0]               slice_g0,
  output logic                      slice_early,
  input  logic [RING_MACROS-1:0]    warp_read,
  input  logic [9*RING_MACROS-1:0]  warp_addr,
  input  logic [RING_MACROS-1:0]    search_read,
  input  logic [9*RING_MACROS-1:0]  search_addr,
  output logic [RING_MACROS-1:0]    search_grant,
  output logic [64*RING_MACROS-1:0] ring_data
);

  logic                     write_request;
  logic [2:0]               write_macro;
  logic [8:0]               write_address;
  logic [59:0]              write_data;
  logic                     write_grant;
  logic [RING_MACROS-1:0]   macro_select;
  logic [RING_MACROS-1:0]   macro_write;
  logic [9*RING_MACROS-1:0] macro_address;

  // WRITER
  mca_ring_writer u_writer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .fifo_valid         (fifo_valid),
    .fifo_data          (fifo_data),
    .fifo_pop           (fifo_pop),
    .sensor_reset_event (sensor_reset_event),
    .write_request      (write_request),
    .write_macro        (write_macro),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_grant        (write_grant),
    .wr_row             (wr_row),
    .wr_words           (wr_words),
    .slice_event        (slice_event),
    .slice_bin          (slice_bin),
    .slice_g0           (slice_g0),
    .slice_early        (slice_early)
  );

  // ARBITER
  // Requests in cycle a pass the arbiter and reach the macro pins in the same
  // cycle, straight from the requesters' registers. The macro output is taken
  // into the capture register at the end of cycle a + 1, so ring_data holds the
  // word in cycle a + 2, the warp's fixed latency.
  mca_ring_arbiter u_arbiter (
    .warp_read     (warp_read),
    .warp_addr     (warp_addr),
    .write_request (write_request),
    .write_macro   (write_macro),
    .write_address (write_address),
    .search_read   (search_read),
    .search_addr   (search_addr),
    .search_grant  (search_grant),
    .write_grant   (write_grant),
    .macro_select  (macro_select),
    .macro_write   (macro_write),
    .macro_address (macro_address)
  );

  // MACROS
  for (genvar m = 0; m < RING_MACROS; m++) begin : g_macro
    mca_ring_macro u_ram (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_mode  (scan_mode),
      .select     (macro_select[m]),
      .write      (macro_write[m]),
      .address    (macro_address[9*m +: 9]),
      .write_data (write_data),
      .read_data  (ring_data[64*m +: 60])
    );

    assign ring_data[64*m+60 +: 4] = 4'd0;
  end

endmodule
