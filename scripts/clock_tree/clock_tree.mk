# insertion delay and skew of clk and pclk over both levels, from the same
# sign-off runs as flat timing
CLOCK_TREE_REPORT_DIR = $(BUILD_ROOT)/clock_tree
CLOCK_TREE_CORNERS = slow_1p08V_125C fast_1p32V_m40C

# release 2.0's targets for clk at the slow corner, in ns: insertion from the
# clk pin to the latest sink, and latest less earliest sink (release 1.2's
# timing models gave 2.885 and 0.517)
CLOCK_TREE_INSERTION_MAX = 2.30
CLOCK_TREE_SKEW_MAX = 0.45

# both corners run, and the target fails if either failed
.PHONY: clock-tree
clock-tree:
	@mkdir -p $(CLOCK_TREE_REPORT_DIR)
	@failed=0; \
	$(foreach corner,$(CLOCK_TREE_CORNERS), \
	    FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_MEMBER_DIR=$(FLAT_MEMBER_DIR) FLAT_REPORT_DIR=$(CLOCK_TREE_REPORT_DIR) \
	    FLAT_MODE=func FLAT_CORNER=$(corner) FLAT_SDC=constraints/quinoa_vcat.func.sdc \
	    FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$(FLAT_LIBS_$(corner))" \
	    CLOCK_TREE_INSERTION_MAX=$(CLOCK_TREE_INSERTION_MAX) CLOCK_TREE_SKEW_MAX=$(CLOCK_TREE_SKEW_MAX) \
	    $(LAYOUT) scripts/clock_tree/clock_tree.tcl > $(CLOCK_TREE_REPORT_DIR)/func_$(corner).log 2>&1 || failed=1; \
	    tail -n 1 $(CLOCK_TREE_REPORT_DIR)/func_$(corner).log;) \
	exit $$failed
