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

The first closing run left 13 of them after its ECO (worst ``u_ring.g_macro[0]`` ``A_DIN[29]`` 0.717 ns against 0.595 ns).
Each of those nets ran from one buffer to the same pin of up to three stacked ring macros, 500 um apart (``A_DIN[29]``: one ``sg13g2_buf_4`` at (347, 722) um driving macros 0, 1 and 2 at x = 20 um), since the ring writes one word to whichever macro it selects.
Design repair in the ECO, on the extraction, did not split them.
Fix (2c002c9): placement gives every SRAM input that logic drives a buffer of its own in the pin row, which drives that pin alone, as the outputs already had their first cell there.
The long nets then end on standard-cell inputs, with the 0.9 ns limit, which the repairs treat like any other net:

.. code-block:: text

   PINROW 480 capture flops and 64 buffers placed beside SRAM outputs, 680 buffers beside SRAM inputs
   TIMING route limit_violations 37
   round 1: TIMING eco limit_violations 10
   round 2: TIMING eco limit_violations 0

After detailed routing 37 limits were exceeded, none at an SRAM pin: the worst were the nets that now feed the pin-row buffers (``write_data[35]`` to four buffers, 1.19 ns against 0.9 ns).
The ECO's two rounds repaired all of them.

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

The router's source names the cause of the trunks without guides above Metal3: the global router applies the clock layer range (``set_routing_layers -clock``) only to clock nets none of whose loads is a register clock pin (``isNonLeafClock``), and a clock gate's clock pin counts as one.
Every trunk that also drove flops or a gate was therefore globally routed as a leaf, on Metal2 to Metal5.
On the first closing run's global routes, 55 trunks had Metal2 or Metal3 guides more than 8 um from any of their pins, 52 of them with a register clock pin; those nets carried 268 of the 271 wires below Metal4 that were longer than 20 um.

Fix (2c002c9): after the tree is built, each clock gate on a trunk gets a buffer of its own beside it, and the registers of a trunk move behind one buffer at their middle (``isolate_register_clocks``, before the balancing and again after the fanout split).

.. code-block:: text

   CLOCK 54 clock gates and 69 register groups taken off trunks
   CLOCK 0 clock gates and 0 register groups taken off trunks
   TRUNK 861 nets on rule mca_clock_trunk
   TIMING cts slow setup_wns 0.236 setup_tns 0.000 hold_wns 0.202 hold_tns 0.000

On the new tree's global routes 8 of 861 trunks have guides below Metal4 far from their pins (3 of them the port nets).
Detailed routing of the second closing run left wires below Metal4 away from the pins on 205 of 861 trunks (355 segments, against 953 on 217 trunks before); the remaining long ones are six nets that drive an SRAM clock pin besides buffers, which the router also counts as a register clock pin, and the rest are access stubs of 5 to 20 um.

Two experiments on the same tree, from the second closing run's placement in a scratch build, route stage only (not in the flow):

* The cut of the lower guides to 2.4 um around the pins (the second attempt above) now routes without ``DRT-0218``: 122 of 861 trunks with wires below Metal4 away from their pins, 190 segments; slow setup +0.009 ns and fast hold -0.137 ns at the routing stage, 26 limits exceeded.
* The same cut, with each SRAM clock pin on a trunk also given a buffer beside it (63 gates and macro pins taken off trunks): 122 of 858 trunks, 150 segments, all of them access stubs of 5 to about 20 um; slow setup -0.066 ns and fast hold -0.128 ns at the routing stage, 21 limits exceeded, since the SRAMs' clocks arrive one buffer later.

Neither was in the flow of the second closing run, and both cost setup at the routing stage there (slow corner +0.101 ns in the closing run, +0.009 ns with the cut, -0.066 ns with the cut and the SRAM clock buffers, before any ECO).

