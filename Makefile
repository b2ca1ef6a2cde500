# =============================================================================
# Makefile : build, layout and checks of gandak_epb
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS     ?= 8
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

typical_libs = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
SYNTH_MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SYNTH_LEFS       := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
EQUIV_LIBS       := $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)

# -----------------------------------------------------------------------------
# Content stamps: a stage runs again only when the content of its inputs moves
# -----------------------------------------------------------------------------

# A stamp is written to a temporary file of its own process and renamed, so
# that make processes side by side never share one half-written file
define content_stamp
	mkdir -p $(dir $@)
	new=$$(mktemp $@.XXXXXX) && { sha256sum $(1); echo '$(2)'; } > $$new && \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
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
FLOW_COMMON := flow/config.tcl flow/setup.tcl flow/checks.tcl $(LAYOUT_HOOKS)

TECH_LEF    := $(BUILD)/tech/asap7_tech_router.lef

LAYOUT_ENV  = FLOW_HOME=$(FLOW_HOME) DESIGN_TOP=$(DESIGN_TOP) SDC_FILE=$(FUNC_SDC) \
	STAGE_DIR=$(STAGE_DIR) REPORT_DIR=$(REPORTS) TECH_LEF=$(abspath $(TECH_LEF))

# The router's technology LEF, the kit's with the V1 corner spacing added
$(TECH_LEF): scripts/router_tech_lef.py $(PLATFORM)/lef/asap7_tech_1x_201209.lef
	python3 scripts/router_tech_lef.py --kit $(PLATFORM)/lef/asap7_tech_1x_201209.lef --out $@

FLOORPLAN_IN := $(NETLIST) $(FUNC_SDC) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl \
	flow/pins.tcl flow/pin_map.csv flow/pdn.tcl flow/scan_swap.tcl $(TECH_LEF)

$(STAMPS)/floorplan.sha: $(NETLIST) $(TECH_LEF) FORCE
	@$(call content_stamp,$(FLOORPLAN_IN),$(THREADS) $(TOOL_VERSIONS))

$(FLOORPLAN): $(STAMPS)/floorplan.sha
	mkdir -p $(STAGE_DIR) $(REPORTS)
	$(call run_layout,flow/floorplan.tcl,$(LOGS)/1_floorplan.log,$(LAYOUT_ENV) NETLIST=$(NETLIST))

.PHONY: floorplan
floorplan: $(FLOORPLAN)

# -----------------------------------------------------------------------------
# Placement: first placement, scan stitch, timing-driven placement, repair
# -----------------------------------------------------------------------------

PLACE_IN := $(FLOORPLAN) $(FUNC_SDC) $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/bands.tcl \
	flow/spares.tcl flow/band_buffers.tcl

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
# Clock trees and post-tree repair
# -----------------------------------------------------------------------------

CTS_DB  := $(STAGE_DIR)/3_cts.odb
CTS_IN  := $(PLACED) $(FUNC_SDC) $(FLOW_COMMON) flow/cts.tcl flow/band_buffers.tcl

$(STAMPS)/cts.sha: $(PLACED) FORCE
	@$(call content_stamp,$(CTS_IN),$(THREADS) $(TOOL_VERSIONS))

$(CTS_DB): $(STAMPS)/cts.sha
	$(call run_layout,flow/cts.tcl,$(LOGS)/3_cts.log,$(LAYOUT_ENV) STAGE_INPUT_DB=$(PLACED))

.PHONY: cts
cts: $(CTS_DB)

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

ROUTED    := $(STAGE_DIR)/5_route.odb
ROUTE_IN  := $(CTS_DB) $(FUNC_SDC) $(FLOW_COMMON) flow/route.tcl flow/band_buffers.tcl

$(STAMPS)/route.sha: $(CTS_DB) FORCE
	@$(call content_stamp,$(ROUTE_IN),$(THREADS) $(TOOL_VERSIONS))

$(ROUTED): $(STAMPS)/route.sha
	$(call run_layout,flow/route.tcl,$(LOGS)/5_route.log,$(LAYOUT_ENV) STAGE_INPUT_DB=$(CTS_DB))

.PHONY: route
route: $(ROUTED)

# -----------------------------------------------------------------------------
# ECO on the routed design, final database, GDS and views
# -----------------------------------------------------------------------------

