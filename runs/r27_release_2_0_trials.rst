Release 2.0 trials
==================

Trials of release 2.0's flow changes, each on copies of release 1.2's base
databases or on scratch builds of the 2.0 RTL, before the candidate. Commits
``d4c0cbb`` to ``7f2a9f2`` carry what they tried.

Spare islands
-------------

The islands were placed by the new 4_3_spares stage on copies of the 1.2
base's stitched databases, and the copies were carried through placement,
the clock tree and global routing. The stage covers each clock's logic at
the reach minus a 20 um margin, drops islands that the rest still cover,
and adds core-clock islands where the logic is densest until the share
reaches 1.75%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Station, 1.2 grid
     - Station, placed by density
     - Top, 1.2 grid
     - Top, placed by density
   * - Islands
     - 19
     - 20
     - 12
     - 22 (2 on ``fab_clk``)
   * - Spares, share of logic cells
     - 266, 1.72%
     - 280, 1.81%
     - 168, 1.72%
     - 176, 1.80%
   * - Farthest judged logic cell, ``core_clk``
     - 203 um, over the bar
     - 175 um
     - outside the strip's reach
     - 280 um
   * - Farthest judged logic cell, ``fab_clk``
     - none
     - none
     - no island on ``fab_clk``
     - 278 um
   * - Setup at global route
     - +0.145 ns
     - +0.187 ns
     - +0.054 ns
     - +0.024 ns
   * - Fast hold at global route
     - +0.085 ns
     - +0.060 ns
     - -0.016 ns
     - -0.008 ns

The top needs 21 islands for its reach, and with the station's mix of 14
spares that would be 3.0% of its logic, so the top's island holds 8 (one of
each kind but the OR-AND-invert, and one flop). Global routing had no
overflow at either level. Cells in the bank register channels are listed
by the map and not held to the bar, since no island may stand there: 713 at
the station, the farthest 743 um from an island. The check failed, as it
must, on the 1.2 station (203 um) and on a station with its northern islands
removed (``make spare-reach-case``: 548 um).

Antenna rounds and ECO fill
---------------------------

Detailed routing to the final stage on a copy of the 1.2 station base at 8
routing threads, against release 1.2's release run (r22):

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - Trial
   * - 6_2_route, whole stage
     - 1,379 s
     - 834 s
   * - Antenna rounds
     - about 400 s, the whole level routed again
     - 54 s, the 3 changed nets routed
   * - Antenna nets after the first route, then after round 1
     - 3, then 0
     - 3, then 0
   * - Fill changed by the antenna round
     - 11 removed, 8 added
     - 4 removed, 3 added
   * - Fill changed by the ECO's 2 resized cells
     - 3 removed, 3 added
     - 3 removed, 3 added
   * - Fill changed by the ECO's antenna repair (6 diodes)
     - 28 removed, 26 added
     - 9 removed, 9 added
   * - 6_4_eco, whole stage
     - 691 s
     - 738 s
   * - Final setup (slow), hold (fast)
     - +0.079 ns, +0.058 ns
     - +0.079 ns, +0.058 ns

The sign-off command's placement, routing, antenna and DRC checks passed on
the trial (DRC 0). Most of the ECO's time is its antenna route's three
attempts, as in r22. Release 1.2's top ECO changed 1,123 of its fill cells
for four hold patches (r21, r22); the top's figure for 2.0 is in the
candidate's record.

Revision code
-------------

Tie clustering merged the four revision bits onto one tie-low cell
(``tie_low_19``) on a scratch top build, before the cells were set apart.
With the 4_2_revision stage each pair stands beside its read gate, within
10 um of its pin, fixed and under dont_touch, and it stayed so through
detailed placement, the clock tree and global routing; the global route's
guides of the four bit nets lay on Metal1 to Metal3. ``check-revision``
failed on a revision-0 layout read against the revision-1 design file.

Bench and mutants
-----------------

The seed-2 probe caught 24 of 30 on the 1.3 bench with the new ID, and 28
of 30 and 18 of 20 in control with the new tests. Its survivors are the
fabric reset's copy in the core domain stuck released (the only port-level
difference is whether a write cut by a fabric reset lands one core cycle
earlier, which the interface note leaves open), a station's history quality
bit, and two station control mutants, the last three equivalent at the
top's ports by argument and by a scratch RTL with all three changes that
passed every run. The seed-3 probe caught 25 of 30 at first and 27 of 30
and 19 of 20 with three more tests. The sign-off draw caught 26 of 30 and
18 of 20 at the top and 29 of 30 and 18 of 20 at the station, with coverage
of 99.25% and 99.00% (top) and 99.69% and 99.19% (station). None of the
equivalence arguments was proved formally.
