# Navsari-MSA

Navsari-MSA is the sector muon-shower aggregator and long-lived-particle
trigger builder of an endcap track-finder ASIC, in IHP SG13G2 at 133 MHz.
Four hardened station partitions (`msa_station`) receive the chamber shower
records of their links, realign them by crossing in four 256x64 banks each,
remove duplicates, apply thresholds and a trailing coincidence window, and
report the two best phi bins. The top (`navsari_msa`) paces the aligned
crossings, holds the summaries in four more banks until the track finder's phi
mask for that crossing arrives, flags showers with no nearby track, and sends
one trigger word per crossing. Configuration is through an AHB-Lite slave on
the 50 MHz fabric clock.

![Routed top level: four stations along the north edge, top logic and banks in the south strip](runs/navsari_msa_routed_small.png)

Release 2.0 is the second base, released as commit `d668da6` (run r29);
its history and that of releases 1.0 to 1.3 are in the release notes
(doc/releases.rst), and each is rebuilt by one `make signoff` of its
release commit from a clean checkout. Main carries the power measures of
release 3.0, a new base that reads ID 0x4D534130 and is not released, and
the repairs of the issue rule (a mask is answered only from top-bank words
written in the current run), the pacing hand-over (a station joins a
non-empty pacing set only within 127 crossings of X, judged against the X
that the edge leaves, so also in the cycle after a load), the clearing of
strobes in flight at a load of X, the AHB-Lite answer in the first two
fabric cycles after a reset (ERROR), and the hold-cell count. Both levels of main were laid out as run r39
(runs/r39_budget_ends_and_slews.rst) from an empty build folder: the
station at commit `b715478`, equal to run r36's, and the top with main's
ECO, which holds the early ends of the station output budgets and mends
the data transitions that its electrical repair leaves (`7893dc8`, with
the buffer placement of `b1bb842`, at which the top's ECO and later stages
were built). The figures below come from r39.

## Targets and results

