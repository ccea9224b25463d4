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
# The partitions' budgets on their pins, which the repair of the routed top
# reads (flow/settings/amo_slice.tcl)
PNR_BUDGET_SDC_amo_slice := constraints/amo_slice.budgets.sdc constraints/partition_budgets.sdc

# A variant runs the flow of another level, its base, on a netlist of its own
# and in a folder of its own. Revision 2 of the register interface is laid out
# so, with the top's settings, floorplan and scripts.
PNR_VARIANTS := amo_slice_rev2
PNR_BASE_amo_slice_rev2 := amo_slice
NETLIST_amo_slice_rev2  ?= $(PNR_BUILD)/amo_slice_rev2/synth.v
SDC_amo_slice_rev2      ?= $(SDC_amo_slice)
PNR_BUDGET_SDC_amo_slice_rev2 := $(PNR_BUDGET_SDC_amo_slice)
pnr_base = $(or $(PNR_BASE_$(1)),$(1))

PNR_STAGES := 1_floorplan 2_power 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place \
  7_cts 8_route 9_fill 10_eco final

# Environment of one run on level $(1)
pnr_env = FLOW_DIR=$(PNR_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(call pnr_base,$(1)) \
  BUILD_DIR=$(PNR_BUILD)/$(1) BLOCK_DIR=$(PNR_BUILD) \
  NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) THREADS=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS)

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
.PRECIOUS: $(foreach stage,$(PNR_STAGES) 7_global_route,$(PNR_BUILD)/%/$(stage).odb) $(PNR_BUILD)/%.key

# Stage keys
# Each stage has a key file with a hash of what it reads: the key of the stage
# before it, its own scripts and the command's settings. A key is rewritten
# only when the hash changes, and a stage is redone when its key is newer than
# its checkpoint, so a stage follows the content of its inputs, not their dates.
# Every stage sources load.tcl and both settings files, which therefore go
# into the first stage's key and reach the later ones through the chain.
PNR_FORCE := $(PNR_BUILD)/.force
.PHONY: $(PNR_FORCE)

define pnr_key
	@mkdir -p $(@D)
	@next=$@.$$$$; { echo '$(2)'; sha256sum $(1); } | sha256sum > $$next; \
	  if cmp -s $$next $@; then rm $$next; else mv $$next $@; fi
endef

# Files that each stage reads besides the checkpoint before it
PNR_READS_1_floorplan     = $(PNR_FLOW)/floorplan.tcl $(wildcard $(PNR_FLOW)/floorplan_$(call pnr_base,$(1)).tcl) $(PNR_FLOW)/pins.tcl \
  $(PNR_FLOW)/load.tcl $(PNR_FLOW)/settings/common.tcl $(PNR_FLOW)/settings/$(call pnr_base,$(1)).tcl $(NETLIST_$(1)) \
  $(or $(SDC_INPUTS_$(1)),$(SDC_$(1))) $(if $(filter amo_slice,$(call pnr_base,$(1))),$(PNR_ABSTRACT_KEYS)) $(PNR_HOOKS)
PNR_READS_2_power         = $(PNR_FLOW)/power.tcl
PNR_READS_3_scan_swap     = $(PNR_FLOW)/scan_swap.tcl
PNR_READS_4_global_place  = $(PNR_FLOW)/global_place.tcl $(wildcard $(PNR_FLOW)/place_$(call pnr_base,$(1)).tcl) $(PNR_FLOW)/spares.tcl
PNR_READS_5_scan_stitch   = $(PNR_FLOW)/scan_stitch.tcl
PNR_READS_6_detail_place  = $(PNR_FLOW)/detail_place.tcl $(PNR_BUDGET_SDC_$(1))
PNR_READS_7_cts           = $(PNR_FLOW)/cts.tcl $(wildcard $(PNR_FLOW)/cts_$(call pnr_base,$(1)).tcl) $(PNR_FLOW)/hold_repair.tcl \
  $(PNR_FLOW)/partition_clocks.tcl $(PNR_FLOW)/partition_insertion.tcl scripts/clock_latency.tcl
