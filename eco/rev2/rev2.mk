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
layout-rev2: $(REV2_BUILD)/final.gds $(REV2_BUILD)/images/routed.png
