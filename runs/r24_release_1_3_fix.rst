Release 1.3: the change in metal on the 1.2 base
================================================

Release 1.3 adds TRIG_OPTIONS (index 0x0A, bit 0 OWN_MASK_ONLY) to the top and
puts the metal revision into ID (0x4D534102), with every 1.2 cell, fill cell
and place kept. The runs below are on the working build, whose final
databases equal release 1.2's (r21's build; the final DEFs of r21 and r22 are
byte for byte the same). The late-fix stage ran with four threads, the
router with eight.

Feasibility on the 1.2 netlist
------------------------------

r22's final top database was read and each point of the change traced to the
narrowest cut. The base carries the registered index (``top_index[5:0]``) with
partial decodes of it, the 24 bits of write data (``top_wdata[23:0]``, bit 0
on a buffer tree along the strip), the register write and the index-0 decode
of the ID with its inverse.

.. list-table::
   :header-rows: 1
   :widths: 16 34 26 24

   * - Point
     - In the 1.2 netlist
     - Cut and new logic
     - Spares and new wire
   * - Older-mask search
     - Each bit of ``stage1_earlier`` ORs the masks of T-1 and T-2, each
       ANDed with its select. T-1's select is three factors and T-2's two,
       on buffer trees; each factor reaches exactly the 32 mask gates of its
       crossing and nothing else. No net is shared by both selects, since the
       valid bit and the crossing distance of each entry are separate
       factors.
     - One factor per crossing: ``place4069/A`` (T-1, from ``_03691_``) and
       ``place4045/A`` (T-2, from ``_03761_``) each through a multiplexer
       whose other input is tied low, selected by the flop. At the
       correlator it would take 8 gates, at the stage register 32.
     - s10 mux2, s04 mux2; the flop's run from s01 through a buffer,
       1,434 um
   * - Register
     - Spare flop of s01 on the clock leaf ``clknet_leaf_39``, beside the
       pacing registers.
     - A hold multiplexer, and the write decode: index 0x0A is the NOR of
       ``_01691_`` (index[5:4] = 0 with index[1:0] = 2, a NAND) and the
       inverse of ``_01836_`` (index[3:2] = 2). The strobe is the
       configuration clock gate's enable (write or reset, two pins).
     - s01 flop, mux2, nand2, nor2, inv; write data from ``net5024``
   * - Read-back
     - Bit 0 of the top read data is a NAND4 whose input D is the ID's term,
       an AOI21 of index 4 with TRIG_MIN_SUM[0] and of index 0.
     - ``_15019_/D`` takes an AOI21 of index 0x0A with the flop and of the
       ID term with index 0 folded out (an XOR with the inverted index-0
       decode, since the two are never high together).
     - s07 xor2, aoi21
   * - ID
     - Bit 1's NAND4 has no term at index 0.
     - ``_15009_/D`` is gated by the inverted index-0 decode through a
       multiplexer whose other input is tied low.
     - s07 mux2
   * - Response decode
     - The top's range (index at most 9) is an OAI21 of index[2], index[1]
       and index[3] beside the AHB-Lite slave (x about 1,200 um).
     - ``_12602_/A2`` takes index[1] AND index[0], the inverse of the
       existing NAND ``_07429_``: index at most 10. No net carries that AND
       already: of the 31 nets that depend on the held address alone, only
       ``_07429_`` and the range itself match a wanted function.
     - s06 inv, the nearest island, 830 um east: 851 um out and 858 um back
   * - Reset and scan
     - Core reset buffer net ``net4637`` (5 loads), scan enable ``net6597``
       (6 loads); chain 3 passes ``built_bx[0]`` and ``pacing_set[1]``, the
       latter on the flop's clock leaf.
     - The flop's scan input from ``built_bx[0]``, ``pacing_set[1]``'s from
       the flop.
     -

Every point is made; none is a miss. The list uses 12 spares.

