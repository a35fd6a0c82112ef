Frozen outline, revised budgets and sign-off correlation
========================================================

The station was rebuilt on the frozen outline (1,419.20 x 946.34 um, 244
rows) with the revised port budgets and the platform's Liberty, first as two
variants side by side from one clock tree, then again after each correlation
fix below. The top was built once on the first station (views of variant B)
and taken through most of the sign-off command, which found the rest. Every
build ran in the working tree; the commits that hold each fix are named.

Station variants
----------------

Both variants share synthesis, placement and the clock tree. Variant A leaves
hold cells where repair sets them. Variant B copies every delay cell with a
load more than 60 um away beside each load and turns the cell into a
``sg13g2_buf_4`` that drives the wire, and buffers bank inputs whose driver
stands more than 300 um away (commit ``a9ce206``).

.. list-table::
   :header-rows: 1

   * - Stage
     - A
     - B
   * - Last global route: setup, fast hold, hold cells
     - +0.243 ns, +0.082 ns, 5.9%
     - +0.242 ns, +0.078 ns, 6.1% (65 cells moved, 68 copies, 22 bank inputs)
   * - First extraction: setup, fast hold
     - +0.072 ns, -0.032 ns
     - +0.121 ns after the ECO, -0.017 ns before it
   * - Sign-off
     - not run
     - setup +0.052 ns and hold +0.044 ns met in both modes; DRC, LVS, IR,
       antennas and the die-area goal pass; slew and load open

B was kept. Its sign-off found two electrical misses, both on nets that the
last repair had made: a ``sg13g2_buf_1`` fanout buffer on the ``test_mode``
net drove 394 fF once routed (2.808 ns of slew at the clock gates' ``SCE``
pins against 2.507), and a ``sg13g2_nor2_2`` drove 343 fF.

Correlation found on the way
----------------------------

* A fresh global route of variant A's database read hold on ``link_first``
  0.27 ns better than its extraction. The SDC had been read before any
  parasitics, so ``at_mean_arrival`` picked a reference register
  (``threshold[105]``) 0.11 ns later than the mean at the fast corner, and
  every input path's hold looked that much better. The flow now reads the SDC
  again after each new set of parasitics (commit ``8534f15``).
* The top's sign-off found setup at -0.465 ns on one path (``station_enable[1]``
  to station 3's bus gate) that the flow's final report had at +0.019 ns. The
  sign-off command's SPEF files are the flow's extraction with the
  capacitance unit set to 1.12 PF at the slow corner and 0.88 PF at the fast
  one; the driver's load read 144.6 fF there and 130.0 fF in the flow.
  Scratch sessions on the same database gave +0.019 ns with the flow's file
  and -0.465 ns with sign-off's. The flow now scales its estimates and every
  extraction in the same way, one corner at a time (commit ``ef8d58d``).

The top on the first station
----------------------------

The top on the frozen outline routed with 0 violations. Its sign-off (stopped
in DRC) passed lock, design, size, structure, equivalence, placement,
antennas, bench, crossings, grid, parasitics, corners, coverage, constraints,
exceptions, SDC, gate simulation, macros, power, routing, RTL match and
mutants (26 of 30), and found:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause and fix
   * - IR drop
     - 18.1% on VSS and 13.0% on VDD at a link input buffer over station 3
     - The north margin's rails reach the grid only through the TopMetal1
       straps in the channels, and a 72 um strap pitch missed the far
       channels once the stations were 1,459 um apart. The pitch now divides
       the placed stations' channel pitch (72.95 um, commit ``95388e4``).
   * - Clock-pin slew, typical
     - 175.8 ps against 150 at ``bank_word[197]``
     - One leaf buffer stood midway between the data registers of banks 2
       and 3, 1.3 mm apart. A leaf buffer whose registers are all far now
       moves beside the first group and copies take the rest (commit
       ``95388e4``).
   * - Setup
     - -0.465 ns
     - The slow corner's capacitance, above.
   * - Hold, fast
     - -0.004 ns at a top bank's ``A_DIN``
     - The fast corner's capacitance, above.
   * - Load
     - 342.8 fF at a fanout buffer
     - The ECO now runs in up to two rounds, each on a new extraction, with
       5% margins (commits ``ef8d58d``, ``af6a6f4``).
   * - LVS
     - the station's GDS differs from the one merged
     - The station had been rebuilt after the top's GDS was written.

Not run in this record: the top's DRC and LVS, flat timing and the own
checks. The release run (r14) rebuilt both levels from a clean checkout with
all of these fixes.
