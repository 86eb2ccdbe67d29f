# Limpkin-FEC build: synthesis, floorplan, placement and checks

DESIGN := limpkin_fec
BUILD := build/$(DESIGN)
REPORTS := $(BUILD)/reports
THREADS ?= 8

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS := RVT LVT SLVT
corner_libs = $(foreach vt,$(VT_FLAVORS),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
MACROS := fakeram7_64x256 fakeram_256x64 fakeram7_256x32
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILE := constraints/$(DESIGN).sdc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
FLOW_MODE := merged

export THREADS PLATFORM_DIR TECH_LEF SDC_FILE RTL_FILES
export RESULTS_DIR := $(BUILD)
export REPORTS_DIR := $(REPORTS)
export LIB_FILES := $(SLOW_LIBS)
export SLOW_LIB_FILES := $(SLOW_LIBS)
export TYPICAL_LIB_FILES := $(TYPICAL_LIBS)
export FAST_LIB_FILES := $(FAST_LIBS)
export CELL_GDS_FILES := $(CELL_GDS)
export MACRO_LIB_FILES := $(MACRO_LIBS)
export SC_LEF_FILES := $(SC_LEFS)
export MACRO_LEF_FILES := $(MACRO_LEFS)
export TOP := $(DESIGN)
export SIGNOFF_MODE := $(FLOW_MODE)
HANDOFF := $(BUILD)/handoff
export HANDOFF_DIR := $(HANDOFF)
BAD_LAYOUT := $(BUILD)/bad_layout
SDF_DEF ?= $(BUILD)/9_final.def
SDF_NETLIST ?= $(BUILD)/9_final.v
SDF_DIR ?= $(BUILD)/sdf
BAD_ECO := $(BUILD)/bad_eco
VIEW_CORNERS := SS TT FF
MODEL_MODES := func shift
SDC_MODES := func shift capture bist

.SECONDARY:
# A stage that fails leaves no database behind that a later make would take
.DELETE_ON_ERROR:
.PHONY: eq-release signoff-bad drop-maps all front bench-workload bench-workload-bad synth floorplan place cts route eco layout layout-bad eco-bad handoff handoff-check handoff-check-bad handoff-manifest handoff-repeat eq early check-floorplan check-floorplan-bad test signoff image image-routed clean FORCE
all: place

# Content stamps
# Each stage depends on a stamp that changes only when the hash of its inputs
# and settings changes, so make restarts from the first stage whose inputs
# differ, whatever the files' dates.
#
# Steps of the test that run side by side check the same stamps at once, so
# each writes its own temporary file.
define stamp
	@mkdir -p $(@D) $(REPORTS)
	@{ echo '$(1)'; sha256sum $(2); } > $@.$$$$.new && \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(SDC_FILE)

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(THREADS) $(SLOW_LIBS) $(MACRO_LIBS),$(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT))
$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$(FLOW_MODE),$< $(FLOW_COMMON) flow/floorplan.tcl flow/pin_order.tcl)
$(BUILD)/pdn.stamp: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,,$< $(FLOW_COMMON) flow/pdn.tcl)
$(BUILD)/scan_swap.stamp: $(BUILD)/2_pdn.odb FORCE
	$(call stamp,,$< $(FLOW_COMMON) flow/scan_swap.tcl flow/netlist.tcl)
$(BUILD)/place.stamp: $(BUILD)/3_scan_swap.odb FORCE
	$(call stamp,$(FLOW_MODE),$< $(FLOW_COMMON) flow/place.tcl)
$(BUILD)/scan_stitch.stamp: $(BUILD)/4_place.odb FORCE
	$(call stamp,,$< $(FLOW_COMMON) flow/scan_stitch.tcl flow/netlist.tcl flow/pin_order.tcl)
$(BUILD)/detail_place.stamp: $(BUILD)/5_scan_stitch.odb FORCE
	$(call stamp,$(FLOW_MODE),$< $(FLOW_COMMON) flow/detail_place.tcl flow/spares.tcl)
$(BUILD)/report_%.stamp: $(BUILD)/6_detail_place.odb FORCE
	$(call stamp,$*,$< $(FLOW_COMMON) flow/report.tcl)

# From the clock tree on, the stages time the slow and fast corners together
BACK_COMMON := $(FLOW_COMMON) flow/corners.tcl flow/summary.tcl
$(BUILD)/cts.stamp: $(BUILD)/6_detail_place.odb FORCE
	$(call stamp,$(FLOW_MODE) $(FAST_LIBS) $(HOLD_REPAIR_ARGS),$< $(BACK_COMMON) flow/cts.tcl flow/netlist.tcl)
$(BUILD)/route.stamp: $(BUILD)/7_cts.odb FORCE
	$(call stamp,$(FLOW_MODE) $(FAST_LIBS) $(HOLD_REPAIR_ARGS),$< $(BACK_COMMON) flow/route.tcl flow/sram_budget.tcl)
$(BUILD)/eco.stamp: $(BUILD)/8_route.odb FORCE
	$(call stamp,$(FLOW_MODE) $(FAST_LIBS) $(HOLD_REPAIR_ARGS),$< $(BACK_COMMON) flow/eco.tcl flow/sram_budget.tcl)
$(BUILD)/finish.stamp: $(BUILD)/8_eco.odb FORCE
	$(call stamp,$(FLOW_MODE) $(FAST_LIBS),$< $(BACK_COMMON) flow/finish.tcl)
$(BUILD)/gds.stamp: $(BUILD)/9_final.def FORCE
	$(call stamp,$(CELL_GDS),$< flow/gds.py)
$(BUILD)/views_%.stamp: $(BUILD)/9_final.odb FORCE
	$(call stamp,$* $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS),$< $(BUILD)/scan_chains.tsv flow/settings.tcl flow/netlist.tcl flow/views.tcl $(SDC_FILE))
$(BUILD)/views_constraints_%.stamp: $(BUILD)/9_final.def FORCE
	$(call stamp,$* $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS),$< flow/constraints_view.tcl $(SDC_FILE))

include tools/tools.mk

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_pdn.odb
place: $(BUILD)/6_detail_place.odb $(BUILD)/timing_func.txt $(BUILD)/timing_capture.txt
cts: $(BUILD)/7_cts.odb
route: $(BUILD)/8_route.odb
eco: $(BUILD)/8_eco.odb
eq: $(BUILD)/eq/pass

# Routed layout, GDS and hand-off views
layout: $(BUILD)/final.gds
# The GDS keeps the kit's cells as instances, on the platform's layer map
$(BUILD)/final.gds: $(BUILD)/gds.stamp
	$(call logged,$(REPORTS)/gds.log,$(PYTHON_EXE) flow/gds.py $(BUILD)/9_final.def $@)

# The GDS merge must refuse a layout whose cells lack their layouts (here
# those of the LVT and SLVT flavors), and the view stage a chain file with
# two flops swapped.
layout-bad: $(BAD_LAYOUT)/views.log
	@mkdir -p $(BAD_LAYOUT)
	@if CELL_GDS_FILES="$(firstword $(CELL_GDS))" $(PYTHON_EXE) flow/gds.py $(BUILD)/9_final.def \
	        $(BAD_LAYOUT)/final.gds > $(BAD_LAYOUT)/gds.log 2>&1; then \
	    echo "FAIL the GDS merge passed cells without a layout"; exit 1; \
	fi
	@grep -m1 "cells without a layout" $(BAD_LAYOUT)/gds.log
	@grep -m1 "differs from the stitched order" $(BAD_LAYOUT)/views.log
	@echo "layout-bad: the GDS merge and the view stage refused both faults"

# Hand-off views
# All are made from the routed database and the merged GDS, and none is
# committed. Each Liberty model and SDC is written for one mode.
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef) \
    $(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(mode)_$(corner).lib)) \
    $(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(mode)_$(corner).sdc)) \
    $(HANDOFF)/$(DESIGN)_scan_chains.tsv $(HANDOFF)/$(DESIGN)_scan.def $(HANDOFF)/$(DESIGN)_spares.tsv
handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Parasitics come from OpenROAD's extraction of the routed DEF, which sign-off
# also runs: on run 13 the router's own extraction read the worst setup slack
# 10.7 ps (func) and 15.3 ps (shift) below sign-off at SS. The writer's date
# is taken out so that the same layout gives the same file.
$(HANDOFF)/$(DESIGN)_%.spef: $(BUILD)/9_final.def flow/extract.tcl
	@mkdir -p $(@D)
	SPEF_FILE=$@ openroad -no_init -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(REPORTS)/extract_$*.log 2>&1 || \
	    { tail -20 $(REPORTS)/extract_$*.log; rm -f $@; exit 1; }
	sed -i '1,10s/^\*DATE .*/*DATE ""/' $@

# Clock gates as sign-off reads them
# The kit's clock gate passes its rising edge only under a condition on ENA
# and SE, so OpenSTA takes the registers behind a gate whose SE is held at 1
# (shift mode) off their clock. Sign-off reads the gates without that
# condition, and so do the constraint views and their check, from copies
# here.
GATE_LIB_DIR := $(BUILD)/liberty
export GATE_LIB_DIR
GATE_LIBS := $(foreach lib,$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS),$(if $(findstring _SEQ_,$(lib)),$(GATE_LIB_DIR)/$(notdir $(lib))))
$(GATE_LIBS): $(GATE_LIB_DIR)/%: $(LIB_DIR)/%
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.new
	@if cmp -s $< $@.new; then echo "FAIL no clock gate condition in $<"; rm $@.new; exit 1; fi
	@mv $@.new $@

# Constraints, one view a mode and corner
# The port budgets count from the register nearest the mean clock arrival,
# which differs by corner. Each view is written in OpenROAD with that
# corner alone, since the layout tool's session picked another register
# than sign-off's at every corner of release 1.2 (run 29).
CORNER_GATE_LIBS = $(filter %_$(1)_nldm_220123.lib,$(GATE_LIBS))
define constraints_rule
$(HANDOFF)/$(DESIGN)_$(1)_$(2).sdc: $(BUILD)/views_constraints_$(1)_$(2).stamp $(HANDOFF)/$(DESIGN)_$(2).spef $(call CORNER_GATE_LIBS,$(2))
	@mkdir -p $$(@D)
	$$(call logged,$(REPORTS)/views_constraints_$(1)_$(2).log,env SIGNOFF_MODE=$(1) VIEW_CORNER=$(2) \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/constraints_view.tcl)
endef
$(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call constraints_rule,$(mode),$(corner)))))

# Test views: the scan patterns as STIL and as the vector file, the fault
# list with its classes and the coverage report, with a manifest of their
# own. They come from make atpg and make stil, which the sign-off runs first.
HANDOFF_TEST := $(BUILD)/handoff_test
TEST_VIEWS := $(DESIGN).stil $(DESIGN).pat faults.tsv atpg_report.txt
.PHONY: handoff-test atpg-repeat
handoff-test:
	$(call need_files,$(addprefix $(ATPG_DIR)/,$(TEST_VIEWS)))
	@mkdir -p $(HANDOFF_TEST)
	cp $(addprefix $(ATPG_DIR)/,$(TEST_VIEWS)) $(HANDOFF_TEST)/
	$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF_TEST) $(TEST_VIEWS)

