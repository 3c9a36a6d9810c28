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

Second round: late windows removed, void slices
-----------------------------------------------

Simulation at the ports of the RTL at 105de44 with legal input showed three more faults, two of them in the mends above.

* The late windows moved a block's grid off the centre rule whenever a band ran late, for instance behind a held command channel or a held fetch stream. A block that the overrun rules would have flagged was then accumulated from a grid that need not hold its motion, with OVERRUN clear. With the pair of slices at 8 rows down and then 8 rows up, block 79 came back with the vector (13, -7) while its motion (7, -8) lay outside its moved grid.
* The fetch took every end command with no tiles as the end of a void slice. The end command of a slice that had taken its first beat but started no block therefore ended the drop of a later void slice, whose first beat then became the next slice's beat 0.
* Without the late windows, the late slice of ``late_slice`` overruns in band 1 again.

The late windows were removed from the RTL (4f5cc93), the specification, the interface and the ring timing model (fd81dd3), so every grid follows the centre rule and a late band overruns with OVERRUN set.
The sequencer now keeps a void bit for the current and the ending slice and sends it with the slice's end command, so only a void slice's own end command ends the drop.
We found no mend for the late slice within the ring of 32 rows and the block rate of 256 cycles. From the writer starting row 504 of the first slice to its writing row 39 of the second (which replaces band 1's top row 7) there are about 40,215 core cycles, and the 160 blocks of the first slice's bands 30 and 31 and the second slice's bands 0 and 1 need about 40,704.
The specification (section Sensor timing) and the interface (section Sensor stream) now state this case, and it is an open fault.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Test
     - On the RTL at 105de44
     - At 4f5cc93
   * - ``overrun``
     - ``block 79 came back exact, but the overrun rules allow only unchanged``
     - pass; part 1 has tile 79 unchanged, part 3 has 17 unchanged, the warp-start test alone at block 63 and search reads at block 65
   * - ``late_slice`` (now after a slice 8 rows down)
     - ``tile 78 is neither the expected result nor unchanged``
     - pass; ``late_slice: 4 blocks of band 1 overran: 76 77 78 79``, each unchanged with OVERRUN and counted by PROGRESS
   * - ``held_command`` (new)
     - ``DMA write-back data of tile 75 beat 0`` (accumulated from a moved grid)
     - pass; 18 tiles unchanged (blocks 30 to 39 and 72 to 79)
   * - ``held_fetch`` (new)
     - ``DMA write-back data of tile 120 beat 0`` (neither the INIT result nor unchanged)
     - pass; 80 tiles unchanged (bands 2 and 3)
   * - ``void_behind_cut`` (new)
     - ``MISMATCH`` on tile 0 of the slice after the void one (shifted by one beat)
     - pass; the four commands at t, t + 1, t + 2 and t + 4, and the void slice's first beat dropped

Part 3 of ``overrun`` on its own was seen to fail on 105de44 only in a scratch copy with part 1's checks disabled, since the run stops at part 1's failure.
Those runs on the old RTL were built at ``-O0`` instead of the bench's ``-O1``. In ``.ci/run`` at 1532628 the sign-off command's own build of the bench passed 17 items, with the twelve runs at 84 s together, over sign-off's 40 s note, and coverage (99.7% of lines, 99.1% of branches) and mutants (27 of 30 and 19 of 20, the same four survivors) passed.
The path of ``void_behind_cut`` that fails when the stimulus does not reach its command order was not exercised.
