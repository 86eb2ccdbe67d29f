# Synthesis, layout and equivalence rules for the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
EQ_BUDGET_S ?= 900
comma := ,

SYNTH_SCRIPT := tools/synth.tcl

# Runs a command into a log, and shows the log's end if it fails
define logged
	@mkdir -p $(REPORTS)
	@echo "$(2) > $(1)"
	@$(2) > $(1) 2>&1 || { tail -40 $(1); exit 1; }
endef

# Synthesis
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@rm -rf $(BUILD)/stages
	@mkdir -p $(BUILD)/stages
	$(call logged,$(REPORTS)/synth.log,env STAGES_DIR=$(BUILD)/stages SIGNOFF_SDC_DIR=/opt/signoff NETLIST=$@ \
	    $(GATESYN) $(SYNTH_SCRIPT))

# Layout stages
$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.stamp
	$(call logged,$(REPORTS)/floorplan.log,$(LAYPNR) -exit flow/floorplan.tcl)
$(BUILD)/2_pdn.odb: $(BUILD)/pdn.stamp
	$(call logged,$(REPORTS)/pdn.log,$(LAYPNR) -exit flow/pdn.tcl)
$(BUILD)/3_scan_swap.odb: $(BUILD)/scan_swap.stamp
	$(call logged,$(REPORTS)/scan_swap.log,$(LAYPNR) -exit flow/scan_swap.tcl)
$(BUILD)/4_place.odb: $(BUILD)/place.stamp
	$(call logged,$(REPORTS)/place.log,$(LAYPNR) -exit flow/place.tcl)
$(BUILD)/5_scan_stitch.odb: $(BUILD)/scan_stitch.stamp
	$(call logged,$(REPORTS)/scan_stitch.log,$(LAYPNR) -exit flow/scan_stitch.tcl)
$(BUILD)/6_detail_place.odb: $(BUILD)/detail_place.stamp
	$(call logged,$(REPORTS)/detail_place.log,$(LAYPNR) -exit flow/detail_place.tcl)
$(BUILD)/6_detail_place.def $(BUILD)/6_detail_place.v: $(BUILD)/6_detail_place.odb
$(BUILD)/7_cts.odb: $(BUILD)/cts.stamp
	$(call logged,$(REPORTS)/cts.log,env HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" $(LAYPNR) -exit flow/cts.tcl)
$(BUILD)/7_cts.def: $(BUILD)/7_cts.odb
$(BUILD)/8_route.odb: $(BUILD)/route.stamp
	$(call logged,$(REPORTS)/route.log,env HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" $(LAYPNR) -exit flow/route.tcl)
$(BUILD)/8_route.def: $(BUILD)/8_route.odb
# The router's hold repair also pads a band of ends that already meet the
# margin. After the tree, on global routes and on extracted wires it pads
# only the ends that miss it.
HOLD_REPAIR_ARGS := -hold_missed_only
$(BUILD)/8_eco.odb: $(BUILD)/eco.stamp
	$(call logged,$(REPORTS)/eco.log,env HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" $(LAYPNR) -exit flow/eco.tcl)
$(BUILD)/8_eco.def: $(BUILD)/8_eco.odb
$(BUILD)/9_final.odb: $(BUILD)/finish.stamp
	$(call logged,$(REPORTS)/finish.log,env FINISH_START=$(BUILD)/8_eco.odb $(LAYPNR) -exit flow/finish.tcl)

$(BUILD)/9_final.def $(BUILD)/9_final.v: $(BUILD)/9_final.odb

# Hand-off views, one corner and one kind of view a session
define model_rule
$(HANDOFF)/$(DESIGN)_$(1)_$(2).lib: $(BUILD)/views_model_$(1)_$(2).stamp $(HANDOFF)/$(DESIGN)_$(2).spef
	$$(call logged,$(REPORTS)/views_model_$(1)_$(2).log,env VIEW=model VIEW_CORNER=$(2) SIGNOFF_MODE=$(1) $(LAYPNR) -exit flow/views.tcl)
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_rule,$(mode),$(corner)))))

