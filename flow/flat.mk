# FLAT TIMING
# The lanes' netlist and parasitics inside the top's, one corner and one mode in each sta session. Each session
# holds the whole design, so they run one after another.
.PHONY: flat-timing

FLAT_BUILD ?= $(PROJECT)/build/flat_timing
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func shift
FLAT_THREADS ?= 3
FLAT_LANE_VIEWS := $(PROJECT)/build/lane/views
FLAT_LANE_NETLIST ?= $(FLAT_LANE_VIEWS)/mactan_lane.v
FLAT_LANE_SPEF ?= $(FLAT_LANE_VIEWS)/mactan_lane.spef
FLAT_TOP_NETLIST ?= $(PROJECT)/build/top/results/asap7/mactan/base/6_final.v
FLAT_TOP_SPEF ?= $(PROJECT)/build/top/results/asap7/mactan/base/6_final.spef

flat-timing: $(if $(filter $(FLAT_LANE_VIEWS)/%,$(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF)),lane-views)
	mkdir -p $(FLAT_BUILD)
	status=0; \
	for corner in $(FLAT_CORNERS); do \
		for mode in $(FLAT_MODES); do \
			env TMPDIR=/tmp FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_PROJECT=$(PROJECT) \
				PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
				FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
				FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
				sta -no_splash -threads $(FLAT_THREADS) -exit $(PROJECT)/scripts/flat_timing.tcl \
				> $(FLAT_BUILD)/$${corner}_$${mode}.rpt 2>&1 || status=1; \
			sed -n '/^== flat timing/,/^== worst/{/^== worst/!p}' $(FLAT_BUILD)/$${corner}_$${mode}.rpt; \
			grep "^flat_timing:" $(FLAT_BUILD)/$${corner}_$${mode}.rpt || { tail -3 $(FLAT_BUILD)/$${corner}_$${mode}.rpt; status=1; }; \
		done; \
	done; \
	exit $$status
