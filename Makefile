COMMA := ,
PROJECT := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

.DEFAULT_GOAL := help
.PHONY: help ci ci-flow lane-synth lane-floorplan lane-global-place lane-place lane-cts lane-global-route lane-route \
	lane-eco lane-final lane-status lane-report lane-picture lane-clean

help:
	@echo "lane-synth lane-floorplan lane-global-place lane-place lane-status lane-report lane-picture ci-flow ci"

# LANE FLOW
# Each stage runs again only when the hash of its inputs, and of the stages before it, changes.
LANE_CONFIG := $(PROJECT)/flow/lane/config.mk
LANE_BUILD := $(PROJECT)/build/lane
LANE_STAMPS := $(LANE_BUILD)/stamps
LANE_RESULTS := $(LANE_BUILD)/results/asap7/mactan_lane/base
LANE_THREADS := 6
# The platform sets DONT_USE_CELLS itself, so only make's command line can add DFFHQx4, which has no scan twin.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The lane's ORFS runs see a clean environment, so nothing that another level's settings export reaches them.
LANE_ORFS = env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp LANG=C.UTF-8 \
	FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) OMP_NUM_THREADS=$(LANE_THREADS) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_BUILD) NUM_CORES=$(LANE_THREADS) \
	DONT_USE_CELLS='$(LANE_DONT_USE)'
LANE_OPENROAD = env TMPDIR=/tmp OMP_NUM_THREADS=$(LANE_THREADS) openroad -no_init -threads $(LANE_THREADS) -exit

# A stage's key covers the key before it, its own scripts and its section of config.mk.
lane_key = $(shell (echo '$(1)'; cat $(2); sed -n '$(3)' $(LANE_CONFIG)) | sha256sum | cut -c1-16)

