# The root Makefile includes this file for TOP_LEVEL alone; the stages below are read
# only when it runs as its own make with a DESIGN_CONFIG
TOP_LEVEL = $(MAKE) --no-print-directory -f flow/common/top.mk DESIGN_CONFIG=flow/navsari_msa/config.mk

ifdef DESIGN_CONFIG

PYTHON ?= python3
include flow/common/platform.mk
include $(DESIGN_CONFIG)

THREADS = 4
ROUTE_THREADS = 8
SIGNOFF_THREADS = 8
BUILD_DIR ?= build/$(DESIGN)
B = $(BUILD_DIR)
export STAGE_DIR = $(B)

OPENROAD = openroad -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON = openroad -no_splash -exit -threads $(THREADS) -python
STAMP = $(PYTHON) flow/scripts/stamp.py
# Each setting is one quoted word for the stamp: unquoted, the shell expanded the $_ in
# SCAN_NOT_LAST to its last argument, which differs with the command that started make, and a later
# make rebuilt the station's stitch stage and all after it (run r18)
settings = $(foreach name,$(1),'$(name)=$($(name))')

.DELETE_ON_ERROR:
.PHONY: views synth resynth floorplan pdn place cts congestion route fill eco final gds image cts-image final-image spares-image signoff early clean FORCE

# Runs one step with its log and its time in seconds; the log's tail is shown when it fails
define step
	@mkdir -p $(B)/logs $(B)/reports
	@echo "[$(DESIGN)] $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(B)/logs/$(1).log 2>&1; then tail -n 40 $(B)/logs/$(1).log; exit 1; fi; \
	echo $$(( $$(date +%s) - start )) > $(B)/logs/$(1).seconds
endef

# STATION VIEWS
# One openroad session for each corner: with both corners loaded, the fast model would take
# the slow clock-to-output and hide hold misses at the top
VIEW_FILES = $(VIEWS)/$(STATION).lef $(foreach corner,slow typ fast,$(VIEWS)/$(STATION)_$(corner).lib)

views: $(VIEW_FILES)

# The timing model counts the clock port's driving cell into every arc, so the views' SDC leaves it out
$(VIEWS)/$(STATION).sdc: $(STATION_SDC)
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(B)/stamps/0_views: $(STATION_ODB) $(STATION_SPEF) $(VIEWS)/$(STATION).sdc FORCE
	@$(STAMP) $@ --files $(STATION_ODB) $(STATION_SPEF) $(VIEWS)/$(STATION).sdc flow/common/abstract.tcl flow/common/load.tcl \
	  flow/scripts/lef_antenna.py

$(VIEWS)/$(STATION).lef: $(B)/stamps/0_views
	$(call step,0_views_lef,env VIEW=lef STATION_ODB=$(STATION_ODB) STATION_SPEF="$(STATION_SPEF)" VIEWS=$(VIEWS) $(OPENROAD) flow/common/abstract.tcl)
	$(call step,0_views_antenna,$(OPENROAD_PYTHON) flow/scripts/lef_antenna.py $(STATION_ODB) $@)

$(VIEWS)/$(STATION)_slow.lib: $(B)/stamps/0_views
	$(call step,0_views_slow,env VIEW=slow SLOW_LIBS="$(KIT_SLOW_LIBS)" STATION_ODB=$(STATION_ODB) STATION_SPEF="$(STATION_SPEF)" VIEWS=$(VIEWS) \
	  $(OPENROAD) flow/common/abstract.tcl)

$(VIEWS)/$(STATION)_typ.lib: $(B)/stamps/0_views
	$(call step,0_views_typ,env VIEW=typ TYP_LIBS="$(KIT_TYP_LIBS)" STATION_ODB=$(STATION_ODB) STATION_SPEF="$(STATION_SPEF)" VIEWS=$(VIEWS) \
	  $(OPENROAD) flow/common/abstract.tcl)