# The generator and STIL writer again, into a folder of their own, and the
# two sets compared byte for byte
ATPG_REPEAT := $(BUILD)/atpg_repeat
atpg-repeat: handoff-test
	rm -rf $(ATPG_REPEAT)
	$(MAKE) --no-print-directory atpg stil ATPG_DIR=$(ATPG_REPEAT) CHECKS_DIR=$(ATPG_REPEAT)/checks > $(REPORTS)/atpg_repeat.log 2>&1 || { tail -20 $(REPORTS)/atpg_repeat.log; exit 1; }
	$(PYTHON_EXE) scripts/handoff_manifest.py --quiet $(ATPG_REPEAT) $(TEST_VIEWS)
	$(PYTHON_EXE) scripts/handoff_manifest.py --compare $(HANDOFF_TEST)/MANIFEST.tsv $(ATPG_REPEAT)/MANIFEST.tsv

# Manifest, and a second build of every view from the same database
# The second build goes to its own folder and merges the GDS again, so a view
# that holds a date or its own path differs between the two.
HANDOFF_REPEAT := $(BUILD)/handoff_repeat
handoff-manifest: handoff
	$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF) $(notdir $(HANDOFF_VIEWS))
	rm -rf $(HANDOFF_REPEAT)
	$(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_REPEAT) > $(REPORTS)/handoff_repeat.log 2>&1 || { tail -20 $(REPORTS)/handoff_repeat.log; exit 1; }
	$(PYTHON_EXE) flow/gds.py $(BUILD)/9_final.def $(HANDOFF_REPEAT)/$(DESIGN).gds > $(REPORTS)/handoff_repeat_gds.log 2>&1 || { tail -20 $(REPORTS)/handoff_repeat_gds.log; exit 1; }
	$(PYTHON_EXE) scripts/handoff_manifest.py --quiet $(HANDOFF_REPEAT) $(notdir $(HANDOFF_VIEWS))
	$(PYTHON_EXE) scripts/handoff_manifest.py --compare $(HANDOFF)/MANIFEST.tsv $(HANDOFF_REPEAT)/MANIFEST.tsv

# Read-back of the views
# Each Liberty model and the LEF go into OpenROAD and each model into OpenSTA
# under a small top, the scan DEF into OpenROAD on the routed DEF, and the
# spare table into a session on the final database. The netlist with each
# corner's SPEF and the SDC of each mode at that corner go into OpenSTA,
# whose worst setup and hold slack must lie within SLACK_TOLERANCE_PS of
# sign-off's. Every step runs whatever the others give, and the check fails
# at the end if any of them failed.
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
SLACK_TOLERANCE_PS ?= 5
HANDOFF_CHECK := $(BUILD)/handoff_check
SPARE_DB ?= $(BUILD)/9_final.odb
MODEL_NAMES := $(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
MODEL_READS := $(foreach name,$(MODEL_NAMES),model_openroad_$(name) model_sta_$(name))
SLACK_RUNS := $(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),slack_$(mode)_$(corner)))
HANDOFF_STEPS := $(MODEL_READS) handoff-scan-def handoff-spares $(SLACK_RUNS)
.PHONY: handoff-models handoff-scan-def handoff-spares handoff-slack $(addprefix model_,$(MODEL_NAMES)) $(MODEL_READS) $(SLACK_RUNS)

handoff-check:
	$(call run_each,$(HANDOFF_STEPS))
	@echo "handoff-check: all $(words $(HANDOFF_STEPS)) steps passed"

handoff-models:
	$(call run_each,$(MODEL_READS))

handoff-slack:
	$(call run_each,$(SLACK_RUNS))

# $(call read_back,TOOL,SCRIPT,LOG) runs a read-back script and fails unless
# it ends cleanly with its PASS line and no FAIL line
define read_back
	@mkdir -p $(HANDOFF_CHECK)
	@echo "$(1) $(2) > $(3)"
	@timeout $(CHECK_TIMEOUT_S) $(1) $(2) > $(3) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(3); \
	if [ $$status -eq 124 ]; then echo "FAIL $(2): no result within $(CHECK_TIMEOUT_S) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -5 $(3); echo "FAIL $(2): exit $$status"; exit 1; fi; \
	if grep -q '^FAIL' $(3); then exit 1; fi; \
	grep -q '^PASS' $(3) || { echo "FAIL $(2): ended without a PASS line"; exit 1; }
endef

$(addprefix model_,$(MODEL_NAMES)): model_%:
	$(call run_each,model_openroad_$* model_sta_$*)

$(addprefix model_openroad_,$(MODEL_NAMES)): model_openroad_%:
	$(call need_files,$(HANDOFF)/$(DESIGN)_$*.lib $(HANDOFF)/$(DESIGN).lef)
	$(call read_back,env MODEL_LIB=$(HANDOFF)/$(DESIGN)_$*.lib BLOCK_LEF=$(HANDOFF)/$(DESIGN).lef CHECK_DIR=$(HANDOFF_CHECK)/openroad_$* \
	    openroad -no_init -no_splash -exit,scripts/handoff_model.tcl,$(HANDOFF_CHECK)/openroad_$*.log)

$(addprefix model_sta_,$(MODEL_NAMES)): model_sta_%:
	$(call need_files,$(HANDOFF)/$(DESIGN)_$*.lib)
	$(call read_back,env MODEL_LIB=$(HANDOFF)/$(DESIGN)_$*.lib CHECK_DIR=$(HANDOFF_CHECK)/sta_$* \
	    sta -no_init -no_splash -exit,scripts/handoff_model.tcl,$(HANDOFF_CHECK)/sta_$*.log)

handoff-scan-def:
	$(call need_files,$(HANDOFF)/$(DESIGN)_scan.def $(HANDOFF)/$(DESIGN)_scan_chains.tsv $(BUILD)/9_final.def)
	@mkdir -p $(HANDOFF_CHECK)
	sed '/^END DESIGN/d' $(BUILD)/9_final.def > $(HANDOFF_CHECK)/with_scan.def
	sed -n '/^SCANCHAINS/,$$p' $(HANDOFF)/$(DESIGN)_scan.def >> $(HANDOFF_CHECK)/with_scan.def
	$(call read_back,env LAYOUT_DEF=$(HANDOFF_CHECK)/with_scan.def CHAIN_TABLE=$(HANDOFF)/$(DESIGN)_scan_chains.tsv \
	    openroad -no_init -no_splash -exit,scripts/handoff_scan_def.tcl,$(HANDOFF_CHECK)/scan_def.log)

# Placement status and dont_touch are kept in the final database alone, so
# the spare table is read back there.
handoff-spares:
	$(call need_files,$(HANDOFF)/$(DESIGN)_spares.tsv $(SPARE_DB))
	$(call read_back,env LAYOUT_DB=$(SPARE_DB) SPARE_TABLE=$(HANDOFF)/$(DESIGN)_spares.tsv $(layout_session),scripts/handoff_spares.tcl,$(HANDOFF_CHECK)/spares.log)

$(SLACK_RUNS): slack_%: $(GATE_LIBS)
	$(call need_files,$(SIGNOFF_REPORT) $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_$(lastword $(subst _, ,$*)).spef \
	    $(HANDOFF)/$(DESIGN)_$*.sdc)
	$(call read_back,env VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
	    SIGNOFF_REPORT=$(SIGNOFF_REPORT) SLACK_TOLERANCE_PS=$(SLACK_TOLERANCE_PS) \
	    sta -no_init -no_splash -threads $(THREADS) -exit,scripts/handoff_slack.tcl,$(HANDOFF_CHECK)/slack_$*.log)

# Bad hand-off views
# A model with a pin renamed, a scan DEF with two flops swapped, constraints
# with 10 ps more setup uncertainty (func at SS) or none for hold (capture at
# FF), and a manifest whose SPEF hash differs must each be refused, by name.
# Copies of the spare table with a cell moved, a row dropped or no rows must
# be refused against the final database.
HANDOFF_BAD := $(BUILD)/handoff_bad
handoff-check-bad:
	$(call need_files,$(HANDOFF_VIEWS) $(HANDOFF)/MANIFEST.tsv)
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)
	@for view in $(notdir $(HANDOFF_VIEWS)); do ln -s $(realpath $(HANDOFF))/$$view $(HANDOFF_BAD)/$$view; done
	@rm $(HANDOFF_BAD)/$(DESIGN)_func_SS.lib $(HANDOFF_BAD)/$(DESIGN)_scan.def $(HANDOFF_BAD)/$(DESIGN)_func_SS.sdc $(HANDOFF_BAD)/$(DESIGN)_capture_FF.sdc
	sed 's/pin("s_axis_tlast")/pin("s_axis_tlast_open")/' $(HANDOFF)/$(DESIGN)_func_SS.lib > $(HANDOFF_BAD)/$(DESIGN)_func_SS.lib
	$(call expect_failure,model_func_SS HANDOFF=$(HANDOFF_BAD) HANDOFF_CHECK=$(HANDOFF_BAD)/check,handoff_model_pin,FAIL pin s_axis_tlast is in one view only)
	awk '/^- chain3$$/ { chain = 1 } chain && /\( IN SI \)/ && ++flops == 10 { held = $$0; next } { print } held != "" && chain { print held; held = ""; chain = 0 }' \
	    $(HANDOFF)/$(DESIGN)_scan.def > $(HANDOFF_BAD)/$(DESIGN)_scan.def
	$(call expect_failure,handoff-scan-def HANDOFF=$(HANDOFF_BAD) HANDOFF_CHECK=$(HANDOFF_BAD)/check,handoff_scan_def,FAIL chain3: .* differ from the table)
	sed 's/uncertainty -setup 28.000 /uncertainty -setup 38.000 /' $(HANDOFF)/$(DESIGN)_func_SS.sdc > $(HANDOFF_BAD)/$(DESIGN)_func_SS.sdc
	$(call expect_failure,slack_func_SS HANDOFF=$(HANDOFF_BAD) HANDOFF_CHECK=$(HANDOFF_BAD)/check,handoff_slack,FAIL func SS setup: .* over $(SLACK_TOLERANCE_PS) ps)
	sed 's/uncertainty -hold 8.000 /uncertainty -hold 0.000 /' $(HANDOFF)/$(DESIGN)_capture_FF.sdc > $(HANDOFF_BAD)/$(DESIGN)_capture_FF.sdc
	$(call expect_failure,slack_capture_FF HANDOFF=$(HANDOFF_BAD) HANDOFF_CHECK=$(HANDOFF_BAD)/check,handoff_slack_corner,FAIL capture FF hold: .* over $(SLACK_TOLERANCE_PS) ps)
	awk -F '\t' -v OFS='\t' '$$1 == "$(DESIGN)_SS.spef" { $$3 = sprintf("%064d", 0) } { print }' $(HANDOFF)/MANIFEST.tsv > $(HANDOFF_BAD)/MANIFEST.tsv
	@if $(PYTHON_EXE) scripts/handoff_manifest.py --compare $(HANDOFF)/MANIFEST.tsv $(HANDOFF_BAD)/MANIFEST.tsv > $(HANDOFF_BAD)/manifest.log; then \
	    echo "FAIL the manifest comparison passed a changed hash"; exit 1; \
	fi
	@grep -m1 "^DIFFERS $(DESIGN)_SS.spef" $(HANDOFF_BAD)/manifest.log
	@mkdir -p $(HANDOFF_BAD)/spares_moved $(HANDOFF_BAD)/spares_dropped $(HANDOFF_BAD)/spares_empty
	awk -F '\t' -v OFS='\t' '!done && $$1 ~ /^spare_.*_nand2$$/ { $$3 = sprintf("%.3f", $$3 + 0.216); done = 1 } { print }' \
	    $(HANDOFF)/$(DESIGN)_spares.tsv > $(HANDOFF_BAD)/spares_moved/$(DESIGN)_spares.tsv
	$(call expect_failure,handoff-spares HANDOFF=$(HANDOFF_BAD)/spares_moved HANDOFF_CHECK=$(HANDOFF_BAD)/check,handoff_spares_moved,FAIL spare_[0-9_]+_nand2 is at .* in the table)
	awk -F '\t' '!done && $$1 ~ /^spare_.*_nand2$$/ { done = 1; next } { print }' \
	    $(HANDOFF)/$(DESIGN)_spares.tsv > $(HANDOFF_BAD)/spares_dropped/$(DESIGN)_spares.tsv
	$(call expect_failure,handoff-spares HANDOFF=$(HANDOFF_BAD)/spares_dropped HANDOFF_CHECK=$(HANDOFF_BAD)/check,handoff_spares_dropped,FAIL spare_[0-9_]+_nand2 .* is in the database but not in the table)
	grep -v '^spare_' $(HANDOFF)/$(DESIGN)_spares.tsv > $(HANDOFF_BAD)/spares_empty/$(DESIGN)_spares.tsv
	$(call expect_failure,handoff-spares HANDOFF=$(HANDOFF_BAD)/spares_empty HANDOFF_CHECK=$(HANDOFF_BAD)/check,handoff_spares_empty,FAIL the table lists no spare cell while the database holds [0-9]+)
	@echo "handoff-check-bad: every bad view was refused"