Trials of the edit list
-----------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - List
     - Result
   * - 1
     - Register and read logic at s07, write strobe ``top_write``, the index
       decode from ``_01691_`` and ``_01837_``, ID bit 0 by moving the
       AOI21's index-0 input, T-1 by rebuilding its NAND2 as the AOI21 of
       s10
     - refused after three passes (29 router violations): 12 pins under kept
       Metal2 wires, among them six spare pins of s07, the AOI21 output of
       s10, and five pins of the rerouted nets ``top_write``, ``_01837_``
       and ``_00674_`` at their own gates
   * - 2
     - Register at s01 with the clock gate's enable as strobe, the decode from
       ``_01836_``, read and ID logic on two-pin nets, T-1 through an
       inverter and NOR2 of s10
     - refused after ten passes with one violation: the freed NOR2 moved the
       route of its tie net onto ``spare_s10_nand2_0/B``, under
       ``u_pacing.xs_used[1]``
   * - 3 (committed)
     - T-1 through the multiplexer of s10 and T-2 through that of s04
     - attempt 1 (Metal2 to Metal4) routed clean but broke one antenna rule;
       attempt 2 (Metal2 to Metal3) routed clean with no antenna violation:
       36 nets rerouted, 7,189 um (Metal2 1,655, Metal3 5,534)

A rerouted net is routed again from nothing, so each existing net that gains
or loses a pin must find every one of its pins again past the kept wires.
Trial 1's failures were mostly of that kind, on dense nets of the register
decode; the committed list touches few existing nets, most of them with two
or three pins.

The committed list, run again as ``make release-fix`` into
build/navsari_msa_1_3, gave the same DEF as trial 3.

Checks on the fix
-----------------

``signoff run signoff/navsari_msa.toml`` with its own ``--out`` on the fix:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen (base layers, ports, pins, outline, Via4 and up)
     - pass, 10 of 10
   * - equiv (1.3 RTL resynthesised)
     - pass, 6 of 6. A first run failed on a reference netlist with the
       station's RTL synthesised into it, from a make filter that matched
       nothing; fixed in flow/common/release.mk
   * - structure, crossings, antenna, parasitics, electrical, slack, corners,
       clocks
     - pass

The same ``equiv`` on the unfixed 1.2 database against the 1.3 RTL fails at
exactly the points of the change: the next states of ``done_error``,
``top_write`` and ``u_cfg_bus.decode_top`` (the response decode) and of
``u_cfg_bus.top_read[1:0]`` (read-back and ID) differ, the 32 bits of
``u_track_in.stage1_earlier`` are not proved, and ``own_mask_only`` has no
partner.

New paths
---------

From the stage's report (build/navsari_msa_1_3/reports/new_paths.txt, both
corners in one session):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, slow
     - Hold, fast
     - Longest wire
   * - Held address through the response decode (worst new path)
     - +0.426 ns
     - +0.223 ns
     - ``fix_index_pair`` 858 um, ``_07429_`` 851 um
   * - Older-mask selects
     - +0.971 ns (T-2), +1.449 ns (T-1)
     - +0.589 ns
     - ``fix_own_far`` 1,434 um
   * - Register and its write
     - +2.244 ns
     - +0.233 ns
     - ``net5024`` 1,111 um
   * - Scan hop into the flop (shift)
     - +38.7 ns
     - +0.114 ns
     - ``built_bx[0]`` 62 um

The top's worst setup path is now the response decode's (+0.426 ns against
+0.590 ns in 1.2). No shift hold miss needs a buffer.

Scan
----

``make check-scan-top`` on the fixed netlist with the edit list: 9 chains of
102 to 1,561 flops, chain 3 one flop longer (1,561), 175 unused spares on no
chain and the used one on chain 3. ``make scan-cases`` runs the same
netlist with a list that names no flop, and the check refuses it (``1 spare
flops lie on a chain, spare_s01_flop_0 first``).

Base digest
-----------

``make check-base-digest`` passed on the working build at both levels. With
one cell of the top's DEF moved by one site it failed (``final DEF differs
from the base's``).
