# Tool commands for synthesis and equivalence

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON ?= python3

TOP := rotorua_ude
SDC_FILE := constraints/rotorua_ude.sdc
SYNTH_DESIGN ?= design.json
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SYNTH_DESIGN)"))["files"]))')

# Libraries of the slow corner
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
SYNTH_VT ?= LVT RVT
vt_tag = $(patsubst %VT,%,$(1))
slow_liberty = $(foreach vt,$(1), \
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
STD_LIBERTY := $(call slow_liberty,$(SYNTH_VT))
MACRO_LIBERTY := $(addprefix $(ASAP7_LIB)/,fakeram7_256x32.lib fakeram_256x128.lib fakeram7_64x256.lib fakeregfile_64x64.lib \
    $(if $(filter 512,$(CACHE_ENTRIES)),fakeram7_256x256.lib))
LEF_FILES := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
    $(foreach vt,$(SYNTH_VT),$(ASAP7_LEF)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Synthesis
# The ECO revision passes its own design description, folder and signature.
SYNTH_DIR ?= build/synth
SYNTH_SIGNATURE ?= synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_NETLIST): $(call content,$(SYNTH_SIGNATURE),tools/synth.tcl $(SDC_FILE) $(RTL_FILES) $(SYNTH_DESIGN))
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(words $(RTL_FILES)) RTL files, log in $(SYNTH_DIR)/synth.log"
	@STD_LIBERTY="$(strip $(STD_LIBERTY))" MACRO_LIBERTY="$(MACRO_LIBERTY)" LEF_FILES="$(strip $(LEF_FILES))" \
	    gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(TOP) $(SYNTH_DIR) $(SDC_FILE) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/units.rpt: $(call content,units,$(SYNTH_NETLIST) scripts/cell_count.py)
	@$(PYTHON) scripts/cell_count.py $(SYNTH_NETLIST) --top $(TOP) --slvt-limit 28 > $@ || { cat $@; exit 1; }
	@cat $@

.PHONY: synth synth-report
synth: $(SYNTH_NETLIST)
synth-report: $(SYNTH_DIR)/units.rpt

# Equivalence against the RTL
# The checker refuses paths through a link and inputs in its working folder,
# so each job runs in the real build folder with its inputs one level below.
# Scan outputs are taken off both sides, as chains are stitched after
# synthesis, and scan_en is held at 0.
comma := ,
empty :=
space := $(empty) $(empty)
# The layout may swap cells to any flavour, so the job reads all three
EQ_STD_LIBERTY := $(call slow_liberty,LVT RVT SLVT)
EQ_LIBERTY := $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(EQ_STD_LIBERTY) $(MACRO_LIBERTY))))

# Wall-clock budget of each proof, in seconds; a proof that runs out of it
# ends undecided, which fails
EQ_BUDGET_S ?= 3600
# Further lines for the job file, each a quoted word
EQ_JOB_EXTRA ?=

# $(1): netlist, $(2): job folder, $(3): reference sources, the RTL unless
# given, $(4): folder of hints, the last synthesis's stages unless given
define run_eqcheck
	@echo "equivalence: reference and inputs in $(2)"
	@rm -rf $(2) && mkdir -p $(2)/in
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(STD_LIBERTY) $(MACRO_LIBERTY)) --remove-port scan_out \
	    --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(or $(3),$(RTL_FILES)) > $(2)/ref.log 2>&1 || { cat $(2)/ref.log; exit 1; }
	@$(PYTHON) scripts/strip_ports.py $(1) $(2)/in/net.v --top $(TOP) --port scan_out
	@if [ -d $(or $(4),$(SYNTH_DIR)/stages) ]; then cp -r $(or $(4),$(SYNTH_DIR)/stages) $(2)/in/stages; else mkdir $(2)/in/stages; fi
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/ref.findings; then \
	    golden_x=dont_care; echo "equivalence: the RTL leaves values open (ref.findings), so its x is a don't-care"; \
	fi; \
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	    tools/eqcheck_job.yaml.in > $(2)/job.yaml
	@for line in $(EQ_JOB_EXTRA); do echo "$$line" >> $(2)/job.yaml; done
	@echo "equivalence: $(1) against the RTL in $(2)"
	@cd $(2) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep -i "verdict" $(2)/run.log; \
	    echo "equivalence: exit $$status"; exit $$status
endef

BUILD_REAL = $(shell mkdir -p build/ && cd build && pwd -P)
EQ_SYNTH_DIR = $(BUILD_REAL)/synth/eq
PLACED_NETLIST ?= build/flow/3_place.v
EQ_PLACED_DIR = $(BUILD_REAL)/flow/eq

.PHONY: equivalence-synth equivalence-placed
equivalence-synth: $(SYNTH_NETLIST)
	$(call run_eqcheck,$(abspath $(SYNTH_NETLIST)),$(EQ_SYNTH_DIR))

# The final netlist of a full layout against the RTL of its synthesis
FINAL_NETLIST ?= $(LAYOUT_DIR)/6_final.v
EQ_FINAL_DIR ?= $(BUILD_REAL)/flow/eq_final

.PHONY: equivalence-final
equivalence-final: $(FINAL_NETLIST)
	$(call run_eqcheck,$(abspath $(FINAL_NETLIST)),$(EQ_FINAL_DIR))

# The stages of the last synthesis only guide the search, so a placed
# netlist is checked without synthesizing again
equivalence-placed: $(PLACED_NETLIST)
	$(call run_eqcheck,$(abspath $(PLACED_NETLIST)),$(EQ_PLACED_DIR))
