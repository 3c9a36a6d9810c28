Rebab-MCA specification
=======================

``mca`` is a motion-compensated slice accumulator for a gated SWIR camera.
Each slice (640 x 512 pixels of 12 bits, one range bin) arrives from the sensor and is written into a ring of 32 rows.
The bin's accumulator (640 x 512 pixels of 16 bits) streams in from the frame-buffer DMA as 16 x 16 tiles, is matched block by block against the slice, and streams back out updated.
For every accumulator block we find one integer vector, blend the vectors of neighbouring blocks into per-pixel sub-pixel vectors, warp the slice bilinearly and write acc + alpha(w - acc) back.
The block is flat, in IHP SG13G2, at 115 MHz, with about 30,000 standard cells and ten SRAM macros.

The ports, registers, stream protocols and resets are in the interface document (Rebab-MCA interface).
This document gives the arithmetic, the schedule and the unit boundaries that the RTL, the reference model and the testbench share.

Geometry and notation
---------------------

A slice has rows ``r`` = 0..511 and columns ``x`` = 0..639.
A block is 16 x 16 pixels; block ``(bx, by)`` has ``bx`` = 0..39 and ``by`` = 0..31, and the blocks of one ``by`` form a band.
Blocks are processed in raster order, so block number ``n = 40 by + bx``.
Inside a block, pixel ``(i, j)`` is row ``i`` and column ``j``, both 0..15.

``acc(r, x)`` is the 16-bit accumulator pixel and ``s(r, x)`` the 12-bit slice pixel.
Reads of the slice outside its edges take the nearest edge pixel: ``s(r, x)`` means ``s(clamp(r, 0, 511), clamp(x, 0, 639))`` everywhere below.
``floor`` rounds toward minus infinity and ``>>`` is an arithmetic shift.

Search
------

Engines and candidates
~~~~~~~~~~~~~~~~~~~~~~

The SAD array has ``V`` candidate rows of 16 engines, ``N_ENGINES = 16 V``.
``V`` is the RTL parameter ``CANDIDATE_ROWS`` (3, 4 or 5; the sizing section gives the chosen value).
The vertical offsets are ``dy = DY_MIN .. DY_MIN + V - 1`` with ``DY_MIN = -floor(V / 2)``, so ``V = 4`` gives -2..+1.
The horizontal offsets are ``dx`` = -8..+7.
Candidate row index ``ky = dy - DY_MIN`` and column index ``kx = dx + 8``.

Each block has a search centre ``(hx, c)``.
The SAD of candidate ``(dx, dy)`` is

``SAD(dx, dy) = sum over i, j of | acc(16 by + i, 16 bx + j)[15:8] - s(16 by + i + c + dy, 16 bx + j + hx + dx)[11:4] |``

in 16 bits (256 x 255 fits).

Centre
~~~~~~

Each block's grid is centred on the seed of the block above.
The first band uses the bin's start vector ``(start_vx, start_vy)`` from the control registers as its seed.

* ``hx = clamp(seed_x, -64, 64)``
* ``c = max(clamp(seed_y, -8, 8), c_above - 1, floor_R)``

``c_above`` is the centre of the block above (no term in the first band).
It keeps a block's centre from moving up by more than one row per band, so band after band the rows of a column arrive at least 15 line periods apart (10,800 core cycles at the minimum line period), more than the 10,240 cycles a band takes.
``floor_R`` is the ring clamp: ``max over k = 1..bx of (c of block bx - k in this band) - R(k)``, with no term for ``bx = 0``.
``R(k) = floor((14 x 720 - 240 k - 300) / 720)`` allows a window to lie above the window ``k`` blocks to its left by at most ``R(k)`` rows, which keeps the band's top rows resident until its last block has used them.

.. list-table:: Ring clamp R(k)
   :header-rows: 1

   * - k
     - 1
     - 2..4
     - 5..7
     - 8..10
     - 11..13
     - 14..16
     - 17..19
     - 20..22
     - 23..25
     - 26..28
     - 29..31
     - 32..34
     - 35..37
     - 38..39
   * - R(k)
     - 13
     - 12
     - 11
     - 10
     - 9
     - 8
     - 7
     - 6
     - 5
     - 4
     - 3
     - 2
     - 1
     - 0

