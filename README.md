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

The design is not signed off. Both levels have been through the whole flow,
and each miss stands in signoff/pending with its figure.

## RTL freeze

The RTL is frozen from the first full pass onward. A later RTL change needs a
reason from a report, a review or a failing test. The station outline fixed at
freeze is 1,419.20 x 946.34 um (1,343,046 um2), which gives 51.8% utilization
at 1.5:1 from the first full pass's placed area (668,832 um2 of cells and
banks). The layouts of the first full pass still use 1,400 x 935 um (53.2%);
the specification's Floorplan section gives both.

## Targets and results

Figures come from the runs named in the last column. runs/runs.rst gives the
commit of each: r06 was built on commit 1dbfe63, and r08 from the top's global
route before commit b637621; CI figures are from commit 323a788.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, core cycles per crossing | at most 3.0 | 3.000 | testbench `workload` in sign-off, r06 |
| Aligned read to trigger output | at most 17 cycles | 15 | testbench `latency` in sign-off, r06 |
| Station cells as placed | about 16,000 | 17,253 | r06 |
| Top cells as placed | about 14,000 | 11,996 | r08 |
| All cells as placed | about 78,000 | 81,008 | r06, r08 |
| Station utilization at 1.5:1 | 52% | 53.2% on 1,400 x 935 um; 51.8% on the frozen outline | r06 |
| Station setup, slow, sign-off | no negative slack | +0.002 ns | r06 |
| Station hold, fast, sign-off | no negative slack | -0.020 ns, six `cfg_sel` paths (open) | r06 |
| Station slew, load, fanout | within limits | five loads over 300 fF, 343 fF worst (open) | r06 |
| Station DRC, LVS, antennas | clean | 0, pass, 0 | r06 |
| Station static IR drop | at most 1.5% of the 3% | 0.32% (VDD) | r06 |
| Station clock, alone | insertion at most 5.1 ns | 1.586 to 2.373 ns, spread 0.645 ns (slow) | check-clock on r06 |
| Station hold cells | under 10% of cell area | 6.6% at global route | r06 |
| Top setup and hold, sign-off | no negative slack | -0.657 ns setup (slow), -0.052 ns hold (fast), -0.051 ns removal in shift | r08 |
| Top routing | no violation | 1,372 router violations after four passes, mostly shorts to the banks' supply | r08 |
| Top DRC and LVS | clean | Metal4, Metal5 and TopMetal1 spacing markers over the banks (181 in four rules and more); LVS 3 shorts | r08 |
| Top static IR drop | at most 1.5% of the 3% | 1.05% (VDD), 0.88% (VSS) | r08 |
| Top antennas, slew, load, fanout, clock slew | within limits | 8 antenna nets, 24 slew, 16 load and 2 fanout pins over; clock-pin slew 232 ps at typical against 150 | r08 |
| Flat timing, func, slow and fast | no negative slack | setup -0.328 ns, hold -0.438 ns (slow), hold -0.179 ns (fast) | r08 |
| Station port budgets in flat timing | met at every port of every instance | 221 bits outside at the slow corner: `sum_*` minimum and `scan_*` hops | r08 |
| Core insertion across both levels | at most 5.1 ns | 4.695 ns at the slow corner | r08 |
| Core skew across both levels | at most 0.8 ns | 1.137 ns slow, 0.580 ns fast; top banks lead their registers by 0.41 to 0.44 ns against 0.3 | r08 |
| Hold cells | under 10% of cell area | station 6.62% (r06), top 3.90% (r08) | r06, r08 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | closest pair 27.8 um apart | r08 |
| Mutants caught, station | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | r06 |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20 (open) | CI |
| RTL coverage, lines and branches | at least 90% | 99.69% and 99.19% (station, r06); 98.95% and 98.57% (top, CI) | r06, CI |
| Sign-off (`signoff run`) | SIGNOFF PASS | station SIGNOFF FAIL on hold and load; top SIGNOFF FAIL, 17 checks passed; every miss listed in signoff/pending | r06, r08 |

## Status

| Item | State |
|---|---|
| Specification, interface note, review table | doc/ |
| Reference model at crossing level | model/, with its tests in tests/model |
| RTL, both levels | rtl/, frozen |
| Top-level testbench | tb/, eight runs |
| Station to GDS and whole sign-off | done, SIGNOFF FAIL on two listed items (r06) |
| Station hold and load ECO (stage 6_4_eco) | scripted and tried (r07), not in the chain |
| Top to GDS and whole sign-off | GDS from a four-pass detailed route, sign-off run, misses by class in r08. That GDS was built with the stage scripts and the environment set by hand from an earlier global route; `make` at this commit routes the top differently and was not run to the end |
| Flat timing, both modes, with the port report | run on the routed top and station (r08); misses listed |
| Budget revision from flat timing | open |

## Own checks

These cover what `signoff` does not measure. Each was seen to fail once on a
bad input.

| Check | Make target | Result |
|---|---|---|
| Scan shift through every chain, station | `check-scan-station` | pass: 8 chains of 319 to 328 flops (r06 placement) |
| Scan shift through every chain, top | `check-scan-top` | pass: 9 chains of 102 to 1,548 flops (r08 placement) |
| No unknown control output after reset (Icarus, four-state) | `check-fourstate` | pass: 20 control bits |
| Core insertion (5.1 ns) and skew (0.8 ns) across both levels | `check-clock` | station alone passes (r06); both levels fail on skew and the top banks' lead (r08) |
| Hold buffer area under 10% | `check-hold-buffers` | pass: 6.62% station, 3.90% top |
| Station outline and utilization | `check-outline` | pass: 1.4973:1, 53.2% (50% to 55% accepted) |
| TopMetal2 spacing (TM2.bR) | `check-tm2-spacing` | pass: closest pair 27.8 um |
| Flat timing and arrival against budget at every station port | `flat-timing` | fails: see the targets above (r08) |
| 17-cycle bound | testbench `latency` run | 15 cycles; failed at 18 with three stages added in a scratch copy |

The SDC sets no slew limit on clock paths (`set_max_transition -clock_path`),
so there is no clock-slew check of our own.

## Building

    make station-gds      # station: synthesis to GDS under build/msa_station
    make top-gds          # top: station views, synthesis to GDS under build/navsari_msa
    make signoff          # both levels from a clean checkout, the sign-off command and every own check
    make flat-timing      # both levels flat with extracted parasitics, both modes, slow and fast

Every stage writes its database under build/ and reruns only when the content
of its inputs changes. `make signoff` has not yet been run end to end.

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
