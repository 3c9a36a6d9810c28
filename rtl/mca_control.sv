// AXI4-Lite register slave with status, interrupt and per-bin settings.
module mca_control (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axi_awaddr,      // low two bits ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_wvalid,
  output logic         axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  axi_wdata,       // no register field above bit 20
  input  logic [3:0]   axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axi_araddr,      // low two bits ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         irq,

  output logic         enable,
  output logic [15:0]  threshold,
  output logic [9:0]   init,
  output logic [209:0] bin_config,      // 21 bits a bin: start_vy, start_vx, alpha
  input  logic [4:0]   status_event,    // two core cycles long, seen at one edge here
  input  logic [9:0]   init_clear,      // two core cycles long, seen at one edge here
  input  logic [7:0]   latency,
  input  logic [10:0]  progress_tiles,
  input  logic [10:0]  progress_overruns
);

  localparam logic [31:0] IDENTIFIER = 32'h4D43_4101;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // Word addresses
  localparam logic [9:0] ADDRESS_CTRL       = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS     = 10'h001;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h002;
  localparam logic [9:0] ADDRESS_THRESHOLD  = 10'h003;
  localparam logic [9:0] ADDRESS_INIT       = 10'h004;
  localparam logic [9:0] ADDRESS_LATENCY    = 10'h005;
  localparam logic [9:0] ADDRESS_PROGRESS   = 10'h006;
  localparam logic [9:0] ADDRESS_ID         = 10'h007;
  localparam logic [9:0] ADDRESS_BIN_CFG    = 10'h010;

  logic        write_address_full;
  logic        write_data_full;
  logic        write_address_full_next;
  logic        write_data_full_next;
  logic        response_next;
  logic [9:0]  write_address;
  logic [20:0] write_data;
  logic [2:0]  write_strobe;
  logic        write;
  logic [20:0] write_mask;
  logic        write_mapped;
  logic        read;
  logic        read_mapped;
  logic [31:0] read_value;

  logic [4:0]  status;
  logic [4:0]  status_next;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_enable_next;
  logic [20:0] bin_settings [10];

  function automatic logic mapped(input logic [9:0] address);
    return address <= ADDRESS_ID || (address >= ADDRESS_BIN_CFG && address < ADDRESS_BIN_CFG + 10'd10);
  endfunction

  // WRITE CHANNELS
  // Address and data are held until both are in, and a new pair is taken
  // only after the response has gone.
  assign write = write_address_full && write_data_full && !axi_bvalid;
  assign write_mask = {{5{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_mapped = mapped(write_address);

  always_comb begin
    write_address_full_next = write_address_full;
    write_data_full_next = write_data_full;
    response_next = axi_bvalid;
    if (axi_awvalid && axi_awready) begin
      write_address_full_next = 1'b1;
    end
    if (axi_wvalid && axi_wready) begin
      write_data_full_next = 1'b1;
    end
    if (write) begin
      write_address_full_next = 1'b0;
      write_data_full_next = 1'b0;
      response_next = 1'b1;
    end else if (axi_bready) begin
      response_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      write_address_full <= write_address_full_next;
      write_data_full <= write_data_full_next;
      axi_bvalid <= response_next;
      axi_awready <= !write_address_full_next && !response_next;
      axi_wready <= !write_data_full_next && !response_next;
      if (axi_awvalid && axi_awready) begin
        write_address <= axi_awaddr[11:2];
      end
      if (axi_wvalid && axi_wready) begin
        write_data <= axi_wdata[20:0];
        write_strobe <= axi_wstrb[2:0];
      end
      if (write) begin
        axi_bresp <= write_mapped ? OKAY : SLVERR;
      end
    end
  end

  // READ CHANNELS
  assign read = axi_arvalid && axi_arready;
  assign read_mapped = mapped(axi_araddr[11:2]);

  always_comb begin
    read_value = '0;
    case (axi_araddr[11:2])
      ADDRESS_CTRL:       read_value[0] = enable;
      ADDRESS_STATUS:     read_value[4:0] = status;
      ADDRESS_IRQ_ENABLE: read_value[4:0] = irq_enable;
      ADDRESS_THRESHOLD:  read_value[15:0] = threshold;
      ADDRESS_INIT:       read_value[9:0] = init;
      ADDRESS_LATENCY:    read_value[7:0] = latency;
      ADDRESS_PROGRESS:   read_value = {5'd0, progress_overruns, 5'd0, progress_tiles};
      ADDRESS_ID:         read_value = IDENTIFIER;
      default: begin
        for (int b = 0; b < 10; b++) begin
          if (axi_araddr[11:2] == ADDRESS_BIN_CFG + 10'(b)) begin
            read_value[20:0] = bin_settings[b];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= OKAY;
    end else begin
      if (read) begin
        axi_rvalid <= 1'b1;
        axi_rdata <= read_value;
        axi_rresp <= read_mapped ? OKAY : SLVERR;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
      axi_arready <= !read && !(axi_rvalid && !axi_rready);
    end
  end

  // REGISTERS
  // A status event and a write of 1 in the same cycle leave the bit set, and
  // so do an INIT clear and a write of 1.
  always_comb begin
    status_next = status | status_event;
    irq_enable_next = irq_enable;
    if (write && write_address == ADDRESS_STATUS) begin
      status_next = (status & ~(write_data[4:0] & write_mask[4:0])) | status_event;
    end
    if (write && write_address == ADDRESS_IRQ_ENABLE) begin
      irq_enable_next = (irq_enable & ~write_mask[4:0]) | (write_data[4:0] & write_mask[4:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      status <= '0;
      irq_enable <= '0;
      threshold <= '0;
      init <= '0;
      irq <= 1'b0;
      for (int b = 0; b < 10; b++) begin
        bin_settings[b] <= '0;
      end
    end else begin
      status <= status_next;
      irq_enable <= irq_enable_next;
      irq <= |(status_next & irq_enable_next);
      if (write && write_address == ADDRESS_CTRL && write_strobe[0]) begin
        enable <= write_data[0];
      end
      if (write && write_address == ADDRESS_THRESHOLD) begin
        threshold <= (threshold & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
      end
      if (write && write_address == ADDRESS_INIT) begin
        init <= ((init & ~write_mask[9:0]) | (write_data[9:0] & write_mask[9:0])) & ~(init_clear & ~write_mask[9:0]);
      end else begin
        init <= init & ~init_clear;
      end
      for (int b = 0; b < 10; b++) begin
        if (write && write_address == ADDRESS_BIN_CFG + 10'(b)) begin
          bin_settings[b] <= (bin_settings[b] & ~write_mask[20:0]) | (write_data[20:0] & write_mask[20:0]);
        end
      end
    end
  end

  for (genvar b = 0; b < 10; b++) begin : g_bin
    assign bin_config[21 * b +: 21] = bin_settings[b];
  end

endmodule
