THREADS ?= 8
BUILD ?= build
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_DIR ?= constraints
PART_DESIGN ?= designs/ope_part.json
TOP_DESIGN ?= design.json
CORNERS ?= ss ff
VIEW_CORNERS ?= ss tt ff

include tools/tools.mk

export THREADS PLATFORM_DIR
export FLOW_DIR := flow

STAMP = $(PYTHON) scripts/stamp.py
FIELD = $(PYTHON) scripts/design_files.py

.PHONY: all flow synth floorplan place views check pin-order versions clean-part clean-top FORCE
.PHONY: part-synth part-floorplan part-place part-views top-synth top-floorplan top-place top-eco
.PHONY: part-cts top-cts ir-estimate pictures
all: flow

# LIBRARIES
LEF_DIR := $(PLATFORM_DIR)/lef
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
VT_ORDER := RVT LVT SLVT

# $(1) corner tag: SS, FF or TT
cell_libs = $(foreach vt,$(VT_ORDER),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# Cells without a scan twin (DFFHQx4, DFFLQx4), the kit's barred sizes, scan
# flops and clock gates, which only the RTL and the scan swap place.
DONT_USE_CELLS := DFFHQx4_* DFFLQx4_* DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
LAYOUT_DONT_USE := DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*
TYPICAL_ONLY_MACROS := fakeregfile_128x64 fakeram_256x128
SETUP_UNCERTAINTY := clk_core 21.5

export TECH_LEF DONT_USE_CELLS LAYOUT_DONT_USE TYPICAL_ONLY_MACROS SETUP_UNCERTAINTY
export SDC_HELPER_DIR := /opt/signoff

# PARTITION
PART := $(BUILD)/ope_part
PART_MACRO := fakeregfile_128x64
PART_LEFS := $(TECH_LEF) $(CELL_LEFS) $(LEF_DIR)/$(PART_MACRO).lef
PART_SDC := $(SDC_DIR)/ope_part/flow.sdc
PART_SDC_ALL = $(PART_SDC) $(wildcard $(SDC_DIR)/ope_part/*.tcl) $(SDC_DIR)/modes.tcl
PART_RTL = $(shell $(FIELD) $(PART_DESIGN) files)
PART_INC = $(shell $(FIELD) $(PART_DESIGN) inc)
PART_RESETS = $(shell $(FIELD) $(PART_DESIGN) resets)

part_env = BLOCK=ope_part BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) LEFS="$(PART_LEFS)" \
  LIBS_SS="$(call cell_libs,SS) $(LIB_DIR)/$(PART_MACRO).lib" \
  LIBS_FF="$(call cell_libs,FF) $(LIB_DIR)/$(PART_MACRO).lib" \
  LIBS_TT="$(call cell_libs,TT) $(LIB_DIR)/$(PART_MACRO).lib"

# TOP
TOP := $(BUILD)/ope_top
TOP_MACRO := fakeram_256x128
TOP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(LEF_DIR)/$(TOP_MACRO).lef $(PART)/views/ope_part.lef
TOP_SDC := $(SDC_DIR)/ope_top/flow.sdc
TOP_SDC_ALL = $(TOP_SDC) $(wildcard $(SDC_DIR)/ope_top/*.tcl) $(SDC_DIR)/modes.tcl
TOP_RTL = $(shell $(FIELD) $(TOP_DESIGN) files)
TOP_INC = $(shell $(FIELD) $(TOP_DESIGN) inc)
TOP_RESETS = $(shell $(FIELD) $(TOP_DESIGN) resets)

top_env = BLOCK=ope_top BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) LEFS="$(TOP_LEFS)" \
  LIBS_SS="$(call cell_libs,SS) $(LIB_DIR)/$(TOP_MACRO).lib $(PART)/views/ope_part_ss.lib" \
  LIBS_FF="$(call cell_libs,FF) $(LIB_DIR)/$(TOP_MACRO).lib $(PART)/views/ope_part_ff.lib" \
  LIBS_TT="$(call cell_libs,TT) $(LIB_DIR)/$(TOP_MACRO).lib $(PART)/views/ope_part_tt.lib"

FLOW_LIB := $(wildcard flow/lib/*.tcl)

# SYNTHESIS
# $(1) build folder, $(2) top, $(3) RTL, $(4) includes, $(5) SDC, $(6) macro,
# $(7) black boxes, $(8) modules kept apart, $(9) resets
synth_env = SYNTH_TOP=$(2) SYNTH_OUT=$(1) SYNTH_FILES="$(3)" SYNTH_INCLUDES="$(4)" SYNTH_SDC=$(5) \
  SYNTH_SDC_DIRS="$(SDC_HELPER_DIR) $(abspath $(SDC_DIR))" \
  SYNTH_BLACKBOXES="$(7)" SYNTH_KEEP="$(8)" SYNTH_RESETS="$(9)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_LIBS="$(call cell_libs,SS)" MACRO_LIBS_SS="$(LIB_DIR)/$(6).lib" \
  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(LEF_DIR)/$(6).lef"

PART_KEEP ?=
TOP_KEEP ?=

$(PART)/synth.stamp: FORCE
	@$(STAMP) $@ $(PART_RTL) $(PART_SDC_ALL) $(PART_DESIGN) tools/synth.tcl tools/tools.mk \
	  --text "dont_use=$(DONT_USE_CELLS)" --text "keep=$(PART_KEEP)" --text "effort=$(SYNTH_EFFORT)" --text "leak=$(SYNTH_LEAK_PRICE)"

$(PART)/synth.v: $(PART)/synth.stamp
	$(call synth_env,$(PART),ope_part,$(PART_RTL),$(PART_INC),$(PART_SDC),$(PART_MACRO),,$(PART_KEEP),$(PART_RESETS)) \
	  $(call run_synthesis,$(PART))

$(TOP)/synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_SDC_ALL) $(TOP_DESIGN) tools/synth.tcl tools/tools.mk \
	  --text "dont_use=$(DONT_USE_CELLS)" --text "keep=$(TOP_KEEP)" --text "effort=$(SYNTH_EFFORT)" --text "leak=$(SYNTH_LEAK_PRICE)"

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synth_env,$(TOP),ope_top,$(TOP_RTL),$(TOP_INC),$(TOP_SDC),$(TOP_MACRO),ope_part,$(TOP_KEEP),$(TOP_RESETS)) \
	  $(call run_synthesis,$(TOP))

# LAYOUT STAGES
# $(1) block, $(2) stage
stage_inputs = flow/stages/$(2).tcl $(FLOW_LIB) $(wildcard flow/$(1)/*.tcl) $(wildcard flow/$(1)/*.txt) \
  $(wildcard $(TOOL_HOOKS)/*.tcl)

$(PART)/floorplan.stamp: $(PART)/synth.v FORCE
	@$(STAMP) $@ $(PART)/synth.v $(PART_SDC_ALL) $(call stage_inputs,ope_part,floorplan) --text "corners=$(CORNERS)"
$(PART)/floorplan.odb: $(PART)/floorplan.stamp
	$(part_env) CORNERS="$(CORNERS)" NETLIST=$(PART)/synth.v $(call run_layout,flow/stages/floorplan.tcl,$(PART)/floorplan.log)

$(PART)/place.stamp: $(PART)/floorplan.odb FORCE
	@$(STAMP) $@ $(PART)/floorplan.odb $(PART_SDC_ALL) $(call stage_inputs,ope_part,place) --text "corners=$(CORNERS)"
$(PART)/place.odb: $(PART)/place.stamp
	$(part_env) CORNERS="$(CORNERS)" $(call run_layout,flow/stages/place.tcl,$(PART)/place.log)

# Views are written one corner a session, because a session with several
# corners gives every view the slow corner's clock-to-output.
PART_VIEW_STAGE ?= route
$(PART)/views.stamp: $(PART)/$(PART_VIEW_STAGE).odb FORCE
	@$(STAMP) $@ $(PART)/$(PART_VIEW_STAGE).odb $(PART_SDC_ALL) flow/stages/views.tcl $(FLOW_LIB) $(wildcard flow/ope_part/*.tcl)

$(PART)/views/ope_part_%.lib: $(PART)/views.stamp
	mkdir -p $(PART)/views
	$(part_env) CORNERS=$* VIEW_STAGE=$(PART_VIEW_STAGE) WRITE_ABSTRACT=$(if $(filter ss,$*),1,0) \
	  $(call run_layout,flow/stages/views.tcl,$(PART)/views_$*.log)

$(PART)/views/ope_part.lef: $(PART)/views/ope_part_ss.lib

PART_VIEWS = $(PART)/views/ope_part.lef $(foreach corner,$(VIEW_CORNERS),$(PART)/views/ope_part_$(corner).lib)

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(PART)/views/ope_part.lef $(foreach corner,$(CORNERS),$(PART)/views/ope_part_$(corner).lib) FORCE
	@$(STAMP) $@ $(TOP)/synth.v $(TOP_SDC_ALL) $(PART)/views/ope_part.lef \
	  $(foreach corner,$(CORNERS),$(PART)/views/ope_part_$(corner).lib) \
	  $(call stage_inputs,ope_top,floorplan) --text "corners=$(CORNERS)"
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(top_env) CORNERS="$(CORNERS)" NETLIST=$(TOP)/synth.v $(call run_layout,flow/stages/floorplan.tcl,$(TOP)/floorplan.log)

$(TOP)/place.stamp: $(TOP)/floorplan.odb FORCE
	@$(STAMP) $@ $(TOP)/floorplan.odb $(TOP_SDC_ALL) $(call stage_inputs,ope_top,place) --text "corners=$(CORNERS)"
$(TOP)/place.odb: $(TOP)/place.stamp
	$(top_env) CORNERS="$(CORNERS)" $(call run_layout,flow/stages/place.tcl,$(TOP)/place.log)

# TARGETS
part-synth: $(PART)/synth.v
part-floorplan: $(PART)/floorplan.odb
part-place: $(PART)/place.odb
part-views: $(PART_VIEWS)
top-synth: $(TOP)/synth.v
top-floorplan: part-views $(TOP)/floorplan.odb
top-place: top-floorplan $(TOP)/place.odb

synth: part-synth top-synth
floorplan: part-floorplan top-floorplan
place: part-place top-place
views: part-views
flow: part-route part-views top-eco

# CHECKS
check: $(PART)/place.odb $(TOP)/place.odb
	$(PYTHON) scripts/check_floorplan.py --block ope_part --build $(PART) --lefs $(PART_LEFS)
	$(PYTHON) scripts/check_floorplan.py --block ope_top --build $(TOP) --lefs $(TOP_LEFS)

pin-order:
	$(PYTHON) scripts/pin_order.py flow/ope_top/pin_order.txt

versions:
	@$(TOOL_VERSIONS)

clean-part:
	rm -rf $(PART)
clean-top:
	rm -rf $(TOP)

FORCE:

# CLOCK TREE, IR ESTIMATE AND PICTURES
$(PART)/cts.stamp: $(PART)/place.odb FORCE
	@$(STAMP) $@ $(PART)/place.odb $(PART_SDC_ALL) $(call stage_inputs,ope_part,cts) --text "corners=$(CORNERS)"
$(PART)/cts.odb: $(PART)/cts.stamp
	$(part_env) CORNERS="$(CORNERS)" $(call run_layout,flow/stages/cts.tcl,$(PART)/cts.log)

$(TOP)/cts.stamp: $(TOP)/place.odb FORCE
	@$(STAMP) $@ $(TOP)/place.odb $(TOP_SDC_ALL) $(PART)/views/ope_part_ss.lib $(call stage_inputs,ope_top,cts) \
	  --text "corners=$(CORNERS)"
$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(top_env) CORNERS="$(CORNERS)" PART_VIEW=$(PART)/views/ope_part_ss.lib \
	  $(call run_layout,flow/stages/cts.tcl,$(TOP)/cts.log)

part-cts: $(PART)/cts.odb

# ROUTING AND GDS
$(PART)/route.stamp: $(PART)/cts.odb FORCE
	@$(STAMP) $@ $(PART)/cts.odb $(PART_SDC_ALL) $(call stage_inputs,ope_part,route) --text "corners=$(CORNERS)"
$(PART)/route.odb: $(PART)/route.stamp
	$(part_env) CORNERS="$(CORNERS)" $(call run_layout,flow/stages/route.tcl,$(PART)/route.log)

$(TOP)/route.stamp: $(TOP)/cts.odb FORCE
	@$(STAMP) $@ $(TOP)/cts.odb $(TOP_SDC_ALL) $(call stage_inputs,ope_top,route) --text "corners=$(CORNERS)"
$(TOP)/route.odb: $(TOP)/route.stamp
	$(top_env) CORNERS="$(CORNERS)" $(call run_layout,flow/stages/route.tcl,$(TOP)/route.log)

# ECO ON THE ROUTED TOP
# One more round of repair on the routed top, against the functional mode's
# constraints and with a setup margin, because sign-off's extraction reads a
# few picoseconds slower than the flow's.
TOP_ECO_SDC := $(SDC_DIR)/ope_top/func.sdc
$(TOP)/eco.stamp: $(TOP)/route.odb FORCE
	@$(STAMP) $@ $(TOP)/route.odb $(TOP_SDC_ALL) $(TOP_ECO_SDC) $(call stage_inputs,ope_top,eco) --text "corners=$(CORNERS)"
$(TOP)/eco.odb: $(TOP)/eco.stamp
	$(top_env) CORNERS="$(CORNERS)" SDC_FILE=$(TOP_ECO_SDC) $(call run_layout,flow/stages/eco.tcl,$(TOP)/eco.log)

KLAYOUT ?= klayout
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# SRAM models of the platform have no layout and are written as empty cells.
EMPTY_CELLS := fakeregfile_* fakeram_*

# $(1) build folder, $(2) LEFs, $(3) extra GDS, $(4) last stage
define write_gds
	cp $(1)/$(4).def $(1)/final.def
	cp $(1)/$(4).v $(1)/final.v
	$(KLAYOUT) -b -r scripts/def_to_gds.py -rd layout_def=$(1)/final.def -rd out=$(1)/final.gds -rd lyt=$(LAYER_MAP) \
	  -rd lefs="$(2)" -rd gds="$(CELL_GDS) $(3)" -rd empty="$(EMPTY_CELLS)" > $(1)/gds.log 2>&1 || (tail -5 $(1)/gds.log; exit 1)
	@tail -1 $(1)/gds.log
endef

$(PART)/final.gds: $(PART)/route.odb scripts/def_to_gds.py
	$(call write_gds,$(PART),$(PART_LEFS),,route)
$(TOP)/final.gds: $(TOP)/eco.odb $(PART)/final.gds scripts/def_to_gds.py
	$(call write_gds,$(TOP),$(TOP_LEFS),$(PART)/final.gds,eco)

part-route: $(PART)/route.odb
top-route: top-cts $(TOP)/route.odb
top-eco: top-route $(TOP)/eco.odb
part-gds: $(PART)/final.gds
top-gds: top-eco $(TOP)/final.gds
top-cts: top-place $(TOP)/cts.odb

# The estimate runs at the slow corner, whose supply is the one that the
# drop limits are shares of. SRAM figures are full-load milliwatts each.
IR_STAGE ?= place
TOP_IR_STAGE ?= $(IR_STAGE)
# The limits files give each level its share of the drop.
PART_IR_LIMITS ?= signoff/ope_part.limits.toml
TOP_IR_LIMITS ?= signoff/ope_top.limits.toml
IR_SUPPLY_V ?= 0.63
IR_LOAD_FACTOR ?= 1.25
IR_ACTIVITY ?= 0.2
IR_BUMP_PITCH ?= 50
IR_BUMP_SIZE ?= 16
# M8 and M9 take M7's sheet resistance, 0.401 ohm a square, as the sign-off
# command's IR check does, because the kit gives them none. The extraction
# rules give 8.4e-3 and 8.9e-3 (0.34 and 0.36 ohm a square).
IR_UPPER_RC ?= M8 1.0025e-2 M9 1.0025e-2
IR_SETTINGS = CORNERS=ss IR_STAGE=$(IR_STAGE) IR_SUPPLY_V=$(IR_SUPPLY_V) IR_LOAD_FACTOR=$(IR_LOAD_FACTOR) \
  IR_ACTIVITY=$(IR_ACTIVITY) IR_BUMP_PITCH=$(IR_BUMP_PITCH) IR_BUMP_SIZE=$(IR_BUMP_SIZE) IR_UPPER_RC="$(IR_UPPER_RC)"

$(PART)/ir_estimate.txt: $(PART)/$(IR_STAGE).odb scripts/ir_estimate.tcl signoff/ope_part.limits.toml
	$(part_env) $(IR_SETTINGS) IR_SOURCES=pins IR_LIMITS=$(PART_IR_LIMITS) \
	  IR_MACRO_MW="$(PART_MACRO) 3.5" IR_PART_REPORT= \
	  $(call run_layout,scripts/ir_estimate.tcl,$(PART)/ir_estimate.log)
	@grep '^ir-estimate' $(PART)/ir_estimate.log

$(TOP)/ir_estimate.txt: $(TOP)/$(TOP_IR_STAGE).odb $(PART)/ir_estimate.txt scripts/ir_estimate.tcl signoff/ope_top.limits.toml
	$(top_env) $(IR_SETTINGS) IR_STAGE=$(TOP_IR_STAGE) IR_SOURCES=bumps IR_LIMITS=$(TOP_IR_LIMITS) \
	  IR_MACRO_MW="$(TOP_MACRO) 5.0" IR_PART_REPORT=$(PART)/ir_estimate.txt \
	  $(call run_layout,scripts/ir_estimate.tcl,$(TOP)/ir_estimate.log)
	@grep '^ir-estimate' $(TOP)/ir_estimate.log

ir-estimate: $(PART)/ir_estimate.txt $(TOP)/ir_estimate.txt
	@grep '^engine' $(TOP)/ir_estimate.txt

# Pictures are drawn by OpenROAD itself from the latest stage's DEF, because
# the layout tool draws none.
OPENROAD ?= openroad
STAGE_ORDER := floorplan place cts route eco
latest_stage = $(lastword $(foreach stage,$(STAGE_ORDER),$(if $(wildcard $(1)/$(stage).def),$(stage))))

# $(1) build folder, $(2) LEFs
define draw_pictures
	@test -n "$(call latest_stage,$(1))" || (echo "pictures: no stage DEF in $(1)"; exit 1)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(2)" PICTURE_DEF=$(1)/$(call latest_stage,$(1)).def \
	  PICTURE_OUT=$(1)/$(call latest_stage,$(1)) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(1)/pictures.log scripts/layout_picture.tcl \
	  > $(1)/pictures.log.out 2>&1 || (tail -20 $(1)/pictures.log.out; exit 1)
	@ls $(1)/$(call latest_stage,$(1))*.png
endef

pictures:
	$(call draw_pictures,$(PART),$(PART_LEFS))
	$(call draw_pictures,$(TOP),$(TOP_LEFS))

# TESTS AND SIGN-OFF
# signoff is the machine's sign-off command; every run of it gets its own
# output folder, because a run empties its folder first.
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci test-model test-primitives test-bench test-bench-random function-part function-top mutants-part mutants-top
.PHONY: early-part early-top check-part-slack check-top-slack ci-layout

test-model:
	$(PYTHON) -m pytest -q model/test_ope_model.py

test-primitives:
	bash tests/primitives/run.sh

test-bench:
	bash tb/run.sh

# The reset runs and the workload from random flip-flop and memory contents.
test-bench-random:
	START_SEEDS="1 2 3" RUNS="reset_core reset_fab reset_both workload" BUILD_DIR=$(BUILD)/tb-random bash tb/run.sh

function-part:
	$(SIGNOFF) run signoff/ope_part.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ope_part-function
function-top:
	$(SIGNOFF) run signoff/ope_top.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ope_top-function

mutants-part:
	$(SIGNOFF) run signoff/ope_part.toml --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ope_part-mutants
mutants-top:
	$(SIGNOFF) run signoff/ope_top.toml --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ope_top-mutants

early-part: $(PART)/place.odb
	$(SIGNOFF) run signoff/ope_part.toml --early $(PART)/place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ope_part-early
early-top: $(TOP)/place.odb
	$(SIGNOFF) run signoff/ope_top.toml --early $(TOP)/place.def -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/ope_top-early

check-part-slack: $(PART)/place.odb
	$(PYTHON) scripts/check_slack.py --block ope_part --stage place --report $(PART)/reports/place.txt
check-top-slack: $(TOP)/place.odb
	$(PYTHON) scripts/check_slack.py --block ope_top --stage place --report $(TOP)/reports/place.txt

# The mutants of both levels and the layout run side by side after the
# function checks, which are quick and fail first when the RTL is broken.
ci: test-model test-primitives test-bench-random function-part function-top
	$(MAKE) -j 3 mutants-part mutants-top ci-layout

ci-layout: flow check early-part early-top check-part-slack check-top-slack check-part-route check-top-route equiv-part equiv-top

# OWN CHECKS ON THE ROUTED LEVELS
.PHONY: check-part-route check-top-route check-part-cells check-top-cells check-part-clocks check-top-clocks flat-timing
.PHONY: check-top-hold-classes
check-part-route: $(PART)/route.odb
	$(PYTHON) scripts/check_route.py --block ope_part --summary $(PART)/reports/route_summary.txt
check-top-route: $(TOP)/eco.odb
	$(PYTHON) scripts/check_route.py --block ope_top --summary $(TOP)/reports/eco_summary.txt --stage eco

PART_UTILIZATION := 57
check-part-cells: $(PART)/final.gds
	$(PYTHON) scripts/check_cells.py --block ope_part --def $(PART)/final.def --lefs $(PART_LEFS) \
	  --utilization $(PART_UTILIZATION)
check-top-cells: $(TOP)/final.gds
	$(PYTHON) scripts/check_cells.py --block ope_top --def $(TOP)/final.def --lefs $(TOP_LEFS)

# Every via cut of the final GDS, over the whole die, against the kit's
# enclosure rules on two opposite sides. The partition draws cuts up to V5
# (its pins are on M6), the top up to V8.
.PHONY: check-part-vias check-top-vias
check-part-vias: $(PART)/final.gds
	$(KLAYOUT) -b -r scripts/check_via_enclosure.py -rd gds=$(PART)/final.gds -rd block=ope_part \
	  -rd vias="V1 V2 V3 V4 V5" -rd threads=$(THREADS)
check-top-vias: $(TOP)/final.gds
	$(KLAYOUT) -b -r scripts/check_via_enclosure.py -rd gds=$(TOP)/final.gds -rd block=ope_top \
	  -rd vias="V1 V2 V3 V4 V5 V6 V7 V8" -rd threads=$(THREADS)

check-part-clocks: $(PART)/route.odb
	$(PYTHON) scripts/check_clocks.py --block ope_part --report $(PART)/reports/route_clock.txt --periods clk_core=714
check-top-clocks: $(TOP)/eco.odb
	$(PYTHON) scripts/check_clocks.py --block ope_top --report $(TOP)/reports/eco_clock.txt \
	  --periods clk_core=714 clk_fab=1000

# Hold buffers of the top by path class and by the clock tree branches that
# launch and capture them, at the fast corner, on the ECO stage's database.
# The flow mode's constraints time the scan and the functional paths alike,
# as the tree stage's hold repair does.
HOLD_CLASSES := $(TOP)/hold_classes
HOLD_STAGE ?= eco
HOLD_SDC ?= $(TOP_SDC)
check-top-hold-classes: $(TOP)/$(HOLD_STAGE).odb
	@mkdir -p $(HOLD_CLASSES)
	$(top_env) CORNERS=ff SDC_FILE=$(HOLD_SDC) HOLD_STAGE=$(HOLD_STAGE) HOLD_OUT=$(HOLD_CLASSES) \
	  $(call run_layout,scripts/hold_classes.tcl,$(HOLD_CLASSES)/hold_classes.log)
	$(PYTHON) scripts/hold_classes.py --folder $(HOLD_CLASSES)

# Flat timing reads the final netlists and parasitics that the sign-off runs
# of both levels leave behind, one corner and mode a session.
FLAT := $(BUILD)/flat
FLAT_MODES := func shift capture
FLAT_CORNERS := ss ff
flat_libs = $(call cell_libs,$(1)) $(LIB_DIR)/$(PART_MACRO).lib $(LIB_DIR)/$(TOP_MACRO).lib

flat-timing:
	@mkdir -p $(FLAT)
	@for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  upper=$$(echo $$corner | tr a-z A-Z); \
	  libs="$(call flat_libs,SS)"; test $$corner = ff && libs="$(call flat_libs,FF)"; \
	  rm -f $(FLAT)/$${mode}_$$corner.txt.paths; \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(FLAT)/$${mode}_$$corner.txt FLAT_LIBS="$$libs" \
	  FLAT_PART_NETLIST=$(SIGNOFF_OUT)/ope_part/layout/final.v FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/ope_top/layout/final.v \
	  FLAT_PART_SPEF=$(SIGNOFF_OUT)/ope_part/parasitics/$$upper.spef FLAT_TOP_SPEF=$(SIGNOFF_OUT)/ope_top/parasitics/$$upper.spef \
	  $(call run_layout,scripts/flat_timing.tcl,$(FLAT)/$${mode}_$$corner.log) || exit 1; \
	done; done
	$(PYTHON) scripts/check_flat.py --folder $(FLAT) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

# SCAN ENABLE IN THE SHIFT MODE
# The test-enable pins that scan_en reaches, and the setup and hold that the
# timer checks on them in the shift mode: the partition alone, the top as
# sign-off reads it (with the partitions' views) and the die flat, at both
# corners, on the sign-off runs' netlists and parasitics.
SCAN_ENABLE := $(BUILD)/scan_enable
SCAN_ENABLE_LEVELS := ope_part ope_top flat
.PHONY: scan-enable-timing
scan-enable-timing:
	@mkdir -p $(SCAN_ENABLE)
	@for corner in $(FLAT_CORNERS); do for level in $(SCAN_ENABLE_LEVELS); do \
	  upper=$$(echo $$corner | tr a-z A-Z); \
	  libs="$(call flat_libs,SS)"; test $$corner = ff && libs="$(call flat_libs,FF)"; \
	  netlists="$(SIGNOFF_OUT)/ope_part/layout/final.v $(SIGNOFF_OUT)/ope_top/layout/final.v"; \
	  spef=$(SIGNOFF_OUT)/ope_top/parasitics/$$upper.spef; \
	  test $$level = ope_part && { netlists=$(SIGNOFF_OUT)/ope_part/layout/final.v; \
	    spef=$(SIGNOFF_OUT)/ope_part/parasitics/$$upper.spef; }; \
	  test $$level = ope_top && { netlists=$(SIGNOFF_OUT)/ope_top/layout/final.v; \
	    libs="$$libs $(PART)/views/ope_part_$$corner.lib"; }; \
	  rm -f $(SCAN_ENABLE)/$${level}_$$corner.txt.paths; \
	  SE_LEVEL=$$level SE_CORNER=$$corner SE_OUT=$(SCAN_ENABLE)/$${level}_$$corner.txt SE_LIBS="$$libs" \
	  SE_NETLISTS="$$netlists" SE_SPEF=$$spef SE_PART_SPEF=$(SIGNOFF_OUT)/ope_part/parasitics/$$upper.spef \
	  $(call run_layout,scripts/scan_enable_timing.tcl,$(SCAN_ENABLE)/$${level}_$$corner.log) || exit 1; \
	done; done
	$(PYTHON) scripts/check_scan_enable.py --folder $(SCAN_ENABLE) --levels $(SCAN_ENABLE_LEVELS) --corners $(FLAT_CORNERS)

# SIGN-OFF OF BOTH LEVELS
# The partition is signed off first, because the top's check of its levels
# reads the partition's run. Both runs record their main figures in
# runs/signoff.csv, which the record check of the next run compares with.
# SIGNOFF_FLAGS=--release gives the release run, which compares with that file
# and allows no open item. The own checks that read only the layouts run
# beside the two sign-off runs; those that read the runs' netlists and
# parasitics (power figures, the IR estimate at full load, flat timing, the
# scan enable's timing) follow them. Every own check runs even when one fails.
.PHONY: signoff signoff-part signoff-top signoff-runs own-checks layout-checks run-checks
SIGNOFF_FLAGS ?= --record
LAYOUT_CHECKS := check-part-route check-top-route check-part-cells check-top-cells check-part-clocks check-top-clocks \
  check-part-vias check-top-vias \
  scan-part scan-top xcheck-part xcheck-top power-simulation
RUN_CHECKS := power-figures ir-estimate-final flat-timing scan-enable-timing
OWN_CHECKS := $(LAYOUT_CHECKS) $(RUN_CHECKS)

signoff-part: $(PART)/final.gds
	$(SIGNOFF) run signoff/ope_part.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ope_part
# The top's run reads the partition's views at every corner, the typical one
# too, which the top's own layout stages do not need.
signoff-top: $(TOP)/final.gds bump-sources $(PART_VIEWS)
	$(SIGNOFF) run signoff/ope_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ope_top

signoff-runs:
	status=0; \
	$(MAKE) signoff-part || status=1; \
	$(MAKE) signoff-top || status=1; \
	exit $$status

layout-checks:
	$(MAKE) -k $(LAYOUT_CHECKS)
run-checks:
	$(MAKE) -k $(RUN_CHECKS)

# SUPPLY FEED POINTS OF THE TOP
# The sign-off command's IR check feeds the top at its bumps, on the same grid
# as the IR estimate. The points stand in signoff/ope_top_sources.toml, which
# is generated from the routed top; this target writes them again and fails
# when the committed file differs.
.PHONY: bump-sources
BUMP_SOURCES := signoff/ope_top_sources.toml
bump-sources: $(TOP)/final.gds
	$(PYTHON) scripts/bump_sources.py --def $(TOP)/final.def --pitch $(IR_BUMP_PITCH) --size $(IR_BUMP_SIZE) \
	  --out $(BUILD)/ope_top_sources.toml
	@cmp -s $(BUILD)/ope_top_sources.toml $(BUMP_SOURCES) || \
	  { echo "FAIL $(BUMP_SOURCES) differs from the routed top: copy $(BUILD)/ope_top_sources.toml over it"; exit 1; }

own-checks:
	$(MAKE) -k $(OWN_CHECKS)

signoff:
	$(MAKE) part-gds
	$(MAKE) top-gds
	status=0; \
	$(MAKE) -k -j 2 signoff-runs layout-checks || status=1; \
	$(MAKE) run-checks || status=1; \
	exit $$status

include flow/handoff.mk

# EQUIVALENCE
# The last netlist of the layout against the RTL, in mission mode: scan
# enable held low, and the scan outputs, which only the chains drive, left out.
# The layout netlist is compared through the synthesized one: the RTL against
# the synthesized netlist, then that against the layout's, register by
# register.
PART_CLOCKS := clk_core
TOP_CLOCKS := clk_core clk_fab
EQUIV_HELD := scan_en=0
EQUIV_REMOVED_OUTPUTS := scan_out
# The scan flops' scan-in pin, tied low in the layout step's copy
EQUIV_SCAN_IN_PINS := SI
PART_EQUIV_NETLIST = $(or $(EQUIV_NETLIST),$(PART)/final.v)
TOP_EQUIV_NETLIST = $(or $(EQUIV_NETLIST),$(TOP)/final.v)

.PHONY: equiv-part equiv-top

$(PART)/final.v: $(PART)/final.gds
$(TOP)/final.v: $(TOP)/final.gds

# Synthesis runs again to write its inner stages, which guide the check. The
# run must give the flow's netlist byte for byte, or the hints do not fit.
$(PART)/equiv-synth/synth.v: $(PART)/synth.v
	mkdir -p $(PART)/equiv-synth
	$(call synth_env,$(PART)/equiv-synth,ope_part,$(PART_RTL),$(PART_INC),$(PART_SDC),$(PART_MACRO),,$(PART_KEEP),$(PART_RESETS)) \
	  SYNTH_STAGES=$(PART)/equiv-synth/stages $(call run_synthesis,$(PART)/equiv-synth)
	cmp $@ $<

$(TOP)/equiv-synth/synth.v: $(TOP)/synth.v
	mkdir -p $(TOP)/equiv-synth
	$(call synth_env,$(TOP)/equiv-synth,ope_top,$(TOP_RTL),$(TOP_INC),$(TOP_SDC),$(TOP_MACRO),ope_part,$(TOP_KEEP),$(TOP_RESETS)) \
	  SYNTH_STAGES=$(TOP)/equiv-synth/stages $(call run_synthesis,$(TOP)/equiv-synth)
	cmp $@ $<

# $(1) build folder, $(2) top, $(3) netlist, $(4) RTL, $(5) includes, $(6) macro,
# $(7) black boxes, $(8) clocks, $(9) the synthesized netlist, through which a
# layout netlist is compared in two steps (empty: one step)
equiv_env = EQUIV_TOP=$(2) EQUIV_NETLIST=$(3) EQUIV_RTL="$(4)" EQUIV_INCLUDES="$(5)" \
  EQUIV_LIBS="$(call cell_libs,SS) $(LIB_DIR)/$(6).lib" EQUIV_BOXES="$(7)" EQUIV_CLOCKS="$(8)" \
  EQUIV_HELD="$(EQUIV_HELD)" EQUIV_REMOVED_OUTPUTS="$(EQUIV_REMOVED_OUTPUTS)" \
  EQUIV_HINTS=$(1)/equiv-synth/stages EQUIV_SYNTH=$(9) EQUIV_SCAN_IN_PINS="$(EQUIV_SCAN_IN_PINS)"

equiv-part: $(PART_EQUIV_NETLIST) $(PART)/equiv-synth/synth.v
	$(call equiv_env,$(PART),ope_part,$<,$(PART_RTL),$(PART_INC),$(PART_MACRO),,$(PART_CLOCKS),$(PART)/equiv-synth/synth.v) \
	  $(call check_equivalence,$(PART)/equiv)

# The partition is a black box here and is compared at its pins.
equiv-top: $(TOP_EQUIV_NETLIST) $(TOP)/equiv-synth/synth.v
	$(call equiv_env,$(TOP),ope_top,$<,$(TOP_RTL),$(TOP_INC),$(TOP_MACRO),ope_part,$(TOP_CLOCKS),$(TOP)/equiv-synth/synth.v) \
	  $(call check_equivalence,$(TOP)/equiv)

# PROOFS OF EQUAL MUTANTS
# A mutant that survives the bench can be proved equal to the RTL: the netlist
# of the unchanged RTL is checked against a reference written from a copy of
# rtl/ with the mutant's patch applied. The partition's proofs take the
# netlist that equiv-part proves. The adder is proved as a module, on a
# netlist of its own that is first proved against the unchanged adder.
MUTANTS := $(BUILD)/mutant-proofs
MUTANT_PATCHES := tests/mutants
ADDER := $(MUTANTS)/ope_part_adder
ADDER_RTL := rtl/ope_part_adder.sv
ADDER_SDC := tests/mutants/ope_part_adder.sdc

ADDER_CHECKS := equiv-adder mutant-adder-carry9 test-mutant-proofs test-mutant-carry8
.PHONY: mutant-proofs mutant-bank0-gate $(ADDER_CHECKS)

$(ADDER)/synth.v: $(ADDER_RTL) $(ADDER_SDC) tools/synth.tcl
	mkdir -p $(ADDER)
	$(call synth_env,$(ADDER),ope_part_adder,$(ADDER_RTL),,$(ADDER_SDC),$(PART_MACRO),,,) \
	  SYNTH_STAGES=$(ADDER)/equiv-synth/stages $(call run_synthesis,$(ADDER))

$(MUTANTS)/ope_part/equiv-synth/synth.v: $(PART)/synth.v
	mkdir -p $(@D)
	$(call synth_env,$(@D),ope_part,$(PART_RTL),$(PART_INC),$(PART_SDC),$(PART_MACRO),,$(PART_KEEP),$(PART_RESETS)) \
	  SYNTH_STAGES=$(@D)/stages $(call run_synthesis,$(@D))
	cmp $@ $<

# $(1) patch, $(2) build folder of the hints, $(3) top, $(4) netlist, $(5) RTL,
# $(6) clocks, $(7) the synthesized netlist of a layout netlist
define check_mutant
	rm -rf $(MUTANTS)/$(1)
	mkdir -p $(MUTANTS)/$(1)
	cp -r rtl $(MUTANTS)/$(1)/rtl
	patch -s -d $(MUTANTS)/$(1) -p1 < $(MUTANT_PATCHES)/$(1).patch
	$(call equiv_env,$(2),$(3),$(4),$(patsubst rtl/%,$(MUTANTS)/$(1)/rtl/%,$(5)),$(PART_INC),$(PART_MACRO),,$(6),$(7)) \
	  $(call check_equivalence,$(MUTANTS)/$(1)/equiv)
endef

# The adder has no scan ports.
$(ADDER_CHECKS): EQUIV_HELD :=
$(ADDER_CHECKS): EQUIV_REMOVED_OUTPUTS :=

equiv-adder: $(ADDER)/synth.v
	$(call equiv_env,$(ADDER),ope_part_adder,$<,$(ADDER_RTL),$(PART_INC),$(PART_MACRO),,clk) \
	  $(call check_equivalence,$(ADDER)/equiv)

mutant-adder-carry9: equiv-adder
	$(call check_mutant,adder_exponent_carry9,$(ADDER),ope_part_adder,$(ADDER)/synth.v,$(ADDER_RTL),clk)

mutant-bank0-gate: $(PART_EQUIV_NETLIST) $(MUTANTS)/ope_part/equiv-synth/synth.v
	$(call check_mutant,bank0_gate_test_enable,$(MUTANTS)/ope_part,ope_part,$<,$(PART_RTL),$(PART_CLOCKS),$(MUTANTS)/ope_part/equiv-synth/synth.v)

# Both proofs run even when the first one fails.
mutant-proofs:
	status=0; \
	$(MAKE) mutant-adder-carry9 || status=1; \
	$(MAKE) mutant-bank0-gate || status=1; \
	exit $$status

# SELF-TESTS OF THE PROOFS
# Each patch changes the sum, so the check must report a difference (exit 1)
# where the unchanged adder passed. No answer (exit 2) fails the self-test.
# $(1) patch
define refute_adder_mutant
	$(call check_mutant,$(1),$(ADDER),ope_part_adder,$(ADDER)/synth.v,$(ADDER_RTL),clk); \
	  status=$$?; test $$status -eq 1 || { echo "FAIL  mutant self-test $(1): exit $$status"; exit 1; }
	@echo "PASS  mutant self-test $(1): a difference is reported"
endef

# exponent[0] stuck at 0 clears the low exponent bit of most sums.
test-mutant-proofs: equiv-adder
	$(call refute_adder_mutant,adder_exponent0)

# exponent_carry[8] stuck at 0 turns an overflow after a rounding carry at
# exponent 254 into a finite sum. The check ends this one with no answer
# (exit 2), so the target fails and stays listed as a miss in the run notes.
test-mutant-carry8: equiv-adder
	$(call refute_adder_mutant,adder_exponent_carry8)

# SCAN SHIFT AND UNKNOWN VALUES
# The scan shift runs on the final netlists of both levels. The top's run
# builds the top netlist with four copies of the partition netlist, which takes
# about 13 minutes and 6 GB in Verilator.
.PHONY: scan-part scan-top xcheck-part xcheck-top

scan-part: $(PART)/final.gds
	$(PYTHON) scripts/scan_shift.py --netlist $(PART)/final.v --chains $(PART)/reports/scan_chains.txt \
	  --work $(BUILD)/scan/ope_part --threads $(THREADS)

scan-top: $(PART)/final.gds $(TOP)/final.gds
	$(PYTHON) scripts/scan_shift.py --netlist $(TOP)/final.v --chains $(TOP)/reports/scan_chains.txt \
	  --part-netlist $(PART)/final.v --part-chains $(PART)/reports/scan_chains.txt \
	  --work $(BUILD)/scan/ope_top --threads $(THREADS)

xcheck-part:
	SIM_SEED=$(SIM_SEED) PYTHON=$(PYTHON) BUILD_DIR=$(BUILD)/xcheck bash tb/xcheck.sh part

xcheck-top:
	SIM_SEED=$(SIM_SEED) PYTHON=$(PYTHON) BUILD_DIR=$(BUILD)/xcheck bash tb/xcheck.sh top

# POWER FIGURES
# Standard-cell power of both levels at the typical corner, from the activity
# of the full_load, idle and quarter runs of the bench on the netlists. The
# stage's database gives placement-estimated parasitics unless a SPEF of the
# typical corner is named.
.PHONY: power-figures power-simulation ir-estimate-power
POWER := $(BUILD)/power
POWER_STAGE ?= final
POWER_TOP_STAGE ?= $(POWER_STAGE)
POWER_PART_STAGE ?= $(POWER_STAGE)
POWER_TOP_NETLIST ?= $(TOP)/$(POWER_TOP_STAGE).v
POWER_PART_NETLIST ?= $(PART)/$(POWER_PART_STAGE).v
POWER_TOP_ODB ?= $(TOP)/eco.odb
POWER_PART_ODB ?= $(PART)/route.odb
POWER_TOP_SPEF ?= $(wildcard $(SIGNOFF_OUT)/ope_top/parasitics/TT.spef)
POWER_PART_SPEF ?= $(wildcard $(SIGNOFF_OUT)/ope_part/parasitics/TT.spef)
POWER_RUNS := full_load idle quarter
POWER_SCOPE := ope_power_tb/ope_power_tb/u_bench/dut
POWER_BENCH := tb/ope_tb.sv $(wildcard tb/power/*) $(wildcard tb/models/*.sv) $(wildcard rtl/models/*.sv) \
  $(foreach run,$(POWER_RUNS),tests/cases/$(run).in tests/cases/$(run).out)

# The databases come first, because their stages write the netlists.
$(POWER)/sim/simulation.json: $(if $(POWER_TOP_SPEF),,$(POWER_TOP_ODB)) $(if $(POWER_PART_SPEF),,$(POWER_PART_ODB)) \
    $(POWER_TOP_NETLIST) $(POWER_PART_NETLIST) $(POWER_BENCH) scripts/power_figures.py
	$(PYTHON) scripts/power_figures.py simulate --netlist $(POWER_TOP_NETLIST) --netlist $(POWER_PART_NETLIST) \
	  --runs $(POWER_RUNS) --out $(POWER)/sim

# $(1) copy, $(2) scope
power_jobs = $(foreach run,$(POWER_RUNS),$(run) $(1) $(POWER)/sim/$(run).saif $(2))

# Clocks are propagated once a tree exists. $(1) database or none, $(2)
# netlist, $(3) SPEF or none, $(4) stage
power_design = $(if $(1),POWER_ODB=$(1)) $(if $(2),POWER_NETLIST=$(2)) POWER_SPEF=$(3) \
  POWER_PROPAGATED=$(if $(or $(3),$(filter-out floorplan place,$(4))),1,0)

$(POWER)/ope_part.txt: $(POWER)/sim/simulation.json scripts/power_figures.tcl $(if $(POWER_PART_SPEF),,$(POWER_PART_ODB))
	$(part_env) CORNERS=tt $(call power_design,$(if $(POWER_PART_SPEF),,$(POWER_PART_ODB)),$(POWER_PART_NETLIST),$(POWER_PART_SPEF),$(POWER_PART_STAGE)) \
	  POWER_SDC=$(SDC_DIR)/ope_part/func.sdc POWER_MACROS="$(PART_MACRO)" POWER_REPORT=$@ \
	  POWER_INSTANCES=$(POWER)/ope_part_full_load.tsv POWER_INSTANCES_RUN=full_load \
	  POWER_JOBS="$(foreach copy,0 1 2 3,$(call power_jobs,u_part$(copy),$(POWER_SCOPE)/u_part$(copy)))" \
	  $(call run_layout,scripts/power_figures.tcl,$(POWER)/ope_part.log)

$(POWER)/ope_top.txt: $(POWER)/sim/simulation.json scripts/power_figures.tcl $(PART)/views/ope_part_tt.lib \
    $(if $(POWER_TOP_SPEF),,$(POWER_TOP_ODB))
	$(top_env) CORNERS=tt $(call power_design,$(if $(POWER_TOP_SPEF),,$(POWER_TOP_ODB)),$(POWER_TOP_NETLIST),$(POWER_TOP_SPEF),$(POWER_TOP_STAGE)) \
	  POWER_SDC=$(SDC_DIR)/ope_top/func.sdc POWER_MACROS="$(TOP_MACRO) ope_part" POWER_REPORT=$@ \
	  POWER_INSTANCES=$(POWER)/ope_top_full_load.tsv POWER_INSTANCES_RUN=full_load \
	  POWER_JOBS="$(call power_jobs,-,$(POWER_SCOPE))" \
	  $(call run_layout,scripts/power_figures.tcl,$(POWER)/ope_top.log)

power-simulation: $(POWER)/sim/simulation.json

power-figures: $(POWER)/ope_part.txt $(POWER)/ope_top.txt
	$(PYTHON) scripts/power_figures.py check --simulation $(POWER)/sim/simulation.json \
	  --report ope_top=$(POWER)/ope_top.txt --report ope_part=$(POWER)/ope_part.txt

# IR ESTIMATE AT FULL LOAD
# The same estimate with each cell at its full-load power from the figures
# above, which must come from the estimate's own stage. At the top it stands
# in for the sign-off command's IR check: each partition's current enters the
# top's grid where the partition's own M5 straps feed its M6 pins, binned
# from its placement, and the top is fed at the sign-off configuration's
# points, a square of the M9 straps' width each.
IR_FEED_SIZE ?= 2.0

$(PART)/ir_estimate_power.txt: $(PART)/$(IR_STAGE).odb $(POWER)/ope_part.txt scripts/ir_estimate.tcl signoff/ope_part.limits.toml
	$(part_env) $(IR_SETTINGS) IR_SOURCES=pins IR_LIMITS=$(PART_IR_LIMITS) \
	  IR_MACRO_MW="$(PART_MACRO) 3.5" IR_PART_REPORT= IR_POWER_FILE=$(POWER)/ope_part_full_load.tsv IR_REPORT=$@ \
	  $(call run_layout,scripts/ir_estimate.tcl,$(PART)/ir_estimate_power.log)
	@grep '^ir-estimate' $(PART)/ir_estimate_power.log

$(PART)/ir_feeds.txt: $(PART)/$(IR_STAGE).odb $(POWER)/ope_part.txt scripts/ir_feed_map.tcl
	$(part_env) $(IR_SETTINGS) IR_MACRO_MW="$(PART_MACRO) 3.5" IR_POWER_FILE=$(POWER)/ope_part_full_load.tsv \
	  IR_FEED_MAP=$@ $(call run_layout,scripts/ir_feed_map.tcl,$(PART)/ir_feeds.log)
	@grep '^ir feeds' $(PART)/ir_feeds.log

$(TOP)/ir_estimate_power.txt: $(TOP)/$(TOP_IR_STAGE).odb $(PART)/ir_estimate_power.txt $(PART)/ir_feeds.txt \
    $(POWER)/ope_top.txt $(BUMP_SOURCES) scripts/ir_estimate.tcl signoff/ope_top.limits.toml
	$(top_env) $(IR_SETTINGS) IR_STAGE=$(TOP_IR_STAGE) IR_LIMITS=$(TOP_IR_LIMITS) \
	  IR_SOURCES=points IR_SOURCE_POINTS=$(BUMP_SOURCES) IR_SOURCE_SIZE=$(IR_FEED_SIZE) \
	  IR_MACRO_MW="$(TOP_MACRO) 5.0" IR_PART_REPORT=$(PART)/ir_estimate_power.txt IR_PART_FEEDS=$(PART)/ir_feeds.txt \
	  IR_POWER_FILE=$(POWER)/ope_top_full_load.tsv IR_REPORT=$@ \
	  $(call run_layout,scripts/ir_estimate.tcl,$(TOP)/ir_estimate_power.log)
	@grep '^ir-estimate' $(TOP)/ir_estimate_power.log

ir-estimate-power: $(PART)/ir_estimate_power.txt $(TOP)/ir_estimate_power.txt
	@grep '^engine' $(TOP)/ir_estimate_power.txt

# The estimate on the routed layouts, as the sign-off target runs it.
.PHONY: ir-estimate-final
ir-estimate-final:
	$(MAKE) ir-estimate-power IR_STAGE=route TOP_IR_STAGE=eco

# CLOCK GATE ENABLES
# Setup slack at every clock gate's enable on the last stage of each level.
.PHONY: gate-slack
gate-slack:
	$(part_env) CORNERS="$(CORNERS)" GATE_STAGE=route GATE_REPORT=$(PART)/reports/gate_slack.txt \
	  $(call run_layout,scripts/gate_slack.tcl,$(PART)/gate_slack.log)
	$(top_env) CORNERS="$(CORNERS)" GATE_STAGE=eco GATE_REPORT=$(TOP)/reports/gate_slack.txt \
	  $(call run_layout,scripts/gate_slack.tcl,$(TOP)/gate_slack.log)
