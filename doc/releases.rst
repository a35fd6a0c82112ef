Release notes
=============

Each release of Navsari-MSA is one commit of this repository. From release
1.2 on, its figures are recorded on a candidate run first
(``make signoff SIGNOFF_ARGS=--record``), and the release run, one
``make signoff`` of the release commit from a clean checkout with an empty
build folder, must reproduce them within the record's tolerance. The runs
table (*Runs*) gives the commit of every run named below, and each run has
its own record beside it. The releases are listed newest first.

Release 2.0
-----------

Release 2.0 is commit ``d668da6``, the second base. Both levels are built
again from synthesis. It carries release 1.3's function in the RTL: the top
register TRIG_OPTIONS at index 0x0A, whose bit OWN_MASK_ONLY turns off the
search of the older track masks, sits in the top registers, and the switch
sits where the track input stage forms the older masks. ID reads 0x4D534120,
with base revision 2 and a metal revision of 0 that four tie-high and
tie-low pairs hold, kept through every stage so that a later metal fix can
change it.

The base also changes how it is built:

* Spare islands are placed from the placed cell density, each clock with
  its own, with ``fab_clk`` islands beside the AHB-Lite slave and islands
  beside the outer top banks. ``check-spare-reach`` holds the station to
  200 um and the top's south strip to 300 um, with a share of 1.5 to 2%.
* The first detailed route's antenna rounds route only the nets that they
  change, and an ECO step keeps every fill cell that it does not displace.
* The late-fix stage works on the 2.0 databases, and ``make
  revision-trial`` sets the metal revision to 1 with it.

The candidate, run r28, was ``make signoff SIGNOFF_ARGS=--record`` on the
working build from the flow of ``dcb6f40``. It ended SIGNOFF PASS at both
levels, every own check passed, and ``runs/base_2_0.digest`` was written
from its final DEFs. The release run, r29, was one ``make signoff`` of
``d668da6`` (the same flow) from a clean checkout with an empty build folder
and the lock beside it. It ended SIGNOFF PASS at both levels (station 30
checks, top 31) with exit 0 after 13,180 s. Both final DEFs equal the
digest, every recorded figure equals the candidate's, and every own check
passed. On r29's build the release bars passed at both levels, ``make
handoff`` built the 2.0 views, and ``make revision-trial`` passed.

Closed:

* Station setup +0.155 ns, hold +0.060 ns, IR drop 0.37%, 16.21 mW. Top
  setup +0.045 ns, hold +0.043 ns, IR drop 1.13%, 83.34 mW. DRC 0 at both
  levels.
* Spare reach 175 um at the station and 278 um on each clock at the top,
  with 1.81% spares at both levels. Cells in the bank register channels
  are listed and not judged.
* Mutants 29 of 30 and 18 of 20 at the station and 26 of 30 and 18 of 20
  at the top, with coverage of at least 99.00% of lines and branches.
  Commit ``d787236`` adds a bench case after the release that raises the
  top's draw to 27 of 30.

The README lists what stays open, and run r29's record gives the figures.

Release 1.3
-----------

Release 1.3 is commit ``ce4d3e2``. It makes one functional change on the
1.2 base, in the metal layers alone: the top register TRIG_OPTIONS at index
0x0A, whose bit OWN_MASK_ONLY turns off the search of the older track masks,
and the metal revision in ID, which reads 0x4D534102. Every cell, fill cell
and place of release 1.2 is kept, and nothing from Via4 up changes. The
station does not change, and its views are release 1.2's byte for byte.

Each point of the change was traced to a cut in the 1.2 netlist and the
edit list tried in run r24 (commit ``9f9d9ee``). The candidate, run r25, was
``make signoff SIGNOFF_ARGS=--record`` of ``9f9d9ee`` on the working build,
whose base equalled release 1.2's. It ended SIGNOFF PASS at both levels with
every own check passing and recorded the top's new figures. The release run,
r26, was one ``make signoff`` of ``ce4d3e2`` from a clean checkout with an
empty build folder. It ended SIGNOFF PASS at both levels with exit 0 after
8,543 s, every own check passed, and every recorded figure was equal to the
candidate's. The lock check had no lock beside the clone and was not
applicable, and it passed at both levels in a run of its own once the lock
was put beside it. The sign-off command then passed both levels on r26's
build with the release bars (station 30 checks, top 32).

