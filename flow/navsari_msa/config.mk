export DESIGN = navsari_msa
export STATION = msa_station
export SDC_FUNC = constraints/navsari_msa.func.sdc
export SDC_SHIFT = constraints/navsari_msa.shift.sdc

# STATION VIEWS
# Written from the routed station with its extracted parasitics. CI builds the station only to
# placement and sets STATION_STAGE = place, which writes them from estimates.
STATION_STAGE ?= final
ifeq ($(STATION_STAGE),final)
STATION_ODB = build/$(STATION)/6_final.odb
STATION_SPEF = build/$(STATION)/6_final.spef
else
STATION_ODB = build/$(STATION)/4_place.odb
STATION_SPEF =
endif
STATION_SDC = constraints/$(STATION).func.sdc
VIEWS = build/$(STATION)_views
KIT_SLOW_LIBS := $(SLOW_LIBS)
KIT_FAST_LIBS := $(FAST_LIBS)
KIT_TYP_LIBS := $(TYP_LIBS)
export MACRO_LEFS += $(VIEWS)/$(STATION).lef
export SLOW_LIBS += $(VIEWS)/$(STATION)_slow.lib
export FAST_LIBS += $(VIEWS)/$(STATION)_fast.lib

# SYNTHESIS
# The station is hardened, so its sources give way to its Liberty view, which Yosys keeps as a black box
export RTL_FILES := $(shell $(PYTHON) flow/scripts/design_files.py --skip rtl/station/ designs/$(DESIGN).json)
export RTL_DEFINES := $(shell $(PYTHON) flow/scripts/design_files.py --defines designs/$(DESIGN).json)
export ABC_PERIOD_PS = 7519
export ABC_DRIVER_CELL = sg13g2_buf_4
export ABC_LOAD_FF = 6.0

# FLOORPLAN
# Four stations of 1,419.2 um, three 40 um channels and two 20 um margins across, at 4:1
export DIE_AREA = 0 0 5836.8 1459.2
export CORE_AREA = 0.96 3.78 5835.84 1451.52

# STATIONS
export STATION_MARGIN = 20
export STATION_CHANNEL = 40
export STATION_ORIENTATIONS = R0 MY R0 MY

# SOUTH STRIP
# The band between the strip and the stations has no rows, so the clock trunk's Metal5 tracks stay free of rail vias
export STRIP_HEIGHT = 460

# BANKS
# One row of four banks along the strip's top, all in R0 with their pins down onto a register channel
# each, which opens onto the strip's logic. Each bank's data register stands beside its output pins
# and the channel keeps other logic out. The first layout, a 2 x 2 block with the lower row mirrored
# onto a shared channel, sent the channel's read data to the strip across the lower row: detailed
# routing left about 300 shorts on those nets over the mirrored banks after ten passes, and the last
# global route read -0.57 ns of setup. One centred row read +0.36 ns on the same global route, with
# a routing demand of 12.1% against 13.6%, and its detailed route ended at 58 violations, all on
# station 3's configuration nets where they cross the bank under its pins (run r09). The macro script
# therefore keeps the banks clear of the spans of station pins that it finds on the placed stations:
# one at each end, BANK_EDGE in from the die edge, and two at the centre BANK_GAP apart, whose gap
# takes the clock trunk's centre tap. The halo leaves rows above the banks.
export BANK_ROWS = 1
export BANK_EDGE = 90
export BANK_SPAN_CLEARANCE = 60
export BANK_SPAN_PINS = xs_* cfg_* lnk_* sum_*
export BANK_CHANNEL = 100
export BANK_GAP = 120
export BANK_HALO = 30
export BANK_PIN_CLEARANCE = 3.78
export BANK_REGISTER_BUSES = A_DOUT

# PINS
# Each entry is edge:from:to:patterns, in um along the edge; link ports stand over the station pins they feed
export PIN_LAYER_NORTH_SOUTH = Metal4
export PIN_LAYER_EAST_WEST = Metal3
export PIN_ABOVE_STATIONS = stn*_link_*
export PIN_PLAN = \
  south:40:80:core_clk,core_rst_n \
  south:120:420:test_mode,scan_en,scan_in*,scan_out* \
  south:2518:3318:trig_* \
  east:40:440:trk_* \
  west:40:440:fab_clk,fab_rst_n,ahb_*

