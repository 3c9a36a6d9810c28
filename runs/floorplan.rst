Floorplan and channel congestion
================================

The first floorplans placed the ring macros of each column with gaps between them and the sensor pins spread over the west edge.
Global routing estimates on the placed database (``make congestion``, ten rip-up rounds) showed the channels' mouths as the cause:

* Logic placed in the gaps between macros had to route vertically over the macros, which leave no tracks below Metal5.
* The placer filled the middle of each channel with logic, and the channels' mouths then overflowed on Metal2 and Metal3.

Fixes, one run each, on one frozen RTL copy:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Total overflow
   * - macros with gaps, sensor pins spread
     - 9,527
   * - back-to-back pairs, all sensor pins opposite one channel
     - 3,731
   * - soft blockages over the middle of each channel
     - 67
   * - spare height moved above the tile macros for the DMA interface
     - 11 (current RTL)

The final estimate on the current RTL reads::

   Metal2          234621         95656           40.77%             0 /  0 /  0
   Metal3          427767        180890           42.29%             1 /  0 /  1
   Metal5          693234        100034           14.43%             1 /  0 / 10
   Total          1926405        478161           24.82%             2 /  0 / 11

The estimate uses only ten rip-up rounds, so the remaining 11 overflows are left to the router's own global route.
