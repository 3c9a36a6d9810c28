Closure
=======

The first full pass (``full_pass.rst``, pass 3, flow at 833db4d) ended SIGNOFF OPEN on slack and electrical, and the trunk check failed.
This record takes each class to its cause and gives the fix, the attempts that failed, and the figures of the closing run.
Stage lines are the flow's own (its extraction, both corners with the grade derates); check lines are the sign-off command's.

Setup: the engines' chain select
--------------------------------

Pass 3 missed setup at the slow corner on two SAD endpoints:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.049964 ns (at least 0), u_search.u_control.row_select[0]$_DFF_PN0_/Q
        to u_search.u_array.g_row[0].g_column[13].u_engine.sad[15]$_DFF_PN0_/D; 2 of 15347 endpoints miss
   7  103.5805  0.2913  0.6124  3.5462 v u_search.u_control.row_select[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   1   42.4330  0.6695  0.5874  4.3928 ^ _65928_/Y (sg13g2_o21ai_1)
   2   10.1503  0.0761  0.3474  4.7402 ^ place21651/X (sg13g2_buf_2)
                                10.7033   data arrival time

One select register for each candidate row drove 128 multiplexer selects (16 engines of 8 bits) through a buffer tree, and the path spent 1.8 ns from its clock pin to the multiplexer output before 6 ns of subtraction, absolute value and 16-bit sum.
Sizing and swapping in the ECO had brought it to +0.179 ns, and routing every net again took that back.
The capture clock of the engines also arrives 0.44 ns before the launch clock of the control registers on this path, which the tree's balancing by mean arrival leaves.

Fix (RTL, specification section RTL freeze): every engine takes its select from a register of its own, 48 copies kept apart in synthesis, each driving 8 selects beside its engine.
Latency and function are unchanged; bench, coverage (99.87% of lines) and mutants pass.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells after synthesis
     - Cell area (um2)
     - Starting utilization on the frozen outline
     - Placement WNS (ns)
   * - pass 3
     - 41,775
     - 674,476
     - 51.89%
     - +0.102
   * - select copies
     - 41,971
     - 676,944
     - 51.95%
     - +0.176

ECO: incremental routing and the loop
-------------------------------------

Pass 3's ECO destroyed and routed again all 57,054 nets, and gave back 0.23 ns of the 0.25 ns that it had repaired.
We tried to route only the nets that the ECO changed, on the pass-3 routing database (``7_route.odb``) with its extraction, and judged each result with ``signoff run --only routing``.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Router's first iteration
     - Opens
     - Min_Area markers (Metal4 / Metal5)
   * - repair as in pass 3, registers kept from sizing so that no clock net changes, changed nets routed again
     - 1,084 violations (Metal4 and Metal5 spacing and shorts)
     - 104
     - 57 / 123
   * - probe: ``detailed_route`` on the routing database with no change at all
     - 240 violations, all Metal4 and Metal5 spacing
     - 104
     - 55 / 122
   * - probe: the same with the trunk rule taken off every net during the route and put back after it
     - 2 violations
     - 2
     - 3 / 1

The probe with no change shows the cause.
Read back from the database, the trunk-rule clock nets fail the router's own spacing check (108 markers on Metal4 and 132 on Metal5 before it has routed anything), the router rips them up in its repair iterations, and it leaves 104 of them open with Min_Area patches missing, while its own count ends at zero:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 240.
   Viol/Layer      Metal4 Metal5
   Metal Spacing      108    132
   ...
   [INFO DRT-0199]   Number of violations = 0.
   fail opens: 104 of 57248 signal nets open: clknet_6_30_0_core_clk_registers (wire28295/A on Metal1 at
        1153.520 1513.682 um does not reach clkload383/A), clknet_3_0_0_core_clk_early ...

The open nets are the same 104 in pass 1 and in both runs above, whatever the repair changed.
With the rule taken off, the router accepted the trunks but still left two nets open, and wires routed next to a trunk would then only keep the kit's spacing.
An incremental route is therefore not used.

The ECO is a loop instead (``flow/eco.tcl``, rounds in ``flow/backend.mk``).
Each round reads the extraction of the round before (the routing stage's for the first), and ends the loop at once when setup and hold are met at both corners and no slew, capacitance or fanout limit is exceeded.
Otherwise it repairs design limits (the case on ``scan_mode`` lifted), repairs setup by sizing and swapping with a 0.1 ns margin and hold with a 0.05 ns margin on the failing endpoints, prints how many nets changed, routes every net again from the global routes, repairs antennas and extracts.
A round takes about 35 minutes, so the loop stops after two.

Electrical: slew and capacitance
--------------------------------

Pass 3 left 26 slew and 5 capacitance misses at the slow corner, in three groups with one cause each:

* The tile SRAM's read data drove logic across the die straight from the macro pins (``B_DOUT[17]`` 90 fF against the macro's 64 fF).
  Placement now fixes the first cell of every SRAM output in the row beside its pin, ahead of global placement: the ring's capture flop where the output drives it alone, and a buffer where it drives logic.
* ``scan_mode`` to the clock gates' test enables (1.07 ns against 0.9 ns): the functional case analysis hides the net from repair, and its tree was built at the clock tree without margins.
  It is now built at placement with the case lifted and a fifth of each limit in hand, and every later design repair lifts the case too.
* Diodes added after the last design repair pushed nets over 0.9 ns (``ANTENNA_28/A``, on the ``scan_mode`` tree).
  The routing stage now repairs antennas on the global routes first and repairs design limits after them; the repairs that follow get a second, small antenna pass.

.. code-block:: text

   PINROW 480 capture flops and 64 buffers placed beside SRAM outputs
   ANTENNA grt 154 diodes before design repair
   TIMING grt_antennas limit_violations 202
   ANTENNA grt 11 diodes after design repair
   TIMING grt limit_violations 10
   ANTENNA route round 0: 53 diodes, 0 nets rerouted
   TIMING route limit_violations 23

Diodes now go in ahead of the design repair that sees them, and none of the routing stage's 23 misses is on a diode's net.
What is left is a different group: ring SRAM inputs (``A_DIN``, ``A_ADDR``, ``A_WEN``) over the macros' own 0.595 ns transition limit after detailed routing (worst ``u_ring.g_macro[6]`` ``A_WEN`` 0.78 ns), which the global routes read short.
The routing stage also ran into a tool fault: with a parasitic estimate from the global routes both before and after the antenna repair, ``repair_design`` stopped with ``EST-0104`` (inconsistent parasitics state), so the first estimate now comes after the diodes.

Clock trunks
------------

Pass 3 had 30 clock nets that drive both buffers and register clock pins, which the flow counted as last stages and left without the trunk rule.
A net that drives any further clock stage is now a trunk, whatever else it drives, and gets the rule at the clock tree (794 trunks).

The wires below Metal4 have two causes.
The global router gives a trunk guides on Metal1 to Metal3 over each whole pin gcell (7.2 um), and the detailed router joins nearby pins there instead of on Metal4; and it leaves some trunks with no guide above Metal3 at all (65 of 794 at the closing run's tree, short ones and a few long ones), which the detailed router then routes on Metal2 and Metal3 alone.
Cutting the lower guides to 2.4 um around the pins took the trunks with detours from 192 to 137 of 665 on the pass-3 database, but with the closing run's trunks the router stopped at once:

.. code-block:: text

   TRUNK 8334 guides below Metal4 on 728 trunks cut to 2.4 um around the pins
   [ERROR DRT-0218] Guide is not connected to design for net clknet_3_6_0_u_search.u_feed.g_chain\[0\].chain_clk_buffered

Cutting only where a guide above Metal3 lies over the pin, and giving the 65 trunks a Metal4 guide over their pins, gave the same error, so the guides are left as the global router writes them and this item stays open.
The 5 um allowance is derived in the specification (section Clock trunks).

The closing run
---------------

The closing run started from a fresh clone (build folder new under ``/var/cache``) with ``make signoff`` on 8 back-end threads.
It stopped three times, and each time went on from the stage that the fix changed, with the earlier stages' databases kept by their content hashes:

* The routing stage stopped in ``repair_design`` with ``EST-0104`` (inconsistent parasitics state) when parasitics were estimated from the global routes both before and after the antenna repair (fixed in b91a045).
* The cut trunk guides stopped the detailed router with ``DRT-0218`` (taken out in a0f7de5; the clock tree ran again, since the stage reads the changed script).
* The ECO's second round stopped in ``repair_design`` with ``RSZ-0074``, because the first round's diodes are missing from the global routes (fixed in aa24860 by estimating new nets from placement).
  The ECO then ran with ``ECO_ROUNDS=1`` on the command line, to land in time, so the second round after the fix has not run.

The first sign-off of the finished database timed ``scan_en`` into every scan enable (setup -2.025 ns), because ``make signoff`` passed the flow's ``MCA_SCAN_EN_FREE`` on to the sign-off command; e81505a runs the sign-off and the checks without it, and the figures below are from that run.

.. code-block:: text

   TIMING route slow setup_wns 0.203 setup_tns 0.000 hold_wns 0.217 hold_tns 0.000
   TIMING route fast setup_wns 3.065 setup_tns 0.000 hold_wns -0.038 hold_tns -0.109
   TIMING route limit_violations 23
   round 1: ECO 163 nets changed
   round 1: ECO 56973 nets rerouted
   round 1: ANTENNA eco round 0: 30 diodes, 0 nets rerouted
   round 1: TIMING eco slow setup_wns 0.258 setup_tns 0.000 hold_wns 0.220 hold_tns 0.000
   round 1: TIMING eco fast setup_wns 3.074 setup_tns 0.000 hold_wns 0.045 hold_tns 0.000
   round 1: TIMING eco limit_violations 17
   PASS  slack (every corner and mode; setup +0.258 ns, hold +0.045 ns at the fast corner)
   OPEN  electrical   fail slew/func/slow_1p08V_125C: 13 pins over; worst u_ring.g_macro[0].u_ram.u_macro/A_DIN[29] 0.7166 ns (at most 0.5952)

Sign-off reads the ECO's own figures exactly (+0.258 ns setup at the slow corner, +0.045 ns hold at the fast corner), inside the 30 ps target at both corners.

The 50 worst setup endpoints at the ECO's input (``7_route.odb`` with its extraction) fall in four groups, all positive:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack (ns)
     - Within 0.3 ns
   * - ``u_search.u_control.tree_row`` to the minimum tree's ``group_sad_q``
     - +0.203
     - yes
   * - ``u_search.u_feed.slot_request_q`` to ``search_addr`` (ring read address of the search feed)
     - +0.275
     - yes
   * - ``u_search.u_control.row_first`` to the engines' ``sad``
     - +0.301
     - no
   * - ``u_search.u_array.delay_q`` to the engines' ``sad``
     - +0.323
     - no

The first two groups are named here and not yet changed: both meet timing at sign-off, and no further RTL change was made in this pass.

.. list-table::
   :header-rows: 1

   * - Class
     - Pass 3 (833db4d)
     - Closing run
   * - Setup WNS, slow corner
     - -0.050 ns, 2 endpoints
     - +0.258 ns
   * - Hold WNS, fast corner
     - +0.019 ns
     - +0.045 ns
   * - Slew misses (slow corner, func)
     - 26
     - 13 (ring SRAM inputs only)
   * - Capacitance misses (slow corner)
     - 5
     - 0
   * - Trunks without the rule
     - 30 of 665
     - 0 of 794
   * - Trunks with wires below Metal4 more than 5 um from a pin
     - 192 of 665
     - 217 of 794
   * - Data pins over 0.9 ns (trunk check)
     - 20
     - 0
   * - Power, workload, typical corner
     - 65.3 mW
     - 69.3 mW
   * - IR drop VDD / VSS
     - 0.86% / 0.08%
     - 0.39% / 0.09%

Not done or not run in this pass:

* The ECO's second round after the RSZ-0074 fix, and a loop that converges on the 13 SRAM input slews, which design repair on the extraction did not clear.
* A release run (``--release``): electrical is still open.
* The kit's extra DRC rules and metal density, as before.
* ``ECO N nets changed`` counts only nets that still had wires after the repair, so the 163 of the closing run can miss nets whose wires the incremental global route had already removed.
