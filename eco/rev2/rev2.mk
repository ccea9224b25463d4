# Register interface revision 2, a metal-only ECO of layout top 31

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

# Synthesis of revision 2, the reference of the ECO's equivalence check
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

# ECO layout
# The patch is wired on layout top 31's routed database, its nets are routed
# with every other net held, and the result gets its views and checks.
REV2_BUILD   := $(PNR_BUILD)/amo_slice_rev2
REV2_BASE    := $(PNR_BUILD)/amo_slice
REV2_PATCH   := eco/rev2/spares.txt
rev2_env      = $(call pnr_env,amo_slice) BUILD_DIR=$(REV2_BUILD)

$(REV2_BUILD)/keys/spare_patch.key: $(REV2_BASE)/keys/final.key $(PNR_FORCE)
	$(call chain_report,amo_slice)
	$(call pnr_key,$< $(PNR_FLOW)/spare_patch.tcl $(REV2_PATCH) $(REV2_BASE)/reports/scan_chains.txt,spare_patch)

$(REV2_BUILD)/11_spare_patch.odb: $(REV2_BUILD)/keys/spare_patch.key | $(REV2_BASE)/final.odb
	@mkdir -p $(REV2_BUILD)/logs
	@echo "pnr: amo_slice revision 2 spare_patch"
	@$(rev2_env) ECO_BASE=$(REV2_BASE)/final.odb ECO_PATCH=$(REV2_PATCH) \
	  ECO_CHAINS=$(REV2_BASE)/reports/scan_chains.txt $(PNR) $(PNR_FLOW)/spare_patch.tcl \
	  > $(REV2_BUILD)/logs/spare_patch.log 2>&1 || (tail -20 $(REV2_BUILD)/logs/spare_patch.log; exit 1)
	@grep '^spare_patch: .* used' $(REV2_BUILD)/logs/spare_patch.log

$(REV2_BUILD)/keys/eco_route.key: $(REV2_BUILD)/keys/spare_patch.key $(PNR_FORCE)
	$(call pnr_key,$< $(PNR_FLOW)/eco_route.tcl scripts/eco_def.py,eco_route threads=$(PNR_THREADS))

$(REV2_BUILD)/12_eco_route.odb: $(REV2_BUILD)/keys/eco_route.key | $(REV2_BUILD)/11_spare_patch.odb
	@echo "pnr: amo_slice revision 2 eco_route"
	@$(rev2_env) ECO_DEF_IN=$(REV2_BUILD)/11_spare_patch.def ECO_NETS=$(REV2_BUILD)/spare_patch_nets.txt \
	  ECO_DEF_OUT=$(REV2_BUILD)/12_eco_route.def ECO_DEF_BASE=$(REV2_BASE)/final.def ECO_WORK=$(REV2_BUILD)/eco_route \
	  $(PNR) $(PNR_FLOW)/eco_route.tcl > $(REV2_BUILD)/logs/eco_route.log 2>&1 \
	  || (tail -20 $(REV2_BUILD)/logs/eco_route.log; exit 1)
	@$(rev2_env) ECO_STEP=check ECO_DEF_OUT=$(REV2_BUILD)/12_eco_route.def ECO_DB_OUT=$@ ECO_WORK=$(REV2_BUILD)/eco_route \
	  $(PNR) $(PNR_FLOW)/eco_route.tcl > $(REV2_BUILD)/logs/eco_check.log 2>&1 \
	  || (tail -20 $(REV2_BUILD)/logs/eco_check.log; exit 1)
	@grep -E '^eco: [0-9]+ violations|^eco_def: ' $(REV2_BUILD)/logs/eco_route.log | tail -12

$(REV2_BUILD)/keys/final.key: $(REV2_BUILD)/keys/eco_route.key $(PNR_FORCE)
	$(call pnr_key,$< $(PNR_FLOW)/eco_final.tcl,eco_final)

$(REV2_BUILD)/final.odb: $(REV2_BUILD)/keys/final.key | $(REV2_BUILD)/12_eco_route.odb
	@echo "pnr: amo_slice revision 2 final"
	@$(rev2_env) ECO_STAGE=12_eco_route $(PNR) $(PNR_FLOW)/eco_final.tcl > $(REV2_BUILD)/logs/final.log 2>&1 \
	  || (tail -20 $(REV2_BUILD)/logs/final.log; exit 1)
	@grep -E '^eco_final: ' $(REV2_BUILD)/logs/final.log