# SCAN
export SCAN_FLOP_PATTERN = sg13g2_sdf*
export SCAN_CHAINS = 8
export SCAN_BAND = 40
export SCAN_CORE_CLOCK = core_clk
export SCAN_FABRIC_CLOCK = fab_clk
export SCAN_NOT_LAST = *stage1$$_*

# POWER GRID
export GRID_STRAP_WIDTH = 2.2
export GRID_STRAP_SPACING = 4.0
export GRID_STRAP_PITCH = 72.0
export GRID_BAR_WIDTH = 10.0
export GRID_BAR_SPACING = 27.8
export GRID_BAR_PITCH = 75.6
export GRID_BAR_OFFSET = 20.0
export BANK_STRIPE_WIDTH = 2.0
export BANK_STRIPE_SPACING = 4.0
export BANK_STRIPE_PITCH = 20.0
export BANK_STRIPE_OFFSET = 4.0

# PLACEMENT
# The strip is about a tenth full, so a low density spreads the logic round the bank block; at 0.70
# it packed the strips beside the block and global routing overflowed there
export PLACE_DENSITY = 0.40
export PORT_BUFFER_CELL = sg13g2_buf_4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
# Lower than the station's: the logic under the bank block and the gap between its columns overflowed
# 172 times at the station's figures after three rounds of a trial global route, and 54 times at these
export LAYER_ADJUSTMENT = Metal2 0.5 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1
# Metal4 is closed over each bank in global routing, since the bank's supply pins and obstructions
# leave no track across it, and Metal5 kept at half beside the bank stripes
export BANK_ROUTING_ADJUSTMENT = Metal4 1.0 Metal5 0.5

# REVISION CODE
# Each bit of the metal revision is a tie-high and a tie-low cell under REVISION_SCOPE. The pair is
# fixed beside the read gate that the bit drives, within REVISION_REACH um of its pin, on a spot
# with no supply shape on REVISION_ROUTING_LAYERS, the layers on which a late fix moves the bit from
# one tie to the other and on which the routed bit must reach its tie.
export REVISION_SCOPE = u_top_regs.u_revision
export REVISION_BITS = 4
export REVISION_REACH = 20
export REVISION_ROUTING_LAYERS = Metal2 Metal3

# SPARES
# Every island holds the same mix, as kind:cell:count, in rows of at most SPARE_ISLAND_WIDTH um. The
# specification's Spare cells section derives the reach, the share, the number of islands and this
# smaller mix, since the strip's sparse logic needs more islands for its reach than the station's.
export SPARE_MIX = nand2:sg13g2_nand2_1:1 nor2:sg13g2_nor2_1:1 inv:sg13g2_inv_1:1 aoi21:sg13g2_a21oi_1:1 \
  mux2:sg13g2_mux2_1:1 xor2:sg13g2_xor2_1:1 buf:sg13g2_buf_2:1 flop:sg13g2_sdfrbpq_1:1
export SPARE_ISLAND_WIDTH = 27
# The fabric clock's logic gets islands of its own, whose flops take fab_clk
export SPARE_CLOCKS = core_clk fab_clk
# Reach in um from a logic cell to the nearest island of its clock, and the margin inside it that
# the islands are placed for, since the place stage, the clock tree and repair move and add cells
export SPARE_REACH = 300
export SPARE_REACH_MARGIN = 20
# The top's bar holds within the south strip
export SPARE_REACH_AREA = 0:0:$(word 3,$(DIE_AREA)):$(STRIP_HEIGHT)
# Lowest and highest share of spare cells in the logic cells, in percent
export SPARE_SHARE = 1.5 2.0

# CLOCK TRUNK
# The trunk runs east from the port on Metal5 along the top of the strip, at double width and
# spacing, with TopMetal1 for its vertical runs. A buffer every 500 um keeps each stage's Metal5
# wire well inside the drive of sg13g2_buf_16.
export CLOCK_PORT = core_clk
export FABRIC_CLOCK_PORT = fab_clk
export TRUNK_BUFFER = sg13g2_buf_16
export TRUNK_BUFFER_DISTANCE = 500
export TRUNK_LAYERS = Metal5 TopMetal1
# The router holds to these only the clock nets that drive no register
export CLOCK_LAYERS = $(TRUNK_LAYERS)

