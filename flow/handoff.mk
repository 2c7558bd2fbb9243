# HAND-OFF VIEWS
# GDS, LEF, Liberty and SPEF for each corner, the routed netlist and one SDC
# for each mode, of both levels, and the top's pin order, collected in one
# folder and checked for completeness.
TOP_VIEWS = $(TOP)/views/ope_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP)/views/ope_top_$(corner).lib)
HANDOFF ?= $(BUILD)/handoff
MODES := func shift capture

$(TOP)/views.stamp: $(TOP)/eco.odb FORCE
	@$(STAMP) $@ $(TOP)/eco.odb $(PART_VIEWS) $(TOP_SDC_ALL) flow/stages/views.tcl $(FLOW_LIB) $(wildcard flow/ope_top/*.tcl)
$(TOP)/views/ope_top_%.lib: $(TOP)/views.stamp
	mkdir -p $(TOP)/views
	$(top_env) CORNERS=$* VIEW_STAGE=eco WRITE_ABSTRACT=$(if $(filter ss,$*),1,0) \
	  $(call run_layout,flow/stages/views.tcl,$(TOP)/views_$*.log)
$(TOP)/views/ope_top.lef: $(TOP)/views/ope_top_ss.lib

# Each level's folder is emptied first, so that a view left from an earlier
# run never stands in for one that failed.
# $(1) level, $(2) build folder, $(3) layout environment, $(4) last stage
define collect_handoff
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(2)/views/$(1)_$(corner).lib $(2)/views/$(1)_$(corner).spef) \
	  $(HANDOFF)/$(1)/
	for mode in $(MODES); do \
	  $(3) CORNERS=ss MODE_STAGE=$(4) MODE_SDC=$(SDC_DIR)/$(1)/$$mode.sdc MODE_OUT=$(HANDOFF)/$(1)/$(1)_$$mode.sdc \
	  $(call run_layout,scripts/write_mode_sdc.tcl,$(HANDOFF)/$(1)/sdc_$$mode.log) || exit 1; \
	done
	rm -f $(HANDOFF)/$(1)/*.log $(HANDOFF)/$(1)/*.log.out
endef

.PHONY: handoff check-top-pins test-pin-order
handoff: $(PART)/final.gds $(TOP)/final.gds $(PART_VIEWS) $(TOP_VIEWS) check-top-pins
	$(call collect_handoff,ope_part,$(PART),$(part_env),route)
	$(call collect_handoff,ope_top,$(TOP),$(top_env),eco)
	cp flow/ope_top/pin_order.txt $(HANDOFF)/ope_top/
	$(PYTHON) scripts/check_handoff.py --folder $(HANDOFF) --corners $(VIEW_CORNERS) --modes $(MODES) \
	  --pin-order ope_top flow/ope_top/pin_order.txt

# PIN ORDER OF THE ROUTED TOP
# The file against its generator and the router's rule, then the routed
# top's pins against the file.
check-top-pins: $(TOP)/final.gds
	$(PYTHON) scripts/pin_order.py --check flow/ope_top/pin_order.txt
	$(PYTHON) scripts/check_floorplan.py --block ope_top --build $(TOP) --stage final --pins-only

# A copy of the file with byte lane 3 of in_data and out_data exchanged must
# fail both checks with a report, not a crash, after the real file has passed.
PIN_TEST ?= $(BUILD)/pin-order-test
SWAPPED_ORDER := $(PIN_TEST)/pin_order_swapped.txt
test-pin-order: check-top-pins
	mkdir -p $(PIN_TEST)
	$(PYTHON) scripts/pin_order.py --swap-lane 3 $(SWAPPED_ORDER)
	$(PYTHON) scripts/pin_order.py --check $(SWAPPED_ORDER) > $(PIN_TEST)/file.txt; status=$$?; \
	  cat $(PIN_TEST)/file.txt; test $$status -eq 1 && grep -q '^FAIL  pin order file' $(PIN_TEST)/file.txt
	$(PYTHON) scripts/check_floorplan.py --block ope_top --build $(TOP) --stage final --pins-only \
	  --order $(SWAPPED_ORDER) > $(PIN_TEST)/layout.txt; status=$$?; \
	  cat $(PIN_TEST)/layout.txt; test $$status -eq 1 && grep -q '^FAIL  pin order ' $(PIN_TEST)/layout.txt
	@echo "PASS  pin-order self-test: the swapped lane fails both checks, the committed file passes"
