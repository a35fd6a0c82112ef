include flow/common/platform.mk
include $(DESIGN_CONFIG)

PYTHON ?= python3
THREADS = 4
ROUTE_THREADS = 8
SIGNOFF_THREADS = 8
BUILD_DIR ?= build/$(DESIGN)
B = $(BUILD_DIR)
export STAGE_DIR = $(B)
# The station's stages read no budget annotation; the root make exports the top's
export STATION_BUDGET_SDF =
export RTL_FILES ?= $(shell $(PYTHON) flow/scripts/design_files.py designs/$(DESIGN).json)
export RTL_DEFINES ?= $(shell $(PYTHON) flow/scripts/design_files.py --defines designs/$(DESIGN).json)

OPENROAD = openroad -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON = openroad -no_splash -exit -threads $(THREADS) -python
STAMP = $(PYTHON) flow/scripts/stamp.py
# Each setting is one quoted word for the stamp: unquoted, the shell expanded the $_ in
# SCAN_NOT_LAST to its last argument, which differs with the command that started make, and a later
# make rebuilt the station's stitch stage and all after it (run r18)
settings = $(foreach name,$(1),'$(name)=$($(name))')

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place cts route fill eco final gds signoff final-image spares-image check constraints congestion image early FORCE

# Runs one step with its log and its time in seconds; the log's tail is shown when it fails
define step
	@mkdir -p $(B)/logs $(B)/reports
	@echo "[$(DESIGN)] $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(B)/logs/$(1).log 2>&1; then tail -n 40 $(B)/logs/$(1).log; exit 1; fi; \
	echo $$(( $$(date +%s) - start )) > $(B)/logs/$(1).seconds
endef

# SYNTHESIS
SYNTH_SETTINGS = DESIGN RTL_FILES RTL_DEFINES SLOW_LIBS DONT_USE_CELLS ABC_PERIOD_PS ABC_DRIVER_CELL ABC_LOAD_FF \
  TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS

synth: $(B)/1_synth.v

$(B)/stamps/1_synth: FORCE
	@$(STAMP) $@ --files $(RTL_FILES) flow/common/synth.tcl --settings $(call settings,$(SYNTH_SETTINGS))

$(B)/1_synth.v: $(B)/stamps/1_synth
	$(call step,1_synth,yosys -c flow/common/synth.tcl)

# FLOORPLAN
INIT_SETTINGS = TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS DIE_AREA CORE_AREA PLACE_SITE
BANK_SETTINGS = BANK_CHANNEL BANK_HALO BANK_PIN_CLEARANCE
PIN_SETTINGS = PIN_LAYER_NORTH_SOUTH PIN_LAYER_EAST_WEST PIN_PLAN
SCAN_SETTINGS = BANK_HALO BANK_PIN_CLEARANCE
CHANNEL_SETTINGS = SRAM BANK_CHANNEL BANK_PIN_CLEARANCE BANK_REGISTER_BUSES FLOP_PATTERN BUFFER_PATTERN

floorplan: $(B)/2_5_channels.odb

$(B)/stamps/2_1_init: $(B)/1_synth.v FORCE
	@$(STAMP) $@ --files $< flow/common/floorplan.tcl flow/common/load.tcl --settings $(call settings,$(INIT_SETTINGS))

$(B)/2_1_init.odb: $(B)/stamps/2_1_init
	$(call step,2_1_init,$(OPENROAD) flow/common/floorplan.tcl)

$(B)/stamps/2_2_banks: $(B)/2_1_init.odb FORCE
	@$(STAMP) $@ --files $< flow/scripts/place_banks.py --settings $(call settings,$(BANK_SETTINGS))

$(B)/2_2_banks.odb: $(B)/stamps/2_2_banks
	$(call step,2_2_banks,$(OPENROAD_PYTHON) flow/scripts/place_banks.py $(B)/2_1_init.odb $@)

$(B)/stamps/2_3_pins: $(B)/2_2_banks.odb FORCE
	@$(STAMP) $@ --files $< flow/scripts/place_pins.py --settings $(call settings,$(PIN_SETTINGS))

$(B)/2_3_pins.odb: $(B)/stamps/2_3_pins
	$(call step,2_3_pins,$(OPENROAD_PYTHON) flow/scripts/place_pins.py $(B)/2_2_banks.odb $@)

$(B)/stamps/2_4_scan: $(B)/2_3_pins.odb FORCE
	@$(STAMP) $@ --files $< flow/common/scan.tcl flow/common/load.tcl --settings $(call settings,$(SCAN_SETTINGS))