Windows that slope down to the right are not limited.
Upward slope is limited to about one row across the band, which bounds the camera roll that the search follows in that direction.

Minimum and tie rule
~~~~~~~~~~~~~~~~~~~~

Each candidate gets the key ``{SAD[15:0], dist[3:0], ky, kx[3:0]}`` with ``dist = |dx| + |dy|``, and the candidate with the smallest key (unsigned) wins.
Ties in SAD therefore go to the candidate nearest the centre, then to the top row, then to the left column.
The centre candidate ``(0, 0)`` is kept unless ``SAD(centre) - SAD(winner) > THRESHOLD`` (register, 16 bits).
Without this, the dark blocks of an empty bin would walk the vectors to a corner of the grid.

The block's vector is ``(vx, vy) = (hx + dx, c + dy)`` of the chosen candidate.
The seed that the block below uses is ``(clamp(vx, -64, 64), vy)``.

Two cases replace the search result.
A block with an overrun (see Ring) takes its centre ``(hx, c)`` as its vector and seed.
In a slice whose bin had its INIT bit set, every block takes the bin's start vector (clamped as a centre) as centre, vector and seed.

Warp
----

Per-pixel vectors
~~~~~~~~~~~~~~~~~

The blend is anchored on the block's own vector so that the right half of a block always uses it.
For each component, with ``d = clamp(v_own - v_left, -15, 15)`` and positions in 1/32 pixel,

``V32(j) = 32 v_own - d x (32 - min(2 j + 17, 32))``

so columns ``j`` = 8..15 use ``v_own`` exactly and column 0 is ``15/32`` of the way toward ``v_left``.
``v_left`` is the vector of the block to the left in the same band; the first block of a band uses its own vector.
The clamp on ``d`` keeps a tap row within 7 ring words per block row.
The same ``V32(j)`` applies to all 16 rows of the block.

The vertical position is clamped into the block's own candidate range, ``V32y(j) = clamp(V32y(j), 32 (c + DY_MIN), 32 (c + DY_MIN + V - 1))``, so the warp reads only rows of its own search window.

Interpolation
~~~~~~~~~~~~~

For pixel ``(i, j)``, ``X = 32 (16 bx + j) + V32x(j)`` and ``Y = 32 (16 by + i) + V32y(j)``.
``x0 = X >> 5``, ``fx = X & 31``, ``y0 = Y >> 5``, ``fy = Y & 31``.
With ``p00 = s(y0, x0)``, ``p01 = s(y0, x0 + 1)``, ``p10 = s(y0 + 1, x0)``, ``p11 = s(y0 + 1, x0 + 1)``:

* ``top = p00 (32 - fx) + p01 fx``
* ``bottom = p10 (32 - fx) + p11 fx``
* ``w = (top (32 - fy) + bottom fy + 512) >> 10``

``w`` is 12 bits.
Where ``fy = 0`` the lower taps have weight zero, and the RTL reads row ``y0`` for them so that it never leaves the window.

Accumulate
----------

``w16 = w << 4`` and ``acc' = acc + ((alpha (w16 - acc) + 128) >> 8)``, with ``alpha`` the 8-bit weight of the slice's bin.
The result always lies between ``acc`` and ``w16``, so it needs no saturation.
A block with an overrun is written back unchanged (``alpha`` taken as 0).
In a slice whose bin had its INIT bit set, ``acc' = w16``.
An overrun takes precedence over INIT.

Ring
----

Eight RM_IHPSG13_1P_512x64 macros hold 32 rows of the slice.
The ring writer counts rows in a 12-bit global row number ``g`` that starts each slice at the next multiple of 32, so slice row ``r`` is ``g = g0 + r`` and ``g mod 32 = r mod 32``.
Row ``g`` lives in macro ``g mod 8``, at word address ``128 ((g mod 32) div 8) + x div 5``, with pixel ``x mod 5 = k`` in bits ``[12k + 11 : 12k]`` and bits 63:60 written as zero.
One row is exactly 128 words and the ring exactly 32 rows.