In commit ``ce4d3e2`` the change is built as follows:

* rtl/ and tb/ hold the 1.2 RTL and bench, and ``make signoff`` builds the
  base of both levels from them. ``check-base-digest`` compares both final
  DEFs with release 1.2's digest and fails on a changed base (seen failing
  on a DEF with one cell moved by one site).
* ``make release-sources`` applies the RTL and bench patches in
  eco/release_1_3 to a copy under build/release_1_3/src, which the top's
  design file names. The base's synthesis reads
  designs/navsari_msa_base.json.
* ``make release-synth`` resynthesises the 1.3 RTL as the equivalence
  reference, and ``make release-fix`` applies the edit list
  eco/release_1_3/navsari_msa.edits to the rebuilt top with the late-fix
  stage, into build/navsari_msa_1_3.
* The top's sign-off judges the fixed top, with ``frozen`` against the
  rebuilt base, ``equiv`` against the 1.3 RTL resynthesised and ``rtl``
  against the 1.3 RTL. ``make handoff`` takes the top's views from the fixed
  top.

Later commits carry the change in the RTL and no longer hold these patches,
files or targets.

Closed:

* The fix uses 12 spares in five islands: the flop, its hold multiplexer and
  write decode in s01, the read-back and ID logic in s07, one multiplexer
  each in s10 and s04 for the selects of the two older masks, and an
  inverter in s06 for the register decode's index range. It reroutes 36
  nets, 7,189 um (Metal2 1,655, Metal3 5,534). The first routing attempt
  (Metal2 to Metal4) broke one antenna rule, and the second (Metal2 to
  Metal3) was taken.
* The worst new path is the held address through the response decode, at
  +0.426 ns of setup, whose new wires of 851 and 858 um run to island s06
  and back. It is now the top's worst setup path. The longest new wire is
  the switch's run of 1,434 um from s01 to the older-mask selects. Hold on
  every new path is at least +0.114 ns.
* ``equiv`` of the unfixed 1.2 base against the 1.3 RTL fails at exactly the
  points of the change, and passes on the fixed top.
* The spare flop takes the core reset from a buffer beside its island, stays
  on its clock leaf and joins top chain 3 (1,561 flops). The scan check takes
  it as a design flop and still refuses an unused spare on a chain
  (``make scan-cases``).
* The bench gained the runs ``own_mask`` and ``trig_options``, and ``ahb``
  and ``resets`` changed with the interface. Mutants (26 of 30, 18 of 20 in
  control) and coverage (99.00% of lines, 98.67% of branches) meet their
  bars on the 1.3 RTL.
* The late-fix stage routes in attempts, first on Metal2 to Metal4 and then
  on Metal2 to Metal3, and takes the first with no router or antenna
  violation on the changed nets. A spare pin under a kept wire is refused
  with the covering net and the nearest free spares named (run r23,
  ``make fix-cases``). These came after release 1.2's commit.
* The review of release 1.2 gave rows T1 to T3 of the review table. T3, a
  fix judged against a base that was never released, is closed by the base
  digest check.

Left open:

* A revision code on tie cells under an upper metal layer, so that a metal
  fix changes ID by one via or strap (review row T1), was proposed for the
  next base and not built.
* The 1.2 base limits the reach of a metal fix (review row T2). Its spare
  flops are all on ``core_clk``, and the top's islands lie under the
  correlator, builder, selector and configuration registers, far from the
  AHB-Lite slave and the outer top banks. The islands follow a fixed grid,
  so the station's north-east and south-west corners have little in reach.
* The late-fix stage refuses a pin that a kept wire covers, since it moves
  no kept wire. This holds for a spare's pin and for a pin of an existing
  net that the list reroutes in full (release 1.3's first two lists, run
  r24). A net that breaks an antenna rule on every attempt stops it too,
  since a diode is a new cell.
* The first detailed route's antenna rounds route the whole level again each
  time, and an ECO step refills more than the gaps that it changes (1,123 of
  164,336 fill cells for 4 hold patches at the top). Both wait for a new
  base, because release 1.3 must reproduce the 1.2 base exactly.