$(REV2_BUILD)/final.gds: $(REV2_BUILD)/keys/final.key $(PNR_BUILD)/amo_slice/keys/gds.key | $(REV2_BUILD)/final.odb
	@echo "pnr: amo_slice revision 2 gds"
	@$(PYTHON_EXE) $(PNR_FLOW)/gds.py --def $(REV2_BUILD)/final.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PNR_LEFS_amo_slice) \
	  --gds $(PNR_CELL_GDS) $(PNR_GDS_amo_slice) --empty 'fakeram.*' --out $@ \
	  > $(REV2_BUILD)/logs/gds.log 2>&1 || (tail -20 $(REV2_BUILD)/logs/gds.log; exit 1)

$(REV2_BUILD)/images/routed.png: $(REV2_BUILD)/final.odb $(PNR_FLOW)/image.tcl
	@mkdir -p $(dir $@)
	@echo "pnr: amo_slice revision 2 routed picture"
	@$(rev2_env) IMAGE_WIDTH=800 DEF=$(REV2_BUILD)/final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit $(PNR_FLOW)/image.tcl > $(REV2_BUILD)/logs/image_routed.log 2>&1

.PHONY: layout-rev2
layout-rev2: synth-amo_slice_rev2 $(REV2_BUILD)/final.gds $(REV2_BUILD)/images/routed.png

# Own checks of the ECO's layout
# A folder of links stands for the build folder, with the ECO's layout as
# the top, so that the checks of layout top 31 read it unchanged.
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

.PHONY: rev2-scan-shift rev2-scan-shift-cases rev2-flat-timing rev2-partition-budgets rev2-ir-levels \
  rev2-reset-xcheck rev2-bump-sources rev2-own rev2-cases rev2-compare-cases

# Scan shift through every chain of the ECO's netlist, chain 24 one register longer
rev2-scan-shift: $(REV2_LEVELS)/links.done
	@test -f $(REV2_BUILD)/final.odb || { echo "scan_shift: no ECO layout"; exit 1; }
	$(call chain_report,$(PNR_PARTITIONS))
	@echo "pnr: amo_slice revision 2 scan_chains"
	@$(rev2_env) CHAIN_STAGE=final $(PNR) $(PNR_FLOW)/scan_chains.tcl > $(REV2_BUILD)/logs/scan_chains.log 2>&1 \
	  || { tail -20 $(REV2_BUILD)/logs/scan_chains.log; exit 1; }
	@grep '^chain 24 ' $(REV2_BUILD)/logs/scan_chains.log
	@$(SCAN_SHIFT) --build $(REV2_LEVELS) amo_slice

# The shift must fail when it expects the base's chains
rev2-scan-shift-cases: $(REV2_LEVELS)/links.done
	@echo "scan_shift case: the ECO's netlist against layout top 31's chain report"
	@if $(SCAN_SHIFT) --build $(REV2_LEVELS) --chains $(REV2_BASE)/reports/scan_chains.txt \
	    --out $(REV2_BUILD)/scan_shift_base_chains amo_slice > $(REV2_BUILD)/logs/scan_shift_case.log 2>&1; then \
	  echo "  the shift passed with the base's chains, see $(REV2_BUILD)/logs/scan_shift_case.log"; exit 1; \
	fi
	@grep -E 'FAIL|fail' $(REV2_BUILD)/logs/scan_shift_case.log | head -5

# Flat timing of the slice with the ECO's top
$(PNR_BUILD)/flat_rev2/final.spef: $(REV2_BUILD)/final.odb
	@mkdir -p $(@D)
	@echo "pnr: amo_slice revision 2 parasitics"
	@$(rev2_env) SPEF=$@ EXTRACT_FAULT_OPTIONS="$(PNR_EXTRACT_FAULT_OPTIONS)" \
	  $(PNR) $(PNR_FLOW)/flat_parasitics.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }

rev2-flat-timing: $(REV2_LEVELS)/links.done $(PNR_BUILD)/flat_rev2/final.spef \
    $(foreach level,$(PNR_PARTITIONS),$(FLAT_DIR)/$(level)/final.spef)
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(PNR_BUILD)/flat_rev2/$${mode}_$$corner.log; \
	  $(rev2_check_env) FLAT_DIR=$(REV2_FLAT) MODE=$$mode CORNER=$$corner \
	    $(PNR) $(PNR_FLOW)/flat_timing.tcl > $$log 2>&1 || { tail -20 $$log; echo "flat_timing: no report, see $$log"; exit 1; }; \
	  sed -n '/^flat_timing: $(FLAT_TOP) /,$$p' $$log; \
	done; done; \
	! grep -q '^FAIL\|_violating_endpoints  *[1-9]' $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(PNR_BUILD)/flat_rev2/$(mode)_$(corner).log))