$(HANDOFF)/$(DESIGN)_spares.tsv: $(BUILD)/views_spares.stamp
	@mkdir -p $(HANDOFF)
	$(call logged,$(REPORTS)/views_spares.log,env VIEW=spares VIEW_CORNER=SS SIGNOFF_MODE=func $(LAYPNR) -exit flow/views.tcl)

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_scan_chains.tsv $(HANDOFF)/$(DESIGN)_scan.def &: $(BUILD)/views_abstract.stamp
	@mkdir -p $(HANDOFF)
	$(call logged,$(REPORTS)/views_abstract.log,env VIEW=abstract VIEW_CORNER=SS SIGNOFF_MODE=func $(LAYPNR) -exit flow/views.tcl)

# A session of the layout tool on its own database, for the read-backs that
# need what only that database holds (placement status, dont_touch)
layout_session = $(LAYPNR) -exit

# A view session on a chain file with two flops swapped, which must fail
$(BAD_LAYOUT)/views.log: $(BUILD)/9_final.odb $(BUILD)/scan_chains.tsv FORCE
	@mkdir -p $(BAD_LAYOUT)
	@ln -sf $(realpath $(BUILD))/9_final.odb $(BAD_LAYOUT)/9_final.odb
	@awk 'NR == 3 { held = $$0; next } NR == 4 { print; print held; next } { print }' $(BUILD)/scan_chains.tsv \
	    > $(BAD_LAYOUT)/scan_chains.tsv
	@if env RESULTS_DIR=$(BAD_LAYOUT) HANDOFF_DIR=$(BAD_LAYOUT) VIEW=abstract VIEW_CORNER=SS $(LAYPNR) -exit flow/views.tcl > $@ 2>&1; then \
	    echo "FAIL the view stage passed a chain file with two flops swapped"; exit 1; \
	fi

# The ECO stage on a bad hand edit, which must fail
$(BAD_ECO)/%.log: $(BUILD)/8_route.odb tests/cases/eco/%.tcl FORCE
	@mkdir -p $(BAD_ECO)/$*
	@ln -sf $(realpath $(BUILD)/8_route.odb) $(BAD_ECO)/$*/8_route.odb
	@if env RESULTS_DIR=$(BAD_ECO)/$* REPORTS_DIR=$(BAD_ECO)/$* ECO_EDIT_TCL=tests/cases/eco/$*.tcl \
	        HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" $(LAYPNR) -exit flow/eco.tcl > $@ 2>&1; then \
	    echo "FAIL the ECO stage passed the bad edit $*"; exit 1; \
	fi

# Trial metal change of one IDCODE bit
# The bit's net is moved to the other cell of its pair in a copy of the
# final layout and routed again, and the two layouts are compared: no cell
# may change, and the bit's net must. The bad input also swaps the new cell
# for its LVT twin, a change of implant, which the comparison must refuse.
ID_TRIAL := $(BUILD)/id_trial
ID_TRIAL_BIT ?= version 1
.PHONY: id-bit-trial id-bit-trial-bad
id-bit-trial: $(BUILD)/9_final.odb
	@rm -rf $(ID_TRIAL)
	@mkdir -p $(ID_TRIAL)
	$(call logged,$(ID_TRIAL)/trial.log,env TRIAL_DIR=$(ID_TRIAL) TRIAL_FIELD=$(word 1,$(ID_TRIAL_BIT)) \
	    TRIAL_INDEX=$(word 2,$(ID_TRIAL_BIT)) $(TRIAL_OPTIONS) $(LAYPNR) -exit scripts/id_bit_trial.tcl)
	@grep "^Trial" $(ID_TRIAL)/trial.log
	$(PYTHON_EXE) scripts/compare_wiring.py $(ID_TRIAL)/before.def $(ID_TRIAL)/after.def \
	    "$$(sed -n 's/^Trial bit net: //p' $(ID_TRIAL)/trial.log)"
id-bit-trial-bad:
	$(call expect_failure,id-bit-trial ID_TRIAL=$(BUILD)/id_trial_bad TRIAL_OPTIONS=TRIAL_SWAP_CELL=1,id_bit_trial,FAIL the bit change is not in metal alone: 1 cells changed)

