Navsari-MSA specification
=========================

Navsari-MSA collects the muon-shower records of one 60-degree endcap sector,
aligns them by crossing and builds the long-lived-particle trigger. The
endcap trigger carries twelve of these chips. The block is built in IHP
SG13G2 at 133 MHz as two levels: the station partition ``msa_station``,
hardened once and placed four times, and the top ``navsari_msa``, which holds
the four instances, its own four banks, the correlator, the trigger builder
and selector, and the AHB-Lite configuration slave.

The ports, registers, formats and the outcome of every collision are given in
the interface note (*Navsari-MSA interface*). This document gives the
structure behind them, the floorplan and clocking, and the derived sizes and
margins.

Data flow
---------

Each station receives one crossing in three 128-bit beats on a valid/ready
link. Beat 0 carries the crossing number, so the write address is known before
the records arrive. Beats 1 and 2 carry the sixteen chamber records. Bank k of
a station holds chambers 4k to 4k+3 for 256 crossings. Beat 1 completes the
words of banks 0 and 1, beat 2 those of banks 2 and 3, and each is written at
the crossing number's low byte.

The top paces the aligned crossing X. Each station reports the newest
crossing that all of its banks hold, less its largest offset, as ``lnk_bx``,
and reports ``lnk_live`` once its link has been framed and continuous for 256
crossings. The top admits live, enabled stations that are in range of the
track finder and within LIVE_LAG of the most advanced one, and issues the
strobe for X once every admitted station is ready. A station reads bank k at
X plus OFFSETk, so a chamber group that arrives d crossings late is read with
offset d.

Per aligned crossing the station applies thresholds and the geometry mask,
removes duplicates from overlapping chamber pairs, bins the surviving
multiplicities into 32 phi bins, keeps the last W crossings of every bin and
reports the two best bins as a 48-bit summary. W is the RTL parameter
``COINC_WINDOW``.

The top writes each summary, tagged with X and a used bit, into the station's
top bank. When the track finder sends the phi mask of crossing T, the top
reads all four banks at T, checks the tag and that the banks' current run
wrote T, and correlates every entry against the masks. Entries with no nearby track whose
shower is new at T fire. The builder forms eight trigger bits and the
selector keeps the best four candidates. One trigger word leaves per track
mask.

Decisions on pacing and matching
--------------------------------

These rules were settled by working failure cases through the plan. Each
has a row in the design review table.

* X is loaded only when the pacing set goes from empty to non-empty, and is
  never moved back. A station that leaves and returns rejoins at once and
  holds the strobe until it is ready, so every crossing is issued once. A
  station joins a non-empty set only while it leads X by at most 127
  crossings, so its aligned reads stay within what its current run wrote.
* Each load of X starts a run of the top banks. A track mask is answered
  only from words that the current run has written, among the last 256, and
  a mask at or ahead of the newest written crossing, or behind the previous
  mask, empties that window. Old words therefore never answer a mask after a
  pause, a new load or a restart of the crossing numbers.
* ``lnk_live`` rises only after 256 consecutive crossings of the current run.
  Every word that an aligned read can reach was then written in that run.
  Offsets (7 bits), ALIGN_DEPTH (6 bits) and LIVE_LAG (6 bits) add up to less
  than 256.
* A station takes part in the pacing only while its ``lnk_bx`` lies within
  [-64, 383] crossings of the newest track mask's crossing, so a sender that
  restarts with a wrong crossing number cannot pull the others out.
* The station ranks bins with a contribution from the newest crossing ahead
  of all others, so older showers cannot push a new one out of the summary.
* The correlator judges an entry seen in one crossing only against that
  crossing's mask. An entry seen in more than one crossing of its window is
  also judged against the older masks, so a prompt shower spread over two
  crossings stays matched.
* A station's summary is used only after it has been in the pacing for the W
  strobes that its window spans.
* Firing entries of equal window sum are ranked by higher quality before
  station and bin, so the quality that the station measures for the newest
  crossing decides between them (review row R1). The station's own best-two
  ranking does not use quality. The candidate format and the 48-bit summary
  are unchanged.

Pipeline
--------

The latency bound of 17 cycles runs from the aligned-read register to the
trigger output register, less the alignment wait in the station banks and the
track wait in the top banks.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Stage
   * - 0
     - top
     - Aligned-read register (``xs_strobe``, ``xs_ptr``)
   * - 1
     - station
     - Broadcast capture at the south pins
   * - 2
     - station
     - Bank read edge, address X plus offset
   * - 3
     - station
     - Bank data register beside the macro pins
   * - 4
     - station
     - Threshold, mask and duplicate removal
   * - 5
     - station
     - Window sums
   * - 6 and 7
     - station
     - Best-two; summary output register at 7
   * - 8
     - top
     - Summary capture register
   * - 9
     - top
     - Top bank write edge
   * - 0'
     - top
     - Track input register
   * - 1'
     - top
     - Top bank read edge
   * - 2'
     - top
     - Top bank data register
   * - 3'
     - top
     - Correlator and trigger bits
   * - 4' and 5'
     - top
     - Selector
   * - 6'
     - top
     - Trigger output register

