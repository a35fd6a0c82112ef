export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

LEVEL = $(MAKE) --no-print-directory -f flow/common/stages.mk
include flow/common/top.mk

.PHONY: ci-flow clean-station signoff pictures

station-%:
	$(LEVEL) DESIGN_CONFIG=flow/msa_station/config.mk $*

top-%:
	$(TOP_LEVEL) $*

# CI
ci-flow:
	$(LEVEL) DESIGN_CONFIG=flow/msa_station/config.mk check constraints

clean-station:
	rm -rf build/msa_station/[0-9]* build/msa_station/stamps build/msa_station/logs build/msa_station/reports

# PICTURES
# The placed, routed, and spare and decap pictures of both levels go into runs/, with a small copy
# of the top's routed picture for the README
pictures:
	$(LEVEL) DESIGN_CONFIG=flow/msa_station/config.mk image final-image spares-image
	$(TOP_LEVEL) image final-image spares-image
	cp build/msa_station/msa_station_placed.png runs/msa_station_placed.png
	cp build/navsari_msa/navsari_msa_placed.png runs/navsari_msa_placed.png
	cp build/msa_station/msa_station_routed.png runs/msa_station_routed.png
	cp build/msa_station/msa_station_spares.png runs/msa_station_spares.png
	cp build/navsari_msa/navsari_msa_routed.png runs/navsari_msa_routed.png
	cp build/navsari_msa/navsari_msa_spares.png runs/navsari_msa_spares.png
	convert build/navsari_msa/navsari_msa_routed.png -resize 960x runs/navsari_msa_routed_small.png

# SIGN-OFF
# Every level to GDS, the sign-off command on each, and the project's own checks. A failing part
# does not stop the rest; make fails at the end if any part failed. SIGNOFF_ARGS passes options to
# each sign-off run, such as --record after a change that moves the recorded figures. The station's
# sign-off runs beside the top's build, and the own checks beside the top's sign-off, each with its
# log under build/; the thread counts keep each pair within the machine's cores.
OWN_CHECKS = check-base-digest check-fourstate check-scan-station check-scan-top check-clock check-hold-buffers check-slew \
  check-outline check-tm2-spacing check-spare-reach check-revision flat-timing

signoff:
	@mkdir -p build; status=0; \
	$(LEVEL) DESIGN_CONFIG=flow/msa_station/config.mk gds || status=1; \
	$(LEVEL) DESIGN_CONFIG=flow/msa_station/config.mk signoff SIGNOFF_THREADS=6 > build/signoff_msa_station.log 2>&1 & \
	station=$$!; \
	$(TOP_LEVEL) gds || status=1; \
	wait $$station || status=1; \
	cat build/signoff_msa_station.log; \
	$(TOP_LEVEL) signoff > build/signoff_navsari_msa.log 2>&1 & \
	top=$$!; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "make signoff: $$check failed"; }; \
	done; \
	wait $$top || status=1; \
	cat build/signoff_navsari_msa.log; \
	exit $$status

include flow/common/checks.mk
include flow/common/flat.mk
include flow/common/handoff.mk
include flow/common/fix.mk
include flow/common/power.mk
