Navsari-MSA interface
=====================

This note gives what is seen at the ports and registers of the two levels,
``navsari_msa`` (the top) and ``msa_station`` (the station partition, placed
four times as ``u_station0`` to ``u_station3``). It is written to be verified
from: every latency, reset outcome and collision rule that a test needs is
stated here once. All cycle counts are in ``core_clk`` cycles unless a fabric
cycle is named.

Conventions
-----------

* A signal is *sampled at edge e* when a register loads it at the rising
  ``core_clk`` edge e. A port that is "high in cycle e" is driven from a
  register loaded at edge e.
* ``W`` is the RTL parameter ``COINC_WINDOW`` of the package ``msa_pkg``. It is
  3 unless the specification's floorplan section says otherwise.
* Crossing numbers are 12 bits and wrap from 4095 to 0. A difference of
  crossing numbers is taken modulo 4096. Where it is read as *signed*, values
  of 2048 and above are negative.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     -
     - Core clock, 133 MHz (7.5188 ns)
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low, asynchronous assertion
   * - ``fab_clk``
     - in
     -
     - Fabric clock, 50 MHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - async
     - Fabric reset, active low, asynchronous assertion
   * - ``stnN_link_valid``
     - in
     - core
     - Link beat valid, station N = 0 to 3
   * - ``stnN_link_first``
     - in
     - core
     - Marks beat 0 of a crossing
   * - ``stnN_link_data[127:0]``
     - in
     - core
     - Beat data
   * - ``stnN_link_ready``
     - out
     - core
     - The station accepts a beat in every cycle where valid and ready are high
   * - ``trk_valid``
     - in
     - core
     - One track mask; at most one every three cycles, no back-pressure
   * - ``trk_bx[11:0]``
     - in
     - core
     - Crossing number of the mask
   * - ``trk_phi_mask[31:0]``
     - in
     - core
     - Bit b set when a track crosses phi bin b
   * - ``trig_valid``
     - out
     - core
     - One-cycle pulse, one trigger word per accepted track mask
   * - ``trig_bx[11:0]``
     - out
     - core
     - The track mask's crossing number
   * - ``trig_bits[7:0]``
     - out
     - core
     - Trigger bits
   * - ``trig_cand[63:0]``
     - out
     - core
     - Four candidates of 16 bits, best in ``[15:0]``
   * - ``trig_flags[3:0]``
     - out
     - core
     - Bit N set when station N is missing from this word
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - fab
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - fab
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - static
     - Forces every clock gate open and bypasses the reset synchronisers
   * - ``scan_en``
     - in
     - static
     - Scan shift enable
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     -
     - Scan chains 0 to 7 (core) and 8 (fabric)

All trigger outputs are registered and hold their value between pulses.
``trig_valid`` is the only strobe. In the RTL ``scan_out`` is tied low; the
chains are stitched after synthesis.

Station ports
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - Clock and raw asynchronous reset; the station has its own synchroniser
   * - ``link_valid``, ``link_first``, ``link_data[127:0]``
     - in
     - Link beat from the top port ``stnN_link_*``
   * - ``link_ready``
     - out
     - High whenever the station is out of reset
   * - ``xs_strobe``
     - in
     - Aligned-read strobe, one cycle
   * - ``xs_ptr[7:0]``
     - in
     - Aligned crossing number X, bits 7:0
   * - ``lnk_bx[11:0]``
     - out
     - Newest aligned crossing held by all four banks
   * - ``lnk_live``
     - out
     - Link framed, continuous for 256 crossings, and enabled
   * - ``sum_valid``
     - out
     - Summary strobe, seven cycles after ``xs_strobe``
   * - ``sum_data[47:0]``
     - out
     - Two shower entries, best in ``[23:0]``
   * - ``cfg_enable``
     - in
     - Station enable, a static level from the top's enable register
   * - ``cfg_sel``
     - in
     - One-cycle register access strobe
   * - ``cfg_we``
     - in
     - Write when high with ``cfg_sel``
   * - ``cfg_addr[5:0]``
     - in
     - Register index
   * - ``cfg_wdata[31:0]``
     - in
     - Write data
   * - ``cfg_rdata[31:0]``
     - out
     - Read data, valid exactly two cycles after ``cfg_sel``
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Test ports, as at the top

Every station output is driven straight from a register.

Link format
-----------