$(VIEWS)/$(STATION)_fast.lib: $(B)/stamps/0_views
	$(call step,0_views_fast,env VIEW=fast FAST_LIBS="$(KIT_FAST_LIBS)" STATION_ODB=$(STATION_ODB) STATION_SPEF="$(STATION_SPEF)" VIEWS=$(VIEWS) \
	  $(OPENROAD) flow/common/abstract.tcl)

# STATION BUDGETS
# The stages that repair the top's timing read the station outputs' budgets as late arcs at the
# slow corner (flow/scripts/budget_sdf.py): r14's top met its configuration read paths on the
# stations' own arcs and missed the budget by up to 0.435 ns, which only flat timing showed. The
# ECO's rounds hold the early ends as well (flow/common/budget_ends.tcl).
BUDGET_FILES = $(B)/station_budgets.sdf
export STATION_BUDGET_SDF = $(B)/station_budgets.sdf

# The mean latency file comes with the slow view from the same step
$(B)/station_budgets.sdf: signoff/$(STATION).toml $(VIEWS)/$(STATION)_slow.lib $(SDC_FUNC) $(B)/1_synth.v flow/scripts/budget_sdf.py
	$(PYTHON) flow/scripts/budget_sdf.py signoff/$(STATION).toml func $(VIEWS)/$(STATION)_slow.lib $(VIEWS)/$(STATION)_slow_clock.txt \
	  $(SDC_FUNC) $(B)/1_synth.v $(STATION) $@

# SYNTHESIS
SYNTH_SETTINGS = DESIGN RTL_FILES RTL_DEFINES SLOW_LIBS DONT_USE_CELLS ABC_PERIOD_PS ABC_DRIVER_CELL ABC_LOAD_FF \
  TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS

synth: $(B)/1_synth.v

$(B)/stamps/1_synth: $(VIEWS)/$(STATION)_slow.lib FORCE
	@$(STAMP) $@ --files $(RTL_FILES) $< flow/common/synth.tcl --settings $(call settings,$(SYNTH_SETTINGS))

$(B)/1_synth.v: $(B)/stamps/1_synth
	$(call step,1_synth,yosys -c flow/common/synth.tcl)

# RESYNTHESIS
# Another design file of the top (RESYNTH_DESIGN) by the same script into its own folder, as the
# reference netlist of a metal-only change; it reads the station view that the level's own build wrote
RESYNTH_DIR ?= $(B)_resynth
RESYNTH_DESIGN ?=
RESYNTH_FILES = $(if $(RESYNTH_DESIGN),$(shell $(PYTHON) flow/scripts/design_files.py --skip rtl/station/ $(RESYNTH_DESIGN)))
RESYNTH_DEFINES = $(if $(RESYNTH_DESIGN),$(shell $(PYTHON) flow/scripts/design_files.py --defines $(RESYNTH_DESIGN)))

resynth: $(RESYNTH_DIR)/1_synth.v

$(RESYNTH_DIR)/stamps/1_synth: $(VIEWS)/$(STATION)_slow.lib FORCE
	@test -n "$(RESYNTH_FILES)" || { echo "RESYNTH_DESIGN names no files"; exit 1; }
	@$(STAMP) $@ --files $(RESYNTH_DESIGN) $(RESYNTH_FILES) $< flow/common/synth.tcl --settings $(call settings,$(SYNTH_SETTINGS)) \
	  'RESYNTH_FILES=$(RESYNTH_FILES)' 'RESYNTH_DEFINES=$(RESYNTH_DEFINES)'

$(RESYNTH_DIR)/1_synth.v: $(RESYNTH_DIR)/stamps/1_synth
	@mkdir -p $(RESYNTH_DIR)/logs $(RESYNTH_DIR)/reports
	@echo "[$(DESIGN)] resynthesis into $(RESYNTH_DIR)"
	@if ! STAGE_DIR=$(RESYNTH_DIR) RTL_FILES="$(RESYNTH_FILES)" RTL_DEFINES="$(RESYNTH_DEFINES)" yosys -c flow/common/synth.tcl \
	  > $(RESYNTH_DIR)/logs/1_synth.log 2>&1; then tail -n 40 $(RESYNTH_DIR)/logs/1_synth.log; exit 1; fi

