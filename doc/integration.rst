Integration notes
=================

``navsari_msa`` is a hard block of 5,836.8 x 1,459.2 um in IHP SG13G2 that
runs at 133 MHz on ``core_clk``, with an AHB-Lite configuration slave on the
50 MHz ``fab_clk``. It holds four instances of the station partition
``msa_station`` (``u_station0`` to ``u_station3``, 1,419.2 x 946.34 um each)
along its north edge, in R0, MY, R0 and MY from the west, and its own logic
and four banks in a south strip 460 um tall. These notes are for the chip team
that places the block. The ports and their behaviour are in the interface
note (*Navsari-MSA interface*), and the floorplan and clocking in the
specification (*Navsari-MSA specification*).

Views
-----

``make handoff`` writes the views of both levels from the routed and
extracted databases into ``build/handoff/msa_station`` and
``build/handoff/navsari_msa``, and copies the flat timing reports into
``build/handoff/flat``. Each level's ``MANIFEST.txt`` lists its files with
their checksums and sources. Nothing under ``build/`` is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Final layout. The top's GDS has the station layout merged.
   * - ``LEVEL.lef``
     - Abstract with signal pins, supply pins and antenna areas. Every
       layer that the level uses is an obstruction outside its pins.
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models from the extracted parasitics, one corner each
       (1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C), with the
       clock tree in every arc
   * - ``LEVEL_CORNER_clock.txt``
     - Mean clock latency of the level's registers from each clock pin
   * - ``LEVEL.v``
     - Netlist without fill, antenna diode, decap and tap cells
   * - ``LEVEL_physical.v``
     - Netlist with every cell and its supply connections
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics. The flow extracts once with the kit's typical rules, so
       the three files are the same extraction.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of the two modes
   * - ``msa_station/budgets.txt``
     - Station port budgets as derived from flat timing, and the budgets that
       the station's sign-off checks

The station's abstract and timing models are the views that the top was
built and timed with. The SDC files take their budget reference from the
sign-off tool's ``at_mean_arrival`` helper, which the chip's timer must
provide, or replace with the latency in the ``_clock.txt`` file.

Pins
----

Every top port has a buffer at the top level. North and south pins are on
Metal4, east and west pins on Metal3. Positions are in um from the west end
of the south and north edges and from the south end of the east and west
edges.

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 46

   * - Interface
     - Edge
     - Span
     - Ports
   * - Core clock and reset
     - South
     - 40 to 80
     - ``core_clk``, ``core_rst_n``
   * - Test
     - South
     - 120 to 420
     - ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
   * - Trigger output
     - South
     - 2,518 to 3,318
     - ``trig_valid``, ``trig_bx[11:0]``, ``trig_bits[7:0]``,
       ``trig_cand[63:0]``, ``trig_flags[3:0]``
   * - Track mask
     - East
     - 40 to 440
     - ``trk_valid``, ``trk_bx[11:0]``, ``trk_phi_mask[31:0]``
   * - AHB-Lite and fabric clock
     - West
     - 40 to 440
     - ``fab_clk``, ``fab_rst_n``, ``ahb_*``
   * - Station link N
     - North
     - above station N
     - ``stnN_link_valid``, ``stnN_link_first``, ``stnN_link_data[127:0]``,
       ``stnN_link_ready``

Each link's pins stand over the link pins of the station that they feed.
The station has its link pins over the east part of its north edge in R0, so
links 0 and 2 lie over the east part of their stations and links 1 and 3,
whose stations are mirrored, over the west part.

The station's own pins, in its R0 view, for a placement of the station
views on their own:

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 46

   * - Interface
     - Edge
     - Span
     - Ports
   * - Link
     - North
     - 840 to 1,400
     - ``link_valid``, ``link_first``, ``link_data[127:0]``, ``link_ready``
   * - Clock and reset
     - South
     - 690 to 730
     - ``core_clk``, ``core_rst_n``
   * - Top interface
     - South
     - 960 to 1,400
     - ``xs_*``, ``lnk_*``, ``sum_*``, ``cfg_*``
   * - Test
     - South
     - 380 to 560
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``

