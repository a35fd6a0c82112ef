Release 3.0, second candidate
=============================

One ``make signoff SIGNOFF_ARGS=--record`` of commit ``74ad82d`` (the clock
zones of run r34) from a clean clone with an empty build folder and the lock
beside it, started at 04:19 on 2026-12-29, at the flow's thread counts.

Station
-------

The station's first sign-off run ended SIGNOFF FAIL on two checks, each
with nothing failing under it: the two rows that signoff/pending held for
r31's misses (setup, and port-register skew at the slow corner), which the
command asks to remove. Commit ``d729ebc`` emptied signoff/pending, the
clone was moved to it (only signoff/pending and files that no stage reads
differ from ``74ad82d``), and the station's sign-off was run again on the
same build, with ``--record``: SIGNOFF PASS, 29 checks passed. The top's
build was running beside it and went on.

.. list-table::
   :header-rows: 1

   * - Station
     - Release 2.0 (r29)
     - First candidate (r31)
     - Second candidate (r35)
   * - Power on the workload
     - 16.21 mW
     - 13.22 mW
     - 12.90 mW (goal at most 15.40)
   * - Of it clock, sequential, combinational, banks (sign-off's classes)
     - not split this way
     - not split this way
     - 3.29, 3.20, 3.18, 3.23 mW; leakage 0.04 mW
   * - Setup, slow
     - +0.155 ns
     - -0.016 ns
     - +0.198 ns (``scan_in[7]``)
   * - Hold, fast
     - +0.060 ns
     - +0.057 ns
     - +0.028 ns (``link_data[59]`` into bank 2's write data)
   * - Port-register skew, slow
     - 0.238 ns
     - 0.556 ns
     - 0.227 ns
   * - Clock skew over every sink, slow (sign-off)
     - not kept
     - not kept
     - 0.587 ns
   * - Hold cells
     - 5.55%
     - 7.3% (1,591)
     - 4.9% (1,037)
   * - Static IR drop
     - 0.37%
     - not kept
     - 0.30%
   * - Mutants
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - DRC, LVS, antenna, router violations
     - 0, pass, 0, 0
     - 0, pass, 0, 0
     - 0, pass, 0, 0
   * - Cell area
     - 356,981 um2
     - 355,780 um2
     - 346,866 um2

The flow's own final report read the same: setup +0.195 ns at the slow
corner, hold +0.040 ns at the fast one, and the registers' routed clock
arrivals from 1.658 to 2.245 ns around a mean of 1.904 ns with the banks
0.046 ns after to 0.106 ns before that mean; the tree stage's estimate had
been 1.750 to 2.273 ns around 1.969 ns, so the routed clocks now follow the
estimate that the leads were set on. The ECO patched 2 hold pins (r31: its
first round found setup misses on the link inputs).

On the final layout every link input has one to three delay cells on its
earliest path (43 with one, 86 with two, one with three), against one to
five in r31, and the most fast-corner hold slack on such a path is 0.40 ns
(r31: 0.57 ns). ``check-slew``, run by hand on this build since the
candidate's commit predates it, passed the station: 0 pins over 1.0 ns, the
worst a gate copy's SCE at 0.964 ns.

Stage times at the station (seconds, with the top's build beside it in
part): synthesis 25, placement 131, clock tree 45, global route 489, route
1,008, ECO 1,176 (three rounds, the route of round 0 736), final 59.

Top
---

The top's build went on beside the station's sign-off: the tree stage took
108 s and global routing 221 s (setup +0.057 ns at the start gate of the
pacing block, hold -0.105 ns at the slow corner before its repair), and the
route stage 1,327 s (its antenna round 320 s, 19 nets). The ECO found 46
hold pins in mode ``shift``, and the route of its round 0 took 3,243 s, most
of it in single-thread passes over the guides. The working session ended
during the ECO's first antenna round, which stopped the run, and its build
folder did not survive. The top of this candidate was not signed off and
none of its figures was judged. Its power was measured on a trial only
(release 3.0 top with r31's station, ``signoff run --only power``):
14.05 mW of its own, against 18.49 mW in release 2.0.
