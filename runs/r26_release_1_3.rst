Release 1.3 release run
=======================

One ``make signoff`` of commit ``ce4d3e2`` from a clean clone with an empty
build folder and an empty home directory, on 15 cores. It ended with exit 0
after 8,543 s (2 h 22 min): the base of both levels from the 1.2 RTL, the
base digest, the 1.3 sources, resynthesis and late fix, sign-off at both
levels and every own check.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Record
     - Setup
     - Hold
     - IR drop
     - DRC
   * - ``msa_station``
     - SIGNOFF PASS, 29 checks
     - 17 of 17 within tolerance
     - +0.087 ns
     - +0.066 ns
     - 0.27%
     - 0 (876 s)
   * - ``navsari_msa``
     - SIGNOFF PASS, 31 checks
     - 17 of 17 within tolerance
     - +0.426 ns
     - +0.037 ns
     - 1.13%
     - 0 (2,120 s)

Every figure of both reports equals the candidate's (run r25), among them
power (16.28 and 82.68 mW), wire length, mutants (29 of 30 and 18 of 20 at
the station, 26 of 30 and 18 of 20 at the top) and coverage. The lock check
found no lock beside the clone and was not applicable; run on the same clone
with the lock beside it, each with its own ``--out``, it passed at both
levels.

* Base digest: both rebuilt final DEFs equal release 1.2's (444,231 and
  499,843 lines).
* The station's LEF, its three Liberty views and their clock files equal
  release 1.2's byte for byte.
* The late fix took its second attempt (Metal2 to Metal3) with no router or
  antenna violation, 36 nets and 7,189 um, as in r24; its DEF equals r25's.
* Own checks: four-state pass (20 control bits); scan pass at both levels
  (8 chains of 319 to 328 flops; 9 chains of 102 to 1,561); clock pass
  (4.214 ns insertion and 0.542 ns skew slow, 1.966 ns and 0.282 ns fast);
  hold cells 5.71% and 1.91%; outline pass; TopMetal2 closest pair 27.8 um;
  flat timing pass in both modes at slow and fast, 0 of 1,180 station port
  bits outside budget.
* The fix's picture and both spare maps drawn from this build equal those in
  runs/.

Release bars on this build, each with its own ``--out``: the station's
``signoff run --release`` ended SIGNOFF PASS (30 checks, DRC 659 s); the
top's, after it, ended SIGNOFF PASS (32 checks with the lock, DRC 821 s, record 17 of 17).
