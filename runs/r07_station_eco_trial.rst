Station, first hold and load ECO
================================

A trial of the scripted ECO stage ``6_4_eco`` (flow/common/eco.tcl) on the
routed station of r06, run as part of the flow on commit ``75318af`` and
judged by a whole ``signoff run``. It is kept out of the chain to the final
database since.

What the stage does
-------------------

It extracts the routed design with the kit's rules, repairs slew and load on
the extracted parasitics, and gives every data pin under 0.04 ns of hold slack
at the fast corner a delay cell of its own while the pin's setup slack allows
it. Only new and resized cells move. On its typical extraction the flow saw
hold at -0.058 ns on link inputs into the bank write registers::

   slow  hold wns 0.183 tns 0.000
   fast  hold wns -0.058 tns -0.349

Repair inserted 10 buffers and the patch 27 cells.

Routing after the patch
-----------------------

A detailed route of the patched nets alone, with the other wires kept,
stopped without a message a fifth of the way into its first pass, after
``DRT-1010`` (non-orthogonal wire) on 28 nets that the ECO had not touched.
A scan of the database with ``dbWireDecoder`` found no such wire. The stage
therefore clears every signal wire and routes the whole design again along
its guides: 7 minutes on 8 threads, no violation, no antenna left.

Result
------

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r06, before
     - After the ECO
   * - Setup WNS, slow, func
     - +0.002 ns
     - -0.118 ns (5 link input paths)
   * - Hold WNS, fast, func
     - -0.020 ns (6 endpoints)
     - met
   * - Slew over the limit
     - none
     - 9 pins, worst 3.27 ns at the data clock gate copies' enable
   * - Load over the limit
     - 5 pins, 343 fF worst
     - 6 pins, 510 fF worst on a buffer that repair inserted

The full new route moved the link input paths by about 0.12 ns, and the
buffer that repair inserted on the bank data clock gate enable came to drive
510 fF once routed. The ECO mended hold but made setup and load worse, so the
final database is built from the fill stage again, as in r06. The sign-off
run was stopped during DRC after the timing and electrical results above
were in. The next try keeps the hold patch alone, reroutes only the patched
nets once the ``DRT-1010`` cause is found, and checks setup on the new
routes before the database is accepted.
