Window size from the placed cell count
======================================

The RTL parameter ``COINC_WINDOW`` (W) is set within 2 to 5 to come nearest
16,000 placed cells per station. The station ran through placement for
W = 2, 3 and 4 side by side, each from a copy of the package with the
parameter changed, with the shared tie cells of run 1 in place. Built from
the working tree that became commit ``8e5d2a8``.

.. list-table::
   :header-rows: 1

   * - W
     - Synthesized cells (without buffers)
     - Placed cells
     - Cell area (um2)
     - Utilization
     - WNS slow (ns)
   * - 2
     - 14,182 (12,855)
     - 14,512
     - 251,714
     - 49.7%
     - +0.535
   * - 3
     - 16,417 (15,033)
     - 16,793
     - 292,276
     - 52.9%
     - +0.535
   * - 4
     - 20,063 (18,057)
     - 20,038
     - 345,932
     - 57.2%
     - +0.502

Synthesized counts include the four banks. W = 3 is 5% above 16,000 and
nearest, so ``COINC_WINDOW`` stays at 3, the planned value. The station comes
out close to the plan's estimate, and its cell area (292,276 um2) is within
3% of the 300,000 um2 that the plan derived from 16,000 cells of 19 um2.
