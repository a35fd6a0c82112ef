Release 2.0 release run
=======================

One ``make signoff`` of commit ``d668da6`` from a clean clone with an empty
build folder and an empty home directory, on 15 cores, with the lock beside
the clone. It ended with exit 0 after 13,180 s (3 h 40 min): both levels
from synthesis to GDS, sign-off at both levels and every own check. The
flow of ``d668da6`` is that of the candidate's commit ``dcb6f40``; the
commits between them change documents and run records only.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Record
     - Setup
     - Hold
     - IR drop
     - Power
     - DRC
   * - ``msa_station``
     - SIGNOFF PASS, 30 checks
     - 17 of 17 within tolerance
     - +0.155 ns
     - +0.060 ns
     - 0.37%
     - 16.21 mW
     - 0 (1,155 s)
   * - ``navsari_msa``
     - SIGNOFF PASS, 31 checks
     - 17 of 17 within tolerance
     - +0.045 ns
     - +0.043 ns
     - 1.13%
     - 83.34 mW
     - 0 (2,856 s)

Each level has one check more than in r28, the lock, which passed. Every
figure of both reports equals the candidate's (run r28) apart from the
bench's simulation time, among them wire length (1.3368 and 2.3414 m), cell area, timed endpoints, mutants (29 of 30
and 18 of 20 at the station, 26 of 30 and 18 of 20 at the top) and coverage.

* Base digest: both final DEFs equal runs/base_2_0.digest (442,907 and
  503,891 lines), so the layout is r28's.
* Own checks, all pass with r28's figures: four-state (20 control bits, ID
  4d534120); scan, station 8 chains of 319 to 328 flops and top 9 of 102 to
  1,561; clock across both levels 3.967 ns insertion and 0.474 ns skew
  (slow), 1.794 ns and 0.212 ns (fast), bank leads 0.007 to 0.221 ns; hold
  cells 5.55% and 2.03%; outline 1.4997:1 at 52.3%; TopMetal2 closest pair
  27.8 um; spare reach 175 um (station), 278 um on each clock (top);
  revision code 4 bits, value 0; flat timing, func setup +0.045 ns and hold
  +0.107 ns (slow), setup +2.569 ns and hold +0.049 ns (fast), shift setup
  +16.613 and +18.396 ns, 0 of 1,180 station port bits outside budget.
* ``make handoff`` on this build took 5 min 23 s. Every view of both levels
  equals r28's byte for byte except the GDS and SPEF files, whose headers
  carry the date, and the manifests, which name the commit. The SPEF files
  equal r28's once their date lines are left out, and KLayout's
  ``strmcmp`` finds both GDS files equal to r28's (it returns 1 on a pair
  that differs).

The top's worst setup path is r28's, ``track_valid_bx[10]`` to ``fire[5]``
(+0.045 ns). Of its 6.73 ns of data delay, 1.69 ns is one
``sg13g2_nor4_2`` driving 131 fF through a long wire to a placement buffer,
which timing repair left at that size. The path meets its limit, and it was
not changed in this release.

Stage times were longer than r28's, since the station's sign-off, the
station's release bars and two bench runs ran beside the top's route and
ECO:

.. list-table::
   :header-rows: 1

   * - Stage
     - r28
     - r29
   * - Station 6_2_route
     - 883 s
     - 913 s
   * - Station 6_4_eco
     - 289 s
     - 311 s
   * - Top 6_2_route
     - 2,793 s
     - 3,555 s
   * - of it, top antenna round 0 route
     - 1,612 s
     - 2,156 s
   * - Top 6_4_eco
     - 3,084 s
     - 3,906 s

Release bars on this build, each with its own ``--out``: the station's
``signoff run --release`` ended SIGNOFF PASS (30 checks, DRC 1,231 s,
record 17 of 17) in 23 min, and the top's, after the station's, SIGNOFF
PASS (31 checks, DRC 1,175 s, record 17 of 17) in 24 min.

``make revision-trial`` on this build took 48 min and gave r28's result.
It moved revision bit 0 to its tie-high cell, one net of 7.0 um (Metal2
1.7 um, Metal3 5.3 um) with no antenna violation, and ``check-revision``
read value 1. Design, bench at ``+id_revision=21``, frozen (12 of 12),
routing, antenna, DRC (0, 2,793 s), LVS and ``equiv`` against the
revision-1 RTL all passed.

Bench after the release commit
------------------------------

Commit ``d787236`` adds one case to the bench's ``resets`` run and changes
nothing else. With ``test_mode`` high, both clocks are stopped, the fabric
reset is pulsed (and in a second pass both resets), ``fab_clk`` returns
alone and a LIVE_LAG write starts, and ``core_clk`` returns ten fabric
cycles later. The write must end OKAY and read back. On the release RTL it
catches the top draw's survivor 20 (``test_mode`` inverted in the core's
copy of the fabric reset, which hangs the transfer), so the top's sign-off
draw is 27 of 30 and 18 of 20, and the station's stays 29 of 30 and 18 of
20, with coverage unchanged. Design, bench and gatesim passed at both levels
with this bench on r28's build, whose layout equals this run's. The seed-2
probe stays at 28 of 30 and 18 of 20 and the seed-3 probe at 27 of 30 and
19 of 20.

The remaining survivors of the sign-off draws:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Status
   * - top 1, station 1
     - quality of a bin whose newest flag is clear
     - Argument: only firing entries are compared by quality, and firing
       needs the newest flag. A station-port probe showed the difference
       only in that field.
   * - top 2
     - station read data also loaded on writes
     - Argument: the interface note defines the read data only after a
       read, and the top loads it only on reads.
   * - top 21
     - ``fabric_view_held`` inverted
     - Open behaviour: a sweep of 401 fabric-reset points across a write
       differs at 30, each a cut transfer that keeps the old value, which
       the interface note allows.
   * - top 103, station 100 and 109
     - window history kept while the link is down, or not reset
     - Argument: the stale history reaches only the first summaries after
       the link returns, which the top does not use before its pacing set
       has W strobes.
   * - top 109
     - bit 3 of the run counter's restart value
     - Equivalent by a scratch proof on a copy of the counter (its only
       reader equal in every reachable state); that the reader is the only
       one is read from the RTL. The proof is not in the repository.

None of these arguments is a formal proof of the design, and the probes
and sweeps were scratch benches that are not project tests.
