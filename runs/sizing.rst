Engine count from trial synthesis
=================================

Each unit was synthesized alone with Yosys (``read_slang``, flat, the kit's typical Liberty, area mapping) before the first full synthesis, and the search at three sizes.

.. list-table::
   :header-rows: 1

   * - Candidate rows V
     - Engines
     - Search cells
     - Search flops
   * - 3
     - 48
     - 21,725
     - 3,202
   * - 4
     - 64
     - 23,941
     - 3,588
   * - 5
     - 80
     - 27,126
     - 3,979

The other units add about 14,200 cells, so the block came to about 36,700 cells at V = 4 in this count.
The flow's synthesis of the whole block at V = 4 (ORFS, ``ABC_AREA = 1``, ABC buffers removed) gave 43,141 cells.
The estimate in the requirements is about 30,000, so V = 3 comes nearest, and it also leaves the widest ring margin.
V = 5 misses the minimum line period in the reference model (374 sensor clocks against 360) and is beyond what the warp supports.

The search feed is the largest part of the search at every size (10,390 cells at V = 4): row buffers, the sample select with edge clamping and the two search chains.
No cheaper structure that keeps the function was found in this round, so the block stays over the estimate, within the cells limit of 60,000.

After the change, ``make synth`` gave 41,775 cells (674,476 um2) at V = 3.
