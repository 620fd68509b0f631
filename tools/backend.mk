# Stages after placement in laypnr, and the GDS merge

LAYOUT_DIR ?= build/flow
LAYOUT_NETLIST ?= build/synth/rotorua_ude.v
LAYOUT_SDC ?= constraints/rotorua_ude.sdc
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

# The tree builder spends skew on data paths unless -max_skew bounds it.
# Sinks aim at 4/5 of -max_sink_slew at the slow corner, which leaves the
# typical corner well under its 60 ps.
CTS_ARGS ?= -max_skew 30 -max_sink_slew 60
POST_DETAIL_ROUTE_TCL ?= tools/route_checks.tcl
BACKEND_ENV = RESULTS_DIR=$(LAYOUT_DIR) SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
    CTS_ARGS="$(CTS_ARGS)" POST_DETAIL_ROUTE_TCL=$(POST_DETAIL_ROUTE_TCL)
BACKEND_COMMON = flow/settings.tcl flow/grade_1000.tcl flow/lp.tcl $(if $(filter rect,$(OUTLINE)),flow/rect.tcl) $(if $(filter 512,$(CACHE_ENTRIES)),flow/ah512.tcl) flow/backend.tcl $(LAYOUT_SDC)

# $(1): stage script, $(2): log name, $(3): lines of the log to show,
# $(4): more environment
define run_backend
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1), log in $(LAYOUT_DIR)/$(2).log"
	@start=$$(date +%s); \
	$(BACKEND_ENV) $(4) laypnr -exit $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(2).log; exit 1; }; \
	echo "layout: $(2) took $$(( $$(date +%s) - start )) s"
	@grep -E "$(3)" $(LAYOUT_DIR)/$(2).log || true
endef

# Clock tree and repair
$(LAYOUT_DIR)/4_cts.odb: $(call content,cts,flow/cts.tcl $(BACKEND_COMMON) $(LAYOUT_DIR)/3_place.odb)
	$(call run_backend,flow/cts.tcl,4_cts,^slack |^clock tree: [0-9]|CTS-0901|CTS-0912|RSZ-0032)

# Global route and repair on the routes
$(LAYOUT_DIR)/5_1_grt.odb: $(call content,global_route,flow/global_route.tcl $(BACKEND_COMMON) $(LAYOUT_DIR)/4_cts.odb)
	$(call run_backend,flow/global_route.tcl,5_1_grt,^slack |^ports: |GRT-9010|GRT-0[0-9]*.*overflow|DPL-0001)

# Detailed route
$(LAYOUT_DIR)/5_2_route.odb: $(call content,detail_route,flow/detail_route.tcl tools/route_checks.tcl $(BACKEND_COMMON) $(LAYOUT_DIR)/5_1_grt.odb)
	$(call run_backend,flow/detail_route.tcl,5_2_route,DRT-0199|DRT-9910|DRT-9950|^antennas|^route: )
	@grep -qE "^route: 0 wiring faults" $(LAYOUT_DIR)/5_2_route.log || { echo "layout: the route has wiring faults"; exit 1; }

# Final database, netlist, SDC and SPEF
# The DEF, netlist, SDC and SPEF come from the same run as the database.
# Only the folders of full layouts (the base revision's, the 1 GHz grade's and
# the low-power revision's) are built here. The ECO revision's build/eco/flow brings its own final
# database, so the hand-off rules below never start the flow there.
BASE_LAYOUT_DIR := build/flow
FLOW_LAYOUT_DIRS := $(BASE_LAYOUT_DIR) build/g1000/flow build/lp/flow build/rect/flow build/ah512/flow
ifneq ($(filter $(LAYOUT_DIR),$(FLOW_LAYOUT_DIRS)),)
$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.sdc $(LAYOUT_DIR)/6_final.spef: $(LAYOUT_DIR)/6_final.odb
$(LAYOUT_DIR)/6_final.odb: $(call content,final,flow/finish.tcl $(BACKEND_COMMON) $(LAYOUT_DIR)/5_2_route.odb)
	$(call run_backend,flow/finish.tcl,6_final,^finish: |^slack )
	@grep -qE "^finish: 0 DRC markers" $(LAYOUT_DIR)/6_final.log || { echo "layout: the final layout has DRC markers"; exit 1; }
endif

# Signatures of the hand-off stages
# Each layout folder keeps its own (views_eco_flow for build/eco/flow), so two
# revisions build side by side. The base folder keeps the plain names.
layout_signature = $(if $(filter $(BASE_LAYOUT_DIR),$(LAYOUT_DIR)),$(1),$(1)_$(subst /,_,$(patsubst build/%,%,$(patsubst %/,%,$(LAYOUT_DIR)))))

# GDS
ASAP7_GDS_VT := R L SL
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(ASAP7_GDS_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_256x32.lef fakeram_256x128.lef fakeram7_64x256.lef fakeregfile_64x64.lef \
    $(if $(filter 512,$(CACHE_ENTRIES)),fakeram7_256x256.lef))
GDS_LIBRARIES := $(foreach vt,$(ASAP7_GDS_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LAYOUT_DIR)/6_final.gds: $(call content,$(call layout_signature,gds),scripts/merge_gds.py $(LAYOUT_DIR)/6_final.def)
	@echo "gds: merging the cell layouts into $@"
	@$(PYTHON) scripts/merge_gds.py --def $(LAYOUT_DIR)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) \
	    --allow-empty 'fakeram*' --allow-empty 'fakeregfile*' --out $@ > $(LAYOUT_DIR)/6_final_gds.log 2>&1 \
	    || { cat $(LAYOUT_DIR)/6_final_gds.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/6_final_gds.log

# Hand-off views, one session for each corner
VIEW_CORNERS := slow typical fast
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/views/rotorua_ude_$(corner).lib)

