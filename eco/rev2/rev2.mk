# Register interface revision 2, laid out as a variant of the top

REV2_DIR     := build/rev2
REV2_PATCHES := $(wildcard eco/rev2/*.patch)
REV2_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.sv)

# Copy the frozen RTL and testbench and patch the copy
# The copy's file list names the copy, so that the bench and the scripts read it.
$(REV2_DIR)/sources.key: FORCE
	$(call write_key,$(REV2_PATCHES) $(REV2_SOURCES),rev2 sources)

$(REV2_DIR)/sources.done: $(REV2_DIR)/sources.key
	@echo "rev2: patching a copy of the RTL and testbench"
	@rm -rf $(REV2_DIR)/rtl $(REV2_DIR)/tb
	@cp -r rtl tb $(REV2_DIR)/
	@for patch in $(REV2_PATCHES); do \
	  patch -s -p1 -d $(REV2_DIR) < $$patch || exit 1; \
	done
	@sed -i -e 's#^rtl/#$(REV2_DIR)/rtl/#' -e 's#^tb/#$(REV2_DIR)/tb/#' $(REV2_DIR)/tb/amo_slice_tb.f
	@touch $@

.PHONY: rev2-sources rev2-bench
rev2-sources: $(REV2_DIR)/sources.done

rev2-bench: rev2-sources
	BENCH_FILES=$(REV2_DIR)/tb/amo_slice_tb.f BENCH_OUT=$(REV2_DIR)/bench sh $(BENCH_SCRIPT)

# Synthesis of revision 2, with the top's options
REV2_RTL := $(patsubst rtl/%,$(REV2_DIR)/rtl/%,$(RTL_amo_slice))
rev2_synth_command = $(SYNTH_RUN) -top amo_slice -out build/synth/amo_slice_rev2 \
  -netlist build/amo_slice_rev2/synth.v -sdc constraints/amo_slice.func.sdc \
  -files build/synth/amo_slice_rev2/files.f $(SYNTH_OPTIONS_amo_slice)

build/synth/amo_slice_rev2/inputs.key: $(REV2_DIR)/sources.done FORCE
	$(call write_key,$(REV2_DIR)/sources.key $(SDC_INPUTS_amo_slice) $(SYNTH_SCRIPT) $(SYNTH_EXTRA_amo_slice),$(rev2_synth_command))

build/amo_slice_rev2/synth.v: build/synth/amo_slice_rev2/inputs.key
	@echo "synth: amo_slice revision 2"
	@mkdir -p build/amo_slice_rev2
	@printf '%s\n' $(REV2_RTL) > build/synth/amo_slice_rev2/files.f
	@$(rev2_synth_command) > build/synth/amo_slice_rev2/synth.log 2>&1 || { tail -20 build/synth/amo_slice_rev2/synth.log; exit 1; }
	@grep '^synth: [0-9]' build/synth/amo_slice_rev2/synth.log

.PHONY: synth-amo_slice_rev2
synth-amo_slice_rev2: build/amo_slice_rev2/synth.v

# Layout
# The flow's stages run as for the top (flow/pnr.mk, PNR_VARIANTS), in a
# folder of their own. The abstract and the views are written here, because
# the design inside is amo_slice.
REV2_BUILD := $(PNR_BUILD)/amo_slice_rev2
rev2_env    = $(call pnr_env,amo_slice_rev2)

$(REV2_BUILD)/keys/abstract.key: $(REV2_BUILD)/keys/$(ABSTRACT_STAGE).key $(PNR_FORCE)
	$(call pnr_key,$(PNR_FLOW)/abstract.tcl $<,abstract level=amo_slice_rev2 stage=$(ABSTRACT_STAGE) corners=SS,TT,FF)

$(REV2_BUILD)/amo_slice.lef: $(REV2_BUILD)/keys/abstract.key | $(REV2_BUILD)/$(ABSTRACT_STAGE).odb
	$(call pnr_run,$(PNR_FLOW)/abstract.tcl,amo_slice_rev2,CORNER=SS ABSTRACT_STAGE=$(ABSTRACT_STAGE),abstract_slow)
	$(call pnr_run,$(PNR_FLOW)/abstract.tcl,amo_slice_rev2,CORNER=TT ABSTRACT_STAGE=$(ABSTRACT_STAGE),abstract_typical)
	$(call pnr_run,$(PNR_FLOW)/abstract.tcl,amo_slice_rev2,CORNER=FF ABSTRACT_STAGE=$(ABSTRACT_STAGE),abstract_fast)

.PHONY: layout-rev2 views-amo_slice_rev2
layout-rev2: views-amo_slice_rev2 $(REV2_BUILD)/images/routed.png

views-amo_slice_rev2: $(REV2_BUILD)/final.gds $(REV2_BUILD)/amo_slice.lef $(PNR_BUILD)/flat_rev2/final.spef \
    scripts/pin_order.py $(SDC_VIEWS_amo_slice)
	@mkdir -p $(VIEWS_DIR)/amo_slice_rev2
	@cp $(REV2_BUILD)/final.gds $(VIEWS_DIR)/amo_slice_rev2/amo_slice.gds
	@cp $(REV2_BUILD)/amo_slice.lef $(VIEWS_DIR)/amo_slice_rev2/amo_slice.lef
	@for view in slow typical fast; do cp $(REV2_BUILD)/abstract_$$view.lib $(VIEWS_DIR)/amo_slice_rev2/amo_slice_$$view.lib; done
	@cp $(REV2_BUILD)/final.v $(VIEWS_DIR)/amo_slice_rev2/amo_slice.v
	@cp $(PNR_BUILD)/flat_rev2/final.spef $(VIEWS_DIR)/amo_slice_rev2/amo_slice.spef
	@cp $(SDC_VIEWS_amo_slice) $(VIEWS_DIR)/amo_slice_rev2/
	@$(PYTHON_EXE) scripts/pin_order.py $(REV2_BUILD)/final.def --out $(VIEWS_DIR)/amo_slice_rev2/amo_slice.pins
	@echo "views: amo_slice_rev2 in $(VIEWS_DIR)/amo_slice_rev2: $$(ls $(VIEWS_DIR)/amo_slice_rev2 | tr '\n' ' ')"

# Own checks of revision 2's layout
# A folder of links stands for the build folder, with revision 2's layout as
# the top, so that the checks of the top read it unchanged.
REV2_LEVELS := $(PNR_BUILD)/rev2_levels
REV2_FLAT   := $(REV2_LEVELS)/flat

$(REV2_LEVELS)/links.done:
	@mkdir -p $(REV2_LEVELS)/signoff $(REV2_FLAT) $(PNR_BUILD)/flat_rev2
	@for level in $(PNR_PARTITIONS); do \
	  ln -sfn ../$$level $(REV2_LEVELS)/$$level; \
	  ln -sfn ../../signoff/$$level $(REV2_LEVELS)/signoff/$$level; \
	  ln -sfn ../../flat/$$level $(REV2_FLAT)/$$level; \
	done
	@ln -sfn ../amo_slice_rev2 $(REV2_LEVELS)/amo_slice
	@ln -sfn ../../signoff/amo_slice_rev2 $(REV2_LEVELS)/signoff/amo_slice
	@ln -sfn ../../flat_rev2 $(REV2_FLAT)/amo_slice
	@touch $@

rev2_check_env = $(call pnr_env,amo_slice) BUILD_DIR=$(REV2_LEVELS)/amo_slice BLOCK_DIR=$(REV2_LEVELS)

.PHONY: rev2-scan-shift rev2-flat-timing rev2-partition-budgets rev2-ir-levels rev2-reset-xcheck \
  rev2-bump-sources rev2-figures rev2-check-floorplan rev2-own

# Scan shift through every chain of revision 2's netlist
rev2-scan-shift: $(REV2_LEVELS)/links.done
	@test -f $(REV2_BUILD)/final.odb || { echo "scan_shift: no layout of revision 2"; exit 1; }
	$(call chain_report,$(PNR_PARTITIONS))
	@if [ ! $(REV2_BUILD)/reports/scan_chains.txt -nt $(REV2_BUILD)/5_scan_stitch.odb ] || \
	    [ $(PNR_FLOW)/scan_chains.tcl -nt $(REV2_BUILD)/reports/scan_chains.txt ]; then \
	  mkdir -p $(REV2_BUILD)/logs $(REV2_BUILD)/reports; \
	  echo "pnr: amo_slice_rev2 scan_chains"; \
	  $(rev2_env) $(PNR) $(PNR_FLOW)/scan_chains.tcl > $(REV2_BUILD)/logs/scan_chains.log 2>&1 \
	    || { tail -20 $(REV2_BUILD)/logs/scan_chains.log; exit 1; }; \
	fi
	@$(SCAN_SHIFT) --build $(REV2_LEVELS) amo_slice

# Flat timing of the slice with revision 2's top
$(PNR_BUILD)/flat_rev2/final.spef: $(REV2_BUILD)/keys/spef.key | $(REV2_BUILD)/final.odb
	@mkdir -p $(@D)
	@echo "pnr: amo_slice revision 2 parasitics"
	@$(rev2_env) SPEF=$@ EXTRACT_FAULT_OPTIONS="$(PNR_EXTRACT_FAULT_OPTIONS)" \
	  $(PNR) $(PNR_FLOW)/flat_parasitics.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
	@grep '^flat_parasitics: WARNING' $(@D)/extract.log || true

$(REV2_BUILD)/keys/spef.key: $(REV2_BUILD)/keys/final.key $(PNR_FORCE)
	$(call pnr_key,$(PNR_FLOW)/flat_parasitics.tcl $<,spef level=amo_slice_rev2 faults=$(PNR_EXTRACT_FAULT_OPTIONS))

rev2-flat-timing: $(REV2_LEVELS)/links.done $(PNR_BUILD)/flat_rev2/final.spef \
    $(foreach level,$(PNR_PARTITIONS),$(FLAT_DIR)/$(level)/final.spef)
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(PNR_BUILD)/flat_rev2/$${mode}_$$corner.log; \
	  $(rev2_check_env) FLAT_DIR=$(REV2_FLAT) MODE=$$mode CORNER=$$corner \
	    $(PNR) $(PNR_FLOW)/flat_timing.tcl > $$log 2>&1 || { tail -20 $$log; echo "flat_timing: no report, see $$log"; exit 1; }; \
	  sed -n '/^flat_timing: $(FLAT_TOP) /,$$p' $$log; \
	done; done; \
	! grep -q '^FAIL\|_violating_endpoints  *[1-9]' $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(PNR_BUILD)/flat_rev2/$(mode)_$(corner).log))

# Partition budgets at every placement, on revision 2's top
rev2-partition-budgets: $(REV2_LEVELS)/links.done
	@test -f $(REV2_BUILD)/final.odb || { echo "partition_budgets: no layout of revision 2"; exit 1; }
	@$(rev2_check_env) $(PNR) scripts/partition_budgets.tcl > $(REV2_BUILD)/logs/partition_budgets.log 2>&1; \
	  status=$$?; grep -E '^partition_budgets: |^  [a-z]' $(REV2_BUILD)/logs/partition_budgets.log; exit $$status

# Drop of revision 2's top at each partition, added to the partition's own
rev2-ir-levels:
	@$(PYTHON_EXE) scripts/ir_levels.py --signoff $(PNR_BUILD)/signoff --top amo_slice_rev2 \
	  --limits signoff/amo_slice_rev2.limits.toml

# Four-state reset check of revision 2's control outputs
$(REV2_DIR)/reset_xcheck_tb.f: tests/reset_xcheck_tb.f $(REV2_DIR)/sources.done
	@sed -e 's#^rtl/#$(REV2_DIR)/rtl/#' -e 's#^tb/#$(REV2_DIR)/tb/#' $< > $@

rev2-reset-xcheck: $(REV2_DIR)/reset_xcheck_tb.f
	@$(MAKE) --no-print-directory reset-xcheck XCHECK_FILES=$(REV2_DIR)/reset_xcheck_tb.f SIM_DIR=$(REV2_DIR)/sim

# Bump sources of revision 2's configuration, from its power stage
rev2-bump-sources:
	@$(MAKE) --no-print-directory bump-sources BUMP_TOML=signoff/amo_slice_rev2.toml BUMP_DEF=$(REV2_BUILD)/2_power.def \
	  BUMP_DIR=$(REV2_BUILD)/bump_sources

# Cell share, utilization and clock figures of revision 2's top
rev2-figures: $(REV2_LEVELS)/links.done
	@test -f $(REV2_BUILD)/final.odb || { echo "level_figures: no layout of revision 2"; exit 1; }
	@$(rev2_check_env) $(PNR) scripts/level_figures.tcl > $(REV2_BUILD)/logs/figures.log 2>&1; status=$$?; \
	  grep -E '^  (pass|FAIL) |^level_figures: |^clock|^[a-z_]+ +[a-z_0-9]+ +[0-9]+ ' $(REV2_BUILD)/logs/figures.log; exit $$status

# Floorplan checks of revision 2's placed top
rev2-check-floorplan: $(REV2_LEVELS)/links.done
	@test -f $(REV2_BUILD)/$(CHECK_STAGE).odb || { echo "check_floorplan: no placed layout of revision 2"; exit 1; }
	@$(rev2_check_env) CHECK_STAGE=$(CHECK_STAGE) $(PNR) scripts/check_floorplan.tcl

# Own checks of revision 2's layout
REV2_OWN_LAYOUT := rev2-scan-shift rev2-reset-xcheck rev2-bump-sources rev2-check-floorplan
REV2_OWN_RUNS   := rev2-flat-timing rev2-partition-budgets rev2-ir-levels rev2-figures
rev2-own: $(REV2_OWN_LAYOUT) $(REV2_OWN_RUNS)

# Sign-off of revision 2
# CI runs its lock, design and testbench checks once make has patched the copy.
.PHONY: signoff-amo_slice_rev2 signoff-bench-amo_slice_rev2
signoff-amo_slice_rev2: rev2-sources synth-amo_slice_rev2
	signoff run signoff/amo_slice_rev2.toml -j $(SIGNOFF_CORES) --out build/signoff/amo_slice_rev2 $(SIGNOFF_RECORD)

signoff-bench-amo_slice_rev2: rev2-sources
	signoff run signoff/amo_slice_rev2.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/amo_slice_rev2.ci
