Station, second route and sign-off run
======================================

The station rebuilt from synthesis to GDS on commit ``1dbfe63`` and run
through the whole ``signoff run`` with ``--record``. It carries the fixes that
r05 called for.

What changed
------------

* Tie cells are named apart from their nets, so Yosys reads the final
  netlist. Equivalence, RTL match, structure, crossings, power and IR now
  run, and every loaded net has parasitics.
* The Metal5 stripe offset moved from 8.75 to 8.9 um. The 318 M5.b markers
  over the bank column are gone.
* ``scan_en`` and ``test_mode`` are released for electrical repair, so
  ``scan_en`` reaches the scan flops through a buffer tree.
* Each scan chain starts at the flop nearest its ``scan_in`` pin. Before, a
  chain could start in a band a millimetre away, and after the tree one such
  path missed by 0.42 ns::

     -0.416   3      scan_in[6]    u_banks.g_bank[1].u_bank.write_data[17]$_DFF_P_/SCD

* Repair keeps 20% margins on slew and load, and hold and electrical repair
  run once more after the last setup repair at global route. A first try
  also split wires longer than 500 um. That put buffers inside one bank
  channel feeding the next channel straight over the bank between them, and
  the first global route overflowed 703 times, 628 of them on Metal4 over the
  banks. The length limit was dropped; the first route then read 0 overflow.
* Antenna repair at global route inserts diodes only. With jumpers, the
  antenna checker found no global routes after the repair (ANT-0008).
* The gate-level ``resets`` failure was the RTL's own summary check running
  from power-up. From a random or all-ones start the check fired in the
  first cycles, before any reset. The checks now start after a reset held for
  three edges, since a synchroniser that powers up low gives a reset of one
  or two edges that the other level does not see.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06, flow
     - r06, sign-off
   * - Setup WNS, slow, func
     - -0.100 ns
     - +0.040 ns
     - +0.002 ns
   * - Hold WNS, fast, func
     - -0.029 ns
     - -0.058 ns (link inputs)
     - -0.020 ns (6 endpoints, cfg_sel)
   * - Capacitance over the limit
     - 2 pins
     -
     - 5 pins, worst ``hold4427/X`` 343 fF against 300
   * - Overflow at global route
     - 0
     - 0
     -
   * - DRC
     - 318 (M5.b)
     - 0 router violations
     - 0
   * - IR drop, VDD
     - not run
     -
     - 0.32%
   * - Clock latency and skew, slow
     - 1.780 ns, 0.485 ns
     - 1.586 to 2.230 ns
     - 1.882 ns, 0.681 ns
   * - Hold cells
     - 6.7%
     - 6.6% (global route)
     -
   * - Cell area, utilization
     - 348,463 um2
     -
     - 352,812 um2, 57.7%

Sign-off result
---------------

``SIGNOFF FAIL``, 26 checks passed. Lock, design, bench, coverage (99.7% of
lines, 99.2% of branches), mutants (26 of 30, 18 of 20 in control), size,
equivalence, RTL match, structure, crossings, placement, macros, grid,
routing, antenna, power (15.6 mW on the workload), IR drop, DRC, LVS, corners,
parasitics, clocks, sdc, constrained and exceptions pass. Three fail:

* slack: hold at the fast corner, -0.020 ns on six ``cfg_sel`` paths.
* electrical: five pins over their load limit, hold cells that were within
  it on the global route.
* gatesim: the ``resets`` run from one random start on the final netlist,
  the summary check firing at 11 ns. That is the case the three-edge rule
  above mends; ``signoff run --only gatesim`` then passed all 16 items.

Next
----

The bank channel clocks come out up to 0.3 ns later once routed than at the
tree (2.23 against 1.94 ns at the latest sink), which widens the station's
skew to 0.68 ns. The hold and load misses go to a scripted ECO on the routed
database (stage ``6_4_eco``): repair on the extracted parasitics, a delay
cell for each pin under 0.04 ns of hold slack, and a new detailed route.
