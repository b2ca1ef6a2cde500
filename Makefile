# =============================================================================
# Makefile : build, layout and checks of gandak_epb
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS     := 4
DESIGN_JSON ?= design.json
SIGNOFF     ?= signoff/gandak_epb.toml

space := $(subst ,, )
comma := ,

design_key   = $(shell python3 -c 'import json; d=json.load(open("$(DESIGN_JSON)")); v=d$(1); print(" ".join(v) if isinstance(v,list) else v)')
DESIGN_TOP   := $(call design_key,["top"])
DESIGN_FILES := $(call design_key,["files"])
CLOCK_PORTS  := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))')
RESET_LEVELS := $(shell python3 -c 'import json; d=json.load(open("$(DESIGN_JSON)")); print(" ".join(r["port"] + "=" + str(int(r["active"] == "high")) for r in [d["reset"]] + d.get("more_resets", [])))')

FUNC_SDC    := constraints/gandak_epb_func.sdc

BUILD       ?= build/$(DESIGN_TOP)
BUILD_REAL   = $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))
STAMPS      := $(BUILD)/stamps
LOGS        := $(BUILD)/logs
REPORTS     := $(BUILD)/reports

include tools/tools.mk

# -----------------------------------------------------------------------------
# Platform views
# -----------------------------------------------------------------------------

PLATFORM    := $(FLOW_HOME)/platforms/asap7
LIB_DIR     := $(PLATFORM)/lib/NLDM
MACROS      := fakeregfile_128x64 fakeram_256x128

slow_libs = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

SYNTH_CELL_LIBS  := $(call slow_libs,LVT SLVT)
SYNTH_MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SYNTH_LEFS       := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
EQUIV_LIBS       := $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)

# -----------------------------------------------------------------------------
# Content stamps: a stage runs again only when the content of its inputs moves
# -----------------------------------------------------------------------------