* The sign-off DRC checks no density rule at either level, and the top's
  reads the station and the banks as black boxes. Fill to the density rules
  is left to the chip.
* A probe draw of the top's mutants with ``--seed 2`` caught 24 of 30, under
  the bar of 26. Its survivors lie in 1.2 logic (AHB read data after a
  write, the reset synchronisers and handshake, the PACING_DROPS limit, a
  station quality bit, two station control mutants), and the two drawn in
  the 1.3 logic were caught. The sign-off draw passes.

Release 1.2
-----------

Release 1.2 is commit ``90a557f``. It adds spare-cell islands and decap fill
to the base layers of both levels, a stage for late fixes in metal only, and
an ECO whose rounds route only the nets that they change. The function is
1.1's, and ID reads 0x4D534101.

The first candidate, run r20 (working build at commit ``0e056ad``), signed
off the station with its figures recorded and tried the late-fix stage on
it. The top's ECO routed the whole top again in each round, about 40 minutes
a round, and was stopped in its third round, so r20 has no top sign-off.
From commit ``13bca8c`` each ECO round routes only the nets that it changed.
The second candidate, run r21 (working build at ``13bca8c``), ended SIGNOFF
PASS at both levels with its figures recorded and every own check passing.
The release run, r22, was one ``make signoff`` of ``90a557f`` from a clean
checkout with an empty build folder. It ended SIGNOFF PASS at both levels
with exit 0 after 8,459 s, every own check passed, the record check found
every figure within tolerance, and both final DEFs equalled r21's apart from
their header comments. The sign-off command then passed both levels on r22's
build with the release bars (station 30 checks, top 31).

Closed:

* Spare islands at both levels, placed fixed after the scan stitch with
  their inputs tied, their gates under dont_touch and their flops on the
  clock tree and on no chain. The station has 19 islands of 14 spares (266,
  1.77% of 15,001 logic cells), and the top 12 islands (168, 1.78% of
  9,434).
* Decap fill placed before each detailed route, with plain fill in the gaps
  it leaves. The station holds 36,427 ``decap_8`` and 2,927 ``decap_4``
  (1.34 nF), and the top 151,926 and 3,597 (5.45 nF).
* The late-fix stage (``make station-fix``, ``make top-fix``). Its trials on
  r21's databases passed the ``frozen`` check at both levels with the base
  layers, ports, pins, outline and every layer from Via4 up kept, no cell
  added, removed, resized or moved, and five nets rerouted. Routing,
  antennas and DRC passed at both levels.
* The ECO's rounds route only the changed nets, around every other wire as it
  stands. On r21's top the ECO took about 5 minutes against about 40 minutes
  a round in r20.
* The review of release 1.1 gave rows S1 to S3. Under S1 a release records
  its figures on a candidate first and takes them from one ``make signoff``
  of the release commit, which starts the top's sign-off only after the
  station's has ended, and every release-bar run writes into a folder of its
  own. Run r19 was recorded as the check of
  release 1.1.

Left open:

* The top trial's first edit list failed in the late-fix stage, on a spare
  pin under a kept wire and then on an antenna break of a long rerouted net,
  and was replaced by a list on a local net. Release 1.3 added the routing
  attempts that answer the second case.
