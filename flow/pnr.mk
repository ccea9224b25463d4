# Layout flow of the partitions and the top

PNR_LEVELS      := amo_bank amo_order amo_slice
PNR_CELL_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PNR_PARTITIONS  := amo_bank amo_order
PNR_FLOW        := flow
PNR_BUILD       := build
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
OPENROAD        ?= openroad
PYTHON_EXE      ?= python3
PNR_THREADS       ?= 4
PNR_ROUTE_THREADS ?= 8

# Netlists and constraints of each level
NETLIST_amo_bank  ?= $(PNR_BUILD)/amo_bank/synth.v
NETLIST_amo_order ?= $(PNR_BUILD)/amo_order/synth.v
NETLIST_amo_slice ?= $(PNR_BUILD)/amo_slice/synth.v
SDC_amo_bank      ?= constraints/amo_bank.func.sdc
SDC_amo_order     ?= constraints/amo_order.func.sdc
SDC_amo_slice     ?= constraints/amo_slice.func.sdc

PNR_STAGES := 1_floorplan 2_power 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place \
  7_cts 8_route 9_fill 10_eco final

# Environment of one run on level $(1)
pnr_env = FLOW_DIR=$(PNR_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) \
  BUILD_DIR=$(PNR_BUILD)/$(1) BLOCK_DIR=$(PNR_BUILD) \
  NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) THREADS=$(PNR_THREADS)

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

# Abstract of a partition from its routed design, one session for each corner
PNR_ABSTRACTS := $(foreach block,$(PNR_PARTITIONS),$(PNR_BUILD)/$(block)/$(block).lef)
ABSTRACT_STAGE ?= final

$(PNR_ABSTRACTS): $(PNR_BUILD)/%.lef: $$(dir $$@)$(ABSTRACT_STAGE).odb $(PNR_FLOW)/abstract.tcl
	$(call pnr_run,$(PNR_FLOW)/abstract.tcl,$(notdir $*),CORNER=SS ABSTRACT_STAGE=$(ABSTRACT_STAGE),abstract_slow)
	$(call pnr_run,$(PNR_FLOW)/abstract.tcl,$(notdir $*),CORNER=TT ABSTRACT_STAGE=$(ABSTRACT_STAGE),abstract_typical)
	$(call pnr_run,$(PNR_FLOW)/abstract.tcl,$(notdir $*),CORNER=FF ABSTRACT_STAGE=$(ABSTRACT_STAGE),abstract_fast)

# The top starts from the partitions' abstracts
$(PNR_BUILD)/amo_slice/1_floorplan.odb: $(PNR_ABSTRACTS)

$(PNR_BUILD)/%/7_global_route.odb: $(PNR_BUILD)/%/6_detail_place.odb $(PNR_FLOW)/global_route.tcl
	$(call pnr_run,$(PNR_FLOW)/global_route.tcl,$*,,global_route)

# Clock tree, routing, fill and the repair of the routed design
$(PNR_BUILD)/%/7_cts.odb: $(PNR_BUILD)/%/6_detail_place.odb $(PNR_FLOW)/cts.tcl
	$(call pnr_run,$(PNR_FLOW)/cts.tcl,$*,,cts)

$(PNR_BUILD)/%/8_route.odb: $(PNR_BUILD)/%/7_cts.odb $(PNR_FLOW)/route.tcl
	$(call pnr_run,$(PNR_FLOW)/route.tcl,$*,THREADS=$(PNR_ROUTE_THREADS),route)

$(PNR_BUILD)/%/9_fill.odb: $(PNR_BUILD)/%/8_route.odb $(PNR_FLOW)/fill.tcl
	$(call pnr_run,$(PNR_FLOW)/fill.tcl,$*,,fill)

$(PNR_BUILD)/%/10_eco.odb: $(PNR_BUILD)/%/9_fill.odb $(PNR_FLOW)/eco.tcl
	$(call pnr_run,$(PNR_FLOW)/eco.tcl,$*,THREADS=$(PNR_ROUTE_THREADS),eco)

$(PNR_BUILD)/%/final.odb: $(PNR_BUILD)/%/10_eco.odb $(PNR_FLOW)/final.tcl
	$(call pnr_run,$(PNR_FLOW)/final.tcl,$*,,final)