The writer packs five pixels per word and writes one word every five core cycles while a line streams.
It publishes its position: the global row being written and the number of its words written so far.
The writer stores every slice, ignored ones too.

Each macro takes one access per cycle.
The warp has first priority, so its latency is fixed; the sensor write is second, behind the sensor FIFO; search reads are third.
Row ``g + 32`` shares the storage of row ``g`` and is written left to right, so a read of word ``q`` of row ``g`` is an overrun once the writer has written word ``q`` of row ``g + 32``: the writer is past row ``g + 32`` (a 12-bit modular difference ``wr_row - g`` above 32), or on row ``g + 32`` with more than ``q`` words written.
The modular difference comes round after 4,096 rows, so once the writer is 2,048 or more rows past the first row of the slice whose blocks run, every block of that slice that starts later has an overrun and starts without waiting for the writer.

Overrun
~~~~~~~

A block has an overrun when any of its search reads is an overrun, when a window row was not in the search feed when the engines needed it, or when the warp's reads of the top window row could be overruns.
The last test is made at the start of the block's warp, before the first accumulated pixel is written.
Let ``T`` be the top window row clamped to the slice, ``q_lo = min(127, max(0, 16 bx + hx - 16) div 5)`` the leftmost word that the warp can read there, and ``n = max(0, -(16 by + c + DY_MIN))`` the number of window rows above the slice.
The writer's position ``p`` is counted in words from the start of row ``g(T) + 31`` (``p = 128 + wr_words`` on row ``g(T) + 32``).
The block has an overrun when the writer is past row ``g(T) + 32``, or when ``p >= L`` with ``L = 128 + max(0, q_lo - 4) - ceil(16 n / 5)``.
The margin of four words covers the writer's progress while the warp reads the top row in the first block row, and at the left edge the next line can start at once.
Window rows above the slice read row 0, so the warp reads it in block rows 0 to ``n``, and the margin grows by the ``ceil(16 n / 5)`` words that the writer can write meanwhile.
The warp's lower rows are replaced at least one line period later.
A block that starts on a short bottom row before the next line begins has an overrun.
An overrun sets the sticky OVERRUN status bit, the block is written back unchanged, and the block below takes its centre as seed.

Block schedule
--------------

Frame
~~~~~

A free-running counter divides time into four-cycle frames from the end of core reset.
Every block starts on a frame boundary, and 256 is a multiple of four, so back-to-back blocks keep the frame phase and the tile ports keep one schedule.

Start rule
~~~~~~~~~~

Block ``n`` starts in cycle ``S(n)`` when all of the following hold:

* ``S(n) >= S(n - 1) + 256`` and ``S(n)`` is a frame boundary.
* Its tile is complete in the tile buffer.
* The writer has reached the block's bottom window row ``B = min(16 by + c + DY_MIN + V + 14, 511)`` far enough: it is on a later row, or on row ``B`` with at least ``max(0, word(x_max) - 40)`` words written, where ``x_max = min(16 bx + hx + 22, 639)`` and ``word(x) = x div 5``.

The search feed reads window row ``w`` no earlier than cycle ``S + 16 (w - 2)``, so it reads the bottom row at least ``16 (12 + V)`` cycles after the start (240 or more), and the writer fills 40 words in 200 cycles while a line streams, so the bottom row is complete when it is read.
Every block waits for its own bottom row, so windows that slope down cost nothing unless they drop faster than a third of a row per block.

Search timing
~~~~~~~~~~~~~

The window has ``15 + V`` rows.
Window row ``w`` is slice row ``16 by + c + DY_MIN + w``, with columns ``16 bx + hx - 8 + t`` for ``t`` = 0..30, converted to 8-bit samples ``s[11:4]``.
Window rows above or below the slice read row 0 or row 511.
A window row whose slice row is that of the window row two above it is not read from the ring again, because the search feed keeps that row's samples, so the clamped row's macro stays free for the warp and the writer.