LANE_RTL := $(shell python3 $(PROJECT)/flow/lane/rtl_files.py $(PROJECT)/rtl mactan_lane)
LANE_SYNTH_KEY := $(call lane_key,$(LANE_DONT_USE),$(LANE_RTL) $(PROJECT)/flow/lane/rtl_files.py \
	$(PROJECT)/constraints/mactan_lane_func.sdc,1$(COMMA)/^# FLOORPLAN/p)
LANE_FLOORPLAN_KEY := $(call lane_key,$(LANE_SYNTH_KEY),$(PROJECT)/flow/lane/floorplan.py \
	$(PROJECT)/flow/lane/floorplan_place.tcl $(PROJECT)/flow/lane/pdn.tcl \
	$(PROJECT)/flow/lane/scan_swap.tcl $(PROJECT)/flow/scan/scan_insert.tcl,/^# FLOORPLAN/$(COMMA)/^# PLACEMENT/p)
LANE_GLOBAL_PLACE_KEY := $(call lane_key,$(LANE_FLOORPLAN_KEY),$(PROJECT)/flow/lane/scan_stitch.tcl,/^# PLACEMENT/$(COMMA)/^# CLOCK TREE/p)
LANE_PLACE_KEY := $(call lane_key,$(LANE_GLOBAL_PLACE_KEY),$(PROJECT)/flow/lane/detail_place_post.tcl,/^# PLACEMENT/$(COMMA)/^# CLOCK TREE/p)

LANE_CTS_KEY := $(call lane_key,$(LANE_PLACE_KEY),$(PROJECT)/flow/lane/cts_pre.tcl $(PROJECT)/flow/lane/cts_post.tcl $(PROJECT)/flow/lane/clock_balance.tcl,/^# CLOCK TREE/$(COMMA)/^# ROUTING/p)
LANE_GLOBAL_ROUTE_KEY := $(call lane_key,$(LANE_CTS_KEY),$(PROJECT)/flow/lane/global_route_pre.tcl $(PROJECT)/flow/lane/global_route_post.tcl,/^# ROUTING/$(COMMA)/^# FINISH/p)
LANE_ROUTE_KEY := $(call lane_key,$(LANE_GLOBAL_ROUTE_KEY),,/^# ROUTING/$(COMMA)/^# FINISH/p)
LANE_ECO_KEY := $(call lane_key,$(LANE_ROUTE_KEY),$(addprefix $(PROJECT)/flow/lane/,eco.tcl eco_timing.tcl eco_route.tcl \
	eco_report.tcl),/^# ROUTING/$(COMMA)/^# FINISH/p)
LANE_FINAL_KEY := $(call lane_key,$(LANE_ECO_KEY),$(PROJECT)/flow/lane/final_vt_swap.tcl $(PROJECT)/flow/vt_swap.tcl,/^# FINISH/$(COMMA)$$p)

lane-synth: $(LANE_STAMPS)/synth-$(LANE_SYNTH_KEY)
lane-floorplan: $(LANE_STAMPS)/floorplan-$(LANE_FLOORPLAN_KEY)
lane-global-place: $(LANE_STAMPS)/global_place-$(LANE_GLOBAL_PLACE_KEY)
lane-place: $(LANE_STAMPS)/place-$(LANE_PLACE_KEY)
lane-cts: $(LANE_STAMPS)/cts-$(LANE_CTS_KEY)
lane-global-route: $(LANE_STAMPS)/global_route-$(LANE_GLOBAL_ROUTE_KEY)
lane-route: $(LANE_STAMPS)/route-$(LANE_ROUTE_KEY)
lane-eco: $(LANE_STAMPS)/eco-$(LANE_ECO_KEY)
lane-final: $(LANE_STAMPS)/final-$(LANE_FINAL_KEY)

# Which stages are current, by the keys of their inputs.
lane-status:
	@for stage in synth-$(LANE_SYNTH_KEY) floorplan-$(LANE_FLOORPLAN_KEY) \
		global_place-$(LANE_GLOBAL_PLACE_KEY) place-$(LANE_PLACE_KEY) cts-$(LANE_CTS_KEY) \
		global_route-$(LANE_GLOBAL_ROUTE_KEY) route-$(LANE_ROUTE_KEY) eco-$(LANE_ECO_KEY) final-$(LANE_FINAL_KEY); do \
		if [ -f $(LANE_STAMPS)/$$stage ]; then echo "current  $$stage"; else echo "to run   $$stage"; fi; \
	done

$(LANE_STAMPS)/synth-%:
	rm -f $(LANE_STAMPS)/synth-* $(LANE_STAMPS)/floorplan-* $(LANE_STAMPS)/global_place-* $(LANE_STAMPS)/place-*
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) synth
	$(LANE_OPENROAD) -python $(PROJECT)/flow/lane/unit_cells.py $(LANE_RESULTS)/1_synth.odb \
		| tee $(LANE_BUILD)/unit_cells.rpt
	mkdir -p $(LANE_STAMPS) && touch $@

$(LANE_STAMPS)/floorplan-%: $(LANE_STAMPS)/synth-$(LANE_SYNTH_KEY)
	rm -f $(LANE_STAMPS)/floorplan-* $(LANE_STAMPS)/global_place-* $(LANE_STAMPS)/place-*
	mkdir -p $(LANE_BUILD)/floorplan
	$(LANE_OPENROAD) -python $(PROJECT)/flow/lane/floorplan.py $(LANE_RESULTS)/1_synth.odb \
		$(LANE_CONFIG) $(PROJECT)/flow/lane/pdn.tcl $(LANE_BUILD)/floorplan
	$(LANE_ORFS) clean_floorplan
	$(LANE_ORFS) do-floorplan
	touch $@

$(LANE_STAMPS)/global_place-%: $(LANE_STAMPS)/floorplan-$(LANE_FLOORPLAN_KEY)
	rm -f $(LANE_STAMPS)/global_place-* $(LANE_STAMPS)/place-*
	$(LANE_ORFS) clean_place
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(LANE_STAMPS)/place-%: $(LANE_STAMPS)/global_place-$(LANE_GLOBAL_PLACE_KEY)
	rm -f $(LANE_STAMPS)/place-*
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# The tree and routing run on eight threads, beside the reports and views that the other stages leave time for.
LANE_LATE_STAGES := $(LANE_STAMPS)/cts-% $(LANE_STAMPS)/global_route-% $(LANE_STAMPS)/route-% $(LANE_STAMPS)/eco-% \
	$(LANE_STAMPS)/final-%
$(LANE_LATE_STAGES): LANE_THREADS := 8
# Detailed routing held 47 GB at the end of its first pass in run r5, and the same memory at 10% on four
# threads as on eight. The build machine needs swap beside its 47 GB of memory for it.

$(LANE_STAMPS)/cts-%: $(LANE_STAMPS)/place-$(LANE_PLACE_KEY)
	rm -f $(LANE_STAMPS)/cts-* $(LANE_STAMPS)/global_route-* $(LANE_STAMPS)/route-* $(LANE_STAMPS)/eco-* $(LANE_STAMPS)/final-*
	$(LANE_ORFS) clean_cts
	$(LANE_ORFS) do-cts
	touch $@

$(LANE_STAMPS)/global_route-%: $(LANE_STAMPS)/cts-$(LANE_CTS_KEY)
	rm -f $(LANE_STAMPS)/global_route-* $(LANE_STAMPS)/route-* $(LANE_STAMPS)/eco-* $(LANE_STAMPS)/final-*
	$(LANE_ORFS) clean_route
	$(LANE_ORFS) do-5_1_grt
	touch $@

$(LANE_STAMPS)/route-%: $(LANE_STAMPS)/global_route-$(LANE_GLOBAL_ROUTE_KEY)
	rm -f $(LANE_STAMPS)/route-* $(LANE_STAMPS)/eco-* $(LANE_STAMPS)/final-*
	$(LANE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The ECO reads the filled routed database and writes 5_4_eco.odb beside it. Edits, routing and the timing
# report each take a session of their own: with the timing data still loaded, detailed routing needed 61 GB
# and swapped for most of its run. The finishing stage reads the ECO's database in place of 5_route.odb.
$(LANE_STAMPS)/eco-%: $(LANE_STAMPS)/route-$(LANE_ROUTE_KEY)
	rm -f $(LANE_STAMPS)/eco-* $(LANE_STAMPS)/final-* $(LANE_RESULTS)/5_4_eco*.odb
	$(LANE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/lane/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_edit
	$(LANE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/lane/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route
	test -f $(LANE_RESULTS)/5_4_eco.odb
	$(LANE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/lane/eco_report.tcl RUN_LOG_NAME_STEM=5_4_eco_report
	touch $@

$(LANE_STAMPS)/final-%: $(LANE_STAMPS)/eco-$(LANE_ECO_KEY)
	rm -f $(LANE_STAMPS)/final-*
	cp $(LANE_RESULTS)/5_4_eco.odb $(LANE_RESULTS)/5_route.odb
	$(LANE_ORFS) clean_finish
	$(LANE_ORFS) do-finish do-gds
	touch $@

# LANE REPORTS
LANE_PLACED := $(LANE_RESULTS)/3_5_place_dp.odb

lane-report: lane-place
	for period in 978.8 941; do \
		$(LANE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/lane/report_timing.tcl RUN_LOG_NAME_STEM=placed_timing_$$period \
			LANE_REPORT_ODB=$(LANE_PLACED) LANE_REPORT_PERIOD=$$period > $(LANE_BUILD)/placed_timing_$$period.rpt; \
	done
	$(LANE_OPENROAD) -python $(PROJECT)/flow/lane/unit_cells.py $(LANE_PLACED) > $(LANE_BUILD)/placed_cells.rpt
	$(LANE_OPENROAD) -python $(PROJECT)/scripts/check_floorplan.py $(LANE_PLACED) $(LANE_CONFIG) \
		> $(LANE_BUILD)/placed_floorplan.rpt
	$(LANE_OPENROAD) -python $(PROJECT)/scripts/vt_share.py $(LANE_PLACED) 15 > $(LANE_BUILD)/placed_vt.rpt

lane-picture: lane-place
	$(LANE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/lane/picture.tcl RUN_LOG_NAME_STEM=picture \
		LANE_REPORT_ODB=$(LANE_PLACED) LANE_PICTURE=$(LANE_BUILD)/placed_lane.png

lane-clean:
	rm -rf $(LANE_BUILD)

# CI
# The lane through global placement, then its constraints, placement and grid, its floorplan and sign-off's early checks.
LANE_GLOBAL_PLACED := $(LANE_RESULTS)/3_3_place_gp.odb
LANE_SIGNOFF_CONFIG ?= signoff/mactan_lane.toml
ci-flow: lane-global-place
	pids=""; \
	for job in func shift VDD VSS; do \
		$(LANE_ORFS) run NUM_CORES=1 RUN_SCRIPT=$(PROJECT)/flow/lane/check_placed.tcl RUN_LOG_NAME_STEM=check_$$job \
			LANE_CHECK_ODB=$(LANE_GLOBAL_PLACED) LANE_CHECK_JOB=$$job > $(LANE_BUILD)/check_$$job.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^FAIL\|^CHECK\|^Error" $(LANE_BUILD)/check_*.log || true; exit $$status
	status=0; $(LANE_OPENROAD) -python $(PROJECT)/scripts/check_floorplan.py $(LANE_GLOBAL_PLACED) $(LANE_CONFIG) \
		> $(LANE_BUILD)/check_floorplan.log 2>&1 || status=1; \
	grep "FAIL\|CHECK\|utilization" $(LANE_BUILD)/check_floorplan.log; exit $$status
	test -f $(LANE_SIGNOFF_CONFIG)
	signoff run $(LANE_SIGNOFF_CONFIG) --early $(LANE_GLOBAL_PLACED)

-include $(PROJECT)/flow/lane/views.mk
-include $(PROJECT)/flow/flat.mk
-include $(PROJECT)/flow/sim.mk
-include $(PROJECT)/flow/top/top.mk
-include $(PROJECT)/flow/signoff.mk

# CI CHECKS
# The model and bench checks run first, since they take minutes and the flow takes most of an hour.
.PHONY: ci-model ci-bench ci-mutants ci-top-early
ci-model:
	python3 tests/test_model.py

ci-bench:
	signoff run signoff/mactan_lane.toml --only lock,design,bench,coverage --out build/signoff/ci_lane_bench -j 4
	signoff run signoff/mactan.toml --only lock,design,bench,coverage --out build/signoff/ci_top_bench -j 4

# The top takes the lane's views from the database that ci-flow has just placed, which does not exist when make
# reads this file, so the top is made by a second make.
ci-top-early: ci-flow
	$(MAKE) --no-print-directory top-synth TOP_LANE_ODB=$(LANE_GLOBAL_PLACED)
	signoff run signoff/mactan.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ci_top_early

# Mutant runs use four threads beside the lane flow's six, so they run alongside it.
ci-mutants:
	signoff run signoff/mactan_lane.toml --only mutants --out build/signoff/ci_lane_mutants -j 4
	signoff run signoff/mactan.toml --only mutants --out build/signoff/ci_top_mutants -j 4

ci:
	$(MAKE) --no-print-directory ci-model ci-bench
	$(MAKE) --no-print-directory -j 2 ci-mutants ci-top-early