# FLOORPLAN
INIT_SETTINGS = TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS DIE_AREA CORE_AREA PLACE_SITE
MACRO_SETTINGS = STATION SRAM STATION_MARGIN STATION_CHANNEL STATION_ORIENTATIONS STRIP_HEIGHT \
  BANK_ROWS BANK_EDGE BANK_SPAN_CLEARANCE BANK_SPAN_PINS BANK_CHANNEL BANK_GAP BANK_HALO BANK_PIN_CLEARANCE
PIN_SETTINGS = PIN_LAYER_NORTH_SOUTH PIN_LAYER_EAST_WEST PIN_ABOVE_STATIONS PIN_PLAN
SCAN_SETTINGS = BANK_HALO BANK_PIN_CLEARANCE

floorplan: $(B)/2_floorplan.odb

$(B)/stamps/2_1_init: $(B)/1_synth.v $(VIEW_FILES) FORCE
	@$(STAMP) $@ --files $< $(VIEW_FILES) flow/common/floorplan.tcl flow/common/load.tcl \
	  --settings $(call settings,$(INIT_SETTINGS))

$(B)/2_1_init.odb: $(B)/stamps/2_1_init
	$(call step,2_1_init,$(OPENROAD) flow/common/floorplan.tcl)

$(B)/stamps/2_2_macros: $(B)/2_1_init.odb FORCE
	@$(STAMP) $@ --files $< flow/scripts/top_place_macros.py --settings $(call settings,$(MACRO_SETTINGS))

$(B)/2_2_macros.odb: $(B)/stamps/2_2_macros
	$(call step,2_2_macros,$(OPENROAD_PYTHON) flow/scripts/top_place_macros.py $(B)/2_1_init.odb $@)

$(B)/stamps/2_3_pins: $(B)/2_2_macros.odb FORCE
	@$(STAMP) $@ --files $< flow/scripts/top_place_pins.py --settings $(call settings,$(PIN_SETTINGS))

$(B)/2_3_pins.odb: $(B)/stamps/2_3_pins
	$(call step,2_3_pins,$(OPENROAD_PYTHON) flow/scripts/top_place_pins.py $(B)/2_2_macros.odb $@)

$(B)/stamps/2_4_scan: $(B)/2_3_pins.odb FORCE
	@$(STAMP) $@ --files $< flow/common/scan.tcl flow/common/load.tcl --settings $(call settings,$(SCAN_SETTINGS))

$(B)/2_floorplan.odb: $(B)/stamps/2_4_scan
	$(call step,2_4_scan,$(OPENROAD) flow/common/scan.tcl)

CHANNEL_SETTINGS = SRAM BANK_CHANNEL BANK_PIN_CLEARANCE BANK_REGISTER_BUSES FLOP_PATTERN BUFFER_PATTERN

$(B)/stamps/2_5_channels: $(B)/2_floorplan.odb FORCE
	@$(STAMP) $@ --files $< flow/scripts/bank_channels.py --settings $(call settings,$(CHANNEL_SETTINGS))

$(B)/2_5_channels.odb: $(B)/stamps/2_5_channels
	$(call step,2_5_channels,$(OPENROAD_PYTHON) flow/scripts/bank_channels.py $(B)/2_floorplan.odb $@)

# POWER GRID
PDN_SETTINGS = STATION SRAM STRIP_HEIGHT GRID_STRAP_WIDTH GRID_STRAP_SPACING GRID_STRAP_PITCH \
  GRID_BAR_WIDTH GRID_BAR_SPACING GRID_BAR_PITCH GRID_BAR_OFFSET \
  BANK_STRIPE_WIDTH BANK_STRIPE_SPACING BANK_STRIPE_PITCH BANK_STRIPE_OFFSET

