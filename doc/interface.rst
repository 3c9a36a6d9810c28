Rebab-MCA interface
===================

The block ``mca`` has three clocks, three resets and four port groups.
Every port is a scalar or a packed vector, active high unless its name ends in ``_n``.
The sensor group is on the west edge, all other groups on the north edge.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 115 MHz (period 8.695 ns)
   * - ``ctrl_clk``
     - in
     - 1
     -
     - Control clock, 57.5 MHz, divided from ``core_clk`` by the SoC
   * - ``sensor_clk``
     - in
     - 1
     -
     - Sensor clock, 57.5 MHz, asynchronous to both other clocks
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset
   * - ``ctrl_rst_n``
     - in
     - 1
     - async
     - Control reset
   * - ``sensor_rst_n``
     - in
     - 1
     - async
     - Sensor reset
   * - ``sensor_valid``
     - in
     - 1
     - sensor
     - A pixel pair is present
   * - ``sensor_pixel0``
     - in
     - 12
     - sensor
     - Left pixel of the pair (even column)
   * - ``sensor_pixel1``
     - in
     - 12
     - sensor
     - Right pixel of the pair (odd column)
   * - ``sensor_line_start``
     - in
     - 1
     - sensor
     - Qualified by ``sensor_valid``: this pair is columns 0 and 1 of a line
   * - ``sensor_slice_start``
     - in
     - 1
     - sensor
     - Qualified by ``sensor_valid`` and ``sensor_line_start``: this line is row 0 of a slice
   * - ``sensor_bin``
     - in
     - 4
     - sensor
     - Range bin of the slice, sampled with ``sensor_slice_start``
   * - ``dma_cmd_valid``
     - out
     - 1
     - core
     - Command to the frame-buffer DMA is present
   * - ``dma_cmd_ready``
     - in
     - 1
     - core
     - DMA takes the command
   * - ``dma_cmd_end``
     - out
     - 1
     - core
     - 0: start of a slice, 1: end of a slice
   * - ``dma_cmd_bin``
     - out
     - 4
     - core
     - Bin of the slice
   * - ``dma_cmd_tiles``
     - out
     - 11
     - core
     - With ``dma_cmd_end``: number of tiles written back for the slice
   * - ``dma_rd_valid``
     - in
     - 1
     - core
     - Fetch stream beat is present
   * - ``dma_rd_ready``
     - out
     - 1
     - core
     - Block takes the fetch beat
   * - ``dma_rd_data``
     - in
     - 64
     - core
     - Four accumulator pixels, column 4k in bits 15:0 up to column 4k+3 in bits 63:48
   * - ``dma_rd_first``
     - in
     - 1
     - core
     - First beat of the first tile of a slice
   * - ``dma_wr_valid``
     - out
     - 1
     - core
     - Write-back beat is present
   * - ``dma_wr_ready``
     - in
     - 1
     - core
     - DMA takes the write-back beat
   * - ``dma_wr_data``
     - out
     - 64
     - core
     - Four accumulated pixels, same packing as ``dma_rd_data``
   * - ``dma_wr_last``
     - out
     - 1
     - core
     - Last beat of a tile
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     -
     - ctrl
     - AXI4-Lite write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ctrl
     - AXI4-Lite write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ctrl
     - AXI4-Lite write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     -
     - ctrl
     - AXI4-Lite read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ctrl
     - AXI4-Lite read data channel
   * - ``irq``
     - out
     - 1
     - ctrl
     - Interrupt, level, high while any enabled status bit is set
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode: reset synchronizers bypassed, clock gates open
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs (driven by the chains after scan insertion, 0 in the RTL)

Clocks
------

``ctrl_clk`` is divided from ``core_clk`` by the SoC, so its rising edges follow every other ``core_clk`` rising edge.
The SoC's divider delays ``ctrl_clk`` by 0.25 ns (fast) to 0.5 ns (slow) in this kit.
The block is timed with a skew window of -0.3 to +0.6 ns between the two clocks, and the SoC must keep ``ctrl_clk`` inside it.
Paths between the two are synchronous and have no synchronizer.
A core event that the control domain must see (a status bit, the INIT clear) is held for two core cycles, so exactly one ``ctrl_clk`` edge samples it.
``sensor_clk`` is asynchronous to both and crosses only through the sensor FIFO and the reset synchronizers.

Sensor stream
-------------