PNR_READS_8_route         = $(PNR_FLOW)/route.tcl $(PNR_FLOW)/hold_repair.tcl
PNR_READS_9_fill          = $(PNR_FLOW)/fill.tcl
PNR_READS_10_eco          = $(PNR_BUDGET_SDC_$(1)) $(PNR_FLOW)/budget_repair.tcl $(PNR_FLOW)/eco.tcl $(PNR_FLOW)/hold_repair.tcl $(PNR_FLOW)/clock_leaves.tcl $(PNR_HOOKS) \
  $(PNR_FLOW)/partition_clocks.tcl $(PNR_FLOW)/partition_insertion.tcl scripts/clock_latency.tcl
PNR_READS_final           = $(PNR_FLOW)/final.tcl
PNR_THREADS_8_route       = $(PNR_ROUTE_THREADS)
PNR_THREADS_10_eco        = $(PNR_ROUTE_THREADS)

# The stage before each, and the key that each stage's key takes in
PNR_BEFORE_2_power        := 1_floorplan
PNR_BEFORE_3_scan_swap    := 2_power
PNR_BEFORE_4_global_place := 3_scan_swap
PNR_BEFORE_5_scan_stitch  := 4_global_place
PNR_BEFORE_6_detail_place := 5_scan_stitch
PNR_BEFORE_7_cts          := 6_detail_place
PNR_BEFORE_8_route        := 7_cts
PNR_BEFORE_9_fill         := 8_route
PNR_BEFORE_10_eco         := 9_fill
PNR_BEFORE_final          := 10_eco

pnr_stage_key = $(PNR_BUILD)/$(1)/keys/$(2).key
pnr_key_inputs = $(PNR_READS_$(2)) $(if $(PNR_BEFORE_$(2)),$(call pnr_stage_key,$(1),$(PNR_BEFORE_$(2))))
pnr_key_command = $(2) level=$(1) threads=$(or $(PNR_THREADS_$(2)),$(PNR_THREADS)) platform=$(PLATFORM_DIR)

# Rules of each level's stages, written out for each level so that no stage
# is an intermediate file of a chain of pattern rules. The first stage's key
# also depends on the netlist's own rule, so that synthesis runs before the
# netlist is hashed.
PNR_SCRIPT_1_floorplan    := floorplan
PNR_SCRIPT_2_power        := power
PNR_SCRIPT_3_scan_swap    := scan_swap
PNR_SCRIPT_4_global_place := global_place
PNR_SCRIPT_5_scan_stitch  := scan_stitch
PNR_SCRIPT_6_detail_place := detail_place
PNR_SCRIPT_7_cts          := cts
PNR_SCRIPT_8_route        := route
PNR_SCRIPT_9_fill         := fill
PNR_SCRIPT_10_eco         := eco
PNR_SCRIPT_final          := final

PNR_ABSTRACTS := $(foreach block,$(PNR_PARTITIONS),$(PNR_BUILD)/$(block)/$(block).lef)
PNR_ABSTRACT_KEYS := $(foreach block,$(PNR_PARTITIONS),$(PNR_BUILD)/$(block)/keys/abstract.key)

define pnr_stage_rules
$(PNR_BUILD)/$(1)/keys/$(2).key: $(if $(PNR_BEFORE_$(2)),$(PNR_BUILD)/$(1)/keys/$(PNR_BEFORE_$(2)).key,\
    $(NETLIST_$(1)) $(if $(filter amo_slice,$(call pnr_base,$(1))),$(PNR_ABSTRACT_KEYS))) $(PNR_FORCE)
	$$(call pnr_key,$$(call pnr_key_inputs,$(1),$(2)),$$(call pnr_key_command,$(1),$(2)))

$(PNR_BUILD)/$(1)/$(2).odb: $(PNR_BUILD)/$(1)/keys/$(2).key $(if $(PNR_BEFORE_$(2)),| $(PNR_BUILD)/$(1)/$(PNR_BEFORE_$(2)).odb)
	$$(call pnr_run,$(PNR_FLOW)/$(PNR_SCRIPT_$(2)).tcl,$(1),$(if $(PNR_THREADS_$(2)),THREADS=$(PNR_THREADS_$(2))),$(PNR_SCRIPT_$(2)))