# A clock gate whose registers span more than GATE_GROUP_SPAN um along the strip gets a copy for each
# group of them, split at gaps over GATE_GROUP_GAP um
export GATE_GROUP_GAP = 300
export GATE_GROUP_SPAN = 1200

# LEAF TREES
# The kit's fanout limit of 8 holds on clock nets too, so clusters take eight sinks at most. The
# leaf trees are of sg13g2_buf_8, which drew 2.3 mW less than sg13g2_buf_16 at the clock tree stage
# (run r30), and the trunk keeps its own buffer.
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_CLOCK = CLK
export CLOCK_GATE_OUTPUT = GCLK
export CTS_ROOT_BUFFER = sg13g2_buf_8
export CTS_BUFFERS = sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUFFER_DISTANCE = 200

# BALANCE
# One sg13g2_buf_2 pad adds about 0.1 ns at the slow corner, twice the tolerance
export CLOCK_PAD_CELL = sg13g2_buf_2
export CLOCK_BALANCE_TOLERANCE = 0.05
export CLOCK_BALANCE_ROUNDS = 40
# The banks are balanced level with their registers: balanced 0.2 ns ahead after the tree, they led
# them by 0.27 to 0.58 ns once routed (slow corner, against 0.3), and the earliest bank set the
# skew across both levels at 0.809 ns against 0.8 (check-clock, run r10)
export BANK_CLOCK_LEAD = 0.0

# TIMING REPAIR
export SETUP_MARGIN = 0.05
export HOLD_MARGIN = 0.08
# Hold patches: each cell with the setup slack it needs, about twice its delay at the slow corner
export HOLD_PATCH_CELLS = sg13g2_dlygate4sd3_1 1.0 sg13g2_buf_1 0.25
export HOLD_PATCH_ROUNDS = 4
# Pins under this fast-corner hold slack on the last global route get a patch cell. On r11's top the
# last global route read 0.051 ns better than the final extraction, and a session with both corners
# 0.021 ns better than sign-off's fast session, once the Liberty and the via resistance match
# sign-off's (run r12)
export HOLD_PATCH_TARGET = 0.08
# The ECO mends fast-corner hold on the extraction up to this slack. Its session loads both corners,
# which read fast hold 0.02 ns better than a session with the fast corner alone (run r12).
export ECO_HOLD_TARGET = 0.04
# Rounds of the ECO at most, each with a new extraction and a new detailed route; the routes of the
# last round are judged on one more extraction
export ECO_ROUNDS = 3
# Passes of the ECO's setup sizing at most, each giving one cell of every failing path the next size
export ECO_SETUP_PASSES = 10
# Setup margin in ns of the ECO's repair on the extraction, where it reads a miss
export ECO_SETUP_MARGIN = 0.05
# Slew and load margins in percent of the ECO's repair on the extraction
export ECO_SLEW_MARGIN = 5
export ECO_CAP_MARGIN = 5
# Buffer cell of the ECO's mend of the transitions that its repair leaves over the limit with its
# margin (flow/common/eco.tcl, SLEWS LEFT). The station's layout was closed without this step.
export ECO_SLEWS_LEFT = sg13g2_buf_4
# Delay cells are left where repair set them. A bank input gets a buffer beside its pin when a delay
# cell drives it or its driver stands farther than its reach in um.
export HOLD_LOAD_REACH =
export HOLD_WIRE_BUFFER = sg13g2_buf_4
export BANK_INPUT_BUFFER = sg13g2_buf_2
export BANK_INPUT_REACH = 300
export SLEW_MARGIN = 20
# Slew limit in ns at the slow corner of every load repair from placement to the ECO. Release 2.0
# held only the kit's 2.5 ns, and its top's worst setup path hung on one sg13g2_nor4_2 driving
# 131 fF for 1.69 ns (run r29); a seventh of the period keeps every data net well inside that.
export REPAIR_MAX_SLEW = 1.0
export CAP_MARGIN = 20

# ROUTING
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_ITERATIONS = 3
export ANTENNA_MARGIN = 30
# Detailed routing stops after 30 passes, about half an hour on 8 threads here
export DETAIL_ROUTE_ITERATIONS = 30

# FILL AND FINAL
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
