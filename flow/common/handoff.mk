# HAND-OFF
# Views of both levels and the flat timing reports under build/handoff. A failing part does not stop
# the other, and make fails at the end if either failed.
.PHONY: handoff handoff-views flat-report

HANDOFF_DIR ?= build/handoff
HANDOFF_STATION_DB ?= build/msa_station/6_final.odb
HANDOFF_STATION_SPEF ?= build/msa_station/6_final.spef
HANDOFF_STATION_GDS ?= build/msa_station/6_final.gds
HANDOFF_STATION_VIEWS ?= build/msa_station_views
HANDOFF_TOP_DB ?= build/navsari_msa/6_final.odb
HANDOFF_TOP_SPEF ?= build/navsari_msa/6_final.spef
HANDOFF_TOP_GDS ?= build/navsari_msa/6_final.gds
HANDOFF_FLAT ?= build/checks/flat
HANDOFF_THREADS ?= 2

HANDOFF_MAKE = $(MAKE) --no-print-directory -f flow/common/handoff.mk HANDOFF_LEVEL=1
HANDOFF_REPORTS = func_slow func_fast shift_slow shift_fast

handoff-views:
	@$(HANDOFF_MAKE) -k handoff-files

# Flat timing fails while it has misses, so its status is kept, the reports are copied and the
# status is returned afterwards
flat-report:
	@status=0; \
	$(MAKE) --no-print-directory -f flow/common/flat.mk flat-timing FLAT_DIR=$(HANDOFF_FLAT) || status=$$?; \
	mkdir -p $(HANDOFF_DIR)/flat; \
	for report in $(HANDOFF_REPORTS); do \
	  for kind in txt summary; do \
	    cp $(HANDOFF_FLAT)/$$report.$$kind $(HANDOFF_DIR)/flat/ || status=1; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "make flat-report: flat timing failed (status $$status), reports copied as they stand"; fi; \
	exit $$status

# Flat timing runs first, so that the station's budget table reads the reports just copied
handoff:
	@status=0; failed=""; \
	$(MAKE) --no-print-directory -f flow/common/handoff.mk flat-report || { status=1; failed="$$failed flat-report"; }; \
	$(MAKE) --no-print-directory -f flow/common/handoff.mk handoff-views || { status=1; failed="$$failed handoff-views"; }; \
	if [ $$status -ne 0 ]; then echo "make handoff: failed in$$failed, see the messages above"; \
	else echo "make handoff: views and flat reports in $(HANDOFF_DIR)"; fi; \
	exit $$status

ifdef HANDOFF_LEVEL

PYTHON ?= python3
include flow/common/platform.mk

OPENROAD = openroad -no_splash -exit -threads $(HANDOFF_THREADS)
OPENROAD_PYTHON = openroad -no_splash -exit -threads $(HANDOFF_THREADS) -python
CORNERS = slow typ fast
MODES = func shift
STATION = msa_station
TOP = navsari_msa
S = $(HANDOFF_DIR)/$(STATION)
T = $(HANDOFF_DIR)/$(TOP)

# Kit views of each corner, as the station's views were written from
HANDOFF_LIBS_slow = $(SLOW_LIBS)
HANDOFF_LIBS_typ = $(TYP_LIBS)
HANDOFF_LIBS_fast = $(FAST_LIBS)

STATION_FILES = $(S)/$(STATION).gds $(S)/$(STATION).lef $(S)/$(STATION).v $(S)/$(STATION)_physical.v \
  $(foreach corner,$(CORNERS),$(S)/$(STATION)_$(corner).lib $(S)/$(STATION)_$(corner)_clock.txt $(S)/$(STATION)_$(corner).spef) \
  $(foreach mode,$(MODES),$(S)/$(STATION).$(mode).sdc) $(S)/budgets.txt
TOP_FILES = $(T)/$(TOP).gds $(T)/$(TOP).lef $(T)/$(TOP).v $(T)/$(TOP)_physical.v \
  $(foreach corner,$(CORNERS),$(T)/$(TOP)_$(corner).lib $(T)/$(TOP)_$(corner)_clock.txt $(T)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(MODES),$(T)/$(TOP).$(mode).sdc)

.DELETE_ON_ERROR:
.PHONY: handoff-files

handoff-files: $(S)/MANIFEST.txt $(T)/MANIFEST.txt

