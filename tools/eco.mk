# ECO revision targets

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_LAYOUT_DIR := $(ECO_DIR)/flow
ECO_BASE_DIR := build/flow
ECO_SYNTH_VARS = SYNTH_DESIGN=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_SIGNATURE=eco_synth

# Synthesis of the patched RTL
# The RTL list comes from the ECO design description, which only exists once
# the patches are applied, so synthesis runs in a make of its own. That make
# has its own rule for the netlist, so this one stays out of it.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) FORCE
	@$(MAKE) --no-print-directory $(ECO_SYNTH_VARS) synth
endif

# Hold the ECO netlist to the base's registers and the kept skip net
ECO_REGISTER_CHECK = $(PYTHON) scripts/eco_registers.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) --net u_key_check.skip_check

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST)
	@$(ECO_REGISTER_CHECK)

# Cones to copy
# The next-state logic of event_bits[14] is copied whole, and the readers of
# chk_bad move to the new skip net.
ECO_CONES := $(ECO_LAYOUT_DIR)/eco_cones.tcl
ECO_LEFS := $(LEF_FILES) $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(addprefix $(ASAP7_LEF)/,fakeram7_256x32.lef fakeram_256x128.lef fakeram7_64x256.lef fakeregfile_64x64.lef)
# Counter 12 already counts event_bits[14] in the base, whose input is tied
# low there, so its next-state logic is left as it is.
ECO_CONE_ARGS := --register-input 'u_ring_node.event_bits[14]' \
    --replace-output u_key_check.chk_bad=u_key_check.skip_check

$(ECO_CONES): $(call content,eco_cones,$(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) scripts/eco_cones.py scripts/eco_netlist.py \
        scripts/eco_registers.py tools/eco.mk)
	@mkdir -p $(ECO_LAYOUT_DIR)
	@$(ECO_REGISTER_CHECK)
	@$(PYTHON) scripts/eco_cones.py $(ECO_SYNTH_NETLIST) $(addprefix --lef ,$(ECO_LEFS)) $(ECO_CONE_ARGS) --output $@

# Patch on the routed base
ECO_BASE_FILES := $(addprefix $(ECO_BASE_DIR)/,6_final.odb 6_final.spef)
ECO_ENV = ECO_BASE_DB=$(ECO_BASE_DIR)/6_final.odb ECO_BASE_SPEF=$(ECO_BASE_DIR)/6_final.spef ECO_CONES=$(ECO_CONES) \
    RESULTS_DIR=$(ECO_LAYOUT_DIR) SYNTH_NETLIST_FILES=$(ECO_SYNTH_NETLIST) SDC_FILE=$(SDC_FILE) \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 POST_DETAIL_ROUTE_TCL=tools/route_checks.tcl

# A make for the ECO's views and GDS sets LAYOUT_DIR to the ECO's folder and
# takes the database as built, so this rule stays out of it.
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT_DIR))
$(ECO_LAYOUT_DIR)/6_final.def $(ECO_LAYOUT_DIR)/6_final.v $(ECO_LAYOUT_DIR)/6_final.sdc $(ECO_LAYOUT_DIR)/6_final.spef: $(ECO_LAYOUT_DIR)/6_final.odb
$(ECO_LAYOUT_DIR)/6_final.odb: $(call content,eco_layout,flow/eco.tcl flow/settings.tcl flow/backend.tcl tools/route_checks.tcl \
        $(SDC_FILE) $(ECO_CONES) $(ECO_BASE_FILES))
	@echo "layout: flow/eco.tcl, log in $(ECO_LAYOUT_DIR)/6_final.log"
	@start=$$(date +%s); \
	$(ECO_ENV) laypnr -exit flow/eco.tcl > $(ECO_LAYOUT_DIR)/6_final.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/6_final.log; exit 1; }; \
	echo "layout: eco took $$(( $$(date +%s) - start )) s"
	@grep -E "^eco: [0-9]+ cells added|^slack |^finish: |^route: |^antennas" $(ECO_LAYOUT_DIR)/6_final.log
	@grep -qE "^finish: 0 DRC markers" $(ECO_LAYOUT_DIR)/6_final.log || { echo "layout: the ECO layout has DRC markers"; exit 1; }
	@grep -qE "^route: 0 wiring faults" $(ECO_LAYOUT_DIR)/6_final.log || { echo "layout: the ECO route has wiring faults"; exit 1; }

