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

Each run that decided something has a short record beside this table, named by its run number.
