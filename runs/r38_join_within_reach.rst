Join within reach after a load
==============================

One new top layout of main's RTL after the pacing and summary-capture
changes below, and the station built again from an empty build folder at
the same flow inputs as run r36. Both levels were built at commit
``7878652`` at the flow's thread counts, and sign-off and the own checks ran
on that build with the bench of ``dc014c3``.

Cause and repair
----------------

In the top of r37 the pacing block registered ``reach`` from the sampled
``lnk_bx`` and X, so in the cycle after a load of X it held the comparison
with the X from before the load, and a joiner was admitted on
``reach && !loaded``. That refused every join in that cycle, while the
stations that the joiner led by more than LIVE_LAG still left: the set
emptied and X was loaded again from the joiner, so the crossings between the
two loads were never read. ``ac5242c`` takes readiness and reach against the
X that the edge leaves (``x_next``), admits a joiner on reach alone and lets
the first strobe after a held-back load come at the first spaced cycle;
``loaded`` is gone.

Reading the other users of X and of the load for the same fault: X reaches
only the pacing block and the PACING_STATUS register; the load reaches the
summary capture and the track input as the start of a run. In the summary
capture, the first mark of a strobe issued before a load was written after
the load and opened the new run, so a mask of the new run was answered from
that word. ``738b70b`` clears the first mark of every strobe in flight at a
load, in the queue and in the capture register, and loads the capture
register's data only on a capture (the load also opens its clock gate).

Test
----

