Release 1.3 candidate
=====================

``make signoff SIGNOFF_ARGS=--record`` of commit ``9f9d9ee`` on the working
build, whose base databases equal release 1.2's. The base stages were up to
date, so the run built the 1.3 resynthesis and found the late fix up to
date (made by ``make release-fix`` in run r24 with the same inputs), checked
the base digest, and ran both levels' sign-off and every own check. It took
43 minutes.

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
     - +0.087 ns
     - +0.066 ns
     - 0.27%
     - 16.28 mW
   * - ``navsari_msa``
     - SIGNOFF PASS, 31 checks (record written)
     - +0.426 ns
     - +0.037 ns
     - 1.13%
     - 82.68 mW

From the top's report: ``frozen`` 10 of 10 (0 cells added, removed, resized
or moved, 36 nets rerouted), ``equiv`` 6 of 6 against the 1.3 RTL
resynthesised, ``rtl`` 6 of 6, bench 16 of 16 items over 12 runs,
coverage 99.00% of lines and 98.67% of branches, mutants 26 of 30 and 18 of
20 in control, DRC 0 in 1,784 s, LVS pass.

The recorded top figures that moved against r21's rows: setup slack from
+0.590 to +0.426 ns (the register decode's index range, whose new wires run
to island s06 and back), power from 82.680 to 82.684 mW, wire length from
2,337,940 to 2,343,110 um, timed endpoints from 11,166 to 11,171, and the
reference netlist's cells from 10,281 to 10,243, since the reference is now
the 1.3 RTL resynthesised. The station's rows did not change.

Own checks in the same run: base digest pass at both levels, four-state
pass (20 control bits), scan pass at both levels (station 8 chains of 319 to
328 flops, top 9 chains of 102 to 1,561), clock pass (both levels 4.214 ns
insertion and 0.542 ns skew slow, 1.966 ns and 0.282 ns fast, bank leads at
most 0.238 ns), hold cells 5.71% and 1.91%, outline pass, TopMetal2 closest
pair 27.8 um, flat timing pass in both modes at both corners with 0 of 1,180
station port bits outside budget.

Not run here: the release run from a clean checkout, and the release bars
(``signoff run --release``).
