# routed use of the top's channel cuts against the floorplan chapter's track
# budget, and the overflow of the top's global route
CHANNELS_LAYOUT_DIR ?= $(BUILD_ROOT)/quinoa_vcat
CHANNELS_ODB ?= $(CHANNELS_LAYOUT_DIR)/6_final.odb
CHANNELS_REPORT_DIR = $(BUILD_ROOT)/checks/channels
CHANNELS_BUDGET = 70
CHANNELS_EDGE_MARGIN = 1.0

# the overflow lines of the route log come from the tool include
# (ROUTE_OVERFLOW_LINE, ROUTE_CLEAN_LINE)
.PHONY: channels
channels:
	@mkdir -p $(CHANNELS_REPORT_DIR)
	@CHANNELS_ODB=$(CHANNELS_ODB) CHANNELS_SETTINGS=flow/quinoa_vcat/settings.tcl \
	    CHANNELS_ROUTE_LOG=$(CHANNELS_LAYOUT_DIR)/logs/5_route.log \
	    CHANNELS_CONGESTION=$(CHANNELS_LAYOUT_DIR)/reports/5_route.congestion.rpt \
	    CHANNELS_OVERFLOW_LINE='$(ROUTE_OVERFLOW_LINE)' CHANNELS_CLEAN_LINE='$(ROUTE_CLEAN_LINE)' \
	    CHANNELS_BUDGET=$(CHANNELS_BUDGET) CHANNELS_EDGE_MARGIN=$(CHANNELS_EDGE_MARGIN) \
	    CHANNELS_REPORT=$(CHANNELS_REPORT_DIR)/channels.rpt \
	    $(LAYOUT) scripts/channels/channels.tcl > $(CHANNELS_REPORT_DIR)/channels.log 2>&1; \
	status=$$?; tail -n 1 $(CHANNELS_REPORT_DIR)/channels.log; exit $$status
