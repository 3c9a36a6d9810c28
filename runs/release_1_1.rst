Release 1.1
===========

The release run judged the final database of the third closing run (Closure, section Third closing run).

Build
-----

* A fresh clone of c57e3d3, with a new build folder under ``/var/cache``, ran ``make signoff`` once, uninterrupted, on 8 back-end threads (``set_thread_count 8`` in ``flow/backend.tcl``, the make pinned to 8 cores): 4 h 24 min, the ECO in four rounds.
* Its sign-off failed only on record (15,280 excepted endpoints against 15,288 recorded); ``signoff run signoff/mca.toml --record --only exceptions,power,slack`` (its own output folder) renewed ``runs/signoff.csv`` from the same database, committed as 3818a84.
* The clone, updated to 3818a84, ran ``signoff run signoff/mca.toml --release`` on the same build, with its own output folder.
  The flow files of the final database are those of c57e3d3; 3818a84 changed only ``runs/signoff.csv``.

Verdicts
--------

``make signoff``:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 15280, recorded as 15288 (within 0.02)
   SIGNOFF FAIL mca (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   PASS  clock_slew
   FAIL  trunks (exit 1, build/own/trunks.log)
   PASS  utilization
   PASS  power_sources
   PASS  scan_shift
   PASS  fourstate
   check_views: PASS

``signoff run signoff/mca.toml --release`` on the same database, at 3818a84 (21 min 56 s):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mca: 30 passed; not applicable: frozen, rebuilt, levels, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked

The trunk check is the project's own and stays open on ``signoff/pending``: 125 of 864 clock trunks have wires below Metal4 more than 5 um from a pin (148 segments); every trunk has the trunk rule and no transition is over its limit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner, ``func``
     - +0.276 ns
   * - Hold WNS, fast corner
     - +0.053 ns
   * - Worst slew, slow corner
     - 0.799 ns (limit 0.9 ns)
   * - Worst register clock pin slew, typical corner
     - 54 ps (limit 150 ps)
   * - Power, workload, typical corner
     - 71.5 mW
   * - Static IR drop, VDD / VSS
     - 0.67% / 0.10%
   * - Placed cells, cell area
     - 58,055, 1,014,783 um2
   * - Coverage, lines / branches
     - 99.87% / 99.20%

Views
-----

``make views`` wrote these from the final database; ``scripts/check_views.py`` passed on them.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``mca.gds``
     - 92,386,316
   * - ``mca.lef``
     - 55,175
   * - ``mca_slow.lib``
     - 231,736
   * - ``mca_fast.lib``
     - 231,737
   * - ``mca_slow_min.lib``
     - 231,740
   * - ``mca_fast_min.lib``
     - 231,741
   * - ``mca.v``
     - 7,758,362
   * - ``mca.pg.v``
     - 9,500,644
   * - ``mca_slow.spef``
     - 69,650,041
   * - ``mca_fast.spef``
     - 69,650,041
   * - ``mca.sdc``
     - 145,212
   * - ``mca.pins.csv``
     - 16,082

The grade overlay is delivered as ``scripts/grade_overlay.py`` (command line in ``doc/integration.rst``, section Grade overlay).
The views are build products and are not committed.
