# power of the full-rate clock network of a level's layout, for comparing
# clock structures (scripts/clock_power/clock_power.tcl); CLOCK_POWER_STAGE
# picks the layout, 6_final with its extraction by default
CLOCK_POWER_STAGE ?= 6_final
CLOCK_POWER_GATES ?= sg13g2_slgcp_1 sg13g2_lgcp_1

.PHONY: clock-power
clock-power:
	@CLOCK_POWER_LIBS="$(TYP_LIBS)" CLOCK_POWER_DB=$(BUILD_DIR)/$(CLOCK_POWER_STAGE).odb \
	CLOCK_POWER_SPEF=$(wildcard $(BUILD_DIR)/$(CLOCK_POWER_STAGE).spef) CLOCK_POWER_PERIOD=8.0 \
	CLOCK_POWER_GATES="$(CLOCK_POWER_GATES)" \
	$(LAYOUT) scripts/clock_power/clock_power.tcl
