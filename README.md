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

Release 1.1 describes commit `b849747`. Run r18 built both levels from a clean
checkout of commit `7741d61` with `make signoff` and an empty build folder,
and judged them with the sign-off command on the same build; the two later
commits before the release change only signoff/pending, which no build stage
reads, and leave it empty. Both levels are signed off: SIGNOFF PASS with the
release bars at `msa_station` (30 checks) and at `navsari_msa` (31 checks, its
levels check on the routed station). Later commits quote the settings in the
stage stamps (commit `2681d78`, which changes what the stamps hash, not what a
stage does) and add the records and documents. Release 1.0 (commit `c82edb4`,
run r14) was not signed off; runs/ keeps its record.

## RTL freeze

The RTL is frozen from the first full pass onward. A later RTL change needs a
reason from a report, a review or a failing test; the one change since, the
quality ranking of candidates, has review row R1 as its reason. The station
outline fixed at freeze is 1,419.20 x 946.34 um (1,343,046 um2, 51.9%
utilization as placed), and the layouts from r13 on are built on it.

## Targets and results

Figures come from run r18 unless the last column says otherwise:
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit
`7741d61` with an empty build folder (8,343 s on 15 cores), then
`signoff run --release` on each level on the same build at commit `b849747`
(the command refuses `--record` together with `--release`). runs/runs.rst
gives the commit of every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, core cycles per crossing | at most 3.0 | 3.000 | testbench `workload` in sign-off, r18 |
| Aligned read to trigger output | at most 17 cycles | 15 | testbench `latency` in sign-off, r18 |
| Station cells as placed | about 16,000 | 19,524 (15,001 logic cells) | r18 |
| Station outline | 1,419.20 x 946.34 um, 52% | 1,419.20 x 946.34 um, 51.9% | r18 |
| Station setup and hold, sign-off | no negative slack | +0.138 ns (slow), +0.060 ns (fast), both modes | r18 |
| Station slew, load, fanout | within limits | met | r18 |
| Station DRC, LVS, antennas, routing | clean | 0, pass, 0, 0 | r18 |
| Station static IR drop | at most 1.5% | 0.28% | r18 |
| Station power, workload | | 15.81 mW | r18 |
| Top setup, sign-off | no negative slack | +0.150 ns (slow), both modes | r18 |
| Top hold, sign-off | no negative slack | +0.044 ns (fast), both modes | r18 |
| Top slew, load, fanout | within limits | met | r18 |
| Top clock-pin slew, typical | at most 150 ps | met | r18 |
| Top routing, LVS, antennas | clean | pass, pass, 0 | r18 |
| Top DRC | clean | 0 | r18 |
| Top static IR drop | at most 1.5% | 1.02% | r18 |
| Top power, workload | | 80.54 mW | r18 |
| Flat timing, func | no negative slack | setup +0.150 ns (slow), +2.607 ns (fast); hold +0.076 ns (slow), +0.045 ns (fast) | flat-timing, r18 |
| Flat timing, shift | no negative slack | setup +16.637 ns (slow), +18.405 ns (fast); hold +0.076 ns (slow), +0.045 ns (fast); no recovery or removal check, since the tester holds the resets high | flat-timing, r18 |
| Station port budgets in flat timing | met at every port of every instance | 0 of 1,180 port bits outside, both modes, slow and fast | flat-timing, r18 |
| Core insertion across both levels | at most 5.1 ns | 4.005 ns (slow), 1.840 ns (fast) | check-clock, r18 |
| Core skew across both levels | at most 0.8 ns | 0.592 ns (slow), 0.309 ns (fast) | check-clock, r18 |
| Bank clock lead | at most 0.3 ns | station banks 0.03 to 0.20 ns, top banks 0.09 to 0.22 ns (slow) | check-clock, r18 |
| Hold cells | under 10% of cell area | station 5.39%, top 2.60% | r18 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | closest pair 27.8 um apart | r18 |
| Mutants caught, station | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | r18 |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | r18 |
| RTL coverage, lines and branches | at least 90% | 99.69% and 99.19% (station); 99.00% and 98.65% (top) | r18 |
| Sign-off (`signoff run`) | SIGNOFF PASS | station SIGNOFF PASS with the release bars (30 checks pass); top SIGNOFF PASS with the release bars (31 checks pass) | r18 |

## Closed and open

