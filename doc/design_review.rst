Design review
=============

The plan was reviewed before design work by working concrete cases through it
for ordinary operation, for limits, errors and mode changes, and for timing
budgets. A second reading of the plan found five more cases in pacing and
matching. Every finding below was shown with a failing case, and the plan was
changed. Testbench runs are named by their ``+test`` argument; model tests are
in the reference model's test suite.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With W = 3, a prompt shower at crossing 100 in bin 11 with track bit 11
       set is still in the summaries of 101 and 102, which are compared with
       masks that have no track there, so two false triggers fire.
     - High
     - The top keeps the last W - 1 masks. Entries carry a newest-crossing
       flag and only entries with it set can fire.
     - Bench ``latency`` (O1 case), model ``test_o1_*``
   * - O2
     - Duplicate removal ran before threshold and mask and ignored the
       overlap side, so a shower shared by chambers 4 and 5 was lost, and
       pair (5, 6) cleared a real shower.
     - High
     - Threshold and mask first in the same cycle. A pair counts only when
       both survive, both overlap, c is in its upper half and c + 1 in its
       lower half.
     - Bench ``latency`` (O2 case), model ``test_o2_*``
   * - O3
     - The aligned pointer had no defined start and a plain 12-bit compare,
       so links starting at 1000 read unwritten words, and X = 4093 fired
       early against ``lnk_bx`` = 4095.
     - Medium
     - X is loaded from the slowest admitted station, and readiness is the
       modular window [ALIGN_DEPTH, 2048).
     - Bench ``latency`` and ``links`` (O3 cases), model ``test_o3_start_anywhere``
   * - O4
     - One trigger word leaves per track mask, so their spacing measured the
       testbench's own rate, even with pacing broken.
     - Medium
     - ``cycles_per_crossing`` is the mean spacing of top bank summary writes
       at full link rate over at least 1,000 crossings, and the run fails on
       a missing flag after start-up.
     - Bench ``workload``

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A core reset after beats 0 and 1 left the sender holding beat 2, which
       was then taken as beat 0, and every later crossing was misframed.
     - High
     - ``link_first`` on beat 0, framing again on the next ``link_first``
       after reset or a framing error, and a framing error counter.
     - Bench ``resets`` (E1 case)
   * - E2
     - A skipped, repeated or swapped crossing number was read silently from
       256 crossings earlier, and one stopped link stalled the sector.
     - High
     - Continuity check per station, ``lnk_live`` dropped on a break, LIVE_LAG
       admission, rejoin when ready.
     - Bench ``links`` (E2 cases), model ``test_e2_*``
   * - E3
     - With one link stopped, masks 3,840 crossings later matched entries
       still valid in the top banks.
     - High
     - An entry is used only if ``trk_bx`` is among the last 256 crossings
       that the top banks' current run has written; each load of X starts a
       run, and a mask at or ahead of the newest written crossing, or behind
       the mask before it, empties that window. A link that stops closes its
       run after 256 strobes, so it cannot return a lap later with old words.
     - Bench ``stale``, ``old_run_pause``, ``old_run_reload``,
       ``old_run_resync``; model ``test_e3_*``, ``test_disabled_station_*``,
       ``test_restart_*``
   * - E4
     - A fabric reset just after the core caught the request made the core
       write cleared or mixed values, and a core reset after the acknowledge
       returned cleared data with OKAY.
     - High
     - Hold registers without reset that load only while both handshake
       signals are low, handshakes held idle in either reset, each side
       waiting for the other's signal low, and defined responses.
     - Bench ``crossing_resets``
   * - E5
     - Offset and ALIGN_DEPTH writes in traffic read words from 250 crossings
       earlier or counted a crossing twice.
     - Medium
     - Such writes are refused with ERROR while the station (or any station,
       for ALIGN_DEPTH) is enabled, and enabling a station clears its window.
     - Bench ``ahb`` and ``reprogram``, model ``test_e5_*``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Budgets taken from the clock port's edge left the trigger outputs
       0.5 ns short at 3.5 ns of insertion.
     - High
     - Budgets count from the mean register arrival (``at_mean_arrival``),
       and port registers stay near that mean.
     - SDC of both levels, ``signoff run --early`` in CI; sign-off timing and
       flat timing later
   * - B2
     - A plain 3.0 ns station link budget missed flat hold by about 0.6 ns
       while the station closed alone.
     - Medium
     - Station budgets are the top's figures plus the top's buffer and wire,
       widened by the largest arrival difference over the four instances.
     - Station SDC first set; flat timing with the per-port report later
   * - B3
     - The clock trunk was drawn east on TopMetal1, which is vertical and
       carries the power straps, and TopMetal2 is closed to top signals.
     - Medium
     - Horizontal trunk on Metal5 with double width and spacing, vertical
       runs on TopMetal1 between straps, Metal5 tracks kept free.
     - Top power grid script; clock tree and routing runs later