$(B)/2_floorplan.odb: $(B)/stamps/2_4_scan
	$(call step,2_4_scan,$(OPENROAD) flow/common/scan.tcl)

$(B)/stamps/2_5_channels: $(B)/2_floorplan.odb FORCE
	@$(STAMP) $@ --files $< flow/scripts/bank_channels.py --settings $(call settings,$(CHANNEL_SETTINGS))

$(B)/2_5_channels.odb: $(B)/stamps/2_5_channels
	$(call step,2_5_channels,$(OPENROAD_PYTHON) flow/scripts/bank_channels.py $(B)/2_floorplan.odb $@)

# POWER GRID
PDN_SETTINGS = SRAM GRID_STRAP_WIDTH GRID_STRAP_PITCH GRID_STRAP_OFFSET GRID_STRIPE_WIDTH GRID_STRIPE_SPACING \
  GRID_STRIPE_PITCH GRID_STRIPE_OFFSET BANK_STRIPE_WIDTH BANK_STRIPE_SPACING BANK_STRIPE_PITCH BANK_STRIPE_OFFSET

pdn: $(B)/3_pdn.odb

$(B)/stamps/3_pdn: $(B)/2_5_channels.odb FORCE
	@$(STAMP) $@ --files $< flow/common/pdn.tcl flow/common/load.tcl --settings $(call settings,$(PDN_SETTINGS))

$(B)/3_pdn.odb: $(B)/stamps/3_pdn
	$(call step,3_pdn,$(OPENROAD) flow/common/pdn.tcl)

# PLACEMENT
TIE_SETTINGS = TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT SLOW_LIBS
GLOBAL_SETTINGS = SDC_FUNC DONT_USE_CELLS PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYER_ADJUSTMENT
STITCH_SETTINGS = SCAN_FLOP_PATTERN SCAN_CHAINS SCAN_BAND SCAN_LOCKUP_CELL SCAN_NOT_LAST TIEHI_CELL_AND_PORT
SPARE_SETTINGS = SPARE_MIX SPARE_ISLAND_WIDTH SPARE_CLOCKS SPARE_REACH SPARE_REACH_MARGIN SPARE_REACH_AREA SPARE_SHARE \
  TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT SLOW_LIBS
PLACE_SETTINGS = SDC_FUNC DONT_USE_CELLS PORT_BUFFER_CELL SLEW_MARGIN CAP_MARGIN REPAIR_MAX_SLEW

place: $(B)/4_place.odb

$(B)/stamps/4_1_global: $(B)/3_pdn.odb FORCE
	@$(STAMP) $@ --files $< $(SDC_FUNC) flow/common/global_place.tcl flow/common/load.tcl \
	  --settings $(call settings,$(GLOBAL_SETTINGS))

$(B)/4_1_global.odb: $(B)/stamps/4_1_global
	$(call step,4_1_global,$(OPENROAD) flow/common/global_place.tcl)

$(B)/stamps/4_2_ties: $(B)/4_1_global.odb FORCE
	@$(STAMP) $@ --files $< flow/scripts/cluster_ties.py --settings $(call settings,$(TIE_SETTINGS))

$(B)/4_2_ties.odb: $(B)/stamps/4_2_ties
	$(call step,4_2_ties,$(OPENROAD_PYTHON) flow/scripts/cluster_ties.py $(B)/4_1_global.odb $@)

$(B)/stamps/4_3_stitch: $(B)/4_2_ties.odb FORCE
	@$(STAMP) $@ --files $< flow/scripts/stitch_scan.py --settings $(call settings,$(STITCH_SETTINGS))

$(B)/4_3_stitch.odb: $(B)/stamps/4_3_stitch
	$(call step,4_3_stitch,$(OPENROAD_PYTHON) flow/scripts/stitch_scan.py $(B)/4_2_ties.odb $@)

# SPARES
# Islands of spare gates and flops where the globally placed logic is, each clock's own within reach
# of its cells, after the chains are stitched so that no spare joins one
$(B)/stamps/4_3_spares: $(B)/4_3_stitch.odb FORCE
	@$(STAMP) $@ --files $< flow/scripts/place_spares.py flow/scripts/clock_domains.py --settings $(call settings,$(SPARE_SETTINGS))

$(B)/4_3_spares.odb: $(B)/stamps/4_3_spares
	$(call step,4_3_spares,$(OPENROAD_PYTHON) flow/scripts/place_spares.py $(B)/4_3_stitch.odb $@)

