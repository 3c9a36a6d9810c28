Release 1.2
===========

The release run judged the final database of the trunk access run (Closure, section Trunk access run).
The fourth closing run (Closure, section Fourth closing run) later built the same final database and DEF, byte for byte, from a fresh clone.

Build
-----

* The third closing run's build (a fresh clone of c57e3d3 with a new build folder under ``/var/cache``, one uninterrupted ``make signoff``) moved to 5c0e331, which adds the trunk access stage after the ECO, and ran ``make signoff`` on 8 back-end threads (``set_thread_count 8`` in ``flow/backend.tcl``, the make pinned to 7 cores).
  The stages up to the ECO have the same inputs at both commits and were taken from the third closing run by their content hashes; the trunk stage, the finish, the GDS, the sign-off, the project's checks and the views ran at 5c0e331.
* The clone, moved to 9562b64 (documents, record and the pending list only), ran ``signoff run signoff/mca.toml --release`` on the same build, with its own output folder.

Verdicts
--------

``make signoff``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mca: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  clock_slew
   PASS  trunks
   PASS  utilization
   PASS  power_sources
   PASS  scan_shift
   PASS  fourstate
   check_views: PASS

``signoff run signoff/mca.toml --release`` on the same database, at 9562b64 (22 min 20 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1060 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mca: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner, ``func``
     - +0.272 ns
   * - Hold WNS, fast corner
     - +0.054 ns
   * - Worst slew, slow corner
     - 0.799 ns (limit 0.9 ns)
   * - Worst register clock pin slew, typical corner
     - 53.6 ps (limit 150 ps)
   * - Clock trunks with wires below Metal4 more than 5 um from a pin
     - 0 of 864 (``scripts/check_trunks.py``)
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
     - 92,469,710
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
     - 69,666,159
   * - ``mca_fast.spef``
     - 69,666,159
   * - ``mca.sdc``
     - 147,192
   * - ``mca.pins.csv``
     - 16,082

The grade overlay is delivered as ``scripts/grade_overlay.py`` (command line in ``doc/integration.rst``, section Grade overlay).
The views are build products and are not committed.
