Repairs of the issue rule, the pacing hand-over and the AHB-Lite answer
=======================================================================

One new layout of both levels on main after the repairs below, built from
an empty build folder at the flow's thread counts: the station with commit
``3b60cc0`` (its RTL and flow inputs equal main's since), the top with
commit ``5ba1aad``. Sign-off and the own checks ran on main's commit named
in each section.

Causes and repairs
------------------

Old summaries answered as new. The issued check judged a mask's crossing T
only against X and the count of strobes since X was loaded. While the
pacing set stayed empty neither moved, so 3,840 crossings later every mask
was again among "the last 256 issued"; the count took in strobes whose
summaries reach the top banks only 9 or 10 edges later; and nothing marked
a word as written before a pause, a load or a restart of the numbers. The
check now runs against the top banks' own write frontier: a run starts at
each load of X, is opened by the write of its first strobe (carried through
the capture queue), counts each write at the edge that does it, and empties
its window on a mask at or ahead of the frontier or behind the mask before
it. The strobe count is gone.

Hand-over of the pacing set. A station could join a non-empty set with any
lead over X below 2048, so after a hand-over X could lie 319 crossings
behind the only station left, below the crossings its banks hold. A station
now joins a non-empty set only within 127 crossings of X; one further ahead
makes the others leave, the set empties for a cycle and X loads from it.
A simulation check in the pacing block fails if a ready station of the set
leads a strobe by more than 128.

AHB-Lite after a fabric reset. The slave sat in its synchronised reset
until the second ``fab_clk`` edge after ``fab_rst_n`` rose, answering with
HREADYOUT high and OKAY, so a transfer at the first or second edge ended
OKAY and was lost. Two flops without reset, clocked while that reset is low
and over the response, now give such a transfer the two-cycle ERROR.

Hold-cell count. ``check-hold-buffers`` matched ``hold[0-9]+``,
``hold_patch_N_N`` and ``eco_hold_N`` only, so the ECO's
``eco_hold_ROUND_N`` cells and global route's ``hold_load_N`` copies were
not counted. Every inserting stage now names its cells through one list,
flow/common/hold_cells.txt, which the check reads; a name outside the list
stops the stage.

Tests
-----

Each repair has bench tests, run in sign-off's bench and gate-level runs,
and the first three have reference-model tests. Every new bench test failed
on the RTL of ``3b60cc0`` (before the repairs) and passes on main's:

.. list-table::
   :header-rows: 1

   * - Bench test
     - On ``3b60cc0``
   * - ``old_run_pause`` (case A)
     - 260 failures; 256 trigger words after the disable used station 0
       (first: crossing 2861, bits 0xE1, candidate 0x9FFF, flags 0xE)
   * - ``old_run_reload`` (case B, masks 2, 7 and 8 cycles after each strobe)
     - 616 failures; 248, 248 and 107 words with the old candidate 0x9FFF
   * - ``old_run_resync`` (case C)
     - 107 failures; 103 of 440 words after the step back carry the old
       candidate
   * - ``handover`` (ALIGN_DEPTH 50 and 0)
     - 653 failures; at depth 50 all 199 words that used station 1 carry
       another crossing's record
   * - ``fabric_release``
     - 4 failures: the LIVE_LAG write and read at E1 and E2 ended OKAY with
       no wait state; the E3 cases pass

The design check allows twelve bench runs, so the new tests run after an
existing one in the same simulation (``+test=stale,old_run_pause,...``),
each seeded from its own name. Two existing expectations changed with the
repairs: ``resets`` expects a write during a fabric reset to end with ERROR,
and ``workload`` measures the crossing spacing from the 17th trigger word,
because the bench's model now sends the third mask after a load one cycle
later, as the design issues that strobe, and the measure over the whole run
read 3.001 where the steady spacing is 3.000 over 1,083 crossings.
Run on the RTL of ``3b60cc0``, ``latency`` and ``resets`` fail too, on the
new stale-track count and the ERROR after a fabric reset.

The model tests ``test_disabled_station_*``, ``test_restart_*`` and
``test_hand_over_*`` fail on the model before the change. The model writes
the top banks at the strobe, so the window between a strobe and its
top-bank write (case B) is tested in the bench alone.

The first gate-level runs at the station failed at 14.3 ns, before any
``fab_clk`` edge, on an HRESP of 1 from the refusal flops' all-ones start.
The bench now judges the slave's answer in a fabric reset from the reset's
second ``fab_clk`` edge, which the interface note gives, and the gate-level
runs pass.

Layout and sign-off
-------------------

The station's inputs are those of r35's station apart from the hold-cell
names list, and its layout came out the same: global route with 1,037 hold
cells (4.9%), final setup +0.195 ns and hold +0.040 ns (the flow's report).
The top took 63 minutes from its views to GDS at the flow's thread counts:
global route 4 minutes (setup +0.106 ns, fast hold -0.034 ns before the
ECO), detailed route with its antenna round 19 minutes, and the ECO 30
minutes (29 shift hold pins, three rounds; round 0's route 18 minutes,
against 54 minutes in r35).

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Station
     - Top
   * - Verdict
     - SIGNOFF PASS, 29 checks (commit ``b8b6820``)
     - SIGNOFF PASS, 30 checks, levels on the station's run
   * - Setup, slow; hold, fast (both modes)
     - +0.198 ns; +0.028 ns
     - +0.554 ns; +0.044 ns
   * - Power on the workload (goal)
     - 12.90 mW (15.40)
     - 66.07 mW with four stations (79.17); 14.46 mW of its own
   * - Static IR drop
     - 0.30%
     - 1.13%
   * - DRC, LVS, antennas, router
     - 0, pass, 0, 0
     - 0, pass, 0, 0
   * - Mutants caught
     - 28 of 30, 18 of 20
     - 26 of 30, 14 of 20
   * - Coverage, lines and branches
     - 99.71%, 99.21%
     - 99.11%, 98.82%

The first station sign-off run failed its gate-level runs on the bench's
check of the AHB-Lite answer at 14.3 ns (Tests, above); the bench was
mended and the station's sign-off ran again in full with ``--record``.

Own checks, on the same build: four-state, scan (station 8 chains of 320 to
328 flops, top 9 of 102 to 1,563), outline (52.6%), TopMetal2 spacing
(27.8 um), spare reach (180 um, 281 um and 280 um), revision and flat
timing in both modes at both corners (0 of 1,180 port bits outside budget)
pass. The base digest was written from this build. Two top targets fail:

.. code-block:: text

   bank u_top_banks.g_bank[3].u_bank.u_sram/A_CLK at 3.491, 140 registers at 3.832: lead 0.341 ns, limit 0.30: FAIL
   navsari_msa ... worst _15308_/A2 1.245 ns against 1.000 ns
   3 pins over 1.0 ns

Hold cells, counted by the shared list: station 1,039 (978 ``holdN``, 59
``hold_load_N``, 2 ``eco_hold_R_N``), 4.86% of the cell area; top 450 (419
``holdN``, 31 ``eco_hold_R_N``), 2.49%; the bar is 10%. The check of
``36cbdad`` read 4.57% on the same station database, since it left out the
copies and the ECO's cells. Run with ``HOLD_AREA_LIMIT=4.7`` on that
database, the new check fails (4.86%) where the old one passes (4.57%):

.. code-block:: text

   by name: hold[0-9]+ 978, hold_patch_[0-9]+_[0-9]+ 0, hold_load_[0-9]+ 59, eco_hold_[0-9]+_[0-9]+ 2
   hold buffer area 16859 um2 of 346866 um2 in standard cells other than fill: 4.86%, limit 4.7%
   HOLD BUFFERS FAIL (msa_station)

Not run on this build: the release bars, ``make handoff``,
``make revision-trial``, ``make fix-cases``, ``make fix-trial`` and the
power breakdown.
