Overrun rule at the minimum line period
=======================================

The first specification flagged a read of ring row ``g`` as an overrun once the writer had started row ``g + 32``, and tested the warp one row early.
The reference model's ring timing, run on the workload at the minimum line period (360 sensor clocks, 8 blank lines), flagged blocks 36 to 39 of every band, although no pixel they used had been overwritten::

   workload: overrun blocks 36-39, 76-79, 116-119, 156-159
   warp rule margin -938 (flat band), data margin 695

The cause is that the row that replaces a band's top row is written left to right, and the band's last blocks use only its right-hand columns, which the writer reaches about 600 cycles later.
The ring clamp R(k) and the 720-cycle line period were derived from that column timing, but the rule compared rows only.

The fix compares the writer's word as well: a read of word ``q`` of row ``g`` is an overrun once word ``q`` of row ``g + 32`` is written, and the warp start test uses the block's leftmost word ``q_lo`` with four words of margin.
A second model run found two edge cases of the new warp test below the minimum line period (at the right edge ``q_lo`` passed word 127, and at the left edge a finished row ``g(T) + 31`` lets the next line start at once), and both were folded into the rule.

.. list-table::
   :header-rows: 1

   * - Rule
     - Workload overruns at 360
     - Smallest warp rule margin
   * - rows only
     - 16 blocks in 160
     - -938 cycles
   * - words, V = 4
     - none
     - 61 cycles (ring clamp stimulus)
   * - words, V = 3
     - none
     - 757 cycles (ring clamp stimulus)

The search feed's overrun test in the RTL was changed to the same word comparison.
