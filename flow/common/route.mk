# ROUTING
# Global routing repairs timing and antennas again; detailed routing takes the most time of the flow
GRT_SETTINGS = SDC_FUNC DONT_USE_CELLS SLEW_MARGIN CAP_MARGIN REPAIR_MAX_SLEW MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_LAYERS \
  LAYER_ADJUSTMENT BANK_ROUTING_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN HOLD_PATCH_CELLS HOLD_PATCH_ROUNDS HOLD_PATCH_TARGET HOLD_LOAD_REACH HOLD_WIRE_BUFFER \
  BANK_INPUT_BUFFER BANK_INPUT_REACH SRAM \
  ANTENNA_CELL ANTENNA_ITERATIONS ANTENNA_MARGIN
DRT_SETTINGS = SDC_FUNC DECAP_CELLS FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_LAYERS ANTENNA_CELL ANTENNA_ITERATIONS DETAIL_ROUTE_ITERATIONS \
  ECO_ROUTE_ITERATIONS ECO_ROUTE_CHECK_ITERATIONS ECO_ROUTE_ATTEMPTS TECH_LEF CELL_LEF MACRO_LEFS
DRT_SCRIPTS = flow/common/detail_route.tcl flow/common/eco_antenna.tcl flow/common/eco_nets.tcl flow/common/load.tcl \
  flow/scripts/antenna_rounds.py flow/scripts/eco_steps.py flow/scripts/eco_route.py flow/scripts/route_held.py
# Passes of the detailed router at most for a step's changed nets, and attempts at most, each
# routing again the kept nets that the last left violations against (flow/scripts/eco_route.py).
# The first attempt stops after the check passes, and the kept nets of its violations at a pin are
# routed again in the next. The antenna rounds of the first route and the ECO's steps route the
# same way.
export ECO_ROUTE_ITERATIONS ?= 10
export ECO_ROUTE_CHECK_ITERATIONS ?= 2
export ECO_ROUTE_ATTEMPTS ?= 5
ROUTE_OPENROAD = openroad -no_splash -exit -threads $(ROUTE_THREADS)

route: $(B)/6_2_route.odb

$(B)/stamps/6_1_grt: $(B)/5_cts.odb $(BUDGET_FILES) FORCE
	@$(STAMP) $@ --files $< $(SDC_FUNC) $(BUDGET_FILES) flow/common/global_route.tcl flow/common/load.tcl flow/common/report.tcl \
	  flow/common/report_clock.tcl flow/common/hold_cells.txt flow/common/bank_column.tcl flow/common/hold_patch.tcl \
	  --settings $(call settings,$(GRT_SETTINGS))

$(B)/6_1_grt.odb: $(B)/stamps/6_1_grt
	$(call step,6_1_grt,$(ROUTE_OPENROAD) flow/common/global_route.tcl)
	@sed -n '/GRT-0096/,/^Total/p' $(B)/logs/6_1_grt.log | tail -n 9
	@cat $(B)/reports/6_1_timing_slow.txt $(B)/reports/6_1_hold.txt $(B)/reports/6_1_hold_buffers.txt

$(B)/stamps/6_2_route: $(B)/6_1_grt.odb FORCE
	@$(STAMP) $@ --files $< $(SDC_FUNC) $(DRT_SCRIPTS) --settings $(call settings,$(DRT_SETTINGS))

# The first detailed route, then antenna rounds that route only the nets they change
# (flow/scripts/antenna_rounds.py)
$(B)/6_2_route.odb: $(B)/stamps/6_2_route
	$(call step,6_2_route,env ECO_OPENROAD="$(ROUTE_OPENROAD)" $(PYTHON) flow/scripts/antenna_rounds.py)
	@grep -E 'DRT-0199|DRT-0198' $(B)/logs/6_2_route_first.log | tail -n 2
	@grep -hE 'route: antenna|eco: fill|eco route: [0-9]+ nets routed' $(B)/logs/6_2_route*.log | tail -n 12

# FILL
fill: $(B)/6_3_fill.odb

$(B)/stamps/6_3_fill: $(B)/6_2_route.odb FORCE
	@$(STAMP) $@ --files $< flow/common/fill.tcl flow/common/load.tcl --settings $(call settings,FILL_CELLS)

