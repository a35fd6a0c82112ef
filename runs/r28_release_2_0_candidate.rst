Release 2.0 candidate
=====================

Both levels rebuilt on the working build from the flow of commit
``dcb6f40``, from synthesis to GDS: the station with ``make station-gds``,
then the top with ``make top-gds`` on the station's new views. The station's
sign-off ran with ``--record`` beside the top's build, and the top's after
it, each with the command that ``make signoff`` runs, and the own checks of
``make signoff`` ran beside the top's sign-off. The base digest was written
from this build first (``make base-digest``, runs/base_2_0.digest), so its
check here only shows that the check reads both DEFs; the release run
compares its own build with it.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup
     - Hold
     - IR drop
     - Power
   * - ``msa_station``
     - SIGNOFF PASS, 29 checks (record written)
     - +0.155 ns
     - +0.060 ns
     - 0.37%
     - 16.21 mW
   * - ``navsari_msa``
     - SIGNOFF PASS, 30 checks (record written)
     - +0.045 ns
     - +0.043 ns
     - 1.13%
     - 83.34 mW

The top's worst setup path runs from ``track_valid_bx[10]`` to
``fire[5]`` through 12 cells (``+0.044693 ns``); release 1.2's top had
+0.590 ns. DRC took 2,635 s at the top, beside the revision trial and
the flat timing. Mutants: station 29 of 30 and 18 of 20, top 26 of 30 and
18 of 20; coverage 99.69% and 99.19% (station), 99.25% and 99.00% (top).

Stage times against release 1.2's release run (r22), at the same thread
counts:

.. list-table::
   :header-rows: 1

   * - Stage
     - Station, r22
     - Station, r28
     - Top, r22
     - Top, r28
   * - 6_2_route
     - 1,379 s
     - 883 s
     - 3,072 s
     - 2,793 s
   * - of it, antenna rounds
     - about 400 s (3 nets)
     - 139 s (9 nets, then 2)
     - 1,849 s in its two routes (17 nets, then 2)
     - 1,665 s (23 nets and 7 kept nets in two attempts, then 1)
   * - 6_4_eco
     - 691 s
     - 289 s
     - 199 s (4 hold patches)
     - 3,084 s (14 hold patches)

The top's first antenna round routed 23 nets around every other wire, and
its first attempt left 11 violations against kept nets, so the second
routed those 7 nets as well; it took 1,612 s, more than r22's whole-level
round (1,246 s). The top's ECO took three route attempts in its first
round for the same reason. Both rounds' fill:

.. list-table::
   :header-rows: 1

   * - Step
     - Cells changed
     - Fill removed
     - Fill added
   * - Top antenna round 0
     - 36
     - 46
     - 43
   * - Top antenna round 1
     - 1
     - 1
     - 1
   * - Top ECO round 0 (14 hold patches)
     - 19
     - 33
     - 39
   * - Top ECO round 1
     - 1
     - 2
     - 3
   * - Station antenna rounds 0 and 1
     - 12 and 2
     - 15 and 3
     - 19 and 1

r22's top ECO changed 1,123 of 164,336 fill cells for its four patches.

Own checks, all pass: base digest at both levels; four-state (20 control
bits, ID 4d534120); scan, station 8 chains of 319 to 328 flops and top 9
of 102 to 1,561; clock across both levels 3.967 ns insertion and 0.474 ns
skew (slow), 1.794 ns and 0.212 ns (fast), bank leads 0.03 to 0.22 ns; hold
cells 5.55% and 2.03%; outline 1.4997:1 at 52.3%; TopMetal2 closest pair
27.8 um; spare reach 175 um (station), 278 um on each clock (top), share
1.81% at both levels; revision code 4 bits on Metal1 to Metal3, value 0;
flat timing in both modes at both corners with 0 of 1,180 station port bits
outside budget.

The revision bits' nets run on Metal1 and Metal2 (bits 0 and 1) and on
Metal1 to Metal3 (bits 2 and 3), each pair within 10 um of its read gate.

``make revision-trial`` on this build set the metal revision to 1: the
list moved bit 0 to its tie-high cell, routed as one net of 7.0 um (Metal2
1.7 um, Metal3 5.3 um) with no antenna violation, and ``check-revision``
read value 1 on the result. The sign-off command's design, bench (12 runs at
``+id_revision=21``), frozen (12 of 12, every layer from Via3 up kept),
routing, antenna, DRC (0, 3,260 s), LVS and ``equiv`` against the
revision-1 RTL all passed. ``make handoff`` built the 2.0 views of both
levels from this build.

With the late-fix lists rewritten for the 2.0 databases, ``make
fix-cases`` passed on this build: the list whose spare pin
(``spare_s17_nand2_0/Y``) lies under a kept wire was refused with the
covering net named, the antenna case passed on its second attempt, and every
revision bit reached its tie-high cell on Metal2 and Metal3. The station's
trial list passed frozen, routing, antenna and DRC. ``make fix-trial`` then
passed end to end in 63 minutes: the base digest at both levels, and
frozen (0 cells added, removed, resized or moved; 5 nets rerouted at the
station, 4 at the top), routing, antenna and DRC at both levels. The
antenna case's first attempt reached a cumulative ratio of 200.37 against
200, so the case rests on a small margin. With ``FIX_ROUTING_ATTEMPTS``
left at Metal2 to Metal4 alone, ``make fix-cases`` failed as it must.

Not run here: the release run from a clean checkout and the release bars.