endef
$(foreach level,$(PNR_LEVELS) $(PNR_VARIANTS),$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage_rules,$(level),$(stage)))))

$(PNR_BUILD)/%/reports/timing.rpt: $(PNR_BUILD)/%/6_detail_place.odb $(PNR_FLOW)/timing.tcl
	$(call pnr_run,$(PNR_FLOW)/timing.tcl,$*,,timing)

# Abstract of a partition from its routed design, one session for each corner
ABSTRACT_STAGE ?= final

$(foreach level,$(PNR_LEVELS),$(PNR_BUILD)/$(level)/keys/abstract.key): $(PNR_BUILD)/%/keys/abstract.key: $(PNR_BUILD)/%/keys/$(ABSTRACT_STAGE).key $(PNR_FORCE)
	$(call pnr_key,$(PNR_FLOW)/abstract.tcl $<,abstract level=$* stage=$(ABSTRACT_STAGE) corners=SS,TT,FF)

# The top's own abstract is a hand-off view only
PNR_ALL_ABSTRACTS := $(foreach level,$(PNR_LEVELS),$(PNR_BUILD)/$(level)/$(level).lef)

$(PNR_ALL_ABSTRACTS): $(PNR_BUILD)/%.lef: $$(dir $$@)keys/abstract.key | $$(dir $$@)$(ABSTRACT_STAGE).odb
	$(call pnr_run,$(PNR_FLOW)/abstract.tcl,$(notdir $*),CORNER=SS ABSTRACT_STAGE=$(ABSTRACT_STAGE),abstract_slow)
	$(call pnr_run,$(PNR_FLOW)/abstract.tcl,$(notdir $*),CORNER=TT ABSTRACT_STAGE=$(ABSTRACT_STAGE),abstract_typical)
	$(call pnr_run,$(PNR_FLOW)/abstract.tcl,$(notdir $*),CORNER=FF ABSTRACT_STAGE=$(ABSTRACT_STAGE),abstract_fast)

# The top starts from the partitions' abstracts
$(PNR_BUILD)/amo_slice/1_floorplan.odb $(PNR_BUILD)/amo_slice_rev2/1_floorplan.odb: | $(PNR_ABSTRACTS)

$(PNR_BUILD)/%/7_global_route.odb: $(PNR_BUILD)/%/6_detail_place.odb $(PNR_FLOW)/global_route.tcl
	$(call pnr_run,$(PNR_FLOW)/global_route.tcl,$*,,global_route)

# GDS of a level, merged by KLayout with the cells' layouts. No layout of the
# fakeram macros exists, so they stay empty cells.
PNR_SRAMS ?= fakeram_256x128 fakeram7_256x32
PNR_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PNR_LEFS_amo_bank  = $(PNR_CELL_LEFS) $(foreach macro,$(PNR_SRAMS),$(PLATFORM_DIR)/lef/$(macro).lef)
PNR_LEFS_amo_order = $(PNR_LEFS_amo_bank)
PNR_LEFS_amo_slice = $(PNR_CELL_LEFS) $(PNR_ABSTRACTS)
PNR_GDS_amo_slice  = $(foreach block,$(PNR_PARTITIONS),$(PNR_BUILD)/$(block)/final.gds)
PNR_LEFS_amo_slice_rev2 = $(PNR_LEFS_amo_slice)
PNR_GDS_amo_slice_rev2  = $(PNR_GDS_amo_slice)

PNR_GDS_KEYS_amo_slice = $(foreach block,$(PNR_PARTITIONS),$(PNR_BUILD)/$(block)/keys/gds.key)
PNR_GDS_KEYS_amo_slice_rev2 = $(PNR_GDS_KEYS_amo_slice)

$(foreach level,$(PNR_LEVELS) $(PNR_VARIANTS),$(PNR_BUILD)/$(level)/keys/gds.key): $(PNR_BUILD)/%/keys/gds.key: $(PNR_BUILD)/%/keys/final.key $$(PNR_GDS_KEYS_$$*) $(PNR_FORCE)
	$(call pnr_key,$(PNR_FLOW)/gds.py $< $(PNR_GDS_KEYS_$*),gds level=$* cells=$(PNR_CELL_GDS) empty=fakeram.*)

