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

Release 1.3 is commit `ce4d3e2`, signed off at both levels: one `make
signoff` of that commit from a clean checkout with an empty build folder
(run r26) ended SIGNOFF PASS at `msa_station` and `navsari_msa` with exit 0
in 2 h 22 min, with every own check passing and every recorded figure within
tolerance of the candidate's (run r25, commit `9f9d9ee`); in fact each was
equal. Release 1.3 makes one functional change on the 1.2 base layers, in
metal only: the top register TRIG_OPTIONS at index 0x0A, whose bit
OWN_MASK_ONLY turns off the search of the older track masks, and the metal
revision in ID (0x4D534102). `make signoff` rebuilds the 1.2 base from the
1.2 RTL, checks both levels' final DEFs against release 1.2's digest, and
makes the change with the committed edit list on the rebuilt top (12
spares, 36 nets rerouted on Metal2 and Metal3, nothing else moved). In r26
the rebuilt base equalled release 1.2 at both levels, and the station's
views were release 1.2's byte for byte. Later commits change documents and
CI only.

![Release 1.3's fix over the top's south strip: rerouted nets in orange, used spares in red, the islands framed](runs/navsari_msa_1_3_fix.png)

Release 1.2 is commit `90a557f`, signed off at both levels: one `make
signoff` of that commit from a clean checkout with an empty build folder
(run r22) ended SIGNOFF PASS at `msa_station` and `navsari_msa` with exit 0
in 2 h 21 min, with every own check passing. It adds spare-cell islands and
decap fill to the base layers of both levels, a stage for late fixes in
metal only, and an ECO whose rounds route only the nets that they change.
Its figures were recorded on the candidate (run r21, commit `13bca8c`) and
r22 reproduced every one of them.

Release 1.1 is commit `b849747` (runs r18 and r19).

## RTL freeze

The RTL is frozen from the first full pass onward. A later RTL change needs a
reason from a report, a review or a failing test; the one change since, the
quality ranking of candidates, has review row R1 as its reason. The station
outline fixed at freeze is 1,419.20 x 946.34 um (1,343,046 um2, 51.9%
utilization as placed), and the layouts from r13 on are built on it.

Release 1.3's change has its reason in the specification (RTL freeze). The
1.2 RTL and bench stay in rtl/ and tb/ as released, since the base is built
from them; the 1.3 RTL and bench changes are patches in eco/release_1_3 that
`make release-sources` applies to a copy in build/release_1_3/src, which the
top's design file (designs/navsari_msa.json) names. The base's synthesis
reads designs/navsari_msa_base.json.

## Targets and results

