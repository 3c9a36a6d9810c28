Release 1.3
===========

The release run judged the final database of the sixth closing run (Closure, section Sixth closing run).

Build
-----

* A fresh clone of 64a1245 with a new build folder under ``/var/cache`` ran ``make route``, and the same clone at c483fd7 ran ``make signoff`` on 4 back-end threads (the flow's own count).
  The stages up to the routing have the same inputs at both commits and were taken as built by their content hashes; the ECO, the trunk stage, the finish, the GDS, the sign-off, the project's checks and the views ran at c483fd7.
* The clone, moved to 5fcf8d7 (documents, record and layout picture only), ran ``signoff run signoff/mca.toml --release`` on the same build, with its own output folder.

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

``signoff run signoff/mca.toml --release`` on the same database, at 5fcf8d7 (12 min 57 s):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 560 s
   PASS  drc          3 of 3 items passed, 776 s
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
     - +0.081 ns
   * - Hold WNS, fast corner
     - +0.040 ns
   * - Worst slew, slow corner
     - 0.816 ns (limit 0.9 ns)
   * - Worst register clock pin slew, typical corner
     - 113.1 ps (limit 150 ps)
   * - Clock trunks with wires below Metal4 more than 5 um from a pin
     - 0 of 872 (``scripts/check_trunks.py``)
   * - Power, workload, typical corner
     - 71.9 mW
   * - Static IR drop, VDD / VSS
     - 0.61% / 0.07%
   * - Placed cells, cell area
     - 58,019, 1,020,950 um2
   * - Coverage, lines / branches
     - 99.87% / 99.37%

Known weaknesses, as the release run lists them: the mutants check passes with 27 of 30 mutants caught in the whole design (2 others proved equivalent, 1 set aside) and 18 of 20 in the control logic (2 proved equivalent), and the five survivors (in the ring macro wrapper's read register, a clock gate's scan-mode input, the sensor FIFO's read-pointer synchronizer and two search-feed slot flags) have no test that kills them yet.

Views
-----

``make views`` wrote these from the final database; ``scripts/check_views.py`` passed on them.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``mca.gds``
     - 93,157,842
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
     - 7,782,513
   * - ``mca.pg.v``
     - 9,523,715
   * - ``mca_slow.spef``
     - 70,406,242
   * - ``mca_fast.spef``
     - 70,406,242
   * - ``mca.sdc``
     - 149,106
   * - ``mca.pins.csv``
     - 16,082

The grade overlay is delivered as ``scripts/grade_overlay.py`` (command line in ``doc/integration.rst``, section Grade overlay).
The views are build products and are not committed.