A crossing is three beats. Beat 0 carries ``link_first`` high and the crossing
number in ``[11:0]``; bits ``[127:12]`` are ignored. Beat 1 carries chambers 0
to 7 and beat 2 chambers 8 to 15, chamber c in bits ``[16c+15:16c]`` of its
beat (c taken modulo 8). A chamber record is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - Multiplicity; 0 means no shower
   * - ``[8]``
     - Phi half: chamber c covers bin 2c (0) and bin 2c+1 (1)
   * - ``[9]``
     - Overlap flag
   * - ``[15:10]``
     - Quality and timing

Beats may arrive in any cycles; ``link_valid`` may drop between and inside
crossings.

Framing and continuity
~~~~~~~~~~~~~~~~~~~~~~

* After the station leaves reset it is *unframed* and drops every beat until a
  beat with ``link_first`` high, which it takes as beat 0.
* While framed, a beat with ``link_first`` high where beat 1 or 2 is expected
  counts one framing error and is taken as a new beat 0 (the partial crossing
  is abandoned; banks already written for it keep their words). A beat without
  ``link_first`` where beat 0 is expected counts one framing error and makes
  the station unframed.
* A crossing is *complete* when its beat 2 is taken. The first complete
  crossing after reset, after a framing error or after the station is enabled
  starts a *run*. Each later complete crossing must carry the previous complete
  crossing's number plus one. Otherwise it counts one sequence error and starts
  a new run with itself.
* A station that sees 256 strobes (``xs_strobe``) with no complete crossing
  between them closes its run, so a link that stops drops ``lnk_live`` and
  cannot return later with old bank words. A crossing whose beat 2 is taken
  at the edge at which the station captures the 256th strobe (the edge after
  the top's aligned-read register) counts, and keeps the run open. The next
  complete crossing after a close starts a new run without counting an
  error.
* Framing and sequence errors drop ``lnk_live`` at once.
* Enabling a station (a 0 to 1 change of its enable bit) ends its run, and
  the next complete crossing starts a new one. ``lnk_bx`` reads 0 until the
  first complete crossing after reset.

Banks
~~~~~

Bank k (k = 0 to 3) holds chambers 4k to 4k+3, chamber 4k+j in bits
``[16j+15:16j]``. Beat 1 writes banks 0 and 1, beat 2 writes banks 2 and 3,
each at the crossing number's bits 7:0. Beats are written whether or not the
station is enabled. An aligned read of crossing X reads bank k at
``(X + OFFSETk) mod 256``. Reads have priority. A write that meets a read in
the same cycle is held in its bank's write register and done in the next
cycle; two reads are always at least three cycles apart, so a held write never
meets a second read.

Link progress
~~~~~~~~~~~~~

``lnk_bx`` is ``N - max(OFFSET0..3)``, where N is the newest complete crossing
whose four bank writes are done. ``lnk_live`` is high when all of these hold:
the station is enabled, it is framed, and its current run has at least 256
complete crossings. The 256-crossing warm-up makes sure that every word an
aligned read can reach was written in the current run. Offsets, ALIGN_DEPTH and
LIVE_LAG are limited to 7, 6 and 6 bits, so their sum stays below 256.

Timing of one crossing at zero depth: beat 2 of crossing c sampled at edge a;
banks 2 and 3 written at edge a+1 (a+2 when a read collides); ``lnk_bx`` equal
to c minus the largest offset from edge a+2 (a+3). The top samples ``lnk_bx``
at the next edge (a+3), decides readiness at the edge after (a+4) and loads
its aligned-read register
(``xs_strobe``, ``xs_ptr``) at edge a+5, or a+6 when the write was held.
These five or six cycles are the alignment wait at zero depth. At full link
rate the writes of beat 2 and the aligned reads keep the same phase, so the
held case can repeat on every crossing.

When beat 2 of a run's 256th complete crossing is sampled at edge a,
``lnk_live`` rises at a+2 together with that crossing's ``lnk_bx`` (a+3 when
the write was held). The top's pacing set P, a load of X and the first
strobe after a load all take effect at a+5, so X is loaded at the edge of
that strobe, from the ``lnk_bx`` sampled at a+3 less ALIGN_DEPTH. A fall of
``lnk_live`` reaches P three edges after it. A STATION_ENABLE write reaches P
two edges after it lands, and a track mask with ``trk_valid`` high in cycle t
changes P through the range rule at edge t+3.

