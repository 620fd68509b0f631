# Length-check revision targets

MTU_SYNTH_DIR := $(MTU_DIR)/synth
MTU_SYNTH_NETLIST := $(MTU_SYNTH_DIR)/$(TOP).v
MTU_LAYOUT_DIR := $(MTU_DIR)/flow
MTU_BASE_DIR := $(GRADE_DIR)/flow

# Make of the revision's own folders
# Synthesis of its RTL (sign-off's equiv compares the layout with it), the
# proof of the layout's netlist and the checks on the final layout run here.
MTU_MAKE = $(MAKE) --no-print-directory SPEED_GRADE=1000 SIGNATURE_DIR=$(MTU_DIR)/signatures \
    SYNTH_DESIGN=$(MTU_DESIGN) SYNTH_DIR=$(MTU_SYNTH_DIR) LAYOUT_DIR=$(MTU_LAYOUT_DIR) \
    LAYOUT_NETLIST=$(MTU_SYNTH_NETLIST) CHECKS_DIR=$(MTU_DIR)/checks SIGNOFF_CONFIG=$(MTU_SIGNOFF_CONFIG) \
    EQ_SYNTH_DIR=$(BUILD_REAL)/g1000_mtu/synth/eq EQ_FINAL_DIR=$(BUILD_REAL)/g1000_mtu/flow/eq_final \
    CLOSURE_SIGNOFF=build/signoff/rotorua_ude_1000_mtu PICTURE_OUT=runs/floorplan_g1000_mtu.png \
    PICTURE_MARK='--mark @$(MTU_LAYOUT_DIR)/spares_used.tsv --mark-label "spare cells used"'

mtu-%: $(MTU_DESIGN) FORCE
	@$(MTU_MAKE) $*