endif

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT_DIR)/6_final.odb

# GDS, views and clock figures of the ECO layout
# The base revision's rules build them in a make of their own for the ECO's
# folder, which must not rebuild the database that this file makes.
ECO_VIEW_MAKE = $(MAKE) --no-print-directory -o $(ECO_LAYOUT_DIR)/6_final.odb LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_NETLIST=$(ECO_SYNTH_NETLIST)

.PHONY: eco-gds handoff-eco
eco-gds: $(ECO_LAYOUT_DIR)/6_final.odb
	@$(ECO_VIEW_MAKE) layout-gds

handoff-eco: $(ECO_LAYOUT_DIR)/6_final.odb
	@$(ECO_VIEW_MAKE) layout-gds layout-views layout-clocks

# Equivalence of the ECO layout with the patched RTL
# The layout keeps the base's structure, which the stages of the ECO's own
# synthesis do not follow, and a direct proof against the RTL ended
# undecided. So the ECO's synthesized netlist is proved against the patched
# RTL, and the layout's netlist against that netlist, which needs no hints.
# Both proofs must pass.
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
EQ_ECO_DIR = $(BUILD_REAL)/eco/eq

.PHONY: equivalence-eco
equivalence-eco: $(ECO_SYNTH_NETLIST) $(ECO_LAYOUT_DIR)/6_final.v
	$(call run_eqcheck,$(abspath $(ECO_SYNTH_NETLIST)),$(EQ_ECO_DIR)/synth,$(ECO_RTL_FILES),$(ECO_SYNTH_DIR)/stages)
	@echo "equivalence: the layout's netlist against $(ECO_SYNTH_NETLIST), without hints"
	$(call run_eqcheck,$(abspath $(ECO_LAYOUT_DIR)/6_final.v),$(EQ_ECO_DIR)/layout,$(ECO_SYNTH_NETLIST),none)

# Direct proof of the ECO layout against the patched RTL
# The proof that make equivalence-eco replaces, tried on the final patch with
# a bounded time, the ECO synthesis's stages as hints. Its outcome, proved or
# undecided, is recorded; an undecided proof exits non-zero. The first form
# leaves the reset free, as the other proofs do; the second names both resets
# and holds them for three ticks, as the checker asked after the first.
EQ_ECO_DIRECT_BUDGET_S ?= 1800
EQ_ECO_RESET := "reset: {rst_n: 0, ring_rst_n: 0}" "reset_cycles: 3"

.PHONY: equivalence-eco-direct equivalence-eco-direct-reset
equivalence-eco-direct: $(ECO_SYNTH_NETLIST) $(ECO_LAYOUT_DIR)/6_final.v
	$(MAKE) --no-print-directory EQ_BUDGET_S=$(EQ_ECO_DIRECT_BUDGET_S) EQ_DIRECT_DIR=$(EQ_ECO_DIR)/direct \
	    equivalence-eco-direct-job

equivalence-eco-direct-reset: $(ECO_SYNTH_NETLIST) $(ECO_LAYOUT_DIR)/6_final.v
	$(MAKE) --no-print-directory EQ_BUDGET_S=$(EQ_ECO_DIRECT_BUDGET_S) EQ_DIRECT_DIR=$(EQ_ECO_DIR)/direct_reset \
	    EQ_JOB_EXTRA='$(EQ_ECO_RESET)' equivalence-eco-direct-job

.PHONY: equivalence-eco-direct-job
equivalence-eco-direct-job:
	$(call run_eqcheck,$(abspath $(ECO_LAYOUT_DIR)/6_final.v),$(EQ_DIRECT_DIR),$(ECO_RTL_FILES),$(ECO_SYNTH_DIR)/stages)