That gives 9 + 6 = 15 cycles, and 16 when a top bank write waits for a track
read. The broadcast and the return each get exactly one cycle. The SRAM read
takes about 5.2 ns of the 7.52 ns period at the slow corner, so every bank
output goes straight into a register.

Throughput is one crossing every three cycles, 11% above the 40.08 MHz
crossing rate. Strobes are at least three cycles apart, so a bank write that
waits one cycle for a read is always done before the next write to that bank.

Memories
--------

All 20 banks are ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um), 16
in the stations and 4 in the top. Each sits behind ``msa_bank``, which holds
the BIST port off, writes every bit and ties A_DLY high as the datasheet asks.
A bank takes at most one write and one read per crossing. Reads have
priority.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 7.5188 ns
     - Stations, top data path, core side of configuration
   * - ``fab_clk``
     - ``fab_clk``
     - 20 ns
     - AHB-Lite slave
   * - Scan shift
     - both
     - 40 ns
     - Every flop, in mode ``shift``

The clocks are asynchronous. An AHB access crosses to the core by a
four-phase request and acknowledge through two-flop synchronisers. Address,
write data and read data sit in registers without reset that load only while
both handshake signals are low, so they are stable whenever either
synchronised signal is high and cross as qualified data.

Both resets are asynchronous and active low, with a two-flop synchroniser in
their own domain and a synchronised copy in the other domain. Each station
has its own synchroniser on ``core_rst_n``. The minimum reset length is 3
cycles of each clock (60 ns). It covers both synchronisers and the other
domain's view of the reset, and the handshake is then held idle until both
sides see the other's signal low.

Both domains are clock-gated through ``msa_clock_gate`` (``sg13g2_slgcp_1``).
``test_mode`` opens every gate and takes the reset synchronisers out. The
sign-off modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift``
(both high, both clocks at 40 ns).

The tester holds ``core_rst_n`` and ``fab_rst_n`` high through every shift
and asserts a reset only while both clocks are stopped, since with
``test_mode`` high a reset goes straight from its port to the flops. Mode
``shift`` therefore holds both resets at 1 by case analysis, and has no
recovery or removal check on them.

Floorplan
---------

Station
~~~~~~~

The station is sized from the plan's 16,000 cells of about 19 um2 each as
placed, about 300,000 um2, plus four banks of 93,180 um2 each, 372,700 um2 in
all. At 52% utilization that is about 1.29 mm2, roughly 1,400 x 935 um at
1.5:1. The first full pass was built on that outline, and the layouts from
run r13 on are built on the frozen one below.

The outline is fixed at RTL freeze from the first full pass's placed area:
296,110 um2 of standard cells (before the clock tree) and 372,722 um2 of
banks, 668,832 um2 in all. With the pass's core margins (20.48 um across,
24.02 um up) and a whole number of rows, 52% at 1.5:1 gives:

.. list-table::
   :header-rows: 1

   * - Outline
     - Die
     - Core
     - Utilization as placed
   * - First full pass
     - 1,400.00 x 935.00 um (1,309,000 um2)
     - 1,379.52 x 910.98 um
     - 53.2%
   * - Frozen
     - 1,419.20 x 946.34 um (1,343,046 um2)
     - 1,398.72 x 922.32 um, 244 rows
     - 51.8%

* The four banks stand in a column along the west edge, all R0 with their pins
  facing south. Each has a 60 um channel below it for its write and data
  registers. The column is 4 x (118.78 + 60) = 715 um tall.
* The processing logic fills the east part, about 600 um wide, and flows
  north to south from the link registers to the summary registers.
* Link pins lie along the north edge over the east part. The clock and reset
  pins sit at the middle of the south edge and the top-facing pins in the
  east third of the south edge.
* Signals use Metal1 to Metal5. The grid is Metal5 (horizontal) and TopMetal1
  (vertical), with Metal5 stripes crossing the banks' Metal4 supply pins. The
  partition's supply pins are its TopMetal1 straps.

Top
~~~

Four stations of 1,419.2 um on the frozen outline, with three 40 um channels
and 20 um edge margins, give 5,836.8 um, so the 4:1 outline is
5,836.8 x 1,459.2 um (the first full pass had 5,760 x 1,440 um). The stations
sit along the north edge, ``u_station0`` at the west, in R0, MY, R0, MY.
Mirroring puts the top-facing bus pins of stations 0 and 1 together, from
x = 982 to 1,937 um, and those of 2 and 3 from x = 3,899 to 4,855 um. The
south strip, about 460 um tall, holds the top logic and banks.

* The four top banks stand in one row along the strip's top, about 32 um below
  its top edge, all in R0 with their pins down onto a register channel 100 um
  tall under each bank. They stand clear of the two spans of station bus pins
  that the top's nets run down to: one bank at each end, 90 um in from the die
  edge, and two at the centre 120 um apart, whose gap takes the clock trunk's
  centre tap. The macro script finds the spans on the placed stations (review
  row R3). Each bank's data
  register stands in two rows beside its output pins, the channel holds no
  other logic, and it opens onto the strip's logic below. The first layout, a
  2 x 2 block whose lower row was mirrored onto a shared channel, sent the
  channel's read data to the strip across the lower row (review row F2).