Station processing
------------------

Each ``xs_strobe`` starts one aligned crossing X through the station, with
fixed latency:

.. list-table::
   :header-rows: 1

   * - Edge after the top's aligned-read register
     - Stage
   * - 1
     - Broadcast capture (``xs_strobe``, ``xs_ptr``)
   * - 2
     - Bank read, address ``xs_ptr + OFFSETk``
   * - 3
     - Bank data register
   * - 4
     - Threshold, mask and duplicate removal
   * - 5
     - Window update and sums
   * - 6
     - Best-two, first half
   * - 7
     - Best-two, second half; ``sum_valid`` and ``sum_data``

Threshold and mask
  Record c *survives* when bit c of GEOM_MASK is set and its multiplicity is
  at or above THRESHc and above zero.

Duplicate removal
  Chambers c and c+1 (c = 0 to 14) form a duplicate pair when both survive,
  both overlap flags are set, record c has phi half 1 and record c+1 has phi
  half 0. The record with the lower multiplicity is cleared; on equal
  multiplicity record c+1 is cleared. A record belongs to at most one pair, so
  all pairs are judged at once.

Binning
  A remaining record c with phi half h gives bin 2c+h its multiplicity and
  quality. Every other bin gets 0.

Window
  For each of the 32 bins the station keeps the values of the last W aligned
  crossings. The window sum is their sum, saturated at 255. The count is the
  number of those crossings with a non-zero value. The newest flag is set when
  the newest crossing's value is non-zero. The quality is that of the newest
  non-zero value still in the window. The window is cleared (all values 0) by
  reset, and held cleared while ``lnk_live`` is low, so it also clears when
  the station is disabled or its link breaks.

Summary
  The two bins ranked highest form entries 0 and 1. Bins are ranked first by
  the newest flag (set ahead of clear), then by window sum, and on a tie the
  lower bin ranks higher. A bin with sum 0 gives an entry with every field 0.

