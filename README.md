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

The design is not signed off. Release 1.0 describes commit `c82edb4`: both
levels were built from a clean checkout with `make signoff` on that commit
(run r14) and judged by the sign-off command, the station also with the
release bars. Each level misses on a few items, listed under Open below.

## RTL freeze

The RTL is frozen from the first full pass onward. A later RTL change needs a
reason from a report, a review or a failing test; the one change since, the
quality ranking of candidates, has review row R1 as its reason. The station
outline fixed at freeze is 1,419.20 x 946.34 um (1,343,046 um2, 51.9%
utilization as placed), and the layouts from r13 on are built on it.

## Targets and results

Figures come from run r14 unless the last column says otherwise:
`make signoff` from a clean checkout of commit `c82edb4` with an empty build
folder (4,924 s on 15 cores), then `signoff run --record` on each level (the
command refuses `--record` together with `--release`) and
`signoff run --release` on the station. runs/runs.rst gives the commit of
every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, core cycles per crossing | at most 3.0 | 3.000 | testbench `workload` in sign-off, r14 |
| Aligned read to trigger output | at most 17 cycles | 15 | testbench `latency` in sign-off, r14 |
| Station cells as placed | about 16,000 | 19,524 (15,001 logic cells) | r14 |
| Station outline | 1,419.20 x 946.34 um, 52% | 1,419.20 x 946.34 um, 51.9% | r14 |
| Station setup and hold, sign-off | no negative slack | +0.127 ns (slow), +0.076 ns (fast), both modes | r14 |
| Station slew, load, fanout | within limits | one gate drives 352.7 fF against 300 (open) | r14 |
| Station DRC, LVS, antennas, routing | clean | 0, pass, 0, 0 | r14 |
| Station static IR drop | at most 1.5% | 0.28% | r14 |
| Station power, workload | | 15.81 mW | r14 |
| Top setup, sign-off | no negative slack | -0.107 ns on one path, `station_enable[2]` to station 2's bus gate (open) | r14 |
| Top hold, sign-off | no negative slack | met in both modes at every corner | r14 |
| Top slew, load, fanout | within limits | a fanout buffer drives 421.2 fF and nine pins see 2.709 ns of slew (open) | r14 |
| Top clock-pin slew, typical | at most 150 ps | met | r14 |
| Top routing, LVS, antennas | clean | pass | r14 |
| Top DRC | clean | 0 (4,131 s) | r14 |
| Top static IR drop | at most 1.5% | 1.02% | r14 |
| Flat timing, func | no negative slack | setup -0.107 ns (slow, the same top path), +2.529 ns (fast); hold +0.020 ns (slow), +0.006 ns (fast) | r14 |
| Flat timing, shift | no negative slack | setup and hold met at slow and fast; no recovery or removal check, since the tester holds the resets high | r14 |
| Station port budgets in flat timing | met at every port of every instance | func slow: 28 bits outside (14 `cfg_rdata` of stations 2 and 3, 7 `scan_in` of station 0, 7 scan ports of station 3); shift slow: 14 `cfg_rdata`; both fast corners: 0 | r14 |
| Core insertion across both levels | at most 5.1 ns | 5.810 ns at the slow corner (open), 2.689 ns at the fast | check-clock, r14 |
| Core skew across both levels | at most 0.8 ns | 0.914 ns slow (open), 0.513 ns fast | check-clock, r14 |
| Bank clock lead | at most 0.3 ns | every station bank 0.03 to 0.19 ns; top bank 3 0.366 ns at the slow corner (open) | check-clock, r14 |
| Hold cells | under 10% of cell area | station 5.39%, top 4.98% | r14 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | closest pair 27.8 um apart | r14 |
| Mutants caught, station | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | r14 |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | r14 |
| RTL coverage, lines and branches | at least 90% | 99.69% and 99.19% (station); 99.00% and 98.65% (top) | r14 |
| Sign-off (`signoff run`) | SIGNOFF PASS | station SIGNOFF FAIL on electrical alone, 29 checks pass, with and without the release bars; top SIGNOFF FAIL on setup, electrical and levels, 27 checks pass (release bars not run on the top) | r14 |

