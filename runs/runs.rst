Runs
====

One row for each run that decided something. Slack is at SS with 5% OCV and
27 ps of setup uncertainty, in the ``func`` mode. Placement runs use ideal
clocks, so their hold column is empty. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place_01
     - 554f950
     - detailed placement
     - -233.2
     - -9,951
     -
     -
     -
     - 5,028
     - place_01_first.rst
   * - place_02
     - 6ec52bb
     - detailed placement
     - +7.3
     - 0
     -
     -
     -
     - 5,037
     - place_02_level_store.rst
   * - cts_01
     - 6ec52bb
     - clock tree
     - -144.2
     - -2,313
     - +7.7 / -1.3
     -
     -
     - 5,671
     - cts_01.rst
   * - grt_01
     - 3fb7d5b
     - global route
     - -115.3
     - -869
     - +13.5 / +9.4
     - 0
     -
     - 5,775
     - backend_first_pass.rst
   * - cts_02 (r3)
     - e2e875f
     - global route
     - -45.5
     - -194
     - +10.6 / +4.8
     - 0
     -
     -
     - cts_02.rst
   * - full_01
     - d81bd79
     - sign-off (routed, ECO failed)
     - -36.1
     - -476
     - -22.4 / -12.4
     - 0
     - 0 router, 288 deck
     - 5,775
     - full_01.rst
   * - full_02
     - e2e875f
     - routed (ECO and sign-off stopped)
     - -29.1 (flow extraction)
     - -227
     - -41.9 / -22.6
     - 0
     - 0 router
     - 5,598
     - full_02.rst
   * - full_03
     - 1ff56a5
     - sign-off (routed, ECO, hand-off views)
     - -76.3
     - -734
     - -8.8 / -8.3
     - 0
     - 0 router, 0 deck
     - 5,615
     - full_03.rst
   * - full_04
     - 8f7679f
     - routed (stopped at the ECO; ECO trials, partial sign-off)
     - -0.9 (global route)
     - -1
     - +19.3 / +10.5 (global route)
     - 0
     - 0 router
     - 5,604 (global route)
     - full_04.rst, cts_03.rst
   * - full_05
     - e3789c8
     - sign-off (routed, ECO, hand-off views)
     - +0.5
     - 0
     - +14.6 / +4.0
     - 0
     - 0 router, 0 deck
     - 5,613
     - full_05.rst, cts_03.rst
   * - full_06
     - 43ef649
     - ECO (stopped at the hand-off)
     - -19.0 (flow extraction)
     - -37
     - +7.9 / +4.0
     - 0
     - 0 router
     - 5,641
     - full_06.rst
   * - ir_01
     - 5b86819
     - static IR solves on full_05's final database
     - -
     - -
     - -
     - -
     - -
     - -
     - ir_01.rst
   * - full_07
     - 708554e
     - sign-off, SIGNOFF PASS (routed, ECO, hand-off views)
     - +0.5
     - 0
     - +14.6 / +4.0
     - 0
     - 0 router, 0 deck
     - 5,613
     - full_07.rst
   * - cts_04 t2
     - release 1.0's tree; clocks read before the route, as in 8bf9ae8
     - global route
     - +0.1
     - 0
     - +32.3 / +10.1
     - 0
     - -
     - 5,584
     - cts_04.rst
   * - cts_04 t7
     - the tree of f032151
     - clock tree
     - -30.0
     - -723
     - -55.2 / -47.9 (before repair)
     - -
     - -
     - 5,298
     - cts_04.rst
   * - cts_04 t8e
     - global route of 710a6a0 on a tree with the PHY fed from the east arm
     - global route
     - +1.2
     - 0
     - +15.7 / +10.2
     - 0
     - -
     - 5,605
     - cts_04.rst
   * - full_08
     - 9fd3731
     - global route (stopped in the detailed route)
     - -19.4
     - -414
     - +21.9 / +9.1
     - 0
     - -
     - 5,604
     - full_09.rst
   * - full_09
     - c639619
     - ECO and hand-off views (sign-off not finished)
     - -9.8 (flow extraction)
     - -38
     - +10.0 / +9.2
     - 0
     - 0 router
     - 5,622
     - full_09.rst
   * - eco_01 A
     - ECO of the working tree before fde5bde on the ninth run's routed database
     - ECO (17 nets left without guides)
     - +3.2
     - 0
     - -0.1 / +1.6
     - -
     - 0 router
     - 5,624
     - eco_01.rst
   * - eco_01 B
     - ECO of fde5bde on the ninth run's routed database
     - ECO
     - +3.4
     - 0
     - +0.3 / +1.7
     - -
     - 0 router
     - 5,624
     - eco_01.rst
   * - eco_01 C
     - ECO of c6ed2de on the ninth run's routed database
     - ECO
     - -15.9
     - -28
     - +16.9 / +11.9
     - -
     - 0 router
     - 5,625
     - eco_01.rst
   * - eco_01 D
     - second ECO round of fbeee48 on trial C's result
     - ECO, trial sign-off
     - +16.7
     - 0
     - +17.0 / +12.0
     - -
     - 0 router
     - 5,626
     - eco_01.rst
   * - full_10
     - c6ed2de
     - global route (stopped in the detailed route); the ninth run's figures
     - +0.5
     - 0
     - +13.9 / +10.0
     - 0
     - -
     - 5,607
     - eco_01.rst
   * - eco_02 E
     - trim stage with the detour reroute only (not committed in this form) on trial D's result
     - ECO trim (not kept: wire 518,201 to 518,208 um)
     - +16.7
     - 0
     - +17.0 / +12.0
     - -
     - 0 router
     - 5,626
     - eco_02.rst
   * - eco_02 F
     - trim stage of 385ad3e on trial D's result
     - ECO trim, trial sign-off
     - +16.8
     - 0
     - +17.8 / +11.2
     - -
     - 0 router
     - 5,533
     - eco_02.rst
   * - full_11
     - f90ddcb
     - ECO second round (stopped by RSZ-0074); layout-rules on the routed GDS: 10,668 M1 gaps
     - -15.6 (flow extraction, after the first round)
     - -26
     - +14.3 / +9.8
     - 0
     - 0 router
     - 5,622
     - full_11.rst
   * - full_12
     - a23225a
     - sign-off, SIGNOFF PASS; own check layout-rules failed (166 M1 gaps)
     - +19.1
     - 0
     - +17.2 / +6.1
     - 0
     - 0 router, 0 deck
     - 5,627
     - full_11.rst
   * - full_13
     - 45588e1
     - release 1.1: sign-off, SIGNOFF PASS, every own check passed (layout-rules: no gap at a short edge, no cut outside its metal)
     - +19.1
     - 0
     - +17.2 / +6.1
     - 0
     - 0 router, 0 deck
     - 5,627
     - full_13.rst