Clock and port budgets
----------------------

``core_clk`` enters on the south edge within 100 um of the west end, beside
the chip's clock pad. Inside the block a Metal5 trunk runs east to the strip's
centre and a balanced H reaches the four station clock pins. ``fab_clk`` is
asynchronous to ``core_clk`` and enters on the west edge with the AHB-Lite
port.

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. The chip's tree must therefore be balanced
so that this mean lines up with the chip's own registers. The mean register
latency from each clock pin at each corner is in the top's ``_clock.txt``
views.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Clock figure
     - Limit
     - Measured
   * - Core insertion delay across both levels
     - 5.1 ns
     - 4.005 ns slow, 1.840 ns fast (check-clock, r18)
   * - Core skew across both levels
     - 0.8 ns
     - 0.592 ns slow, 0.309 ns fast (check-clock, r18)
   * - Station alone, slow
     - 5.1 ns
     - 2.173 ns insertion, 0.553 ns skew (check-clock, r18)
   * - Top bank clock lead on the register mean, slow
     - 0.3 ns
     - 0.09 to 0.22 ns (check-clock, r18)
   * - Top clock-pin slew, typical
     - 150 ps
     - met (sign-off, r18)

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
   * - Station links ``stnN_link_*``
     - 2.7 ns in and out
   * - Track mask ``trk_*``
     - 3.75 ns in
   * - Trigger output ``trig_*``
     - 3.4 ns out
   * - AHB-Lite ``ahb_*``
     - 8 ns in, 9 ns out, of 20 ns
   * - Test ports, mode ``shift``
     - 10 ns in and out, of 40 ns

Minimum input delays and output hold requirements are 0 ns. Inputs are timed
with a ``sg13g2_buf_4`` driver and outputs with a 20 fF load. In mode
``func`` the scan ports take the link figures (chains 0 to 7) and the
AHB-Lite figures (chain 8), because the kit's scan flops check their scan
input in every mode.

Power
-----

The top's grid is TopMetal1 (vertical) and TopMetal2 (horizontal), and the
stations' supply pins are their own TopMetal1 straps under the TopMetal2
bars. Supply is fed where the chip grid joins the block, at the strap ends.
In the abstract the ``VDD`` and ``VSS`` pins are the TopMetal2 bars, 10 um
wide, which run the full width of the block and end on its west and east
edges, and the TopMetal1 straps of the south strip, which end on its south
edge. The 3% static drop is shared between the levels, since their drops
add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3%
     - Measured
   * - ``msa_station``
     - 1.5%
     - 0.28% (r18)
   * - ``navsari_msa``
     - 1.5%
     - 1.02% (r18)

The chip grid must deliver the supply at the strap ends within its own
budget.

Power is the sign-off command's figure at the typical corner (1.20 V,
25 C) on the testbench's ``workload`` run, which strobes once in about seven
core cycles. Release 2.0 draws 16.21 mW at the station and 83.34 mW at the
top with its four stations (run r29). Main's layout of release 3.0 (run
r39) draws 12.90 mW at the station and 66.20 mW at the top with its four
stations. Every
figure rests on the typical-only SRAM model and is an estimate, and the
banks' part is low: by the Liberty's energy per access a bank draws about
2.4 mW on the workload against 0.81 mW in the analysis, and about 4.5 mW at
the full crossing rate (specification, Power). The chip's supply should be
planned for the full-rate figure.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low. Each may be
asserted at any time and must stay low for at least 3 cycles of each clock
(60 ns), which covers both two-flop synchronisers and the other domain's copy
of the reset. They need no synchronisation outside the block.