ECO_DB      := $(STAGE_DIR)/5_eco.odb
ECO_IN      := $(ROUTED) $(FUNC_SDC) $(FLOW_COMMON) flow/eco.tcl
FINAL_DB    := $(STAGE_DIR)/6_final.odb
FINAL_DEF   := $(STAGE_DIR)/6_final.def
FINAL_V     := $(STAGE_DIR)/6_final.v
FINAL_SPEF  := $(STAGE_DIR)/6_final.spef
FINAL_GDS   := $(STAGE_DIR)/6_final.gds
SHIFT_DB    := $(STAGE_DIR)/5_shift_hold.odb
SHIFT_SDC   := constraints/gandak_epb_shift.sdc
SHIFT_IN    := $(ECO_DB) $(SHIFT_SDC) $(FLOW_COMMON) flow/shift_hold.tcl
FINAL_FROM  ?= $(SHIFT_DB)
FINAL_IN    := $(FINAL_FROM) $(FUNC_SDC) $(FLOW_COMMON) flow/final.tcl
FINAL_PNG   := $(REPORTS)/final.png
FINAL_CLOCK_PNG := $(REPORTS)/final_clock.png
FINAL_SPARE_PNG := $(REPORTS)/final_spares.png
VIEW_DIR    := $(BUILD)/views
VIEW_SDC    := $(STAGE_DIR)/$(DESIGN_TOP)_views.sdc
VIEW_CORNERS := ss tt ff
VIEWS       := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).lib)
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

$(STAMPS)/eco.sha: $(ROUTED) FORCE
	@$(call content_stamp,$(ECO_IN),$(THREADS) $(TOOL_VERSIONS))

$(ECO_DB): $(STAMPS)/eco.sha
	$(call run_layout,flow/eco.tcl,$(LOGS)/5_eco.log,$(LAYOUT_ENV) STAGE_INPUT_DB=$(ROUTED))

$(STAMPS)/shift_hold.sha: $(ECO_DB) FORCE
	@$(call content_stamp,$(SHIFT_IN),$(THREADS) $(TOOL_VERSIONS))

$(SHIFT_DB): $(STAMPS)/shift_hold.sha
	$(call run_layout,flow/shift_hold.tcl,$(LOGS)/5_shift_hold.log,$(LAYOUT_ENV) SDC_FILE=$(SHIFT_SDC) STAGE_INPUT_DB=$(ECO_DB))

$(STAMPS)/final.sha: $(FINAL_FROM) FORCE
	@$(call content_stamp,$(FINAL_IN),$(THREADS) $(TOOL_VERSIONS))

$(FINAL_DB) $(FINAL_DEF) $(FINAL_V) $(FINAL_SPEF) &: $(STAMPS)/final.sha
	$(call run_layout,flow/final.tcl,$(LOGS)/6_final.log,$(LAYOUT_ENV) STAGE_INPUT_DB=$(FINAL_FROM))

# Cells keep the kit's layouts as instances; the SRAMs are black boxes
$(FINAL_GDS): $(FINAL_DEF) scripts/def_to_gds.py
	$(PYTHON_KLAYOUT) scripts/def_to_gds.py --def $(FINAL_DEF) --out $@ \
	  --tech $(PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(SYNTH_LEFS)) \
	  --cells $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
	  --cells $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
	  --black-box '^(fakeram_256x128|fakeregfile_128x64)$$' > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)

$(FINAL_PNG) $(FINAL_CLOCK_PNG) $(FINAL_SPARE_PNG) &: $(FINAL_DEF) flow/picture.tcl
	$(call run_picture,flow/picture.tcl,$(LOGS)/final_picture.log,$(LAYOUT_ENV) PICTURE=$(abspath $(FINAL_PNG)) \
	  SPARE_PICTURE=$(abspath $(FINAL_SPARE_PNG)) CLOCK_PICTURE=$(abspath $(FINAL_CLOCK_PNG)) \
	  CLOCK_PORTS='$(CLOCK_PORTS)' DEF_FILE=$(abspath $(FINAL_DEF)))

# Timing views from the functional constraints without their port drivers
$(VIEW_SDC): $(FUNC_SDC)
	mkdir -p $(STAGE_DIR)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $@

# Constraints of each mode for the chip team, resolved on the final design
HANDOFF_SDCS := $(VIEW_DIR)/$(DESIGN_TOP)_func.sdc $(VIEW_DIR)/$(DESIGN_TOP)_shift.sdc