$(LAYOUT_DIR)/views/rotorua_ude_%.lib: $(call content,$(call layout_signature,views),flow/views.tcl $(BACKEND_COMMON) $(LAYOUT_DIR)/6_final.odb)
	$(call run_backend,flow/views.tcl,views_$*,^views: ,VIEW_CORNER=$*)

$(LAYOUT_DIR)/views/rotorua_ude.lef: $(LAYOUT_DIR)/views/rotorua_ude_slow.lib

# Abstract against the die outline
# The obstructions must cover the L on each routing layer and leave the notch
# free on every layer, with every pin of the layout kept.
ABSTRACT_LAYERS := M1 M2 M3 M4 M5 M6 M7
$(LAYOUT_DIR)/views/rotorua_ude_lef.rpt: $(LAYOUT_DIR)/views/rotorua_ude.lef $(LAYOUT_DIR)/6_final.def scripts/check_abstract.py
	@echo "abstract: checking $< against $(LAYOUT_DIR)/6_final.def"
	@$(PYTHON) scripts/check_abstract.py $< --def $(LAYOUT_DIR)/6_final.def --layers $(ABSTRACT_LAYERS) > $@.tmp \
	    || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@ && cat $@

# Clock figures at each corner
$(LAYOUT_DIR)/6_final_clock_%.rpt: $(call content,$(call layout_signature,clock_report),flow/clock_report.tcl $(BACKEND_COMMON) $(LAYOUT_DIR)/6_final.odb)
	$(call run_backend,flow/clock_report.tcl,clock_$*,^clock ,VIEW_CORNER=$*)

# Macro clock pins and port registers at each corner
# Each macro pin's driver, arrival, transition and worst input hold, and the
# clock arrival at the registers of each port group against the tree's mean.
CLOCK_PIN_CORNERS := slow fast

$(LAYOUT_DIR)/6_final_macro_clocks_%.rpt: $(call content,$(call layout_signature,macro_clocks),flow/macro_clocks.tcl $(BACKEND_COMMON) $(LAYOUT_DIR)/6_final.odb)
	$(call run_backend,flow/macro_clocks.tcl,macro_clocks_$*,^macro clock ,VIEW_CORNER=$* REPORT_STAGE=6_final)

$(LAYOUT_DIR)/6_final_port_clocks_%.rpt: $(call content,$(call layout_signature,port_clocks),flow/port_clocks.tcl $(BACKEND_COMMON) $(LAYOUT_DIR)/6_final.odb)
	$(call run_backend,flow/port_clocks.tcl,port_clocks_$*,^port clocks ,VIEW_CORNER=$* REPORT_STAGE=6_final)

# Worst setup and hold at every clock gate's enables, by mode and corner
GATE_ENABLE_REPORTS := $(foreach mode,func shift,$(foreach corner,$(CLOCK_PIN_CORNERS),$(LAYOUT_DIR)/6_final_gate_enables_$(mode)_$(corner).rpt))

$(LAYOUT_DIR)/6_final_gate_enables_%.rpt: $(call content,$(call layout_signature,gate_enables),flow/gate_enables.tcl $(BACKEND_COMMON) $(LAYOUT_DIR)/6_final.odb)
	$(call run_backend,flow/gate_enables.tcl,gate_enables_$*,^gate enables ,GATE_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)))

.PHONY: layout-clock-pins
layout-clock-pins: $(foreach corner,$(CLOCK_PIN_CORNERS),$(LAYOUT_DIR)/6_final_macro_clocks_$(corner).rpt $(LAYOUT_DIR)/6_final_port_clocks_$(corner).rpt) \
    $(GATE_ENABLE_REPORTS)

.PHONY: layout-cts layout-grt layout-route layout-final layout-gds layout-views layout-clocks
layout-cts: $(LAYOUT_DIR)/4_cts.odb
layout-grt: $(LAYOUT_DIR)/5_1_grt.odb
layout-route: $(LAYOUT_DIR)/5_2_route.odb
layout-final: $(LAYOUT_DIR)/6_final.odb
layout-gds: $(LAYOUT_DIR)/6_final.gds
layout-views: $(VIEW_LIBS) $(LAYOUT_DIR)/views/rotorua_ude.lef $(LAYOUT_DIR)/views/rotorua_ude_lef.rpt
layout-clocks: $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/6_final_clock_$(corner).rpt)

# GDS merge fault case
# Without leave to keep the SRAM abstracts empty, the merge must stop on them.
.PHONY: layout-gds-case
layout-gds-case: $(LAYOUT_DIR)/6_final.def
	@echo "gds case: merging without leave for empty macros, which must fail"
	@if $(PYTHON) scripts/merge_gds.py --def $(LAYOUT_DIR)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	        $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) \
	        --out $(LAYOUT_DIR)/gds_case.gds > $(LAYOUT_DIR)/gds_case.log 2>&1; then \
	    echo "gds case: merged a layout with empty macros"; exit 1; \
	fi
	@grep -q "cells have no layout, first \['fakeram" $(LAYOUT_DIR)/gds_case.log || \
	    { tail -5 $(LAYOUT_DIR)/gds_case.log; echo "gds case: failed for another reason"; exit 1; }
	@echo "gds case: caught the empty macros"
