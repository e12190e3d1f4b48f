TOP_CLOCK = $(TOP_BUILD)/clock
TOP_VIEWS = $(TOP_BUILD)/views
TOP_VIEW_CORNERS = SS TT FF

# LANE INSERTION
# The top's registers are clocked later than the lane pins by the lane's own
# insertion delay. It is measured on the database that gave the lane views,
# one corner a session, and only here.
TOP_LANE_INSERTION = $(TOP_CLOCK)/lane_insertion.txt

$(eval $(call top_stamp,lane_insertion,$(TOP_LANE_ODB) $(TOP_LANE_SDC) $(TOP_LANE_EXTRA_LIBS) \
	$(TOP_ROOT)/scripts/lane_insertion.tcl,1p))

$(TOP_LANE_INSERTION): $(TOP_STAMPS)/lane_insertion
	@mkdir -p $(TOP_CLOCK)
	rm -f $@
	for corner in $(TOP_VIEW_CORNERS); do \
	  env LANE_ODB=$(TOP_LANE_ODB) LANE_SDC=$(TOP_LANE_SDC) LANE_CORNER=$$corner \
	    LANE_INSERTION=$(TOP_CLOCK)/lane_insertion_$$corner.txt LANE_EXTRA_LIBS="$(TOP_LANE_EXTRA_LIBS)" \
	    PLATFORM_DIR=$(TOP_FLOW_HOME)/platforms/asap7 TMPDIR=/tmp \
	    openroad -no_init -threads 4 -exit $(TOP_ROOT)/scripts/lane_insertion.tcl \
	    > $(TOP_CLOCK)/lane_insertion_$$corner.log 2>&1 \
	  || { tail -5 $(TOP_CLOCK)/lane_insertion_$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_CLOCK)/lane_insertion_$(corner).txt) > $@.new
	mv $@.new $@
	cat $@