$(VIEW_DIR)/$(DESIGN_TOP)_%.sdc: constraints/$(DESIGN_TOP)_%.sdc $(FINAL_DB) $(FINAL_SPEF) flow/handoff_sdc.tcl
	mkdir -p $(VIEW_DIR)
	$(call run_layout,flow/handoff_sdc.tcl,$(LOGS)/handoff_sdc_$*.log,$(LAYOUT_ENV) SDC_FILE=$< \
	  STAGE_INPUT_DB=$(FINAL_DB) SPEF_FILE=$(FINAL_SPEF) HANDOFF_SDC=$(abspath $@))

$(VIEW_DIR)/$(DESIGN_TOP)_%.lib: $(FINAL_DB) $(FINAL_SPEF) $(VIEW_SDC) flow/views.tcl
	$(call run_layout,flow/views.tcl,$(LOGS)/views_$*.log,$(LAYOUT_ENV) SDC_FILE=$(VIEW_SDC) \
	  STAGE_INPUT_DB=$(FINAL_DB) SPEF_FILE=$(FINAL_SPEF) VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR))

.PHONY: eco shift-hold final gds views layout
eco: $(ECO_DB)
shift-hold: $(SHIFT_DB)
final: $(FINAL_DEF)
gds: $(FINAL_GDS)
views: $(VIEWS) $(FINAL_GDS) $(HANDOFF_SDCS)
	cp $(FINAL_GDS) $(FINAL_SPEF) $(VIEW_DIR)/
layout: $(FINAL_GDS) $(FINAL_PNG) $(FINAL_CLOCK_PNG) $(FINAL_SPARE_PNG)

# Pin order and scan chain order for the chip team, and the views read back
PIN_ORDER  := $(VIEW_DIR)/$(DESIGN_TOP)_pins.csv
SCAN_ORDER := $(VIEW_DIR)/$(DESIGN_TOP)_scan_order.csv

$(PIN_ORDER): $(FINAL_DEF) $(FINAL_V) scripts/pin_order.py scripts/scan_order.py
	python3 scripts/pin_order.py --def $(FINAL_DEF) --netlist $(FINAL_V) --out $@

$(SCAN_ORDER): $(FINAL_V) scripts/scan_order.py
	python3 scripts/scan_order.py $(FINAL_V) --chains $(REPORTS)/scan_chains.txt --out $(VIEW_DIR)

.PHONY: pin-order scan-order views-readback views-readback-self-test
pin-order: $(PIN_ORDER)
scan-order: $(SCAN_ORDER)
RTL_TOP  := $(filter %/$(DESIGN_TOP).sv,$(DESIGN_FILES))
READBACK := python3 scripts/views_readback.py --views $(VIEW_DIR) --def $(FINAL_DEF) --rtl $(RTL_TOP)
READBACK_IN := views $(PIN_ORDER) $(SCAN_ORDER) $(RTL_TOP) scripts/views_readback.py scripts/views_readback.tcl

views-readback: $(READBACK_IN)
	$(READBACK) --work $(REPORTS)/views_readback

# The three doctored views, each of which must fail the readback
views-readback-self-test: $(READBACK_IN)
	$(READBACK) --work $(REPORTS)/views_readback_self_test --self-test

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
	$(call run_equivalence,$(EQUIV_DIR),$(NETLIST),$(BUILD)/synth/stages,$(STAGE_DIR)/2_place.v,placed)

# The final netlist against the RTL
.PHONY: equiv-final
equiv-final: $(FINAL_V)
	$(call run_equivalence,$(BUILD_REAL)/equiv_final,$(NETLIST),$(BUILD)/synth/stages,$(FINAL_V),final)

# -----------------------------------------------------------------------------
# Bench and models
# -----------------------------------------------------------------------------

.PHONY: bench bench-repairs model occupancy occupancy-self-test
bench:
	bash tests/run_bench.sh

# Runs beyond the sign-off set, each with a set-up of its own
bench-repairs:
	bash tests/run_bench.sh --list tests/cases/repairs.runs

# Deskew queue occupancy over the bench's runs, against the derived need, and
# the staging words in use, within the bound of 243 at line rate
occupancy:
	python3 tests/occupancy/run_occupancy.py --build $(BUILD)/occupancy