Figures come from run r39: both levels built from an empty build folder,
the station at commit `b715478` and the top's ECO and later stages at
`b1bb842` (RTL and bench equal to those of `dc014c3` and of main), with the
sign-off command at each level and the own checks run on that build. Rows
that name another run say so.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, core cycles per crossing | at most 3.0 | 3.000 | testbench `workload` in sign-off, r39 |
| Aligned read to trigger output | at most 17 cycles | 15 | testbench `latency` in sign-off, r39 |
| ID | 0x4D534130 | 0x4D534130 from the RTL, the layout and the four-state check | bench `ahb`, `check-fourstate`, `check-revision`, r39 |
| Station cells as placed | about 16,000 | 19,768 placed (14,898 logic cells) | r36, whose final DEF r39 rebuilt unchanged |
| Station outline | 1,419.20 x 946.34 um, 52% | 1,419.20 x 946.34 um, 52.6% as placed | `check-outline`, r39 |
| Station setup and hold, sign-off | no negative slack | +0.198 ns (slow), +0.028 ns (fast), both modes | r39 (r36 and r38 gave the same) |
| Station DRC, LVS, antennas, routing | clean | 0, pass, 0, 0 | r39 |
| Station static IR drop | at most 1.5% | 0.30% | r39 |
| Station power, workload | at most 15.40 mW | 12.90 mW (release 2.0: 16.21 mW, r29) | r39 |
| Top setup and hold, sign-off | no negative slack | +0.235 ns (slow), +0.038 ns (fast), both modes | r39 |
| Top DRC, LVS, antennas, routing | clean | 0, pass, 0, 0 | r39 |
| Top static IR drop | at most 1.5% | 1.13% | r39 |
| Top power, workload | at most 79.17 mW | 66.20 mW with each station's 12.90 mW (release 2.0: 83.34 mW, r29) | r39 |
| Hold cells (every cell a hold repair inserted, by the names of flow/common/hold_cells.txt) | under 10% of cell area | station 4.86% (1,039 cells: 978 `holdN`, 59 `hold_load_N`, 2 `eco_hold_R_N`), top 2.84% (532: 479 `holdN`, 53 `eco_hold_R_N`) | `check-hold-buffers`, r39 |
| Data transitions on the final layouts, slow corner | at most 1.0 ns | station: 0 pins over, worst 0.964 ns; top: 0 pins over, worst 0.948 ns at `place5488/A` (r38: 1 pin over, 1.261 ns) | `check-slew`, r39 |
| Spare cells and reach | 1.5 to 2% of logic cells; at most 200 um (station), 300 um (top) | station 280 in 20 islands (1.83% of 15,337), reach 180 um; top 184 in 23 islands (1.79% of 10,295), reach 285 um (`core_clk`) and 280 um (`fab_clk`); bank-channel cells not judged (station 698, up to 852 um) | `check-spare-reach`, r39 |
| Flat timing, both modes | no negative slack; every station port bit within budget | setup +0.235 ns and hold +0.033 ns (func, slow), hold +0.008 ns at fast, no negative slack in shift; 0 of 1,180 station port bits outside budget in func and shift at slow and fast (r38: `u_station0/lnk_bx[4]` early by 0.008 ns) | `flat-timing`, r39 |
| Core insertion and skew across both levels | at most 5.1 ns and 0.8 ns | station 2.357 ns and 0.587 ns (slow); both levels 4.220 ns and 0.636 ns (slow), 1.833 ns and 0.267 ns (fast); bank lead at most 0.3 ns met at every bank at both corners (largest 0.278 ns, top bank 0, slow) | `check-clock`, r39 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | closest pair 27.8 um apart | `check-tm2-spacing`, r39 |
| Scan | every chain shifts | station 8 chains of 320 to 328 flops; top 9 chains of 102 to 1,563 | `check-scan-station`, `check-scan-top`, r39 |
| No unknown control output after reset | every control bit known | 20 control bits known from the first falling edge after release | `check-fourstate`, r39 |
| Revision code | kept through every stage, value 0 | 4 bits on Metal1 to Metal3, value 0 | `check-revision`, r39 |
| Base digest | the release run's final DEFs equal the candidate's | runs/base_3_0.digest written from r39 (443,889 and 532,671 lines); no release run yet | `check-base-digest`, r39 |
| Mutants caught, station | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | r39 |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 26 of 30, 14 of 20 | r39 |
| RTL coverage, lines and branches | at least 90% | 99.71% and 99.21% (station), 99.33% and 99.42% (top) | r39 |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS at both levels with the lock (station 29 checks, top 30 with the levels check on the station's run), records written to runs/signoff.csv; every own target met, signoff/pending empty | r39 |

## Open

* Release 3.0 is not released: r39 is a candidate layout. The release run
  (one `make signoff` of the release commit from a clean checkout, whose
  digest must equal runs/base_3_0.digest), the release bars, `make handoff`,
  `make revision-trial`, `make fix-cases` and `make fix-trial` have not run
  on a 3.0 base, and there is no 3.0 release note.
* The top bank clock lead of at most 0.3 ns is met (largest 0.278 ns, top
  bank 0, r39), but the top's tree stage does not hold the top banks to
  that bar, so a later layout may miss it.
* The ECO judges shift mode once, before its first round; a later round's
  change is judged in shift mode only by flat timing on the final layout
  (which passes on r39). Its step for transitions left mends what it finds
  on the round's own extraction, and the next round judges it; a pin over
  the limit after the last round that mends something is reported by the
  ECO's judging round and `check-slew`, not mended.
* The ECO takes a station's mean register clock arrival as its clock
  pin's latency plus its timing view's mean register latency, where flat
  timing measures the mean on the flat netlist; the two were not compared
  figure by figure, and flat timing on the final layout is the judge.
* The station of r39 was built at `b715478`, before `b1bb842` changed
  flow/common/eco.tcl, so `make` on main redoes the station's ECO stage and
  all after it. The changed procedure serves only the step for transitions
  left, which the station's configuration leaves out (ECO_SLEWS_LEFT
  empty), so its final DEF is expected to stay equal to r36's; that rebuild
  was not run.
* The bench tests of a join in the cycle after a load (`load_join`, a
  station 300 crossings ahead, and the first case of `load_reach`, a station
  59 ahead) meet the fault only when station 1 becomes eligible exactly one
  cycle after the load; a change of one pipeline stage moves that cycle, and
  the tests then pass without exercising it. The second case of
  `load_reach` catches a strobe that comes one cycle late after a load held
  back by the spacing, not one that comes early, and its status check
  accepts a lead of 57 to 64 crossings after the crossings counted between
  the two reads, since the two registers are sampled at different points.
* The AHB-Lite slave's two refusal flops have no reset, because they must
  work while the synchronised fabric reset is low. At power-up the slave's
  answer is therefore defined only from the second `fab_clk` edge of the
  reset, and a transfer offered while the fabric reset is held ends with
  ERROR, with HREADYOUT low for one cycle inside the reset, which an AHB-Lite
  master that drives IDLE in reset never sees.
* Limits of the repaired issue rule, found by reasoning: a restart of the
  crossing numbers that moves them forward by less than the distance from
  the track finder's masks to the newest written crossing is not seen, so a
  mask after it can still be answered by an old word of the same number;
  masks must come in crossing order, since a mask behind the one before is
  taken as a restart. STALE_TRACKS now also counts masks that arrive before
  their crossing's top-bank write.
