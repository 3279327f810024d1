Runs
====

One row for each run that reached a stage and decided something. Setup
figures are at the SS corner with 5% OCV and the constraints' uncertainty;
before the clock tree they use ideal clocks. Each run has a record beside
this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - e01
     - 2026-12-20
     - hte_engine
     - global placement
     - +16.5
     - 0
     - not run
     - 0.099 (placement)
     - not run
     - 51,734 synthesized, 58,897 placed with taps
     - 9,149
   * - e02
     - 2026-12-20
     - hte_engine
     - clock tree, global route
     - -17.9
     - -0.22
     - +3.8 (FF)
     - 0
     - not run
     - not counted
     - not counted
   * - e03
     - 2026-12-20
     - hte_engine
     - clock tree
     - -43.2
     - -6.59
     - +9.1 (FF)
     - not run
     - not run
     - not counted
     - not counted
   * - e04
     - 2026-12-20
     - hte_engine
     - final database, GDS, sign-off
     - +16.5 (sign-off), -1.8 (flow)
     - 0 (sign-off)
     - +6.4 (FF, sign-off)
     - 0
     - 0 (router), drc passed
     - 58,635 placed
     - 9,290
   * - e05
     - 2026-12-20
     - hte_engine
     - clock tree (one variant routed)
     - -14.8 to -20.9
     - -10.4 to -29.4
     - +2.3 to +10.0 (FF)
     - not run
     - not run
     - not counted
     - not counted
   * - e06
     - 2026-12-20
     - hte_engine
     - final database, GDS, sign-off
     - +14.4 (sign-off), -0.9 (flow)
     - 0 (sign-off)
     - +7.8 (FF, sign-off)
     - 0
     - 0 (router), drc passed
     - 59,720 placed with taps
     - 9,415
   * - e07
     - 2026-12-20
     - hte_engine
     - final database, GDS, sign-off
     - -5.8 (flow)
     - -0.05 (flow)
     - +4.6 (FF, flow)
     - 0
     - 0 (router)
     - 59,277 without taps
     - 9,404
   * - e08
     - 2026-12-21
     - hte_engine
     - final database, sign-off's timing checks; not landed
     - +1.7 (flow), +20.9 (sign-off)
     - 0
     - -2.4 (FF, flow), -2.0 (shift, FF, sign-off)
     - 0
     - 0 (router)
     - 60,322 without taps
     - 9,460
   * - e09
     - 2026-12-21
     - hte_engine
     - final database, GDS, sign-off (FAIL on record alone, before the record run)
     - -19.7 (flow), +6.5 (sign-off)
     - -0.49 (flow)
     - +6.6 (FF, flow), +6.7 (FF, sign-off)
     - 0
     - 0 (router), drc passed
     - 59,535 without fill and taps
     - 9,374
   * - t01
     - 2026-12-20
     - hte_top
     - global placement
     - -453.0
     - -311.2
     - not run
     - 0.099 (placement)
     - not run
     - 32,808 synthesized, 86,877 placed with taps
     - 108,282 with SRAMs
   * - t02
     - 2026-12-20
     - hte_top
     - global placement
     - -306.9
     - -0.71
     - not run
     - 0.099 (placement)
     - not run
     - 89,198 placed with taps
     - 109,094 with SRAMs
   * - t03
     - 2026-12-20
     - hte_top
     - global placement
     - -42.7
     - -0.07
     - not run
     - 0.099 (placement)
     - not run
     - 86,623 placed with taps
     - 108,573 with SRAMs
   * - t04
     - 2026-12-20
     - hte_top
     - final database and GDS
     - -112.2
     - -3.90
     - -8.1 (FF)
     - 261 tracks over the adjusted capacity, 0 over the tracks
     - 0 (router)
     - 103,471 placed
     - 111,022 with SRAMs
   * - t05
     - 2026-12-20
     - hte_top
     - final database (scratch)
     - -60.7
     - -0.07
     - +9.1 (FF)
     - 223 tracks over the adjusted capacity, 0 over the tracks
     - 0 (router)
     - 95,110 placed
     - 110,253 with SRAMs
   * - t06
     - 2026-12-20
     - hte_top
     - final database (scratch)
     - -2.5
     - -0.003
     - +7.9 (FF)
     - 359 tracks over the adjusted capacity, 0 over the tracks
     - 0 (router)
     - 95,785 placed
     - 110,527 with SRAMs
   * - t07
     - 2026-12-20
     - hte_top
     - final database (scratch)
     - +31.7
     - 0
     - +9.8 (FF)
     - 306 tracks over the adjusted capacity, 0 over the tracks
     - 0 (router)
     - 95,670 placed
     - 111,096 with SRAMs
   * - t08
     - 2026-12-20
     - hte_top
     - final database (scratch)
     - +45.9
     - 0
     - +9.5 (FF)
     - 334 tracks over the adjusted capacity, 0 over the tracks
     - 0 (router)
     - 98,041 placed
     - 110,957 with SRAMs
   * - t09
     - 2026-12-20
     - hte_top
     - final database and GDS
     - +28.3
     - 0
     - +8.3 (FF)
     - 291 tracks over the adjusted capacity, 0 over the tracks
     - 0 (router)
     - 96,651 placed
     - 110,920 with SRAMs
   * - t10
     - 2026-12-20
     - hte_top
     - final database, sign-off in part (trials)
     - +6.2 to +31.9 (sign-off)
     - 0
     - +7.7 to +9.9 (FF, sign-off)
     - 0
     - 0 (router), DRC not run
     - 97,772 (trial 3)
     - not counted
   * - t11
     - 2026-12-20
     - hte_top
     - final database, GDS
     - -48.3 (flow)
     - -0.06 (flow)
     - +8.4 (FF, flow)
     - 0
     - 0 (router)
     - not counted
     - not counted
   * - t12
     - 2026-12-20
     - hte_top
     - final database, GDS, sign-off
     - +15.0 (sign-off), +24.5 (flow)
     - 0
     - +10.1 (FF, sign-off)
     - 7 tracks over the adjusted capacity, 0 over the tracks
     - 0 (router), sign-off DRC not finished
     - 102,405 without fill and taps
     - 110,941 with SRAMs
   * - t13
     - 2026-12-20
     - hte_top
     - final database, GDS
     - -58.2 (flow)
     - -0.21 (flow)
     - +10.2 (FF, flow)
     - 0
     - 0 (router)
     - not counted
     - not counted
   * - t14
     - 2026-12-20
     - hte_top
     - final database, GDS, sign-off (t12's layout)
     - +15.0 (sign-off), +24.5 (flow)
     - 0
     - +10.1 (FF, sign-off)
     - 7 tracks over the adjusted capacity, 0 over the tracks
     - 0 judged (sign-off, 325 of 1,624 windows), 0 (router)
     - 102,405 without fill and taps
     - 110,941 with SRAMs
   * - t15
     - 2026-12-21
     - hte_top
     - accounting of t14's layout and of both levels' synthesis by unit, no new layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - 102,405 without fill and taps, by kind
     - not counted
   * - t16
     - 2026-12-21
     - hte_top
     - global route, stopped
     - -27.9 (clock tree)
     - -0.08
     - not run
     - 228,285 tracks after 12 iterations
     - not run
     - not counted
     - not counted
   * - t17
     - 2026-12-21
     - hte_top
     - global route, failed
     - -37.6 (clock tree)
     - -0.05
     - not run
     - 24,059 tracks
     - not run
     - not counted
     - not counted
   * - t18
     - 2026-12-21
     - hte_top
     - repair on global routes, stopped
     - -387.3 (global route, repaired)
     - -63.9
     - not run
     - 2,395 tracks, none short
     - not run
     - not counted
     - not counted
   * - t19
     - 2026-12-21
     - hte_top
     - global route, stopped
     - -460.1 (global route)
     - -234.9
     - not run
     - 1,988 tracks, none short
     - not run
     - not counted
     - not counted
   * - t20
     - 2026-12-21
     - hte_top
     - final database, sign-off's timing check
     - -32.7 (flow), -41.8 (sign-off)
     - -0.09 (flow)
     - +9.3 (FF, flow), +4.9 (sign-off)
     - 321 tracks, none short
     - 0 (router)
     - 96,482 without fill and taps
     - not counted
   * - t21
     - 2026-12-21
     - hte_top
     - final database, GDS, sign-off (OPEN: outline goal)
     - +23.2 (flow), +23.0 (sign-off)
     - 0
     - +9.6 (FF, flow), +9.3 (FF, sign-off)
     - 533 tracks, none short
     - 0 (router), drc passed
     - 97,930 without fill and taps
     - 12,982
   * - t22
     - 2026-12-21
     - hte_top
     - global route, stopped
     - -74.6 (global route)
     - -0.89
     - not run
     - 3,791 tracks, none short
     - not run
     - not counted
     - not counted
   * - t23
     - 2026-12-21
     - hte_top
     - final database; the first ECO failed to route
     - -3.5 (flow)
     - -0.004
     - +8.0 (FF, flow)
     - 1,532 tracks, none short
     - 0 (router)
     - not counted
     - not counted
   * - t24
     - 2026-12-21
     - hte_top
     - global route, stopped
     - -94.6 (global route)
     - -1.70
     - -2.0 (FF, global route)
     - 2,112 tracks, none short
     - not run
     - not counted
     - not counted
   * - t25
     - 2026-12-21
     - hte_top
     - final database after the ECO stage, GDS, sign-off in r02 (PASS)
     - +28.2 (flow), +20.2 (sign-off)
     - 0
     - +10.5 (FF, flow), +10.1 (shift, FF, flow), +3.3 (shift, FF, sign-off)
     - 1,532 tracks, none short
     - 0 (router)
     - 94,908 without fill and taps
     - 12,492 (sign-off, r02)
   * - r01
     - 2026-12-21
     - both
     - release run: the flow from a clean checkout, record and release sign-off runs (top FAIL at the release bars on its outline goal)
     - +17.2 engine, +23.0 top (sign-off)
     - 0
     - +5.7 engine, +9.3 top (FF, sign-off)
     - as e07 and t21 (the same figures)
     - drc passed at both levels
     - as e07 and t21
     - 9,404 engine, 12,982 top
   * - r02
     - 2026-12-21
     - both
     - release run: the flow from a clean checkout, record and release sign-off runs (both levels PASS)
     - +6.5 engine, +20.2 top (sign-off)
     - 0
     - +6.7 engine (FF), +9.4 top (FF), +3.3 top (shift, FF) (sign-off)
     - as e09 and t25 (the same DEFs)
     - drc passed at both levels
     - as e09 and t25
     - 9,374 engine, 12,492 top
   * - t26
     - 2026-12-21
     - hte_top
     - ECO stage again on t25's routed database, sign-off's slack check
     - +33.0 (flow), +29.2 (sign-off)
     - 0
     - +10.5 (FF, flow), +3.3 (shift, FF, sign-off)
     - as t25
     - 0 (router)
     - not counted
     - not counted
   * - t27
     - 2026-12-21
     - hte_top
     - ECO stage again, sign-off's slack check
     - +39.4 (flow), +33.0 (sign-off)
     - 0
     - +10.0 (shift, FF, flow), +8.5 (shift, FF, sign-off)
     - as t25
     - 0 (router)
     - not counted
     - not counted
   * - t28
     - 2026-12-21
     - hte_top
     - ECO stage again, sign-off's slack check
     - +29.3 (flow), +26.9 (sign-off)
     - 0
     - +11.0 (shift, FF, flow), +9.1 (FF, sign-off)
     - as t25
     - 0 (router)
     - not counted
     - not counted
   * - t29
     - 2026-12-21
     - hte_top
     - ECO stage again, sign-off's slack check
     - +25.6 (flow), +23.4 (sign-off)
     - 0
     - +12.0 (shift, FF, flow), +11.9 (FF, sign-off)
     - as t25
     - 0 (router)
     - not counted
     - not counted
   * - e10
     - 2026-12-21
     - hte_engine
     - final database, GDS, sign-off (FAIL on record alone, before a record run), hand-off read-back
     - -6.5 (flow, reset arc), +1.4 (flow, crossbar outputs), +4.6 (sign-off), +28.4 (sign-off, crossbar outputs)
     - -0.01 (flow)
     - +7.1 (FF, flow), +8.9 (FF, sign-off)
     - 0
     - 0 (router), drc passed
     - 60,703 without fill and taps
     - 9,540
   * - t30
     - 2026-12-21
     - hte_top
     - four placements and clock trees, one taken to the final database
     - -207.7 to +0.4 (placement), -191.2 to -56.0 (clock tree), -58.6 (final, flow)
     - -79.0 to 0 (placement)
     - +10.0 (FF, clock tree)
     - 1,280 tracks, none short
     - 0 (router)
     - 30,067 synthesized
     - 4,944 synthesized, without macros
   * - t31
     - 2026-12-21
     - hte_top
     - final database
     - -21.8 (placement), -36.2 (clock tree), -10.8 (final, flow)
     - -0.03 (placement)
     - +1.7 (FF, final, flow)
     - 1,496 tracks, none short
     - 0 (router)
     - not counted
     - not counted
   * - t32
     - 2026-12-21
     - hte_top
     - final database, sign-off's slack check
     - -5.6 (final, flow), -13.0 (sign-off)
     - -0.01 (flow)
     - +9.2 (FF, sign-off)
     - 1,382 tracks, none short
     - 0 (router)
     - not counted
     - not counted
   * - t33
     - 2026-12-21
     - hte_top
     - final database, sign-off's slack check
     - +0.4 (placement), -4.6 (final, flow), -17.9 (sign-off)
     - -0.05 (sign-off)
     - +14.0 (FF, flow), +7.7 (FF, sign-off)
     - not counted
     - 0 (router)
     - not counted
     - not counted
   * - t34
     - 2026-12-21
     - hte_top
     - final database, sign-off's slack check
     - +1.3 (clock tree), +7.1 (final, flow), -3.1 (sign-off)
     - 0 (flow)
     - +14.0 (FF, flow), +12.0 (FF, sign-off)
     - not counted
     - 0 (router)
     - not counted
     - not counted
   * - t35
     - 2026-12-21
     - hte_top
     - ECO stage again, sign-off's slack check
     - +11.8 (final, flow), +2.3 (sign-off)
     - 0
     - +14.0 (FF, flow), +10.5 (FF, sign-off)
     - as t34
     - 0 (router)
     - not counted
     - not counted
   * - r03
     - 2026-12-22
     - both
     - release run on commit 74dcba2 (layouts e10 and t35), stopped: the engine's record run passed (27 checks) and both final DEFs equalled e10's and t35's, but the top's record run was ended by the machine's memory limit while layout runs went beside it, and t37 replaced t35 before it was repeated
     - not counted
     - not counted
     - not counted
     - as e10 and t35
     - not counted
     - as e10 and t35
     - not counted
   * - t36
     - 2026-12-22
     - hte_top
     - final database (flow only)
     - -94.4 (placement), -31.3 (clock tree), +3.8 (final, flow)
     - 0 (flow)
     - +14.0 (FF, flow)
     - 1,376 tracks, none short
     - 0 (router)
     - not counted
     - not counted
   * - t37
     - 2026-12-22
     - hte_top
     - final database, sign-off's slack check; released as 1.2
     - -29.1 (placement), +39.6 (clock tree), +30.4 (final, flow), +26.3 (sign-off)
     - 0
     - +14.0 (FF, flow), +10.1 (FF, sign-off)
     - 1,195 tracks, none short
     - 0 (router)
     - 92,006 without fill and taps
     - 12,003 (sign-off, r04)
   * - t38
     - 2026-12-22
     - hte_top
     - trial: final database, flat timing, sign-off's slack check; not released
     - +40.8 (clock tree), -25.1 (global route), +31.4 (final, flow), +22.5 (sign-off)
     - 0
     - +14.0 (FF, flow), +10.2 (FF, sign-off)
     - 1,160 tracks, none short
     - 0 (router)
     - not counted
     - not counted
   * - r04
     - 2026-12-22
     - both
     - release run: the flow from a clean checkout of d360d5c, record and release sign-off runs (both levels PASS)
     - +4.6 engine, +26.3 top (sign-off)
     - 0
     - +8.9 engine (FF), +10.1 top (FF, both modes) (sign-off)
     - as e10 and t37 (the same DEFs)
     - drc passed at both levels
     - as e10 and t37
     - 9,540 engine, 12,003 top
   * - t39
     - 2026-12-22
     - hte_top
     - final database, sign-off's slack and electrical checks on the RTL freeze's fifth change; floorplan check failed on a scan chain's last flop
     - -3.1 (placement), +37.2 (clock tree), -9.6 (global route), +1.0 (ECO, flow), -3.2 (sign-off)
     - -0.01 (placement), 0 (flow), -0.003 (sign-off)
     - +14.0 (FF, flow), +5.9 (FF, sign-off)
     - 1,318 tracks, none short
     - 0 (router)
     - 12,002 registers and 17,604 other cells synthesized
     - not counted
   * - t40
     - 2026-12-23
     - hte_top
     - final database, flat timing, sign-off record run stopped in its DRC: electrical failed on one pin's slew (320.1 ps of 320)
     - -107.8 (placement, scan enable), +28.2 (clock tree), +2.5 (global route), +27.5 (final, flow)
     - 0 (flow)
     - +14.0 (FF, flow)
     - 1,254 tracks, none short
     - 0 (router)
     - 12,002 registers and 17,604 other cells synthesized
     - not counted
   * - t41
     - 2026-12-23
     - hte_top
     - t40 with a driver made larger in the ECO stage; final database, sign-off record run (PASS), own checks
     - +27.5 (final, flow), +33.1 (sign-off)
     - 0
     - +14.0 (FF, flow), +10.9 (FF, sign-off, both modes)
     - as t40
     - 0 (router), drc passed
     - 90,284 placed, taps and fill aside
     - 12,277
