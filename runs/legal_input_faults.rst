Faults at legal input
=====================

Simulation at the ports of ``mca`` at 23ad2c9 showed seven faults with every input inside the interface: 360 sensor clocks a line, at least 8 blank lines between slices, legal handshakes on every DMA channel (a stall is legal) and legal register use.
We wrote a bench test for each from the interface and the specification, saw each fail on the RTL at 23ad2c9, and then mended the RTL (105de44) and the rules of the specification that caused them.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Test
     - On the RTL at 23ad2c9
     - Cause
     - Mend
   * - ``end_order``
     - ``DMA end command for bin 5, open slice 0 has bin 2`` (the end command of a slice cut before its first block came ahead of the end command of the slice still writing back)
     - The current slice's end command waited only for the ending slot's slice to be done, not for its end command to go. A third slice could then take over while the first still wrote back, and PROGRESS picked blocks by a one-bit tag.
     - The current slice's end command waits until the ending slot is empty, so end commands keep slice order and at most two slices overlap.
   * - ``ended_stream``
     - ``DMA write-back data of tile 0 beat 0`` (the first beat of a cut slice's stream taken as the next slice's beat 0)
     - The fetch stopped dropping beats at any beat with ``dma_rd_first``, also the first beat of a slice that had already ended.
     - A slice truncated before its first beat was taken is void. The fetch drops every beat until its end command, with no tiles, has gone, and also a beat that the DMA presented before that and still holds.
   * - ``cut_timing``
     - ``DMA write-back data of tile 0 beat 0`` on slice 3 (block 0 searched with the cut slice's next block ports)
     - A truncation in the cycle of a block start let the block ports load the cut slice's next block, and the next slice's block 0 then started without presenting its own.
     - The block ports do not load in the cycle of a truncation.
   * - ``top_clamp``
     - ``tile 2 of slice 0 comes back as it was fetched`` (a false overrun in band 0)
     - With ``c = -8`` window rows 0 to 9 clamp to slice row 0, in one ring macro that the warp reads at first priority and the writer writes at second. The search reads of the ten copies of row 0 came too late for the chain.
     - A window row whose slice row is that of the window row two above it keeps that slot's samples and is not read again.
   * - ``stall_top``
     - ``tile 8 is neither the expected result nor unchanged`` (a band-0 block warped from row 32's data, OVERRUN clear)
     - The warp-start test allowed four words for the warp's reads of the top row in the first block row, but in band 0 the warp reads the clamped row 0 in block rows 0 to ``n``.
     - The test's limit moves back by ``ceil(16 n / 5)`` words for the ``n`` window rows above the slice.
   * - ``long_stall``
     - ``DMA write-back data of tile 880 beat 0`` (block 880 accumulated from rows 4,096 + 29 rows on)
     - Every overrun test takes a 12-bit modular row difference, which comes round after 4,096 rows.
     - Once the writer is 2,048 rows past the first row of the slice whose blocks run, every later block of that slice starts at once with an overrun.
   * - ``late_slice``
     - ``tile 76 of slice 1 comes back as it was fetched`` (blocks 36 to 39 of band 1 overrun)
     - A slice whose last bands sit low starts its last block up to 15,200 cycles after its row 511, and the next slice's first bands then run late, with no margin left for windows that sit high.
     - Late windows (specification, section Late windows): a block prepared with the writer within reach of its top row moves its window down by 1 to 3 rows.

The overrun run's early lines were absorbed by the late windows after the mend, so it was reworked to make overruns that a window move cannot avoid (``tb/README.rst``).
Sign-off allows the bench twelve runs, so the seven new tests run as second tests of seven existing runs.