Pacing and matching
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With station 3 three crossings behind the others, a framing error
       dropped it, and reloading X on its return either left it missing for
       good or moved X back and issued crossings twice.
     - High
     - X is loaded only when the pacing set goes from empty to non-empty and
       is never moved back. A returning station joins at once and holds the
       strobe until it is ready.
     - Bench ``links`` (c1 case), model
       ``test_station_leaves_and_rejoins_without_moving_x_back``
   * - P2
     - Older showers with larger sums kept a new unmatched shower out of the
       best two until its newest-crossing flag had cleared, so it never
       fired.
     - High
     - Bins with a contribution from the newest crossing rank ahead of all
       others, then by sum.
     - Bench ``latency`` (c2 case), model
       ``test_newest_shower_ranks_first_and_fires``
   * - P3
     - After a reset or link break, banks were read at words that the new run
       had not written, giving false triggers from power-up contents or old
       showers.
     - High
     - ``lnk_live`` rises only after 256 consecutive crossings of the run,
       and the window stays cleared until then. Offsets, ALIGN_DEPTH and
       LIVE_LAG are sized to stay below 256 together.
     - Bench ``reprogram`` (c3 cases), model
       ``test_reset_leaves_no_stale_word_in_use`` and
       ``test_link_break_leaves_no_stale_word_in_use``
   * - P4
     - One sender restarting 1000 crossings too high became the most
       advanced station and pulled the healthy three out of the pacing.
     - High
     - A station takes part only while its ``lnk_bx`` lies within [-64, 383]
       crossings of the newest track mask.
     - Bench ``reprogram`` (c4 case), model
       ``test_restart_far_ahead_stays_out_of_pacing``
   * - P5
     - A track at crossing 10 in bin 20 hid a new shower in bin 20 at
       crossing 11, because every mask of the window was searched.
     - Medium
     - An entry seen in one crossing is judged against its own crossing's
       mask alone; older masks apply only when the count is above 1.
     - Bench ``latency`` (c5 case), model
       ``test_earlier_track_does_not_hide_new_shower``
   * - F1
     - The plan's 2 x 2 top bank block at the strip's centre, with a 20 um gap
       between its columns and logic free to enter the shared channel,
       overflowed 351 times in a trial global route of the top, all inside the
       block. Centred with a 100 um channel, it left 60 um strips above and
       below, and the logic packed there overflowed 172 times.
     - Medium
     - The channel holds only each bank's data register, beside its pins, and
       is 100 um tall. The columns stand 120 um apart. The block stands at the
       top of the strip, so the logic and the trigger pins below it have the
       strip's full width. The placement density and the top's routing
       adjustments are lower.
     - Trial global routes of the top (run r08)
   * - F2
     - In the 2 x 2 block the lower row was mirrored onto the shared channel,
       so the read data registers there fed the strip's logic across that
       row, where only TopMetal1 runs upright; detailed routing left about 300
       shorts on those nets over the lower banks. A centred single row left
       bank 3 under station 3's pins, and 58 violations stayed on that
       station's configuration nets across it.
     - Medium
     - The four banks stand in one row along the strip's top, all in R0 with
       their pins down onto a channel each that opens onto the strip's logic,
       and clear of the spans of station pins that the top's nets run down
       to: one at each end and two at the centre, whose gap takes the clock
       trunk's centre tap.
     - Trial routes of the top (run r09); the release run's route (run r10)