# Runs one step with its log; the log's tail is shown when it fails
define step
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "[handoff] $(1)"
	@if ! $(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1; then tail -n 30 $(HANDOFF_DIR)/logs/$(1).log; exit 1; fi
endef

define copy
	@mkdir -p $(@D)
	cp $< $@
endef

# STATION
# The abstract and the timing views are the ones that the top was built and signed off with
$(S)/$(STATION).gds: $(HANDOFF_STATION_GDS)
	$(copy)

$(S)/$(STATION).lef: $(HANDOFF_STATION_VIEWS)/$(STATION).lef
	$(copy)

$(S)/$(STATION)_%.lib: $(HANDOFF_STATION_VIEWS)/$(STATION)_%.lib
	$(copy)

$(S)/$(STATION)_%_clock.txt: $(HANDOFF_STATION_VIEWS)/$(STATION)_%_clock.txt
	$(copy)

# One extraction with the kit's typical rules, its capacitance unit scaled for each corner as
# sign-off scales it
scaled = @mkdir -p $(@D); $(PYTHON) -c "import sys; scale = dict(zip(*[iter(sys.argv[1].split())] * 2))[sys.argv[2]]; \
  text = open(sys.argv[3]).read(); assert '\n*C_UNIT 1 PF\n' in text, 'no capacitance unit of 1 PF'; \
  open(sys.argv[4], 'w').write(text.replace('\n*C_UNIT 1 PF\n', '\n*C_UNIT ' + scale + ' PF\n', 1))" \
  "$(CORNER_CAPACITANCE)" $* $< $@

$(S)/$(STATION)_%.spef: $(HANDOFF_STATION_SPEF)
	$(scaled)

$(S)/$(STATION).%.sdc: constraints/$(STATION).%.sdc
	$(copy)

$(S)/$(STATION).v $(S)/$(STATION)_physical.v &: $(HANDOFF_STATION_DB) flow/handoff/netlist.tcl
	@mkdir -p $(S)
	$(call step,$(STATION)_netlist,env HANDOFF_DB=$< HANDOFF_NETLIST=$(S)/$(STATION).v \
	  HANDOFF_PHYSICAL_NETLIST=$(S)/$(STATION)_physical.v $(OPENROAD) flow/handoff/netlist.tcl)

$(S)/budgets.txt: $(foreach report,$(HANDOFF_REPORTS),$(HANDOFF_FLAT)/$(report).txt) signoff/$(STATION).toml \
  flow/scripts/derive_budgets.py flow/handoff/port_budgets.py
	@mkdir -p $(S)
	$(PYTHON) flow/scripts/derive_budgets.py $(HANDOFF_FLAT) > $@.tmp
	echo >> $@.tmp
	$(PYTHON) flow/handoff/port_budgets.py signoff/$(STATION).toml >> $@.tmp
	mv $@.tmp $@

# TOP
$(T)/$(TOP).gds: $(HANDOFF_TOP_GDS)
	$(copy)

$(T)/$(TOP)_%.spef: $(HANDOFF_TOP_SPEF)
	$(scaled)

$(T)/$(TOP).%.sdc: constraints/$(TOP).%.sdc
	$(copy)

$(T)/$(TOP).v $(T)/$(TOP)_physical.v &: $(HANDOFF_TOP_DB) flow/handoff/netlist.tcl
	@mkdir -p $(T)
	$(call step,$(TOP)_netlist,env HANDOFF_DB=$< HANDOFF_NETLIST=$(T)/$(TOP).v \
	  HANDOFF_PHYSICAL_NETLIST=$(T)/$(TOP)_physical.v $(OPENROAD) flow/handoff/netlist.tcl)

$(T)/$(TOP).lef: $(HANDOFF_TOP_DB) flow/handoff/abstract.tcl flow/scripts/lef_antenna.py
	@mkdir -p $(T)
	$(call step,$(TOP)_lef,env HANDOFF_DB=$< HANDOFF_LEF=$@ $(OPENROAD) flow/handoff/abstract.tcl)
	$(call step,$(TOP)_antenna,$(OPENROAD_PYTHON) flow/scripts/lef_antenna.py $< $@)

# The timing model counts an input's driving cell into its arcs, so the model's SDC leaves it out
$(T)/model.sdc: constraints/$(TOP).func.sdc
	@mkdir -p $(T)
	grep -v '^set_driving_cell' $< > $@

# One session for each corner, reading that corner's kit views and the station's view of it
$(T)/$(TOP)_%.lib $(T)/$(TOP)_%_clock.txt &: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) $(T)/model.sdc \
  $(HANDOFF_STATION_VIEWS)/$(STATION)_%.lib flow/handoff/timing_model.tcl flow/common/load.tcl
	$(call step,$(TOP)_$*_lib,env HANDOFF_DESIGN=$(TOP) HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_TOP_DB) \
	  HANDOFF_SPEF=$(HANDOFF_TOP_SPEF) HANDOFF_SDC=$(T)/model.sdc \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$*) $(HANDOFF_STATION_VIEWS)/$(STATION)_$*.lib" \
	  HANDOFF_LIB=$(T)/$(TOP)_$*.lib HANDOFF_CLOCK_FILE=$(T)/$(TOP)_$*_clock.txt $(OPENROAD) flow/handoff/timing_model.tcl)

