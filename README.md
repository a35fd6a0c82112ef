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

Release 2.0 is the second base, and is released as commit `d668da6`. It
carries release 1.3's function in the RTL (TRIG_OPTIONS at index 0x0A),
reads ID 0x4D534120 with a metal revision held on tie cells, places its spare
islands where the logic is with fabric-clock spares at the top, and its
first detailed route and ECO change only the nets and fill that they must.
Its candidate was run r28 on commit `dcb6f40`. The release run, r29, was one
`make signoff` of `d668da6` from a clean checkout with an empty build folder:
both levels ended SIGNOFF PASS with exit 0, every own check passed, and its
layout and every recorded figure equal the candidate's. The release bars,
`make handoff` and `make revision-trial` passed on r29's build. Commit
`d787236` then added one bench case (run r29, bench section), and the
commits after it change documents only.
Release 3.0, a new base that lowers power, is in work and not signed off.
Its measures (clock gates by pipeline stage, clock trees of
`sg13g2_buf_8`, idle spare flops, a 1.0 ns slew limit on data nets) are
built on main, and its ID reads 0x4D534130. The first candidate, run r31 on
commit `42f9973`, signs off neither level: the station draws 13.22 mW
against the goal of 15.40 mW, but misses setup by 0.016 ns and the
port-register skew bar by 0.056 ns on its bank-channel registers (Open,
below). The table below still gives release 2.0's figures, with the power
rows of both releases.
The history of releases 1.0 to 1.3 is in the release notes
(doc/releases.rst); each release is rebuilt by one `make signoff` of its
release commit from a clean checkout.

## Targets and results