Bench test ``load_reach`` (run after ``links``, ``handover`` and
``load_join`` in one simulation, in the top's, revision 1's and the
station's design files) has three cases. In the first, links 0 and 1 send
from 0xE11 and 0xE4D, one beat a cycle with link 1 one cycle behind, so
that station 1 becomes eligible in the cycle after X is loaded with 0xF10,
59 crossings ahead of it; it checks PACING_STATUS against station 1's
LINK_STATUS in traffic, that X is loaded once, and that every word from
0xF13 carries station 1's own record. The second holds a load back by the
strobe spacing and sends each mask eight cycles after its strobe, so a
strobe one cycle late loses its word. The third checks that the word of a
strobe issued before a load does not answer a mask of the new run
(STALE_TRACKS 1 for 0x6DF).

On ``9c73c9b`` (the RTL of r37) with this bench, 177 failures; the first
ones are the words and the status of the first case:

.. code-block:: text

   trigger word expected bx 3859 bits 82 cand ...a81d flags d, got bx 3859 bits 00 cand 0 flags f
   load reach: P 2 ... X 336 ... station 1 at 340 (10 ahead of X, 8 crossings between the reads)
   load reach: 59 of 1078 words from F13 to 348 do not use station 1 ...

and the second case reports 99 of 99 words wrong. On ``ac5242c`` (pacing
changed, capture not yet) the first two cases pass and the third fails
(2 failures, STALE_TRACKS 0 where 1 is expected for the mask of 0x6DF). On
``dc014c3`` every case passes, with X loaded once at 0xF10 and station 1 70
crossings ahead of X across the two reads.

Weaknesses of the test, found by reasoning: the first case meets the fault
in one cycle only (station 1 eligible at a+6, 59 ahead, with ALIGN_DEPTH 0),
so a change of one pipeline stage moves that cycle and the case then passes
without exercising it, as for ``load_join``; the second case catches only a
strobe that comes late, not one that comes early; the status check accepts
a lead, less the crossings counted between the two reads, of 57 to 64
rather than one value, since the two registers are sampled at different
points before their responses.

Layout and sign-off
-------------------

Both levels were built from an empty build folder with ``make signoff
SIGNOFF_ARGS=--record`` at ``7878652`` (RTL, flow and bench equal to
``dc014c3``). The station's final DEF equals r36's (base digest of its 443,889
lines unchanged), so the station's layout and figures are r36's. The top took
142 minutes from its views to GDS on this machine: global route 9 minutes
(setup +0.002 ns, fast hold -0.018 ns before the ECO, 479 hold cells, 2.6%),
detailed route with its antenna rounds 65 minutes, and the ECO 52 minutes
(33 hold pins in round 0, whose route took 30 minutes, then 1 in round 1 and
none in round 2; antenna repair on 3 nets in round 0 and on 1 net in round 1). The station took 88 minutes.

The worst setup paths at global route and in flat timing are the pacing
block's reach and readiness registers and its clock gate enables, which
now take the X that the edge leaves; flat timing gives them +0.235 ns and
more at the slow corner.

.. list-table::
   :header-rows: 1

   * - Top
     - r37
     - r38
   * - Verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks, levels on the station's run
   * - Setup, slow; hold, fast (both modes)
     - +0.591 ns; +0.042 ns
     - +0.235 ns; +0.038 ns
   * - Power on the workload (goal 79.17 mW)
     - 65.82 mW
     - 66.20 mW
   * - Static IR drop
     - 1.13%
     - 1.13%
   * - DRC, LVS, antennas, router
     - 0, pass, 0, 0
     - 0, pass, 0, 0
   * - Mutants caught
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20 (survivors 0, 2, 22, 26, 92, 95, 102, 104, 110, 111)
   * - Coverage, lines and branches
     - 99.33%, 99.41%
     - 99.33%, 99.42%
   * - Cell area (sign-off)
     - 292,019 um2
     - 302,544 um2
   * - Hold cells (shared list)
     - 393, 2.20%
     - 513 (479 ``holdN``, 34 ``eco_hold_R_N``), 2.77%
   * - Data transitions over 1.0 ns (``check-slew``)
     - 5 pins, worst 1.074 ns
     - 1 pin, 1.261 ns at ``_11988_/A1``
   * - Largest top bank clock lead, slow (``check-clock``)
     - 0.237 ns (bank 0), met
     - 0.278 ns (bank 0), met
   * - Station port bits outside budget (``flat-timing``)
     - 0 of 1,180
     - 1 of 1,180 (``u_station0/lnk_bx[4]``, early by 0.008 ns)

The station's sign-off ran on the rebuilt station with the new bench
(``--record``) and gave SIGNOFF PASS with 29 checks and the figures of r36
(setup +0.198 ns, hold +0.028 ns, 12.90 mW, IR drop 0.30%, mutants 28 of 30
and 18 of 20, coverage 99.71% and 99.21%).

Own checks on the same build: four-state, scan (station 8 chains of 320 to
328 flops, top 9 of 102 to 1,563), clock (both levels at the slow corner
4.220 ns insertion and 0.636 ns skew, fast 1.833 ns and 0.267 ns), hold
cells, outline, TopMetal2 spacing (27.8 um), spare reach (top 184 cells in
23 islands, 1.79% of 10,295, reach 285 um for ``core_clk`` and 280 um for
``fab_clk``) and revision pass. The base digest failed on the top against
r37's digest, as it must with a changed top, and passed once written again
from this build. Two top targets fail:

.. code-block:: text

   navsari_msa from build/navsari_msa/6_final.odb, parasitics from build/navsari_msa/6_final_slow.spef, slow corner
   worst _11988_/A1 1.261 ns against 1.000 ns
   1 pins over 1.0 ns

   1180 port bits over 4 instances: 1 outside budget, 0 without a budget or a station net
     u_station0/lnk_bx[4] MISS
   FLAT FAIL (func, slow)      (shift, slow: the same bit; fast: pass)

The ECO's last round (round 2) found no hold pin and no slew to repair on
its own extraction, so the slew miss stands after it. Flat setup and hold
pass in both modes (func slow: setup +0.235 ns, hold +0.033 ns); the one port
bit misses its early (hold) budget by 8 ps, which no stage repairs, since the
top's repair reads the station outputs' budgets as late arcs only. Both
misses stand in signoff/pending.

Not run on this build: the release bars, ``make handoff``,
``make revision-trial``, ``make fix-cases``, ``make fix-trial`` and the
power breakdown. No ECO script or metal patch beyond the flow's own ECO
stage was used, and none of an earlier run is needed by this one.