$(B)/stamps/4_4_place: $(B)/4_3_spares.odb FORCE
	@$(STAMP) $@ --files $< $(SDC_FUNC) flow/common/place.tcl flow/common/load.tcl flow/common/report.tcl \
	  --settings $(call settings,$(PLACE_SETTINGS))

$(B)/4_place.odb: $(B)/stamps/4_4_place
	$(call step,4_4_place,$(OPENROAD) flow/common/place.tcl)

# CLOCK TREE
CTS_SETTINGS = SDC_FUNC DONT_USE_CELLS SLEW_MARGIN CAP_MARGIN REPAIR_MAX_SLEW CLOCK_PORT CLOCK_GATE_CELL CLOCK_GATE_CLOCK CLOCK_GATE_OUTPUT CTS_ROOT_BUFFER CTS_BUFFERS CHANNEL_CLOCK_BUFFER CLOCK_ZONE_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
  CTS_BUFFER_DISTANCE BANK_CLOCK_LEAD CHANNEL_CLOCK_LEAD BUFFER_PATTERN SRAM SETUP_MARGIN HOLD_MARGIN

cts: $(B)/5_cts.odb

$(B)/stamps/5_cts: $(B)/4_place.odb FORCE
	@$(STAMP) $@ --files $< $(SDC_FUNC) flow/common/cts.tcl flow/common/load.tcl flow/common/report.tcl flow/common/report_clock.tcl flow/common/hold_cells.txt \
	  flow/common/bank_column.tcl \
	  --settings $(call settings,$(CTS_SETTINGS))

$(B)/5_cts.odb: $(B)/stamps/5_cts
	$(call step,5_cts,$(OPENROAD) flow/common/cts.tcl)
	@cat $(B)/reports/5_cts_timing_slow.txt $(B)/reports/5_cts_hold.txt $(B)/reports/5_cts_tree.txt

include flow/common/route.mk

# SIGN-OFF
# The whole run takes many minutes; its report is build/signoff/$(DESIGN)_full/report.json
signoff: $(B)/6_final.odb $(B)/6_final.gds
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) --out build/signoff/$(DESIGN)_full $(SIGNOFF_ARGS)

# CHECKS
CHECK_DB ?= $(B)/4_place.odb

check: $(CHECK_DB)
	$(call step,check_floorplan,$(OPENROAD_PYTHON) flow/scripts/check_floorplan.py $<)
	@cat $(B)/logs/check_floorplan.log

constraints: $(B)/4_place.odb
	$(call step,constraints_func,MODE_SDC=$(SDC_FUNC) $(OPENROAD) flow/common/check_constraints.tcl)
	$(call step,constraints_shift,MODE_SDC=$(SDC_SHIFT) $(OPENROAD) flow/common/check_constraints.tcl)

early: $(B)/4_place.odb
	signoff run signoff/$(DESIGN).toml --early $<

# The trial route takes about three minutes and stays out of CI
congestion: $(B)/4_place.odb
	$(call step,congestion,$(OPENROAD) flow/common/congestion.tcl)
	@sed -n '/GRT-0096/,/^Total/p' $(B)/logs/congestion.log

# PICTURES
image: $(B)/$(DESIGN)_placed.png
final-image: $(B)/$(DESIGN)_routed.png

# The GUI draws without a display through Qt's offscreen platform
$(B)/$(DESIGN)_placed.png: $(B)/4_place.odb flow/common/image.tcl
	$(call step,layout_image,QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_FILE=$@ $(OPENROAD) flow/common/image.tcl)

$(B)/$(DESIGN)_routed.png: $(B)/6_final.odb flow/common/image.tcl
	$(call step,routed_image,QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_FILE=$@ IMAGE_ROUTES=1 \
	  $(OPENROAD) flow/common/image.tcl)

# KLayout draws the spare islands and the decap cells over the other cells, dimmed, and leaves out
# the plain fill
spares-image: $(B)/$(DESIGN)_spares.png

$(B)/$(DESIGN)_final.def: $(B)/6_final.odb
	$(call step,final_def,printf 'read_db $<\nwrite_def $@\n' | $(OPENROAD))

$(B)/$(DESIGN)_spares.png: $(B)/$(DESIGN)_final.def flow/scripts/spare_decap_image.py
	$(call step,spares_image,klayout -zz -r flow/scripts/spare_decap_image.py -rd def_file=$< -rd image=$@ \
	  -rd width=3000 -rd decaps="$(DECAP_CELLS)" -rd fills="$(FILL_CELLS)" \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))")
