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
BAD_ECO := $(BUILD)/bad_eco
VIEW_CORNERS := SS TT FF

.SECONDARY:
# A stage that fails leaves no database behind that a later make would take
.DELETE_ON_ERROR:
.PHONY: all front synth floorplan place cts route eco layout layout-bad eco-bad handoff eq early check-floorplan check-floorplan-bad test signoff image image-routed clean FORCE
all: place

# Content stamps
# Each stage depends on a stamp that changes only when the hash of its inputs
# and settings changes, so make restarts from the first stage whose inputs
# differ, whatever the files' dates.
define stamp
	@mkdir -p $(@D) $(REPORTS)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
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
	$(call stamp,$(FLOW_MODE),$< $(FLOW_COMMON) flow/detail_place.tcl)
$(BUILD)/report_%.stamp: $(BUILD)/6_detail_place.odb FORCE
	$(call stamp,$*,$< $(FLOW_COMMON) flow/report.tcl)

# From the clock tree on, the stages time the slow and fast corners together
BACK_COMMON := $(FLOW_COMMON) flow/corners.tcl flow/summary.tcl
$(BUILD)/cts.stamp: $(BUILD)/6_detail_place.odb FORCE
	$(call stamp,$(FLOW_MODE) $(FAST_LIBS),$< $(BACK_COMMON) flow/cts.tcl flow/netlist.tcl)
$(BUILD)/route.stamp: $(BUILD)/7_cts.odb FORCE
	$(call stamp,$(FLOW_MODE) $(FAST_LIBS),$< $(BACK_COMMON) flow/route.tcl)
$(BUILD)/eco.stamp: $(BUILD)/8_route.odb FORCE
	$(call stamp,$(FLOW_MODE) $(FAST_LIBS) $(ECO_HOLD_REPAIR_ARGS),$< $(BACK_COMMON) flow/eco.tcl)
$(BUILD)/finish.stamp: $(BUILD)/8_eco.odb FORCE
	$(call stamp,$(FLOW_MODE) $(FAST_LIBS),$< $(BACK_COMMON) flow/finish.tcl)
$(BUILD)/gds.stamp: $(BUILD)/9_final.def FORCE
	$(call stamp,$(CELL_GDS),$< flow/gds.py)
$(BUILD)/views_%.stamp: $(BUILD)/9_final.odb FORCE
	$(call stamp,$* $(TYPICAL_LIBS) $(FAST_LIBS),$< flow/settings.tcl flow/netlist.tcl flow/views.tcl $(SDC_FILE))
$(BUILD)/views.stamp: $(BUILD)/9_final.odb FORCE
	$(call stamp,,$< $(BUILD)/scan_chains.tsv flow/settings.tcl flow/netlist.tcl flow/views.tcl $(SDC_FILE))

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
handoff: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
    $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).sdc $(HANDOFF)/$(DESIGN)_scan_chains.tsv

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

# The ECO stage must stop on a hand edit that slows the worst setup path at
# SS beyond repair, and on one that shorts a rerouted pin to VSS.
BAD_ECO_CASES := slow_path pin_short
eco-bad: $(foreach case,$(BAD_ECO_CASES),$(BAD_ECO)/$(case).log)
	@grep -m1 "slack after the ECO is worse than before: setup at SS" $(BAD_ECO)/slow_path.log
	@grep -m1 "detailed routing after the ECO left [0-9]* violations" $(BAD_ECO)/pin_short.log
	@echo "eco-bad: the ECO stage refused both bad edits"

# Early sign-off of the constraints and taps on the placed layout
early: $(BUILD)/6_detail_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# Floorplan and scan targets on the placed layout
CHECK_FLOORPLAN = QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/check_floorplan.tcl
check-floorplan: $(BUILD)/6_detail_place.def $(BUILD)/synth.v
	LAYOUT_DEF=$< SYNTH_NETLIST=$(BUILD)/synth.v $(CHECK_FLOORPLAN)

# A layout with a turned macro, a pin off the north edge, two pins swapped, a
# lockup latch missing and a flop off its rails, and a synthesized netlist
# without its macros, must fail, and each fault must be named.
BAD_FLOORPLAN := tests/cases/check_floorplan_bad.tcl
BAD_FAULTS := "is R0 or MY" "every port is on the north edge" "ports follow the written order" "a lockup latch stands" \
    "pin reaches the grid" "legally placed" "utilization at RTL freeze"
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

