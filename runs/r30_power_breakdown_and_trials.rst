Power breakdown and trials for release 3.0
==========================================

Release 3.0 lowers power against goals of 15.40 mW at the station and
79.17 mW at the top. Release 2.0's figures were split first, then each
measure judged at the clock tree or global route on scratch builds of the station
and the top, before any candidate. Commits ``14ba8b1`` to ``b6a2fdb`` carry
what was tried. Estimates here come from ``make power-estimate``: the
sign-off command's simulation of the database's own netlist on the
workload, with placement parasitics at the typical corner. They leave out
the hold cells and wire that routing adds, which put release 2.0's station
at 15.14 mW before routing against 16.21 mW signed off.

Breakdown of release 2.0
------------------------

``make power-breakdown`` on run r29's sign-off runs wrote
runs/power_breakdown_r29_msa_station.rst and
runs/power_breakdown_r29_navsari_msa.rst. Their rows add up to the
report's figure at both levels (16.2129 and 83.3428 mW).

.. list-table::
   :header-rows: 1

   * - Class
     - Station (mW)
     - Top, own logic (mW)
   * - Clock tree
     - 5.49 (ungated tree 2.06, 42 delay buffers 1.19, gated trees 2.25)
     - 8.51 (trunk taps 4.29, balance pads 1.20, trunk 0.80, outlier copies 0.48)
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
   * - Clock gates, ties, decap and fill
     - 0.13
     - 0.22
   * - Banks (estimate)
     - 3.23
     - 3.17
   * - Total
     - 16.21
     - 18.49, with 64.85 for the four stations

Every one of the station's 706 clock buffers and the top's 650 was an
``sg13g2_buf_16``: the tree builder puts the largest buffer of its list at
every node and makes its delay buffers of the root buffer. A delay buffer
that toggles every cycle drew 28 uW. The station had 181 flops and the top
468 on a clock that runs every cycle.

The banks' analysis figure is low. From the duties of A_WEN and A_REN a
station bank takes 23.2 million writes and 18.8 million reads a second, and
the Liberty's 63.4 pJ per write and 49.6 pJ per read give about 2.4 mW a
bank against the analysis's 0.81 mW. OpenSTA weighs the Liberty's ``when``
conditions on the clock pin as if A_MEN, A_WEN and A_REN were independent,
which puts 4.7% of cycles in the write state against 17.4% in fact. Every
bank figure rests on the typical-only SRAM model and is an estimate.

Measures ranked before building
-------------------------------

