Release 1.1
===========

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
``7741d61`` with an empty build folder and took 8,343 s on 15 cores.
Both levels went from the RTL to GDS, each was judged by the sign-off
command with ``--record``, which wrote runs/signoff.csv, and every own check
ran. Then the pending rows that nothing failed under were taken out (commit
``fef41ff`` for the station's row, ``b849747`` for the rest, which leaves the
list empty; no build stage reads it), the clone was brought to each commit in
turn, and each level was judged again on the same build with
``signoff run --release``.

What changed since r14
----------------------

* Clock gate copies at the top: a gate whose registers span more than
  1.2 mm gets a copy beside each group (r16). Balance target at the slow
  corner 3.409 ns with 348 pad buffers (r14: 4.811 ns, 673).
* The top's repair stages read each station output's budget as a late arc at
  the slow corner (r16).
* ECO: up to three rounds with a setup repair; a round with nothing to mend
  keeps the database it found, written before its extraction (r16, r17); a
  driver left over its load gets the next stronger cell; a repair that stops
  with RSZ-0074 leaves its round to go on.

Station
-------

The record run::

    FAIL  electrical   19 of 20 items passed
            fail pending/capacitance/*: nothing fails under the pending row msa_station:electrical:capacitance/*: remove the row
    SIGNOFF FAIL msa_station (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

With the row gone, the release bars::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS msa_station: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.138 ns (slow) and hold +0.060 ns (fast) in both modes, DRC 0 (862
rules), LVS, routing, antennas, IR drop 0.28%, power 15.81 mW, mutants 29 of
30 and 18 of 20, coverage 99.69% and 99.19%, 19,524 cells placed on the frozen
outline. The ECO gave ``_20490_`` (an ``sg13g2_inv_1`` on the enables of three
clock gate copies) an ``sg13g2_inv_2`` in round 0 and found nothing to mend in
round 1. The flow's final report read +0.137 ns of setup.

Top
---

The record run::

    FAIL  electrical   19 of 20 items passed, 118 s
            fail pending/*: nothing fails under the pending row navsari_msa:electrical:*: remove the row
    FAIL  slack        36 of 37 items passed, 118 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row navsari_msa:slack:setup/func/slow_1p08V_125C: remove the row
            fail msa_station: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  drc          3 of 3 items passed, 4658 s
    SIGNOFF FAIL navsari_msa (not signed off): 27 passed; failed: slack, electrical; open: levels; not applicable: frozen, rebuilt, faults, record

Setup and the electrical limits passed; only their pending rows from r14
failed. The levels check found no station run for the GDS because the
station's release-bar run had emptied its folder to run again when the
top's run read it.

The release bars ran while the record run was still in its DRC, so their
record check compared with r14's row and failed on it alone::

    FAIL  record       14 of 17 items passed, 0 s
            fail setup_slack_ns: 0.15024, recorded as -0.10691 (within 0.15)
            fail wire_length_um: 2.3329e+06, recorded as 2.3835e+06 (within 4.77e+04)
    SIGNOFF FAIL navsari_msa (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Every other check passed in that run, levels and DRC (0 markers) among
them. Run again once the record was written, it failed on the record's power
alone::

    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 80.538, recorded as 17.309 (within 0.346)

The record run had found no station run for the GDS (above), so its power
left out the four stations' 15.81 mW each. ``signoff run --only levels,power
--record`` on the same build, with the station's passing run in place,
wrote 80.538 mW into the record (the one figure it changed), and the release
bars ran a third time::

    PASS  drc          3 of 3 items passed, 712 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS navsari_msa: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.150 ns (slow, ``track_valid_bx[0]`` to ``fire[5]``) and hold
+0.044 ns (fast) in both modes, electrical limits met, clock-pin slew 77.4 ps
(typical), IR drop 1.02%, power 80.54 mW, mutants 26 of 30 and 17 of 20,
coverage 99.00% and 98.65%, 14,988 cells placed. The flow's final report read
+0.150 ns and +0.042 ns. In the ECO, round 0 patched ten hold pins; round 1's
electrical repair stopped with RSZ-0074 and the round found nothing else to
mend, so the database of its start stands.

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
     - pass: insertion 2.173 ns, skew 0.553 ns (slow); 0.988 ns, 0.268 ns (fast)
   * - Clock, both levels
     - pass: insertion 4.005 ns, skew 0.592 ns (slow); 1.840 ns, 0.309 ns
       (fast); bank leads 0.03 to 0.22 ns
   * - Hold buffers
     - pass: 5.39% station, 2.60% top
   * - Outline
     - pass: 1.4997:1, 51.9%
   * - TopMetal2 spacing
     - pass: 27.8 um
   * - Flat timing, func
     - pass: setup +0.150 ns (slow), +2.607 ns (fast); hold +0.076 ns (slow),
       +0.045 ns (fast); removal +1.091 ns (slow), +0.389 ns (fast)
   * - Flat timing, shift
     - pass: setup +16.637 ns (slow), +18.405 ns (fast); hold +0.076 ns
       (slow), +0.045 ns (fast)
   * - Station ports against the final budgets
     - 0 of 1,180 port bits outside, both modes, slow and fast

Flat timing (make flat-timing in the same run), from its four summaries::

    FLAT SLACK (func, slow)       setup +0.150 ns, hold +0.076 ns, recovery +2.746 ns, removal +1.091 ns
    FLAT SLACK (func, fast)       setup +2.607 ns, hold +0.045 ns, recovery +5.446 ns, removal +0.389 ns
    FLAT SLACK (shift, slow)      setup +16.637 ns, hold +0.076 ns
    FLAT SLACK (shift, fast)      setup +18.405 ns, hold +0.045 ns
    1180 port bits over 4 instances: 0 outside budget, 0 without a budget or a station net (each of the four)

Hand-off and pictures
---------------------

``make handoff`` in the same clone, after the sign-off runs, built every view
of both levels from r18's databases (GDS, LEF, Liberty at slow, typical and
fast with the mean register latency files, netlists with and without
physical cells, SPEF of each corner, SDC of both modes, the station's budget
table) and the four flat reports, and exited 0 ("make handoff: views and flat
reports in build/handoff").

An earlier ``make pictures`` on the same build started rebuilding the
station from its stitch stage, because the stamps let the shell expand the
``$_`` in ``SCAN_NOT_LAST`` to the last argument of whatever started make
(fixed in commit ``2681d78``). It was stopped while it was still checking
stamps; only ``4_3_stitch.odb`` had been rewritten, after the station's
sign-off runs, and nothing that sign-off reads. The routed pictures in runs/
were drawn from the final databases with the flow's image script directly;
the placed pictures there are r14's.

Compared with the README line by line: every figure of its targets table
for r18 is taken from the reports above.