Checked and found sound: station bank write deferral at full rate, bank
addressing across the 4095 to 0 wrap, word widths, the 15-cycle latency (16
with a deferred write), the SRAM read path (about 5.7 ns of 7.52), one-cycle
broadcast and return over about 2.2 mm, outline and macro fit, edge pin
counts, hold buffers for SRAM pins (about 2 to 3% of cell area), and the IR
drop split.

Review of the first full pass
-----------------------------

One change to the architecture came out of the first full pass, and it was
reviewed in the same way as the plan. It was read against the requirements
and the changed sections of the interface note and the specification before
the RTL changed, and the reading found the new order total, with no new field
or width and the trigger bits unchanged, and found that a firing entry always
carries the quality of its newest crossing.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Stations 0 and 2 each fire one entry of window sum 40, station 0 in
       bin 6 with quality 5 and station 2 in bin 20 with quality 50. The old
       order put station 0 in ``[15:0]`` and station 2 in ``[31:16]`` for any
       qualities, so the 6-bit quality that the station computes and the top
       banks store reached no top output.
     - Medium
     - Firing entries are ordered by window sum, then higher quality, then
       lower station, then lower bin. The summary and the candidate format
       are unchanged. The older quality that the window keeps for a bin
       without a value in the newest crossing is seen only at the station's
       summary port, because such an entry never fires.
     - Bench ``quality`` (directed case), model
       ``test_candidates_rank_by_quality``
   * - R2
     - At the top, fast hold read +0.024 ns on r10's last global route and
       -0.131 ns on the flow's final extraction. r11 answered with a hold
       patch target of 0.16 ns, which added 628 patch cells and took hold
       cells to 8.36% of cell area against 10%, with the cause unknown.
     - Medium
     - The flow times with the Liberty release that sign-off reads, takes
       the technology LEF's via resistance, scales each corner's capacitance
       as sign-off does (1.12 slow, 0.88 fast) and reads the SDC again after
       new parasitics. The patch target is 0.08 ns from the gap measured on
       r11's top. On the release build the flow's final report gave
       sign-off's setup figure at both levels within 3 ps.
     - Correlation trials (runs r12 and r13), release run (r14)
   * - R3
     - The top bank positions and the station pin spans that they avoid were
       typed coordinates (``BANK_X``), which a wider station outline moves
       under the pins.
     - Low
     - The macro script finds the spans from the placed stations' bus pins
       and sets one bank at each end and two at the centre between the
       spans, and stops when a bank would stand under a span.
     - Top floorplans on the frozen outline (runs r13 and r14)

Review of release 1.1
---------------------

