// Sensor input registers, the sensor FIFO and the reset handshake between the two clocks.
module mca_sensor_frontend
  import mca_pkg::*;
(
  input  logic        sensor_clk,
  input  logic        sensor_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        sensor_valid,
  input  logic [11:0] sensor_pixel0,
  input  logic [11:0] sensor_pixel1,
  input  logic        sensor_line_start,
  input  logic        sensor_slice_start,
  input  logic [3:0]  sensor_bin,
  output logic        fifo_valid,
  output logic [29:0] fifo_data,
  input  logic        fifo_pop,
  output logic        sensor_reset_event
);

  logic        sensor_seen_rst_n;     // sensor reset on core_clk
  /* verilator lint_off SYNCASYNCNET */
  logic        read_rst_n;            // read side of the FIFO, also the input of a reset synchronizer
  /* verilator lint_on SYNCASYNCNET */
  logic        write_rst_n;           // write side of the FIFO, read_rst_n on sensor_clk
  logic        input_rst_n;
  logic        sensor_running;
  logic        input_valid;
  logic [29:0] input_entry;

  // RESETS
  // The read side is cleared first and the write side only after the read side's
  // reset has come back through a synchronizer. The write pointer therefore never
  // jumps while the read side samples it, and the read side leaves reset while the
  // write pointer still rests at zero.
  mca_reset_sync u_sensor_to_core (
    .clk       (core_clk),
    .rst_n_in  (sensor_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (sensor_seen_rst_n)
  );

  assign read_rst_n = core_rst_n & sensor_seen_rst_n;

  mca_reset_sync u_read_to_sensor (
    .clk       (sensor_clk),
    .rst_n_in  (read_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (write_rst_n)
  );

  // Pairs are dropped from the first sensor edge of a sensor reset.
  assign input_rst_n = sensor_rst_n & write_rst_n;

  // SENSOR INPUTS
  always_ff @(posedge sensor_clk or negedge input_rst_n) begin
    if (!input_rst_n) begin
      input_valid <= 1'b0;
      input_entry <= '0;
    end else begin
      input_valid <= sensor_valid;
      input_entry <= {sensor_bin, sensor_slice_start, sensor_line_start, sensor_pixel1, sensor_pixel0};
    end
  end

  // FIFO
  mca_async_fifo #(.WIDTH(30)) u_fifo (
    .scan_mode    (scan_mode),
    .write_clk    (sensor_clk),
    .write_rst_n  (write_rst_n),
    .write_enable (input_valid),
    .write_data   (input_entry),
    .read_clk     (core_clk),
    .read_rst_n   (read_rst_n),
    .read_valid   (fifo_valid),
    .read_data    (fifo_data),
    .read_pop     (fifo_pop)
  );

  // SENSOR RESET EVENT
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sensor_running <= 1'b0;
      sensor_reset_event <= 1'b0;
    end else begin
      sensor_running <= sensor_seen_rst_n;
      sensor_reset_event <= sensor_running & ~sensor_seen_rst_n;
    end
  end

endmodule