# STAGES
# Each stage hashes its hooks and its section of config.mk; the stage before
# it is a prerequisite by its database.
TOP_CTS_FILES = $(addprefix $(TOP_FLOW)/,cts_pre.tcl cts_post.tcl clock_trunk.tcl clock_report.tcl shift_hold.tcl)
$(eval $(call top_stamp,cts,$(TOP_CTS_FILES) $(TOP_LANE_INSERTION) $(TOP_SDC),/^# CLOCK TREE/$(TOP_COMMA)/^# ROUTING/p))
$(eval $(call top_stamp,route,$(TOP_FLOW)/global_route_pre.tcl $(TOP_FLOW)/global_route_post.tcl $(TOP_FLOW)/clock_report.tcl,/^# ROUTING/$(TOP_COMMA)/^# FINISH/p))
$(eval $(call top_stamp,eco,$(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_route.tcl $(TOP_FLOW)/clock_report.tcl $(TOP_SDC),1p))
$(eval $(call top_stamp,final,$(TOP_ROOT)/flow/vt_swap.tcl $(TOP_FLOW)/clock_trim.tcl $(TOP_FLOW)/final_report_post.tcl $(TOP_FLOW)/clock_report.tcl,/^# FINISH/$(TOP_COMMA)$$$$p))
$(eval $(call top_stamp,views,$(TOP_FLOW)/views.tcl $(TOP_SDC),1p))

$(TOP_STAMPS)/cts: $(TOP_LANE_INSERTION)

.PHONY: top-lane-insertion top-cts top-global-route top-route top-eco top-final top-views
top-lane-insertion: $(TOP_LANE_INSERTION)

# CLOCK TREE
top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold

# ROUTING
# Global routing repairs against the routed wires and reports the tree and
# the slack; detailed routing follows only on request.
top-global-route: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/route
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) do-5_1_grt

top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: private TOP_THREADS = 8
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINISH AND ECO
# The routed top is finished once (clock trim and Vt swap on the extracted
# tree), and the timing ECO starts from that database and its parasitics.
# The ECO's database is then finished again in place of 6_1_fill.odb, which
# for this platform is a copy of 5_route.odb. The first pass keeps its logs
# under the name of the ECO's input.
top-eco: $(TOP_RESULTS)/5_4_eco.odb
top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/5_4_eco_base.odb $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/6_final.gds: private TOP_THREADS = 8

$(TOP_RESULTS)/5_4_eco_base.odb: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/final
	rm -f $(TOP_RESULTS)/5_4_eco*
	$(TOP_ORFS) clean_finish
	$(TOP_ORFS) do-finish
	cp $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/5_4_eco_base.spef
	for log in $(TOP_BUILD)/logs/asap7/mactan/base/6_*.log; do \
	  cp $$log $(TOP_BUILD)/logs/asap7/mactan/base/5_4_eco_base_$${log##*/6_}; \
	done
	cp $(TOP_RESULTS)/6_final.odb $@

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_4_eco_base.odb $(TOP_STAMPS)/eco
	rm -f $(TOP_RESULTS)/5_4_eco_placed.odb $@
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_edit
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route
	test -f $@

# The lane's GDS is merged in, from the copy of the lane's hand-off set that the top was built on. TOP_GDS_WITHOUT_LANE = 1 streams the top with
# the lane as an empty cell while the lane has none; that GDS is not for sign-off.
TOP_LANE_GDS ?= $(TOP_LANE_VIEWS)/mactan_lane.gds
TOP_GDS_ARGS = TOP_LANE_GDS=$(TOP_LANE_GDS) $(if $(filter 1,$(TOP_GDS_WITHOUT_LANE)),TOP_GDS_WITHOUT_LANE=1)

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_4_eco.odb $(TOP_STAMPS)/final
	@test -f $(TOP_LANE_GDS) || test "$(TOP_GDS_WITHOUT_LANE)" = 1 \
	  || { echo "top-final: no lane GDS $(TOP_LANE_GDS); TOP_GDS_WITHOUT_LANE=1 streams an early top without it"; exit 1; }
	$(TOP_ORFS) clean_finish
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc
	$(TOP_ORFS) $(TOP_GDS_ARGS) do-6_final.sdc do-6_report elapsed
	$(TOP_ORFS) $(TOP_GDS_ARGS) do-gds

# HAND-OFF VIEWS
# Abstract, netlist, parasitics and constraints of the routed top, and one
# Liberty view a corner, each written in a session of its own.
top-views: $(TOP_VIEWS)/mactan.lef

$(TOP_VIEWS)/mactan.lef: $(TOP_RESULTS)/6_final.gds $(TOP_STAMPS)/views
	@mkdir -p $(TOP_VIEWS) $(TOP_BUILD)/logs
	rm -f $(TOP_VIEWS)/mactan*
	for corner in $(TOP_VIEW_CORNERS); do \
	  env TOP_ODB=$(TOP_RESULTS)/6_final.odb TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
	    TOP_SDC=$(TOP_ROOT)/constraints/mactan_func.sdc TOP_VIEWS=$(TOP_VIEWS) TOP_CORNER=$$corner \
	    TOP_LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS)) PLATFORM_DIR=$(TOP_FLOW_HOME)/platforms/asap7 TMPDIR=/tmp \
	    openroad -no_init -threads 4 -exit $(TOP_FLOW)/views.tcl > $(TOP_BUILD)/logs/views_$$corner.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/views_$$corner.log; rm -f $(TOP_VIEWS)/mactan*; exit 1; }; \
	done
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/mactan.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS)/mactan.spef
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_VIEWS)/mactan.sdc
	@for view in $(foreach corner,$(TOP_VIEW_CORNERS),mactan_$(corner).lib) mactan.sdc mactan.v mactan.spef mactan.lef; do \
	  test -s $(TOP_VIEWS)/$$view || { echo "top-views: $$view is missing"; rm -f $(TOP_VIEWS)/mactan*; exit 1; }; \
	done
	ls -l $(TOP_VIEWS)