$(foreach level,$(PNR_LEVELS) $(PNR_VARIANTS),$(PNR_BUILD)/$(level)/final.gds): $(PNR_BUILD)/%/final.gds: $(PNR_BUILD)/%/keys/gds.key | $(PNR_BUILD)/%/final.odb $$(PNR_GDS_$$*)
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

# Each level's extracted parasitics, from its final layout
$(foreach level,$(PNR_LEVELS),$(PNR_BUILD)/$(level)/keys/spef.key): $(PNR_BUILD)/%/keys/spef.key: $(PNR_BUILD)/%/keys/final.key $(PNR_FORCE)
	$(call pnr_key,$(PNR_FLOW)/flat_parasitics.tcl $<,spef level=$* faults=$(PNR_EXTRACT_FAULT_OPTIONS))

$(foreach level,$(PNR_LEVELS),$(FLAT_DIR)/$(level)/final.spef): $(FLAT_DIR)/%/final.spef: $(PNR_BUILD)/%/keys/spef.key | $(PNR_BUILD)/%/final.odb
	@mkdir -p $(@D)
	@echo "pnr: $* parasitics"
	@$(call pnr_env,$*) SPEF=$@ EXTRACT_FAULT_OPTIONS="$(PNR_EXTRACT_FAULT_OPTIONS)" \
	  $(PNR) $(PNR_FLOW)/flat_parasitics.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -20 $(@D)/extract.log; exit 1; }
	@grep '^flat_parasitics: WARNING' $(@D)/extract.log || true

.PHONY: flat-timing
flat-timing: $(foreach level,$(PNR_PARTITIONS) $(FLAT_TOP),$(FLAT_DIR)/$(level)/final.spef)
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_DIR)/$${mode}_$$corner.log; \
	  $(call pnr_env,$(FLAT_TOP)) FLAT_DIR=$(FLAT_DIR) MODE=$$mode CORNER=$$corner \
	    $(PNR) $(PNR_FLOW)/flat_timing.tcl > $$log 2>&1 || { tail -20 $$log; echo "flat_timing: no report, see $$log"; exit 1; }; \
	  sed -n '/^flat_timing: $(FLAT_TOP) /,$$p' $$log; \
	done; done; \
	! grep -q '^FAIL\|_violating_endpoints  *[1-9]' $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).log))

# Drop of the top at each partition, added to the partition's own
# Both read the sign-off runs' IR results; the cases edit a copy of the top's
# voltage files, and the script must stop on each.
IR_LEVELS_CASES := $(wildcard tests/cases/ir_levels_*.sed)
IR_LEVELS_DIR   ?= $(PNR_BUILD)/ir_levels
IR_LEVELS_TOP   ?= $(PNR_BUILD)/signoff/amo_slice/ir

.PHONY: ir-levels ir-levels-cases
ir-levels:
	@$(PYTHON_EXE) scripts/ir_levels.py --signoff $(PNR_BUILD)/signoff

ir-levels-cases: scripts/ir_levels.py $(IR_LEVELS_CASES)
	@for case in $(IR_LEVELS_CASES); do \
	  folder=$(IR_LEVELS_DIR)/$$(basename $$case .sed); mkdir -p $$folder; changed=0; \
	  for rail in VDD VSS; do \
	    sed -f $$case $(IR_LEVELS_TOP)/$$rail.voltage.csv > $$folder/$$rail.voltage.csv || exit 1; \
	    cmp -s $(IR_LEVELS_TOP)/$$rail.voltage.csv $$folder/$$rail.voltage.csv || changed=1; \
	  done; \
	  [ $$changed = 1 ] || { echo "ir_levels case $$case changes nothing"; exit 1; }; \
	  echo "ir_levels case $$case"; \
	  if $(PYTHON_EXE) scripts/ir_levels.py --top-ir $$folder > $$folder/case.log 2>&1; then \
	    echo "  the script passed a bad input, see $$folder/case.log"; exit 1; \
	  fi; \
	  grep FAIL $$folder/case.log | sed 's/^/  /'; \
	done