Figures come from run r26, the release run of 1.3: `make signoff` of commit
`ce4d3e2` from a clean checkout with an empty build folder, and the own
checks in that run, unless the row names another run. Run r25, the
candidate, recorded the same figures in runs/signoff.csv. The station's
figures equal r22's, the release run of 1.2, and so do the top's apart from
the rows of the fix. runs/runs.rst gives the commit of every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, core cycles per crossing | at most 3.0 | 3.000 | testbench `workload` in sign-off, r26 |
| Aligned read to trigger output | at most 17 cycles | 15 | testbench `latency` in sign-off, r26 |
| Station cells as placed | about 16,000 | 19,979 (15,001 logic cells, 361 spare and tie cells) | r26 |
| Station outline | 1,419.20 x 946.34 um, 52% | 1,419.20 x 946.34 um | r26 |
| Station setup and hold, sign-off | no negative slack | +0.087 ns (slow), +0.066 ns (fast), both modes | r26 |
| Station slew, load, fanout | within limits | met | r26 |
| Station DRC, LVS, antennas, routing | clean | 0, pass, 0, 0 | r26 |
| Station static IR drop | at most 1.5% | 0.27% | r26 |
| Station power, workload | | 16.28 mW | r26 |
| Station spare cells | 1.5 to 2% of logic cells | 266 in 19 islands, 1.77% of 15,001, with 95 ties | r26 |
| Station utilization | | 56.61% with spares, 56.21% without (cells and banks over the core) | r26 |
| Station decap | the specification's Decoupling section | 36,427 `decap_8` and 2,927 `decap_4`, 1.34 nF | r26 |
| Station metal-only trial | frozen check with the base layers kept | pass: 0 cells added, removed, resized or moved, 5 nets rerouted (212 um on Metal2 and Metal3), nothing changed from Via4 up; routing, antennas and DRC clean | r21 trial |
| Top spare cells | 1.5 to 2% of logic cells | 168 in 12 islands, 1.78% of 9,434, with 60 ties; 12 in use by release 1.3's fix | r26 |
| Top utilization | | 71.28% with spares, 71.24% without (cells, banks and stations over the core) | r26 |
| Top decap | the specification's Decoupling section | 151,926 `decap_8` and 3,597 `decap_4`, 5.45 nF | r26 |
| Top metal-only trial | frozen check with the base layers kept | frozen pass: 0 cells added, removed, resized or moved, 5 nets rerouted (119 um on Metal2 and Metal3), nothing changed from Via4 up; routing, antennas and DRC clean | r21 trial |
| Release 1.3 fix, frozen against the rebuilt base | base layers, ports, pins, outline and every layer from Via4 up kept | pass: 0 cells added, removed, resized or moved; 12 spares used in 5 islands; 36 nets rerouted, 7,189 um (Metal2 1,655, Metal3 5,534), so only Metal1 to Metal3 and their vias change | r26 |
| Release 1.3 fix, equivalence | `equiv` with the 1.3 RTL resynthesised, `rtl` with the 1.3 RTL | both pass; `equiv` of the unfixed 1.2 base against the 1.3 RTL fails at the points of the change | r26, r24 |
| Release 1.3 worst new path | no negative slack | setup +0.426 ns (slow), held address through the register decode's index range, whose new wires are 851 and 858 um; hold on every new path at least +0.114 ns (fast) | r26, paths from r24's stage report |
| Release 1.3 longest new wire | | 1,434 um, the switch from island s01 to the older-mask selects | r24 |
| Base digest | both levels' rebuilt final DEFs equal release 1.2's | pass at both levels | check-base-digest, r26 |
| Top setup, sign-off | no negative slack | +0.426 ns (slow), both modes (+0.590 ns in 1.2) | r26 |
| Top hold, sign-off | no negative slack | +0.037 ns (fast), both modes | r26 |
| Top slew, load, fanout | within limits | met | r26 |
| Top routing, LVS, antennas | clean | pass, pass, 0 | r26 |
| Top DRC | clean | 0 | r26 |
| Top static IR drop | at most 1.5% | 1.13% | r26 |
| Top power, workload | | 82.68 mW | r26 |
| Flat timing, func | no negative slack | setup +0.191 ns (slow), +2.557 ns (fast); hold +0.039 ns (slow), +0.041 ns (fast) | flat-timing, r26 |
| Flat timing, shift | no negative slack | setup +16.811 ns (slow), +18.463 ns (fast); hold +0.039 ns (slow), +0.041 ns (fast); no recovery or removal check, since the tester holds the resets high | flat-timing, r26 |
| Station port budgets in flat timing | met at every port of every instance | 0 of 1,180 port bits outside, both modes, slow and fast | flat-timing, r26 |
| Core insertion across both levels | at most 5.1 ns | 4.214 ns (slow), 1.966 ns (fast) | check-clock, r26 |
| Core skew across both levels | at most 0.8 ns | 0.542 ns (slow), 0.282 ns (fast) | check-clock, r26 |
| Bank clock lead | at most 0.3 ns | station banks -0.02 to 0.16 ns, top banks 0.08 to 0.24 ns (slow) | check-clock, r26 |
| Hold cells | under 10% of cell area | station 5.71%, top 1.91% | check-hold-buffers, r26 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | closest pair 27.8 um apart | check-tm2-spacing, r26 |
| Mutants caught, station | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | r26 |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | r26 |
| RTL coverage, lines and branches | at least 90% | 99.69% and 99.19% (station); 99.00% and 98.67% (top, 1.3 RTL) | r26 |
| Tests of release 1.3 | every bench run passes | 12 runs pass, among them `own_mask` and `trig_options`; the 1.2 RTL fails those two and `ahb` and `resets` | r26, and a scratch run on the 1.2 RTL |
| Sign-off of release 1.3 (`make signoff`) | SIGNOFF PASS, exit 0 | both levels SIGNOFF PASS in one `make signoff` of the release commit from a clean checkout, exit 0 in 8,543 s (station 29 checks, top 31, the record check within tolerance of r25's figures at both levels; the lock check had no lock beside the clone, and passed at both levels in a run of its own once the lock was put beside it) | r26 |
| Sign-off of release 1.3 with the release bars (`signoff run --release`) | SIGNOFF PASS | both levels SIGNOFF PASS on r26's build, each with its own --out and the top's after the station's (station 30 checks, DRC 659 s; top 32, DRC 821 s, lock included) | r26 |
| Sign-off of release 1.3's candidate (`make signoff SIGNOFF_ARGS=--record`) | SIGNOFF PASS | both levels SIGNOFF PASS (station 29 checks, top 31), every own check passing, figures recorded, 43 min on the working build | r25 |
| Sign-off of release 1.2 (`make signoff`) | SIGNOFF PASS, exit 0 | both levels SIGNOFF PASS in one `make signoff` of the release commit from a clean checkout, exit 0 (station 30 checks, top 31, the record check within tolerance of r21's figures) | r22 |
| Sign-off of release 1.2 with the release bars (`signoff run --release`) | SIGNOFF PASS | both levels SIGNOFF PASS on r22's build (station 30 checks, top 31) | r22 |
| Sign-off of release 1.1 | SIGNOFF PASS | both levels SIGNOFF PASS in one `make signoff`, exit 0 | r19 |


## Closed and open

Closed for release 1.3 (commit `ce4d3e2`; figures recorded on the candidate, run r25, and
reproduced by the release run, r26; the fix's trials and checks in run r24):

* The change: TRIG_OPTIONS at index 0x0A (OWN_MASK_ONLY, reset 0, bits 31:1
  read 0, OKAY at 0x0A) and ID 0x4D534102, in the interface note, with its
  reason in the specification (RTL freeze) and the chip's view in the
  integration notes (Release 1.3).
* Feasibility from the 1.2 netlist: each point's cut, logic, spares and new
  wire in run r24; every point is made, none is a miss.
* The RTL and bench patches (eco/release_1_3), the model's option and the new
  tests `own_mask` and `trig_options`; `ahb` and `resets` changed with the
  interface. Mutants and coverage hold their bars on the 1.3 RTL.
* The edit list on the rebuilt base: 12 spares, 36 nets on Metal2 and
  Metal3, no cell added, removed, resized or moved. The spare flop takes the
  core reset from a buffer beside its island, stays on its clock leaf, and
  joins top chain 3 (1,561 flops); the scan check takes it as a design flop
  and still refuses an unused spare on a chain (`make scan-cases`). No shift
  hold miss needed a buffer.
* `make signoff` rebuilds the base, checks its digest against release 1.2's,
  resynthesises the 1.3 RTL, applies the list and signs off the top's 1.3
  configuration (`frozen`, `equiv` and `rtl` pass). `equiv` of the unfixed
  base against the 1.3 RTL fails at the points of the change (r24). The
  digest check failed on a base DEF with one cell moved by one site.
* The release run (r26): one `make signoff` of commit `ce4d3e2` from a clean
  checkout with an empty build folder ended SIGNOFF PASS at both levels with
  exit 0 in 2 h 22 min, every own check passed, the record check found every
  figure within tolerance of r25's, the base digest passed at both levels,
  the station's views equal release 1.2's byte for byte, and the fixed top's
  DEF, the fix's picture and both spare maps equal r25's.
* Review rows T1 to T3 are in the review table. `make handoff` takes the
  top's views from the fixed top (run on r25's build, whose fixed top equals
  r26's: its manifest names
  build/navsari_msa_1_3 for the top and the unchanged station views);
  `make spare-maps` marks the spares in use.

Closed for release 1.2 (commit `90a557f`; figures recorded on the candidate, run r21, and
reproduced by the release run, r22):

* Spare islands at both levels: 19 islands of 14 spares at the station (266,
  1.77% of its logic cells) and 12 at the top (168, 1.78%), placed fixed
  after the scan stitch, inputs tied, gates under dont_touch, flops on the
  clock tree and on no chain. runs/ holds both levels' spare maps
  (`make spare-maps`) and their placed, routed and spare pictures
  (`make pictures`), all from r21's build; drawn again from r22's build
  they were the same.
* Decap fill at both levels, placed before each detailed route, with plain
  fill in the gaps it leaves.
* A late-fix stage in metal only (`make station-fix`, `make top-fix`), and
  its trial on r21's databases: at both levels the sign-off command's frozen
  check passed with the base layers, ports, pins, outline and every layer
  from Via4 up kept, no cell added, removed, resized or moved, and five nets
  rerouted; routing, antennas and DRC passed at both levels. The top
  trial's first edit list failed in the stage (a spare pin under a kept
  wire, then an antenna break on a rerouted long net) and was replaced by
  one on a local net (integration notes, Spare cells and late fixes).
* The ECO's rounds route only the nets that they change, around every other
  wire as it stands. On r21's top the ECO took about 5 minutes (one round of
  4 hold patches, then a round with nothing to mend), where r20's took about
  40 minutes a round.