A pixel pair is taken on every ``sensor_clk`` edge where ``sensor_valid`` is high.
A line is 320 pairs on consecutive clocks, the first with ``sensor_line_start``.
The first line of a slice also has ``sensor_slice_start`` and the bin on ``sensor_bin``.
Pairs after the 320th of a line, lines after the 512th of a slice, and pairs before the first slice marker after a reset are dropped.
A line with fewer than 320 pairs leaves the pixels after its last pair undefined up to the next multiple of five, and the rest of its ring row stale.

The block needs a line period of at least 360 sensor clocks and at least 8 blank line periods between slices.
At 360 to 368 sensor clocks per line and 520 line periods per slice the block keeps up with 300 slices/s.
An earlier line, or a DMA stall that holds a band for more than the ring margin (60 to 370 core cycles at the minimum line period, depending on the motion), lets the sensor overwrite a row still in use.
The block then sets OVERRUN and writes the affected blocks back unchanged.
One case breaks the promise above at the stated line period.
A slice that follows one whose last bands sit low (centres near 8 rows down) starts late, and when its own centres sit high, some blocks of its band 1 overrun (about four blocks with centres 8 rows down and then 8 rows up).
They are written back unchanged with OVERRUN, as for a stall (specification, section Sensor timing).

DMA streams
-----------

The three channels use valid/ready handshakes on ``core_clk``: a transfer happens in a cycle where both are high, and a valid, once high, stays high with stable data until the transfer.

Commands
~~~~~~~~

At the start of every processed slice the block sends a start command (``dma_cmd_end`` = 0) with the bin.
After the last write-back beat of the slice has been transferred it sends an end command (``dma_cmd_end`` = 1) with the bin and the number of tiles written back (1,280 for a whole slice, fewer for a truncated one).
The start command of the next slice can come before the end command of the previous one, because the last band of a slice overlaps the next slice's first rows.
The DMA must answer each start command with the bin's tiles on the fetch stream, in raster block order, and must stop the fetch stream of a slice when its end command arrives.
Write-back tiles belong to the slices in the order of their commands.
The end command's count closes slice s, and the tiles after it are slice s + 1's.
Where s and s + 1 are of one bin, the DMA must not send a fetch beat of a tile before the write-back of that tile by s is in the frame buffer.

Fetch stream
~~~~~~~~~~~~

Each tile is 64 beats, beat ``4 i + k`` holding row ``i``, columns ``4k`` to ``4k + 3``.
The first beat of a slice has ``dma_rd_first`` high.
The block takes beats only while it has a free tile slot, so ``dma_rd_ready`` can stay low for hundreds of cycles.
After core reset and after a truncated slice, the block takes and drops every beat until one with ``dma_rd_first``, so a beat that the DMA could not withdraw does not shift the next slice.
A slice truncated before its first beat was taken is void.
The block then drops every beat, first beats too, until the void slice's own end command (with no tiles) has been taken, and also drops a beat that the DMA presented before that and still holds.
The end command of a slice that took beats but started no block also has no tiles, and does not end the drop.

Write-back stream
~~~~~~~~~~~~~~~~~

Tiles come back in the order they were fetched, with the same beat order, and ``dma_wr_last`` on beat 63 of each tile.
The block needs an average of one beat every four cycles on each stream while a band runs.
A stall of either stream delays the band, and a band that falls more than the ring margin behind the sensor sets OVERRUN.

Registers
---------

