# Floorplan, placement and global route of the partitions and the top

PNR_LEVELS      := amo_bank amo_order amo_slice
PNR_PARTITIONS  := amo_bank amo_order
PNR_FLOW        := flow
PNR_BUILD       := build
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
OPENROAD        ?= openroad
PYTHON_EXE      ?= python3

# Netlists and constraints of each level
NETLIST_amo_bank  ?= $(PNR_BUILD)/amo_bank/synth.v
NETLIST_amo_order ?= $(PNR_BUILD)/amo_order/synth.v
NETLIST_amo_slice ?= $(PNR_BUILD)/amo_slice/synth.v
SDC_amo_bank      ?= constraints/amo_bank.func.sdc
SDC_amo_order     ?= constraints/amo_order.func.sdc
SDC_amo_slice     ?= constraints/amo_slice.func.sdc

PNR_STAGES := 1_floorplan 2_power 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place

# Environment of one run on level $(1)
pnr_env = FLOW_DIR=$(PNR_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) \
  BUILD_DIR=$(PNR_BUILD)/$(1) BLOCK_DIR=$(PNR_BUILD) \
  NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1))

# Run script $(1) on level $(2), with more settings $(3), and keep its log as $(4)
define pnr_run
	@mkdir -p $(PNR_BUILD)/$(2)/logs $(PNR_BUILD)/$(2)/reports
	@echo "pnr: $(2) $(4)"
	@$(call pnr_env,$(2)) $(3) $(PNR) $(1) > $(PNR_BUILD)/$(2)/logs/$(4).log 2>&1 \
	  || (tail -20 $(PNR_BUILD)/$(2)/logs/$(4).log; exit 1)
endef

ifndef PNR
include tools/tools.mk
endif

.SECONDEXPANSION:
.PRECIOUS: $(foreach stage,$(PNR_STAGES) 7_global_route,$(PNR_BUILD)/%/$(stage).odb)

# Stages in order, each from the checkpoint of the one before
$(PNR_BUILD)/%/1_floorplan.odb: $$(NETLIST_$$*) $$(SDC_$$*) $(PNR_FLOW)/floorplan.tcl $(PNR_FLOW)/floorplan_%.tcl \
    $(PNR_FLOW)/pins.tcl $(PNR_FLOW)/load.tcl $(PNR_FLOW)/settings/common.tcl $(PNR_FLOW)/settings/%.tcl
	$(call pnr_run,$(PNR_FLOW)/floorplan.tcl,$*,,floorplan)

$(PNR_BUILD)/%/2_power.odb: $(PNR_BUILD)/%/1_floorplan.odb $(PNR_FLOW)/power.tcl
	$(call pnr_run,$(PNR_FLOW)/power.tcl,$*,,power)

$(PNR_BUILD)/%/3_scan_swap.odb: $(PNR_BUILD)/%/2_power.odb $(PNR_FLOW)/scan_swap.tcl
	$(call pnr_run,$(PNR_FLOW)/scan_swap.tcl,$*,,scan_swap)

$(PNR_BUILD)/%/4_global_place.odb: $(PNR_BUILD)/%/3_scan_swap.odb $(PNR_FLOW)/global_place.tcl
	$(call pnr_run,$(PNR_FLOW)/global_place.tcl,$*,,global_place)

$(PNR_BUILD)/%/5_scan_stitch.odb: $(PNR_BUILD)/%/4_global_place.odb $(PNR_FLOW)/scan_stitch.tcl
	$(call pnr_run,$(PNR_FLOW)/scan_stitch.tcl,$*,,scan_stitch)

$(PNR_BUILD)/%/6_detail_place.odb: $(PNR_BUILD)/%/5_scan_stitch.odb $(PNR_FLOW)/detail_place.tcl
	$(call pnr_run,$(PNR_FLOW)/detail_place.tcl,$*,,detail_place)

$(PNR_BUILD)/%/reports/timing.rpt: $(PNR_BUILD)/%/6_detail_place.odb $(PNR_FLOW)/timing.tcl
	$(call pnr_run,$(PNR_FLOW)/timing.tcl,$*,,timing)

# Abstract of a partition, one session for each corner
PNR_ABSTRACTS := $(foreach block,$(PNR_PARTITIONS),$(PNR_BUILD)/$(block)/$(block).lef)

