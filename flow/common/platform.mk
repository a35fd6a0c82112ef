export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist

# VIEWS
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS = $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef
# The sign-off command times with the platform's cell Liberty, whose tables differ from the kit's
# newer release: the top's fast hold read 0.056 ns worse on the kit's (run r12). The banks' views are
# the kit's, which equal the platform's but for a bank output's load limit, given there as a string.
PLATFORM_LIB = $(PLATFORM_DIR)/lib
SRAM_LIB = $(KIT_REF)/sg13g2_sram/lib
export SLOW_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB)/$(SRAM)_typ_1p20V_25C.lib

# PARASITICS
# Capacitance of each corner against the typical extraction, as the sign-off command scales it
export CORNER_CAPACITANCE = slow 1.12 typ 1.0 fast 0.88

# CELLS
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT = sg13g2_tielo L_LO
export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_1 A X
export PLACE_SITE = CoreSite
export FLOP_PATTERN = sg13g2_*df*
export BUFFER_PATTERN = sg13g2_buf_*

# The kit's SRAM layout holds cells that are empty by design
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
