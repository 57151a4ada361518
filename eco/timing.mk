# release 1.2: a timing ECO on the routed top of release 1.1, with the layout
# flow's timing set-up brought to sign-off's first

TECO_DIR := $(BUILD_ROOT)/quinoa_vcat_timing_eco
CORR_DIR := $(BUILD_ROOT)/correlation

.PHONY: teco-correlate teco-correlate-run

# the LEFs of the top's layout, for the extraction as sign-off makes it
TECO_LEFS := $(TECH_LEF) $(CELL_LEF) $(wildcard $(KIT)/sg13g2_sram/lef/*.lef) $(BUILD_ROOT)/vcat_member/views/vcat_member.lef
RCX ?= $(OPENROAD) -exit -no_splash -no_init -threads $(NUM_THREADS)

# the flow's timer and sign-off's on one routed top: CORR_NAME names the
# run, CORR_DB the database, CORR_FLOW_SPEF the flow's extraction of it and
# CORR_SIGNOFF the sign-off folder whose extraction and timing are compared
CORR_NAME ?= r11
CORR_DB ?= $(ECO_DIR)/6_final.odb
CORR_FLOW_SPEF ?= $(ECO_DIR)/6_final.spef
CORR_SIGNOFF ?= $(BUILD_ROOT)/signoff/quinoa_vcat_eco
CORR_VIEWS ?= flow nominal extracted rcx spef signoff
CORR_DETAIL ?= u_group_context.u_macro/A_CLK
CORR_TIMING = $(CORR_SIGNOFF)/timing/func/slow_1p08V_125C
CORR_FAST_TIMING = $(CORR_SIGNOFF)/timing/func/fast_1p32V_m40C
teco-correlate:
	@$(MAKE) --no-print-directory LEVEL=quinoa_vcat teco-correlate-run

teco-correlate-run:
	@mkdir -p $(CORR_DIR)/$(CORR_NAME)
	@{ awk -F'\t' '$$1=="slack" && $$2=="max" && $$3=="setup"' $(CORR_TIMING)/sta.tsv | sort -t'	' -k5,5g | head -n 20; \
	   awk -F'\t' '$$1=="slack" && $$2=="max" && $$3=="output setup"' $(CORR_TIMING)/sta.tsv | sort -t'	' -k5,5g | head -n 5; } \
	    | awk -F'\t' '{print "setup", $$6}' > $(CORR_DIR)/$(CORR_NAME)/ends.txt
	@awk -F'\t' '$$1=="slack" && $$2=="min" && $$3=="hold"' $(CORR_FAST_TIMING)/sta.tsv | sort -t'	' -k5,5g | head -n 20 \
	    | awk -F'\t' '{print "hold", $$6}' >> $(CORR_DIR)/$(CORR_NAME)/ends.txt
	@test $$(wc -l < $(CORR_DIR)/$(CORR_NAME)/ends.txt) -eq 45 || { echo "correlate: fewer than 45 endpoints in sign-off's tables"; exit 1; }
	@cp $(CORR_TIMING)/sta.tsv $(CORR_DIR)/$(CORR_NAME)/signoff_sta.tsv
	@cp $(CORR_FAST_TIMING)/sta.tsv $(CORR_DIR)/$(CORR_NAME)/signoff_fast_sta.tsv
	@cp $(CORR_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(CORR_DIR)/$(CORR_NAME)/signoff.spef
	@cp $(CORR_SIGNOFF)/parasitics/fast_1p32V_m40C.spef $(CORR_DIR)/$(CORR_NAME)/signoff_fast.spef
	@env RCX_LEFS="$(TECO_LEFS)" RCX_DEF=$(basename $(CORR_DB)).def RCX_RULES=$(RCX_RULES) RCX_SPEF=$(CORR_DIR)/$(CORR_NAME)/rcx.spef \
	    $(RCX) flow/eco/rcx.tcl > $(CORR_DIR)/$(CORR_NAME)/rcx_extraction.log 2>&1 \
	    || { tail -n 20 $(CORR_DIR)/$(CORR_NAME)/rcx_extraction.log; exit 1; }
	@pids=; for view in $(CORR_VIEWS); do \
	    spef=$(CORR_FLOW_SPEF); \
	    case $$view in spef|signoff) spef=$(CORR_DIR)/$(CORR_NAME)/signoff.spef;; rcx) spef=$(CORR_DIR)/$(CORR_NAME)/rcx.spef;; esac; \
	    mkdir -p $(CORR_DIR)/$(CORR_NAME)/$$view; \
	    env LEVEL=quinoa_vcat BUILD_DIR=$(CORR_DIR)/$(CORR_NAME)/$$view CORR_VIEW=$$view CORR_DB=$(CORR_DB) \
	        CORR_SPEF=$$spef CORR_FAST_SPEF=$(CORR_DIR)/$(CORR_NAME)/signoff_fast.spef CORR_ENDS=$(CORR_DIR)/$(CORR_NAME)/ends.txt \
	        CORR_DETAIL="$(CORR_DETAIL)" CORR_OUT=$(CORR_DIR)/$(CORR_NAME)/$$view.tsv \
	        $(LAYOUT) flow/eco/correlate.tcl > $(CORR_DIR)/$(CORR_NAME)/$$view.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for view in $(CORR_VIEWS); do test -s $(CORR_DIR)/$(CORR_NAME)/$$view.tsv || { echo "correlate: $$view failed, see $(CORR_DIR)/$(CORR_NAME)/$$view.log"; failed=1; }; done; \
	exit $$failed
	python3 flow/eco/correlation.py $(CORR_DIR)/$(CORR_NAME) $(CORR_VIEWS)

# release 1.2's stages on release 1.1's routed top as make rebuilds it: the
# start extracted as sign-off extracts it, the sizing and rerouting stage,
# then the result extracted and timed again
TECO_SETTINGS := flow/eco/timing_settings.tcl
TECO_RCX_INPUTS := flow/eco/rcx.tcl flow/eco/timing.tcl $(TECO_LEFS) $(RCX_RULES)
teco_rcx = $(RUN) $(2) $(TECO_DIR)/logs/$(3).log "$(1) $(TECO_RCX_INPUTS)" \
    env RCX_LEFS="$(TECO_LEFS)" RCX_DEF=$(1) RCX_RULES=$(RCX_RULES) RCX_SPEF=$(2) $(RCX) flow/eco/rcx.tcl

.PHONY: teco-route teco-stage teco-finish teco-gds teco-gate teco-equivalence teco-early teco-signoff \
    teco-checks teco-own-checks teco-doc-image

teco-route: eco-finish
	@$(MAKE) --no-print-directory LEVEL=quinoa_vcat BUILD_DIR=$(TECO_DIR) teco-stage

teco-stage:
	@mkdir -p $(TECO_DIR)/reports $(TECO_DIR)/logs
	@cp $(ECO_DIR)/reports/scan_chains.rpt $(TECO_DIR)/reports/scan_chains.rpt
	@$(call teco_rcx,$(ECO_DIR)/6_final.def,$(TECO_DIR)/start.spef,6_teco_rcx)
	@env TECO_START=$(ECO_DIR)/6_final.odb TECO_SPEF=$(TECO_DIR)/start.spef TECO_SETTINGS=$(TECO_SETTINGS) \
	    $(RUN) $(TECO_DIR)/6_final.odb $(TECO_DIR)/logs/6_final.log \
	    "$(ECO_DIR)/6_final.odb $(TECO_DIR)/start.spef $(TECO_SETTINGS) flow/stages/timing_eco.tcl flow/eco/timing.tcl \
	     flow/eco/route.tcl flow/eco/settle.tcl flow/scale_spef.py $(SETTINGS) $(STAGE_SCRIPTS)" \
	    $(LAYOUT) flow/stages/timing_eco.tcl
	@head -n 5 $(TECO_DIR)/reports/6_final.changes.rpt
	@$(call teco_rcx,$(TECO_DIR)/6_final.def,$(TECO_DIR)/6_final.rcx.spef,6_final_rcx)
	@env TECO_SPEF=$(TECO_DIR)/6_final.rcx.spef TECO_SETTINGS=$(TECO_SETTINGS) \
	    $(RUN) $(TECO_DIR)/reports/6_final.gates.rpt $(TECO_DIR)/logs/6_final_report.log \
	    "$(TECO_DIR)/6_final.odb $(TECO_DIR)/6_final.rcx.spef $(TECO_SETTINGS) flow/stages/timing_eco_report.tcl \
	     flow/eco/timing.tcl flow/eco/settle.tcl flow/scale_spef.py $(SETTINGS) $(STAGE_SCRIPTS)" \
	    $(LAYOUT) flow/stages/timing_eco_report.tcl
	@cat $(TECO_DIR)/reports/6_final.summary.rpt $(TECO_DIR)/reports/6_final.gates.rpt

teco-finish: teco-route
	@$(MAKE) --no-print-directory LEVEL=quinoa_vcat BUILD_DIR=$(TECO_DIR) teco-gds images

teco-gds:
	@$(GDS_MERGE)

# the routed ECO fails on what signoff/pending does not list
teco-gate: teco-route
	flow/gate.sh quinoa_vcat_timing_eco $(TECO_DIR)/reports/6_final.gates.rpt

# against release 1.1's patched RTL, with the hints of its synthesis
teco-equivalence: teco-route
	@mkdir -p $(TECO_DIR)/synth
	@rsync -rc --delete $(ECO_DIR)/synth/stages/ $(TECO_DIR)/synth/stages/
	@$(MAKE) --no-print-directory LEVEL=quinoa_vcat BUILD_DIR=$(TECO_DIR) RTL="$(ECO_RTL)" \
	    EQ_NETLIST=$(TECO_DIR)/6_final.v equivalence

teco-early: teco-route
	$(SIGNOFF) run signoff/quinoa_vcat_timing_eco.toml -j $(NUM_THREADS) --early $(TECO_DIR)/6_final.def \
	    --out $(BUILD_ROOT)/signoff_early_quinoa_vcat_timing_eco

teco-signoff: teco-finish
	$(SIGNOFF) run signoff/quinoa_vcat_timing_eco.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS)

# flat timing, the four-state check and the scan shift with release 1.2's top
TECO_FLAT_DIR := $(BUILD_ROOT)/flat_timing_timing_eco
teco-checks:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_DIR=$(BUILD_ROOT)/signoff/quinoa_vcat_timing_eco FLAT_REPORT_DIR=$(TECO_FLAT_DIR) \
	    FLAT_SETUP_MIN=0.100 FLAT_HOLD_MIN=0.040
	$(MAKE) --no-print-directory teco-own-checks

# the four-state check reads the synthesized netlist, which release 1.2 shares
# with release 1.1; the scan shift reads release 1.2's routed netlist
teco-own-checks: eco-synth
	XCHECK_DESIGN=designs/quinoa_vcat_eco.json XCHECK_TOP_DIR=$(ECO_DIR) XCHECK_WORK=$(BUILD_ROOT)/checks/xcheck_timing_eco \
	    LEVELS=quinoa_vcat SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" SIM_NETLIST_FLAGS="$(SIM_NETLIST_FLAGS)" \
	    BUILD_ROOT=$(BUILD_ROOT) PDK_ROOT=$(PDK_ROOT) scripts/xcheck/run.sh
	SCAN_TOP_DIR=$(TECO_DIR) SCAN_WORK=$(BUILD_ROOT)/checks/scan_shift_timing_eco \
	    SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" SIM_NETLIST_FLAGS="$(SIM_NETLIST_FLAGS)" \
	    BUILD_ROOT=$(BUILD_ROOT) PARTITION_DIR=$(PARTITION_DIR) PDK_ROOT=$(PDK_ROOT) \
	    python3 scripts/scan_shift/run.py quinoa_vcat

# the small picture of release 1.2's routed top for the documents, with the
# cells that releases 1.1 and 1.2 added or gave another master marked
teco-doc-image: teco-finish
	@mkdir -p doc/images $(TECO_DIR)/images
	python3 flow/eco/changed_cells.py $(BUILD_ROOT)/quinoa_vcat/6_final.def $(ECO_DIR)/6_final.def 1.1 > $(TECO_DIR)/images/marked.txt
	python3 flow/eco/changed_cells.py $(ECO_DIR)/6_final.def $(TECO_DIR)/6_final.def 1.2 >> $(TECO_DIR)/images/marked.txt
	$(MAKE) --no-print-directory LEVEL=quinoa_vcat teco-die-image
	python3 flow/eco/mark_image.py $(TECO_DIR)/images/marked.txt $(TECO_DIR)/6_final.def \
	    $(TECO_DIR)/images/6_final_die.png $(TECO_DIR)/images/6_final_marked.png
	$(CONVERT) $(TECO_DIR)/images/6_final_marked.png -resize 600x -colors 64 PNG8:doc/images/quinoa_vcat_timing_eco.png

.PHONY: teco-die-image
teco-die-image:
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(TECO_DIR) $(OPENROAD) -exit -no_splash -no_init -threads $(NUM_THREADS) \
	    flow/eco/image_marked.tcl > $(TECO_DIR)/logs/image_marked.log 2>&1 || { tail -n 20 $(TECO_DIR)/logs/image_marked.log; exit 1; }