Figures come from run r29, the release run of commit `d668da6`: the
sign-off command at each level and the own checks of `make signoff` on the
same build. Its figures equal those that the candidate r28 recorded. Rows
that name another run say so.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, core cycles per crossing | at most 3.0 | 3.000 | testbench `workload` in sign-off, r29 |
| Aligned read to trigger output | at most 17 cycles | 15 | testbench `latency` in sign-off, r29 |
| ID | 0x4D534120 | 0x4D534120 from the RTL, the layout and the four-state check | bench `ahb`, `check-fourstate`, `check-revision`, r29 |
| Station cells as placed | about 16,000 | 19,945 (15,001 logic cells, 380 spare and tie cells) | r29 |
| Station outline | 1,419.20 x 946.34 um, 52% | 1,419.20 x 946.34 um, 52.3% as placed | `check-outline`, r29 |
| Station setup and hold, sign-off | no negative slack | +0.155 ns (slow), +0.060 ns (fast), both modes | r29 |
| Station DRC, LVS, antennas, routing | clean | 0, pass, 0, 0 | r29 |
| Station static IR drop | at most 1.5% | 0.37% | r29 |
| Station power, workload | at most 15.40 mW (release 3.0) | 16.21 mW (release 2.0); 13.22 mW (release 3.0 candidate) | r29; r31 |
| Station spare cells | 1.5 to 2% of logic cells | 280 in 20 islands, 1.81% of 15,442 logic cells, with 100 ties | `check-spare-reach`, r29 |
| Station spare reach | at most 200 um | 175 um; 713 cells in the bank register channels not judged, the farthest 743 um | `check-spare-reach`, r29 |
| Top setup and hold, sign-off | no negative slack | +0.045 ns (slow), +0.043 ns (fast), both modes | r29 |
| Top DRC, LVS, antennas, routing | clean | 0, pass, 0, 0 | r29 |
| Top static IR drop | at most 1.5% | 1.13% | r29 |
| Top power, workload | at most 79.17 mW (release 3.0) | 83.34 mW (release 2.0); release 3.0 not yet measured | r29 |
| Top spare cells | 1.5 to 2% of logic cells | 176 in 22 islands (2 on `fab_clk`), 1.81% of 9,733 logic cells, with 88 ties | `check-spare-reach`, r29 |
| Top spare reach, south strip | at most 300 um | 278 um on `core_clk`, 278 um on `fab_clk`; 498 core cells and one fabric clock gate in the bank channels not judged | `check-spare-reach`, r29 |
| Revision code | kept through every stage, each bit on Metal1 to Metal3 | 4 pairs fixed and dont_touch, each bit read through one tie on Metal1 to Metal3, value 0 | `check-revision`, r29 |
| Revision trial: metal revision 1 by the late-fix stage | frozen, routing, antennas, DRC, LVS, equiv and the bench at revision 1 | design, bench (12 runs at `+id_revision=21`), frozen (base layers, ports, pins, outline and every layer from Via3 up kept), routing, antennas, DRC (0), LVS and `equiv` against the revision-1 RTL pass; bit 0 rerouted as one net of 7.0 um on Metal2 and Metal3, no cell added, removed or moved | `make revision-trial`, r29 |
| Flat timing, func | no negative slack | setup +0.045 ns (slow), +2.569 ns (fast); hold +0.107 ns (slow), +0.049 ns (fast) | `flat-timing`, r29 |
| Flat timing, shift | no negative slack | setup +16.613 ns (slow), +18.396 ns (fast); hold +0.107 ns (slow), +0.049 ns (fast) | `flat-timing`, r29 |
| Station port budgets in flat timing | met at every port of every instance | 0 of 1,180 port bits outside, both modes, slow and fast | `flat-timing`, r29 |
| Core insertion across both levels | at most 5.1 ns | 3.967 ns (slow), 1.794 ns (fast) | `check-clock`, r29 |
| Core skew across both levels | at most 0.8 ns | 0.474 ns (slow), 0.212 ns (fast) | `check-clock`, r29 |
| Bank clock lead | at most 0.3 ns | station banks 0.03 to 0.18 ns, top banks 0.01 to 0.22 ns (slow) | `check-clock`, r29 |
| Hold cells | under 10% of cell area | station 5.55%, top 2.03% | `check-hold-buffers`, r29 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | closest pair 27.8 um apart | `check-tm2-spacing`, r29 |
| Scan | every chain shifts | station 8 chains of 319 to 328 flops; top 9 chains of 102 to 1,561 | `check-scan-station`, `check-scan-top`, r29 |
| No unknown control output after reset | every control bit known | 20 control bits | `check-fourstate`, r29 |
| Base digest | the release run's final DEFs equal the candidate's | both final DEFs equal runs/base_2_0.digest, written from r28 (442,907 and 503,891 lines) | `check-base-digest`, r29 |
| Mutants caught, station | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | r29 |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 with the release bench; 27 of 30 and 18 of 20 with the bench of `d787236`; probes: seed 2 28 of 30 and 18 of 20, seed 3 27 of 30 and 19 of 20 | r29 |
| RTL coverage, lines and branches | at least 90% | 99.69% and 99.19% (station), 99.25% and 99.00% (top) | r29 |
| Sign-off (`signoff run`) | SIGNOFF PASS | both levels SIGNOFF PASS with the lock, the record 17 of 17 within tolerance (station 30 checks, top 31); release bars SIGNOFF PASS at both levels | r29 |

## Open

* Release 3.0 (power recovery on a new base) is not signed off. The locked
  limits hold a power goal at each level, at most 15.40 mW at the station
  and 79.17 mW at the top, and the lock holds the testbench of `d787236`.
  The candidate's two station misses stand in signoff/pending.
* The candidate's station (run r31) misses setup by 0.016 ns on
  `link_data[74]` into bank 3's write-data registers and the port-register
  skew bar (0.556 ns against 0.5 ns at the slow corner), both on the
  bank-channel registers, whose gate copies the tree builder pads to the
  other gates' mean and whose routed clock wires come out longer than its
  estimate; bank 3's clock also came 0.49 ns after its registers. The clock
  tree stage now moves each channel gate copy up its padding
  (CHANNEL_CLOCK_LEAD, commit `002c68e`): global routing then read setup
  +0.186 ns, fast hold +0.038 ns and 1,252 hold cells against 1,591, but the
  ECO stopped on a hold patch at bank 3's address input that found no site
  (run r32). The channel gate lead and the bank clock lead need one
  treatment, so main's station flow does not reach GDS at present.