# Bump sources of the top, written from the power stage's DEF, must equal the
# [power] table of the sign-off setup. Each case edits a copy of that DEF, and
# the script must stop on it.
BUMP_DEF   ?= $(PNR_BUILD)/amo_slice/2_power.def
BUMP_DIR   ?= $(PNR_BUILD)/bump_sources
BUMP_TOML  ?= signoff/amo_slice.toml
BUMP_CASES := $(wildcard tests/cases/bump_sources_*.sed)

.PHONY: bump-sources bump-sources-cases
bump-sources: scripts/bump_sources.py
	@test -f $(BUMP_DEF) || { echo "bump_sources: FAIL no power stage DEF $(BUMP_DEF)"; exit 1; }
	@mkdir -p $(BUMP_DIR)
	@$(PYTHON_EXE) scripts/bump_sources.py $(BUMP_DEF) --out $(BUMP_DIR)/power.toml
	@sed -n '/^\[power\]$$/,/^$$/{/^$$/!p}' $(BUMP_TOML) > $(BUMP_DIR)/signoff_power.toml
	@diff $(BUMP_DIR)/signoff_power.toml $(BUMP_DIR)/power.toml > $(BUMP_DIR)/power.diff \
	  || { head -20 $(BUMP_DIR)/power.diff; echo "bump_sources: FAIL $(BUMP_TOML) differs from $(BUMP_DIR)/power.toml"; exit 1; }
	@echo "bump_sources: the [power] table of $(BUMP_TOML) matches $(BUMP_DEF)"

bump-sources-cases: scripts/bump_sources.py $(BUMP_CASES)
	@test -f $(BUMP_DEF) || { echo "bump_sources: FAIL no power stage DEF $(BUMP_DEF)"; exit 1; }
	@mkdir -p $(BUMP_DIR)
	@$(PYTHON_EXE) scripts/bump_sources.py $(BUMP_DEF) --out $(BUMP_DIR)/power.toml > $(BUMP_DIR)/plain.log 2>&1 \
	  || { cat $(BUMP_DIR)/plain.log; echo "bump_sources: the unedited DEF fails already"; exit 1; }
	@for case in $(BUMP_CASES); do \
	  folder=$(BUMP_DIR)/$$(basename $$case .sed); mkdir -p $$folder; \
	  sed -f $$case $(BUMP_DEF) > $$folder/2_power.def || exit 1; \
	  ! cmp -s $(BUMP_DEF) $$folder/2_power.def || { echo "bump_sources case $$case changes nothing"; exit 1; }; \
	  echo "bump_sources case $$case"; \
	  if $(PYTHON_EXE) scripts/bump_sources.py $$folder/2_power.def --out $$folder/power.toml > $$folder/case.log 2>&1; then \
	    echo "  the script passed a bad input, see $$folder/case.log"; exit 1; \
	  fi; \
	  grep FAIL $$folder/case.log | head -3 | sed 's/^/  /'; \
	  echo "  $$(grep -c FAIL $$folder/case.log) FAIL lines in all"; \
	done

# Partition port budgets at the routed top, mode func at SS
# Each case is a copy of the budgets that the top misses, and must add a
# finding to those of the plain run.
PARTITION_BUDGET_CASES := $(wildcard tests/cases/partition_budgets_*.sdc)

.PHONY: partition-budgets partition-budgets-cases
partition-budgets:
	@test -f $(PNR_BUILD)/amo_slice/final.odb || { echo "partition_budgets: no routed top"; exit 1; }
	@mkdir -p $(PNR_BUILD)/amo_slice/logs
	@$(call pnr_env,amo_slice) $(PNR) scripts/partition_budgets.tcl > $(PNR_BUILD)/amo_slice/logs/partition_budgets.log 2>&1; \
	  status=$$?; grep -E '^partition_budgets: |^  [a-z]' $(PNR_BUILD)/amo_slice/logs/partition_budgets.log; exit $$status

