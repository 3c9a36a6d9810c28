Reference model
===============

The reference model in ``model/`` computes, bit for bit, what ``mca`` writes back for a slice.
It follows the Rebab-MCA specification step by step: centre with the rise limit and the ring clamp, SAD grid, key minimum and threshold rule, vector and seed, blend, interpolation and accumulate, with the INIT and overrun cases.
The number of candidate rows ``V`` is a parameter (4 by default).
The testbench and the model build the slice and the start accumulator from a case's parameters by the same stimulus functions, so only the expected write-back stream is stored in ``tests/cases/``.

A second part, ``model/residency.py``, is a timing model of the ring at block level.
Rows arrive at the sensor's line period, the writer publishes its row and word count, and each block starts by the specification's start rule with the DMA always ready.
The search feed reads window row ``w`` as seven words, one a cycle in word order, from 4 cycles after row ``w - 2`` went onto the chain, and it reads a word of the row being written 2 cycles after the writer counted it.
A word is in the row buffer 3 cycles after its read, and the chain takes row ``w`` in ``S + 16 w``.
From these times the model measures four margins, in core cycles, for every block.

* The data margin runs from the last use of a window row to the write of row + 32 at the leftmost column that the block uses. Search row ``w`` is in use until ``S + 16 w + 15`` and warp block row ``i`` until ``t0 + 16 + 16 i + 15``.
* The search rule margin runs from each search read of word ``q`` of row ``g`` to the cycle in which the writer counts word ``q`` of row ``g + 32``.
* The feed margin runs from the cycle in which the last word of a window row reaches the row buffer to the cycle in which the chain takes the row. A negative value is a late window row.
* The warp rule margin runs from the warp start to the cycle in which the writer is on row ``g(T) + 32`` with ``q_lo - 4`` words, where ``q_lo = max(0, 16 bx + hx - 16) div 5``.

A negative data margin means that the block reads overwritten pixels.
A negative rule margin means that the overrun test of the specification fires.
The functions ``read_overrun`` and ``warp_overrun`` state the two tests on a writer position, and the tests in ``tests/model`` check them against the margins on hand-worked blocks.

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
The feed figures of 4, 2 and 3 cycles follow the register stages of the search feed.
These figures move every margin by a few cycles only.

Residency figures
-----------------

Figures at 360 sensor clocks a line (720 core cycles), 8 blank lines and ``V`` = 4, from ``python3 model/residency.py``.
Margins are in core cycles, given over the bands that the case checks and over the whole slice.
The three flat stimuli have every centre at (0, 0) and every vector at (0, 0), (0, -2) or (-64, -2), with ``hx`` = -64 in the last one.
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
     - 695 / 695
     - 738 / 738
     - 19 / 19
     - 366 / 366
     - 336
     - 334
     - 347
   * - flat, vector (0, -2)
     - 381 / 381
     - 738 / 738
     - 19 / 19
     - 366 / 366
     - 347
     - 334
     - 347
   * - flat, vector (-64, -2)
     - 321 / 321
     - 673 / 673
     - 19 / 19
     - 301 / 301
     - 349
     - 336
     - 350
   * - ring clamp, hx 0
     - 141 / 141
     - 495 / 495
     - 19 / 19
     - 125 / 125
     - 355
     - 341
     - 356
   * - ring clamp, hx -64
     - 77 / 77
     - 431 / 431
     - 19 / 19
     - 61 / 61
     - 357
     - 344
     - 358
   * - workload
     - 695 / 695
     - 738 / 738
     - 19 / 19
     - 371 / 371
     - 336
     - 334
     - 347
   * - roll_down
     - 2103 / 2103
     - 2146 / 2146
     - 19 / 19
     - 1806 / 1806
     - 320
     - 320
     - 322
   * - roll_up
     - 143 / 143
     - 495 / 495
     - 19 / 19
     - 126 / 126
     - 355
     - 341
     - 355
   * - neighbours
     - 472 / 217
     - 515 / 515
     - 19 / 19
     - 143 / 143
     - 351
     - 341
     - 355
   * - far
     - 715 / 188
     - 752 / 544
     - 19 / 19
     - 431 / 193
     - 353
     - 340
     - 353
   * - empty
     - 700 / 700
     - 743 / 743
     - 19 / 19
     - 371 / 371
     - 335
     - 334
     - 347
   * - init
     - 695 / 695
     - 738 / 738
     - 19 / 19
     - 371 / 371
     - 336
     - 334
     - 347
   * - threshold
     - 1821 / 695
     - 2146 / 738
     - 19 / 19
     - 1806 / 366
     - 336
     - 334
     - 347

No stimulus has an overrun block at the specified line period, in the case's run or in the whole slice, and the workload's blocks 36 to 39 keep their search results.
The data stays resident in every case, and every rule margin is positive.
The real minimum line period is 357 sensor clocks over all stimuli, set by the ring clamp stimulus with ``hx`` = -64.
It is 355 over the cases and 349 for a flat band.
The rules hold from 358 sensor clocks on, so the specified line period lies 2 sensor clocks above that on the worst stimulus, with a warp rule margin of 61 core cycles.

The ring clamp ``R(k)`` keeps every margin non-negative at 360 sensor clocks and 8 blank lines.
At the clamp the data margin is 141 cycles with ``hx`` = 0 and 77 with ``hx`` = -64, against 381 and 321 on a flat band.

On the stimuli that read the top window row, the warp rule fires 15 to 20 cycles before the warp would read an overwritten word, except at the slice edges.
At the right edge ``q_lo`` exceeds 127 once ``16 bx + hx`` reaches 656, while the warp reads word 127 at most, so the distance to the writer shrinks below four words.
From 681 on the test cannot fire on row ``g(T) + 32`` at all.
At the left edge, where ``q_lo`` is below 4, the test fires only from the start of row ``g(T) + 32``, so the writer can come closer than four words to the warp.
Below the specified line period the model shows both cases, with ``python3 model/residency.py far --line-clocks 345`` (blocks 119, 239 and others with ``bx`` = 39 and ``hx`` = 64) and with ``python3 model/residency.py --line-clocks 337`` (block 4 of every band of the ring clamp stimulus with ``hx`` = -64).
No block loses data at 360 sensor clocks, so the edges matter only for a band that a DMA stall has delayed.

Not modelled
------------

The model leaves out truncation, ignored bins, DMA stalls, the ring arbitration delays and the tile port schedule.
The feed margin of 19 cycles is what arbitration delays of the search reads may use.
The model reads rows 0 and 1 of a window from ``S - 28`` and ``S - 12``, the earliest cycles that the specification names, and a feed that reads them earlier only gains search margin.
The timing model covers one slice followed by the next one after the blank lines.
