SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_BUILD ?= $(SIM_ROOT)/build/sim_check
SIM_PYTHON ?= python3

# NETLISTS
# The routed netlists by default. sim-netlists writes netlists from other databases, the placed ones unless
# SIM_LANE_ODB and SIM_TOP_ODB name others, and SIM_LANE_NETLIST and SIM_TOP_NETLIST then point at them.
SIM_LANE_NETLIST ?= $(SIM_ROOT)/build/lane/results/asap7/mactan_lane/base/6_final.v
SIM_TOP_NETLIST ?= $(SIM_ROOT)/build/top/results/asap7/mactan/base/6_final.v
SIM_LANE_ODB ?= $(SIM_ROOT)/build/lane/results/asap7/mactan_lane/base/3_place.odb
SIM_TOP_ODB ?= $(SIM_ROOT)/build/top/results/asap7/mactan/base/3_place.odb
SIM_LANE_WRITTEN = $(SIM_BUILD)/netlists/lane_$(basename $(notdir $(SIM_LANE_ODB))).v
SIM_TOP_WRITTEN = $(SIM_BUILD)/netlists/top_$(basename $(notdir $(SIM_TOP_ODB))).v

# The stitcher's chain reports give the expected chains.
SIM_LANE_CHAIN_REPORT ?= $(SIM_ROOT)/build/lane/scan_chains.rpt
SIM_TOP_CHAIN_REPORT ?= $(SIM_ROOT)/build/top/reports/scan_chain_8.rpt

# Icarus compiles each lane netlist instance on its own, about 2 GB each: each top run takes this many
# lanes from the netlist and the rest from the lane RTL.
SIM_NETLIST_LANES ?= 2

.PHONY: sim-netlists scan-sim-lane scan-sim-top xcheck-lane xcheck-top

# A netlist is written under another name first, so that a failed write leaves none behind.
define sim_write_netlist
	test -f $(1) || { echo "sim-netlists: no database $(1)"; exit 1; }
	printf 'read_db %s\nwrite_verilog %s.part\n' $(1) $(2) > $(2).tcl
	env TMPDIR=/tmp openroad -no_init -threads 1 -exit $(2).tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
	mv $(2).part $(2)
endef

sim-netlists:
	mkdir -p $(SIM_BUILD)/netlists
	$(call sim_write_netlist,$(SIM_LANE_ODB),$(SIM_LANE_WRITTEN))
	$(call sim_write_netlist,$(SIM_TOP_ODB),$(SIM_TOP_WRITTEN))

# SCAN SHIFT
scan-sim-lane:
	$(SIM_PYTHON) $(SIM_ROOT)/scripts/scan_shift.py --level lane --netlist $(SIM_LANE_NETLIST) \
		--chain-report $(SIM_LANE_CHAIN_REPORT) --build $(SIM_BUILD)/scan_lane

scan-sim-top:
	$(SIM_PYTHON) $(SIM_ROOT)/scripts/scan_shift.py --level top --netlist $(SIM_TOP_NETLIST) \
		--lane-netlist $(SIM_LANE_NETLIST) --chain-report $(SIM_TOP_CHAIN_REPORT) \
		--lane-chain-report $(SIM_LANE_CHAIN_REPORT) --build $(SIM_BUILD)/scan_top

# RESET
xcheck-lane:
	$(SIM_PYTHON) $(SIM_ROOT)/scripts/reset_xcheck.py --level lane --netlist $(SIM_LANE_NETLIST) \
		--build $(SIM_BUILD)/xcheck_lane

xcheck-top:
	$(SIM_PYTHON) $(SIM_ROOT)/scripts/reset_xcheck.py --level top --netlist $(SIM_TOP_NETLIST) \
		--lane-netlist $(SIM_LANE_NETLIST) --netlist-lanes $(SIM_NETLIST_LANES) --build $(SIM_BUILD)/xcheck_top