* Both levels are SIGNOFF PASS on the candidate with their figures
  recorded, and every own check passed in the same `make signoff`.
* The release run (r22): one `make signoff` of commit `90a557f` from a
  clean checkout with an empty build folder ended SIGNOFF PASS at both
  levels with exit 0 in 2 h 21 min, every own check passed, the record
  check found every figure within tolerance of r21's, and both levels'
  final DEFs equal r21's.
* Review rows S1 to S3 are in the review table; run r19 is recorded as the
  check of release 1.1.
* After the candidate, the late-fix stage routes in attempts, Metal2 to
  Metal4 and then Metal2 to Metal3, and takes the first with no router or
  antenna violation on the changed nets: the list that broke an antenna
  rule in r21's top trial passes on its second attempt, and a spare pin
  under a kept wire is refused with the covering net and the nearest free
  spares named (run r23, `make fix-cases`). The trials with this stage
  pass frozen, routing, antennas and DRC at both levels (r23). In release
  1.2 the stage was not part of `make signoff`, so that release's figures
  do not depend on it.

Open:

* A probe draw of the top's mutants with another seed (`--seed 2`) caught 24
  of 30, under the bar of 26; its survivors lie in 1.2 logic (AHB read data
  after a write, the reset synchronisers and handshake, the PACING_DROPS
  limit, a station quality bit, two station control mutants), and the two
  drawn in the 1.3 logic were caught. The sign-off draw passes.
