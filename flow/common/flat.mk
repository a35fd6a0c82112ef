# FLAT TIMING
# Both levels in one netlist with their extracted parasitics, the station linked from its own
# netlist under each instance. One OpenSTA session for each mode and corner, so that a corner's
# latencies never mix with another's. Each prints one result line and the make fails on a miss.
.PHONY: flat-timing

FLAT_TOP_NETLIST ?= build/navsari_msa/6_final.v
FLAT_TOP_SPEF ?= build/navsari_msa/6_final.spef
FLAT_STATION_NETLIST ?= build/msa_station/6_final.v
FLAT_STATION_SPEF ?= build/msa_station/6_final.spef
FLAT_BUDGETS ?= signoff/msa_station.toml
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_DIR = build/checks/flat

flat-timing:
	@$(MAKE) --no-print-directory -f flow/common/flat.mk FLAT_LEVEL=1 flat-sessions

ifdef FLAT_LEVEL

PYTHON ?= python3
include flow/common/platform.mk

# Each session reads the kit's views of one corner: the station's own Liberty stays out
FLAT_LIBS_slow = $(SLOW_LIBS)
FLAT_LIBS_fast = $(FAST_LIBS)

.PHONY: flat-sessions

flat-sessions:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    case $$corner in slow) libs="$(FLAT_LIBS_slow)";; fast) libs="$(FLAT_LIBS_fast)";; *) libs="";; esac; \
	    name=$(FLAT_DIR)/$${mode}_$$corner; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_CLOCK=core_clk \
	    FLAT_TOP=navsari_msa FLAT_STATION=msa_station FLAT_SDC=constraints/navsari_msa.$$mode.sdc \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_STATION_NETLIST=$(FLAT_STATION_NETLIST) FLAT_STATION_SPEF=$(FLAT_STATION_SPEF) \
	    FLAT_BUDGETS=$(FLAT_BUDGETS) FLAT_REPORT=$$name PYTHON=$(PYTHON) \
	    sta -no_splash -exit flow/checks/flat_timing.tcl > $$name.log 2>&1 || status=1; \
	    if [ -f $$name.summary ]; then cat $$name.summary; else tail -n 5 $$name.log; echo "FLAT FAIL ($$mode, $$corner)"; status=1; fi; \
	    echo; \
	  done; \
	done; \
	exit $$status

endif