## Closed and open

Closed since the first full pass (r10, r11):

* The station on the frozen outline, with the port budgets revised once from
  flat timing and derived in the specification's Port budgets section. Its
  setup, hold and bank-pin slew misses are gone, and no hold cell drives a
  long wire (delay cells with far loads are copied beside each load).
* Top hold in both modes, removal in `shift` (the tester holds the resets
  high, which mode `shift` states by case analysis), the bank input slew and
  the clock-pin slew.
* Timing correlation with sign-off (runs r12 and r13): the flow reads the
  Liberty release that sign-off reads, the LEF's via resistance, each
  corner's capacitance as sign-off scales it, and the SDC again after new
  parasitics. The flow's final report now gives sign-off's setup figure at
  the top to the picosecond (-0.107 ns in both), and the hold patch target
  at the top fell from 0.16 to 0.08 ns.
* The hold and load ECO is in the chain for both modes, in up to two rounds
  on the extraction.
* Top mutants 26 of 30 (review R1 gave the quality field its use, and a
  capture run with `test_mode` high catches the clock gate's test pin).
* Top bank positions derived from the placed stations (review R3), and the
  top grid's strap pitch from the stations' channel pitch.
* Hand-off views and the flat timing report: `make handoff`.

Open, each in signoff/pending with its figure and cause:

* Electrical at both levels: the ECO's repair treated antenna diodes as loads
  that break the fanout limit of 8, which sign-off does not count, and its
  fanout buffers (`sg13g2_buf_1`) then drove long wires (421.2 fF at the top).
  The same buffers cost the top's one setup path its 0.107 ns: the last
  global route read +0.192 ns. The station's one load (352.7 fF) is a gate
  that the ECO's last round left unjudged. Since r14 the ECO leaves the
  diodes off their nets while it repairs; a trial on r14's top (r15) had no
  slew or load miss left, but setup -0.078 ns and hold -0.012 ns, because
  each ECO round routes the whole design again and moves timing by up to
  0.15 ns. Routing only the changed nets is the next step.
* Core insertion (5.810 ns) and skew (0.914 ns) across both levels at the
  slow corner, and top bank 3's lead (0.366 ns). Sign-off's slow corner
  carries 12% more capacitance than the figures of r11 (4.841 ns) did.
* Flat timing's port report: the top's side of `cfg_rdata` from the far
  stations and the scan hops take more than the revised budgets allow at the
  slow corner. The budgets were derived from r11's flat timing, which read
  the slow corner's capacitance 12% low. The set is final, so the top must
  meet it.
* The station's `levels` check at the top fails while the station is not
  signed off.

## Own checks

These cover what `signoff` does not measure. Each was seen to fail once on a
bad input. Results are from r14.

| Check | Make target | Result |
|---|---|---|
| Scan shift through every chain, station | `check-scan-station` | pass: 8 chains of 319 to 328 flops |
| Scan shift through every chain, top | `check-scan-top` | pass: 9 chains of 102 to 1,560 flops |
| No unknown control output after reset (Icarus, four-state) | `check-fourstate` | pass: 20 control bits |
| Core insertion (5.1 ns) and skew (0.8 ns) across both levels, bank lead (0.3 ns) | `check-clock` | station alone passes (2.182 ns, 0.538 ns slow); both levels fail at the slow corner (5.810 ns, 0.914 ns, top bank 3 0.366 ns) and pass at the fast |
| Hold buffer area under 10% | `check-hold-buffers` | pass: 5.39% station, 4.98% top |
| Station outline and utilization | `check-outline` | pass: 1.4997:1, 51.9% |
| TopMetal2 spacing (TM2.bR) | `check-tm2-spacing` | pass: closest pair 27.8 um |
| Flat timing and arrival against budget at every station port | `flat-timing` | fails at the slow corner in both modes, passes at the fast (see the targets above) |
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
r14 (82 minutes on 15 cores); it exits non-zero while any part fails.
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