# GDS of a level, merged by KLayout with the cells' layouts. No layout of the
# fakeram macros exists, so they stay empty cells.
PNR_SRAMS ?= fakeram_256x128 fakeram7_256x32
PNR_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PNR_LEFS_amo_bank  = $(PNR_CELL_LEFS) $(foreach macro,$(PNR_SRAMS),$(PLATFORM_DIR)/lef/$(macro).lef)
PNR_LEFS_amo_order = $(PNR_LEFS_amo_bank)
PNR_LEFS_amo_slice = $(PNR_CELL_LEFS) $(PNR_ABSTRACTS)
PNR_GDS_amo_slice  = $(foreach block,$(PNR_PARTITIONS),$(PNR_BUILD)/$(block)/final.gds)

$(PNR_BUILD)/%/final.gds: $(PNR_BUILD)/%/final.odb $(PNR_FLOW)/gds.py $$(PNR_GDS_$$*)
	@echo "pnr: $* gds"
	@$(PYTHON_EXE) $(PNR_FLOW)/gds.py --def $(PNR_BUILD)/$*/final.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PNR_LEFS_$*) \
	  --gds $(PNR_CELL_GDS) $(PNR_GDS_$*) --empty 'fakeram.*' --out $@ \
	  > $(PNR_BUILD)/$*/logs/gds.log 2>&1 || (tail -20 $(PNR_BUILD)/$*/logs/gds.log; exit 1)

# Pictures are drawn from the DEF by the open tool
$(PNR_BUILD)/%/images/placed.png: $(PNR_BUILD)/%/6_detail_place.odb $(PNR_FLOW)/image.tcl
	@mkdir -p $(dir $@)
	@echo "pnr: $* picture"
	@$(call pnr_env,$*) IMAGE_RESOLUTION=0.25 DEF=$(PNR_BUILD)/$*/6_detail_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit $(PNR_FLOW)/image.tcl > $(PNR_BUILD)/$*/logs/image.log 2>&1

$(PNR_BUILD)/%/images/routed.png: $(PNR_BUILD)/%/final.odb $(PNR_FLOW)/image.tcl
	@mkdir -p $(dir $@)
	@echo "pnr: $* routed picture"
	@$(call pnr_env,$*) IMAGE_WIDTH=800 DEF=$(PNR_BUILD)/$*/final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit $(PNR_FLOW)/image.tcl > $(PNR_BUILD)/$*/logs/image_routed.log 2>&1

# Congestion map of the top's global route, drawn by KLayout's Python module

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
    $(PNR_BUILD)/%/final.gds $(PNR_BUILD)/%/images/placed.png $(PNR_BUILD)/%/images/routed.png check-floorplan-%

pnr-amo_slice: pnr-%: $(PNR_BUILD)/%/reports/timing.rpt $(PNR_BUILD)/%/7_global_route.odb \
    $(PNR_BUILD)/%/images/placed.png $(PNR_BUILD)/%/images/congestion.png check-floorplan-%

pnr-partitions: $(addprefix pnr-,$(PNR_PARTITIONS))

pnr: $(addprefix pnr-,$(PNR_LEVELS)) check-floorplan-cases

# Check stage after global placement and scan stitching
# It holds the stitched design to its constraints, macro rules and supplies,
# and writes the netlist for the equivalence check only when all of them pass.
$(PNR_BUILD)/%/5_scan_stitch.v: $(PNR_BUILD)/%/5_scan_stitch.odb $(PNR_FLOW)/check_stage.tcl \
    $$(wildcard $$(dir $$(SDC_$$*))*.sdc)
	@mkdir -p $(PNR_BUILD)/$*/logs
	@echo "pnr: $* check_stage"
	@$(call pnr_env,$*) CHECK_NETLIST=$@ $(PNR) $(PNR_FLOW)/check_stage.tcl \
	  > $(PNR_BUILD)/$*/logs/check_stage.log 2>&1; status=$$?; \
	  grep -E '^  (pass|FAIL) |^          |^check_stage:' $(PNR_BUILD)/$*/logs/check_stage.log; \
	  [ $$status -eq 0 ] || { echo "check_stage: see $(PNR_BUILD)/$*/logs/check_stage.log"; exit 1; }