$(PNR_ABSTRACTS): $(PNR_BUILD)/%.lef: $$(dir $$@)6_detail_place.odb $(PNR_FLOW)/abstract.tcl
	$(call pnr_run,$(PNR_FLOW)/abstract.tcl,$(notdir $*),CORNER=SS,abstract_slow)
	$(call pnr_run,$(PNR_FLOW)/abstract.tcl,$(notdir $*),CORNER=FF,abstract_fast)

# The top starts from the partitions' abstracts
$(PNR_BUILD)/amo_slice/1_floorplan.odb: $(PNR_ABSTRACTS)

$(PNR_BUILD)/%/7_global_route.odb: $(PNR_BUILD)/%/6_detail_place.odb $(PNR_FLOW)/global_route.tcl
	$(call pnr_run,$(PNR_FLOW)/global_route.tcl,$*,,global_route)

# Pictures are drawn from the DEF by the open tool
$(PNR_BUILD)/%/images/placed.png: $(PNR_BUILD)/%/6_detail_place.odb $(PNR_FLOW)/image.tcl
	@mkdir -p $(dir $@)
	@echo "pnr: $* picture"
	@$(call pnr_env,$*) IMAGE_RESOLUTION=0.25 DEF=$(PNR_BUILD)/$*/6_detail_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit $(PNR_FLOW)/image.tcl > $(PNR_BUILD)/$*/logs/image.log 2>&1

# Congestion map of the top's global route, drawn by KLayout's Python module
PNR_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(PNR_BUILD)/amo_slice/images/congestion.png: $(PNR_BUILD)/amo_slice/7_global_route.odb $(PNR_FLOW)/congestion_map.py
	@mkdir -p $(dir $@)
	@echo "pnr: amo_slice congestion map"
	@$(PYTHON_EXE) $(PNR_FLOW)/congestion_map.py $(PNR_BUILD)/amo_slice/7_global_route.def \
	  $(PNR_BUILD)/amo_slice/reports/congestion.rpt $@ $(PNR_CELL_LEFS) $(PNR_ABSTRACTS) \
	  > $(PNR_BUILD)/amo_slice/logs/congestion_map.log 2>&1

# Floorplan and scan targets of the placed design, from the stitched design on
CHECK_STAGE ?= 6_detail_place

$(addprefix check-floorplan-,$(PNR_LEVELS)): check-floorplan-%: $(PNR_BUILD)/%/$(CHECK_STAGE).odb scripts/check_floorplan.tcl
	@$(call pnr_env,$*) CHECK_STAGE=$(CHECK_STAGE) $(PNR) scripts/check_floorplan.tcl

# The check must fail on each bad input kept as a case
PNR_CASES := $(wildcard tests/cases/floorplan_*.tcl)

check-floorplan-cases: $(PNR_BUILD)/amo_bank/$(CHECK_STAGE).odb scripts/check_floorplan.tcl $(PNR_CASES)
	@for case in $(PNR_CASES); do \
	  log=$(PNR_BUILD)/amo_bank/logs/$$(basename $$case .tcl).log; \
	  echo "check_floorplan case $$case"; \
	  if $(call pnr_env,amo_bank) CHECK_STAGE=$(CHECK_STAGE) CHECK_CASE=$$case $(PNR) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "  the check passed a bad input, see $$log"; exit 1; \
	  fi; \
	  grep '  FAIL' $$log; \
	done

.PHONY: pnr pnr-partitions check-floorplan-cases $(addprefix pnr-,$(PNR_LEVELS)) $(addprefix check-floorplan-,$(PNR_LEVELS))

pnr-amo_bank pnr-amo_order: pnr-%: $(PNR_BUILD)/%/reports/timing.rpt $(PNR_BUILD)/%/$$*.lef \
    $(PNR_BUILD)/%/images/placed.png check-floorplan-%

pnr-amo_slice: pnr-%: $(PNR_BUILD)/%/reports/timing.rpt $(PNR_BUILD)/%/7_global_route.odb \
    $(PNR_BUILD)/%/images/placed.png $(PNR_BUILD)/%/images/congestion.png check-floorplan-%

pnr-partitions: $(addprefix pnr-,$(PNR_PARTITIONS))

pnr: $(addprefix pnr-,$(PNR_LEVELS)) check-floorplan-cases