pdn: $(B)/3_pdn.odb

$(B)/stamps/3_pdn: $(B)/2_5_channels.odb FORCE
	@$(STAMP) $@ --files $< flow/common/top_pdn.tcl flow/common/load.tcl --settings $(call settings,$(PDN_SETTINGS))

$(B)/3_pdn.odb: $(B)/stamps/3_pdn
	$(call step,3_pdn,$(OPENROAD) flow/common/top_pdn.tcl)

# PLACEMENT
GLOBAL_SETTINGS = SDC_FUNC DONT_USE_CELLS PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYER_ADJUSTMENT
TIE_SETTINGS = TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT SLOW_LIBS
STITCH_SETTINGS = MIN_BUF_CELL_AND_PORTS SCAN_FLOP_PATTERN SCAN_CHAINS SCAN_BAND SCAN_CORE_CLOCK SCAN_FABRIC_CLOCK \
  SCAN_NOT_LAST
SPARE_SETTINGS = SPARE_MIX SPARE_ISLAND_WIDTH SPARE_CLOCKS SPARE_REACH SPARE_REACH_MARGIN SPARE_REACH_AREA SPARE_SHARE \
  TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT SLOW_LIBS
PLACE_SETTINGS = SDC_FUNC DONT_USE_CELLS PORT_BUFFER_CELL SLEW_MARGIN CAP_MARGIN REPAIR_MAX_SLEW

place: $(B)/4_place.odb

$(B)/stamps/4_1_global: $(B)/3_pdn.odb $(BUDGET_FILES) FORCE
	@$(STAMP) $@ --files $< $(SDC_FUNC) $(BUDGET_FILES) flow/common/global_place.tcl flow/common/load.tcl \
	  --settings $(call settings,$(GLOBAL_SETTINGS))

$(B)/4_1_global.odb: $(B)/stamps/4_1_global
	$(call step,4_1_global,$(OPENROAD) flow/common/global_place.tcl)

# REVISION CODE
# The revision code's tie pairs are fixed beside their read gates under dont_touch before the ties
# are clustered, which passes over them
REVISION_SETTINGS = REVISION_SCOPE REVISION_BITS REVISION_REACH REVISION_ROUTING_LAYERS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT

$(B)/stamps/4_2_revision: $(B)/4_1_global.odb FORCE
	@$(STAMP) $@ --files $< flow/scripts/place_revision.py --settings $(call settings,$(REVISION_SETTINGS))

$(B)/4_2_revision.odb: $(B)/stamps/4_2_revision
	$(call step,4_2_revision,$(OPENROAD_PYTHON) flow/scripts/place_revision.py $(B)/4_1_global.odb $@ $(B)/reports/4_2_revision.txt)

$(B)/stamps/4_2_ties: $(B)/4_2_revision.odb FORCE
	@$(STAMP) $@ --files $< flow/scripts/cluster_ties.py --settings $(call settings,$(TIE_SETTINGS))

$(B)/4_2_ties.odb: $(B)/stamps/4_2_ties
	$(call step,4_2_ties,$(OPENROAD_PYTHON) flow/scripts/cluster_ties.py $(B)/4_2_revision.odb $@)

$(B)/stamps/4_3_stitch: $(B)/4_2_ties.odb FORCE
	@$(STAMP) $@ --files $< flow/scripts/top_stitch_scan.py --settings $(call settings,$(STITCH_SETTINGS))

$(B)/4_3_stitch.odb: $(B)/stamps/4_3_stitch
	$(call step,4_3_stitch,$(OPENROAD_PYTHON) flow/scripts/top_stitch_scan.py $(B)/4_2_ties.odb $@)

# SPARES
# Islands of spare gates and flops where the globally placed logic is, each clock's own within reach
# of its cells, after the chains are stitched so that no spare joins one
$(B)/stamps/4_3_spares: $(B)/4_3_stitch.odb FORCE
	@$(STAMP) $@ --files $< flow/scripts/place_spares.py flow/scripts/clock_domains.py --settings $(call settings,$(SPARE_SETTINGS))

