Runs
====

One row per run that decided something, newest last.
Setup and hold figures are at the slow corner in mode ``func`` with the grade derates, unless a column says otherwise.
A record of each run's cause and fix is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - trial synthesis per unit, V = 3, 4, 5
     - synthesis
     -
     -
     -
     -
     -
     - 345,657 (search, V = 3)
     - ``sizing.rst``
   * - ring timing model, row-only overrun rule
     - model
     -
     -
     -
     -
     -
     -
     - ``overrun_rule.rst``
   * - floorplan with gaps between ring macros
     - global route estimate
     -
     -
     -
     - 9,527
     -
     -
     - ``floorplan.rst``
   * - channels with soft blockages, V = 3
     - placement, global route estimate
     - +0.102
     - 0
     - not run
     - 11
     - not run
     - 865,583
     - ``floorplan.rst``
   * - first clock tree and route
     - detailed route
     - -0.220
     - -0.369
     - -0.073 (fast)
     - not read
     - not read
     - 1,068,328
     - ``first_route.rst``
   * - first full pass, make to GDS (flow at 14f6b8f)
     - sign-off
     - -0.004
     - -0.004
     - -0.012 (fast)
     - 0
     - 0 (main rules); 104 opens, 178 router markers
     - 999,243
     - ``full_pass.rst``
   * - ECO routes every net again (flow at 751b9d0)
     - sign-off
     - -0.152
     - -0.290
     - +0.018 (fast)
     - 0
     - 0 (main rules); 0 opens, 0 router markers
     - 999,431
     - ``full_pass.rst``
   * - ECO repair on the extraction, setup margin 0.25 ns
     - sign-off
     - -0.050
     - -0.082
     - +0.019 (fast)
     - 0
     - 0 (main rules); 0 opens, 0 router markers
     - 1,000,150
     - ``full_pass.rst``
   * - closing run: select copies, pin-row cells, antennas first, ECO one round of the loop (flow at aa24860)
     - sign-off
     - +0.258
     - 0
     - +0.045 (fast)
     - 0
     - 0 (main rules); 0 opens, 0 router markers; 13 SRAM input slews
     - 1,008,700
     - ``closure.rst``
   * - second closing run: pin-row buffers at SRAM inputs, register clock pins off the trunks, two ECO rounds (flow at 2c002c9, fresh clone, one ``make signoff``)
     - sign-off
     - +0.103
     - 0
     - +0.051 (fast)
     - 0
     - 0 (main rules); 0 opens, 0 router markers; one register clock pin at 190.73 ps (typical)
     - 1,014,603
     - ``closure.rst``
   * - trunk guides cut to 2.4 um around the pins, on the second closing run's tree (scratch build)
     - detailed route
     - +0.009
     - 0
     - -0.137 (fast)
     - 0
     - not read; 122 of 861 trunks off Metal4 and Metal5 away from pins
     - 1,012,909
     - ``closure.rst``
   * - the same with the SRAM clock pins on trunks buffered (scratch build)
     - detailed route
     - -0.066
     - -0.089
     - -0.128 (fast)
     - 0
     - not read; 122 of 858 trunks off Metal4 and Metal5 away from pins
     - 1,014,173
     - ``closure.rst``
   * - second closing run, ECO again with register clock pins buffered, three rounds (flow at 5afab6b from the ECO on, same build)
     - sign-off
     - +0.085
     - 0
     - +0.049 (fast)
     - 0
     - 0 (main rules); 0 opens, 0 router markers; SIGNOFF PASS
     - 1,014,837
     - ``closure.rst``
   * - release 1.0: ``signoff run --release`` on the second closing run's final database
     - release
     - +0.085
     - 0
     - +0.049 (fast)
     - 0
     - 0 (main rules); SIGNOFF PASS
     - 1,014,837
     - ``release_1_0.rst``
   * - macro clock pins off the trunks by a copy of the driver, trunk guide cut (flow at c57e3d3), clock tree and routing stage from the second closing run's placement (scratch build)
     - detailed route
     - -0.276
     - -0.893
     - -0.122 (fast)
     - 0
     - not read; 126 of 863 trunks off Metal4 and Metal5 away from pins (160 wires)
     - 1,012,406
     - ``closure.rst``
   * - the same routing stage's global routes, detailed route with 2.4 um gcells and the trunks' lower guides cut to 1 um (scratch build)
     - detailed route
     -
     -
     -
     - 0
     - 1 router marker; 98 of 863 trunks off Metal4 and Metal5 away from pins (197 wires)
     -
     - ``closure.rst``
   * - third closing run: the above, four ECO rounds (flow at c57e3d3, fresh clone, one ``make signoff``)
     - sign-off
     - +0.276
     - 0
     - +0.053 (fast)
     - 0
     - 0 (main rules); 0 opens, 0 router markers; record failed on excepted endpoints (15,280 against 15,288)
     - 1,014,783
     - ``closure.rst``
   * - release 1.1: ``signoff run --release`` on the third closing run's final database (``runs/signoff.csv`` renewed from it)
     - release
     - +0.276
     - 0
     - +0.053 (fast)
     - 0
     - 0 (main rules); SIGNOFF PASS
     - 1,014,783
     - ``release_1_1.rst``
   * - trunk access stage, windows of 3.5 um around the pins of all 125 trunks at once, on the third closing run's ECO database (scratch build)
     - trunk stage
     -
     -
     -
     -
     - 5 router violations left against held neighbours; 25 of 864 trunks off Metal4 and Metal5 away from pins (34 wires)
     -
     - ``closure.rst``
   * - trunk access run: the third closing run's build moved to 5c0e331 (trunk access stage in groups, 1.6 um windows, repair passes), ``make signoff`` from the stage on
     - sign-off
     - +0.272
     - 0
     - +0.054 (fast)
     - 0
     - 0 (main rules); 0 opens, 0 router violations; SIGNOFF PASS; 0 of 864 trunks off Metal4 and Metal5 away from pins
     - 1,014,783
     - ``closure.rst``
   * - release 1.2: ``signoff run --release`` on the trunk access run's final database (at 9562b64)
     - release
     - +0.272
     - 0
     - +0.054 (fast)
     - 0
     - 0 (main rules); SIGNOFF PASS
     - 1,014,783
     - ``release_1_2.rst``
   * - fourth closing run: fresh clone of 6088fb0 through the ECO (``make eco``), then the same clone at 7075053 (``make signoff``)
     - sign-off
     - +0.272
     - 0
     - +0.054 (fast)
     - 0
     - 0 (main rules); 0 opens, 0 router violations; SIGNOFF PASS; every own check passes; final database byte for byte the trunk access run's
     - 1,014,783
     - ``closure.rst``
   * - kit's extra DRC rules on the fourth closing run's GDS (``signoff run --only drc`` with ``decks.extra_rules = true``, in a copy of the configuration)
     - DRC
     -
     -
     -
     -
     - 0 (862 rules, main and extra), 1 h 59 min
     - 1,014,783
     - ``closure.rst``
   * - register copies (``engine_valid``, ``tree_select``), scratch build to the routing stage at 1334dad
     - detailed route
     - +0.126
     - 0
     - -0.025 (fast)
     -
     - 17 limits exceeded
     - 1,020,237
     - ``closure.rst``
   * - fifth closing run: fresh clone of 580f275, one ``make signoff`` (ECO routing every net again)
     - sign-off
     - +0.070
     - 0
     - +0.046 (fast)
     - 0
     - 0 (main rules); 4 shorts of trunks to VDD and VSS and 1 antenna violation from the trunk stage; SIGNOFF FAIL (routing, antenna, lvs, record); 2 trunks left with wires below Metal4 away from their pins (the trunk stage's own count)
     - 1,021,248
     - ``closure.rst``
   * - ECO routing only the changed nets, scratch build on the copies' routing database (first try: stopped by ``DRT-0300``; second: routed every net; third: clean after two repair passes)
     - ECO round
     - +0.136
     - 0
     - +0.055 (fast)
     -
     - 0 router violations after two repair passes; 5 antenna violations, repaired in a fourth try
     -
     - ``closure.rst``
   * - ECO run: the copies' scratch build, ``make eco`` at 85294a9 and ``make signoff`` at 537ca68 (ECO routing only changed nets, trunk stage fixes)
     - sign-off
     - +0.122
     - 0
     - +0.041 (fast)
     - 0
     - 0 (main rules); 0 shorts, 0 antenna violations; SIGNOFF FAIL on the record of moved figures only, SIGNOFF PASS in ``signoff run --record`` on the same database; trunk stage left 3 trunks off Metal4 and Metal5 away from pins
     - 1,020,863
     - ``closure.rst``
   * - trunk stage repair within the windows: scratch copies of the flow on the ECO run's ECO database, 4 threads, five tries (b50a38f to c483fd7)
     - trunk stage
     -
     -
     -
     -
     - 3 trunks left with the old repair; 4 with the first new one (round 4 dropped); 0 after six rounds in 64 min with c483fd7
     -
     - ``closure.rst``
   * - sixth closing run: fresh clone, ``make route`` at 64a1245, then ``make signoff`` at c483fd7 (ECO, trunk stage with the repair within the windows, finish, sign-off, own checks, views)
     - sign-off
     - +0.081
     - 0
     - +0.040 (fast)
     - 0
     - 0 (main rules); SIGNOFF PASS (30 checks); every own check passes, the trunk check with 0 of 872 trunks off Metal4 and Metal5 away from their pins
     - 1,020,950
     - ``closure.rst``
   * - release 1.3: ``signoff run --release`` on the sixth closing run's final database (at 5fcf8d7)
     - release
     - +0.081
     - 0
     - +0.040 (fast)
     - 0
     - 0 (main rules); SIGNOFF PASS
     - 1,020,950
     - ``release_1_3.rst``
   * - trunk stage before the ECO: scratch run on the ECO run's build, ``make signoff`` at 201778a (route, trunks, ECO, finish)
     - sign-off
     - +0.109
     - 0
     - +0.043 (fast)
     - 0
     - 0 (main rules); SIGNOFF PASS (30 checks); every own check passes; ECO's own setup +0.109 ns, 0 ps from sign-off's
     - 1,021,045
     - ``closure.rst``
   * - seventh closing run: fresh clone, one ``make signoff`` at 201778a from synthesis on
     - sign-off
     - +0.109
     - 0
     - +0.043 (fast)
     - 0
     - 0 (main rules); SIGNOFF PASS (30 checks); every own check passes, the trunk check with 0 of 872 trunks off Metal4 and Metal5 away from their pins
     - 1,021,045
     - ``closure.rst``
   * - release 1.4: ``signoff run --release`` on the seventh closing run's final database (at e5f43b9)
     - release
     - +0.109
     - 0
     - +0.043 (fast)
     - 0
     - 0 (main rules); SIGNOFF PASS
     - 1,021,045
     - ``release_1_4.rst``
   * - kit's density rules on the seventh closing run's GDS (``signoff run --only drc`` with ``decks.density = true``, in a copy of the configuration)
     - DRC
     -
     -
     -
     -
     - main rules clean; density fails on 13 rules (global density of Activ, Metal1 to Metal5, TopMetal1, TopMetal2; 81 windows of 800 um on Metal1 to Metal5), since the block has no fill
     -
     - ``closure.rst``
   * - useful skew at the engines' ``sad``, the tree's ``result`` and the feed's ``search_addr`` registers: scratch tree stage on the seventh closing run's placement, ``make route``
     - routing
     - +0.217
     - 0
     - -0.045 (fast)
     - 0
     - 66 limits exceeded at routing (17 without); two other groups inside 0.3 ns; not in the flow
     - 1,029,162 (after the tree stage)
     - ``closure.rst``
   * - kit's extra DRC rules on the seventh closing run's GDS (``signoff run --only drc`` with ``decks.extra_rules = true``, in a copy of the configuration)
     - DRC
     -
     -
     -
     -
     - 0 markers, 862 rules, 2 h 33 min
     -
     - ``closure.rst``
   * - eighth closing run, first attempt: fresh clone, ``make signoff`` at 105de44 (RTL mends) from synthesis on
     - detailed routing, stopped (DRT-0218 on a trunk's cut guides)
     - +0.010 (global route)
     - 0
     - +0.066 (fast, global route)
     - 0
     -
     - 1,025,753 (global route)
     - ``closure.rst``
   * - eighth closing run: same clone with the guide check (27a20c8)
     - trunk stage, stopped at the session's end
     - +0.253 (route)
     - 0
     - -0.039 (fast, route)
     - 0
     - 40 limits at routing; trunk stage round 1 with 33 trunks off Metal4, its third repair pass 101 violations after 303 released nets were routed again
     - 1,026,074 (route)
     - ``closure.rst``
   * - trunk repair tries on the eighth closing run's routing, scratch copies of the trunk stage: long nets held; guides from a global route of every net
     - trunk stage, round 1
     -
     -
     -
     -
     - long nets held: 5 violations of trunks against VSS and a macro stayed; global route of every net: 1,786 violations at the first iteration of the released nets' pass (5,545 before), round clean after the repair of a moving violation
     -
     - ``closure.rst``
   * - eighth closing run: same clone at 0bccf4d (global routes and repair of moving violations in the trunk stage), trunk stage to views
     - sign-off, own checks, views
     - +0.313
     - 0
     - +0.051 (fast)
     - 0
     - 0 (main rules); trunk stage 1 h 58 min, 0 trunks off Metal4; SIGNOFF FAIL on the record alone
     - 1,027,426
     - ``closure.rst``
   * - ninth closing run: fresh clone, ``make gds`` at 4f5cc93 (late windows removed, void bit), trunk stage finished from round 2 repair 9 with the window filter (15f9844), then ``make signoff SIGNOFF_FLAGS=--record``
     - sign-off, own checks, views
     - +0.326
     - 0
     - +0.041 (fast)
     - 0
     - 0 (main rules); trunk stage 1 h 58 min, 0 trunks off Metal4; SIGNOFF PASS
     - 1,030,037
     - ``closure.rst``
