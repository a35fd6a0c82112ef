Release 1.2 candidate, ECO of changed nets only
===============================================

Run r20's top spent about 40 minutes in each round of its ECO, since each
round cleared every signal wire and routed the whole top again through the
decap fill, and a release run would have taken about six hours. From commit
``13bca8c`` each ECO round routes only the nets that it changed
(flow/scripts/eco_rounds.py):

* A session of its own extracts the round's database; no session that
  writes a database extracts, since the extraction rewrites the wires
  without the router's patches (run r17).
* The round session mends hold and load misses as before, and lists every
  net that is new, whose pins changed, that touches a new, resized or moved
  cell, or that the incremental global route left without a wire. Antenna
  diodes leave their nets only outside the incremental global route, so
  their nets keep their wires.
* flow/scripts/eco_route.py routes the listed nets in a scratch session from
  the DEF, with every other net held as special wiring (as the late-fix
  stage does) and the scratch cropped to 20 um around their guides, and
  copies their wires into the database. A route that strays more than 10 um
  from its guides is made again without the crop. Kept nets that the router
  leaves violations against are routed again with the changed nets, up to
  five attempts.
* Antennas are checked and repaired the same way after each round.

Trial on r20's routed top
-------------------------

The new ECO ran on r20's routed top (its ``6_3_fill.odb``, with r20's
station views) in a scratch build:

.. list-table::
   :header-rows: 1

   * - Round
     - Hold pins patched
     - Nets routed again
     - Route
   * - 0
     - 9
     - 23 (22 listed, and one kept net taken in by a second attempt)
     - 636 s
   * - 1
     - 1
     - 2
     - 34 s
   * - 2
     - 0, nothing to mend
     -
     -

The antenna checks after rounds 0 and 1 found no violation. The final report
read setup +0.059 ns (slow) and hold +0.041 ns (fast).
``signoff run signoff/navsari_msa.toml --only
placement,routing,antenna,drc,lvs,slack,electrical,clocks`` on that build
passed placement, antenna, electrical, slack, clocks and routing. Its LVS
stopped on the station macro alone, since the scratch build had no sign-off
run of the station to show it clean, and its DRC was stopped after about 80
minutes, with nothing reported, to free the memory (about 30 GB) for the
record run's own top DRC. That trial ran the code of ``13bca8c`` without its
fill count, with three route attempts at most.

Station
-------

``make signoff SIGNOFF_ARGS=--record`` ran in the working build from commit
``13bca8c``. The station's stages up to the fill were r20's, unchanged, so
the station reran from its ECO. Round 0 gave ``_20490_`` a stronger inverter
for its load and routed its 4 nets again (174 s); the antenna check found 2
nets, and their 6 diodes were routed in 540 s, the second and third attempts
taking in ``bank_data[162]`` and ``bank_data[168]``, whose Metal2 wires lay
over a diode's pin; round 1 found nothing to mend. The whole ECO took about
14 minutes against 31 in r20. The fill changed in 3 and then 28 of its
48,612 cells, all beside the resized inverter and the diodes::

    SIGNOFF PASS msa_station: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - r21
   * - Setup, slow (ns)
     - +0.091
     - +0.087
   * - Hold, fast (ns)
     - +0.070
     - +0.066
   * - Power (mW)
     - 16.28
     - 16.28
   * - IR drop
     - 0.28%
     - 0.27%
   * - Cells placed
     - 19,975
     - 19,979
   * - Cell area (um2)
     - 357,584
     - 357,606
   * - Utilization
     - 56.61%
     - 56.61%
   * - DRC, router, antennas
     - 0, 0, 0
     - 0, 0, 0

The fill holds 36,427 ``sg13g2_decap_8`` and 2,927 ``sg13g2_decap_4``
(1.34 nF at 1.20 V), with 4,782 ``fill_1`` and 4,474 ``fill_2``.

Top
---

The top was built again from synthesis on the station's new views, from
09:40 to 11:12 (1 h 32 min). Its first detailed route took 4,057 s with two
antenna rounds (57 and 10 diodes), each a new detailed route of the whole
top. The ECO took 277 s: round 0 patched 4 hold pins (the shift session's
list), and its 8 nets and two kept nets that the router met
(``u_track_in.mask[10]`` and ``u_track_in.mask[17]``) were routed in two
attempts; the antenna check found nothing, and round 1 found nothing to
mend. The fill changed in 1,123 of its 164,336 cells, all in the four rows
of the patches. The final report read hold +0.041 ns (fast).

