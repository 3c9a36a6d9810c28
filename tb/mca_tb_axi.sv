// AXI4-Lite master with protocol checks on the slave's outputs.
module mca_tb_axi
  import mca_tb_pkg::*;
(
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  localparam int TIMEOUT_CYCLES = 2000;

  bit busy = 0;
  bit aborted = 0;
  int response_delay = 0;                // ctrl cycles before bready and rready rise

  initial begin
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;
  end

  task automatic fail(string message);
    $display("BENCH FAIL: AXI %s at %0t", message, $time);
    $error("AXI %s", message);
    $finish;
  endtask

  // EDGES
  // The master drives and samples on the falling edge, half a cycle away from the slave's edge.
  bit          aw_taken = 0;
  bit          w_taken = 0;
  bit          b_taken = 0;
  bit          ar_taken = 0;
  bit          r_taken = 0;
  logic [1:0]  b_response = '0;
  logic [31:0] r_data = '0;
  logic [1:0]  r_response = '0;

  // Takes the handshakes of the coming rising edge and returns on the falling edge after it.
  task automatic next_edge();
    aw_taken = axi_awvalid && axi_awready;
    w_taken = axi_wvalid && axi_wready;
    b_taken = axi_bvalid && axi_bready;
    ar_taken = axi_arvalid && axi_arready;
    r_taken = axi_rvalid && axi_rready;
    b_response = axi_bresp;
    r_data = axi_rdata;
    r_response = axi_rresp;
    @(negedge ctrl_clk);
  endtask

  // MASTER LOCK
  task automatic acquire();
    while (busy)
      @(negedge ctrl_clk);
    busy = 1;
    aborted = 0;
    @(negedge ctrl_clk);
    if (!ctrl_rst_n)
      aborted = 1;
  endtask

  task automatic release_bus();
    busy = 0;
  endtask

  // A control reset ends every transfer, as it would in the master's own domain.
  always @(negedge ctrl_rst_n) begin
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    if (busy)
      aborted = 1;
  end

  // WRITE
  task automatic write_split(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int address_delay, input int data_delay, output logic [1:0] response);
    int cycle;
    bit address_done;
    bit data_done;
    response = 2'bxx;
    acquire();
    if (aborted) begin
      release_bus();
      return;
    end
    address_done = 0;
    data_done = 0;
    cycle = 0;
    if (address_delay == 0) begin
      axi_awaddr = address;
      axi_awvalid = 1;
    end
    if (data_delay == 0) begin
      axi_wdata = data;
      axi_wstrb = strobe;
      axi_wvalid = 1;
    end
    while (!(address_done && data_done)) begin
      next_edge();
      if (aborted || !ctrl_rst_n) begin
        release_bus();
        return;
      end
      if (aw_taken) begin
        address_done = 1;
        axi_awvalid = 0;
      end
      if (w_taken) begin
        data_done = 1;
        axi_wvalid = 0;
      end
      cycle++;
      if (cycle == address_delay && !address_done) begin
        axi_awaddr = address;
        axi_awvalid = 1;
      end
      if (cycle == data_delay && !data_done) begin
        axi_wdata = data;
        axi_wstrb = strobe;
        axi_wvalid = 1;
      end
      if (cycle > TIMEOUT_CYCLES)
        fail($sformatf("write to 0x%03h not accepted", address));
    end
    wait_write_response(response);
    release_bus();
  endtask

  task automatic wait_write_response(output logic [1:0] response);
    int cycle;
    response = 2'bxx;
    for (cycle = 0; cycle < response_delay; cycle++) begin
      next_edge();
      if (aborted || !ctrl_rst_n)
        return;
    end
    axi_bready = 1;
    cycle = 0;
    forever begin
      next_edge();
      if (aborted || !ctrl_rst_n)
        return;
      if (b_taken) begin
        response = b_response;
        axi_bready = 0;
        return;
      end
      cycle++;
      if (cycle > TIMEOUT_CYCLES)
        fail("no write response");
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    write_split(address, data, strobe, 0, 0, response);
  endtask

  // READ
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    acquire();
    if (aborted) begin
      data = 'x;
      response = 2'bxx;
      release_bus();
      return;
    end
    axi_araddr = address;
    axi_arvalid = 1;
    read_after_address(data, response);
    release_bus();
  endtask

  task automatic read_after_address(output logic [31:0] data, output logic [1:0] response);
    int cycle;
    data = 'x;
    response = 2'bxx;
    cycle = 0;
    forever begin
      next_edge();
      if (aborted || !ctrl_rst_n)
        return;
      if (ar_taken) begin
        axi_arvalid = 0;
        break;
      end
      cycle++;
      if (cycle > TIMEOUT_CYCLES)
        fail("read address not accepted");
    end
    for (cycle = 0; cycle < response_delay; cycle++) begin
      next_edge();
      if (aborted || !ctrl_rst_n)
        return;
    end
    axi_rready = 1;
    cycle = 0;
    forever begin
      next_edge();
      if (aborted || !ctrl_rst_n)
        return;
      if (r_taken) begin
        data = r_data;
        response = r_response;
        axi_rready = 0;
        return;
      end
      cycle++;
      if (cycle > TIMEOUT_CYCLES)
        fail("no read data");
    end
  endtask

  // READ AND WRITE OFFERED IN ONE CYCLE
  task automatic read_and_write(input logic [11:0] read_address, input logic [11:0] write_address,
                                input logic [31:0] write_data, output logic [31:0] read_data,
                                output logic [1:0] read_response, output logic [1:0] write_response,
                                output int read_accept_cycle, output int write_accept_cycle);
    int cycle;
    bit read_answered;
    bit write_answered;
    read_accept_cycle = -1;
    write_accept_cycle = -1;
    read_data = 'x;
    read_response = 2'bxx;
    write_response = 2'bxx;
    acquire();
    if (aborted) begin
      release_bus();
      return;
    end
    axi_araddr = read_address;
    axi_arvalid = 1;
    axi_awaddr = write_address;
    axi_awvalid = 1;
    axi_wdata = write_data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1;
    axi_rready = 1;
    axi_bready = 1;
    read_answered = 0;
    write_answered = 0;
    cycle = 0;
    while (!(read_answered && write_answered)) begin
      next_edge();
      if (aborted || !ctrl_rst_n) begin
        release_bus();
        return;
      end
      if (ar_taken) begin
        read_accept_cycle = cycle;
        axi_arvalid = 0;
      end
      if (aw_taken) begin
        write_accept_cycle = cycle;
        axi_awvalid = 0;
      end
      if (w_taken) begin
        axi_wvalid = 0;
      end
      if (r_taken) begin
        read_answered = 1;
        read_data = r_data;
        read_response = r_response;
        axi_rready = 0;
      end
      if (b_taken) begin
        write_answered = 1;
        write_response = b_response;
        axi_bready = 0;
      end
      cycle++;
      if (cycle > TIMEOUT_CYCLES)
        fail("read and write in one cycle did not complete");
    end
    release_bus();
  endtask

  // READ DURING AN UNANSWERED WRITE
  // The write response is held off until the read has completed.
  task automatic read_during_write(input logic [11:0] write_address, input logic [31:0] write_data,
                                   input logic [11:0] read_address, output logic [31:0] read_data,
                                   output logic [1:0] read_response, output logic [1:0] write_response);
    int cycle;
    bit address_done;
    bit data_done;
    read_data = 'x;
    read_response = 2'bxx;
    write_response = 2'bxx;
    acquire();
    if (aborted) begin
      release_bus();
      return;
    end
    axi_awaddr = write_address;
    axi_awvalid = 1;
    axi_wdata = write_data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1;
    address_done = 0;
    data_done = 0;
    cycle = 0;
    while (!(address_done && data_done)) begin
      next_edge();
      if (aw_taken) begin
        address_done = 1;
        axi_awvalid = 0;
      end
      if (w_taken) begin
        data_done = 1;
        axi_wvalid = 0;
      end
      cycle++;
      if (cycle > TIMEOUT_CYCLES)
        fail("write before the read not accepted");
    end
    axi_araddr = read_address;
    axi_arvalid = 1;
    read_after_address(read_data, read_response);
    wait_write_response(write_response);
    release_bus();
  endtask

  // PROTOCOL CHECKS
  logic        last_bvalid = 0;
  logic        last_bready = 0;
  logic [1:0]  last_bresp = '0;
  logic        last_rvalid = 0;
  logic        last_rready = 0;
  logic [31:0] last_rdata = '0;
  logic [1:0]  last_rresp = '0;
  int          running_edges = 0;
  int          write_addresses = 0;
  int          write_data = 0;
  int          write_responses = 0;
  int          read_addresses = 0;
  int          read_responses = 0;

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      running_edges <= 0;
      write_addresses <= 0;
      write_data <= 0;
      write_responses <= 0;
      read_addresses <= 0;
      read_responses <= 0;
    end else begin
      running_edges <= running_edges + 1;
      if (running_edges > 4) begin
        if (last_bvalid && !last_bready && (!axi_bvalid || axi_bresp !== last_bresp))
          fail("write response changed before it was taken");
        if (last_rvalid && !last_rready && (!axi_rvalid || axi_rdata !== last_rdata || axi_rresp !== last_rresp))
          fail("read data changed before it was taken");
      end
      if (axi_bvalid && axi_bready && (write_responses >= write_addresses || write_responses >= write_data))
        fail("write response before both the address and the data were taken");
      if (axi_rvalid && axi_rready && read_responses >= read_addresses)
        fail("read data before the address was taken");
      write_addresses <= write_addresses + int'(axi_awvalid && axi_awready);
      write_data <= write_data + int'(axi_wvalid && axi_wready);
      write_responses <= write_responses + int'(axi_bvalid && axi_bready);
      read_addresses <= read_addresses + int'(axi_arvalid && axi_arready);
      read_responses <= read_responses + int'(axi_rvalid && axi_rready);
    end
    last_bvalid <= axi_bvalid;
    last_bready <= axi_bready;
    last_bresp <= axi_bresp;
    last_rvalid <= axi_rvalid;
    last_rready <= axi_rready;
    last_rdata <= axi_rdata;
    last_rresp <= axi_rresp;
  end

endmodule