# Metal-only ECO on the grade's routed layout
# The grade's layout is first held to the digest of the released one, so
# the new metal fits the released base layers. The ECO stage rewires the
# spares and routes the change on M2 to M4 in a session of its own, the
# change is spliced into the grade's DEF, and a last session checks and
# extracts the result.
MTU_ENV = SPEED_GRADE=1000 RESULTS_DIR=$(MTU_LAYOUT_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
    POST_DETAIL_ROUTE_TCL=tools/route_checks.tcl
MTU_STAGE_INPUTS := flow/mtu_eco.tcl flow/mtu_finish.tcl flow/settings.tcl flow/backend.tcl flow/grade_1000.tcl \
    tools/route_checks.tcl scripts/mtu_splice.py scripts/base_digest.py $(SDC_FILE) $(BASE_DIGEST) \
    $(MTU_BASE_DIR)/6_final.def

ifneq ($(LAYOUT_DIR),$(MTU_LAYOUT_DIR))
$(MTU_LAYOUT_DIR)/6_final.def $(MTU_LAYOUT_DIR)/6_final.v $(MTU_LAYOUT_DIR)/6_final.sdc $(MTU_LAYOUT_DIR)/6_final.spef \
    $(MTU_LAYOUT_DIR)/spares_used.tsv: $(MTU_LAYOUT_DIR)/6_final.odb
$(MTU_LAYOUT_DIR)/6_final.odb: $(call content,mtu_layout,$(MTU_STAGE_INPUTS))
	@mkdir -p $(MTU_LAYOUT_DIR)
	@echo "layout: holding $(MTU_BASE_DIR)/6_final.def to the released base layers"
	@$(PYTHON) scripts/base_digest.py compare $(BASE_DIGEST) $(MTU_BASE_DIR)/6_final.def \
	    --listing $(MTU_LAYOUT_DIR)/base_digest_differences.txt > $(MTU_LAYOUT_DIR)/base_digest.log 2>&1 \
	    || { cat $(MTU_LAYOUT_DIR)/base_digest.log; echo "layout: the grade's layout differs from the released one"; exit 1; }
	@tail -1 $(MTU_LAYOUT_DIR)/base_digest.log
	@rm -f $(MTU_LAYOUT_DIR)/scratch.def $(MTU_LAYOUT_DIR)/spliced.def
	@echo "layout: flow/mtu_eco.tcl, log in $(MTU_LAYOUT_DIR)/eco_route.log"
	@start=$$(date +%s); \
	$(MTU_ENV) MTU_BASE_DEF=$(MTU_BASE_DIR)/6_final.def MTU_CHANGE=$(MTU_LAYOUT_DIR)/change.tsv \
	    MTU_SCRATCH_DEF=$(MTU_LAYOUT_DIR)/scratch.def MTU_SPARES_USED=$(MTU_LAYOUT_DIR)/spares_used.tsv \
	    laypnr -exit flow/mtu_eco.tcl > $(MTU_LAYOUT_DIR)/eco_route.log 2>&1 || { tail -20 $(MTU_LAYOUT_DIR)/eco_route.log; exit 1; }; \
	echo "layout: eco route took $$(( $$(date +%s) - start )) s"
	@grep -E "^eco: (state|reader|length compare|state OR|u_hdr_build|[0-9]+ nets)" $(MTU_LAYOUT_DIR)/eco_route.log
	@$(PYTHON) scripts/mtu_splice.py $(MTU_BASE_DIR)/6_final.def $(MTU_LAYOUT_DIR)/scratch.def \
	    $(MTU_LAYOUT_DIR)/change.tsv $(MTU_LAYOUT_DIR)/spliced.def > $(MTU_LAYOUT_DIR)/splice.log \
	    || { cat $(MTU_LAYOUT_DIR)/splice.log; exit 1; }
	@tail -1 $(MTU_LAYOUT_DIR)/splice.log
	@echo "layout: flow/mtu_finish.tcl, log in $(MTU_LAYOUT_DIR)/6_final.log"
	@start=$$(date +%s); \
	$(MTU_ENV) MTU_SPLICED_DEF=$(MTU_LAYOUT_DIR)/spliced.def \
	    laypnr -exit flow/mtu_finish.tcl > $(MTU_LAYOUT_DIR)/6_final.log 2>&1 || { tail -20 $(MTU_LAYOUT_DIR)/6_final.log; exit 1; }; \
	echo "layout: finish took $$(( $$(date +%s) - start )) s"
	@grep -E "^finish: |^route: |^slack |ANT-000[12]" $(MTU_LAYOUT_DIR)/6_final.log
	@grep -qE "^finish: 0 DRC markers" $(MTU_LAYOUT_DIR)/6_final.log || { echo "layout: the length check's layout has DRC markers"; exit 1; }
	@grep -qE "^route: 0 wiring faults" $(MTU_LAYOUT_DIR)/6_final.log || { echo "layout: the length check's route has wiring faults"; exit 1; }
endif

.PHONY: mtu-layout
mtu-layout: $(MTU_LAYOUT_DIR)/6_final.odb

# GDS, views and clock figures of the revision
MTU_VIEW_MAKE = $(MAKE) --no-print-directory -o $(MTU_LAYOUT_DIR)/6_final.odb SPEED_GRADE=1000 \
    LAYOUT_DIR=$(MTU_LAYOUT_DIR) LAYOUT_NETLIST=$(MTU_SYNTH_NETLIST) SIGNATURE_DIR=$(MTU_DIR)/signatures

.PHONY: mtu-handoff
mtu-handoff: $(MTU_LAYOUT_DIR)/6_final.odb
	@$(MTU_VIEW_MAKE) layout-gds layout-views layout-clocks

# Survey of the grade's routed layout before the change
# The push and drop cones, their nets and slack on sign-off's extraction of
# the grade, the length registers' load and transition, the spare clusters'
# distances and the use of M1 to M4 between the registers and the nearest
# cluster.
# MTU_SURVEY_LAYOUT=$(MTU_LAYOUT_DIR), with the revision's sign-off
# parasitics, surveys the layout after the change.
MTU_SURVEY_LAYOUT ?= $(MTU_BASE_DIR)
MTU_SURVEY_DIR ?= $(MTU_DIR)/survey
MTU_SURVEY_SPEF ?= build/signoff/rotorua_ude_1000/parasitics/SS.spef
MTU_CORRIDOR := 123 133 149 222

.PHONY: mtu-survey
mtu-survey:
	@mkdir -p $(MTU_SURVEY_DIR)
	@test -f $(MTU_SURVEY_SPEF) || { echo "survey: no parasitics in $(MTU_SURVEY_SPEF), run the grade's sign-off first"; exit 1; }
	SPEED_GRADE=1000 RESULTS_DIR=$(MTU_SURVEY_LAYOUT) SURVEY_SPEF=$(MTU_SURVEY_SPEF) \
	    SURVEY_SPARES=$(MTU_BASE_DIR)/spare_cells.tsv laypnr -exit flow/mtu_survey.tcl \
	    > $(MTU_SURVEY_DIR)/survey.log 2>&1 || { tail -20 $(MTU_SURVEY_DIR)/survey.log; exit 1; }
	@grep -q "^survey: done" $(MTU_SURVEY_DIR)/survey.log || { echo "survey: the run did not finish"; exit 1; }
	@grep -E "^survey: (nets shared|worst slack|state bit|cluster|length registers)" $(MTU_SURVEY_DIR)/survey.log
	$(PYTHON) scripts/corridor_usage.py $(MTU_SURVEY_LAYOUT)/6_final.def --box $(MTU_CORRIDOR) | tee $(MTU_SURVEY_DIR)/corridor.txt
