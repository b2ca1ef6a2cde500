# =============================================================================
# tools.mk : commands of the synthesis, layout and check tools
# =============================================================================

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL   := poppy
VIEW_TOOL  := openroad

TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; $(EQUIV_TOOL) --version)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl

# The router's own commands, under the names that the layout scripts call
LAYOUT_HOOKS := tools/layout_hooks.tcl

# $(1) netlist, $(2) stages folder, $(3) reports folder, $(4) log
define run_synthesis
	rm -rf $(2) && mkdir -p $(2) $(3) $(dir $(4))
	DESIGN_TOP='$(DESIGN_TOP)' DESIGN_FILES='$(DESIGN_FILES)' \
	SYNTH_LIBS='$(SYNTH_CELL_LIBS)' SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' \
	SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_SDC='$(FUNC_SDC)' SYNTH_STAGES='$(2)' \
	SYNTH_NETLIST='$(1)' SYNTH_REPORTS='$(3)' THREADS='$(THREADS)' \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(4) 2>&1 || (tail -30 $(4); exit 1)
endef

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

# $(1) stage script, $(2) log, $(3) the stage's environment
define run_layout
	mkdir -p $(dir $(2))
	$(3) LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS)) $(PNR_TOOL) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || (tail -40 $(2); exit 1)
endef

# Picture of a DEF; the viewer renders off screen without its window
define run_picture
	QT_QPA_PLATFORM=offscreen $(3) $(VIEW_TOOL) -gui -no_settings -no_splash -exit $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)
endef

# -----------------------------------------------------------------------------
# Equivalence of a layout netlist with the RTL
# -----------------------------------------------------------------------------

# The proof runs in two steps, RTL to synthesized netlist (guided by the
# synthesis stages) and synthesized to the layout netlist, which together are
# much faster than one step across the repair's rebuilt logic. Inputs lie one
# folder below the working folder, which eqcheck asks for; the scan outputs
# leave every side, scan_en and scan_mode are held low, so that the
# functional mode is compared, and every reset is held for four cycles, long
# enough to pass its two-flop synchronizer.

# The first step takes an x of the RTL as don't care, as synthesis does. The
# reference writes x for case arms without a value and for reads past the end
# of the five-entry lane arrays (ref.findings lists them), and synthesis fills
# them at its stage 'filled'. Under golden_x: free the checker would have to
# show that no filled value is ever seen, a search over the whole state that
# does not end within the budget. The second step has no x in its golden and
# keeps golden_x: free.

EQUIV_STEP = python3 tools/equiv_step.py --tool $(EQUIV_TOOL)

# $(1) golden, $(2) candidate, $(3) job file, $(4) further job lines
define equivalence_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['$(1)', 'in/ref.v.boxes']" \
	  "  - ['$(2)', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_TOP)'" \
	  "verilog_design2_top: '$(DESIGN_TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(CLOCK_PORTS),'$(clock)'))]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "reset: {$(subst =,: ,$(subst $(space),$(comma) ,$(RESET_LEVELS)))}" \
	  "reset_cycles: 4" \
	  "budget_wall_s: 600" \
	  "threads: $(THREADS)" $(4) > $(3)
endef

# $(1) working folder, $(2) synthesized netlist, $(3) synthesis stages,
# $(4) layout netlist, $(5) its stage (placed or final), which names its
# copy, job, reports and step
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cd $(1) && $(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings ref.findings -o in/ref.v $(abspath $(DESIGN_FILES)) > ref.log 2>&1 || (tail -20 ref.log; exit 1)
	sed -n 's/^x /x of the reference: /p' $(1)/ref.findings
	python3 tools/strip_port.py $(2) scan_out $(1)/in/synth.v
	python3 tools/strip_port.py $(4) scan_out $(1)/in/$(5).v
	cp -r $(3) $(1)/in/stages
	$(call equivalence_job,in/ref.v,in/synth.v,$(1)/synth.yaml,"coarse_cells: true" "golden_x: dont_care" \
	  "hints: ['in/stages']" "report_json: synth.json")
	$(call equivalence_job,in/synth.v,in/$(5).v,$(1)/$(5).yaml,"golden_x: free" "report_json: $(5).json")
	$(EQUIV_STEP) --dir $(1) --job synth.yaml --report synth.json --log synth.log --step 'RTL to synthesized'
	$(EQUIV_STEP) --dir $(1) --job $(5).yaml --report $(5).json --log $(5).log --step 'synthesized to $(5)'
endef

# -----------------------------------------------------------------------------
# Four-state simulation
# -----------------------------------------------------------------------------

# $(1) bench top, $(2) source files, $(3) log
define run_four_state
	mkdir -p $(dir $(3))
	$(SIM_TOOL) sim --top $(1) --seed 1 --threads $(THREADS) --timescale 1ns/1ps $(2) > $(3) 2>&1 || (tail -30 $(3); exit 1)
endef

# -----------------------------------------------------------------------------
# Gate-level scan flush, built through the simulator's Verilator interface
# -----------------------------------------------------------------------------

SCAN_SIMULATOR := $(SIM_TOOL) verilate

# -----------------------------------------------------------------------------
# Versions
# -----------------------------------------------------------------------------

.PHONY: tool-versions
tool-versions:
	$(SYNTH_TOOL) --version
	$(PNR_TOOL) --version
	$(EQUIV_TOOL) --version
	$(SIM_TOOL) --version
	$(VIEW_TOOL) -version
