# PROJECT CHECKS
# Each prints one result line and fails the make on a miss
.PHONY: check-fourstate check-scan-station check-scan-top

check-fourstate:
	@tests/fourstate/run.sh

# BASE DIGEST
# Both levels' final DEFs, comment lines left out, against the digest of the release's candidate
# build (flow/scripts/def_digest.py). base-digest writes it from the build at hand.
BASE_DIGEST = runs/base_3_0.digest
DIGEST_ROOT ?= build
DIGEST_DEFS = msa_station=$(DIGEST_ROOT)/msa_station/6_final.def navsari_msa=$(DIGEST_ROOT)/navsari_msa/6_final.def

.PHONY: check-base-digest base-digest

check-base-digest:
	@python3 flow/scripts/def_digest.py --check $(BASE_DIGEST) $(DIGEST_DEFS)

base-digest:
	@python3 flow/scripts/def_digest.py --write $(BASE_DIGEST) --source "$(DIGEST_SOURCE)" $(DIGEST_DEFS)

check-scan-station: station-place
	@tests/scan/run.sh station

# REVISION CODE
# The final top's revision cells fixed and dont_touch, each bit read through one tie on the layers
# that a late fix routes, and the value that the design file's define gives
.PHONY: check-revision

check-revision:
	@$(FIX_LEVEL) DESIGN_CONFIG=flow/navsari_msa/config.mk VIEWS=build/msa_station_views \
	  REVISION_DB=build/navsari_msa/6_final.odb REVISION_DESIGN=designs/navsari_msa.json revision-check

# The top's chains are read from its final netlist; the station's from its placement
check-scan-top: station-place
	@tests/scan/run.sh top build/navsari_msa/6_final.v

# LAYOUT CHECKS
# Design targets that signoff does not measure. Each reads a database that the flow
# has built and builds none, so a missing database fails its check.
.PHONY: check-clock check-clock-station check-clock-top check-hold-buffers check-outline check-tm2-spacing

STATION_CHECK_DB ?= build/msa_station/6_final.odb
STATION_PLACED_DB ?= build/msa_station/4_place.odb
TOP_CHECK_DB ?= build/navsari_msa/6_final.odb
CHECK_DIR = build/checks
CHECK_OPENROAD = openroad -no_splash -exit -threads 4
CHECK_PYTHON = openroad -no_splash -exit -python

# Each check level runs as its own make with the level's DESIGN_CONFIG, for its Liberty, SDC and names
CHECK_LEVEL = $(MAKE) --no-print-directory -f flow/common/checks.mk

# Runs one script with its log and shows the log without the banner that every Python session prints
define check_step
$(1) > $(CHECK_DIR)/$(2).log 2>&1; status=$$?; grep -v ORD-0039 $(CHECK_DIR)/$(2).log; [ $$status -eq 0 ]
endef

# CLOCK TREE
# The station's per-pin arrivals, written at each corner, stand in for its clock pin at the top
CORE_CLOCK = core_clk
CLOCK_INSERTION_LIMIT = 5.1
CLOCK_SKEW_LIMIT = 0.8
BANK_LEAD_LIMIT = 0.3

check-clock:
	@status=0; \
	$(MAKE) --no-print-directory check-clock-station || status=1; \
	$(MAKE) --no-print-directory check-clock-top || status=1; \
	exit $$status

check-clock-station:
	@$(CHECK_LEVEL) DESIGN_CONFIG=flow/msa_station/config.mk CLOCK_DB=$(STATION_CHECK_DB) clock-arrivals

check-clock-top:
	@$(CHECK_LEVEL) DESIGN_CONFIG=flow/navsari_msa/config.mk CLOCK_DB=$(TOP_CHECK_DB) \
	  CLOCK_BLOCK_TABLES=msa_station=$(CHECK_DIR)/clock/msa_station clock-arrivals

# DATA TRANSITIONS
# Every pin of both final layouts at the slow corner with its extracted parasitics within the repair
# stages' REPAIR_MAX_SLEW, which sign-off does not judge (flow/checks/slew.tcl)
.PHONY: check-slew check-slew-station check-slew-top

check-slew:
	@status=0; \
	$(MAKE) --no-print-directory check-slew-station || status=1; \
	$(MAKE) --no-print-directory check-slew-top || status=1; \
	exit $$status

check-slew-station:
	@$(CHECK_LEVEL) DESIGN_CONFIG=flow/msa_station/config.mk SLEW_DB=$(STATION_CHECK_DB) slew-level

