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

The design is not signed off. Both levels go from the RTL to GDS and through
the sign-off command with `make signoff`, and each miss stands in
signoff/pending with its figure.

## RTL freeze

The RTL is frozen from the first full pass onward. A later RTL change needs a
reason from a report, a review or a failing test. The station outline fixed at
freeze is 1,419.20 x 946.34 um (1,343,046 um2), which gives 51.8% utilization
at 1.5:1 from the first full pass's placed area (668,832 um2 of cells and
banks). The layouts of the first full pass still use 1,400 x 935 um (53.2%);
the specification's Floorplan section gives both.

## Targets and results

Figures come from the runs named in the last column; runs/runs.rst gives the
commit of each. r10 is `make signoff` from a clean checkout of commit a3109b7
(flow files as at f4a3f93). r11 rebuilt the top alone from its clock tree on
commit 9cf3bf7, with the banks balanced level with their registers and a
higher hold patch target, and ran its sign-off on commit 0b95938; its station
is r10's. CI figures are from commit f4a3f93.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, core cycles per crossing | at most 3.0 | 3.000 | testbench `workload` in sign-off, r10 |
| Aligned read to trigger output | at most 17 cycles | 15 | testbench `latency` in sign-off, r10 |
| Station cells as placed | about 16,000 | 17,253 | r10 |
| Top cells as placed | about 14,000 | 11,705 | r10, r11 |
| All cells as placed | about 78,000 | 80,717 | r10 |
| Station utilization at 1.5:1 | 52% | 53.2% on 1,400 x 935 um; 51.8% on the frozen outline | r10 |
| Station setup, slow, sign-off | no negative slack | -0.073 ns, one link input path (open) | r10 |
| Station hold, fast, sign-off | no negative slack | -0.016 ns, three `cfg_sel` paths (open) | r10 |
| Station slew, load, fanout | within limits | four hold cells over 300 fF, 346 fF worst; a bank address pin at 0.742 ns against 0.595 (open) | r10 |
| Station DRC, LVS, antennas | clean | 0, pass, 0 | r10 |
| Station static IR drop | at most 1.5% of the 3% | 0.28% (VDD), 0.22% (VSS) | r10 |
| Station clock, alone | insertion at most 5.1 ns | 2.400 ns, spread 0.651 ns (slow) | check-clock, r10 |
| Top setup, sign-off | no negative slack | met in both modes (r11); +0.085 ns in r10 | r10, r11 |
| Top hold and removal, sign-off | no negative slack | hold met in both modes; removal of `core_rst_n` in shift -0.041 ns (fast), -0.015 ns (typical) (open) | r11 |
| Top slew, load, fanout | within limits | bank 3's `A_DIN[24]` at 0.622 ns against the bank's 0.595; one buffer at 315.8 fF (open) | r11 |
| Top routing, DRC, LVS, antennas | clean | routing 0 violations and antennas 0 in both; DRC and LVS clean in r10; r11's DRC and LVS had not ended at this landing | r10, r11 |
| Top static IR drop | at most 1.5% of the 3% | 0.80% (VDD), 1.09% (VSS) in r10; r11 passes | r10, r11 |
| Top clock-pin slew, typical | at most 150 ps | 142 ps worst in r10; r11 passes | r10, r11 |
| Flat timing, func, slow and fast | no negative slack | setup +0.302 ns; hold -0.122 ns (slow, 12 endpoints), -0.026 ns (fast, 11) | r11 |
| Station port budgets in flat timing | met at every port of every instance | func: 44 bits outside at the slow corner, all scan hops, and 11 at the fast corner; shift: 585 and 603 | r11 |
| Core insertion across both levels | at most 5.1 ns | 4.841 ns at the slow corner | check-clock, r11 |
| Core skew across both levels | at most 0.8 ns | 0.675 ns slow, 0.427 ns fast | check-clock, r11 |
| Top bank clock lead | at most 0.3 ns | 0.05 to 0.33 ns at the slow corner: bank 3 over (open) | check-clock, r11 |
| Hold cells | under 10% of cell area | station 6.77%, top 8.36% | r10, r11 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | closest pair 27.8 um apart | r11 |
| Mutants caught, station | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | r10 |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20 (open) | r10 |
| RTL coverage, lines and branches | at least 90% | 99.69% and 99.19% (station); 98.99% and 98.65% (top) | r10 |
| Sign-off (`signoff run`) | SIGNOFF PASS | station SIGNOFF OPEN (r10); top SIGNOFF FAIL in r10, only on pending rows left from r08 under which nothing failed; r11's run had not ended at this landing, and every check it had finished passed or is open in signoff/pending | r10, r11 |

