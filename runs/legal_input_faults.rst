Faults at legal input
=====================

Simulation at the ports of ``mca`` at 23ad2c9 showed seven faults with every input inside the interface: 360 sensor clocks a line, at least 8 blank lines between slices, legal handshakes on every DMA channel (a stall is legal) and legal register use.
A bench test was written for each from the interface and the specification and seen to fail on the RTL at 23ad2c9, and then the RTL (105de44) and the rules of the specification that caused them were mended.
The second column gives each test's failing line on the RTL at 23ad2c9, run with the bench of 26b947b as the second test of its run.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Test
     - On the RTL at 23ad2c9
     - Cause
     - Mend
   * - ``end_order``
     - ``DMA end command for bin 5, open slice 2 has bin 2`` (the end command of a slice cut before its first block came ahead of the end command of the slice still writing back)
     - The current slice's end command waited only for the ending slot's slice to be done, not for its end command to go. A third slice could then take over while the first still wrote back, and PROGRESS picked blocks by a one-bit tag.
     - The current slice's end command waits until the ending slot is empty, so end commands keep slice order and at most two slices overlap.
   * - ``ended_stream``
     - ``DMA write-back data of tile 0 beat 0`` (the first beat of a cut slice's stream taken as the next slice's beat 0)
     - The fetch stopped dropping beats at any beat with ``dma_rd_first``, also the first beat of a slice that had already ended.
     - A slice truncated before its first beat was taken is void. The fetch drops every beat until its end command, with no tiles, has gone, and also a beat that the DMA presented before that and still holds.
   * - ``cut_timing``
     - ``DMA write-back data of tile 0 beat 0`` on slice 4 (block 0 searched with the cut slice's next block ports)
     - A truncation in the cycle of a block start let the block ports load the cut slice's next block, and the next slice's block 0 then started without presenting its own.
     - The block ports do not load in the cycle of a truncation.
   * - ``top_clamp``
     - ``DMA write-back data of tile 2 beat 0`` (a false overrun in band 0)
     - With ``c = -8`` window rows 0 to 9 clamp to slice row 0, in one ring macro that the warp reads at first priority and the writer writes at second. The search reads of the ten copies of row 0 came too late for the chain.
     - A window row whose slice row is that of the window row two above it keeps that slot's samples and is not read again.
   * - ``stall_top``
     - ``DMA write-back data of tile 8 beat 28``, after ``tile 8 is neither the expected result nor unchanged`` (a band-0 block warped from row 32's data, OVERRUN clear)
     - The warp-start test allowed four words for the warp's reads of the top row in the first block row, but in band 0 the warp reads the clamped row 0 in block rows 0 to ``n``.
     - The test's limit moves back by ``ceil(16 n / 5)`` words for the ``n`` window rows above the slice.
   * - ``long_stall``
     - ``DMA write-back data of tile 880 beat 0`` (block 880 accumulated from rows 4,096 + 29 rows on)
     - Every overrun test takes a 12-bit modular row difference, which comes round after 4,096 rows.
     - Once the writer is 2,048 rows past the first row of the slice whose blocks run, every later block of that slice starts at once with an overrun.
   * - ``late_slice``
     - ``DMA write-back data of tile 79 beat 0`` (the last blocks of band 1 lost to the overrun rules)
     - A slice whose last bands sit low starts its last block up to 15,200 cycles after its row 511, and the next slice's first bands then run late, with no margin left for windows that sit high.
     - Late windows (specification, section Late windows): a block prepared with the writer within reach of its top row moves its window down by 1 to 3 rows.

The overrun run's early lines were absorbed by the late windows after the mend, so it was reworked to make overruns that a window move cannot avoid (``tb/README.rst``).
Sign-off allows the bench twelve runs, so the seven new tests run as second tests of seven existing runs.

With the RTL at 105de44 and the bench at 26b947b, sign-off's bench, coverage and mutants checks pass: 17 bench items, 99.7% of lines and 99.1% of branches, and 27 of 30 and 19 of 20 mutants.
The twelve runs now take 61 s together, over sign-off's 40 s, most of it the stall over 4,096 rows (1.4 million cycles).
The first draw with the new tests left a fifth survivor, the fetch taking any end command as the void slice's end, and ``ended_stream`` was changed to offer the cut slice's first beat between the whole slice's end command and its own, which kills it.
In ``late_slice`` the slice before the late one has its image 7 rows down. A hand estimate with the ring timing model's functions on two flat slices, not kept in the repository, puts the moves of band 1 at one row then, where the vector stays a candidate, and the run compares the tiles with the model, but it does not check from the ports that a window moved. With the image 8 rows down the last tile of band 1 no longer matched the model at 105de44, where the same estimate gave moves of two rows.