# The check stage must fail on each bad input kept as a case. An SDC case
# stands in for the bank's constraints, and a Tcl case changes the database.
CHECK_STAGE_CASES := $(wildcard tests/cases/check_*.sdc tests/cases/check_*.tcl)

check-stage-cases: $(PNR_BUILD)/amo_bank/5_scan_stitch.odb $(PNR_FLOW)/check_stage.tcl $(CHECK_STAGE_CASES)
	@for bad in $(CHECK_STAGE_CASES); do \
	  log=$(PNR_BUILD)/amo_bank/logs/$$(basename $$bad).log; \
	  case $$bad in *.sdc) fault=SDC=$$bad ;; *) fault=CHECK_CASE=$$bad ;; esac; \
	  echo "check_stage case $$bad"; \
	  if env $(call pnr_env,amo_bank) $$fault $(PNR) $(PNR_FLOW)/check_stage.tcl > $$log 2>&1; then \
	    echo "  the check passed a bad input, see $$log"; exit 1; \
	  fi; \
	  grep -E '^  FAIL |^          ' $$log || { echo "  the check stopped without a finding, see $$log"; exit 1; }; \
	done

.PHONY: check-stage-cases $(addprefix check-stage-,$(PNR_LEVELS))
$(addprefix check-stage-,$(PNR_LEVELS)): check-stage-%: $(PNR_BUILD)/%/5_scan_stitch.v

# Checks of the routed levels
# They read the layout as it stands and never rebuild it, so their targets
# name no stage of the flow. The chain report is redone when it is older than
# the stitched design.
define chain_report
	@for level in $(1); do \
	  report=$(PNR_BUILD)/$$level/reports/scan_chains.txt; \
	  test -f $(PNR_BUILD)/$$level/5_scan_stitch.odb || { echo "no stitched design of $$level"; exit 1; }; \
	  if [ ! $$report -nt $(PNR_BUILD)/$$level/5_scan_stitch.odb ] || [ $(PNR_FLOW)/scan_chains.tcl -nt $$report ]; then \
	    mkdir -p $(PNR_BUILD)/$$level/logs $(PNR_BUILD)/$$level/reports; \
	    echo "pnr: $$level scan_chains"; \
	    $(call pnr_env,$$level) $(PNR) $(PNR_FLOW)/scan_chains.tcl > $(PNR_BUILD)/$$level/logs/scan_chains.log 2>&1 \
	      || { tail -20 $(PNR_BUILD)/$$level/logs/scan_chains.log; exit 1; }; \
	  fi; \
	done
endef

# Scan shift simulation through every chain of a routed level
SCAN_MODELS := tests/models/asap7_seq_cells.v $(foreach macro,$(PNR_SRAMS),tb/models/$(macro).sv)
SCAN_SHIFT   = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) scripts/scan_shift.py --build $(PNR_BUILD) \
  --models $(SCAN_MODELS) --threads $(PNR_THREADS)
SCAN_LEVELS_amo_bank  := amo_bank
SCAN_LEVELS_amo_order := amo_order
SCAN_LEVELS_amo_slice := $(PNR_PARTITIONS) amo_slice

.PHONY: scan-shift scan-shift-cases $(addprefix scan-shift-,$(PNR_LEVELS))
scan-shift: $(addprefix scan-shift-,$(PNR_LEVELS))

$(addprefix scan-shift-,$(PNR_LEVELS)): scan-shift-%:
	$(call chain_report,$(SCAN_LEVELS_$*))
	@$(SCAN_SHIFT) $*

# Flat timing of the slice with its partitions, one corner a session
# A level's parasitics are signoff's when its run is newer than the layout, and
# else extracted here.
FLAT_DIR     := $(PNR_BUILD)/flat
FLAT_TOP     := amo_slice
FLAT_MODES   := func shift
FLAT_CORNERS := SS FF