Release 1.1 was read for how its figures were made and for what a late fix
would need. The rows below are the faults that the reading showed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The figures of release 1.1 came from reruns of the sign-off command on
       one build. Run r18's own ``make signoff`` ended SIGNOFF FAIL, on
       stale pending rows and on a levels check that read the station's
       folder while a release-bar run of the station was rewriting it. A
       later ``make signoff`` from a clean checkout of commit ``0593272``
       with an empty build folder (run r19) ended SIGNOFF PASS at both
       levels with exit 0, so the design held, but the release procedure
       did not give that by itself.
     - Medium
     - A release records its figures on the candidate first, and its figures
       then come from one ``make signoff`` of the release commit from a clean
       checkout with an empty build folder, which must end SIGNOFF PASS at
       both levels with exit 0. ``make signoff`` starts the top's sign-off
       only after the station's has ended, and a release-bar run of a level
       writes into a folder of its own, never into the folder that the top's
       levels check reads.
     - Run r19 (release 1.1) and run r22 (release 1.2): one ``make signoff``
       of commit ``90a557f`` from a clean checkout with an empty build folder
       ended SIGNOFF PASS at both levels with exit 0, with every own check
       passing and the record check within tolerance of the candidate's
       figures
   * - S2
     - The placed pictures in runs/ were r14's, older than the release they
       stood beside.
     - Low
     - ``make pictures`` draws the placed and routed pictures of both levels
       from one build, and one more of each level with the spare islands and
       the decap fill.
     - The pictures of both levels in runs/, from run r21's build; drawn
       again from run r22's build they were the same
   * - S3
     - The closure ECO reroutes the whole design in each round (run r16), so
       a fix after a release would move wires that it did not touch, and no
       cell was set aside for one. The fill held no decap cells.
     - Medium
     - Spare islands and decap fill in the base layers of both levels (the
       specification's Spare cells and Decoupling sections), and a late-fix
       stage that takes a list of edits, rewires spares and routes only the
       changed nets. The closure ECO stays a build stage; from run r21 its
       rounds also route only the nets that they change.
     - Metal-only trials of run r21 at both levels, judged by the ``frozen``
       check with the base layers kept (runs/, run r21)

Review of release 1.2
---------------------

Release 1.2 was read for what a real metal fix on its base layers would meet.
The rows below are the faults that the reading showed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The ID is a constant folded into the read logic, so software cannot
       tell a part with a metal fix from one without, unless the fix edits
       the read cone of ID as well.
     - Medium
     - Release 1.3 edited it: ID read 0x4D534102. The 2.0 base holds the
       metal revision on a tie-high and a tie-low cell for each bit, fixed
       beside the read logic under dont_touch, and a fix moves each changed
       bit's net to the other tie on Metal1 to Metal3 (specification,
       Revision code). ID reads 0x4D534120, with base and metal revision
       fields.
     - ``check-revision`` in the candidate's ``make signoff`` (run r28) and
       the release run's (run r29), ``make revision-trial`` on the
       candidate's top (run r28) and the release's (run r29), and the
       all-bits case of ``make fix-cases`` (run r28)
   * - T2
     - The top's spare flops are clocked by ``core_clk`` alone, and its
       islands lie under the correlator, builder, selector and
       configuration registers. A fix that needs a fabric-clock flop cannot
       be made in metal, and one beside the AHB-Lite slave on the west edge
       or beside the outer top banks routes far.
     - Low
     - Release 1.3 stated it as a limit of the 1.2 base. The 2.0 base
       places its islands from the placed cell density, each clock's own,
       with islands on ``fab_clk`` beside the AHB-Lite slave and islands
       beside the outer top banks, and ``check-spare-reach`` holds every
       logic cell outside the bank channels to 200 um at the station and
       300 um in the top's south strip.
     - ``check-spare-reach`` in the candidate's and the release run's
       ``make signoff`` (runs r28 and r29); seen failing on the 1.2 station
       and in ``make spare-reach-case`` (run r27)
   * - T3
     - The late-fix configurations start from the working build's database,
       so a changed flow or tool would judge a fix against a base that was
       never released.
     - Medium
     - ``make signoff`` rebuilds the base from the 1.2 RTL and compares both
       levels' final DEFs with release 1.2's digest (comment lines left
       out) before the fix is judged (``check-base-digest``); the check fails
       on a changed base.
     - ``check-base-digest`` in release 1.3's ``make signoff`` (run r26,
       from a clean checkout); seen to fail on a base DEF with one cell moved
       by one site

Review of release 2.0
---------------------

