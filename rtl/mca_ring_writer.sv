// Packs sensor pixel pairs into ring words and tracks the write position.
module mca_ring_writer
  import mca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        fifo_valid,
  input  logic [29:0] fifo_data,
  output logic        fifo_pop,
  input  logic        sensor_reset_event,
  output logic        write_request,
  output logic [2:0]  write_macro,
  output logic [8:0]  write_address,
  output logic [59:0] write_data,
  input  logic        write_grant,
  output logic [11:0] wr_row,
  output logic [7:0]  wr_words,
  output logic        slice_event,
  output logic [3:0]  slice_bin,
  output logic [11:0] slice_g0,
  output logic        slice_early
);

  logic [11:0] head_pixel0;
  logic [11:0] head_pixel1;
  logic        head_line;
  logic        head_slice;
  logic [3:0]  head_bin;

  logic        active;                 // rows of a slice are being taken
  logic        seen_slice;             // a slice has started since reset
  logic        row_done;               // all 128 words of the row are formed
  logic [8:0]  row_index;              // slice row being written
  logic [2:0]  buffer_count;           // pixels waiting for a word, 0..4
  logic [47:0] buffer;                 // pixel k in bits 12k+11:12k

  logic        marker_ready;
  logic        flush;
  logic        take_slice;
  logic        take_line;
  logic        end_slice;
  logic        take_pair;
  logic        drop;
  logic        store_pair;
  logic        form_word;
  logic [11:0] next_g0;
  logic [59:0] word;
  logic [47:0] buffer_next;
  logic        buffer_clk;
  logic        word_clk;

  // HEAD ENTRY
  assign head_pixel0 = fifo_data[11:0];
  assign head_pixel1 = fifo_data[23:12];
  assign head_line = fifo_data[24];
  assign head_slice = fifo_data[25] & fifo_data[24];
  assign head_bin = fifo_data[29:26];

  // DECISION
  // A marker waits until the partial word of the row before is written, so that
  // wr_words never counts a word of the old row against the new one.
  assign marker_ready = !write_request && !(active && buffer_count != 3'd0);
  assign flush = fifo_valid && head_line && active && !write_request && buffer_count != 3'd0;
  assign take_slice = fifo_valid && head_slice && marker_ready;
  assign take_line = fifo_valid && head_line && !head_slice && active && marker_ready && row_index != 9'd511;
  assign end_slice = fifo_valid && head_line && !head_slice && active && marker_ready && row_index == 9'd511;
  assign take_pair = fifo_valid && !head_line && active && !row_done && !(buffer_count >= 3'd3 && write_request);
  assign drop = fifo_valid && !head_slice && (!active || (!head_line && row_done));

  assign fifo_pop = take_slice || take_line || end_slice || take_pair || drop;
  assign store_pair = take_slice || take_line || take_pair;
  assign form_word = flush || (take_pair && buffer_count >= 3'd3);

  assign next_g0 = seen_slice ? {wr_row[11:5] + 7'd1, 5'd0} : 12'd0;

  // PACKING
  // Lanes past the pixels received are don't-care in a flushed word.
  assign word[35:0] = buffer[35:0];
  assign word[47:36] = (buffer_count == 3'd3) ? head_pixel0 : buffer[47:36];
  assign word[59:48] = (buffer_count == 3'd3) ? head_pixel1 : head_pixel0;

  always_comb begin
    buffer_next = buffer;
    case (buffer_count)
      3'd1: begin
        buffer_next[23:12] = head_pixel0;
        buffer_next[35:24] = head_pixel1;
      end
      3'd2: begin
        buffer_next[35:24] = head_pixel0;
        buffer_next[47:36] = head_pixel1;
      end
      3'd4: begin
        buffer_next[11:0] = head_pixel1;
      end
      default: begin
        buffer_next[11:0] = head_pixel0;
        buffer_next[23:12] = head_pixel1;
      end
    endcase
  end

  // POSITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      seen_slice <= 1'b0;
      row_done <= 1'b0;
      row_index <= '0;
      buffer_count <= '0;
      write_request <= 1'b0;
      wr_row <= '0;
      wr_words <= '0;
    end else begin
      if (sensor_reset_event) begin
        active <= 1'b0;
        buffer_count <= '0;
      end else begin
        if (take_slice) begin
          active <= 1'b1;
          seen_slice <= 1'b1;
          row_index <= '0;
          wr_row <= next_g0;
        end
        if (take_line) begin
          row_index <= row_index + 9'd1;
          wr_row <= wr_row + 12'd1;
        end
        if (end_slice) begin
          active <= 1'b0;
        end
        if (take_slice || take_line) begin
          row_done <= 1'b0;
        end else if (form_word && wr_words[6:0] == 7'd127) begin
          row_done <= 1'b1;
        end
        if (flush) begin
          buffer_count <= '0;
        end else if (store_pair) begin
          buffer_count <= (buffer_count >= 3'd3) ? buffer_count - 3'd3 : buffer_count + 3'd2;
        end
      end

      if (form_word) begin
        write_request <= 1'b1;
      end else if (write_grant) begin
        write_request <= 1'b0;
      end

      if (take_slice || take_line) begin
        wr_words <= '0;
      end else if (write_grant) begin
        wr_words <= wr_words + 8'd1;
      end

      assert (!(form_word && write_request));
      assert (!((take_slice || take_line) && write_request));
    end
  end

  // SLICE EVENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_event <= 1'b0;
      slice_bin <= '0;
      slice_g0 <= '0;
      slice_early <= 1'b0;
    end else begin
      slice_event <= take_slice;
      if (take_slice) begin
        slice_bin <= head_bin;
        slice_g0 <= next_g0;
        slice_early <= seen_slice && row_index != 9'd511;
      end
    end
  end

  // PIXEL BUFFER
  mca_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (store_pair),
    .scan_mode (scan_mode),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
    end else begin
      buffer <= buffer_next;
    end
  end

  // WRITE WORD
  mca_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (form_word),
    .scan_mode (scan_mode),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= word;
    end
  end

  // The word being formed is always number wr_words of row wr_row, because a
  // word is formed only while the write register is empty.
  assign write_macro = wr_row[2:0];
  assign write_address = {wr_row[4:3], wr_words[6:0]};

endmodule
