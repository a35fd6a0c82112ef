Late-fix stage: routing attempts and covered spare pins
=======================================================

Run r21's top trial found two lists that the late-fix stage refused: the
output of the spare inverter ``spare_s08_inv_1`` lies under a kept Metal2
wire, and with the island's other inverter the rerouted bit 3 of the live lag
broke an antenna rule. The stage now routes in attempts and names a covered
pin (flow/scripts/metal_fix_route.py, ``FIX_ROUTING_ATTEMPTS``):

* Each attempt names the layers that the new routes may use: first Metal2 to
  Metal4, then Metal2 to Metal3. The first attempt whose route leaves no
  router violation and no antenna violation on the changed nets is taken,
  and the report names it.
* A router violation between a changed net and a kept net at a pin of the
  changed net stops the stage after that attempt, with the pin, the covering
  net and the three nearest free spares of the same cell named.

Every run below is on r21's final databases (the working build), with the
stage of this record's commit and four threads. None changes r21's
figures or the release run's, since the stage is not part of ``make
signoff``.

Cause of the antenna break
--------------------------

``check_antennas -verbose`` on the refused route: bit 3 of the live lag
(877.7 um, of it 767.1 um on Metal3 and 11.3 um on Metal4) reached the gate
``_14990_/B1`` through a Metal3 run that joined its driver only through
Metal4, so the run carried no diffusion while it was etched: cumulative
ratio 249.84 against 200 on Metal3. The other loads' Metal3 pieces joined the
driver at Metal3 and read the rule with diffusion (12,648). The global
router's antenna repair by jumpers (``repair_antennas -jumper_only``, with
ratio margins of 0, 30 and 50) found no violation on the net, since its
route joined the run to the driver on Metal3; the check is therefore made on
the detailed routes. Routed on Metal2 to Metal3 alone, the net came back at
920.2 um (774.5 um on Metal3) with no antenna violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - List
     - Attempt taken
     - Result
   * - top, ``tests/cases/fix_antenna_attempts.edits``
     - 2 (Metal2 to Metal3); attempt 1 left 1 antenna violation
     - passed: 0 cells added or removed, 5 nets rerouted, 1,024.6 um
       (Metal2 189.7, Metal3 834.9), 0 antenna violations
   * - top, ``tests/cases/fix_covered_pin.edits``
     - stopped after attempt 1 (2 router shorts on Metal2)
     - refused: ``spare_s08_inv_1/Y on fix_live_lag3 lies under kept net
       entry_sum\[41\] (Metal2); nearest free sg13g2_inv_1 spares:
       spare_s08_inv_0, spare_s02_inv_1, spare_s02_inv_0``
   * - station, flow/msa_station/fix_trial.edits
     - 1 (Metal2 to Metal4)
     - as in r21: 5 nets rerouted, 212.0 um; ``signoff run
       signoff/msa_station_fix.toml --only frozen,routing,antenna`` passed
       all three
   * - top, flow/navsari_msa/fix_trial.edits
     - 1 (Metal2 to Metal4)
     - as in r21: 5 nets rerouted, 119.1 um; ``signoff run
       signoff/navsari_msa_fix.toml --only frozen,routing,antenna`` passed
       all three

``signoff run signoff/msa_station_fix.toml --only drc`` on the station's
trial passed (545 s). ``signoff run
signoff/navsari_msa_fix.toml --only drc`` on the top's trial, run after the
release run's DRCs had ended, passed (1,608 s), the station and the banks
read as black boxes as in the release's DRC.

``make fix-cases`` runs the two case lists on the top's release database and
passed (7 min 42 s). It failed, as it must, on two bad stages: with
``FIX_ROUTING_ATTEMPTS=Metal2-Metal4`` alone (the antenna case refused), and
with the stage of commit ``90a557f`` (the covered pin refused without the
covering net named, and the antenna case refused).