partition-budgets-cases:
	@test -f $(PNR_BUILD)/amo_slice/final.odb || { echo "partition_budgets: no routed top"; exit 1; }
	@mkdir -p $(PNR_BUILD)/amo_slice/logs
	@logs=$(PNR_BUILD)/amo_slice/logs; \
	  $(call pnr_env,amo_slice) $(PNR) scripts/partition_budgets.tcl > $$logs/partition_budgets.log 2>&1; \
	  grep '^partition_budgets: FAIL ' $$logs/partition_budgets.log > $$logs/partition_budgets.fail; \
	  for case in $(PARTITION_BUDGET_CASES); do \
	    log=$$logs/$$(basename $$case .sdc).log; \
	    echo "partition_budgets case $$case"; \
	    if env $(call pnr_env,amo_slice) BUDGETS=$$case $(PNR) scripts/partition_budgets.tcl > $$log 2>&1; then \
	      echo "  the check passed a bad input, see $$log"; exit 1; \
	    fi; \
	    grep '^partition_budgets: FAIL ' $$log | grep -vxF -f $$logs/partition_budgets.fail \
	      || { echo "  the check found nothing beyond the layout's own misses, see $$log"; exit 1; }; \
	  done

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

# Hand-off views of each level: layout, abstract, timing views of the three
# corners, netlist, parasitics, constraints and the pin order of each edge
VIEWS_DIR := $(PNR_BUILD)/views
SDC_VIEWS_amo_bank  := constraints/amo_bank.func.sdc constraints/amo_bank.shift.sdc constraints/partition_budgets.sdc
SDC_VIEWS_amo_order := constraints/amo_order.func.sdc constraints/amo_order.shift.sdc constraints/partition_budgets.sdc
SDC_VIEWS_amo_slice := constraints/amo_slice.func.sdc constraints/amo_slice.shift.sdc

.PHONY: views $(addprefix views-,$(PNR_LEVELS))
views: $(addprefix views-,$(PNR_LEVELS))

$(addprefix views-,$(PNR_LEVELS)): views-%: $(PNR_BUILD)/%/final.gds $(PNR_BUILD)/%/$$*.lef \
    $(FLAT_DIR)/%/final.spef scripts/pin_order.py $$(SDC_VIEWS_$$*)
	@mkdir -p $(VIEWS_DIR)/$*
	@cp $(PNR_BUILD)/$*/final.gds $(VIEWS_DIR)/$*/$*.gds
	@cp $(PNR_BUILD)/$*/$*.lef $(VIEWS_DIR)/$*/$*.lef
	@for view in slow typical fast; do cp $(PNR_BUILD)/$*/abstract_$$view.lib $(VIEWS_DIR)/$*/$*_$$view.lib; done
	@cp $(PNR_BUILD)/$*/final.v $(VIEWS_DIR)/$*/$*.v
	@cp $(FLAT_DIR)/$*/final.spef $(VIEWS_DIR)/$*/$*.spef
	@cp $(SDC_VIEWS_$*) $(VIEWS_DIR)/$*/
	@$(PYTHON_EXE) scripts/pin_order.py $(PNR_BUILD)/$*/final.def --out $(VIEWS_DIR)/$*/$*.pins
	@echo "views: $* in $(VIEWS_DIR)/$*: $$(ls $(VIEWS_DIR)/$* | tr '\n' ' ')"

# Each pin order case edits a copy of the ordering partition's DEF, and the
# script must stop on it
PIN_ORDER_CASES := $(wildcard tests/cases/pin_order_*.sed)

.PHONY: pin-order-cases
pin-order-cases: $(PNR_BUILD)/amo_order/final.odb scripts/pin_order.py
	@for case in $(PIN_ORDER_CASES); do \
	  folder=$(PNR_BUILD)/amo_order/$$(basename $$case .sed); mkdir -p $$folder; \
	  sed -f $$case $(PNR_BUILD)/amo_order/final.def > $$folder/final.def; \
	  ! cmp -s $(PNR_BUILD)/amo_order/final.def $$folder/final.def || { echo "pin_order case $$case changes nothing"; exit 1; }; \
	  echo "pin_order case $$case"; \
	  if $(PYTHON_EXE) scripts/pin_order.py $$folder/final.def --out $$folder/pins.txt 2> $$folder/case.log; then \
	    echo "  the script passed a bad input, see $$folder/case.log"; exit 1; \
	  fi; \
	  sed 's/^/  /' $$folder/case.log; \
	done
