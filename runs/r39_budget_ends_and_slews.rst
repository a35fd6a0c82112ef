Station output budget ends and transitions left
===============================================

The top laid out again with main's ECO stage, which holds the early ends of
the station output budgets and mends the data transitions that its
electrical repair leaves. Both levels were built from an empty build folder
with ``make signoff SIGNOFF_ARGS=--record`` at ``b715478`` (flow of
``7893dc8``; RTL and bench equal to ``dc014c3``). The top's first ECO round
stopped in legalization (below); after the fix of ``b1bb842`` the top was
built again from its ECO stage, and its sign-off and the own checks ran on
that build. The station's final DEF equals r36's and r38's.

Causes in r38
-------------

Early budget of ``u_station0/lnk_bx[4]``. Flat timing judges every station
output against both ends of its budget: the top's paths after the pin must
also hold against an output that changes as early as the early bound
allows, the hold uncertainty less the budget's minimum after the instance's
mean register clock arrival. The top's stages annotated the late end only,
at the slow corner (flow/scripts/budget_sdf.py), so its hold repair saw
each station's own clock-to-output arc, which comes later than the early
bound.

Transition at ``_11988_/A1``. Its net is driven by ``u_station3``'s output
``cfg_rdata[30]`` on the station's bottom edge and runs about 2,880 um to a
single ``sg13g2_a21oi_1``. The ECO's electrical repair judges each net on
the round's extraction but builds its mend from its own estimate of the
wire, and left this net as it was. The census of pins over 1.0 ns that the
ECO now logs on the round's extraction shows it in this build's round 0
(the routed database before any ECO change, built from the same flow inputs
as r38's up to the ECO stage) at 1.261 ns before and after repair, the
figure that ``check-slew`` read on r38's final database. The same holds
apart from this pin: a trial session on the station's routed database
(round 0's extraction, a limit of 0.7 ns in place of 1.0 so that pins fall
over it) counted 308 pins over the limit before repair and 29 after it, and an
untouched net kept its extracted figure. A net that repair did change keeps
its old extraction in the session as well (``_25797_/Y`` read 1.180 ns after
repair had buffered its net), so the census after repair can list a pin
that repair mended; the step for transitions left then adds a cell there,
which the next round's extraction judges.

Repair
------

``7893dc8`` (flow/common/budget_ends.tcl, flow/common/eco.tcl,
flow/common/eco_shift.tcl): in each ECO session of the top, every station
output's early arc is annotated at the slow and the fast corner so that the
output changes exactly at its early bound, and the data pins that a path
from a station output reaches under the hold target (0.04 ns), with the
clock reconvergence credit off as flat timing takes it, get hold cells
with the others. After electrical repair, the driver of each pin still
over the limit less the repair margin (0.95 ns) takes the next stronger
size of its kind, or, where there is none (a station, a bank, a port, the
strongest size), a ``sg13g2_buf_4`` that drives the net's loads.

``b1bb842``: the first top ECO round put that buffer on ``u_station3``'s
output pin, 36 um from the nearest placement row (the station's channel),
and the legalization stopped with DPL-0036 ("no place for 58 cells"). The
buffer now goes to the nearest point of a placement row off every block.

ECO of r39
----------

Round 0 (before any change: slow hold -0.167 ns and fast hold -0.066 ns on
the ECO's reading with the late budget arcs; early budget margins as low as
-0.194 ns at slow and -0.027 ns at fast at ``u_station0``, 19 data pins
under the target in each mode) gave 52 hold cells, 19 of them for pins that
only the early budget ends put under the target. Electrical repair took the
transitions from 4 pins over 1.0 ns to 1, ``_11988_/A1`` at 1.261 ns; the
step for transitions left put a buffer after ``u_station3/cfg_rdata[30]``
and one after ``_12536_/Y`` (0.956 ns, over 0.95 ns), which was then sized
up to ``sg13g2_buf_8`` for the load it took over. Round 1 read 2 pins over
1.0 ns on the new routes (``place5970/A`` 1.059 ns, ``wire10241/X`` 1.056
ns), which repair mended, gave 1 hold cell, and found every early budget
margin at or above 0.043 ns. Round 2 found nothing to mend. The ECO took 63
minutes, 42 of them in round 0's route (three attempts) and 9 in its
antenna repair of 6 nets.

.. code-block:: text

   Early ends of the station output budgets in mode func, hold uncertainty 0.050 ns, target 0.040 ns
   slow  u_station0   outputs   89  worst early margin    0.116 ns  data pins under target   0, under 0   0
   slow  u_station1   outputs   89  worst early margin    0.043 ns  data pins under target   0, under 0   0
   slow  u_station2   outputs   89  worst early margin    0.085 ns  data pins under target   0, under 0   0
   slow  u_station3   outputs   89  worst early margin    0.067 ns  data pins under target   0, under 0   0
   fast  u_station0   outputs   89  worst early margin     0.05 ns  data pins under target   0, under 0   0
   fast  u_station1   outputs   89  worst early margin    0.045 ns  data pins under target   0, under 0   0
   fast  u_station2   outputs   89  worst early margin    0.081 ns  data pins under target   0, under 0   0
   fast  u_station3   outputs   89  worst early margin    0.068 ns  data pins under target   0, under 0   0
   (round 2, build/navsari_msa/reports/6_4_eco_budget_2.txt; arcs within 0.0000 ns of their early bounds)

The ECO judges shift mode once, before round 0 (19 data pins under the
target, worst -0.194 ns at slow; whether they are the pins of func was not
compared); flat timing judges it on the final layout below.

Layout and sign-off
-------------------

The station took 88 minutes and the top 150 minutes from its views to GDS
(detailed route with its antenna rounds 62, the ECO 63), by the steps' own
timings, besides the ECO attempt that stopped. Up to the ECO the top repeated
r38's figures (global route: fast hold -0.018 ns before the ECO, 479 hold
cells). Setup after the ECO is r38's: +0.235 ns at the slow corner on the
pacing block's relation gate enable.

.. list-table::
   :header-rows: 1

   * - Top
     - r38
     - r39
   * - Verdict
     - SIGNOFF PASS, 30 checks, levels on the station's run
     - SIGNOFF PASS, 30 checks, levels on the station's run
   * - Setup, slow; hold, fast (both modes)
     - +0.235 ns; +0.038 ns
     - +0.235 ns; +0.038 ns
   * - Power on the workload (goal 79.17 mW)
     - 66.20 mW
     - 66.20 mW
   * - Static IR drop
     - 1.13%
     - 1.13%
   * - DRC, LVS, antennas, router
     - 0, pass, 0, 0
     - 0, pass, 0, 0
   * - Mutants caught
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20 (survivors 0, 2, 22, 26, 92, 95, 102, 104, 110, 111)
   * - Coverage, lines and branches
     - 99.33%, 99.42%
     - 99.33%, 99.42%
   * - Cell area (sign-off)
     - 302,544 um2
     - 302,825 um2
   * - Hold cells (shared list)
     - 513 (479 ``holdN``, 34 ``eco_hold_R_N``), 2.77%
     - 532 (479 ``holdN``, 53 ``eco_hold_R_N``), 2.84%
   * - Data transitions over 1.0 ns (``check-slew``)
     - 1 pin, 1.261 ns at ``_11988_/A1``
     - 0 pins, worst 0.948 ns at ``place5488/A``
   * - Station port bits outside budget (``flat-timing``)
     - 1 of 1,180 (``u_station0/lnk_bx[4]``, early by 0.008 ns)
     - 0 of 1,180, func and shift, slow and fast

The station's sign-off on the rebuilt station (``--record``) gave SIGNOFF
PASS with 29 checks and r36's figures (setup +0.198 ns, hold +0.028 ns,
12.90 mW); runs/signoff.csv changed in four of the top's rows only (cell area 302,825
for 302,544 um2, setup +0.234667 for +0.234665 ns, hold +0.038222 for
+0.037839 ns, power 66.2004 for 66.1978 mW).