# The ECO stage must stop on a hand edit that slows the worst setup path at
# SS beyond repair, and on one that shorts a rerouted pin to VSS.
BAD_ECO_CASES := slow_path pin_short
eco-bad: $(foreach case,$(BAD_ECO_CASES),$(BAD_ECO)/$(case).log)
	@grep -m1 "slack after the ECO is worse than before: setup at SS" $(BAD_ECO)/slow_path.log
	@grep -m1 "detailed routing after the ECO left [0-9]* violations" $(BAD_ECO)/pin_short.log
	@echo "eco-bad: the ECO stage refused both bad edits"

# Early sign-off of the constraints and taps on the placed layout
early: $(BUILD)/6_detail_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff_early

# Floorplan and scan targets on the placed layout
CHECK_FLOORPLAN = QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/check_floorplan.tcl
check-floorplan: $(BUILD)/6_detail_place.def $(BUILD)/synth.v
	LAYOUT_DEF=$< SYNTH_NETLIST=$(BUILD)/synth.v $(CHECK_FLOORPLAN)

# A layout with a turned macro, a pin off the north edge, two pins swapped, a
# lockup latch missing, a flop off its rails, a collar's parity flop gone, a
# spare input off its tie net and an IDCODE pair pulled apart, and a
# synthesized netlist without its macros, must fail, and each fault must be
# named.
BAD_FLOORPLAN := tests/cases/check_floorplan_bad.tcl
BAD_FAULTS := "is R0 or MY" "every port is on the north edge" "ports follow the written order" "a lockup latch stands" \
    "pin reaches the grid" "legally placed" "utilization at RTL freeze" "input parity flop on a chain" \
    "spare groups, each whole" "IDCODE pairs is abutted"
check-floorplan-bad: $(BUILD)/6_detail_place.def $(BUILD)/synth.v
	@mkdir -p $(BUILD)/bad
	@grep -v "^ *fakeram" $(BUILD)/synth.v > $(BUILD)/bad/synth.v
	openroad -no_init -exit $(BAD_FLOORPLAN) > $(REPORTS)/bad_floorplan.log 2>&1 || { tail -20 $(REPORTS)/bad_floorplan.log; exit 1; }
	@if LAYOUT_DEF=$(BUILD)/bad/bad.def SYNTH_NETLIST=$(BUILD)/bad/synth.v $(CHECK_FLOORPLAN) > $(REPORTS)/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan passed the bad layout"; exit 1; \
	fi
	@for fault in $(BAD_FAULTS); do \
	    grep "^FAIL .*$$fault" $(REPORTS)/check_floorplan_bad.log || { echo "check-floorplan missed: $$fault"; exit 1; }; \
	done
	@echo "check-floorplan refused the bad layout on every planted fault"

# Static drop maps of both rails, from the IR tables of a sign-off run
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
drop-maps:
	@for net in VDD VSS; do \
	    python3 scripts/drop_map.py $(SIGNOFF_OUT)/ir/$$net.voltage.csv 0.7 2.4 doc/drop_$$net.png \
	        $(BUILD)/9_final.def $(PLATFORM_DIR)/lef || exit 1; \
	done

# Pictures of the placed and the routed layout
image: $(BUILD)/6_detail_place.def
	LAYOUT_DEF=$< LAYOUT_IMAGE=doc/layout_placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit scripts/layout_image.tcl > $(REPORTS)/image.log 2>&1
image-routed: $(BUILD)/9_final.def
	LAYOUT_DEF=$< LAYOUT_IMAGE=doc/layout_routed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/routed_image.tcl > $(REPORTS)/image_routed.log 2>&1
# Sign-off's checks of the sources and the bench
front:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(FRONT_JOBS) --out build/signoff_front

# The bench's workload run in the simulator, and the same run with a slower
# input, which the peak window's checks must refuse: a beat every 9 cycles
# breaks the beat and frame spacing, and one every 32 cycles lets retry end
# before its deadlines and the input end before the window does.
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
WORKLOAD_OPTIONS ?=
bench-workload:
	$(call simulate,limpkin_fec_tb,$(RTL_FILES) $(BENCH_FILES),+test=workload $(WORKLOAD_OPTIONS),$(CHECKS_DIR)/bench/workload.log,BENCH PASS)

bench-workload-bad:
	$(call expect_failure,bench-workload WORKLOAD_OPTIONS=+workload_spacing=9 CHECKS_DIR=$(CHECKS_DIR)/bad/workload_9,workload_beat_spacing,peak window: [0-9]+ of [0-9]+ input beats not taken 8 cycles after)
	$(call expect_failure,bench-workload WORKLOAD_OPTIONS=+workload_spacing=9 CHECKS_DIR=$(CHECKS_DIR)/bad/workload_9,workload_frame_spacing,peak window: output frame 1 started 9216 cycles after)
	$(call expect_failure,bench-workload WORKLOAD_OPTIONS=+workload_spacing=32 CHECKS_DIR=$(CHECKS_DIR)/bad/workload_32,workload_deadline,peak window: RETRY_DEADLINE rose by 0)
	$(call expect_failure,bench-workload WORKLOAD_OPTIONS=+workload_spacing=32 CHECKS_DIR=$(CHECKS_DIR)/bad/workload_32,workload_input_end,peak window: input stopped [0-9]+ cycles before its end)

# A step that fails but stands in signoff/pending under its own name is a
# listed miss: it is run and reported, and does not fail the test.
#
# The steps run side by side where one does not need another: the sources'
# and bench's sign-off checks beside synthesis and placement, and the checks
# of the placed layout beside each other once it is there. The scan
# patterns' steps keep their order, since each reads what the one before
# wrote. Each step writes its own log in TEST_DIR, and the summary gives each
# step's result and time. Thread counts are pinned, so that a step repeats
# exactly: synthesis, placement and the pattern generator keep THREADS, the
# sign-off checks get TEST_FRONT_JOBS and the pattern cross-check
# TEST_GRADER_JOBS, which keeps the steps within 15 cores.
TEST_STEPS := synth front place bench-workload-bad eq early check-floorplan check-floorplan-bad
TEST_DIR := build/test
# The test takes the RTL through placement in a build folder of its own, so
# that it leaves a routed build as it was.
TEST_BUILD := build/$(DESIGN)_rtl
TEST_JOBS ?= 5
TEST_FRONT_JOBS ?= 6
TEST_GRADER_JOBS ?= 8
FRONT_JOBS ?= $(THREADS)
.PHONY: test-steps
test:
	@rm -rf $(TEST_DIR)
	@mkdir -p $(TEST_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(TEST_JOBS) test-steps; \
	echo "test: $$(( $$(date +%s) - start )) s for $(words $(TEST_STEPS)) steps, at most $(TEST_JOBS) at once"
	@passed=0; failed=0; listed=""; \
	for step in $(TEST_STEPS); do \
	    read result seconds < $(TEST_DIR)/$$step.result || { result=failed; seconds=0; }; \
	    printf '  %-20s %-7s %5s s\n' $$step $$result $$seconds; \
	    case $$result in \
	        passed) passed=$$((passed + 1)) ;; \
	        listed) listed="$$listed $$step" ;; \
	        *) failed=$$((failed + 1)); echo "FAILED: make $$step, see $(TEST_DIR)/$$step.log"; tail -n 20 $(TEST_DIR)/$$step.log ;; \
	    esac; \
	done; \
	if [ -n "$$listed" ]; then echo "test: listed misses:$$listed (signoff/pending)"; fi; \
	echo "test: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(TEST_DIR)/%.result:
	@echo "test: make $* started"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j1 $* BUILD=$(TEST_BUILD) FRONT_JOBS=$(TEST_FRONT_JOBS) GRADER_JOBS=$(TEST_GRADER_JOBS) \
	        > $(TEST_DIR)/$*.log 2>&1; then \
	    result=passed; \
	elif grep -qs "^$*[[:space:]]" signoff/pending; then \
	    result=listed; \
	else \
	    result=failed; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds" > $@; \
	echo "test: make $* $$result in $$seconds s"

# Order of the steps
TEST_PLACED = test-atpg test-grader-bad early check-floorplan check-floorplan-bad eq check-scan check-capture check-reset check-bist check-vt checks-bad
$(TEST_DIR)/place.result: $(TEST_DIR)/synth.result
$(foreach step,$(TEST_PLACED),$(eval $(TEST_DIR)/$(step).result: $(TEST_DIR)/place.result))
$(TEST_DIR)/test-patterns.result $(TEST_DIR)/test-grader.result: $(TEST_DIR)/test-atpg.result

# The whole sign-off of the routed block
signoff: $(BUILD)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
	$(MAKE) --no-print-directory eq-release
	$(MAKE) --no-print-directory atpg stil
	$(MAKE) --no-print-directory checks NETLIST=$(BUILD)/9_final.v DEF=$(BUILD)/9_final.def \
	    CHECKS_DIR=build/checks_final
	$(MAKE) --no-print-directory checks-delays CHECKS_DIR=build/checks_final
	$(MAKE) --no-print-directory check-atpg-grader NETLIST=$(BUILD)/9_final.v CHECKS_DIR=build/checks_final
	$(MAKE) --no-print-directory sram-margin
	$(MAKE) --no-print-directory handoff handoff-check handoff-manifest handoff-test
	$(MAKE) --no-print-directory id-bit-trial
	$(MAKE) --no-print-directory signoff-bad