# The same logs judged against a limit below the skew runs' occupancy must
# fail, and so must a staging limit of 100 words
occupancy-self-test: occupancy
	if python3 tests/occupancy/run_occupancy.py --build $(BUILD)/occupancy --reuse --limit 10 \
	  > $(BUILD)/occupancy/self_test.log 2>&1; then cat $(BUILD)/occupancy/self_test.log; exit 1; fi
	grep -q '^FAIL test=skew,case=skew_identity: 1[0-9] blocks held' $(BUILD)/occupancy/self_test.log
	@echo "occupancy self-test: a limit of 10 blocks fails on the skew runs"
	if python3 tests/occupancy/run_occupancy.py --build $(BUILD)/occupancy --reuse --staging-limit 100 \
	  > $(BUILD)/occupancy/staging_self_test.log 2>&1; then cat $(BUILD)/occupancy/staging_self_test.log; exit 1; fi
	grep -q '^FAIL test=skew,case=skew_identity: [0-9]* staging words in use' \
	  $(BUILD)/occupancy/staging_self_test.log
	@echo "occupancy self-test: a staging limit of 100 words fails on the skew runs"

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
# Own checks on the final layout
# -----------------------------------------------------------------------------

SCAN_CHAINS := $(REPORTS)/scan_chains.txt
SCAN_BUILD  := $(BUILD)/scan_flush
SCAN_FLUSH   = python3 scripts/scan_flush.py $(FINAL_V) --chains $(SCAN_CHAINS) --build $(SCAN_BUILD) \
	--simulator '$(SCAN_SIMULATOR)'

.PHONY: check-layout scan-flush scan-flush-mutants own-checks

# Clock skew and insertion per domain, Gray buses, utilization, SLVT share
check-layout: $(FINAL_DEF) $(FINAL_V) $(FINAL_SPEF)
	python3 scripts/check_layout.py --def $(FINAL_DEF) --netlist $(FINAL_V) --sdc $(FUNC_SDC) \
	  --spef ss=$(FINAL_SPEF) --spef ff=$(FINAL_SPEF) --threads $(THREADS) \
	  --out $(REPORTS)/layout_checks > $(LOGS)/check_layout.log 2>&1 || (cat $(LOGS)/check_layout.log; exit 1)
	cat $(LOGS)/check_layout.log

# A pattern through every scan chain of the routed netlist
scan-flush: $(FINAL_V)
	mkdir -p $(SCAN_BUILD)
	$(SCAN_FLUSH) > $(LOGS)/scan_flush.log 2>&1 || (tail -40 $(LOGS)/scan_flush.log; exit 1)
	tail -22 $(LOGS)/scan_flush.log

# Each mutant must give a failing chain line, not merely fail to build
scan-flush-mutants: $(FINAL_V)
	mkdir -p $(SCAN_BUILD)
	for mutant in swap break; do \
	  $(SCAN_FLUSH) --mutate $$mutant > $(LOGS)/scan_flush_$$mutant.log 2>&1 || true; \
	  grep -Eq '^ +[0-9]+ .*FAIL$$' $(LOGS)/scan_flush_$$mutant.log || exit 1; \
	  echo "scan flush mutant $$mutant: caught"; \
	done

# Worst hold of each mode and corner on the final layout, with the inputs
# of a gate that carry one signal timed together and apart, each corner in
# a session of its own
HOLD_DIR   := $(REPORTS)/hold
HOLD_CASES := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
HOLD_FILES := $(foreach case,$(HOLD_CASES),$(HOLD_DIR)/hold_$(case).txt)

$(HOLD_DIR)/hold_%.txt: $(FINAL_DB) $(FINAL_SPEF) flow/hold_report.tcl
	mkdir -p $(HOLD_DIR)
	$(call run_layout,flow/hold_report.tcl,$(LOGS)/hold_$*.log,$(LAYOUT_ENV) \
	  SDC_FILE=constraints/$(DESIGN_TOP)_$(word 1,$(subst _, ,$*)).sdc STAGE_INPUT_DB=$(FINAL_DB) SPEF_FILE=$(FINAL_SPEF) \
	  HOLD_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNERS=$(word 2,$(subst _, ,$*)) HOLD_REPORT=$(abspath $@))

.PHONY: hold-report hold-report-self-test
hold-report: $(HOLD_FILES)
	python3 scripts/hold_summary.py --min-ps 0 --cases $(words $(HOLD_CASES)) --out $(REPORTS)/hold_report.txt $(HOLD_FILES)

# A bound far above the block's hold must fail on the same reports
hold-report-self-test: $(HOLD_FILES)
	if python3 scripts/hold_summary.py --min-ps 1000 --cases $(words $(HOLD_CASES)) $(HOLD_FILES) > $(HOLD_DIR)/self_test.log 2>&1; then \
	  cat $(HOLD_DIR)/self_test.log; exit 1; fi
	grep -q '^HOLD FAIL' $(HOLD_DIR)/self_test.log
	@echo "hold report self-test: a bound of 1000 ps fails"