Candidate rows run staggered by one block row: candidate row ``ky`` processes block row ``i`` while window row ``w = i + ky`` is on the search chain, so all candidate rows share one chain.
In cycle ``S + 16 w + j`` the chain presents samples ``t = j .. j + 15`` of window row ``w`` to engine columns ``kx`` = 0..15, and candidate row ``ky`` takes the current-block sample of pixel ``(w - ky, j)``.
The current-block sample stream comes from the tile buffer at ``S + 16 i + j``, and candidate row ``ky`` sees it delayed by ``16 ky`` cycles.

Candidate row ``ky`` takes its last sample in cycle ``S + 255 + 16 ky``.
The last candidate sample enters the engines in cycle ``t0 = S + 255 + 16 (V - 1)`` (``S + 303`` for ``V = 4``), and the search result is valid in cycle ``t0 + 4``.
The next block's window rows start in cycle ``S + 256`` while the last ``V - 1`` rows of this block are still on the chain, so the chain is built twice and the two copies alternate by block.

Warp and accumulate timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The warp starts ``d`` cycles after the search result and delivers ``w`` for pixel ``(i, j)`` in cycle ``A + 16 i + j``, with ``A = t0 + 4 + d + WARP_LATENCY``.
``WARP_LATENCY`` is fixed by the warp unit and is at most 12.
The accumulator delivers ``acc'`` two cycles after ``w``.
Its four pixels of columns ``4k .. 4k + 3`` form one word in each tile macro and are written in the next frame slot of the accumulate write.

The latency is counted from the cycle ``t0`` in which the last candidate sample enters the engines to the cycle in which the tile word that holds pixel (0, 0) is written.
It is exactly 21 cycles, against the limit of 24.
``d`` is chosen so that ``d + WARP_LATENCY = 12``, which puts ``A`` at frame phase 3 and the first write at ``A + 5``.

.. list-table:: Latency
   :header-rows: 1

   * - Step
     - Cycles
   * - last sample to search result (SAD add, minimum, decision)
     - 4
   * - alignment and warp (blend, ring read, taps, interpolation)
     - 12
   * - accumulate
     - 2
   * - pixels 1 to 3 of the first word
     - 3
   * - total
     - 21

Tile buffer
-----------

Two RM_IHPSG13_2P_256x32 macros, split by column, hold four tiles.
Macro 0 holds columns with ``(x div 2)`` even and macro 1 the others, two 16-bit pixels a word (the even column in bits 15:0).
Tile ``t`` is at address ``64 t + 4 i + j div 4``.
A DMA beat of four pixels is one word in each macro.

Block ``n`` uses tile slot ``n mod 4``.
A slot is fetched, searched, accumulated, written back, and then free for block ``n + 4``.

Port schedule
~~~~~~~~~~~~~

Port A takes the writes and port B the reads, on the four-cycle frame:

.. list-table::
   :header-rows: 1

   * - Phase
     - Port A
     - Port B
   * - 0
     - accumulate write
     - search read
   * - 1
     - fetch write
     - accumulate read
   * - 2
     - fetch write
     - write-back read
   * - 3
     - fetch write
     - write-back read

Per macro and per 256 cycles there are 64 fetch writes, 64 search reads, 64 accumulate reads, 64 accumulate writes and 64 write-back reads.
The fetch has three slots a frame and the write-back two, so either stream can catch up after a stall.

Ordering rules
~~~~~~~~~~~~~~

The macros have no conflict handling, so these rules hold, and the testbench asserts them from the outside by their effects:

* A tile is searched only after its fetch is complete.
* The write-back reads word ``w`` only after the accumulator wrote it in an earlier cycle.
* The fetch writes word ``w`` of a slot only after the write-back of the slot's previous block read it in an earlier cycle.

No read and write meet on one address in one cycle.

Slices
------