# Every IDCODE bit changed alone, each in its own copy of the final layout,
# with the changed nets and their layers in one table
ID_TRIALS := $(BUILD)/id_trials
ID_TRIAL_BITS := $(addprefix version:,0 1 2 3) $(addprefix manufacturer:,0 1 2 3 4 5 6 7 8 9 10)
.PHONY: id-bit-trials
id-bit-trials:
	@mkdir -p $(ID_TRIALS)
	@printf 'bit\tnets changed\tlayers\n' > $(ID_TRIALS)/summary.tsv
	@for bit in $(ID_TRIAL_BITS); do \
	  name=$$(echo $$bit | tr : _); \
	  $(MAKE) --no-print-directory id-bit-trial ID_TRIAL_BIT="$$(echo $$bit | tr : ' ')" \
	      ID_TRIAL=$(ID_TRIALS)/$$name > $(ID_TRIALS)/$$name.log 2>&1 || { tail -20 $(ID_TRIALS)/$$name.log; exit 1; }; \
	  nets=$$(sed -n 's/^nets changed: //p' $(ID_TRIALS)/$$name.log); \
	  layers=$$(sed -n 's/^layers and vias in the changed nets: //p' $(ID_TRIALS)/$$name.log); \
	  [ -n "$$nets" ] && [ -n "$$layers" ] || { echo "FAIL no wiring summary for $$bit"; exit 1; }; \
	  printf '%s\t%s\t%s\n' "$$bit" "$$nets" "$$layers" >> $(ID_TRIALS)/summary.tsv; \
	done
	@column -t -s "$$(printf '\t')" $(ID_TRIALS)/summary.tsv

# The bad inputs of the checks that need a routed layout, which the test
# can't run
signoff-bad:
	$(call run_each,layout-bad eco-bad checks-delays-bad sram-margin-bad handoff-check-bad atpg-bad check-patterns-bad check-atpg-grader-bad eq-release-bad id-bit-trial-bad)

clean:
	rm -rf $(BUILD)

# Netlist checks
# Scan shift through every chain, scan capture against the placed netlist,
# four-state reset on the netlist and the RTL, memory BIST through the TAP,
# and the threshold mix and utilization.
# They read the placed netlist, chain file and DEF unless NETLIST, CHAIN_FILE
# and DEF name others, and build nothing, so a missing input fails them.
#
# The simulations run without delays unless DELAYS is set. make checks-delays
# runs the scan shift at 10 ns, the four BIST runs and the reset check on the
# routed netlist with the SS delays and again with the FF delays, annotated
# from SDF onto the kit's cell models, with every timing check active. These
# runs time only the paths that the benches toggle. Every path in the func,
# shift, capture and bist modes is timed by the sign-off's static timing at SS
# and FF on extracted parasitics.
NETLIST ?= $(BUILD)/6_detail_place.v
CHAIN_FILE ?= $(BUILD)/scan_chains.tsv
DEF ?= $(BUILD)/6_detail_place.def
CHECKS_DIR ?= build/checks
CHECK_CASES := tests/cases/netlist_checks
CHECK_TARGETS := check-scan check-capture check-reset check-bist check-vt
BAD_CHECK_TARGETS := check-scan-bad check-capture-bad check-reset-bad check-bist-bad check-vt-bad
.PHONY: sdf checks checks-bad checks-delays checks-delays-bad check-reset-netlist check-reset-rtl $(CHECK_TARGETS) $(BAD_CHECK_TARGETS)

MACRO_MODELS := tb/sram/lf_sram_fault_pkg.sv tb/sram/lf_sram_model.sv tb/sram/fakeram7_64x256.sv tb/sram/fakeram_256x64.sv tb/sram/fakeram7_256x32.sv
SCAN_BENCH := tb/netlist/lf_scan_shift_tb.sv
CAPTURE_BENCH := tb/netlist/lf_scan_capture_tb.sv
RESET_BENCH := tb/lf_tb_lite_master.sv tb/lf_tb_tap_driver.sv tb/netlist/lf_reset_tb.sv
BIST_BENCH := tb/lf_tb_tap_driver.sv tb/netlist/lf_bist_tb.sv

# Planted faults, one for each macro kind: the netlist's instance, the stuck
# bit, and the index that BIST_STATUS must give for that macro. The first
# failing address must be the planted one. Between them the three runs set
# every bit of the index and address fields both ways.
BIST_FAULT_RUNS := survivor alternative frame
BIST_FAULT.survivor := +fault_macro=u_trellis.u_survivor.u_survivor_bank3.u_macro \
    +fault_address=45 +fault_bit=200 +fault_value=0 +expect_index=3
BIST_FAULT.alternative := +fault_macro=u_rs.u_frame_store.u_alt_store1.u_macro \
    +fault_address=210 +fault_bit=63 +fault_value=1 +expect_index=6
BIST_FAULT.frame := +fault_macro=u_rs.u_frame_store.u_frame_buffer2.u_macro \
    +fault_address=255 +fault_bit=0 +fault_value=1 +expect_index=9
# BIST with test_mode high, where the collars' bypass must not stand in for
# the macros: clean, with a bank fault, and with a fault at the last address
BIST_FAULT.test_mode_clean := +test_mode
BIST_FAULT.test_mode_survivor := +test_mode $(BIST_FAULT.survivor)
BIST_FAULT.test_mode_frame := +test_mode $(BIST_FAULT.frame)
BIST_FAULT_RUNS += test_mode_clean test_mode_survivor test_mode_frame
BIST_FAULT := $(BIST_FAULT.survivor)

define need_files
	@for file in $(1); do test -f $$file || { echo "FAIL no input $$file"; exit 1; }; done
endef

# Runs every target, with the variables given, and fails at the end if any
# failed
define run_each
	@failed=""; \
	for target in $(1); do \
	    $(MAKE) --no-print-directory $$target $(2) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed $(2)"; exit 1; fi
endef

# The kit's cell models come in RVT alone. The flavors share their function,
# so the simulated copy of a netlist names each cell's RVT twin.
define rvt_copy
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(1) > $(2)
endef

checks:
	$(call run_each,$(CHECK_TARGETS))

# Delays
# With DELAYS=SS or FF the scan, BIST and reset runs of the routed netlist
# take the SDF of that corner, the late values at SS and the early ones at FF,
# and fail on any timing check that the cells or macros report. The SDF is
# written from the routed DEF with its own extraction (make sdf). Its stamp
# reads the DEF alone, so the layout is never rebuilt for it.
DELAYS ?=
ifneq ($(filter-out SS FF,$(DELAYS)),)
$(error DELAYS is SS, FF or empty, not $(DELAYS))
endif
SDF_VALUES := $(if $(filter FF,$(DELAYS)),min,max)
CORNER_SDF := $(if $(DELAYS),$(SDF_DIR)/$(DESIGN)_$(DELAYS).sdf)
delays_in = $(if $(DELAYS),$(CHECKS_DIR)/$(1)/delays.sdf)
# The wires to s_axil_bresp and s_axil_rresp carry a tie cell's constant
# through buffers, and the simulator annotates some of them and not others
# (all four in run 13, two in run 20). They are left out of the simulated
# SDF, so that every other wire must be annotated.
CONSTANT_WIRES := '^ *\(INTERCONNECT [^ ]+ s_axil_(bresp|rresp)\['
# The first stage of each two-flop synchronizer samples a signal of another
# clock, or a reset's release, so its D input may change inside its setup
# window. The simulator would turn that into an X that no later edge clears,
# where silicon settles to one value or the other, so the D checks of those
# flops are left out of the simulated SDF. Their SI and SE checks stay, and
# sign-off bounds the crossings by set_max_delay. In run 29 the BIST request
# reached its first stage 4 ps inside the setup window at FF.
SYNC_FIRST_STAGE := '/\(INSTANCE /{ first = ($$0 ~ /sync_stage1/) } !(first && /\((pos|neg)edge D\)/)'
copy_delays = $(if $(DELAYS),sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(CORNER_SDF) \
    | grep -v -E $(CONSTANT_WIRES) | awk $(SYNC_FIRST_STAGE) > $(CHECKS_DIR)/$(1)/delays.sdf)

$(SDF_DIR)/sdf.stamp: FORCE
	$(call stamp,$(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS),$(SDF_DEF) scripts/write_sdf.tcl flow/corners.tcl $(SDC_FILE))
sdf: $(SDF_DIR)/$(DESIGN)_SS.sdf $(SDF_DIR)/$(DESIGN)_FF.sdf

DELAY_CHECKS := check-scan check-bist check-reset-netlist
checks-delays: sdf
	$(call run_each,checks-at-SS checks-at-FF check-patterns-spread,PATTERN_CORNERS="SS FF")
checks-at-%:
	$(call run_each,$(DELAY_CHECKS),DELAYS=$* NETLIST=$(SDF_NETLIST) CHECKS_DIR=$(CHECKS_DIR)/delays_$*)

check-scan:
	$(call need_files,$(NETLIST) $(CHAIN_FILE) $(CORNER_SDF))
	@mkdir -p $(CHECKS_DIR)/scan
	tclsh scripts/scan_chains.tcl $(CHAIN_FILE) $(CHECKS_DIR)/scan/chains.txt
	$(call rvt_copy,$(NETLIST),$(CHECKS_DIR)/scan/netlist.v)
	$(call copy_delays,scan)
	$(call simulate,lf_scan_shift_tb,$(MACRO_MODELS) $(CHECKS_DIR)/scan/netlist.v $(SCAN_BENCH),+chains=$(CHECKS_DIR)/scan/chains.txt $(SCAN_OPTIONS),$(CHECKS_DIR)/scan/scan.log,SCAN PASS,$(call delays_in,scan))

# Scan capture
# The expected response comes from the placed netlist, which make eq proves
# equal to the RTL with scan_en at 0. Its top is renamed in the copy so that
# it loads beside the netlist under test.
REFERENCE_NETLIST ?= $(BUILD)/6_detail_place.v
CAPTURE_PATTERNS ?= 256
CAPTURE_SEED ?= 1
check-capture:
	$(call need_files,$(NETLIST) $(REFERENCE_NETLIST) $(CHAIN_FILE))
	@mkdir -p $(CHECKS_DIR)/capture
	@if [ "$(realpath $(NETLIST))" = "$(realpath $(REFERENCE_NETLIST))" ]; then \
	    echo "note: $(NETLIST) is the reference netlist itself, so its capture is compared with its own"; \
	fi
	$(call rvt_copy,$(NETLIST),$(CHECKS_DIR)/capture/netlist.v)
	$(call rvt_copy,$(REFERENCE_NETLIST),$(CHECKS_DIR)/capture/reference.v)
	sed -i 's/^module $(DESIGN) (/module $(DESIGN)_reference (/' $(CHECKS_DIR)/capture/reference.v
	$(call simulate,lf_scan_capture_tb,$(MACRO_MODELS) $(CHECKS_DIR)/capture/netlist.v $(CHECKS_DIR)/capture/reference.v $(CAPTURE_BENCH),+chain_file=$(CHAIN_FILE) +patterns=$(CAPTURE_PATTERNS) +seed=$(CAPTURE_SEED) $(CAPTURE_OPTIONS),$(CHECKS_DIR)/capture/capture.log,CAPTURE PASS)

check-reset:
	$(call run_each,check-reset-netlist check-reset-rtl)

check-reset-netlist:
	$(call need_files,$(NETLIST) $(CORNER_SDF))
	@mkdir -p $(CHECKS_DIR)/reset
	$(call rvt_copy,$(NETLIST),$(CHECKS_DIR)/reset/netlist.v)
	$(call copy_delays,reset)
	$(call simulate,lf_reset_tb,$(MACRO_MODELS) $(CHECKS_DIR)/reset/netlist.v $(RESET_BENCH),,$(CHECKS_DIR)/reset/netlist.log,RESET PASS,$(call delays_in,reset))