* The pacing unit, summary capture, correlator, builder and selector sit
  beside the banks. Trigger pins are on the south edge at the centre, track
  mask pins on the east edge and AHB pins on the west edge, both within the
  strip. The AHB slave and its crossing sit at the west end.
* The channels between stations hold no cells. Top signals use Metal1 to
  TopMetal1. The grid is TopMetal1 and TopMetal2 (horizontal), crossing the
  stations' TopMetal1 straps, with a local Metal5 grid over the top banks.
  TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side
  for more than 50 um.
* The supply pins are the TopMetal2 bars, which run the full width and end on
  the west and east edges, and the TopMetal1 straps of the strip, which end on
  the south edge. The 3% static drop is shared as 1.5% in the station and
  1.5% in the top.

Clock tree
----------

``core_clk`` enters on the south edge within 100 um of the west end. The
trunk runs east on Metal5 with double width and double spacing, using
TopMetal1 only for vertical runs between the power straps, since TopMetal1
carries the top's vertical straps and TopMetal2 carries no signal at the top.
The grid script keeps the trunk's Metal5 tracks free. At the strip's centre a
balanced H splits to the two pair points and on to the four station clock
pins, with equal wire on every branch. The top's own sinks hang from the
centre and the pair points, balanced against the station insertion that the
station's timing view gives.

A clock gate whose registers lie more than 1.2 mm apart along the strip gets
a copy beside each group of them (groups split at gaps over 300 um), each
copy with the gate's clock and enable, and each fed from the trunk point
nearest to it. The top banks' data gate clocks registers beside all four
banks, 5.7 mm apart: from one gate its tree took 2.1 ns at the slow corner,
and every other group of sinks was delayed to match it (r14). With the
copies the latest group is the stations' own.

