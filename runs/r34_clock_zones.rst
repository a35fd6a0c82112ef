Clock zones at the station
==========================

The station's clock tree stage after commit ``74ad82d``, judged on copies of
the first release 3.0 candidate's placement (run r31) before it went into
the second candidate (run r35).

Cause
-----

Run r32's trial (the channel gate lead) stopped in its ECO on a hold patch at
bank 3's address input. Its filled database, read with the ECO's extraction
at the slow corner, showed bank 3's clock 0.456 ns after its 153 registers
and bank 1's 0.306 ns after them (own clock check, sign-off's capacitance
scale). Both banks hung on one tree buffer, ``delaybuf_24_core_clk``, which
the tree builder had put in bank 2's channel, between them:

.. list-table::
   :header-rows: 1

   * - Net ``delaynet_24_core_clk``
     - Tree stage estimate
     - Routed and extracted
   * - Wire
     - span 384 um
     - 1,903 um (Metal5 1,444 um, Metal4 386 um)
   * - Load
     - 0.082 pF
     - 0.405 pF
   * - Slew at bank 3's clock pin, slow
     - 0.112 ns
     - 0.618 ns
   * - Bank 3's hold time at its address pin (Liberty)
     - 0.684 ns
     - 1.342 ns

A bank channel is reached from its east end only, so a clock net with pins
in two channels runs round the banks' east end, about 400 um out and
400 um back for each bank it passes, while the tree builder and the
placement estimate draw it straight across. The other net of that kind,
``delaynet_25_core_clk``, fed the gate copies of channels 1 and 2 over
1,154 um routed against a span of 218 um, which made those channels'
registers late. Of 759 clock nets, these two were the only ones routed more
than 300 um over their span.

Change
------

After the tree is built, each channel between two banks is a zone, the rest
of the core west of the channels' east ends is one more, and the core east
of them joins every zone (``clock_zones`` in flow/common/bank_column.tcl,
called by the clock tree stage before and after the bank and channel gate
leads). No clock net leaves its zone but to the east. A tree buffer with no
load in its own zone moves just east of the bank column; one with loads in
more zones keeps its own zone's, and gives each other zone a copy of itself
with the same input, east of the column at the middle of the channel; a
clock gate or the port gets a buffer of ``sg13g2_buf_8`` there instead. On
r31's placement the stage added or moved 10 cells (a buffer after the clock
port, 5 tree buffers moved east, 4 copies).

Results
-------

The same placement (run r31's, as kept by r32's trial), the clock tree stage
and global routing, at 4 threads:

.. list-table::
   :header-rows: 1

   * - Station
     - Channel gate lead (r32 trial)
     - Clock zones
   * - Registers at the tree stage, slow: min, mean, max
     - 1.601, 1.789, 2.055 ns
     - 1.750, 1.969, 2.273 ns
   * - Banks' lead on the registers' mean, slow
     - -0.051 to +0.101 ns
     - -0.109 to +0.002 ns
   * - Skew over every sink at the tree stage, slow
     - 0.454 ns
     - 0.523 ns
   * - Setup at global route, slow
     - +0.186 ns
     - +0.172 ns
   * - Hold at global route, fast
     - +0.038 ns
     - +0.030 ns
   * - Hold cells at global route
     - 1,252 (5.8% of cell area)
     - 1,037 (4.9%)

The tree stage's figures now include the wire that the routed clocks take,
so they read later and wider than before; the routed r32 trial had spread
its registers over 0.497 ns and its banks up to 0.456 ns behind them, which
the estimate had not shown. The register trees of the filter gate read
0.22 ns after the mean on average at the tree stage, since its root buffer
moved east of the column while the gate stayed where the tree builder put
it.

An earlier form that copied every buffer, also one with no load left in its
own zone, put a copy of the filter gate's root buffer 300 um from the gate,
whose weak drive then made those 242 registers 0.40 ns late on average and
the tree stage's skew 0.709 ns; moving such a buffer instead brought that to
0.523 ns.

Not run
-------

The trial was stopped in its detailed route, since the candidate of run r35
builds the same placement with the same flow; its routed figures are in that
run's record.
