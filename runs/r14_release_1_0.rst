Release 1.0
===========

``make signoff SIGNOFF_ARGS="--release --record"`` ran in a fresh clone of
commit ``c82edb4`` with an empty build folder and took 4,924 s on 15 cores.
Both levels went from the RTL to GDS, and every own check ran. The sign-off
command refused both of its runs at once:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So each level was then judged on the same build with ``signoff run
--record``, which wrote runs/signoff.csv, and the station again with
``signoff run --release`` against that record. The top's release-bar run was
not made in this session; its record run is below.

Station
-------

::

    FAIL  electrical   15 of 19 items passed, 80 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _20490_/Y 352.7 fF (at most 300)
    SIGNOFF FAIL msa_station (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

The release bars gave the same verdict with the record check passing. Setup
+0.127 ns and hold +0.076 ns in both modes, DRC 0, LVS pass, IR 0.28%, power
15.81 mW, mutants 29 of 30 and 18 of 20, coverage 99.69% and 99.19%, 19,524
cells placed on the frozen outline. The flow's final report read +0.124 ns
and +0.073 ns, 3 ps from sign-off.

The one load is a gate that the ECO's last round left: round 1 found one
fanout and one load miss on the extraction of round 0's routes, mended them
and routed again, and nothing judged those routes before sign-off.

Top
---

::

    FAIL  electrical   11 of 19 items passed
            fail slew/func/slow_1p08V_125C: 9 pins over; worst place4877/A 2.709 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout8502/X 421.2 fF (at most 300)
    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.10691 ns (at least 0), station_enable[2]$_DFFE_PN0P_/Q to u_cfg_bus.g_station_bus[2].u_station_gate.enable$_DFF_PN0_/D
    PASS  drc          3 of 3 items passed, 4131 s
    FAIL  levels       0 of 1 items passed
    SIGNOFF FAIL navsari_msa (not signed off): 27 passed; failed: slack, electrical, levels

Hold is met in both modes (+0.006 ns, fast), and DRC (0), LVS, routing,
antennas, clocks (clock-pin slew 60 ps), IR (1.02%), power (81.87 mW),
mutants (26 of 30, 17 of 20) and coverage (99.00%, 98.65%) pass. The levels
check fails because the station's own run fails.

The setup miss and both electrical misses share one cause. After antenna
repair, diodes raise some nets to nine loads, and the ECO's repair (33 fanout
misses in round 0) splits them with ``sg13g2_buf_1`` buffers that the router
then joins to far loads. Sign-off does not count diodes in the fanout. The
last global route read +0.192 ns on the setup path, and the flow's final
report -0.107 ns, as sign-off did.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, station and top
     - pass: 8 chains of 319 to 328 flops, 9 chains of 102 to 1,560
   * - Four-state
     - pass: 20 control bits
   * - Clock, station alone
     - pass: insertion 2.182 ns, skew 0.538 ns (slow)
   * - Clock, both levels
     - fail at the slow corner: insertion 5.810 ns, skew 0.914 ns, top bank 3
       lead 0.366 ns; pass at the fast corner (2.689 ns, 0.513 ns)
   * - Hold buffers
     - pass: 5.39% station, 4.98% top
   * - Outline
     - pass: 1.4997:1, 51.9%
   * - TopMetal2 spacing
     - pass: 27.8 um
   * - Flat timing, func
     - slow fails: setup -0.107 ns on the top path above, hold +0.020 ns,
       28 port bits outside budget; fast passes: setup +2.529 ns, hold
       +0.006 ns, no port bit outside
   * - Flat timing, shift
     - slow fails on 14 ``cfg_rdata`` bits; fast passes; setup and hold met

Flat timing, slow corner, ports outside the revised budgets (a negative
margin; ``out`` is the top's side, ``in`` the station's):

::

    instance    group   bits misses  out_max  out_min   in_max   in_min
    u_station0  scan_     17      7    2.006    0.227   -0.034    0.665
    u_station2  cfg_      73      2   -0.162    0.448    1.391    0.263
    u_station3  cfg_      73     12   -0.435    0.411    1.321    0.309
    u_station3  scan_     17      7   -0.482    0.117    1.948    0.946

Hand-off
--------

``make handoff`` in the same clone built every view of both levels (GDS,
LEF, Liberty at slow, typical and fast, netlists with and without physical
cells, SPEF of each corner, SDC of both modes, the station's budget table)
and copied the four flat reports, then exited non-zero because flat timing
fails, as it is written to do.

::

    FLAT SLACK (func, slow)       setup -0.107 ns (1), hold +0.020 ns, removal +1.174 ns
    FLAT SLACK (func, fast)       setup +2.529 ns, hold +0.006 ns, removal +0.437 ns
    FLAT SLACK (shift, slow)      setup +16.606 ns, hold +0.020 ns
    FLAT SLACK (shift, fast)      setup +18.385 ns, hold +0.006 ns
    port bits outside budget      28 (func slow), 0 (func fast), 14 (shift slow), 0 (shift fast)

Compared with the README line by line: every figure of its targets table
for r14 is taken from the reports above. Not run: the top's release-bar run.