# MANIFESTS
# Each file with the start of its SHA-256 and its source
define entry
	@printf '%-28s %s  %s\n' $(notdir $(1)) "$$(sha256sum $(1) | cut -c1-16)" "$(2)" >> $@.tmp
endef

define manifest_head
	@mkdir -p $(@D)
	@printf '%s\n' "$(1) hand-off views, commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes in the working tree')" > $@.tmp
	@printf '%-28s %-16s  %s\n' file sha256 source >> $@.tmp
endef

$(S)/MANIFEST.txt: $(STATION_FILES)
	$(call manifest_head,$(STATION))
	$(call entry,$(S)/$(STATION).gds,copy of $(HANDOFF_STATION_GDS))
	$(call entry,$(S)/$(STATION).lef,copy of $(HANDOFF_STATION_VIEWS)/$(STATION).lef$(,) the abstract the top was built with)
	$(foreach corner,$(CORNERS),$(call entry,$(S)/$(STATION)_$(corner).lib,copy of \
	  $(HANDOFF_STATION_VIEWS)/$(STATION)_$(corner).lib$(,) the $(corner) timing model the top was built and signed off with)$(newline))
	$(foreach corner,$(CORNERS),$(call entry,$(S)/$(STATION)_$(corner)_clock.txt,copy of \
	  $(HANDOFF_STATION_VIEWS)/$(STATION)_$(corner)_clock.txt$(,) mean register clock latency)$(newline))
	$(foreach corner,$(CORNERS),$(call entry,$(S)/$(STATION)_$(corner).spef,copy of $(HANDOFF_STATION_SPEF)$(,) \
	  typical extraction with its capacitance unit scaled for the corner)$(newline))
	$(call entry,$(S)/$(STATION).v,write_verilog -remove_cells (fill$(,) antenna diode$(,) decap$(,) tap) from $(HANDOFF_STATION_DB))
	$(call entry,$(S)/$(STATION)_physical.v,write_verilog -include_pwr_gnd with every cell from $(HANDOFF_STATION_DB))
	$(foreach mode,$(MODES),$(call entry,$(S)/$(STATION).$(mode).sdc,copy of constraints/$(STATION).$(mode).sdc)$(newline))
	$(call entry,$(S)/budgets.txt,flow/scripts/derive_budgets.py $(HANDOFF_FLAT) and the [[timing.port]] budgets of \
	  signoff/$(STATION).toml)
	mv $@.tmp $@

$(T)/MANIFEST.txt: $(TOP_FILES)
	$(call manifest_head,$(TOP))
	$(call entry,$(T)/$(TOP).gds,copy of $(HANDOFF_TOP_GDS)$(,) with the station layout merged)
	$(call entry,$(T)/$(TOP).lef,write_abstract_lef -bloat_occupied_layers from $(HANDOFF_TOP_DB)$(,) antenna areas by \
	  flow/scripts/lef_antenna.py)
	$(foreach corner,$(CORNERS),$(call entry,$(T)/$(TOP)_$(corner).lib,write_timing_model at the $(corner) corner from \
	  $(HANDOFF_TOP_DB) and $(HANDOFF_TOP_SPEF)$(,) the station as $(STATION)_$(corner).lib)$(newline))
	$(foreach corner,$(CORNERS),$(call entry,$(T)/$(TOP)_$(corner)_clock.txt,mean register clock latency at the $(corner) \
	  corner$(,) same session)$(newline))
	$(foreach corner,$(CORNERS),$(call entry,$(T)/$(TOP)_$(corner).spef,copy of $(HANDOFF_TOP_SPEF)$(,) \
	  typical extraction with its capacitance unit scaled for the corner)$(newline))
	$(call entry,$(T)/model.sdc,constraints/$(TOP).func.sdc without set_driving_cell$(,) read by the timing models)
	$(call entry,$(T)/$(TOP).v,write_verilog -remove_cells (fill$(,) antenna diode$(,) decap$(,) tap) from $(HANDOFF_TOP_DB))
	$(call entry,$(T)/$(TOP)_physical.v,write_verilog -include_pwr_gnd with every cell from $(HANDOFF_TOP_DB))
	$(foreach mode,$(MODES),$(call entry,$(T)/$(TOP).$(mode).sdc,copy of constraints/$(TOP).$(mode).sdc)$(newline))
	mv $@.tmp $@

, = ,
define newline


endef

endif
