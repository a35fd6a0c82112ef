Runs
====

One row for each run that decided something. Timing is at the slow corner
(1.08 V, 125 C) in mode ``func`` with 5% derates and 200 ps setup
uncertainty. Placement runs have ideal clocks, so no hold figure is given
before the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - r01
     - before ``b186411``
     - station
     - placement
     - +0.690
     - 0
     - not timed
     - not routed
     - not routed
     - 19,452
     - 311,585
   * - r02
     - before ``8e5d2a8``
     - station, W = 2, 3, 4
     - placement
     - +0.535 (W = 3)
     - 0
     - not timed
     - not routed
     - not routed
     - 16,793 (W = 3)
     - 292,276 (W = 3)
   * - r03
     - ``8e5d2a8``
     - station
     - trial global route
     - +0.535
     - 0
     - not timed
     - 2,432
     - not routed
     - 16,793
     - 292,276
   * - r04
     - ``8e5d2a8``
     - top
     - placement
     - -0.001
     - -0.001
     - not timed
     - not routed
     - not routed
     - 11,243
     - 213,446
   * - r05
     - ``e46721b``
     - station
     - routed, GDS, sign-off run
     - -0.100
     - -0.195
     - -0.029 (fast)
     - 0
     - 318 (M5.b)
     - 19,024
     - 348,463
   * - r06
     - ``1dbfe63``
     - station
     - routed, GDS, sign-off run
     - +0.002
     - 0
     - -0.020 (fast)
     - 0
     - 0
     - 19,606
     - 352,812
   * - r07
     - ``75318af``
     - station
     - hold and load ECO, sign-off run
     - -0.118
     - -0.483
     - met
     - 0
     - not judged
     - not counted
     - not counted
   * - r08
     - before ``b637621``
     - top
     - routed (four passes), GDS, sign-off run
     - -0.657
     - not read
     - -0.052 (fast)
     - 0 (global route)
     - 1,372 (router)
     - not counted
     - not counted
   * - r09
     - ``eabdf49`` to ``f4a3f93``
     - station and top, trials
     - global route; routed for some trials
     - +0.015 (station, T8, typical extraction)
     - not read
     - -0.027 (station, T8, fast)
     - 0
     - top: 58 to 439 (router, stopped)
     - not counted
     - not counted
   * - r10
     - ``a3109b7`` (flow of ``f4a3f93``)
     - both, ``make signoff`` from a clean checkout
     - routed, GDS, both sign-off runs, own checks
     - -0.073 (station), +0.085 (top)
     - -0.073 (station)
     - -0.016 (station), -0.065 (top), fast
     - 0
     - 0 (both)
     - 19,639 (station), 14,083 (top)
     - 353,483 (station), 267,580 (top)
   * - r11
     - ``9cf3bf7``, sign-off on ``0b95938``
     - top, from its clock tree
     - routed, GDS, sign-off run, own checks
     - met
     - 0
     - met (removal in shift -0.041, fast)
     - 0
     - 0 (router); sign-off DRC not ended at landing
     - 14,856 instances other than fill
     - 279,421
   * - r12
     - ``9cf3bf7`` (r11's top), scratch sessions
     - top, timing correlation only
     - final database, timed again
     - not rerun
     - not rerun
     - +0.039 (last global route) to -0.044 (kit Liberty, 20 ohm vias) against +0.012 at sign-off, fast
     - not rerun
     - not rerun
     - as r11
     - as r11
   * - r13
     - ``a9ce206`` to ``af6a6f4``, working tree
     - station variants A and B, top on B
     - routed; station sign-off, top sign-off up to DRC
     - +0.052 (station, sign-off); -0.465 (top, sign-off)
     - -0.465 (top)
     - +0.044 (station), -0.004 (top), fast
     - 0
     - 0 (station); top not run
     - 19,000 (station B before the ECO)
     - 351,714 (station B)
   * - r14
     - ``c82edb4``
     - both, ``make signoff`` from a clean checkout, release 1.0
     - routed, GDS, both sign-off runs with the record, station with the release bars, own checks
     - +0.127 (station), -0.107 (top)
     - -0.107 (top)
     - +0.076 (station), +0.012 (top, flow's final report), fast
     - 0
     - 0 (station); top in the r14 record
     - 19,524 (station)
     - 350,466 (station), 286,757 (top)
   * - r15
     - ``51da2d5``
     - top, ECO trial on r14's filled database
     - ECO (diodes off their nets during repair), extraction
     - -0.078
     - not recorded
     - -0.007 (fast), -0.012 (slow)
     - 0
     - not run
     - not recorded
     - not recorded
   * - r16
     - ``d58a8c4``
     - both, ``make signoff`` from a clean checkout, stopped
     - station routed and signed off (93 opens from the ECO); top to its ECO (stopped by RSZ-0074)
     - +0.006 (top, global route, with the budget arcs)
     - 0
     - +0.016 (station, global route), -0.040 (top, global route), fast
     - 0
     - not run
     - 19,524 (station)
     - not recorded
   * - r17
     - ``91caa17``
     - both, ``make signoff`` from a clean checkout, stopped
     - station signed off (7,730 Min_Area markers from the ECO's write after extraction); top to global route
     - +0.137 (station, flow's final report)
     - 0
     - not recorded
     - 0
     - not run
     - 19,524 (station)
     - not recorded
   * - r18
     - ``7741d61``, sign-off with the release bars on ``b849747``
     - both, ``make signoff`` from a clean checkout, release 1.1
     - routed, GDS, sign-off with the record and with the release bars at both levels, own checks
     - +0.138 (station), +0.150 (top)
     - 0
     - +0.060 (station), +0.044 (top), fast
     - 0
     - 0 (station), 0 (top)
     - 19,524 (station)
     - 350,460 (station), 275,284 (top)
   * - r19
     - ``0593272``
     - both, ``make signoff`` from a clean checkout, check of release 1.1
     - routed, GDS, sign-off at both levels (SIGNOFF PASS, exit 0), own checks
     - as r18
     - 0
     - as r18
     - 0
     - 0 (station), 0 (top)
     - as r18
     - as r18
   * - r20
     - ``0e056ad`` (working build)
     - both, release 1.2 candidate with spares and decap fill
     - station routed, GDS, sign-off with the record (SIGNOFF PASS) and metal-only trial; top stopped in the ECO's third round, superseded by r21
     - +0.091 (station), +0.111 (top, global route)
     - 0
     - +0.070 (station), +0.048 (top, global route), fast
     - 0
     - 0 (station), not run (top)
     - 19,975 (station), 15,060 (top, first detailed route)
     - 357,584 (station), 276,883 (top, first detailed route)
   * - r21
     - ``13bca8c`` (working build)
     - both, release 1.2 candidate, ECO of changed nets only
     - both levels routed, GDS, ``make signoff`` with the record (SIGNOFF PASS at both levels), every own check, metal-only trials
     - +0.087 (station), +0.590 (top)
     - 0
     - +0.066 (station), +0.037 (top), fast
     - 0
     - 0 (station), 0 (top)
     - 19,979 (station), 15,039 (top)
     - 357,606 (station), 276,251 (top)
   * - r22
     - ``90a557f``
     - both, ``make signoff`` from a clean checkout with an empty build folder, release 1.2
     - routed, GDS, sign-off at both levels (SIGNOFF PASS, exit 0, record within tolerance), every own check
     - +0.087 (station), +0.590 (top)
     - 0
     - +0.066 (station), +0.037 (top), fast
     - 0
     - 0 (station), 0 (top)
     - as r21
     - 357,606 (station), 276,251 (top)
   * - r23
     - the commit that adds its record (late-fix stage only), on r21's databases
     - both, late-fix stage with routing attempts
     - trial lists and the two cases of ``make fix-cases``; frozen, routing, antennas and DRC of the trials
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (station), 0 (top)
     - as r21, no cell added or removed
     - as r21
   * - r24
     - ``9f9d9ee``, on r21's databases (equal to release 1.2's)
     - top, release 1.3's late fix
     - trials of the edit list; the committed list routed on Metal2 and Metal3, frozen, equiv, timing, routing and antennas of the fix
     - +0.426 (top)
     - 0
     - +0.037 (top), fast
     - 0
     - routing check pass; DRC not run
     - as r21, 12 spares used, no cell added or removed
     - as r21
   * - r25
     - ``9f9d9ee``, on the working build (base equal to release 1.2's)
     - both, ``make signoff SIGNOFF_ARGS=--record``, release 1.3's candidate
     - base up to date, digest pass, 1.3 resynthesis and late fix, sign-off at both levels (SIGNOFF PASS, recorded), every own check
     - +0.087 (station), +0.426 (top)
     - 0
     - +0.066 (station), +0.037 (top), fast
     - 0
     - 0 (station), 0 (top)
     - as r21, 12 spares in use at the top
     - 357,606 (station), 276,251 (top)
   * - r26
     - ``ce4d3e2``
     - both, ``make signoff`` from a clean checkout with an empty build folder, release 1.3
     - routed base equal to release 1.2's (digest), late fix, GDS, sign-off at both levels (SIGNOFF PASS, exit 0, record within tolerance), every own check
     - +0.087 (station), +0.426 (top)
     - 0
     - +0.066 (station), +0.037 (top), fast
     - 0
     - 0 (station), 0 (top)
     - as r25
     - 357,606 (station), 276,251 (top)
   * - r27
     - ``d4c0cbb`` to ``7f2a9f2``
     - both, release 2.0 trials on copies of the 1.2 base and scratch 2.0 builds
     - spare islands by density through global route at both levels, the station routed to the final stage with the new antenna rounds and ECO fill, the revision cells through global route, bench probes
     - +0.187 (station, global route), +0.079 (station, final)
     - 0
     - +0.058 (station, final), fast
     - 0
     - 0 (station)
     - 280 spares (station), 176 (top)
     - as r22
   * - r28
     - ``dcb6f40``
     - both, release 2.0 candidate on the working build
     - synthesis to GDS at both levels, sign-off at both levels with the record written (SIGNOFF PASS), every own check, the revision trial
     - +0.155 (station), +0.045 (top)
     - 0
     - +0.060 (station), +0.043 (top), fast
     - 0
     - 0 (station), 0 (top)
     - 19,945 (station), 15,198 (top)
     - 356,981 (station), 279,581 (top)
   * - r29
     - ``d668da6``
     - both, release 2.0 release run from a clean checkout
     - synthesis to GDS at both levels, sign-off at both levels (SIGNOFF PASS, record within tolerance), every own check, release bars, hand-off views, the revision trial
     - +0.155 (station), +0.045 (top)
     - 0
     - +0.060 (station), +0.043 (top), fast
     - 0
     - 0 (station), 0 (top)
     - 19,945 (station), 15,198 (top)
     - 356,981 (station), 279,581 (top)
   * - r30
     - ``14ba8b1`` to ``b6a2fdb``
     - both, release 3.0 trials on scratch builds
     - power breakdown of r29; station clock tree and global route trials; top to global route
     - +0.185 (station, global route)
     - 0
     - +0.049 (station, global route), fast
     - 0
     - not routed
     - not counted
     - not counted
   * - r31
     - ``42f9973``
     - both, release 3.0 first candidate from a clean clone
     - station to GDS and sign-off (SIGNOFF FAIL: setup and port-register skew); top in its route stage
     - -0.016 (station)
     - -0.016 (station)
     - +0.057 (station), fast
     - 0
     - 0 (station)
     - not counted
     - 355,780 (station)
   * - r32
     - ``002c68e`` and after
     - both, trials on copies of r31's databases
     - station: channel gate lead to the ECO, which stopped on a hold patch at bank 3; top: route stage again with the rule-copying splice (not judged)
     - +0.186 (station, global route)
     - 0
     - +0.038 (station, global route), fast
     - 0
     - not finished
     - not counted
     - not counted
   * - r33
     - the ECO route change that the record lands with, on r29's inputs
     - top and station, ECO route steps again on copies of r29's databases
     - route time only: the top's ECO 1,234 s against 3,906 s, its first antenna round 1,599 s against 2,231 s; hold reports equal to r29's
     - not timed
     - not timed
     - +0.042 (top, ECO's own report), fast
     - 0
     - router 0; sign-off not run
     - not counted
     - not counted
   * - r34
     - ``74ad82d``
     - station, clock tree stage and global route on r31's placement
     - global route (clock zones); stopped in its detailed route, since the candidate r35 builds the same
     - +0.172 (global route)
     - 0
     - +0.030 (global route), fast
     - 0
     - not routed
     - not counted
     - not counted
   * - r35
     - ``74ad82d`` (station sign-off again at ``d729ebc``, pending list emptied)
     - station and top, ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
     - station SIGNOFF PASS (29 checks, 12.90 mW); the top stopped in its ECO when the working session ended, not judged
     - +0.198 (station, sign-off)
     - 0
     - +0.028 (station, sign-off), fast
     - 0
     - station 0
     - not counted
     - 346,866 (station)
   * - r36
     - station ``3b60cc0``, top ``5ba1aad`` (sign-off at ``b8b6820``)
     - station and top from an empty build folder, sign-off and own checks
     - both levels SIGNOFF PASS (station 12.90 mW, top 66.07 mW); check-slew and check-clock missed at the top
     - +0.554 (top, sign-off); +0.198 (station)
     - 0
     - +0.044 (top), +0.028 (station), fast
     - 0
     - 0, 0
     - 16,964 (top placed)
     - 295,343 (top), 346,866 (station)
   * - r37
     - top ``955e1d4`` (station of r36; sign-off at ``cbe33df``)
     - top, sign-off of both levels and own checks
     - both levels SIGNOFF PASS (top 65.82 mW); check-slew missed at the top (5 pins, 1.074 ns), bank lead met
     - +0.591 (top, sign-off)
     - 0
     - +0.042 (top), fast
     - 0
     - 0, 0
     - 16,609 (top placed)
     - 292,019 (top)
   * - r38
     - station and top ``7878652`` (RTL and bench of ``dc014c3``)
     - both levels from an empty build folder, sign-off of both and own checks
     - both levels SIGNOFF PASS (station 12.90 mW, top 66.20 mW); check-slew (1 pin, 1.261 ns) and flat-timing (1 port bit, early by 0.008 ns) missed at the top
     - +0.235 (top, sign-off); +0.198 (station)
     - 0
     - +0.038 (top), +0.028 (station), fast
     - 0
     - 0, 0
     - not counted
     - 302,544 (top), 346,866 (station)
   * - r39
     - station ``b715478``, top's ECO and later stages ``b1bb842`` (RTL and bench of ``dc014c3``)
     - both levels from an empty build folder, sign-off of both and own checks
     - both levels SIGNOFF PASS (station 12.90 mW, top 66.20 mW); every own check passes, check-slew (worst 0.948 ns) and flat-timing (0 of 1,180 port bits outside budget) among them
     - +0.235 (top, sign-off); +0.198 (station)
     - 0
     - +0.038 (top), +0.028 (station), fast
     - 0
     - 0, 0
     - not counted
     - 302,825 (top), 346,866 (station)

Each run that decided something has a short record beside this table, named by its run number.
