// Sensor driver sending slice lines, blank lines and stray pairs on the falling edge.
module mca_tb_sensor
  import mca_tb_pkg::*;
(
  input  logic        sensor_clk,
  output logic        sensor_valid,
  output logic [11:0] sensor_pixel0,
  output logic [11:0] sensor_pixel1,
  output logic        sensor_line_start,
  output logic        sensor_slice_start,
  output logic [3:0]  sensor_bin
);

  int      current_row = -1;               // slice row of the line being sent, -1 between lines
  int      current_pair = -1;              // pair being driven in the current line
  int      pair_row = -1;                  // slice row of the pair on the pins, -1 for no slice pair
  int      pair_index = -1;                // its pair number in the line
  realtime last_marker_time = 0;

  initial begin
    sensor_valid = 0;
    sensor_pixel0 = '0;
    sensor_pixel1 = '0;
    sensor_line_start = 0;
    sensor_slice_start = 0;
    sensor_bin = '0;
  end

  task automatic drive_idle();
    @(negedge sensor_clk);
    pair_row = -1;
    pair_index = -1;
    sensor_valid = 0;
    sensor_line_start = 0;
    sensor_slice_start = 0;
  endtask

  task automatic idle(input int count);
    repeat (count)
      drive_idle();
  endtask

  // SLICE LINE
  task automatic send_line(input case_params_t stimulus, input int row, input bit slice_start, input int bin,
                           input int pairs, input int line_clocks);
    for (int pair = 0; pair < pairs; pair++) begin
      @(negedge sensor_clk);
      current_row = row;
      current_pair = pair;
      pair_row = row;
      pair_index = pair;
      sensor_valid = 1;
      sensor_pixel0 = 12'(slice_pixel(stimulus, row, 2 * pair));
      sensor_pixel1 = 12'(slice_pixel(stimulus, row, 2 * pair + 1));
      sensor_line_start = (pair == 0);
      sensor_slice_start = (pair == 0) && slice_start;
      sensor_bin = (pair == 0 && slice_start) ? 4'(bin) : 4'($urandom);
      if (pair == 0 && slice_start)
        last_marker_time = $realtime;
    end
    current_row = -1;
    current_pair = -1;
    idle(line_clocks - pairs);
  endtask

  // STRAY PAIRS
  // These and the marker below end with an idle clock, so that no pair is taken twice.
  task automatic send_stray(input int pairs, input bit line_start, input int idle_clocks);
    for (int pair = 0; pair < pairs; pair++) begin
      @(negedge sensor_clk);
      pair_row = -1;
      pair_index = -1;
      sensor_valid = 1;
      sensor_pixel0 = 12'($urandom);
      sensor_pixel1 = 12'($urandom);
      sensor_line_start = line_start && (pair == 0);
      sensor_slice_start = 0;
      sensor_bin = 4'($urandom);
    end
    idle(idle_clocks < 1 ? 1 : idle_clocks);
  endtask

  // SLICE MARKER ALONE
  task automatic send_marker(input int bin, input int idle_clocks);
    @(negedge sensor_clk);
    pair_row = -1;
    pair_index = -1;
    sensor_valid = 1;
    sensor_pixel0 = 12'($urandom);
    sensor_pixel1 = 12'($urandom);
    sensor_line_start = 1;
    sensor_slice_start = 1;
    sensor_bin = 4'(bin);
    last_marker_time = $realtime;
    idle(idle_clocks < 1 ? 1 : idle_clocks);
  endtask

endmodule