The changed plan of release 2.0 (the revision code, the islands placed by
density with fabric-clock spares, and the two flow items) was read against
the requirements for faults at limits, errors and mode changes, on a
scratch build of the 2.0 top up to global routing and on the 1.2 and 1.3
databases. The rows below are what it found.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The revision code was judged only by the revision trial, outside
       ``make signoff``, so a released base whose bit net left Metal1 to
       Metal3 or whose value differed from the design file would pass.
     - High
     - ``check-revision`` joins the own checks of ``make signoff``, and
       checks the value against the design file's define as well.
     - Seen failing on a revision-0 layout against the revision-1 design
       file (run r27); pass in run r28
   * - V2
     - The clock tree moves the fabric clock gate of the AHB-Lite hold
       registers into bank 0's register channel, where the reach is not
       judged, about 600 um from a ``fab_clk`` island.
     - Medium
     - Open. Keeping logic other than the bank registers out of the
       channels changes the tree stage's placement, so it waits for the
       next base; the map lists every cell in a channel apart.
     - The spare map's channel line (run r28)
   * - V3
     - The spare map printed the share of spares but did not judge it
       against the 1.5 to 2% band.
     - Low
     - The map fails outside the band.
     - ``check-spare-reach`` (run r28)
   * - V4
     - Each idle spare flop of the top gets a clock buffer of its own from
       the tree's outlier copy, which toggles every cycle.
     - Low
     - Kept in release 2.0: a used spare flop needs a clock balanced with
       the tree, which that buffer gives it. Release 3.0 ties the idle flops'
       clocks low instead (rows P2 and P8).
     - Top power (run r28)
   * - V5
     - A revision change reroutes two short nets on Metal1 to Metal3, where
       the review row T1 had proposed one via on an upper layer.
     - Low
     - Kept: the late-fix stage routes Metal2 and Metal3, and the
       specification names the layers that a change touches. Each tie-high
       pin must stay reachable past the kept wires.
     - The all-bits case of ``make fix-cases`` (run r28)
   * - V6
     - Nothing tied a functional fix to a change of the revision code.
     - Low
     - The integration notes require each functional fix to raise the
       metal revision in its own list, with a design file of its own.
     - Integration notes, Revision
   * - V7
     - The revision ties are in the top, so a fix to the station alone
       cannot mark ID, and the top's fix merged the released station's GDS.
     - Low
     - A station fix is a station list and a top list together, and the
       top's GDS takes the fixed station's through ``STATION_GDS``.
     - Integration notes, Revision
   * - V8
     - An antenna break on a dont_touch net (a revision, spare tie or trunk
       net) stops the route stage, since a diode cannot be added there.
     - Low
     - Open. The stage fails and names the net, so no such base passes.
       Met in the first 3.0 candidate on the trunk's root net, where the
       route refused the net's rule; the splice now copies rules.
     - Route stages of runs r27, r28, r29 and r31; the rerun of r32 is not
       judged
   * - V9
     - The integration notes said that every station logic cell lay within
       200 um of an island; 713 cells in the bank channels are not judged.
     - Low
     - Reworded, with the channel cells named apart.
     - Integration notes, Spare cells and late fixes
   * - V10
     - The base digest of 2.0 did not exist, and the fix and revision trials
       judged the working build without a digest check.
     - Low
     - The candidate writes the digest, and both trials check it first.
     - ``check-base-digest`` in the release run (run r29)

Review of release 3.0
---------------------