# Pass-through path groups at SS and FF: pins to stage_north, stage_north to
# stage_south, stage_south to pins, each corner in a session of its own
BAND_FILES := $(foreach corner,ss ff,$(REPORTS)/bands/band_paths_$(corner).txt)

$(REPORTS)/bands/band_paths_%.txt: $(FINAL_DB) $(FINAL_SPEF) flow/band_paths.tcl
	mkdir -p $(dir $@)
	$(call run_layout,flow/band_paths.tcl,$(LOGS)/band_paths_$*.log,$(LAYOUT_ENV) STAGE_INPUT_DB=$(FINAL_DB) \
	  SPEF_FILE=$(FINAL_SPEF) TIMING_CORNERS=$* BAND_REPORT=$(abspath $@))

.PHONY: band-paths
band-paths: $(BAND_FILES)
	cat $(BAND_FILES) | tee $(REPORTS)/band_paths.txt
	if grep -E '^path .* -[0-9.]+ ps' $(REPORTS)/band_paths.txt; then echo "band paths: FAIL"; exit 1; fi
	test "$$(grep -c '^path ' $(REPORTS)/band_paths.txt)" -eq 12
	@echo "band paths: PASS"

# Paths between core_clk and cfg_clk, both directions, setup and hold at SS,
# TT and FF, each corner in a session of its own
PAIR_FILES := $(foreach corner,ss tt ff,$(REPORTS)/clock_pairs/clock_pair_paths_$(corner).txt)

$(REPORTS)/clock_pairs/clock_pair_paths_%.txt: $(FINAL_DB) $(FINAL_SPEF) $(FUNC_SDC) flow/clock_pair_paths.tcl
	mkdir -p $(dir $@)
	$(call run_layout,flow/clock_pair_paths.tcl,$(LOGS)/clock_pair_paths_$*.log,$(LAYOUT_ENV) STAGE_INPUT_DB=$(FINAL_DB) \
	  SPEF_FILE=$(FINAL_SPEF) TIMING_CORNERS=$* PAIR_REPORT=$(abspath $@))

# Twelve paths, none with a negative slack
pair_verdict = if grep -E '^path .* -[0-9.]+ ps' $(1); then echo "clock pair paths: FAIL"; exit 1; fi; \
	test "$$(grep -c '^path ' $(1))" -eq 12 || { echo "clock pair paths: FAIL, not 12 paths"; exit 1; }; \
	echo "clock pair paths: PASS"

.PHONY: clock-pair-paths clock-pair-paths-self-test
clock-pair-paths: $(PAIR_FILES)
	cat $(PAIR_FILES) | tee $(REPORTS)/clock_pair_paths.txt
	$(call pair_verdict,$(REPORTS)/clock_pair_paths.txt)

# The same verdict on a copy with one slack made negative, and on one with a
# path missing, each of which must fail
clock-pair-paths-self-test: $(PAIR_FILES)
	mkdir -p $(REPORTS)/clock_pairs/self_test
	cat $(PAIR_FILES) | sed '1s/ \([0-9][0-9.]*\) ps/ -\1 ps/' > $(REPORTS)/clock_pairs/self_test/negative.txt
	cat $(PAIR_FILES) | sed '$$d' > $(REPORTS)/clock_pairs/self_test/missing.txt
	for doctored in negative missing; do \
	  if ( $(call pair_verdict,$(REPORTS)/clock_pairs/self_test/$$doctored.txt) ); then \
	    echo "clock pair paths self-test: $$doctored report passed"; exit 1; fi; \
	done
	@echo "clock pair paths self-test: a negative slack and a missing path fail"

# Spare clusters of the final layout: kinds, area, leakage and reach
SPARE_REPORT = python3 scripts/spare_report.py --def $(FINAL_DEF) \
	$(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(SYNTH_LEFS))) \
	$(addprefix --lib ,$(call typical_libs,LVT SLVT)) --reach $(SPARE_REACH) \
	$(foreach unit,$(SPARE_NEAR_UNITS),--near '$(unit).*=$(SPARE_NEAR_REACH)')
