export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist

# VIEWS
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS = $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef
export SLOW_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib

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