$(B)/4_3_spares.odb: $(B)/stamps/4_3_spares
	$(call step,4_3_spares,$(OPENROAD_PYTHON) flow/scripts/place_spares.py $(B)/4_3_stitch.odb $@)

$(B)/stamps/4_4_place: $(B)/4_3_spares.odb $(BUDGET_FILES) FORCE
	@$(STAMP) $@ --files $< $(SDC_FUNC) $(BUDGET_FILES) flow/common/place.tcl flow/common/load.tcl flow/common/report.tcl \
	  --settings $(call settings,$(PLACE_SETTINGS))

$(B)/4_place.odb: $(B)/stamps/4_4_place
	$(call step,4_4_place,$(OPENROAD) flow/common/place.tcl)

# CLOCK TREE
TRUNK_SETTINGS = STATION SRAM CLOCK_PORT CLOCK_GATE_CELL CLOCK_GATE_CLOCK CLOCK_GATE_OUTPUT TRUNK_BUFFER TRUNK_BUFFER_DISTANCE \
  GATE_GROUP_GAP GATE_GROUP_SPAN
CTS_SETTINGS = SDC_FUNC DONT_USE_CELLS STATION SRAM CLOCK_PORT FABRIC_CLOCK_PORT CLOCK_GATE_CELL CLOCK_GATE_CLOCK \
  CLOCK_GATE_OUTPUT CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE \
  CLOCK_PAD_CELL CLOCK_BALANCE_TOLERANCE CLOCK_BALANCE_ROUNDS BANK_CLOCK_LEAD TRUNK_LAYERS SETUP_MARGIN HOLD_MARGIN
CTS_FILES = $(SDC_FUNC) $(BUDGET_FILES) $(VIEWS)/$(STATION)_slow.lib $(VIEWS)/$(STATION)_fast.lib $(VIEWS)/$(STATION)_slow_clock.txt \
  $(VIEWS)/$(STATION)_fast_clock.txt flow/common/top_cts.tcl \
  flow/common/top_clock.tcl flow/common/load.tcl flow/common/report.tcl flow/common/report_clock.tcl flow/common/hold_cells.txt

cts: $(B)/5_cts.odb

$(B)/stamps/5_1_trunk: $(B)/4_place.odb FORCE
	@$(STAMP) $@ --files $< flow/scripts/top_clock_trunk.py --settings $(call settings,$(TRUNK_SETTINGS))

$(B)/5_1_trunk.odb: $(B)/stamps/5_1_trunk
	$(call step,5_1_trunk,$(OPENROAD_PYTHON) flow/scripts/top_clock_trunk.py $(B)/4_place.odb $@)

$(B)/stamps/5_2_cts: $(B)/5_1_trunk.odb FORCE
	@$(STAMP) $@ --files $< $(CTS_FILES) --settings $(call settings,$(CTS_SETTINGS))

$(B)/5_cts.odb: $(B)/stamps/5_2_cts
	$(call step,5_2_cts,env VIEWS=$(VIEWS) $(OPENROAD) flow/common/top_cts.tcl)
	@cat $(B)/reports/5_cts_tree.txt $(B)/reports/5_cts_timing_slow.txt $(B)/reports/5_cts_timing_fast.txt \
	  $(B)/reports/5_cts_hold.txt

# TRIAL GLOBAL ROUTE
# A route of the top after the tree to judge congestion; overflow is reported rather than fixed
CONGESTION_SETTINGS = SDC_FUNC MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYER_ADJUSTMENT TRUNK_LAYERS STATION SRAM CLOCK_PORT

congestion: $(B)/5_congestion.guide

$(B)/stamps/5_3_congestion: $(B)/5_cts.odb FORCE
	@$(STAMP) $@ --files $< $(SDC_FUNC) flow/common/top_congestion.tcl flow/common/top_clock.tcl flow/common/load.tcl \
	  flow/common/report.tcl flow/common/report_clock.tcl flow/common/hold_cells.txt --settings $(call settings,$(CONGESTION_SETTINGS))