SPARE_REACH      = $(shell sed -n 's/^set spare_reach  *//p' flow/config.tcl)
SPARE_NEAR_REACH = $(shell sed -n 's/^set spare_near_reach  *//p' flow/config.tcl)
SPARE_NEAR_UNITS = $(shell sed -n 's/^set spare_near_units  *{\(.*\)}/\1/p' flow/config.tcl)

.PHONY: spare-report spare-report-self-test
spare-report: $(FINAL_DEF) scripts/spare_report.py
	$(SPARE_REPORT) --out $(REPORTS)/spare_report.txt

spare-report-self-test: $(FINAL_DEF) scripts/spare_report.py
	$(SPARE_REPORT) --self-test --work $(REPORTS)/spare_self_test

# The same on the placed design, where the spares already stand, for CI
.PHONY: spare-report-placed
spare-report-placed: $(PLACED_DEF) scripts/spare_report.py
	$(SPARE_REPORT:$(FINAL_DEF)=$(PLACED_DEF)) --out $(REPORTS)/spare_report_placed.txt
	$(SPARE_REPORT:$(FINAL_DEF)=$(PLACED_DEF)) --self-test --work $(REPORTS)/spare_self_test_placed

# The LEF's outline and signal pins against the frozen pin map
.PHONY: pin-map-check
pin-map-check: $(VIEW_DIR)/$(DESIGN_TOP)_ss.lib flow/pin_map.csv scripts/pin_map.py
	python3 scripts/pin_map.py compare --reference flow/pin_map.csv --lef $(VIEW_DIR)/$(DESIGN_TOP).lef \
	  --out $(REPORTS)/pin_map.txt

# Every own check runs; each fails the target unless signoff/pending lists it
own-checks:
	status=0; \
	$(CI_STEP) --key layout_checks -- $(MAKE) check-layout || status=1; \
	$(CI_STEP) --key scan_flush -- $(MAKE) scan-flush || status=1; \
	$(CI_STEP) --key four_state -- $(MAKE) xprop || status=1; \
	$(CI_STEP) --key views_readback -- $(MAKE) views-readback || status=1; \
	$(CI_STEP) --key spare_report -- $(MAKE) spare-report || status=1; \
	$(CI_STEP) --key hold_report -- $(MAKE) hold-report || status=1; \
	$(CI_STEP) --key pin_map -- $(MAKE) pin-map-check || status=1; \
	$(CI_STEP) --key band_paths -- $(MAKE) band-paths || status=1; \
	$(CI_STEP) --key clock_pair_paths -- $(MAKE) clock-pair-paths || status=1; \
	$(CI_STEP) --key bench_repairs -- $(MAKE) bench-repairs || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Sign-off of the routed design in both modes, with the own checks
# -----------------------------------------------------------------------------

SIGNOFF_OUT   ?= build/signoff/$(DESIGN_TOP)
SIGNOFF_FLAGS ?=

# One step at a time: the views and own checks first, then the sign-off
# command alone, so that its bench runs share no cores with a layout or
# views run and no two make processes remake one file
.PHONY: signoff signoff-command
signoff:
	status=0; \
	$(MAKE) layout || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) signoff-command || status=1; \
	exit $$status

signoff-command: layout
	$(SIGNOFF_RUN) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

CI_OUT       := build/signoff/ci
CI_SOURCES   ?= lock,design,bench,coverage,mutants
SIGNOFF_VARS ?=
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_RUN   = signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_VARS)
CI_STEP       = python3 scripts/ci_step.py

.PHONY: ci
ci:
	$(MAKE) -j 2 ci-sources ci-layout
	$(CI_STEP) --key bench_repairs -- $(MAKE) bench-repairs
	python3 scripts/check_layout.py --self-test
	$(MAKE) occupancy-self-test
	@echo "ci: every step passed or failed as listed in signoff/pending"

# The sign-off command's source checks run beside the layout steps
.PHONY: ci-sources ci-layout
ci-sources:
	$(SIGNOFF_RUN) --only $(CI_SOURCES) --out $(CI_OUT)/sources

ci-layout:
	$(CI_STEP) --key flow_place -- $(MAKE) place picture
	$(CI_STEP) --key equivalence -- $(MAKE) equiv
	$(SIGNOFF_RUN) --early $(PLACED_DEF) --out $(CI_OUT)/early
	$(CI_STEP) --key floorplan_check -- $(MAKE) check-floorplan
	$(CI_STEP) --key spare_report_placed -- $(MAKE) spare-report-placed

.PHONY: clean
clean:
	rm -rf $(BUILD)
