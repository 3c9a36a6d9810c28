Reference model
===============

The reference model in ``model/`` computes, bit for bit, what ``mca`` writes back for a slice.
It follows the Rebab-MCA specification step by step: centre with the rise limit and the ring clamp, SAD grid, key minimum and threshold rule, vector and seed, blend, interpolation and accumulate, with the INIT and overrun cases.
The number of candidate rows ``V`` is a parameter (3 by default).
``V`` = 3 is the chosen size; this note gives figures for ``V`` = 3 only, and the ``V`` = 4 figures are not kept.
The testbench and the model build the slice and the start accumulator from a case's parameters by the same stimulus functions, so only the expected write-back stream is stored in ``tests/cases/``.

A second part, ``model/residency.py``, is a timing model of the ring at block level.
Rows arrive at the sensor's line period, the writer publishes its row and word count, and each block starts by the specification's start rule with the DMA always ready.
The search feed reads window row ``w`` as seven words, one a cycle in word order, from 4 cycles after row ``w - 2`` went onto the chain, and it reads a word of the row being written 2 cycles after the writer counted it.
Window rows 0 and 1 are always read.
A later window row that clamps to the same slice row as row ``w - 2`` is not read at all, because the feed keeps the samples of row ``w - 2``, and it has no search or feed margin of its own.
A word is in the row buffer 3 cycles after its read, and the chain takes row ``w`` in ``S + 16 w``.
From these times the model measures four margins, in core cycles, for every block.

* The data margin runs from the last use of a window row to the write of row + 32 at the leftmost column that the block uses. Search row ``w`` is in use until ``S + 16 w + 15`` and warp block row ``i`` until ``t0 + 16 + 16 i + 15``.
* The search rule margin runs from each search read of word ``q`` of row ``g`` to the cycle in which the writer counts word ``q`` of row ``g + 32``.
* The feed margin runs from the cycle in which the last word of a window row reaches the row buffer to the cycle in which the chain takes the row. A negative value is a late window row.
* The warp rule margin runs from the warp start to the cycle in which the writer's position reaches ``L = 128 + max(0, q_lo - 4) - ceil(16 n / 5)`` words, counted from the start of row ``g(T) + 31``. Here ``q_lo = min(127, max(0, 16 bx + hx - 16) div 5)``, and ``n = max(0, -(16 by + c + DY_MIN))`` is the number of window rows above the slice.

A negative data margin means that the block reads overwritten pixels.
A negative rule margin means that the overrun test of the specification fires.
The functions ``read_overrun`` and ``warp_overrun`` state the two tests on a writer position (``warp_limit`` gives ``L``), and the tests in ``tests/model`` check them against the margins on hand-worked blocks.

Running it
----------

.. code-block:: sh

   python3 -m pytest -q tests/model      # make model
   python3 model/gen_cases.py            # make cases, under a second for all cases
   python3 model/residency.py            # about a minute for all cases

``gen_cases.py`` reads its case table, writes every case folder and prints how often the ring clamp, the rise limit and the blend clamp changed a result.
``residency.py`` runs every case through ``process_slice`` with a schedule at the case's line period, so the overrun decisions of the rules apply to the vectors, seeds and tiles.
It prints the margins of each band of a case's run and of the whole slice, the blocks that the rules flag, the blocks that lose data without a flag, and the smallest line period from which on each margin holds.
It scans line periods from 480 sensor clocks down to 320, the length of the active line.
The option ``--line-clocks`` runs every stimulus at another line period.

The timing model assumes 12 cycles from the sensor pins to the writer's row start, 2 cycles from the writer position to the start decision, a warp latency of 10 and 90 cycles to fetch a tile.
The RTL's warp latency is 11, which moves the warp margins below by one cycle.
The feed figures of 4, 2 and 3 cycles follow the register stages of the search feed.
These figures move every margin by a few cycles only.

Residency figures
-----------------