Shower entry (24 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[23]``
     - Valid (window sum above 0)
   * - ``[22:18]``
     - Phi bin
   * - ``[17:10]``
     - Window sum
   * - ``[9:7]``
     - Count of contributing crossings
   * - ``[6]``
     - Newest flag
   * - ``[5:0]``
     - Quality

Top processing
--------------

Start-up and sweep
~~~~~~~~~~~~~~~~~~

After the core reset ends the top clears all 256 words of its four banks, one
word per cycle (256 cycles). No strobe is issued before the sweep is done.
Track masks that arrive during the sweep give trigger words with every station
flagged missing.

Pacing
~~~~~~

The top keeps the aligned crossing X and the pacing set P (the stations whose
crossings are read and used). Station N is *eligible* when it is enabled,
``lnk_live`` is high and its ``lnk_bx`` is in range of the track finder: until
the first track mask after the core reset every station is in range; after it,
station N is in range while the signed difference ``lnk_bx - T`` lies in
[-64, 383], where T is the newest accepted ``trk_bx``.

* Admission: an eligible station whose ``lnk_bx`` is no more than LIVE_LAG
  behind the most advanced eligible station (signed differences) is in P. An
  eligible station that falls further behind leaves P, and an ineligible
  station leaves P at once. While P is non-empty, a station joins only while
  its lead over X, ``(lnk_bx - X) mod 4096`` read as signed, is at most 127.
  With offsets up to 127 its aligned reads then stay among the 256 crossings
  that its current run has written. A station further ahead waits, and once
  it is more than LIVE_LAG ahead of the stations in P they leave, P empties
  and X is loaded from it. A station that returns within LIVE_LAG and within
  that lead joins P at once.
* Loading X: when P is empty and becomes non-empty (the first time after the
  sweep included), X is loaded with the smallest ``lnk_bx`` in the new P minus
  ALIGN_DEPTH. Each load starts a new run of the top banks (Track input and
  trigger word). X is never loaded otherwise: while P is non-empty it is kept
  when a station leaves or joins and is never moved back.
* Strobe: the strobe for X is issued when P is non-empty, every station in P
  is ready for X, that is ``(lnk_bx - X) mod 4096`` lies in
  [ALIGN_DEPTH, 2048), and at least three cycles have passed since the
  previous strobe. After each strobe X advances by one. A station that joins
  P behind X holds the strobe until it is ready.
* Each strobe goes to all four stations with ``xs_ptr = X[7:0]``. A station's
  summary is *used* for that crossing only if the station was in P at the
  strobe and at each of the W - 1 strobes before it, so a window that holds
  crossings read before the station joined is never used. The count of
  strobes in P restarts whenever a station joins P and at every load of X.
* A station sees a change of its STATION_ENABLE bit two edges after the
  write lands, at the edge at which P changes, and a cleared bit drops its
  ``lnk_live`` one edge later. A crossing strobed at one of the three edges
  before that change is still used, but the station clears its window before
  that crossing's window update, so its summary holds no entry.

Summary capture and top banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seven cycles after a strobe each station returns ``sum_valid``. The top
captures the four summaries at edge 8 and writes each into its station's top
bank at edge 9, at address X[7:0]. The word is ``[63]`` used, ``[62:60]`` 0,
``[59:48]`` X, ``[47:0]`` the summary. A track read in the same cycle has
priority, and the write is then done at edge 10.

Track input and trigger word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A track mask with ``trk_valid`` high in cycle t is registered at edge t+1
(stage 0'), reads all four banks at ``trk_bx[7:0]`` at edge t+2 and gives its
trigger word with ``trig_valid`` high in cycle t+7. Track masks are dropped
while the core domain is in reset.

A run of the top banks starts at each load of X, and its first strobe opens
it. The top keeps F, the crossing after the newest one that the run has
written into the banks, and n, the number of crossings written since the run
was opened or its window last emptied (at most 256). A write counts from the
edge at which it is done, edge 9 or 10 after its strobe, and the writes of
strobes issued before the load never count. The crossing T = ``trk_bx`` is
*issued* when ``(F - 1 - T) mod 4096`` is below n, so only a word written for
T in the current run can answer the mask. The window empties (n returns to
0, and the run's later writes count again from F) when a mask arrives whose
T is at or ahead of F, that is ``(T - F) mod 4096`` is below 2048, since
masks come in crossing order; and when T lies behind the previous mask's
crossing, a restart of the crossing numbers, and such a mask is not issued
either. Both judgements use F, n and the previous mask as they stand in the
cycle after the track input register.

Station N's entries are used only when its word's used bit is set, its
stored crossing equals T and T is issued. Otherwise ``trig_flags[N]`` is set
and the station gives no candidate and no trigger bit. A track mask whose T
is not issued counts in STALE_TRACKS. MISSING_WORDS counts a trigger word
when a station whose STATION_ENABLE bit is set in the cycle of
``trig_valid`` is flagged missing.

The top keeps the last W - 1 track masks with their crossing numbers. The
mask of crossing T - j (j = 1 to W - 1) is known only if such a mask was
received; an unknown mask has no bits set. If two kept masks carry the same
crossing number, both are searched.

Correlator
  An entry is *matched* when a track bit is set in its phi bin or a
  neighbouring bin (bins 0 and 31 have one neighbour) in the mask of its own
  crossing T. When its count is above 1 the shower was also seen in earlier
  crossings, and then the masks of T - 1 to T - (W - 1) are searched too. An
  entry of count 1 is judged against its own crossing's mask alone, so a
  track from an earlier crossing does not hide a new shower.

  With OWN_MASK_ONLY (TRIG_OPTIONS bit 0) set, every entry is judged against
  its own crossing's mask alone, whatever its count: the masks of T - 1 to
  T - (W - 1) are not searched. The count, trigger bit 6 and the candidates
  are as with the bit clear. The setting is taken when the track mask enters
  the stage after the track input register, so it applies to every track mask
  whose ``trk_valid`` comes after the write's response; a mask already in the
  pipeline when the register is written may be judged either way.

Firing entries
  An entry *fires* when it is valid, its station is used, its newest flag is
  set, it is not matched and its window sum is at least TRIG_MIN_SUM. A
  shower therefore fires at the crossings that add to it, and never as it
  only ages in the window.

Trigger bits
  .. list-table::
     :header-rows: 1

     * - Bit
       - Set when
     * - 0 to 3
       - Station 0 to 3 has a firing entry
     * - 4
       - Two or more stations have a firing entry
     * - 5
       - A firing entry has a window sum of at least TRIG_HIGH_SUM
     * - 6
       - A firing entry has a count of 2 or more
     * - 7
       - Any station has a firing entry

  Each bit is then ANDed with its bit of TRIG_MASK.

Candidates
  The firing entries (at most eight) are ordered by window sum, then higher
  quality, then lower station, then lower bin, and the best four fill
  ``trig_cand`` from ``[15:0]`` upwards. Sum and quality are compared as
  unsigned numbers. No two firing entries share a station and a bin, so the
  order is unique, and entry 1 of a station can lead its entry 0. A candidate
  is ``[15]`` valid, ``[14:13]`` station, ``[12:8]`` phi bin, ``[7:0]`` window
  sum. Unused places are 0.

The 17-cycle bound
~~~~~~~~~~~~~~~~~~

From the aligned-read register (edge 0) to the trigger output register the
path takes 9 cycles to the top bank write and 6 from the track input register
to the trigger output register, 15 in all, or 16 when the bank write is held
by a track read. With zero depth, beat 2 of crossing c sampled at edge a, and
the track mask for c sampled at the earliest edge that finds c (edge a+14,
or a+15 when the bank write of beat 2 was held), the trigger word for c is
registered at edge a+20 (a+21). Less the five (six) cycles of
alignment wait, that is 15 cycles against the bound of 17.

Configuration
-------------

The AHB-Lite slave takes 32-bit word accesses. ``ahb_haddr[11:8]`` selects the
block (0 the top, 1 to 4 station 0 to 3) and ``ahb_haddr[7:2]`` the register
index. The station's ``cfg_addr`` is that index.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4D534130
     - Block code and revision (below)
   * - 0x01
     - STATION_ENABLE
     - RW
     - 0
     - ``[3:0]`` enable of station 0 to 3
   * - 0x02
     - ALIGN_DEPTH
     - RW
     - 0
     - ``[5:0]``; refused while any station is enabled
   * - 0x03
     - LIVE_LAG
     - RW
     - 16
     - ``[5:0]``
   * - 0x04
     - TRIG_CONFIG
     - RW
     - 0x00FF8001
     - ``[7:0]`` TRIG_MIN_SUM, ``[15:8]`` TRIG_HIGH_SUM, ``[23:16]`` TRIG_MASK
   * - 0x05
     - PACING_STATUS
     - RO
     -
     - ``[3:0]`` P, ``[7:4]`` ``lnk_live`` of each station, ``[19:8]`` X,
       ``[31]`` sweep done
   * - 0x06
     - MISSING_WORDS
     - RC
     - 0
     - ``[15:0]`` trigger words with an enabled station missing
   * - 0x07
     - STALE_TRACKS
     - RC
     - 0
     - ``[15:0]`` track masks whose crossing was not issued
   * - 0x08
     - PACING_DROPS
     - RC
     - 0
     - ``[15:0]`` times a station left P
   * - 0x09
     - TRIGGER_WORDS
     - RC
     - 0
     - ``[15:0]`` trigger words with a non-zero ``trig_bits``
   * - 0x0A
     - TRIG_OPTIONS
     - RW
     - 0
     - ``[0]`` OWN_MASK_ONLY: every entry is judged against its own
       crossing's mask alone (see Correlator); ``[31:1]`` read 0

ID holds the block code and the revision of the part:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - ``[31:8]``
     - Block code
     - 0x4D5341
   * - ``[7:4]``
     - Base revision
     - 3
   * - ``[3:0]``
     - Metal revision
     - 0

A change made in the metal layers alone raises the metal revision and keeps
the base revision. A new base raises the base revision and starts the metal
revision again at 0.

Station registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00 to 0x03
     - OFFSET0 to 3
     - RW
     - 0
     - ``[6:0]``; refused while the station is enabled
   * - 0x04 to 0x13
     - THRESH0 to 15
     - RW
     - 1
     - ``[7:0]``
   * - 0x14
     - GEOM_MASK
     - RW
     - 0xFFFF
     - ``[15:0]``, bit c for chamber c
   * - 0x15
     - FRAME_ERRORS
     - RC
     - 0
     - ``[15:0]``
   * - 0x16
     - SEQUENCE_ERRORS
     - RC
     - 0
     - ``[15:0]``
   * - 0x17
     - LINK_STATUS
     - RO
     -
     - ``[0]`` ``lnk_live``, ``[1]`` framed, ``[27:16]`` ``lnk_bx``

Counters saturate at 0xFFFF. RC means read-only, and a write of any value
clears the counter. A clear in the same cycle as a counted event leaves the
counter at 1, so the event is not lost. Bits not listed read 0 and ignore writes. Thresholds and
the mask are read by the filter stage, four cycles after a strobe, so a write
applied within three cycles after a strobe already applies to that crossing.
Every later crossing uses the new value.

Responses
~~~~~~~~~

A transfer ends with ERROR (the usual two-cycle response) when:

* ``ahb_haddr[1:0]`` is not 0 or ``ahb_hsize`` is not 2 (word);
* the block is above 4 or the index names no register;
* it writes ID or PACING_STATUS, LINK_STATUS, an OFFSET of an enabled station,
  or ALIGN_DEPTH while any station is enabled (the register keeps its value);
* the core domain is in reset as the fabric side sees it when the transfer
  starts, so also when its address phase is at the first or second
  ``fab_clk`` edge after ``core_rst_n`` rises, or a core reset cuts the
  transfer short before the first flop of the acknowledge synchroniser has
  caught the acknowledge;
* its address phase is at the first or second ``fab_clk`` edge after
  ``fab_rst_n`` rises, while the slave is still held in reset (the transfer
  has no effect).

From the third ``fab_clk`` edge after either reset rises, transfers are
taken.

Every other transfer ends OKAY, with the read data. IDLE and BUSY transfers
get a zero-wait OKAY. ``ahb_hreadyout`` is low from the cycle after the
address phase until the response. ``ahb_hrdata`` changes only in the data
phase of a read. Writes, IDLE and BUSY transfers and an idle bus leave it as
it was, and a fabric reset sets it to 0.

A register write through the crossing is applied in the core domain before
the fabric side sees the acknowledge, so a read that follows returns the new
value.

Crossing between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric side raises a request; the core side carries out the access through
the configuration pipeline and raises an acknowledge; the fabric side ends the
transfer on seeing the acknowledge and drops the request; the core side drops
the acknowledge on seeing the request low. Both handshake signals pass a
two-flop synchroniser. Address, write data and read data sit in registers
without reset that load only while request and acknowledge are both low.

The first flop of the fabric side's acknowledge synchroniser catches the
acknowledge three ``fab_clk`` edges before the edge that ends the transfer.
The second flop passes it on two edges before, and ``ahb_hreadyout`` rises
from the edge before. A core reset that starts after the first flop has
caught the acknowledge no longer cuts the transfer, which ends OKAY at its
usual edge with its read data.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous, active low, and each must
be held low for at least 3 cycles of ``core_clk`` and 3 cycles of ``fab_clk``
(60 ns). Each is released through a two-flop synchroniser in its own domain
(the stations have their own on ``core_rst_n``). Each domain also holds a
synchronised copy of the other domain's reset, asserted at once and released
two of its own cycles later.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Outcome
   * - Core reset
     - All core registers and counters return to their reset values, the
       configuration registers of both levels included;
       ``stnN_link_ready`` is low while the station is in reset and rises at the
       third ``core_clk`` edge after ``core_rst_n`` rises, and the first track
       mask taken is the one sampled at that edge;
       the stations are unframed; the top sweeps its banks; pending track
       masks and trigger words are lost. The fabric side answers each transfer
       that starts while the core domain is in reset with ERROR, and ends a
       transfer in flight with ERROR unless the first flop of its acknowledge
       synchroniser has caught the acknowledge.
   * - Fabric reset
     - The fabric side drops its request, and with no transfer offered
       ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY from the second
       ``fab_clk`` edge of the reset. The two flops that refuse transfers
       after the reset have no reset of their own and are cleared by those
       edges, so at power-up the response is defined only from then. A
       transfer offered while the reset is held ends with ERROR, as in the
       first cycles after it. The
       core side finishes an access already started (its register write
       stands) and holds its acknowledge low until the fabric reset has
       ended and the request is low. Core traffic and the configuration are
       not disturbed.
   * - Both
     - Each side as above.
   * - First cycles after a reset
     - A transfer whose address phase is at the first or second ``fab_clk``
       edge after either reset rises ends with ERROR and has no effect. From
       the third edge transfers are taken normally. A beat offered before
       ``link_ready`` rises is not taken.

In mode ``shift`` (``test_mode`` high) both resets come straight from their
ports and every clock gate is open.