The control registers are on the AXI4-Lite slave, 32 bits wide, at word addresses.
The low two address bits are ignored, and ``axi_wstrb`` selects the bytes written.
An address not listed returns SLVERR (``2'b10``), reads as zero and ignores writes; every other access returns OKAY.
Bits outside the listed fields read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] ENABLE: process slices. A slice that starts while ENABLE is 0 is ignored. Clearing ENABLE does not stop a slice that has started.
   * - 0x004
     - STATUS
     - RW1C
     - 0
     - [0] SLICE_DONE, [1] OVERRUN, [2] TRUNCATED, [3] BIN_IGNORED, [4] SENSOR_RESET. Sticky, cleared by writing 1.
   * - 0x008
     - IRQ_ENABLE
     - RW
     - 0
     - [4:0] one enable per STATUS bit. ``irq`` is high while ``STATUS & IRQ_ENABLE`` is not zero.
   * - 0x00C
     - THRESHOLD
     - RW
     - 0
     - [15:0] SAD lead that a candidate needs over the centre candidate
   * - 0x010
     - INIT
     - RW
     - 0
     - [9:0] one bit per bin. The next slice of a bin whose bit is set stores the warped slice directly at the start vector; the bit clears when that slice starts.
   * - 0x014
     - LATENCY
     - RO
     - 0
     - [7:0] largest latency, in core cycles, from a block's last candidate sample to its first accumulated word, over the blocks of the slice whose blocks run, restarting when the next slice takes over
   * - 0x018
     - PROGRESS
     - RO
     - 0
     - [10:0] tiles written back, [26:16] blocks with an overrun. Both fields count the slice whose blocks run and restart when the next slice takes over, before its start command, so later tiles and overruns of the slice before are in neither.
   * - 0x01C
     - ID
     - RO
     - 0x4D434101
     - block identifier and revision
   * - 0x040 + 4 b
     - BIN_CFG[b], b = 0..9
     - RW
     - 0
     - [7:0] ALPHA, [15:8] START_VX (signed, clamped to -64..64 when used), [20:16] START_VY (signed, clamped to -8..8 when used)

Status events:

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - SLICE_DONE
     - the end command of a processed slice has been sent
   * - OVERRUN
     - a block had an overrun
   * - TRUNCATED
     - a slice ended early (set when the marker or sensor reset that ends it arrives)
   * - BIN_IGNORED
     - a slice with a bin of 10 to 15 started
   * - SENSOR_RESET
     - the sensor FIFO was cleared by ``sensor_rst_n`` while the core was out of reset

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - AXI write and read of one register in the same cycle
     - the read returns the value before the write; a write takes effect one ``ctrl_clk`` cycle after both its address and data are taken
   * - AXI write address and write data on different cycles
     - the slave waits for both and answers once; one write and one read are outstanding at most
   * - a STATUS event and a write of 1 to that bit in the same cycle
     - the bit stays set
   * - an INIT clear by a slice start and a write to INIT in the same cycle
     - the written value wins for the bits that the write covers, and the clear applies to the others
   * - a BIN_CFG write during a slice
     - takes effect at the bin's next slice start
   * - warp read, sensor write and search read of one ring macro in one cycle
     - the warp is served, then the sensor write, then the search read; the others wait
   * - tile port A and port B on one address in one cycle
     - cannot happen; the ordering rules of the specification keep them a cycle apart
   * - fetch and write-back streams
     - independent; each waits only for its own tile slot
   * - start command of slice s + 1 and end command of slice s
     - sent in the order the events happen, usually the start first

Resets
------

Each reset port is synchronized into its own domain, in assertion and release, by two flops, and the synchronized reset drives the domain's flops.
A reset therefore takes effect two clock cycles of its domain after the port falls, and ends two cycles after it rises.
Every reset must be held low for at least 16 core cycles (139 ns) with all three clocks running.
That covers two flops of synchronization in every domain it reaches and clears every pipeline behind it.
In ``scan_mode`` the reset ports drive the flops directly.

No port accepts a transfer while the logic behind it is in reset: ``dma_rd_ready``, ``dma_wr_valid`` and ``dma_cmd_valid`` are low during core reset, the AXI ready and valid outputs are low during control reset, and sensor pairs are dropped during sensor reset and during core reset.
The sensor FIFO's write side is released only after its read side, through a synchronizer, so that its pointer never moves while the core samples it.
Sensor pairs are therefore dropped for up to 8 sensor clocks after ``sensor_rst_n`` or ``core_rst_n`` rises, and a slice marker in that window is lost with its slice.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears the ring writer, sequencer, search, warp, accumulator, tile buffer and DMA interfaces, and both sides of the sensor FIFO. The slice in progress is lost with no end command and no TRUNCATED, so the DMA must end its open slice at the next start command. After release the block waits for the next slice marker, and it takes and drops fetch beats until one with ``dma_rd_first``. LATENCY and PROGRESS read 0, and the other control registers keep their values.
   * - ``ctrl_rst_n``
     - Clears the control registers, STATUS and the AXI slave, and drops ``irq``. A slice in progress finishes with the settings it copied at its start. Events of the core during the reset are lost.
   * - ``sensor_rst_n``
     - Clears the sensor input registers and both sides of the sensor FIFO, and sets SENSOR_RESET. A slice in progress is truncated. The core takes no ring data until the next slice marker.
   * - all together
     - The state after power-up: every register at its reset value, ring and tile contents undefined.