* A core reset alone returns every core register and counter to its reset
  value, the configuration registers of both levels included, unframes the
  stations and drops ``stnN_link_ready`` until the third ``core_clk`` edge
  after release. Pending track masks and trigger words are lost. The top
  then clears its banks (256 cycles), and a station is live again after 256
  crossings of a continuous link. AHB transfers that start while the core is
  in reset, or in the first two ``fab_clk`` cycles after it, end with ERROR.
* A fabric reset alone ends the AHB side's request and leaves core traffic
  and the configuration undisturbed. An access that the core has already
  started completes. A transfer whose address phase is at the first or
  second ``fab_clk`` edge after ``fab_rst_n`` rises ends with ERROR and has
  no effect.

Offsets and ALIGN_DEPTH must be written while the stations concerned are
disabled, since such writes are refused with ERROR otherwise. Track masks
arrive in crossing order, at most one every three core cycles, with no
back-pressure. The track finder sends its masks whether or not the block has
issued their crossings. If masks came only for issued crossings, a pacing
set that stays empty for more than 383 crossings would leave every station
out of range for good.

Test
----

``test_mode`` opens every clock gate and takes the reset synchronisers out,
so that a reset goes straight from its port to the flops. ``scan_en`` selects
the scan input of every scan flop. In functional use both are static and
held low. In mode ``shift`` both are high and both clocks run at 40 ns.

The block has nine chains. Top chain i (0 to 7) runs from ``scan_in[i]``
through chain i of stations 0 to 3 in order, then the top's core segment i,
to ``scan_out[i]``. Chain 8 holds the fabric-domain flops. Each station chain
ends in a negative-level lockup latch in front of its ``scan_out``, so the
next segment takes its data half a period after the edge. The unused spare
flops are on no chain, so scan does not test them until a fix puts one to
use (specification, Scan).

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops per chain
     - Run
   * - Station, 8 chains
     - 319 to 328
     - check-scan-station, r28
   * - Top, 9 chains with the stations
     - 102 to 1,561
     - check-scan-top, r28

The tester must hold ``core_rst_n`` and ``fab_rst_n`` high through every
shift and assert a reset only while both clocks are stopped, because with
``test_mode`` high a reset reaches the flops unsynchronised. Mode ``shift``
holds both resets at 1 by case analysis and has no recovery or removal check
on them.

Spare cells and late fixes
--------------------------

Both levels carry islands of spare gates and flops in their base layers,
with decap cells in the fill (specification, Spare cells and Decoupling). A
late fix rewires spares in the metal layers, so the masks below Metal1 stay
as released. A fix to the station changes all four instances at once, since
they are one hardened block.

