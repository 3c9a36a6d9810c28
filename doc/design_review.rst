Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it.
A second round of cases came later from a reading of the plan and the requirements, with nothing run.
Each row gives the failing case, its severity, the fix folded into the specification, and the test or run that covers it.
Bench runs are named by their ``+test`` plusarg (see the testbench's README).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Tile rotation does not close: the write-back of block n ends after the fetch of block n + 4 must start, so waiting breaks the block interval and not waiting lets the fetch overwrite unread results during a write-back stall.
     - serious
     - Word-by-word ordering between accumulate, write-back and fetch, with catch-up slots on both tile ports.
     - bench ``stalls`` (write-back ready low for 80 beats with fetch valid high), ``workload`` block interval
   * - DR-2
     - A centre that moves up two rows per band makes each band start later against its rows, and the ring margin is gone after three or four bands.
     - serious
     - A centre moves up at most one row from the centre of the block above.
     - bench ``roll``, ``stalls`` (roll_down case), ``control`` (roll_up case) and the model's residency margin; an eight-band upward run is not in the bench (run time)
   * - DR-3
     - One vertical centre per band pins blocks at the grid edge under camera roll.
     - serious
     - Each block is centred on the seed of the block above, with the ring clamp R(k).
     - bench ``roll`` (roll_centred case), ``stalls`` (roll_down case), ``control`` (roll_up case)
   * - DR-4
     - Neighbouring vectors that part by 66 columns or more make one warp tap row need up to 20 words in 16 cycles from one macro.
     - serious
     - The blend difference is clamped to 15 columns and the vertical position into the block's own rows.
     - bench ``truncate`` (neighbours case) and ``stalls`` (far case)
   * - DR-5
     - Dark blocks with equal SADs walk the vectors to a corner of the grid under a lowest-index tie rule.
     - serious
     - The centre wins unless another candidate leads by more than THRESHOLD, remaining ties go to the nearest candidate.
     - bench ``registers`` (empty case)
   * - DR-6
     - A reset of one domain clears one FIFO pointer, and the other side sees phantom entries.
     - serious
     - Either reset clears both FIFO sides through synchronizers, input is dropped while the core is in reset, the core waits for the next slice marker, SENSOR_RESET records it.
     - bench ``sensor_reset`` and ``core_reset``
   * - DR-7
     - A short slice leaves the sequencer waiting for rows that never come, or mixes bins.
     - serious
     - A truncated slice finishes its started blocks, fetches nothing more and ends with a command that carries the tile count; every band carries its own bin; bins 10 to 15 are ignored.
     - bench ``truncate``, ``sensor_reset``, ``overrun`` and ``whole_slice``
   * - DR-8
     - With both clocks at zero in the SDC, hold repair leaves no room for the SoC's divider delay on core-to-control paths.
     - serious
     - A skew window of -0.3 to +0.6 ns in every mode, hold repaired against both ends, stated in the interface document.
     - sign-off timing with the window in the SDC
   * - DR-9
     - Control reset or an AXI write during a slice splits the slice's settings.
     - minor
     - The core copies the settings at slice start, and control registers change only on control clock edges.
     - bench ``control`` and ``whole_slice``
   * - DR-10
     - A block hit by an overrun is still accumulated and seeds the block below.
     - minor
     - Such blocks are written back unchanged and pass on their centre.
     - bench ``overrun``
   * - DR-11
     - The blend weight is shifted by half a block.
     - minor
     - The weight runs from the left block's centre to the own block's centre, anchored on the own vector.
     - model tests, bench ``truncate`` (neighbours case)
   * - DR-12
     - The latency stages do not add up to one number.
     - minor
     - Measuring points defined, frame tied to block start, exactly 21 cycles.
     - every bench run that reads LATENCY
   * - DR-13
     - One pixel per cycle over a whole run is impossible at any legal line period.
     - minor
     - The block interval is read inside bands, and whole-run figures are printed beside it.
     - bench ``workload``
   * - DR-14
     - A DMA stream that falls behind cannot catch up on a fixed frame.
     - minor
     - Catch-up slots on both tile ports, DMA service stated in the interface document.
     - bench ``stalls``
   * - DR-15
     - The overlay script stops on a kit value that is already tighter.
     - minor
     - Tighter kit values stay, the script fails only where it would loosen one.
     - overlay test on a loosened kit copy
   * - DR-16
     - SRAM input hold is about 1 ns at the slow corner, so about 1,400 delay cells are needed.
     - minor
     - Budgeted in the channels, bit masks tied high.
     - placed and routed hold at the slow corner
   * - DR-17
     - A clock gate's output slew passes 150 ps at typical with eight flops.
     - minor
     - Each gate drives a buffer or at most five flops.
     - clock-pin slew script
   * - DR-18
     - Six core chains of 1,200 flops are nearly full at 64 engines.
     - minor
     - The chain cap follows the synthesized flop count.
     - scan insertion report
   * - DR-19
     - The workload run cannot show DR-1, DR-2 or DR-14.
     - minor
     - The model prints the residency margin of each run's stimulus, and every run checks OVERRUN.
     - every bench run

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - Clamping the difference of the left and own vectors (-20 and +20) keeps the right half of the block 25 columns away from its match.
     - serious
     - The blend is anchored on the own vector, so columns 8 to 15 use it exactly.
     - model tests, bench ``truncate`` (neighbours case)
   * - DR-21
     - After a truncated slice or a core reset, the DMA's held fetch beat shifts every later tile by one beat.
     - serious
     - Start and end commands need no data beat, the first fetch beat of a slice is marked, and beats before the mark are dropped.
     - bench ``truncate`` and ``core_reset``
   * - DR-22
     - A bin that starts from an empty accumulator locks onto a sheared first slice.
     - serious
     - A per-bin INIT bit stores the next slice at the start vector with acc' = w16.
     - bench ``init``, ``truncate`` and ``whole_slice``
   * - DR-23
     - A control reset alone clears registers that core flops read asynchronously, and a sensor reset alone moves the FIFO write pointer through several Gray codes at once.
     - serious
     - Resets are synchronous in assertion and release, the core copies settings per slice, and the FIFO's core side is cleared before the write pointer moves.
     - bench ``sensor_reset``, ``core_reset`` and ``control``
   * - DR-24
     - A block that starts off the four-cycle frame collides with the previous block's tile accesses.
     - serious
     - The frame runs freely and blocks start only on frame boundaries.
     - tile buffer assertions in every bench run, bench ``stalls``