* The candidate's top (run r31) stopped in its first antenna round: a diode
  on the clock trunk's root net (review row V8, met for the first time) and
  the ECO's route refusing a net with a non-default rule. The splice now
  copies rules and the refusal is gone; a rerun of the top's route stage was
  started and is not judged (run r32). The top's power and timing of release
  3.0 are not measured.
* Review rows P1 to P4, P6 and P7 (doc/design_review.rst): global routing
  puts up to 2 ns of hold delay on link inputs that need far less; a late
  fix that uses an idle spare flop clocks it from a leaf net up to 482 um
  away; the banks would draw about 4.5 mW each at the full crossing rate,
  where the static IR drop is not judged; the workload strobes once in seven
  cycles against one in 3.3 in operation; the 1.0 ns slew limit is not
  checked on the final layout; two top gate enables had under 0.08 ns of
  setup at global route.
* Mutant survivors of the release 3.0 RTL without a test (the bench is
  locked in this release, so their tests wait for the next job): in the
  top's draw, 106 (the tenure record's gate enable with its leaver term
  inverted, which misses a station that leaves and rejoins without a strobe)
  changes the function; 92 and 103 (a gate enable stuck open) change only
  power. The top's draw catches 26 of 30 and 14 of 20 in control, exactly
  the bars.
* The top's ECO and first antenna round are still slow (release 2.0: 3,906 s
  and 2,156 s in run r29); the cause is being traced from the logs.
* A release before 3.0 is rebuilt with the lock of its time: its own
  signoff/*.limits.toml as the locked limits and no locked testbench. With
  the 3.0 lock beside it, its lock check fails on the changed limits and its
  goals check on the power goals.
* The late-fix stage's lists are rewritten for the 2.0 databases. On r28's build, whose base equals the release's, `make fix-cases` passed (the covered spare pin refused with its covering net named, the antenna case passing on its second attempt, every revision bit reaching its tie-high cell) and the station's trial passed frozen, routing, antennas and DRC; `make fix-trial` then passed end to end at both levels (frozen, routing, antennas and DRC, with the base digest checked first). The antenna case breaks the rule by 0.4 on its first attempt, so a changed base or thread count could move it.
* The clock-tree stage moves the fabric clock gate of the AHB-Lite hold
  registers into bank 0's register channel, 656 um from the nearest
  `fab_clk` island, where the reach is not judged (review row V2). Cells in
  the bank register channels are listed by the spare map and not held to
  the bar: at the station 713, up to 743 um from an island.
* An antenna break on a dont_touch net stops the route stage, since no
  diode can be added there (review row V8); the release 3.0 candidate met
  it on the trunk's root net (run r31).
* The top's ECO and first antenna round spent most of their time in router
  passes against kept wires over new pins, which no pass can clear, many of
  them on one thread over whole guides of up to 1.5 mm (3,906 s and 2,156 s
  in run r29; r28: 3,084 s for 14 hold patches and 1,612 s, against r22's
  199 s for 4 patches). The first route attempt of each step now stops after
  two passes and routes the kept nets at pins again in the next (run r33).
  On copies of r29's databases at 4 threads, the ECO's round 0 route took
  1,098 s against 2,992 s, the antenna round's 1,543 s against 2,186 s, and
  the whole ECO stage 1,234 s with r29's hold reports. No full build has
  run with it yet.
* Mutant survivors that no test catches: in the sign-off draws, top 1, 2,
  21 and 103 and station 1, 100 and 109 change no port behaviour that the
  interface note defines, by argument and scratch probes, not by proof; top
  109 is equivalent by a scratch proof on a copy of its counter (run r29).
  Among the probes, the fabric reset's copy in the core domain stuck
  released (seed 2) and a station clock gate on the inverted clock (seed 3)
  still survive (run r27).
* The top's worst setup path (+0.045 ns) has one `sg13g2_nor4_2` driving
  131 fF for 1.69 ns, which timing repair left at that size (run r29).
* The sign-off DRC checks no density rule; fill to the density rules is
  left to the chip.
* The late-fix stage refuses a pin that a kept wire covers and a net that
  breaks an antenna rule on every attempt, since it moves no kept wire and
  adds no diode (integration notes, Spare cells and late fixes).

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