``make spare-maps`` writes the map of each level from its final database into
runs/: every spare and tie cell with its island, kind, cell, place,
orientation, input nets and whether a fix uses it, a summary of each island
with its clock and the count in use, and for each clock the logic cell
farthest from an island of that clock. An unused spare gate's inputs sit on
the island's tie nets, and its output is open. A spare flop is a scan flop
whose clock, data and scan inputs are tied low and whose reset is tied high,
so it takes no clock edge, and it is on no scan chain. Its island's clock
(``core_clk``, or ``fab_clk`` in the top's fabric islands) is given in the
map's island summary.

A fix is written as a list of edits, one a line:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Edit
     - Meaning
   * - ``use SPARE``
     - Takes a spare: its inputs leave the tie nets
   * - ``new_net NAME``
     - Makes a new net
   * - ``connect INSTANCE/PIN NET``
     - Puts a pin on a net
   * - ``disconnect INSTANCE/PIN``
     - Takes a pin off its net

``make station-fix FIX_EDITS=FILE`` (or ``top-fix``) applies the list to the
level's release database, refuses any edit that would add, remove, move or
resize a cell, routes only the nets that the list changed, and writes the
database, DEF, netlist and GDS into ``build/LEVEL_fix``. Every other wire is
held as it was released. The routes are made in attempts
(``FIX_ROUTING_ATTEMPTS``): first on Metal2 to Metal4, then on Metal2 to
Metal3, and the first attempt that leaves no router violation and no antenna
violation on the changed nets is taken; the report names it. The fix is then
judged with ``signoff run signoff/LEVEL_fix.toml``, whose ``frozen`` check
compares it with the release database and keeps the base layers, the ports,
the pins, the outline and the layers from Via4 up. A functional fix also
needs its RTL change, its resynthesised netlist as the equivalence
reference, and the testbench.

Every net whose pins change is routed again from nothing. A long run that
reaches a gate only through a hop to the layer above carries no driver's
diffusion while it is etched, and can break an antenna rule. On the 2.0 top,
bit 7 of TRIG_MIN_SUM, given new pins at island s06, came back on Metal2 to
Metal4 with its Metal3 run to the inverter ``_11244_`` joined to its driver
through Metal4 (cumulative ratio 200.4 against 200). Without Metal4, each run
joins its driver at or below its own layer, and the second attempt routed it
clean (run r28). A diode would be a new cell, so a net that breaks the rule
on every attempt stops the stage. Rewire a load near the island instead, or
drive the far loads from a spare buffer.

A spare's pin can lie under a kept wire, which the router cannot pass. The
stage then stops after the first attempt and names the pin, the covering net
and the three nearest spares of the same cell that are still free (run r28:
the output of the top's spare NAND2 ``spare_s17_nand2_0`` lies under
``u_track_in.history_mask[52]`` on Metal2, and ``spare_s16_nand2_0`` is
offered). Take one of those. The stage does not move the kept wire, since a
late fix reroutes no net that it does not change.

Every existing net that a list gives a pin or takes one from is routed again
in full, and each of its pins must be found again past the kept wires. In a
dense region some cannot be: release 1.3's first list stopped on five pins
of the register write and index decode nets at their own gates, and on six
spare pins of island s07 (run r24). Lists route best when they tap nets of
two or three pins, such as a gate's output that feeds one buffer, and leave
a dense net alone. Freeing a spare gate also reroutes its island's tie net,
which can meet a covered pin of another spare on the same tie.

A spare flop is taken into use with its clock. The list frees its clock,
data and scan pins by naming them after ``use``, so that the reset stays
tied high, and puts the clock pin on a leaf net of the island's clock. A
leaf net is one that the tree's last buffer drives to its registers
(``clknet_leaf_*``), and the stage takes the nearest one that has fewer than eight
sinks, since the kit's fanout limit of 8 binds clock nets too. At the
station every clock gate's output and the root net of each subtree carry
the tree builder's non-default rule, which the stage does not route, so it
refuses them. No leaf net has one. A leaf of a gated clock passes edges
only while its gate is enabled, so the fix's function decides between a
gated and a free leaf. The new sink adds its pin and some wire to the leaf
net and moves its arrival a little, so a fix that uses a flop is timed like
any other.

The used flop joins a scan chain in the same list. Its scan enable goes on
a scan enable net that has room for one more load, its scan input takes the
output net of a chain flop nearby, and the chain's next flop takes its scan
input from the spare's output. The scan check is then run on the fix's
netlist with the list, so that the used flop counts as a design flop. For
example, on the station built with idle spare flops:

.. code-block:: text

   use spare_s10_flop_0 CLK D SCD SCE
   new_net fix_spare_s10_scan
   connect spare_s10_flop_0/CLK clknet_leaf_89_u_window.u_window_gate.gated_clk
   connect spare_s10_flop_0/D chamber_quality[52]$_DFF_P_/Q
   connect spare_s10_flop_0/SCD chamber_quality[52]$_DFF_P_/Q
   connect spare_s10_flop_0/SCE bin_quality[56]$_SDFF_PN0_/SCE
   disconnect u_link_rx.crossing[4]$_DFFE_PP_/SCD
   connect spare_s10_flop_0/Q fix_spare_s10_scan
   connect u_link_rx.crossing[4]$_DFFE_PP_/SCD fix_spare_s10_scan

The example tests the stage, so it takes the nearest leaf, which belongs to
the window's gated clock, while its data register is on the filter's. The
stage routed its six nets (531.8 um, 174.7 um of it on Metal4) on its
first attempt with no antenna violation, and the new paths kept at least
0.132 ns of hold at the fast corner by its own extraction. The frozen,
routing, antenna and DRC checks passed, and the scan check shifted chain 4
with 329 flops, the spare among them. A first list took the data and the
chain place from registers of the window whose output nets have five pins,
and the stage stopped on a pin under a kept Metal2 wire.

The trial edit lists in flow/LEVEL/fix_trial.edits are worked examples, and
``make fix-cases`` runs the two cases above and the revision case below
(tests/cases) on the top's release database. It fails unless the first is
refused with its covering net named, the second passes on its second
attempt and the third routes every revision bit. ``make
fix-case-spare-flop`` runs the spare flop list above on the station's
database and judges it with the same checks and the scan check. Its names
are those of one build, so the list is written again for each new base.

The islands stand where the logic is, each clock's own, so every logic cell
of the station outside the bank register channels lies within 200 um of an
island, and every such cell of the top's south strip within 300 um of an
island of its own clock (specification, Spare cells). The map lists the
cells in the channels apart, with their count and the farthest. The top has two islands on ``fab_clk``, one
beside the AHB-Lite slave at the west edge and one beside the crossing's hold
registers, and core islands beside the outer top banks. A fix that needs a
flop on ``fab_clk`` takes it from a fabric island and puts it on chain 8.
The stage, run on copies of the 1.2 base's placement, left the farthest
logic cell 175 um from its island at the station, and 280 um on ``core_clk``
and 278 um on ``fab_clk`` at the top, after global routing. No island stands
in a bank channel, so a fix to a bank's write or data registers at the west
end of one of the station's upper three channels routes along the channel,
up to about 790 um. The 1.2 base reached less far: all its spare flops were
on ``core_clk`` and its top islands stood under the strip's centre alone, so
release 1.3's index range beside the slave took 851 um out to its island and
858 um back (run r24).

The 2.0 base holds the metal revision on tie cells, so a metal fix changes
ID by moving one short net per bit and leaves the read logic alone
(Revision, below, and review row T1).

Revision
--------

Software tells parts apart by the top register ID (index 0x00, AHB-Lite
address 0x000), read as a word through the configuration slave. This base
reads 0x4D534130. A read that starts while the core domain is in reset, or in
the first two fabric cycles after either reset, ends with ERROR (interface
note, Responses and Resets), so ID is read once both resets have ended.

* Bits 31:8 hold the block code 0x4D5341, which is the same in every
  release. A driver checks it before it trusts the rest.
* Bits 7:4 hold the base revision, which is raised with each new set of base
  layers. This base is 3.
* Bits 3:0 hold the metal revision, which counts the changes made on one base
  in the metal layers alone, from 0. Its bits are held on tie cells
  (specification, Revision code), so a metal fix sets the new value with its
  own edits.

A metal change can alter function, as release 1.3's TRIG_OPTIONS did, so a
driver keys a feature or a workaround to both fields. Parts of the earlier
releases read 0x4D534101 (releases 1.0 to 1.2) and 0x4D534102 (release 1.3),
whose low byte predates the two fields (*Release notes*).

A metal revision is made by the late-fix stage, in the same edit list as the
change that it marks. Each bit that changes has its two ties exchange their
nets, so that the bit's net, with the read gate on it, moves to the other
tie and no tie output is left open. For bit 0 of this base, from 0 to 1:

.. code-block:: text

   disconnect u_top_regs.u_revision.g_bit[0].u_low/L_LO
   disconnect u_top_regs.u_revision.g_bit[0].u_high/L_HI
   connect u_top_regs.u_revision.g_bit[0].u_high/L_HI u_top_regs.u_revision.g_bit[0].low
   connect u_top_regs.u_revision.g_bit[0].u_low/L_LO u_top_regs.u_revision.g_bit[0].high

The nets keep their names, so after this edit the net named ``low`` carries
1. A later revision that clears the bit again exchanges the nets once more.
The list names only the ties, which keep their names in every build of the
base.

* Route the change with ``FIX_ROUTING_ATTEMPTS=Metal2-Metal3``. The
  configuration's ``frozen`` check then keeps every layer from Via3 up as
  well as the base layers, ports, pins and outline.
* The design file of the new revision is the base's with
  ``MSA_METAL_REVISION`` at the new value and the bench's ``+id_revision``
  byte to match (``flow/scripts/revision_design.py`` prints it). Its
  resynthesis is the reference netlist for ``equiv``, and the bench runs on
  its RTL.
* Before the change, check the revision code of the release database: every
  pair fixed and dont_touch, each tie alone on its net, one net of each pair
  on the read gate, routed on Metal1 to Metal3, and the value that the
  design file gives (``make check-revision``, one of ``make signoff``'s own
  checks).
* Every functional fix raises the metal revision in its own list and has a
  design file of its own with the new value. The trial lists of
  ``make fix-trial`` keep the function, and so the revision, as released.
* The revision ties are in the top. A fix to the station is a station list
  and a top list together: the top's list sets the revision, and the top's
  GDS then merges the fixed station's (``STATION_GDS`` names it).

``make revision-trial`` does all of this for revision 1 on
build/navsari_msa/6_final.odb with the list
flow/navsari_msa/revision_trial.edits, into build/navsari_msa_revision, and
judges it with ``signoff/navsari_msa_revision.toml`` (design, bench, frozen,
routing, antenna, DRC, LVS and equiv). ``make fix-cases`` also sets all four
bits on the release database (tests/cases/revision_all_bits.edits), which
shows that each tie-high pin, which no wire reaches in the base, can be
reached past the kept wires.

Sign-off state
--------------

Release 2.0, commit ``d668da6``, is the second base. Its release run (run
r29), one ``make signoff`` of that commit from a clean checkout with an
empty build folder, ended SIGNOFF PASS at both levels with exit 0, and every
own check passed on the same build. Its layout and figures equal those of
the candidate (run r28, commit ``dcb6f40``):

* ``msa_station``: SIGNOFF PASS (30 checks): setup +0.155 ns and hold
  +0.060 ns in both modes, DRC 0, LVS, IR drop 0.37%.
* ``navsari_msa``: SIGNOFF PASS (31 checks): setup +0.045 ns and hold
  +0.043 ns in both modes, electrical limits met, DRC 0, LVS, IR drop
  1.13%, the levels check on the station's run.
* Across both levels (check-clock): insertion 3.967 ns and skew 0.474 ns at
  the slow corner, bank leads at most 0.22 ns.
* Flat timing in both modes at the slow and fast corners passes, with every
  station port bit of the four instances inside its budget.
* The sign-off DRC notes at both levels that it checks no density rule,
  and the top's reads the station and the banks as black boxes (the
  station's own DRC passed). Metal and active fill to the density rules is
  left to the chip.

Main's layout of release 3.0 (run r39), which is not released, ended
SIGNOFF PASS at both levels: the station with setup +0.198 ns and hold
+0.028 ns, the top with setup +0.235 ns and hold +0.038 ns, DRC 0 and LVS at
both. Every own target is met on it, the 1.0 ns data transition limit
(worst 0.948 ns at the top) and every station port bit within its budget
in flat timing among them.

The release bars (``signoff run --release``) passed at both levels on
r29's build, and ``make handoff`` built the views from it. Releases 1.2
(commit ``90a557f``) and 1.3 (commit ``ce4d3e2``) are rebuilt by ``make
signoff`` of their commits (*Release notes*). The targets table of the README (*Navsari-MSA*,
Targets and results) gives every target against its measured figure, and
signoff/pending is empty for run r39.
