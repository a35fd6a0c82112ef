Station, first placement
========================

The first full-size placement of ``msa_station`` on the planned 1,400 x 935 um
outline, with scan flops, clock gates, the func SDC, 5% derates and 200 ps
setup uncertainty, ideal clocks. Built from the working tree that became
commit ``b186411``.

What the reports said
---------------------

::

   standard cells 19452
   standard cell area 311585 um2
   utilization 54.5%
   wns 0.690   tns 0.000   (slow corner, func)

Of the 19,452 cells, 2,494 were ``sg13g2_tiehi`` cells, one for every flop
without a reset, because every flop of the kit has a reset pin and the
floorplan stage ran ``repair_tie_fanout``, which gives each load its own tie.

Diagnosis and fix
-----------------

A tie per flop serves no function and made up one cell in eight. The flow replaced
it with one tie per cluster of at most eight loads (the Liberty fanout
limit), grouped by location after global placement, and added a floorplan
check that fails on a tie net over the limit or an undriven ``RESET_B``. The
check was seen to fail on a database with nine loads on one tie and one
``RESET_B`` cut.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (this run)
     - After (run 2, W = 3)
   * - Tie cells
     - 3,072
     - 432
   * - Placed standard cells
     - 19,452
     - 16,793
   * - Standard cell area
     - 311,585 um2
     - 292,276 um2

The worst paths started at ``cfg_we`` (4.5 ns input budget) and ended at the
configuration write strobes, 7 levels deep, with 0.69 ns to spare.