# Placed timing, one mode a session
$(BUILD)/timing_%.txt: $(BUILD)/report_%.stamp
	$(call logged,$(REPORTS)/report_$*.log,env SIGNOFF_MODE=$* TIMING_REPORT=$@ $(LAYPNR) -exit flow/report.tcl)

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down. The scan outputs
# leave both designs and scan_en is held at 0. Both designs are compared
# after eight cycles of all three resets, which synthesis also assumes, and
# the RTL's x values (reads past an array's end) may take any value.
# $(call eq_job,DIR,CANDIDATE,CONSTANTS) writes the job and runs it in DIR,
# with the reference and candidate in DIR/in and the log in REPORTS
define eq_job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/$(2)', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files:"; \
	  for lib in $(SLOW_LIBS) $(MACRO_LIBS); do echo "  - '$$lib'"; done; \
	  echo "mode: reset"; \
	  echo "reset: {core_rst_n: 0, lite_rst_n: 0, trst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, lite_clk, tck]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(3)}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "trace_vcd: trace.vcd"; \
	  echo "log_file: eq.log"; } > $(1)/job.yaml
	cd $(realpath $(dir $(1)))/$(notdir $(1)) && $(EQCHECK) --config job.yaml > $(realpath $(REPORTS))/$(notdir $(1)).log 2>&1 || { tail -30 $(realpath $(REPORTS))/$(notdir $(1)).log; exit 1; }
	@tail -3 $(REPORTS)/$(notdir $(1)).log
endef

$(BUILD)/eq/pass: $(BUILD)/6_detail_place.v $(BUILD)/synth.v
	@rm -rf $(BUILD)/eq
	@mkdir -p $(BUILD)/eq/in
	cp -r $(BUILD)/stages $(BUILD)/eq/in/stages
	$(call logged,$(REPORTS)/eq_ref.log,$(GATESYN) ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $(BUILD)/eq/in/ref.v $(RTL_FILES))
	tclsh tools/strip_scan_out.tcl $(DESIGN) $(BUILD)/6_detail_place.v $(BUILD)/eq/in/placed.v
	$(call eq_job,$(BUILD)/eq,placed.v,scan_en: 0)
	@touch $@

# Equivalence of the final netlist in function with the RTL
# Both test inputs are held at 0, where the collars' test points must leave
# every output as it was.
EQ_RELEASE_NETLIST ?= $(BUILD)/9_final.v
EQ_RELEASE_CONSTANTS ?= scan_en: 0$(comma) test_mode: 0
EQ_RELEASE = $(BUILD)/eq_release
EQ_RELEASE_RTL ?= .
.PHONY: eq-release-bad

# $(call eq_reference,DIR,RTL_FOLDER) writes DIR/in/ref.v from the RTL named
# by RTL_FOLDER's design.json
define eq_reference
	$(call logged,$(REPORTS)/$(notdir $(1))_ref.log,$(GATESYN) ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $(1)/in/ref.v \
	    $$(cd $(2) && python3 -c 'import json, os; print(" ".join(os.path.abspath(name) for name in json.load(open("design.json"))["files"]))'))
endef

eq-release:
	$(call need_files,$(EQ_RELEASE_NETLIST))
	@rm -rf $(EQ_RELEASE)
	@mkdir -p $(EQ_RELEASE)/in
	$(call eq_reference,$(EQ_RELEASE),$(EQ_RELEASE_RTL))
	cp -r $(BUILD)/stages $(EQ_RELEASE)/in/stages
	tclsh tools/strip_scan_out.tcl $(DESIGN) $(EQ_RELEASE_NETLIST) $(EQ_RELEASE)/in/netlist.v
	$(call eq_job,$(EQ_RELEASE),netlist.v,$(EQ_RELEASE_CONSTANTS))

# Against the RTL of d41b1cc, before the mends of the verification round,
# the checker must refuse and name the points that differ.
EQ_BAD_COMMIT := d41b1cc
eq-release-bad:
	@rm -rf $(BUILD)/eq_release_bad_rtl
	@mkdir -p $(BUILD)/eq_release_bad_rtl
	git archive $(EQ_BAD_COMMIT) rtl design.json | tar -x -C $(BUILD)/eq_release_bad_rtl
	@if $(MAKE) --no-print-directory eq-release EQ_RELEASE=$(BUILD)/eq_release_bad EQ_RELEASE_RTL=$(BUILD)/eq_release_bad_rtl \
	    EQ_BUDGET_S=300 > $(REPORTS)/eq_release_bad_make.log 2>&1; then \
	    echo "FAIL eq-release passed against the RTL of $(EQ_BAD_COMMIT)"; exit 1; \
	fi
	@grep -m1 -E "Verdict: NOT.EQUIVALENT|diagnosis: points that differ" $(REPORTS)/eq_release_bad.log
	@echo "eq-release-bad: the RTL of $(EQ_BAD_COMMIT) was found to differ"

