# SIGN-OFF
# Both levels to GDS and views, sign-off's runs of both, flat timing, the scan and reset simulations and our target
# scripts, one step after another. Each step is a make of its own, so that a step reads what the steps before it
# wrote (the top's files follow the lane's final database only once it exists) and a failed step does not stop the
# rest. This takes hours and runs outside CI.
.PHONY: signoff signoff-lane signoff-top lane-floorplan-check top-floorplan-check vt-share-check \
	lane-clock-report top-clock-report

SIGNOFF_BUILD ?= $(PROJECT)/build/signoff_steps
SIGNOFF_SUMMARY = $(SIGNOFF_BUILD)/summary.txt
SIGNOFF_STEPS = lane-final lane-views top-final top-views signoff-lane signoff-top flat-timing \
	scan-sim-lane scan-sim-top xcheck-lane xcheck-top \
	lane-floorplan-check top-floorplan-check vt-share-check lane-clock-report top-clock-report
# Not $(MAKE) by name, so that make -n prints the steps instead of running them.
SIGNOFF_MAKE = $(MAKE) --no-print-directory -f $(PROJECT)/Makefile

signoff:
	rm -rf $(SIGNOFF_BUILD)
	mkdir -p $(SIGNOFF_BUILD)/logs
	printf 'commit %s with %s paths changed or new, started %s\n' "$$(git -C $(PROJECT) rev-parse --short HEAD)" \
		"$$(git -C $(PROJECT) status --porcelain | wc -l)" "$$(date -u '+%F %T UTC')" > $(SIGNOFF_SUMMARY)
	status=0; \
	for step in $(SIGNOFF_STEPS); do \
		start=$$(date +%s); \
		if $(SIGNOFF_MAKE) $$step > $(SIGNOFF_BUILD)/logs/$$step.log 2>&1; then outcome=pass; else outcome=FAIL; status=1; fi; \
		printf '%-22s %-4s %7d s  logs/%s.log\n' $$step $$outcome $$(( $$(date +%s) - start )) $$step \
			| tee -a $(SIGNOFF_SUMMARY); \
	done; \
	if [ $$status = 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "signoff steps: $$verdict" | tee -a $(SIGNOFF_SUMMARY); \
	exit $$status

# SIGN-OFF RUNS
# The lane's run comes first, since the top's levels check reads it. SIGNOFF OPEN exits 0 but is not signed off,
# so a step passes only on SIGNOFF PASS.
SIGNOFF_JOBS ?= 4

signoff-lane: | $(SIGNOFF_BUILD)
	cd $(PROJECT) && signoff run signoff/mactan_lane.toml --out build/signoff/mactan_lane -j $(SIGNOFF_JOBS) 2>&1 \
		| tee $(SIGNOFF_BUILD)/signoff_lane.log
	tail -1 $(SIGNOFF_BUILD)/signoff_lane.log | grep -q "^SIGNOFF PASS"

signoff-top: | $(SIGNOFF_BUILD)
	cd $(PROJECT) && signoff run signoff/mactan.toml --out build/signoff/mactan -j $(SIGNOFF_JOBS) 2>&1 \
		| tee $(SIGNOFF_BUILD)/signoff_top.log
	tail -1 $(SIGNOFF_BUILD)/signoff_top.log | grep -q "^SIGNOFF PASS"

$(SIGNOFF_BUILD):
	mkdir -p $@

# TARGET SCRIPTS
# The databases default to the routed ones; pointing these at a placed database checks the scripts early. The
# SLVT limit is the base revision's.
SIGNOFF_LANE_ODB ?= $(LANE_RESULTS)/6_final.odb
SIGNOFF_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
SIGNOFF_SLVT_LIMIT ?= 15
SIGNOFF_THREADS ?= 2
SIGNOFF_OPENROAD = env TMPDIR=/tmp openroad -no_init -threads $(SIGNOFF_THREADS) -exit

lane-floorplan-check: | $(SIGNOFF_BUILD)
	$(SIGNOFF_OPENROAD) -python $(PROJECT)/scripts/check_floorplan.py $(SIGNOFF_LANE_ODB) $(LANE_CONFIG) \
		> $(SIGNOFF_BUILD)/lane_floorplan.rpt 2>&1 || { grep -v "^pass" $(SIGNOFF_BUILD)/lane_floorplan.rpt | tail -20; exit 1; }
	grep "utilization\|CHECK" $(SIGNOFF_BUILD)/lane_floorplan.rpt

top-floorplan-check: | $(SIGNOFF_BUILD)
	$(SIGNOFF_OPENROAD) -python $(PROJECT)/scripts/check_top_floorplan.py $(SIGNOFF_TOP_ODB) \
		> $(SIGNOFF_BUILD)/top_floorplan.rpt 2>&1 || { grep -v "^pass" $(SIGNOFF_BUILD)/top_floorplan.rpt | tail -20; exit 1; }
	grep "^die\|^note\|^check_top_floorplan" $(SIGNOFF_BUILD)/top_floorplan.rpt

# The lane alone, then the top's own cells and the whole chip with the lane's counts.
vt-share-check: | $(SIGNOFF_BUILD)
	status=0; \
	$(SIGNOFF_OPENROAD) -python $(PROJECT)/scripts/vt_share.py $(SIGNOFF_LANE_ODB) $(SIGNOFF_SLVT_LIMIT) \
		> $(SIGNOFF_BUILD)/vt_share_lane.rpt 2>&1 || status=1; \
	$(SIGNOFF_OPENROAD) -python $(PROJECT)/scripts/vt_share.py $(SIGNOFF_TOP_ODB) $(SIGNOFF_SLVT_LIMIT) $(SIGNOFF_LANE_ODB) \
		> $(SIGNOFF_BUILD)/vt_share_top.rpt 2>&1 || status=1; \
	grep -h "cells\|FAIL\|^note\|^vt_share" $(SIGNOFF_BUILD)/vt_share_lane.rpt $(SIGNOFF_BUILD)/vt_share_top.rpt; \
	exit $$status

# CLOCK REPORTS
# One session for each corner and mode. A final database must come with its extracted parasitics; an earlier one
# is read with placement estimates.
SIGNOFF_CORNERS ?= SS FF
SIGNOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
SIGNOFF_RAM_LIB = $(SIGNOFF_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
SIGNOFF_LANE_VIEWS ?= $(TOP_LANE_VIEWS)
signoff_spef = $(if $(filter 6_final.odb,$(notdir $(1))),$(1:.odb=.spef),$(wildcard $(1:.odb=.spef)))

# $(1) level, $(2) database, $(3) constraints prefix, $(4) extra Liberty with CORNER for the corner
define signoff_clock_report
	mkdir -p $(SIGNOFF_BUILD)/clock
	status=0; \
	for corner in $(SIGNOFF_CORNERS); do \
		for mode in func shift; do \
			report=$(SIGNOFF_BUILD)/clock/$(1)_$${mode}_$$corner.rpt; \
			env CLOCK_ODB=$(2) CLOCK_SPEF="$(call signoff_spef,$(2))" CLOCK_SDC=$(3)_$$mode.sdc \
				CLOCK_CORNER=$$corner CLOCK_EXTRA_LIBS="$(subst CORNER,$$corner,$(4))" \
				CLOCK_BUILD=$(SIGNOFF_BUILD)/clock PLATFORM_DIR=$(SIGNOFF_PLATFORM) \
				$(SIGNOFF_OPENROAD) $(PROJECT)/scripts/clock_report.tcl > $$report 2>&1 || status=1; \
			if grep -q "^== clock report" $$report; then sed -n '/^== clock report/,$$p' $$report; else tail -5 $$report; fi; \
		done; \
	done; \
	exit $$status
endef

lane-clock-report: | $(SIGNOFF_BUILD)
	$(call signoff_clock_report,lane,$(SIGNOFF_LANE_ODB),$(PROJECT)/constraints/mactan_lane,$(SIGNOFF_RAM_LIB))

top-clock-report: | $(SIGNOFF_BUILD)
	$(call signoff_clock_report,top,$(SIGNOFF_TOP_ODB),$(PROJECT)/constraints/mactan,$(SIGNOFF_LANE_VIEWS)/mactan_lane_CORNER.lib)
