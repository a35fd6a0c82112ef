Top, first route
================

The top taken from placement through the clock trunk and leaf trees, global
and detailed routing, fill and GDS, on the station views written from the
routed station of r06 (one corner a session, with its extracted SPEF). Five
global routes of the whole top decided the floorplan and the flow changes
below; the figures of each come from its stage reports.

Bank block
----------

The plan's 2 x 2 bank block at the strip's centre, with a 20 um gap between
its columns, overflowed 351 times in the trial global route of the first
version, all inside the block. Trial routes of three rounds each, on the
tree-built database, then read:

.. list-table::
   :header-rows: 1

   * - Floorplan and settings
     - Overflow
     - Where
   * - Channel 100 um, gap 120 um, block centred, density 0.70
     - 197 to 225
     - strips above and below the block, gap mouth
   * - Block at the strip's top, density 0.40, placed only
     - 94
     - under the block, near the trigger pins
   * - Same, after the tree
     - 172
     - under the block
   * - Same, routing adjustments 0.5, 0.3, 0.1 from Metal2 up
     - 54
     - under the block

With the last set the first global route of the flow read 0 overflow.

Clock tree buffers in the channel
---------------------------------

The tree builder set buffers at the middle of sinks that lie above and below
the bank block, which is in the register channel. Their nets ran round the
banks: at the fast corner one leaf of ``strobe_count`` came at 5.6 ns against
1.6 ns for its neighbours, and hold repair then stacked up to 11 delay cells
on reset paths, which broke setup by 4.5 ns. The top's tree stage now moves a
tree buffer whose loads all lie outside the block to their centre, or past
the block's nearest side: 24 moved. Global-route hold then read +0.04 ns at
the fast corner.

Detours
-------

A repair buffer legalized in the rows between the block and the top of the
strip fed logic under the block by a 5.5 mm route round it (4 ns). Those rows
are kept free during placement, and the trunk script opens them for its own
buffers. The last whole route after repair still took one net 8.3 mm on
Metal2 and Metal3 for a 1.7 mm span under the block (10 ns unbuffered), so
repair now runs once more on that route:

.. list-table::
   :header-rows: 1

   * - Global route result
     - Setup WNS, slow
     - Hold WNS, fast
   * - Tree buffers in the channel
     - -4.525 ns
     - -3.005 ns
   * - Tree buffers moved out
     - -9.534 ns
     - +0.020 ns
   * - And repair on the last route
     - -0.705 ns
     - +0.039 ns

The route of the GDS
--------------------

Closing Metal4 over the banks left the last whole route with 70 overflows on
TopMetal1 and Metal5 over them, and the flow stopped there (GRT-0116). That
route now allows congestion. For this pass the GDS comes from the global route
before Metal4 was closed (0 overflow, -0.705 ns setup and +0.039 ns hold on its
estimates), detailed-routed for four passes on 9 threads with no antenna
round, then filled, extracted and streamed by the flow's own stage scripts
with the environment set by hand. The detailed router left 1,372 violations,
1,045 of them shorts, mostly to the banks' supply pins and stripes. A
twelve-pass route of the same database on 6 threads ended at 576 violations
after about 50 minutes; it was stopped in its antenna round.

.. list-table::
   :header-rows: 1

   * - Figure, top
     - Flow (typical extraction)
     - Sign-off
   * - Setup WNS, slow, func
     - -0.328 ns
     - -0.657 ns, 39 endpoints
   * - Hold WNS, fast, func
     - -0.131 ns
     - -0.052 ns, 7 endpoints
   * - Removal, shift
     -
     - -0.051 ns on ``core_rst_n`` (slow)
   * - Router violations
     - 1,372 after 4 passes
     -

Sign-off run
------------

``signoff run signoff/navsari_msa.toml`` on that GDS, with the station's
views of r06: ``SIGNOFF FAIL``, 17 checks passed, DRC took 54 minutes.

* Pass: lock, design, size, structure, crossings, placement, equiv, rtl,
  bench, coverage, parasitics, corners, macros, sdc, constrained, exceptions
  and goals. Mutants is open, as listed before.
* antenna: 8 nets over the ratio, up to 327 on Metal2; the route had no
  antenna round.
* electrical: 24 pins over the slew limit (a clock gate copy's SCE, 4.3 ns),
  16 over their load limit (360 fF), and two tree buffers with a fanout of 16
  against 8.
* slack: setup -0.657 ns, hold -0.052 ns, removal in shift -0.051 ns.
* gatesim failed on the final netlist, and power and IR could not run: the
  testbench required ``scan_out`` low, as the RTL ties it, while the stitched
  chains drive it. The testbench now requires a known value only. Run again
  with ``--only bench,gatesim,power,ir``, bench, gatesim (16 of 16) and power
  pass.
* grid and IR: 650 supply pins of the trunk buffers and balance pads were on
  no net, since global_connect passes over cells marked dont_touch. The final
  stage now clears the mark first. On the final database rebuilt with it,
  ``--only grid,ir`` passes: IR drop 1.05% on VDD and 0.88% on VSS.
* routing: 577 Metal4 shorts and about 300 spacing markers against the
  supply, from the four-pass detailed route; DRC finds the same area
  (M4.b 63, M4.e 22, M5.b 53, TM1.b 43 markers and more rules), and LVS
  three shorts.
* clocks: clock-pin slew at the typical corner up to 232 ps against 150 on
  19 of 1,991 pins.
* levels: the station is not signed off; record: no row yet.

Flat timing
-----------

``make flat-timing`` on this top and the r06 station, one session a mode and
corner (about a minute each):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Station port bits outside budget
   * - func, slow
     - -0.328 ns (12)
     - -0.438 ns (41)
     - 221
   * - func, fast
     - +2.412 ns
     - -0.179 ns (84)
     - 13

In mode ``shift`` hold reads -0.438 ns (slow) and -0.179 ns (fast), removal
-0.660 ns and -0.353 ns, and 790 and 782 port bits stand outside the shift
budgets of [0, 10] ns, which leave nothing for the top's port buffers and
wire. In ``func`` the misses are the ``sum_*`` outputs' minimum (down to -0.20 ns: the top's
registers are clocked 0.65 ns after the stations' on average, 4.15 against
3.50 ns) and the ``scan_*`` hops. These are the inputs of the one budget
revision.

Own checks on the routed top
----------------------------

``make check-clock`` on the routed top and station: insertion 4.695 ns at the
slow corner (limit 5.1, pass), skew 1.137 ns slow and 0.580 ns fast (limit
0.8), and the top banks lead their registers by 0.41 to 0.44 ns (limit 0.3).
``make check-hold-buffers``: 3.90% of the top's cell area. ``make
check-tm2-spacing``: the closest TopMetal2 pair is 27.8 um apart.