The SRAM clock pins came back in a form that adds no stage (c57e3d3).
The six nets are repeater chains that ``repair_clock_nets`` strung along long clock wires, each tapping a macro on its way, for example ``net26054``, driven by ``wire26064``, with the clock pins of ring macros 4 and 5 and the next ``sg13g2_buf_16``.
``separate_macro_clocks`` moves the repeaters of such a net to a copy of its driver on the driver's input net, so that the macros keep their stage and their net becomes a last stage; the guide cut is back in the routing stage and in the ECO, which routes every net again from its guides.
On the same placement the macros' mean clock arrival moved from 2.280 to 2.267 ns and the setup slack at the tree from +0.236 to +0.241 ns:

.. code-block:: text

   CLOCK 6 drivers copied and 0 macro clock pins buffered to take macros off trunks
   TRUNK 863 nets on rule mca_clock_trunk
   TRUNK 9658 guides below Metal4 on 855 trunks cut to 2.4 um around the pins

What is left is in the detailed router's costs, read in its source (``FlexGridGraph::getCosts``, ``GuideProcessor``).
A guide widens to whole gcells of 7.2 um, and a pin's gcell always keeps guides on every layer down to the pin, since the router adds them where they are missing.
A wire outside the guides costs only twice its length (``GUIDECOST`` 1, not a command option), and each via about eight track pitches.
Joining a pin to a trunk wire a few micrometres away therefore costs less on Metal3, in the pin's gcell or just outside it, than through two more vias and the same length on Metal4 and Metal5.
At the routing stage of the third closing run, 160 such wires remained on 126 of 863 trunks (``scripts/trunk_stubs.py`` on ``7_route.odb``): 127 of them start within 2 um of a pin, 34 are under 5 um long, 42 are 5 to 7.2 um, 65 are 7.2 to 15 um and 19 are longer.