check-reset-rtl:
	$(call simulate,lf_reset_tb,$(MACRO_MODELS) $(RTL_FILES) $(RESET_BENCH),,$(CHECKS_DIR)/reset/rtl.log,RESET PASS)

# $(call bist_run,NAME,PLUSARGS) runs the bench on the copied netlist
define bist_run
$(call simulate,lf_bist_tb,$(MACRO_MODELS) $(CHECKS_DIR)/bist/netlist.v $(BIST_BENCH),$(2) $(BIST_OPTIONS),$(CHECKS_DIR)/bist/$(1).log,BIST PASS,$(call delays_in,bist))

endef

# One clean run, then one run for each planted fault
check-bist:
	$(call need_files,$(NETLIST) $(CORNER_SDF))
	@mkdir -p $(CHECKS_DIR)/bist
	@rm -f $(CHECKS_DIR)/bist/*.log $(CHECKS_DIR)/bist/*.tchk
	$(call rvt_copy,$(NETLIST),$(CHECKS_DIR)/bist/netlist.v)
	$(call copy_delays,bist)
	$(call bist_run,clean,)
	$(foreach run,$(BIST_FAULT_RUNS),$(call bist_run,$(run),$(BIST_FAULT.$(run))))
	@echo "check-bist runs:"
	@grep -h "^BIST RUN" $(addprefix $(CHECKS_DIR)/bist/,$(addsuffix .log,clean $(BIST_FAULT_RUNS)))

check-vt:
	$(call need_files,$(DEF))
	$(call layout_query,scripts/check_vt.tcl,$(DEF),$(CHECKS_DIR)/vt/check_vt.log,PASS)

# Bad inputs
# Each is made at run time from the current files, and the check must fail
# on it with a message that names the planted fault.
define expect_failure
	@mkdir -p $(CHECKS_DIR)/bad
	@echo "make $(1), expected to fail"
	@if $(MAKE) --no-print-directory $(1) > $(CHECKS_DIR)/bad/$(2).log 2>&1; then \
	    echo "FAIL $(2): the check passed a bad input"; exit 1; \
	fi; \
	grep -E -m1 -- '$(3)' $(CHECKS_DIR)/bad/$(2).log || { \
	    tail -20 $(CHECKS_DIR)/bad/$(2).log; echo "FAIL $(2): refused without naming the fault"; exit 1; }
endef

checks-bad:
	$(call run_each,$(BAD_CHECK_TARGETS))

check-scan-bad:
	$(call need_files,$(NETLIST) $(CHAIN_FILE))
	@mkdir -p $(CHECKS_DIR)/bad
	tclsh $(CHECK_CASES)/bad_chain_file.tcl short $(CHAIN_FILE) $(CHECKS_DIR)/bad/short_chain.tsv
	$(call expect_failure,check-scan CHAIN_FILE=$(CHECKS_DIR)/bad/short_chain.tsv CHECKS_DIR=$(CHECKS_DIR)/bad/scan_short,scan_short,SCAN FAIL chain [0-9]+: pattern out after [0-9]+ shifts.* the chain file gives)
	tclsh $(CHECK_CASES)/bad_chain_file.tcl unbalanced $(CHAIN_FILE) $(CHECKS_DIR)/bad/unbalanced_chains.tsv
	$(call expect_failure,check-scan CHAIN_FILE=$(CHECKS_DIR)/bad/unbalanced_chains.tsv CHECKS_DIR=$(CHECKS_DIR)/bad/scan_unbalanced,scan_unbalanced,FAIL chains of .* not balanced)
	tclsh $(CHECK_CASES)/bad_chain_file.tcl garbled $(CHAIN_FILE) $(CHECKS_DIR)/bad/garbled_chains.tsv
	$(call expect_failure,check-scan CHAIN_FILE=$(CHECKS_DIR)/bad/garbled_chains.tsv CHECKS_DIR=$(CHECKS_DIR)/bad/scan_garbled,scan_garbled,FAIL .*fields. expected 7)
	tclsh $(CHECK_CASES)/cut_scan_input.tcl $(NETLIST) $(CHAIN_FILE) 7 $(CHECKS_DIR)/bad/scan_cut.v
	$(call expect_failure,check-scan NETLIST=$(CHECKS_DIR)/bad/scan_cut.v CHECKS_DIR=$(CHECKS_DIR)/bad/scan_cut,scan_cut,SCAN FAIL chain 7: pattern never came out)
	$(call expect_failure,check-scan SCAN_OPTIONS=+lite_divided CHECKS_DIR=$(CHECKS_DIR)/bad/scan_lite_divided,scan_lite_divided,SCAN FAIL chain)
	$(call expect_failure,check-scan NETLIST=$(CHECKS_DIR)/bad/none.v CHECKS_DIR=$(CHECKS_DIR)/bad/scan_none,scan_no_netlist,FAIL no input)

# The tied flop is a syndrome accumulator bit, whose D input takes a Horner
# step over the incoming byte whenever a byte is valid, so it changes with the
# random state. The swapped pair keeps the chain's length and polarity, so the
# shift check passes it and only the capture finds it.
CAPTURE_TIED_FLOP := u_trellis.u_syndrome.accumulator[901]$$_DFFE_PP_
SWAP_CHAIN := 7
SWAP_POSITION := 200
check-capture-bad:
	$(call need_files,$(NETLIST) $(CHAIN_FILE))
	@mkdir -p $(CHECKS_DIR)/bad
	tclsh $(CHECK_CASES)/bad_capture_netlist.tcl tie $(NETLIST) $(CHAIN_FILE) '$(CAPTURE_TIED_FLOP)' $(CHECKS_DIR)/bad/capture_tied.v
	$(call expect_failure,check-capture NETLIST=$(CHECKS_DIR)/bad/capture_tied.v CHECKS_DIR=$(CHECKS_DIR)/bad/capture_tied,capture_tied,CAPTURE FAIL chain [0-9]+ position [0-9]+ flop u_trellis.u_syndrome.accumulator.901.)
	tclsh $(CHECK_CASES)/bad_capture_netlist.tcl swap $(NETLIST) $(CHAIN_FILE) $(SWAP_CHAIN) $(SWAP_POSITION) $(CHECKS_DIR)/bad/capture_swapped.v
	$(call expect_failure,check-capture NETLIST=$(CHECKS_DIR)/bad/capture_swapped.v CHECKS_DIR=$(CHECKS_DIR)/bad/capture_swapped,capture_swapped,CAPTURE FAIL chain $(SWAP_CHAIN) position $(SWAP_POSITION) )
	$(call expect_failure,check-capture CAPTURE_OPTIONS=+skip_capture CHECKS_DIR=$(CHECKS_DIR)/bad/capture_skipped,capture_skipped,CAPTURE FAIL the capture changed no flop)
	$(call expect_failure,check-capture REFERENCE_NETLIST=$(CHECKS_DIR)/bad/none.v CHECKS_DIR=$(CHECKS_DIR)/bad/capture_none,capture_no_reference,FAIL no input)

check-reset-bad:
	$(call need_files,$(NETLIST))
	@mkdir -p $(CHECKS_DIR)/bad
	tclsh $(CHECK_CASES)/cut_port_input.tcl $(NETLIST) core_rst_n $(CHECKS_DIR)/bad/reset_cut.v
	$(call expect_failure,check-reset-netlist NETLIST=$(CHECKS_DIR)/bad/reset_cut.v CHECKS_DIR=$(CHECKS_DIR)/bad/reset_cut,reset_cut,s_axis_tready unknown)
	$(call expect_failure,check-reset-netlist NETLIST=$(CHECKS_DIR)/bad/none.v CHECKS_DIR=$(CHECKS_DIR)/bad/reset_none,reset_no_netlist,FAIL no input)
	tclsh $(CHECK_CASES)/move_id_bit.tcl $(NETLIST) version 1 $(CHECKS_DIR)/bad/reset_id_bit.v
	$(call expect_failure,check-reset-netlist NETLIST=$(CHECKS_DIR)/bad/reset_id_bit.v CHECKS_DIR=$(CHECKS_DIR)/bad/reset_id_bit,reset_id_bit,IDCODE read 0x04c46001)
	@grep -m1 "CONFIG read 0x00000010" $(CHECKS_DIR)/bad/reset_id_bit.log || { echo "FAIL reset_id_bit: CONFIG did not follow the moved version bit"; exit 1; }

check-bist-bad:
	$(call expect_failure,check-bist BIST_OPTIONS="$(BIST_FAULT) +expect_pass" CHECKS_DIR=$(CHECKS_DIR)/bad/bist_fault,bist_fault,BIST FAIL BIST_STATUS 0x[0-9a-f]+. expected 0x00000001)
	$(call expect_failure,check-bist BIST_OPTIONS=+cycle_limit=1000 CHECKS_DIR=$(CHECKS_DIR)/bad/bist_limit,bist_limit,BIST FAIL not done within 1000 core cycles)
	$(call expect_failure,check-bist CHECK_TIMEOUT_S=0.2 CHECKS_DIR=$(CHECKS_DIR)/bad/bist_timeout,bist_timeout,FAIL lf_bist_tb: no result within)
	$(call expect_failure,check-bist BIST_FAULT_RUNS=survivor BIST_FAULT.survivor="$(patsubst +expect_index=%,+expect_index=4,$(BIST_FAULT.survivor))" \
	    CHECKS_DIR=$(CHECKS_DIR)/bad/bist_index,bist_index,BIST FAIL first failing macro 3 read. 4 expected)

# An SDF with an impossible setup limit on a BIST address flop, an SDF with
# that flop renamed, and no SDF, each on the clean BIST run at SS
SLOW_FLOP := u_bist.address[0]$$_DFFE_PP_
checks-delays-bad: sdf
	@mkdir -p $(CHECKS_DIR)/bad
	tclsh $(CHECK_CASES)/bad_sdf.tcl setup $(SDF_DIR)/$(DESIGN)_SS.sdf '$(SLOW_FLOP)' $(CHECKS_DIR)/bad/setup.sdf
	$(call expect_failure,check-bist DELAYS=SS NETLIST=$(SDF_NETLIST) CORNER_SDF=$(CHECKS_DIR)/bad/setup.sdf BIST_FAULT_RUNS= \
	    CHECKS_DIR=$(CHECKS_DIR)/bad/delays_setup,delays_setup,FAIL lf_bist_tb: [0-9]+ timing checks failed)
	tclsh $(CHECK_CASES)/bad_sdf.tcl renamed $(SDF_DIR)/$(DESIGN)_SS.sdf '$(SLOW_FLOP)' $(CHECKS_DIR)/bad/renamed.sdf
	$(call expect_failure,check-bist DELAYS=SS NETLIST=$(SDF_NETLIST) CORNER_SDF=$(CHECKS_DIR)/bad/renamed.sdf BIST_FAULT_RUNS= \
	    CHECKS_DIR=$(CHECKS_DIR)/bad/delays_renamed,delays_renamed,FAIL lf_bist_tb: .* 1 not found)
	$(call expect_failure,check-bist DELAYS=SS NETLIST=$(SDF_NETLIST) CORNER_SDF=$(CHECKS_DIR)/bad/none.sdf \
	    CHECKS_DIR=$(CHECKS_DIR)/bad/delays_none,delays_no_sdf,FAIL no input)

check-vt-bad:
	$(call need_files,$(DEF))
	@mkdir -p $(CHECKS_DIR)/bad
	tclsh $(CHECK_CASES)/slvt_layout.tcl $(DEF) $(CHECKS_DIR)/bad/slvt.def
	$(call expect_failure,check-vt DEF=$(CHECKS_DIR)/bad/slvt.def CHECKS_DIR=$(CHECKS_DIR)/bad/vt_slvt,vt_slvt,FAIL SLVT share)
	$(call expect_failure,check-vt DEF=$(CHECKS_DIR)/bad/none.def CHECKS_DIR=$(CHECKS_DIR)/bad/vt_none,vt_no_layout,FAIL no input)

# The test runs the checks after the placed layout's steps
TEST_STEPS += check-scan check-capture check-reset check-bist check-vt checks-bad

# Scan patterns
# Our own test generator (atpg/) reads the routed netlist, the kit's Liberty
# and the chain file, and writes the pattern file, the fault list and the
# coverage report into ATPG_DIR. Its results repeat at a given seed and
# thread count, which are pinned here. ATPG_OPTIONS passes further options,
# such as --plant-bug CELL for the grader's bad input.
ATPG_DIR ?= $(BUILD)/atpg
ATPG_NETLIST ?= $(BUILD)/9_final.v
ATPG_SEED ?= 1
ATPG_THREADS ?= 8
ATPG_TIMEOUT_S ?= 3600
ATPG_OPTIONS ?=
ATPG_BIN := build/atpg/atpg
ATPG_SOURCES := $(wildcard atpg/*.cpp atpg/*.h)
.PHONY: atpg atpg-bad

$(ATPG_BIN): $(ATPG_SOURCES)
	@mkdir -p $(@D)
	$(CXX) -std=c++17 -O2 -pthread -Wall -Wextra -Werror -o $@ $(filter %.cpp,$^) -lcadical -lz

atpg: $(ATPG_BIN)
	$(call need_files,$(ATPG_NETLIST) $(CHAIN_FILE))
	@mkdir -p $(ATPG_DIR)
	@echo "atpg on $(ATPG_NETLIST) > $(ATPG_DIR)/atpg.log"
	@timeout $(ATPG_TIMEOUT_S) $(ATPG_BIN) --netlist $(ATPG_NETLIST) --chains $(CHAIN_FILE) \
	    $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --macro ,$(MACROS)) --out $(ATPG_DIR) \
	    --threads $(ATPG_THREADS) --seed $(ATPG_SEED) $(ATPG_OPTIONS) > $(ATPG_DIR)/atpg.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "FAIL atpg: no result within $(ATPG_TIMEOUT_S) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -5 $(ATPG_DIR)/atpg.log; echo "FAIL atpg: exit $$status"; exit 1; fi
	@sed -n '/^Stuck-at faults/,$$p' $(ATPG_DIR)/atpg_report.txt

# A netlist with a cell that no Liberty file has, one whose chain is cut
# and a chain file that names a flop the netlist lacks must each stop it
ATPG_BAD := $(BUILD)/atpg_bad
atpg-bad: $(ATPG_BIN)
	$(call need_files,$(ATPG_NETLIST) $(CHAIN_FILE))
	@mkdir -p $(ATPG_BAD)
	sed -E '0,/ BUFx2_ASAP7_75t_[RL] /s// BUFx2_ASAP7_75t_Q /' $(ATPG_NETLIST) > $(ATPG_BAD)/unknown_cell.v
	$(call expect_failure,atpg ATPG_NETLIST=$(ATPG_BAD)/unknown_cell.v ATPG_DIR=$(ATPG_BAD)/unknown_cell,atpg_unknown_cell,atpg: FAIL instance .*: cell BUFx2_ASAP7_75t_Q is in no Liberty file)
	tclsh $(CHECK_CASES)/bad_capture_netlist.tcl swap $(ATPG_NETLIST) $(CHAIN_FILE) $(SWAP_CHAIN) $(SWAP_POSITION) $(ATPG_BAD)/swapped.v
	$(call expect_failure,atpg ATPG_NETLIST=$(ATPG_BAD)/swapped.v ATPG_DIR=$(ATPG_BAD)/swapped,atpg_swapped_chain,atpg: FAIL chain $(SWAP_CHAIN) position [0-9]+: .* is not fed by the previous element)
	sed '2s/\t[^\t]*\tflop\t/\tu_no_such_flop\tflop\t/' $(CHAIN_FILE) > $(ATPG_BAD)/chains.tsv
	$(call expect_failure,atpg CHAIN_FILE=$(ATPG_BAD)/chains.tsv ATPG_DIR=$(ATPG_BAD)/chains,atpg_chain_file,atpg: FAIL .*chains.tsv:2: no flop u_no_such_flop)
	@echo "atpg-bad: every bad input refused"

# Pattern checks
# The pattern bench shifts every pattern through the 16 chains of NETLIST and
# compares each scan_out and output bit that the file does not mask, and
# the STIL writer turns the same file into the tester's view. make checks
# and make checks-delays apply the patterns too, so sign-off needs the file.
PATTERN_FILE ?= $(ATPG_DIR)/$(DESIGN).pat
STIL_FILE ?= $(ATPG_DIR)/$(DESIGN).stil
PATTERN_BENCH := tb/netlist/lf_scan_pattern_tb.sv
PATTERN_OPTIONS ?=
CHECK_TARGETS += check-patterns
.PHONY: check-patterns check-patterns-spread check-patterns-bad stil

# The whole set, with the BIST pattern's 4,512 core cycles at its end, ran
# past the simulator's usual 300 s budget in release 1.3's build
PATTERN_TIMEOUT_S ?= 1800
check-patterns: CHECK_TIMEOUT_S = $(PATTERN_TIMEOUT_S)
check-patterns:
	$(call need_files,$(NETLIST) $(PATTERN_FILE) $(CHAIN_FILE) $(CORNER_SDF))
	@mkdir -p $(CHECKS_DIR)/patterns
	$(call rvt_copy,$(NETLIST),$(CHECKS_DIR)/patterns/netlist.v)
	$(call copy_delays,patterns)
	$(call simulate,lf_scan_pattern_tb,$(MACRO_MODELS) $(CHECKS_DIR)/patterns/netlist.v $(PATTERN_BENCH),+patterns=$(PATTERN_FILE) +chain_file=$(CHAIN_FILE) $(PATTERN_OPTIONS),$(CHECKS_DIR)/patterns/patterns.log,PATTERNS PASS,$(call delays_in,patterns))

# Patterns spread over the set
# With delays every shift cycle toggles the whole datapath, and the full set
# would take the simulator hours. These runs apply PATTERN_SPREAD patterns or
# a few more of each kind, evenly spaced from its first to its last, and run
# as jobs of their own, one for each corner and kind, PATTERN_JOBS at once.
# PATTERN_CORNERS names the corners, and none runs the same split without
# an SDF.
PATTERN_SPREAD ?= 16
PATTERN_JOBS ?= 3
PATTERN_JOB_THREADS ?= 1
PATTERN_JOB_TIMEOUT_S ?= 1800
PATTERN_CORNERS ?= none
PATTERN_JOBS_DIR = $(CHECKS_DIR)/pattern_jobs

# Kind, first and last pattern of each run of one kind in the file
PATTERN_RANGES := awk '$$1 == "pattern" && NF == 3 { if ($$3 != kind) { if (kind != "") print kind, first, last; \
    kind = $$3; first = $$2 } last = $$2 } END { if (kind != "") print kind, first, last }'

check-patterns-spread:
	$(call need_files,$(PATTERN_FILE))
	@rm -rf $(PATTERN_JOBS_DIR)
	@mkdir -p $(PATTERN_JOBS_DIR)
	@$(PATTERN_RANGES) $(PATTERN_FILE) > $(PATTERN_JOBS_DIR)/ranges.txt
	@test -s $(PATTERN_JOBS_DIR)/ranges.txt || { echo "FAIL no pattern in $(PATTERN_FILE)"; exit 1; }
	@jobs=""; \
	while read kind first last; do \
	    stride=$$(( (last - first + 1) / $(PATTERN_SPREAD) )); [ $$stride -ge 1 ] || stride=1; \
	    for corner in $(PATTERN_CORNERS); do jobs="$$jobs pattern-job.$$corner.$$kind.$$first.$$last.$$stride"; done; \
	done < $(PATTERN_JOBS_DIR)/ranges.txt; \
	echo "pattern jobs, $(PATTERN_JOBS) at once:$$jobs"; \
	$(MAKE) --no-print-directory -k -j$(PATTERN_JOBS) --output-sync=target $$jobs; status=$$?; \
	echo "check-patterns-spread:"; \
	for job in $$jobs; do \
	    log=$(PATTERN_JOBS_DIR)/$${job#pattern-job.}/patterns/patterns.log; \
	    printf '%s: ' "$${job#pattern-job.}"; \
	    grep -h -o -e '^PATTERNS PASS.*' -e 'PATTERNS FAIL.*' $$log 2>/dev/null | head -1 | grep . || echo "no result"; \
	done; \
	exit $$status

# One job: pattern-job.CORNER.KIND.FIRST.LAST.STRIDE
job_field = $(word $(1),$(subst ., ,$*))
pattern-job.%:
	@$(MAKE) --no-print-directory check-patterns CHECKS_DIR=$(PATTERN_JOBS_DIR)/$* SIM_THREADS=$(PATTERN_JOB_THREADS) \
	    CHECK_TIMEOUT_S=$(PATTERN_JOB_TIMEOUT_S) $(if $(filter-out none,$(call job_field,1)),DELAYS=$(call job_field,1) NETLIST=$(SDF_NETLIST)) \
	    PATTERN_OPTIONS="+first=$(call job_field,3) +last=$(call job_field,4) +stride=$(call job_field,5) $(PATTERN_OPTIONS)"

# A copy of the file with one expected unload bit of a stuck pattern flipped,
# one with a measure bit flipped and one with an unload bit of the first
# lite transition pattern flipped. The run stops at the first mismatch,
# which must be the flipped bit, so the clean file must pass on NETLIST up
# to that pattern. The flipped unload is in the first stuck pattern, which
# the spread applies too, and its job must fail the spread. The lite and tap
# cases start the bench at their pattern. A lite transition pattern with a
# core_clk capture and an unreadable tap record must be refused as read.
# $(call flipped_bit_refused,NAME) checks the bench's log against the bit
# that the case script flipped
define flipped_bit_refused
	@where="$$(cat $(CHECKS_DIR)/bad/$(1).where)"; \
	grep -q -x "FIRST MISMATCH $${where%% [a-z]*}" $(CHECKS_DIR)/bad/$(1).log \
	    && grep -m1 -F "MISMATCH $$where " $(CHECKS_DIR)/bad/$(1).log \
	    || { echo "FAIL $(1): the first mismatch is not the flipped bit ($$where)"; exit 1; }
endef

# $(call bad_pattern_from,CASE,OPTIONS,MESSAGE) writes a bad case and runs
# the bench on it from the pattern that the case changed
define bad_pattern_from
	tclsh $(CHECK_CASES)/bad_pattern_file.tcl $(1) $(PATTERN_FILE) $(CHECKS_DIR)/bad/patterns_$(1).pat \
	    > $(CHECKS_DIR)/bad/patterns_$(1).where
	$(call expect_failure,check-patterns PATTERN_FILE=$(CHECKS_DIR)/bad/patterns_$(1).pat \
	    PATTERN_OPTIONS="$(2) +first=$$(cut -d ' ' -f 2 $(CHECKS_DIR)/bad/patterns_$(1).where)" \
	    CHECKS_DIR=$(CHECKS_DIR)/bad/patterns_$(1),patterns_$(1),$(3))
endef

check-patterns-bad:
	$(call need_files,$(NETLIST) $(PATTERN_FILE) $(CHAIN_FILE))
	@mkdir -p $(CHECKS_DIR)/bad
	tclsh $(CHECK_CASES)/bad_pattern_file.tcl unload $(PATTERN_FILE) $(CHECKS_DIR)/bad/patterns_unload.pat \
	    > $(CHECKS_DIR)/bad/patterns_unload.where
	$(call expect_failure,check-patterns PATTERN_FILE=$(CHECKS_DIR)/bad/patterns_unload.pat PATTERN_OPTIONS=+stop_after_mismatches=1 \
	    CHECKS_DIR=$(CHECKS_DIR)/bad/patterns_unload,patterns_unload,FIRST MISMATCH pattern [0-9]+)
	$(call flipped_bit_refused,patterns_unload)
	$(call expect_failure,check-patterns-spread PATTERN_FILE=$(CHECKS_DIR)/bad/patterns_unload.pat PATTERN_CORNERS=none \
	    CHECKS_DIR=$(CHECKS_DIR)/bad/patterns_spread,patterns_spread,^none\.stuck\.[0-9.]+: PATTERNS FAIL 1 mismatch)
	tclsh $(CHECK_CASES)/bad_pattern_file.tcl measure $(PATTERN_FILE) $(CHECKS_DIR)/bad/patterns_measure.pat \
	    > $(CHECKS_DIR)/bad/patterns_measure.where
	$(call expect_failure,check-patterns PATTERN_FILE=$(CHECKS_DIR)/bad/patterns_measure.pat PATTERN_OPTIONS=+stop_after_mismatches=1 \
	    CHECKS_DIR=$(CHECKS_DIR)/bad/patterns_measure,patterns_measure,FIRST MISMATCH pattern [0-9]+)
	$(call flipped_bit_refused,patterns_measure)
	$(call bad_pattern_from,tdo,+stop_after_mismatches=1,FIRST MISMATCH pattern [0-9]+)
	$(call flipped_bit_refused,patterns_tdo)
	$(call bad_pattern_from,record,,PATTERNS FAIL .*: tdi of cycle 0 is .2.)
	$(call expect_failure,check-patterns PATTERN_FILE=$(CHECKS_DIR)/bad/none.pat CHECKS_DIR=$(CHECKS_DIR)/bad/patterns_none,patterns_no_file,FAIL no input)
	$(call bad_pattern_from,lite_unload,+stop_after_mismatches=1,FIRST MISMATCH pattern [0-9]+)
	$(call flipped_bit_refused,patterns_lite_unload)
	$(call bad_pattern_from,lite_capture,,capture core.lite.core in a lite_transition pattern)
	$(call bad_pattern_from,bist_tdo,+stop_after_mismatches=1,FIRST MISMATCH pattern [0-9]+)
	$(call flipped_bit_refused,patterns_bist_tdo)
	@echo "check-patterns-bad: the bench named every flipped bit and refused the core capture in a lite pattern and the unreadable tap record"

# $(call refused,COMMAND,NAME,PATTERN) runs a check on a bad input, which
# it must refuse with a line that matches PATTERN
define refused
	@if $(1) > $(CHECKS_DIR)/bad/$(2).log 2>&1; then echo "FAIL $(2): the check passed a bad input"; exit 1; fi
	@grep -E -m1 -- '$(3)' $(CHECKS_DIR)/bad/$(2).log || { cat $(CHECKS_DIR)/bad/$(2).log; echo "FAIL $(2): refused without naming the fault"; exit 1; }
endef

# STIL of the pattern file, read back and compared with it bit for bit.
# Copies with one expected scan_out bit changed, with the lite capture's
# second lite_clk edge moved, with a TAP procedure that holds tck low and
# with the expected DONE bit of the bist pattern cleared must be refused,
# and the writer must refuse a lite_transition pattern with a core_clk
# capture and an unreadable tap record.
stil:
	$(call need_files,$(PATTERN_FILE) $(CHAIN_FILE))
	$(PYTHON_EXE) scripts/write_stil.py $(PATTERN_FILE) $(CHAIN_FILE) $(STIL_FILE)
	$(PYTHON_EXE) scripts/check_stil.py $(STIL_FILE) $(PATTERN_FILE) $(CHAIN_FILE)
	@mkdir -p $(CHECKS_DIR)/bad
	@awk '!changed && /^ *"scan_out\[[0-9]+\]" = [LX]*H/ { sub(/H/, "L"); changed = 1 } { print }' $(STIL_FILE) \
	    > $(CHECKS_DIR)/bad/$(DESIGN).stil
	$(call refused,$(PYTHON_EXE) scripts/check_stil.py $(CHECKS_DIR)/bad/$(DESIGN).stil $(PATTERN_FILE) $(CHAIN_FILE),stil,^FAIL .*scan_out)
	@sed -E "/\"lite_clk\" \{ T \{/s/; '[0-9.]+ns' U;/; '1.5ns' U;/" $(STIL_FILE) > $(CHECKS_DIR)/bad/$(DESIGN)_lite_spacing.stil
	$(call refused,$(PYTHON_EXE) scripts/check_stil.py $(CHECKS_DIR)/bad/$(DESIGN)_lite_spacing.stil $(PATTERN_FILE) $(CHAIN_FILE),stil_lite_spacing,^FAIL WaveformTable capture_lite: waveform T of lite_clk)
	@tclsh $(CHECK_CASES)/bad_pattern_file.tcl lite_capture $(PATTERN_FILE) $(CHECKS_DIR)/bad/stil_lite_capture.pat > /dev/null
	$(call refused,$(PYTHON_EXE) scripts/write_stil.py $(CHECKS_DIR)/bad/stil_lite_capture.pat $(CHAIN_FILE) $(CHECKS_DIR)/bad/stil_lite_capture.stil,stil_lite_capture,^FAIL .*capture core.lite.core in a lite_transition pattern)
	@sed '0,/"tck" = P;/s//"tck" = 0;/' $(STIL_FILE) > $(CHECKS_DIR)/bad/$(DESIGN)_tck.stil
	$(call refused,$(PYTHON_EXE) scripts/check_stil.py $(CHECKS_DIR)/bad/$(DESIGN)_tck.stil $(PATTERN_FILE) $(CHAIN_FILE),stil_tck,^FAIL .*TCK cycles: tck bit 0: STIL 0$(comma) pattern file P)
	@tclsh $(CHECK_CASES)/bad_pattern_file.tcl record $(PATTERN_FILE) $(CHECKS_DIR)/bad/stil_record.pat > /dev/null
	$(call refused,$(PYTHON_EXE) scripts/write_stil.py $(CHECKS_DIR)/bad/stil_record.pat $(CHAIN_FILE) $(CHECKS_DIR)/bad/stil_record.stil,stil_record,^FAIL .*tdi of cycle 0: character 0 is .2.)
	@sed -E '/^ +"tdo" = [LHX]+;$$/s/H([LX]*;)$$/L\1/' $(STIL_FILE) > $(CHECKS_DIR)/bad/$(DESIGN)_bist_tdo.stil
	$(call refused,$(PYTHON_EXE) scripts/check_stil.py $(CHECKS_DIR)/bad/$(DESIGN)_bist_tdo.stil $(PATTERN_FILE) $(CHAIN_FILE),stil_bist_tdo,^FAIL pattern [0-9]+ core_clk cycles: tdo bit [0-9]+: STIL L$(comma) pattern file H)
	@echo "stil: $(STIL_FILE) matches $(PATTERN_FILE); a changed bit, a moved lite_clk edge, a TAP procedure without tck pulses, a core capture in a lite pattern, an unreadable tap record and a flipped tdo bit of the bist pattern were refused"

# Grader cross-check
# Stuck-at and transition faults drawn from the generator's fault list are
# put into a copy of the netlist, one a run, and the pattern bench runs the
# generator's patterns on it. A fault graded as detected must give its first
# mismatch in the pattern that the list names, and every other fault none at
# all. Every disagreement fails the check. The runs share one compiled
# design, with the fault chosen by +fault=ID. Each fault not graded as
# detected costs a run of every pattern of its kind, so those runs take most
# of the time. A transition fault runs from the first at-speed pattern on, and
# GRADER_TRANSITION_STRIDE above 1 runs an undetected one on every Nth.
# With release 1.2's 10,291 patterns the draws of release 1.1 (200 and 100
# stuck-at faults, every at-speed pattern for an undetected transition
# fault) ran 106 of 451 runs in 45 minutes on 12 jobs, so the stuck-at
# draws are halved and an undetected transition fault takes one at-speed
# pattern in four. A third draw takes GRADER_BIST_DETECTED faults that the
# bist pattern detects, which must first mismatch there, and
# GRADER_BIST_UNDETECTED left in class MACRO, which must not mismatch there
# with a known value. Those runs apply the bist pattern alone.
GRADER_SEED ?= 1
GRADER_DETECTED ?= 100
GRADER_UNDETECTED ?= 50
GRADER_TRANSITION_DETECTED ?= 100
GRADER_TRANSITION_UNDETECTED ?= 50
GRADER_TRANSITION_STRIDE ?= 4
GRADER_BIST_DETECTED ?= 30
GRADER_BIST_UNDETECTED ?= 5
GRADER_JOBS ?= 12
GRADER_CPUS ?=
# The run without a fault, and a stuck-at fault that only the bist pattern
# detects, apply every pattern. With 12 jobs beside it that ran past 900 s
# in release 1.3's build, so each run gets the pattern bench's budget.
GRADER_TIMEOUT_S ?= $(PATTERN_TIMEOUT_S)
GRADER_DIR = $(CHECKS_DIR)/atpg_grader
.PHONY: check-atpg-grader check-atpg-grader-bad

check-atpg-grader:
	$(call need_files,$(NETLIST) $(CHAIN_FILE) $(ATPG_DIR)/faults.tsv $(ATPG_DIR)/$(DESIGN).pat $(PATTERN_BENCH))
	@rm -rf $(GRADER_DIR)
	@mkdir -p $(GRADER_DIR)
	$(call rvt_copy,$(NETLIST),$(GRADER_DIR)/netlist.v)
	$(PYTHON_EXE) scripts/atpg_crosscheck.py --faults $(ATPG_DIR)/faults.tsv --patterns $(ATPG_DIR)/$(DESIGN).pat \
	    --netlist $(GRADER_DIR)/netlist.v --injected $(GRADER_DIR)/injected.v --design $(DESIGN) --chains $(CHAIN_FILE) \
	    --models $(CELL_MODELS) $(MACRO_MODELS) --out $(GRADER_DIR) --seed $(GRADER_SEED) \
	    --detected $(GRADER_DETECTED) --undetected $(GRADER_UNDETECTED) --transition-detected $(GRADER_TRANSITION_DETECTED) \
	    --transition-undetected $(GRADER_TRANSITION_UNDETECTED) --transition-stride $(GRADER_TRANSITION_STRIDE) \
	    --bist-detected $(GRADER_BIST_DETECTED) --bist-undetected $(GRADER_BIST_UNDETECTED) \
	    --window lf_scan_pattern_tb.at_speed --jobs $(GRADER_JOBS) \
	    $(if $(GRADER_CPUS),--cpus $(GRADER_CPUS)) --timeout $(GRADER_TIMEOUT_S) \
	    --simulate "$(call fault_simulate,$(MACRO_MODELS) $(GRADER_DIR)/injected.v $(PATTERN_BENCH),lf_scan_pattern_tb,$(GRADER_DIR)/cache)"

# The generator with one cell's function planted wrong (its first output
# inverted) writes its files into a folder of their own, and the cross-check
# must find disagreements in them. The cell is the commonest one off the
# chains, and the generator's short settings are enough for the bad input.
# A second generator grades transition faults without their launch, which
# leaves its patterns right and its transition claims wrong, so the run
# without a fault must pass there and only transition faults may disagree.
PLANTED_BUG_CELL ?= AO32x1_ASAP7_75t_R
GRADER_BAD_ATPG = $(CHECKS_DIR)/bad/atpg_planted_bug
GRADER_LAUNCH_ATPG = $(CHECKS_DIR)/bad/atpg_skipped_launch
GRADER_LAUNCH_FAILURE := ^GRADER FAIL [0-9]+ disagreements \(0 stuck-at, [1-9][0-9]* transition\)(, [0-9]+ runs without a verdict)?$$
check-atpg-grader-bad:
	@rm -rf $(GRADER_BAD_ATPG) $(GRADER_LAUNCH_ATPG)
	$(MAKE) --no-print-directory atpg ATPG_DIR=$(GRADER_BAD_ATPG) ATPG_OPTIONS='--plant-bug $(PLANTED_BUG_CELL) $(QUICK_ATPG_OPTIONS)'
	$(call expect_failure,check-atpg-grader ATPG_DIR=$(GRADER_BAD_ATPG) GRADER_DETECTED=20 GRADER_UNDETECTED=10 \
	    GRADER_TRANSITION_DETECTED=0 GRADER_TRANSITION_UNDETECTED=0 GRADER_BIST_DETECTED=0 GRADER_BIST_UNDETECTED=0 \
	    CHECKS_DIR=$(CHECKS_DIR)/bad/grader,atpg_grader_planted_bug,GRADER FAIL .*[0-9]+ disagreements)
	$(MAKE) --no-print-directory atpg ATPG_DIR=$(GRADER_LAUNCH_ATPG) ATPG_OPTIONS='--plant-skip-launch $(QUICK_ATPG_OPTIONS)'
	$(call expect_failure,check-atpg-grader ATPG_DIR=$(GRADER_LAUNCH_ATPG) GRADER_DETECTED=0 GRADER_UNDETECTED=0 \
	    GRADER_TRANSITION_DETECTED=20 GRADER_TRANSITION_UNDETECTED=0 GRADER_BIST_DETECTED=0 GRADER_BIST_UNDETECTED=0 \
	    CHECKS_DIR=$(CHECKS_DIR)/bad/grader_launch,atpg_grader_skipped_launch,$(GRADER_LAUNCH_FAILURE))
	@echo "check-atpg-grader-bad: the cross-check found the planted $(PLANTED_BUG_CELL) bug and the skipped launch"

# The test's short run of the generator on the placed netlist: fewer random
# batches and solver calls, and a few faults classified. Its patterns then
# go through the bench, the STIL read-back and a small cross-check, and every
# check of the scan patterns meets its bad input.
QUICK_ATPG_DIR := $(BUILD)/atpg_quick
QUICK_ATPG_OPTIONS := --random-batches 8 --stuck-calls 128 --classify-limit 64 --transition-batches 2 --transition-calls 32 --lite-calls 32 --bist-limit 256
QUICK_CHECKS_DIR := $(CHECKS_DIR)/quick
.PHONY: test-atpg test-patterns test-grader test-grader-bad
test-atpg:
	$(call run_each,atpg stil,ATPG_NETLIST=$(NETLIST) ATPG_DIR=$(QUICK_ATPG_DIR) ATPG_OPTIONS="$(QUICK_ATPG_OPTIONS)" CHECKS_DIR=$(QUICK_CHECKS_DIR))
	$(call run_each,atpg-bad,ATPG_NETLIST=$(NETLIST) ATPG_BAD=$(BUILD)/atpg_quick_bad CHECKS_DIR=$(QUICK_CHECKS_DIR))
test-patterns:
	$(call run_each,check-patterns check-patterns-bad,ATPG_DIR=$(QUICK_ATPG_DIR) CHECKS_DIR=$(QUICK_CHECKS_DIR))
test-grader:
	$(call run_each,check-atpg-grader,ATPG_NETLIST=$(NETLIST) ATPG_DIR=$(QUICK_ATPG_DIR) GRADER_DETECTED=20 GRADER_UNDETECTED=10 \
	    GRADER_TRANSITION_DETECTED=6 GRADER_TRANSITION_UNDETECTED=4 GRADER_BIST_UNDETECTED=0 CHECKS_DIR=$(QUICK_CHECKS_DIR))
# The bad inputs of the cross-check bring their own generator runs, so they
# need the placed netlist alone
test-grader-bad:
	$(call run_each,check-atpg-grader-bad,ATPG_NETLIST=$(NETLIST) ATPG_DIR=$(QUICK_ATPG_DIR) CHECKS_DIR=$(QUICK_CHECKS_DIR))
TEST_STEPS += test-atpg test-patterns test-grader test-grader-bad

# SRAM margin
# Times every path through the SRAMs on the routed layout in each mode, at
# sign-off's derate and with the macros' delays and checks at 1.5 times
# typical. It reads the parasitics of a sign-off run (SIGNOFF_OUT), builds
# nothing, and fails when a report can't be made.
SRAM_DEF ?= $(BUILD)/9_final.def
SRAM_SPEF_SLOW ?= $(SIGNOFF_OUT)/parasitics/SS.spef
SRAM_SPEF_FAST ?= $(SIGNOFF_OUT)/parasitics/FF.spef
SRAM_KINDS ?= survivor_bank fakeram7_64x256 frame_buffer fakeram7_256x32 alt_store fakeram_256x64
SRAM_MODES ?= func shift capture bist
SRAM_DIR ?= build/sram_margin
SRAM_COLUMNS := kind path mode check signoff_ps budget_ps fast_output_ps misses endpoints startpoint endpoint
export SRAM_SPEF_SLOW SRAM_SPEF_FAST SRAM_KINDS SRAM_DIR
.PHONY: sram-margin sram-margin-bad

# The kit's clock gates pass their enabled edge under a condition on ENA and
# SE, and the timer then clocks nothing behind a gate whose SE is held at 1,
# as in shift. The analysis reads copies of the sequential libraries without
# that condition, as sign-off does.
SRAM_LIB_DIR := $(SRAM_DIR)/lib
sram_lib = $(if $(findstring _SEQ_,$(1)),$(SRAM_LIB_DIR)/$(notdir $(1)),$(1))
SRAM_SLOW_LIBS := $(foreach lib,$(SLOW_LIBS),$(call sram_lib,$(lib)))
SRAM_FAST_LIBS := $(foreach lib,$(FAST_LIBS),$(call sram_lib,$(lib)))
$(SRAM_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && gate_arc { gate_arc = 0; next } { gate_arc = /timing_type : combinational_fall;/; print }' $< > $@

# OpenROAD times this, as sign-off does, because the router's own timer read
# some macro-input holds up to 14 ps off sign-off (tools/sram_timing_log.rst).
SRAM_TIMER := openroad -no_splash -no_init -exit
$(SRAM_DIR)/%/summary.tsv: export SRAM_MODE = $*
$(SRAM_DIR)/%/summary.tsv: export SLOW_LIB_FILES = $(SRAM_SLOW_LIBS)
$(SRAM_DIR)/%/summary.tsv: export FAST_LIB_FILES = $(SRAM_FAST_LIBS)
$(SRAM_DIR)/%/summary.tsv: $(filter $(SRAM_LIB_DIR)/%,$(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS)) FORCE
	@rm -rf $(@D)
	@mkdir -p $(SRAM_DIR)
	@echo "scripts/sram_margin.tcl in mode $* > $(SRAM_DIR)/$*.log"
	@LAYOUT_DEF=$(SRAM_DEF) timeout $(CHECK_TIMEOUT_S) $(SRAM_TIMER) scripts/sram_margin.tcl > $(SRAM_DIR)/$*.log 2>&1; status=$$?; \
	grep -e '^FAIL' -e '^Error' -e '^SRAM MARGIN' $(SRAM_DIR)/$*.log; \
	if [ $$status -eq 124 ]; then echo "FAIL sram-margin $*: no result within $(CHECK_TIMEOUT_S) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "FAIL sram-margin $*: exit $$status"; exit 1; fi; \
	grep -q '^SRAM MARGIN' $(SRAM_DIR)/$*.log || { echo "FAIL sram-margin $*: ended without its result line"; exit 1; }

sram-margin: $(foreach mode,$(SRAM_MODES),$(SRAM_DIR)/$(mode)/summary.tsv)
	@{ echo "SRAM paths of $(SRAM_DEF), setup at SS ($(SRAM_SPEF_SLOW)) and hold at FF ($(SRAM_SPEF_FAST)), in ps"; \
	   echo "signoff: the constraints as read, SRAM delays 0.90 early and 1.10 late, SRAM checks not derated (derate.rpt)"; \
	   echo "budget: SRAM delays and checks at 1.5 times typical; fast_output (hold): 1.5 times the hold time, typical clock-to-output"; \
	   echo "standard cells and nets: 0.95 early and 1.05 late in every setting; misses: endpoints below 0 in budget or fast_output"; \
	   echo; \
	   { echo $(SRAM_COLUMNS) | tr ' ' '\t'; cat $^; } | column -t -s "$$(printf '\t')"; } > $(SRAM_DIR)/summary.txt
	@cat $(SRAM_DIR)/summary.txt

# A missing parasitics file, a macro kind that names the wrong view and a
# mode that the constraints refuse must each stop the report.
SRAM_BAD := build/sram_margin_bad
sram-margin-bad:
	$(call expect_failure,sram-margin SRAM_MODES=func SRAM_SPEF_SLOW=$(SRAM_BAD)/none.spef SRAM_DIR=$(SRAM_BAD)/no_spef,sram_no_spef,FAIL func: no input .*none.spef)
	$(call expect_failure,sram-margin SRAM_MODES=func SRAM_KINDS="$(subst fakeram_256x64,fakeram7_256x64,$(SRAM_KINDS))" SRAM_DIR=$(SRAM_BAD)/wrong_kind,sram_wrong_kind,FAIL func: kind alt_store: no instance of fakeram7_256x64)
	$(call expect_failure,sram-margin SRAM_MODES=scan SRAM_DIR=$(SRAM_BAD)/bad_mode,sram_bad_mode,FAIL scan: the constraints did not load)
	@echo "sram-margin-bad: all three faults refused"

# Every step of the test, once the list is complete, the longest chain first
TEST_FIRST := synth front place test-atpg test-grader-bad test-grader test-patterns
test-steps: $(addprefix $(TEST_DIR)/,$(addsuffix .result,$(TEST_FIRST) $(filter-out $(TEST_FIRST),$(TEST_STEPS))))
