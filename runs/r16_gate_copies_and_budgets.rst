Gate copies, station budgets at the top, and an ECO that cut wires
==================================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``d58a8c4`` with an empty build folder. The run was stopped for r17 once the
station's sign-off had shown the ECO fault below; the top ran on to its ECO
at lower priority to give its clock and timing figures.

Changes under trial
-------------------

* Clock gate copies at the top (flow/scripts/top_clock_trunk.py). On r14's
  placement the banks' data gate clocked 236 registers beside all four top
  banks, 5.7 mm apart, through one tree of 2.1 ns at the slow corner, and
  the balance step delayed every other group of sinks to match it (target
  4.811 ns, 673 pad buffers). A gate whose registers span more than
  1.2 mm now gets a copy beside each group. A trial of the clock tree stage
  on r14's placement gave a target of 3.432 ns with 357 pad buffers and a
  setup slack of +0.175 ns after the tree (r14: +0.078 ns).
* Station output budgets as late arcs at the slow corner in the top's
  repair stages (flow/scripts/budget_sdf.py). On r14's routed top they read
  -0.56 ns on ``u_cfg_bus.station_read[7]``, the configuration read data of
  station 3, whose path ran through two ``sg13g2_buf_2`` on 0.2 pF wires
  with 0.8 ns of slew. The flow's figure is 0.13 ns more pessimistic than
  flat timing's (-0.435 ns), since the station pin's clock carries the late
  derate.
* ECO rounds up to three, a setup repair on the extraction, and one more
  extraction to judge the last round's routes.

Figures
-------

Top, clock tree stage: balance target 3.403 ns at the slow corner
(station registers' mean latency 1.558 ns), 355 pad buffers; setup +0.042
ns with the budget arcs, the worst paths being station 3's configuration
read data. Global route: setup +0.006 ns with the budget arcs, hold -0.040
ns at the fast corner before the ECO.

Station sign-off (``signoff run``)::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 93 of 19710 loaded nets have no or partial parasitics (unrouted or open?)
    FAIL  routing      4 of 9 items passed
            fail opens: 93 of 19726 signal nets open
            fail rules/Min_Area/Metal2: 7801
    FAIL  lvs          9 of 10 items passed
            fail opens: 93 opens
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _20490_/Y 351.8 fF (at most 300)
    PASS  slack        36 of 36 items passed

Setup and hold passed in both modes at every corner.

Diagnosis
---------

The ECO's round 1 found nothing to mend and ended its incremental global
route. The round had taken the antenna diodes off their nets and put them
back while repair ran, so the global router counted those nets as changed
and cleared their detailed wires, and no detailed route followed: 93 nets
open and the Min_Area markers of their cut wires. In r14 every round had
mended something, so a full detailed route always followed. Fix (commit
``91caa17``): the database is written at the start of each round and stands
as the ECO's result when the round finds nothing to mend.

The one load over its limit is an ``sg13g2_inv_1`` (``_20490_``) that feeds
the enables of three clock gate copies in different bank channels. Repair
found it in every round and left it. Fix: a driver that repair leaves over
its load limit gets the next stronger cell of its kind (on this database
``sg13g2_inv_2``, which cleared the report).

Incremental routing trial
-------------------------

Before this run the ECO was tried with detailed routing of the changed nets
alone, on r14's filled databases of both levels (scratch script, not
committed). The router reads the kept wires and stopped with DRT-1010
("Unsupported non-orthogonal wire") on untouched nets, about 30 new ones at
each retry. Every net that it named had a wire with an extended end point
(100 of 100 on the station; 1,010 of 19,710 nets have one). With those wires
cleared first, the router ran, but its first three passes stayed at 170,523
(station) and 188,809 (top) violations, against about 5,900 at the first pass
of a whole-design route, so the trial was stopped. The ECO keeps routing the
whole design along its guides in each round.