* A station more than 127 crossings ahead of X waits to join, and at exactly
  one crossing every three cycles X never catches up: after the slowest
  station of the set has left, a station within LIVE_LAG of the others but
  over 127 ahead of X stays out (flagged missing) until the set empties.
* The summary capture register loads its data only on a capture, so with
  every clock gate open (`test_mode`) a top-bank write held by a track read
  keeps its word. This follows by reasoning from the RTL; no bench test runs
  a held write with `test_mode` high.
* The reference model writes the top banks at the strobe, so masks between
  a strobe and its top-bank write are tested in the bench alone.
* Mutant survivors without a test. Top draw (26 of 30, 14 of 20, exactly the
  bars): 0 (a frame-error count saturation term), 2 (a window history bit in
  a quality choice), 22 (`fabric_view_held` inverted), 26 (a station's read
  register enable), 92 (a start gate's reset term), 95 (a window history
  condition on `lnk_live`), 102 (a station strobe-pending term), 104 (the
  pacing history gate's leaver term inverted), 110 (a window clear flag's
  reset) and 111 (the stale counter's gate stuck open). Station draw (28 of
  30, 18 of 20): 1, 20, 99 and 108. None is argued or proved equivalent here.
* Review rows P2 to P4 and P7 (doc/design_review.rst) are open: a late fix
  that uses an idle spare flop clocks it from a leaf net up to 482 um away;
  the banks would draw about 4.5 mW each at the full crossing rate, where
  the static IR drop is not judged; the workload strobes once in seven
  cycles against one in 3.3 in operation; two top gate enables had little
  setup at global route.
* Cells in the bank register channels are listed by the spare map and not
  held to the reach bar (station 698, up to 852 um from an island); the
  fabric clock gate of the AHB-Lite hold registers sits in bank 0's channel
  (review row V2).
* A release before 3.0 is rebuilt with the lock of its time: its own
  signoff/*.limits.toml as the locked limits. With the 3.0 lock beside it,
  its lock check fails on the changed limits and its goals check on the
  power goals.
* The late-fix stage's lists were last judged on the 2.0 databases (r28);
  its antenna case breaks the rule by 0.4 on its first attempt, so a changed
  base could move it. The stage refuses a pin that a kept wire covers and a
  net that breaks an antenna rule on every attempt.
* The sign-off DRC checks no density rule; fill to the density rules is
  left to the chip.
* No locked limit was found to misstate the requirements; no 'tool:' row.

## Building

    make station-gds        # station: synthesis to GDS under build/msa_station
    make top-gds            # top: station views, synthesis to GDS under build/navsari_msa
    make signoff            # both levels, the sign-off command on each and every own check
    make flat-timing        # both levels flat with extracted parasitics, both modes, slow and fast
    make handoff            # hand-off views of both levels and the flat timing reports under build/handoff
    make pictures           # placed, routed, and spare and decap pictures of both levels into runs/
    make spare-maps         # spare cells, islands and reach of both levels' final databases into runs/
    make base-digest        # the digest of both levels' final DEFs into runs/base_3_0.digest
    make station-fix        # late fix in metal only: FIX_EDITS on the station's database, into build/msa_station_fix
    make top-fix            # the same for the top, into build/navsari_msa_fix
    make fix-trial          # both levels' trial lists, judged by the frozen, routing, antenna and DRC checks
    make fix-cases          # the late-fix stage's cases (tests/cases) on the top's database
    make fix-case-spare-flop  # a station spare flop clocked from a leaf net by a late fix, with its checks
    make revision-trial     # metal revision 1 on the top's database, judged with equiv and the bench at revision 1
    make power-breakdown    # sign-off power of both levels by class, unit and clock root, with a bank estimate, into runs/
    make power-estimate     # power of a placed or clock-tree database on the workload (ESTIMATE_LEVEL, ESTIMATE_ODB)

Every stage writes its database under build/ and reruns only when the content
of its inputs changes. `make signoff` exits non-zero while any part fails,
and starts the top's sign-off only after the station's has ended, since the
top's levels check reads the station's run. `SIGNOFF_ARGS=--record` renews
runs/signoff.csv after a change that moves its figures. A release records its
figures on a candidate first; its figures then come from one `make signoff`
of the release commit from a clean checkout with an empty build folder, whose
base digest must equal the candidate's. Releases 1.2 and 1.3 are rebuilt by
`make signoff` of their commits (`90a557f` and `ce4d3e2`).

## Test command

    bash tests/run_ci.sh

CI runs it through `.ci/run`, which installs what it needs first. It runs the
model tests, `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the station flow through placement with its checks, the four-state
and station scan checks, and `signoff run --early` on both levels.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` verdict counts as signed off. It also uses Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
with pytest and numpy, ngspice (for the decap capacitance), and the IHP SG13G2
kit in `$PDK_ROOT/ihp-sg13g2`.