define content_stamp
	mkdir -p $(dir $@)
	{ sha256sum $(1); echo '$(2)'; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

NETLIST   := $(BUILD)/synth/$(DESIGN_TOP).v
SYNTH_IN  := $(DESIGN_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk

$(STAMPS)/synth.sha: FORCE
	@$(call content_stamp,$(SYNTH_IN),$(DESIGN_TOP) $(THREADS) $(TOOL_VERSIONS))

$(NETLIST): $(STAMPS)/synth.sha
	$(call run_synthesis,$(NETLIST),$(BUILD)/synth/stages,$(REPORTS),$(LOGS)/synth.log)

.PHONY: synth
synth: $(NETLIST)

# -----------------------------------------------------------------------------
# Floorplan: outline, macros, pins, taps, power grid, scan flops
# -----------------------------------------------------------------------------

STAGE_DIR   := $(BUILD)/layout
FLOORPLAN   := $(STAGE_DIR)/1_floorplan.odb
PLACED      := $(STAGE_DIR)/2_place.odb
PLACED_DEF  := $(STAGE_DIR)/2_place.def
PICTURE     := $(REPORTS)/placed.png
FLOW_COMMON := flow/config.tcl flow/setup.tcl flow/checks.tcl

LAYOUT_ENV  = FLOW_HOME=$(FLOW_HOME) DESIGN_TOP=$(DESIGN_TOP) SDC_FILE=$(FUNC_SDC) \
	STAGE_DIR=$(STAGE_DIR) REPORT_DIR=$(REPORTS)

FLOORPLAN_IN := $(NETLIST) $(FUNC_SDC) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl \
	flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl

$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	@$(call content_stamp,$(FLOORPLAN_IN),$(THREADS) $(TOOL_VERSIONS))

$(FLOORPLAN): $(STAMPS)/floorplan.sha
	mkdir -p $(STAGE_DIR) $(REPORTS)
	$(call run_layout,flow/floorplan.tcl,$(LOGS)/1_floorplan.log,$(LAYOUT_ENV) NETLIST=$(NETLIST))

.PHONY: floorplan
floorplan: $(FLOORPLAN)

# -----------------------------------------------------------------------------
# Placement: first placement, scan stitch, timing-driven placement, repair
# -----------------------------------------------------------------------------

PLACE_IN := $(FLOORPLAN) $(FUNC_SDC) $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl

$(STAMPS)/place.sha: $(FLOORPLAN) FORCE
	@$(call content_stamp,$(PLACE_IN),$(THREADS) $(TOOL_VERSIONS))

$(PLACED) $(PLACED_DEF) &: $(STAMPS)/place.sha
	$(call run_layout,flow/place.tcl,$(LOGS)/2_place.log,$(LAYOUT_ENV) STAGE_INPUT_DB=$(FLOORPLAN))

$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	$(call run_picture,flow/picture.tcl,$(LOGS)/picture.log,$(LAYOUT_ENV) PICTURE=$(abspath $(PICTURE)) DEF_FILE=$(abspath $(PLACED_DEF)))

.PHONY: place picture
place: $(PLACED)
picture: $(PICTURE)

# -----------------------------------------------------------------------------
# Checks on the placed design
# -----------------------------------------------------------------------------

.PHONY: early check-floorplan equiv
early: $(PLACED_DEF)
	$(SIGNOFF_RUN) --early $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.tcl \
	  --chains $(REPORTS)/scan_chains.txt --floorplan $(REPORTS)/floorplan.txt \
	  --limits signoff/gandak_epb.limits.toml --platform $(PLATFORM)

EQUIV_DIR = $(BUILD_REAL)/equiv

equiv: $(PLACED)
	$(call run_equivalence,$(EQUIV_DIR),$(NETLIST),$(BUILD)/synth/stages,$(STAGE_DIR)/2_place.v)

# -----------------------------------------------------------------------------
# Bench and models
# -----------------------------------------------------------------------------

.PHONY: bench model
bench:
	bash tests/run_bench.sh

-include model/model.mk

# -----------------------------------------------------------------------------
# Four-state reset check: no control output unknown after reset
# -----------------------------------------------------------------------------

XPROP_TOP    := gandak_epb_xprop_tb
XPROP_BENCH  := tests/xprop/gandak_epb_xprop_tb.sv
XPROP_RTL    ?= $(DESIGN_FILES)
XPROP_MODELS := $(filter-out $(XPROP_RTL),$(wildcard sim/*.sv))
XPROP_LOG    := $(LOGS)/xprop.log

.PHONY: xprop
xprop:
	rm -f $(XPROP_LOG)
	$(call run_four_state,$(XPROP_TOP),$(XPROP_RTL) $(XPROP_MODELS) $(XPROP_BENCH),$(XPROP_LOG))
	grep -qx 'BENCH PASS' $(XPROP_LOG) && ! grep -q 'BENCH FAIL' $(XPROP_LOG) || (tail -30 $(XPROP_LOG); exit 1)
	grep -E '^(checked|register|BENCH)' $(XPROP_LOG)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

CI_OUT       := build/signoff/ci
CI_SOURCES   ?= lock,design,bench,mutants
SIGNOFF_VARS ?=
SIGNOFF_RUN   = signoff run $(SIGNOFF) -j $(THREADS) $(SIGNOFF_VARS)
CI_STEP       = python3 scripts/ci_step.py

.PHONY: ci
ci:
	$(SIGNOFF_RUN) --only $(CI_SOURCES) --out $(CI_OUT)/sources
	$(CI_STEP) --key flow_place -- $(MAKE) place picture
	$(CI_STEP) --key equivalence -- $(MAKE) equiv
	$(SIGNOFF_RUN) --early $(PLACED_DEF) --out $(CI_OUT)/early
	$(CI_STEP) --key floorplan_check -- $(MAKE) check-floorplan
	@echo "ci: every step passed or failed as listed in signoff/pending"

.PHONY: clean
clean:
	rm -rf $(BUILD)