A fourth attempt tested the gcell size (scratch build, the third closing run's global routes, detailed route only): the router's gcell grid set to 2.4 um, with the trunks' lower guides cut to 1 um around the pins.
Trunks with such wires fell from 126 to 98 of 863, but the wires rose from 160 to 197, 109 of them under 5 um and 143 more than 2 um from any pin, jogs between Metal4 pieces, and one routing violation was left; it is not in the flow.
After these four attempts (register clock pins off the trunks; guide cut; SRAM clock pins off the trunks; gcell size) what remained was the router's own trade-off between a guide and a via, which no option of the router changes.

The fifth attempt takes that choice away from the router (5c0e331, ``flow/trunks.tcl``, a stage after the ECO).
Each trunk that still has such a wire is routed again with every other net held, and Metal1 to Metal3 obstructed except in a window around each of its pins, so the router must go up to Metal4 inside the window.
The held nets are made special for the run, with their wires, and the router's minimum-area patches, as special wires; the router then reads them as fixed shapes and routes only the trunks.
Building it met these tool behaviours, each read in the router's source or seen in its lines:

* The router destroys the wire of every net with a wire when it writes back, special or not (``io::Writer::updateDb``), so a held net's own wire is detached during the run and attached again after it.
* It reads the guides of every net and stops on those of a net that it does not route (``DRT-0218``), so the held nets' guides are cleared; no later stage routes.
* With its own pin access it stops on writing back the access points of held pins on the rerouted trunks' cells (``DRT-0300``); ``-no_pin_access`` uses the database's access points, from the last routing.
* A second ``detailed_route`` in the same session, after nets changed between special and not, stops with ``DRT-0053``; each pass is a session of its own.
* The wire path iterator hides the minimum-area patches (``dbWirePathItr`` skips ``RECT``), about 96,000 of them; they are read from a DEF of the database, where a trunk's patches follow ``TAPER``.

Windows of 3.5 um around every pin of all 125 trunks at once left 25 trunks with 34 such wires, each within a window: a Metal3 wire between two pins of one trunk whose windows merged, or through the window of another trunk's pin.
So the windows are 1.6 um, under which two pins' windows merge only less than 3.2 um apart and a wire between them stays within the 5 um allowance, and each access pass routes only trunks whose windows, widened by 2 um, meet no other's; the rest wait for the next round.
Against held neighbours some new pin stacks could not keep their spacing (19 violations after the first access pass); each repair pass routes the nets in the last pass's violations again with no obstruction, and repeats until none is left.
On the third closing run's ECO database, rounds of 93, 23, 8 and 2 trunks took the count to 0 in 14 minutes:

.. code-block:: text

   round 1: TRUNK before the access pass: 125 trunks with 148 wires below Metal4 more than 5 um from a pin, 0 unrouted
   round 1: TRUNK access pass: 93 of 125 trunks routed again
   round 1: TRUNK 494 pin windows of 1.6 um, 5874 obstructions on Metal1, Metal2, Metal3
   round 1: TRUNK access pass: 33 trunks with 37 wires below Metal4 more than 5 um from a pin, 0 unrouted
   round 1: TRUNK access pass: 19 violations
   round 1 repair 1: TRUNK repair pass: 19 violations, 14 nets routed again
   round 1 repair 1: TRUNK repair pass: 4 violations, 0 of the nets unrouted
   round 1 repair 2: TRUNK repair pass: 4 violations, 5 nets routed again
   round 1 repair 2: TRUNK repair pass: 0 violations, 0 of the nets unrouted
   round 2: TRUNK access pass: 23 of 33 trunks routed again
   round 2: TRUNK access pass: 10 trunks with 12 wires below Metal4 more than 5 um from a pin, 0 unrouted
   round 2 repair 1: TRUNK repair pass: 0 violations, 0 of the nets unrouted
   round 3: TRUNK access pass: 8 of 10 trunks routed again
   round 3: TRUNK access pass: 2 trunks with 2 wires below Metal4 more than 5 um from a pin, 0 unrouted
   round 4: TRUNK access pass: 2 of 2 trunks routed again
   round 4: TRUNK access pass: 0 trunks with 0 wires below Metal4 more than 5 um from a pin, 0 unrouted
   round 4 repair 1: TRUNK repair pass: 0 violations, 0 of the nets unrouted

The repair passes found no antenna violation (``check_antennas``, 0 nets).
The trunk check then passes on the final database (section Trunk access run).

First closing run
-----------------

The first closing run started from a fresh clone (build folder new under ``/var/cache``) with ``make signoff`` on 8 back-end threads.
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

Second closing run
------------------

The second closing run started from a fresh clone of 2c002c9 (build folder new under ``/var/cache``) with one uninterrupted ``make signoff`` on 8 back-end threads, which took 167 min 47 s from the grade overlay to the views check.
It carried the pin-row buffers at the SRAM inputs, the register clock pins taken off the trunks, and the min libraries of the views.

.. code-block:: text

   PINROW 480 capture flops and 64 buffers placed beside SRAM outputs, 680 buffers beside SRAM inputs
   CLOCK 54 clock gates and 69 register groups taken off trunks
   TIMING cts slow setup_wns 0.236 setup_tns 0.000 hold_wns 0.202 hold_tns 0.000
   TIMING cts fast setup_wns 2.905 setup_tns 0.000 hold_wns 0.100 hold_tns 0.000
   TIMING grt slow setup_wns -0.331 setup_tns -0.587 hold_wns 0.252 hold_tns 0.000
   TIMING route slow setup_wns 0.101 setup_tns 0.000 hold_wns 0.249 hold_tns 0.000
   TIMING route fast setup_wns 2.995 setup_tns 0.000 hold_wns -0.114 hold_tns -0.235
   TIMING route limit_violations 37
   round 1: ECO 183 nets changed
   round 1: TIMING eco slow setup_wns 0.057 setup_tns 0.000 hold_wns 0.256 hold_tns 0.000
   round 1: TIMING eco fast setup_wns 2.989 setup_tns 0.000 hold_wns 0.048 hold_tns 0.000
   round 1: TIMING eco limit_violations 10
   round 2: ECO 55 nets changed
   round 2: TIMING eco slow setup_wns 0.103 setup_tns 0.000 hold_wns 0.236 hold_tns 0.000
   round 2: TIMING eco fast setup_wns 2.994 setup_tns 0.000 hold_wns 0.051 hold_tns 0.000
   round 2: TIMING eco limit_violations 0
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row mca:electrical: remove the row
   PASS  slack        39 of 39 items passed
   FAIL  clocks       20 of 22 items passed
           fail slew/func/typ_1p20V_25C: 190.73 ps (at most 150), u_ring.g_macro[3].u_ram.read_q$_DFF_PN0_/CLK; 1 of 7349 pins over
   FAIL  record       16 of 18 items passed
   SIGNOFF FAIL mca (not signed off): 27 passed; failed: clocks, electrical, record
   PASS  clock_slew
   FAIL  trunks (exit 1, build/own/trunks.log)
   PASS  utilization
   PASS  power_sources
   PASS  scan_shift
   PASS  fourstate
   check_views: PASS

Electrical passed: no slew, capacitance or fanout limit is exceeded at any corner or mode, and what failed was the pending row that no longer applied.
Sign-off read setup +0.103 ns at the slow corner and hold +0.051 ns at the fast corner, the ECO's own figures.
Record failed on the figures that the changes moved: power 71.39 mW against 69.33 mW recorded, and 15,288 excepted endpoints against 15,286.

A new miss appeared in clocks: the clock pin of ``u_ring.g_macro[3].u_ram.read_q`` reached 190.73 ps at the typical corner, against 150 ps.
A ``sg13g2_buf_8`` that ``repair_clock_nets`` inserted (``max_length26081``) drives that one register over 378 um; in the first closing run the register sat near its tree and the worst clock pin read 79 ps.
The flow times only the slow and fast corners, and no limit there caught it (0.257 ns at the slow corner against the clock nets' 0.45 ns).
Fix (5afab6b): the ECO gives every register clock pin over 150 ps at the slow corner, where transitions are longest, a buffer of its own beside it, gives the new trunk the trunk rule, and counts such pins as unrepaired; the loop may now take three rounds.
On the database above it finds exactly that one pin.

``make signoff`` at 5afab6b then ran again in the same build: the stages up to routing were kept by their content hashes, and the ECO (whose script had changed), the finish, the sign-off, the project's checks and the views ran again.

.. code-block:: text

   round 1: ECO 1 register clock pins over 0.150 ns at the slow corner
   round 1: ECO 184 nets changed
   round 1: TIMING eco slow setup_wns 0.033 setup_tns 0.000 hold_wns 0.254 hold_tns 0.000
   round 1: TIMING eco fast setup_wns 2.995 setup_tns 0.000 hold_wns 0.052 hold_tns 0.000
   round 1: TIMING eco limit_violations 3
   round 2: ECO 0 register clock pins over 0.150 ns at the slow corner
   round 2: TIMING eco slow setup_wns 0.122 setup_tns 0.000 hold_wns 0.245 hold_tns 0.000
   round 2: TIMING eco limit_violations 18
   round 3: ANTENNA eco round 0: 4 diodes, 0 nets rerouted
   round 3: TIMING eco slow setup_wns 0.085 setup_tns 0.000 hold_wns 0.250 hold_tns 0.000
   round 3: TIMING eco fast setup_wns 2.988 setup_tns 0.000 hold_wns 0.049 hold_tns 0.000
   round 3: TIMING eco limit_violations 0
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       22 of 22 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mca: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off reads the ECO's own figures: setup +0.085 ns at the slow corner (``tree_row[1]`` to ``group_sad_q[61]``), hold +0.049 ns at the fast corner.
The worst register clock pin is now 54 ps at the typical corner, and the worst slew 0.887 ns against 0.9 ns.
The loop did not improve monotonically: round 2's reroute and its 20 diodes raised the misses from 3 to 18 (the worst a net with two new diodes at 1.51 ns), and round 3 repaired them all with 4 diodes after its reroute.
Diodes added after the last repair remain the loop's weak point: a round that ends with misses is only caught by the next one, and three rounds are the most the flow allows.

Third closing run
-----------------

The third closing run started from a fresh clone of c57e3d3 (build folder new under ``/var/cache``) with one uninterrupted ``make signoff`` on 8 back-end threads, which took 4 h 24 min from the grade overlay to the views check.
It carried the macro clock pins taken off the trunks by a copy of the driver, the trunk guide cut at routing and in the ECO, and a loop of up to four ECO rounds; the stages up to placement are those of the second closing run, and gave the same figures.
A scratch build that ran the clock tree and the routing stage from the second closing run's placement ahead of it gave the same figures, line for line.

.. code-block:: text

   CLOCK 6 drivers copied and 0 macro clock pins buffered to take macros off trunks
   TIMING cts slow setup_wns 0.241 setup_tns 0.000 hold_wns 0.196 hold_tns 0.000
   TIMING grt slow setup_wns -0.164 setup_tns -0.254 hold_wns 0.263 hold_tns 0.000
   TIMING grt limit_violations 32
   TRUNK 9658 guides below Metal4 on 855 trunks cut to 2.4 um around the pins
   TIMING route slow setup_wns -0.276 setup_tns -0.893 hold_wns 0.228 hold_tns 0.000
   TIMING route fast setup_wns 2.964 setup_tns 0.000 hold_wns -0.122 hold_tns -0.264
   TIMING route limit_violations 57
   round 1: ECO 172 nets changed
   round 1: ANTENNA eco round 0: 55 diodes, 0 nets rerouted
   round 1: TIMING eco slow setup_wns 0.218 setup_tns 0.000 hold_wns 0.224 hold_tns 0.000
   round 1: TIMING eco fast setup_wns 2.969 setup_tns 0.000 hold_wns 0.047 hold_tns 0.000
   round 1: TIMING eco limit_violations 16
   round 2: ECO 73 nets changed
   round 2: ANTENNA eco round 0: 36 diodes, 0 nets rerouted
   round 2: TIMING eco slow setup_wns 0.130 setup_tns 0.000 hold_wns 0.242 hold_tns 0.000
   round 2: TIMING eco limit_violations 21
   round 3: ECO 16 nets changed
   round 3: TIMING eco slow setup_wns 0.001 setup_tns 0.000 hold_wns 0.218 hold_tns 0.000
   round 3: TIMING eco fast setup_wns 2.969 setup_tns 0.000 hold_wns 0.053 hold_tns 0.000
   round 3: TIMING eco limit_violations 1
   round 4: ECO 26 nets changed
   round 4: ANTENNA eco round 0: 14 diodes, 0 nets rerouted
   round 4: TIMING eco slow setup_wns 0.276 setup_tns 0.000 hold_wns 0.226 hold_tns 0.000
   round 4: TIMING eco fast setup_wns 2.958 setup_tns 0.000 hold_wns 0.053 hold_tns 0.000
   round 4: TIMING eco limit_violations 0
   ECO: not converged after 4 rounds
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       22 of 22 items passed
   FAIL  record       17 of 18 items passed
           fail excepted_endpoints: 15280, recorded as 15288 (within 0.02)
   SIGNOFF FAIL mca (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   PASS  clock_slew
   FAIL  trunks (exit 1, build/own/trunks.log)
   PASS  utilization
   PASS  power_sources
   PASS  scan_shift
   PASS  fourstate

The routing stage's setup miss (-0.276 ns, ``u_search.u_control.row_valid[2]`` through seven ``sg13g2_buf_1`` and a ``nand2_2`` at 0.95 ns into an engine's ``sad``) was a slew and load problem, which the first round's design repair took away (``No setup violations found`` before its timing repair).
The loop message means only that no round began with nothing to repair: the fourth round's result has no limit miss and met timing, and it went to the finish.
The loop is still not monotonic: each round routes every net again and adds diodes after its repair (55, 36, 18 and 14 in the first antenna pass of each round).
In the second round, fanout repair had split a net whose diodes counted as loads and gave the share 400 um away a ``sg13g2_buf_1`` (``fanout27719``, 990 um of Metal2 and Metal3, 1.54 ns), and another net carried 18 diodes (fanout 21); the third and fourth rounds repaired them.

Record failed only on the excepted endpoints, which moved with the tree (15,280 against 15,288).
``signoff run --record --only exceptions,power,slack`` on this database renewed ``runs/signoff.csv`` (3818a84), and ``signoff run --release`` on the same database then ended ``SIGNOFF PASS mca: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (``release_1_1.rst``).

Sign-off reads setup +0.276 ns at the slow corner (``u_search.u_control.row_select[44]`` to ``g_row[2].g_column[12].u_engine.sad[15]``) and hold +0.053 ns at the fast corner, the ECO's own figures.
The worst slew is 0.799 ns against 0.9 ns, the worst register clock pin 54 ps at the typical corner, power 71.48 mW, IR drop 0.67% on VDD and 0.10% on VSS, and 58,055 placed cells.
The flow's timer on sign-off's slow extraction, which reads the same worst slack, finds three endpoints within 0.3 ns of the period, in the two groups named under First closing run: ``sad[15]`` and ``sad[14]`` of ``g_row[2].g_column[12]`` from its select copy ``row_select[44]`` (+0.276 and +0.296 ns), and ``u_search.u_tree.group_sad_q[49]`` from ``tree_row[1]`` (+0.297 ns); neither group was changed.

The trunk check on the final database: 125 of 864 trunks keep 148 wires below Metal4 more than 5 um from a pin, against 196 of 862 and 343 wires on the second closing run's; every trunk has the rule and no pin is over its transition.
By ``scripts/trunk_stubs.py``, 121 of the 148 start within 2 um of a pin: 24 are under 5 um long, 43 are 5 to 7.2 um, 59 are 7.2 to 15 um and 22 are longer.

.. list-table::
   :header-rows: 1

   * - Class
     - Pass 3 (833db4d)
     - First closing run (aa24860)
     - Second closing run (2c002c9)
     - Second closing run, ECO at 5afab6b
     - Third closing run (c57e3d3)
   * - Setup WNS, slow corner
     - -0.050 ns, 2 endpoints
     - +0.258 ns
     - +0.103 ns
     - +0.085 ns
     - +0.276 ns
   * - Hold WNS, fast corner
     - +0.019 ns
     - +0.045 ns
     - +0.051 ns
     - +0.049 ns
     - +0.053 ns
   * - Slew misses (slow corner, func)
     - 26
     - 13 (ring SRAM inputs only)
     - 0
     - 0
     - 0
   * - Capacitance misses (slow corner)
     - 5
     - 0
     - 0
     - 0
     - 0
   * - Register clock pins over 150 ps (typical corner)
     - 0 (worst 147 ps)
     - 0 (worst 79 ps)
     - 1 (190.73 ps)
     - 0 (worst 54 ps)
     - 0 (worst 54 ps)
   * - Trunks without the rule
     - 30 of 665
     - 0 of 794
     - 0 of 861
     - 0 of 862
     - 0 of 864
   * - Trunks with wires below Metal4 more than 5 um from a pin
     - 192 of 665
     - 217 of 794 (953 segments)
     - 200 of 861 (354 segments)
     - 196 of 862 (343 segments)
     - 125 of 864 (148 segments)
   * - Data pins over 0.9 ns (trunk check)
     - 20
     - 0
     - 0
     - 0
     - 0
   * - Power, workload, typical corner
     - 65.3 mW
     - 69.3 mW
     - 71.4 mW
     - 71.4 mW
     - 71.5 mW
   * - IR drop VDD / VSS
     - 0.86% / 0.08%
     - 0.39% / 0.09%
     - 0.71% / 0.10%
     - 0.71% / 0.10%
     - 0.67% / 0.10%
   * - Timing models' early clock-to-output against the database
     - not checked
     - up to 0.565 ns late (one table)
     - within 3.7 ps (min libraries)
     - within 3.7 ps (min libraries)
     - within 3.7 ps (min libraries)

Not done or not run in this pass:

* The two setup groups within 0.3 ns named under First closing run were not changed; in the third closing run the worst path is an engine's ``sad`` again, at +0.276 ns.
* The trunk check is open (own check, ``signoff/pending``), after the four attempts under Clock trunks.
* The ECO loop still routes every net again in each round and adds diodes after its repair; it ended clean in the third closing run only at its fourth round, and a round that ends with misses is only caught by the next.
  Its message ``not converged`` means that no round began with nothing to repair, and the loop has no round left to confirm the last one.
* The kit's extra DRC rules and metal density, as before.
* ``ECO N nets changed`` counts only nets that still had wires after the repair, so the counts above can miss nets whose wires the incremental global route had already removed.

Trunk access run
----------------

The trunk access stage ran on the third closing run's own build (the fresh clone of c57e3d3 and its build folder): the clone moved to 5c0e331 and ran ``make signoff`` on 8 back-end threads.
The stages up to the ECO have the same inputs at both commits, so they were taken from the third closing run by their content hashes; the trunk stage and everything after it ran at 5c0e331.
This is not one uninterrupted ``make signoff`` from a fresh clone; that run is under Fourth closing run.

.. code-block:: text

   round 4: TRUNK access pass: 0 trunks with 0 wires below Metal4 more than 5 um from a pin, 0 unrouted
   STAGE finish cells 58055 cell_area_um2 1014783 macro_area_um2 1393352 utilization_pct 60.4
   TIMING finish slow setup_wns 0.272 setup_tns 0.000 hold_wns 0.236 hold_tns 0.000
   TIMING finish fast setup_wns 2.962 setup_tns 0.000 hold_wns 0.054 hold_tns 0.000
   TIMING finish limit_violations 0
   PASS  antenna      1 of 1 items passed, 402 s
   PASS  lvs          11 of 11 items passed, 1004 s
   PASS  routing      6 of 6 items passed, 1090 s
   PASS  drc          3 of 3 items passed, 1169 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mca: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  clock_slew
   PASS  trunks
   PASS  utilization
   PASS  power_sources
   PASS  scan_shift
   PASS  fourstate
   check_views: PASS

The trunk check (``build/own/trunks.log``):

.. code-block:: text

   clock nets 2318, trunks 864, last stage 1454
   trunk wires: 5239 segments on Metal4 and Metal5; allowed below: 13125 vias, 6225 patches, 2127 segments within 5 um of a pin; 0 segments elsewhere, on 0 trunks; 0 trunks unrouted
   doubled rule (Metal4 0.4/0.42 um, Metal5 0.4/0.42 um): 864 trunks with mca_clock_trunk, 0 routed with wide wires only, 0 with neither
   transitions at slow, modes func and shift, parasitics from slow_1p08V_125C.spef: 194106 pins, 0 data pins over 0.9 ns, 0 clock pins over 0.45 ns
   check_trunks: PASS

Sign-off reads setup +0.272 ns at the slow corner and hold +0.054 ns at the fast corner (+0.276 and +0.053 ns before the stage), worst slew 0.799 ns, the worst register clock pin 53.6 ps at the typical corner, power 71.48 mW and IR drop 0.67% on VDD and 0.10% on VSS; routing has 0 opens, 0 shorts and 0 violations, and DRC (main rules), LVS and antenna pass.
The rerouted trunks moved the clock arrivals by a few picoseconds: 4 ps of setup and 1 ps of hold.
Record passed against the figures renewed from the third closing run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third closing run (c57e3d3)
     - Trunk access run (5c0e331)
   * - Trunks with wires below Metal4 more than 5 um from a pin
     - 125 of 864 (148 wires)
     - 0 of 864
   * - Setup WNS, slow corner
     - +0.276 ns
     - +0.272 ns
   * - Hold WNS, fast corner
     - +0.053 ns
     - +0.054 ns
   * - Slew and capacitance misses
     - 0
     - 0
   * - Register clock pins, typical corner
     - worst 54 ps
     - worst 53.6 ps
   * - Power, workload, typical corner
     - 71.48 mW
     - 71.48 mW
   * - IR drop VDD / VSS
     - 0.67% / 0.10%
     - 0.67% / 0.10%
   * - Placed cells
     - 58,055
     - 58,055

Fourth closing run
------------------

A fresh clone of 6088fb0 (the flow of c57e3d3), with a new build folder under ``/var/cache``, ran ``make eco`` on 8 back-end threads (make pinned to 8 cores), from the grade overlay to the ECO, in 3 h 12 min; meanwhile the trunk access stage was written and tried on the third closing run's build.
The same clone, moved to 7075053, which adds the trunk access stage and changes no input of an earlier stage, then ran ``make signoff``: the stages up to the ECO were its own, kept by their content hashes, and the trunk stage, the finish, the GDS, the sign-off, the project's checks and the views ran at 7075053.
It is two commands on one clone rather than one uninterrupted ``make signoff``.

Every stage gave the third closing run's figures line for line, and the trunk stage the trunk access run's (section Trunk access run):

.. code-block:: text

   TIMING cts slow setup_wns 0.241 setup_tns 0.000 hold_wns 0.196 hold_tns 0.000
   TIMING route slow setup_wns -0.276 setup_tns -0.893 hold_wns 0.228 hold_tns 0.000
   TIMING route limit_violations 57
   round 4: TIMING eco slow setup_wns 0.276 setup_tns 0.000 hold_wns 0.226 hold_tns 0.000
   round 4: TIMING eco fast setup_wns 2.958 setup_tns 0.000 hold_wns 0.053 hold_tns 0.000
   round 4: TIMING eco limit_violations 0
   ECO: not converged after 4 rounds
   round 1: TRUNK before the access pass: 125 trunks with 148 wires below Metal4 more than 5 um from a pin, 0 unrouted
   round 4: TRUNK access pass: 0 trunks with 0 wires below Metal4 more than 5 um from a pin, 0 unrouted

The trunk stage took 12 min 25 s, and ``make signoff`` 48 min 18 s in all (exit 0):

.. code-block:: text

   STAGE finish cells 58055 cell_area_um2 1014783 macro_area_um2 1393352 utilization_pct 60.4
   TIMING finish slow setup_wns 0.272 setup_tns 0.000 hold_wns 0.236 hold_tns 0.000
   TIMING finish fast setup_wns 2.962 setup_tns 0.000 hold_wns 0.054 hold_tns 0.000
   TIMING finish limit_violations 0
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mca: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  clock_slew
   PASS  trunks
   PASS  utilization
   PASS  power_sources
   PASS  scan_shift
   PASS  fourstate
   check_views: PASS

Sign-off's figures equal the trunk access run's, all 100 of them but the RTL simulation's run time.
Its database, the final database and the final DEF are byte for byte those of the trunk access run (``md5sum`` of ``8_trunks.odb``, ``9_final.odb`` and ``9_final.def``), so release 1.2 (``release_1_2.rst``) judged this database too.
(The ECO's message is the old one: the clone ran ``make eco`` at 6088fb0.)

Not done or not run in this pass:

* The two setup groups within 0.3 ns of the period were not changed: ``sad[15]`` and ``sad[14]`` of ``g_row[2].g_column[12]`` from ``row_select[44]`` (+0.272 and +0.292 ns) and ``group_sad_q[49]`` from ``tree_row[1]`` (+0.294 ns), by the flow's timer on sign-off's slow extraction of the trunk access run.
  A fix at their cause is an RTL change (a register between the candidate select and the sum, or in the tree's row add), which moves the netlist against the frozen outline's utilization allowance and needs a full run.
* The fourth closing run is two commands on one fresh clone, not one uninterrupted ``make signoff``.
* The ECO loop still routes every net again in each round and adds diodes after its repair.
* The kit's extra DRC rules and metal density, as before.
