Top ECO and antenna round route time
====================================

In run r29 the top's ECO took 3,906 s and the first antenna round of its
route stage 2,156 s, against 199 s for r22's ECO. This record takes the
cause from r29's logs, gives the change to the ECO route
(flow/scripts/eco_route.py), and the times of the changed steps run again
on copies of r29's databases at 4 threads.

Where the time went
-------------------

The ECO's rounds, from r29's logs (8 threads, other runs beside it):

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
     - What it did
   * - round0_extract
     - 6
     - extraction of the filled database
   * - round0
     - 53
     - 14 hold pins, 14 delay cells, 5 buffers resized, legalization and
       fill; 38 nets to route (14 new, 14 with changed pins, 10 on changed
       cells)
   * - round0_route
     - 3,529
     - three attempts, below
   * - round0_antenna0
     - 3
     - no violation
   * - round1_extract, round1
     - 8, 57
     - one hold pin, 2 nets
   * - round1_route
     - 195
     - three attempts of 2, 3 and 4 nets (46, 59 and 40 s in passes)
   * - round1_antenna0
     - 3
     - no violation
   * - round2_extract, round2
     - 8, 44
     - nothing to mend
   * - Whole stage
     - 3,906
     - the shift session (25 s) runs before it

The route of round 0:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets
     - Passes
     - Seconds in passes
     - Of it, guides-tiles passes
     - Violations after pass 2, at the end
   * - 0
     - 38
     - 0 to 10
     - 2,612
     - 2,285
     - 30, 19
   * - 1
     - 50
     - 0 to 10
     - 422
     - 218
     - 16, 1
   * - 2
     - 51
     - 0 to 3
     - 416
     - 244
     - 15, 0

About 80 s more went to reading the DEF, holding the kept nets and copying
the routes back. Passes 0 to 2 take 150 to 170 s in every attempt. The rest
of attempt 0 is what grew. Its 19 last violations were each against a kept
wire, and each lies within a track of a pin of a routed net: a kept Metal2
wire over a delay cell's or a resized buffer's pin, or beside a flop's D pin
that a changed net now reaches. The router cannot move a kept wire, yet it
ran every pass, since the flow skips a pass only after one that changed
nothing, and these passes took one violation off every few passes. r22's
stuck attempt had three such violations, which did not move, so the router
skipped passes 5 to 9 (``DRT-0200 Skipping iteration 5``).

The guides-tiles passes make a worker of each whole guide of the nets at a
violation. A hold cell on a track-mask flop moves the far end of a net from
the east edge, and the whole net is routed again, so 17 of the 38 nets have
Metal3 guides of 560 to 1,540 um (19,476 um of global route, against
5,673 um for r22's 8 nets). One such worker runs on one thread::

    [INFO DRT-0195] Start 7th guides tiles iteration.
    [INFO DRT-0267] cpu time = 00:12:43, elapsed time = 00:12:42, memory = 1500.47 (MB)

Each later attempt then routed every net again from nothing, which is
another 400 s. The station's nets are short, so its guides-tiles passes took
0 s and its three attempts 235 s. The antenna round has the same shape: 23
nets whose guides run up to 1,246 um, 1,771 s in attempt 0 (1,381 s in
guides-tiles passes, 39 violations after pass 2 and 11 at the end, all
against kept nets at diode pins), and 325 s in attempt 1 with 30 nets.

Fix
---

The first attempt now stops after ``ECO_ROUTE_CHECK_ITERATIONS`` passes (2),
and the kept nets of its violations that lie within a track of the
violation's layer from a pin of a routed net are routed again in the next
attempt. Clock nets are left out of that set. Every later attempt runs the
full ``ECO_ROUTE_ITERATIONS`` (10) and takes in every kept net of its
violations, as before. A report whose violations the script cannot read
stops the step: with one bbox line changed in round 0's first report, it
read 18 of 19 violations and would stop. Setting the check passes equal to
the full passes gives the old behaviour.

Two other forms failed on the same inputs, and are not used:

* Taking in every kept net of any violation after two passes, in every
  attempt: round 0 drew in 52 kept nets over five attempts (38 to 90 nets,
  clock leaves and ``clock_pad_net7133`` among them), and the last attempt
  left 2 violations (1,997 s).
* Stopping every attempt but the last after two passes, with the pin rule:
  round 0 routed clean in 1,330 s, but the antenna round took one more net
  in each short attempt (23, 30, 31 and 32 nets) and its last attempt left
  2 violations against ``net4949``.

A second ``detailed_route`` in the same scratch session, to go on after
two passes, ran passes 0 and 1 again at full cost and counted 60 violations
against 30, so each attempt keeps a session of its own.

Results
-------

Each step ran on the same input as in r29, a copy of its edited database
and scratch DEF, at 4 threads (``openroad -threads 4``), with the old and
the new script. Other runs shared the machine (load 8 to 26).

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
     - Nets routed
   * - Top ECO, round0_route
     - 2,992 s (attempts of 38, 50, 51 nets)
     - 1,098 s (38 nets for 2 passes, then 51, 52)
     - 51 before, 52 after
   * - Top route stage, antenna0_route
     - 2,186 s (23, 30 nets)
     - 1,543 s (23 nets for 2 passes, then 30, 32, 33)
     - 30 before, 33 after
   * - Station ECO, round0_route
     - 279 s (7, 9, 10 nets)
     - 218 s (7 nets for 2 passes, then 9, 10)
     - 10 in both, the same kept nets and 3,380.3 um

The new round 0 took in ``_03153_`` and ``net7551`` beside r29's kept nets
and left ``_03150_`` alone; the antenna round took in ``tie_high_157``,
``u_cfg_bus.station_read[1]``, ``net4900`` and ``net4949`` and left
``net6528`` alone. Both routed with no violation.

The antenna rounds ran again from r29's first detailed route
(``route/first.odb``), with the new script: 23 nets over the ratio, then 1,
then none, in 1,599 s (r29: 2,231 s at 8 threads). The whole ECO stage ran again from a copy of
r29's ``6_3_fill.odb`` as its make rule runs it, at 4 threads (the shift session took 17 s before it):

.. list-table::
   :header-rows: 1

   * - Step
     - r29, 8 threads (s)
     - After, 4 threads (s)
   * - round0_extract, round0
     - 6, 53
     - 5, 34
   * - round0_route
     - 3,529
     - 938
   * - round0_antenna0
     - 3
     - 3
   * - round1_extract, round1
     - 8, 57
     - 5, 35
   * - round1_route
     - 195
     - 172
   * - round1_antenna0
     - 3
     - 4
   * - round2_extract, round2
     - 8, 44
     - 7, 33
   * - Whole stage
     - 3,906
     - 1,234

Round 0's route is the step of the first table, which took 938 s here at a
lower load. The rounds mended the same pins as r29's: 14 hold pins in round 0, one in
round 1, and nothing in round 2. The hold reports of all three rounds equal
r29's line for line, the last one reading::

    slow  hold wns 0.107 tns 0.000
    fast  hold wns 0.042 tns 0.000

The antenna checks after both rounds found no violation, and every route
ended with no router violation.

Not run: the first detailed route (1,324 s in r29), which the change does
not touch; ``make signoff`` and the sign-off command's routing, antenna and
DRC checks on the new ECO's database; the station's antenna rounds and its
whole ECO stage. The route times vary with the load from other runs by
perhaps 20%.