.PHONY: flat-timing
flat-timing:
	@for level in $(PNR_PARTITIONS) $(FLAT_TOP); do \
	  layout=$(PNR_BUILD)/$$level/final.odb; own=$(FLAT_DIR)/$$level/final.spef; \
	  test -f $(PNR_BUILD)/$$level/final.v || { echo "flat_timing: no routed netlist of $$level"; exit 1; }; \
	  for corner in $(FLAT_CORNERS); do \
	    [ $(PNR_BUILD)/signoff/$$level/parasitics/$$corner.spef -nt $$layout ] || [ $$own -nt $$layout ] || { \
	      echo "flat_timing: extracting $$level"; mkdir -p $(FLAT_DIR)/$$level; \
	      $(call pnr_env,$$level) SPEF=$$own $(PNR) $(PNR_FLOW)/flat_parasitics.tcl > $(FLAT_DIR)/$$level/extract.log 2>&1 \
	        || { tail -20 $(FLAT_DIR)/$$level/extract.log; exit 1; }; }; \
	  done; \
	done
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_DIR)/$${mode}_$$corner.log; \
	  $(call pnr_env,$(FLAT_TOP)) FLAT_DIR=$(FLAT_DIR) MODE=$$mode CORNER=$$corner \
	    $(PNR) $(PNR_FLOW)/flat_timing.tcl > $$log 2>&1 || { tail -20 $$log; echo "flat_timing: no report, see $$log"; exit 1; }; \
	  sed -n '/^flat_timing: $(FLAT_TOP) /,$$p' $$log; \
	done; done

# Cell share, utilization and clock figures of each routed level
.PHONY: figures figures-cases $(addprefix figures-,$(PNR_LEVELS))
figures: $(addprefix figures-,$(PNR_LEVELS))

$(addprefix figures-,$(PNR_LEVELS)): figures-%:
	@test -f $(PNR_BUILD)/$*/final.odb || { echo "level_figures: no routed design of $*"; exit 1; }
	@$(call pnr_env,$*) $(PNR) scripts/level_figures.tcl > $(PNR_BUILD)/$*/logs/figures.log 2>&1; status=$$?; \
	  grep -E '^  (pass|FAIL) |^level_figures: |^clock|^[a-z_]+ +[a-z_0-9]+ +[0-9]+ ' $(PNR_BUILD)/$*/logs/figures.log; exit $$status

# Each case sets a limit that the bank misses, and must fail
FIGURES_CASES := $(wildcard tests/cases/figures_*.env)

figures-cases:
	@for case in $(FIGURES_CASES); do \
	  log=$(PNR_BUILD)/amo_bank/logs/$$(basename $$case .env).log; \
	  echo "level_figures case $$case: $$(cat $$case)"; \
	  if env $$(cat $$case) $(call pnr_env,amo_bank) $(PNR) scripts/level_figures.tcl > $$log 2>&1; then \
	    echo "  the figures passed a bad limit, see $$log"; exit 1; \
	  fi; \
	  grep '  FAIL ' $$log || { echo "  the figures stopped without a finding, see $$log"; exit 1; }; \
	done

# Each scan case edits a copy of the ordering partition's netlist or chain
# report, and the simulation must fail on it
SCAN_CASES := $(wildcard tests/cases/scan_*.sed)

scan-shift-cases:
	$(call chain_report,amo_order)
	@for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .sed); folder=$(PNR_BUILD)/amo_order/$$name; mkdir -p $$folder; \
	  case $$name in \
	    scan_netlist_*) original=$(PNR_BUILD)/amo_order/final.v; copy=$$folder/final.v; fault="--netlist $$copy" ;; \
	    *) original=$(PNR_BUILD)/amo_order/reports/scan_chains.txt; copy=$$folder/scan_chains.txt; fault="--chains $$copy" ;; \
	  esac; \
	  sed -f $$case $$original > $$copy; \
	  ! cmp -s $$original $$copy || { echo "scan_shift case $$case changes nothing"; exit 1; }; \
	  echo "scan_shift case $$case"; \
	  if $(SCAN_SHIFT) amo_order $$fault --out $$folder > $$folder/case.log 2>&1; then \
	    echo "  the simulation passed a bad input, see $$folder/case.log"; exit 1; \
	  fi; \
	  grep -E 'FAIL|flop [0-9]+ is' $$folder/case.log | sort -u | head -8; \
	done
