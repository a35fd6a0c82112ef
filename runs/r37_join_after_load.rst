Join in the cycle after a load
==============================

One new top layout on main after the pacing repair below, with the
station of run r36 (built at ``3b60cc0``; its flow inputs are unchanged, so
make rebuilt nothing of it). The top was built at commit ``955e1d4`` at the
flow's thread counts, and sign-off and the own checks ran on that build with
the bench of ``cbe33df``.

Cause and repair
----------------

The pacing block compares each station's sampled ``lnk_bx`` with X in a
register (``reach``), so the comparison is one cycle old. In the cycle after
a load of X it still held the comparison with the X from before the load.
A station that became eligible in that cycle was judged against the old X
(0 in the case below, against which 0xAC2 reads as behind X), joined the
set 300 crossings ahead of the X just loaded, and station 0 left. X was kept,
so station 1's aligned reads landed on crossing X + 256 and its summaries
carried other crossings' records. Readiness has the same age, and the strobe
already waits on ``loaded`` for that reason. The join now waits on it too:
a station joins a non-empty set on ``reach && !loaded``. No other decision
of the top compares with X through a register.

Test
----

Bench test ``load_join`` (run after ``links`` and ``handover`` in one
simulation): links 0 and 1 start at 0x897 and 0x9C3, one beat per cycle,
with link 1 one cycle behind, so that station 1 becomes eligible in the
cycle after X is loaded from station 0. It checks PACING_STATUS against
station 1's LINK_STATUS in traffic, that X was loaded twice, that no word
uses a station with masks 305 crossings behind link 1, and that masks for
the strobed crossings find station 1's own records.

On the pacing block of ``68f1584`` the pacing block's own simulation check
stops the run at 6,356 ns. With the error limit raised the bench reports 263
failures, the first ones being the words of the case:

.. code-block:: text

   trigger word expected bx 2457 bits 00 cand 0000000000000000 flags f, got bx 2457 bits 82 cand 000000000000ba21 flags d
   load join: P 2, lnk_live 3 and X 9fd in traffic, with station 1 at b33 (310 ahead of X), expected P 2, lnk_live 3 and station 1 at most 127 ahead of X
   load join: 193 of 456 words with masks 305 behind link 1 use a station, the first bx 2457 bits 82 cand 000000000000ba21 flags d, the record of crossing a99

On ``955e1d4`` it passes, with X loaded at 0xAC2 and station 1 10 crossings
ahead of X in traffic. The bench's reference already judges a join against
the current X. The test hits the fault only when station 1 becomes eligible
exactly one cycle after the load, and a change of a pipeline stage would
move that cycle. It then still passes, and it no longer exercises the cycle.

Layout and sign-off
-------------------

The top took 45 minutes from synthesis to GDS: global route 4 minutes
(setup +0.085 ns, fast hold -0.039 ns before the ECO, 378 hold cells),
detailed route with its antenna rounds 19 minutes, and the ECO 13 minutes
(15 shift hold pins, three rounds; round 0's route 5 minutes).

.. list-table::
   :header-rows: 1

   * - Top
     - r36
     - r37
   * - Verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks, levels on the station's run
   * - Setup, slow; hold, fast (both modes)
     - +0.554 ns; +0.044 ns
     - +0.591 ns; +0.042 ns
   * - Power on the workload (goal 79.17 mW)
     - 66.07 mW
     - 65.82 mW
   * - Static IR drop
     - 1.13%
     - 1.13%
   * - DRC, LVS, antennas, router
     - 0, pass, 0, 0
     - 0, pass, 0, 0
   * - Mutants caught
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20 (same survivors)
   * - Coverage, lines and branches
     - 99.11%, 98.82%
     - 99.33%, 99.41%
   * - Cell area; cells placed
     - 295,343 um2; 16,964
     - 292,019 um2; 16,609
   * - Hold cells (shared list)
     - 450, 2.49%
     - 393 (378 ``holdN``, 15 ``eco_hold_R_N``), 2.20%
   * - Data transitions over 1.0 ns (``check-slew``)
     - 3 pins, worst 1.245 ns
     - 5 pins, worst 1.074 ns
   * - Largest top bank clock lead, slow (``check-clock``)
     - 0.341 ns (bank 3), missed
     - 0.237 ns (bank 0), met

The station's sign-off ran again on r36's station with the new bench
(``--record``) and gave SIGNOFF PASS with 29 checks and the figures of r36
(setup +0.198 ns, hold +0.028 ns, 12.90 mW, mutants 28 of 30 and 18 of 20,
coverage 99.71% and 99.21%); runs/signoff.csv kept its station rows.

Own checks on the same build: base digest (written again from this build,
then passed), four-state, scan (station 8 chains of 320 to 328 flops, top 9
of 102 to 1,563), clock (both levels at the slow corner 4.398 ns insertion
and 0.621 ns skew, fast 1.902 ns and 0.217 ns), hold cells, outline,
TopMetal2 spacing, spare reach (top 184 cells in 23 islands, 1.78% of 10,338,
reach 278 um for ``core_clk`` and 280 um for ``fab_clk``), revision and flat
timing (0 of 1,180 port bits outside budget) pass. One top target fails:

.. code-block:: text

   navsari_msa from build/navsari_msa/6_final.odb, parasitics from build/navsari_msa/6_final_slow.spef, slow corner
   worst place5525/A 1.074 ns against 1.000 ns
   5 pins over 1.0 ns

The ECO's slew repair still leaves a few pins over after its last round,
as in r36, and the miss stays in signoff/pending. The bank lead that r36
missed is met here with no change of the tree stage, so that stage still
does not hold the top banks to the bar, and a later layout may miss it
again.

Not run on this build: the release bars, ``make handoff``,
``make revision-trial``, ``make fix-cases``, ``make fix-trial`` and the
power breakdown. No ECO script or metal patch was used.