Own checks on the same build all pass:

.. code-block:: text

   navsari_msa from build/navsari_msa/6_final.odb, parasitics from build/navsari_msa/6_final_slow.spef, slow corner
   worst place5488/A 0.948 ns against 1.000 ns
   0 pins over 1.0 ns
   SLEW PASS
   1180 port bits over 4 instances: 0 outside budget, 0 without a budget or a station net
   FLAT PASS (func, slow)   setup +0.235 ns, hold +0.033 ns
   FLAT PASS (func, fast)   setup +2.463 ns, hold +0.008 ns
   FLAT PASS (shift, slow)  hold +0.033 ns
   FLAT PASS (shift, fast)  hold +0.008 ns

The station's transitions are unchanged (worst 0.964 ns at
``u_link_rx.u_beat1_gate.u_gate_channel0/SCE``). Four-state, scan (station 8
chains of 320 to 328 flops, top 9 of 102 to 1,563), clock (both levels at
the slow corner 4.220 ns insertion and 0.636 ns skew, fast 1.833 ns and
0.267 ns, largest bank lead 0.278 ns at top bank 0), hold cells (top 532:
479 ``holdN`` and 53 ``eco_hold_R_N``, 2.84%; station 1,039, 4.86%),
outline, TopMetal2 spacing (27.8 um), spare reach (top 184 cells in 23
islands, 1.79% of 10,295, reach 285 um for ``core_clk`` and 280 um for
``fab_clk``) and revision pass. The base digest failed on the top against
r38's digest, as it must with a changed top (532,671 lines against
532,415), and passed once written again from this build. signoff/pending
is empty: both of its rows, the top's data transitions and the station
port budgets, pass on this build.

The station was built at ``b715478``, before ``b1bb842`` changed
flow/common/eco.tcl, so ``make`` on main redoes the station's ECO stage.
The changed procedure is called only from the step for transitions left,
which the station's configuration leaves out (ECO_SLEWS_LEFT empty); the
station's DEF is therefore expected to stay equal, which was not run.

Not run on this build: the release bars, ``make handoff``,
``make revision-trial``, ``make fix-cases``, ``make fix-trial`` and the
power breakdown. No ECO script or metal patch beyond the flow's own ECO
stage was used.