# Partition budgets at every placement, on the ECO's top
rev2-partition-budgets: $(REV2_LEVELS)/links.done
	@test -f $(REV2_BUILD)/final.odb || { echo "partition_budgets: no ECO layout"; exit 1; }
	@$(rev2_check_env) $(PNR) scripts/partition_budgets.tcl > $(REV2_BUILD)/logs/partition_budgets.log 2>&1; \
	  status=$$?; grep -E '^partition_budgets: |^  [a-z]' $(REV2_BUILD)/logs/partition_budgets.log; exit $$status

# Drop of the ECO's top at each partition, added to the partition's own
rev2-ir-levels:
	@$(PYTHON_EXE) scripts/ir_levels.py --signoff $(PNR_BUILD)/signoff --top amo_slice_rev2 \
	  --limits signoff/amo_slice_rev2.limits.toml

# Four-state reset check of revision 2's control outputs
$(REV2_DIR)/reset_xcheck_tb.f: tests/reset_xcheck_tb.f $(REV2_DIR)/sources.done
	@sed -e 's#^rtl/#$(REV2_DIR)/rtl/#' -e 's#^tb/#$(REV2_DIR)/tb/#' $< > $@

rev2-reset-xcheck: $(REV2_DIR)/reset_xcheck_tb.f
	@$(MAKE) --no-print-directory reset-xcheck XCHECK_FILES=$(REV2_DIR)/reset_xcheck_tb.f SIM_DIR=$(REV2_DIR)/sim

# Bump sources of the ECO's configuration, from the base's power stage
rev2-bump-sources:
	@$(MAKE) --no-print-directory bump-sources BUMP_TOML=signoff/amo_slice_rev2.toml BUMP_DIR=$(REV2_BUILD)/bump_sources

# Own checks of the ECO's layout, and the cases that they must fail
REV2_OWN_LAYOUT := rev2-scan-shift rev2-reset-xcheck rev2-bump-sources rev2-compare
REV2_OWN_RUNS   := rev2-flat-timing rev2-partition-budgets rev2-ir-levels
rev2-own: $(REV2_OWN_LAYOUT) $(REV2_OWN_RUNS)
rev2-cases: rev2-scan-shift-cases rev2-compare-cases

# Sign-off of the ECO
# CI runs its lock, design and testbench checks once make has patched the copy.
.PHONY: signoff-amo_slice_rev2 signoff-bench-amo_slice_rev2
signoff-amo_slice_rev2: rev2-sources synth-amo_slice_rev2
	signoff run signoff/amo_slice_rev2.toml -j $(SIGNOFF_CORES) --out build/signoff/amo_slice_rev2 $(SIGNOFF_RECORD)

signoff-bench-amo_slice_rev2: rev2-sources
	signoff run signoff/amo_slice_rev2.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/amo_slice_rev2.ci

# The compare of the ECO's layout with the base must fail on each case, a
# change that the patch does not make
ECO_COMPARE_CASES := $(wildcard tests/cases/eco_compare_*.sed)
ECO_COMPARE_LEFS   = $(addprefix --lef ,$(PNR_LEFS_amo_slice))

rev2-compare-cases:
	@test -f $(REV2_BUILD)/final.def || { echo "eco_def: no ECO layout"; exit 1; }
	@for case in $(ECO_COMPARE_CASES); do \
	  name=$$(basename $$case .sed); changed=$(REV2_BUILD)/cases/$$name.def; mkdir -p $(REV2_BUILD)/cases; \
	  sed -f $$case $(REV2_BUILD)/final.def > $$changed || exit 1; \
	  cmp -s $$changed $(REV2_BUILD)/final.def && { echo "eco_def case $$case changes nothing"; exit 1; }; \
	  echo "eco_def case $$case"; \
	  if $(PYTHON_EXE) scripts/eco_def.py compare $(REV2_BASE)/final.def $$changed \
	      --nets $(REV2_BUILD)/spare_patch_nets.txt $(ECO_COMPARE_LEFS) > $(REV2_BUILD)/cases/$$name.log 2>&1; then \
	    echo "  the compare passed a bad input, see $(REV2_BUILD)/cases/$$name.log"; exit 1; \
	  fi; \
	  grep 'FAIL' $(REV2_BUILD)/cases/$$name.log | sed 's/^/  /'; \
	done