check-slew-top:
	@$(CHECK_LEVEL) DESIGN_CONFIG=flow/navsari_msa/config.mk SLEW_DB=$(TOP_CHECK_DB) slew-level

# HOLD BUFFERS
HOLD_AREA_LIMIT = 10
HOLD_CHECK = HOLD_AREA_LIMIT=$(HOLD_AREA_LIMIT) $(CHECK_PYTHON) flow/checks/hold_buffers.py

check-hold-buffers:
	@mkdir -p $(CHECK_DIR)
	@$(call check_step,$(HOLD_CHECK) $(STATION_CHECK_DB),hold_buffers_station); station=$$?; \
	$(call check_step,$(HOLD_CHECK) $(TOP_CHECK_DB),hold_buffers_top); top=$$?; \
	[ $$station -eq 0 ] && [ $$top -eq 0 ]

# STATION OUTLINE
# The utilization target holds as placed, before the clock tree and hold repair add their cells
OUTLINE_ASPECT = 1.5
OUTLINE_ASPECT_TOLERANCE = 1
UTILIZATION_TARGET = 52
UTILIZATION_MIN ?= 50
UTILIZATION_MAX ?= 55

check-outline:
	@mkdir -p $(CHECK_DIR)
	@$(call check_step,OUTLINE_ASPECT=$(OUTLINE_ASPECT) OUTLINE_ASPECT_TOLERANCE=$(OUTLINE_ASPECT_TOLERANCE) \
	  UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_MIN=$(UTILIZATION_MIN) UTILIZATION_MAX=$(UTILIZATION_MAX) \
	  $(CHECK_PYTHON) flow/checks/outline.py $(STATION_PLACED_DB),outline)

# TOPMETAL2 SPACING
# The kit's TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and they run side by
# side for more than 50 um. Pairs up to the reach are measured, so that the closest one is reported
# on a clean layout too.
TM2_WIDE = 5
TM2_RUN = 50
TM2_SPACING = 5
TM2_REPORT_REACH = 40

check-tm2-spacing:
	@mkdir -p $(CHECK_DIR)
	@$(call check_step,TM2_LAYER=TopMetal2 TM2_WIDE=$(TM2_WIDE) TM2_RUN=$(TM2_RUN) TM2_SPACING=$(TM2_SPACING) \
	  TM2_REPORT_REACH=$(TM2_REPORT_REACH) $(CHECK_PYTHON) flow/checks/tm2_spacing.py $(TOP_CHECK_DB),tm2_spacing)

# SPARE MAPS
# Every spare cell and tie of each level's final database into runs/, with a summary of each island
# and the reach of each clock's logic to its islands
.PHONY: spare-maps check-spare-reach spare-reach-case decap-capacitance

SPARE_PYTHON = openroad -no_splash -exit -threads 2 -python
SPARE_LEVEL = $(CHECK_LEVEL) spare-level

spare-maps:
	@status=0; \
	$(SPARE_LEVEL) DESIGN_CONFIG=flow/msa_station/config.mk SPARE_DB=$(STATION_CHECK_DB) SPARE_OUT=runs/msa_station || status=1; \
	$(SPARE_LEVEL) DESIGN_CONFIG=flow/navsari_msa/config.mk SPARE_DB=$(TOP_CHECK_DB) SPARE_OUT=runs/navsari_msa || status=1; \
	exit $$status

# SPARE REACH
# The same maps into build/checks, which fail where a logic cell lies farther from the nearest
# island of its clock than the level's SPARE_REACH
check-spare-reach:
	@status=0; \
	$(SPARE_LEVEL) DESIGN_CONFIG=flow/msa_station/config.mk SPARE_DB=$(STATION_CHECK_DB) SPARE_OUT=$(CHECK_DIR)/msa_station || status=1; \
	$(SPARE_LEVEL) DESIGN_CONFIG=flow/navsari_msa/config.mk SPARE_DB=$(TOP_CHECK_DB) SPARE_OUT=$(CHECK_DIR)/navsari_msa || status=1; \
	exit $$status

# The station's final database without its islands north of the core's middle
# (tests/cases/spare_reach_north.tcl) must fail on the bar
SPARE_CASE = $(CHECK_DIR)/spare_reach_case

