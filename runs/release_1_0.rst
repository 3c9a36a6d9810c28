Release 1.0
===========

The release run judged the final database of the second closing run (Closure, section Second closing run).

Build
-----

* A fresh clone of 2c002c9, with a new build folder under ``/var/cache``, ran ``make signoff`` once, uninterrupted, on 8 back-end threads (``set_thread_count 8`` in ``flow/backend.tcl``, the make pinned to 8 cores): 167 min 47 s.
* The same clone, updated to 5afab6b (the ECO buffers register clock pins over 150 ps at the slow corner) and then to d013011 (recorded figures and pending list), ran ``make signoff`` again in the same build: the stages up to routing were kept by their content hashes, and the ECO, finish, GDS, sign-off, the project's checks and the views ran again, in 121 min 24 s.
* The flow files of the final database are those of 5afab6b; d013011 changed only ``runs/signoff.csv`` and ``signoff/pending``.

Verdicts
--------

``make signoff``:

.. code-block:: text

   SIGNOFF PASS mca: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  clock_slew
   FAIL  trunks (exit 1, build/own/trunks.log)
   PASS  utilization
   PASS  power_sources
   PASS  scan_shift
   PASS  fourstate
   check_views: PASS

``signoff run signoff/mca.toml --release`` on the same database, right after (19 min 43 s):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mca: 30 passed; not applicable: frozen, rebuilt, levels, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked

The trunk check is the project's own and stays open on ``signoff/pending``: 196 of 862 clock trunks have wires below Metal4 more than 5 um from a pin (343 segments); every trunk has the trunk rule and no transition is over its limit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner, ``func``
     - +0.085 ns
   * - Hold WNS, fast corner
     - +0.049 ns
   * - Worst slew, slow corner
     - 0.887 ns (limit 0.9 ns)
   * - Worst register clock pin slew, typical corner
     - 54 ps (limit 150 ps)
   * - Power, workload, typical corner
     - 71.4 mW
   * - Static IR drop, VDD / VSS
     - 0.71% / 0.10%
   * - Placed cells, cell area
     - 58,024, 1,014,837 um2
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
     - 92,276,896
   * - ``mca.lef``
     - 55,175
   * - ``mca_slow.lib``
     - 231,735
   * - ``mca_fast.lib``
     - 231,737
   * - ``mca_slow_min.lib``
     - 231,739
   * - ``mca_fast_min.lib``
     - 231,741
   * - ``mca.v``
     - 7,757,853
   * - ``mca.pg.v``
     - 9,499,205
   * - ``mca_slow.spef``
     - 69,631,759
   * - ``mca_fast.spef``
     - 69,631,759
   * - ``mca.sdc``
     - 146,202
   * - ``mca.pins.csv``
     - 16,082

The grade overlay is delivered as ``scripts/grade_overlay.py`` (command line in ``doc/integration.rst``, section Grade overlay).
The views are build products and are not committed.