Inside the station the bank channels are reached from their east ends
only. A clock net that joins two channels, or a channel and the core below
the banks, is routed round the banks' east end, which neither the tree
builder nor the placement estimate sees: in a trial of release 3.0 one tree
buffer in bank 2's channel drove the clock pins of banks 1 and 3 over
1,903 um of routed wire against a span of 384 um, 0.405 pF against an
estimate of 0.082 pF, and bank 3's hold time rose from 0.68 to 1.34 ns with
its 0.62 ns clock slew (run r32's trial, read in r34). Once the tree is
built, each channel between two banks is a zone, the rest of the core west
of the channels' east ends is one more, and the core east of them joins
every zone. No clock net leaves its zone but to the east: a tree buffer
with loads in other zones moves just east of the bank column or gives each
other zone a copy of itself there, and a gate or the port gets a buffer
there. The bank and channel gate leads are then set on estimates that the
routed clocks follow.

The estimate is about 5 mm of trunk to a station pin, 1.5 to 2 ns at the slow
corner, and 1.2 to 1.5 ns inside the station, about 3.5 ns against the limit
of 5.1 ns. Core skew stays within 0.8 ns over every flop and bank clock pin of
both levels. Bank clock pins may lead their registers by up to 0.3 ns to ease
the banks' hold and read paths, counted against the same 0.8 ns.

The release run (r18) measured the tree with each corner's capacitance as
sign-off scales it (check-clock). The clock tree stage balanced every group
of sinks to 3.409 ns at the slow corner with 348 pad buffers; before the gate
copies the target was 4.811 ns with 673 (r14).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Fast
   * - Station alone, insertion and skew
     - 5.1 and 0.8 ns
     - 2.173 and 0.553 ns
     - 0.988 and 0.268 ns
   * - Both levels, insertion
     - 5.1 ns
     - 4.005 ns
     - 1.840 ns
   * - Both levels, skew
     - 0.8 ns
     - 0.592 ns
     - 0.309 ns
   * - Station bank lead
     - 0.3 ns
     - 0.06 to 0.20 ns
     - 0.03 to 0.10 ns
   * - Top bank lead
     - 0.3 ns
     - 0.09 to 0.22 ns
     - 0.04 to 0.11 ns

Insertion counts the late arrival, with the 5% derate of sign-off's timing.
The estimate above left out the 12% of extra capacitance that sign-off gives
the slow corner; the trunk to a station pin takes about 1.85 ns there.

Port budgets
------------

Port budgets count from the mean clock arrival at the block's registers
(``at_mean_arrival``), because the chip's clock tree is balanced to this
block's registers. A register on a port path must therefore arrive near that
mean.

.. list-table::
   :header-rows: 1

   * - Interface
     - Top budget (func)
   * - Station links ``stnN_link_*``
     - 2.7 ns in and out
   * - Track mask ``trk_*``
     - 3.75 ns in
   * - Trigger output ``trig_*``
     - 3.4 ns out
   * - AHB-Lite ``ahb_*``
     - 8 ns in, 9 ns out, of 20 ns
   * - Test ports (shift)
     - 10 ns in and out, of 40 ns

A station budget counts from the station's own mean register arrival, which
differs from the top's mean by up to the core skew. The first set took the
top's figure plus the top's buffer and wire, widened by the largest arrival
difference over the four instances (4.5 ns in and 4.0 ns out from the top,
3.4 ns on the links, -0.4 ns minimum everywhere). Its minimum made the station
pad hold on its own input wires, and flat timing showed that it left nothing
for the top's wire in ``shift``.

The set was revised once, from flat timing of both levels with extracted
parasitics (run r11), and that set is final. For each port class and mode the
revision takes the worst figure over the four instances at the slow and fast
corners. For an input that is the arrival at the station's pins. For an
output it is the time that the top's side needs after the pin, that is the
period less the setup uncertainty less the required time (late side), and
the hold uncertainty less the earliest required time (early side). The
budget widens these by 0.25 ns on the late side and 0.15 ns on the early side
and is rounded outward to 0.05 ns. Times are in ns from the station's mean
register arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Late, slow
     - Late, fast
     - Early, slow
     - Early, fast
     - Budget
   * - ``link_valid``, ``link_first``, ``link_data`` in
     - func
     - 3.128
     - 2.904
     - -0.143
     - -0.104
     - -0.30 to 3.40
   * - ``link_ready`` out
     - func
     - 2.598
     - 2.650
     - 0.337
     - 0.172
     - 0.00 to 2.90
   * - ``xs_strobe``, ``xs_ptr`` in
     - both
     - 3.030
     - 1.207
     - 1.025
     - 0.319
     - 0.15 to 3.30
   * - ``cfg_enable``, ``cfg_sel``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` in
     - both
     - 1.924
     - 0.730
     - 0.130
     - -0.045
     - -0.20 to 2.20
   * - ``cfg_rdata`` out
     - both
     - 3.023
     - 1.383
     - 0.449
     - 0.249
     - 0.05 to 3.30
   * - ``lnk_bx``, ``lnk_live`` out
     - both
     - 1.867
     - 0.843
     - 0.085
     - 0.138
     - -0.10 to 2.15
   * - ``sum_valid``, ``sum_data`` out
     - both
     - 0.500
     - 0.266
     - -0.035
     - 0.029
     - -0.20 to 0.75
   * - ``scan_in`` in
     - func
     - 5.470
     - 4.663
     - 0.044
     - 0.000
     - -0.15 to 5.75
   * - ``scan_out`` out
     - func
     - 0.154
     - -1.930
     - -0.127
     - -0.146
     - -0.30 to 0.45
   * - ``link_valid``, ``link_first``, ``link_data`` in
     - shift
     - 10.428
     - 10.204
     - -0.143
     - -0.104
     - -0.30 to 10.70
   * - ``link_ready`` out
     - shift
     - 9.898
     - 9.950
     - 0.337
     - 0.172
     - 0.00 to 10.20
   * - ``scan_in`` in
     - shift
     - 21.710
     - 20.904
     - 0.044
     - 0.000
     - -0.15 to 22.00
   * - ``scan_out`` out
     - shift
     - 3.403
     - 1.658
     - -0.127
     - -0.146
     - -0.30 to 3.70

The shift figures of the ``xs_``, ``cfg_``, ``lnk_`` and ``sum_`` classes
equal the functional ones within 1 ps, since both ends are registers. The
links in ``shift`` carry the tester's 10 ns at the top's ports plus the top's
buffer and wire. A ``scan_in`` of stations 1 to 3 comes from the previous
station's lockup latch half a period after the edge, and station 0's from the
tester. The derivation script (flow/scripts/derive_budgets.py) reads the flat
timing port tables and prints these figures. A negative minimum means that
the station repairs hold at that input itself.

The top is closed against these budgets, not against the stations' present
arcs. In the stages that repair the top's timing (placement, clock tree,
global route and the ECO), each station output with a budget leaves at the
slow corner at the latest time its budget allows, written as late arcs in a
delay file that the flow generates (flow/scripts/budget_sdf.py); the early
arcs and the fast corner keep the view's figures. Without it the top met its
configuration read paths from stations 2 and 3 on the stations' own arcs and
left them up to 0.435 ns beyond the budget (flat timing, r14). Sign-off, the
flow's final report and the hand-off views time the real arcs.

Scan
----

Flops are replaced by scan flops after synthesis and stitched by location.
A station has eight chains with a negative-level lockup latch in front of
each ``scan_out``. Top chain i (0 to 7) runs from ``scan_in[i]`` through
station 0 to station 3 chain i, then the top's core segment i, to
``scan_out[i]``. Chain 8 holds the fabric-domain flops. No chain ends on a
synchroniser's first stage. Each station chain starts at the flop nearest its
``scan_in`` pin.

In release 1.3 the spare flop that holds OWN_MASK_ONLY joins top chain 3 in
metal, between ``built_bx[0]`` and ``pacing_set[1]``, which shares its clock
leaf. The top's chains, each with the four station segments of its number,
are then:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops, release 1.2
     - Flops, release 1.3
   * - 0
     - 1,525
     - 1,525
   * - 1, 4, 6, 7
     - 1,560
     - 1,560
   * - 2, 5
     - 1,556
     - 1,556
   * - 3
     - 1,560
     - 1,561
   * - 8 (fabric)
     - 102
     - 102

The kit's scan flops check ``SCD`` against the clock whatever ``SCE`` holds,
so the chain ends stay timed in mode ``func``. A hop from a station's lockup
latch to the next segment opens half a period after the edge. In ``func``
``scan_en`` holds every ``SCE`` low, so the top bounds these hops to one
period from the latch instead, and mode ``shift`` times them in full.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a late fix can be
made in the metal layers alone. The spares stand in islands, and every island
of a level holds the same mix:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Station island
     - Top island
   * - Two-input NAND
     - ``sg13g2_nand2_1``
     - 2
     - 1
   * - Two-input NOR
     - ``sg13g2_nor2_1``
     - 2
     - 1
   * - Inverter
     - ``sg13g2_inv_1``
     - 2
     - 1
   * - AND-OR-invert 2-1
     - ``sg13g2_a21oi_1``
     - 1
     - 1
   * - OR-AND-invert 2-1
     - ``sg13g2_o21ai_1``
     - 1
     - 0
   * - Two-input multiplexer
     - ``sg13g2_mux2_1``
     - 1
     - 1
   * - Two-input XOR
     - ``sg13g2_xor2_1``
     - 1
     - 1
   * - Buffer
     - ``sg13g2_buf_2``
     - 2
     - 1
   * - Scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 2
     - 1
   * - Spare cells
     -
     - 14
     - 8

An island is sized for the kind of fix that this design is likely to need: a
new configuration bit that gates or selects a path. The bit takes a flop and
a multiplexer that holds it between writes, its write decode takes a NAND and
a NOR on the existing register selects, and one comparator stage takes an
XOR and an AND-OR-invert or OR-AND-invert, with an inverter for the polarity
and a buffer where the new wire is long. A station island holds that fix
with a gate of each kind to spare. A top island holds it with nothing to
spare, and a larger fix takes cells from the next island along the strip.

Reach and share
~~~~~~~~~~~~~~~

These are the rules that the spare stage places by and that the spare map
judges.

* A logic cell is a register, gate or tie of the level. Spare cells, fill
  and decap cells, buffers and delay cells (one input, repeated at the
  output) and the clock network are not logic cells. The clock network is
  every cell but a register with an input on a net that reaches a clock pin,
  or is reached from a clock port, through buffers and inverters alone. The
  flow adds these cells for timing, fanout, hold and the clock tree, and a
  fix taps their nets where it needs them, so the logic-cell count stays the
  same from placement to the final layout.
* A register takes the clock ports behind its clock pins. A cell that feeds
  registers takes their clocks, a cell that feeds none takes the clocks of
  the registers that feed it, and a cell with neither is judged against
  every island. An island takes the clock that the spare stage placed it
  for.
* A logic cell's reach is the Manhattan distance from its centre to the
  centre of the nearest island of its clock, for each clock that it has. It
  must be at most 200 um at the station, and at most 300 um for the top's
  cells in the south strip (below 460 um). Cells inside a placement
  blockage, the bank channels and halos, are listed apart and not judged,
  because no island may stand there.
* The spare cells, ties not counted, make up between 1.5% and 2% of the
  logic cells at each level.

A fix runs a new wire from the logic that it changes to an island and back.
A Metal3 run that reaches its gate only through a hop to Metal4 meets the
antenna limit near 600 um: on the top one of 767 um reached a cumulative
ratio of 250 against 200 (integration notes, Spare cells and late fixes).
The top's 300 um keeps each leg of a fix at half of that, even where its
route takes such a hop. At the platform's signal wire figures (2.07 ohm and
0.173 fF per um) a leg of 300 um adds 52 fF and about 16 ps of its own
delay, little against the 7.52 ns period. The station's logic is about five
times as dense as the strip's, so the same share puts its islands about half
as far apart, and 200 um holds there with room.

The station's upper three bank channels open only to the east, so their
west ends lie up to about 790 um from any spot outside the bank column (743
um from the nearest island in the run below). The cells there are the banks'
write and data registers and their hold cells, and a fix reaches them along
the channel. The lowest channel opens onto the strip south of the banks.

Number of islands
~~~~~~~~~~~~~~~~~

The spare stage places each clock's islands on the globally placed logic. It
takes islands one at a time at the site that reaches the most cells within
the bar less 20 um (``SPARE_REACH_MARGIN``, for the cells that legalization,
the clock tree and repair move and add), then drops islands while the rest,
each moved to the middle of the cells nearest to it, still reach every cell.
Islands beyond those, up to the middle of the share band, go on
``core_clk`` where they shorten the distance to the logic the most.

* Station: a Manhattan disc of 180 um covers 64,800 um2. The logic covers
  about 690,000 um2 (the east part of about 600 x 920 um and the strip of
  about 785 x 175 um south of the banks), so at least 11 islands are needed,
  and the edges of the logic raise that to 15. The middle of the band, 1.75%
  of 15,435 logic cells, asks for 20 islands of 14 spares (19.3 rounded up),
  so 5 more stand where the logic is densest.
* Top: the strip is 460 um high, so an island halfway up reaches only 50 um
  sideways at the strip's top and bottom within 280 um, and the logic lies
  thinly along all 5.8 mm of it. Reach takes 19 islands on ``core_clk`` and 2
  on ``fab_clk``. At the station's mix those 21 islands would hold 294
  spares, 3.0% of 9,768 logic cells, which is why the top's island holds 8.
  The middle of the band asks for 22 (21.4 rounded up), one more than reach
  needs.

The 2.0 base's final databases (run r28, ``make spare-maps``) give:

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Spare cells
     - Share of logic cells
     - Farthest judged logic cell
     - Cells in the bank channels, not judged
   * - ``msa_station``
     - 20
     - 280
     - 1.81% of 15,442
     - ``core_clk`` 175 um, an inverter at the east end of the north bank
       channel
     - 713, the farthest 743 um
   * - ``navsari_msa``
     - 22, 2 of them on ``fab_clk``
     - 176
     - 1.81% of 9,733
     - ``core_clk`` 278 um, ``fab_clk`` 278 um
     - 498 on ``core_clk`` (the farthest 283 um) and the fabric clock gate
       of the hold registers (656 um)

Placement and connections
~~~~~~~~~~~~~~~~~~~~~~~~~

* Islands are placed after global placement and after the scan chains are
  stitched, on sites that tile the core by the island's size. A site is
  clear of macros, of every blockage (the bank halos and channels, and the
  top's keep-outs beside the stations and over the banks) and of fixed
  cells. Islands are fixed, and the legalizer moves the logic around them.
* At the top, the fabric clock's logic gets islands of its own, one beside
  the AHB-Lite slave at the west edge and one beside the crossing's address
  and write-data hold registers, which placement draws east towards the
  configuration bus. Core islands stand beside the channels of the outer
  banks and over the rest of the strip.
* Each input is tied low through tie cells of the island, at most eight
  inputs to a tie, and a flop's reset is tied high. A flop's clock pin is
  tied low like its other inputs, so an idle flop takes no clock edge and
  the tree builder leaves it out.
* Every cell of an island carries the island's clock (``core_clk``, or
  ``fab_clk`` in a fabric island) in the property ``spare_clock``, because
  no pin of an idle island is on that clock. The spare map reads the
  island's clock from it.
* The gates, flops and ties are marked dont_touch, so no repair stage
  resizes, buffers or removes them. The tree builder stops on a dont_touch
  sink, but the idle flops are no sinks.
* No unused spare is in a scan chain, and the scan check requires that. A
  spare flop that a late fix uses joins a chain of its own clock in the same
  fix, a core chain for a ``core_clk`` island and chain 8 for a fabric
  island, and the scan check takes the spare flops that the fix's edit list
  uses as design flops. The same fix moves the flop's clock pin from its
  tie to a leaf net of the island's clock (integration notes, Spare cells
  and late fixes).
* The spares have no ports, so the station's pins and timing arcs stay as
  they were.

``make check-spare-reach`` measures both levels' final databases and fails
where a judged cell is over its bar, or where anything that the map needs is
missing. ``make spare-reach-case`` takes the station's islands north of the
core's middle out of its final database (tests/cases) and fails unless the
check refuses the result. The 1.2 base fails the check at both levels: the
station's farthest logic cell is 203 um from its island, and the top has
logic on ``fab_clk`` and no island with a flop on it.

Power
-----

Power is the sign-off command's figure: OpenSTA at the typical corner
(1.20 V, 25 C) with the extracted parasitics of the final layout and the
activity of the testbench's ``workload`` run, simulated on the final
netlist. The top's figure adds each station's own figure four times. The
limits hold a goal at each level, 5% under release 2.0: at most 15.40 mW at
``msa_station`` and 79.17 mW at ``navsari_msa``.

Release 2.0
~~~~~~~~~~~

``make power-breakdown`` splits a sign-off run by class, by unit and by
clock root (runs/power_breakdown_r29_msa_station.rst and
runs/power_breakdown_r29_navsari_msa.rst, run r29). A combinational cell
without a name of its own counts for the unit of the nearest register that
it feeds.

.. list-table::
   :header-rows: 1

   * - Class
     - Station (mW)
     - Top, own logic (mW)
   * - Clock tree
     - 5.49: ungated tree 2.06, 42 delay buffers 1.19, gated trees 2.25
     - 8.51: trunk taps 4.29, balance pads 1.20, trunk 0.80, outlier copies 0.48, gated trees 1.33, ``fab_clk`` 0.27
   * - Clock gates
     - 0.10
     - 0.10
   * - Flops
     - 3.98
     - 4.17
   * - Combinational
     - 2.43
     - 2.21
   * - Hold cells
     - 0.72
     - 0.09
   * - Spare cells
     - 0.23
     - 0.12
   * - Decap, fill and ties
     - 0.03
     - 0.12
   * - Banks (estimate)
     - 3.23
     - 3.17
   * - Total
     - 16.21
     - 18.49, and 64.85 for the four stations

Every clock buffer of release 2.0 was ``sg13g2_buf_16``: the tree builder
puts the largest buffer of its list at every node and makes its
latency-balancing delay buffers of the root buffer. The clock tree is a
third of the station's power, and most of it is in the buffers that toggle
every cycle. At the station 181 flops and at the top 468 flops (409 on
``core_clk``, 59 on ``fab_clk``) took every clock edge, and every spare flop
was a sink of the tree.

Banks
~~~~~

Each bank takes one write and one read per crossing. On the workload a
station bank is written 23.2 million times a second and read 18.8 million
times (the duty of A_WEN and A_REN at 133 MHz; a write and a read never share
a cycle). With the Liberty's 63.4 pJ per write and 49.6 pJ per read at the
typical corner, a bank draws about 2.4 mW, against 0.81 mW in the analysis.
The Liberty charges the clock pin by ``when`` conditions on A_MEN, A_WEN and
A_REN. OpenSTA weighs each condition by a probability built from the pins'
duties as if they were independent, which puts 4.7% of cycles in the write
state (17.4% in fact) and 3.7% in the read state (14.2%), and a cycle with no
access costs nothing. So the banks' figure is low by about a factor of three
and would put the station near 22.6 mW. The SRAM model is typical-only, so
every bank figure here is an estimate. The goals are judged on the
analysis's figure, and no measure of this release changes when a bank is
clocked or accessed, so the banks' figure stays as it was.

The workload strobes once in about seven cycles. At the full crossing rate
of 40.08 MHz each bank takes 40.08 million writes and as many reads a
second, about 4.5 mW a bank by the same energies, which would put the
station near 31 mW and the top near 158 mW. The static IR drop has been
judged only at the workload's power.

Measures
~~~~~~~~

The measures were ranked by their expected saving on release 2.0's
breakdown and judged at the clock tree or the global route before a
candidate (run r30). The figures of the built measures are the candidate's.

* Clock buffers. The tree's buffers and its delay buffers are
  ``sg13g2_buf_8`` at both levels, root included. A leaf buffer drives at
  most eight clock pins within a 100 um cluster, about 40 fF with its wire,
  which ``sg13g2_buf_8`` drives with a transition under 0.1 ns at the slow
  corner. ``sg13g2_buf_4`` as the tree's buffer or as its root doubled the
  station's skew (0.94 and 0.78 ns against 0.49 ns), above the 0.8 ns that
  both levels share. The top's trunk keeps ``sg13g2_buf_16`` every 500 um on
  Metal5. At the station the buffer that feeds each bank-channel gate copy
  and the trees under the copies stay ``sg13g2_buf_16``, since a channel is
  reached from its east end and its clock wires come out longer than the
  tree builder's estimate; with ``sg13g2_buf_8`` there, bank 0's channel
  registers took their clock 0.47 ns after the registers' mean at the fast
  corner and the link inputs into them missed hold.
* Clock gates by pipeline stage. Registers that took every edge and change
  once per crossing or less are behind ``msa_clock_gate`` instances whose
  enables open for the cycle that loads them: at the station the link
  receiver's crossing, progress and run registers, the read pointer, the
  configuration capture and the error counters; at the top the pacing
  starts, relations, pacing set, X, strobe count, aligned-read register and
  tenure record, the track input, the error counters, the configuration
  pipeline, the bank clear sweep and the AHB-Lite address, control and read
  data registers. A gate in front of registers with a reset is open while
  that reset is asserted, and every gate is open in scan shift and capture
  (``test_mode`` on the gate's SCE). Registers whose enable would
  be a compare of another level's ports stay on the free clock: the port
  budgets leave no room before a gate's enable (the top's pacing samples
  missed setup by 0.40 ns at the clock tree).
* Idle spare flops. A spare flop's clock is tied low through its island's
  tie cells like its other inputs, so it takes no edge and the tree builder
  leaves it out, and the top's outlier copies for spare flops (review row
  V4) are gone. A late fix that uses a spare flop connects its clock to a
  leaf net of its island's clock.
* Slew limit. Every load repair from placement to the ECO holds data nets
  to 1.0 ns at the slow corner, about a seventh of the period. Release
  2.0's top had its worst setup path on one ``sg13g2_nor4_2`` driving
  131 fF for 1.69 ns.
* Held bank inputs. On the workload A_DIN never moves outside a write, and
  the address of two of the four banks makes 1,094 bit changes more than
  the accesses need over the run (7,058 against 5,964), under 1 uW a bank
  against eight flops to hold it, so the inputs are left as they are.
* Power recovery on the routed database. The station's combinational
  cells draw 0.35 mW of internal power in all, and downsizing those off the
  critical paths would save a fraction of it, so no recovery stage is built
  in this release.
* Leakage is 0.04 mW at the station and is not chased.

Decoupling
----------

The fill puts the kit's decap cells (``sg13g2_decap_8``, then
``sg13g2_decap_4``) into every gap that takes one, and plain fill cells into
the rest. The decap cells are placed before the detailed route, so that the
router sees their Metal1. Placed after routing, they broke the Metal1
spacing rule M1.b beside some cells.

The decoupling is sized from the charge that one core cycle draws at the
workload's power. The supply's droop is kept within 60 mV (5% of 1.20 V):
with the 3% static budget that stays inside the 10% between the nominal
supply and the slow corner's 1.08 V, and leaves 2% for the chip's supply. If
the decap alone delivered a whole cycle's charge, a level would need
C = P x T / (V x 60 mV), with T = 7.519 ns and V = 1.20 V.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Charge per cycle
     - Capacitance for a whole cycle
     - Decap cells
     - Decap capacitance
   * - ``msa_station``
     - 16.28 mW (run r21)
     - 102 pC
     - 1.70 nF
     - 36,427 ``decap_8`` and 2,927 ``decap_4`` (run r21)
     - 1.34 nF
   * - ``navsari_msa``, own logic
     - 17.56 mW (run r21)
     - 110 pC
     - 1.83 nF
     - 151,926 ``decap_8`` and 3,597 ``decap_4`` (run r21)
     - 5.45 nF

The station's figure is its power alone. The top's is the record run's
figure without the stations, which carry their own decap. Run r22, the
release run of 1.2, gave the same power figures and decap counts at both
levels. A ``decap_8`` gives
35.5 fF and a ``decap_4`` 17.9 fF between the rails at 1.20 V and 25 C in the
kit's typical models (``make decap-capacitance``), about 2.8 fF per um2 of
cell, and leaks 0.67 nA and 0.33 nA. The station's fill holds 79% of a whole
cycle's charge, and the grid supplies the rest within the cycle. The top's
strip is mostly empty, so its fill holds three times a cycle's charge. The
intrinsic capacitance of the cells that do not switch in a cycle adds to the
decap and is not counted. No dynamic drop analysis has been run.

RTL freeze
----------

The RTL is frozen from the first full pass onward, with the station outline
above. A later RTL change needs a reason from a report, a review or a
failing test.

Release 1.3 made one functional change to the top, in the metal layers on
the 1.2 base: the register TRIG_OPTIONS at index 0x0A, whose bit
OWN_MASK_ONLY turns off the search of the older masks (interface note, Top
registers and Correlator). The older-mask search keeps a prompt shower that
is spread over two crossings matched, so that its second crossing does not
fire as a new shower. It rests on the masks of the two crossings before, and
the switch lets operation turn it off if those masks prove unreliable. The
station did not change.

Release 2.0 is a new base, so the change moves into the RTL, written as the
rest of the top is:

* OWN_MASK_ONLY is a configuration register of the top registers, on the
  gated configuration clock with the others, and it takes the preceding
  crossings out of the search where the track input stage forms the older
  masks.
* The low byte of ID carries the revision: the base revision in bits 7:4 (2)
  and the metal revision in bits 3:0 (0). The metal revision comes from tie
  cells (Revision code, below), so a later metal fix can change it.
* The station's RTL does not change.

Revision code
~~~~~~~~~~~~~

Each bit b of the metal revision has its own pair of cells in
``u_top_regs.u_revision``: a tie-high cell ``g_bit[b].u_high``
(``sg13g2_tiehi``) on net ``g_bit[b].high`` and a tie-low cell
``g_bit[b].u_low`` (``sg13g2_tielo``) on net ``g_bit[b].low``. The define
``MSA_METAL_REVISION`` of the design file selects the net that the ID read
gate takes, so in this base each read gate input sits on its tie-low net and
every tie-high net has no load. Both cells stay in the netlist, and the read
logic never sees the bit as a constant.

* Stage ``4_2_revision`` fixes each pair after global placement, before the
  tie cells are clustered and the design is legalized. The two cells stand
  side by side in one row, the tie-low cell to the west, on the spot nearest
  the read gate's input pin (within ``REVISION_REACH``, 20 um) that no fixed
  cell, blockage or supply shape on Metal2 or Metal3 covers. The stage
  writes the places to ``reports/4_2_revision.txt``.
* Both cells and both nets are marked dont_touch in that stage. The tie
  clustering passes over a tie under dont_touch, and the final stage sets
  the cells' flags again after it lifts them for the supply connections.
  Repair passes over the nets in any case, since they carry constants.
* The routed bit net must reach its tie on Metal1 to Metal3
  (``REVISION_ROUTING_LAYERS`` with the pin layer). The revision trial
  checks that on the release database before it makes its change.

A revision change moves a bit's net from one tie of its pair to the other and
routes it on Metal2 and Metal3 alone, with the pin access on Metal1. It
therefore touches Metal1, Via1, Metal2, Via2 and Metal3, and nothing from
Via3 up and no cell changes. The tie-high pins have no wire in the base, so a
kept wire of another net could cover one. The late-fix cases include a list
that sets all four bits (integration notes, Revision), which shows that every
tie-high pin can be reached.

Sizing
------

The plan estimates 16,000 cells for a station and 14,000 for the top, 78,000
in all as placed. Each step of W adds 32 bins of history and one adder per
bin. W is set within 2 to 5 from the first synthesis to come nearest 16,000
cells per station as placed.

.. list-table::
   :header-rows: 1

   * - W
     - Station cells as placed
     - Station cell area (um2)
   * - 2
     - 14,512
     - 251,714
   * - 3
     - 16,793
     - 292,276
   * - 4
     - 20,038
     - 345,932

W = 3 comes nearest, so ``COINC_WINDOW`` is 3 (run r02). The top places
11,243 cells (run r04), below the estimate of 14,000, and the block comes to
78,415 cells in all. The cell area of a station matches the floorplan's
estimate of 300,000 um2 within 3%, so the first outline of 1,400 x 935 um
holds at 52.9% utilization.