## Status

| Item | State |
|---|---|
| Specification, interface note, review table | doc/ |
| Reference model at crossing level | model/, with its tests in tests/model |
| RTL, both levels | rtl/, frozen |
| Top-level testbench | tb/, eight runs |
| `make signoff` from a clean checkout | run end to end (r10, 82 minutes): both levels to GDS, both sign-offs and every own check |
| Station to GDS and whole sign-off | SIGNOFF OPEN on setup, hold, load and a bank pin's slew, all listed (r10) |
| Station hold and load ECO (stage 6_4_eco) | scripted and tried (r07), not in the chain |
| Top to GDS and whole sign-off | routed clean in r10 and r11, DRC and LVS clean in r10; r11's sign-off run had not ended at this landing (DRC and LVS still running) |
| Flat timing, both modes, with the port report | run on every build (r10, r11); misses listed |
| Budget revision from flat timing | open; r10 and r11 give its inputs |
| Station outline at the frozen figure | open: the layouts still use 1,400 x 935 um |

## Own checks

These cover what `signoff` does not measure. Each was seen to fail once on a
bad input.

| Check | Make target | Result |
|---|---|---|
| Scan shift through every chain, station | `check-scan-station` | pass: 8 chains of 319 to 328 flops (r10) |
| Scan shift through every chain, top | `check-scan-top` | pass: 9 chains of 102 to 1,548 flops (r10; r11 has the same placement) |
| No unknown control output after reset (Icarus, four-state) | `check-fourstate` | pass: 20 control bits (r10) |
| Core insertion (5.1 ns) and skew (0.8 ns) across both levels, bank lead (0.3 ns) | `check-clock` | station alone passes (r10); both levels: insertion and skew pass, top bank 3 leads by 0.331 ns at the slow corner (r11) |
| Hold buffer area under 10% | `check-hold-buffers` | pass: 6.77% station (r10), 8.36% top (r11) |
| Station outline and utilization | `check-outline` | pass: 1.4973:1, 53.2% (50% to 55% accepted) (r10) |
| TopMetal2 spacing (TM2.bR) | `check-tm2-spacing` | pass: closest pair 27.8 um (r11) |
| Flat timing and arrival against budget at every station port | `flat-timing` | fails: see the targets above (r11) |
| 17-cycle bound | testbench `latency` run | 15 cycles; failed at 18 with three stages added in a scratch copy |

The hold buffer check counts the flow's hold patch cells since r11; before, it
counted only the repair's own cells, and read 4.69% on r11's top.

The SDC sets no slew limit on clock paths (`set_max_transition -clock_path`),
so there is no clock-slew check of our own.

## Building

    make station-gds      # station: synthesis to GDS under build/msa_station
    make top-gds          # top: station views, synthesis to GDS under build/navsari_msa
    make signoff          # both levels from a clean checkout, the sign-off command and every own check
    make flat-timing      # both levels flat with extracted parasitics, both modes, slow and fast
    make pictures         # routed pictures of both levels into runs/

Every stage writes its database under build/ and reruns only when the content
of its inputs changes. `make signoff` ran end to end from a clean checkout in
r10 (82 minutes on 15 cores); it exits non-zero while any part fails.
`SIGNOFF_ARGS=--record` renews runs/signoff.csv after a change that moves its
figures.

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