The power plan of release 3.0 (clock gates by stage, the tree of
``sg13g2_buf_8``, idle spare flops, the slew limit, the ECO's setup sizing,
and the choices not to hold bank inputs or build a recovery stage) was read
against the requirements by a reviewer with no part in it, on the candidate's
databases and the trial builds of run r30, with a differential simulation of
the 2.0 and 3.0 tops (1.8 million cycles over eight seeds with resets of each
domain, alone and together, and every register reprogrammed; no mismatch, and
a planted enable fault caught within 604 cycles).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The candidate's station ECO read setup -0.287 ns on link inputs into
       bank 3's write-data registers, each path carrying two or three hold
       delay cells from global routing, sized three buffers up, and its
       route then rerouted a clock net with a non-default rule as a blocker,
       which the splice refused, so the round stopped.
     - High
     - The splice copies a path's rule (commit ``42f9973``), and the ECO's
       sizing stands in for the resizer's setup repair. The hold delay came
       from the bank-channel clocks, which the estimate drew straight
       across the banks and the router took round their east end (run
       r34). With the clock zones (commit ``74ad82d``) global routing put
       1,037 hold cells (4.9% of the cell area); on the final station every
       link input has one to three on its earliest path, against one to
       five in r31, and the most fast-corner hold slack left on such a path
       is 0.40 ns against 0.57 ns, within one delay cell.
     - The second candidate's station (run r35); ``check-hold-buffers``
   * - P2
     - With idle spare flops a late fix must find a clock for the flop: the
       nearest free-running leaf is up to 482 um from an island (median
       219 um) at the station, and gated leaves carry their gate's enable.
     - Medium
     - Open. One clock gate in each island with its enable tied low would
       keep the flops balanced sinks that take no edge, at about 3 uW an
       island; it changes the islands and waits for the next base. The
       late-fix case clocks a flop of island s10 from the nearest leaf with
       room under the fanout limit.
     - ``make fix-case-spare-flop`` (one island only)
   * - P3
     - At the full crossing rate each bank takes 40 million writes and reads
       a second, about 4.5 mW a bank by the Liberty, so the station would
       draw about 31 mW and the top about 158 mW, and the static IR drop
       judged at the workload's power would grow with it.
     - Medium
     - Open. The Power section and the integration notes give the
       crossing-rate bank estimate; no IR run at that power was made.
     - Specification, Power
   * - P4
     - The workload strobes once in 7.07 cycles against one in 3.32 in
       operation, so a register gated by crossing is clocked in 17% of the
       workload's cycles and about 30% in operation, and the gates' saving
       reads larger than it is.
     - Low
     - Open. A full-rate window of the workload needs a bench case, which
       waits for the next job since the bench is locked.
     - Not covered
   * - P5
     - The specification and integration notes still described spare flops
       as sinks of the tree, the interface note gave ID 0x4D534120, and the
       Power section said every gate opens in reset where nine gate
       registers without a reset.
     - Low
     - Reworded.
     - Specification, Spare cells and Power; interface note, ID
   * - P6
     - The 1.0 ns slew limit is held by the repair stages but checked by
       nothing on the final layout, since the SDC holds no transition limit
       and sign-off judges the kit's 2.5 ns.
     - Low
     - ``check-slew`` reads both final layouts at the slow corner with
       their extraction against 1.0 ns, and against the Liberty's own
       limits, and fails on any pin over; it fails release 2.0's top (740
       pins over, the worst 2.020 ns) and passes the second candidate's
       station (worst 0.964 ns).
     - ``check-slew`` in ``make signoff`` (run r35)
   * - P7
     - Two top gate enables came within 0.08 ns of setup at global route:
       ``trk_valid`` into the track gate (+0.071 ns) and the pairwise compares
       into the relation gate (+0.077 ns); a detailed route moves paths by up
       to 0.15 ns.
     - Low
     - The ECO's sizing mends a miss on the extraction; flat timing judges
       the result.
     - The candidate's top timing and ``flat-timing`` (run r31)
   * - P8
     - Each idle spare flop took every clock edge, and at the top each had a
       clock buffer of its own (row V4).
     - Low
     - The flops' clocks are tied low through the island's ties, and the
       spare map takes an island's clock from a property of its cells.
     - ``check-floorplan`` (every spare flop's clock tied low) and
       ``check-spare-reach``

