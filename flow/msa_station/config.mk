export DESIGN = msa_station
export SDC_FUNC = constraints/msa_station.func.sdc
export SDC_SHIFT = constraints/msa_station.shift.sdc

# SYNTHESIS
export ABC_PERIOD_PS = 7519
export ABC_DRIVER_CELL = sg13g2_buf_4
export ABC_LOAD_FF = 6.0

# FLOORPLAN
# The outline fixed at RTL freeze, with 244 rows
export DIE_AREA = 0 0 1419.2 946.34
export CORE_AREA = 10.08 11.34 1408.8 933.66

# BANKS
# Banks stack down the west edge from the north, pins to the south. The register channel lies
# under each bank, and the strip along each bank's other sides is kept free of cells.
export BANK_CHANNEL = 60
export BANK_HALO = 10
export BANK_PIN_CLEARANCE = 3.78
export BANK_REGISTER_BUSES = A_DOUT A_DIN

# PINS
# Each entry is edge:from:to:patterns, in um along the edge of the R0 view
export PIN_LAYER_NORTH_SOUTH = Metal4
export PIN_LAYER_EAST_WEST = Metal3
export PIN_PLAN = \
  north:840:1400:link_* \
  south:690:730:core_clk,core_rst_n \
  south:960:1400:xs_*,lnk_*,sum_*,cfg_* \
  south:380:560:test_mode,scan_en,scan_in*,scan_out*

# SCAN
export SCAN_FLOP_PATTERN = sg13g2_sdf*
export SCAN_CHAINS = 8
export SCAN_BAND = 40
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_NOT_LAST = *stage1$$_*  # synchroniser first stages

# POWER GRID
# The core's Metal5 stripes run mid-row between the rails and stay 1.4 um wide. pdngen drops the
# rail-to-TopMetal1 via stacks near a wider stripe and then stops on the rows left unconnected.
# The stripe offset leaves 0.33 um between each stripe and the Metal5 landing of the rail via stack
# below it. At 8.75 um that gap was 0.18 um, under the kit's 0.21 um (M5.b).
export GRID_STRAP_WIDTH = 2.2
export GRID_STRAP_PITCH = 75.6
export GRID_STRAP_OFFSET = 13.6
export GRID_STRIPE_WIDTH = 1.4
export GRID_STRIPE_SPACING = 2.38
export GRID_STRIPE_PITCH = 75.6
export GRID_STRIPE_OFFSET = 8.9
export BANK_STRIPE_WIDTH = 2.0
export BANK_STRIPE_SPACING = 4.0
export BANK_STRIPE_PITCH = 20.0
export BANK_STRIPE_OFFSET = 4.0

# PLACEMENT
export PLACE_DENSITY = 0.62
export PORT_BUFFER_CELL = sg13g2_buf_4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export LAYER_ADJUSTMENT = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
# Layers closed or narrowed over each bank in global routing, as layer and adjustment pairs: none
# here, since the station's top layer is Metal5 and a bank column then has no other way across
export BANK_ROUTING_ADJUSTMENT =
export CLOCK_LAYERS = Metal2 Metal5

# SPARES
# Every island holds the same mix, as kind:cell:count, in rows of at most SPARE_ISLAND_WIDTH um. The
# specification's Spare cells section derives the reach, the share and the number of islands.
export SPARE_MIX = nand2:sg13g2_nand2_1:2 nor2:sg13g2_nor2_1:2 inv:sg13g2_inv_1:2 aoi21:sg13g2_a21oi_1:1 \
  oai21:sg13g2_o21ai_1:1 mux2:sg13g2_mux2_1:1 xor2:sg13g2_xor2_1:1 buf:sg13g2_buf_2:2 flop:sg13g2_sdfrbpq_1:2
export SPARE_ISLAND_WIDTH = 27
export SPARE_CLOCKS = core_clk
# Reach in um from a logic cell to the nearest island of its clock, and the margin inside it that
# the islands are placed for, since the place stage, the clock tree and repair move and add cells
export SPARE_REACH = 200
export SPARE_REACH_MARGIN = 20
# Every logic cell of the core is judged
export SPARE_REACH_AREA =
# Lowest and highest share of spare cells in the logic cells, in percent
export SPARE_SHARE = 1.5 2.0

# CLOCK TREE
export CLOCK_PORT = core_clk
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_CLOCK = CLK
export CLOCK_GATE_OUTPUT = GCLK
# The kit's fanout limit of 8 holds on clock nets too, so clusters take eight sinks at most and the
# trunk gets a buffer every 200 um. The tree builder puts the largest buffer of its list at every
# node and makes its delay buffers of the root buffer. With sg13g2_buf_16 the tree drew 5.49 of the
# station's 16.21 mW (run r29); sg13g2_buf_8 kept the skew within 0.03 ns of it for 2.0 mW less at the
# clock tree stage, and a root of sg13g2_buf_4 doubled the skew (run r30). The specification's
# Power section derives the choice.
export CTS_ROOT_BUFFER = sg13g2_buf_8
export CTS_BUFFERS = sg13g2_buf_8
export CHANNEL_CLOCK_BUFFER = sg13g2_buf_16
# The buffer that a clock gate or the port drives into another zone through (flow/common/bank_column.tcl)
export CLOCK_ZONE_BUFFER = sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUFFER_DISTANCE = 200
export BANK_CLOCK_LEAD = 0.2
export CHANNEL_CLOCK_LEAD = 0.15

# TIMING REPAIR
export SETUP_MARGIN = 0.05
export HOLD_MARGIN = 0.08
# Hold patches: each cell with the setup slack it needs, about twice its delay at the slow corner
export HOLD_PATCH_CELLS = sg13g2_dlygate4sd3_1 1.0 sg13g2_buf_1 0.25
export HOLD_PATCH_ROUNDS = 4
# Pins under this fast-corner hold slack on the last global route get a patch cell. Sign-off's
# extraction read the station's worst 7 ps below the global route's estimate (run r06).
export HOLD_PATCH_TARGET = 0.04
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
# Delay cells with a load farther than this reach in um are copied beside each load and become
# buffers of this kind. A bank input gets a buffer beside its pin when a delay cell drives it or
# its driver stands farther than its reach in um.
export HOLD_LOAD_REACH ?= 60
export HOLD_WIRE_BUFFER = sg13g2_buf_4
export BANK_INPUT_BUFFER ?= sg13g2_buf_2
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
export DETAIL_ROUTE_ITERATIONS = 64

# FILL AND FINAL
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# CHECKS
export MAX_UTILIZATION = 60