spare-reach-case:
	@mkdir -p $(CHECK_DIR)
	@SPARE_CASE_SOURCE=$(STATION_CHECK_DB) SPARE_CASE_TARGET=$(SPARE_CASE).odb $(CHECK_OPENROAD) tests/cases/spare_reach_north.tcl \
	  > $(SPARE_CASE)_input.log 2>&1 || { tail -n 20 $(SPARE_CASE)_input.log; echo "spare-reach-case: no case database"; exit 1; }
	@if $(SPARE_LEVEL) DESIGN_CONFIG=flow/msa_station/config.mk SPARE_DB=$(SPARE_CASE).odb SPARE_OUT=$(SPARE_CASE) \
	  > $(SPARE_CASE).log 2>&1; then \
	  echo "spare-reach-case: the check passed a station without its northern islands"; exit 1; \
	elif grep -q 'SPARE REACH FAIL' $(SPARE_CASE).log; then \
	  echo "spare-reach-case: refused, $$(grep -m 1 -o 'over the bar.*' $(SPARE_CASE).log)"; \
	else \
	  echo "spare-reach-case: failed for another reason"; cat $(SPARE_CASE).log; exit 1; \
	fi

# DECAP CAPACITANCE
# Supply capacitance and leakage of the kit's decap cells, simulated with the kit's models
decap-capacitance:
	@mkdir -p $(CHECK_DIR)
	@python3 flow/scripts/decap_capacitance.py --out $(CHECK_DIR)/decap_capacitance.txt

ifdef DESIGN_CONFIG

PYTHON ?= python3
include flow/common/platform.mk
include $(DESIGN_CONFIG)

CLOCK_DIR = $(CHECK_DIR)/clock
CLOCK_SPEF = $(wildcard $(basename $(CLOCK_DB)).spef)

# One openroad session for each corner: with both loaded, a divided or generated clock mixes
# the corners' latencies
.PHONY: clock-arrivals

clock-arrivals:
	@mkdir -p $(CLOCK_DIR)
	@status=0; \
	for corner in slow fast; do \
	  name=$(CLOCK_DIR)/$(DESIGN)_$$corner; \
	  CHECK_DB=$(CLOCK_DB) CHECK_SPEF="$(CLOCK_SPEF)" CHECK_CORNER=$$corner CHECK_CLOCK=$(CORE_CLOCK) \
	  CHECK_ARRIVALS=$$name.arrivals CHECK_REPORT=$$name.txt CHECK_BLOCK_TABLES="$(CLOCK_BLOCK_TABLES)" \
	  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  BANK_LEAD_LIMIT=$(BANK_LEAD_LIMIT) $(CHECK_OPENROAD) flow/checks/clock.tcl > $$name.log 2>&1 || status=1; \
	  if [ -f $$name.txt ]; then cat $$name.txt; else tail -n 5 $$name.log; echo "CLOCK FAIL ($(DESIGN), $$corner)"; fi; \
	done; \
	exit $$status

# DATA TRANSITIONS OF ONE LEVEL
.PHONY: slew-level

slew-level:
	@mkdir -p $(CHECK_DIR)
	@name=$(CHECK_DIR)/slew_$(DESIGN); \
	CHECK_DB=$(SLEW_DB) CHECK_SPEF=$(basename $(SLEW_DB)).spef SLEW_LIMIT=$(REPAIR_MAX_SLEW) CHECK_REPORT=$$name.txt \
	  $(CHECK_OPENROAD) flow/checks/slew.tcl > $$name.log 2>&1; status=$$?; \
	if [ -f $$name.txt ]; then cat $$name.txt; else tail -n 5 $$name.log; echo "SLEW FAIL ($(DESIGN))"; fi; \
	[ $$status -eq 0 ] && grep -q '^SLEW PASS' $$name.txt

# SPARE MAP OF ONE LEVEL
# SPARE_DB into SPARE_OUT_spares.csv, SPARE_OUT_spare_islands.csv and SPARE_OUT_spare_reach.csv, with
# the level's clocks, reach and judged area
.PHONY: spare-level

spare-level:
	@mkdir -p $(CHECK_DIR) $(dir $(SPARE_OUT))
	@$(call check_step,$(SPARE_PYTHON) flow/scripts/spare_map.py $(SPARE_DB) $(SPARE_OUT)_spares.csv \
	  $(SPARE_OUT)_spare_islands.csv $(SPARE_OUT)_spare_reach.csv,spare_map_$(notdir $(SPARE_OUT)))

endif