The top's sign-off ran after the station's had ended, beside the own
checks::

    SIGNOFF PASS navsari_msa: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r21
   * - Setup, slow (ns)
     - +0.150
     - +0.590 (``stn3_link_data[76]`` into station 3)
   * - Hold, fast (ns)
     - +0.044
     - +0.037
   * - Power (mW)
     - 80.54
     - 82.68
   * - IR drop
     - 1.02%
     - 1.13% (VSS), 0.73% (VDD)
   * - Cells placed
     - 14,988
     - 15,039
   * - Cell area (um2)
     - 275,284
     - 276,251
   * - DRC, router, antennas
     - 0, 0, 0
     - 0, 0, 0

The top's DRC took 2,997 s. Mutants: 26 of 30 caught, 17 of 20 in control;
coverage 99.00% of lines and 98.65% of branches. ``make signoff`` reported
no failing part; its exit status was not captured.

The fill holds 151,926 ``sg13g2_decap_8`` and 3,597 ``sg13g2_decap_4``
(5.45 nF at 1.20 V), with 4,731 ``fill_1`` and 4,076 ``fill_2``. Utilization
is 71.28% with the spares and 71.24% without (cells, banks and stations over
the core).

Pictures and maps
-----------------

``make spare-maps`` and ``make pictures`` ran on this build after the record
run: runs/ holds the spare maps of both levels and their placed, routed and
spare pictures. The station's placed picture is r20's, since its placement
did not change.

Own checks
----------

All passed in the same ``make signoff``: four-state (20 control bits), scan
at both levels (8 chains of 319 to 328 flops; 9 chains of 102 to 1,560),
clock (both levels 4.214 ns insertion and 0.542 ns skew at the slow corner,
1.966 ns and 0.282 ns at the fast; bank leads at most 0.238 ns), hold cells
(5.71% and 1.91% of cell area), outline (1.4997:1, 52.3% as placed),
TopMetal2 spacing (27.8 um) and flat timing (func setup +0.191 ns slow, hold
+0.039 ns slow and +0.041 ns fast; 0 of 1,180 station port bits outside
their budgets in either mode or corner).

Metal-only trials
-----------------

Both trials ran on r21's final databases. The station's edit list is r20's.
Its stage report::

    Cells added: 0
    Cells removed: 0
    Router violations: 0
    Nets rerouted: 5
    Wire length of the rerouted nets, um:
      Metal2 71.2
      Metal3 140.8
      total 212.0
    Antenna violations on the rerouted nets: 0

``signoff run signoff/msa_station_fix.toml --only frozen,routing,antenna,drc``::

    PASS  antenna      1 of 1 items passed, 28 s
    PASS  frozen       10 of 10 items passed, 101 s
    PASS  routing      6 of 6 items passed, 655 s
    PASS  drc          3 of 3 items passed, 1080 s

with cells added, removed, resized and moved all 0, nets rerouted 5, and no
change on the base layers, ports, pins, outline or any layer from Via4 up.

The top's first edit list (bit 3 of the live lag through island s08) failed
in the stage twice, and the stage refused it each time without writing a
database: the spare inverter ``spare_s08_inv_1`` had its output under a kept
Metal2 wire of ``entry_sum[41]``, which left 2 shorts after 10 passes, and
with ``spare_s08_inv_0`` the bit's own net, routed again across the strip
(878 um, mostly Metal3), broke an antenna rule. The list now rewires bit 1 of
the pacing setting, whose net lies within about 50 um of island s01, to the
NOR4 ``_09394_`` through that island's NAND2 and inverter::

    Cells added: 0
    Cells removed: 0
    Router violations: 0
    Nets rerouted: 5
    Wire length of the rerouted nets, um:
      Metal2 47.2
      Metal3 71.9
      total 119.1
    Antenna violations on the rerouted nets: 0

``signoff run signoff/navsari_msa_fix.toml --only frozen,routing,antenna``::

    PASS  antenna      1 of 1 items passed, 31 s
    PASS  frozen       10 of 10 items passed, 51 s
    PASS  routing      6 of 6 items passed, 1407 s

with cells added, removed, resized and moved all 0, nets rerouted 5, and no
change on the base layers, ports, pins, outline or any layer from Via4 up.
The top trial's DRC was not run beside the record run's top DRC, since the
scratch top DRC above had grown to about 30 GB of the machine's 48. Once the
record run had ended, ``signoff run signoff/navsari_msa_fix.toml --only drc``
ran in a folder of its own::

    PASS  drc          3 of 3 items passed, 2545 s

Not run
-------

* The release run of 1.2 (``make signoff`` of the release commit from a
  clean checkout with an empty build folder).
* Equivalence, timing and the testbench on either trial.
