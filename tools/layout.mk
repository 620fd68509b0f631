# Layout stages in laypnr

LAYOUT_DIR ?= build/flow
LAYOUT_NETLIST ?= build/synth/rotorua_ude.v
LAYOUT_SDC ?= constraints/rotorua_ude.sdc
LAYOUT_ENV = RESULTS_DIR=$(LAYOUT_DIR) SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC)
# Every stage reads the settings, and the speed grade's changes to them
LAYOUT_SETTINGS := flow/settings.tcl flow/grade_1000.tcl flow/lp.tcl $(if $(filter rect,$(OUTLINE)),flow/rect.tcl) $(if $(filter 512,$(CACHE_ENTRIES)),flow/ah512.tcl)

# $(1): stage script, $(2): log name
define run_layout
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1), log in $(LAYOUT_DIR)/$(2).log"
	$(LAYOUT_ENV) laypnr -exit $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(2).log; exit 1; }
endef

$(LAYOUT_DIR)/1_floorplan.odb: $(call content,floorplan,flow/floorplan.tcl $(LAYOUT_SETTINGS) $(LAYOUT_NETLIST) $(LAYOUT_SDC))
	$(call run_layout,flow/floorplan.tcl,1_floorplan)
	@grep -E "^(macro|pins) " $(LAYOUT_DIR)/1_floorplan.log

$(LAYOUT_DIR)/2_pdn.odb: $(call content,pdn,flow/pdn.tcl $(LAYOUT_SETTINGS) $(LAYOUT_DIR)/1_floorplan.odb)
	$(call run_layout,flow/pdn.tcl,2_pdn)
	@grep -E "^supply pins" $(LAYOUT_DIR)/2_pdn.log

$(LAYOUT_DIR)/3_place.odb: $(call content,place,flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spares.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC) $(LAYOUT_DIR)/2_pdn.odb)
	$(call run_layout,flow/place.tcl,3_place)
	@grep -E "^scan |GPL-1019|GPL-1014" $(LAYOUT_DIR)/3_place.log

$(LAYOUT_DIR)/3_place_timing.rpt: $(call content,place_timing,flow/report.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC) $(LAYOUT_DIR)/3_place.odb)
	$(call run_layout,flow/report.tcl,3_place_timing)
	@grep -E "^timing " $(LAYOUT_DIR)/3_place_timing.log

$(LAYOUT_DIR)/3_place_claim_loop.rpt: $(call content,claim_loop,flow/claim_loop.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC) $(LAYOUT_DIR)/3_place.odb)
	$(call run_layout,flow/claim_loop.tcl,3_place_claim_loop)
	@grep -E "^claim loop " $(LAYOUT_DIR)/3_place_claim_loop.log

# Gates on the placed design, and their fault case
# The case's constraints name a port that the design lacks, so the gates
# must stop on it.
.PHONY: layout-gates layout-gates-case
layout-gates: $(LAYOUT_DIR)/3_place.odb
	$(call run_layout,flow/gates.tcl,3_place_gates)
	@grep -E "^gates " $(LAYOUT_DIR)/3_place_gates.log

layout-gates-case: $(LAYOUT_DIR)/3_place.odb
	@echo "layout: gates on tests/cases/unmatched_constraint.sdc, which must fail"
	@if $(LAYOUT_ENV) SDC_FILE=tests/cases/unmatched_constraint.sdc laypnr -exit flow/gates.tcl \
	        > $(LAYOUT_DIR)/gates_case.log 2>&1; then \
	    echo "gates case: passed a constraint that matches nothing"; exit 1; \
	fi
	@grep -q "gate fault: .*wr_request_valid matches nothing" $(LAYOUT_DIR)/gates_case.log || \
	    { tail -20 $(LAYOUT_DIR)/gates_case.log; echo "gates case: failed for another reason"; exit 1; }
	@echo "gates case: caught the unmatched constraint"

.PHONY: layout-floorplan layout-pdn layout-place layout-timing
layout-floorplan: $(LAYOUT_DIR)/1_floorplan.odb
layout-pdn: $(LAYOUT_DIR)/2_pdn.odb
layout-place: $(LAYOUT_DIR)/3_place.odb
layout-timing: $(LAYOUT_DIR)/3_place_timing.rpt $(LAYOUT_DIR)/3_place_claim_loop.rpt

# Worst paths, congestion by layer and the header stages of one stage
# REPORT_STAGE names the database; STAGE_SPEF may name sign-off's
# extraction for the final one.
REPORT_STAGE ?= 5_1_grt
STAGE_SPEF ?=
.PHONY: layout-stage-report
layout-stage-report: $(LAYOUT_DIR)/$(REPORT_STAGE).odb
	@echo "layout: paths and congestion of $(REPORT_STAGE), log in $(LAYOUT_DIR)/$(REPORT_STAGE)_paths.log"
	@$(LAYOUT_ENV) REPORT_STAGE=$(REPORT_STAGE) $(if $(STAGE_SPEF),STAGE_SPEF=$(STAGE_SPEF)) laypnr -exit flow/stage_paths.tcl > $(LAYOUT_DIR)/$(REPORT_STAGE)_paths.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/$(REPORT_STAGE)_paths.log; exit 1; }
	@grep -E "^(M[1-7]|Total) .*/" $(LAYOUT_DIR)/$(REPORT_STAGE)_paths.log || true
	@grep -E "GRT-9011|^paths " $(LAYOUT_DIR)/$(REPORT_STAGE)_paths.log | head -16
	@$(LAYOUT_ENV) REPORT_STAGE=$(REPORT_STAGE) $(if $(STAGE_SPEF),STAGE_SPEF=$(STAGE_SPEF)) laypnr -exit flow/header_stages.tcl \
	    > $(LAYOUT_DIR)/$(REPORT_STAGE)_header_stages.log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(REPORT_STAGE)_header_stages.log; exit 1; }
	@grep -E "^header stage" $(LAYOUT_DIR)/$(REPORT_STAGE)_header_stages.log
