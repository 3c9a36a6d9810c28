Release 1.4
===========

The release run judged the final database of the seventh closing run (Closure, section Seventh closing run).

Build
-----

* A fresh clone of 201778a with a new build folder under ``/var/cache`` ran one ``make signoff`` on 4 back-end threads (the flow's own count), from synthesis through the trunk stage, the ECO, the finish, the GDS, the sign-off, the project's checks and the views, in 2 h 40 min.
* The clone, moved to e5f43b9 (the bench's new overrun slice and its case, no flow input), ran ``signoff run signoff/mca.toml --release`` on the same build, with its own output folder.

Verdicts
--------

``make signoff`` at 201778a:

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

``signoff run signoff/mca.toml --release`` on the same database, at e5f43b9 (15 min 5 s):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 252 s
   PASS  gatesim      24 of 24 items passed, 506 s
   PASS  mutants      2 of 2 items passed, 630 s
   PASS  drc          3 of 3 items passed, 898 s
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
     - +0.109 ns (the ECO's own figure +0.109 ns)
   * - Hold WNS, fast corner
     - +0.043 ns
   * - Worst slew, slow corner
     - 0.809 ns (limit 0.9 ns)
   * - Worst register clock pin slew, typical corner
     - 113.1 ps (limit 150 ps)
   * - Clock trunks with wires below Metal4 more than 5 um from a pin
     - 0 of 872 (``scripts/check_trunks.py``)
   * - Power, workload, typical corner
     - 71.9 mW
   * - Static IR drop, VDD / VSS
     - 0.60% / 0.07%
   * - Placed cells, cell area
     - 58,031, 1,021,045 um2
   * - Coverage, lines / branches
     - 99.87% / 99.37%
   * - Mutants caught, whole design / control logic
     - 27 of 30 / 19 of 20

Known weaknesses, as the release run lists them: four mutants survive (the ring macro wrapper's read register, a clock gate's scan-mode input, the sensor FIFO's read-pointer synchronizer and a search-feed slot flag), and the testbench notes give the input each would need and why no input within the specification gives it.
The groups of paths within 0.3 ns of the period are unchanged (Closure, section Register copies).

Views
-----

``make views`` wrote these from the final database; ``scripts/check_views.py`` passed on them.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``mca.gds``
     - 92,995,132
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
     - 7,783,219
   * - ``mca.pg.v``
     - 9,524,781
   * - ``mca_slow.spef``
     - 70,250,706
   * - ``mca_fast.spef``
     - 70,250,706
   * - ``mca.sdc``
     - 145,872
   * - ``mca.pins.csv``
     - 16,082

Each Liberty view was written in a session with only its own corner loaded, so the fast views carry the fast corner's delays.
The grade overlay is delivered as ``scripts/grade_overlay.py`` (command line in ``doc/integration.rst``, section Grade overlay).
The views are build products and are not committed.