A slice starts with the sensor's slice marker.
Bins 10 to 15 are ignored and set BIN_IGNORED whether or not CTRL.ENABLE is set, and a slice of another bin that starts while CTRL.ENABLE is 0 is ignored without a status bit.
At the start of a processed slice the block copies the bin's alpha, start vector and INIT bit, and clears the INIT bit, so a register write during the slice does not split it.
The slice takes over, and the DMA is sent its start command, when it becomes the one whose blocks run, that is once the previous slice has started all its blocks or was truncated.
The 1,280 tiles are then fetched and written back in raster block order, and an end command with the tile count follows the last write-back beat and the end command of the slice before.
THRESHOLD is not copied.
Each block takes the value that THRESHOLD holds when the block before it starts, and block 0 of a slice the value when the slice takes over.

Every band carries its own bin and settings, so the last band of one slice can run while the next slice's first rows arrive.

A slice that ends early (a slice marker before row 511 has begun, or a sensor reset before row 511 is complete) is truncated.
The blocks already started finish, no further tiles are fetched, the tiles already fetched for later blocks are dropped, the end command carries the number of tiles written back, and the TRUNCATED status bit is set.
A processed slice that is still waiting for the previous one is dropped, with no commands and with TRUNCATED set, when it ends early or another slice marker arrives.
A slice also waits while the start command of the slice before it has not been taken, and is dropped like any waiting slice.
TRUNCATED is set once per slice.

Sensor timing
-------------

The design needs a line period of at least 720 core cycles (360 sensor clocks, of which 320 carry pixel pairs on consecutive clocks) and at least 8 blank line periods between the last line of a slice and the first line of the next.
Ten bins at 30 frames/s need 300 slices/s, which is a line period of at most 737 cycles with 520 line periods a slice.

The top row of a band must stay in the ring until the band's last block has used it.
At the minimum line period the band's first block starts when the writer reaches its bottom row, the band's last block has used its top row about 10,330 cycles later, and the row that replaces the top row reaches that block's columns about 10,630 cycles later, which leaves about 300 cycles.
The reference model measures this margin for every run's stimulus and reports the smallest value.

That margin assumes that the band's first block starts when the writer reaches its bottom row.
A slice whose last bands sit low (centres near 8 rows down) starts its last block up to about 15,200 cycles after its row 511, and the next slice's blocks can start only after that, so the next slice's first bands start late.
With the previous slice's centres at 8 rows down and the next slice's at 8 rows up, band 1 of the next slice loses about four blocks to overruns at the minimum line period (testbench run ``late_slice``).
No window moves to avoid this, since the grid must stay on the centre rule, so these blocks are written back unchanged with OVERRUN.

Throughput
----------

Inside a band a block starts every 256 cycles, one pixel per cycle, while the DMA keeps up.
Between bands the pipeline waits for the sensor's rows, about 16 L - 10,240 cycles (1,280 at L = 720), and no line period that the ring allows removes that wait.
A run of 160 blocks at L = 720 therefore takes about 44,800 cycles, 0.91 pixel per cycle over the whole run.
Exit criterion 3 (one pixel per cycle over 160 blocks) is read as the mean interval between consecutive blocks inside the bands, measured on the write-back stream, at most 256 cycles; the whole-run cycles per block and the slice rate are printed beside it.

Size
----