* The first detailed route's antenna rounds route the whole level again each
  time (two rounds at r21's top, with 57 and 10 diodes).
* An ECO step refills more than the gaps that it changes. At the top the 4
  hold patches changed 1,123 of 164,336 fill cells, all in the four rows that
  hold them, and in two of those rows from the patch to the row's east end.
* The spare islands follow a fixed grid, so a few stand where little logic
  is.
* The sign-off DRC checks no density rule.

Release 1.1
-----------

Release 1.1 is commit ``b849747``, the first release signed off at both
levels. It closes release 1.0's misses in the ECO, the clock tree and the
flat port report, and leaves the function as it was. ID reads 0x4D534101.

Runs r16 and r17 were ``make signoff`` from a clean checkout and stopped on
ECO faults (93 opens at the station and RSZ-0074 at the top in r16, and
7,730 Min_Area markers at the station in r17), each of which gave an ECO
fix. Run r18 was ``make signoff SIGNOFF_ARGS=--record`` of commit
``7741d61`` from a clean checkout with an empty build folder (8,343 s). It
ended SIGNOFF FAIL at both levels, on pending rows from r14 that nothing
failed under any more, and at the top also on its levels check, which read
the station's folder while a release-bar run of the station was rewriting
it. Commits ``fef41ff`` and ``b849747`` emptied signoff/pending, which no
build stage reads, and on the same build both levels then passed with the
release bars (station 30 checks, top 31). The top's power had to be recorded
again with the station's run in place, because the record run had found no
station run and left the stations out. Run r19 later made one
``make signoff`` of commit ``0593272``, the last commit of the release, from
a clean checkout with an empty build folder. It ended SIGNOFF PASS at both
levels with exit 0 after 1 h 51 min, with every own check passing and the
record unchanged. Release 1.1 had no separate candidate run.

Closed:

* A clock gate whose registers span over 1.2 mm gets a copy beside each
  group. The top banks' data gate had fed registers beside all four banks
  from one 2.1 ns tree. Insertion across both levels fell from 5.810 to
  4.005 ns at the slow corner, skew from 0.914 to 0.592 ns, and the largest
  top bank lead from 0.366 to 0.222 ns.
* The top's repair stages read each station output's budget as a late arc at
  the slow corner, so the top meets the final budgets. No station port bit of
  any instance lies outside its budget in either mode at either corner (0 of
  1,180).
* The ECO leaves antenna diodes off their nets while it repairs (trial r15),
  a round that finds nothing to mend keeps its database (r16), the database
  is written before its extraction (r17), and a driver left over its load
  gets the next stronger cell. A repair that stops with RSZ-0074 lets its
  round go on. Setup and the electrical limits are met at both levels.
* signoff/pending is empty.

Left open:

* The figures came from reruns of the sign-off command on one build, since
  r18's own ``make signoff`` ended SIGNOFF FAIL (review row S1). Run r19
  showed later that one ``make signoff`` passes.
* The ECO routed the whole design along its guides in each round, so a fix
  after a release would move wires that it did not touch, and no cell was set
  aside for one. The fill held no decap cells (review row S3).
* The placed pictures were r14's (review row S2).

Release 1.0
-----------

Release 1.0 is commit ``c82edb4``. It is not signed off. It holds the whole
function at full size, with the RTL frozen from the first full pass and the
station on its frozen outline of 1,419.20 x 946.34 um, and both levels are
built to GDS with their hand-off views. ID reads 0x4D534101.

Run r14 ran ``make signoff SIGNOFF_ARGS="--release --record"`` in a fresh
clone of ``c82edb4`` with an empty build folder (4,924 s). Both levels went
from the RTL to GDS and every own check ran, but the sign-off command refused
both of its runs, since it takes ``--record`` and ``--release`` only in
separate runs. Each level was then judged on the same build with
``signoff run --record``, and the station again with the release bars. The
station failed on electrical alone (29 checks passed), and the top on slack,
electrical and levels (27 passed). The top's release-bar run was not made.
The correlation runs r12 and r13 came before it, and release 1.0 had no
separate candidate run.

Closed, since the first full pass (runs r10 and r11):

* The station on the frozen outline, with the port budgets revised once from
  flat timing. Its setup, hold and bank-pin slew misses are gone.
* Top hold in both modes, removal in mode ``shift`` (the tester holds the
  resets high, which the mode states by case analysis), the bank input slew
  and the clock-pin slew.
* Timing correlation with sign-off (runs r12 and r13, review row R2). The
  flow reads the Liberty release that sign-off reads, the LEF's via
  resistance, each corner's capacitance as sign-off scales it, and the SDC
  again after new parasitics.
* The hold and load ECO in the chain for both modes, in up to two rounds.
* Top mutants 26 of 30, after review row R1 gave the quality field its use in
  the candidate order.
* Top bank positions derived from the placed stations (review row R3), and
  the top grid's strap pitch from the stations' channel pitch.
* Hand-off views and the flat timing report (``make handoff``).

Left open:

* Electrical at both levels. The ECO counted antenna diodes as loads against
  the fanout limit of 8, which sign-off does not, and its ``sg13g2_buf_1``
  fanout buffers then drove long wires (421.2 fF at the top). The same
  buffers cost the top's setup path on ``station_enable[2]`` its
  0.107 ns. The station's one overload (352.7 fF against 300) is a gate that
  the ECO's last round left unjudged.
* Core insertion (5.810 ns) and skew (0.914 ns) across both levels at the
  slow corner, and top bank 3's lead (0.366 ns).
* Flat timing at the slow corner, with 28 station port bits outside the
  revised budgets in mode ``func`` (the top's side of ``cfg_rdata`` from the
  far stations and the scan hops) and 14 in mode ``shift``.
* The top's levels check, which fails while the station is not signed off.

Figures by release
------------------

Timing is sign-off's, setup at the slow corner and hold at the fast, the
worst of both modes. Insertion and skew are across both levels at the slow
corner (check-clock). Power is the testbench workload.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.3
     - 1.2
     - 1.1
     - 1.0
   * - Release commit
     - ``ce4d3e2``
     - ``90a557f``
     - ``b849747``
     - ``c82edb4``
   * - Candidate and release runs
     - r25, r26
     - r21, r22
     - r18, checked by r19
     - r14
   * - Sign-off, station
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF FAIL (electrical)
   * - Sign-off, top
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF FAIL (slack, electrical, levels)
   * - Station setup, hold (ns)
     - +0.087, +0.066
     - +0.087, +0.066
     - +0.138, +0.060
     - +0.127, +0.076
   * - Top setup, hold (ns)
     - +0.426, +0.037
     - +0.590, +0.037
     - +0.150, +0.044
     - -0.107, +0.006
   * - Insertion, skew (ns)
     - 4.214, 0.542
     - 4.214, 0.542
     - 4.005, 0.592
     - 5.810, 0.914
   * - Static IR drop, station and top
     - 0.27%, 1.13%
     - 0.27%, 1.13%
     - 0.28%, 1.02%
     - 0.28%, 1.02%
   * - Power, station and top (mW)
     - 16.28, 82.68
     - 16.28, 82.68
     - 15.81, 80.54
     - 15.81, 81.87
   * - Cell area, station and top (um2)
     - 357,606, 276,251
     - 357,606, 276,251
     - 350,460, 275,284
     - 350,466, 286,757
   * - Mutants caught at the top
     - 26 of 30, 18 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - ID
     - 0x4D534102
     - 0x4D534101
     - 0x4D534101
     - 0x4D534101

The station caught 29 of 30 mutants and 18 of 20 in control in every
release. Throughput (3.000 core cycles per crossing) and the latency bound
(15 cycles against 17) are the same in every release.

Rebuilding a release
--------------------

A release is rebuilt by cloning the repository, checking out its release
commit, pointing build/ at an empty folder and running ``make signoff`` with
no arguments. Every level is built from the RTL to GDS, ECOs included, and
judged by the sign-off command and the own checks.

.. list-table::
   :header-rows: 1
   :widths: 10 14 56 20

   * - Release
     - Commit
     - Result of ``make signoff``
     - Shown by
   * - 1.3
     - ``ce4d3e2``
     - Rebuilds the 1.2 base, checks its digest, applies the fix and signs
       off both levels. It needs GNU patch on the machine.
     - r26
   * - 1.2
     - ``90a557f``
     - Signs off both levels
     - r22
   * - 1.1
     - ``0593272``
     - Signs off both levels
     - r19
   * - 1.0
     - ``c82edb4``
     - Builds both levels, which are not signed off
     - r14, with the arguments above

Release 1.1 is rebuilt from ``0593272``, its last commit, and not from its
release commit ``b849747``. At ``b849747`` runs/signoff.csv still holds
release 1.0's figures, and the top's record check failed against them on
r18's build (setup slack 0.150 ns against -0.107 ns, and the wire length).
Commit ``0593272`` holds r18's figures, and its flow differs from
``b849747``'s only in how the stage stamps quote their settings (commit
``2681d78``), which decides when a stage runs again and not what it does.
