make signoff from a clean checkout
==================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ``a3109b7``
(whose flow files are those of ``f4a3f93``), with an empty build folder, 15
cores: both levels from the RTL to GDS, the sign-off command on each and every
own check. It took 4,941 s: the station's stages 947 s, the top's 871 s (of
which detailed routing 361 s), the station's sign-off about 10 minutes beside
the top's build, and the top's sign-off 52 minutes (DRC 3,099 s) beside the own
checks. make ended with status 2, since parts failed; each is below.

Station
-------

The same database as trial T8 of r09, bit for bit. ``SIGNOFF OPEN``, 27
checks pass, open: slack and electrical, every miss in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow, func
     - -0.073 ns, one endpoint (``link_data[34]`` to bank 2's write register)
   * - Hold WNS, fast, func
     - -0.016 ns, three ``cfg_sel`` endpoints
   * - Loads over 300 fF
     - four hold cells, 346 fF worst
   * - Slew over a pin's limit
     - bank 2's ``A_ADDR[6]``, 0.742 ns against 0.595 ns
   * - DRC, LVS, antennas, routing
     - clean
   * - Static IR drop
     - 0.278% (VDD), 0.221% (VSS)
   * - Power, typical, workload
     - 15.66 mW
   * - Coverage, lines and branches
     - 99.69%, 99.19%
   * - Mutants
     - 26 of 30, control 18 of 20
   * - Placed cells, cell area
     - 19,639, 353,483 um2

Top
---

The banks in one row clear of the station pins (review row F2). The last global
route read 0 overflow, +0.405 ns setup and +0.024 ns fast hold; detailed
routing ended with 0 violations, and antenna repair left none. The final
database's typical extraction read +0.390 ns setup and -0.131 ns hold at the
fast corner.

``SIGNOFF FAIL``, 21 checks pass. Antennas, routing, DRC, LVS and clock slew
found nothing, so the pending rows that r08 had left for them failed as
stale; the same holds for the record row, as ``--record`` writes the figures
and compares none. Open: mutants (25 of 30), levels (the station is open),
and:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow, func
     - +0.085 ns
   * - Hold WNS, fast
     - -0.065 ns on seven scan hops into the banks' read data registers
       (``bank_word``), in both modes
   * - Removal, fast, shift
     - -0.012 ns, ``core_rst_n`` at its synchroniser
   * - Slew over a pin's limit
     - two bank data inputs, 0.650 ns at bank 0's ``A_DIN[63]`` against
       0.595 ns
   * - Loads over 300 fF
     - one buffer, 300.2 fF
   * - Clock-pin slew, typical
     - 142 ps worst against 150
   * - Static IR drop
     - 0.798% (VDD), 1.087% (VSS)
   * - Power, typical, workload
     - 80.31 mW
   * - Placed cells, cell area
     - 14,083, 267,580 um2

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state, scan station, scan top
     - pass: 20 control bits; 8 chains of 319 to 328 flops; 9 chains of 102
       to 1,548 flops
   * - check-clock, station alone
     - pass: insertion 2.400 ns, skew 0.651 ns (slow), bank lead 0.16 ns at
       most
   * - check-clock, both levels
     - fails: insertion 4.642 ns passes; skew 0.809 ns at the slow corner
       against 0.8 (0.502 fast), from top bank 3's clock pin; the top banks
       lead their registers by 0.27 to 0.58 ns (slow) against 0.3
   * - Hold buffers
     - pass: 6.77% station, 4.41% top
   * - Outline
     - pass: 1.4973:1, 53.2%
   * - TopMetal2 spacing
     - pass: closest pair 27.8 um
   * - Flat timing
     - fails, below

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Removal
     - Port bits outside budget
   * - func, slow
     - +0.314 ns
     - -0.104 ns (15)
     - +0.952 ns
     - 41, all ``scan_*``
   * - func, fast
     - +2.336 ns
     - -0.131 ns (20)
     - +0.351 ns
     - 11: scan hops, and one link input bit in each station whose own
       hold need lies 0.08 ns beyond its minimum budget
   * - shift, slow
     - +15.331 ns
     - -0.104 ns
     - -0.120 ns
     - 656
   * - shift, fast
     - +17.717 ns
     - -0.131 ns
     - -0.071 ns
     - 622

With the tree balanced to the station registers' mean, the top's registers
came 0.13 to 0.16 ns after the stations' in flat timing (4.03 against 3.87 to
3.90 ns, slow), against 0.65 ns in r08, and the ``sum_*`` and configuration
ports met their budgets. What stays outside in ``func`` is the scan hops; in ``shift`` the
link ports miss their [0, 10] ns budgets by about 0.2 ns, since the top's own
shift budgets leave nothing for its buffer and wire. These are the inputs of
the one budget revision.
