Rebab-MCA integration notes
===========================

``mca`` is the motion-compensated slice accumulator of the camera SoC, hardened as one flat IHP SG13G2 block at 115 MHz.
It holds 58,718 placed standard cells (closing run) around eight RM_IHPSG13_1P_512x64 ring macros and two RM_IHPSG13_2P_256x32 tile macros, and it is timed for the AEC-Q100 Grade 1 overlay.
These notes are for the SoC team that places the block.
Ports, registers and protocols are in the Rebab-MCA interface, and the arithmetic and schedule in the Rebab-MCA specification.

The figures and tables below are those of the ninth closing run's database (Closure, section Ninth closing run), from its final database, its sign-off report and the views written from it.
That run laid out the RTL at 4f5cc93 with the flow of 4f5cc93, except for the trunk stage, whose last passes ran with the window filter of 15f9844.
Views for the SoC are to be written with ``make views`` from the database that is handed over.

The sign-off command gave SIGNOFF PASS on that database, in the run that renewed its record of figures, and every check of the project passed (see What was run and what was not).
Figures marked "closing run" below come from it.

Outline
-------

The block is a rectangle with its origin at the lower-left corner.
The outline was frozen with the RTL (Rebab-MCA specification, section RTL freeze) and is set in ``flow/floorplan.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Value
     - Source
   * - Die
     - 2,512.80 x 1,678.32 um (3:2)
     - specification, RTL freeze
   * - Core
     - 2,472.48 x 1,632.96 um, from (20.16, 22.68) to (2,492.64, 1,655.64) um
     - specification, RTL freeze
   * - Margins
     - 20.16 um at the west and east edges, 22.68 um at the south and north edges
     - specification, RTL freeze
   * - Keep-out
     - 250 x 250 um, x from 2,262.80 to 2,512.80 um, y from 0 to 250 um
     - ``flow/floorplan.tcl``

The ring macros stand in two columns along the west and east core edges, the tile macros sit above the west column, and logic fills the centre.

Keep-out
~~~~~~~~

The south-east corner is left to the thermal sensor and process monitor of the SoC.
Inside it the block has no placement rows, a placement blockage, and routing obstructions on Metal1 to TopMetal1 (``flow/floorplan.tcl``).
Rows stop 2.88 um west of it and 3.78 um north of it.
The three TopMetal1 straps of each supply net that pass over its columns begin at y = 251.64 um (closing-run abstract).
In the closing-run GDS the corner holds no shape other than the placement boundary of the block.

The abstract ``mca.lef`` obstructs Metal1 to TopMetal1 over the whole die except this corner, so the SoC can place and route its sensor and monitor there.

Pins
~~~~