The engine count was set after trial synthesis of every unit (Yosys with the kit's typical Liberty, flat per unit, area mapping).
The search takes most of the block, and most of the search is its feed: row buffers, the sample select with edge clamping and the two chains.

.. list-table:: Trial synthesis per unit
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - search, V = 3 (48 engines)
     - 21,725
     - 3,202
   * - search, V = 4 (64 engines)
     - 23,941
     - 3,588
   * - search, V = 5 (80 engines)
     - 27,126
     - 3,979
   * - warp
     - 5,227
     - 823
   * - sensor front end
     - 1,220
     - 555
   * - ring (writer, arbiter, capture registers)
     - 1,325
     - 645
   * - sequencer
     - 3,380
     - 1,293
   * - control
     - 1,074
     - 319
   * - accumulator
     - 1,031
     - 59
   * - tile buffer, fetch, write-back
     - 957
     - 485

At ``V = 4`` the block came to about 36,700 cells in this count and 43,100 after the flow's synthesis (ABC buffers removed), against an estimate of about 30,000.
``V = 3`` comes nearest the estimate, so the design uses 48 engines with vertical offsets -1 to +1.
``V = 5`` would also miss the minimum line period (the reference model needs 374 sensor clocks a line for it), and the warp supports at most four candidate rows.

RTL freeze
----------

The RTL is frozen at 48 engines.
From here on, an RTL change needs a reason from a report, a review or a failing test, and its commit names that reason.
CI runs coverage and mutants with the bench on every change.

The outline follows from the frozen netlist.
Synthesis gives 41,775 standard cells with 674,476 um2 of cell area (ABC's buffers left out, as the floorplan removes them), and the ten macros take 1,393,352 um2.
At 52% starting utilization, with the part of the 250 x 250 um keep-out that lies inside the core added, the 3:2 die is 2,512.80 x 1,678.32 um (core 2,472.48 x 1,632.96 um, with margins of 20.16 um at the sides and 22.68 um at the top and bottom).
Rounding the core to whole sites and rows leaves 51.89% starting utilization.

The outline stays fixed from here on, and the floorplan takes these die and core figures as they are.
The requirement gives the starting utilization as a whole percent, so the rounding allowance is half a point: a later netlist must give between 51.5% and 52.5% on this outline.
The utilization check reports that figure for the current netlist.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Cells and utilization after it
   * - Each engine takes its chain select from a register of its own (48 copies of ``row_select`` in place of 3).
     - The sign-off of the first full pass missed setup by 0.050 ns from ``row_select[0]`` to ``sad[15]`` of engine row 0, column 13. One register drove 128 multiplexer selects through a buffer tree (1.8 ns from its clock pin to the multiplexer output at the slow corner) ahead of 6 ns of absolute difference and sum.
     - 41,971 cells, 676,944 um2, 51.95%
   * - Each engine takes ``row_valid`` from a register of its own (48 copies of ``engine_valid``), and each column of the minimum tree takes ``tree_row`` from one (16 copies of ``tree_select``).
     - After routing in the fourth closing run, ``row_valid`` to the engines' ``sad`` missed setup by 0.276 ns: one register a row gated 144 inputs of the absolute difference through a buffer tree. At sign-off, ``tree_row`` to the tree's ``group_sad_q`` was within 0.3 ns of the period (+0.294 ns), with 2.9 ns of buffer tree from one register to 256 selects.
     - 42,040 cells, 684,018 um2, 52.13%

Clock trunks
------------

Every clock net except the last stage to the registers is a trunk, and a net that drives any further clock stage counts as one even where it also drives registers.
Trunks carry the doubled rule (0.4 um width and 0.42 um spacing) on Metal4 and Metal5.
The global router keeps a clock net on those layers only while none of its loads is a register clock pin, and the clock pin of a clock gate counts as one.
So no trunk drives a register clock pin: the tree stage gives each clock gate on a trunk a buffer of its own beside the gate, and moves the registers of a trunk behind one buffer at their middle, whose net is then a last stage (``isolate_register_clocks`` in ``flow/backend.tcl``).
The net from such a buffer to its gate is a trunk of a few micrometres, all of it pin access.
An SRAM clock pin counts as a register clock pin to the router as well; where a repeater chain on a long clock wire taps a macro on its way, the repeaters that follow move to a copy of the tap's driver on the driver's input net, so the macro keeps its stage and its net becomes a last stage (``separate_macro_clocks``).
Below Metal4 a trunk may only reach its pins.
Before detailed routing, a trunk's guides on Metal1 to Metal3 are cut to 2.4 um around its pins (``tighten_trunk_guides``).
Each sink of a trunk is a buffer or gate input on Metal1, which the router reaches through a via stack and short Metal2 and Metal3 stubs to the nearest Metal4 track that leaves room for the doubled spacing.
That track can lie up to about ten 0.48 um tracks from the pin, so wires below Metal4 are accepted within 5 um of a pin of the same net.
A longer wire there is routing rather than access.

The detailed router does not hold to that by itself: it widens guides to whole 7.2 um gcells and charges a wire outside them only twice its length, so it joins a pin to a trunk wire a few micrometres away on Metal3 rather than through two more vias.
The trunk access stage (``flow/trunks.tcl``, between the routing and the ECO) therefore routes each trunk that still has such a wire again, with every other net held as fixed shapes and Metal1 to Metal3 obstructed except in a window of 1.6 um around each of the trunk's pins.
Two windows of one trunk merge only where their pins lie less than 3.2 um apart, so a Metal3 wire from one pin to the other is short enough for the 5 um allowance; the trunk check confirms it on the final database.
Windows of different trunks must not meet, or one trunk could run through another's window: each access pass takes only trunks whose windows, widened by 2 um, lie apart, and the stage repeats for the rest.
Held neighbours cannot move out of the way of a new pin stack, so each access pass is followed by repair passes that route the nets in its violations again until none is left; a round whose repairs do not come clean is dropped.
A repair pass takes the nets without the trunk rule in each violation, and where one of them was in a violation of the last three passes, their neighbours within 1.5 um of it, and routes them with no obstruction.
A trunk is routed again only where every signal net of a violation is a trunk, and then only within its windows, in a pass of its own before those of the other nets, with every such trunk at once; the wires of the other nets within 5 um of such a violation are removed first, and the next pass routes them with the rest.
So no repair pass gives a trunk a wire below Metal4 away from its pins, and a round leaves no new trunks for the next.
The stage ends with an antenna pass and an extraction, and the ECO then repairs timing on that database: the trunk stage routes trunks, their neighbours and the nets in its violations again, and with the stage after the ECO its changes reached sign-off unrepaired (sixth closing run: setup +0.123 ns after the ECO, +0.081 ns at sign-off).
The ECO's route pass cuts the guides of a trunk that it changed to 2.4 um around its pins below Metal4, as before detailed routing, and its repair passes are the trunk stage's, so a trunk stays within its windows; the trunk check confirms it on the final database.

Unit boundaries
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - sensor front end
     - ``mca_sensor_frontend``, ``mca_async_fifo``
     - registers the sensor inputs, writes pixel pairs and markers into a 16-entry asynchronous FIFO with Gray pointers
   * - ring writer
     - ``mca_ring_writer``
     - packs five pixels a word, counts rows and slices, publishes its position
   * - ring
     - ``mca_ring_arbiter``, ``mca_ring_macro``
     - eight macros with their wrappers, one access per macro per cycle by priority
   * - search
     - ``mca_search_feed``, ``mca_sad_array``, ``mca_sad_engine``, ``mca_min_tree``
     - window reads, search chains, engines, minimum and decision
   * - warp
     - ``mca_warp``, ``mca_warp_interp``
     - per-pixel vectors, ring reads, bilinear interpolation
   * - accumulate
     - ``mca_accumulator``
     - acc + alpha(w - acc)
   * - tile buffer
     - ``mca_tile_buffer``, ``mca_tile_macro``
     - the two tile macros on the fixed port schedule
   * - DMA
     - ``mca_dma_fetch``, ``mca_dma_writeback``
     - skid buffers, registered valid and ready, commands
   * - control
     - ``mca_control``
     - AXI4-Lite slave, registers, interrupt
   * - sequencer
     - ``mca_sequencer``
     - slices, bands, centres and clamps, block start, tile rotation, overrun and truncation
   * - wrappers
     - ``mca_sync2``, ``mca_reset_sync``, ``mca_clock_gate``
     - synchronizers and the clock gate cell

Unit ports
~~~~~~~~~~

The top ``mca`` instantiates ``u_core_reset``, ``u_ctrl_reset`` and ``u_sensor_reset`` (``mca_reset_sync``), ``u_frontend``, ``u_ring``, ``u_search``, ``u_warp``, ``u_accumulator``, ``u_tile``, ``u_fetch``, ``u_writeback``, ``u_control`` and ``u_sequencer``.
The ring macros are ``u_ring.g_macro[m].u_ram.u_macro`` (``m`` = 0..7, wrapper ``mca_ring_macro``) and the tile macros ``u_tile.g_macro[t].u_ram.u_macro`` (``t`` = 0..1, wrapper ``mca_tile_macro``).
The wrappers tie the BIST inputs off, ``A_DLY`` and ``B_DLY`` to 1 and the bit masks high, since every write is a whole word.
``clk`` and ``rst_n`` below are ``core_clk`` and the synchronized core reset.

``mca_sensor_frontend`` takes ``sensor_clk`` with the synchronized sensor reset, ``core_clk`` with the synchronized core reset, ``scan_mode`` and the six sensor ports.
On ``core_clk`` it gives ``fifo_valid`` and ``fifo_data[29:0]`` = {bin[3:0], slice_start, line_start, pixel1[11:0], pixel0[11:0]}, takes ``fifo_pop`` (the head entry leaves in a cycle where ``fifo_valid`` is high), and pulses ``sensor_reset_event`` for one cycle when the sensor reset has cleared the FIFO while the core is out of reset.
It holds the 16-entry asynchronous FIFO ``mca_async_fifo``.

``mca_ring`` takes ``fifo_valid``, ``fifo_data`` and ``sensor_reset_event`` and gives ``fifo_pop``.
It publishes ``wr_row[11:0]`` (global row being written, or the row last written between lines) and ``wr_words[7:0]`` (words of that row written, 0..128), and pulses ``slice_event`` with ``slice_bin[3:0]``, ``slice_g0[11:0]`` and ``slice_early`` (the slice before had fewer than 512 rows) when row 0 of a slice starts.
The warp port is ``warp_read[7:0]`` with ``warp_addr[71:0]`` (9 bits per macro, macro ``m`` at ``[9m + 8 : 9m]``) and is always served.
The search port is ``search_read[7:0]`` with ``search_addr[71:0]`` and gives ``search_grant[7:0]`` in the same cycle.
``ring_data[511:0]`` holds each macro's capture register: a read requested in cycle ``a`` is there in cycle ``a + 2`` and can be replaced from cycle ``a + 3``.

``mca_search`` samples ``block_bx[5:0]``, ``block_by[4:0]``, ``block_hx`` (signed 8 bits), ``block_c`` (signed 5 bits), ``block_g0[11:0]`` and ``threshold[15:0]`` at ``block_start`` (a pulse in cycle ``S``).
The sequencer holds these inputs at the next block's values from at least 64 cycles before ``block_start``, because the search feed reads window rows 0 and 1 before ``S``; ``block_next`` is high while they describe a block that has not started yet.
It takes ``cur_sample[7:0]``, the sample of pixel ``(t div 16, t mod 16)`` in cycle ``S + t``, the writer position, the ring search port and ``ring_data``.
In cycle ``t0 + 4`` it pulses ``result_valid`` with ``result_dx`` (signed 5 bits), ``result_dy`` (signed 3 bits), ``result_sad[15:0]``, ``result_centre`` (the centre was kept by the threshold rule) and ``result_overrun``.

``mca_warp`` samples ``warp_bx``, ``warp_by``, ``warp_vx`` (signed 8 bits), ``warp_vy`` (signed 5 bits), ``warp_left_vx``, ``warp_left_vy``, ``warp_c`` and ``warp_g0`` at ``warp_start`` (a pulse in cycle ``W``), drives the ring warp port, and gives ``warp_valid`` with ``warp_pixel[11:0]`` for pixel ``(i, j)`` in cycle ``W + WARP_LATENCY + 16 i + j``.

``mca_accumulator`` takes ``warp_valid``, ``warp_pixel``, ``acc_pixel[15:0]`` (aligned with ``warp_pixel`` by the tile buffer), ``alpha[7:0]``, ``init`` and ``overrun``, and gives ``acc_valid`` with ``acc_result[15:0]`` two cycles after ``warp_valid``.