$(B)/5_congestion.guide: $(B)/stamps/5_3_congestion
	$(call step,5_3_congestion,env VIEWS=$(VIEWS) $(OPENROAD) flow/common/top_congestion.tcl)
	@sed -n '/GRT-0096/,/^Total/p' $(B)/logs/5_3_congestion.log
	@cat $(B)/reports/5_congestion_trunk.txt $(B)/reports/5_congestion_tree.txt

# ROUTING TO GDS
# As for the station, with the station's own GDS merged in. The ECO's rounds also hold the early
# ends of the station output budgets, read from the budget file with the views' mean register
# latencies (flow/common/budget_ends.tcl).
GDS_FILES = build/$(STATION)/6_final.gds
ECO_BUDGET_FILES = signoff/$(STATION).toml flow/checks/flat_budgets.py $(VIEWS)/$(STATION)_slow_clock.txt \
  $(VIEWS)/$(STATION)_fast_clock.txt
export VIEWS
export PYTHON
include flow/common/route.mk

# SIGN-OFF
signoff: $(B)/6_final.odb $(B)/6_final.gds
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) --out build/signoff/$(DESIGN)_full $(SIGNOFF_ARGS)

# CHECKS
early: $(B)/4_place.odb
	signoff run signoff/$(DESIGN).toml --early $<

# PICTURE
image: $(B)/$(DESIGN)_placed.png

$(B)/$(DESIGN)_placed.def: $(B)/4_place.odb
	$(call step,placed_def,printf 'read_db $<\nwrite_def $@\n' | $(OPENROAD))

$(B)/$(DESIGN)_placed.png: $(B)/$(DESIGN)_placed.def flow/scripts/top_layout_image.py
	$(call step,layout_image,klayout -zz -r flow/scripts/top_layout_image.py -rd def_file=$< -rd image=$@ \
	  -rd width=4000 -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))")

cts-image: $(B)/$(DESIGN)_cts.png

$(B)/$(DESIGN)_cts.def: $(B)/5_cts.odb
	$(call step,cts_def,printf 'read_db $<\nwrite_def $@\n' | $(OPENROAD))

# The trunk's nets are drawn from their global-route guides over the placed cells
$(B)/$(DESIGN)_cts.png: $(B)/$(DESIGN)_cts.def $(B)/5_congestion.guide flow/scripts/top_clock_image.py
	$(call step,cts_image,klayout -zz -r flow/scripts/top_clock_image.py -rd def_file=$< \
	  -rd guide_file=$(B)/5_congestion.guide -rd image=$@ -rd width=4000 \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))")

# The routed picture is drawn by the GUI without a display, at 4 um a pixel
final-image: $(B)/$(DESIGN)_routed.png

$(B)/$(DESIGN)_routed.png: $(B)/6_final.odb flow/common/image.tcl
	$(call step,routed_image,QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_FILE=$@ IMAGE_ROUTES=1 \
	  IMAGE_RESOLUTION=4.0 $(OPENROAD) flow/common/image.tcl)

# As for the station: spare islands and decap cells over the dimmed cells, without the plain fill
spares-image: $(B)/$(DESIGN)_spares.png

$(B)/$(DESIGN)_final.def: $(B)/6_final.odb
	$(call step,final_def,printf 'read_db $<\nwrite_def $@\n' | $(OPENROAD))

$(B)/$(DESIGN)_spares.png: $(B)/$(DESIGN)_final.def flow/scripts/spare_decap_image.py
	$(call step,spares_image,klayout -zz -r flow/scripts/spare_decap_image.py -rd def_file=$< -rd image=$@ \
	  -rd width=4000 -rd decaps="$(DECAP_CELLS)" -rd fills="$(FILL_CELLS)" \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))")

clean:
	rm -rf $(B) $(VIEWS)

endif