.. list-table::
   :header-rows: 1

   * - Measure
     - Expected saving, station
     - Expected saving, top's own logic
     - Judged by
   * - Clock buffers of ``sg13g2_buf_8``
     - 2.0 mW
     - 2.3 mW
     - clock tree estimate on release 2.0's placement
   * - Clock gates on the free-running registers
     - 1.3 to 1.5 mW (160 of 181 flops)
     - about 2 mW (372 of 409 ``core_clk`` flops, 52 of 59 ``fab_clk``)
     - flop counts from synthesis, at about 10 uW a free-running flop
   * - Idle spare flops
     - 0.23 mW
     - 0.12 mW and part of the 0.48 mW outlier copies
     - breakdown
   * - Slew limit on data nets
     - small; removes long transitions
     - small; the worst setup path's 1.69 ns transition
     - global route timing
   * - Power recovery stage on the routed database
     - under 0.2 mW (the station's combinational internal power is 0.35 mW)
     - under 0.2 mW
     - breakdown; not built in this candidate
   * - Held bank inputs
     - under 1 uW a bank
     - not measured
     - toggle counts on the workload: A_DIN never moves outside a write, and
       two banks' A_ADDR make 1,094 bit changes more than the accesses need
   * - Leakage
     - 0.04 mW in all
     - 0.13 mW in all
     - not chased

Clock tree trials
-----------------

Each trial ran the station's clock tree stage on release 2.0's placement.

.. list-table::
   :header-rows: 1

   * - Root, tree buffers
     - Delay buffers
     - Insertion, mean (slow)
     - Skew over every sink (slow)
     - Estimate
   * - ``buf_16``, ``buf_16`` (release 2.0)
     - 47
     - 1.760 ns
     - 0.463 ns
     - 15.14 mW
   * - ``buf_8``, ``buf_8``
     - 53
     - 1.819 ns
     - 0.493 ns
     - 13.10 mW
   * - ``buf_8``, ``buf_4``
     - 70
     - 2.190 ns
     - 0.939 ns
     - 12.76 mW
   * - ``buf_4``, ``buf_8``
     - 48
     - 2.144 ns
     - 0.780 ns
     - not estimated
   * - ``buf_2``, ``buf_8``
     - 75
     - 2.577 ns
     - 1.238 ns
     - not estimated

A list of ``buf_4`` and ``buf_8`` gave the same tree as ``buf_8`` alone.
The tree builder's ``-delay_buffer_derate`` at 0, 0.5 and 1 gave the same
47 delay buffers. The flow takes ``buf_8``. At the top the leaf trees of
``buf_8`` gave 16.14 mW against 18.46 mW, with the skew over the top's
sinks 0.358 ns against 0.246 ns (slow).

The station's global route then read fast hold -0.078 ns on 45 link input
paths into bank 0's channel registers. Their clock came through the channel
gate copy 0.47 ns after the registers' mean, 0.14 ns later than in release
2.0, and most of that was the gate copy's own delay behind a weaker driver
(0.40 ns against 0.29 ns). The ECO then found no room in the channel for 45
hold cells and stopped. With the buffer that feeds each channel gate copy
and the trees under the copies kept at ``buf_16``, global route read fast
hold +0.049 ns (release 2.0: +0.060 ns), setup +0.185 ns (+0.187 ns).

.. list-table::
   :header-rows: 1

   * - Station build, global route
     - Setup (slow)
     - Hold (slow)
     - Hold (fast)
   * - Release 2.0 (r28)
     - +0.187 ns
     - +0.288 ns
     - +0.060 ns
   * - ``buf_8`` tree
     - +0.138 ns
     - +0.241 ns
     - +0.002 ns
   * - ``buf_8``, channel trees of ``buf_16``
     - +0.152 ns
     - +0.182 ns
     - -0.078 ns
   * - ``buf_8``, channel trees and their feeds of ``buf_16``
     - +0.185 ns
     - +0.266 ns
     - +0.049 ns
   * - ``buf_8`` tree and a 1.0 ns slew limit
     - +0.172 ns
     - +0.299 ns
     - -0.103 ns

ECO setup repair
----------------

On the ``buf_8`` build the ECO read setup -0.023 ns on the extraction and
called the resizer's setup repair, which resized one cell and then
legalized the whole design with the fill in place:

::

    [INFO DPL-0034] Detailed placement failed on the following 8 instances:
    [ERROR DPL-0036] Detailed placement failed.
    [WARNING EST-0165] Exception during parasitic update: DPL-0036.

Locking every placed cell around the call did not help. No earlier build
had a setup miss at the ECO, so the stage had not met it. The ECO now sizes
the cell with the longest delay on each path under its margin to the next
size of its kind, and its own legalization seats the cell; the next round's
extraction judges it.

Clock gates
-----------

The station's gates passed the bench, coverage and the mutant draw (29 of
30 and 18 of 20 in control) on their own. With the top's gates as well, the
top's draw caught 26 of 30 and 14 of 20 in control, exactly the bars; its
survivors are listed in the README. Four station gates and most top gates
keep their registers' data enables, since the bench runs traffic with
``test_mode`` high, where every gate is open. A compare of a station's
``lnk_bx`` and ``lnk_live`` before the top's sample gates missed setup by
0.40 ns at the clock tree (0.17 ns after global route), so the samples went
back on the free clock. The station's estimate with its gates, the ``buf_8``
tree and the slew limit was 12.65 mW at the clock tree (flops 3.17 mW
against 3.94 mW).

Idle spare flops
----------------

Each spare flop's clock is tied low through its island's tie cells, so the
tree builder leaves it out (station: 2,621 register clock pins against
2,661). The islands keep their clock as a property for the spare map. The
sign-off command's early checks passed on the station's placement with
idle flops (constraints, exceptions and SDC).

Not judged here
---------------

The top was carried to global route once, with the pacing samples still
gated, and its trunk and balance pads as in release 2.0. No trial routed
the slew limit at the top. The candidate (run r31) carries every measure
above.