Closed in r18 (issue 9's classes, each with its run record in runs/):

* Station: every sign-off check passes with the release bars. The ECO's last
  round is judged, a round with nothing to mend keeps its database, and a
  driver that repair leaves over its load gets a stronger cell (r16, r17).
* Top: setup and the electrical limits met; the levels check reads the
  station's passing run.
* Clock across both levels: a clock gate whose registers span more than
  1.2 mm gets a copy beside each group. The top banks' data gate had fed
  registers beside all four banks from one 2.1 ns tree, and every other
  group was delayed to match it; insertion fell from 5.810 to 4.005 ns at
  the slow corner, skew from 0.914 to 0.592 ns, and the top banks' largest
  lead from 0.366 to 0.222 ns (r16, r18).
* Flat timing: the top's repair stages read each station output's budget as
  a late arc at the slow corner, so the top meets the final budgets and not
  the stations' present arcs; no port bit is outside its budget in either
  mode at either corner (r18).
* signoff/pending is empty.

Earlier: the station on the frozen outline with the budgets revised once
from flat timing; top hold and shift-mode removal; timing correlation with
sign-off (r12, r13); the hold and load ECO in the chain; top mutants 26 of 30
(review R1); top bank positions and strap pitch derived from the placed
stations (review R3); hand-off views and the flat timing report
(`make handoff`, r14, and again on r18's build).

Open:

* The `make signoff` run itself ended SIGNOFF FAIL at both levels, on
  pending rows from r14 that nothing failed under any more, and at the top
  also on its levels check, which read the station's folder while the
  station's release-bar run was rewriting it (r18 record). The same build,
  with signoff/pending emptied, passes with the release bars at both levels.
  The record run's top power left out the stations (17.31 mW), since its
  levels check found no station run, and was written again with
  `signoff run --only levels,power --record` (80.54 mW) before the top's
  last release-bar run. A whole `make signoff` from a clean checkout of the
  final commit has not been run since.
* The ECO routes the whole design along its guides in each round: routing
  the changed nets alone stopped on the router's reading of kept wires, and
  with those wires cleared it did not converge (r16). In the top's round 1,
  electrical repair stopped with RSZ-0074 and the round went on without it;
  sign-off's electrical check passes.
* The placed pictures in runs/ are r14's; the routed ones are r18's.

## Own checks

These cover what `signoff` does not measure. Each was seen to fail once on a
bad input. Results are from r18.

| Check | Make target | Result |
|---|---|---|
| Scan shift through every chain, station | `check-scan-station` | pass: 8 chains of 319 to 328 flops |
| Scan shift through every chain, top | `check-scan-top` | pass: 9 chains of 102 to 1,560 flops |
| No unknown control output after reset (Icarus, four-state) | `check-fourstate` | pass: 20 control bits |
| Core insertion (5.1 ns) and skew (0.8 ns) across both levels, bank lead (0.3 ns) | `check-clock` | pass: station alone 2.173 ns and 0.553 ns (slow); both levels 4.005 ns and 0.592 ns (slow), 1.840 ns and 0.309 ns (fast); bank leads at most 0.222 ns |
| Hold buffer area under 10% | `check-hold-buffers` | pass: 5.39% station, 2.60% top |
| Station outline and utilization | `check-outline` | pass: 1.4997:1, 51.9% |
| TopMetal2 spacing (TM2.bR) | `check-tm2-spacing` | pass: closest pair 27.8 um |
| Flat timing and arrival against budget at every station port | `flat-timing` | pass in both modes at the slow and fast corners |
| 17-cycle bound | testbench `latency` run | 15 cycles; failed at 18 with three stages added in a scratch copy |

## Building

    make station-gds      # station: synthesis to GDS under build/msa_station
    make top-gds          # top: station views, synthesis to GDS under build/navsari_msa
    make signoff          # both levels from a clean checkout, the sign-off command and every own check
    make flat-timing      # both levels flat with extracted parasitics, both modes, slow and fast
    make pictures         # routed pictures of both levels into runs/
    make handoff          # hand-off views of both levels and the flat timing reports under build/handoff

Every stage writes its database under build/ and reruns only when the content
of its inputs changes. `make signoff` ran end to end from a clean checkout in
r18 (139 minutes on 15 cores); it exits non-zero while any part fails.
`SIGNOFF_ARGS=--record` renews runs/signoff.csv after a change that moves its
figures. The command refuses `--record` and `--release` in one run, so a
release run records each level first and then runs
`signoff run signoff/LEVEL.toml --release` on the same build.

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
with pytest, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.