# Pictures of the placed and the routed layout
image: $(BUILD)/6_detail_place.def
	LAYOUT_DEF=$< LAYOUT_IMAGE=doc/layout_placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit scripts/layout_image.tcl > $(REPORTS)/image.log 2>&1
image-routed: $(BUILD)/9_final.def
	LAYOUT_DEF=$< LAYOUT_IMAGE=doc/layout_routed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/routed_image.tcl > $(REPORTS)/image_routed.log 2>&1

# Sign-off's checks of the sources and the bench
front:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS)

# A step that fails but stands in signoff/pending under its own name is a
# listed miss: it is run and reported, and does not fail the test.
TEST_STEPS := front synth place eq early check-floorplan check-floorplan-bad
test:
	@passed=0; failed=0; listed=""; \
	for step in $(TEST_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    elif grep -qs "^$$step[[:space:]]" signoff/pending; then \
	        listed="$$listed $$step"; echo "LISTED MISS: make $$step"; \
	    else \
	        failed=$$((failed + 1)); echo "FAILED: make $$step"; \
	    fi; \
	done; \
	if [ -n "$$listed" ]; then echo "test: listed misses:$$listed (signoff/pending)"; fi; \
	echo "test: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The whole sign-off of the routed block
signoff: $(BUILD)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
	$(MAKE) --no-print-directory checks NETLIST=$(BUILD)/9_final.v DEF=$(BUILD)/9_final.def \
	    CHECKS_DIR=build/checks_final

clean:
	rm -rf $(BUILD)

# Netlist checks
# Scan shift through every chain, four-state reset on the netlist and the
# RTL, memory BIST through the TAP, and the threshold mix and utilization.
# They read the placed netlist, chain file and DEF unless NETLIST, CHAIN_FILE
# and DEF name others, and build nothing, so a missing input fails them.
NETLIST ?= $(BUILD)/6_detail_place.v
CHAIN_FILE ?= $(BUILD)/scan_chains.tsv
DEF ?= $(BUILD)/6_detail_place.def
CHECKS_DIR ?= build/checks
CHECK_CASES := tests/cases/netlist_checks
CHECK_TARGETS := check-scan check-reset check-bist check-vt
BAD_CHECK_TARGETS := check-scan-bad check-reset-bad check-bist-bad check-vt-bad
.PHONY: checks checks-bad check-reset-netlist check-reset-rtl $(CHECK_TARGETS) $(BAD_CHECK_TARGETS)

MACRO_MODELS := tb/sram/lf_sram_fault_pkg.sv tb/sram/lf_sram_model.sv tb/sram/fakeram7_64x256.sv tb/sram/fakeram_256x64.sv tb/sram/fakeram7_256x32.sv
SCAN_BENCH := tb/netlist/lf_scan_shift_tb.sv
RESET_BENCH := tb/lf_tb_lite_master.sv tb/lf_tb_tap_driver.sv tb/netlist/lf_reset_tb.sv
BIST_BENCH := tb/lf_tb_tap_driver.sv tb/netlist/lf_bist_tb.sv
BIST_FAULT := +fault_macro=u_survivor_bank3 +fault_address=45 +fault_bit=200 +fault_value=0

define need_files
	@for file in $(1); do test -f $$file || { echo "FAIL no input $$file"; exit 1; }; done
endef

# Runs every target, and fails at the end if any failed
define run_each
	@failed=""; \
	for target in $(1); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi
endef

# The kit's cell models come in RVT alone. The flavors share their function,
# so the simulated copy of a netlist names each cell's RVT twin.
define rvt_copy
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(1) > $(2)
endef

checks:
	$(call run_each,$(CHECK_TARGETS))

check-scan:
	$(call need_files,$(NETLIST) $(CHAIN_FILE))
	@mkdir -p $(CHECKS_DIR)/scan
	tclsh scripts/scan_chains.tcl $(CHAIN_FILE) $(CHECKS_DIR)/scan/chains.txt
	$(call rvt_copy,$(NETLIST),$(CHECKS_DIR)/scan/netlist.v)
	$(call simulate,lf_scan_shift_tb,$(MACRO_MODELS) $(CHECKS_DIR)/scan/netlist.v $(SCAN_BENCH),+chains=$(CHECKS_DIR)/scan/chains.txt $(SCAN_OPTIONS),$(CHECKS_DIR)/scan/scan.log,SCAN PASS)

check-reset:
	$(call run_each,check-reset-netlist check-reset-rtl)

check-reset-netlist:
	$(call need_files,$(NETLIST))
	@mkdir -p $(CHECKS_DIR)/reset
	$(call rvt_copy,$(NETLIST),$(CHECKS_DIR)/reset/netlist.v)
	$(call simulate,lf_reset_tb,$(MACRO_MODELS) $(CHECKS_DIR)/reset/netlist.v $(RESET_BENCH),,$(CHECKS_DIR)/reset/netlist.log,RESET PASS)

check-reset-rtl:
	$(call simulate,lf_reset_tb,$(MACRO_MODELS) $(RTL_FILES) $(RESET_BENCH),,$(CHECKS_DIR)/reset/rtl.log,RESET PASS)

check-bist:
	$(call need_files,$(NETLIST))
	@mkdir -p $(CHECKS_DIR)/bist
	$(call rvt_copy,$(NETLIST),$(CHECKS_DIR)/bist/netlist.v)
	$(call simulate,lf_bist_tb,$(MACRO_MODELS) $(CHECKS_DIR)/bist/netlist.v $(BIST_BENCH),$(BIST_OPTIONS),$(CHECKS_DIR)/bist/clean.log,BIST PASS)
	$(call simulate,lf_bist_tb,$(MACRO_MODELS) $(CHECKS_DIR)/bist/netlist.v $(BIST_BENCH),$(BIST_FAULT) $(BIST_OPTIONS),$(CHECKS_DIR)/bist/fault.log,BIST PASS)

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

check-reset-bad:
	$(call need_files,$(NETLIST))
	@mkdir -p $(CHECKS_DIR)/bad
	tclsh $(CHECK_CASES)/cut_port_input.tcl $(NETLIST) core_rst_n $(CHECKS_DIR)/bad/reset_cut.v
	$(call expect_failure,check-reset-netlist NETLIST=$(CHECKS_DIR)/bad/reset_cut.v CHECKS_DIR=$(CHECKS_DIR)/bad/reset_cut,reset_cut,s_axis_tready unknown)
	$(call expect_failure,check-reset-netlist NETLIST=$(CHECKS_DIR)/bad/none.v CHECKS_DIR=$(CHECKS_DIR)/bad/reset_none,reset_no_netlist,FAIL no input)

check-bist-bad:
	$(call expect_failure,check-bist BIST_OPTIONS="$(BIST_FAULT) +expect_pass" CHECKS_DIR=$(CHECKS_DIR)/bad/bist_fault,bist_fault,BIST FAIL BIST_STATUS 0x[0-9a-f]+. expected 0x00000001)
	$(call expect_failure,check-bist BIST_OPTIONS=+cycle_limit=1000 CHECKS_DIR=$(CHECKS_DIR)/bad/bist_limit,bist_limit,BIST FAIL not done within 1000 core cycles)
	$(call expect_failure,check-bist CHECK_TIMEOUT_S=0.2 CHECKS_DIR=$(CHECKS_DIR)/bad/bist_timeout,bist_timeout,FAIL lf_bist_tb: no result within)

check-vt-bad:
	$(call need_files,$(DEF))
	@mkdir -p $(CHECKS_DIR)/bad
	tclsh $(CHECK_CASES)/slvt_layout.tcl $(DEF) $(CHECKS_DIR)/bad/slvt.def
	$(call expect_failure,check-vt DEF=$(CHECKS_DIR)/bad/slvt.def CHECKS_DIR=$(CHECKS_DIR)/bad/vt_slvt,vt_slvt,FAIL SLVT share)
	$(call expect_failure,check-vt DEF=$(CHECKS_DIR)/bad/none.def CHECKS_DIR=$(CHECKS_DIR)/bad/vt_none,vt_no_layout,FAIL no input)

# The test runs the checks after the placed layout's steps
TEST_STEPS += check-scan check-reset check-bist check-vt checks-bad