# Netlist checks: simulation and layout queries
# Benches run in four states from X. Netlists run on the kit's cell models,
# without their specify blocks unless an SDF is given; the RTL needs the same
# models for the clock gate cell that it instantiates. Every run has a time
# limit.
POPPY ?= poppy
SIM_THREADS ?= 4
CHECK_TIMEOUT_S ?= 300
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,\
    $(CELL_MODEL_DIR)/asap7sc7p5t_$(group).v) $(CELL_MODEL_DIR)/empty.v

# Delays
# Without an SDF the cells' specify blocks are off. With one, its SDF_VALUES
# (min or max) are annotated below the bench's dut, a violated timing check
# turns the flop's output to X, and every violation is listed in a .tchk file
# beside the log.
delay_options = $(if $(3),-sdf $(SDF_VALUES):$(1).dut=$(3) -sdf_port_wires -tchk_xgen -tchk_report $(basename $(2)).tchk,-nospecify)

# The annotation must reach every cell and net with nothing left unread, and
# no timing check may fail. This is judged before the bench's own verdict, so
# that a timing failure is named as such. The simulated SDF has no entry for
# the constant outputs' wires (copy_delays in the Makefile), so every entry
# must be annotated.
SDF_CONSTANT_WIRES ?= 0

# $(call simulate,TOP,FILES,PLUSARGS,LOG,PASS_LINE[,SDF]) fails unless the
# bench ends cleanly and prints its pass line
define simulate
	@mkdir -p $(dir $(4))
	@echo "simulate $(1) > $(4)"
	@timeout $(CHECK_TIMEOUT_S) $(POPPY) sim --threads $(SIM_THREADS) --seed 1 $(call delay_options,$(1),$(4),$(6)) \
	    $(addprefix -v ,$(CELL_MODELS)) $(2) --top $(1) $(3) > $(4) 2>&1; status=$$?; \
	grep -v -e ': warning: ' -e '^poppy: warning' -e '^ *Time: ' $(4); \
	if [ $$status -eq 124 ]; then echo "FAIL $(1): no result within $(CHECK_TIMEOUT_S) s"; exit 1; fi; \
	$(if $(6),tclsh tools/check_delays.tcl $(1) $(4) $(basename $(4)).tchk $(SDF_CONSTANT_WIRES) || exit 1;) \
	if [ $$status -ne 0 ]; then echo "FAIL $(1): exit $$status"; exit 1; fi; \
	grep -q '^$(5)' $(4) || { echo "FAIL $(1): ended without '$(5)'"; exit 1; }
endef

# $(call fault_simulate,FILES,TOP,CACHE) is the command of one run of the
# grader cross-check, to which the script adds the plusargs. Each run has one
# thread, and the compiled design is kept in CACHE, so that only the first of
# many runs compiles it.
fault_simulate = $(POPPY) sim --threads 1 --build-threads 1 --seed 1 --cache $(3) -nospecify \
    $(addprefix -v ,$(CELL_MODELS)) $(1) --top $(2)

# $(call layout_query,SCRIPT,DEF,LOG,PASS_LINE) runs an OpenROAD Tcl script
# on a DEF, and fails unless it ends cleanly and prints its pass line
define layout_query
	@mkdir -p $(dir $(3))
	@echo "$(1) on $(2) > $(3)"
	@LAYOUT_DEF=$(2) timeout $(CHECK_TIMEOUT_S) $(LAYPNR) -exit $(1) > $(3) 2>&1; status=$$?; \
	grep -v -e '^\[INFO' -e 'generated-by: ' $(3); \
	if [ $$status -eq 124 ]; then echo "FAIL $(1): no result within $(CHECK_TIMEOUT_S) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "FAIL $(1): exit $$status"; exit 1; fi; \
	grep -q '^$(4)' $(3) || { echo "FAIL $(1): ended without '$(4)'"; exit 1; }
endef

# SDF of the routed layout at SS and FF, from its own extraction
$(SDF_DIR)/$(DESIGN)_SS.sdf $(SDF_DIR)/$(DESIGN)_FF.sdf &: $(SDF_DIR)/sdf.stamp
	@mkdir -p $(SDF_DIR)
	$(call logged,$(SDF_DIR)/write_sdf.log,env LAYOUT_DEF=$(SDF_DEF) SDF_DIR=$(SDF_DIR) $(LAYPNR) -exit scripts/write_sdf.tcl)
