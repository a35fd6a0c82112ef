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

State at this record's commit
-----------------------------

With the tree buffers moved out and repair on the last route, global routing
read 0 overflow on all three whole routes, -0.705 ns setup at the slow corner
(pacing paths), +0.039 ns hold at the fast corner and 702 hold cells (5.0% of
cell area). Its detailed route stood at 948 violations after ten passes, most
of them shorts to the banks' Metal4 supply pins and Metal5 stripes (929 of
the first 1,255). Closing Metal4 over the banks for the global router left the
first and second whole routes with 66 and 0 overflows, and the last one with
70 on TopMetal1 and Metal5 over the banks, so that route now allows
congestion and leaves it to the detailed router. Detailed routing of the top,
its GDS and its sign-off run were still to come at this commit.
