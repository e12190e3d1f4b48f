# LANE VIEWS
# The key covers the content of the routed files and of the scripts. Hashing the routed files takes seconds, so
# the key is computed only when lane-views runs.
.PHONY: lane-views

LANE_VIEWS := $(LANE_BUILD)/views
LANE_FINAL := $(LANE_RESULTS)/6_final
LANE_VIEWS_CORNERS := SS TT FF
LANE_VIEWS_FILES := mactan_lane.gds mactan_lane.lef mactan_lane.v mactan_lane.spef mactan_lane.sdc \
	$(foreach corner,$(LANE_VIEWS_CORNERS),mactan_lane_$(corner).lib)
LANE_VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
LANE_VIEWS_EXTRA_LIBS := $(LANE_VIEWS_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
LANE_VIEWS_SDC := $(PROJECT)/constraints/mactan_lane_func.sdc
LANE_VIEWS_SCRIPTS := $(PROJECT)/flow/lane/views.mk $(PROJECT)/flow/top/lane_views.tcl $(PROJECT)/flow/lane/extract.tcl \
	$(LANE_VIEWS_SDC) $(LANE_VIEWS_EXTRA_LIBS) $(LANE_VIEWS_PLATFORM)/rcx_patterns.rules
LANE_VIEWS_KEY = $(shell cat $(wildcard $(addprefix $(LANE_FINAL).,odb v gds spef)) $(LANE_VIEWS_SCRIPTS) \
	| sha256sum | cut -c1-16)
LANE_VIEWS_LOGS := $(LANE_BUILD)/logs/views

lane-views:
	@for file in $(addprefix $(LANE_FINAL).,odb v gds); do \
		test -f $$file || { echo "lane-views: $$file is missing"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory -f $(PROJECT)/Makefile $(LANE_STAMPS)/views-$(LANE_VIEWS_KEY)

# The set is written beside the old one and replaces it only when complete. ORFS's final report writes the
# SPEF, and the views extract one only if it is missing.
$(LANE_STAMPS)/views-%:
	rm -f $(LANE_STAMPS)/views-*
	rm -rf $(LANE_VIEWS).new && mkdir -p $(LANE_VIEWS).new $(LANE_VIEWS_LOGS)
	if [ -f $(LANE_FINAL).spef ]; then \
		cp $(LANE_FINAL).spef $(LANE_VIEWS).new/mactan_lane.spef; \
	else \
		env LANE_ODB=$(LANE_FINAL).odb LANE_RCX_RULES=$(LANE_VIEWS_PLATFORM)/rcx_patterns.rules \
			LANE_SPEF=$(LANE_VIEWS).new/mactan_lane.spef \
			$(LANE_OPENROAD) $(PROJECT)/flow/lane/extract.tcl > $(LANE_VIEWS_LOGS)/extract.log 2>&1 \
		&& test -s $(LANE_VIEWS).new/mactan_lane.spef \
		|| { tail -20 $(LANE_VIEWS_LOGS)/extract.log; exit 1; }; \
	fi
	for corner in $(LANE_VIEWS_CORNERS); do \
		env LANE_ODB=$(LANE_FINAL).odb LANE_SPEF=$(LANE_VIEWS).new/mactan_lane.spef LANE_SDC=$(LANE_VIEWS_SDC) \
			LANE_CORNER=$$corner LANE_VIEWS=$(LANE_VIEWS).new LANE_VIEWS_SDC=$(LANE_VIEWS_LOGS)/mactan_lane_views.sdc \
			LANE_EXTRA_LIBS="$(LANE_VIEWS_EXTRA_LIBS)" PLATFORM_DIR=$(LANE_VIEWS_PLATFORM) \
			$(LANE_OPENROAD) $(PROJECT)/flow/top/lane_views.tcl > $(LANE_VIEWS_LOGS)/views_$$corner.log 2>&1 \
		|| { tail -20 $(LANE_VIEWS_LOGS)/views_$$corner.log; exit 1; }; \
	done
	cp $(LANE_FINAL).gds $(LANE_VIEWS).new/mactan_lane.gds
	cp $(LANE_FINAL).v $(LANE_VIEWS).new/mactan_lane.v
	cp $(LANE_VIEWS_SDC) $(LANE_VIEWS).new/mactan_lane.sdc
	for file in $(LANE_VIEWS_FILES); do \
		test -s $(LANE_VIEWS).new/$$file || { echo "lane-views: $$file is missing or empty"; exit 1; }; \
	done
	rm -rf $(LANE_VIEWS) && mv $(LANE_VIEWS).new $(LANE_VIEWS)
	mkdir -p $(LANE_STAMPS) && touch $@