$(B)/6_3_fill.odb: $(B)/stamps/6_3_fill
	$(call step,6_3_fill,$(OPENROAD) flow/common/fill.tcl)

# HOLD ECO
# The last hold and load misses on the extracted routes, in both modes, each mended by a cell of its
# own. A session in shift lists its hold pins first, and the functional rounds patch them with the
# rest. Each round routes only the nets that it changed, around every other wire as it stands
# (flow/scripts/eco_rounds.py). With nothing to mend the database goes on unchanged.
ECO_SETTINGS = SDC_FUNC SDC_SHIFT DONT_USE_CELLS RCX_RULES REPAIR_MAX_SLEW ECO_SLEWS_LEFT ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_SETUP_MARGIN ECO_SETUP_PASSES HOLD_PATCH_CELLS ECO_HOLD_TARGET ECO_ROUNDS \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_LAYERS ANTENNA_CELL ANTENNA_ITERATIONS DECAP_CELLS FILL_CELLS ECO_ROUTE_ITERATIONS \
  ECO_ROUTE_CHECK_ITERATIONS ECO_ROUTE_ATTEMPTS TECH_LEF CELL_LEF MACRO_LEFS
ECO_SCRIPTS = flow/common/eco.tcl flow/common/eco_shift.tcl flow/common/eco_extract.tcl flow/common/eco_antenna.tcl \
  flow/common/eco_nets.tcl flow/common/hold_patch.tcl flow/common/load.tcl flow/common/report_clock.tcl flow/common/hold_cells.txt flow/common/report.tcl \
  flow/scripts/eco_rounds.py flow/scripts/eco_steps.py flow/scripts/eco_route.py flow/scripts/route_held.py \
  flow/common/budget_ends.tcl

eco: $(B)/6_4_eco.odb

$(B)/stamps/6_4_eco: $(B)/6_3_fill.odb $(BUDGET_FILES) FORCE
	@$(STAMP) $@ --files $< $(SDC_FUNC) $(BUDGET_FILES) $(SDC_SHIFT) $(ECO_SCRIPTS) $(ECO_BUDGET_FILES) \
	  --settings $(call settings,$(ECO_SETTINGS))

$(B)/6_4_eco.odb: $(B)/stamps/6_4_eco
	$(call step,6_4_eco_shift,$(OPENROAD) flow/common/eco_shift.tcl)
	@grep -E 'shift hold pins' $(B)/logs/6_4_eco_shift.log
	$(call step,6_4_eco,env ECO_OPENROAD="$(ROUTE_OPENROAD)" $(PYTHON) flow/scripts/eco_rounds.py)
	@cat $(B)/reports/6_4_eco_hold_0.txt
	@grep -hE 'eco round|eco_hold round|eco:|eco route:|eco antennas' $(B)/logs/6_4_eco*.log | tail -n 20

# FINAL
# The database, DEF, netlist and extracted timing, then the GDS from the DEF with the kit's cell and
# bank layouts. The KLayout technology names its LEF files relative to the DEF's folder, so it is
# written into the build folder; from anywhere else the GDS would lose its vias with only a warning.
GDS_FILES += $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds/$(SRAM).gds

final: $(B)/6_final.odb $(B)/6_final.gds

$(B)/stamps/6_final: $(B)/6_4_eco.odb FORCE
	@$(STAMP) $@ --files $< $(SDC_FUNC) flow/common/final.tcl flow/common/load.tcl flow/common/report.tcl \
	  flow/common/report_clock.tcl flow/common/hold_cells.txt --settings $(call settings,FILL_CELLS DECAP_CELLS RCX_RULES)

$(B)/6_final.odb $(B)/6_final.def: $(B)/stamps/6_final
	$(call step,6_final,$(OPENROAD) flow/common/final.tcl)
	@cat $(B)/reports/6_final_timing_slow.txt $(B)/reports/6_final_hold.txt $(B)/reports/6_final_tree.txt

$(B)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --reference-dir $(B) --map-files $(PLATFORM_DIR)/sg13g2.map

gds: $(B)/6_final.gds

$(B)/6_final.gds: $(B)/6_final.def $(B)/klayout.lyt $(GDS_FILES)
	$(call step,6_gds,klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(B)/klayout.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py)

