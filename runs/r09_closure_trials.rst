Closure trials: clock balance, hold patch, top bank layout
=========================================================

Flow trials on the station and the top after r08, each run with ``make`` on
the working tree of commits ``eabdf49`` to ``f4a3f93``. Station figures are
from the stage reports (global route estimates, and the final stage's typical
extraction), and one sign-off run (trial T8). Top figures are from the global
route stage's reports and the detailed router's log.

Clock balance across the levels
-------------------------------

r08's flat timing found the top's registers clocked 0.65 ns after the
stations' on average. The top's tree balanced its groups to the station pin
plus the view's latest clock path (``max_clock_tree_path``, 2.06 ns at the
slow corner), where the station's port budgets count from its registers' mean.
The views now carry that mean (1.65 ns slow, 0.80 ns fast for the station of
T8) and the tree balances to it. After the tree, the top's registers read
3.39 ns against the stations' 3.37 ns at the slow corner.

The same stage now splits tree nets over eight loads (two roots drove 16 in
r08) and gives a register more than three cluster diameters from its leaf
buffer a copy of that buffer (35 copies; one leaf in r08 reached 1.3 mm, with
232 ps of clock slew at typical). Repair frees the inputs held by case
analysis while it runs, so scan-enable nets are repaired: in a session on the
r08 database it found the 4.3 ns slew that sign-off reported and repaired it
with 44 buffers.

Station hold patch after the last route
---------------------------------------

r06 ended at -0.020 ns hold (fast) and five hold cells over 300 fF. The trials
move the hold patch after the last repair and route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Global route setup / fast hold (ns)
     - Final, typical extraction (ns)
     - What decided it
   * - T1
     - Metal4 closed over the banks, as at the top
     - stopped
     - 
     - 17 overflows on one net crossing a bank column; the station keeps
       Metal4 open (r06 routed clean with it)
   * - T2
     - Patch after the last route, no bank column clearing before
       legalization
     - -0.345 / +0.020
     - stopped
     - the legalizer moved a cell 132 um; a hold cell drove 366 fF
   * - T3
     - Bank column cleared before legalization
     - -0.109 / +0.082
     - -0.261 / +0.047
     - a hold cell on a link input drove 197 fF at 1.25 ns of slew
   * - T4
     - Single-load hold cells moved beside their loads; patch judged on
       placement estimates
     - -0.082 / +0.038
     - -0.162 / +0.016
     - a patch cell judged on placement estimates; a hold cell with six
       loads drove 292 fF at 1.85 ns
   * - T5
     - T4 with a slew limit of 1.0 ns on the last load repair, and the patch
       judged on the global route after its incremental route had started
     - +0.057 / -0.222
     - +0.142 / -0.327
     - the patch found no candidate; buffered wires lost the hold that
       repair had counted on
   * - T6
     - T5 without moving hold cells
     - +0.019 / -0.223
     - stopped
     - the slew limit alone loses the hold
   * - T7
     - Slew limit from the start; candidates found before each incremental
       route
     - stopped
     - 
     - a buffer's net crossed a bank column with no room (17 Metal2
       overflows), and the estimate after antenna repair failed (EST-0005)
   * - T8
     - No slew limit; candidates found before each incremental route
     - +0.050 / +0.055
     - +0.015 / -0.027
     - kept (commit ``f4a3f93``)

Sign-off of T8 (``make station-signoff``): ``SIGNOFF FAIL``, 28 checks pass;
setup -0.073 ns on one link input path, hold -0.016 ns on three ``cfg_sel``
paths at the fast corner, four hold cells over 300 fF (346 fF worst) and one
bank address pin at 0.74 ns against the bank's 0.595 ns slew limit. These are
the same classes as r06. A hold cell that drives a long wire is the common
cause: the repair counts on the slow wire for hold, and the wire then costs
setup and load.

Top bank layout
---------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Last global route
     - Detailed route
   * - 2 x 2 block, lower row mirrored (r08's floorplan, this flow)
     - 0 overflow, demand 13.6%, setup -0.566 ns, hold +0.155 (slow) and
       +0.053 ns (fast)
     - 561 violations after 6 passes, 155 after 16, 422 after 17; stopped.
       About 300 of the 439 at pass 10 were shorts of the banks' read data
       nets (``bank_word``) over the lower, mirrored row, which they cross
       from the shared channel to the strip's logic
   * - One row, centred, 120 um gaps
     - 0 overflow, demand 12.1%, setup +0.362 ns, hold -0.357 (slow) and
       -0.058 ns (fast)
     - 313 after 4 passes, 25 after about 12, 58 from pass 20 to 27;
       stopped. All 58 were on station 3's ``cfg_wdata`` nets and the
       supply, over bank 3, which stood under the station's pins
   * - One row clear of the station pin spans: a bank at each end, two at the
       centre (``BANK_X``)
     - 0 overflow, demand 12.5%, setup +0.291 ns, hold +0.074 (slow) and
       +0.016 ns (fast)
     - the layout of the release run (r10)

The station pins that the top's nets reach span 962 to 1,918 um (stations 0
and 1) and 3,841 to 4,798 um (stations 2 and 3). In the centred row the slow
corner's hold miss was a scan hop into the summary capture registers, whose
gated tree had lengthened once routed.
