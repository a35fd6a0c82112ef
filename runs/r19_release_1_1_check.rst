Release 1.1 check
=================

``make signoff`` ran from a clean checkout of commit ``0593272``, the last
commit of release 1.1, with an empty build folder and without ``--record``.
It took 1 h 51 min on 15 cores and ended with exit 0.

* ``msa_station``: SIGNOFF PASS.
* ``navsari_msa``: SIGNOFF PASS, its levels check on the station's run of the
  same ``make signoff``.
* Every own check passed: flat timing, check-clock, hold cells, outline,
  TopMetal2 spacing, scan at both levels and four-state.
* The record check found the figures of runs/signoff.csv (run r18)
  unchanged.

This is the run that shows release 1.1 signed off by one ``make signoff``.
r18's own ``make signoff`` had ended SIGNOFF FAIL on stale pending rows and on
a levels check that read the station's folder while a release-bar run of the
station rewrote it, and its figures came from reruns of the sign-off command
on the same build (review row S1). The run's reports and logs are not kept in
runs/.
