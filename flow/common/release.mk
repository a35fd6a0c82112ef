# RELEASE 1.3
# The base layers are built from the RTL in rtl/, which stays as released in 1.2. Release 1.3 changes
# the top in metal only: its RTL and bench changes are patches in eco/release_1_3 on a copy of rtl/
# and tb/, and the late-fix stage makes the change on the rebuilt base with the edit list there.
RELEASE = release_1_3
RELEASE_DIR = build/$(RELEASE)
RELEASE_SRC = $(RELEASE_DIR)/src
RELEASE_PATCHES = $(sort $(wildcard eco/$(RELEASE)/*.patch))
RELEASE_EDITS = eco/$(RELEASE)/navsari_msa.edits
RELEASE_TOP = build/navsari_msa_1_3

.PHONY: release-sources release-synth release-fix release-image check-base-digest release-signoff FORCE

# SOURCES
release-sources: $(RELEASE_SRC)/patched

$(RELEASE_DIR)/stamps/sources: FORCE
	@python3 flow/scripts/stamp.py $@ --files $(RELEASE_PATCHES) $(sort $(shell find rtl tb -type f))

# A hunk that does not apply exactly fails the copy
$(RELEASE_SRC)/patched: $(RELEASE_DIR)/stamps/sources
	@rm -rf $(RELEASE_SRC)
	@mkdir -p $(RELEASE_SRC)
	@cp -r rtl tb $(RELEASE_SRC)/
	@for patch in $(RELEASE_PATCHES); do \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(RELEASE_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "[release] $(RELEASE_SRC) from rtl/, tb/ and $(notdir $(RELEASE_PATCHES))"

# SYNTHESIS
# The top's 1.3 RTL by the base's own synthesis script, for the equivalence check; the layout does
# not use this netlist
# The station is hardened, so its sources give way to its Liberty view, as in the base's synthesis
RELEASE_DESIGN_FILES = $(shell python3 flow/scripts/design_files.py designs/navsari_msa.json)
RELEASE_RTL_FILES = $(foreach file,$(RELEASE_DESIGN_FILES),$(if $(findstring /rtl/station/,$(file)),,$(file)))

release-synth: release-sources
	@$(TOP_LEVEL) RESYNTH_DIR=$(RELEASE_TOP)/synth RESYNTH_FILES="$(RELEASE_RTL_FILES)" resynth

# METAL FIX
# The edit list on the rebuilt base's final database
release-fix:
	@$(FIX_LEVEL) DESIGN_CONFIG=flow/navsari_msa/config.mk FIX_ROOT=build VIEWS=build/msa_station_views \
	  FIX_START=build/navsari_msa/6_final.odb FIX_EDITS=$(RELEASE_EDITS) FIX_DIR=$(RELEASE_TOP) fix

release-image:
	@$(FIX_LEVEL) DESIGN_CONFIG=flow/navsari_msa/config.mk FIX_ROOT=build VIEWS=build/msa_station_views \
	  FIX_START=build/navsari_msa/6_final.odb FIX_EDITS=$(RELEASE_EDITS) FIX_DIR=$(RELEASE_TOP) fix-image

# BASE DIGEST
# The rebuilt base must be release 1.2's layout at both levels: its final DEFs, comment lines left
# out, against the digest written from release 1.2's (flow/scripts/def_digest.py)
BASE_DIGEST = eco/$(RELEASE)/base_1_2.digest

check-base-digest:
	@python3 flow/scripts/def_digest.py --check $(BASE_DIGEST) msa_station=build/msa_station/6_final.def \
	  navsari_msa=build/navsari_msa/6_final.def

# SIGN-OFF
# The top's configuration judges release 1.3: the design's RTL is the patched copy, the reference
# netlist its resynthesis and the layout the late fix, frozen against the rebuilt base
release-signoff: release-sources release-synth
	@test -f $(RELEASE_TOP)/6_final.odb || { echo "no late fix in $(RELEASE_TOP)"; exit 1; }
	signoff run signoff/navsari_msa.toml -j 8 --out build/signoff/navsari_msa_full $(SIGNOFF_ARGS)
