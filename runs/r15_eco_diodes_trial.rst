Top ECO with antenna diodes left out of the fanout
==================================================

r14's top missed setup by 0.107 ns and its load and slew limits, all on
``sg13g2_buf_1`` buffers that the ECO's repair had added for 33 fanout
misses. Those nets reach nine loads only through antenna diodes, which the
sign-off command leaves out of the fanout limit of 8. The ECO now takes the
diodes off their nets while repair runs and puts them back after (this
commit). The trial reran the ECO and the final stage alone on r14's filled
top database (commit ``c82edb4``'s build) with r14's station views, in a
scratch folder; sign-off was not run on it. The flow's final report matched
sign-off to the picosecond on r14, so its figures stand in here.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - Trial
   * - ECO round 0: hold pins, fanout misses, buffers added
     - 56, 33, 53 in 35 nets
     - 56, 0, 1 slew and 1 load miss mended
   * - ECO round 1: hold pins
     - 14
     - 15
   * - Final setup, slow
     - -0.107 ns (``station_enable[2]`` to station 2's bus gate)
     - -0.078 ns (``bank_word[42]`` to ``fire[1]``)
   * - Final hold, slow and fast
     - +0.020 and +0.012 ns
     - -0.012 and -0.007 ns
   * - Slew and load misses (flow's check, diodes counted as loads for
       fanout only)
     - sign-off: 9 slew pins, one load of 421.2 fF
     - none

The diodes no longer bring fanout buffers, and the slew and load misses are
gone. Timing moves by up to 0.15 ns between the ECO's rounds (slow hold
-0.153 ns on round 1's extraction), since each round routes the whole design
again from its guides. The next step is a route of the changed nets alone,
so that a round's patches are judged on the wires that stay.