* A revision code on tie cells under an upper metal layer, for the next base
  (review row T1), is proposed in the integration notes and not built.
* The sign-off DRC checks no density rule (its note at both levels); fill
  to the density rules is left to the chip.
* The late-fix stage still refuses a pin that a kept wire covers, since it
  moves no kept wire: a spare's pin, or a pin of an existing net that the
  list reroutes in full (release 1.3's first two lists, run r24). It names
  the pin, the covering net and the nearest free spares of that cell (run
  r23). A net that breaks an
  antenna rule on every attempt stops it too, since a diode is a new cell.
* The first detailed route's antenna rounds still route the whole level
  again each time (two rounds at r21's top); the ECO's way of routing only
  the changed nets would serve them too, but that changes the base's build
  flow, which release 1.3 must reproduce exactly, so it waits for a new base.
* An ECO step refills more than the gaps that it changes: at the top
  (r21, and r22 with the same database) the 4 hold patches changed 1,123
  of 164,336 fill cells, all in the four rows that hold them, and in two of those rows from the patch to the row's
  east end. The wires there stay as they were, and DRC judges the result;
  keeping every fill cell that a step does not displace would be cleaner,
  and waits for a new base for the same reason.
* The spare islands follow a fixed grid, so a few stand where little logic is
  (the station's north-east and south-west corners).

## Own checks

These cover what `signoff` does not measure. Each was seen to fail once on a
bad input. Results are from the own checks in r26's `make signoff`, which
read release 1.3's top; they equal r25's, and apart from the top's scan
chain 3 and the base digest they equal r22's.

| Check | Make target | Result |
|---|---|---|
| Scan shift through every chain, station | `check-scan-station` | pass: 8 chains of 319 to 328 flops |
| Scan shift through every chain, top | `check-scan-top` | pass: 9 chains of 102 to 1,561 flops, the fix's spare flop on chain 3; refuses an unused spare on a chain (`make scan-cases`) |
| Rebuilt base equal to release 1.2 | `check-base-digest` | pass at both levels; fails with one cell moved |
| No unknown control output after reset (Icarus, four-state) | `check-fourstate` | pass: 20 control bits |
| Core insertion (5.1 ns) and skew (0.8 ns) across both levels, bank lead (0.3 ns) | `check-clock` | pass: station alone 2.159 ns and 0.521 ns (slow); both levels 4.214 ns and 0.542 ns (slow), 1.966 ns and 0.282 ns (fast); bank leads at most 0.238 ns |
| Hold buffer area under 10% | `check-hold-buffers` | pass: 5.71% station, 1.91% top |
| Station outline and utilization | `check-outline` | pass: 1.4997:1, 52.3% as placed, spares included |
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
    make fix-cases        # the late-fix stage's two cases (tests/cases) on the top's release database
    make release-sources  # release 1.3's RTL and bench: the patches in eco/release_1_3 on a copy under build/release_1_3/src
    make release-synth    # the 1.3 RTL resynthesised, the top's equivalence reference, into build/navsari_msa_1_3/synth
    make release-fix      # release 1.3's edit list on the rebuilt top, into build/navsari_msa_1_3
    make check-base-digest  # both levels' final DEFs against release 1.2's digest
    make handoff          # hand-off views of both levels and the flat timing reports under build/handoff

Every stage writes its database under build/ and reruns only when the content
of its inputs changes. From release 1.3 the top's sign-off, the own checks
and the hand-off read the fixed top in build/navsari_msa_1_3. `make signoff` ran end to end from a clean checkout in
r19 (1 h 51 min on 15 cores, before the decap fill), in r22 (2 h 21 min,
with the spares and the decap fill) and in r26 (2 h 22 min, with release
1.3's fix); it exits non-zero while
any part fails, and it starts the top's sign-off only after the station's
has ended, since the top's levels check reads the station's run.
The ECO stage's rounds (flow/scripts/eco_rounds.py) route only the nets that
they change, in a scratch session that holds every other wire as it stands.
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
with pytest, GNU patch (for release 1.3's sources), ngspice (for the decap
capacitance), and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`.
