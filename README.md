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

Release 1.1 is commit `b849747`, signed off at both levels: run r18 built it,
and a later `make signoff` from a clean checkout of commit `0593272` with an
empty build folder (run r19) ended SIGNOFF PASS at both levels with exit 0.

Release 1.2 adds spare-cell islands and decap fill to the base layers of both
levels, and a stage for late fixes in metal only. Its candidate is built
(run r20, commit `0e056ad`): the station is SIGNOFF PASS with its figures
recorded in runs/signoff.csv, and the top had reached the last round of its
ECO when this was written. The top's final stages, its recorded sign-off and
the release run itself, one `make signoff` of the release commit from a
clean checkout, have not been run yet, so release 1.2 is not signed off.

## RTL freeze

The RTL is frozen from the first full pass onward. A later RTL change needs a
reason from a report, a review or a failing test; the one change since, the
quality ranking of candidates, has review row R1 as its reason. The station
outline fixed at freeze is 1,419.20 x 946.34 um (1,343,046 um2, 51.9%
utilization as placed), and the layouts from r13 on are built on it.

## Targets and results

Station figures come from run r20, the release 1.2 candidate: the flow on
commit `0e056ad` and `signoff run --record` on its build. Top figures
come from run r18 (release 1.1) unless the row names r20, since the top of
r20 has not yet been through its final stages and the sign-off command.
runs/runs.rst gives the commit of every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, core cycles per crossing | at most 3.0 | 3.000 | testbench `workload` in sign-off, r18 |
| Aligned read to trigger output | at most 17 cycles | 15 | testbench `latency` in sign-off, r18 |
| Station cells as placed | about 16,000 | 19,975 (15,001 logic cells, 361 spare and tie cells) | r20 |
| Station outline | 1,419.20 x 946.34 um, 52% | 1,419.20 x 946.34 um | r20 |
| Station setup and hold, sign-off | no negative slack | +0.091 ns (slow), +0.070 ns (fast), both modes | r20 |
| Station slew, load, fanout | within limits | met | r20 |
| Station DRC, LVS, antennas, routing | clean | 0, pass, 0, 0 | r20 |
| Station static IR drop | at most 1.5% | 0.28% | r20 |
| Station power, workload | | 16.28 mW | r20 |
| Station spare cells | 1.5 to 2% of logic cells | 266 in 19 islands, 1.77% of 15,001, with 95 ties | r20 |
| Station utilization | | 56.61% with spares, 56.21% without (cells and banks over the core) | r20 |
| Station decap | the specification's Decoupling section | 36,431 `decap_8` and 2,924 `decap_4`, 1.34 nF | r20 |
| Station metal-only trial | frozen check with the base layers kept | pass: 0 cells added or moved, 5 nets rerouted, changes on Metal1 to Metal3 only; routing, antennas and DRC clean | r20 trial |
| Top spare cells | 1.5 to 2% of logic cells | 168 in 12 islands, 1.78% of 9,434, with 60 ties | r20 |
| Top utilization | | 71.29% with spares, 71.25% without (cells, banks and stations over the core, before the first detailed route) | r20 |
| Top decap | the specification's Decoupling section | 151,917 `decap_8` and 3,543 `decap_4`, 5.45 nF (before the first detailed route) | r20 |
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
| Mutants caught, station | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | r20 |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | r18 |
| RTL coverage, lines and branches | at least 90% | 99.69% and 99.19% (station); 99.00% and 98.65% (top) | r18 |
| Sign-off (`signoff run`) | SIGNOFF PASS | station SIGNOFF PASS (29 checks pass, record written) | r20 |
| Sign-off of release 1.1 | SIGNOFF PASS | both levels SIGNOFF PASS in one `make signoff`, exit 0 | r19 |

## Closed and open

Closed for release 1.2 so far (run r20 and its trial):

* Spare islands at both levels: 19 islands of 14 spares at the station (266,
  1.77% of its logic cells) and 12 at the top (168, 1.78%), placed fixed
  after the scan stitch, inputs tied, gates under dont_touch, flops on the
  clock tree and on no chain. The station's map and pictures in runs/ show
  its islands and decap fill.
* Decap fill at both levels, placed before each detailed route (the first
  route and every ECO round), with plain fill in the gaps it leaves.
* A late-fix stage in metal only (`make station-fix`, `make top-fix`): the
  station trial passed the sign-off command's frozen check with the base
  layers, ports, pins, outline and the layers from Via4 up kept, and its
  routing, antenna and DRC checks, with no cell added and five nets rerouted.
* The station is SIGNOFF PASS on the candidate and its figures are recorded.
* Review rows S1 to S3 are in the review table; run r19 is recorded as the
  check of release 1.1.

Open:

* The top of r20 had not finished its ECO at this commit, so it has no final
  report, no sign-off run and no recorded figures (runs/signoff.csv keeps
  r18's top rows). The top's metal-only trial has not been run; a top DRC of
  a fix took over 100 minutes on a loaded machine.
* The own checks have not been run on the candidate; the table below gives
  r18's.
* The station's pictures and spare map in runs/ are r20's; the top's pictures
  are still r18's, and its spare map is not written yet.
* The release run, one `make signoff` of the release commit from a clean
  checkout with an empty build folder, has not been run.
* The decap fill makes detailed routing slower: the station's first route
  took 1,480 s against 885 s in r18, and the top's 2,930 s against 472 s, on
  a machine shared with other runs. Each ECO round routes again, so a whole
  `make signoff` is expected to take about four hours.
* The ECO still routes the whole design in each round (r16); the late-fix
  stage is for changes after a release. In ECO round 1 at both levels,
  electrical repair stopped with RSZ-0074 and the round went on without it.
* The spare islands follow a fixed grid, so a few stand where little logic is
  (the station's north-east and south-west corners).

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
    make pictures         # routed pictures and spare and decap pictures of both levels into runs/
    make spare-maps       # spare cells and islands of both levels' final databases into runs/
    make decap-capacitance  # supply capacitance of the decap cells into build/checks
    make station-fix      # late fix in metal only: FIX_EDITS on the station's release database, into build/msa_station_fix
    make top-fix          # the same for the top, into build/navsari_msa_fix
    make fix-trial        # both levels' trial edits, each judged by the frozen, routing, antenna and DRC checks
    make handoff          # hand-off views of both levels and the flat timing reports under build/handoff

Every stage writes its database under build/ and reruns only when the content
of its inputs changes. `make signoff` ran end to end from a clean checkout in
r19 (1 h 51 min on 15 cores, before the decap fill); it exits non-zero while
any part fails, and it starts the top's sign-off only after the station's
has ended, since the top's levels check reads the station's run.
`SIGNOFF_ARGS=--record` renews runs/signoff.csv after a change that moves
its figures. A release records its figures on the candidate first and commits
them; its figures then come from one `make signoff` of the release commit
from a clean checkout with an empty build folder. A run with the release bars
(`signoff run signoff/LEVEL.toml --release`) is given its own `--out`, so
that it never rewrites the folder that the top's levels check reads.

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
with pytest, ngspice (for the decap capacitance), and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`.
