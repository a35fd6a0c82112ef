Release 1.2 candidate
=====================

Spare-cell islands and decap fill went into the flow of both levels, and
``make signoff SIGNOFF_ARGS=--record`` ran on the candidate in the working
build. The station was built and judged; the top was built to GDS. The
late-fix stage was tried on the station's release database.

Spares and decap fill
---------------------

The islands are placed by flow/scripts/place_spares.py after the scan
stitch, on a grid over each level's logic region, fixed, with their inputs
tied and their gates under dont_touch:

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Spares
     - Ties
     - Share of logic cells
   * - ``msa_station``
     - 19
     - 266
     - 95
     - 1.77% of 15,001
   * - ``navsari_msa``
     - 12
     - 168
     - 60
     - 1.78% of 9,434

Three faults were found on the way and fixed before the run:

* The station's tree stage removes buffers left without loads after it moves
  the bank clock drivers, and it took the spare buffers too::

      [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_s00_buf0

  The loop now passes over cells under dont_touch.
* The filler placement stops on a gap that its cells cannot fill::

      [ERROR DPL-0002] Could not fill gap of 2 sites (0.96x3.78 um) at (436.32, 11.34) um

  The decap fill now takes the plain fill cells narrower than the narrowest
  decap cell as well.
* In the ECO, the plain fill after each round's route, in the same session as
  the decap fill, took no account of it and put 45,032 cells over it (93,640
  fill cells where the first route had 48,615). The ECO now fills once, ahead
  of the route, and the final stage checks the placement.

Station
-------

The flow's final report read setup +0.090 ns and fast hold +0.059 ns. The
decap fill took the first detailed route from 885 s (r18) to 1,480 s and the
ECO from 631 s to 1,880 s, on a machine shared with other runs; round 0 gave ``_20490_`` a stronger inverter
and mended one setup path, and round 1 found nothing to mend::

    SIGNOFF PASS msa_station: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r20
   * - Setup, slow (ns)
     - +0.138
     - +0.091
   * - Hold, fast (ns)
     - +0.060
     - +0.070
   * - Power (mW)
     - 15.81
     - 16.28
   * - IR drop
     - 0.28%
     - 0.28%
   * - Cells placed
     - 19,524
     - 19,975
   * - Cell area (um2)
     - 350,460
     - 357,584
   * - Utilization
     - 56.06%
     - 56.61% (56.21% without the spares)
   * - DRC, router, antennas
     - 0, 0, 0
     - 0, 0, 0

The fill holds 36,431 ``sg13g2_decap_8`` and 2,924 ``sg13g2_decap_4``
(1.34 nF at 1.20 V), with 4,780 ``fill_1`` and 4,473 ``fill_2`` in the gaps
too narrow for a decap cell.

Station metal-only trial
------------------------

``make station-fix`` applied flow/msa_station/fix_trial.edits to the
station's r20 database: bit 23 of the thresholds reaches ``_13863_/B1``
through the spare NAND2 of island s09, both inputs on the bit, and the
island's spare inverter, so the function is unchanged. The stage's report::

    Cells added: 0
    Cells removed: 0
    Router violations: 0
    Nets rerouted: 5
    Wire length of the rerouted nets, um:
      Metal2 67.1
      Metal3 140.8
      total 207.9
    Antenna violations on the rerouted nets: 0

``signoff run signoff/msa_station_fix.toml --only frozen,routing,antenna,drc``
kept the base layers, ports, pins, outline and the layers from Via4 up:

::

    PASS  antenna      1 of 1 items passed, 28 s
    PASS  frozen       10 of 10 items passed, 70 s
    PASS  routing      6 of 6 items passed, 718 s
    PASS  drc          3 of 3 items passed, 1207 s
    SIGNOFF PARTIAL msa_station_fix (not signed off): 4 passed

The frozen figures: cells added 0, removed 0, resized 0, moved 0, nets
rerouted 5. A second frozen run that listed every metal and via layer showed
which layers changed: Metal1, Via1, Metal2, Via2 and Metal3, each only on the
trial's nets (for example ``threshold[23] (Via2_YX new at 850.08 656.04)``);
Via3 and every layer above were unchanged.

The five nets are the bit's own net, whose pins changed, the two tie nets
that lost the spare inputs, and the two new nets. Equivalence, timing and the
testbench were not run on the trial.

Top
---

The top was built from the station's r20 views. At global route the flow read
setup +0.111 ns (slow) and hold +0.048 ns (fast), with no overflow and hold
cells at 3.0% of cell area. The decap fill before the first detailed route
placed 151,917 ``decap_8`` and 3,543 ``decap_4`` (5.45 nF), with 8,729
narrow fill cells. The first detailed route took 2,930 s against 472 s in
r18 and ended with 0 violations, and its antenna round found 17 nets. The
ECO patched 9, 2 and 5 hold pins in its three rounds, each followed by a new
detailed route of the whole top of about 30 minutes, and in each of rounds 1
and 2 electrical repair stopped with RSZ-0074.

The top's ECO had not ended when this record was written, so the top has no
final report, sign-off run or metal-only trial yet. Its trial edit list
(flow/navsari_msa/fix_trial.edits: bit 3 of the live lag through the spare
NAND2 and inverter of island s08) has passed only the edit step, on the top's
global-route database, and a top DRC of a fix on the release 1.1 copy took
over 100 minutes on the shared machine.

End of the run
--------------

The next session restarted the top's ECO from its routed database. Its
round 0 patched 9 hold pins, round 1 patched 2, and round 2 patched 5 and
stopped its electrical repair with RSZ-0074; at about 40 minutes a round,
with the whole top routed again each time, a release run was expected to
take about six hours. The run was stopped in round 2 once the ECO that
routes only the changed nets (run r21) was tried on the same routed
database. r20 has no top final report, top sign-off or top trial, and its
top rows were never recorded.

Not run
-------

* The own checks of the candidate (scan, four-state, clock, hold cells,
  outline, TopMetal2 spacing, flat timing).
* The top's sign-off with the record, the release run of 1.2 and the top's
  metal-only trial.
* Equivalence, timing and the testbench on the station's trial.