# Hold the ECO's final layout to the base: M6 to M9 and their vias, every
# cell, and the wiring of every net that the patch does not touch
.PHONY: rev2-compare
rev2-compare:
	@test -f $(REV2_BUILD)/final.def || { echo "eco_def: no ECO layout"; exit 1; }
	@$(PYTHON_EXE) scripts/eco_def.py compare $(REV2_BASE)/final.def $(REV2_BUILD)/final.def \
	  --nets $(REV2_BUILD)/spare_patch_nets.txt $(ECO_COMPARE_LEFS) > $(REV2_BUILD)/logs/compare.log 2>&1; \
	  status=$$?; grep -E '^eco_def: (M[0-9]|V[0-9]|cells|[0-9]+ nets|PASS|FAIL)' $(REV2_BUILD)/logs/compare.log; exit $$status

# DRC windows that the patch's nets cross
# Each draw of the deck with another seed runs in a folder of its own. The
# list names every window that a touched net crosses and no run checked.
# Seeds 2 to 5 left five such windows in the north band's row 24 and 25
# unchecked; of the draws of seeds 6 to 23, whose clips were looked at and
# whose runs were stopped before the deck ran, those of 7, 15 and 19 hold
# the five between them.
REV2_DIE       := --width 520.704 --height 260.352
REV2_DRC_SEEDS ?= 2 3 4 5 7 15 19
REV2_DRC_CORES ?= 3
REV2_DRC_RUNS   = $(wildcard build/signoff/amo_slice_rev2/drc) \
  $(foreach seed,$(REV2_DRC_SEEDS),$(wildcard build/signoff/amo_slice_rev2.drc$(seed)/drc))
DRC_WINDOWS_CASES := $(wildcard tests/cases/drc_windows_*.sed)

.PHONY: rev2-drc-windows rev2-drc-windows-cases $(addprefix rev2-drc-seed-,$(REV2_DRC_SEEDS))
$(addprefix rev2-drc-seed-,$(REV2_DRC_SEEDS)): rev2-drc-seed-%: rev2-sources
	signoff run signoff/amo_slice_rev2.toml --only drc --seed $* -j $(REV2_DRC_CORES) --out build/signoff/amo_slice_rev2.drc$*

rev2-drc-windows:
	@test -n "$(REV2_DRC_RUNS)" || { echo "drc_windows: FAIL no DRC run of the ECO"; exit 1; }
	@$(PYTHON_EXE) scripts/drc_windows.py $(REV2_DIE) --def $(REV2_BUILD)/final.def \
	  --nets $(REV2_BUILD)/spare_patch_nets.txt $(REV2_DRC_RUNS)

# The list must fail on a touched net that the layout lacks
rev2-drc-windows-cases:
	@test -n "$(REV2_DRC_RUNS)" || { echo "drc_windows: FAIL no DRC run of the ECO"; exit 1; }
	@for case in $(DRC_WINDOWS_CASES); do \
	  name=$$(basename $$case .sed); nets=$(REV2_BUILD)/cases/$$name.txt; mkdir -p $(REV2_BUILD)/cases; \
	  sed -f $$case $(REV2_BUILD)/spare_patch_nets.txt > $$nets || exit 1; \
	  cmp -s $$nets $(REV2_BUILD)/spare_patch_nets.txt && { echo "drc_windows case $$case changes nothing"; exit 1; }; \
	  echo "drc_windows case $$case"; \
	  if $(PYTHON_EXE) scripts/drc_windows.py $(REV2_DIE) --def $(REV2_BUILD)/final.def --nets $$nets \
	      $(REV2_DRC_RUNS) > $(REV2_BUILD)/cases/$$name.log 2>&1; then \
	    echo "  the list passed a bad input, see $(REV2_BUILD)/cases/$$name.log"; exit 1; \
	  fi; \
	  grep 'FAIL' $(REV2_BUILD)/cases/$$name.log | sed 's/^/  /'; \
	done

# Picture of the patch's wiring in the north band, for the documents
REV2_PICTURE_AREA ?= 100 230 270 256

.PHONY: picture-rev2
picture-rev2: doc/images/amo_slice_rev2_patch.png

doc/images/amo_slice_rev2_patch.png: $(REV2_BUILD)/final.def scripts/eco_picture.py
	@mkdir -p $(REV2_BUILD)/images
	@$(PYTHON_EXE) scripts/eco_picture.py $< --nets $(REV2_BUILD)/spare_patch_nets.txt $(ECO_COMPARE_LEFS) \
	  --area $(REV2_PICTURE_AREA) --width 1600 --out $(REV2_BUILD)/images/patch.png
	convert $(REV2_BUILD)/images/patch.png -strip -colors 64 $@
