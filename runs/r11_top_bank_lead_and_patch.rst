Top with the banks level with their registers and a higher hold patch target
=============================================================================

The top of r10 rebuilt by ``make top-gds`` from its clock tree on commit
``9cf3bf7``, on r10's station (the same database), with two settings changed
from what r10's own checks and final reports showed:

* ``BANK_CLOCK_LEAD`` 0.2 to 0.0 ns. Balanced 0.2 ns ahead after the tree, the
  top banks led their registers by 0.27 to 0.58 ns once routed (slow corner,
  limit 0.3), and the earliest bank set the skew across both levels at
  0.809 ns (limit 0.8).
* ``HOLD_PATCH_TARGET`` 0.04 to 0.16 ns at the top. Fast hold read +0.024 ns
  at r10's last global route and -0.131 ns on its final typical extraction.

Sign-off ran on commit ``0b95938``, whose pending list drops the rows that r10
found nothing under; own checks ran on the same databases.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - r10
     - r11
   * - After the tree, banks against register mean (slow)
     - 3.636 against 3.820 ns
     - 3.824 against 3.820 ns
   * - Last global route: setup, hold slow, hold fast
     - +0.405, +0.106, +0.024 ns
     - +0.351, +0.006, +0.039 ns
   * - Hold patch cells
     - 0
     - 628 (620, 7 and 1 in three rounds)
   * - Detailed route
     - 0 violations
     - 0 violations, 416 s on 8 threads
   * - Final, typical extraction: setup, hold slow, hold fast
     - +0.390, +0.057, -0.131 ns
     - +0.390, -0.069, -0.012 ns

Sign-off
--------

``make top-signoff SIGNOFF_ARGS=--record``. At this record's writing the run
had not ended: DRC and LVS were still running after 80 minutes. Every other
check had ended:

* Pass: lock, design, size, structure, equivalence, crossings, placement,
  antennas, bench, grid, parasitics, corners, clocks (clock-pin slew at
  typical within 150 ps), constrained, gatesim, exceptions, power, macros,
  sdc, coverage, routing, IR and RTL match.
* Open, each in signoff/pending: slack, where setup and hold are met in both
  modes and removal of ``core_rst_n`` at its first synchroniser stage misses
  in shift by 0.041 ns at the fast corner and 0.015 ns at typical; electrical,
  with bank 3's ``A_DIN[24]`` at 0.622 ns against the bank's 0.595 ns slew
  limit and one buffer at 315.8 fF against 300; mutants, 25 of 30.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - r11
   * - check-clock, both levels
     - insertion 4.841 ns and skew 0.675 ns at the slow corner, 2.425 ns
       and 0.427 ns at the fast corner, pass; top banks lead their
       registers by 0.244, 0.053, 0.162 and 0.331 ns (slow), bank 3 over
       0.3; at the fast corner 0.10 to 0.22 ns, pass
   * - check-hold-buffers, top
     - 8.36% of the cell area, pass (the check now counts the patch cells;
       before, it read 4.69% here)
   * - check-tm2-spacing
     - pass, closest pair 27.8 um
   * - flat-timing, func
     - setup +0.302 ns; hold -0.122 ns (slow, 12 endpoints) and -0.026 ns
       (fast, 11); port bits outside budget 44 (slow, all scan hops) and 11
       (fast: scan hops, and one link input bit in each station)
   * - flat-timing, shift
     - removal -0.153 ns (slow) and -0.090 ns (fast); 585 and 603 port bits
       outside [0, 10] ns

The top's registers come 0.11 to 0.13 ns after the stations' in flat timing
(4.195 against 4.062 to 4.086 ns, slow).