Figures at 360 sensor clocks a line (720 core cycles), 8 blank lines and ``V`` = 3, from ``python3 model/residency.py``.
Margins are in core cycles, given over the bands that the case checks and over the whole slice.
The three flat stimuli have every centre at (0, 0) and every vector at (0, 0), (0, -1) or (-64, -1), with ``hx`` = -64 in the last one; the vectors on the top candidate row are printed under the labels (0, -2) and (-64, -2).
The two ring clamp stimuli put every band at the clamp, with block 0 at ``c`` = 8, block ``k`` at ``8 - R(k)`` and every vector on the top window row, and ``hx`` at 0 or -64.
The last columns give the smallest line period, in sensor clocks, from which on the margin holds, and 320 means that it holds over the whole scan.
The feed margin holds over the whole scan for every stimulus.

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Data
     - Search rule
     - Feed
     - Warp rule
     - Line, data
     - Line, search rule
     - Line, warp rule
   * - flat, vector (0, 0)
     - 1415 / 1415
     - 1458 / 1458
     - 19 / 19
     - 1102 / 1102
     - 320
     - 320
     - 324
   * - flat, vector (0, -1)
     - 1117 / 1117
     - 1458 / 1458
     - 19 / 19
     - 1102 / 1102
     - 323
     - 320
     - 324
   * - flat, vector (-64, -1)
     - 1057 / 1057
     - 1393 / 1393
     - 19 / 19
     - 1037 / 1037
     - 325
     - 320
     - 326
   * - ring clamp, hx 0
     - 877 / 877
     - 1215 / 1215
     - 19 / 19
     - 805 / 805
     - 329
     - 320
     - 330
   * - ring clamp, hx -64
     - 813 / 813
     - 1151 / 1151
     - 19 / 19
     - 757 / 757
     - 331
     - 320
     - 332
   * - workload
     - 1415 / 1415
     - 1458 / 1458
     - 19 / 19
     - 1107 / 1107
     - 320
     - 320
     - 324
   * - roll_down
     - 2119 / 1165
     - 2162 / 1263
     - 19 / 19
     - 1802 / 910
     - 326
     - 325
     - 331
   * - roll_up
     - 1120 / 869
     - 1218 / 1200
     - 19 / 19
     - 862 / 849
     - 329
     - 320
     - 330
   * - neighbours
     - 1192 / 905
     - 1235 / 1226
     - 19 / 19
     - 879 / 875
     - 329
     - 326
     - 333
   * - far
     - 1132 / 924
     - 1472 / 1264
     - 19 / 19
     - 1132 / 924
     - 327
     - 320
     - 327
   * - empty
     - 1420 / 1420
     - 1463 / 1463
     - 19 / 19
     - 1107 / 1107
     - 320
     - 320
     - 324
   * - init
     - 1415 / 1415
     - 1458 / 1458
     - 19 / 19
     - 1107 / 1107
     - 320
     - 320
     - 324
   * - threshold
     - 1837 / 1415
     - 2162 / 1458
     - 19 / 19
     - 1802 / 1102
     - 320
     - 320
     - 324

No stimulus has an overrun block at the specified line period, in the case's run or in the whole slice.
The data stays resident in every case, and every rule margin is positive.

.. list-table:: Minimum line period, ``V`` = 3
   :header-rows: 1

   * - Limit
     - Sensor clocks
     - Set by
   * - data, all stimuli
     - 331
     - ring clamp, ``hx`` = -64
   * - data, cases
     - 329
     - roll_up, neighbours
   * - data, flat band
     - 325
     - flat, vector (-64, -1)
   * - rules, all stimuli
     - 333
     - neighbours, warp rule
   * - rules, synthetic stimuli
     - 332
     - ring clamp, ``hx`` = -64, warp rule

The specified line period lies 27 sensor clocks above the line period from which the rules hold, with a smallest warp rule margin of 757 core cycles and a smallest data margin of 813, both on the ring clamp stimulus with ``hx`` = -64.

The ring clamp ``R(k)`` keeps every margin non-negative at 360 sensor clocks and 8 blank lines.
At the clamp the data margin is 877 cycles with ``hx`` = 0 and 813 with ``hx`` = -64, against 1117 and 1057 on a flat band with the vectors on the top row.

A warp that starts in the last cycle that the warp rule allows keeps a data margin of 15 to 20 cycles on the stimuli that read the top window row, in bands 1 to 31 away from the slice edges.
At the left edge, where ``q_lo`` is 4 or less, ``L`` is 128, so the rule fires once row ``g(T) + 31`` is complete and the data margin left is 60 cycles or more.
At the right edge it shrinks from 15 cycles at ``16 bx + hx`` = 640 to 0 from 652 on, since the window's columns clamp at 639 and ``q_lo`` is capped at word 127.
In band 0 the window rows above the slice clamp to row 0, and the warp reads row 0 in block rows 0 to ``n``.
The limit ``L`` is ``ceil(16 n / 5)`` words lower for these blocks to cover the extra ``16 n`` cycles, and the data margin left on them is 16 cycles or more on the stimuli that read the top window row.
At the specified line period these cases leave more than 750 cycles, and down to 320 sensor clocks no block of any stimulus loses data without an overrun (``python3 model/residency.py --line-clocks 320``), so they matter only for a band that a DMA stall has delayed.

Not modelled
------------

The model leaves out truncation, ignored bins, DMA stalls, the ring arbitration delays and the tile port schedule.
The feed margin of 19 cycles is what arbitration delays of the search reads may use.
Since repeated window rows are not read, a window above the slice reads row 0's macro for two window rows only, where the warp and the writer also use it.
The model reads rows 0 and 1 of a window from ``S - 28`` and ``S - 12``, the earliest cycles that the specification names, and a feed that reads them earlier only gains search margin.
The timing model covers one slice followed by the next one after the blank lines.
It does not cover a slice that follows a late one, whose first bands start late because the last bands of the slice before sat low.
Such a slice can lose blocks of its band 1 to overruns at the specified line period (specification, section Sensor timing), and the testbench run ``late_slice`` shows one such pair of slices.