All signal pins lie on the north and west edges.
North pins are Metal2 rectangles 0.20 um wide and 0.72 um deep from the die edge, on a 0.48 um grid.
West pins are Metal3 rectangles 0.72 um deep and 0.20 um high, on a 0.42 um grid.
Each group is spread evenly in bus order (``flow/floorplan.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 10 22 22

   * - Group
     - Pins
     - Edge
     - Layer
     - Span along the edge (um)
     - Source
   * - sensor (``sensor_clk``, ``sensor_rst_n``, ``sensor_*``)
     - 33
     - west
     - Metal3
     - y 717.36 to 797.16
     - closing run
   * - DMA (``dma_*``)
     - 152
     - north
     - Metal2
     - x 372.96 to 823.68
     - closing run
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 20
     - north
     - Metal2
     - x 865.92 to 1,667.04
     - closing run
   * - control (``ctrl_clk``, ``ctrl_rst_n``, ``axi_*``, ``irq``)
     - 109
     - north
     - Metal2
     - x 1,711.68 to 2,479.20
     - closing run

The pin order file ``mca.pins.csv`` has one row per signal pin with the columns ``name``, ``direction``, ``edge``, ``layer``, ``x_um`` and ``y_um`` (the centre of the pin), sorted by edge and then by position.
The closing-run file has 314 rows.
VDD and VSS are not in it, as they are the straps described under Power.
The abstract carries no antenna values for its pins, and the SoC antenna check sees no gate area behind them.

Layers
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Layer
     - Use in the block
     - Left to the SoC
   * - Metal1
     - cell pins and supply rails
     - nothing over the block
   * - Metal2 to Metal5
     - signal and clock routing, the signal pins (Metal2 and Metal3), the SRAM supply pins (Metal4), Metal5 supply straps of 2.0 um at a 75.6 um pitch and over the macros at a 30.24 um pitch
     - nothing over the block
   * - TopMetal1
     - the VDD and VSS straps of the block and nothing else
     - nothing over the block
   * - TopMetal2
     - not used, and not present in the closing-run GDS
     - the supply grid and any routing of the SoC over the block

Strap widths and pitches are those of ``flow/pdn.tcl``.
Signal and clock routing is limited to Metal2 to Metal5 in the flow (``set_routing_layers`` in ``flow/floorplan.tcl``) and held there by sign-off (``[routing]`` in ``signoff/mca.toml``).

Power
-----

The block has one supply pair, VDD and VSS, with no power switches.
Its supply pins are its TopMetal1 straps, 4.0 um wide and running north to south, at a pitch of 75.6 um per net with the two nets alternating (``flow/pdn.tcl``).
The Metal1 rails reach them through via stacks, and the SRAM supplies reach them through Metal5.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - Net
     - Straps
     - Centre lines
     - Source
   * - VDD
     - 32
     - x = 76.86 um to 2,420.46 um at a 75.6 um pitch
     - closing-run abstract
   * - VSS
     - 33
     - x = 39.06 um to 2,458.26 um at a 75.6 um pitch
     - closing-run abstract

The straps run from the south core edge (y about 22 um) to the north core edge (y about 1,656 um), except over the keep-out (closing-run abstract).

SoC grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~

We assume a TopMetal2 grid of the SoC at a 200 um pitch in both directions, with its first lines 100 um in from the lower-left corner of the block (``scripts/ir_sources.py``).
Only its horizontal lines (y = 100, 300, ..., 1,500 um) cross the vertical straps, and each crossing is a feed point of the net of that strap.
The vertical lines run parallel to the straps and feed nothing.

.. list-table:: Feed points (``signoff/mca.power.toml``)
   :header-rows: 1
   :widths: 12 18 70

   * - Net
     - Feed points
     - Note
   * - VDD
     - 253
     - 32 straps on 8 lines, less the 3 straps over the keep-out that the line at y = 100 um misses
   * - VSS
     - 261
     - 33 straps on 8 lines, less 3 likewise

``scripts/ir_sources.py`` writes these points into ``signoff/mca.power.toml`` from the database with the power grid (``make power-sources``).
Its constants ``PITCH_UM`` and ``OFFSET_UM`` hold the assumed grid.
The project checks of ``make signoff`` compare a fresh copy with the committed file, and the two matched in the closing run.
The figure below holds only for these feed points.
If the SoC grid has another pitch or offset, the constants are set to it, the file is generated again and the IR drop is analysed again.

IR drop
~~~~~~~

Sign-off analyses the static drop at the typical corner (1.20 V, 25 °C), with the workload power of 72.3 mW (closing run) and ideal supplies at the feed points.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Rail
     - Drop in the block
     - Left for the SoC grid
     - Source
   * - VDD
     - 0.45% (5.4 mV)
     - 2.55% (about 30.6 mV)
     - closing run, sign-off ir
   * - VSS
     - 0.06% (0.7 mV)
     - 2.94% (about 35.3 mV)
     - closing run, sign-off ir

The budget is 3% of the supply per rail (``ir_drop_pct`` in ``signoff/mca.limits.toml``).
The static drop of the SoC grid from its supply to the feed points has to stay within the share left above.
Current density and dynamic drop were not analysed.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - Clock
     - Period
     - Source
     - Relation
   * - ``core_clk``
     - 8.695 ns (115 MHz)
     - SoC
     - reference for ``ctrl_clk``
   * - ``ctrl_clk``
     - 17.39 ns (57.5 MHz)
     - SoC, ``core_clk`` divided by two
     - synchronous to ``core_clk`` inside the skew window below
   * - ``sensor_clk``
     - 17.39 ns (57.5 MHz)
     - the sensor stream
     - asynchronous to both

The periods are those of the Rebab-MCA interface (section Ports) and of ``constraints/mca_func.sdc``.

Control clock
~~~~~~~~~~~~~

The rising edges of ``ctrl_clk`` follow alternate rising edges of ``core_clk`` (Rebab-MCA interface, section Clocks).
Paths between the two clocks are synchronous and have no synchronizer.
A core event that the control domain must see is held for two core cycles, and one ``ctrl_clk`` edge samples it whichever core edge the divider starts from.

The block was timed with ``ctrl_clk`` anywhere from 0.3 ns before to 0.6 ns after its ``core_clk`` edge, in both modes (``constraints/mca_clocks.tcl``).
The SoC has to keep the two edges inside that window, measured at the two clock pins of the block with the divider delay included.
The divider of the SoC delays ``ctrl_clk`` by 0.25 ns at the fast corner and 0.5 ns at the slow corner in this kit (Rebab-MCA interface, section Clocks).
The timing models do not contain the internal paths between the two clocks, and the window is therefore checked at the SoC level at each corner.

Signals cross between ``sensor_clk`` and the other two clocks only through the Gray-coded sensor FIFO and the reset synchronizers, bounded at 8.0 ns with hold not timed (``constraints/mca_async.tcl``).

Insertion delay
~~~~~~~~~~~~~~~

The hand-off SDC propagates all three clocks, and the timing models carry the insertion delay of each clock as clock-tree arcs.
The SoC times the block with propagated clocks and balances its clock tree against these figures.
Min and max span the clock arrivals inside the block, and both include the grade derates (see Timing).

.. list-table:: Insertion delay, rising edge, ns (closing-run timing models ``mca_slow.lib`` and ``mca_fast.lib``)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Slow, min
     - Slow, max
     - Fast, min
     - Fast, max
   * - ``core_clk``
     - 1.179
     - 3.246
     - 0.545
     - 1.464
   * - ``ctrl_clk``
     - 2.644
     - 3.056
     - 1.208
     - 1.399
   * - ``sensor_clk``
     - 1.613
     - 2.151
     - 0.736
     - 1.020

The port budgets below count from the mean clock arrival at the registers on port paths.

.. list-table:: Mean arrival at the port registers, ns (sign-off clocks, closing run)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Slow (1.08 V, 125 °C)
     - Typical (1.20 V, 25 °C)
     - Fast (1.32 V, -40 °C)
   * - ``core_clk`` (241 registers)
     - 2.924
     - 1.877
     - 1.300
   * - ``ctrl_clk`` (73 registers)
     - 3.100
     - 1.985
     - 1.389
   * - ``sensor_clk`` (32 registers)
     - 2.004
     - 1.302
     - 0.898

Resets
------

Each reset port is asynchronous and enters only the domain it is named after, through a two-flop synchronizer in assertion and release.
The rules are in the Rebab-MCA interface, section Resets, and are summarised here.

* A reset is held low for at least 16 core cycles (139 ns), with all three clocks running.
* A reset acts two cycles of its domain clock after the port falls and ends two cycles after it rises.
* The ports are bounded at 8.0 ns to their synchronizers, or to the registers in ``scan_mode``, with hold and removal at the port not timed (``constraints/mca_async.tcl``).
* No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Alone, it
     - After release
   * - ``core_rst_n``
     - clears the core logic and both sides of the sensor FIFO, loses the slice in progress with no end command and no TRUNCATED, and keeps the control registers other than LATENCY and PROGRESS, which read 0
     - the block waits for the next slice marker and drops fetch beats until one with ``dma_rd_first``, and the DMA must end its open slice at the next start command
   * - ``ctrl_rst_n``
     - clears the registers, STATUS and the AXI slave, and drops ``irq``, while a running slice finishes with the settings copied at its start
     - the AXI slave takes its first transfer once the synchronized reset ends, with the registers at their reset values
   * - ``sensor_rst_n``
     - clears the sensor inputs and both sides of the sensor FIFO, truncates the slice in progress and sets SENSOR_RESET
     - the core takes no ring data until the next slice marker

Sensor pairs are dropped for up to 8 sensor clocks after ``sensor_rst_n`` or ``core_rst_n`` rises, and a slice marker in that window is lost with its slice.

Timing
------

Port budgets
~~~~~~~~~~~~

Each budget is the share of the clock period that the block leaves to the SoC side of a port path.
It counts from the mean clock arrival at the port registers of the block (table above).
For an input it covers the clock-to-output delay of the SoC launch register and the wire to the pin, and for an output the wire from the pin and the setup of the SoC capture register.
The minimum is 0.0 ns at all ports.
The block expects its inputs to change no earlier than that clock arrival, and it expects no hold time on its outputs after it.

.. list-table:: Functional mode (``constraints/mca_func.sdc``, ``constraints/mca_ports.tcl``)
   :header-rows: 1
   :widths: 40 16 14 14 16

   * - Ports
     - Clock
     - Period (ns)
     - Budget (ns)
     - Direction
   * - ``sensor_valid``, ``sensor_pixel0``, ``sensor_pixel1``, ``sensor_line_start``, ``sensor_slice_start``, ``sensor_bin``
     - ``sensor_clk``
     - 17.39
     - 6.7
     - in
   * - ``dma_*``
     - ``core_clk``
     - 8.695
     - 3.8
     - in and out
   * - ``axi_*``, ``irq``
     - ``ctrl_clk``
     - 17.39
     - 8.3
     - in and out
   * - ``scan_en``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``core_clk``
     - 8.695
     - 3.8
     - in and out
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``ctrl_clk``
     - 17.39
     - 3.8
     - in and out
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``sensor_clk``
     - 17.39
     - 3.8
     - in and out
   * - ``core_rst_n``, ``ctrl_rst_n``, ``sensor_rst_n``
     - none
     -
     - 8.0 (maximum delay inside the block)
     - in

In shift mode all ports have a budget of 16.0 ns at the 40 ns shift period (``constraints/mca_shift.sdc``).
The inputs were timed with an ``sg13g2_buf_2`` driver and all ports with a 15 fF load (``constraints/mca_ports.tcl``).

Corners and OCV
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 18 24

   * - Corner
     - Standard cells
     - SRAMs
     - Wires
     - Used for
   * - slow
     - 1.08 V, 125 °C
     - 1.08 V, 125 °C
     - extraction C x 1.12
     - setup, ``mca_slow.*``
   * - typical
     - 1.20 V, 25 °C
     - 1.20 V, 25 °C
     - extraction C x 1.00
     - power, IR drop, clock slew at register pins
   * - fast
     - 1.32 V, -40 °C
     - 1.32 V, -55 °C
     - extraction C x 0.88
     - hold, ``mca_fast.*``

The corners are those of ``flow/common.tcl`` (slow and fast) and of sign-off (all three).
The extraction rules of the kit are nominal only, and the slow and fast wires are their capacitance scaled by 1.12 and 0.88 (closing-run SPEF headers, ``*C_UNIT``).
Sign-off timed the ``func`` and ``shift`` modes at all three corners.

On-chip variation is covered by the derates of the AEC-Q100 Grade 1 overlay and by clock uncertainty.
``scripts/grade_overlay.py`` builds the overlay from the installed kit with these rules:

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Derate
     - Factor
     - Rule
   * - early, cells and nets
     - 0.95
     - OCV of 5%
   * - late, nets
     - 1.05
     - OCV of 5%
   * - late, cells
     - 1.092
     - OCV of 5% and ageing of 4% (1.05 x 1.04)

The same overlay sets a transition limit of 0.9 ns on data and 0.45 ns on clock paths, keeps any lower limit of the kit (0.595 ns on the SRAM inputs at the slow corner, from the SRAM Liberty), and sets a fanout limit of 8, the lowest of the standard-cell library (closing-run ``mca.sdc``).
Setup uncertainty is 0.261 ns on ``core_clk`` and 0.522 ns on ``ctrl_clk`` and ``sensor_clk``, and hold uncertainty is 0.05 ns (``constraints/mca_func.sdc``).
Between ``core_clk`` and ``ctrl_clk`` the worst end of the skew window is added to these.

No second derate
~~~~~~~~~~~~~~~~

The Liberty models have the derates folded in.
Each cell and net arc of the block, clock tree included, was scaled by its early or late factor before the model was written, and the timing checks keep their library values (``flow/views.tcl``).
The SoC must not derate the block again.
For hold at the outputs, the SoC reads each corner's min library beside its library (``read_liberty -min`` in OpenSTA, ``set_min_library`` in other timers): a library holds one clock-to-output table per output, and the late one would hide hold misses there by up to 0.56 ns at the slow corner and 0.24 ns at the fast corner.
Where the SoC sources ``grade_timing.tcl`` for the rest of the chip, the derates of the ``mca`` instance are set back to 1.0.

``mca.sdc`` carries the overlay derates because it constrains the netlist of the block.
It belongs with ``mca.v`` and the SPEF files, for a flat run that links ``mca.v`` under the SoC netlist and reads each SPEF at the instance path.
Its port delays refer to registers inside the block (``-reference_pin``).
It is read with ``mca`` as the current design, and it is not merged into the SoC constraints that time the Liberty models.

The models describe the functional mode only, with ``scan_mode`` and ``scan_en`` held at 0.
Those two ports have no arcs in them.

Test
----

All flops of the block are scan flops (``flow/scan_insert.tcl``), stitched into eight chains after global placement, one clock domain per chain (``flow/scan_stitch.tcl``).
No chain inverts its data.
The first stage of a synchronizer sits next to its second stage on the chain.

.. list-table:: Scan chains (closing run, as ``tests/scan/scan_shift.py`` traces the netlist)
   :header-rows: 1
   :widths: 12 24 16 24 24

   * - Chain
     - Clock
     - Flops
     - Scan in
     - Scan out
   * - 0
     - ``core_clk``
     - 1,100
     - ``scan_in[0]``
     - ``scan_out[0]``
   * - 1
     - ``core_clk``
     - 1,100
     - ``scan_in[1]``
     - ``scan_out[1]``
   * - 2
     - ``core_clk``
     - 1,100
     - ``scan_in[2]``
     - ``scan_out[2]``
   * - 3
     - ``core_clk``
     - 1,100
     - ``scan_in[3]``
     - ``scan_out[3]``
   * - 4
     - ``core_clk``
     - 1,100
     - ``scan_in[4]``
     - ``scan_out[4]``
   * - 5
     - ``core_clk``
     - 1,097
     - ``scan_in[5]``
     - ``scan_out[5]``
   * - 6
     - ``ctrl_clk``
     - 321
     - ``scan_in[6]``
     - ``scan_out[6]``
   * - 7
     - ``sensor_clk``
     - 534
     - ``scan_in[7]``
     - ``scan_out[7]``

The chains hold 7,452 flops in all.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 12 28 36

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
     - Constraints
   * - ``func``
     - 0
     - 0
     - 115 MHz, 57.5 MHz, 57.5 MHz
     - ``constraints/mca_func.sdc``
   * - ``shift``
     - 1
     - 1
     - 25 MHz on all three clock ports
     - ``constraints/mca_shift.sdc``

In the SoC, ``scan_mode`` and ``scan_en`` are tied or driven low in functional operation, as the models and ``mca.sdc`` assume.
With ``scan_mode`` high the clock gates are open, the reset synchronizers are bypassed and the reset ports drive the flops directly.
The three reset ports are therefore held high while the chains shift.
The shift mode met setup and hold at all three corners in the closing run, with a worst hold slack of +0.041 ns at the fast corner.
The scan shift check of the project passed all eight chains of the closing-run netlist in simulation, with the resets held high and 100 ps from clock to output on each flop.
No capture mode is constrained, and no test patterns or fault coverage were produced.

What was run and what was not
-----------------------------

.. list-table:: Ninth closing run
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State
   * - Sign-off
     - SIGNOFF PASS, 29 checks passed, 5 not applicable (the record among them, since the run renewed ``runs/signoff.csv``; Closure, section Ninth closing run)
   * - Setup, slow corner, ``func``
     - met, worst +0.326 ns (``u_search.u_array.delay_q[129]`` to an engine's ``sad[15]``)
   * - Hold, all corners and modes
     - met, worst +0.041 ns at the fast corner (``scan_in[4]`` to a scan pin of the search feed)
   * - Electrical, every corner and mode
     - no slew, capacitance or fanout limit exceeded (worst slew 0.824 ns against 0.9 ns)
   * - Clock slew at register pins, typical corner
     - met, worst 60.6 ps against 150 ps
   * - DRC
     - the main rule set of the kit (590 KLayout rules) clean in sign-off; the extra rule set (862 rules) not run on this GDS (clean on the seventh closing run's)
   * - LVS
     - clean, with the SRAMs as black boxes
   * - Antenna
     - clean inside the block
   * - Density
     - the kit's density rules fail, since the block has no fill (below)
   * - Project checks
     - clock slew, trunks, utilization, power sources, scan shift, four-state reset and the views check pass; all 867 clock trunks are on Metal4 and Metal5 at the doubled rule, below Metal4 only within 5 um of their pins

The worst setup path has +0.326 ns, so no path lies within 0.3 ns of the period at the slow corner; the groups that did in the seventh closing run are named in Closure, section Register copies.

The extra DRC rule set of the kit is left out of sign-off (``decks.extra_rules = false`` in ``signoff/mca.toml``), as a release run of a design over 10,000 cells does.
It ran once on the seventh closing run's GDS, from a copy of the configuration with the extra rules on, and gave no marker on 862 rules in 2 h 33 min; it was not run on the eighth's or the ninth's.

The block has filler cells but no metal fill.
The kit's density rules were run once on the seventh closing run's GDS, from a copy of the sign-off configuration with ``decks.density = true``, and fail as expected without fill:

* global density under the minimum on Activ, Metal1 to Metal5 (35%), TopMetal1 and TopMetal2 (25%);
* 800 x 800 um windows under 25% on Metal1 (3), Metal2 (20), Metal3 (16), Metal4 (18) and Metal5 (24).

Fill over the block is left to the SoC, after its TopMetal2 grid is in place, and the density check with it.
The fill must keep out of the pin edges' access and of the keep-out corner.

The SRAMs are macros of the kit and enter the checks through the views of the kit.
DRC and LVS check their pins and the metal around them, not their inside.
Their timing comes from the Liberty files of the kit, whose fast view is at -55 °C against -40 °C for the standard cells.
Power and IR drop were analysed at the typical corner only, where the SRAMs count by the energies of their Liberty views and draw their current at their abstract supply pins.
The SRAM share of the power figure (5.11 mW of 72.3 mW in the closing run) and the drop inside the macros are estimates.

Hand-off views
--------------

``make views`` writes the views from the final database (``build/mca/9_final``) into ``build/mca/views/``.
The Liberty views and ``mca.sdc`` need the grade overlay, which the flow builds from ``scripts/grade_overlay.py``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``mca.gds``
     - layout with the standard cells and SRAMs merged
   * - ``mca.lef``
     - abstract with the die outline, the signal pins, VDD and VSS on TopMetal1, and Metal1 to TopMetal1 obstructed outside the keep-out
   * - ``mca_slow.lib``, ``mca_fast.lib``
     - timing models at the slow and fast corners, each written with only its corner loaded, derates folded in; their clock-to-output tables hold the late paths, for setup at the SoC side
   * - ``mca_slow_min.lib``, ``mca_fast_min.lib``
     - min libraries of the same corners, for early paths (``read_liberty -min``, ``set_min_library``): the same cell with the early clock-to-output tables, for hold at the SoC side
   * - ``mca.v``
     - final netlist without filler cells
   * - ``mca.pg.v``
     - the same netlist with supply connections
   * - ``mca_slow.spef``, ``mca_fast.spef``
     - extraction of the flow, capacitance scaled by 1.12 and 0.88
   * - ``mca.sdc``
     - functional constraints of the block, self-contained, clocks propagated
   * - ``mca.pins.csv``
     - pin order file (see Pins)

``scripts/check_views.py`` compares every arc of the four Liberty files with ``sta`` on the final database and its own extraction at the same corner (2% or 10 ps), and the abstract and pin order with the database; it passed on the closing run's views.

Grade overlay
~~~~~~~~~~~~~

The overlay is built from the installed kit:

.. code-block:: sh

   python3 scripts/grade_overlay.py --out build/overlay \
       [--pdk-root DIR] [--flow-home DIR] [--macro NAME ...]

``--pdk-root`` and ``--flow-home`` default to ``$PDK_ROOT`` and ``$FLOW_HOME``, and ``--macro`` defaults to the two SRAMs of the block.
The script writes ``grade_timing.tcl`` (derates, transition and fanout limits), ``grade_routing.tcl`` (the clock trunk rule on Metal4 and Metal5) and ``grade_overlay.json`` (a summary with the kit files read).
It exits with 1 where it would loosen a kit value and with 2 where it cannot read the kit.
